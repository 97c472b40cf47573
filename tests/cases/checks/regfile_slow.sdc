# ============================================================================
# regfile_slow.sdc : clock of the slow register-file netlist
# ============================================================================
create_clock -name clk -period 250 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
