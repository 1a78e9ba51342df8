Release 2.0: repairs and the one-pass flow for both parts
=========================================================

Release 2.0 repairs six faults of the logic, which hold for both parts, and lays both parts out again by one flow.
This record covers the repairs and their bench cases, a trial of the one-pass flow on the six-lane floorplan (run
19) and the release runs of both parts (run 20) to their final layouts, sign-off and own checks. Figures before
routing rest on placement parasitics and are estimates; power rests on the typical corner alone and is an estimate.

Repairs and bench cases
-----------------------

The repairs are ``release2/rtl.patch`` on release 1.3's sources, with IDCODE version 5 (0x55044001), and the eight-lane
part's patches now apply on top of them with version 2 (0x25048001). Synthesis at LANES = 6 gives 40,989 cells, of
which 4,656 flops (41,135 and 4,595 for release 1.3). The extra flops carry ``LEAD_IN`` with each queued sample and
sweep, and hold the ``OUT_SHIFT`` of the sample in the combiner.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Repair
   * - ``OUT_SHIFT`` written during a replay
     - The combiner formed the rounding constant from the live register at the first product and shifted by it four
       cycles later.
     - One register takes ``OUT_SHIFT`` when the combiner starts a sample, and both uses read it.
   * - One-word read of a counter's low half across a carry
     - The slave issues a read capture at the command byte and again at bit 0 of each data word, and every capture
       of a low half copied the shadow, the trailing one of a one-word frame too.
     - Only the capture at the command byte copies the shadow.
   * - Window open after an ADC stop
     - Diversity saw only the one-cycle stop pulse, so a sweep queued at the stop opened a window that nothing
       closed until the restart.
     - The window halts on the ``stream_stopped`` level, and the stop pulse makes every sweep before its cycle 3
       not full.
   * - Window open while ``SEARCH_EN`` is 0
     - Diversity had no notion of search being off.
     - ``SEARCH_EN`` at 0 halts the window as a stop does.
   * - ``LEAD_IN`` raised inside a window
     - The start was computed at the commit with the live ``LEAD_IN``.
     - Each sample carries the ``LEAD_IN`` that judged it full, and the window keeps its first sweep's.
   * - TAP reset and instruction with TCK stopped
     - The instruction, the modes and the march start changed on the rising TCK edge that leaves Test-Logic-Reset,
       Update-IR or Update-DR.
     - They change on the falling edge in those states.

The test patch adds cases to the ``review``, ``regs`` and ``tap`` runs. ``make bench-release2-fault`` builds the
release 2.0 bench twice, once on release 1.3's versions of the nine repaired files, and requires each of twelve named
checks to fail there and the three runs to pass on release 2.0. The ``SEARCH_EN`` case first paused search for 40
sample periods. It now pauses for 2,150, longer than the packet ring, as the fault was found, and two more checks
catch release 1.3 there: ``DET_PEAK`` points at a sample stored in the pause, and the packet replays words stored
2,048 samples after the window (360 s on a loaded machine):

.. code-block:: none

   bench_release2_fault:   caught in review: OUT_SHIFT written during replay [0-9]: packet
   bench_release2_fault:   caught in regs: CNT_STORED read as one word of its low half, then its high half, across the carry
   bench_release2_fault:   caught in review: ADC stop with the detecting sweep queued, WATCH 12: STATUS
   bench_release2_fault:   caught in review: restart after the stop with the last sweep of a window queued: a commit replaying
   bench_release2_fault:   caught in review: SEARCH_EN cleared inside the window, WATCH 30: STATUS while SEARCH_EN is 0
   bench_release2_fault:   caught in review: SEARCH_EN cleared inside the window, WATCH 30: DET_PEAK [0-9]+ holds sample [0-9]+, stored in the pause
   bench_release2_fault:   caught in review: SEARCH_EN cleared inside the window, WATCH 30: packet [0-9]+ word [0-9]+ replays sample
   bench_release2_fault:   caught in review: LEAD_IN raised from 0 to 60 inside the window after a receiver reset: DET_START
   bench_release2_fault:   caught in tap: TMS reset from Shift-DR under instruction 0100, TCK stopped: STATUS 20 core cycles
   bench_release2_fault:   caught in tap: BIST_CTRL with TCK stopped in Update-IR: STATUS 20 core cycles
   bench_release2_fault:   caught in tap: march started with TCK stopped in Update-DR
   bench_release2_fault:   caught in tap: TMS reset from Shift-DR under SCAN, TCK stopped
   bench_release2_fault: PASS, the review, regs and tap runs pass on release 2.0 and catch all 12 cases on release 1.3's RTL (360 s)

