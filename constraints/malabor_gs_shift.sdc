# Malabor-GS scan shift mode

# Both clock ports shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock transition
# Scan shift keeps the functional limit, because both modes run the same
# tree and its slew does not depend on the period.
set_max_transition -clock_path 80 [all_clocks]

# Derates, drivers and loads
source [file join [file dirname [info script]] malabor_gs_common.sdc]

# Scan enable is held high for the whole shift, and the clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]

# Measure port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival axi_clk]

# Core ports and scan chains 0 to 6
set core_inputs [get_ports {rst_n hdr_valid hdr_data[*] gnt_ready cpl_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [get_ports {hdr_ready gnt_valid gnt_data[*] cpl_valid cpl_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Host ports and scan chain 7
set host_inputs [get_ports {axi_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready scan_in[7]}]
set_input_delay {*}$host -max 3000 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs

set host_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] scan_out[7]}]
set_output_delay {*}$host -max 3000 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs
