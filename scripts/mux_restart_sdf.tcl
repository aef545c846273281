# Cell delays of the HO clock mux netlist at one corner, without wires

# Reset arcs
# OpenSTA leaves the arcs from an asynchronous reset to the output out of
# delay calculation unless asked, and would write them as zero. The clear of
# a stopped leg's enable takes one of these arcs.
set sta_preset_clear_arcs_enabled 1

read_liberty $::env(MUX_RESTART_LIBERTY)
read_verilog $::env(MUX_RESTART_NETLIST)
link_design ho_clock_mux

set_input_transition 0.15 [all_inputs]
set_load 0.05 [get_ports clk_out]

write_sdf -divider . -digits 3 -include_typ -no_timestamp $::env(MUX_RESTART_SDF)
