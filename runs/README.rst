.. ===========================================================================
.. README.rst : table of implementation runs
.. ===========================================================================

================
Run records
================

1 Runs
======

Each run that decided something has a record in this folder. Table 1 lists
them with the stage each reached. Slacks are at the slow corner with the
specification's derates and uncertainty; a dash marks a figure that the
stage does not give.

=====  ==========  ===========  =========  ==========  =========  ========  =====  ===========================
Run    Commit      Stage        WNS (ps)   TNS (ns)    Hold (ps)  Overflow  DRC    Area (um2, cells + macros)
=====  ==========  ===========  =========  ==========  =========  ========  =====  ===========================
001    46aa927     synthesis    -          -           -          -         -      20,200 + 32,300
002    6e95e10     global pl.   -22,802    -31,074     -          -         -      17,210 + 32,682
003    0e89ce0     repair, dpl  -1,066     -1,204      -          -         -      20,660 + 32,682
003    0e89ce0     setup rep.   -118       -262        -          -         -      not written
004    706459c     placement    -234       -158        -          -         -      52,595 incl. macros
004    706459c     clock tree   -190       -119        -110       -         -      54,909 incl. macros
004    706459c     global rt.   -152       -100        -122       0         -      54,973 incl. macros
005    7cbe6de     placement    -25        -0.79       -          -         -      49,852 incl. macros
005    7cbe6de     clock tree   -192       -0.24       -94        -         -      52,361 incl. macros
006    4b4ee54     floorplan    -          -           -          -         -      14,937 + 32,335
007    fa86a93     sign-off     -90        -0.10       -0.2       0         0      52,626 incl. macros
008    a41e687     placement    -15        -0.25       -          -         -      49,969 incl. macros
008    a41e687     clock tree   -49        -0.34       +5.6       -         -      51,755 incl. macros
008    a41e687     recovery     -1         -0.001      -          0         0      51,852 incl. macros
008    a41e687     sign-off     -11        -0.04       -2.7       0         0      51,852 incl. macros
009    f5dfca0     clock tree   -1         -0.006      +7.4       -         -      -
009    f5dfca0     global rt.   -0.3       -0.0005     -2.0       0         -      -
009    ed4f817     ECO          -9         -0.03       -          0         0      -
009    f88d7d6     recovery     +0.1       0           -          0         0      52,353 incl. macros
009    ec676f4     sign-off     +0.09      0           +5.3       0         0      52,353 incl. macros
010    5c256a3     ECO          -4.1       -0.01       -          0         0      -
010    26f9bf7     recovery     +2.0       0           +4.6       0         0      52,356 incl. macros
010    dc4da61     sign-off     +2.0       0           +4.6       0         0      52,356 incl. macros
011    5dc58b9     clock tree   -0.01      -           +7.5       -         -      -
011    5dc58b9     global rt.   -2.8       -           -0.25      -         -      -
011    5dc58b9     final        +2.0       0           +4.0       0         0      -
012    e306524     clock tree   -1.3       -0.006      +7.4       -         -      -
012    e306524     global rt.   -0.35      -0.0008     -2.0       0         -      -
012    e306524     recovery     +2.2       0           +6.0       0         0      52,359 incl. macros
012    dc0c750     sign-off     +2.2       0           +6.0       0         0      52,359 incl. macros
013    2545f7d     recovery     +2.2       0           +6.0       0         0      52,359 incl. macros
013    2545f7d     sign-off     +2.2       0           +6.0       0         0      52,359 incl. macros
014 A  2545f7d+    clock tree   -1.3       -0.002      +8.3       -         -      -
014 A  2545f7d+    global rt.   -0.69      -0.0007     -4.3       0         -      -
014 A  2545f7d+    ECO          +3.5       0           +5.7       0         0      -
014 B  2545f7d+    clock tree   -129       -21.6       +8.1       -         -      -
015    b100c66     recovery     +2.1       0           -          0         0      52,298 incl. macros
016    af6b0e8     recovery     +2.1       0           -          0         0      52,298 incl. macros
017    f6439fb     recovery     +2.1       0           +8.8       0         0      52,298 incl. macros
017    47e536e     sign-off     +2.1       0           +8.8       0         0      52,298 incl. macros
018    24a50c8     recovery     +2.0       0           -          0         0      52,303 incl. macros
018    f78fa54     sign-off     +2.0       0           +8.2       0         0      52,303 incl. macros
019    02aedf5     recovery     +2.2       0           -          0         0      52,304 incl. macros
019    51e45f9     sign-off     +2.1       0           +9.0       0         0      52,304 incl. macros
020    f85023b     recovery     +2.2       0           -          0         0      52,304 incl. macros
021    f85023b+    clock tree   +0.59      0           +4.9       -         -      51,124 incl. macros
022    (scratch)   segment      -          -           -          0         0      -
023 D  350352e     clock tree   -3.46      -0.014      -          -         -      51,244 incl. macros
023 D  b4a73fa     global rt.   -0.19      -           -12.97     0         -      -
024    749844a     recovery     +2.2       0           -          0         0      52,304 incl. macros
025    02ae1de     recovery     +2.1       0           -          0         0      51,393 incl. macros
025    ebba781     recovery     +2.1       0           -          0         0      51,393 incl. macros
025    909c903     sign-off     +2.1       0           +6.3       0         0      51,393 incl. macros
026    ebba781+    route        -          -           -          0         0      -
027    22b587d     recovery     +2.1       0           -          0         0      51,393 incl. macros
027    22b587d     sign-off     +2.1       0           +6.3       0         0      51,393 incl. macros
028    ec3fab0     recovery     +2.1       0           -          0         0      51,506 incl. macros
029    b6015b9     recovery     +2.0       0           -          0         0      51,507 incl. macros
029    b6015b9     sign-off     +2.0       0           +8.7       0         0      51,507 incl. macros
=====  ==========  ===========  =========  ==========  =========  ========  =====  ===========================

