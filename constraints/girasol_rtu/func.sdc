# ============================================================================
# func.sdc : girasol_rtu functional-mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 909  [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]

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
set clock_ports [get_ports {clk reg_clk}]
set data_inputs [delete_from_list [all_inputs] $clock_ports]

# The clock pins get no driving cell when a timing model is written.
if {![info exists ::env(TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set compute  [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# West edge: node cache
# ----------------------------------------------------------------------------
set west_inputs  [get_ports {nreq_ready node_valid node_data* node_slot*}]
set west_outputs [get_ports {nreq_valid nreq_addr* nreq_slot* node_ready}]
set_input_delay  {*}$compute -max 410 $west_inputs
set_input_delay  {*}$compute -min 0   $west_inputs
set_output_delay {*}$compute -max 410 $west_outputs
set_output_delay {*}$compute -min 0   $west_outputs

# ----------------------------------------------------------------------------
# East edge: triangle unit
# ----------------------------------------------------------------------------
set east_inputs  [get_ports {leaf_ready upd_valid upd_data*}]
set east_outputs [get_ports {leaf_valid leaf_data*}]
set_input_delay  {*}$compute -max 364 $east_inputs
set_input_delay  {*}$compute -min 0   $east_inputs
set_output_delay {*}$compute -max 364 $east_outputs
set_output_delay {*}$compute -min 0   $east_outputs

# ----------------------------------------------------------------------------
# South edge: shader core ray load and result drain
# ----------------------------------------------------------------------------
set south_inputs  [get_ports {ray_valid ray_data* ray_slot* res_ready}]
set south_outputs [get_ports {ray_ready res_valid res_data* res_beat* res_slot* res_overflow}]
set_input_delay  {*}$compute -max 500 $south_inputs
set_input_delay  {*}$compute -min 0   $south_inputs
set_output_delay {*}$compute -max 500 $south_outputs
set_output_delay {*}$compute -min 0   $south_outputs

# ----------------------------------------------------------------------------
# South edge: test pins
# ----------------------------------------------------------------------------
set test_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set register_scan_in  [get_ports {scan_in[16]}]
set register_scan_out [get_ports {scan_out[16]}]
set test_inputs  [delete_from_list $test_inputs  $register_scan_in]
set test_outputs [delete_from_list $test_outputs $register_scan_out]
set_input_delay  {*}$compute -max 500 $test_inputs
set_input_delay  {*}$compute -min 0   $test_inputs
set_output_delay {*}$compute -max 500 $test_outputs
set_output_delay {*}$compute -min 0   $test_outputs

# scan_en and test_mode are held low in functional operation, and the scan
# inputs carry data only while shifting. scan_en changes only between shift
# and capture, and test_mode only on entry to test, with both clocks at the
# 5.0 ns shift period, so these paths are bounded to that period. Their hold
# checks remain, so shift paths still get hold repair.
set_max_delay 5000 -from [get_ports {scan_en test_mode scan_in[*]}]

# Chained scan outputs
if {[llength [find_timing_paths -to $test_outputs]] > 0} {
  # The clk scan outputs are sampled by the tester only while shifting, where
  # the shift mode times them at 5.0 ns. In functional operation they carry
  # the last flop of each chain and nothing observes them, so they are
  # bounded to the shift period here as well. Before scan insertion they are
  # tied and no path reaches them, so the bound is set only once a chain
  # ends on them. scan_out[16] stays on its reg_clk budget.
  set_max_delay 5000 -to $test_outputs
}

# ----------------------------------------------------------------------------
# South edge: register port on reg_clk
# ----------------------------------------------------------------------------
set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[16]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[16]}]
set_input_delay  {*}$register -max 2000 $register_inputs
set_input_delay  {*}$register -min 0    $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# rst_n is asynchronous. It feeds the first stage of the clk reset
# synchronizer and the register port's acknowledge flop, which samples it
# directly, so it is bounded to one clk period and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous and feeds only the first stage of the reg_clk
# reset synchronizer, so it is bounded to one reg_clk period without hold.
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Register-port crossings
# ----------------------------------------------------------------------------
# reg_clk to clk ends at the request synchronizer, or at the address, data and
# write-enable registers that load only under the synchronized request, two
# clk cycles after these sources settle. One clk period bounds their skew, and
# hold has no meaning between asynchronous clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# clk to reg_clk ends at the acknowledge and flag synchronizers, at the
# read-data registers that load only under the synchronized acknowledge while
# the clk half holds the data stable, or at the acknowledge flop, which samples
# the clk reset and the flag directly. One clk period bounds their skew.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
