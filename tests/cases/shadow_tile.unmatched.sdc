# =============================================================================
# shadow_tile.unmatched.sdc : functional mode with a query that misses
# =============================================================================

# -----------------------------------------------------------------------------
# Units and library
# -----------------------------------------------------------------------------

# ASAP7 libraries are in ps and fF
set period      888.89
set driver      BUFx2_ASAP7_75t_R
set port_load   4.0

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode holds scan_en low, so the scan muxes pass functional data
# and the clock gates follow their enables. The implementation flow exports
# SCAN_EN_FREE and leaves scan_en free, so that shift paths get hold repair.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set inputs  [get_ports {rst_n prim_valid prim_vertex* cfg_write cfg_addr* cfg_wdata* hit_credit* scan_en scan_in*}]
set outputs [get_ports {prim_credit cfg_rdata* hit_valid* hit_last* hit_bins* scan_out*}]

set_driving_cell -lib_cell $driver -pin Y [get_ports clk]
set_driving_cell -lib_cell $driver -pin Y $inputs
set_load $port_load $outputs

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every port is registered inside the tile, next to the east edge. The other
# end sits in the top's spine, at most about 200 um of buffered wire away
# (clock to output, 175 um up the column and the turn into the spine), which
# takes about 250 ps at the slow corner. 311 ps (35% of the period) on each
# side leaves that wire its time and the tile about 550 ps for its own
# first and last stages.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set input_budget   311
set output_budget  311

# Reset, primitive, configuration and hit credits
set_input_delay  {*}$outside -max $input_budget  $inputs
set_input_delay  {*}$outside -min 0              $inputs

# Primitive credit, configuration read data and hits
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0              $outputs