Runs 001 to 004 are of the trial netlist (25c1aed and earlier); runs 005
to 007 are of the RTL proposed for freeze, and run 008 of the RTL with
registered gate enables (8578503), run 009 of the same RTL with the
rebuilt clock tree, grid and timing loading. Run 010 took run 009's routed
database through a new ECO, a fix stage and recovery; its sign-off run
read SIGNOFF PASS. Run 011 is a trial of synthesis without register gates
on the SRAM-facing flops, from an empty build folder on a branch of its
own, with no sign-off run. Run 012 is release 1.0: the flow from a clean
checkout of e306524 with an empty build folder, and sign-off under the
release bars on dc0c750, which read SIGNOFF PASS. Run 013 built the
same database again on 2545f7d (equal byte for byte) for the record run,
which read SIGNOFF PASS and wrote ``signoff.csv``. Run 014 holds two
trials of equal gate depth at the SRAMs, each 2545f7d with the patch of
the same name in this folder (``2545f7d+``), judged at the clock tree and,
for trial A, at global route. Runs 015 to 017 took trial A through the
flow and sign-off on main's branch of history (`run 017's record
<017_sram_gates.rst>`__): the gate depth is equal and every own check but
the insertion delay passes, but run 017's sign-off read SIGNOFF FAIL on
port skew (48.1 ps against 44.45 ps), so the change was backed out of main
and is kept as ``017_sram_gates.patch``; main's RTL and flow are again
those of run 013.
Run 018 added flow steps that hold port registers near the mean clock
arrival, built from an empty build folder at twelve threads; its sign-off
read SIGNOFF FAIL on port skew at the early end (48.2 ps). Run 019 reran
run 018's build from the ECO with early port registers delayed (`the
record of runs 018 and 019 <018_port_registers.rst>`__). Its stages up to
detailed routing are those that run 018 built at twelve threads from an
empty folder, and the ECO and the later stages were rerun in a copy of
that folder, so run 019 is not a release. Its sign-off read SIGNOFF PASS
and wrote ``signoff.csv``, and main's RTL, flow and views are now run
019's. Run 020 built main (f85023b) from an empty build folder at twelve
threads: every database equals run 019's byte for byte, and its record
adds the flow's timing report and the clock tree of main's database (`run
020's record <020_rebuild.rst>`__). Run 021 is a trial of a clock tree
that the flow balances by measured arrival, f85023b with
``021_own_balance.patch`` (``f85023b+``), judged at the clock tree and not
routed (`run 021's record <021_own_balance.rst>`__). Run 022 routes
repeater chains in a scratch block to measure a clock trunk's delay a
micron for the clock distribution budget (`run 022's record
<022_trunk_segment.rst>`__). Run 023 builds a tree of the project's own
from the clock pin down, a trunk with root-gate clones at its branch
points, in four variants on the trial branch merged into main with run
025, and takes variant D through detailed routing (`run 023's record
<023_clock_trunk.rst>`__); its build folder was lost with its machine
during the fix stage. Run 024 rebuilt main's flow from an empty
folder up to leakage recovery and traced the recovery log's intermediate
readings of -474.6 and -508.2 ps to stale entries of the timer's
incremental worst slack (`run 024's record <024_recovery_readings.rst>`__).
Run 025 takes run 023's tree D through the whole flow on
main and signs it off with ``--record`` (`run 025's record
<025_trunk_tree.rst>`__): its first sign-off failed on six slew pins,
the root-gate clones' shared tie net, which a fix-stage step now splits,
and the second, on the fix stage rebuilt, read SIGNOFF PASS.
Run 026 is a trial of run 025's clock stage with its wires estimated from M6, ebba781 with
``026_clock_wire_m6.patch``, taken to detailed routing only (`run 026's
record <026_clock_wire_m6.rst>`__).
Run 027 is release 1.1: ``make signoff`` from a clean checkout of 22b587d
with an empty build folder, whose databases equal run 025's byte for
byte, and ``make record`` on the same database (`run 027's record
<027_release.rst>`__). Its record also traces the hold buffers to the
paths they serve.
Run 028 lays out the RTL of ec3fab0 (slot numbers, port reset copies,
SRAM hold derate) with release 1.1's flow, with the project's checks and
part of the sign-off command's, and no full sign-off run (`run 028's
record <028_slot_numbers.rst>`__).
Run 029 runs the ECO of b6015b9, which pads the port registers that the
tree left early, on run 028's routed database, and ``make record`` on its
final database (`run 029's record <029_port_pads.rst>`__).
Sign-off rows are the sign-off
command's (run 008's had not finished, so its row holds the checks that
had reported; from run 009 on, hold is at FF); the other rows are the flow's own timing, with DRC markers
from the router.

