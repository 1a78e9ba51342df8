Release 2.0, part 0x5048: the SRAM-input slew rule (runs 21 and 22)
===================================================================

Run 20's final layout of part 0x5048 fails ``make check-fill-timing``: with the GDS fill grounded at the slow corner,
``u_core.u_array.u_coef.u_mem/A_DIN[35]`` reaches 0.6094 ns of slew against its Liberty limit of 0.5952 ns in every
mode, with setup +0.009 ns and hold +0.029 ns (``runs/release_2_0.rst``). This record gives the cause, the rule that
the flow now applies (commits 35fb2f9 and 3165151), run 21, which applied the rule's last stage to run 20's database,
and run 22, the clean run of the part at 3165151. Figures rest on the slow corner unless named.

Cause
-----

The hold and drive stages already read the sign-off's extraction of a filled copy: ``scripts/fill_extract.sh``
fills a copy of the stage's database as the finishing stage does, streams it, adds the front-end fill
(``scripts/fill_frontend.py``) and extracts it with every fill box on the ground net. The explanation in run 20's
record, that the stages read an extraction without the front-end fill, is wrong.

On the second drive stage's extraction of ``5_hold_first.odb`` the pin read 0.5509 ns (92.6% of its limit), under
both rules of that flow: the hold stage buffered the driver of an SRAM input within 10% of its limit and the drive
stage one over it. The second drive stage then buffered 4 other drivers, and its detailed route rerouted the net of
``A_DIN[35]`` (``net8846``, from the hold delay cell ``hold8847``) from 268.5 um to 284.7 um although none of its pins
had changed, which took the pin to 0.6094 ns on the final layout. Over all SRAM inputs, that stage moved the slew by
up to 0.081 ns either way (13.6% of the limit) on nets that it did not touch. A rule that judges a slew against its
limit before a stage that routes again leaves no room for that stage.

The rule
--------

``flow/sram_slew.tcl`` reads each SRAM master's own input limits from its slow Liberty file (``max_transition`` per
pin and bus: 1.0 ns for ``A_DLY`` and ``A_BIST_EN``, 0.5952 ns for every other input). On a stage's extraction with
the GDS fill grounded, every SRAM input at or over 80% of its own limit (``sram_slew_fraction``) gets a
``sg13g2_buf_8`` halfway between its driver and the centre of the SRAM pins on the net. The drive stage, the hold
stage and the second drive stage apply it first and leave SRAM inputs out of their generic violator lists. A final
stage, ``5_sram_drive.odb``, applies it once more to ``5_hold.odb``, after the last stage that routes nets again, and
the finishing stage starts from it. The 20% margin is wider than the 13.6% that run 20's second drive stage moved.

Run 21: the final stage on run 20's database
--------------------------------------------

