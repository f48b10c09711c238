.. ===========================================================================
.. interface.rst : ports, registers and ordering rules
.. ===========================================================================

=========================
Glenboro-LDM interface
=========================

1 Ports
=======

All streaming ports use valid and ready. A beat transfers on a rising edge of
``core_clk`` where both are high. A source raises valid without waiting for
ready and holds valid and data until the beat transfers. Ready may change in
any cycle, and no ready depends on the valid of the same port in the same
cycle.

Table 1 lists the ports.

==================  =====  ======  ===========  =================================================
Port                Dir    Width   Clock        Function
==================  =====  ======  ===========  =================================================
``core_clk``        in     1       (clock)      core clock, 889 ps
``apb_clk``         in     1       (clock)      register clock, 5 ns
``core_rst_n``      in     1       async        core reset, low active
``apb_rst_n``       in     1       async        register reset, low active
``eq_valid``        in     1       core_clk     equalizer beat valid
``eq_ready``        out    1       core_clk     equalizer beat accepted
``eq_first``        in     1       core_clk     first beat of a slot
``eq_slot``         in     4       core_clk     slot number, read with ``eq_first`` (specification, section 2.2)
``eq_data``         in     160     core_clk     four layer lanes (specification, section 3.1)
``desc_valid``      in     1       core_clk     descriptor valid
``desc_ready``      out    1       core_clk     descriptor accepted
``desc_data``       in     64      core_clk     descriptor (specification, section 3.2)
``desc_slot``       in     4       core_clk     slot number of the descriptor's set
``llr_valid``       out    1       core_clk     LLR beat valid
``llr_ready``       in     1       core_clk     HARQ combiner accepts the beat
``llr_data``        out    128     core_clk     16 LLRs, lane l in bits 8l+7 to 8l
``llr_addr``        out    18      core_clk     codeword index of lane 0
``llr_layer``       out    2       core_clk     layer of the beat
``llr_mask``        out    16      core_clk     lanes to write
``llr_last``        out    1       core_clk     last beat of the layer's codeword
``apb_psel``        in     1       apb_clk      APB select
``apb_penable``     in     1       apb_clk      APB enable
``apb_pwrite``      in     1       apb_clk      APB write
``apb_paddr``       in     12      apb_clk      byte address, bits 1:0 ignored
``apb_pwdata``      in     32      apb_clk      write data
``apb_prdata``      out    32      apb_clk      read data
``apb_pready``      out    1       apb_clk      transfer done
``apb_pslverr``     out    1       apb_clk      transfer failed
``test_mode``       in     1       static       test mode: reset bypass, gates open
``scan_en``         in     1       both         scan shift enable
``scan_in``         in     17      both         chain inputs, 0 to 15 on core_clk, 16 on apb_clk
``scan_out``        out    17      both         chain outputs, low until scan is inserted
==================  =====  ======  ===========  =================================================

``eq_ready`` is driven by three flops through an AND gate. It is low after
the third rising edge of ``core_clk`` after ``core_rst_n`` falls, in every
cycle in which the writer is in reset, and for two cycles after the
synchronized reset ends, so the first beat after a core reset transfers on
the seventh rising edge of ``core_clk`` after ``core_rst_n`` rises at the
earliest. It is also low in a cycle that follows one in which the writer was
idle and ``eq_valid`` was low, because the writer's clock is then stopped. A
beat offered in such a cycle transfers in the next one at the earliest, so an
equalizer that waited for ``eq_ready`` before raising ``eq_valid`` would never
send.

The writer holds up to two beats ahead of its write pipeline, in its input
and spill registers, and ``eq_ready`` is low while both are full. They fill
while stage 1 of any layer reads the symbol buffers, while the half for the
next symbol is busy and while an ``eq_first`` waits for its set, because the
writer then takes no beat from its input register. An ``eq_first`` that finds
a complete set held (specification, section 2.2) stays in the input register
until the latest of these edges:

* the second rising edge after the ``eq_first`` transfers
* the seventh edge after the last descriptor of the set is accepted
* the fourth edge after the previous set was used or dropped

Each set of an earlier slot that is dropped first adds four cycles. For
example, if a set's last descriptor is accepted on edge 0 and its slot's
beats are offered from the next cycle, the ``eq_first`` transfers on edge 2,
the next beat on edge 3, ``eq_ready`` is low on edges 4 to 7 and the third
beat transfers on edge 8. A slot whose set completed long before holds its
third beat for one cycle, and back-to-back ``eq_first`` beats that each meet
a queued set leave the input register one in four cycles. An ``eq_first``
that finds no complete set is discarded at once. While the writer discards
beats, only the idle case, stage-1 reads and an ``eq_first`` that waits for
its set take ``eq_ready`` low.

``desc_ready`` is low after the third rising edge of ``core_clk`` after
``core_rst_n`` falls and until the core has taken an image with
``CTRL.enable`` set after the reset (specification, section 7.2). It is also
low while the block is disabled and while the queue holds eight descriptors,
a rejected set holding one. ``llr_valid`` is low after the third rising edge
of ``core_clk`` after ``core_rst_n`` falls and in every cycle in which the
back end is in reset.

2 Registers
===========

