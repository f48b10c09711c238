.. ===========================================================================
.. release_notes.rst : release notes of the hard block
.. ===========================================================================

============================
Glenboro-LDM release notes
============================

1 Release 1.0
=============

Release 1.0 is run 012, made in three steps, which its record gives in
order (`run 012's record <../runs/012_release.rst>`__, section 1).

1. A clean clone of e306524 with an empty build folder ran ``THREADS=12
   SIGNOFF_JOBS=12 make signoff``. It built every stage from synthesis to
   GDS and the hand-off views in 2 h 31 min on twelve cores. Its sign-off
   step then stopped without running a check, because the sign-off command
   refuses ``--record`` together with ``--release``.
2. dc0c750 committed this build's views, which the sign-off command
   compares with the rebuilt ones, and the sign-off step's correction. No
   flow input changed, and ``make -n signoff`` on dc0c750 listed no flow
   stage.
3. ``make signoff`` on dc0c750, in the same build folder, ran ``signoff run
   signoff/ldm.toml --release``, which read SIGNOFF PASS with 30 checks
   passed and none open. Its 23 recorded figures were within 2% of
   ``runs/signoff.csv``, which then held run 010's record. The project's
   checks that followed passed but for the clock check (section 3), so the
   make ended with an error.

Run 013 built the same database again on 2545f7d, equal byte for byte, and
recorded its figures. The figures of the release are these:

- Timing, sign-off at each corner and mode: setup +2.2 ps at SS, hold
  +5.96 ps at FF and +26.6 ps at SS; signal slew 0.315 ns at SS (limit
  0.32); clock slew 54.1 ps at TT (limit 60); port-register skew 42.1 ps
  (limit 44.45).
- Layout: DRC and LVS pass, 0 routing violations, IR drop 1.66% (VDD)
  and 2.16% (VSS), power 111.6 mW at TT on the workload run.
- Project checks on the same database: views against flat timing within
  5 ps at every port (worst 3.5 ps), Vt mix LVT 15.2 / RVT 77.6 / SLVT
  7.3%, idle ratio 6.94%, utilization 53.0%, scan shift 17 of 17 chains;
  the clock check fails on the insertion delay and the SRAM gate depth
  (section 3).

2 Views
=======

``make views`` writes the hand-off views from the final database into
``build/views``, each corner in a session of its own (integration notes,
section 9). The small views are committed in ``views/`` and compared with
the rebuilt ones by the sign-off command; the large ones are rebuilt and
listed with their size and SHA-256 in ``views/ldm_manifest.txt``. Table 1
lists the views.

============================  ============================================================
View                          Contents
============================  ============================================================
``ldm.lef``                   abstract: pins, obstructions on M1 to M7, supply pins on M9
``ldm_SS.lib``, ``_TT``,      timing models at SS, TT and FF (setup arcs and clock-to-output
``_FF``                       at the corner), written without a driving cell on the clocks
``ldm_SS_min.lib`` and the    the same for hold (minimum delays)
others ``_min``
``ldm_*_arrival.tcl``         insertion delay to the register that the port budgets count
                              from, at each corner
``ldm_func.sdc``,             constraints of the function and shift modes
``ldm_shift.sdc``
``ldm_scan.txt``              scan chains: scan-in and scan-out ports, length, clock and
                              order, ``test_mode`` and ``scan_en`` in each mode
``ldm_manifest.txt``          size and SHA-256 of the large views below
``ldm.gds``                   layout (large, rebuilt)
``ldm.spef``                  parasitics at SS, TT and FF (large, rebuilt)
``ldm.v``, ``ldm_power.v``    netlist without and with supply pins (large, rebuilt)
============================  ============================================================

3 Known misses
==============

Each miss stands in ``signoff/pending`` with its figure and cause, and in
the README's Table 1. The sign-off command itself lists nothing open. Table 2
gives the misses of the release.

=====================  ==========================================  ===========================
Miss                   Figure (run 012)                            Target
=====================  ==========================================  ===========================
Clock insertion        325.9 to 439.5 ps at SS (221.0 to 296.5 ps  at most 300 ps (plan)
                       at FF)
SRAM gate depth        SRAM clock pins behind one gate, 1,752 of   the same depth as the
                       1,772 facing registers behind two           facing registers
=====================  ==========================================  ===========================

The SRAM clocks lead their facing registers by 25.2 to 49.2 ps at SS
(band 20 to 60 ps) and 12.8 to 34.5 ps at FF, so the unequal gate depth
is balanced in arrival; it is not removed. The hold margin at FF, a miss
in run 010 (4.61 ps), is 5.96 ps in this release.

4 Changes since the first full pass
===================================

The first full pass (runs 007 and 008) took the RTL to GDS and a full
sign-off run, which failed on the clock tree, slews, setup, hold and the
IR margin. The changes since then, by area:

RTL
  The root gates' enables are registered (8578503, from run 005's clock
  tree report). Nothing else has changed since the freeze at 7cbe6de.

