# Carson-TM engine partition, 32-bit memory derivative: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
# SRAM power: 1.5 mW per 256x32 macro, 60% of the 2.5 mW taken for a 256x64
# macro, since its decoder, control and clock do not halve with the word
macro_mw.fakeram7_256x32 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline of release 1.2, kept by the derivative: 114.156 x 147.960 um
[[goal]]
figure = "die_area_um2"
max = 16891
