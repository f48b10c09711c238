.. ===========================================================================
.. 029_port_pads.rst : ECO pads for early port registers, sign-off of the
..                     slot-number RTL
.. ===========================================================================

=====================================================
Run 029: pads for early port registers, sign-off
=====================================================

Run 029 is the layout of the slot-number RTL (ec3fab0) that the sign-off
command judges. It reuses run 028's database up to detailed routing and
runs the ECO again with one new step, pads for the port registers that
the clock tree left early (b6015b9), followed by the fix stage, recovery,
fill and the GDS. ``make record`` then ran on its final database and
read SIGNOFF PASS.

.. image:: 029_route.png
   :width: 300

The picture shows the routed database before fill (recovery's output).

1 Why
=====

``signoff run signoff/ldm.toml --only clocks,slack,parasitics,corners``
on run 028's final database (02:13 to 03:27) passed slack (42 of 42,
setup +2.06 ps at SS, hold +8.11 ps at FF), parasitics and corners, and
failed ``clocks`` on two items, the same pin in both modes:

::

  fail slew/func/TT: 60.677 ps (at most 60), u_core_reset.release_meta[0]$_DFF_PN0_/CLK; 2 of 18838 pins over
  pass port_skew/func/SS/core_clk: 0.037398 ns (at most 0.04445), eq_enable$_DFF_P_/CLK at 0.3529, mean 0.3155; 0 of 645 port registers over

The two pins over 60 ps are the core reset synchronizer's flops. They hang,
with 16 other flops behind no clock gate, on one leaf buffer
(``clkfree_core_clk``) whose net spreads over the die. The clock-tree
stage pads each branch to its latest register, so on that leaf the
registers near the leaf buffer stay early: the flow's port-register
report (FLW-0090) read six of them 50.6 to 91.8 ps before the mean at run
028's ECO, against its 30 ps target. Sign-off's port-skew check, which
counts 645 registers and not these reset registers, passed at 37.4 ps.

Early reset registers also cost hold buffers and setup: ``engine_rst``
arrived at 237.7 ps against a mean of 339.5 ps, and four hold buffers
(127 ps at SS) behind it made its reset path to the weight store the
block's worst setup path at SS (+2.8 ps in a session on run 028's final
database).

2 Change
========

The ECO (``pad_port_registers`` in ``flow/ldm/eco.tcl``) gives each port
register or scan head that arrives more than 30 ps before the mean at SS
``BUFx4`` pads of its own in front of its clock pin, as many as bring it
nearest the mean, each counted at the tree's measured pad delay; the last
pad drives the clock pin alone. The hold buffers chained from such a
register's outputs, each the only load of its input net, are removed, and
the ECO's hold repair then puts back what the new arrival needs. The
clock-tree stage is unchanged, so run 028's databases up to detailed
routing stand.

The comment above the step was rewritten after the ECO had run, so that
it gives sign-off's reading of run 028 in place of the flow's estimate.
Since only a comment changed, ``make stamps-adopt`` took the outputs as
built from the committed scripts, and no stage was run again.

Later, the comments above the reset bounds in both mode constraints, and
in their copies among the views, were rewritten to say what each bound
reaches. Only comments changed, so ``make stamps-adopt`` again took the
outputs as built, and no stage was run again.

3 What ran
==========

On 2026-12-24, at twelve threads, in the main checkout with run 028's
build folder:

- 02:37 to 03:53: ``THREADS=12 make build/ldm/6_final.gds``, which ran
  the ECO (to 03:17), its extraction, the fix stage (to 03:45),
  recovery (to 03:51), fill and the GDS; then the extraction of the final
  database (to 03:58).
- 03:58 to 04:04: the hand-off views (``make -j3 views``), committed in
  b6015b9.