Run 21 ran in a clone at commit 35fb2f9 whose build folder held a copy of run 20's folder of part 0x5048. The key
files of the drive, hold and second drive stages, which the new rule changes, were set back to their earlier dates by
hand, so make started from run 20's ``5_hold.odb`` and ran only the final SRAM drive stage and the finish. The drive
and hold stages did not run with the new rule. ``make lanes8 THREADS=8`` took 52 minutes and 4.87 GB:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Step
     - Result
   * - final SRAM drive stage
     - 1,462 SRAM inputs judged, 33 nets at or over 80% of their limit, 33 buffers, 66 nets routed again, 0 router
       markers, antenna nets 12 to 2 to 0 in two repair rounds
   * - timing with the GDS fill grounded: the steps of ``check-fill-timing`` run by hand on a copy of the final
       database, outside make
     - electrical limits pass in 46 of 46 mode and corner runs (41 of 46 on run 20's layout), slack in 102 of 102,
       setup +0.009 ns, hold +0.028 ns, 458,087 GDS fill boxes on the ground net; ``A_DIN[35]`` 0.083 ns
   * - nearest SRAM inputs to their limits after the stage
     - ``u_hist_a`` ``A_DIN[11]`` 0.5816 ns (97.7%), ``u_hist_a`` ``A_BIST_DIN[19]`` to ``[25]`` 0.5704 ns (95.8%),
       ``u_hist_b`` ``A_BIST_ADDR[3]`` 0.535 ns (89.9%); 15 pins at or over 80%

The stage's own route moved the slew of SRAM inputs that it did not buffer by up to +0.131 ns: ``u_hist_b``
``A_WEN`` from 0.341 to 0.472 ns, and ``u_hist_a`` ``A_DIN[11]`` from 0.452 to 0.582 ns, its net rerouted from 201 to
225 um; 293 pins rose and 269 fell. That is more than the 20% margin, and the stage does not judge again after its
own route, so ``make check-fill-timing`` remains the test of the result. A second round was not run, since its route
could move other inputs in the same way.

Run 21 logged every buffer as ``sram_drive_1``, while the database holds ``sram_drive_19798`` to ``_19830``;
commit 3165151 logs the name that ``insert_buffer`` gives. Its sign-off (``make signoff-lanes8
SIGNOFF_ARGS=--record THREADS=8``) was started and stopped with the session after about 20 minutes. The machine was
then replaced and run 21's build folder was lost, so run 21 has no sign-off, no ``make check-fill-timing`` and no own
checks. Its figures above are the only record of it, and its layout is not current.

Run 22: the clean run at 3165151
--------------------------------

Run 22 builds part 0x5048 from a clean clone at commit 3165151 with its build folder on an empty cache folder, by
``make signoff-lanes8 SIGNOFF_ARGS=--record THREADS=12`` under ``/usr/bin/time -v``, started at 14:29 on 2026-12-28:
synthesis, placement, the tree and every stage after it run with the new rule in the drive, hold and second drive
stages, then the final SRAM drive stage, the finish and the sign-off with its own checks.

Its stages up to the drive stage give run 20's figures, at 12 threads alone on the machine:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage, slow corner
     - Run 22, part 0x5048
   * - synthesis to placement (5 minutes)
     - core_clk +0.005 ns, out_clk +5.45 ns, tap_tck +25.33 ns on an ideal clock
   * - tree, leaves and repairs (estimate)
     - 4,946 sinks, insertion 3.097 ns, skew 0.316 ns, clock-pin slew 0.120 ns; func -0.180 ns, capture -0.226
       ns, hold +0.045 ns; TAP reset tree -0.204 to -0.068 ns
   * - spares and spare leaves (estimate)
     - 7 of 8 spare leaves moved off delay cells and 3 of 4 into the range, skew 1.111 to 0.458 ns
   * - route (30 minutes)
     - global route -0.226 ns, hold +0.050 ns after repair, 13 antenna nets mended to 0
   * - ECO round func (21 minutes)
     - -0.023 to +0.054 ns, hold +0.007 to +0.054 ns, 302 SRAM outputs, 1,917 nets routed again
   * - ECO rounds capture, bist, shift and tap (about 7 minutes each)
     - met, nothing changed: +0.012 ns, +0.012 ns, +10.87 ns and +19.95 ns setup, hold +0.034 ns or more
   * - ECO round func, again
     - +0.053 ns setup and hold, 233 nets routed again; then 115 spare flops released

The drive stage, the first to run with the rule, judged 1,462 SRAM inputs on ``5_eco.odb``'s extraction with the GDS
fill grounded and found 75 nets at or over 80% of their limit, 33 of them over it (up to 1.512 ns), where run 20's
drive stage, which buffered only drivers over a limit, buffered 35 drivers in all. It put in 76 buffers (75 by the
rule, 1 for another driver), routed 150 nets again and mended 26 antenna nets to 0 (about 10 minutes). The hold
stage was extracting when this record was written. The stop of the session at about 16:55 ends the run; make
resumes from the last saved stage (``5_drive.odb`` or later) if the build folder survives, and otherwise runs again
from the start in about 2 hours 10 minutes to this point.

What failed or went unchecked
-----------------------------

* Part 0x5048 has no final layout that passes ``make check-fill-timing``: run 20's fails, run 21's was measured only
  by the timing run above and is lost, and run 22 has not reached its finish.
* The final SRAM drive stage does not judge its own rerouting; in run 21 it moved untouched SRAM inputs by up to
  0.131 ns, more than the rule's margin.
* The drive, hold and second drive stages have not run with the new rule yet.
* Part 0x5044 was not laid out again: its layout of run 20 was made before commit 35fb2f9 and has neither the rule nor
  the final SRAM drive stage.