``signoff run --only design,bench,coverage,mutants`` on the sources of each part, as CI ran it on a clean clone of
commit 335fa1c (15 passed, 0 failed, 1,843 s beside both layout runs):

.. list-table::
   :header-rows: 1

   * - Check
     - Part 0x5044
     - Part 0x5048
   * - design
     - 14 of 14
     - 14 of 14
   * - bench, 12 runs and 3 white-box runs
     - 17 of 17 items, ``bench_search_permille`` 1,000
     - 17 of 17 items, 1,000
   * - coverage, lines and branches
     - 98.6%, 98.2% (98.1%, 97.7% without the white-box runs)
     - the same
   * - mutants, all and control
     - 30 of 30 (27 without the white-box runs, 2 more proved equivalent by the check), 19 of 20
     - the same

The control survivor in both parts is the ``corr_seq`` mutant that holds ``tail_full`` at 0 after a start, proved
equivalent on release 1.3. ``make proofs`` now reads release 2.0's RTL, whose queue also clears ``tail_full`` on a
stop. bmc found no difference in 118 steps before its 900 s time-out, and pdr proved the mutant equivalent in 405 s.
The metric mutant still differs on ``metric_busy`` at step 2, as recorded. The proof's own faults hold on release 2.0's
RTL (the steps of ``make proofs-fault``, run by hand on the same RTL): each of bmc, pdr and kind finds the changed
``sweep_skip`` at step 4, and a proof cut off after 5 s stays undecided.

The one-pass flow on the six-lane floorplan (run 19)
----------------------------------------------------

``make rel2 THREADS=6`` ran the eight-lane part's stages on the six-lane floorplan, on release 1.3's logic with
version 5, to find what the six-lane part needs before the repairs were in. Its stage figures, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Result
   * - place
     - 4,530 flops in 8 chains (567, 567, 566 x6), func -0.025 ns on an ideal clock (estimate), 57% utilization
   * - cts and leaves
     - 4,452 sinks, insertion 2.919 ns, skew 0.306 ns, clock-pin slew 0.120 ns (estimate)
   * - repairs
     - func -0.036 ns (the TAP reset bound), capture -0.018 ns, shift +11.09 ns, tap +23.00 ns
   * - spares
     - stopped at cluster c70 in the channel between ``u_pkt_b0`` and ``u_pkt_b1``, where no tree net had room
   * - spares, again
     - 89 clusters, 1,155 cells (2.43%), 99.95% of cells within 120 um, c70 and c71 sharing a net
   * - spare leaves
     - 9 spare leaves moved off balancing delay cells, skew 0.584 to 0.426 ns (estimate)
   * - route
     - no overflow (Metal2 30.5%, Metal3 30.2%), setup -0.303 ns at global route, 0 markers, 11 antenna nets
       mended to 0, 71 minutes at 6 threads beside other runs, 16.7 GB
   * - ECO round func
     - setup -0.029 to +0.063 ns, hold -0.034 to +0.054 ns, 303 SRAM outputs buffered, 1,644 nets routed again
       (11 minutes of extraction and 25 of repair)
   * - ECO rounds capture and bist
     - +0.065 ns setup and +0.024 ns hold in each, met, nothing changed

The run was stopped in the shift round's extraction, since its logic is not release 2.0's and the release runs below
needed the cores. Its stages took 6 minutes to place, 4 for the tree and leaves, 4 for the repairs and 11 for the
spares and spare leaves, at 6 threads.

