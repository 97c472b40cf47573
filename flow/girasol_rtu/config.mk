# ============================================================================
# config.mk : girasol_rtu flow settings
# ============================================================================
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
# The tile's early views (from its tree database) serve synthesis to detailed
# routing; the Makefile names the routed views from the ECO stage on.
TILE_VIEWS  ?= $(PROJECT_DIR)/build/rtu_tile/views_early

export PLATFORM        = asap7
export DESIGN_NAME     = girasol_rtu
export DESIGN_NICKNAME = girasol_rtu

# The tile enters as its abstract and timing views, not as RTL.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/clock_gate.sv \
                       $(PROJECT_DIR)/rtl/sync_2ff.sv \
                       $(PROJECT_DIR)/rtl/reset_sync.sv \
                       $(PROJECT_DIR)/rtl/stack_ram.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/ctl_*.sv)) \
                       $(PROJECT_DIR)/rtl/girasol_rtu.sv
export SDC_FILE      = $(PROJECT_DIR)/constraints/girasol_rtu/func.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT maps the netlist and SLVT is left to timing repair. The RVT sequential
# views are loaded only for the ICGx1_ASAP7_75t_R inside the clock-gate
# wrapper. The stack SRAM has one typical view, used at both corners.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

RVT_SEQ_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
RVT_SEQ_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
SRAM_LIB     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LIBS = $(RVT_SEQ_SLOW) $(SRAM_LIB) $(TILE_VIEWS)/rtu_tile_slow.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(TILE_VIEWS)/rtu_tile.lef
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(RVT_SEQ_SLOW) $(SRAM_LIB) $(TILE_VIEWS)/rtu_tile_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(RVT_SEQ_FAST) $(SRAM_LIB) $(TILE_VIEWS)/rtu_tile_fast.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 909

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two rows of eight tiles about the spine. The spine height is set by the
# horizontal tracks that the quadrant buses (node, ray load, update), the
# node input and the gather need west and east of the SRAM. At 60 um global
# routing overflowed by up to 394 tracks at one cut, so 24 um were added.
export TOP_COLUMNS        = 8
export TOP_CHANNEL        = 7.0
export TOP_SPINE_HEIGHT   = 84.0
export TOP_EDGE_MARGIN    = 0.5
export TOP_PIN_CLEARANCE  = 1.08
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/top_outline.tcl
export FOOTPRINT_TCL      = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Rows are cut for the channel width around every macro, so standard cells
# find rows only in the spine, clear of the tile pin edges and of the SRAM.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X   = 4.0
export MACRO_ROWS_HALO_Y   = 1.08

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_pdn_pins.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Timing-driven global placement stops with RSZ-2008 (wire step options
# empty) while rebuffering a port buffer, and the routability mode cycles on
# the congestion at the tile pin edges without converging, so both are off
# here. Timing and congestion are read after placement instead.
export PLACE_DENSITY          = 0.65
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL     = $(FLOW_SCRIPTS)/top_fastroute.tcl
