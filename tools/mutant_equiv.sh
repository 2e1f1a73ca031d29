#!/usr/bin/env bash
# usage: tools/mutant_equiv.sh MUTANT WORK [BUDGET_S]
set -uo pipefail

mutant=${1:?mutant}
work=${2:?work folder}
budget=${3:-600}
root=$(realpath "$(dirname "$0")/..")
stdcell_lib=${STDCELL_LIB:-/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
sram_lib=${SRAM_LIB:-/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib}
for file in "$stdcell_lib" "$sram_lib"; do
  if [ ! -f "$file" ]; then
    echo "mutant_equiv: missing library $file" >&2
    exit 5
  fi
done

# eqcheck refuses a path through a link and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/rtl" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$root/rtl" "$work/rtl"
cd "$work" || exit 5

# the mutant, as a parameter of the copied RTL that only the named instance sets
python3 - "$mutant" <<'EOF'
import sys

def edit(path, old, new):
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"mutant_equiv: no single match in {path}: {old!r}")
    open(path, "w").write(text.replace(old, new))

def add_parameter(path, module, parameter):
    edit(path, f"module {module}\n  import acq_pkg::*;\n  import group_pkg::*;\n(",
         f"module {module}\n  import acq_pkg::*;\n  import group_pkg::*;\n#(\n  parameter bit {parameter} = 1'b0\n)\n(")

mutant = sys.argv[1]

# lane 2's clock enable stuck at 1
if mutant == "lane_clock_enable":
    add_parameter("rtl/lane.sv", "lane", "MUTANT")
    edit("rtl/lane.sv", "assign clock_enable = pass_begin ||", "assign clock_enable = MUTANT || pass_begin ||")
    edit("rtl/acq_group.sv", "    lane u_lane (", "    lane #(.MUTANT(l == 2)) u_lane (")

# copy_i_bit of lane 3, track 0 without its reset
elif mutant == "horner_i_bit":
    add_parameter("rtl/lane_horner.sv", "lane_horner", "MUTANT")
    edit("rtl/lane_horner.sv", "      copy_i_bit <= 1'b0;\n", "")
    edit("rtl/lane_horner.sv", "      copy_i_bit <= i_bit;\n", "")
    edit("rtl/lane_horner.sv", "  // first horner step\n",
         "  if (MUTANT) begin : g_mutant\n"
         "    always_ff @(posedge lane_clk) copy_i_bit <= i_bit;\n"
         "  end else begin : g_original\n"
         "    always_ff @(posedge lane_clk or negedge rst_core_n)\n"
         "      if (!rst_core_n) copy_i_bit <= 1'b0;\n"
         "      else copy_i_bit <= i_bit;\n"
         "  end\n\n"
         "  // first horner step\n")
    add_parameter("rtl/lane.sv", "lane", "MUTANT")
    edit("rtl/lane.sv", "    lane_horner u_horner (", "    lane_horner #(.MUTANT(MUTANT && track == 0)) u_horner (")
    edit("rtl/acq_group.sv", "    lane u_lane (", "    lane #(.MUTANT(l == 3)) u_lane (")

# bist_fail without its reset, which shows at the ports before the first edge in a reset
elif mutant == "bist_fail_reset":
    edit("rtl/acq_group.sv", "      bist_fail <= '0;\n", "")
    edit("rtl/acq_group.sv", "      bist_fail <= engine_fail;\n", "")
    edit("rtl/acq_group.sv", "  // scan chains are stitched after the floorplan\n",
         "  always_ff @(posedge clk_core) bist_fail <= engine_fail;\n\n"
         "  // scan chains are stitched after the floorplan\n")
else:
    sys.exit(f"mutant_equiv: no mutant {mutant}")
EOF
[ $? -eq 0 ] || exit 5

# the partition and its mutant as references, the SRAM as a box
for side in golden mutant; do
  rtl_dir=$root/rtl
  [ $side = mutant ] && rtl_dir=$work/rtl
  if ! gatesyn ref --top acq_group -y "$rtl_dir" --lib "$stdcell_lib" --lib "$sram_lib" \
      --findings in/$side.findings -o in/$side.v "$rtl_dir/acq_pkg.sv" "$rtl_dir/group_pkg.sv" \
      "$rtl_dir/acq_group.sv" > $side.log 2>&1; then
    tail -n 20 $side.log
    echo "mutant_equiv: the $side reference was not written" >&2
    exit 5
  fi
done

# the candidate may hold gate cells but no word cells, so Yosys maps the mutant's reference to gates, with
# its x (the unused input of an if chain's parallel mux) taken as 0, while the reference's x stays free
if ! yosys -q -p "read_liberty -lib $stdcell_lib $sram_lib; read_verilog -icells in/mutant.v; hierarchy -top acq_group; \
    techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr in/mutant_gates.v" > gates.log 2>&1; then
  tail -n 20 gates.log
  echo "mutant_equiv: the mutant was not mapped to gates" >&2
  exit 5
fi

# registers are free, and both designs are compared from the reset on, which stays a free input after it
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/golden.v.boxes']"
  echo "  - ['in/mutant_gates.v', 'in/mutant.v.boxes']"
  echo "verilog_design1_top: 'acq_group'"
  echo "verilog_design2_top: 'acq_group'"
  echo "liberty_files: ['$stdcell_lib', '$sram_lib']"
  echo "mode: reset"
  echo "reset: {rst_core_n: 0}"
  echo "reset_cycles: 1"
  echo "clock: ['clk_core']"
  echo "coarse_cells: true"
  echo "fine_cells: both"
  echo "golden_x: free"
  if [ -n "${UNSET_REGISTERS:-}" ]; then
    echo "unset_registers: $UNSET_REGISTERS"
  fi
  echo "budget_wall_s: $budget"
  echo "threads: ${THREADS:-4}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1
status=$?
tail -n 8 run.log
echo "mutant_equiv: $mutant exit $status"
exit $status
