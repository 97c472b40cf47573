# ============================================================================
# power_gate_open.sdc : clock of the gated test netlist
# ============================================================================
create_clock -name clk -period 909 [get_ports clk]