Two flow changes came out of it. ``flow/eco1/spares.tcl`` lets a cluster share a tree net with an earlier one,
within the fanout of 8, where every net on its side of the macros is taken. A new stage,
``flow/rel2/spare_leaves.tcl``, moves each spare leaf that landed under a balancing delay cell (a ``sg13g2_buf_1``
sized for one leaf) to an upper net of the tree whose arrival is within 0.15 ns, because such a leaf slowed the
delay cell's subtree by up to 0.2 ns. Both apply to both parts.

Release runs (run 20)
---------------------

The release runs build both parts of release 2.0 from a clean clone in ``/work/rel20`` with its build folder on an
empty cache folder, ``make lanes8 THREADS=6`` and ``make rel2 THREADS=6`` side by side, each under ``/usr/bin/time
-v``. Synthesis to the TAP reset tree ran at commit adedffa. The six-lane run then stopped in the spare-leaf stage on a
net of another clock's tree, and the stage was mended (commit 4e12108). Its second pass, which takes the spare leaves
into the range of the logic's clock pins, followed at 806c0a4, and both parts were started again from the spares.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Stage, slow corner
     - Part 0x5044 (``build/pdet_rel2``)
     - Part 0x5048 (``build/pdet_lanes8``)
   * - synthesis
     - 40,989 cells, 4,656 flops, 558,504 um2
     - 46,180 cells, 5,089 flops, 625,089 um2
   * - placement, ideal clock
     - core_clk +0.001 ns, out_clk +5.37 ns, tap_tck +25.25 ns
     - core_clk +0.005 ns, out_clk +5.45 ns, tap_tck +25.33 ns
   * - tree and leaves (estimate)
     - 4,513 sinks, insertion 2.923 ns, skew 0.296 ns, clock-pin slew 0.119 ns
     - 4,946 sinks, insertion 3.097 ns, skew 0.316 ns, clock-pin slew 0.120 ns
   * - repairs, func and capture setup (estimate)
     - -0.034 ns and -0.019 ns, hold +0.050 ns
     - -0.180 ns and -0.226 ns, hold +0.045 ns
   * - TAP reset tree (estimate)
     - 66 sinks in 9 groups, -0.040 to +0.090 ns
     - 66 sinks in 9 groups, -0.204 to -0.068 ns
   * - spares
     - 1,169 cells (2.47%) in 90 clusters, 99.79% of cells within 120 um, c77 sharing a net
     - 1,247 cells (2.35%) in 96 clusters, 99.88% within 120 um, c75 and c77 sharing a net
   * - spare leaves (estimate)
     - 5 moved off delay cells, 1 into the range, skew 0.733 to 0.333 ns
     - 7 of 8 moved off delay cells, 3 of 4 into the range, skew 1.157 to 0.458 ns
   * - scan enable and MISO (estimate)
     - +15.60 / +8.75 ns, 4.68 ns (limit 6.7 ns)
     - +15.63 / +9.18 ns, 4.75 ns

In the eight-lane part the spare placement gave cluster c37 a leaf on a net near the root of the register tree, so
its flop was clocked at 2.127 ns against 2.780 ns for the earliest flop of the logic, and spares on delay cells and on
crowded leaves reached 3.238 ns. The skew over every sink read 1.157 ns, against the 0.6 ns of the clock-tree check.
The second pass of the spare-leaf stage moves a spare leaf whose cells lie outside the logic's range to the upper net
among the eight nearest that brings them nearest it. c67 stays at 3.238 ns, 0.108 ns after the latest flop of the
logic, since no net nearby brings it nearer within the slew and load limits.

