# -----------------------------------------------------------------------------
# unit.mk : release 1.x simulator command for unit benches
# -----------------------------------------------------------------------------

# A bench of one module on its own, in four states with the kit's cell
# models. It passes when the simulator exits 0 and the last line of the log
# is BENCH PASS, and on a failure every MISMATCH line is printed.
# $(call unit_bench,top,sources,log)
UNIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
unit_bench = mkdir -p $(dir $(3)) && \
  poppy sim --top $(1) --seed 1 -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  +define+FUNCTIONAL +define+UNIT_DELAY= $(2) $(UNIT_MODELS) > $(3) 2>&1 \
  && test "$$(tail -n 1 $(3))" = "BENCH PASS" \
  || { grep -E "^(MISMATCH|BENCH)" $(3) || tail -20 $(3); echo "$(1): failed, see $(3)"; exit 1; }
