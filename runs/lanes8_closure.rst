Eight-lane part: closure
========================

Run 18 closes ``pdet_lanes8`` from run 17's clock tree. It kept run 17's synthesis, floorplan, placement, scan
stitching and tree (``4_1_cts.odb``), and ran the part's flow again from the leaf sizing to a filled, sealed GDS with
``make lanes8 THREADS=8`` at commits 3eec198 to 63c029f in ``build/pdet_lanes8``, then ``make signoff-lanes8
THREADS=12 SIGNOFF_ARGS=--record``. The commits in that range change only the part's own stages, each before the
stage that it changes had run, and the last one added the supply stage after the hold stage (below). Figures before
routing rest on placement parasitics and are estimates. Power figures are estimates at the typical corner.

Spare flops on the tree's delay cells
-------------------------------------

The spare placement of release 1.1 takes any buffer-driven clock net of flops as a leaf with room up to eight sinks.
In run 17 it hung spare flops and clock gates on 15 of the tree's balancing delay cells (``clk_delay_*``, each a
``sg13g2_buf_1`` under one flop) and on two leaves that were already slow. ``clk_delay_1207697`` then drove 129 fF at
0.81 ns of slew, and the scan hop ``u_hist_a.dout_reg[46]`` to ``dout_reg[45]`` under it missed hold in shift mode.
``flow/lanes8/spares_clock.tcl`` now runs after the spare placement. It moves each spare flop and clock gate whose
leaf is not a buffer of the tree proper, or whose leaf is over 120 ps of slew at the slow corner, to the nearest leaf
of the tree proper that stays under 120 ps and 80 fF with it, and gives a cluster with no such leaf within 150 um a
``sg13g2_buf_8`` leaf of its own on the nearest upper tree net. The spare cells stay out of the scan chains.

.. code-block:: none

   spares_clock: before, worst clock-pin slew 0.8550 ns at spare_c79_sdfrbpq_1_1/CLK (slow corner, placement estimate)
   spares_clock: 206 spare registers and gates, 506 tree leaves, 36 spares to move
   spares_clock: 24 spares moved, 6 new leaves, 0 left off a tree leaf; worst clock-pin slew 0.1178 ns at
                 u_core.u_capture.smp_b[7]_reg/CLK, 0 pins over 0.150 ns (slow corner, placement estimate)

The stage held its six new leaves before their supplies were joined, and ``global_connect`` skips a held cell, so the
first sign-off of run 18 failed ``grid`` on their 12 supply pins and could not count their current for ``ir``.
``flow/lanes8/supplies.tcl``, a stage after the hold stage, releases each cell with an open supply pin, joins it and
holds it again. The layout was finished again from the same routed database and judged a second time.

ECO rounds in every mode
------------------------

