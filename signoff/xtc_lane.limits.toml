# Crewel-XTC lane partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                       # ceiling: twice the planned 16,000 cells of one lane

[limits]
ir_drop_pct = 1.5                   # the lane's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, functional: 87.5 MHz at the slow corner
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.34]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.34]

# scan capture at 25 MHz, every clock: test_mode = 1, one tester pulse
# between shifts
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.34]

# outline fixed at RTL freeze: 52% starting utilization of the frozen netlist,
# die 1,320.00 x 1,927.80 um, the same for all four instances
[[goal]]
figure = "die_area_um2"
min = 2544000
max = 2545400
