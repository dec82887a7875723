# =============================================================================
# tools.mk : how the synthesis, layout and check tools are called
# =============================================================================

# -----------------------------------------------------------------------------
# Programs and threads
# -----------------------------------------------------------------------------

GATESYN       ?= gatesyn
LAYPNR        ?= /usr/local/bin/laypnr
EQCHECK       ?= eqcheck
POPPY         ?= poppy

TOOL_THREADS  ?= 8

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Run as: $(SYNTHESIZE) with SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_NETLIST,
# SYNTH_REPORTS, SYNTH_STAGES and SYNTH_PARAMS in the environment.
SYNTHESIZE     = SYNTH_THREADS=$(TOOL_THREADS) $(GATESYN) $(PROJECT_ROOT)/tools/synth.tcl

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------

# The layout tool runs the stock flow's scripts in place of OpenROAD
PNR_EXE        = $(LAYPNR)
PNR_THREADS    = $(TOOL_THREADS)

# A Tcl script in a session of its own: $(call pnr_script,SCRIPT,LOG)
pnr_script     = $(LAYPNR) -exit -no_init -threads $(TOOL_THREADS) $(1) > $(2) 2>&1

# The warning that the layout tool gives when a design is linked from
# Liberty alone, for timing, which flat timing expects
PNR_LINK_WARNINGS = LPN-0068

# Sign-off's timer takes the inputs of a gate that carry one signal one at
# a time, where the layout tool has them switch together (4.5 ps more on an
# OA331 with two joined inputs). The flat check holds its margins on
# sign-off's reading and reports the other beside it.
PNR_TIMER_SIGNOFF = set_joint_inputs 0
PNR_TIMER_JOINED  = set_joint_inputs 1

# The tree builder spends skew on data paths unless a limit bounds it:
# $(call pnr_tree_skew,PS)
pnr_tree_skew  = -max_skew $(1)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# Run as: $(EQUIVALENCE) FOLDER TOP NETLIST STAGES CLOCKS PARAMS -- RTL...
EQUIVALENCE    = TOOL_THREADS=$(TOOL_THREADS) $(PROJECT_ROOT)/tools/equiv.sh

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

SIMULATE       = $(POPPY) sim

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Options of the layout tool's tree builder beyond OpenROAD's: a bound on
# skew, and a hook that takes a tree edited after the build as built, so that
# setup repair may still tune it.
PNR_CTS_ARGS   = -max_skew 25
PNR_KEEP_TREE  = $(PROJECT_ROOT)/tools/keep_tree.tcl
