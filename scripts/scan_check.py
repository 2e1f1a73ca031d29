#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"^sg13g2_inv")
AND_GATE = re.compile(r"^sg13g2_and2")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)")
IDENTIFIER = re.compile(r"^[A-Za-z_][\w$]*$")
SRAM_ACCESS_PINS = ("A_MEN", "A_BIST_MEN")
SRAM_SELECT_PIN = "A_BIST_EN"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.aliases = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_range(tokens, at):
    if at < len(tokens) and tokens[at] == "[":
        close = tokens.index("]", at)
        msb = int(tokens[at + 1])
        lsb = int(tokens[close - 1]) if tokens[at + 2] == ":" else msb
        return (msb, lsb), close + 1
    return None, at


def bits_of(module, tokens):
    # an expression as a list of net bits, most significant first; constants become None
    bits = []
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token in "{},":
            at += 1
            continue
        if token[0].isdigit():
            size = int(token.split("'")[0]) if "'" in token else 32
            bits.extend([None] * size)
            at += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if token.startswith("\\"):
            key = "\\" + name
        else:
            key = name
        at += 1
        span, at = parse_range(tokens, at)
        if span is None and key in module.width:
            span = module.width[key]
        if span is None:
            bits.append(key)
        else:
            step = -1 if span[0] >= span[1] else 1
            bits.extend(f"{key}[{i}]" for i in range(span[0], span[1] + step, step))
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            statements = [TOKEN.findall(part) for part in body.split(";")]
            header = statements[0]
            module = Module(header[0])
            module.ports = [t for t in header[1:] if t not in "(),"]
            pending = []
            for tokens in statements[1:]:
                if not tokens:
                    continue
                kind = tokens[0]
                if kind in ("input", "output", "inout", "wire", "reg"):
                    at = 1
                    while at < len(tokens) and tokens[at] in ("wire", "reg", "logic", "signed"):
                        at += 1
                    span, at = parse_range(tokens, at)
                    for name in [t for t in tokens[at:] if t != ","]:
                        key = "\\" + name[1:] if name.startswith("\\") else name
                        if span is not None:
                            module.width[key] = span
                        if kind in ("input", "output", "inout"):
                            module.direction[key] = kind
                elif kind == "assign":
                    pending.append(tokens[1:])
                else:
                    pending.append(tokens)
            for tokens in pending:
                if "=" in tokens:
                    split = tokens.index("=")
                    module.aliases.append((bits_of(module, tokens[:split]), bits_of(module, tokens[split + 1:])))
                    continue
                cell = tokens[0]
                at = 1
                if tokens[at] == "#":
                    depth = 0
                    at += 1
                    while True:
                        depth += tokens[at] == "("
                        depth -= tokens[at] == ")"
                        at += 1
                        if depth == 0:
                            break
                name = tokens[at][1:] if tokens[at].startswith("\\") else tokens[at]
                pins = {}
                at += 2
                while at < len(tokens) and tokens[at] == ".":
                    pin = tokens[at + 1]
                    depth = 0
                    start = at + 3
                    at = start
                    while depth > 0 or tokens[at] != ")":
                        depth += tokens[at] == "("
                        depth -= tokens[at] == ")"
                        at += 1
                    pins[pin] = bits_of(module, tokens[start:at])
                    at += 1
                    if at < len(tokens) and tokens[at] == ",":
                        at += 1
                module.instances.append((cell, name, pins))
            modules[module.name] = module
    return modules


def read_cell_pins(paths):
    # pin directions of leaf cells, from their Verilog models
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            name = TOKEN.findall(body)[0]
            directions = {}
            for kind, names in re.findall(r"\b(input|output)\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;]*);", body):
                for port in names.replace(",", " ").split():
                    directions[port] = kind
            pins[name] = directions
    return pins


