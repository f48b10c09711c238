.. ===========================================================================
.. 007_full_pass.rst : frozen RTL through every stage and sign-off
.. ===========================================================================

=============================================
Run 007: frozen RTL to GDS and sign-off
=============================================

The RTL proposed for freeze (7cbe6de, the RTL of 0d24b55) was taken through
every stage of the flow, from synthesis to GDS, with ``make final`` on ten
threads into ``build/ldm``, and the sign-off command was run on the result
in full, in both modes, with the configuration of fa86a93. The flow was that
of 004166c up to detailed routing; the ECO, recovery and fill stages each
stopped or went wrong once and ran again with the changes of d6200c3. The
stages up to the clock tree gave exactly the figures of run 005.

.. image:: 007_route.png
   :width: 350

Stages
======

Table 1 gives the figures of each stage at the slow corner, in the flow's
own timing; sign-off's figures for the final database are in Table 3. Before the
tree the clocks are ideal; from the tree on they are propagated, with the
port budgets counted from the mean arrival at the registers. Hold is at the
fast corner. Up to global routing the parasitics are the flow's estimates;
from detailed routing on they are extracted.

=======================  ==========  ==========  ==========  ==========================
Stage                    WNS (ps)    TNS (ns)    Hold (ps)   Area (um2, utilization)
=======================  ==========  ==========  ==========  ==========================
Electrical repair        -570.1      -212.5      -           49,835 (50%)
Setup repair             -24.6       -0.79       -           49,852 (50%)
Clock tree, repaired     -192.1      -0.24       -94.3       52,361 (53%)
Global route, before     -211.3      -7.06       -           52,361 (53%)
Global route, after      -204.0      -0.20       -100.4      52,383 (53%)
Detailed route           -116.8      -0.12       -78.8       52,383 (53%)
Timing ECO               -116.8      -0.12       -           -
Leakage recovery         -116.9      -0.13       -           52,626 (53%)
=======================  ==========  ==========  ==========  ==========================

Global routing left no overflow, with 948 mm of wire and 11.65% of the
derated resources in use (M2 24.2%, M3 29.2%, M4 9.1%, M5 6.7%, M6 4.8%, M7
0.2%). Detailed routing finished with no violation in 21 minutes (five
iterations: 19,249, 1,925, 890, 24 and 0 markers), with 741 mm of wire and
1.17 million vias. The congestion map below is of a fresh global route on
the global-route database (``scripts/congestion_image.sh``): white is no
use, yellow half and red full.
The SRAMs read as full because of their obstructions, and the rails and
straps give every gcell about a third.

.. image:: 007_congestion.png
   :width: 300

ECO and recovery
================

The ECO on the routed database read the extracted parasitics, found 2
failing setup endpoints and 2,777 failing hold endpoints at the fast
corner (worst -78.8 ps), and inserted 3,328 hold buffers, after which its
own estimate read +9.4 ps. Its first detailed route stopped on DRT-1231 (a pin
with no access point) at four flops next to new cells, on nets that still
had their old wires. The stage now destroys the wires of every signal net
and routes them again along the guides (d6200c3); that took six iterations
and left no violation.

Leakage recovery then moved cells to RVT in rounds by output slack. Its
first run reverted only cells on paths worse than the starting WNS, so the
total negative slack grew from -0.13 to -30.2 ns. A swapped cell now goes
back whenever its output slack is negative (d6200c3), and the second run
ended at -116.9 ps and -0.13 ns, as it started. The filler placer then
asked for fillers of every flavour (DPL-0050), which the fill stage now
offers.

Clock tree
==========

Table 2 gives the clock arrivals at the registers and SRAMs of the final
database with its extracted parasitics (``scripts/checks/clock_tree.tcl``,
late rising arrivals). The insertion delay misses the planned 300 ps at
both corners, and seven of the ten SRAM clocks arrive after the registers
that face them instead of 40 ps ahead. Hold buffers are counted in the
database (instances named ``hold``): 16,929 from the clock tree stage and
3,328 from the ECO, where the repair's own messages gave only their last
pass (10,838 and 7).

=======================  ======================  ======================
Figure                   SS (ps)                 FF (ps)
=======================  ======================  ======================
core_clk insertion       375.4 to 598.1          230.8 to 380.7
core_clk mean, skew      467.4, 222.6            283.2, 149.9
apb_clk insertion        185.6 to 193.1          107.0 to 111.1
SRAM lead, best          +25.3 (``g_sb[6]``)     +3.4 (``g_sb[2]``)
SRAM lead, worst         -100.9 (``g_sb[5]``)    -77.7 (``g_sb[5]``)
Hold buffers (R9)        20,257                  20,257
=======================  ======================  ======================

The SRAM clocks hang on tree nets chosen by their estimated arrival before
repair and routing moved the arrivals; the tree builder's delay buffers
that balance the root gates against the register-level gates set the
insertion delay.

Sign-off
========

