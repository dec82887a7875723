=======================================
Flat Timing of the Tiles Inside the Top
=======================================

1 Runs
======

The signed-off top and its eight shadow tiles were timed flat at commit
5972538 with ``make flat-timing``. Each level's own sign-off sees the
other level only through a model. The tile sees the top as port budgets,
and the top sees the tile as its Liberty view. The flat run times the paths
through the netlists of both levels, so it also covers the paths that cross
a tile's edge.

Each session reads the routed netlists that the sign-off runs exported
(``build/signoff/shadow_tile/layout/final.v`` of tile GDS e886ccb3 and
``build/signoff/atlas_binner/layout/final.v`` of the run at commit
934cf02), links ``atlas_binner``, and reads the top's extracted SPEF and the
tile's SPEF once for each of the eight instances under its instance path.
The mode's top SDC then sets the clocks, the 5% OCV derate on cells and
nets, the 10% derate on the SRAMs, and the port budgets, with propagated
clocks. The design holds 295,160 cells and eight SRAMs. One session runs for
each mode and corner, in the ASAP7 libraries of that corner (RVT, LVT and
SLVT) and the platform's SRAM Liberty.

A session fails on negative setup or hold slack, on a loaded net without
parasitics, on an unconstrained endpoint, on a missing input and on a
warning while the libraries, netlists, parasitics or constraints are read.
It writes a summary line and a report of the worst paths to
``build/checks/flat``. Table 1 gives the runs. Times are wall times for the
four sessions on three threads, and the memory is the peak of one session.

========================================= ====== ====== =========================
Run                                       Time   Memory Verdict
========================================= ====== ====== =========================
``make flat-timing``                      48 s   1.6 GB pass in all four sessions
``make flat-timing CHECK_BREAK=spef``     23 s   1.1 GB fail in all four sessions
``make flat-timing CHECK_BREAK=clock``    53 s   1.6 GB fail in func at SS
========================================= ====== ====== =========================

2 Results
=========

