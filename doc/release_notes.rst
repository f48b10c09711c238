.. ===========================================================================
.. release_notes.rst : release notes of the hard block
.. ===========================================================================

============================
Glenboro-LDM release notes
============================

1 Release 1.0
=============

Release 1.0 is run 012. Its flow built synthesis to GDS from a clean
checkout of e306524 with an empty build folder, on twelve threads, and its
sign-off ran on dc0c750, which adds this build's views and the sign-off
step's correction and changes no flow input: ``signoff run
signoff/ldm.toml --release`` read SIGNOFF PASS, 30 checks passed and none
open. Its record (``runs/012_release.rst``, section 1) gives the steps in
order, and the README's section Release 1.0 gives every target against
that run's figures.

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
listed with their size and SHA-256 in ``views/ldm_manifest.txt``.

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
the README's Table 1. The sign-off command itself lists nothing open.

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
  and recovery reports were added.

Since run 010
  The fix stage repairs hold with a 10 ps margin instead of 7 ps
  (a66523f). The synthesis setting ``sram_facing_ungated`` (40fd7f0) is
  off, and with it off the netlist is the same as before. ``make signoff``
  runs the sign-off command with ``--release`` alone, and ``make record``
  writes ``runs/signoff.csv`` in a run of its own.
