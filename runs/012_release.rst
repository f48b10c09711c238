.. ===========================================================================
.. 012_release.rst : release 1.0, synthesis to sign-off from a clean checkout
.. ===========================================================================

=====================================================
Run 012: release 1.0 from a clean checkout
=====================================================

Run 012 is the release run. Commit e306524 was cloned into a new folder
whose ``build`` link named an empty folder, and ``THREADS=12
SIGNOFF_JOBS=12 make signoff`` was started there on twelve cores. The flow
built synthesis to GDS from committed files in 2 h 31 min. The sign-off
step of that make then stopped at once, as the sign-off command refuses
``--record`` together with ``--release`` ("CI and releases compare figures
with the record; write it in a run of your own"), and the make was stopped
there. The views of this build differ from the committed ones of run 010,
which the sign-off command compares with the rebuilt views, so they were
committed (dc0c750) together with the sign-off step's correction; see
section 1. The release clone was moved to dc0c750, where ``make -n
signoff`` listed no flow stage, and ``make signoff`` ran again on the same
build folder. The verdict and figures below are those of that second
``make signoff`` on dc0c750.

.. image:: 012_route.png
   :width: 350

1 What ran
==========

- 04:00: clean clone of e306524 (RTL of 8578503, flow as in run 010 with the
  fix stage's hold margin of 10 ps from a66523f and the synthesis setting
  ``sram_facing_ungated`` off), empty build folder, ``make signoff``.
- 04:00 to 06:31: every stage from synthesis to GDS, then the hand-off
  views. Synthesis wrote the same netlist as run 010's (byte for byte).
  Global routing read almost what run 009's did (same netlist and thread
  count, the grid of that time): before its repair, WNS -41.74 ps in both
  and TNS -9,208.9 ps against -9,215.3 ps.
- 06:31: the sign-off step stopped with the command's error above, before
  any check ran; the make was stopped.
- dc0c750: the small views of this build in ``views/`` (the nine Liberty
  and arrival files and the manifest changed; the LEF, both SDC files and
  the scan description were equal), ``scripts/signoff.sh`` calling
  ``signoff run --release`` alone, and ``make record`` for the record run.
  None of these files is an input of a flow stage, and the stamps showed
  it: ``make -n signoff`` listed ``scripts/signoff.sh`` only. 1209c8f,
  also in that history, adds a damaged case to the idle check and changes
  nothing when it is not asked for.
- 06:35: ``make signoff`` on dc0c750: the views step (nothing to rebuild),
  ``signoff run signoff/ldm.toml --release -j 12``, then the project's
  checks.

The release run compares its main figures with ``runs/signoff.csv``, which
holds run 010's record, within 2% (slacks within 2% of the period). A run
with ``--record`` on this database was not made.

2 Flow
======

==================================  ===============================================
Stage                               Result
==================================  ===============================================
Clock tree                          setup -1.25 ps, hold +7.39 ps (estimated)
Global route                        setup -0.35 ps, hold -2.04 ps, no overflow
Detailed route                      0 violations
ECO                                 grid rebuilt; 2 SRAM feeds moved (leads of
                                    23.4 and 23.5 ps), 22 leaf buffers on 7 clock
                                    nets, 17 port buffers moved, 3 buffers for
                                    slews, 693 hold buffers; every signal net
                                    routed again, 0 violations
Fix                                 74 pins over the slew limit: 6 drivers upsized
                                    (5 INVx1 to INVx2, one SDFHx1 to SDFHx2), 0
                                    left; 83 hold endpoints below 10 ps, 9
                                    buffers; 157 nets routed again, 0 violations
Recovery                            setup -5.0 ps before the speed pass, +2.2 ps
                                    after (108 cells faster); slew guard 0 cells
==================================  ===============================================

Table 2 gives the flow's timing of the final database
(``scripts/timing_report.sh``, one corner and mode per session, extracted
parasitics).