Every register is 32 bits wide at a word address. An APB access takes two
``apb_clk`` cycles (setup and access), with ``apb_pready`` high in the access
cycle, except that an access to a core register waits for its snapshot. Its
access phase then lasts at most 16 ``apb_clk`` cycles, counting the cycle in
which ``apb_pready`` is high, and the longest seen in simulation took five.
Reads of unused bits return 0. An access to an unmapped address completes
with ``apb_pslverr`` and has no effect. A write to ``ID``, ``CAP``,
``STATUS`` or a counter completes without ``apb_pslverr`` outside a core
reset and has no effect.

Table 2 lists the registers.

=======  ============  ====  ======  ==========================================================
Offset   Name          Type  Reset   Fields
=======  ============  ====  ======  ==========================================================
0x000    ID            RO    -       0x4C444D01
0x004    CAP           RO    -       [2:0] P = 2, [6:4] layers - 1 = 3, [11:8] queue entries / 2
                                     = 4, [26:16] largest N = 1,920
0x008    CTRL          RW    0       [0] enable
0x00C    STATUS        RO    -       [0] core_reset, [1] busy, [2] slot_active, [3] image_taken
0x010    ERRORS        W1C   0       [0] desc_reject, [1] ecc_corr, [2] ecc_uncorr,
                                     [3] discard, [4] framing
0x014    ERR_MASK      RW    0       [4:0] a set bit stops the flag of that error from being set
0x018    ECC_INJECT    RW    0       [5:0] bit a, [13:8] bit b, [16] flip a, [17] flip b
0x020    CNT_CORR      RO    -       [15:0] corrected symbol-buffer words, saturating
0x024    CNT_UNCORR    RO    -       [15:0] uncorrectable symbol-buffer words, saturating
0x028    CNT_DISCARD   RO    -       [23:0] discarded ``eq_`` beats, saturating
0x02C    CNT_REJECT    RO    -       [15:0] rejected descriptor sets, saturating
0x030    CNT_SLOTS     RO    -       [15:0] slots completed, wrapping
=======  ============  ====  ======  ==========================================================

``STATUS``, ``ERRORS`` and the counters are core registers, read from a
snapshot that the core returns. The error flags are set on ``core_clk`` and
cross with the counters. A write of 1 to an ``ERRORS`` bit clears it when the
write's clear request reaches the core. ``ERRORS``, like the counters, is
cleared by a core reset only, and keeps its flags through an APB reset.

Table 3 defines the ``STATUS`` bits.

===============  ================================================================
Bit              Set
===============  ================================================================
``core_reset``   while the core is in reset, as the APB side sees it
``busy``         while the writer, the engine or the back end still holds data
``slot_active``  from the start of a slot until the engine has taken the slot's
                 last layer symbol
``image_taken``  once the core has loaded an image after its reset
===============  ================================================================

A slot is counted in ``CNT_SLOTS`` when the writer has stored its last beat,
before its LLR beats are out.

``ECC_INJECT`` is part of the configuration image. While a flip bit is set,
every symbol-buffer write inverts that bit (0 to 38) of the stored word, so
one flip gives corrected reads and two give uncorrectable ones. Two flips of
the same bit cancel, and a bit number above 38 inverts nothing.

3 Ordering rules
================

Table 4 gives the outcome wherever requests meet on one address or resource.

===================================  ===========================================================
Case                                 Outcome
===================================  ===========================================================
Symbol-buffer bank, write and read   Stage-1 reads win. The writer writes no beat during stage 1
                                     and holds at most two, so no beat is lost or written late.
Work buffer, stage and drain         A buffer is read by one stage or the drain and written by
                                     one stage at a time. Stage 2 of a layer waits for the drain.
Work buffer, stage and next stage    The next stage starts after the last word of the previous
                                     stage is written, because its shift needs the stage maximum.
Descriptor queue, full               ``desc_ready`` is low. No descriptor is dropped.
``eq_first`` and its descriptors     A set is complete only after its last descriptor. An
                                     ``eq_first`` accepted on the same edge as that descriptor
                                     comes earlier, so its slot is discarded, unless a set of an
                                     earlier slot is still held and is dropped first. The set is
                                     then compared if its last descriptor is accepted before the
                                     edge of that drop. A set left held is dropped when a later
                                     slot's ``eq_first`` arrives (specification, 2.2).
APB write and image request          The image is captured whole in one ``apb_clk`` cycle. A
                                     write in the same cycle is in the next image.
APB access during a core reset       ID, CAP, CTRL, ERR_MASK and ECC_INJECT complete normally.
                                     Core registers complete with ``apb_pslverr``; ``STATUS``
                                     reads 1 (core_reset) and the others read 0.
Core access during an APB reset      The core keeps its image and its counters.
LLR back-pressure                    A beat is held until ``llr_ready``. The drain and the
                                     engine stall behind it. No data is lost.
Core reset during an LLR beat        ``llr_valid`` is low after the third rising edge of
                                     ``core_clk`` after ``core_rst_n`` falls. Beats that transfer
                                     on edges 1 to 3 are whole. The rest of the slot is lost.
===================================  ===========================================================

The first row is checked in simulation. A check bound into the writer stops
the testbench in any cycle outside reset in which a stage-1 read and a store
hit the same symbol buffer, because the RTL would drop that store without a
sign at the ports (verification document, section 8, Symbol-buffer port
check).
