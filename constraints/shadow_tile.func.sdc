# =============================================================================
# shadow_tile.func.sdc : shadow tile, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Units and library
# -----------------------------------------------------------------------------

# ASAP7 libraries are in ps and fF. The period is the 1.2 GHz grade's, cut
# to the 0.1 ps that its limit of 0.8333 ns allows.
set period      833.3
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
set outputs [get_ports {prim_credit cfg_rdata* hit_valid* hit_last* hit_bin* scan_out*}]

set_driving_cell -lib_cell $driver -pin Y [get_ports clk]
set_driving_cell -lib_cell $driver -pin Y $inputs
set_load $port_load $outputs

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every port is registered inside the tile, next to the east edge. The other
# end sits in the top's spine, at most about 200 um of buffered wire away
# (clock to output, 175 um up the column and the turn into the spine), which
# takes about 250 ps at the slow corner. 35% of the period on each side
# (291.7 ps) leaves that wire its time and the tile about 540 ps for its
# own first and last stages.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set input_budget   [expr {0.35 * $period}]
set output_budget  [expr {0.35 * $period}]

# Every functional input is driven by a flop of the top through its output
# inverter and the spine wire, which reach the pin at least 27.5 ps after
# the tile's mean register arrival at FF in flat timing of release 1.0. The
# tile counts 20 ps of that. The top times the real hold at each pin
# through the tile's view, which holds the tile's own need there.
set input_least    20
set functional     [get_ports {rst_n prim_valid prim_vertex* cfg_write cfg_addr* cfg_wdata* hit_credit*}]
set scan_inputs    [get_ports {scan_en scan_in*}]

# Reset, primitive, configuration and hit credits
set_input_delay  {*}$outside -max $input_budget  $inputs
set_input_delay  {*}$outside -min $input_least   $functional
set_input_delay  {*}$outside -min 0              $scan_inputs

# The top captures every functional output in a register near its mean
# arrival, some behind a clock gate. With no least delay here the tile's
# repair sped its hit outputs up to 174 ps of clock to output at FF (215 ps
# in release 1.3), and the top took 337 hold buffers on them. Each output
# must therefore change no earlier than 30 ps after the mean arrival.
set output_least   30
set functional_out [get_ports {prim_credit cfg_rdata* hit_valid* hit_last* hit_bin*}]
set scan_outputs   [get_ports scan_out*]

# Primitive credit, configuration read data and hits
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min -$output_least $functional_out
set_output_delay {*}$outside -min 0              $scan_outputs
