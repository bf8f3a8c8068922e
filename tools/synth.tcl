# Malabor-GS synthesis

lassign $argv out_dir num_classes
set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM
puts "synthesis: malabor_gs into $out_dir"
set_thread_count 4

# Read the slow corner of every Vt, LVT first for its time unit
foreach vt {LVT RVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# Read the macros last
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $nldm/$macro.lib
}

# Bar flops without a scan twin and the scan flops themselves, which the
# scan step swaps in after the floorplan.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*_ASAP7_75t_*}

# Bar the gates that the kit offers only in the xp33 drive, in every Vt.
# Repair can never upsize such a gate, since it has no stronger drive.
set xp33_only {A2O1A1I AOI222 AOI311 AOI321 AOI32 AOI331 AOI332 AOI333 AOI33
               OAI222 OAI311 OAI321 OAI322 OAI32 OAI331 OAI332 OAI333 OAI33}
set_dont_use [lmap gate $xp33_only {string cat $gate xp33_ASAP7_75t_*}]

# Tie cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Read the layers and wire parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_L_1x_*.lef]
read_lef [glob $platform/lef/asap7sc7p5t_28_SL_1x_*.lef]
read_lef [glob $platform/lef/asap7sc7p5t_28_R_1x_*.lef]
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n axi_rst_n}

# Read the design, at the RTL's own class count unless one is given
if {$num_classes ne ""} {
    puts "synthesis: NUM_CLASSES $num_classes"
    read_rtl -parameter NUM_CLASSES=$num_classes
}
read_rtl -top malabor_gs [lsort [glob rtl/*.v]]
read_sdc -read_dir /opt/signoff constraints/malabor_gs_func.sdc

# Build the netlist
# Map at the highest effort. With the RVT cells on offer, the default
# effort left the clock out of reach by about 300 ps.
puts "synthesis: mapping"
synthesize -effort max -stages $out_dir/stages

# Write the netlist and reports
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/malabor_gs.v
puts "synthesis: wrote $out_dir/malabor_gs.v"
