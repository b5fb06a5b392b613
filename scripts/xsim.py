#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# xsim.py : four-state top simulation with unknown SRAM contents
# -----------------------------------------------------------------------------
import argparse
import json
import os
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = ["first_cycles", "resets", "ring_traffic"]
PERIOD_NS = 11.428


def kit_models():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    return [os.path.join(sram, "RM_IHPSG13_1P_2048x64_c2_bm_bist.v"),
            os.path.join(sram, "RM_IHPSG13_1P_1024x16_c2_bm_bist.v"),
            os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
            os.path.join(cells, "sg13g2_stdcell.v"),
            os.path.join(cells, "sg13g2_udp.v")]


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the top with unknown SRAMs.")
    parser.add_argument("--simulator", required=True, help="command with {files} where the file list goes")
    parser.add_argument("--defines", help="lines added to the file list (a bad case)")
    parser.add_argument("--out", default="build/xsim", help="folder for the file list and logs")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design description whose bench, RTL files and run arguments are used")
    parser.add_argument("runs", nargs="*", default=RUNS)
    arguments = parser.parse_args()

    # Sources and each run's own arguments, apart from the Verilator runtime's
    run_arguments = {}
    if arguments.design:
        try:
            with open(arguments.design) as handle:
                design = json.load(handle)
            sources = design["bench"]["files"] + design["files"]
            includes = design["bench"]["inc"] + design["inc"]
            for entry in design["bench"]["plusargs"]:
                words = entry.split()
                run_arguments[words[0][len("+test="):]] = [word for word in words[1:] if not word.startswith("+verilator")]
        except (OSError, ValueError, KeyError, IndexError) as error:
            print("XSIM FAIL: design description %s: %s" % (arguments.design, error))
            return 1
    os.chdir(ROOT)
    os.makedirs(arguments.out, exist_ok=True)

    # File list
    # The SRAM models hold X until written, and FUNCTIONAL selects their
    # behavioural core without timing checks.
    models = kit_models()
    missing = [path for path in sources + models if not os.path.isfile(path)]
    if missing:
        print("XSIM FAIL: missing sources: " + " ".join(missing))
        return 1
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+define+FUNCTIONAL\n+define+UNIT_DELAY=\n")
        handle.write("".join("+incdir+%s\n" % folder for folder in includes))
        handle.write("\n".join(sources + models) + "\n")
        if arguments.defines:
            handle.write(open(arguments.defines).read())

    # Runs
    failures = []
    for run in arguments.runs:
        log = os.path.join(arguments.out, run + ".log")
        command = [word.replace("{files}", file_list) for word in shlex.split(arguments.simulator)]
        command += ["+test=" + run, "+period_ns=%g" % PERIOD_NS] + run_arguments.get(run, [])
        with open(log, "w") as handle:
            try:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
            except (OSError, subprocess.TimeoutExpired) as error:
                failures.append("%s: did not run (%s)" % (run, error))
                continue
        lines = open(log, errors="replace").read().splitlines()
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        verdict = verdicts[-1] if verdicts else "no verdict"
        unknown = [line for line in lines if line.startswith("MISMATCH") and "unknown" in line]
        others = [line for line in lines if line.startswith("MISMATCH") and "unknown" not in line]
        passed = status == 0 and verdict == "BENCH PASS" and not unknown and not others
        if unknown:
            failures.append("%s: %d unknown outputs, first: %s" % (run, len(unknown), unknown[0]))
        if others:
            failures.append("%s: %d other mismatches, first: %s" % (run, len(others), others[0]))
        if not passed and not unknown and not others:
            failures.append("%s: exit %d, %s (see %s)" % (run, status, verdict, log))
        print("%-13s %s" % (run, "pass" if passed else "fail"))

    if failures:
        for failure in failures:
            print("  " + failure)
        print("XSIM FAIL: %d of %d runs" % (len({failure.split(":")[0] for failure in failures}), len(arguments.runs)))
        return 1
    print("XSIM PASS: %d runs, no unknown control output after reset and no unknown data with out_valid"
          % len(arguments.runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
