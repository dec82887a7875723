==================================
Drop Maps at 1.25 Times Peak Power
==================================

These maps show the static drop of the shadow atlas binner at 1.25 times the
power of the peak workload, at TT and 0.70 V. ``tileN.png`` belongs to the
instance ``g_tile[N].u_tile`` and shows its own drop at every cell supply pin
plus the top's worst drop at its feed points, VDD and VSS side by side, each
rail with its own colour scale in mV and its worst figure in the title.
``top.png`` shows the top fed from its bumps: its cells, each tile at the
feed points of the top's straps on its pins, and each SRAM at its supply pin.
The files are generated, never edited: ``scripts/ir_map.py`` wrote them in
``make instance-ir`` of make signoff run 14 at commit 12aa173, release 1.5,
the 1.2 GHz grade, on the routed databases that both levels were judged on
there (``runs/make_signoff.rst``, section 15). Release 1.2's maps of run 7
are kept in the history of this folder.
