#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equivalence_eco.sh : eqcheck of an ECO netlist, register by register
# -----------------------------------------------------------------------------
# Usage: equivalence_eco.sh NETLIST GOLDEN REGISTER_MAP LANE_NETLIST WORK
# Exits as eqcheck does: 0 equivalent, 1 not equivalent, 2 or more no answer.
set -uo pipefail

netlist=$1
golden=$2
register_map=$3
lane_netlist=$4
work=$5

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
# Golden and candidate
# =============================================================================

# Both lose the scan outputs, and the candidate's scan data pins are tied
# low: the proof holds scan_en at 0, and the spare flip-flops, which have no
# partner in the golden, would otherwise stand in the cones of their chain
# successors. Each spare that the change made a register takes that
# register's name from the golden, so that registers pair one to one.
python3 - "$netlist" "$golden" "$register_map" "$lane_netlist" "$work/in" <<'PYTHON' || exit 5
import re
import sys

netlist, golden, register_map, lane_netlist, out = sys.argv[1:6]


def drop_scan_out(text):
    text, count = re.subn(r"^(\s*)output \[(\d+):0\] scan_out;", r"\1wire [\2:0] scan_out;", text, count=1, flags=re.M)
    header = re.search(r"^module xtc_top\s*\((.*?)\);", text, re.M | re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    if not count or "scan_out" not in ports:
        sys.exit("equivalence: no scan_out port to take off")
    ports.remove("scan_out")
    return text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]


golden_text = drop_scan_out(open(golden).read())
candidate = drop_scan_out(open(netlist).read())
candidate, tied = re.subn(r"\.SCD\((?:\\\S+\s|[^()])*\)", ".SCD(1'b0)", candidate)

mapped = 0
for line in open(register_map):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    spare, register = words
    names = re.findall(r"^\s*\S+\s+(\\" + re.escape(register) + r"\$\S+)\s+\(", golden_text, re.M)
    if len(names) != 1:
        sys.exit(f"equivalence: {register} is {len(names)} registers of the golden, not one")
    candidate, count = re.subn(r"^(\s*\S+\s+)" + re.escape(spare) + r"\s+\(", r"\g<1>" + names[0].replace("\\", "\\\\") + " (",
                               candidate, flags=re.M)
    if count != 1:
        sys.exit(f"equivalence: spare {spare} is {count} cells of the netlist, not one")
    mapped += 1

# The lanes are boxes, compared at their pins: their ports come from the
# lane's own netlist.
lane = re.search(r"^module xtc_lane\b.*?;\n(?:\s*(?:input|output|inout)\b[^;]*;\n)+", open(lane_netlist).read(), re.M | re.S)
if not lane:
    sys.exit(f"equivalence: no xtc_lane ports in {lane_netlist}")
open(f"{out}/boxes.v", "w").write("(* blackbox *)\n" + lane.group(0) + "endmodule\n")

open(f"{out}/golden.v", "w").write(golden_text)
open(f"{out}/netlist.v", "w").write(candidate)
print(f"equivalence: {tied} scan data pins tied low, {mapped} spares named as their registers")
PYTHON

# =============================================================================
# Job
# =============================================================================

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/boxes.v']
  - ['in/netlist.v', 'in/boxes.v']
verilog_design1_top: 'xtc_top'
verilog_design2_top: 'xtc_top'
liberty_files: ['$stdcell', '$sram_2048', '$sram_1024']
registers: paired
golden_x: free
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
tail -3 run.log
case $status in
  0) echo "equivalence: ECO netlist equal to the golden, register by register" ;;
  1) echo "equivalence: ECO netlist differs from the golden" ;;
  *) echo "equivalence: no answer (exit $status)" ;;
esac
exit $status