`The record of run 008's views <008_views.rst>`__ gives the hand-off
views written from run 008's final database and their comparison with
flat timing.

Run 017, the SRAM clock gates, is not on main. On 47e536e it read gate
depth 2 at every SRAM and facing register, SRAM leads of 46.0 to 54.7 ps,
setup +2.13 ps, hold +8.79 ps at FF, clock slew 48.9 ps at TT, IR drop
1.46% (VDD) and 1.76% (VSS) and an idle ratio of 6.55%. Its port skew of
48.1 ps, over 44.45 ps, was its one sign-off failure.

2 Clock insertion delay
=======================

The insertion delay of ``core_clk`` was 357.5 to 477.6 ps at SS in run 019
against the planned 300 ps. Three attempts on the builder's tree did not
close it:

1. SLVT tree cells, cloned register gates and a root buffer at the pin
   took the tree from 458 to 632 ps to 358 to 482 ps at the clock-tree
   stage on run 008's placement (microarchitecture, section 1.1). Without
   the builder's delay buffers its deepest path takes about 406 ps there,
   and the buffers pad the other branches past it (`run 017's record
   <017_sram_gates.rst>`__, section 5.2).
2. Removing the delay buffers wherever no register falls under the
   earliest arrival took the latest register from 493.4 to 480.8 ps and
   setup to -41.5 ps on run 017's clock-tree database. It was rejected.
3. Run 021 lets the builder build only inside each unit and pads the
   branches by measured arrival. It reads 313.4 to 411.1 ps at the
   clock-tree stage against run 019's 386.2 to 493.4 ps, with better setup
   and fewer hold buffers. It is not routed, since it misses 300 ps there.

What limits all three is the depth below the root gates at the north-edge
clock pin. The builder's unit trees take 395 ps on the deepest path of run
021 before any balancing. A tree of the project's own down to each leaf is
not built. An estimate from run 021's trunk segments puts a tree with
default-width clock wires at about 315 ps after extraction for the
farthest register, 388 um from the clock pin (`run 021's record
<021_own_balance.rst>`__, section 3).

A fourth attempt built that tree: a trunk from a root buffer at the pin
through eight hubs to root-gate clones at the register clusters, one
level of leaf buffers and pads balanced by measured arrival (runs 023 and
025). Release 1.1 (run 027) reads 292.8 to 370.2 ps at SS. Without its
pads the tree reaches every register within 297.4 ps, and the pads,
sized on estimated parasitics, set the miss; estimating the clock wires
from M6 in run 026 moved the latest register by 1.6 ps. The SRAM clock
pins, 263 to 295 ps deep, and their leads of at least 20 ps put a floor
near 315 ps under a tree balanced on extracted parasitics
(``signoff/pending``).

3 SRAM gate depth
=================

The gate depth at the SRAMs took four attempts:

1. Run 011, the synthesis setting ``sram_facing_ungated``, added 45 ps of
   insertion delay and clock slew of 67.4 ps at TT (`run 011's record
   <011_gate_depth.rst>`__). The setting stays off.
2. Run 014 B ungated the facing flops alone. It failed setup at the clock
   tree (-129 ps, `run 014's record <014_gate_depth_trials.rst>`__).
3. Runs 015 to 017 gate each SRAM's clock by its access enable (`run 017's
   record <017_sram_gates.rst>`__). Sign-off failed on port skew, 48.1 ps
   at ``eq_enable``, a flop behind no gate that the tree pads, and the
   change was backed out.
4. Runs 018 and 019 add the port-register steps (`the record of runs 018
   and 019 <018_port_registers.rst>`__). Run 018 failed on port skew at the
   early end, 48.2 ps at the first flop of a scan chain. Run 019 delays the
   early registers in the ECO and passes, so the SRAMs and every facing
   register sit behind two gates.
