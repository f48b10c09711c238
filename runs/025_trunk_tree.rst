.. ===========================================================================
.. 025_trunk_tree.rst : main with the trunk clock tree, through sign-off
.. ===========================================================================

===================================================
Run 025: the trunk clock tree on main, to sign-off
===================================================

Run 023 judged a clock tree of the project's own at the clock-tree stage
and took its variant D through detailed routing, but its build folder was
lost before the final database. Run 025 takes the same tree through the
whole flow on main (02ae1de), without the flow steps that D's routed
trial showed to do nothing: the port-register moves, the single-flop
delay buffers and the ECO's SRAM feed retune. Its final database is
judged by the sign-off command with ``--record`` and by every check of the
project.

.. image:: 025_route.png
   :width: 300

.. image:: 025_clock_tree.png
   :width: 300

The first picture shows the routed database before fill (recovery's
output). The second shows the clock tree of the final database with its
extracted parasitics, each driver's lines coloured by arrival from blue
(early) to red (late), SRAM clock pins as black squares: the trunk runs
along the north edge from the pin to the eight hubs, and from the hubs
down the channels to the root gates.

1 What ran
==========

On 2026-12-22, in one build folder, all at twelve threads:

- ``THREADS=12 make place`` on f0609af from an empty folder, 19:25 to
  20:03 (synthesis and placement; their inputs are unchanged by 02ae1de).
- ``THREADS=12 make cts`` with the clock stage of 02ae1de, 20:17 to 20:30.
  A first run of the same stage, before ``clone_gate`` and
  ``buffer_group`` took the shared code, was stopped after its padding and
  SRAM feeds; both runs printed the same arrivals, pad counts and leads.
- ``THREADS=12 make final`` on 02ae1de, 20:30 to 21:47 (global route,
  detailed route, ECO, fix stage, recovery, final database, GDS and
  extraction), then ``make -j3 build-views`` and ``make views``.
- ``SIGNOFF_JOBS=12 make record`` (``signoff run signoff/ldm.toml --record
  -j 12``) from 21:50, and the project's checks beside it.
- ``scripts/clock_depth.tcl`` on the routed and the final database, and
  the pictures above.

The clock-tree, global-route and detailed-route stages gave the figures of
run 023's D (section 2): the clock stage is the same code, and the later
stages' thread count (twelve here, eight there) did not change them.

2 Stages
========

Table 1 gives the flow's own figures at each stage against run 019 (main
before this run). Slacks are at SS for setup and FF for hold. The fix
stage and recovery are those of the rebuild on ebba781 (section 4); the
first build's fix stage added 63 hold buffers and left 4,689 in the
final database. Hold buffers are counted by instance name (``hold*``).

==========================================  ======================  ======================
Stage                                       Run 019                 Run 025
==========================================  ======================  ======================
Clock tree: register arrivals (placement)   386.2 to 493.4 ps       325.5 to 370.0 ps
Clock tree: port registers over 30 ps       274 (47.5 ps)           0 (23.6 ps)
Clock tree: setup, hold buffers             -1.29 ps, 3,996         -3.46 ps, 3,464
Global route: setup, hold, overflow         -0.69 ps, -4.32 ps, 0   -0.19 ps, -12.97 ps, 0
Detailed route: violations                  0                       0
Detailed route, extracted: setup, hold      +10.50 ps, -21.53 ps    +7.90 ps, -22.97 ps
ECO: port registers over 30 ps              126, 18 moved, 3        0 (28.0 ps)
                                            delayed
ECO: clock nets split for slew              -                       46 nets, 187 buffers
ECO, extracted: setup, hold                 +5.46 ps, -2.69 ps      +7.76 ps, -6.90 ps
Hold buffers: ECO, fix stage                -                       1,120, 107
Recovery: SRAM leads trimmed, speed pass    -                       7, 93 cells, +2.1 ps
Hold buffers in the final database          4,592                   4,691
==========================================  ======================  ======================

3 Clock tree
============

Table 2 gives the project's clock check (``make check-clock``) on the
extracted databases, against run 019's final database.

============================================  ======================  ======================  ======================
Figure (extracted)                            Run 019 final           Run 025 routed          Run 025 final
============================================  ======================  ======================  ======================
core_clk insertion at SS (min, mean, max)     357.5, -, 477.6         292.1, 323.3, 359.6     292.8, 324.1, 370.2
core_clk skew at SS                           120.1                   67.6                    77.4
core_clk insertion at FF (min, mean, max)     240.7, -, 319.2         -                       188.0, 207.6, 248.0
SRAM leads at SS                              46.1 to 54.7            26.1 to 52.4            41.5 to 54.8
SRAM leads at FF                              -                       -                       37.6 to 44.7
SRAM gate depth                               equal                   equal                   equal
============================================  ======================  ======================  ======================

