.. ===========================================================================
.. 018_port_registers.rst : port registers held to the mean clock arrival
.. ===========================================================================

==================================================
Runs 018 and 019: port registers near the mean
==================================================

Run 017 took the SRAM clock gates through sign-off, which failed on one
item: the port skew at SS, 48.1 ps against 44.45 ps (5% of the period),
at ``eq_enable``, a flop behind no gate that the tree builder pads with
delay buffers. Runs 018 and 019 add flow steps that hold the registers on
port paths near the mean clock arrival of all ``core_clk`` registers,
which is what the port budgets count from (R10).

- Run 018 (24a50c8, views f78fa54) moves late port registers onto an
  earlier tree net of their own branch, after the tree and again in the
  ECO. It was built from an empty build folder at twelve threads.
  ``signoff run signoff/ldm.toml --record`` read **SIGNOFF FAIL** on the
  same item at the other end: 48.2 ps, at ``w1_index[19]``, 48.2 ps
  *before* the mean.
- Run 019 (02aedf5, views 51e45f9) adds clock buffers in the ECO in
  front of port registers that arrive early, and counts the first flop of
  each scan chain as a port register. It reruns run 018's build from the
  ECO on.
  ``signoff run signoff/ldm.toml --record`` on 51e45f9 read **SIGNOFF
  PASS**: 29 checks passed, none open, port skew 43.6 ps.

.. image:: 018_route.png
   :width: 350

1 Changes
=========

Run 018 (24a50c8), ``flow/ldm/clock.tcl``:

- ``port_registers`` walks from every input port (not the clocks,
  ``scan_en`` or ``test_mode``) through gates to the register pins it
  reaches (data, set and reset), and back from every output port to the
  registers that drive it. It finds 696 registers on ``core_clk``;
  sign-off lists 631.
- ``hold_port_registers`` reads each one's clock arrival midway between
  early and late, as sign-off does, against the mean from the SDC's
  ``mean_clock_arrival``. A register more than 30 ps from the mean moves
  onto the tree net of its own branch (below the same gate, 100 um at
  most, 24 loads at most) whose estimated arrival brings it nearest the
  mean, if that is within 30 ps. The clock step runs it in three measured
  rounds with placement parasitics, and the ECO runs one round on the
  extracted parasitics.

Run 019 (02aedf5), ``flow/ldm/eco.tcl``:

- ``scan_head_registers`` follows each ``scan_in`` port through its
  buffers to the SI pin of its chain's first flop. The SI pin is timed in
  the functional mode too, so sign-off lists those flops as port
  registers. The tree step counts data, set and reset pins only.
- ``delay_early_port_registers`` gives a port register or scan head more
  than 38 ps before the mean a chain of ``BUFx4`` SLVT clock buffers in
  front of its clock pin, taken as 14 ps each, enough to bring it within
  30 ps. The limit is kept near sign-off's 44.45 ps because a delayed
  register moves its own paths. The deinterleaver's output registers, 34
  to 37 ps early, launch to the output ports.

2 What ran
==========

Run 018 was built in an empty build folder, ``THREADS=12 make final``
from 20:09 to 22:02 (synthesis to GDS and extraction; the clock tree
from 20:53 to 21:06, detailed routing to 21:28, the ECO to 21:46). Views
followed and were committed as f78fa54. From 22:11 to 23:31
``SIGNOFF_JOBS=12 make record`` ran, with the project's checks from 22:11
to 22:50 on three other cores and the flow's timing report after them.

Run 019 copied run 018's build folder and ran ``THREADS=12 make final``
on 02aedf5 from 23:36, which reran the ECO and the stages after it.
The ECO ran from 23:36 to 23:54, and the fix stage, recovery, GDS and
extraction to 00:09. Views followed (51e45f9). From 00:15 to 01:31
``SIGNOFF_JOBS=12 make record`` ran, with the project's checks from 00:15
to 01:05 on three other cores. Run 019's stages before the ECO are run
018's, built at twelve threads from an empty folder, and its later stages
ran at twelve threads too. A build of 02aedf5 from an empty folder was not
made.

3 Flow
======

Table 1 gives the stages against run 017 (its flow on f6439fb).

