.. ===========================================================================
.. 027_release.rst : release 1.1, synthesis to sign-off from a clean checkout
.. ===========================================================================

=====================================================
Run 027: release 1.1 from a clean checkout
=====================================================

Run 027 is the release run of 1.1. Commit 22b587d, main with run 025's
views and record, was cloned into a new folder whose ``build`` link named
an empty folder, and ``THREADS=12 SIGNOFF_JOBS=12 make signoff`` was
started there on twelve cores. The one make built synthesis to GDS and the
hand-off views, ran ``signoff run signoff/ldm.toml --release`` and then
the project's checks, with no step repeated and no file changed in the
clone. ``make record`` then ran on the same database.

.. image:: 027_route.png
   :width: 300

.. image:: 027_clock_tree.png
   :width: 300

The first picture shows the routed database before fill (recovery's
output), the second the clock tree of the final database with its
extracted parasitics at SS, coloured by arrival from blue (early) to red
(late), with the SRAM clock pins as black squares. Both show the same
layout as run 025's pictures.

1 What ran
==========

On 2026-12-23, at twelve threads:

- 01:03: clean clone of 22b587d, empty build folder, ``THREADS=12
  SIGNOFF_JOBS=12 make signoff``.
- 01:03 to 03:05: synthesis to GDS and extraction (2 h 2 min). Stage
  outputs: synthesis 01:05, placement 01:44, clock tree 02:01, global
  route 02:10, detailed route 02:27, ECO 02:47, fix stage 03:01, recovery
  and final database 03:03, GDS 03:04.
- 03:05 to 03:09: the hand-off views (``make -j3 build-views``).
- 03:08 to 04:24: ``signoff run signoff/ldm.toml --release -j 12``
  (1 h 16 min).
- 04:24 to 05:02: the project's checks; the make ended with an error on
  the clock check (section 3).
