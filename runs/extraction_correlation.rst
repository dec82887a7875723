======================
Extraction Correlation
======================

1 Runs
======

The flow times its routed designs on its own extraction. Sign-off times
them on OpenRCX's, which openroad runs on a database read from the DEF, with
the platform's ``rcx_patterns.rules``, extraction model 0 and the kit's via
resistances. On release 1.2 the flow read long vertical M7 wires in the
top's spine up to a quarter lighter than sign-off, so the top's threshold
recovery kept a 50 ps setup guard (Release 1.2 Recovery, section 8.3).

Both levels were compared on release 1.2's routed databases from
``make signoff`` run 7 at commit 84bedf7 (``build/shadow_tile/final`` and
``build/atlas_binner/final``). The reference is sign-off's SPEF of the same
layouts (``build/signoff/LEVEL/parasitics/SS.spef``). The flow's SPEF before
the fix is that of the routed stage's timing
(``build/shadow_tile/timing/final/func_slow.spef`` and
``build/atlas_binner/timing/final/func_slow.txt.spef``). Every table of
capacitance below was made by::

    python3 scripts/extraction_compare.py SIGNOFF.spef FLOW.spef LEVEL.def --limit 5

SPEF carries no layers, so the script shares each net's capacitance out
over its routing layers in proportion to its wire length there in the DEF.
Both files are shared out alike. The worst nets are the 20 of largest
relative change among the nets of 2 fF or more at sign-off. With
``--limit 5`` the script fails when the total, a layer with 1% or more of
the capacitance, or one of these nets differs by more than 5%. It failed on
both levels before the fix and passed on both after it. On a copy of
sign-off's SPEF cut off after 30 MB it stopped with ``FAIL ...: resistor
line of 3 fields`` and exit code 1, and it also failed on two files of
different designs.

2 Before the Fix
================

Table 1 gives the sums over the nets that both files hold (32,730 in the
tile and 30,338 at the top). The flow read the tile 9.1% and the top 5.2%
heavier than sign-off. It keeps much more of the capacitance as ground, which
makes no difference to timing, since both timers take couplings as ground.

================= ======== ======== ====== ========= ========= ======
Sum               Tile                     Top
                  Sign-off Flow     Change Sign-off  Flow      Change
================= ======== ======== ====== ========= ========= ======
Total (fF)        36,327.0 39,625.2 +9.1%  104,353.8 109,773.1 +5.2%
Ground (fF)       16,703.3 28,216.3 +68.9% 36,203.3  56,745.8  +56.7%
Coupling (fF)     19,623.6 11,408.9 -41.9% 68,150.5  53,027.4  -22.2%
Resistance (kohm) 10,347.5 10,142.4 -2.0%  18,119.4  17,876.7  -1.3%
================= ======== ======== ====== ========= ========= ======

Table 2 gives the capacitance by routing layer, before the fix and after
it. The excess grows toward the lower layers, where nets are short and hold
many vias. At the top, M7 as a whole reads only 0.8% light. The 836 nets
with a vertical M7 run of 20 um or more between x 202 and 235 um read 3.3%
light, while the 937 long M7 runs over the tiles read 1.9% heavy.

===== ===== ======= ======== ======== ====== ======== ======
Level Layer Wire    Sign-off Flow     Change After    Change
            (um)    (fF)     (fF)            (fF)
===== ===== ======= ======== ======== ====== ======== ======
Tile  M2    37,663  6,501.2  7,529.1  +15.8% 6,501.2  0.0%
Tile  M3    49,126  8,115.4  9,238.5  +13.8% 8,115.4  0.0%
Tile  M4    54,944  10,021.8 10,861.0 +8.4%  10,021.8 0.0%
Tile  M5    19,589  3,361.0  3,614.2  +7.5%  3,361.0  0.0%
Tile  M6    42,048  8,327.6  8,382.5  +0.7%  8,327.6  0.0%
Top   M2    34,611  6,103.4  6,956.4  +14.0% 6,103.4  0.0%
Top   M3    151,272 27,384.5 29,533.8 +7.8%  27,384.5 0.0%
Top   M4    61,070  11,049.0 11,925.3 +7.9%  11,049.0 0.0%
Top   M5    169,821 33,902.9 35,454.8 +4.6%  33,902.9 0.0%
Top   M6    26,314  5,083.4  5,235.0  +3.0%  5,083.4  0.0%
Top   M7    100,764 20,830.6 20,667.9 -0.8%  20,830.6 0.0%
===== ===== ======= ======== ======== ====== ======== ======

