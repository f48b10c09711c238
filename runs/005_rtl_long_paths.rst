.. ===========================================================================
.. 005_rtl_long_paths.rst : RTL changes for the long placed paths
.. ===========================================================================

================================================
Run 005: RTL changes on the long placed paths
================================================

Run 003 left 5,700 failing endpoints after electrical repair, led by the
sequencer's job register (-1,066 ps) and the deinterleave writer's port
register (-1,034 ps). A report of the worst paths into every unit was
taken from the repaired placement of that netlist, and each unit was then
changed in the RTL. This run synthesizes and places the result at commit
0d24b55 with ``make place`` into a separate build folder (four threads).

Changes
=======

Table 1 lists the cause found in each unit and its change. Unit figures
come from a synthesis of the unit alone with the flow's mapping, at the
slow corner, without wires or buffers.

======================  =============================================  ===================
Unit                    Cause and change                               Worst path (ps)
======================  =============================================  ===================
Sequencer and queue     A queue-entry and layer select of 370 loads    6,117 to 408
                        picked the job fields. The job is now issued   (job register)
                        over three cycles from registered one-hot
                        selects, which stage 1 hides.
Reset distribution      One synchronized reset reached every unit      not measured alone
                        through ten repair buffers (about 530 ps).
                        Each unit now takes a registered copy.
Input writer            ``eq_ready`` was a function of the slot        1,536 to 575;
                        framing and half state and enabled the whole   ``eq_ready`` 362 to 74
                        pipeline. It now leaves a flop, with a spill
                        register, and the stall terms are registered.
Inverse DFT engine      Wide word and radix selects (up to 523         4,816 to 979
                        loads), unbalanced multiplier stages.
                        Selects are registered and copied, products
                        end each cycle in carry-save rows.
Deinterleave writer     Bank and row selects drove 128 data bits.      11,398 to 651
                        They are now registered copies per four
                        lanes, and the port reads a cycle later.
Demapper, weight unit   The LLR scale fanned out to 16 lanes, the      2,815 to 612;
                        gain multiply sat in one stage. Scale copies   1,183 to 721
                        per lane, the multiply over two stages.
======================  =============================================  ===================

The bench passes all 12 runs on the merged RTL (``signoff run --only
lock,design,bench,mutants``): layer_cycles 5,875, symbol_cycles 23,516.
The four-state reset simulation and the butterfly latency check pass.
Mutants are 26 of 30 and 19 of 20, which passes the tool's bars but leaves
four survivors; two of them are in the demapper's new shift and rounding
logic, and the bench has no case with a large enough gain shift. Better
cases are open.

Synthesis
=========

The merged RTL synthesizes to 110,770 cells (from 141,203), 14,777 um2 of
standard cells and 32,682 um2 of SRAMs. Table 2 gives the count by unit.

=====================================  ========  ==========  ==========
Unit                                   Plan      Run 001     Run 005
=====================================  ========  ==========  ==========
Butterfly cores (two)                  14,000    57,640      37,659
Twiddle generators (two)               8,000     20,147      14,120
Engine control, words, reader, drain   6,000     13,294      13,156
Demapper and descrambler               5,000     20,826      20,550
Deinterleave writer                    6,000     10,225      9,418
Input writer and SECDED                5,500     6,636       6,829
Sequencer, queue and contexts          2,500     6,702       5,532
Weight unit                            1,500     2,147       2,000
Register file and crossings            1,500     1,376       1,436
Total                                  50,000    139,862     110,770
=====================================  ========  ==========  ==========

Placement
=========

``make place`` with ``BUILD=build/next`` took the netlist through the
floorplan, scan swap, global placement, chain stitching, electrical repair
and setup repair, with the same settings as run 004. Timing is at the slow
corner with ideal clocks, 5% OCV, the SRAMs' 10% derate and 27 ps of
uncertainty.

.. image:: 005_placement.png
   :width: 350

Table 3 compares the placed figures with run 004, which placed the trial
netlist with the same flow.

===================================  ======================  ======================
Item                                 Run 004 (25c1aed)       Run 005 (0d24b55)
===================================  ======================  ======================
Cells at synthesis                   141,203                 110,770
Core                                 282.74 x 367.47 um      275.78 x 358.56 um
Failing endpoints after repair of    5,939                   1,643
slew and capacitance
Worst slack after that repair        -1,136.7 ps             -570.1 ps
Worst slack after setup repair       -233.6 ps               -24.6 ps
Total negative slack                 -157.7 ns               -0.79 ns
Flavour moves of the setup repair    5,412                   3,890
Instances, area, utilization         161,604, 52,595 um2,    127,541, 49,852 um2,
                                     50.7%                   50.4%
Vt mix (LVT, RVT, SLVT)              19.0%, 77.2%, 3.7%      19.6%, 77.2%, 3.2%
===================================  ======================  ======================

The placed worst slack of -24.6 ps is within 5% of the period (-45 ps).
The worst path now starts at a butterfly core's slot-sum select, a SDFHx1
whose QN drives 19 loads at a 275 ps slew, and runs through the 34-bit
final adder of the core's low sum:

::

   Startpoint: u_idft.g_core[0].u_butterfly.g_slot_sum[1].second_select[1]$_DFF_P_
     19   25.5  275.5  155.9  155.9 ^ .../second_select[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
      1    0.6   14.0   53.5  858.2 ^ _126978_/Y (XOR2x2_ASAP7_75t_R)
                            858.3   data arrival time
                            -24.6   slack (VIOLATED)

The scan shift simulation (``scripts/checks/scan_shift.sh``) ran on the
netlist written from this placement: all 17 chains pass, 16 ``core_clk``
chains of 1,157 or 1,158 flops and the ``apb_clk`` chain of 87, with the
odd-length chains returning the pattern inverted.

The idle-power check (``scripts/checks/idle_ratio.sh``) ran the
workload on the same netlist and compared standard-cell power at TT with
placement parasitics: 52.07 mW over the load window, 1.00 mW over the idle
window with ``core_clk`` running, a ratio of 1.92% against the limit of
15%. The figure is an estimate until it runs on the routed netlist with
extracted parasitics.

Clock tree
==========

The clock tree stage (``flow/scripts/cts.tcl``, four threads) then ran on
this placement. After its setup repair only the root gates' enables fail:
the worst slack is -192.1 ps at ``u_writer_gate``'s enable, launched at
575.1 ps of clock latency and captured at the gate's 131.5 ps, and the
total negative slack is -0.24 ns. Hold repair at the fast corner inserted
10,838 hold buffers (15,716 on the trial netlist) and left -94.3 ps; the
design grew to 52,361 um2 (53%). Both misses come from the clock tree and
are the subject of run 004's findings.

What was not run
================

Routing and sign-off were not run on this netlist. The remaining failing paths are in
the butterfly cores' sum and twiddle registers and are a few gates long
beyond the period, so the select copies can be split further or the
repair allowed a stronger flop. Four-state reset simulation of this
netlist was not run; the RTL run passes.