Clock tree
  Tree buffers and gates in SLVT; a root buffer at the clock pin; the
  register gates of synthesis cloned for every 24 flops of a 25 um tile;
  each SRAM clock on a buffer of its own, fed from the tree net that gives
  a lead of 20 to 60 ps over its facing registers, and moved after
  extraction where the lead left that band; leaf buffers on clock nets
  whose register pins exceed 60 ps of slew at SS (microarchitecture,
  section 1.1). Port-register skew went from 75.4 ps to 41.9 ps, clock
  slew at TT from 145.6 ps to 54.1 ps (run 010).

Power grid
  M8 straps of 2.0 um at a 10 um pitch and M9 at 12.5 um, with the feed
  points unchanged, and core straps that stop 0.5 um short of the macros
  instead of 1.08 um, so that the rail along a row's edge under a macro is
  fed through its own vias.

Timing in the flow
  The flow reads the parasitics of each corner and loads one corner per
  session as sign-off does, and agreed with sign-off's slack to 0.0 ps on
  run 008. The ECO repairs slews and hold with a 10 ps margin; a fix stage
  then upsizes the drivers of pins over their slew limit and repairs hold
  on the ECO's extracted parasitics; leakage recovery ends with a pass that
  reverts every swapped cell on a failing path, and puts back any swapped
  driver whose output breaks the slew limit.

Ports
  The ECO moves each port buffer further than 25 um from its pin next to
  it, so that the timing models match flat timing at the port.

Flow and tests
  Stages rebuild on the content of their inputs. The front bench takes the
  first beat after a core reset in the cycle of the specification, section
  7.2, and a directed rounding case catches the mutant of the IDFT partial
  products. The Vt mix, idle ratio (with the power of each unit), views
  and recovery reports were added. Section 4.1 gives the test of the
  rebuilds.

Since run 010
  The fix stage repairs hold with a 10 ps margin instead of 7 ps
  (a66523f). The synthesis setting ``sram_facing_ungated`` (40fd7f0) is
  off, and with it off the netlist is the same as before. ``make signoff``
  runs the sign-off command with ``--release`` alone, and ``make record``
  writes ``runs/signoff.csv`` in a run of its own.

4.1 Rebuilds
------------

A stage reruns when the content of its inputs changes, as the README's
section 5.1 describes. The scheme was shown on a copy of a complete build
folder of the current RTL, whose lists were first recorded with ``make
stamps-adopt``. Table 3 gives the outputs whose commands ``make -n final``
then printed after each change. Every edit was reverted before the next
row. The build files took their new dates in random order. With the earlier
date-based Makefile, the new dates of the third row listed all 16 stage
commands.

==============================================================  ==========================================
Change before ``make -n final``                                 Outputs listed
==============================================================  ==========================================
None                                                            none
``touch`` on ``rtl/ldm.sv``, the setup, CTS script and SDC      none
New dates on every tracked file and every build file            none
Build folder named through the ``build`` link                   none
Global-route M3 adjustment 0.35 to 0.30                         ``5_1_grt.odb`` to ``6_final.gds``, 8
The same, with ``make -n route``                                ``5_1_grt.odb``, ``5_2_route.odb``
``sram_clock_lead`` in ``flow/ldm/clock.tcl``, 40 to 30 ps      ``4_cts.odb`` to ``6_final.gds``, 9
``REPAIR_TNS=50`` in the environment                            ``3_place.odb`` to ``6_final.gds``, 10
``clock_period`` in ``flow/ldm/setup.tcl``, 889 to 890          ``1_synth.v`` to ``6_final.gds``, 16
Each edit reverted                                              none
==============================================================  ==========================================

From an empty build folder, ``THREADS=2 make ci-flow`` built
``1_synth.v`` to ``3_3_scan_chains.odb`` in 9 minutes 36 seconds, and a
second ``make ci-flow`` ran no stage. Its netlist was identical to that of
the copied build. ``make check-floorplan`` passed on that folder, and
``make check-floorplan-fault`` failed its three damaged cases as it must.

5 Release 1.1
=============

