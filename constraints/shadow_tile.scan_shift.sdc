# =============================================================================
# shadow_tile.scan_shift.sdc : shadow tile, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Units and library
# -----------------------------------------------------------------------------

# ASAP7 libraries are in ps and fF
set period      10000
set driver      BUFx2_ASAP7_75t_R
set port_load   4.0

# -----------------------------------------------------------------------------
# Scan clock
# -----------------------------------------------------------------------------

create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode holds scan_en high: every flop loads from its chain and every
# clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set inputs       [get_ports {rst_n prim_valid prim_vertex* cfg_write cfg_addr* cfg_wdata* hit_credit*}]
set outputs      [get_ports {prim_credit cfg_rdata* hit_valid* hit_last* hit_bin*}]

set_driving_cell -lib_cell $driver -pin Y [get_ports clk]
set_driving_cell -lib_cell $driver -pin Y $scan_inputs
set_driving_cell -lib_cell $driver -pin Y $inputs
set_load $port_load $scan_outputs
set_load $port_load $outputs

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains, from and to the tester through the top's chains
set_input_delay  {*}$outside -max 4000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs

# Functional ports are timed against the tester's clock at the same 4 ns.
# The top's flops drive the inputs on the same tree in shift, so they keep
# the functional mode's 20 ps at least.
set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min 20   $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0    $outputs
