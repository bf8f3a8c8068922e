# Malabor-GS sign-off
include = "signoff/malabor_gs.limits.toml"
design = "design.json"

# Both clocks come from one source with aligned rising edges, and every path
# between them is timed in one core period.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/malabor_gs.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/malabor_gs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/malabor_gs_shift.sdc"]

# SRAM macros with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"
