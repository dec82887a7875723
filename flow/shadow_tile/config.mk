# =============================================================================
# config.mk : shadow tile layout settings
# =============================================================================

export DESIGN_NAME        = shadow_tile
export DESIGN_NICKNAME    = shadow_tile
export PLATFORM           = asap7

include $(PROJECT_ROOT)/tools/tools.mk
export OPENROAD_EXE       = $(PNR_EXE)
export NUM_CORES          = $(PNR_THREADS)

# -----------------------------------------------------------------------------
# Netlist, libraries and constraints
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/shadow_tile/synth/shadow_tile.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/shadow_tile.func.sdc
export SCAN_EN_FREE        = 1
export CHECK_SDC_FILES     = $(PROJECT_ROOT)/constraints/shadow_tile.func.sdc \
                             $(PROJECT_ROOT)/constraints/shadow_tile.scan_shift.sdc

# Slow corner for setup, fast for hold, in all three thresholds
export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The 5:1 strip that release 1.0's netlist filled to 56% at RTL freeze.
# Every grade keeps it, so that either fits the same floorplan: 139 rows of
# 3,483 sites.
export DIE_AREA            = 0 0 188.669 38.166
export CORE_AREA           = 0.27 0.27 188.352 37.8

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/common/tile_floorplan.tcl
export TILE_PIN_ORDER      = $(PROJECT_ROOT)/flow/shadow_tile/pin_order.txt
export TILE_FACE_UNIT      = u_face_unit
export TILE_EAST_UNITS     = u_front u_light_config u_walker u_output
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/common/tile_grid.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY       = 0.62

# The strip's buses all run east to west, so its horizontal layers fill
# first. Placement makes room for routes up to 80% of the router's capacity
# rather than all of it.
export GLOBAL_PLACEMENT_ARGS         = -routability_target_rc_metric 0.8

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/common/post_global_place.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT_ROOT)/flow/common/place_repair.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Skew is bounded at 25 ps, so that the port registers stay near the mean
# arrival that the port budgets count from, as sign-off asks. Repair
# follows in the hook, once the constraints are read again against the
# built tree. The flow unsets SDC_FILE before this stage, so the hook gets
# the path under a name of its own.
# The tree's cells are LVT, whose delay at SS is about a fifth shorter than
# RVT's, and the clock gates are sized by their registers before it. An
# RVT tree drew more, not less (21.39 against 21.25 mW), since its wider
# skew took 1,323 hold buffers against 491.
export CLOCK_TREE_VT          = L
CLOCK_BUFFERS                 = $(foreach size,$(CLOCK_BUFFER_SIZES),BUFx$(size)_ASAP7_75t_$(CLOCK_TREE_VT))
CLOCK_BUFFER_SIZES           ?= 4 6f 8 12f
# Each clock net's root buffer, which stands after every clock gate too.
# BUFx24 roots drew 0.64 mW in 49 places, and their input load is most of
# what the gates themselves draw.
CLOCK_ROOT_SIZE              ?= 12f
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/common/clock_tree_prepare.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(call pnr_tree_skew,25) \
                                -buf_list "$(CLOCK_BUFFERS)" -root_buf BUFx$(CLOCK_ROOT_SIZE)_ASAP7_75t_$(CLOCK_TREE_VT)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/common/post_clock_tree.tcl
export CLOCK_TREE_SDC         = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

# Slew, load and setup are repaired on global routes by the hook, and hold
# waits for the routed design's extracted wires
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/common/route_repair.tcl

# -----------------------------------------------------------------------------
# Hold on the routed design
# -----------------------------------------------------------------------------

# Both corners on extracted wires, in rounds that route each edit. Setup
# is repaired there too, where the hold buffers and their neighbours' moves
# leave it under 16 ps. The power recovery below brings many paths to that
# margin, and sign-off then read setup up to 3.3 ps below the flow, so 16
# keeps the goal of 10 with room. The earlier stages aim
# at 0, since an aim of 15 there swapped flops to SLVT and larger sizes for
# 0.45 mW.
export HOLD_SLACK_MARGIN      = 10
export ROUTED_SETUP_MARGIN    = 16

# Cells whose paths keep 3 ps or more over the setup margin go to a slower
# threshold, largest slack first. Sign-off read the tile's endpoints no
# more than 3.3 ps better than the flow's extraction.
export THRESHOLD_GUARD        = 25
export THRESHOLD_STEPS        = 8 4 2 1 0.5 0.25 0.125

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Tied groups in a grid over the core, fixed after global placement. RVT
# leaks least and adds nothing to the SLVT share; an ECO may swap a spare's
# threshold without new routing.
export SPARE_PLACEMENT     = grid
export SPARE_COLUMNS       = 7
export SPARE_ROWS          = 3
export SPARE_VT            = R
