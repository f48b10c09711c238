.. ===========================================================================
.. 010_closure.rst : slews, port buffers and grid on run 009's routed block
.. ===========================================================================

=====================================================
Run 010: slews, port buffers, grid and a fix stage
=====================================================

Run 009 reached GDS and a full sign-off run whose verdict was SIGNOFF FAIL:
clock slew at TT (65.1 ps on 4 pins), signal slew at SS (66 pins up to
0.41 ns), and stale rows in ``signoff/pending``. Of the project's targets,
the views of ``llr_ready`` and ``llr_mask`` were 6 to 8 ps off flat timing
and the VSS drop was 2.75% against the planned 2.7%. This run takes run
009's routed database (``5_2_route``, RTL of 8578503) through a new ECO,
a new fix stage, leakage recovery and fill, on twelve threads, and then
through the full sign-off run on commit dc4da61. The flow scripts are
those of 26f9bf7.

.. image:: 010_route.png
   :width: 350

1 Changes
=========

- ECO (7c2cdd1, 5c256a3): each port buffer further than 25 um from its
  pin moves next to it (17 ports: ``llr_ready`` 76.9 um, ``eq_valid``
  84.3 um, ``llr_mask`` 42 to 69 um); an input buffer moved so takes at
  least BUFx6f in its own Vt, since it now drives the port's wire. The
  ECO also runs ``repair_design`` and splits clock nets whose register
  pins exceed 60 ps of slew at SS (was 70 ps).
- Grid (67d1cb9, cf3ec95): the core straps stop 0.5 um short of the
  macros instead of the rows' 1.08 um, so that the rail along the rows'
  edge under a macro gets its vias. The grid definitions are in
  ``flow/ldm/grid.tcl``; the floorplan builds it and the ECO rebuilds it on
  the routed database before every signal net is routed again.
- Fix stage (52465a4, 26f9bf7): on the ECO's extracted parasitics, the
  driver of every pin over its slew limit is upsized (its nets keep their
  wires) and hold is repaired, then the touched nets are routed.
- Recovery (84ed4fd, 22edf7f): the speed pass searches below its margin in
  the constraints' unit, and a slew guard puts back a swapped driver whose
  output breaks the slew limit.
- Timing report (6466616): pins over their slew limit and the slowest
  register clock pin, per corner and mode. On run 009's database it read
  what sign-off read (66 pins at SS, 65.1 ps on 4 clock pins at TT).

Synthesis to ``5_2_route`` are run 009's databases, adopted with ``make
stamps-adopt``. Their inputs differ from 26f9bf7 only in the leaf-slew
threshold of ``flow/ldm/clock.tcl``, which only the ECO reads, and in the
grid, which the ECO rebuilds. The ECO database was adopted for the fix
stage after ``flow/ldm/eco.tcl`` gained the fix stage's procedures, which
the ECO does not call. A build from an empty folder at this commit may
differ in detail.

2 Flow
======

The first ECO moved ``desc_valid``'s BUFx2 to its pin, where it drove the
74 um wire that the port had driven, and the hold repair put two buffers
around it: setup at SS was -34.1 ps on six endpoints, all from
``desc_valid``. It was stopped before recovery; the port-buffer size rule
followed, and the second ECO ended at -4.1 ps before recovery.

That build's final database still had 65 pins over the 320 ps slew limit
at SS (two INVx1 drivers of the twiddle index, 18 loads each, at 408 ps)
and 4.4 ps of hold at FF. The ECO's ``repair_design`` works on global-route
estimates for every net the ECO touches, and saw two violations. The fix
stage was added for these and run on the same ECO database.

==================================  ===============================================
Stage                               Result
==================================  ===============================================
ECO                                 grid rebuilt; 1 SRAM feed moved, 22 leaf
                                    buffers on 7 clock nets, 17 port buffers moved,
                                    4 buffers for slews, 718 hold buffers; every
                                    signal net routed again, 0 DRC markers
