.. ===========================================================================
.. 008_views.rst : hand-off views of run 008's database
.. ===========================================================================

======================================
Run 008: hand-off views
======================================

The hand-off views were written from run 008's final database and SPEF by
``make -j3 views`` (one thread a session, about six minutes) and compared
with flat timing by ``make check-views``. Two builds of the views into
separate folders gave identical files, the GDS and SPEF included, and the
sign-off command's rebuilt check passed on them (14 of 14 items).

Liberty method
==============

Trials on this database decided how the Liberty views are written. All
figures are at SS, view less flat slack, without derates.

- ``write_timing_model`` ignores derates. On a small netlist it wrote the
  same model with early and late derates of 0.5 and 2.0 as without any, so
  the views hold no OCV and the check compares both sides without it.
- With the BUFx4 driving cells in the model's SDC, every input arc held the
  driver's delay, and the wrapper's driver counted it again (up to
  27.6 ps at ``llr_ready``). The model's SDC now sets the slew that the
  driver gives at each pin instead (``views_drive.tcl``).
- With the 10 fF output load in the model's SDC, the clock-to-output tables
  read 27 to 37 ps late at 10 fF on 183 of the 184 ``core_clk`` outputs,
  because the load enters the arrival but not the driver delay that the
  writer takes off. The outputs are now left unloaded there.
- The writer gives the late clock-to-output only, which left hold at the
  outputs up to 36 ps optimistic. The min view moves each table to the early
  arrival, and the outputs' hold now agrees within 3.5 ps.
- Flat timing with the SDC's driver on the clock ports read hold at every
  input 1.9 to 2.8 ps tighter (6.7 ps at ``eq_valid``) and setup up to
  2.9 ps tighter, from the driver's early and late delays. The views start
  from an ideal edge at the clock pin, so the flat side of the check leaves
  the clock ports undriven.

Comparison
==========

Table 1 gives the range of the differences at each corner over the 296
inputs and 219 outputs. Twenty-three inputs have no path on either side in
the functional mode: 20 unread APB bits, ``test_mode`` and ``scan_en``
under case analysis, and ``apb_rst_n``, whose only bound is to its
synchronizer.

======  ===========  ===============  ===============  ===============  ===============  ========================
Corner  Compared     Inputs setup     Inputs hold      Outputs setup    Outputs hold     Beyond 5 ps
======  ===========  ===============  ===============  ===============  ===============  ========================
SS      492 / 491    -9.60 to 0.60    0.30 to 8.60     0.43 to 4.18     -3.49 to -0.34   ``llr_ready``
TT      492 / 491    -7.99 to 0.53    0.20 to 7.05     0.43 to 4.40     -4.48 to -0.38   ``llr_ready``
FF      492 / 491    -6.45 to 0.55    0.14 to 5.61     0.45 to 5.57     -5.90 to -0.40   ``llr_ready``,
                                                                                          ``llr_mask[3]``
======  ===========  ===============  ===============  ===============  ===============  ========================

At SS, 253 of 273 inputs agree in setup within 1 ps and 245 of 272 in
hold, and 136 of 219 outputs in setup and 151 in hold.

Both ports beyond 5 ps have their port buffer far from the pin. The
``llr_ready`` pin reaches its BUFx12f input buffer through 1.7 kohm of
wire (14.5 fF), and the BUFx2 driver of ``llr_mask[3]`` reaches its pin
through 1.7 kohm as well. A Liberty pin carries the net as one
capacitance, so the driver delay on the view differs from the delay into
the net's RC. ``llr_ready`` is also the start of the worst setup path of
the sign-off run (-10.5 ps to ``u_deinterleave.llr_mask[8]``).

Not checked
===========

The shift mode's timing is not compared, since the views are written from
the functional constraints. The reset bounds to the synchronizers are
maximum delays that no Liberty arc holds, and the views carry no OCV. The
abstract was read by OpenROAD in the check's wrapper and the GDS by KLayout
(168 cells, the same outline as the stream-out), but neither went through
a top-level placement.
