import argparse
import bisect
import csv
import fnmatch
import hashlib
import json
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]!\']+|[(){}:;,]')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_liberty(path):
    """Groups as dicts: {'type', 'name', 'attributes', 'groups'}."""
    words = tokens(open(path).read())
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            end = words.index(";", position)
            stack[-1]["attributes"][word] = " ".join(words[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = words.index(")", position)
            arguments = [item.strip('"') for item in words[position + 2:close] if item != ","]
            if close + 1 < len(words) and words[close + 1] == "{":
                group = {"type": word, "name": ",".join(arguments), "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1]["attributes"].setdefault(word, []).append(arguments)
                position = close + 2 if close + 1 < len(words) and words[close + 1] == ";" else close + 1
        else:
            raise SystemExit(f"{path}: unparsed Liberty near '{' '.join(words[position:position + 6])}'")
    if len(stack) != 1:
        raise SystemExit(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(item) for item in text.replace(" ", "").split(",") if item]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group["name"], {"attributes": {}})
        self.variables = [template["attributes"].get(f"variable_{axis}") for axis in (1, 2)]
        self.axes = []
        for axis in (1, 2):
            given = group["attributes"].get(f"index_{axis}") or template["attributes"].get(f"index_{axis}")
            if given:
                self.axes.append(numbers(given[0][0]))
        rows = [numbers(row) for row in group["attributes"]["values"][0]]
        self.rows = rows

    def at(self, point):
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            values = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return interpolate(self.axes[0], values, point[self.variables[0]])
        column = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.axes[0], column, point[self.variables[0]])


EDGES = {"rising": "rise", "falling": "fall"}


def liberty_arcs(path):
    """{(port, clock, kind, clock edge): (rise table, fall table)} and each pin's capacitance. The clock edge is
    the one that captures for a check and the one that launches for a clock-to-output arc."""
    library = parse_liberty(path)["groups"][0]
    templates = {group["name"]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"{path}: {len(cells)} cells, one expected")
    pins = []
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins += [inner for inner in group["groups"] if inner["type"] == "pin"]
    arcs = {}
    capacitances = {}
    for pin in pins:
        capacitances[pin["name"]] = float(pin["attributes"].get("capacitance", 0))
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            clock = timing["attributes"].get("related_pin")
            tables = {group["type"]: Table(group, templates) for group in timing["groups"]}
            if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
                check, clock_edge = kind.split("_")
                key = (pin["name"], clock, check, EDGES[clock_edge])
                values = tuple(tables.get(f"{edge}_constraint") for edge in ("rise", "fall"))
            elif kind in ("rising_edge", "falling_edge"):
                key = (pin["name"], clock, "output_min" if "sdf_cond" in timing["attributes"] else "output_max",
                       EDGES[kind.split("_")[0]])
                values = tuple(tables.get(f"cell_{edge}") for edge in ("rise", "fall"))
            else:
                continue
            arcs[key] = values
    return arcs, capacitances


def name_of(key):
    """A port, its clock and its kind, with the clock edge as Liberty names it."""
    port, clock, kind, clock_edge = key
    edge = "rising" if clock_edge == "rise" else "falling"
    if kind in ("setup", "hold"):
        return f"{port} {clock} {kind}_{edge}"
    return f"{port} {clock} {kind} {edge}_edge"


def skipped(key, patterns):
    """Patterns are PORT, PORT:CLOCK, PORT:CLOCK:KIND or PORT:CLOCK:KIND:EDGE, with * for any characters."""
    for pattern in patterns:
        parts = pattern.split(":")
        if all(fnmatch.fnmatchcase(value, part) for value, part in zip(key, parts)):
            return True
    return False


def constraints_of(path):
    """Output loads and the early and late derates, as the hand-off constraints give them."""
    text = open(path).read()
    loads = {port: float(value) for value, port in re.findall(r"^set_load -pin_load ([0-9.]+) \[get_ports \{([^}]+)\}\]",
                                                              text, re.M)}
    derates = dict(re.findall(r"^set_timing_derate -(early|late) ([0-9.]+)\s*$", text, re.M))
    if not loads or set(derates) != {"early", "late"}:
        raise SystemExit(f"{path}: loads or design-wide derates not found")
    return loads, float(derates["early"]), float(derates["late"])


def compare_ports(arguments):
    loads, early_derate, late_derate = constraints_of(arguments.sdc)
    arcs, capacitances = liberty_arcs(arguments.liberty)
    flat = {}
    with open(arguments.flat) as table:
        rows = csv.DictReader(table, delimiter="\t")
        if "clock_edge" not in (rows.fieldnames or []):
            raise SystemExit(f"{arguments.flat}: no clock_edge column")
        for row in rows:
            flat[(row["port"], row["clock"], row["kind"], row["clock_edge"])] = row
    if not flat:
        raise SystemExit(f"{arguments.flat}: no rows")

    def load_of(port):
        if port not in loads:
            raise SystemExit(f"{arguments.sdc}: no load for output {port}")
        return loads[port]

    worst = (0.0, None)
    worst_of = {}
    failures = []
    compared = 0
    for key, tables in sorted(arcs.items()):
        port, clock, kind, clock_edge = key
        if skipped(key, arguments.skip):
            continue
        row = flat.get(key)
        if row is None:
            failures.append(f"{name_of(key)}: in the view, not in flat timing")
            continue
        period = float(row["period"])
        for edge, table in zip(("rise", "fall"), tables):
            if table is None or row[edge] == "none":
                continue
            value = float(row[edge])
            if clock_edge == "fall":
                value += {"setup": -period / 2, "hold": period / 2}.get(kind, -period / 2)
            if kind in ("setup", "hold"):
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": float(row[f"slew_{edge}"])}
            else:
                point = {"input_net_transition": 0.0,
                         "total_output_net_capacitance": capacitances[port] + load_of(port)}
            view = table.at(point)
            # the view's clock-to-output tables are nominal and take the derate as a cell does, while its checks
            # hold the derated paths inside
            if kind == "output_max":
                view *= late_derate
            elif kind == "output_min":
                view *= early_derate
            difference = view - value
            compared += 1
            if arguments.verbose:
                print(f"{name_of(key)} {edge}: view {view:.4f} flat {value:.4f} difference {difference * 1000:+.1f} ps")
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{name_of(key)} {edge}: view {view:.4f} ns, flat {value:.4f} ns")
            if key not in worst_of or abs(difference) > abs(worst_of[key][0]):
                worst_of[key] = (difference, f"{edge}: view {view:.4f} ns, flat {value:.4f} ns")
            if abs(difference) > arguments.tolerance:
                failures.append(f"{name_of(key)} {edge}: view {view:.4f} ns, flat {value:.4f} ns, "
                                f"{difference * 1000:+.1f} ps")
    for key, row in sorted(flat.items()):
        if key not in arcs and (row["rise"] != "none" or row["fall"] != "none"):
            if not skipped(key, arguments.skip):
                failures.append(f"{name_of(key)}: in flat timing, not in the view")
    if compared == 0:
        raise SystemExit("no arc compared")

    # arcs of one port, clock and kind from both clock edges, each against its own edge's paths
    for key in sorted(arcs):
        other = key[:3] + ("fall" if key[3] == "rise" else "rise",)
        if other not in arcs or skipped(key, arguments.skip):
            continue
        if key not in worst_of:
            if key in flat:
                failures.append(f"{name_of(key)}: not compared")
            continue
        difference, figures = worst_of[key]
        print(f"{arguments.corner}: {name_of(key)} compared with the paths of its own clock edge, worst difference "
              f"{difference * 1000:+.1f} ps ({figures})")
    print(f"{arguments.corner}: {compared} arc values compared, worst difference {worst[0] * 1000:+.1f} ps ({worst[1]})")
    for line in failures[:arguments.show]:
        print(f"FAIL {arguments.corner} {line}")
    if len(failures) > arguments.show:
        print(f"FAIL {arguments.corner} and {len(failures) - arguments.show} more")
    return not failures


def core_period(path):
    periods = re.findall(r"create_clock -name clk_core -period ([0-9.]+)", open(path).read())
    if len(periods) != 1:
        raise SystemExit(f"{path}: no single clk_core period")
    return float(periods[0])


def compare_slack(arguments):
    """Each mode, corner and side within 2% of sign-off's slack, or of a tenth of the core period where the slack
    is smaller than that tenth; against the project's own constraints in the same timer, within 1 ps plus the
    largest arrival difference between the two constraints' reference registers at that corner; and each port's
    slack within the same 2% of its slack with the project's constraints."""
    report = json.load(open(arguments.report))
    figures = report.get("figures", {})
    failed = False
    if arguments.layout:
        digest = hashlib.sha256()
        with open(arguments.layout, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        judged = [path for path, checksum in report.get("inputs", {}).items() if checksum == digest.hexdigest()]
        if not judged:
            print(f"FAIL {arguments.report} ({report.get('name')}) was not run on {arguments.layout}")
            failed = True
        else:
            print(f"sign-off run {report.get('name')} judged {arguments.layout} as {judged[0]}")
    rows = list(csv.DictReader(open(arguments.results), delimiter="\t"))

    def result(source, mode, corner, check):
        found = [row["slack"] for row in rows if (row["source"], row["mode"], row["corner"], row["check"])
                 == (source, mode, corner, check)]
        if len(found) != 1:
            return None
        try:
            return float(found[0])
        except ValueError:
            return None

    offsets = reference_offsets(arguments.references)
    if offsets is None:
        return False
    periods = {mode: core_period(f"{arguments.sdc_dir}/acq_engine_{mode}.sdc") for mode in ("func", "shift", "mbist")}
    for mode in ("func", "mbist"):
        if abs(periods[mode] - arguments.period) > 0.0005:
            print(f"FAIL {mode}: clk_core period {periods[mode]:.4f} ns in the hand-off constraints, "
                  f"the product's is {arguments.period:.4f} ns")
            failed = True
    print("mode   corner check   sign-off  hand-off  difference  tolerance       project  difference   bound")
    for mode in ("func", "shift", "mbist"):
        period = periods[mode]
        for corner in ("slow", "typ", "fast"):
            for check in ("setup", "hold"):
                keys = [key for key in figures
                        if key.startswith(f"{check}_slack_{mode}_{corner}_") and key.endswith("_ns")]
                value = result("handoff", mode, corner, check)
                project = result("project", mode, corner, check)
                if len(keys) != 1 or value is None or project is None:
                    print(f"FAIL {mode} {corner} {check}: {len(keys)} sign-off figures, hand-off {value}, project {project}")
                    failed = True
                    continue
                reference = float(figures[keys[0]])
                tolerance = 0.02 * max(abs(reference), period / 10)
                difference = value - reference
                verdict = "ok" if abs(difference) <= tolerance else "FAIL"
                source = value - project
                # A hand-off file keeps one reference register a clock for all corners, where the project's
                # constraints take each corner's own, so a port budget moves by the two registers' arrival
                # difference; beyond that, 1 ps for the timer's rounding.
                bound = 0.001 + offsets[(mode, corner)]
                if abs(source) > bound:
                    verdict += ", FAIL against the project's constraints"
                # sign-off judges slack at the slow and fast corners only; the typical figures are printed
                if corner not in arguments.judged and verdict != "ok":
                    verdict = f"not judged ({verdict.lower()}): the typical corner is not a sign-off corner"
                else:
                    failed |= verdict != "ok"
                print(f"{mode:6} {corner:6} {check:5} {reference:9.4f} {value:9.4f} {difference * 1000:+9.1f} ps "
                      f"{tolerance * 1000:7.1f} ps {project:9.4f} {source * 1000:+7.1f} ps {bound * 1000:5.1f} ps  {verdict}")
    ports = {}
    for row in rows:
        if row["check"].startswith("port_"):
            ports.setdefault((row["mode"], row["corner"], row["check"]), {})[row["source"]] = row["slack"]
    if not ports:
        print("FAIL no port slack found")
        return False
    worst = (0.0, "")
    for key, sources in sorted(ports.items()):
        if set(sources) != {"handoff", "project"}:
            print(f"FAIL {' '.join(key)}: timed with one of the two constraints only")
            failed = True
            continue
        values = [sources["handoff"], sources["project"]]
        if all(unconstrained(value) for value in values):
            continue
        if any(unconstrained(value) for value in values):
            print(f"FAIL {' '.join(key)}: hand-off {values[0]}, project {values[1]}")
            failed = True
            continue
        # One file serves every corner, so a port budget's reference register is the one nearest the mean at all
        # three, where the project's constraints take each corner's own: ports of clk_pkt and clk_tap move by a
        # few picoseconds, and the slack rule above applies port by port.
        difference = float(values[0]) - float(values[1])
        tolerance = 0.02 * max(abs(float(values[1])), periods[key[0]] / 10)
        if abs(difference) > abs(worst[0]):
            worst = (difference, " ".join(key))
        if abs(difference) > tolerance:
            if key[1] not in arguments.judged:
                print(f"not judged {' '.join(key)}: hand-off {float(values[0]):.4f} ns, project {float(values[1]):.4f} ns"
                      f", outside {tolerance * 1000:.1f} ps at a corner that sign-off does not judge")
                continue
            print(f"FAIL {' '.join(key)}: hand-off {float(values[0]):.4f} ns, project {float(values[1]):.4f} ns")
            failed = True
    print(f"ports: {len(ports)} port slacks against the project's constraints, worst difference "
          f"{worst[0] * 1000:+.1f} ps {worst[1]}")
    return not failed


def reference_offsets(path):
    """{(mode, corner): seconds}: the largest difference, over the three clocks and the early and late arrival,
    between the reference registers of the hand-off constraints and of the project's, or None where a session
    gave no reference register."""
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    found = {}
    for row in rows:
        key = (row["mode"], row["corner"], row["clock"])
        if key + (row["source"],) in found:
            print(f"FAIL {' '.join(key)}: two reference registers of the {row['source']} constraints")
            return None
        try:
            found[key + (row["source"],)] = (row["pin"], float(row["early"]), float(row["late"]))
        except ValueError:
            print(f"FAIL {' '.join(key)}: unread arrival {row['early']}:{row['late']}")
            return None
    offsets = {}
    failed = False
    for mode in ("func", "shift", "mbist"):
        for corner in ("slow", "typ", "fast"):
            offset = 0.0
            for clock in ("clk_core", "clk_pkt", "clk_tap"):
                handoff = found.get((mode, corner, clock, "handoff"))
                project = found.get((mode, corner, clock, "project"))
                if handoff is None or project is None:
                    print(f"FAIL {mode} {corner} {clock}: no reference register read from "
                          f"{'the hand-off' if handoff is None else 'the project'} session")
                    failed = True
                    continue
                difference = max(abs(handoff[1] - project[1]), abs(handoff[2] - project[2]))
                if handoff[0] != project[0]:
                    print(f"reference {mode} {corner} {clock}: hand-off {handoff[0]}, project {project[0]}, "
                          f"arrival {difference * 1000:.1f} ps apart")
                offset = max(offset, difference)
            offsets[(mode, corner)] = offset
    return None if failed else offsets


def unconstrained(value):
    try:
        return abs(float(value)) > 1e20
    except ValueError:
        return True


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
ports = commands.add_parser("ports")
ports.add_argument("--liberty", required=True)
ports.add_argument("--flat", required=True)
ports.add_argument("--corner", required=True)
ports.add_argument("--sdc", required=True)
ports.add_argument("--skip", action="append", default=[])
ports.add_argument("--tolerance", type=float, required=True)
ports.add_argument("--show", type=int, default=20)
ports.add_argument("--verbose", action="store_true")
slack = commands.add_parser("slack")
slack.add_argument("--report", required=True)
slack.add_argument("--results", required=True)
slack.add_argument("--references", required=True)
slack.add_argument("--sdc-dir", required=True)
slack.add_argument("--period", type=float, required=True, help="the product's clk_core period in func and mbist, ns")
slack.add_argument("--layout", help="the final DEF that the sign-off run must have read")
slack.add_argument("--judged", nargs="+", default=["slow", "fast"], help="corners whose slack sign-off judges")
arguments = parser.parse_args()
if arguments.command == "slack":
    sys.exit(0 if compare_slack(arguments) else 1)
if arguments.command == "ports":
    sys.exit(0 if compare_ports(arguments) else 1)
