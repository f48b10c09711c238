.. ===========================================================================
.. 006_rtl_comparison.rst : register names through synthesis
.. ===========================================================================

================================================
Run 006: register names through synthesis
================================================

The sign-off comparison of the netlist with the RTL (check ``rtl``) failed
on a netlist from the previous synthesis script, taken through floorplan
and the scan-flop swap, while ``equiv`` and the gate-level bench passed.
Its report read:

.. code-block:: text

   fail registers: 1637 of 18795 registers' next states differ from the RTL:
        u_demapper.rows_cs[0][10], ... and 1632 more
   note: 245 registers of the RTL have no partner:
        u_sequencer.u_queue.entry_n_points[7][9], ... and 240 more
   note: 41 registers of the final netlist have no partner: _132982_, ...

This run synthesizes the RTL of 7cbe6de with the script of commit 4b4ee54
(``make floorplan`` into a separate build folder, three threads) and runs
``signoff run --only size,equiv,rtl,structure`` on its netlist, with the
floorplan database in place of the final one.

Cause
=====

The RTL has no ``ifdef`` and no X assignment, so the difference came from
synthesis. In the list of unproved points, the flop named
``u_sequencer.u_queue.entry_n_points[0][0]`` took ``check_n_points[2]`` at
its D pin. ``check_n_points`` is the PRB count times 12, so its two low bits
are always 0. ``opt_mem`` removed those two bit lanes from the array, and
``memory_map`` then numbered the nine bits that were left from 0. Every
flop of the array was paired with an RTL bit two places below its own,
bits 9 and 10 had no partner, and the held job fields that read the array
failed in turn. The demapper's ``rows_pp`` and ``rows_cs`` lost their
constant carry lanes in the same way.

Table 1 lists every synthesis step that broke the pairing.

=====================  ==============================================  ==========================
Step                   Effect                                          Registers
=====================  ==============================================  ==========================
``opt_mem``            Constant bit lanes dropped, upper bits          entry_n_points, rows_pp,
                       renumbered                                      rows_cs
``memory_dff``         Address or output register pulled into a        twiddle turn, writer
                       table read port, unnamed flops after it         capture_word, queue
                                                                       record_count, weight table
``opt_merge``          Flops with equal inputs joined                  spill_valid, sign bits of
                                                                       rows_pp, level0
``fsm``                State register recoded                          butterfly slot_count
=====================  ==============================================  ==========================

Fix
===

The synthesis script runs the coarse steps of ``synth`` one by one,
without ``fsm``, ``opt_mem`` and ``memory_dff``, and maps the register
arrays before the fine steps. Every flop carries ``keep`` until the rename,
so that no flops are merged; the keep is then removed and a purge takes out
flops that nothing reads. Constant flops are still removed.

One RTL register stays without a partner. ``u_idft.size[50]`` is bit 0 of
the plan field, which every entry of the size table sets, so synthesis ties
it to 1. It is listed under ``[[retimed]]`` in the sign-off configuration,
and the two registers that it feeds rest on the random runs.

Results
=======

Table 2 compares the two netlists. Cell counts are Yosys's for the
synthesized netlist and the sign-off figures for the same file.

==============================  ==============  ==============
Figure                          Before          Run 006
==============================  ==============  ==============
Cells (Yosys)                   110,770         110,866
synth_cells (sign-off)          110,061         110,140
logic_cells (sign-off)          108,525         108,646
Flops                           18,620          18,775
Clock gates                     256             256
Standard-cell area (um2)        14,877          14,937
rtl, registers                  1,637 differ    18,942 of 18,960 proved
rtl, random runs                not run         0 differences in 64
equiv                           pass            pass
size                            pass            pass
==============================  ==============  ==============

The 18 registers not proved are 16 undecided points in the input writer's
SECDED and the engine's input registers, which also stood open before,
and the two behind ``size[50]``. The structure check fails only on the
scan ports (17 constant ``scan_out`` bits, ``scan_en`` and 17 ``scan_in``
bits unread), which are not connected before the scan stage.

A timing report of both netlists without wires or buffering gives the same
worst slack (-504 ps) and a total of -92.0 ns against -89.4 ns. The queue's
worst path, from ``set_head`` through the ``record_count`` select to
``entries_used``, went from +23 ps to -59 ps, because the address register
is no longer moved past the select.

Not run: the bench on the netlists, placement and later stages.
