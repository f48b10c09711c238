.. ===========================================================================
.. 017_sram_gates.rst : SRAM clock gates through the flow and sign-off
.. ===========================================================================

===========================================================
Runs 015 to 017: SRAM clock gates, through sign-off
===========================================================

Run 014's trial A gated each SRAM's clock by its access enable, so that
the SRAMs and the registers that face them sit behind the same two gates
(the clock check's gate depth, ``sram_gate_depth``, failed on runs 009 to
013). It was judged at the clock tree and at global route and taken
through the ECO there. Runs 015 to 017 take it through the whole flow and
sign-off:

- run 015 (b100c66): trial A's sources, with two fixes to the post-route
  stages, flow to GDS and the project's checks. Its sign-off run was
  stopped once the clock check read a lead out of band;
- run 016 (af6b0e8): recovery trims SRAM leads in flavour. The flow's
  timing report then showed the SRAM clock pins over the clock slew
  limit, and its sign-off run was stopped too;
- run 017 (f6439fb, views 47e536e): the fix stage sizes the SRAM gates.
  ``signoff run signoff/ldm.toml --record`` on it read **SIGNOFF FAIL**:
  28 checks passed and ``clocks`` failed on port skew (48.1 ps against
  44.45 ps). The project's checks pass but for the insertion delay.

