# Gate netlist of the HO clock mux for the restart sweep

set liberty $::env(MUX_RESTART_LIBERTY)
set rtl $::env(MUX_RESTART_RTL)

# Fixed cells of the clock path
# The liberty is read as black boxes, so the instances that the RTL names
# stay as they are.
yosys read_liberty -lib $liberty

yosys read_slang {*}$rtl --top ho_clock_mux
yosys hierarchy -check -top ho_clock_mux

# Flat netlist keeps the register names (gen_leg[0].stop_request)
yosys synth -top ho_clock_mux -flatten
yosys dfflibmap -liberty $liberty
yosys abc -liberty $liberty -dont_use sky130_fd_sc_hd__lpflow_*
yosys opt_clean
yosys check -assert
yosys stat

yosys write_verilog -noattr -noexpr $::env(MUX_RESTART_NETLIST)
