# =============================================================================
# config.mk : binner top layout settings
# =============================================================================

export DESIGN_NAME        = atlas_binner
export DESIGN_NICKNAME    = atlas_binner
export PLATFORM           = asap7

include $(PROJECT_ROOT)/tools/tools.mk
export OPENROAD_EXE       = $(PNR_EXE)
export NUM_CORES          = $(PNR_THREADS)

TOP_FLOW                  = $(PROJECT_ROOT)/flow/atlas_binner

# -----------------------------------------------------------------------------
# Netlist, libraries and constraints
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/atlas_binner/synth/atlas_binner.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/atlas_binner.func.sdc
export SCAN_EN_FREE        = 1
export CHECK_SDC_FILES     = $(PROJECT_ROOT)/constraints/atlas_binner.func.sdc \
                             $(PROJECT_ROOT)/constraints/atlas_binner.scan_shift.sdc

# Slow corner for setup, fast for hold, in all three thresholds
export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC
export CORNERS             = slow fast

# The tile is a hardened block, seen through the tile flow's abstract and
# timing views. The SRAMs have one typical view, used at both corners.
TILE_VIEWS                ?= $(PROJECT_ROOT)/build/shadow_tile/views
export TILE_LEF           ?= $(TILE_VIEWS)/shadow_tile.lef
export TILE_LIB_SLOW      ?= $(TILE_VIEWS)/shadow_tile_slow.lib
export TILE_LIB_FAST      ?= $(TILE_VIEWS)/shadow_tile_fast.lib
export TILE_CLOCK         ?= $(TILE_VIEWS)/shadow_tile_slow.clock
SRAMS                      = fakeram7_256x32 fakeram_256x128
SRAM_LIBS                  = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

export ADDITIONAL_LEFS     = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(TILE_LEF)
export ADDITIONAL_LIBS     = $(SRAM_LIBS) $(TILE_LIB_SLOW)
export TILE_GDS           ?= $(PROJECT_ROOT)/build/shadow_tile/final/shadow_tile.gds
export ADDITIONAL_GDS      = $(TILE_GDS)
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_LIB_SLOW)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_LIB_FAST)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Eight tiles of about 190 x 38.6 um and their channels fill the height, and
# a tile, the spine and a bank slice the width. The bank logic needs about
# 600 um2 of cells in the south slice, chunk_output included, so 10.8 um of
# width leaves the rest to the spine's vertical buses.
export DIE_AREA            = 0 0 255 350
export CORE_AREA           = 1.08 1.08 253.908 348.84

