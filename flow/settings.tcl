# Layout settings

# Kit
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Slow corner libraries, every group of every Vt that synthesis may choose
set slow_libs {}
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib
               AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz
               OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz
               SEQ_RVT_SS_nldm_220123.lib
               AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz
               OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz
               SEQ_SLVT_SS_nldm_220123.lib} {
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_$group
}

# Fast corner libraries, the same groups at FF
set fast_libs [lmap lib $slow_libs {regsub {_SS_} $lib {_FF_}}]

# Read both corners
# The macros have one typical view, which serves both corners.
proc read_corners {} {
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
}

# Report setup and hold at both corners
# The worst slack is printed with its sign, so that a met check shows its
# margin.
proc report_corners {stage file} {
  set report [open $file w]
  puts $report [format "%-8s %-6s %6s %12s %12s" stage corner check "worst (ps)" "TNS (ps)"]
  foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      puts $report [format "%-8s %-6s %6s %12.1f %12.1f" $stage [$scene name] $check $worst $total]
      puts "$stage: [$scene name] $check worst slack [format %.1f $worst] ps, TNS [format %.1f $total] ps"
    }
  }
  close $report
}

# Cells that layout steps must not add
# The kit offers these 18 gates only in the xp33 drive, so repair could
# never upsize one of them.
set xp33_only_gates {A2O1A1I AOI222 AOI311 AOI321 AOI32 AOI331 AOI332 AOI333 AOI33
                     OAI222 OAI311 OAI321 OAI322 OAI32 OAI331 OAI332 OAI333 OAI33}
set dont_use_cells [lmap gate $xp33_only_gates {string cat $gate xp33_ASAP7_75t_*}]

# Threads
set threads 4
set place_threads 8
set route_threads 8

# Rows and grid
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set m4_track_offset 0.012
set m4_track_pitch 0.048

# Outline, 4:1 at 52% utilization, fixed at RTL freeze
set die_height 108.00
set die_width [expr {4 * $die_height}]
set core_margin 1.08

# Macro columns, west to east
set host_width 20.0
set macro_halo 0.54
set sender_channel 15.12
set flow_channel 15.12
set class_channel 28.08
set min_channel 14.0

# Macro search
set flow_macro fakeram_256x128
set flow_pattern *flow*
set sender_macro fakeram_256x64
set sender_pattern *sender*
set class_macro fakeram7_256x32
set class_pattern *class*

# Pins
set pin_pitch 0.192
set pin_width 0.024
set pin_length 0.084
set west_pin_layer M4
set edge_pin_layer M5

# Power grid
set rail_width 0.018
set m5_width 0.120
set m5_pitch 5.400
set m5_offset 0.300
set m6_width 0.288
set m6_pitch 10.800
set m6_offset 2.700
set m8_width 1.600
set m8_pitch 21.600
# Each M8 strap lies in the middle of a gap between M6 straps, so that
# no via stack from M6 to M9 has to pass through an M8 strap of the other
# net.
set m8_offset [expr {$m6_offset + $m6_width / 2 + $m6_pitch / 4 - $m8_width / 2}]
# An M9 strap sets the width of the M7 pads in the via stacks below it,
# which the kit caps at 0.64 um.
set m9_width 0.640
set m9_pitch 10.800
set m9_offset 6.000
set top_via_cut_pitch 0.114

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M1 M2 M5 M6 M8 M9}

# Global route keeps a quarter of each layer for pin access in detailed
# routing.
set routing_adjustment 0.25

# Placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_L

# Scan chains
# Chains 0 to 6 take the core flops in slices along the strip, and chain 7
# takes the host flops on axi_clk. The leaves of the clock tree are swept
# in bands of 10.8 um, and the flops of each leaf in bands of 3.78 um
# (14 rows).
set scan_chains 8
set host_chain 7
set scan_leaf_band_height 10.8
set scan_band_height 3.78
set scan_buffer BUFx2_ASAP7_75t_L

# Clock tree
# Sign-off holds clock pin slew to 60 ps at the typical corner, and the tree
# is built to that at the slow corner. The skew bound is sign-off's 30 ps
# for the registers on port paths. Clock wires are estimated on M5, whose
# resistance is well below the platform's default for clocks.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 60
set clock_max_skew 30
set clock_wire_layer M5

# Timing repair, in ps
# Hold keeps a margin for the change from estimated to extracted wires.
# Setup keeps 30 ps as room for ECOs on the routed database. Changed
# extraction rules and resized cells have cost this block 6 to 15 ps.
set setup_margin 30

# Hold keeps 20 ps, because sign-off read the fast corner's hold 2 to 5 ps
# below the flow's, and a block's hold in a flat top is 4 to 6 ps worse
# than alone.
set hold_margin 20

# Electrical repair on global routes, margin in percent of the limits
# Extraction read the wire of a hold buffer to an SRAM 2% over the slew
# limit where the global routes had met it.
set slew_margin 10

# Hold uncertainty at the SRAM clock pins during repair, in ps
# The write buses run up to 150 um to the SRAMs, and extraction reads up
# to 18 ps less delay on them than the estimates that repair works from.
# Repair therefore times hold into the SRAMs with the constraints' 8 ps
# and 12 ps more.
set sram_hold_uncertainty 20

# Routing
# Global route holds back the same quarter of each layer as the
# placement report.
set routing_adjustments [list $signal_layers $routing_adjustment]

# Fill
# Every row is filled so that each n-well reaches a tap. A gap takes the
# filler of its neighbours' threshold voltage, so all three are offered.
set filler_cells {}
foreach vt {L R SL} {
  lappend filler_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# Static IR drop estimate
# The SRAM powers are the specification's estimates, and the kit gives M8
# and M9 no resistance, so the extraction rules' values stand in.
set macro_power {fakeram_256x128 3.0e-3 fakeram_256x64 2.0e-3 fakeram7_256x32 1.2e-3}
set slow_voltage 0.63
set input_activity 0.2
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