The first routing of both parts was cut off when the machine stopped. Routing started again from the saved clock-tree
databases at 20:46 and the runs went on through the ECO rounds, each round on the sign-off's extraction of the round
before with the metal fill grounded at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Stage, slow corner
     - Part 0x5044
     - Part 0x5048
   * - route
     - 86 minutes, 17.6 GB; global route -0.360 ns setup, no overflow (Metal2 30.5%); 10 antenna nets mended to 0,
       0 router markers
     - 96 minutes, 12.7 GB; global route -0.226 ns, no overflow (Metal2 32.0%); 13 antenna nets mended to 0, 0
       markers
   * - ECO round func
     - -0.035 to +0.069 ns setup, hold -0.057 to +0.051 ns, 298 SRAM outputs buffered, 1,659 nets routed again
       (41 minutes)
     - -0.023 to +0.054 ns, hold +0.007 to +0.054 ns, 302 SRAM outputs, 1,917 nets (59 minutes)
   * - ECO round capture
     - -0.226 to +0.055 ns, 78 nets routed again (38 minutes)
     - +0.012 ns, met, nothing changed
   * - ECO rounds bist, shift and tap
     - met, nothing changed (+0.055 ns, +10.53 ns and +20.33 ns setup, hold +0.051 ns or more)
     - met, nothing changed (+0.012 ns, +10.87 ns and +19.95 ns, hold +0.034 ns or more)
   * - ECO round func, again
     - +0.055 ns setup and +0.051 ns hold, 32 nets routed again
     - +0.012 to +0.053 ns setup, +0.053 ns hold, 233 nets routed again
   * - spares released
     - 109 spare flops
     - 115 spare flops
   * - drive stage
     - 35 drivers over a slew or load limit buffered, 70 nets routed again, 9 antenna nets mended to 0 (30 minutes)
     - 35 drivers buffered, 70 nets routed again
   * - hold stage
     - 0 SRAM inputs short of hold, 14 drivers over a load limit or near an SRAM slew limit buffered, 28 nets routed
       again, 5 antenna nets mended to 0 in two rounds
     - 0 SRAM inputs short of hold, 16 drivers buffered, 34 nets routed again, 0 antenna nets
   * - drive stage again
     - 0 drivers over a limit (the 42 violator lines are the output pads' own Liberty limits), nothing changed
     - 4 drivers buffered, 8 nets routed again, 2 antenna nets mended to 0
   * - supplies
     - the 3 held spare leaves (c11, c16, c23) joined, every standard cell's supply pins connected
     - the 3 held spare leaves (c37, c41, c52) joined, every standard cell's supply pins connected
   * - finish
     - 113,558 metal fill shapes, GDS with seal ring and front-end fill, die 2241 um
     - 128,684 metal fill shapes, die 2268 um

A round whose mode meets timing still costs its extraction, 12 to 15 minutes at 6 threads.

The hold stage of both parts started again from the saved drive databases (``make rel2`` and ``make lanes8`` at 6
threads, side by side): part 0x5048 ran to its GDS in 84 minutes (4.3 GB). In part 0x5044 the second drive stage
stopped on its own read guard after 66 minutes: every violator line of its report was an output pad's Liberty limit,
so it found no standard-cell driver and took that for a report it had not read. The guard now compares the violator
lines with the pins that it read, and the second drive stage is a make target of its own that restarts from
``5_hold_first.odb`` (commit b9dd4a9). The change touches only the guard, which did not fire in the first drive stage
of either part or in the second of part 0x5048, so those stages were not run again: their key files, which the new
script changes, were set back to their earlier dates by hand in the run's build folder. A clean build runs them with
the new script. Part 0x5044 then went on from the hold stage's database to its GDS in 30 minutes (3.8 GB).

Sign-off of run 20
------------------

``make signoff-rel2 SIGNOFF_ARGS=--record THREADS=8`` and ``make signoff-lanes8 SIGNOFF_ARGS=--record THREADS=7``
ran side by side in the clone at commit b9dd4a9, each after its layout, with the sign-off's own checks beside it
(5,170 s and 5,741 s for the sign-off, DRC last). The verdicts:

.. code-block:: none

   SIGNOFF FAIL pdet_rel2 (not signed off): 28 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  routing      5 of 6 items passed, 840 s
           fail top_layer: 44 nets above Metal5: adc_clk on TopMetal2 at 105.000 1161.000 um, adc_data[0] on TopMetal2 ...
   SIGNOFF OPEN pdet_lanes8 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=41051 ... power_mw=46.702 period_ns=8.68 setup_slack_ns=0.21368 hold_slack_ns=0.051313
   figures: ... synth_cells=46242 ... power_mw=53.339 period_ns=8.68 setup_slack_ns=0.16145 hold_slack_ns=0.053211

The only failing item of part 0x5044 is the bond-pad routing item, the tool's fault that every other configuration
lists in ``signoff/pending``. The row ``pdet_rel2:routing:top_layer`` was added there once the run had started, and
the sign-off reads the list when it starts, so the verdict is ``FAIL`` rather than ``OPEN``. The same layout was
judged again with the row in place, ``signoff run signoff/pdet_rel2.toml -j 6 --out build/signoff/pdet_rel2_verdict``
without ``--record`` (73 minutes beside other runs), and gave the same figures:

.. code-block:: none

   OPEN  routing      5 of 6 items passed, 1074 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN pdet_rel2 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Worst slack over the modes at sign-off, setup and hold (ns):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Slow corner
     - Typical corner
     - Fast corner
   * - 0x5044 func, capture, bist
     - +0.214 / +0.080
     - +1.80 / +0.070
     - +2.40 / +0.051
   * - 0x5044 shift, tap
     - +10.72 / +0.080, +20.59 / +0.237
     - +14.20 / +0.070, +23.92 / +0.133
     - +15.97 / +0.051, +25.65 / +0.072
   * - 0x5048 func, capture, bist
     - +0.161 / +0.079
     - +1.78 / +0.091
     - +2.41 / +0.053
   * - 0x5048 shift, tap
     - +11.08 / +0.136, +20.34 / +0.216
     - +14.42 / +0.091, +23.82 / +0.120
     - +16.13 / +0.053, +25.57 / +0.064

The own checks of each part (logs in ``build/pdet_rel2/checks/own`` and ``build/pdet_lanes8/checks/own``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Part 0x5044
     - Part 0x5048
   * - sims (scan shift, BIST, four-state reset) and sims-fault
     - pass: chains 7 x 574 + 573, 582 bits each in order; all seven SRAMs pass, planted fault reads 0xFB; IDCODE
       0x55044001; reset passes, its fault caught
     - pass: chains 8 x 628; the same BIST result with IDCODE 0x25048001; reset passes
   * - check-layout (clock tree, hold share, TopMetal2 spacing, top layer, each with its fault)
     - pass: 4,620 sinks, insertion 2.446 ns, skew 0.472 ns, clock-pin slew 79 / 54 / 37 ps; 324 hold buffers,
       0.71%
     - pass: 5,061 sinks, 2.587 ns, 0.408 ns, 71 / 48 / 33 ps; 343 hold buffers, 0.67%
   * - check-fill-density and its fault
     - pass, lowest window 26.56% (Metal3)
     - pass, lowest window 25.86% (Metal3)
   * - check-fill-timing and its fault
     - pass: +0.055 ns setup, +0.064 ns hold, no pin over a limit (426,162 GDS fill boxes on VSS)
     - fails: +0.009 ns setup, +0.029 ns hold, and one pin over its slew limit in every mode at the slow corner:
       ``u_core.u_array.u_coef.u_mem/A_DIN[35]`` 0.6094 ns (at most 0.5952). Its fault passes
   * - views-check and its fault
     - pass
     - pass
   * - check-scan-enable and its fault
     - pass: setup margin +15.72 ns, hold +8.58 ns at the slow corner (+17.06 / +9.04 typical, +17.82 / +9.31
       fast), 4,676 SCE pins
     - pass: +15.97 / +9.12 ns (+17.23 / +9.31, +17.94 / +9.42), 5,111 SCE pins
   * - check-miso-path and its fault
     - pass: 4.59 ns slow, 2.75 typical, 1.89 fast (limit 6.7 ns)
     - pass: 4.67, 2.79, 1.92 ns
   * - idle-power and its two faults
     - pass: 5.8% at the typical corner (1.939 of 33.451 mW), 5.8% slow and fast; both faults pass (run again alone)
     - pass: 4.2% (1.650 of 38.996 mW), 4.3% slow, 4.2% fast; both faults pass (run again alone)

.. code-block:: none

   scan_enable_check: slow corner, ... 4676 SCE pins, setup margin 15.722 ns at u_core.u_cg_array.u_cell/SCE, hold margin 8.584 ns at spare_c24_slgcp_1_1/SCE
   miso_path_check: slow corner, ... MISO path 4.592 ns from the mean clock arrival (limit 6.70 ns), register u_core.u_spi.miso_reg_reg at +0.153 ns
   scan_enable_check: slow corner, ... 5111 SCE pins, setup margin 15.967 ns at u_core.u_cg_array.u_cell/SCE, hold margin 9.124 ns at spare_c07_slgcp_1_1/SCE
   miso_path_check: slow corner, ... MISO path 4.667 ns from the mean clock arrival (limit 6.70 ns), register u_core.u_spi.miso_reg_reg at +0.195 ns
   check-fill-timing (0x5048): fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_array.u_coef.u_mem/A_DIN[35] 0.6094 ns (at most 0.5952)

The slew miss of part 0x5048 is on the net from the hold delay cell ``hold8847`` (``sg13g2_dlygate4sd3_1``), which
the func ECO round put about 270 um from the pin. The stages read extractions with the GDS fill grounded, front-end
fill included. The pin read 0.551 ns (92.6% of its limit) on the second drive stage's extraction of
``5_hold_first.odb``, within both SRAM-slew rules of this flow, and that stage's detailed route lengthened its net from
268.5 to 284.7 um without touching its pins, which took it to 0.609 ns. ``runs/release_2_0_sram_slew.rst`` gives the
cause and the rule that the flow applies since commit 35fb2f9.

The final layouts, from each part's ``6_final.def`` with the metal fill drawn over the core (``make picture-rel2``
and ``make picture-lanes8``):

.. image:: pdet_rel2_routed.png
   :width: 300

.. image:: pdet_lanes8_rel2_routed.png
   :width: 300

In the first run of the own checks the idle-power check of both parts wrote into the same folder, ``build/power``,
because the make that runs a part's checks exported its own ``POWER_DIR`` to them, and the eight-lane run read the
other part's idle dump (153,711 of 187,182 pins annotated). The check failed on it, as it should. Commit 171ac42 gives
each part its folder, and the idle-power checks and their faults ran again for both parts, alone.

What failed or went unchecked
-----------------------------

* Neither part is signed off. Part 0x5044 ended ``SIGNOFF FAIL`` on the bond-pad routing item, a tool fault whose
  row was added after the run started; part 0x5048 ended ``SIGNOFF OPEN`` on the same item.
* Part 0x5048 fails ``make check-fill-timing`` on one SRAM input over its slew limit with the GDS fill grounded
  (0.609 ns, limit 0.595 ns). The flow's rule is mended at commit 35fb2f9 (``runs/release_2_0_sram_slew.rst``); this
  layout keeps the miss.
* ``make signoff`` as one command, both parts under one make, was not run: the two parts ran as ``make
  signoff-rel2`` and ``make signoff-lanes8`` side by side, the same recipes. Its power checks shared a folder until
  commit 171ac42, and the power checks alone ran again after it.
* The layout stages of run 20 ran in four pieces, so no wall time or peak memory of a whole release run is known.
  The route took 86 and 96 minutes (17.6 and 12.7 GB) with both parts side by side, and the stages from the hold
  stage to the GDS 66 + 30 and 84 minutes.
* The first drive stage of both parts and the second drive stage of part 0x5048 ran with the read guard of before
  commit b9dd4a9 (their key files set back by hand, see above).
* The eight-lane part, 0.180 ns short in func and 0.226 ns in capture after the repairs (estimate), read -0.023 ns
  and +0.012 ns on the routed extraction, and its first ECO round closed func.
* Spare leaf c67 of the eight-lane part stays 0.108 ns after the latest flop of the logic.
* The reference model (``model/pdet_model.py``) and the bench's reference take the registers as fixed during a
  packet, so neither predicts a word formed across an ``OUT_SHIFT`` write. The cases check such words against the
  formula for either value instead. The bench's reference leaves sweeps that are not full out of a window's count,
  where the design counts them.
* Not run: the kit's stricter antenna deck, floating fill, crosstalk, ``signoff run --release``.
