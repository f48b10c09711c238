.. ===========================================================================
.. 002_floorplan_global_placement.rst : floorplan and global placement
.. ===========================================================================

=============================================
Run 002: floorplan and global placement
=============================================

``make ci-flow`` at commit 6e95e10 took the clock-gated netlist (141,203
cells, run 001) through the floorplan, the power grid, the taps, the scan
flop swap and global placement.

.. image:: 002_global_placement.png
   :width: 350

Table 1 gives the floorplan figures.

===============================  =========================================
Item                             Value
===============================  =========================================
Standard-cell area (synthesis)   17,210 um2
Macro area                       32,682 um2 (8 symbol, 2 work buffers)
Core                             282.74 x 367.47 um, aspect 1.300
Die                              287.06 x 371.79 um
Utilization                      48.0% at the floorplan, 50.4% after taps,
                                 scan ties and port buffers
Scan flops                       16,121, no plain flop left
Clock gates on scan_en           209 (register level), 5 roots on test_mode
===============================  =========================================

The floorplan check (``scripts/check_floorplan.tcl``) passes on the placed
database, and fails on a copy with one symbol buffer turned:

::

   check_floorplan: core 282.74 x 367.47 um, aspect 1.300, utilization 50.4%
   check_floorplan: 16121 scan flops, 0 plain flops
   check_floorplan: PASS

   check_floorplan: g_sb\[0\].u_sram.u_ram has orientation R0, expected MY
   check_floorplan: FAIL, 3 faults

The early sign-off run on the scan-swapped floorplan passes lock,
placement, sdc, constrained and exceptions.

Findings
========

The first run placed ``core_clk``'s pin centred on the die edge, so half of
it stood outside the die. The floorplan check caught it, and the pin is now
placed half its length inside.

Timing-driven global placement ran the resizer over all 160,000 instances
at two overflow points and was stopped after 25 minutes in the first. The
placer is now driven by wire length, and the repair stage that follows sees
the same paths; global placement then takes about five minutes.

Global placement reports a worst slack of -22.8 ns, because no net is
buffered yet: the synchronous resets and the clock-gate enables drive
thousands of pins each. The figure means nothing until repair (run 003).
The picture shows the logic packed above the tier and in the register
channels, with the corners beside the tier nearly empty.
