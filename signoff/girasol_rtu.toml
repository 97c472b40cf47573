# ============================================================================
# girasol_rtu.toml : sign-off configuration of the control top
# ============================================================================
include = "signoff/girasol_rtu.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/girasol_rtu/results/asap7/girasol_rtu/base/1_2_yosys.v"
odb   = "build/girasol_rtu/results/asap7/girasol_rtu/base/6_final.odb"
gds   = "build/girasol_rtu/results/asap7/girasol_rtu/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/girasol_rtu/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/girasol_rtu/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rtu_tile"
lef  = "build/rtu_tile/results/asap7/rtu_tile/base/rtu_tile.lef"
gds  = "build/rtu_tile/results/asap7/rtu_tile/base/6_final.gds"
[macro.lib]
slow    = "build/rtu_tile/results/asap7/rtu_tile/base/rtu_tile_slow.lib"
fast    = "build/rtu_tile/results/asap7/rtu_tile/base/rtu_tile_fast.lib"
typical = "build/rtu_tile/results/asap7/rtu_tile/base/rtu_tile_typical.lib"

# ----------------------------------------------------------------------------
# Port drivers, loads and shift-mode budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.030, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# The last scan output leaves the reg_clk chain and keeps its shift budget in
# the functional SDC too.
[[timing.port]]
name      = "scan_out[16]"
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name     = "*"
modes    = ["func"]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 4.0
optional = true

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops and the chains are inserted after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["leaf_data[57]", "leaf_data[58]", "leaf_data[59]", "leaf_data[60]", "leaf_data[61]", "leaf_data[62]", "leaf_data[63]"]
reason = "reserved bits of the leaf word, zero by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["node_data[120]", "node_data[121]", "node_data[122]", "node_data[123]", "node_data[124]", "node_data[125]",
          "node_data[126]", "node_data[127]", "node_data[480]", "node_data[481]", "node_data[482]", "node_data[483]",
          "node_data[484]", "node_data[485]", "node_data[486]", "node_data[487]", "node_data[488]", "node_data[489]",
          "node_data[490]", "node_data[491]", "node_data[492]", "node_data[493]", "node_data[494]", "node_data[495]",
          "node_data[496]", "node_data[497]", "node_data[498]", "node_data[499]", "node_data[500]", "node_data[501]",
          "node_data[502]", "node_data[503]", "node_data[504]", "node_data[505]", "node_data[506]", "node_data[507]",
          "node_data[508]", "node_data[509]", "node_data[510]", "node_data[511]"]
reason = "reserved fields of the node word ([127:120] and [511:480]), ignored by the interface specification (section 3.1)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n", "u_reset_sync.stage", "u_registers.interrupted"]
to     = ["u_reg_port.reg_ack"]
reason = "the register acknowledge flop samples the rst_n pin, the clk reset and the interrupted flag directly, so that reg_ack never rises after a clk reset has met the access; a blocked edge only delays reg_ack, and the flop has a full reg_clk period to settle before the requester or the port logic reads it (specification 9.5)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage"]
reason = "asynchronous reset pin through the clk two-flop reset synchronizer (specification 9.5)"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset_sync.stage"]
reason = "asynchronous reset pin through the reg_clk two-flop reset synchronizer (specification 9.5)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request", "u_registers.acknowledge", "u_registers.interrupted"]
reason = "register-port request, acknowledge and interrupted levels, each through a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.request_write", "u_reg_port.request_data", "u_reg_port.request_address"]
to     = ["u_registers.access_write", "u_registers.access_data", "u_registers.access_address"]
reason = "request fields held from before the request rises until the acknowledge returns, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.acknowledge_data"]
to     = ["u_reg_port.reg_rdata"]
reason = "read data held while the acknowledge is high, taken on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test_mode changes only on entry to test, with both clocks stopped, and is 0 in functional operation (specification 10)"
