======================================
RTL Comparison of the Tile at Sign-Off
======================================

1 Undecided Points
==================

Sign-off compares the tile's RTL with its routed netlist register by
register. In make signoff run 3 (commit dd65f1a) it proved all but 484 of
the 16,063 compare points and held the rest to 20,000 random cycles, with
no difference. Run 2 had left 360 on the same layout. The 484 have two
causes.

2 A Proof Cut Off by Time
=========================

Sign-off gives one proof job all 5,329 register next states of the tile.
Under the tile's patience of 4 that job was stopped after exactly 600 s,
before it wrote any result, so 124 points of the reciprocal table
(``recip_value``) stayed undecided although they are small. The
next state of ``recip_value[10]`` is 9 cells over 10 registers. Run 2's
lower count on the same layout fits a job that ended just in time on the
version before. With a patience of 16 (``signoff/shadow_tile.toml``) the
job ends after 702 s, at a machine load of about 7, and the 124 points are
proved. Table 1 compares the two settings, both run as ``--only rtl`` on a
build whose DEF equals run 3's byte for byte.

.. table:: Table 1. The tile's RTL comparison at two patience settings

   =============================== ================ ================
   Figure                          patience 4       patience 16
   =============================== ================ ================
   undecided points                484              360
   register next states proved     4,852 of 5,336   4,976 of 5,336
   proof job                       stopped at 600 s ended at 702 s
   comparison time                 924 s            1,113 s
   differences in random cycles    0                0
   =============================== ================ ================

The netlist is unchanged, so cells, area and timing are too. A patience of
16 also makes a check that truly hangs take four times longer to fail.

3 The Product Registers
=======================

The other 360 points are ``product_sum`` bits 6 to 35 of the twelve
products (three face units, four bounds each). Synthesis builds each
25 x 11 product as a radix-4 Booth multiplier, six of them with the
rounding bias added in the same tree, while sign-off reads the RTL's
``*`` as rows of AND gates, and its prover gives up on the comparison of
the two structures. No synthesis option changes the form: the area, speed,
power and low-effort goals, a relaxed period and barring AO222, OA222, XOR
and XNOR cells each left all twelve products in Booth form. A kept module
boundary does not help either, since the ``*`` stands inline in
``rtl/face_unit.sv`` and sign-off cuts only at registers, and the RTL is
frozen. The 360 points therefore stay on random cycles at sign-off.

Synthesis's register record shows all 5,336 registers kept with the RTL's
polarity. The 72 removed are ``product_sum`` bits 0 to 5, which the shift
after each product always drops, and none of the undecided points is among
them. The project's own equivalence run (``make equiv-tile``), which reads
synthesis's hints, proves the whole placed tile, these registers included,
against the RTL in 24 s.