=========================================  =======================  =======================  =======================
Stage                                      Run 017                  Run 018                  Run 019
=========================================  =======================  =======================  =======================
Cells at synthesis (sign-off's count)      110,455                  110,455                  as run 018
Clock tree: setup, hold (estimated)        -1.29 ps, +8.33 ps       -1.29 ps, +8.33 ps       as run 018
Clock tree: port registers over 30 ps,     -                        274, 16                  as run 018
moved
Global route: setup, hold, overflow        -0.69 ps, -4.32 ps, 0    -0.69 ps, -4.32 ps, 0    as run 018
Detailed route, extracted: setup, hold     +3.17 ps, -21.99 ps      +10.50 ps, -21.53 ps     as run 018
ECO: port registers over 30 ps, moved,     -                        126, 18, -               126, 18, 3 (6 buffers)
delayed
ECO, extracted: setup, hold                +3.53 ps, +5.71 ps       +5.75 ps, -0.86 ps       +5.46 ps, -2.69 ps
Recovery: speed pass, setup after          117 cells, +2.1 ps       123 cells, +2.0 ps       141 cells, +2.2 ps
Hold buffers in the final database         4,524                    4,595                    4,592
=========================================  =======================  =======================  =======================

The clock-tree stage of run 018 gave run 017's figures. Its moves of 16
writer and twiddle registers went to other leaves of the same clone
branch and did not change the worst path. At that stage the mean is
411.8 ps and the flops behind no gate sit within 30 ps of it. They leave
it only after routing, where the ECO moved ``eq_enable`` (+47.6 ps) to the
trunk net ``core_clk_root_regs`` and ``writer_closed`` (+43.7 ps) to a
delay-buffer net. 108 registers had no net in their branch that would
bring them within 30 ps, most of them 30 to 39 ps late in the writer's
clone branches or 30 to 37 ps early in the deinterleaver's.

4 Sign-off
==========

Run 018. ``signoff run signoff/ldm.toml --record -j 12`` on f78fa54 read
**SIGNOFF FAIL**: 28 checks passed and ``clocks`` failed on one item:

    port_skew/func/SS/core_clk: 0.048166 ns (at most 0.04445),
    u_writer.w1_index[19]$_SDFFCE_PN0P_/CLK at 0.3344, mean 0.3826;
    3 of 631 port registers over

The late side was solved: the latest port register was a writer
``spill_data`` flop at +43.3 ps. The three over were early:
``w1_index[19]`` (-48.2 ps), the first flop of scan chain 1 behind a
register-gate clone, and two twiddle weight registers of
``g_core[1]`` (-45.5 and -45.2 ps). The step had flagged the weight
registers (no later net in their branch) and had not seen
``w1_index[19]``, which is a port register only through its SI pin.
These figures are from an own reading of the final database with the
port registers that sign-off's audit lists, which gave sign-off's mean
(382.6 ps) and its worst register. Table 2 gives the other figures.

=============================  ====================  ====================  ====================  ============
Figure                         Run 013 (release)     Run 017               Run 018               Limit
=============================  ====================  ====================  ====================  ============
Setup, worst at SS             +2.195 ps             +2.131 ps             +2.036 ps             0
Hold, worst at FF              +5.961 ps             +8.791 ps             +8.198 ps             0 (5 planned)
Hold, worst at SS              +26.6 ps              +27.7 ps              +27.7 ps              0
Clock slew at TT               54.1 ps               48.94 ps              52.18 ps              60 ps
Port-register skew at SS       42.1 ps               48.1 ps (fail)        48.2 ps (fail)        44.45 ps
Clock latency (sign-off)       -                     382.3 ps              382.6 ps              -
IR drop, VDD and VSS           1.66%, 2.16%          1.46%, 1.76%          1.46%, 1.76%          3% (2.7 plan)
Power at TT                    111.58 mW             101.14 mW             101.22 mW             -
Wire length                    767,721 um            768,676 um            769,369 um            -
Cell area                      19,272.2 um2          19,211.7 um2          19,216.8 um2          -
DRC, router violations         0, 0                  0, 0                  0, 0                  0
Mutants caught                 29 of 30, 20 of 20    29 of 30, 20 of 20    29 of 30, 20 of 20    26, 14
Gate-level bench               24 of 24              24 of 24              24 of 24              all
=============================  ====================  ====================  ====================  ============

The clock slew at TT is now at ``writer_closed`` (52.2 ps), which the
ECO hung from a delay-buffer net 70 um away.

.. image:: 018_ir_vdd.png
   :width: 300

.. image:: 018_ir_vss.png
   :width: 300

Run 019. ``signoff run signoff/ldm.toml --record -j 12`` on 51e45f9
read **SIGNOFF PASS**: 29 checks passed, none open, and frozen, antenna,
levels, faults and record not applicable. ``runs/signoff.csv`` holds its
figures. The ECO delayed ``w1_index[19]`` (-48.3 ps) and the two weight
registers (-44.8 and -44.5 ps) with two buffers each. The clock items:

    port_skew/func/SS/core_clk: 0.043571 ns (at most 0.04445),
    u_writer.spill_data[146]$_DFFE_PP_/CLK at 0.4263, mean 0.3827;
    0 of 631 port registers over

    slew/func/TT: 48.896 ps (at most 60),
    u_sequencer.u_queue.entries_used[0]$_SDFF_PP0_/CLK; 0 of 18779 pins over

Table 3 gives run 019's figures against run 018's.

=============================  ====================  ====================  ============
Figure                         Run 018               Run 019               Limit
=============================  ====================  ====================  ============
Setup, worst at SS             +2.036 ps             +2.148 ps             0
Hold, worst at FF              +8.198 ps             +9.006 ps             0 (5 planned)
Hold, worst at SS              +27.7 ps              +27.8 ps              0
Clock slew at TT               52.18 ps              48.90 ps              60 ps
Port-register skew at SS       48.2 ps (fail)        43.6 ps               44.45 ps
Clock latency (sign-off)       382.6 ps              382.7 ps              -
IR drop, VDD and VSS           1.46%, 1.76%          1.46%, 1.76%          3% (2.7 plan)
Power at TT                    101.22 mW             101.25 mW             -
Wire length                    769,369 um            769,346 um            -
Cell area                      19,216.8 um2          19,217.2 um2          -
DRC, router violations         0, 0                  0, 0                  0
Mutants caught                 29 of 30, 20 of 20    29 of 30, 20 of 20    26, 14
Gate-level bench               24 of 24              24 of 24              all
=============================  ====================  ====================  ============

The latest port register is still a writer ``spill_data`` flop, 0.9 ps
inside the limit.

.. image:: 019_ir_vdd.png
   :width: 300

.. image:: 019_ir_vss.png
   :width: 300

5 Clock tree
============

The project's checks ran on run 018's database: four-state reset (RTL and
netlist), butterfly latency, Vt mix (LVT 15.3%, RVT 77.4%, SLVT 7.3% of
127,324 cells), utilization (52.9%, aspect 1.296), floorplan, scan shift
(17 of 17), idle ratio (6.68%, 3.358 mW against 50.292 mW) and the views
against flat timing pass. The clock check fails only on the insertion
delay:

- gate depth: every SRAM clock pin at 2, and every facing register at 2;
- SRAM leads at SS: 46.1 to 54.7 ps (band 20 to 60);
- insertion of ``core_clk``: 357.5 to 477.0 ps at SS (mean 410.7, skew
  119.5 ps) and 240.6 to 318.9 ps at FF, against 300 ps.

.. image:: 018_clock_tree.png
   :width: 300

The flow's timing report (one corner and mode per session) on run 018's
database reads setup +2.04 ps at SS, hold +8.20 ps at FF and +27.74 ps at
SS, no pin over its slew limit, and four SRAM clock pins over 60 ps of
slew at SS (76.3 ps; the limit is at TT, where the worst is 52.2 ps).

6 Mutant survivor
=================

Survivor 24 (``ldm_sram_sb.sv`` line 27, the write enable of symbol
buffer 7 stuck at 1) was drawn again. A search for an input sequence
that shows it found none, and no case was added:

- A bench run with a copy of the SRAM model that flags a second read of
  a word before it is written again found no such read, and no read of an
  unwritten word, in any of the eight symbol buffers over all twelve bench
  runs.
- With ``we_in`` tied to 1 at buffer 7 alone, and at all eight buffers, in
  a scratch copy of the RTL, the bench passed its 16 items.
- An argument from the RTL, not a proof: stage 1 of each layer-3 job
  reads every pair of its half
  once, without a stall; a half is freed only when stage 1 of its last job
  is done; and the writer stores every RE of the next symbol in that half
  before the job that reads it is dispatched. A word that a mutant read
  overwrites is therefore written again before it is next read.
- A property check of that claim (SymbiYosys, PDR, with the register file
  and SRAM read data as free inputs) ran 46 minutes to frame 69 and did
  not converge. It is undecided, so it is no proof.

The same search noted that the writer's store into a buffer and stage 1's
read of it never meet in one cycle only because ``reading`` rises in the
cycle of the first read. No assertion guards that.

7 Not checked
=============

- ``port_registers`` is a superset of sign-off's list (696 against 631)
  and, in run 018, missed the scan heads. The late writer registers at
  +43.3 ps, 1.1 ps inside the limit, have no net in their own clone
  branch that would move them; other clones of the same gate were not
  tried.
- The ECO's estimates of a moved register's arrival (the registers
  already on the net, or the driver plus 4 ps and 0.05 ps a micron) and
  of a delay buffer (14 ps) were not measured against extraction except
  through the sign-off figures above.
- The project's checks on run 019 gave run 018's verdicts: every check
  passes but the clock check's insertion delay (357.5 to 477.6 ps at SS;
  gate depth 2 at every SRAM and facing register, leads 46.1 to 54.7 ps;
  Vt mix LVT 15.3%, RVT 77.4%, SLVT 7.3% of 127,327 cells; idle ratio
  6.68%; views within 5 ps). The flow's timing report and the clock-tree
  picture were made on run 018 only.
- No build of 02aedf5 from an empty folder (section 2).
- No test catches mutant 24 (section 6).
