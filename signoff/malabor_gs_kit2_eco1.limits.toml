# Malabor-GS on the updated kit after the unscheduled-flag counter, sign-off limits
# Every target of the frozen design holds, and the area and power goals follow at the end.
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells as placed, and this ceiling is twice that.
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis, estimates in mW per instance
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeram7_256x32 = 1.2

# core clock, 830 MHz at SS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.2048
uncertainty_ns = [0.008, 0.036]

# AXI4-Lite clock, 415 MHz, synchronous to the core clock
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.4096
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

# outline fixed at RTL freeze: 432.00 x 108.00 um, 4:1, from the frozen
# netlist's routed area at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 46655.0
max = 46657.0

# Area and power after the counter, still below release 1.0 on either kit:
# the start database takes 6,466.3 um2 and 14.05 mW, the counter's 33 scan
# flops about 12 um2 and its logic, repair and hold about 18 um2, and release
# 1.0 took 6,530.9 um2 and 14.23 mW on the frozen database
[[goal]]
figure = "cell_area_um2"
max = 6520.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 14.2