Table 3 gives the top's 20 worst nets. All but one are M2 and M3 nets that
the flow read heavy. The last, ``net2959``, is one of the spine's M7
runs, and the flow read it light.

======================================================= ======== ==== ====== ===== =============
Net                                                     Sign-off Flow Change After Longest layer
                                                        (fF)     (fF)        (fF)
======================================================= ======== ==== ====== ===== =============
``g_bank[0].u_bank._1343_``                             3.16     4.21 +33.1% 3.16  M3 44 um
``net4102``                                             2.45     3.25 +32.5% 2.45  M3 31 um
``g_bank[0].u_bank._1352_``                             3.72     4.92 +32.3% 3.72  M3 49 um
``clknet_leaf_3_u_input__1098_``                        3.95     5.20 +31.5% 3.95  M2 12 um
``net5975``                                             2.02     2.63 +30.6% 2.02  M3 6 um
``clknet_leaf_3_u_output__0391_``                       4.08     5.31 +30.2% 4.08  M2 13 um
``net5678``                                             2.43     3.16 +29.8% 2.43  M3 9 um
``clknet_leaf_5_u_input__1098_``                        3.56     4.63 +29.8% 3.56  M2 14 um
``clknet_leaf_0_g_bank_2__u_bank__0544_``               2.46     3.18 +29.2% 2.46  M2 10 um
``_1582_``                                              3.21     4.13 +28.4% 3.21  M3 47 um
``net4370``                                             2.06     2.64 +28.3% 2.06  M2 6 um
``clknet_leaf_4_u_input__1098_``                        3.55     4.55 +28.3% 3.55  M2 12 um
``clknet_leaf_1_u_output__0391_``                       3.63     4.64 +27.9% 3.63  M3 12 um
``net5669``                                             2.19     2.79 +27.1% 2.19  M3 7 um
``net3957``                                             2.69     3.41 +26.8% 2.69  M3 34 um
``net4952``                                             4.50     5.69 +26.3% 4.50  M3 15 um
``clknet_leaf_0_u_output__0391_``                       4.77     6.01 +26.1% 4.77  M2 17 um
``g_bank[2].u_bank._1015_``                             3.69     4.65 +26.0% 3.69  M3 45 um
``clknet_0_g_lane_0__u_merge_g_queue_4__u_queue__080_`` 2.99     3.76 +26.0% 2.99  M3 10 um
``net2959``                                             13.33    9.90 -25.7% 13.33 M7 69 um
======================================================= ======== ==== ====== ===== =============

Table 4 gives the tile's 20 worst nets, all of them short M2 and M3 nets
that the flow read heavy.

==================================================== ======== ==== ====== ===== =============
Net                                                  Sign-off Flow Change After Longest layer
                                                     (fF)     (fF)        (fF)
==================================================== ======== ==== ====== ===== =============
``net158``                                           2.23     3.03 +36.1% 2.23  M2 9 um
``net2297``                                          2.07     2.81 +35.8% 2.07  M2 8 um
``clknet_leaf_1_u_walker__0361_``                    3.03     4.08 +34.9% 3.03  M3 11 um
``net2799``                                          3.16     4.19 +32.3% 3.16  M2 10 um
``clknet_leaf_4_g_face_unit_1__u_face_unit__00695_`` 6.12     8.03 +31.4% 6.12  M2 22 um
``net1442``                                          2.70     3.54 +31.2% 2.70  M2 10 um
``net2809``                                          3.96     5.17 +30.5% 3.96  M2 13 um
``net2839``                                          3.56     4.64 +30.3% 3.56  M2 11 um
``_2350_``                                           4.61     6.00 +30.2% 4.61  M2 21 um
``net1589``                                          3.40     4.42 +30.1% 3.40  M2 11 um
``net2199``                                          2.66     3.46 +29.9% 2.66  M2 7 um
``clknet_leaf_0_g_face_unit_1__u_face_unit__00697_`` 3.49     4.53 +29.9% 3.49  M3 13 um
``net1966``                                          2.28     2.96 +29.8% 2.28  M3 9 um
``net2822``                                          2.31     2.98 +28.9% 2.31  M3 8 um
``clknet_leaf_4_g_face_unit_2__u_face_unit__00695_`` 4.01     5.17 +28.7% 4.01  M2 15 um
``clknet_leaf_5_u_walker__0361_``                    4.18     5.37 +28.5% 4.18  M2 14 um
``net1367``                                          3.39     4.36 +28.5% 3.39  M3 15 um
``clknet_leaf_2_u_walker__0361_``                    3.88     4.98 +28.4% 3.88  M2 12 um
``clknet_0_g_face_unit_2__u_face_unit__00698_``      3.11     3.99 +28.3% 3.11  M3 11 um
``net2774``                                          3.20     4.10 +28.1% 3.20  M3 11 um
==================================================== ======== ==== ====== ===== =============

