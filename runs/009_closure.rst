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

=====================  ======  ================  =========  =========
Group                  Pins    Gate depths       Mean (ps)  To mean
=====================  ======  ================  =========  =========
All registers          18,687  0: 15, 1: 4,034,  373.4      0.0
                               2: 14,638
SRAM clock pins        10      1: 10             345.5      -27.9
SRAM-facing registers  1,772   1: 20, 2: 1,752   375.4      +2.0
Multiplier registers   1,404   1: 744, 2: 660    365.2      -8.2
=====================  ======  ================  =========  =========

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

``signoff run signoff/ldm.toml --record -j 12`` on commit ec676f4 took
1 h 51 min and gave::

  SIGNOFF FAIL ldm (not signed off): 25 passed; failed: rtl, slack, clocks;
  open: electrical; not applicable: frozen, antenna, levels, faults, record

The rtl and slack checks failed only on pending rows under which nothing
failed any more (``remove the row``), as did the port-skew item of the
clocks check. Those rows are removed after the run. Table 5 gives the
figures.

=============================  ==========================  =============================
Item                           Runs 007 and 008            Run 009
=============================  ==========================  =============================
Setup, func SS                 -10.5 ps, 5 ends (008)      +0.086 ps (butterfly twiddle
                                                           partial product)
Hold, FF (both modes)          -2.7 ps, 1 endpoint (008)   +5.3 ps (writer to SRAM data)
Hold, SS                       +12.0 ps (008)              +29.5 ps
Port registers, SS             75.4 ps, 167 over (007)     43.8 ps, 0 of 626 over
Port registers, TT             54.7 ps, 9 over (007)       35.8 ps, 0 over
Clock slew, TT                 145.6 ps, 95 pins (007)     65.1 ps, 4 pins
Signal slew, SS                0.64 ns, 72 pins (008)      0.41 ns, 66 pins
IR drop, VDD and VSS           2.91%, 2.99% (run 007)      1.66%, 2.75%
Power, TT, workload            102.1 mW (run 007)          111.6 mW
DRC, LVS, routing              pass (007)                  pass (0 shorts, 0 opens)
Mutants                        28 of 30, 20 of 20 (008)    29 of 30, 20 of 20
=============================  ==========================  =============================

The remaining slews are the XOR loads of two INVx1 drivers of the twiddle
index (19 loads each) and a few scan and data pins up to 0.35 ns. The ECO
added 711 hold buffers and rerouted every net without repairing slews, and
recovery swaps drivers to RVT without looking at their edges. The ECO now
runs ``repair_design`` and recovery puts back any swapped driver whose
edge breaks 320 ps; the leaf-buffer threshold of the ECO is now 60 ps at
SS for the four clock pins at 65.1 ps. None of these three changes has
been run.

The worst VSS drop now lies in the row of cells just below each work
buffer, which the grid reaches only from the sides (picture below, VSS,
run 009). Elsewhere the drop stays under about 2%. It meets the 3% limit
but not the planned 2.7%.

.. image:: 009_ir_vss.png
   :width: 300

The worst paths at SS are butterfly twiddle partial products (setup
+0.086 ps) and, for hold at FF, the writer's data into a symbol buffer
(+5.3 ps). ``runs/signoff.csv`` holds the run's 21 recorded figures.

6 Not checked
=============

- The flow's placement databases predate the timing-loading change, as
  section 1 says; a rebuild from the final commit was not made.
- The power by unit was not computed; only
  the groups below are. Idle window at TT, extracted: 3.485 mW of
  standard-cell power (clock network 2.98 mW, registers 0.46 mW, logic
  0.05 mW) against 50.2 mW at full load, 6.94% (``make check-idle``).
- SRAM leads at FF are 13.0 to 34.3 ps (``CORNER=fast``); the 20 to 60 ps
  band was set and measured at SS. g_sb[6] and g_sb[7] lead by 15.7 and
  13.0 ps at FF.
- The ECO's repair and the recovery were judged by the flow's own timing,
  which now agrees with sign-off's (``make recovery-report``: setup +0.1 ps
  at SS, hold +5.3 ps at FF, +29.5 ps at SS, both modes).
- Leakage at TT rose from 0.12 mW (run 008) to 0.45 mW, mostly the SLVT
  clock tree; the Vt shares stay inside their limits.
- Two make runs started together on one build folder (the clock and idle
  checks) raced on the stamp files, and one began to rebuild placement; it
  was stopped before it wrote anything, and both checks were run by their
  scripts instead.