Because run 017 is not signed off and release 1.0 is, the change is backed
out of main in the commit that adds this record. Main's RTL, flow and
views are again those of 9116634, which release 1.0's run 013 built. The
change is kept as ``017_sram_gates.patch`` (``git diff`` from 9116634 to
f6439fb over the Makefile, ``flow``, ``rtl`` and ``tests``; ``git apply``
on 9116634 gives run 017's sources). ``runs/signoff.csv``, which the
record run rewrote, is restored to run 013's figures.

.. image:: 017_route.png
   :width: 350

1 Changes
=========

RTL (b100c66). This changes the RTL after its freeze. The reason is the clock
check's report on runs 009 to 013: the SRAM clock pins sit behind one gate
and 1,752 of their 1,772 facing registers behind two.

- ``ldm_sram_sb`` and ``ldm_sram_wb`` gate the macro's clock with an
  ``ICGx1_ASAP7_75t_R`` whose enable is the macro's ``ce``, test enable
  tied low. A macro does nothing on an edge without ``ce``, so no stored
  word or read changes.
- The SRAM strobes in the input writer (``sb_ce``, ``sb_we``, 16 flops)
  and in the transform engine (its buffer enables and writes, 4 flops)
  loaded in every cycle and had no register gate. They now load only in
  reset or while a strobe is set or will be set, with one enable shared by
  all of a unit's strobes, so synthesis gives them a register gate. A write
  is always an access, so every strobe is low whenever its load is
  skipped.

Flow.

- The clock step takes each SRAM gate's clock input off the tree before
  the tree is built, instead of the SRAM's pin. It places the feed buffer
  beside the gate, and the ECO's retune finds the SRAM behind the gate
  (b100c66).
- A slew driver with no larger size goes to the same cell in the next
  faster flavour (b100c66). Run 014 A had left an ``AOI21x1`` RVT driving
  an 82 um net at 327 ps.
- Recovery's slew guard reads every pin of a swapped cell's net, not its
  output alone (b100c66). In run 014 A a swapped ``BUFx2`` read 307.8 ps at
  its output and 329.4 ps at a load 20 um away, and 13 pins ended over the
  320 ps limit.
- The fix settings and the slew procedures move from ``flow/ldm/eco.tcl``
  to ``flow/ldm/fix.tcl`` (b100c66), so that a change to them reruns the
  fix stage and those after it, not the ECO.
- Recovery trims an SRAM's lead in flavour (af6b0e8). The ECO's retune
  estimates a moved feed's wire at 0.3 ps a micron, three to four times
  what extraction gives on these nets (section 5), and so moved symbol
  buffer 0's feed by 2.9 ps where 20 were wanted.
- The fix stage sizes each SRAM gate to the root gates' cell, ``ICGx4``
  SLVT (f6439fb). Behind the ``ICGx2`` SLVT of the tree stage the ten SRAM
  clock pins read 70.2 ps at TT, over the 60 ps clock slew limit.

Tests. The IDFT unit bench compiles the ICG model. No test was added for
the new mutant survivor (section 6).

All of this is in ``017_sram_gates.patch``. None of it is on main after
this record's commit.

2 What ran
==========

The build folder of run 014's trial A held synthesis to global route of
the same sources, made at three threads. Detailed routing and the ECO ran
there at twelve threads. From that folder:

- 15:04 to 15:46, run 015: ``THREADS=12 make final`` on b100c66's
  sources (committed after the run with no change). The moved fix
  settings changed ``flow/ldm/eco.tcl``, so the ECO ran again and repeated
  run 014 A's figures. Then came the fix stage, recovery, fill, the GDS and
  extraction.
- 15:47 to 15:53: views, committed as f1b3c23. From 15:54, ``make record``
  and the project's checks on three other cores. The sign-off run had
  passed 18 checks (section 4) when it was stopped at 16:45, after the clock
  check had read symbol buffer 0's lead at 60.9 ps.
- 16:36 to 16:40, run 016: af6b0e8 in a copy of the folder
  (``THREADS=4 make final``: recovery, fill, GDS and extraction only). The
  views (1f08175) changed only in the manifest. Its sign-off run was
  stopped at about 17:13, when 10 checks had passed, once the flow's
  timing report had shown the SRAM clock slew.
- 17:16 to 17:29, run 017: f6439fb in the same folder, ``THREADS=12 make
  final``: the fix stage, recovery, fill, GDS and extraction. Then came
  views (47e536e). From 17:44 to 19:27, ``SIGNOFF_JOBS=12 make record``
  ran, with the project's checks from 17:44 to 18:34 on three other cores.

The stages before the ECO were built at three threads, and those after it
at twelve, except run 016's at four. A build from an empty folder at one
thread count was not made, so whether it gives this database byte for
byte is not known. Run 013 showed that for release 1.0.

3 Flow
======

Table 1 gives the stages of run 017 (extracted parasitics from detailed
routing on) against run 013, the release database built again.

=========================================  ==========================  ==========================
Stage                                      Run 013 (release database)  Run 017
=========================================  ==========================  ==========================
Cells at synthesis (sign-off's count)      110,347                     110,455
Clock tree: setup, hold (estimated)        -1.25 ps, +7.39 ps          -1.29 ps, +8.33 ps
Global route: setup, hold, overflow        -0.35 ps, -2.04 ps, 0       -0.69 ps, -4.32 ps, 0
Detailed route, extracted: setup, hold     -0.04 ps, -22.53 ps         +3.17 ps, -21.99 ps
ECO: SRAM feeds moved, leaf buffers,       2, 22, 693                  1, 14, 504
hold buffers
ECO, extracted: setup, hold                -4.47 ps, +0.53 ps          +3.53 ps, +5.71 ps
Fix: SRAM gates sized, pins over the slew  -, 74 and 0                 10, 46 and 0 (six drivers,
limit before and after                                                 one to LVT)
Recovery: slew guard, SRAM leads trimmed   0 cells, -                  2 cells, 10 leads (59.1 to
                                                                       84.9 ps to 46.0 to 54.7)
Recovery: speed pass, setup after          108 cells, +2.2 ps          117 cells, +2.1 ps
Hold buffers in the final database         5,367                       4,524
=========================================  ==========================  ==========================

Table 2 gives the flow's timing of run 017's final database
(``scripts/timing_report.sh``, one corner and mode per session, extracted
parasitics).

======  ======  ===========  ==========  =====================  ====================
Mode    Corner  Setup (ps)   Hold (ps)   Pins over slew limit   Clock pin slew (ps)
======  ======  ===========  ==========  =====================  ====================
func    SS      +2.13        +27.75      0                      76.3
func    TT      +122.49      +16.42      0                      48.9
func    FF      +171.78      +8.79       0                      48.2
shift   SS      +7,180.88    +27.75      0                      76.3
shift   TT      +7,450.32    +16.42      0                      48.9
shift   FF      +7,595.28    +8.85       0                      48.2
======  ======  ===========  ==========  =====================  ====================

The worst setup path at SS runs from a butterfly constant into a product
term of ``u_idft.g_core[1]`` (+2.13 ps). The worst hold path at FF runs
from the writer's ``sym_layers[0]`` into a twiddle partial product
(+8.79 ps). Run 016 had read 70.2 ps of clock slew at TT at the ten SRAM
clock pins, behind ``ICGx2`` gates. Run 017 reads 48.9 ps, at a register.

4 Sign-off
==========

``signoff run signoff/ldm.toml --record -j 12`` on 47e536e ran from 17:44
to 19:27 and read **SIGNOFF FAIL**: 28 checks passed, ``clocks`` failed,
and frozen, antenna, levels, faults and record were not applicable.
The one failing item:

    port_skew/func/SS/core_clk: 0.048083 ns (at most 0.04445),
    eq_enable$_DFF_P_/CLK at 0.4304, mean 0.3823; 4 of 631 port
    registers over

``eq_enable`` is one of the 15 flops that sit behind no gate: the
enable flops of the root gates and the reset synchronizers. On run 017's
clock-tree database they carry 350 to 375 ps of delay buffers and arrive
13 to 22 ps after the mean of all registers (release tree: 300 to 325 ps
of delay buffers, 10 to 19 ps after the mean, and 42.1 ps of port skew at
sign-off). The flow has no step that holds port registers near
the mean arrival. ``port_skew_target`` in ``flow/ldm/clock.tcl`` is set
and unused. Table 3 gives the other figures against run 013, the release
database.

=============================  ====================  ====================  ============
Figure                         Run 013               Run 017               Limit
=============================  ====================  ====================  ============
Setup, worst at SS             +2.195 ps             +2.131 ps             0
Hold, worst at FF              +5.961 ps             +8.791 ps             0 (5 planned)
Hold, worst at SS              +26.6 ps              +27.7 ps              0
Clock slew at TT               54.1 ps               48.94 ps              60 ps
Port-register skew at SS       42.1 ps               48.1 ps (fail)        44.45 ps
Clock latency (sign-off)       -                     382.3 ps              -
IR drop, VDD and VSS           1.66%, 2.16%          1.46%, 1.76%          3% (2.7 plan)
Power at TT                    111.58 mW             101.14 mW             -
Wire length                    767,721 um            768,676 um            -
Cell area                      19,272.2 um2          19,211.7 um2          -
DRC, router violations         0, 0                  0, 0                  0
Mutants caught                 29 of 30, 20 of 20    29 of 30, 20 of 20    26, 14
Gate-level bench               24 of 24              24 of 24              all
=============================  ====================  ====================  ============

Gating the SRAM clocks takes 10.4 mW (9.4%) off the power at TT, with
the bench's activity. The worst drops are at a delay buffer of the
tree (``delaybuf_205_core_clk``, VDD, 10.2 mV) and at a back-end clock
buffer (``clkbuf_3_2_0_back_clk``, VSS, 12.3 mV).

.. image:: 017_ir_vss.png
   :width: 300

.. image:: 017_ir_vdd.png
   :width: 300

Runs 015 and 016 were stopped before their timing checks. Run 015 had
passed lock, rebuilt, size, design, structure, bench (16 of 16),
coverage, equivalence, mutants (29 of 30, 20 of 20), rtl, gate-level
bench (24 of 24), grid, DRC, LVS, crossings, macros, power and placement.
Run 016 had passed lock, rebuilt, size, structure, design, bench,
equivalence, coverage, placement and mutants.

5 Clock tree
============

The project's checks of ``scripts/signoff.sh`` ran one by one on run 017's
database: four-state reset (RTL and netlist), butterfly latency, Vt mix
(LVT 15.3%, RVT 77.4%, SLVT 7.3% of 127,254 cells), utilization (52.9%,
aspect 1.296), floorplan, scan shift (17 of 17), idle ratio (6.55%,
3.286 mW against 50.210 mW) and the views against flat timing (every port
within 5 ps at SS, TT and FF; at SS setup -1.66 to +3.04 ps and hold -2.45
to +1.87 ps) pass. The clock check fails only on the insertion delay:

- gate depth: every SRAM clock pin at 2, and all 1,772 facing registers
  at 2 (release: the pins at 1, 1,752 registers at 2);
- SRAM leads at SS: 46.0 to 54.7 ps (band 20 to 60), at FF at least
  0 ps;
- insertion of ``core_clk``: 357.6 to 471.2 ps at SS (mean 410.4, skew
  113.5 ps) and 240.9 to 318.3 ps at FF, against 300 ps.

.. image:: 017_clock_tree.png
   :width: 300

The picture shows run 017's tree, each driver's lines coloured by its
arrival from blue (early) to red (late), SRAM clock pins as black
squares.

5.1 Leads
---------

The ECO's retune moves an SRAM's feed to the tree net whose arrival
plus an estimate of the new wire gives the planned lead. The estimate is
0.3 ps a micron. On run 015's ECO database the ten feed wires measured
1.6 to 28.9 ps over 21 to 178 um from their drivers (1.6 ps at 21 um,
5.6 ps at 71 um, 10.8 ps at 111 um, 28.9 ps at 178 um), close to
0.0009 ps a square micron. Symbol buffer 0 read 60.4 ps after routing.
The retune moved its feed from a net at 245.5 ps to one at 248.4 ps
71 um away, which it took for about 20 ps later. The lead stayed at
60.9 ps after extraction. The retune is in the clock step's file, which
the tree stage also reads, so correcting its estimate reruns the flow
from the tree. Instead, recovery now trims a lead outside the flow's
25 to 55 ps band in flavour, with no new routing. In run 016 that took
symbol buffer 0 from 60.9 to 48.5 ps (its feed buffer from SLVT to RVT).
The retune's estimate is still the old one.

5.2 Insertion delay
-------------------

Run 014 left open why trial A's tree came out 31 to 41 ps later than
main's. The tree builder balances every gated branch against the latest
one with delay buffers (``delaybuf_*``). For each register of the two
clock-tree databases (run 013 and trial A, SS, placement parasitics),
the delay of the delay buffers on its path was subtracted from its
arrival, leaving the latency that the tree would have without them:

=============================================  ====================  ====================
Figure (4_cts, SS, placement parasitics)       Run 013 (main)        Trial A (runs 015 to 017)
=============================================  ====================  ====================
Delay buffers in the tree                      358                   383
Register arrivals                              354.8 to 463.2 ps     386.2 to 493.4 ps
Latest arrival without delay buffers           406.0 ps              408.7 ps
Delay buffers on that path                     0                     1 (14.6 ps)
Latest register and its delay buffers          463.2 ps, 4 (68.3)    493.4 ps, 6 (97.9)
Root gate clock inputs: writer, engine,        57.4, 57.4, 101.0,    57.7, 87.3, 144.7,
sequencer, back                                57.5 ps               72.3 ps
=============================================  ====================  ====================

Without its delay buffers the deepest path is the same in both trees, 406
to 409 ps, through a register gate of the back end. The builder pads other
branches past it: by 57 ps on main and by 85 ps in trial A. In trial A it
also delays the engine, sequencer and back-end root gates by 15 to 44 ps
more than on main, against a later target inside the writer's branch. So
the 31 to 41 ps come from the balancing target, not from a deeper tree. No
single branch that sets that target was found. One experiment was judged
on trial A's clock-tree database: 184 of its 372 delay buffers were
removed, each only where no register below it would fall under the
earliest arrival. Insertion moved from 367.0 to 493.4 ps to 351.6 to 480.8
ps, but setup fell to -41.5 ps and hold to -29.5 ps before any repair. It
was not taken further. The unpadded depth alone, about 406 ps at this
stage (extraction read the release tree 25 to 30 ps earlier than this
stage; the unpadded depth was not measured after extraction), is over the
300 ps plan. So the insertion target needs a shallower structure (a trunk
to each unit's region), not a retuned balance.

6 Mutant survivor
=================

The mutants check draws a new survivor from the changed wrapper:
``ldm_sram_sb.sv`` line 27, the write enable of symbol buffer 7 (bank 1 of
layer 3) stuck at 1 at the macro pin. With the macro clock gated by
``ce``, the mutant writes on every access of that buffer, reads included.
The model reads before it writes, so each read still returns the stored
RE. The word written lands on the address just read, and holds whatever
the writer's data register for that bank has then. Per the architecture's
section on symbol buffers, each address of a half is written once for each
symbol stored there and read once by stage 1. The next symbol in that half
rewrites every address that its stage 1 reads, before it reads them. So no
output should show the mutant.

This is reasoning, not a proof. No bench case was written for it, since
none was found that reads an address twice without a write between. It
is listed as a weakness. The mutants check passes (29 of 30, 20 of 20,
against 26 and 14).

7 Not checked
=============

- No build from an empty folder at one thread count (section 2).
- Run 015's and run 016's sign-off runs were stopped before their timing
  checks, and the own checks of run 016 before the idle ratio.
- No test catches mutant 24 (section 6).
- The four port registers over the limit were not identified beyond
  ``eq_enable``. The sign-off command's audit lists the port registers
  but not their arrivals, and an own reading of them did not reproduce
  its mean.
- The ECO's retune still estimates a moved feed's wire at 0.3 ps a
  micron (section 5.1).
- What the change needs before it can land: a step after the tree or in
  the ECO that moves port registers more than ``port_skew_target`` from
  the mean onto another leaf, then the flow from that stage and a sign-off
  run.
