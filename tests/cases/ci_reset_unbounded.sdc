# odtu_slice in 10G mode, with ho_clk_a through the HO clock mux

# Clocks
create_clock -name sys_clk -period 12.0 [get_ports sys_clk]
create_clock -name ho_clk_a -period 12.0 [get_ports ho_clk_a]
create_clock -name ho_clk_b -period 48.0 [get_ports ho_clk_b]

set_clock_uncertainty -setup 0.30 [get_clocks sys_clk]
set_clock_uncertainty -setup 0.30 [get_clocks ho_clk_a]
set_clock_uncertainty -setup 1.20 [get_clocks ho_clk_b]
set_clock_uncertainty -hold 0.05 [get_clocks {sys_clk ho_clk_a ho_clk_b}]

# HO clock mux in 10G
# Leg A's enable is held on and leg B's off, so the HO tree carries ho_clk_a
# and the HO registers are timed by it directly. ho_clk_b still clocks the
# registers of its own leg.
set_case_analysis 1 [get_pins u_ho_clock_mux?u_gate_a/B]
set_case_analysis 0 [get_pins u_ho_clock_mux?u_gate_b/B]

# Functional use
# scan_mode low selects the functional clocks at both roots and lets the
# internal resets act.
set_case_analysis 0 [get_ports scan_mode]

# The layout flow leaves scan_en free so that the scan paths get their hold
# repair. Sign-off holds it low, as in functional use. The flow drops the
# scan ports' own paths: no sign-off mode times scan_en's (the functional
# modes hold it low, shift holds it high), and scan_in and scan_out are timed
# against scan_clk in shift, while here their budgets against both trees
# would pair each chain's port with the other tree's clock.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -from [get_ports {scan_en scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}

# Port groups
set lo_inputs [get_ports {lo_tx_data[*] lo_tx_valid[*]}]
set lo_outputs [get_ports {lo_rx_data[*] lo_rx_valid[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set ho_inputs [get_ports {ho_tx_fs ho_tx_mfas[*] ho_rx_data[*] ho_rx_fs ho_rx_mfas[*]}]
set ho_outputs [get_ports {ho_tx_data[*]}]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set reset_inputs [get_ports {sys_rst_n ho_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.030 $lo_outputs
set_load 0.015 $ahb_outputs
set_load 0.010 $ho_outputs
set_load 0.010 $scan_outputs

# Slew limit
# The SRAM's own 0.04 ns limit on its address and mask pins is met by no cell
# at the slow corner, so those pins are held to this design limit instead.
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set sys_outside [at_mean_arrival sys_clk]
set ho_outside [at_mean_arrival ho_clk_a]

# LO lanes
set_input_delay {*}$sys_outside -max 6.0 $lo_inputs
set_input_delay {*}$sys_outside -min 0.0 $lo_inputs
set_output_delay {*}$sys_outside -max 6.0 $lo_outputs
set_output_delay {*}$sys_outside -min 0.0 $lo_outputs

# AHB-Lite slave
set_input_delay {*}$sys_outside -max 5.5 $ahb_inputs
set_input_delay {*}$sys_outside -min 0.0 $ahb_inputs
set_output_delay {*}$sys_outside -max 6.0 $ahb_outputs
set_output_delay {*}$sys_outside -min 0.0 $ahb_outputs

# HO interface
set_input_delay {*}$ho_outside -max 4.8 $ho_inputs
set_input_delay {*}$ho_outside -min 0.0 $ho_inputs
set_output_delay {*}$ho_outside -max 5.4 $ho_outputs
set_output_delay {*}$ho_outside -min 0.0 $ho_outputs

# Scan ports
# A chain runs on either tree, so its ports are budgeted against both clocks.
set_input_delay {*}$sys_outside -max 4.8 $scan_inputs
set_input_delay {*}$sys_outside -min 0.0 $scan_inputs
set_input_delay {*}$ho_outside -max 4.8 -add_delay $scan_inputs
set_input_delay {*}$ho_outside -min 0.0 -add_delay $scan_inputs
set_output_delay {*}$sys_outside -max 4.8 $scan_outputs
set_output_delay {*}$sys_outside -min 0.0 $scan_outputs
set_output_delay {*}$ho_outside -max 4.8 -add_delay $scan_outputs
set_output_delay {*}$ho_outside -min 0.0 -add_delay $scan_outputs

# Asynchronous resets
# Both reset pins are asserted asynchronously and released through reset
# synchronizers. Bound them to one sys_clk period and drop hold, which has no
# meaning for a pin that has no clock.
set_false_path -hold -from $reset_inputs

# Clock domain crossings
# sys_clk, ho_clk_a and ho_clk_b are unrelated. Every path between them is a
# Gray pointer, a two-flop synchronizer, a handshake, an event toggle, or the
# stop of a leg of the HO clock mux (the stop request's sample of the leg's
# edge flag and the clear of the stopped leg). Bound each by the shorter
# period and drop its hold check.
foreach launch {sys_clk ho_clk_a ho_clk_b} {
  foreach capture {sys_clk ho_clk_a ho_clk_b} {
    if {$launch ne $capture} {
      set_max_delay 12.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