The insertion target of 300 ps at SS is missed at the final database by
70.2 ps; run 019 missed it by 177.6 ps. The mean-register arrival that
the port budgets and the hand-off views count from (``views/``) moves from
381.2 to 298.0 ps at SS, from 299.8 to 230.1 ps at TT and from 257.8 to
192.0 ps at FF (late arrivals, without derates).

``scripts/clock_depth.tcl`` takes each register's arrival less the delay
of the pads above it. On the final database every register reaches its
clock 123.7 to 297.4 ps after the pin without pads, and the SRAM clock
pins, which have no pads above them, 262.6 to 295.0 ps. So the tree
reaches every register within the 300 ps of the plan, and the pads take
it past. They were sized at the clock-tree stage on placement
parasitics, which read the trunk at 0.45 to 0.47 ps a micron where the
routed trial segment of run 022 reads 0.24 to 0.26: every branch was
padded up to the latest arrival there (369.4 ps), and routing speeds the
branches unequally. Run 026 estimated the clock wires from M6 instead of
M5 and moved the latest routed register by only 1.6 ps, so balancing the
pads on the extracted database is the step these figures point to.

The latest register of the final database is ``regs_core_rst`` at
370.2 ps (``scripts/clock_depth.tcl``):

============================  ====================  =========  ==========
Cell                          Master                Output ps  Wire to next
============================  ====================  =========  ==========
clkroot_core_clk              BUFx12f SLVT          29.3       1.4 um
clkpad_851                    BUFx4 SLVT            56.6       0.9 um
trunk_2_0                     BUFx12f SLVT          74.3       63.9 um
trunk_hub_2                   BUFx16f SLVT          101.1      2.4 um
clkpad_980 to clkpad_986      7 x BUFx4 SLVT        258.2      1.1 um
trunk_2_6_0                   BUFx12f SLVT          275.3      64.8 um
clkfree_core_clk              BUFx12f SLVT          307.0      80.2 um
clksplit_3                    BUFx8 SLVT            370.2      0.8 um
============================  ====================  =========  ==========

Eight pads (184 ps) stand on that path. The leaf of the fifteen flops
behind no gate runs 80 um (29 ps) to its farthest flops, and the ECO
split it for slew, which added a buffer stage of 34 ps after the pads had
been sized; on the routed database, before the split, the latest register
was at 359.6 ps.

4 Sign-off
==========

The first ``signoff run signoff/ldm.toml --record -j 12``, on the final
database above (02ae1de) with its views in ``views/``, read **SIGNOFF
FAIL**: 28 checks passed and ``electrical`` failed on slew, six pins at
every corner and mode, the worst ``u_seq_gate.u_icg_clone3/ENA`` at
0.529 ns at SS against 0.32 ns. The sequencer's root gate has its enable
tied high, and its ten clones across the block shared the one
``TIEHIx1`` of synthesis; the fix stage had seen the violation but found
no stronger tie cell to size up to. Its other figures: setup +2.1 ps at
SS, hold +6.33 ps at FF, port skew 27.6 ps, clock slew 52.2 ps at TT, IR
drop 1.49%, power 96.9 mW at TT (run 019: 101.25 mW).

ebba781 adds a step to the fix stage that gives each load of such a tie
net but the nearest a tie cell of its own (``split_tie_nets``). The fix
stage and those after it were rebuilt at twelve threads in a copy of the
build folder (22:43 to 22:56): 10 tie cells added, 0 pins over the slew
limit after seven upsizes, 107 hold buffers, setup +2.1 ps after
recovery. Its views replaced the first ones in ``views/``, and
``signoff run signoff/ldm.toml --record -j 12``, with ``-D build=`` naming that
folder read **SIGNOFF PASS** with 29 checks passed and none open: setup +2.1 ps at SS (shift +7.19 ns), hold +6.32 ps at FF and +23.1 ps at SS, port skew 27.6 ps, clock slew 52.2 ps at TT, IR drop 1.49% (10.4 mV), power 96.9 mW at TT (clock 18.6 mW), cell area 18,306.9 um2.

5 Project checks
================

