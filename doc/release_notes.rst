.. ===========================================================================
.. release_notes.rst : release notes of the hard block
.. ===========================================================================

============================
Glenboro-LDM release notes
============================

1 Release 1.0
=============

Release 1.0 is made by ``make signoff`` from a clean checkout with an empty
build folder: the flow rebuilds synthesis to GDS from committed files, then
``signoff run signoff/ldm.toml --release`` and the project's own checks run
on the final database. The README's section Release 1.0 gives the commit,
the verdict and every target against that run's figures.

That run has not been made yet. The figures in section 3 are those of run
010, the last closure run (SIGNOFF PASS on dc4da61), and stand until the
release run replaces them.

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

Each miss stands in ``signoff/pending`` with its figure and cause, or in
the README's Table 1 for the project's own targets. They are listed here
from the last closure run and are updated with the release run.

=====================  ==========================================  ===========================
Miss                   Figure (run 010)                            Target
=====================  ==========================================  ===========================
Clock insertion        325.7 to 439.4 ps at SS                     at most 300 ps (plan)
Hold margin at FF      4.61 ps                                     5 ps kept for the SoC
                                                                   (sign-off limit 0)
SRAM gate depth        SRAM clock pins behind one gate, 1,752 of   the same depth as the
                       1,772 facing registers behind two           facing registers
=====================  ==========================================  ===========================

The sign-off command itself lists nothing open: run 010 read SIGNOFF PASS
on dc4da61. The causes and the attempts made stand in ``signoff/pending``
and ``runs/010_closure.rst``.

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
