# Malabor-GS 900 MHz speed grade in a 2:1 outline, sign-off limits
# The grade's function, clocks and netlist, laid out anew in a 2:1 outline.
# Port budgets stay in ps, and the outline, area and power goals follow at the end.
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells as placed, and this ceiling is twice that.
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis, estimates in mW per instance, scaled from
# 3.0, 2.0 and 1.2 mW at 830 MHz by 900/830 and rounded up
[power.macro_mw]
fakeram_256x128 = 3.26
fakeram_256x64 = 2.17
fakeram7_256x32 = 1.31

# core clock, 900 MHz at SS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.036]

# AXI4-Lite clock, 450 MHz, divided by two from the core clock's source
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.2222
uncertainty_ns = [0.008, 0.036]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# header link, north edge
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# grant link, south edge
[[timing.port]]
name = ["gnt_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# completion events, west edge
[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AXI4-Lite, west edge, timed to axi_clk
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# core clock, reset and scan pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every pin in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained header rate of the workload run, millions per second
[[goal]]
figure = "bench_mpps"
min = 676.0

# header accepted to grant valid without contention, in core cycles
[[goal]]
figure = "bench_idle_latency_cycles"
max = 8.0

# 2:1 outline: the grade's cells, taps and macros at 52% of the core, with
# the height on the 2.16 um grid, give a die of 306.72 x 151.20 um
# (46,376 um2). The die takes no more of the chip than the strip's
# 46,656 um2, and the project's floorplan check holds the cap of 52.0%
# with taps and the ratio of 1.96 to 2.04.
[[goal]]
figure = "die_area_um2"
min = 45500.0
max = 46660.0

# Hold at FF keeps the 8 ps that a block in a flat top has read worse than
# alone, as on the counter level
[[goal]]
figure = "hold_slack_ns"
min = 0.008

# The shorter wires of the compact outline should cost no area or power
# over the grade's 6,553.5 um2 and 15.26 mW in the strip, so both goals
# are those figures rounded up.
[[goal]]
figure = "cell_area_um2"
max = 6600.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 15.5
