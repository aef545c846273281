# odtu_slice in scan shift, with scan_clk at both clock roots

# Clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
create_clock -name sys_clk -period 12.0 [get_ports sys_clk]
create_clock -name ho_clk_a -period 12.0 [get_ports ho_clk_a]
create_clock -name ho_clk_b -period 48.0 [get_ports ho_clk_b]

set_clock_uncertainty -setup 1.00 [get_clocks scan_clk]
set_clock_uncertainty -setup 0.30 [get_clocks sys_clk]
set_clock_uncertainty -setup 0.30 [get_clocks ho_clk_a]
set_clock_uncertainty -setup 1.20 [get_clocks ho_clk_b]
set_clock_uncertainty -hold 0.05 [get_clocks {scan_clk sys_clk ho_clk_a ho_clk_b}]

# Test mode
# scan_mode high selects scan_clk at both roots and holds every internal
# reset inactive behind its synchronizer. ho_clk_a and ho_clk_b still clock
# the leg registers of the HO clock mux, which sit ahead of the scan mux.
set_case_analysis 1 [get_ports scan_mode]

# Shift
# scan_en high opens every clock gate and selects the scan input of every
# scan flop.
set_case_analysis 1 [get_ports scan_en]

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
# In shift every register behind a root runs on scan_clk, so every port is
# budgeted at 40% of its period.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set_input_delay {*}$scan_outside -max 16.0 [concat $lo_inputs $ahb_inputs $ho_inputs $scan_inputs]
set_input_delay {*}$scan_outside -min 0.0 [concat $lo_inputs $ahb_inputs $ho_inputs $scan_inputs]
set_output_delay {*}$scan_outside -max 16.0 [concat $lo_outputs $ahb_outputs $ho_outputs $scan_outputs]
set_output_delay {*}$scan_outside -min 0.0 [concat $lo_outputs $ahb_outputs $ho_outputs $scan_outputs]

# Asynchronous resets
# Both reset pins still reach their synchronizers, whose outputs scan_mode
# holds inactive. Bound them to the shorter functional period and drop hold,
# which has no meaning for a pin that has no clock.
set_max_delay 12.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Clock domain crossings
# The leg registers of the HO clock mux run on ho_clk_a and ho_clk_b, and meet
# each other and the registers on scan_clk only through two-flop
# synchronizers. Bound these paths by the shorter period and drop their hold
# check.
foreach launch {scan_clk ho_clk_a ho_clk_b} {
  foreach capture {scan_clk ho_clk_a ho_clk_b} {
    if {$launch ne $capture} {
      set_max_delay 12.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
