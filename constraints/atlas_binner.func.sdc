# =============================================================================
# atlas_binner.func.sdc : binner top, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Units and library
# -----------------------------------------------------------------------------

# ASAP7 libraries are in ps and fF. The period is the 1.2 GHz grade's, cut
# to the 0.1 ps that its limit of 0.8333 ns allows, and the AXI4-Lite clock
# runs at half the core clock.
set period      833.3
set axi_period  [expr {2 * $period}]
set driver      BUFx2_ASAP7_75t_R
set port_load   4.0

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# AXI4-Lite clock
# -----------------------------------------------------------------------------

# Divided from the source of clk outside the block, with rising edges
# aligned, so paths between the two clocks are timed as synchronous.
create_clock -name axi_clk -period $axi_period -waveform [list 0 $period] [get_ports axi_clk]
set_clock_uncertainty -setup 27 [get_clocks axi_clk]
set_clock_uncertainty -hold  8  [get_clocks axi_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, which every corner reads, so
# their delays get twice the derate of the characterized cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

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

set_driving_cell -lib_cell $driver -pin Y [get_ports {clk axi_clk}]
set_driving_cell -lib_cell $driver -pin Y [all_inputs -no_clocks]
set_load $port_load [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi  [at_mean_arrival axi_clk]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Each reset comes from the SoC's reset synchronizer of its own clock and is
# registered at the port, so it gets the budget of the interface beside it.
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0   [get_ports rst_n]
set_input_delay {*}$axi  -max 890 [get_ports axi_rst_n]
set_input_delay {*}$axi  -min 0   [get_ports axi_rst_n]

# -----------------------------------------------------------------------------
# Primitive input, from the adjacent geometry pipe
# -----------------------------------------------------------------------------

set_input_delay  {*}$core -max 400 [get_ports {prim_valid prim_data*}]
set_input_delay  {*}$core -min 0   [get_ports {prim_valid prim_data*}]
set_output_delay {*}$core -max 400 [get_ports prim_ready]
set_output_delay {*}$core -min 0   [get_ports prim_ready]

# -----------------------------------------------------------------------------
# Chunk output, to the adjacent tile-list writer
# -----------------------------------------------------------------------------

set_output_delay {*}$core -max 355 [get_ports {chunk_valid chunk_data*}]
set_output_delay {*}$core -min 0   [get_ports {chunk_valid chunk_data*}]
set_input_delay  {*}$core -max 355 [get_ports chunk_ready]
set_input_delay  {*}$core -min 0   [get_ports chunk_ready]

# -----------------------------------------------------------------------------
# AXI4-Lite, from the distant fabric
# -----------------------------------------------------------------------------

set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]

set_input_delay  {*}$axi -max 890 $axi_inputs
set_input_delay  {*}$axi -min 0   $axi_inputs
set_output_delay {*}$axi -max 890 $axi_outputs
set_output_delay {*}$axi -min 0   $axi_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Live only through the chain ends in this mode. They are timed on clk with
# the primitive port's budget, as the tester sits beside the geometry pipe.
set_input_delay  {*}$core -max 400 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
