# Lipari-CLCT partition clct_slice: the specification's limits
kind = "block"
kit = "sky130hd"

# planned 16,000 cells; ceiling at twice that
cells = 32000

[limits]
# 3% per rail shared between the levels: 1% inside the partition, 2% in the top grid
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

# outline at RTL freeze: a 4:3 core at 50% utilization of the frozen netlist
# (821.10 x 620.16 um die, 811.90 x 609.28 um core); within 3% either way
[[goal]]
figure = "die_area_um2"
min = 495000
max = 525000
