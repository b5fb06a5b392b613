#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equivalence_top.sh : eqcheck of a top netlist with lanes as boxes
# -----------------------------------------------------------------------------
set -euo pipefail

netlist=$1
file_list=$2
work=$3

libs=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell=$libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_2048=$libs/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
sram_1024=$libs/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck refuses links and inputs in its own folder, so it runs in the real
# folder with every input one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# =============================================================================
# Reference and candidate without scan outputs
# =============================================================================

gatesyn ref --top xtc_top --lib "$stdcell" --lib "$sram_2048" --lib "$sram_1024" \
  --blackbox xtc_lane --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $(cat "$file_list") > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# The lanes' scan outputs stay, because they feed the top's own chains.
sed -e 's/^\( *\)output \[\([0-9]*\):0\] scan_out;/\1wire [\2:0] scan_out;/' \
    -e 's/^\( *\)scan_out);/\1_unused_scan_out_);/' \
    "$netlist" > "$work/in/netlist.v"
python3 - "$work/in/netlist.v" <<'PYTHON'
import re
import sys
path = sys.argv[1]
text = open(path).read()
text = re.sub(r",\s*_unused_scan_out_\s*\)", ")", text, count=1)
open(path, "w").write(text)
PYTHON

# =============================================================================
# Job
# =============================================================================

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'xtc_top'
verilog_design2_top: 'xtc_top'
liberty_files: ['$stdcell', '$sram_2048', '$sram_1024']
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, ring_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: 1800
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equivalence: top netlist not proven equal to the RTL (exit $status)" >&2
  exit 1
fi
echo "equivalence: top netlist equal to the RTL"
