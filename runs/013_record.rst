.. ===========================================================================
.. 013_record.rst : the release database built again, and its record run
.. ===========================================================================

======================================================
Run 013: the release database again, and the record
======================================================

Release 1.0 (run 012) was signed off under the release bars, which compare
the main figures with ``runs/signoff.csv``, then run 010's record; the
sign-off command refuses ``--record`` in a release run, so no record had
been written from the release database. Run 013 builds that database again
and writes the record from it.

1 What ran
==========

- 08:35: 2545f7d cloned into a folder whose ``build`` link named an empty
  folder; ``THREADS=12 make final`` on twelve cores. Flow inputs are those
  of e306524 (run 012's flow); the later commits change views, scripts
  that no stage reads, and documents.
- 08:35 to 11:26: synthesis to GDS (2 h 51 min, longer than run 012's
  2 h 31 min because the trials of run 014 shared the machine).
- 11:26 to 11:32: ``make -j3 build-views``.
- 11:32 to 13:28: ``SIGNOFF_JOBS=12 make record``, that is ``signoff
  run signoff/ldm.toml --record -j 12``.
- 11:36 to 12:37: the project's checks of ``scripts/signoff.sh``, called
  one by one on three other cores (not through make, which was running
  on the same build folder).

2 Same database as run 012
==========================

The views' manifest that ``make build-views`` wrote equals the committed
one of run 012 byte for byte: the GDS (SHA-256 a097768f...), the SPEF of
the three corners (85516b13...), the netlist (907bbefd...) and the netlist
with supply pins (d8683dbb...). Every small view in ``views/`` (LEF, nine
Liberty and arrival files, both SDC files, the scan description) is equal
to the one built here. The stage logs read as run 012's (clock tree
setup -1.25 ps and hold +7.39 ps; global route -41.74 ps before its repair
and -0.35 ps after, hold -2.04 ps).

3 Record run
============

``signoff run signoff/ldm.toml --record -j 12`` read **SIGNOFF PASS**: 29
checks passed, none failed, none open; frozen, antenna, levels and faults
not applicable, and ``record`` not applicable since it wrote its 21
figures to ``runs/signoff.csv`` instead of comparing them. The run took
1 h 56 min (run 012's release run 1 h 25 min), as run 014's trials shared
three of its twelve cores until noon and all twelve from 13:08.

Table 1 gives the recorded figures that differ from run 010's, which the
file held before, against the release run's (run 012) on the same
database. The other recorded figures (bench cycles and windows, synthesis
cells, die and core area, period, timed endpoints, exceptions) are
unchanged.

=============================  ============  ============  ============
Figure in runs/signoff.csv     Run 010       Run 012       Run 013
=============================  ============  ============  ============
Setup slack                    2.016 ps      2.195 ps      2.195 ps
Hold slack (FF)                4.612 ps      5.961 ps      5.961 ps
Cell area                      19,269.6 um2  -             19,272.2 um2
Power at TT                    111.588 mW    111.6 mW      111.58 mW
Wire length                    767,584 um    767,720 um    767,721 um
=============================  ============  ============  ============

Among the other figures of the run (``report.json``): hold +26.6 ps at SS
and +16.6 ps at TT, setup +117.8 ps at TT and +163.6 ps at FF, clock slew
54.1 ps at TT, port-register skew 42.1 ps, IR drop 15.1 mV (2.16%), DRC
and router violations 0, utilization 52.95%, mutants 29 of 30 and 20 of
20, gate-level bench 24 of 24, all as run 012 read them.

4 Own checks
============

Each check gave run 012's verdict and figures: four-state reset (RTL and
netlist), butterfly latency, Vt mix (LVT 15.2%, RVT 77.6%, SLVT 7.3% of
128,077 cells), utilization (53.0%, aspect 1.296), floorplan (17 chains),
scan shift (17 of 17), idle ratio (6.94%, 3.489 mW against 50.245 mW),
views against flat timing (every port within 5 ps at SS, TT and FF) pass;
the clock check fails as before, on the insertion delay (325.9 to 439.5 ps
at SS, 221.0 to 296.5 ps at FF) and the gate depth, with the SRAM leads of
25.2 to 49.2 ps at SS in their band.

5 Not checked
=============

- The pictures of run 012's record stand for this database too; none was
  drawn again.
