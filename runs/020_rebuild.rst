.. ===========================================================================
.. 020_rebuild.rst : main rebuilt from an empty build folder
.. ===========================================================================

==============================================
Run 020: main rebuilt from an empty folder
==============================================

Run 019, main's signed-off database, reran the ECO and the stages after
it in a copy of run 018's build folder, so main's commit had not been
built from an empty folder. Run 020 builds it so and compares every
output with run 019's.

1 What ran
==========

A fresh clone of f85023b (main; its RTL, flow and views equal 51e45f9,
on which run 019 was signed off), with an empty build folder, ran
``THREADS=12 make final`` from 02:08 to 03:52 (1 h 44 min, on eleven
cores): synthesis 02:09, placement 02:43, clock tree 02:55, global route
03:01, detailed route 03:17, ECO 03:36, fix stage 03:48, recovery, final
database, GDS and extraction 03:52. After it, on the same folder:

- ``make timing-report`` (the flow's own timing, one corner and mode a
  session);
- ``make -j3 build-views`` and ``make views``;
- the clock-tree picture of the final database with its SPEF.

The sign-off command and the project's checks were not run again: their
inputs are equal to run 019's (section 2).

2 Result
========

Every output of the flow equals run 019's byte for byte: the synthesis
netlist, each stage's database (``2_floorplan`` to ``6_final``), the
global-route guides, the scan chain list, the final DEF and netlist. The
four SPEF files differ only in their ``*DATE`` line. The GDS differs only
in the dates of its library and structure records: with those zeroed, a
digest of its records is the same (26,142,836 records); the same digest
reads a difference against run 018's GDS. The views written from run
020's database equal the committed ones: ``make views`` left the
checkout unchanged.

So the flow of main rebuilds run 019's database at twelve threads, and
run 019's sign-off (SIGNOFF PASS, ``runs/signoff.csv``) and the
project's checks (``runs/018_port_registers.rst``) stand for main's
commit.

3 Timing
========

The flow's timing report of the final database (run 018's record held
the only earlier one). It agrees with run 019's sign-off: setup
+2.15 ps at SS (sign-off +2.148), hold +9.01 ps at FF (+9.006) and
+27.77 ps at SS (+27.8).

======  ======  =====  =========  =====================================================
Mode    Corner  Check  WNS (ps)   Worst path
======  ======  =====  =========  =====================================================
func    SS      setup  +2.15      ``g_core[0]`` butterfly ``operand_select[2]`` to
                                  ``product_terms[88]``
func    SS      hold   +27.77     ``g_core[0]`` butterfly ``rounded[20]`` to
                                  ``rounded[22]`` (SI)
func    FF      setup  +168.90    ``llr_ready`` to a register-gate clone's ENA
func    FF      hold   +9.01      writer ``sym_layers[0]`` to a twiddle ``partial[32]``
                                  (SI)
shift   SS      setup  +7,182.08  ``apb_paddr[10]`` to ``apb_prdata[10]``
shift   SS      hold   +27.77     as func
shift   FF      setup  +7,597.78  ``apb_paddr[10]`` to ``apb_prdata[1]``
shift   FF      hold   +9.31      sequencer ``pick_end`` to ``job_slot_end``
======  ======  =====  =========  =====================================================

No endpoint fails at SS, TT or FF in either mode, and no pin is over
its slew limit. Clock slew at TT is 48.9 ps at most
(``u_sequencer.u_queue.entries_used[0]``); at SS, where no clock slew
limit applies, four clock pins read over 60 ps, the worst an SRAM clock
pin at 76.3 ps.

.. image:: 020_clock_tree.png
   :width: 350

The picture shows the routed tree of main's database (extracted, SS),
each driver's lines coloured by its arrival from blue (early) to red
(late), SRAM clock pins as black squares. The latest driver output is
at 469.5 ps.

4 The ECO's arrival estimates
=============================

The ECO of run 019 (equal in run 020) moved 18 port registers onto other
tree nets and delayed three with two ``BUFx4`` SLVT buffers each, by
estimates that had not been measured. An own reading of the final
database at SS with its SPEF (arrival midway between early and late,
against sign-off's mean of 382.7 ps) gives:

- the four writer registers moved onto other register-gate clones' nets:
  within 0.7 ps of their estimates;
- the other fourteen, moved onto the trunk of the flops behind no gate,
  delay-buffer nets and the sequencer's tree: -4.3 to +14.9 ps off their
  estimates, later by 10 to 15 ps for six (``eq_enable`` +21.6 ps for
  an estimate of +6.7, ``u_core_reset.release_meta[1]`` +35.7 for
  +20.8);
- the delayed registers: from -44.5, -44.8 and -48.3 ps to -3.5, -3.9
  and -7.8 ps, so a buffer adds about 20 ps, not the 14 ps taken.

All stay within the 44.45 ps limit. The estimates are left as they are
in main's flow, which made run 019.

5 Sign-off help
===============

The sign-off command's closing notes now say that a block's timing
views must be written one corner a session, and from constraints without
a driving cell. The flow's views already do both:
``flow/scripts/views_liberty.tcl`` and ``views_drive.tcl`` load one
corner each, and the model's constraints replace ``set_driving_cell``
with the input slews that the driver gives. The flow's final timing
report loads one corner and one mode a session and reads the extracted
SPEF in each.
``signoff/pending`` holds no row whose reason starts with 'tool:'.

6 Not checked
=============

- The sign-off command and the project's checks did not run on run
  020's database; they are taken from run 019 by the equality above.
- The build ran at twelve threads only; other thread counts give other
  databases.
