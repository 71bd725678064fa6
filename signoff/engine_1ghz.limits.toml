# Carson-TM engine partition, 1.0 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power: 2.5 mW at 850 MHz, scaled with the clock to 1.0 GHz
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.95

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline of the 850 MHz grade: 114.156 x 147.960 um
[[goal]]
figure = "die_area_um2"
max = 16891