class Design:
    def __init__(self, modules, cell_pins):
        self.modules = modules
        self.cell_pins = cell_pins
        self.loads = {}
        self.driver = {}
        for module in modules.values():
            loads = defaultdict(list)
            driver = {}
            for index, (cell, name, pins) in enumerate(module.instances):
                directions = self.pin_directions(cell)
                for pin, bits in pins.items():
                    width = len(bits)
                    for position, bit in enumerate(bits):
                        if bit is None:
                            continue
                        if directions.get(pin) == "output":
                            driver[bit] = (index, pin, width - 1 - position)
                        else:
                            loads[bit].append((index, pin, width - 1 - position))
            for left, right in module.aliases:
                for target, source in zip(left, right):
                    if target is not None and source is not None:
                        loads[source].append((None, target, 0))
                        driver[target] = (None, source, 0)
            self.loads[module.name] = loads
            self.driver[module.name] = driver

    def pin_directions(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port: module.direction.get(port, "input") for port in module.ports}
        return self.cell_pins.get(cell, {})

    def port_bit(self, module, port, index):
        name = self.modules[module]
        if port in name.width:
            return f"{port}[{index}]"
        return port

    def source_port(self, module, bit):
        # the port that drives a net through buffers and pairs of inverters, or None
        inverted = False
        for _ in range(64):
            if self.modules[module].direction.get(bit.split("[")[0]) == "input":
                return None if inverted else bit.split("[")[0]
            found = self.driver[module].get(bit)
            if found is None:
                return None
            index, pin, _ = found
            if index is None:
                bit = pin
                continue
            cell, _, pins = self.modules[module].instances[index]
            if INVERTER.match(cell):
                inverted = not inverted
            elif not BUFFER.match(cell):
                return None
            bit = pins["A"][0]
        return None

    def clock_port(self, module, bit, prefix):
        # the clock port behind buffers and clock gates, named with the path of the module
        for _ in range(64):
            if self.modules[module].direction.get(bit.split("[")[0]) == "input":
                return prefix + bit
            found = self.driver[module].get(bit)
            if found is None:
                return prefix + "undriven:" + bit
            index, pin, _ = found
            if index is None:
                bit = pin
                continue
            cell, name, pins = self.modules[module].instances[index]
            if BUFFER.match(cell) or INVERTER.match(cell):
                bit = pins["A"][0]
            elif CLOCK_GATE.match(cell):
                bit = pins["CLK"][0]
            else:
                return prefix + name + "/" + pin
        return prefix + "unresolved:" + bit

    def scan_flops(self, module, prefix=""):
        flops = []
        for cell, name, pins in self.modules[module].instances:
            if cell in self.modules:
                flops.extend(self.scan_flops(cell, prefix + name + "."))
            elif "SCD" in pins and "SCE" in pins:
                flops.append(prefix + name)
        return flops

    def macro_paths(self, module, cells, path=()):
        # hierarchical instance paths of the given cells, as tuples of names
        found = []
        for cell, name, pins in self.modules[module].instances:
            if cell in self.modules:
                found.extend(self.macro_paths(cell, cells, path + (name,)))
            elif cell in cells:
                found.append(path + (name,))
        return found

    def scan_enables(self, module, prefix=""):
        # each scan flop with the port that drives its scan enable through buffers, or None
        found = []
        for cell, name, pins in self.modules[module].instances:
            if cell in self.modules:
                found.extend(self.scan_enables(cell, prefix + name + "."))
            elif "SCD" in pins and "SCE" in pins:
                bit = pins["SCE"][0]
                found.append((prefix + name, self.source_port(module, bit) if bit is not None else None))
        return found

    def trace(self, module, start_bit, end_port, end_index, prefix=""):
        # follows one chain from a net to the output port bit; returns [(flop, inverted, clock)], inverted
        chain = []
        inverted = False
        bit = start_bit
        end_bit = self.port_bit(module, end_port, end_index)
        for _ in range(200000):
            if bit == end_bit:
                return chain, inverted
            ends = []
            frontier = [(bit, inverted)]
            seen = set()
            while frontier:
                net, parity = frontier.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net == end_bit:
                    ends.append(("end", None, parity))
                    continue
                for index, pin, position in self.loads[module].get(net, []):
                    if index is None:
                        frontier.append((pin, parity))
                        continue
                    cell, name, pins = self.modules[module].instances[index]
                    if cell in self.modules:
                        if pin == "test_scan_in":
                            ends.append(("block", (index, position), parity))
                    elif pin == "SCD":
                        ends.append(("flop", index, parity))
                    elif BUFFER.match(cell) and pin == "A":
                        frontier.append((pins["X"][0], parity))
                    elif INVERTER.match(cell) and pin == "A":
                        frontier.append((pins["Y"][0], not parity))
                    elif AND_GATE.match(cell) and pin in ("A", "B"):
                        other = pins["B" if pin == "A" else "A"][0]
                        if other is not None and self.source_port(module, other) == "test_mode":
                            frontier.append((pins["X"][0], parity))
            if len(ends) != 1:
                places = ", ".join(f"{kind} {detail}" for kind, detail, _ in ends) or "nothing"
                raise ValueError(f"{prefix}{bit} leads to {len(ends)} scan loads ({places})")
            kind, detail, inverted = ends[0]
            if kind == "end":
                return chain, inverted
            if kind == "flop":
                cell, name, pins = self.modules[module].instances[detail]
                clock = self.clock_port(module, pins["CLK"][0], prefix)
                chain.append((prefix + name, inverted, clock))
                bit = pins["Q"][0]
                continue
            index, position = detail
            cell, name, pins = self.modules[module].instances[index]
            inner_start = self.port_bit(cell, "test_scan_in", position)
            inner, inner_inverted = self.trace(cell, inner_start, "test_scan_out", position, prefix + name + ".")
            for flop, flop_inverted, clock in inner:
                port = clock[len(prefix + name) + 1:] if clock.startswith(prefix + name + ".") else None
                if port in self.modules[cell].direction and pins.get(port) and pins[port][0] is not None:
                    clock = self.clock_port(module, pins[port][0], prefix)
                chain.append((flop, flop_inverted != inverted, clock))
            inverted = inverted != inner_inverted
            out_bits = pins["test_scan_out"]
            bit = out_bits[len(out_bits) - 1 - position]
            if bit is None:
                raise ValueError(f"{prefix}{name}.test_scan_out[{position}] is unconnected")
        raise ValueError(f"chain from {start_bit} does not end")


