# ============================================================================
# shift.sdc : girasol_rtu scan-shift constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 5000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Shift mode holds scan_en high, which opens every clock gate and selects the
# scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# test_mode holds both internal resets inactive and bypasses the reset
# synchronizers during test.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The stack SRAM has a typical view only, so it takes 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set fixed_ports [get_ports {clk reg_clk scan_en test_mode}]
set data_inputs [delete_from_list [all_inputs] $fixed_ports]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $fixed_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set compute  [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# Ports on clk: chains 0 to 15 and the compute interfaces
# ----------------------------------------------------------------------------
set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[16] reg_rst_n}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[16]}]
set compute_inputs   [delete_from_list $data_inputs $register_inputs]
set compute_outputs  [delete_from_list [all_outputs] $register_outputs]
set_input_delay  {*}$compute -max 2000 $compute_inputs
set_input_delay  {*}$compute -min 0    $compute_inputs
set_output_delay {*}$compute -max 2000 $compute_outputs
set_output_delay {*}$compute -min 0    $compute_outputs

# ----------------------------------------------------------------------------
# Ports on reg_clk: chain 16 and the register port
# ----------------------------------------------------------------------------
set_input_delay  {*}$register -max 2000 $register_inputs
set_input_delay  {*}$register -min 0    $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------
# rst_n and reg_rst_n are asynchronous, held inactive while shifting, and
# test_mode keeps both internal resets inactive. Each feeds the first stage of
# its reset synchronizer, and rst_n also the register port's acknowledge flop
# through a gate that test_mode holds, so, as in the functional mode, each is
# bounded to one period and has no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Domain crossings
# ----------------------------------------------------------------------------
# No chain crosses between clk and reg_clk, so paths between the two domains
# carry no shift data. They keep a one-period bound and no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
