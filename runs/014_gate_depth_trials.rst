.. ===========================================================================
.. 014_gate_depth_trials.rst : two trials of equal gate depth at the SRAMs
.. ===========================================================================

================================================================
Run 014: equal gate depth at the SRAMs, two trials (clock tree)
================================================================

The clock check fails on the gate depth of the SRAM paths
(``sram_gate_depth``): each SRAM clock pin sits behind its unit's root
gate alone, and 1,752 of the 1,772 registers that face the SRAMs behind
the root gate and a register-level gate that synthesis adds for their
enables (runs 009 to 013). Run 011 was the first attempt. Run 014 makes
the second and third, each a structure judged at the clock-tree stage as
the closure plan asks, against run 013's clock-tree database (the same
netlist and flow as releases 1.0, built again on 2545f7d):

A. SRAM clock gates. Each SRAM's clock is gated by its own access enable,
   so that the SRAM sits behind two gates, as its facing registers do.
B. Facing flops without register gates, selected correctly. Run 011's
   setting, with the selection of the facing flops corrected (section 2).

Neither change is on main. Each was made on a branch of its own from
2545f7d and built from an empty build folder, synthesis to the clock tree
at three threads. Their differences from 2545f7d are kept as
``014_sram_gate.patch`` and ``014_facing_flops.patch`` in this folder,
written by ``git diff`` on the branches, so that ``git apply`` on 2545f7d
gives each trial's sources again.

1 Trial A: SRAM clock gates
===========================

Changes (``014_sram_gate.patch``):

- RTL: the two SRAM wrappers gate the macro's clock with an ICG whose
  enable is the macro's ``ce`` (test enable tied low, as synthesis ties
  those of its register gates). A macro does nothing on an edge without
  ``ce``, so no stored word and no read changes. The enable and write
  strobes of the SRAMs, the 20 facing flops that load in every cycle and
  so had no register gate, now load only in reset or while a strobe is or
  will be set, all of a unit's strobes together (16 flops in the writer, 4
  in the transform engine), so that synthesis gives them one register gate
  each. A write is always an access, so every strobe is low whenever the
  load is skipped.
- Flow: the SRAM clock step takes the gate's clock input off the tree
  before the tree is built, instead of the SRAM's pin, places the feed
  buffer beside the gate, and the ECO's retune finds the SRAM behind the
  gate.
- Tests: the IDFT unit bench compiles the ICG model.

What was run on it, besides the flow: the sign-off command's function
checks (``--only lock,design,bench,mutants,coverage``): lock, design,
bench (16 of 16), coverage and mutants (29 of 30, 20 of 20) passed, with
one survivor that differs from the release's: ``ldm_sram_sb.sv`` line 27,
the write enable of symbol buffer 7 stuck at 1 at the macro pin. It would
need a better test before this change lands. The IDFT unit bench (engine
and four-state) and the front unit bench passed. No gate-level bench,
equivalence or other sign-off check ran.

Yosys's ``clockgate`` converts nothing in a module that is selected only
in part (seen on small test modules), so the strobes were given a shared
load enable in the RTL rather than a gate of their own by a selection in
synthesis.

2 Trial B: facing flops without register gates
==============================================

Run 011 set ``sram_facing_ungated``, whose synthesis step runs
``clockgate`` on the whole design less the facing flops. Because of the
behaviour above, that left every flop of a module that holds a facing flop
without a register gate, not the facing flops alone. On the netlist of
that setting, built again here, 3,737 flops lose their register gate (the
transform engine's top module 508, its writer 1,600, the input writer
1,629) where 1,006 facing flops have one. That explains most of run 011's
7,129 extra cells and part of its insertion delay. The setting is still
off on main with that code; its description in the microarchitecture
document is corrected in this commit.

Trial B turns the facing flops' enables into multiplexers first
(``dffunmap -ce-only`` on the facing flops alone) and then gates the whole
design, so that only the 1,006 facing flops with enables lose their gate.

3 Results at the clock-tree stage
=================================

Table 1 compares the three clock-tree databases. The clock figures are
those of the clock check (``scripts/checks/clock_tree.tcl``) at SS with
placement parasitics; the slacks are the stage's own report.

=================================  ====================  ====================  ====================
Figure                             Run 013 (main)        Trial A, SRAM gates   Trial B, facing
                                                                               flops ungated