export BANK_LOGIC_WIDTH    = 10.8
export TOP_MACRO_HALO      = 1.08
export MACRO_ROWS_HALO_X   = $(TOP_MACRO_HALO)
export MACRO_ROWS_HALO_Y   = 0.54
export MACRO_PLACE_HALO    = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/barred_cells.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export TAPCELL_TCL         = $(TOP_FLOW)/taps.tcl
export PDN_TCL             = $(TOP_FLOW)/grid.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5 M7
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
# Release 1.3's pin places, which every grade keeps
export TOP_PIN_PLACES      = $(TOP_FLOW)/pin_places.txt

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY       = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/common/post_global_place.tcl
export POST_DETAIL_PLACE_TCL         = $(TOP_FLOW)/place_repair.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# LVT trees of BUFx12f to BUFx24 on M5's wire figures, whose stages are
# about a fifth shorter at SS than RVT's. The top's registers wait for the
# tiles' own insertion, so an LVT tree draws 0.37 mW more than an RVT one,
# but its narrower skew took 1,693 hold buffers against 2,211. Skew is
# bounded so that the port registers stay near the mean arrival that the
# port budgets count from, and the tile's clock pins are balanced by the
# insertion delay of its view. Repair follows in the finishing hook,
# against the built trees.
export CLOCK_TREE_VT          = L
CLOCK_BUFFERS                 = $(foreach size,12f 16f 24,BUFx$(size)_ASAP7_75t_$(CLOCK_TREE_VT))
# Each clock net's root buffer, which stands after every clock gate too:
# 204 BUFx24 roots stood behind the top's gates
CLOCK_ROOT_SIZE              ?= 12f
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_tree_prepare.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list "$(CLOCK_BUFFERS)" -root_buf BUFx$(CLOCK_ROOT_SIZE)_ASAP7_75t_$(CLOCK_TREE_VT) $(PNR_CTS_ARGS)
export TREE_KEEP_TCL          = $(PNR_KEEP_TREE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/clock_tree_finish.tcl
export TOP_SDC_FILE           = $(SDC_FILE)

# Each SRAM's clock, and that of each register that captures an input port,
# is taken this many buffer levels above its leaf, for hold at its inputs
export SRAM_CLOCK_LEAD        = 2
export INPUT_CLOCK_LEAD       = 1
# Sign-off holds the registers at ports within 5% of the period (41.7 ps)
# of their clock's mean arrival. The capture registers' lead is held to
# this many ps at SS on placement wires, by LVT buffers of the tree's
# threshold in front of their leaf. In trial T9 the input FIFO's registers
# led by 62.1 ps on placement wires, 39.9 after one buffer, and 25 ps at
# sign-off, where routed wires and the routed stage's threshold recovery,
# which took the buffer to RVT, had slowed it; the top kept 1,777 hold
# buffers. A bound of 30 (trial T8) took 2,000, 640 of them at input ports.
export INPUT_CLOCK_LEAD_MAX   = 40
export INPUT_LEAD_DELAY_CELLS = $(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_$(CLOCK_TREE_VT))

# Hold is repaired on the routed design's extracted wires alone, with 8 ps
# in hand at both corners. Sign-off and flat timing then read about 12 ps
# against the goal of 7, and 10 ps took 580 more hold buffers.
export HOLD_SLACK_MARGIN      = 8
export SETUP_SLACK_MARGIN     = 5

# The routed stage keeps 30 ps of setup for the goal of 10, and gives the
# slack above it back to power. Flat timing counts the port budgets from
# the mean arrival over the tiles' registers too, and read the top's port
# paths 11.5 ps worse than the top's own sign-off with 20 ps kept here
# (trial T5). Sign-off also read the SRAM read paths 6.4 ps worse than the
# flow, since it derates the macros' typical-only view by 10%. The stage
# also repairs hold in scan shift.
export ROUTED_SETUP_MARGIN    = 30
export SHIFT_SDC_FILE         = $(PROJECT_ROOT)/constraints/atlas_binner.scan_shift.sdc
# In scan shift, flat timing counts the port budgets from a mean that takes
# in the tiles' registers, which sit later at FF than the top's. Run 9 read
# that reference 8.4 ps later than the top's own on s_axi_rdata[27], and
# flat hold at +6.4 ps against the goal of 7. The shift round holds the
# outputs this much more.
export SHIFT_OUTPUT_HOLD_GUARD = 10
# Threshold recovery keeps the routed margin. Release 1.2 kept 50 ps here,
# since the layout tool's extraction read long M7 wires over the spine's
# buses up to a quarter lighter than sign-off. The flow now extracts as
# sign-off does, and both read the same SPEF (Extraction Correlation,
# section 4), so no guard is left for extraction.
export RECOVERY_SETUP_MARGIN  = $(ROUTED_SETUP_MARGIN)
export THRESHOLD_GUARD        = 25
export THRESHOLD_STEPS        = 8 4 2 1 0.5

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

export FASTROUTE_TCL          = $(TOP_FLOW)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export POST_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/route_balance.tcl

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL          = $(TOP_FLOW)/upper_metal_rc.tcl

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Tied groups along the spine, one for each 35 um of its height, and a
# cluster beside the response registers of the register file. Each group
# offers five AND2 functions (an AND2, or a NAND2 and an inverter), so a
# change at all 33 response registers needs seven groups there.
export SPARE_PLACEMENT      = spine
export SPARE_PITCH          = 35
export SPARE_NEAR_REGISTERS = u_regs.rdata u_regs.slave_error
export SPARE_NEAR_GROUPS    = 7
export SPARE_VT             = R