Fix                                 65 pins over the slew limit: 5 drivers upsized
                                    (4 INVx1 to INVx2, one SDFHx1 to SDFHx2), 0
                                    left; 12 hold endpoints, 9 buffers; 32 nets
                                    routed again, 0 DRC markers
Recovery                            setup -4.7 ps before the speed pass, +2.0 ps
                                    after (111 cells faster); slew guard 0 cells
==================================  ===============================================

Table 2 gives the flow's timing of the final database (``make
timing-report``, one corner and mode per session, extracted parasitics).

======  ======  ===========  ==========  =====================  ====================
Mode    Corner  Setup (ps)   Hold (ps)   Pins over slew limit   Clock pin slew (ps)
======  ======  ===========  ==========  =====================  ====================
func    SS      +2.02        +28.43      0                      58.6
func    TT      +119.04      +16.62      0                      54.1
func    FF      +176.93      +4.61       0                      52.4
shift   SS      +7,203.20    +28.43      0                      58.6
shift   TT      +7,465.95    +16.62      0                      54.1
shift   FF      +7,608.00    +4.61       0                      52.4
======  ======  ===========  ==========  =====================  ====================

Hold at FF is 4.61 ps, on ``u_writer.sym_err_sum[20]`` to
``u_sequencer.record_err_sum[0][20]``, against the 5 ps kept for the SoC.
The fix stage had repaired hold to 7 ps on global-route estimates of its
new buffers' wires, which read about 2.5 ps more than the extracted wires
(the same path reads 4.82 ps with both corners loaded, so the loading is
not the cause). Its margin is now the ECO's 10 ps, not yet run.

3 Own checks
============

==============================  ====================================================
Check                           Run 010
==============================  ====================================================
Vt mix                          LVT 15.1%, RVT 77.6%, SLVT 7.2% of 128,040 cells: pass
Utilization                     52.9% of the core, aspect 1.296: pass
Views against flat timing       every port within 5 ps at SS, TT and FF (worst
                                hold -2.8 ps at ``llr_data[122]``, SS): pass
Clock tree, SS                  insertion 325.7 to 439.4 ps (fail, 300 planned);
                                SRAM leads 25.5 to 48.4 ps (pass); gate depth:
                                SRAM pins at 1, 89 of 91 and 520 of 522 facing
                                registers at 2 (fail)
Clock tree, FF                  insertion 220.8 to 296.4 ps; leads 13.0 to 33.8
                                ps (at least 0: pass); gate depth as at SS (fail)
Hold buffers                    5,331 (run 009: 5,314)
==============================  ====================================================

4 Sign-off
==========

``signoff run signoff/ldm.toml --record -j 12`` on dc4da61, 1 h 54 min,
read **SIGNOFF PASS**: 29 checks passed, none failed, none open; frozen,
antenna, levels, faults and record not applicable. ``signoff/pending``
held no row of the sign-off command's. Table 4 gives the figures that
closed run 009's misses and those nearest their limits.

=============================  ====================  ====================  ============
Figure                         Run 009               Run 010               Limit
=============================  ====================  ====================  ============
Setup, worst at SS             +0.086 ps             +2.02 ps              0
Hold, worst at FF              +5.3 ps               +4.61 ps              0 (5 planned)
Hold, worst at SS              +29.5 ps              +28.4 ps              0
Signal slew at SS              0.41 ns, 66 pins      0.318 ns, 0 pins      0.32 ns
Clock slew at TT               65.1 ps, 4 pins       54.1 ps, 0 pins       60 ps
Port-register skew at SS       43.8 ps               41.9 ps               44.45 ps
IR drop, VDD and VSS           1.66%, 2.75%          1.67%, 2.16%          3% (2.7 plan)
Power at TT                    111.6 mW              111.6 mW              -
DRC, router violations         0, 0                  0, 0                  0
Mutants caught                 29 of 30, 20 of 20    29 of 30, 20 of 20    26, 14
=============================  ====================  ====================  ============

The worst VSS drop, 2.16%, is now at a clock buffer of the back end
between the two work buffers; the rows under the work buffers no longer
stand out (picture, VSS, scale 0 to 3%). VDD reads 1.67%.