The bist round of run 17 stopped with ``RSZ-0074`` on the TAP's reset tree. A round reads a routed database, so
``repair_timing`` builds its rebuffer trees from global routes, but ``global_route -start_incremental`` in a new
session loads none of the stored routes, so the router holds no route for any net. A net with one load in its
driver's routing cell and others outside it then yields a tree with only that load, and the repair stops. About 8,300
of the 57,825 nets of run 17's capture database have that shape, so holding one tree could not help. Every earlier
round had met the same empty routes as a warning (``RSZ-0075``, 405 in run 17's func round) and skipped the rebuffer.
``flow/lanes8/eco.tcl`` tells the repairs that the design is unrouted, so that they skip such a rebuffer in every
round, and runs the common round script unchanged. It also reads the constraints again after the extraction: the
reset budgets take the register nearest the mean clock arrival as it times when the constraints are read, and the
round reads them before the wires, which set the reset bound into the TAP about 0.1 ns too tight.

All six rounds ran as stages of their own, each on the sign-off extraction of the last round's database with its fill
grounded, each saved as ``5_eco_<round>.odb``:

.. code-block:: none

   eco: func before repair, worst setup slack -0.264 ns, worst hold slack -0.009 ns
   eco: func after repair, worst setup slack 0.003 ns, worst hold slack 0.057 ns       1790 nets routed again
   eco: capture before repair, worst setup slack -0.777 ns, worst hold slack 0.040 ns
   eco: capture after repair, worst setup slack 0.051 ns, worst hold slack 0.054 ns    71 nets routed again
   eco: bist before repair, worst setup slack 0.045 ns, worst hold slack 0.032 ns     meets, nothing changed
   eco: shift before repair, worst setup slack 10.940 ns, worst hold slack -0.177 ns
   eco: shift after repair, worst setup slack 10.940 ns, worst hold slack 0.050 ns     200 nets routed again
   eco: tap before repair, worst setup slack 23.177 ns, worst hold slack 0.068 ns     meets, nothing changed
   eco: func before repair, worst setup slack 0.045 ns, worst hold slack 0.051 ns
   eco: func after repair, worst setup slack 0.062 ns, worst hold slack 0.051 ns       7 nets routed again

The shift round mended ten scan hops in the capture unit with nine hold buffers. The hop of run 17,
``u_hist_a.dout_reg[46]`` to ``dout_reg[45]/SCD``, now holds by +0.65 ns at the slow corner and +0.25 ns at the fast
corner in shift mode on the sign-off's extraction (-0.242 and -0.066 ns in run 17), since its clock again comes from
a delay cell with only that flop on it. With the spares off the delay cells and the leaves resized, skew fell from
0.552 to 0.428 ns and insertion from 2.791 to 2.667 ns (``make check-clock-tree``, slow corner).

The reset bound into the TAP
----------------------------

The bound from ``rst_n`` to the ``u_rst_tap`` synchronizer and the TAP's flops counts from the mean core clock
arrival (2.99 ns), which leaves about 1.15 ns for the pad, the wire north to the TAP pocket, the reset gate and its
tree, less the flops' recovery time. Read stage by stage on run 17's layout, the pad and the two repeaters took
0.55 ns and the reset gate and tree 0.73 ns: a ``nand2_2`` and an ``inv_2`` into a chain of fanout buffers four to
five levels deep that the placement repairs had built. The tree was the cause. ``flow/lanes8/reset_tree.tcl`` runs
after the repairs and builds it again as two levels: the gate and its inverter (``inv_8``), copied so that no pin
drives more than eight loads, drive one ``buf_8`` for each group of up to eight of the 66 sinks (65 flops and one
gate), the groups cut by position. The pad, the reset pad's place on the south edge and the budget are unchanged, and no exception was added.

.. code-block:: none

   reset_tree: u_core._11_ (sg13g2_inv_2) drives 66 sinks through 14 buffers, worst slack -0.324 ns (slow corner, estimate)
   reset_tree: 14 buffers taken out; 9 groups of at most 8 sinks under 2 inverters; worst slack -0.091 ns (before -0.324 ns)

On the routed extraction with the fill grounded the path now reads as below (route stage, constraints read after
the extraction): the gate and tree take 0.48 ns where they took 0.73 ns.

.. code-block:: none

   4.340    7.327 ^ input external delay
   0.183    7.510 ^ u_pad_s_rst_n/p2c (sg13g2_IOPadIn)
   0.196    7.706 ^ wire7499/X (sg13g2_buf_16)
   0.173    7.879 ^ wire7498/X (sg13g2_buf_16)
   0.189    8.068 v u_core._10_/Y (sg13g2_nand2_2)
   0.114    8.182 ^ u_core._11_/Y (sg13g2_inv_8)
   0.177    8.359 ^ reset_tap_buf_39038/X (sg13g2_buf_8), u_core.u_rst_tap.stage[0]_reg/RESET_B
   slack +0.104 ns

Clock-pin slew at the slow corner
---------------------------------

The leaf sizing of release 1.2, which the part runs in its tree stage, left leaves of six to eight sinks at
``buf_2`` and ``buf_4``, and the tree builder's repeaters to the packet SRAMs (``wire7532`` and ``wire7533``) were
``buf_4`` cells under two SRAM clock pins. ``flow/lanes8/clock_slew.tcl`` now runs after the leaf sizing. It takes
each buffer or inverter that drives a register or SRAM clock pin over 120 ps at the slow corner one size up, and reads
the estimate again, until none is over. Delay cells keep their size.

.. code-block:: none

   cts_estimate: 4_1_leaves.odb, func mode at the slow corner, 4885 core_clk sinks, mean arrival 2.9662 ns,
                 insertion 3.1422 ns, skew 0.3307 ns, worst clock-pin slew 0.1178 ns
   (run 17: mean arrival 2.9647 ns, insertion 3.1422 ns, skew 0.3307 ns, worst clock-pin slew 0.2052 ns)

It took 41 buffers up (32 to ``buf_16``, 8 to ``buf_4``, 1 to ``buf_8``). The stage's own closing line is wrong:
it names a tree buffer, since a later loop reuses the variable that holds the pin, and it gives the slew from before
the change, so the slews that the stage reads in its own process after a resize are stale. Its passes read them the
same way, so some of the 41 buffers may have been taken a size further than needed. The tree stage's timing report
above reads the resized tree in a process of its own and is the figure. The drive stage found no flop with a clock edge slower than 0.17 ns (31 in
run 17). ``make check-clock-tree`` now reports the worst clock-pin slew at the slow, typical and fast corners for the
part and fails it over 150 ps at the slow corner. Its fault target takes one leaf of eight sinks down to ``buf_1``
in a copy of the tree stage's database and must see the check fail on the slew.

Electrical limits
-----------------

The SRAM BIST address pin and the fanout buffer that run 17's final layout had over their limits with the fill
grounded were under them at the drive stage, and the hold stage's cells pushed them over. The part now runs the drive
stage a second time after the hold stage (``flow/lanes8/drive_again.tcl``), on the hold stage's database and its own
extraction with the fill grounded, which found one more driver over a limit and buffered it.

.. code-block:: none

   eco_drive: 29 drivers over a slew or load limit, 0 flops with a slow clock edge, 29 buffers, 58 nets routed again
   eco_hold: 1 SRAM inputs miss hold, 13 drivers over a load limit or near an SRAM slew limit, 14 buffers
   eco_drive: 1 drivers over a slew or load limit, 1 buffers, 2 nets routed again (after the hold stage)

Routing
-------

Global routing had no overflow (Metal2 32.0%, Metal3 30.8%, Metal4 16.2%, Metal5 11.1%) and detailed routing ended
with 0 markers after one antenna repair round.

Sign-off
--------

The first sign-off of run 18 failed ``grid`` and ``ir`` on the six leaves' supply pins (see above) and stopped before
its own checks ended. After the supply stage, ``make signoff-lanes8 THREADS=12 SIGNOFF_ARGS=--record`` judged the
finished layout again:

.. code-block:: none

   PASS  slack        102 of 102 items passed
   PASS  electrical   46 of 46 items passed
   PASS  grid         11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          27 of 27 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   OPEN  routing      5 of 6 items passed
         fail top_layer: 44 nets above Metal5 [open: tool: ... each of the 44 signal ports of this chip is its bond
         pad, which the kit draws on TopMetal2 ...]
   figures: ... die_area_um2=5.1438e+06 core_area_um2=2.2861e+06 cell_area_um2=8.5452e+05 power_mw=52.958
            setup_slack_ns=0.15828 hold_slack_ns=0.049821 ...
   SIGNOFF OPEN pdet_lanes8 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels,
   faults, record

The three rows of ``signoff/pending`` for hold in shift mode no longer failed, so the sign-off asked for their
removal, and they are gone. The bond-pad routing row stays: the check still counts each of the 44 bond pads on
TopMetal2 as a signal net above Metal5, and ``make check-top-layer`` still stands in and passes. The outline goals
(``die_area_um2`` at most 5,143,824, ``core_area_um2`` at most 2,286,145) are read from the layout and met.

The part's own checks are the 12 targets that ``make signoff-lanes8`` runs, and all pass: ``sims`` and
``sims-fault`` (chains of 621 and 620 flops, IDCODE 0x15048001, the planted ``u_hist_b`` fault found, four-state
reset), ``check-layout`` (clock tree with both faults, hold share, TopMetal2 spacing and top layer, each with its
fault), fill density, fill-grounded timing, views and idle power, each with its fault. Run 17's record counted them
as 16, which was wrong: the part runs no frozen or mask comparison, and run 17 passed 11 of the 12.

.. code-block:: none

   clock_tree_check: 4997 sinks, insertion 2.667 ns (limit 3.5), skew 0.428 ns (limit 0.6), clock pin slew up to 0.088 ns
   clock_tree_check: slow corner, worst clock-pin slew 0.0875 ns at u_core.u_capture.smp_b[7]_reg/CLK (limit 0.150)
   clock_tree_check: typ corner, worst clock-pin slew 0.0594 ns at u_core.u_capture.smp_b[7]_reg/CLK
   clock_tree_check: fast corner, worst clock-pin slew 0.0412 ns at u_core.u_capture.smp_b[7]_reg/CLK
   clock_tree_check: FAIL, 8 clock pins over 0.150 ns at the slow corner, worst 0.2578 ns at ... (the fault's copy)
   hold_share: build/pdet_lanes8/6_final.odb, 359 hold buffers, 5966 of 847755 um2, 0.70% of cell area (limit 8.0%)
   fill_timing: 131615 database fill shapes replaced by 457273 GDS fill boxes on VSS
   figures: period_ns=8.68 setup_slack_ns=0.044689 hold_slack_ns=0.04892
   check-fill-timing: PASS, slack and electrical limits hold with the fill grounded
   idle_power: typ_1p20V_25C full load 38.690 mW, idle 1.728 mW, ratio 4.5% (limit 15%)
   signoff-lanes8: pdet_lanes8 0, views 0, own checks 0, 0 and 0 (0 is a pass)

Worst setup paths
-----------------

The five worst setup paths of each mode at the slow corner, with the fill grounded (``make check-fill-timing``), and
their class. The sign-off's own extraction reads them 0.11 to 0.14 ns better (+0.158 ns for the first).

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Mode
     - Slack (ns)
     - Path and class
   * - func
     - +0.045
     - ``u_metric.g_branch[1].round_q[15]`` to ``power_q[26]``, the metric unit's squarer
   * - func
     - +0.056
     - ``u_capture.flag_seen`` to the enable of the capture clock gate ``u_cg_capture``
   * - func
     - +0.068, +0.069
     - ``rst_n`` into ``u_rst_adc.stage[0]`` and ``stage[1]``, the chip reset's bound into the ADC reset synchronizer
   * - func
     - +0.087
     - ``rst_n`` into ``u_tap.dr_shift[2]``, the reset bound into the TAP
   * - capture, bist
     - +0.045, +0.056, +0.087 to +0.093
     - the same squarer and clock gate enable paths, then the reset bound into the TAP
   * - shift
     - +10.94 to +11.46
     - scan-mode output paths to ``out_data``
   * - tap
     - +23.18, +28.03 to +28.04
     - ``u_tap.tdo_en`` to ``tap_tdo``, then ``tap_tms`` into the TAP state

Every mode ends above the six-lane part's margin with the fill grounded (+0.034 ns). The squarer path limits func,
capture and bist mode. At sign-off the five worst func paths are the squarer (+0.158), the reset bound into the ADC
synchronizer (+0.209), branch 0's squarer (+0.219) and two register paths into the diversity ratio and the metric
threshold (+0.220, +0.223).

Before and after
----------------

Worst slack at sign-off by mode and corner, run 17 then run 18, in ns (the sign-off's ``timing`` reports):

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.004, +0.158
     - +1.593, +1.733
     - +2.319, +2.319
     - +0.106, +0.140
     - +0.063, +0.096
     - +0.044, +0.055
   * - capture
     - +0.008, +0.158
     - +1.596, +1.736
     - +2.453, +2.473
     - +0.106, +0.123
     - +0.063, +0.096
     - +0.044, +0.055
   * - bist
     - +0.004, +0.158
     - +1.593, +1.733
     - +2.482, +2.582
     - +0.106, +0.123
     - +0.063, +0.096
     - +0.044, +0.055
   * - shift
     - +11.049, +11.196
     - +14.431, +14.519
     - +16.153, +16.205
     - -0.242, +0.140
     - -0.131, +0.096
     - -0.066, +0.050
   * - tap
     - +23.266, +23.257
     - +25.460, +25.455
     - +26.592, +26.588
     - +0.223, +0.234
     - +0.123, +0.129
     - +0.065, +0.068


.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 17
     - Run 18
   * - Setup at sign-off, slow corner: func and bist / capture / shift / tap
     - +0.004 / +0.008 / +11.05 / +23.27 ns
     - +0.158 / +0.158 / +11.20 / +23.26 ns
   * - Hold at sign-off, worst of every mode: slow / typical / fast corner
     - -0.242 / -0.131 / -0.066 ns (shift)
     - +0.123 (capture, bist) / +0.095 / +0.050 ns (shift)
   * - Setup and hold with the fill grounded
     - -0.137 / -0.350 ns, 2 pins over a limit
     - +0.045 / +0.049 ns, no pin over a limit
   * - Reset bound into the TAP with the fill grounded
     - -0.137 ns
     - +0.087 ns
   * - Insertion and skew, slow corner (``make check-clock-tree``)
     - 2.791 / 0.552 ns
     - 2.667 / 0.428 ns
   * - Clock-pin slew: slow (``make check-clock-tree``) / typical (``clocks``) / fast
     - 162 / 149.7 ps / not read
     - 87.5 / 79.0 / 41.2 ps
   * - Spare flops and gates on a delay cell or a slow leaf
     - on 15 delay cells and 2 leaves
     - none (placement estimate)
   * - Hold buffers
     - 0.74%
     - 0.70%
   * - Power at full load, typical corner (estimate)
     - 52.81 mW
     - 52.96 mW (clock 14.96)
   * - Idle power
     - 4.4%
     - 4.5% of 38.69 mW
   * - Static IR drop (limit 1.6%)
     - 0.30%
     - 0.31% (3.7 mV)
   * - DRC, LVS
     - 0, 27 of 27
     - 0, 27 of 27
   * - Own checks
     - 11 of 12 targets
     - 12 of 12 targets
   * - Sign-off
     - OPEN, 27 passed, open on hold (shift) and the bond-pad row
     - OPEN, 28 passed, open on the bond-pad row alone
   * - ``make signoff-lanes8`` wall time and largest process
     - 49 min, 7.6 GB (12 threads)
     - 51 min, 7.7 GB (12 threads)

The layout stages of run 18 took 14 minutes from the leaf sizing to the spares, about 30 minutes to route (12.4 GB,
the largest process of the run), 2 hours 30 minutes for the six ECO rounds, the drive, hold and second drive stages
and the finish, and 3 minutes to finish again after the supply stage, at 8 threads (12 for the last). Restarts while
the part's stages were being fixed cost about 15 minutes in all. Run 17 kept only its final logs, so its stage times are
not compared.

What failed or went unchecked
-----------------------------

* The bond-pad routing row (``pdet_lanes8:routing:top_layer``) is the tool's and stays open, so the part is not signed
  off.
* The part has not had its release run: ``make signoff-lanes8`` from a clean checkout. Run 18 built on run 17's
  synthesis, floorplan, placement and tree, which came from commits before this run's.
* ``make signoff`` with both halves has not run in full.
* The ECO rounds skip every rebuffer, as the rounds of run 17 and of the six-lane releases did in effect, because the
  round's global router holds no routes. Loading the stored guides into the router was tried on run 17's capture
  database: the bist repair then ran, but the next ``repair_design`` stopped on a net whose pin lies outside its stored
  guide (38 such nets), so it is not used.
* ``flow/lanes8/clock_slew.tcl`` reads stale slews after a resize and prints a wrong closing line (see above). It is
  left as it is in this run, since a change would restart the part from its tree stage.
* Power figures rest on activity without cell delays at the typical corner and are estimates.
* Not checked, as before: the kit's stricter antenna deck, floating fill, crosstalk.

.. image:: pdet_lanes8_closed.png
   :width: 400
