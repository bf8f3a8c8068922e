# Malabor-GS sign-off at 830 MHz on the updated kit
# The level is implemented anew from synthesis on by the stages of kit2/.
include = "signoff/malabor_gs_kit2_eco1.limits.toml"
name = "malabor_gs_kit2_eco1"
design = "design.json"

# Both clocks come from one source with aligned rising edges, and every path
# between them is timed in one core period.
related_clocks = [["clk", "axi_clk"]]

# The run's folder and the updated kit's, which make gives as KIT2_DIR and
# KIT_UPDATE_DIR
[vars]
kit2_dir = "build/kit2"
kit_dir = "build/kit_update"

[files]
synth = "$kit2_dir/synth/malabor_gs.v"
def = "$kit2_dir/pnr/6_final.def"
gds = "$kit2_dir/pnr/6_final.gds"

# Abstracts: the installed kit's technology, the updated kit's cells
[platform]
lef = ["$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef", "$kit_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# Corners of the updated kit, with the scaled wire capacitance
[[corner]]
name = "SS"
lib = ["$kit_dir/lib/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz", "$kit_dir/lib/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
       "$kit_dir/lib/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz", "$kit_dir/lib/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
       "$kit_dir/lib/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz"]
rcx = "$kit_dir/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$kit_dir/lib/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz", "$kit_dir/lib/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
       "$kit_dir/lib/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz", "$kit_dir/lib/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
       "$kit_dir/lib/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz"]
rcx = "$kit_dir/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$kit_dir/lib/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz", "$kit_dir/lib/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
       "$kit_dir/lib/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz", "$kit_dir/lib/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
       "$kit_dir/lib/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz"]
rcx = "$kit_dir/rcx_patterns.rules"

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
reason = "scan flops are swapped in after the floorplan and stitched once the clock tree is built, and the RTL ties scan_out low"

# Reserved and ignored fields of the ports
[[allow]]
what = "constant_output"
names = ["cpl_data[49]", "cpl_data[50]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]"]
reason = "bits 63:49 of a completion are reserved and always 0, so the completion queue stores none of them"

[[allow]]
what = "unread_input"
names = ["hdr_data[86]", "hdr_data[87]", "hdr_data[88]", "hdr_data[89]", "hdr_data[90]", "hdr_data[91]", "hdr_data[92]", "hdr_data[93]", "hdr_data[94]", "hdr_data[95]", "hdr_data[96]", "hdr_data[97]", "hdr_data[98]", "hdr_data[99]", "hdr_data[100]", "hdr_data[101]", "hdr_data[102]", "hdr_data[103]", "hdr_data[104]", "hdr_data[105]", "hdr_data[106]", "hdr_data[107]", "hdr_data[108]", "hdr_data[109]", "hdr_data[110]", "hdr_data[111]", "hdr_data[112]", "hdr_data[113]", "hdr_data[114]", "hdr_data[115]", "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]"]
reason = "flags bits 7:1 do not change the scheduling and bits 127:93 are reserved, so the block reads none of them; flags bit 0 feeds only the UNSCHEDULED counter"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, and bits 1:0 of an AXI4-Lite address are ignored"