Table 5 gives the three M7 runs of the spine that the flow read lightest.
``u_input._1270_`` carries the input path of Release 1.2 Recovery, section
8.3. Its M7 wire runs 56.8 um at x 211.66 um, west of the SRAMs, whose map
macros stand at x 218.0 to 226.4 um.

=========================== ======== ==== ====== ===== ===========
Net                         Sign-off Flow Change After Vertical M7
                            (fF)     (fF)        (fF)
=========================== ======== ==== ====== ===== ===========
``net2959``                 13.33    9.90 -25.7% 13.33 68.8 um
``u_input._1270_``          12.43    9.34 -24.8% 12.43 56.8 um
``g_bank[0].u_bank._0441_`` 11.45    8.88 -22.5% 11.45 61.9 um
=========================== ======== ==== ====== ===== ===========

3 Cause
=======

The candidate causes were tested one at a time on the top. Each test
extracted the same routed layout with one setting changed. Table 6 gives the
results against sign-off's SPEF. Sign-off's script, run again in openroad on
its own ``layout/final.odb``, gave a SPEF equal to sign-off's apart from the
date line. So did openroad on the flow's DEF without the process corner and
the via resistances, apart from resistance, which read 33.5% low without the
vias. The database source, the extraction corner and model (the rules file
holds model 0 alone), the coupling threshold and the via resistances left the
layout tool's capacitance as it was. On a small layout, a rules file with
M7's tables doubled doubled a lone M7 wire in both tools, so both read the
same rules.

================================================= ===== ================== ===========
Extraction                                        Total ``u_input._1270_`` ``net2959``
                                                        (fF)               (fF)
================================================= ===== ================== ===========
Sign-off, openroad on its final.odb               0.0%  12.43              13.33
openroad, flow's DEF, no corner or via resistance 0.0%  12.43              13.33
Layout tool, flow's settings, its .odb            +5.2% 9.34               9.90
Layout tool, flow's settings, the DEF             +5.2% 9.34               9.90
Layout tool, corner of model 0                    +5.2% 9.34               9.90
Layout tool, coupling threshold 0.1 fF            +5.2% 9.34               9.90
Layout tool, sign-off's via resistances           +5.2% 9.34               9.90
Layout tool, context depth 1                      +0.7% 8.72               9.12
Layout tool, context depth 2                      +4.1% 9.24               9.83
Layout tool, context depth 9                      +5.2% 9.34               9.90
Layout tool, coupling reach 1 track               +0.4% 8.65               9.71
Layout tool, coupling reach 3 tracks              +5.0% 9.30               9.86
Layout tool, coupling reach 10 tracks             +5.2% 9.34               9.90
Layout tool, block covers as grounded metal       +5.5% 9.34               9.90
Layout tool, oldest engine version                +4.7% 9.29               9.85
openroad, supply wires removed                    -2.7% 10.31              11.06
Layout tool, supply wires removed                 +1.5% 7.40               7.60
================================================= ===== ================== ===========

Both tools see the supply straps, and taking them out cost both about 2 fF
on ``u_input._1270_``, so the straps are not the cause. Nor are the SRAMs'
obstructions, since the worst run lies beside the SRAMs and no setting for
blocks moved it. The layout tool's second engine and exact pricing gave
the figures of its defaults, and its three older engine versions those of
the oldest. Coupling lists by pairs of nets and wire widenings left the
small layouts of Table 7 as they were.

The couplings of ``u_input._1270_`` show the cause. Sign-off couples its
56.8 um M7 segment to five nets of the vertex bus whose vertical M5 wires
run beneath it between x 211.50 and 211.88 um (``net3475``, ``net3522``,
``net3554``, ``u_input._1271_`` and ``u_input._1741_``, 0.48 to 0.59 fF
each). Only six M6 wires cross between them. These five couplings make
2.62 fF of the 3.09 fF that the flow lacks. The layout tool couples that net only to two M5
neighbours of its M5 stub.

Small layouts of one case each confirmed it. Table 7 gives a 50 um M7 wire
in each surrounding and a 20 um M2 wire with via stacks to M1 along it,
extracted by both tools from one DEF with the same rules.

