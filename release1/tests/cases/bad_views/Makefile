# -----------------------------------------------------------------------------
# Makefile : the view check refuses views that disagree or carry another corner
# -----------------------------------------------------------------------------
# good/ is a three-pin lane hand-off set that passes. Each case copies it to
# the build folder and breaks one thing; the check must exit non-zero and name
# the broken item. TIMER is the router's timer.

TIMER  ?= sta
ROOT   := $(abspath ../../..)
HERE   := tests/cases/bad_views
WORK   := build/bad_views
CHECK   = python3 scripts/check_views.py --levels xtc_lane --timer $(TIMER)

.PHONY: check
check:
	rm -rf $(ROOT)/$(WORK) && mkdir -p $(ROOT)/$(WORK)
	cd $(ROOT) && $(CHECK) --work $(WORK)/good.work $(HERE)/good > $(WORK)/good.log 2>&1
	grep -q "^VIEWS PASS" $(ROOT)/$(WORK)/good.log
	# The fast view with the slow view's delays
	cp -r $(ROOT)/$(HERE)/good $(ROOT)/$(WORK)/slow_in_fast
	sed -e 's/nom_voltage : 1.08/nom_voltage : 1.32/' -e 's/xtc_lane_slow/xtc_lane_fast/' \
	  $(ROOT)/$(HERE)/good/xtc_lane/xtc_lane_slow.lib > $(ROOT)/$(WORK)/slow_in_fast/xtc_lane/xtc_lane_fast.lib
	cd $(ROOT) && ! $(CHECK) --work $(WORK)/slow_in_fast.work $(WORK)/slow_in_fast > $(WORK)/slow_in_fast.log 2>&1
	grep -q "^VIEWS ROW xtc_lane clock to output .*miss.*out of order: \['rt_valid'\]" $(ROOT)/$(WORK)/slow_in_fast.log
	# An abstract without one signal pin
	cp -r $(ROOT)/$(HERE)/good $(ROOT)/$(WORK)/lost_pin
	sed -e '/PIN rt_valid/,/END rt_valid/d' \
	  $(ROOT)/$(HERE)/good/xtc_lane/xtc_lane.lef > $(ROOT)/$(WORK)/lost_pin/xtc_lane/xtc_lane.lef
	cd $(ROOT) && ! $(CHECK) --work $(WORK)/lost_pin.work $(WORK)/lost_pin > $(WORK)/lost_pin.log 2>&1
	grep -q "^VIEWS ROW xtc_lane pins netlist .*miss.*rt_valid" $(ROOT)/$(WORK)/lost_pin.log
	# A timing view that is missing
	cp -r $(ROOT)/$(HERE)/good $(ROOT)/$(WORK)/no_typ
	rm $(ROOT)/$(WORK)/no_typ/xtc_lane/xtc_lane_typ.lib
	cd $(ROOT) && ! $(CHECK) --work $(WORK)/no_typ.work $(WORK)/no_typ > $(WORK)/no_typ.log 2>&1
	grep -q "^VIEWS ROW xtc_lane files .*miss.*missing" $(ROOT)/$(WORK)/no_typ.log
	# A timing view that the timer can't read
	cp -r $(ROOT)/$(HERE)/good $(ROOT)/$(WORK)/unreadable
	sed -e 's/capacitive_load_unit (1,pF);/capacitive_load_unit (1,pF) broken;/' \
	  $(ROOT)/$(HERE)/good/xtc_lane/xtc_lane_slow.lib > $(ROOT)/$(WORK)/unreadable/xtc_lane/xtc_lane_slow.lib
	cd $(ROOT) && ! $(CHECK) --work $(WORK)/unreadable.work $(WORK)/unreadable > $(WORK)/unreadable.log 2>&1
	grep -q "^VIEWS ROW xtc_lane read back slow .*miss" $(ROOT)/$(WORK)/unreadable.log
	@echo "bad_views: the good set passed and every broken set was refused"
