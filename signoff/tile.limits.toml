# Quilting-GAS tile: the specification's limits for one hardened tile
kind = "block"
kit = "asap7"
cells = 40000                      # ceiling: twice the planned 20,000

[limits]
ir_drop_pct = 0.4                  # the tile's share of 3% at 1.25x full load (2.4% at 1x)

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "die_area_um2"
max = 4260                        # the outline at 58% starting utilization of the frozen RTL (4,216.5 um2), within 1%
