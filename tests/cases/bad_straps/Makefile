# -----------------------------------------------------------------------------
# Makefile : strap check refuses a version bit read from a constant
# -----------------------------------------------------------------------------
# Each case copies the top's final netlist and breaks one strap. The check
# must exit non-zero and name the broken bit.

ROOT    := $(abspath ../../..)
NETLIST ?= $(ROOT)/build/xtc_top/final.v
WORK    ?= $(ROOT)/build/bad_straps
CHECK   := python3 $(ROOT)/scripts/check_straps.py

.PHONY: check
check:
	rm -rf $(WORK) && mkdir -p $(WORK)

	# Bit 0 read from a constant 1, the strap left on an open net
	sed -e '/u_version_straps/!s/(\\u_regs\.version\[0\] )/(1'"'"'b1)/' $(NETLIST) > $(WORK)/constant.v
	test "$$(grep -c "1'b1" $(WORK)/constant.v)" -eq 1
	! $(CHECK) $(WORK)/constant.v > $(WORK)/constant.log 2>&1
	cat $(WORK)/constant.log
	grep -q "^STRAPS FAIL: bit 0: strap net u_regs.version\[0\] reaches no flip-flop D pin" $(WORK)/constant.log

	# Bit 5 without the tie cell beside its strap
	sed -e '/u_version_straps\/strap\[5\]\.tie\.u_other/d' $(NETLIST) > $(WORK)/no_partner.v
	! $(CHECK) $(WORK)/no_partner.v > $(WORK)/no_partner.log 2>&1
	grep -q "^STRAPS FAIL: bit 5: no tie cell of the other value" $(WORK)/no_partner.log
	@echo "bad_straps: the strap check refused both broken netlists"
