#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# design_json.py : writes design.json and designs/xtc_lane.json
# -----------------------------------------------------------------------------
import glob
import json
import os
os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
common = sorted(glob.glob('rtl/common/*.sv'))
lane = ['rtl/lane/xtc_lane.sv'] + sorted(f for f in glob.glob('rtl/lane/*.sv') if f != 'rtl/lane/xtc_lane.sv')
top = sorted(f for f in glob.glob('rtl/top/*.sv') if f != 'rtl/top/xtc_top.sv') + ['rtl/top/xtc_top.sv']
tests = ["workload", "skew", "history", "deadline", "signs", "ring_traffic", "adapt_gate", "spacing",
         "first_cycles", "resets", "map_change", "random"]
random_start = {"first_cycles", "resets"}
tbfiles = sorted(glob.glob('tb/*.sv'))
tbfiles = [f for f in tbfiles if not f.endswith('xtc_tb.sv')] + ['tb/xtc_tb.sv']
models = sorted(glob.glob('tb/models/*.v')) + sorted(glob.glob('tb/models/*.sv'))
bench = {"top": "xtc_tb", "files": models + tbfiles, "inc": [], "data": ["tests/cases"], "seconds": 40,
         "plusargs": ["+test=" + t + (" +verilator+rand+reset+2" if t in random_start else "") for t in tests]}
clocks = [{"port": "core_clk", "period_ns": 11.428, "target_ns": 11.428},
          {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}]
macros = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_1024x16_c2_bm_bist", "xtc_lane"]
# The counter cases run after ring_traffic, since sign-off takes twelve runs
# at most. The lane keeps its released bench.
top_bench = dict(bench)
top_bench["plusargs"] = [entry + (" +counters" if entry == "+test=ring_traffic" else "")
                         for entry in bench["plusargs"]]
top_design = {
    "top": "xtc_top", "files": common + lane + top, "inc": [], "clocks": clocks,
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": False}],
    "bench": top_bench, "spec": "doc/specification.rst", "model": "model/xtc_model.py",
    "macros": macros, "platform": "ihp-sg13g2",
    "flow": {"config": "Makefile", "sdc": ["constraints/xtc_top.func.sdc"]},
    "goal": {"figure": "bench_max_latency_cycles", "claimed": 11},
    "lineage": {"kind": "own", "documents": []}}
lane_bench = dict(bench)
lane_bench["files"] = common + top + models + tbfiles
lane_bench["instance"] = "dut.u_lane0"
lane_design = {
    "top": "xtc_lane", "files": common + lane, "inc": [],
    "clocks": [clocks[0]],
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "bench": lane_bench, "spec": "doc/specification.rst", "model": "model/xtc_model.py",
    "macros": macros[:2], "platform": "ihp-sg13g2",
    "flow": {"config": "Makefile", "sdc": ["constraints/xtc_lane.func.sdc"]},
    "goal": {"figure": "cells", "claimed": None},
    "lineage": {"kind": "own", "documents": []}}
with open('design.json', 'w') as f:
    json.dump(top_design, f, indent=2); f.write('\n')
with open('designs/xtc_lane.json', 'w') as f:
    json.dump(lane_design, f, indent=2); f.write('\n')
