# Centaury-SF 512-set derivative, bank partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 36000                      # twice the derivative bank's planned 18,000 synthesized cells

[limits]
ir_drop_pct = 1.0                  # the bank's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x34 = 3.0     # counted for each SRAM

# core clock, 1 GHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline of eight SRAMs and four logic columns at the 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 13000
