.. ===========================================================================
.. 008_flow_timing.rst : the flow's timing against sign-off on run 008
.. ===========================================================================

==============================================
Run 008: the flow's timing against sign-off
==============================================

On run 008 the flow's stages and sign-off read different slacks. Leakage
recovery ended at -1.0 ps of setup at SS, where sign-off reads -10.5 ps on
the final database (``llr_ready`` to ``u_deinterleave.llr_mask[8]``), and
no stage saw sign-off's hold miss of -2.7 ps at FF (``eq_valid`` to
``eq_enable``). Sign-off times each corner and each mode in a session of
its own, with that corner's Liberty, the SPEF read first and the mode's SDC
sourced after it.

``flow/scripts/timing_report.tcl`` times one corner and one mode in the
same way, but with the flow's own loading (``flow/lib/load.tcl``), and
``make timing-report`` runs the six sessions, three at once, on
``6_final``. The report was run on run 008's final database and SPEF in
place, through a build folder of links to them. The comparison is with
sign-off's own figures for that database (``sta.tsv``, ``setup.rpt`` and
``hold.rpt`` of each corner and mode). Its Liberty list, SRAM views, SDC
and SPEF were read from sign-off's session script. The cell libraries,
the typical SRAM views with the SDC's derates, the uncertainty, driving
cells and case analysis were already the same in both. Two causes of the
differences remained, each found by changing one thing at a time on the
final database.

Causes
======

The port budgets count from the register nearest the mean clock arrival,
which the SDC chooses (``at_mean_arrival``) while it is read. The ECO and
recovery stages read the SDC before the SPEF, so the register was chosen
on arrivals without wires (``u_idft.u_reader.offset[0]`` for ``core_clk``)
and then timed with them. With the SPEF read first, the setup WNS at SS
moved from -1.0 ps to -10.8 ps, and the worst path became sign-off's.

The kit's ICG views time the falling ``CLK`` to ``GCLK`` arc a second time
under the condition ``(ENA) + (!ENA * SE)``. Where a constant makes that
condition true, OpenSTA passes no clock edge through the gate. The two
gates whose enable is tied high (``u_seq_gate`` and ``u_regs_gate``) then
left 2,133 registers unclocked while the SDC was read, because the flow
released those enables only after ``read_sdc``. Their absence moved the
mean arrival at SS from 456.65 to 456.84 ps, and another register was
chosen (``u_demapper.shifted_sh[0][13]`` against sign-off's
``u_demapper.llr0_l3[3][1]``). In shift mode ``test_mode`` makes the
condition true at every gate, and only 19 of 18,779 flops kept a clock.
Sign-off reads that arc without its condition.

Fix
===

``read_timing_libraries`` now reads each sequential library from a copy in
``build/liberty`` with only that condition removed, and fails if a library
with ICG cells has none to remove. The release of tied enables in
``read_constraints`` and its exception in ``check_constrained`` are gone.
The ECO and recovery stages read the SPEF before the SDC. The TT corner
joined the corner list of ``flow/ldm/setup.tcl`` as ``typical``.

Table 1 compares sign-off with the report under the loading before the fix
(kit views with released enables, SDC before SPEF, as in recovery) and
after it. Every figure is the worst slack in ps on run 008's final
database.

======  ======  =====  ==========  ===============  ===============
Mode    Corner  Check  Sign-off    Flow, before     Flow, after
======  ======  =====  ==========  ===============  ===============
func    SS      setup  -10.53      -0.99            -10.53
func    SS      hold   +11.96      -2.75            +11.96
func    TT      setup  +115.99     +109.43          +115.99
func    TT      hold   +0.56       +6.44            +0.56
func    FF      setup  +176.53     +172.14          +176.54
func    FF      hold   -2.72       +0.58            -2.72
shift   SS      setup  +7,224.87   +7,827.94        +7,224.87
shift   SS      hold   +11.96      +34.93           +11.96
shift   TT      setup  +7,481.63   +7,874.34        +7,481.63
shift   TT      hold   +0.56       +18.52           +0.56
shift   FF      setup  +7,620.23   +7,899.58        +7,620.23
shift   FF      hold   -2.72       +10.13           -2.72
======  ======  =====  ==========  ===============  ===============

After the fix the report also gives sign-off's TNS and failing endpoints
(setup at SS in func -0.0366 ns over 5 endpoints, hold at FF in both modes
-0.0027 ns at one) and its worst path at every corner and mode. The lines of ``make timing-report``::

  func   SS     setup      -10.53     -0.0366        5  llr_ready to u_deinterleave.llr_mask[8]$_SDFFE_PP0P_/D
  func   FF     hold        -2.72     -0.0027        1  eq_valid to eq_enable$_DFF_P_/D

With the kit's views and the SPEF read first, the figures at SS in func
were -10.76 ps and +12.12 ps, and at FF +175.69 ps and -3.43 ps. The order
of reading made the large difference at SS, and the ICG views the rest.

Left as it is
=============

A session with two corners, as the clock tree, global route and ECO stages
load them, chooses one reference register for both, because OpenSTA keeps
one reference pin for each port. With the fixed loading such a session on
the final database reads -10.54 ps of setup at SS, as sign-off does, but
-0.08 ps of hold at FF against -2.72 ps. On the ECO database it reads
-3.51 ps of hold at FF where a single-corner session reads -6.09 ps. The
old loading read +0.35 ps there. The clock tree and global route stages
also read the SDC before their parasitic estimates, so their reference
register is chosen on arrivals without wires.

Not run: the flow from the clock tree on with these changes, so no stage
figure of a new run is given. ``make ci-flow`` (synthesis to scan
stitching, whose global placement stage calls ``check_constrained``) passed
with the new loading on three threads. With the kit's views and no release
of the tied enables, ``check_constrained`` lists about 3,800 unconstrained
endpoints on run 008's placed database, and with the new views none.