``signoff run signoff/ldm.toml --record`` ran on ``build/ldm`` in both
modes, at SS, TT and FF, with parasitics extracted by the command itself.
It took 117 minutes beside other runs. Its verdict was SIGNOFF FAIL, with
24 checks passed and rtl, slack, clocks and electrical failed.
``signoff/pending`` did not exist when it started, and now lists every
failing item. Table 3 gives each check.

===========  ========  =====================================================
Check        Result    Figure or cause
===========  ========  =====================================================
lock         pass      2 of 2
design       pass      14 of 14
bench        pass      16 of 16 items, 12 runs
coverage     pass      29 points in constant code not counted
mutants      pass      survivors at ldm_idft_partial.sv:78, ldm_sram_sb.sv:14
gatesim      pass      24 of 24, synthesized and final netlists
size         pass      at most 150,000 cells
equiv        pass      final netlist proved equal to the synthesized one
rtl          fail      1,637 of 18,800 registers differ (run 006 has the cause)
structure    pass      20 unread APB inputs listed
crossings    pass      8 of 8
placement    pass      4 of 4
macros       pass      11 of 11
grid         pass      7 of 7
routing      pass      6 of 6; markers in two tiles were checked again in
                       smaller tiles and cleared
antenna      n/a       the kit has no antenna rules
power        pass      102.1 mW on the workload run at TT (SRAMs by the
                       specification's estimates)
ir           pass      VDD 2.91%, VSS 2.99% (limit 3%), fed at the M9
                       bump points
drc          pass      215 of 1,073 windows; 90,812 markers in 16 rules that
                       stock blocks also break, not judged
lvs          pass      metal traced to the cells' pins, no device deck
corners      pass      11 of 11
parasitics   pass      3 of 3
slack        fail      setup -90.2 ps at SS, 5 endpoints (``eq_valid`` to
                       ``u_writer_gate.u_icg/ENA``); hold -0.2 ps, one
                       endpoint at SS and FF in both modes
clocks       fail      port registers 75.4 ps from the mean at SS (167 of
                       628 over 44.5 ps); clock slew 145.6 ps at TT on 95 pins
electrical   fail      slew 0.44 ns against 0.32 at the root gates' SE pins,
                       33 pins at SS
sdc          pass      21 of 21
constrained  pass      19 of 19
exceptions   pass      3 of 3
goals        pass      layer cycles 125 under the bound; 23,516 per symbol
record       n/a       21 figures written to ``runs/signoff.csv``
===========  ========  =====================================================

The worst setup path at SS (``timing/func/SS/setup.rpt``) runs from the
``eq_valid`` port through the OR of the writer gate's enable terms to the
gate, which samples it at the root of the tree::

   Startpoint: eq_valid (input port clocked by core_clk)
   Endpoint: u_writer_gate.u_icg
                       0.1107    0.0210    0.9993 ^ u_writer_gate.u_icg/ENA (ICGx4_ASAP7_75t_L)
                                           0.9993   data arrival time

The worst hold paths are scan shift paths (``timing/func/FF/hold.rpt``)::

   Startpoint: u_idft.u_twiddle_upper.product_quadrant[1]$_DFF_P_
   Endpoint: u_sequencer.u_queue.set_head[1]$_SDFFE_PP0P_
                                          -0.0002   slack (VIOLATED)

Project checks
==============

Table 4 gives the project's own checks on the final database.

=========================  ========  ===============================================
Check                      Result    Figure
=========================  ========  ===============================================
Four-state reset           pass      RTL and synthesized netlist
Butterfly latency          pass      12 cycles
Vt mix                     pass      LVT 16.8%, RVT 80.9%, SLVT 2.4% of 140,007 cells
Utilization and outline    pass      53.2% of the core, aspect 1.296
Floorplan and chains       pass      16 chains of 1,157 or 1,158 flops, one of 87
Scan shift                 pass      17 of 17 chains
Clock tree                 fail      insertion 598.1 ps at SS (plan 300), 7 SRAM
                                     clocks after their registers
Idle power ratio           pass      4.53% (1.848 against 40.842 mW, TT, extracted)
=========================  ========  ===============================================

Findings
========

- The root gates' combinational enables fail at the gate (-90.2 ps after
  the ECO). The enables are registered in the RTL of 8578503 (run 008).
- The netlist could not be compared with the RTL because synthesis renamed
  and merged registers; the synthesis script of 4b4ee54 keeps them (run
  006).
- The test_mode net is not repaired (e16b874, not yet run).
- Port registers spread 75 ps around the mean arrival at SS, and some
  clock pins at TT see 146 ps of slew: the tree needs its gated branches
  balanced by the flow, with stronger leaf drivers.
- Hold is met but for 0.2 ps at one shift path, at the cost of 20,257
  hold buffers; run 008's chains by clock gate need 7,821.
- Not run: a DRC deck beyond the kit's windows that the command drew, and
  IR drop with real SRAM power (the SRAM figures are the specification's
  estimates).


