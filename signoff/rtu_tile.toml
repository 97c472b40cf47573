# ============================================================================
# rtu_tile.toml : sign-off configuration of the traversal tile
# ============================================================================
include = "signoff/rtu_tile.limits.toml"
design  = "designs/rtu_tile.json"

[files]
synth = "build/rtu_tile/results/asap7/rtu_tile/base/1_2_yosys.v"
odb   = "build/rtu_tile/results/asap7/rtu_tile/base/6_final.odb"
gds   = "build/rtu_tile/results/asap7/rtu_tile/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rtu_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtu_tile/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the tile, derived in the specification
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.030, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 2.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.030, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 2.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops and the chain are inserted after synthesis"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The stack SRAM is the top's, but the tile is tested in place by the top's
# bench, which elaborates it.
[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# The top's bench, where the tile stands
# ----------------------------------------------------------------------------
# The tile's own bench (designs/rtu_tile.json) is its main bench, since at a
# release only that one counts: the top leaves hit_valid open, so mutants
# that show only there cannot fail the top's bench. The top's bench runs the
# sixteen copies on the workload and counts here for the bench and mutants.
[[extra_bench]]
top      = "girasol_rtu_tb"
files    = ["rtl/sync_2ff.sv", "rtl/reset_sync.sv", "rtl/stack_ram.sv", "rtl/ctl_*.sv",
            "rtl/girasol_rtu.sv", "tb/tb_*.sv", "tb/girasol_rtu_tb.sv"]
plusargs = ["+test=exact", "+test=workload", "+test=backpressure", "+test=arith",
            "+test=overflow", "+test=updates", "+test=reset_clk", "+test=reset_reg",
            "+test=regmap", "+test=node_drop", "+test=backpressure +seed=2",
            "+test=updates +seed=2"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The tile bench's traffic run (a node on 70% of cycles, with ray loads,
# updates, drains and a reset every 400 cycles). The block's power on the
# sustained workload, with every tile copy, is the top's (girasol_rtu.toml).
[power]
workload = "test=traffic"