Release 1.1 is run 027 (`run 027's record <../runs/027_release.rst>`__).
A clean clone of 22b587d with an empty build folder ran ``THREADS=12
SIGNOFF_JOBS=12 make signoff``, which built every stage from synthesis to
GDS and the hand-off views, ran ``signoff run signoff/ldm.toml --release``
and then the project's checks. Every database equals run 025's byte for
byte, and the rebuilt views equal those committed on 909c903. The sign-off
command read SIGNOFF PASS with 30 checks passed and none open, its
recorded figures within 2% of ``runs/signoff.csv`` (run 025's record). The
project's checks passed but the clock check, so the make ended with an
error and the design is not signed off (section 5.2). ``make record`` on
the same database read SIGNOFF PASS and wrote a ``runs/signoff.csv`` equal
to the committed one byte for byte.

5.1 Changes since release 1.0
-----------------------------

Release 1.1 adds these changes to release 1.0:

- the SRAM clock gates, an RTL change after freeze, with the SRAM gate
  sizing, lead trimming and slew-guard steps of runs 015 to 017, so that
  the SRAMs and every register that faces them sit behind the same two
  gates (section 3);
- a clock tree of the project's own (runs 023 and 025): a root buffer at
  the pin, a trunk of repeaters through eight hubs on the north edge to
  root-gate clones at the register clusters and at each SRAM gate, one
  level of leaf buffers, and pads that balance the branches by measured
  arrival; the tree builder builds only the APB clock's tree;
- the steps that held port registers near the mean arrival (runs 018 and
  019: moves onto other clock nets, delay buffers on single flops) and the
  ECO's SRAM feed retune, which run 019 needed, are out of the flow again,
  since with the new tree they moved and delayed nothing (run 023);
- the fix stage gives each load of a tie net over its slew limit a tie
  cell of its own (run 025).

Table 4 gives the figures that these changes move. Release 1.0's are
run 012's; run 019's are main's before the new tree, and release 1.1's
are run 027's, equal to run 025's.

======================================  ======================  ======================  ======================
Figure                                  Release 1.0 (run 012)   Run 019                 Release 1.1 (run 027)
======================================  ======================  ======================  ======================
core_clk insertion at SS (extracted)    325.9 to 439.5 ps       357.5 to 477.6 ps       292.8 to 370.2 ps
core_clk insertion at FF (extracted)    -                       240.7 to 319.2 ps       188.0 to 248.0 ps
Views' register arrival at SS           -                       381.2 ps                298.0 ps
Port-register skew (limit 44.45 ps)     42.1 ps                 43.6 ps                 27.6 ps
SRAM gate depth                         unequal                 equal                   equal
Hold buffers, final database            -                       4,592                   4,691
Clock-tree stage: clock cells other     -                       4,858                   2,754
than register gates
Idle ratio (limit 15%)                  6.94%                   6.68%                   11.12%
Standard-cell power, workload, TT       -                       50.29 mW                46.01 mW
Vt mix LVT / RVT / SLVT                 15.2 / 77.6 / 7.3%      15.3 / 77.4 / 7.3%      15.4 / 79.5 / 5.1%
Utilization after fill                  53.0%                   52.9%                   52.0%
======================================  ======================  ======================  ======================

The idle ratio rises because the trunk and the pads above the root gates
run ungated, where run 019's root gates stood at the pin: in the idle
window the clock group takes 4.60 mW of release 1.1's 6.40 mW (macros
included).

5.2 Known misses
----------------

Each miss stands in ``signoff/pending`` with its figure and cause, and in
the README's Table 1. The sign-off command itself lists nothing open.
Table 5 gives the misses of the release.

=====================  ==========================================  ===========================
Miss                   Figure (run 027)                            Target
=====================  ==========================================  ===========================
Clock insertion        292.8 to 370.2 ps at SS (188.0 to 248.0 ps  at most 300 ps (plan)
                       at FF)
Hold buffers           4,691                                       at most 2,296 (plan)
=====================  ==========================================  ===========================

Without its pads the tree reaches every register within 297.4 ps at SS.
The pads, sized at the clock-tree stage on estimated parasitics, take the
latest register to 370.2 ps, and the SRAM clock pins, 263 to 295 ps deep,
need their facing registers 20 ps or more behind them, so a tree balanced
on extracted parasitics would still reach about 315 ps. Of the hold
buffers, 2,269 lie on scan shift paths, 1,000 on input ports and 736 on
SRAM inputs, none of which the tree's skew sets; 681 lie on register
paths at a median skew of +10.8 ps (run 027's record, section 4).

6 After release 1.1
===================

Main adds these changes to release 1.1, which no release holds yet:

- slots and descriptor sets are paired by slot number, on the new inputs
  ``eq_slot`` and ``desc_slot`` (specification, section 2.2), in place of
  the owed-set rule, so that a disable, an APB reset alone or a core reset
  alone no longer pairs later slots with other slots' sets;
- ``eq_ready``, ``desc_ready`` and ``llr_valid`` are held low by port
  copies of the synchronized core reset in place of the ``core_rst_n``
  pin, and change only on ``core_clk`` edges (specification, section 7.2);
- the SRAM hold checks carry the 10% derate in both modes and in the
  hand-off constraints (integration notes, section 1).

- the timing ECO gives each port register more than 30 ps before the mean
  arrival at SS clock pads of its own and removes the hold buffers that
  its early clock needed (microarchitecture, section 1.1).

Run 029 laid these out, reusing run 028's databases up to detailed routing
(`run 029's record <../runs/029_port_pads.rst>`__). ``make record`` on its
final database read SIGNOFF PASS (29 checks passed, none failed) and wrote ``runs/signoff.csv``.
The project's checks pass but the clock insertion delay (301.0 to 379.0 ps
at SS), and the hold buffers number 5,436. No release has been cut from it:
the next release needs ``make signoff`` under the release bars, from a
clean checkout.
