.. ===========================================================================
.. 026_clock_wire_m6.rst : clock-stage wire estimate from M6, a trial
.. ===========================================================================

=================================================
Run 026: clock wires estimated from M6, a trial
=================================================

Run 025's pads were sized at the clock-tree stage with the clock wires
estimated from M5's resistance (19.3 ohm/um in the platform's layer
table), while the routed trunk runs on M6 and M7 (11.9 and 12.5 ohm/um;
run 022's extracted segment read 11.6 ohm/um). Run 026 asks whether an
estimate from M6 sizes the pads closer to the routed tree.

1 What ran
==========

ebba781 with ``026_clock_wire_m6.patch`` (``clock_wire_layer`` M6 in
place of M5; ``ebba781+``), in a copy of run 025's build folder holding
its placement, at six threads on 2026-12-22, from 23:10 to 00:24:
``make route`` (clock tree, global route, detailed route) and the routed
SPEF, then the project's clock check and ``scripts/clock_depth.tcl`` on
the routed database. The ECO and later stages were not run.

2 Result
========

==========================================  ======================  ======================
Figure                                      Run 025 (M5 estimate)   Run 026 (M6 estimate)
==========================================  ======================  ======================
Clock tree: latest register before pads     369.4 ps                351.8 ps
Clock tree: arrivals after pads             325.5 to 370.0 ps       317.9 to 353.0 ps
Clock tree: port registers, furthest        23.6 ps                 14.4 ps
Clock tree: setup, hold buffers             -3.46 ps, 3,464         -2.56 ps, 2,940
Global route: setup, hold                   -0.19 ps, -12.97 ps     -0.71 ps, -12.25 ps
Routed, extracted: core_clk at SS           292.1 to 359.6 ps       287.6 to 358.0 ps
Routed, extracted: mean, skew               323.3, 67.6 ps          316.6, 70.4 ps
Routed, extracted: without pads             not measured            123.7 to 296.6 ps
Routed, extracted: SRAM leads               26.1 to 52.4 ps         35.1 to 53.3 ps
==========================================  ======================  ======================

The estimate from M6 lowers the mean arrival by 6.7 ps and the hold
buffers of the clock-tree stage by 524, but the latest register by only
1.6 ps. Its path (``u_idft.g_core[0].u_butterfly.product_p[7]``) has
three pads above its root gate and one below, and two trunk repeaters
123 and 125 um apart whose stages take 48.6 ps each with their wires,
0.39 ps a micron against run 022's 0.24 to 0.26 for a straight segment.
Without pads its registers are reached within 296.6 ps, as in run 025.

So the estimate is not what leaves the pads too long: each branch is
padded to the latest register at the clock-tree stage, and the ratio of
estimated to routed delay differs from branch to branch. Balancing the
pads on the extracted database, after routing, with the SRAM leads held,
is the step that these figures point to. The SRAM clock pins, 263 to
295 ps deep without pads, need their facing registers 20 ps or more
behind them, so that step alone would not reach 300 ps.

3 Not checked
=============

- The trial stopped at detailed routing: no ECO, sign-off or check of
  the final database.
- Main keeps the M5 estimate; the patch is not merged.