=========================================== ======= ===========
Case                                        OpenRCX Layout tool
                                            (fF)    (fF)
=========================================== ======= ===========
M7 wire alone                               4.168   4.170
M7 over one parallel M5 signal wire         5.536   4.735
M7 over five parallel M5 signal wires       8.172   4.735
M7 over three parallel M5 VSS straps        4.732   4.735
M7 beside one M7 signal wire at 64 nm pitch 8.755   8.256
M7 over M6 crossings every 0.64 um          4.381   4.466
M2 wire alone                               1.254   1.255
M2 wire with 20 via stacks V1 and V2        1.276   1.384
M2 wire with 40 via stacks V1 and V2        1.299   1.513
=========================================== ======= ===========

The layout tool takes the metal two layers down as a plane under the wire.
It gives the same 4.735 fF over one signal wire, five, or the supply straps.
OpenRCX adds a coupling to each parallel signal wire beneath, 1.37 fF for
one and 4.00 fF for five. The spine's vertex buses run on M5 under its
vertical M7 runs, so those read light in the flow. The layout tool also
counts the landing metal of each via, which OpenRCX leaves out. A fit over
the nets without M7 gives 6.6 aF a via at the top and 9.1 aF in the tile,
and it accounts for 4,124 of the 4,360 fF of excess at the top and 3,166 of
the 3,298 fF in the tile. That is the excess of the M2 and M3 nets in Tables
3 and 4. Both differences lie in the layout tool's engine, and none
of its settings matched sign-off.

4 Fix
=====

The flow now extracts routed wires as sign-off does, with OpenRCX in
openroad, and the layout tool reads the SPEF back. ``extract_open`` in
``flow/common/open_extraction.tcl`` writes a LEF and DEF of the session and
runs openroad on them with the same rules, model 0 and via resistances
(17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8
and V9). It fails when openroad fails. The extractions of the ECO rounds
(``flow/common/eco_round.tcl``), of both levels' stage timing
(``scripts/stage_timing.tcl`` and ``flow/atlas_binner/stage_timing.tcl``),
of both levels' views (``scripts/tile_views.tcl`` and
``scripts/top_views.tcl``) and of the hold-path report
(``scripts/hold_paths.tcl``) call it. An extraction takes about 25 s on the
top and 15 s on the tile, on one thread.

Each of the five scripts was run on run 7's routed databases, with the
functional SDC of commit 84bedf7 where it reads one. Every SPEF that they
wrote equalled sign-off's apart from the date line, at both levels, and the
comparison gave 0.0% in every row of Tables 1 to 5. The top's stage timing
at SS read setup +32.4 ps and hold +32.9 ps, and the tile's +23.4 ps and
+18.6 ps.

5 Setup Slack
=============

Each level was timed in the layout tool at SS on the functional SDC of
commit 84bedf7, with propagated clocks, once on sign-off's SPEF and once on
the flow's SPEF of run 7. The top read the tile by its slow Liberty view.
The 50 endpoints of least setup slack on sign-off's SPEF were compared.
Table 8 gives the flow's slack less sign-off's.

===== ============= ============ ======== ========= =========== =========
Level Worst slack,  Worst slack, Mean gap Least gap Largest gap After fix
      sign-off SPEF flow SPEF    (ps)     (ps)      (ps)        (ps)
===== ============= ============ ======== ========= =========== =========
Tile  +23.4         +24.7        -3.9     -7.1      +3.9        0.0
Top   +32.4         +47.2        +5.2     -5.3      +17.9       0.0
===== ============= ============ ======== ========= =========== =========

At the top the worst path runs from ``prim_valid`` through
``u_input._1270_`` into ``u_input.u_input.count``. It read +50.3 ps on the
flow's SPEF and +32.4 ps on sign-off's, so extraction alone cost it 17.9 ps.
After the fix the flow's SPEF is sign-off's, and extraction leaves no gap in
setup slack at either level. The top's recovery guard therefore no longer
needs to cover extraction. What remains between the flow and sign-off lies
in the timers, such as sign-off's 10% derate on the SRAMs' typical view,
which this run did not measure.

6 Not Run
=========

The flow was not run again, so no database was repaired or recovered on the
new extraction, and sign-off was not run. Scan shift, the FF corner and the
typical views were not timed here. The comparison covers the SPEF of func at
SS, and sign-off uses one SPEF for every corner. The hold-path report
(``scripts/hold_paths.tcl``) and the stock flow's final report still use
the layout tool's extraction.
