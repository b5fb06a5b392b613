# -----------------------------------------------------------------------------
# Makefile : net splice refuses nets that a DEF lacks
# -----------------------------------------------------------------------------
# A design of three nets, of which changed\[0\] is routed again. Each bad
# input must make the splice exit non-zero and name what is wrong.

ROOT   := $(abspath ../../..)
WORK   ?= $(ROOT)/build/bad_splice
SPLICE := python3 $(ROOT)/scripts/splice_nets.py

.PHONY: check
check:
	rm -rf $(WORK) && mkdir -p $(WORK)

	# Listed net routed, its via definition added
	$(SPLICE) patched.def routed.def changed.nets -o $(WORK)/good.def --base patched.def > $(WORK)/good.log 2>&1
	cmp $(WORK)/good.def expected.def
	grep -q "^compare: 2 unlisted nets identical, 0 differ, 1 listed" $(WORK)/good.log

	# Patched DEF without VIAS
	sed -e '/^VIAS/,/^END VIAS/d' patched.def > $(WORK)/patched_no_vias.def
	$(SPLICE) $(WORK)/patched_no_vias.def routed.def changed.nets -o $(WORK)/no_vias.def > $(WORK)/no_vias.log 2>&1
	sed -n '/^VIAS/,/^COMPONENTS/p' $(WORK)/no_vias.def > $(WORK)/no_vias.section
	test "$$(grep -c . $(WORK)/no_vias.section)" -eq 4
	grep -q "^    - via_wide " $(WORK)/no_vias.section

	# A net in neither DEF
	! $(SPLICE) patched.def routed.def absent.nets -o $(WORK)/absent.def > $(WORK)/absent.log 2>&1
	cat $(WORK)/absent.log
	grep -q "^SPLICE FAIL: listed nets missing: missing (not in the patched DEF or the routed DEF)" $(WORK)/absent.log
	test ! -e $(WORK)/absent.def

	# Listed net missing from the routed DEF
	sed -e '/^ *- changed/,/;$$/d' routed.def > $(WORK)/routed_short.def
	! $(SPLICE) patched.def $(WORK)/routed_short.def changed.nets -o $(WORK)/short.def > $(WORK)/short.log 2>&1
	grep -qF "SPLICE FAIL: listed nets missing: changed\[0\] (not in the routed DEF)" $(WORK)/short.log

	# Unlisted net moved in the base
	sed -e 's/( 2400 4200 ) ( 6240 \* )/( 2400 4620 ) ( 6240 * )/' patched.def > $(WORK)/base_moved.def
	! $(SPLICE) patched.def routed.def changed.nets -o $(WORK)/moved.def --base $(WORK)/base_moved.def > $(WORK)/moved.log 2>&1
	grep -q "^MISS  net held differs" $(WORK)/moved.log
	test ! -e $(WORK)/moved.def
	@echo "bad_splice: the splice refused every bad input"