- 04:05 to 06:59: ``SIGNOFF_JOBS=12 make record`` (2 h 54 min, against
  about 1 h 16 min for release 1.1's sign-off run), with the project's
  checks run one after another beside it (03:58 to 06:25), ``make
  check-views`` (to 05:12), and from 05:46 the landing checks
  (``.ci/run``) on a clean clone of b6015b9, which passed. The cause of
  the longer sign-off run was not looked into; its timing audits ran one
  after another, about 20 minutes each.
- ``make signoff`` (the release bars) was not run: it takes another one to
  three hours.

4 Flow
======

The ECO's log:

::

  [INFO FLW-0054] u_core_reset.release_meta\[1\]$_DFF_PN0_ at -50.6 ps from the mean: 2 pad buffers, 0 hold buffers removed
  [INFO FLW-0054] u_core_reset.release_meta\[0\]$_DFF_PN0_ at -50.6 ps from the mean: 2 pad buffers, 0 hold buffers removed
  [INFO FLW-0054] regs_core_rst$_DFF_P_ at -59.0 ps from the mean: 2 pad buffers, 0 hold buffers removed
  [INFO FLW-0054] engine_rst$_DFF_P_ at -91.8 ps from the mean: 4 pad buffers, 2 hold buffers removed
  [INFO FLW-0054] seq_rst$_DFF_P_ at -58.8 ps from the mean: 2 pad buffers, 0 hold buffers removed
  [INFO FLW-0054] desc_port_rst$_DFF_P_ at -58.8 ps from the mean: 2 pad buffers, 0 hold buffers removed
  [INFO FLW-0055] 13 port registers padded with 21 buffers of 26.1 ps, 2 hold buffers removed

The other seven are ``u_writer.spill_data`` registers at -30.1 to -30.4
ps, one pad each. The report that follows in the same session reads 11
registers 33.5 to 37.5 ps early; it times the new clock nets without
wires, so it is no measure of the routed result.

The ECO's hold repair found 1,337 endpoints (run 028: 1,360) and inserted
1,365 hold buffers (1,370), and 5,585 nets were routed again. The fix
stage found 104 endpoints with hold violations on the ECO's extracted
database (run 028: 116), the worst at -15.04 ps, and inserted 102 hold
buffers (115). Recovery ended at +2.0 ps of setup at SS (flow estimate).
The router left no violation.

5 Project checks
================

Table 1 gives the project's checks on the final database, run beside
the record run.

====================================  ==========================================================  ======
Check                                 Figure                                                      Result
====================================  ==========================================================  ======
SRAM hold derate                      55.00 against 50.00 on each SRAM type, both modes           pass
Four-state reset                      RTL and netlist, no control output unknown after reset      pass
Symbol-buffer port                    12 runs                                                     pass
Butterfly latency                     12 cycles at radix 5                                        pass
Vt mix                                LVT 15.3%, RVT 79.5%, SLVT 5.2% of 125,171 cells            pass
Utilization                           52.1% (cells 18,824.9 um2, macros 32,681.8 um2)             pass
Floorplan                             core 275.78 x 358.56 um                                     pass
Scan shift                            17 chains, 18,829 flops                                     pass
Clock tree at SS                      core_clk 301.0 to 379.0 ps, mean 339.6, limit 300;          FAIL
                                      SRAM leads 42.2 to 54.7 ps; gate depth equal
Clock tree at FF (run by itself)      core_clk 199.3 to 253.7 ps, mean 218.5; SRAM leads 35.8     pass
                                      to 47.0 ps
Idle ratio                            11.39% (5.248 mW idle against 46.085 mW load, TT)           pass
Views against flat timing             every port within 5 ps at SS, TT and FF; setup 0.70 ps      pass
                                      less to 3.05 ps more, hold 2.39 ps less to 0.93 ps more
                                      (SS)
====================================  ==========================================================  ======

The ECO's pads took the earliest register from 237.7 ps (run 028) to
301.0 ps at SS; the latest moved from 377.7 to 379.0 ps. The insertion
miss stands in ``signoff/pending`` (``clock_insertion``).

6 Hold buffers
==============

``make hold-report`` gives each chain of hold buffers in the final
database the worst hold path through its first buffer at FF. Table 2
sums the 5,436 buffers by the kind of path (release 1.1: 4,691).

=============================  ======  =======  ===========  ======================
Path                           Chains  Buffers  Median skew  Release 1.1 (buffers)
=============================  ======  =======  ===========  ======================
Register QN to register SI     1,906   2,726    +2.9 ps      2,269
Input port to register D       491     1,009    -            1,000
Register QN to SRAM input      650     935      -38.7 ps     736
Register QN to register D      598     755      +12.9 ps     681
Input port to register SI      8       11       -            5
=============================  ======  =======  ===========  ======================

The SRAM inputs gain 199 buffers from the 10% derate on their hold
checks (55 ps in place of 50 ps). The shift paths gain 457, which the
derate does not explain. Run 028's database was not counted, and the
cause was not looked into.

7 Sign-off
==========

``signoff run signoff/ldm.toml --record -j 12`` (``make record``) read
**SIGNOFF PASS** and wrote 21 figures to ``runs/signoff.csv``. The
command's last line:

::

  SIGNOFF PASS ldm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Table 3 gives the figures nearest their limits, against release 1.1.

=============================  =======================  =======================  ================
Figure                         Release 1.1 (run 027)    Run 029                  Limit
=============================  =======================  =======================  ================
Setup, worst at SS             +2.11 ps                 +2.04 ps                 0
Hold, worst at FF              +6.32 ps                 +8.66 ps                 0 (5 planned)
Hold, worst at SS              +23.1 ps                 +21.5 ps                 0
Clock slew at TT               52.2 ps                  49.8 ps                  60 ps
Port-register skew at SS       27.6 ps                  38.7 ps (eq_port_rst)    44.45 ps
IR drop, VDD and VSS           1.36%, 1.49%             1.58%, 1.72%             3% (2.7 planned)
Power at TT, workload          96.9 mW                  96.9 mW                  -
Cell area                      18,307 um2               18,420 um2               -
Wire length                    760,718 um               771,921 um               -
=============================  =======================  =======================  ================

The worst setup path lies in a butterfly's twiddle multiplier, the worst
hold path at FF on a writer register into the symbol-buffer write data.
The port-register skew is highest at ``eq_port_rst``, one of the new port
reset copies, 38.7 ps after the mean; the ECO pads only early registers.
Coverage reads 99.97% of lines and 99.57% of branches, and the mutants
29 of 30 over all modules (the survivor is ``g_sb[7].u_sram.we`` stuck at
1) and 20 of 20 in control logic.

8 Not checked
=============

- The databases up to detailed routing are run 028's, built in a folder
  that other runs had not touched; no clean checkout built run 029 from
  synthesis on.
- The release run (``make signoff``) was not made, so the record check
  against ``runs/signoff.csv`` has not been applied to this database.
- The new ECO step was judged on the extracted result only. Its own
  report after the pads times the new clock nets without wires.