- 04:25 to 05:49: ``signoff run signoff/ldm.toml --record -j 8`` on the
  same build folder from a second clone of 22b587d, with an output folder
  of its own (the command that ``make record`` runs). It read SIGNOFF
  PASS with 29 checks passed, and the ``runs/signoff.csv`` that it wrote
  equals the committed one (run 025's record) byte for byte. A first start
  beside the release's sign-off at 03:10 was stopped after 15 minutes,
  since the two runs left 11 GB of the machine's 47 GB free.

Every database of the build equals run 025's byte for byte (``cmp``):
the netlist, every ``.odb`` from the floorplan to the final database, the
DEF and the final netlist. The SPEF files differ only in their ``*DATE``
line, and the GDS only in the time stamps of its library and structure
records (162 of 25,945,781 records, compared record by record). The 14
small views that the build wrote equal the committed ones byte for byte.
So the flow's figures are run 025's (`run 025's record
<025_trunk_tree.rst>`__, sections 2 and 3), and the clock-tree stage's log
gives the same lines:

::

  [INFO FLW-0097] core_clk: 18687 registers, arrival 325.5 to 370.0 ps, mean 353.2 ps
  [INFO FLW-0090] 642 port registers and scan heads on core_clk (71 on no core_clk tree),
                  mean arrival 328.8 ps at slow, furthest 23.6 ps, 0 over 30.0 ps

2 Sign-off
==========

``signoff run signoff/ldm.toml --release -j 12`` read **SIGNOFF PASS**
under the release bars: 30 checks passed, none failed and none open;
frozen, antenna, levels and faults not applicable. ``lock`` compared the
locked files (3 of 3), ``rebuilt`` found the 14 committed views equal to
this build's, and ``record`` found its 23 figures within their bars of
``runs/signoff.csv``, which held run 025's record. The command's last
line:

::

  SIGNOFF PASS ldm: 30 passed; not applicable: frozen, antenna, levels, faults

Table 1 gives the figures nearest their limits, against release 1.0.

=============================  =======================  =======================  ================
Figure                         Release 1.0 (run 012)    Release 1.1 (run 027)    Limit
=============================  =======================  =======================  ================
Setup, worst at SS             +2.20 ps                 +2.11 ps                 0
Setup, shift mode at SS        -                        +7,189 ps                0
Hold, worst at FF              +5.96 ps                 +6.32 ps                 0 (5 planned)
Hold, worst at SS              +26.6 ps                 +23.1 ps                 0
Clock slew at TT               54.1 ps                  52.2 ps                  60 ps
Port-register skew at SS       42.1 ps                  27.6 ps                  44.45 ps
IR drop, VDD and VSS           1.66%, 2.16%             1.36%, 1.49%             3% (2.7 planned)
Power at TT, workload          111.6 mW                 96.9 mW                  -
Cell area                      -                        18,307 um2               -
Wire length                    767,720 um               760,718 um               -
=============================  =======================  =======================  ================

The worst VDD drop lies at a trunk hub on the north edge (9.53 mV), the
worst VSS drop at a work-buffer SRAM (10.4 mV). Every figure equals run
025's record.

3 Project checks
================

The project's checks ran after the sign-off command in the same make
(``scripts/signoff.sh``). Table 2 gives them. The clock check stops after
its slow corner fails, so its fast corner was run by itself on the same
database afterwards (``CORNER=fast``, ``scripts/checks/clock_tree.tcl``).

====================================  ==========================================================  ======
Check                                 Figure                                                      Result
====================================  ==========================================================  ======
Four-state reset                      RTL and netlist, no control output unknown after reset      pass
Symbol-buffer port                    12 runs                                                     pass
Butterfly latency                     12 cycles at radix 5                                        pass
Vt mix                                LVT 15.4%, RVT 79.5%, SLVT 5.1% of 124,214 cells            pass
Utilization                           52.0% (cells 18,711.7 um2, macros 32,681.8 um2)             pass
Floorplan                             core 275.78 x 358.56 um, 49.9% at placement                 pass
Scan shift                            17 chains                                                   pass
Clock tree at SS                      core_clk 292.8 to 370.2 ps, mean 324.1, limit 300;          FAIL
                                      SRAM leads 41.5 to 54.8 ps; gate depth equal
Clock tree at FF (run after)          core_clk 188.0 to 248.0 ps, mean 207.6; SRAM leads 37.6     pass
                                      to 44.7 ps; gate depth equal
Idle ratio                            11.12% (5.116 mW idle against 46.013 mW load, TT);          pass
                                      clock group 18.58 mW load, 4.60 mW idle
Views against flat timing             every port within 5 ps at SS, TT and FF; worst 2.88 ps      pass
====================================  ==========================================================  ======

So the make ended with an error on the clock check alone, and the design
is not signed off. The insertion miss and what limits it stand in
``signoff/pending`` (``clock_insertion``) and in run 025's record,
section 3: without its pads the tree reaches every register within
297.4 ps, and the pads, sized at the clock-tree stage on estimated
parasitics, take the latest register to 370.2 ps.

4 Hold buffers
==============

``scripts/hold_buffers.tcl`` (``make hold-report``) gives each chain of
hold buffers in the final database the worst hold path through its first
buffer at FF, with the functional constraints and the test inputs free,
as the flow repairs hold. Table 3 sums the 4,691 buffers by the kind of
path. Skew is the capture clock's arrival less the launch clock's.

=============================  ======  =======  ===========  ==================
Path                           Chains  Buffers  Median skew  Worst slack after
=============================  ======  =======  ===========  ==================
Register QN to register SI     1,776   2,269    +2.6 ps      +6.3 ps
Input port to register D       475     1,000    -            +12.7 ps
Register QN to SRAM input      505     736      -36.1 ps     +17.5 ps
Register QN to register D      553     681      +10.8 ps     +9.2 ps
Input port to register SI      4       5        -            +14.9 ps
=============================  ======  =======  ===========  ==================

Half of the buffers lie on scan shift paths, where a register's QN drives
the next register's SI with no logic between them. Their skew is near
zero (1,753 of the 2,269 buffers at -10 to +10 ps), so they are set by the
scan flop's SI hold time and the flow's 10 ps hold margin against its
clock-to-output, not by the tree. The input ports carry the
specification's minimum input delay of 0 into registers clocked near the
mean arrival, and the SRAM inputs have a hold time of 50 ps, which the
SRAM clock's lead at FF (median 36.1 ps) and the launching register's
clock-to-output do not cover. Only the register data paths follow the
tree's skew, and they hold 681 buffers. So the plan of 2,296 cannot be
met by the clock tree alone; the shift paths would need another scan
order or flop, which is not tried.

5 Not checked
=============

- The clock stage of 5ca76b5, which follows this release on main and
  moves the stage's single-use steps into ``flow/scripts/cts.tcl``, was
  compared with 22b587d's at three threads on this placement (byte-equal
  ``4_cts.odb``), not at twelve, and the later stages were not run on it.
- The hold-buffer classes rest on one path per chain, the worst through
  its first buffer; a chain that serves several endpoints is counted
  under that path alone.