.. image:: 010_ir_vss.png
   :width: 300

.. image:: 010_ir_vdd.png
   :width: 300

The worst setup path at SS is a butterfly's rounded sum into a twiddle
partial product (+2.0 ps), the worst hold at FF the writer's error sum
into the sequencer's symbol record (+4.6 ps). ``runs/signoff.csv`` holds
the run's 21 recorded figures.

5 Clock tree
============

The tree is run 009's with 22 leaf buffers added by the ECO on 7 clock
nets. Table 5 gives ``scripts/checks/clock_tree.tcl`` on the final
database at SS.

=====================  ======  ================  =========  =========
Group                  Pins    Gate depths       Mean (ps)  To mean
=====================  ======  ================  =========  =========
All registers          18,687  0: 15, 1: 4,034,  373.8      0.0
                               2: 14,638
SRAM clock pins        10      1: 10             345.8      -28.0
SRAM-facing registers  1,772   1: 20, 2: 1,752   375.3      +1.5
Multiplier registers   1,404   1: 744, 2: 660    364.8      -9.0
=====================  ======  ================  =========  =========

.. image:: 010_clock_tree.png
   :width: 350

6 Leakage recovery and idle power
=================================

``make recovery-report`` (``5_3_fix`` against ``5_4_recover``, one corner
per session):

=================================================  ==================  ==================
Figure                                             Before recovery     After recovery
=================================================  ==================  ==================
Cells, LVT / RVT / SLVT                            17.4 / 73.0 / 9.6%  15.2 / 77.6 / 7.2%
Cell area, LVT / RVT / SLVT (%)                    36.6 / 51.8 / 11.7  35.1 / 54.8 / 10.1
Cell leakage at TT / SS (mW)                       0.481 / 3.436       0.454 / 3.262
Setup, func SS (WNS ps / TNS ns / failing)         -4.7 / -0.008 / 3   2.0 / 0.000 / 0
Hold, func FF (WNS ps)                             4.6                 4.6
Butterfly cores, worst setup slack at SS (ps)      -2.2                2.7
Twiddle multipliers, worst setup slack at SS (ps)  26.0                2.0
Work-buffer paths, worst setup slack at SS (ps)    378.2               378.2
=================================================  ==================  ==================

``make check-idle`` at TT with extracted parasitics: 3.489 mW of
standard-cell power idle against 50.253 mW at full load, 6.94% (limit
15%). Table 7 gives the power of each unit, cells and macros, with logic
counted with the unit whose registers it feeds.

==================  =======  ================  ================
Unit                Cells    Full load (mW)    Idle (mW)
==================  =======  ================  ================
Clock tree          6,111    21.274            2.818
Hold buffers        5,331    0.160             0.001
Top level           2,428    1.923             0.166
Symbol buffers      426      11.009            1.031
(``g_sb``)
IDFT (``u_idft``)   67,552   27.612            0.322
Demapper            19,165   3.719             0.016
Deinterleaver       11,443   0.658             0.015
Input writer        6,273    0.578             0.016
Sequencer           5,705    0.178             0.179
Register file       1,584    0.210             0.211
Weights             2,031    0.086             0.003
Sum                 128,049  67.406            4.778
==================  =======  ================  ================

The sums hold the macros (17.2 mW at full load, 1.3 mW idle), which the
idle ratio leaves out.

7 Not checked
=============

- Synthesis to ``5_2_route`` are run 009's databases (section 1); a
  build from an empty folder at this commit was not made.
- The SRAM gate depth is unequal (Table 5), and the insertion delay is
  above the planned 300 ps; both stay in ``signoff/pending``.
- Hold at FF is 4.61 ps against the planned 5 ps; the fix stage's margin
  was raised to 10 ps after the run (a66523f), not run.
- The worst signal slew at SS is 0.318 ns against 0.32, at an output
  buffer's input; it passes with 2 ps to spare.
- The first ECO of this run and the first fix-stage build were replaced
  by the ones recorded here, as section 2 says; their databases were not
  kept.
