# Malabor-GS functional mode

# Core clock, 830 MHz
create_clock -name clk -period 1204.8 [get_ports clk]

# Host clock, 415 MHz. It is divided from the core clock's source with its
# rising edges on every other core edge, so both clocks are timed together.
create_clock -name axi_clk -period 2409.6 [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Uncertainty between the clocks
# Chip integration may deliver axi_clk up to 82 ps later and 24 ps earlier
# at its pin than clk, the clock pin offset budget of the integration notes.
# Each crossing adds the offset that hurts it to the 36 ps setup and 8 ps
# hold uncertainty, so that synthesis, repair and sign-off hold the budget
# directly instead of leaving it to the margin that a layout happens to have.
# axi_clk 82 ps late makes its data late into clk registers.
set_clock_uncertainty -setup 118 -from [get_clocks axi_clk] -to [get_clocks clk]
# axi_clk 24 ps early makes its capture edge early for clk data.
set_clock_uncertainty -setup 60 -from [get_clocks clk] -to [get_clocks axi_clk]
# axi_clk 24 ps early makes its data change early into clk registers.
set_clock_uncertainty -hold 32 -from [get_clocks axi_clk] -to [get_clocks clk]
# axi_clk 82 ps late makes its hold edge late for clk data.
set_clock_uncertainty -hold 90 -from [get_clocks clk] -to [get_clocks axi_clk]

# Clock transition
# Every pin of the tree is held to 80 ps, which is sign-off's 60 ps at the
# clock pins at the typical corner, scaled to the slow corner.
set_max_transition -clock_path 80 [all_clocks]

# Derates, drivers and loads
source [file join [file dirname [info script]] malabor_gs_common.sdc]

# Scan shift is off in functional mode, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

# Measure port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival axi_clk]

# Core reset
set_input_delay {*}$core -max 480 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Header link, north edge
set_input_delay {*}$core -max 480 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$core -max 480 [get_ports hdr_ready]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]

# Grant link, south edge
set_input_delay {*}$core -max 480 [get_ports gnt_ready]
set_input_delay {*}$core -min 0 [get_ports gnt_ready]
set_output_delay {*}$core -max 480 [get_ports {gnt_valid gnt_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {gnt_valid gnt_data[*]}]

# Completion link, west edge
set_input_delay {*}$core -max 600 [get_ports cpl_ready]
set_input_delay {*}$core -min 0 [get_ports cpl_ready]
set_output_delay {*}$core -max 600 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {cpl_valid cpl_data[*]}]

# Host reset and AXI4-Lite slave, west edge
set axi_inputs [get_ports {axi_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$host -max 1200 $axi_inputs
set_input_delay {*}$host -min 0 $axi_inputs

set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$host -max 1200 $axi_outputs
set_output_delay {*}$host -min 0 $axi_outputs

# Scan enable
set_input_delay {*}$core -max 480 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Scan chains 0 to 6, on the core clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 480 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 480 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Scan chain 7, on the host clock
set_input_delay {*}$host -max 480 [get_ports {scan_in[7]}]
set_input_delay {*}$host -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$host -max 480 [get_ports {scan_out[7]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[7]}]