Table 2 sets the flat figures against those of each level's own sign-off
(tile alone, and top with the tile's views). The figures are in ps, and the
total negative slack of setup and hold was 0 in all four sessions.

========== ====== ========== ======== ========= ========== ========= ========= ========
Mode       Corner Flat setup Flat TNS Flat hold Tile setup Tile hold Top setup Top hold
========== ====== ========== ======== ========= ========== ========= ========= ========
func       SS     +22.0      0.0      +23.2     +22.0      +24.7     +51.6     +23.2
func       FF     +237.4     0.0      +7.4      +360.7     +7.4      +244.0    +9.8
scan_shift SS     +5434.3    0.0      +23.2     +5564.6    +24.7     +5437.5   +23.2
scan_shift FF     +5700.6    0.0      +7.4      +5782.8    +7.4      +5711.8   +9.8
========== ====== ========== ======== ========= ========== ========= ========= ========

Table 3 splits the flat figures by where the path ends (inside a tile or at
the top), and gives the paths through a tile's ports apart. All eight
instances gave the same figures to 0.1 ps.

========== ====== ========== ========= ========= ======== ============= ============
Mode       Corner Tile setup Tile hold Top setup Top hold Through setup Through hold
========== ====== ========== ========= ========= ======== ============= ============
func       SS     +22.0      +24.8     +51.1     +23.2    +60.4         +89.9
func       FF     +391.9     +7.4      +237.4    +9.8     +418.1        +47.2
scan_shift SS     +9133.1    +24.8     +5434.3   +23.2    +9179.4       +89.9
scan_shift FF     +9503.0    +7.4      +5700.6   +7.9     +9529.2       +47.2
========== ====== ========== ========= ========= ======== ============= ============

The worst setup path is the tile's own, in the first face unit's multiply,
with the same 22.0 ps as in the tile alone::

    Startpoint: g_tile[6].u_tile/g_face_unit[0].u_face_unit.recip_value[24]$_DFF_P_
    Endpoint: g_tile[6].u_tile/g_face_unit[0].u_face_unit.product_sum[104]$_DFF_P_
                          537.1  537.1   clock network delay (propagated)
                         1325.1   data arrival time
                           22.0   slack (MET)

The worst hold path across a tile's edge runs from the top's configuration
bus register into a light register of the tile, through the tile's input
buffer and three hold buffers::

    Startpoint: u_regs.cfg_wdata[4]$_DFF_P_
    Endpoint: g_tile[7].u_tile/u_light_config.write_data[4]$_DFF_P_
         2    8.1   22.9    9.7  292.6 v u_regs._0825_/Y (INVx2_ASAP7_75t_SL)
         1    4.1   15.4   25.3  317.8 v g_tile[7].u_tile/input38/Y (BUFx2_ASAP7_75t_R)
                                 362.6   data arrival time
                                  47.2   slack (MET)

3 Hold Inside the Tile
======================

Hold inside a hardened block can read 4 to 6 ps worse flat than alone, and
the tile keeps 7.4 ps at FF. Here it read the same, and at SS it read
24.75 ps flat against 24.73 ps alone. The tile's worst hold
path at FF runs along a scan chain from ``u_front.g_entry[3].stored[1]`` to
``u_front.g_entry[1].stored[10]``, both behind the tile's clock buffer
``clkbuf_leaf_7_clk``. The clock path up to that buffer is common to launch
and capture, and its spread is taken back as reconvergence pessimism. Flat,
that common path also holds the top's clock tree, and the credit grows from
16.0 ps to 30.7 ps at FF, so the top's tree in front of the tile does not
move the slack. The tile's port budgets are not used in the flat
run, and the real paths through the ports keep at least 47.2 ps of hold and
60.4 ps of setup.

4 Port Budgets of the Top
=========================

Two figures of the top read worse flat than at the top's own sign-off, and
both come from the constraints, not from the layout. The top's SDC puts
each port budget on the register whose clock arrival lies nearest the mean
of all rising-edge registers. Sign-off of the top counts only the top's
registers, since the tiles are blocks there. In the flat run the tiles'
registers count too, and their later arrival moves the reference pin into a
tile, whose clock arrives at 299.6 ps at FF. The inputs then arrive later
and the outputs are required later. The setup of ``prim_valid`` into
the input's clock gate reads 237.4 ps against 244.0 ps, and the hold of
``s_axi_rdata[22]`` in scan shift at FF reads 7.9 ps against 9.8 ps::

    Startpoint: u_regs.rdata[22]$_SDFF_PP0_
    Endpoint: s_axi_rdata[22] (output port clocked by scan_clk)
                            299.6  299.6   clock network delay (propagated)
                              0.0  307.6   output external delay
                                     7.9   slack (MET)

Both figures are tighter than the budgets that the specification meant and
still positive, so nothing was changed.

5 Bad Inputs
============

``CHECK_BREAK=spef`` reads no parasitics for ``g_tile[7].u_tile``. Every
session stopped at the annotation count, before the constraints were read::

    Planted: no parasitics read for g_tile[7].u_tile
    [ERROR FLW-0975] 33935 nets with loads have no parasitics and 213 have them in part, such as {g_tile\[7\].u_tile/_2552_/Y} ...

The 213 nets in part are the top's wires into that tile's ports. In the
clean run, 283 drivers had no parasitics, and none of their nets had a load.
They are unread SRAM outputs, spare tie cells, unused carry outputs of
adders and the AXI4-Lite address bits 1 and 0.

``CHECK_BREAK=clock`` adds a tenth of each period to the setup uncertainty
of every clock after the SDC, as a clock 10% faster would. The functional
mode failed at SS, and the other three sessions passed with less slack::

    Planted: setup uncertainty raised by a tenth of each period
    flat_timing: func SS failed: setup -66.9 ps

Two further inputs were seen to fail while the script was written: a
missing tile folder stopped the session at ``FLW-0970``, and the tile's SDC
read on the top stopped it at ``FLW-0972`` with the unmatched port
``prim_vertex*``.

6 Not Covered
=============

The TT corner was not run, since the specification asks setup at SS and
hold at SS and FF. Paths through the SRAMs rest on their typical-only
Liberty with the 10% derate, so the top's figures on those paths are
estimates. The parasitics carry no coupling, so crosstalk is not timed,
as at each level's sign-off. Slew, capacitance and fanout limits are
judged at each level by sign-off and were not checked flat. The flat run
reads the netlists and SPEF that sign-off exported, so a layout rebuilt
since the last sign-off run is not what it times.
