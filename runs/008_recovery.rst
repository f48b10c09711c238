.. ===========================================================================
.. 008_recovery.rst : Vt mix and timing around leakage recovery, run 008
.. ===========================================================================

==================================================
Run 008: Vt mix and timing around leakage recovery
==================================================

Leakage recovery swaps logic cells in place from LVT and SLVT to RVT, in
rounds by setup slack, and leaves flops, clock cells and tie cells alone.
``make recovery-report`` (``scripts/checks/recovery_report.sh``) compares
the ECO database (``5_3_eco``) with the recovered one (``5_4_recover``).
Both are timed with the ECO database's SPEF, which serves the recovered
one because the flavours share one layout. Every figure comes from a
session with one corner. The Vt mix follows the rules of ``vt_mix.tcl``,
leakage is the standard cells' from ``report_power`` with the SRAMs left
out, and setup and hold come from the flow's timing report, so they are
read as sign-off reads them (see the record of the flow's timing against
sign-off).

The three path groups are the paths captured by the butterfly cores'
registers (``u_idft.g_core[*].u_butterfly``, less the twiddle multiply),
those captured by the twiddle multipliers' registers
(``u_idft.u_twiddle_upper``, ``u_idft.u_twiddle_lower`` and each core's
``g_twiddle[*]`` and ``twiddled`` registers), and the paths into and out of
the two ``fakeram7_256x256`` work buffers (``u_idft.g_buffer[*].u_sram.u_ram``).

Table 1 is the report's output on run 008.

=================================================  ==================  ==================
Figure                                             Before recovery     After recovery
=================================================  ==================  ==================
Cells, LVT                                         26,530 (20.7%)      23,674 (18.5%)
Cells, RVT                                         94,238 (73.6%)      101,145 (79.0%)
Cells, SLVT                                        7,281 (5.7%)        3,230 (2.5%)
Cells in all                                       128,049             128,049
Cell area, LVT (um2)                               7,996 (42.6%)       7,721 (41.1%)
Cell area, RVT (um2)                               9,933 (52.9%)       10,647 (56.7%)
Cell area, SLVT (um2)                              836 (4.5%)          397 (2.1%)
Cell area in all (um2)                             18,765              18,765
Cell leakage at TT (mW)                            0.158               0.120
Cell leakage at SS (mW)                            1.328               1.092
Setup, func SS (WNS ps / TNS ns / failing)         4.2 / 0.000 / 0     -10.5 / -0.037 / 5
Setup, func FF                                     176.5 / 0.000 / 0   176.5 / 0.000 / 0
Setup, shift SS                                    7241.0 / 0.000 / 0  7224.9 / 0.000 / 0
Setup, shift FF                                    7623.6 / 0.000 / 0  7620.2 / 0.000 / 0
Hold, func SS                                      1.2 / 0.000 / 0     12.0 / 0.000 / 0
Hold, func FF                                      -6.1 / -0.006 / 1   -2.7 / -0.003 / 1
Hold, shift SS                                     1.2 / 0.000 / 0     12.0 / 0.000 / 0
Hold, shift FF                                     -6.1 / -0.006 / 1   -2.7 / -0.003 / 1
Butterfly cores, worst setup slack at SS (ps)      6.7                 0.1
Twiddle multipliers, worst setup slack at SS (ps)  22.1                -1.0
Work-buffer paths, worst setup slack at SS (ps)    275.8               275.8
=================================================  ==================  ==================

Recovery moved 6,907 cells to RVT, 2,856 of them from LVT and 4,051 from
SLVT, and cut the standard cells' leakage by 24% at TT and 18% at SS. The
recovered database passes the Vt targets (RVT at least 30%, SLVT at most
35%).

It also took setup at SS from +4.2 ps to -10.5 ps. Four of the five
failing endpoints are ``llr_ready`` paths into ``u_deinterleave.llr_mask``
(-10.5 to -6.2 ps), which the recovery stage read as passing, because its
reference register for the port budgets was chosen before the parasitics
were read (fixed in 771b167). The fifth is the twiddle multiply at -1.0 ps
(``u_idft.g_core[1].u_butterfly.g_twiddle[0].weight_re_double[4]`` to
``partial[50]``), a path that the stage did see and still left failing
after its revert passes. The butterfly cores keep 0.1 ps, and the
work-buffer paths keep 275.8 ps on the read side
(``u_idft.g_buffer[0].u_sram.u_ram/rd_out[104]`` to ``u_idft.read_data[104]``).

Hold went the other way. The ECO left -6.1 ps at FF on ``eq_valid`` to
``eq_enable``, and the slower RVT cells brought it to -2.7 ps, sign-off's
figure for the final database.

Not checked: the report was run on run 008's databases only, and no
recovery was run again with the fixed loading.