======  ======  ===========  ==========  =====================  ====================
Mode    Corner  Setup (ps)   Hold (ps)   Pins over slew limit   Clock pin slew (ps)
======  ======  ===========  ==========  =====================  ====================
func    SS      +2.20        +26.56      0                      58.5
func    TT      +117.82      +16.62      0                      54.1
func    FF      +163.63      +5.96       0                      52.4
shift   SS      +7,207.27    +26.56      0                      58.5
shift   TT      +7,468.63    +16.62      0                      54.1
shift   FF      +7,610.07    +5.96       0                      52.4
======  ======  ===========  ==========  =====================  ====================

The worst setup path at SS is a twiddle multiplier's weight sign into a
partial product (+2.2 ps); the worst hold path at FF is the writer's error
sum into the sequencer's symbol record (+5.96 ps), the same path as run
010's 4.61 ps. Hold buffers: 5,367 (run 010: 5,331).

3 Sign-off
==========

``signoff run signoff/ldm.toml --release -j 12`` on dc0c750, from
06:36 to 08:01 (1 h 25 min), read **SIGNOFF PASS** under the release bars:
30 checks passed, none failed, none open; frozen, antenna, levels and
faults not applicable. ``rebuilt`` compared the 14 committed views with
those of this build (all equal, the Liberty files entry by entry), and
``record`` found its 23 figures within 2% of ``runs/signoff.csv`` (run
010's record). Table 3 gives the figures nearest their limits.

=============================  ====================  ====================  ============
Figure                         Run 010               Run 012               Limit
=============================  ====================  ====================  ============
Setup, worst at SS             +2.02 ps              +2.20 ps              0
Hold, worst at FF              +4.61 ps              +5.96 ps              0 (5 planned)
Hold, worst at SS              +28.4 ps              +26.6 ps              0
Signal slew at SS              0.318 ns, 0 pins      0.315 ns, 0 pins      0.32 ns
Clock slew at TT               54.1 ps, 0 pins       54.1 ps, 0 pins       60 ps
Port-register skew at SS       41.9 ps               42.1 ps               44.45 ps
IR drop, VDD and VSS           1.67%, 2.16%          1.66%, 2.16%          3% (2.7 plan)
Power at TT                    111.6 mW              111.6 mW              -
Wire length                    767,584 um            767,720 um            -
DRC, router violations         0, 0                  0, 0                  0
LVS (traced)                   pass                  pass                  -
Mutants caught                 29 of 30, 20 of 20    29 of 30, 20 of 20    26, 14
Gate-level bench               24 of 24              24 of 24              all
=============================  ====================  ====================  ============

The worst VDD and VSS drops are at clock buffers of the back end between
the two work buffers (``clkbuf_3_4_0_back_clk_regs``, 11.6 mV, and
``clkbuf_5_16__f_back_clk_regs``, 15.1 mV).

.. image:: 012_ir_vss.png
   :width: 300

.. image:: 012_ir_vdd.png
   :width: 300

The worst paths, as the sign-off command printed them (``u_idft.g_core``
shortened to ``core``):

- setup, func, SS, +2.195 ps: ``core[1].u_butterfly.g_twiddle[0].weight_im_negative[0]/QN``
  to ``core[1].u_butterfly.g_twiddle[0].partial[17]/D``;
- setup, shift, SS, +7,207.3 ps: ``apb_paddr[10]`` to ``u_regs.apb_prdata[9]/D``;
- hold, func and shift, SS, +26.558 ps: ``core[0].u_butterfly.rounded[12]/QN``
  to ``core[0].u_butterfly.rounded[11]/SI``;
- hold, func and shift, FF, +5.961 ps: ``u_writer.sym_err_sum[20]/QN`` to
  ``u_sequencer.record_err_sum[0][20]/D``.

The worst hold path at FF is the writer's error sum into the sequencer's
symbol record, +5.96 ps, which meets the 5 ps kept for the SoC; run 010
read 4.61 ps on the same path.

4 Own checks
============

The project's checks ran twice on this database: once called one by one
while the sign-off command ran (three threads, on the cores it left free),
and once from ``make signoff`` after it (``scripts/signoff.sh``).
Table 4 gives the first run's figures. The second, ``make signoff``'s
(twelve threads, 08:01 to 08:29), gave the same verdicts and the same
figures where both print them (idle ratio 6.94%, 17 of 17 chains,
insertion 325.9 to 439.5 ps): "passed: build_views signoff reset_x latency
vt_mix utilization floorplan scan_shift idle_ratio views; failed:
clock_tree". ``make signoff`` therefore ends with an error, on the two own
misses of section 5.

==============================  ====================================================
Check                           Run 012
==============================  ====================================================
Reset, four-state               RTL and netlist: every output known after reset: pass
Butterfly latency               pass
Vt mix                          LVT 15.2%, RVT 77.6%, SLVT 7.3% of 128,077 cells: pass
Utilization                     53.0% of the core (macros 33.1%, standard
                                cells 19.9%; run 010: 52.9%), aspect 1.296: pass
Floorplan                       frozen outline, 17 chains (16 of 1,167 or 1,168
                                flops and one of 87): pass
Scan shift                      17 of 17 chains: pass
Views against flat timing       every port within 5 ps at SS, TT and FF (worst
                                +3.50 ps setup and -2.83 ps hold at
                                ``llr_data[122]``, SS): pass
Idle ratio                      6.94%: pass (section 6)
Clock tree, SS                  insertion 325.9 to 439.5 ps (fail, 300 planned);
                                SRAM leads 25.2 to 49.2 ps (pass); gate depth:
                                SRAM pins at 1, 89 of 91 and 520 of 522 facing
                                registers at 2 (fail)
Clock tree, FF                  insertion 221.0 to 296.5 ps; leads 12.8 to 34.5
                                ps (at least 0: pass); gate depth as at SS (fail)
Hold buffers                    5,367 (run 010: 5,331)
==============================  ====================================================

5 Clock tree
============

``scripts/checks/clock_tree.tcl`` on the final database with its
extraction (Table 5, SS). The SRAM leads lie in the 20 to 60 ps band at
SS (25.2 to 49.2 ps) and are positive at FF (12.8 to 34.5 ps); the
insertion delay at SS and the gate depth fail as in run 010.

=====================  ======  ================  =========  =========
Group                  Pins    Gate depths       Mean (ps)  To mean
=====================  ======  ================  =========  =========
All registers          18,687  0: 15, 1: 4,034,  373.9      0.0
                               2: 14,638
SRAM clock pins        10      1: 10             344.2      -29.7
SRAM-facing registers  1,772   1: 20, 2: 1,752   375.2      +1.3
Multiplier registers   1,404   1: 744, 2: 660    364.5      -9.4
=====================  ======  ================  =========  =========

``core_clk`` insertion is 325.9 to 439.5 ps at SS (mean 373.9) and 221.0
to 296.5 ps at FF.

.. image:: 012_clock_tree.png
   :width: 350

6 Leakage recovery and idle power
=================================

``scripts/checks/recovery_report.sh`` (``5_3_fix`` against
``5_4_recover``, both with ``5_3_fix.spef``, one corner per session):

=================================================  ==================  ==================
Figure                                             Before recovery     After recovery
=================================================  ==================  ==================
Cells, LVT / RVT / SLVT                            17.4 / 73.0 / 9.5%  15.2 / 77.6 / 7.3%
Cell area, LVT / RVT / SLVT (%)                    36.5 / 51.8 / 11.7  35.1 / 54.8 / 10.1
Cell leakage at TT / SS (mW)                       0.481 / 3.437       0.455 / 3.264
Setup, func SS (WNS ps / TNS ns / failing)         -5.0 / -0.005 / 1   2.2 / 0.000 / 0
Setup, func FF (WNS ps)                            163.7               163.6
Setup, shift SS / FF (WNS ps)                      7,246.7 / 7,623.1   7,207.3 / 7,610.1
Hold, func and shift, SS / FF (WNS ps)             26.6 / 6.0          26.6 / 6.0
Butterfly cores, worst setup slack at SS (ps)      4.2                 2.4
Twiddle multipliers, worst setup slack at SS (ps)  26.9                2.2
Work-buffer paths, worst setup slack at SS (ps)    376.4               376.4
=================================================  ==================  ==================

The idle check (``scripts/checks/idle_ratio.sh`` at TT with the final
extraction, the workload run's two windows): 3.489 mW of standard-cell
power idle against 50.245 mW at full load, 6.94% (limit 15%). Table 7
gives the power of each unit, cells and macros, with logic counted with
the unit whose registers it feeds.

==================  =======  ================  ================
Unit                Cells    Full load (mW)    Idle (mW)
==================  =======  ================  ================
Clock tree          6,111    21.267            2.818
Hold buffers        5,367    0.159             0.001
Top level           2,428    1.923             0.166
Symbol buffers      426      11.009            1.031
(``g_sb``)
IDFT (``u_idft``)   67,553   27.611            0.323
Demapper            19,165   3.719             0.016
Deinterleaver       11,443   0.658             0.015
Input writer        6,273    0.578             0.016
Sequencer           5,705    0.178             0.179
Register file       1,584    0.210             0.211
Weights             2,031    0.086             0.003
Sum                 128,086  67.399            4.778
==================  =======  ================  ================

By group, full load: registers 11.97 mW, logic 15.24 mW, clock tree
23.04 mW, macros 17.15 mW; idle: registers 0.46 mW, logic 0.05 mW, clock
tree 2.98 mW, macros 1.29 mW (leakage). The sums hold the macros, which
the idle ratio leaves out. With ``DAMAGE=2`` (the cells of ``u_idft`` left
out of the unit rows) the check failed on run 010's database, as it must:
"the units add up to 39.794 mW, the design to 67.405 mW".

7 Hold margin: what the fix stage sees
======================================

Run 010 ended at 4.61 ps of hold at FF with the fix stage's margin at 7 ps,
and run 011 at 4.01 ps with 10 ps. This build, with 10 ps, ends at 5.96 ps.
Two causes of the gap between the fix stage's view and the final timing
were measured alongside this run, both on databases of runs 010 and 011 (trial
databases, not this build):

- Corners in one session. The fix stage loads the slow corner first and
  the fast one second. With two corners loaded, the second one does not
  get its own library's pin capacitances: on run 011's fixed database and
  parasitics, the clock nets of its worst hold path read about 0.3 fF less
  at the fast corner than with the fast corner alone, and the path read
  +8.40 ps against +4.01 ps (the figure that sign-off's one-corner session
  gives). With the fast corner loaded first the path read +4.01 ps, and the
  slow corner then read the fast pin capacitances (setup -51.5 ps and 816
  pins over the slew limit on run 010's ECO database, which the slow-first
  session of run 010's fix stage read as -4.36 ps and 65 pins).
- Estimated wires of the repaired nets. On run 010's ECO database with the
  fast corner first, the writer's error sum path read +4.43 ps before the
  hold repair and +10.21 ps after it, with no buffer added on the path
  itself: its data arrived 5.8 ps later in the repair's view, most of it
  at the launch register's output and the first buffer. After routing
  and extraction the same path reads +4.98 ps. Estimated wires on the
  nets that the repair touched are the likely cause; which net took the
  extra load was not traced.

A trial of the fast-first order on run 010's ECO database (a local branch,
not merged) ended at 4.98 ps, so the order alone does not close the
margin there; a second fix pass on the first one's extraction was started
and stopped unfinished when this build's own figure, 5.96 ps, met the
5 ps target. The flow is unchanged.

8 Not checked
=============

- No ``--record`` run on this database: the release compares with run
  010's record (section 1).
- The make that built the flow was stopped at its sign-off step, and the
  sign-off ran from a second ``make signoff`` on dc0c750 on the same build
  folder (section 1).
- The SRAM gate depth is unequal and the insertion delay at SS is above
  the planned 300 ps (section 5); both stay in ``signoff/pending``.
- The worst signal slew at SS is within 2 ps of its limit (section 3).