On the rebuilt final database (the four-state reset, symbol-buffer port,
butterfly latency and floorplan checks read the RTL and the placed
database, which the fix stage does not change, and ran on the first
build):

====================================  ==========================================================  ======
Check                                 Figure                                                      Result
====================================  ==========================================================  ======
Clock tree (``make check-clock``)     core_clk 292.8 to 370.2 ps at SS, mean 324.1, limit 300;    FAIL
                                      SRAM leads 41.5 to 54.8 ps; gate depth equal
Clock tree at FF                      core_clk 188.0 to 248.0 ps; SRAM leads 37.6 to 44.7 ps      pass  
Vt mix (``make check-vt``)            LVT 15.4%, RVT 79.5%, SLVT 5.1% of 124,214 cells            pass
Utilization                           52.0% (cells 18,711.7 um2, macros 32,681.8 um2)             pass
Scan shift, 17 chains                 17 passed                                                   pass
Idle ratio (``make check-idle``)      11.12% (5.116 mW idle against 46.013 mW load, TT)           pass
Views against flat timing             every port within 5 ps at SS, TT and FF; worst 2.88 ps      pass
Four-state reset (first build)        RTL and netlist                                             pass
Symbol-buffer port (first build)      12 runs                                                     pass
Butterfly latency (first build)       12 cycles                                                   pass
Floorplan (first build)               17 chains, 18,775 scan flops                                pass
====================================  ==========================================================  ======

The idle check's power groups at TT, on the workload and idle windows,
give the clock group's share:

=================  =====================  =====================
Group (TT)         Workload window        Idle window
=================  =====================  =====================
Sequential         12.04 mW               0.47 mW
Combinational      15.40 mW               0.05 mW
Clock              18.58 mW               4.60 mW
Macros             6.78 mW                1.29 mW
Total              52.79 mW               6.40 mW
=================  =====================  =====================

In the idle window every unit root gate is closed, so the clock group's
4.60 mW is the ungated part of the tree: the root buffer, trunk
repeaters and hubs, the pads above the root gates, and the root gates'
clock pins. Run 019's root gates stood at the pin, and its idle window
took 3.358 mW of standard-cell power in all (6.68%); its clock group was
not kept (section 7).

6 Clock targets
===============

Table 3 gives the targets of the clock work against run 025.

=============================================  =========================  ==========================================  ======
Target                                         Limit                      Run 025                                     Met
=============================================  =========================  ==========================================  ======
Insertion at every register, SS, extracted     at most 300 ps             292.8 to 370.2 ps                           no
Port registers before any ECO step             within 30 ps of the mean   furthest 23.6 ps, 0 over                    yes
Port registers at sign-off                     within 44.45 ps            27.6 ps                                     yes
Hold buffers after the fix stage               at most 2,296              4,691                                       no
Setup at SS after recovery, both modes         at least 0                 +2.1 ps (func), +7.19 ns (shift)            yes
Hold at FF                                     at least 5 ps              +6.32 ps                                    yes
SLVT, RVT                                      at most 35%, at least 30%  5.1%, 79.5%                                 yes
Idle ratio                                     at most 15%                11.12%                                      yes
Static IR drop                                 at most 2.7% planned       1.49%                                       yes
SRAM leads at SS                               20 to 60 ps                41.5 to 54.8 ps                             yes
Clock slew at TT                               at most 60 ps              52.2 ps                                     yes
SRAM and facing registers                      same gate depth            2 and 2                                     yes
=============================================  =========================  ==========================================  ======

Clock-tree cells on the final database, counted by instance name: the
root buffer, 130 trunk repeaters and hubs (34.6 um2), 67 root gates and
clones (20.5 um2), 329 leaf buffers (86.3 um2), 2,206 pads (225.1 um2),
187 leaf-split buffers of the ECO (32.7 um2), 10 SRAM clock buffers, 13
cells of the APB tree, and 1,199 register gates and clones (349.6 um2).
Run 019's tree had 4,843 builder and delay buffers (1,197 um2) at its
clock-tree stage. The clock group's power at TT is 18.58 mW on the
workload and 4.60 mW idle (section 5); run 019's was not kept.

7 Not checked
=============

- Clock power at TT against run 019: run 019's idle check printed the
  power groups of its final database, but they were not kept, and that
  database is not on this machine, so the clock group is given for run 025
  alone (section 5).
- The hold buffers were not traced to their endpoints; section 2 gives
  their count by stage.
