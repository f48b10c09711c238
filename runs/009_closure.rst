.. ===========================================================================
.. 009_closure.rst : clock tree, grid and timing loading through sign-off
.. ===========================================================================

=========================================================
Run 009: clock tree, power grid and timing closure
=========================================================

Runs 007 and 008 failed sign-off on the clock tree (port-register skew,
clock slew at TT), on setup and hold by a few picoseconds, and on the slew
of the ``test_mode`` net, and left the static IR drop at 2.99% against 3%.
This run takes the fixes for each class from RTL to GDS in one build
folder and through the full sign-off run. The RTL is that of 8578503
(frozen, with the registered root-gate enables). The flow ran on eight
threads to placement, ten from the clock tree and twelve for recovery and
fill. The sign-off run was made on commit ec676f4.

.. image:: 009_route.png
   :width: 350

1 Changes
=========

- Outline fixed at the frozen figures (a3f160a): core 275.78 x 358.56 um,
  die 280.10 x 362.88 um. The floorplan check fails on any other outline.
- Power grid (48c7e64): M8 straps of 2.0 um at a 10 um pitch, M9 straps at
  12.5 um instead of 25 um, the feed points unchanged.
- Clock tree (4039d03, f5dfca0): SLVT buffers and gates, a root buffer at
  the clock pin, register gates cloned for every 24 flops, SRAM clocks on
  buffers of their own (microarchitecture, section 1.1).
- ECO (f5dfca0, ed4f817): SRAM clock feeds retuned on extracted arrivals,
  leaf buffers on clock nets with slow register edges.
- Timing loading (454ce12): the SPEF is read before the constraints, so
  the port budgets count from the register that sign-off picks, and the
  clock-gate views are read as sign-off reads them.
- Recovery (f5dfca0, f88d7d6): a final revert pass over every swapped cell
  on a failing path, then a speed pass for endpoints that the ECO left
  failing.

The placement databases (synthesis to ``3_place``) were made before the
timing-loading change of 454ce12 and kept, since a rebuild would have
taken 45 minutes. ``make`` records their inputs as they were
(``stamps-adopt``); a rebuild from the final commit may differ in detail
from these databases.

2 Clock tree
============

Table 1 gives the tree at the clock-tree stage (placement parasitics) and
on the final database (extracted), at SS. ``scripts/checks/clock_tree.tcl``
made both rows.

============================  ==========  ===========  ===========
Figure                        Run 008     Run 009 CTS  Run 009 final
============================  ==========  ===========  ===========
Insertion, min to max (ps)    419 to 596  355 to 463   326 to 432
Mean insertion (ps)           -           399          373
Skew (ps)                     177         108          107
SRAM leads (ps)               8 of 10     24.8 to      25.0 to
                              negative    47.0         51.5
Hold buffers                  7,821       4,603        5,314
============================  ==========  ===========  ===========

The picture shows the tree at the clock-tree stage, each line from a
driver to a buffer or gate it drives, blue for early and red for late
drivers, register clock pins as grey dots and SRAM clock pins as black
squares. Each unit's tree still spans much of the block from its root gate
beside the clock pin.

.. image:: 009_clock_tree.png
   :width: 350

The insertion delay misses the plan's 300 ps by 132 ps. Three attempts
were measured on run 008's placement before this run (microarchitecture,
Table 3): SLVT cells and cloned register gates (-104 ps), the root gates at
the centre of their flops (no gain), and the root buffer at the pin
(-46 ps). What is left is the tree builder's balancing of the four root
gates' branches by delay buffers and its binary tree across each unit's
region. A trunk of our own to each unit's region is the next step and has
not been built.

Table 2 gives the gate depth and mean arrival of the SRAM clock pins and
the registers that face the SRAMs or hold multiplier products, on the
final database at SS. The SRAM-facing and multiplier registers arrive
within 10 ps of the mean. The SRAM clock pins sit one gate level above most
of their facing registers (the register-level gates of synthesis), which
the lead of 25 to 52 ps takes up; the depth itself is not equal yet.

GATE_DEPTH_TABLE

3 Power grid
============

The drop map of run 007 showed the worst drop between the two work
buffers, where the densest logic lies furthest from the M9 feed points,
and the VSS rail worse than VDD. The sign-off command's own IR script was
run again on run 007's final database with only the grid changed, as a
trial (``exp`` folder, not committed). Table 3 gives the result.

==========================  ============  ============
Grid                        VDD drop      VSS drop
==========================  ============  ============
M8 and M9 at 25 um, 1.6 um  2.91%         2.99%
M8 2.0 um at 10 um, M9 at   1.33%         2.27%
12.5 um
==========================  ============  ============

.. image:: 009_ir_vss_before.png
   :width: 300

.. image:: 009_ir_vss_after.png
   :width: 300

The pictures show the VSS drop of run 007's database before and after the
change, from white at 0 to red at 3% (``scripts/ir_map.py``). The
sign-off figure of this run is in section 5.

4 Flow stages
=============

Table 4 gives the flow's own timing at each stage (SS for setup, FF for
hold where a stage reports it).

=====================  =========  =========  =========  ============================
Stage                  WNS (ps)   TNS (ns)   Hold (ps)  Note
=====================  =========  =========  =========  ============================
Placement              -8.3       -0.14      -          
Clock tree             -1.3       -0.006     +7.4       4,603 hold buffers
Global route           -0.3       -0.0005    -2.0       0 overflow, 970 mm
Detailed route,        +3.8       0          -23.3      0 violations
extracted
ECO                    -9.2       -0.03      -          711 hold buffers, 767 mm,
                                                        1.16 M vias, 0 violations
Recovery               +0.1       0          -          12 cells sped up
=====================  =========  =========  =========  ============================

The ECO's hold buffers on the ``desc_valid`` input path and a reroute of
every net left four endpoints between -1.5 and -9.2 ps. Leakage recovery
moved about 15,000 cells to RVT in each of six rounds. Its 70 ps round
slowed one path to -459 ps, and the final revert pass put three cells back.
The speed pass then swapped twelve cells on the four failing paths to LVT.
It was meant to stop 2 ps above zero but stopped at +0.1 ps, because
``find_timing_paths -slack_max`` takes the constraints' unit (ps) and was
given seconds. That is fixed after this run.

The final database holds 128,010 cells: LVT 15.1%, RVT 77.6% and SLVT
7.2% (``make check-vt``). Utilization after fill is 52.9%.

5 Sign-off
==========

SIGNOFF_SECTION

6 Not checked
=============

NOT_CHECKED_SECTION