def reference(path, pin):
    parts = [name if IDENTIFIER.match(name) else "\\" + name + " " for name in path]
    return "dut." + ".".join(parts) + "." + pin


def harness(top, chains, sync_positions, period, held_low, capture_rounds=0, srams=()):
    # the bench drives every clock together and checks each chain's output against its delayed input
    lengths = ", ".join(str(len(chain)) for chain, _ in chains)
    inverts = ", ".join("1'b1" if inverted else "1'b0" for _, inverted in chains)
    longest = max(len(chain) for chain, _ in chains)
    cycles = 4 * longest + 64
    syncs = sync_positions or [(0, -1, False)]
    sync_chain = ", ".join(str(c) for c, _, _ in syncs)
    sync_place = ", ".join(str(p) for _, p, _ in syncs)
    sync_invert = ", ".join("1'b1" if i else "1'b0" for _, _, i in syncs)
    connections = []
    for port in top.ports:
        direction = top.direction.get(port, "input")
        span = top.width.get(port)
        width = abs(span[0] - span[1]) + 1 if span else 1
        if port == "test_scan_in":
            value = "scan_in"
        elif port == "test_scan_out":
            value = "scan_out"
        elif port in held_low:
            value = f"held_{held_low.index(port)}"
        elif port == "test_scan_en" and capture_rounds:
            value = "scan_enable"
        elif direction != "input":
            value = ""
        elif port.startswith("clk_"):
            value = "clock"
        elif port.startswith("rst_") or port in ("test_mode", "test_scan_en"):
            value = f"{{{width}{{1'b1}}}}"
        else:
            value = f"{width}'b0"
        connections.append(f"    .{port}({value})")

    # outputs held low through the shift, checked at each sampling edge and at each change
    held_block = held_start = held_edges = held_stop = held_summary = ""
    if held_low:
        names = ", ".join(f'"{port}"' for port in held_low)
        held_block = f"""
  localparam int HELD = {len(held_low)};
  localparam string HELD_NAME [HELD] = '{{{names}}};
  bit shifting = 1'b0;
  int shifts = 0;
  int held_cycles [HELD];
  int held_changes [HELD];
  int held_high [HELD];

  function automatic void check_held(int index, bit high, string value, bit at_edge);
    string place = "at a change";
    if (at_edge) begin
      held_cycles[index]++;
      place = "at the sampling edge";
    end else begin
      held_changes[index]++;
    end
    if (high) begin
      if (held_high[index] < 3)
        $display("HELD LOW %s is %s after %0d shifts, %s", HELD_NAME[index], value, shifts, place);
      held_high[index]++;
    end
  endfunction
"""
        held_edges = "\n      shifts = e;"
        for index, port in enumerate(held_low):
            span = top.width.get(port)
            width = abs(span[0] - span[1]) + 1 if span else 1
            held_block += f"""
  wire [{width - 1}:0] held_{index};
  always @(held_{index})
    if (shifting) check_held({index}, held_{index} !== '0, $sformatf("%b", held_{index}), 1'b0);
"""
            held_edges += f"""
      check_held({index}, held_{index} !== '0, $sformatf("%b", held_{index}), 1'b1);"""
        held_start = "\n    shifting = 1'b1;"
        held_stop = "\n    shifting = 1'b0;"
        held_summary = """
    for (int h = 0; h < HELD; h++) begin
      $display("held low %s: %0d shift cycles and %0d changes checked, %0d high or unknown", HELD_NAME[h],
               held_cycles[h], held_changes[h], held_high[h]);
      if (held_high[h] == 0 && held_cycles[h] == CYCLES + LONGEST + 1) passed++;
      else failed++;
    end"""

    # SRAM pins sampled in every cycle, shift and capture alike, since test_mode stays high throughout
    capture_block = capture_run = capture_summary = ""
    if capture_rounds:
        names = ", ".join('"' + ".".join(path) + '"' for path in srams)
        samples = "".join(
            f"""
    sample_sram({index}, {" | ".join(reference(path, pin) for pin in SRAM_ACCESS_PINS)}, {reference(path, SRAM_SELECT_PIN)});"""
            for index, path in enumerate(srams))
        capture_block = f"""
  localparam int ROUNDS = {capture_rounds};
  localparam int SRAMS = {len(srams)};
  localparam string SRAM_NAME [SRAMS] = '{{{names}}};
  logic scan_enable = 1'b1;
  int capture_edges = 0;
  int sram_cycles [SRAMS];
  int sram_accesses [SRAMS];
  int sram_switches [SRAMS];
  logic sram_select [SRAMS];

  function automatic void sample_sram(int index, logic access, logic select);
    if (sram_cycles[index] > 0 && select !== sram_select[index])
      sram_switches[index]++;
    if (access !== 1'b0)
      sram_accesses[index]++;
    sram_select[index] = select;
    sram_cycles[index]++;
  endfunction

  always @(negedge clock) begin{samples}
  end
"""
        capture_run = """

    // capture: random data into every chain, then one to three clock edges with the scan enable low
    for (int r = 0; r < ROUNDS; r++) begin
      scan_enable = 1'b1;
      for (int e = 0; e < LONGEST; e++) begin
        for (int c = 0; c < CHAINS; c++)
          scan_in[c] = 1'($urandom);
        @(negedge clock);
      end
      scan_enable = 1'b0;
      repeat (1 + r % 3) begin
        @(negedge clock);
        capture_edges++;
      end
    end
    scan_enable = 1'b1;"""
        capture_summary = """
    for (int s = 0; s < SRAMS; s++) begin
      $display("sram %s: %0d cycles, %0d with an access, %0d changes of A_BIST_EN", SRAM_NAME[s], sram_cycles[s],
               sram_accesses[s], sram_switches[s]);
      if (sram_cycles[s] > 0 && sram_accesses[s] == 0 && sram_switches[s] == 0) passed++;
      else failed++;
    end
    $display("FIGURE scan_capture_edges %0d", capture_edges);"""
    return f"""`timescale 1ns/1ps
module scan_tb;
  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int LONGEST = {longest};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};
  localparam int SYNCS = {len(syncs)};
  localparam int SYNC_CHAIN [SYNCS] = '{{{sync_chain}}};
  localparam int SYNC_PLACE [SYNCS] = '{{{sync_place}}};
  localparam bit SYNC_INVERT [SYNCS] = '{{{sync_invert}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int zeros_held [SYNCS];
{held_block}{capture_block}
  {top.name} dut (
{(","+chr(10)).join(connections)}
  );

  always #{period / 2.0} clock = ~clock;

  // zeros, then ones, each longer than any chain, then a pseudo-random stretch
  function automatic void make_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      logic [15:0] lfsr = 16'hace1 ^ 16'(c * 40503);
      for (int e = 0; e < CYCLES; e++) begin
        if (e <= LONGEST) pattern[c][e] = 1'b0;
        else if (e <= 2 * LONGEST + 1) pattern[c][e] = 1'b1;
        else begin
          lfsr = {{lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}};
          pattern[c][e] = lfsr[0];
        end
      end
    end
  endfunction

  task automatic check_outputs(int edge_count);
    for (int c = 0; c < CHAINS; c++) begin
      if (edge_count >= LENGTH[c] && edge_count - LENGTH[c] < CYCLES) begin
        if (scan_out[c] !== (pattern[c][edge_count - LENGTH[c]] ^ INVERT[c])) begin
          if (mismatches[c] < 3)
            $display("MISMATCH chain %0d after %0d shifts: out %b, expected %b", c, edge_count, scan_out[c],
                     pattern[c][edge_count - LENGTH[c]] ^ INVERT[c]);
          mismatches[c]++;
        end
      end
    end
    for (int s = 0; s < SYNCS; s++)
      if (SYNC_PLACE[s] >= 0 && edge_count > SYNC_PLACE[s] && edge_count - 1 - SYNC_PLACE[s] < CYCLES)
        if ((pattern[SYNC_CHAIN[s]][edge_count - 1 - SYNC_PLACE[s]] ^ SYNC_INVERT[s]) == 1'b0)
          zeros_held[s]++;
  endtask

  initial begin
    int passed = 0;
    int failed = 0;
    int fewest = CYCLES;
    make_patterns();{held_start}
    for (int e = 0; e < CYCLES; e++) begin
      @(negedge clock);
      check_outputs(e);{held_edges}
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern[c][e];
    end
    for (int e = CYCLES; e < CYCLES + LONGEST + 1; e++) begin
      @(negedge clock);
      check_outputs(e);{held_edges}
    end{held_stop}{capture_run}
    for (int s = 0; s < SYNCS; s++)
      if (SYNC_PLACE[s] >= 0 && zeros_held[s] < fewest) fewest = zeros_held[s];
    if (SYNC_PLACE[0] >= 0) begin
      $display("reset synchronizer positions: %0d, the least zero-holding one held 0 for %0d shifts", SYNCS, fewest);
      if (fewest == 0) failed++;
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d mismatches", c, LENGTH[c], mismatches[c]);
      if (mismatches[c] == 0) passed++;
      else failed++;
    end{held_summary}{capture_summary}
    $display("FIGURE scan_shift_cycles %0d", CYCLES + LONGEST + 1);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for their models")
    parser.add_argument("--model", action="append", default=[], help="Verilog models of macros and of cells that Liberty leaves without a function")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sync", default=r"reset[^.]*\.stage[12]", help="names of reset synchronizer flops")
    parser.add_argument("--period", type=float, default=40.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--held-low", action="append", default=[], metavar="PORT",
                        help="an output of the top that must stay low through the shift; may be repeated")
    parser.add_argument("--capture", type=int, default=0, metavar="ROUNDS",
                        help="after the shift, rounds of random scan data each followed by capture edges, with every SRAM "
                             "checked idle and its A_BIST_EN constant; needs --sram-model")
    parser.add_argument("--sram-model", help="the SRAM model whose errors fail the run, in place of every --model file "
                                              "that defines its module")
    args = parser.parse_args()
    if args.capture and not args.sram_model:
        parser.error("--capture needs --sram-model")
    os.makedirs(args.work, exist_ok=True)

    # cell models from Liberty; the models given add the cells that Liberty leaves without a function
    cells = os.path.join(args.work, "cells.v")
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"],
                   check=True, stdout=subprocess.DEVNULL)

    # the SRAM model replaces the models of the same cells
    models = args.model
    sram_cells = set()
    if args.sram_model:
        sram_cells = set(read_cell_pins([args.sram_model]))
        models = [path for path in args.model if not sram_cells & set(read_cell_pins([path]))] + [args.sram_model]
        for path in args.model:
            if path not in models:
                print(f"--model {path} replaced by {args.sram_model}")

    modules = read_netlists(args.netlist)
    cell_pins = read_cell_pins([cells] + models)
    design = Design(modules, cell_pins)
    top = modules[args.top]
    held_low = list(dict.fromkeys(args.held_low))
    unknown = [port for port in held_low if top.direction.get(port) != "output"]
    for port in unknown:
        print(f"--held-low {port}: {args.top} has no output of that name")
    if unknown:
        print(f"0 passed, {args.chains + len(held_low)} failed")
        return 1

    # physical cells with no signal pins get empty models
    stubs = set()
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell not in modules and cell not in cell_pins:
                if any(bit is not None for bits in pins.values() for bit in bits):
                    print(f"no model for {cell} ({name})")
                    print("0 passed, 1 failed")
                    return 1
                stubs.add(cell)
    stub_file = os.path.join(args.work, "stubs.v")
    with open(stub_file, "w") as handle:
        for cell in sorted(stubs):
            handle.write(f"module {cell}; endmodule\n")

    # chains by tracing, then the structure they must have
    problems = []
    chains = []
    for index in range(args.chains):
        start = design.port_bit(args.top, "test_scan_in", index)
        try:
            chains.append(design.trace(args.top, start, "test_scan_out", index))
        except ValueError as error:
            problems.append(f"chain {index}: {error}")
            chains.append(([], False))
    on_chains = defaultdict(int)
    for chain, _ in chains:
        for flop, _, _ in chain:
            on_chains[flop] += 1
    all_flops = design.scan_flops(args.top)
    missing = [flop for flop in all_flops if on_chains[flop] == 0]
    twice = [flop for flop, count in on_chains.items() if count > 1]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    if twice:
        problems.append(f"{len(twice)} scan flops on more than one chain, such as {twice[0]}")
    for index, (chain, _) in enumerate(chains):
        clocks = sorted({clock for _, _, clock in chain})
        if len(clocks) > 1:
            problems.append(f"chain {index} mixes clocks {', '.join(clocks)}")
        if not chain and not any(p.startswith(f"chain {index}:") for p in problems):
            problems.append(f"chain {index} holds no flop")
    if args.capture:
        # a capture edge needs the scan enable low at every scan flop
        stray = [flop for flop, source in design.scan_enables(args.top) if source != "test_scan_en"]
        if stray:
            problems.append(f"{len(stray)} scan flops with a scan enable not driven by test_scan_en, such as {stray[0]}")

    sync = re.compile(args.sync)
    sync_positions = []
    with open(os.path.join(args.work, "chains.txt"), "w") as handle:
        for index, (chain, inverted) in enumerate(chains):
            clocks = sorted({clock for _, _, clock in chain})
            handle.write(f"chain {index} length {len(chain)} clock {' '.join(clocks)} inverted {int(inverted)}\n")
            for place, (flop, flop_inverted, _) in enumerate(chain):
                marker = ""
                if sync.search(flop):
                    sync_positions.append((index, place, flop_inverted))
                    marker = " reset-synchronizer"
                handle.write(f"  {place} {flop}{marker}\n")
    for index, (chain, inverted) in enumerate(chains):
        print(f"chain {index}: {len(chain)} flops, {'inverting' if inverted else 'not inverting'}")
    print(f"{len(all_flops)} scan flops, {len(sync_positions)} on reset synchronizer positions")
    if problems:
        for problem in problems:
            print("STRUCTURE " + problem)
        print(f"0 passed, {args.chains + len(held_low)} failed")
        return 1

    srams = []
    if args.sram_model:
        srams = design.macro_paths(args.top, sram_cells)
        print(f"{len(srams)} instances of {', '.join(sorted(sram_cells))}")
        missing_pins = [pin for cell in sram_cells for pin in SRAM_ACCESS_PINS + (SRAM_SELECT_PIN,)
                        if pin not in cell_pins[cell]]
        if not srams or missing_pins:
            print(f"--sram-model: no instance in {args.top}, or no pin {', '.join(missing_pins)}")
            print(f"0 passed, {args.chains + len(held_low) + 1} failed")
            return 1

    # shift simulation
    bench = os.path.join(args.work, "scan_tb.sv")
    with open(bench, "w") as handle:
        handle.write(harness(top, chains, sync_positions, args.period, held_low, args.capture, srams))
    build = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_tb", "-Mdir", build,
               cells, stub_file] + models + args.netlist + [bench]
    with open(os.path.join(args.work, "build.log"), "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(f"build failed, see {args.work}/build.log")
        print(f"0 passed, {args.chains + len(held_low)} failed")
        return 1
    # with an SRAM model the run goes on past its errors, which are counted here
    simulation = [os.path.join(build, "Vscan_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"]
    if args.sram_model:
        simulation.append("+verilator+error+limit+1000000000")
    with open(os.path.join(args.work, "run.log"), "w") as log:
        run = subprocess.run(simulation, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1200)
        log.write(run.stdout)
    lines = [line for line in run.stdout.splitlines() if not line.startswith("- ")]
    if not args.sram_model:
        print("\n".join(lines))
        if not lines or not re.match(r"^\d+ passed, \d+ failed$", lines[-1]):
            print(f"0 passed, {args.chains + len(held_low)} failed")
            return 1
        return 0 if run.returncode == 0 and lines[-1].endswith(" 0 failed") else 1

    errors = [line for line in lines if "%Error" in line]
    lines = [line for line in lines if "%Error" not in line and not line.startswith("-Info")]
    print("\n".join(lines[:-1]))
    for line in errors[:3]:
        print(line)
    rule = sum("access next to a change of A_BIST_EN" in line for line in errors)
    print(f"SRAM model errors: {len(errors)}, of which {rule} for an access next to a change of A_BIST_EN")
    tally = re.match(r"^(\d+) passed, (\d+) failed$", lines[-1]) if lines else None
    if not tally:
        print(f"0 passed, {args.chains + len(held_low) + len(srams) + 1} failed")
        return 1
    passed = int(tally.group(1)) + (not errors)
    failed = int(tally.group(2)) + bool(errors)
    print(f"{passed} passed, {failed} failed")
    return 0 if run.returncode == 0 and failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