=================================  ====================  ====================  ====================
Cells at synthesis                 111,073               111,179               112,528
Register-level gates               251                   263 (10 on SRAMs)     230
Gate depth, SRAM pins              1 (all 10)            2 (all 10)            1 (all 10)
Gate depth, facing registers       1: 20, 2: 1,752       2: 1,772              1: 1,772
Clock check, gate depth            fail                  pass                  pass
Insertion, ``core_clk``            354.8 to 463.2 ps     386.2 to 493.4 ps     422.0 to 544.4 ps
Mean insertion                     398.7 ps              439.9 ps              485.5 ps
Skew                               108.4 ps              107.2 ps              122.4 ps
SRAM leads                         24.8 to 47.0 ps       25.8 to 60.2 ps       -2.7 to 72.0 ps
Setup after the stage's repair     -1.25 ps              -1.29 ps              -129.25 ps
Hold after the stage's repair      +7.39 ps              +8.33 ps              +8.12 ps
Hold buffers of the stage          4,603                 3,994                 4,733
=================================  ====================  ====================  ====================

Trial A equalizes the depth and keeps setup and hold; its SRAM leads stay
in the band but one (60.2 ps, 0.2 ps over, which the ECO's retune after
routing moves), and the stage added 609 fewer hold buffers (why was not
traced). Its insertion delay is 31 to 41 ps longer. The rise is nearly
uniform: the mean arrival below each root gate, and at the 15 flops
behind no gate, moved by 30 to 50 ps. That suggests the tree builder
balancing the whole tree to a later branch rather than delay added by the
ten new gates, which are off the tree while it is built; which branch set
it was not traced.

Trial B also equalizes the depth, but fails the stage: setup ends at
-129 ps (``u_idft.read_data[46]``, an SRAM read capture flop with its
enable multiplexer back in the path), insertion is 60 to 80 ps longer, and
two SRAM leads leave the band (72.0 and -2.7 ps). The picture shows why:
the writer's ungated facing flops in the SRAM tier hang from the writer's
trunk on long fans instead of from register gates placed among them.
Trial B is not taken further.

.. image:: 014_sram_gate_clock_tree.png
   :width: 300

.. image:: 014_facing_flops_clock_tree.png
   :width: 300

The pictures show trial A's tree (first) and trial B's (second), each
driver's lines coloured by its arrival from blue (early) to red (late),
SRAM clock pins as black squares.

4 Global route of trial A
=========================

Trial A went on to global routing (``5_1_grt``, three threads), where the
flow judges a structure before detailed routing. Table 2 gives the
stage's report against run 013's.

=================================  ====================  ====================
Global route                       Run 013 (main)        Trial A
=================================  ====================  ====================
Overflow                           0                     0
Wire length                        969,609 um            970,862 um
Setup before the stage's repair    -41.74 ps             -45.74 ps
Setup after it                     -0.35 ps              -0.69 ps
Hold after it (left to the ECO)    -2.04 ps              -4.32 ps
=================================  ====================  ====================

Trial A routes as main does and leaves the ECO and fix stages the same
kind of work. Once the record run (run 013) had freed the cores, trial A
went on at twelve threads from 13:08 (``make final``). Table 3 gives what
its stages reported by 14:05, each on extracted parasitics, against run
013's same stages. The fix stage was still routing then; recovery, fill,
the GDS and every check had not run when this record was written.

====================================  ====================  ====================
Stage figure                          Run 013 (main)        Trial A
====================================  ====================  ====================
Detailed route, then extraction:      -0.04 ps, -22.53 ps   +3.17 ps, -21.99 ps
setup, hold (before the ECO)
ECO: SRAM feeds moved after routing   2 (leads 23.4, 23.5)  1 (lead 60.4 ps)
ECO: clock nets over 60 ps, leaf      7, 22                 5, 14
buffers
ECO: hold buffers                     693                   504
ECO: router violations                0                     0
After the ECO (fix stage's first      -4.47 ps, +0.53 ps    +3.53 ps, +5.71 ps
report): setup, hold
Fix stage: pins over the slew limit   74, 0 after 6         46, 2 after 5
before, left after upsizing           upsizes               upsizes
Fix stage: hold endpoints below       83, 9 buffers         28, 27 buffers
10 ps, buffers added
====================================  ====================  ====================

Trial A reaches the fix stage with better setup and hold than main and
fewer hold buffers, and with two pins still over the slew limit after the
fix stage's upsizing, which the later stages would have to clear. It is the structure to take through the full flow and sign-off
next.

5 What was not done
===================

- Trial B was not routed. Trial A was routed and taken through the ECO,
  but its final database was not read by this record and had no sign-off
  run or own check; its DRC, LVS, IR drop, port skew, clock slew at TT,
  final SRAM leads and insertion delay after extraction are unknown.
- The cause of trial A's later tree was not traced to a branch.
- Trial A's new mutant survivor has no test yet.
- Trial A would need, before it lands: the full flow and sign-off run,
  the gate-level bench, a test for the survivor, and an RTL change
  recorded with the clock check's report as its reason.
