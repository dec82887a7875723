==============================================
LEF Abstracts of Releases 1.3 and 1.4 Compared
==============================================

1 Run
=====

Release 1.4 must keep release 1.3's outline, pin order, pin sides and pin
layers, so that either grade fits the same SoC floorplan. Release 1.3's
abstracts are those that ``make handoff-eco2`` built at commit 750b729 in
the clone of make signoff run 8 (``shadow_tile.lef`` and
``atlas_binner.lef`` of its hand-off set). Release 1.4's are the views that
``make handoff`` wrote in the clone of make signoff run 9 at commit
1a417d5. ``make lef-compare LEF_REFERENCE=FOLDER`` ran
``scripts/lef_compare.py`` on each level. It compares size, class, origin,
symmetry, pin names, directions, uses, layers and shapes to 1 nm, and
reports the obstructions by layer without judging them. It failed on a copy
with one pin rectangle moved by 0.1 um and on a truncated file.

2 Result
========

The tile's abstract equals release 1.3's in every compared item::

    size               188.669 BY 38.166        188.669 BY 38.166        same
    pins               324                      324                      same
    pin layers         324 of 324 common pins match
    pin shapes         324 of 324 common pins match
    lef_compare: PASS: shadow_tile outline and pins match

The top's outline and pin names match, but its pins do not::

    size               255 BY 350               255 BY 350               same
    pins               580                      580                      same
    pin direction      580 of 580 common pins match
    pin layers         309 of 580 common pins match
    pin shapes         57 of 580 common pins match
    lef_compare: FAIL: atlas_binner has 1065 differences
      pin chunk_data[0]: M7 RECT 232.96 0 232.992 0.069 only in reference
      pin chunk_data[0]: M5 RECT 232.704 0 232.728 0.084 only in grade

The top's pin script fixes each interface to its edge and span, and the
flow's pin placer then chooses each pin's place and layer from the
placement, so release 1.4's new netlist moved 523 of the top's 580 pins
along their edges and changed the layer of 271 between M5 and M7. Each
interface's edge and span are constrained as in release 1.3
(``flow/atlas_binner/pins.tcl``), so every pin keeps its side. The sides
were not compared pin by pin. The
fix is to place the top's pins from release 1.3's list, as the tile's are
placed from ``flow/shadow_tile/pin_order.txt``. It stands open in
``signoff/pending``, and release 1.4 does not yet drop into release 1.3's
floorplan at the top's pins.

3 Release 1.4 at Release 1.3's Pin Places
=========================================

The top's pins are now placed from ``flow/atlas_binner/pin_places.txt``,
which ``scripts/top_pin_places.py`` writes from release 1.3's abstract
(``runs/speed_grade_trials.rst``, section 6). Release 1.3's abstracts were
built again at commit 750b729 in a clone of their own, with ``make gds-top``
and then ``make handoff-eco2``; ``make handoff-eco2`` alone stopped there,
since it does not build release 1.2's final top that the ECO starts from
(``ORD-0007``, ``build/atlas_binner/final/atlas_binner.odb does not
exist``). The pin list written again from that abstract equals the
committed one line for line. ``make lef-compare
LEF_REFERENCE=FOLDER`` in the clone of make signoff run 11 at commit
95a670a, on the views that ``make handoff`` wrote, passed at both
levels::

    size               188.669 BY 38.166        188.669 BY 38.166        same
    pins               324                      324                      same
    pin layers         324 of 324 common pins match
    pin shapes         324 of 324 common pins match
    lef_compare: PASS: shadow_tile outline and pins match
    size               255 BY 350               255 BY 350               same
    pins               580                      580                      same
    pin direction      580 of 580 common pins match
    pin layers         580 of 580 common pins match
    pin shapes         580 of 580 common pins match
    common pin shapes  970                      970                      same
    lef_compare: PASS: atlas_binner outline and pins match

The obstructions of both levels, one rectangle over the whole outline on
each layer up to M6 at the tile and M9 at the top, are also the same.
Release 1.4 keeps release 1.3's outlines, pin order, pin sides, layers
and shapes at both levels, and the bump array, which the grid's
configuration fixes, is release 1.3's. Pin sides follow from the shapes,
which match to 1 nm.

4 Release 1.5
=============

Release 1.5's top is laid out again, with its pins placed from the same
list. ``make lef-compare LEF_REFERENCE=FOLDER`` in the clone of make
signoff run 14 at commit 12aa173, against release 1.3's abstracts built
again at commit 750b729 as in section 3, passed at both levels::

    pins               324                      324                      same
    pin shapes         324 of 324 common pins match
    lef_compare: PASS: shadow_tile outline and pins match
    size               255 BY 350               255 BY 350               same
    pins               580                      580                      same
    pin shapes         580 of 580 common pins match
    common pin shapes  970                      970                      same
    lef_compare: PASS: atlas_binner outline and pins match

The obstructions are the same as well.

