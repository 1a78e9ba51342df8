Release 1.2: the eco2 power recovery
====================================

Release 1.2 is the ECO ``eco2`` on the final database of release 1.1. It resizes clock leaves, dummy loads of the
clock tree and logic gates in place, moves IDCODE bit 28 to its tie-high cell (version 3, 0x35044001), and nothing
else. ``make eco2`` builds it in ``build/pdet_eco2`` from ``build/pdet_eco1/6_final.odb`` (``mk/release_eco2.mk``,
``flow/eco2/``), and ``signoff/pdet_eco2.toml`` judges it with the locked limits, a ``[frozen]`` table from that
database and the goals ``cells_moved`` = 0, ``cells_removed`` = 0 and ``power_mw`` at most 46.8. The plan, the
breakdown of release 1.1 and the budgets are in ``doc/spec.rst`` (Power recovery), and the breakdowns before and
after in ``runs/power_recovery.rst``.

Development on run 14's layout
------------------------------

The stage was brought up on the final database of run 14 in a development build. Each problem below was found on a
development run and fixed in the flow before the release run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Found
     - Cause and fix
   * - Only 82 of 687 leaves could shrink one at a time at unchanged arrival, most to ``buf_2``
     - A ``buf_4`` or ``buf_8`` leaf under a parent that still drives seven ``buf_16`` leaves is slower than the
       ``buf_16``. With every leaf at ``buf_8`` the parents unload and the median leaf arrives 12 ps earlier, while
       every leaf at ``buf_4`` arrives 26 ps later. The leaves therefore all start at ``buf_8``, a leaf whose sinks
       arrive later than in release 1.1 goes back up, and the others go down one at a time while their arrival holds:
       599 at ``buf_8``, 60 at ``buf_2``, 10 at ``buf_4``, 18 stay ``buf_16``, mean arrival 13.8 ps earlier.
   * - The leaves gave 4.55 mW of the 5.24 mW needed (estimate)
     - The tree builder's 408 dummy loads (open outputs, 1.29 mW) balance the tree by their input load alone. The 301
       of them above drive 1 go to the smallest cell of their kind: 1.43 mW, mean arrival 4.9 ps earlier, skew
       unchanged.
   * - ``repair_timing -recover_power`` crashed (signal 11 in ``GlobalRouter::addDirtyNet``)
     - The gates are downsized by a loop of the stage's own: one drive strength at a time while the slack through the
       gate's output keeps 0.3 ns and the net keeps 90% of its load and slew limits.
   * - Capture mode -2.647 ns after downsizing logic in functional mode
     - The ADC side runs on adc_clk's 208 ns in functional mode and on ``core_clk`` in capture mode. The logic is
       sized in capture mode, which holds the core side as functional mode does: capture +0.036 ns, func +0.032 ns.
   * - 299 SRAM output buffers (``sram_out_*``) and the repair buffers of the base ECO rounds among the downsized
       gates
     - Held by name with the drive, load-drive, clock-drive and hold buffers, and every gate on a net into or out of
       a macro pin is held too (design review P4).
   * - A session's own timing read -7.2 ns on the ``rst_n`` recovery path after the resizing
     - An artefact of the resizing session, which the same database timed afresh does not show (+0.032 ns). Every
       step is judged in fresh sessions, one mode at one corner, and the resizing session prints no slack after it
       starts changing cells.
   * - 21 gate pins over the antenna ratio after routing, most on SRAM output nets that the router moved aside, and
       the diode stage stopped on the bracketed names
     - The report's names are split as text. Diodes go into filler space in up to three rounds, each in a session of
       its own: 21 diodes, then 2, then none.
   * - Func, capture and bist -0.018 ns after routing, on a metric path whose gates kept their size
     - The router moved the net of ``fanout5325`` (5 fF more), 49 ps in all. The repair grows the gate of a failing
       path whose next size gains most, over the fillers to its right with its left edge kept: ``fanout5325`` to
       ``buf_2``, +0.164 ns.

Release run
-----------

Run 15 is the release run. A fresh clone of 89875ed with an empty build folder built releases 1.0 and 1.1 first
(``make eco1 THREADS=8``, 118 minutes), while the eco2 stage was developed, and both came out byte for byte equal to
run 14's netlists and DEFs. The clone was then brought to d94b8ac, which changes no input of those stages, and ``make
signoff THREADS=8`` ran there: release 1.0 and release 1.1 judged side by side with ``make eco2``, release 1.2 built,
judged with ``--record`` beside its own checks, its power broken down, its views built and read back. Commit da87cf3,
which adds the row ``pdet_eco2:goals:cells_removed`` to ``signoff/pending`` and the check that stands in for it, was
brought into the clone while eco2 was being routed, before the sign-off of release 1.2 started. It changes no input of
a stage, and ``make check-frozen-cells`` and its fault were run on the layout in the clone after ``make signoff``.
On eight threads ``make eco1`` took 118 minutes and ``make signoff`` 92, 210 minutes in all. In ``make signoff``,
``make eco2`` took 51 minutes (extraction of release 1.1 4, resizing 6, timing before routing 3, routing 8, antenna
repair, extraction, timing and repair 22, finishing 7) beside the sign-offs of release 1.0 (43) and release 1.1 (45),
the sign-off of release 1.2 32 minutes beside its own checks, and the power breakdown, views and their read-back 9.
The verdicts:

.. code-block:: none

   SIGNOFF OPEN pdet (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN pdet_eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN pdet_eco2 (not signed off): 28 passed; open: routing, goals; not applicable: rebuilt, levels, faults,
                record
   OPEN  goals        5 of 6 items passed
           fail cells_removed: 1 (at most 0) [open: tool: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   signoff: pdet 0, pdet_eco1 0, pdet_eco2 0, power breakdown 0, views 0, own checks 0, 0 and 0 (0 is a pass)

The own checks on release 1.2: sims, sims-fault, check-layout, check-fill-density and its fault, check-fill-timing
and its fault, views-check and its fault, idle-power and its two faults (12 of 12 from ``make signoff``), and
check-frozen-cells and its fault (2 of 2, run afterwards in the same clone).

The stage ran as in development, and its final netlist and DEF are byte for byte equal to the development build's:

.. code-block:: none

   eco2_resize: 669 of 687 leaves resized (18 sg13g2_buf_16, 599 sg13g2_buf_8, 10 sg13g2_buf_4, 60 sg13g2_buf_2),
                mean arrival 2.8782 ns (-0.0138), skew 0.5489 ns
   eco2_resize: 301 dummy loads down to drive 1 (100 sg13g2_inv_4, 80 sg13g2_buf_16, 62 sg13g2_buf_8, 50 sg13g2_inv_2,
                9 sg13g2_inv_8), mean arrival 2.8733 ns (-0.0187), skew 0.5489 ns
   eco2_resize: 1262 of 1387 candidate gates downsized with a 0.30 ns setup margin
   eco2_resize: version bit 0 moved to u_core.u_tap.u_rev.u_ver0_hi, 1 loads
   eco2_timing: func at the slow corner, worst setup slack 0.032 ns, worst hold slack 0.138 ns      (before routing)
   eco2_timing: func at the slow corner, rst_n to u_core.u_rst_tap setup slack 0.037 ns
   eco2_timing: shift at the fast corner, worst setup slack 15.706 ns, worst hold slack 0.025 ns
   eco2_route: 4032 nets to route
   eco2_antenna: 21 gate pins break the antenna rules after routing                                (round 1)
   eco2_antenna: 0 nets break the antenna rules                                                    (round 2)
   eco2_timing: func at the slow corner, worst setup slack -0.018 ns, worst hold slack 0.147 ns     (routed)
   eco2_repair: fanout5325 up to sg13g2_buf_2, u_core.u_metric.g_branch[1].power_q[26]_reg/D from -0.018 to 0.164 ns
   eco2_timing: func at the slow corner, worst setup slack 0.034 ns, worst hold slack 0.147 ns      (repaired)
   eco2_timing: func at the slow corner, rst_n to u_core.u_rst_tap setup slack 0.040 ns
   eco2_timing: shift at the fast corner, worst setup slack 15.678 ns, worst hold slack 0.028 ns

Every target against run 14
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Release 1.1 (run 14)
     - Release 1.2 (run 15)
   * - Power at full load (goal at most 46.8 mW)
     - 52.04 mW
     - 45.97 mW
   * - Clock network power
     - 19.69 mW
     - 13.79 mW
   * - Setup, func and bist / capture, slow corner
     - +0.141 / +0.147 ns
     - +0.157 / +0.162 ns
   * - Setup, shift / tap, slow corner
     - +10.16 / +23.14 ns
     - +10.01 / +23.13 ns
   * - Hold, worst (shift, fast corner) / func
     - +0.010 / +0.032 ns
     - +0.028 / +0.039 ns
   * - Setup and hold with the fill grounded
     - +0.013 / +0.009 ns
     - +0.034 / +0.028 ns
   * - Mean core_clk arrival, slow corner (sign-off / every pin with the fill grounded)
     - 2.705 / 2.892 ns
     - 2.681 / 2.868 ns
   * - Insertion and skew (make check-clock-tree)
     - 2.538 / 0.445 ns
     - 2.498 / 0.405 ns
   * - Clock pin slew, typical corner (limit 150 ps)
     - 138.6 ps
     - 138.8 ps
   * - Hold buffers (limit 8%)
     - 0.62%
     - 0.64%
   * - Cell area / utilization
     - 790,701 um2 / 61.9%
     - 764,907 um2 / 60.7%
   * - Cells moved / removed / resized / added (frozen)
     - 0 / 0 / 0 / 1,707 against release 1.0
     - 0 / 1 (tool row; 0 by make check-frozen-cells) / 2,233 / 1 against release 1.1
   * - Nets routed again
     - 1,172
     - 4,466
   * - Router markers / antenna nets
     - 0 / 0
     - 0 / 0 (23 diodes)
   * - DRC markers / LVS
     - 0 / 27 of 27
     - 0 / 27 of 27
   * - Fill density, lowest 800 um window
     - 26.7% (Metal3)
     - 26.6% (Metal3)
   * - Static IR drop
     - 0.33%
     - 0.31%
   * - Idle power ratio, typical corner (limit 15%)
     - 5.9%
     - 6.0%
   * - Bench, coverage, mutants
     - 12 of 12, 98.8% / 98.2%, 30 of 30 and 19 of 20
     - the same
   * - IDCODE on the final netlist
     - 0x25044001
     - 0x35044001
   * - Own checks
     - 12 of 12
     - 14 of 14

What failed or went unchecked
-----------------------------

- ``cells_removed`` of the frozen check reads 1 for the tie-low cell of version bit 0, which stays placed and loses
  its only connection as the specification asks. It stands in ``signoff/pending`` as a tool row, and ``make
  check-frozen-cells`` (every component of both DEFs, 0 removed, 0 moved) stands in.
- The routing check's count of the bond pads stays open, as in releases 1.0 and 1.1.
- ``signoff run --release`` was not run on release 1.2. It cannot pass while the tool rows stand.
- The power figures rest on the bench's activity without cell delays (no glitch power) and on the typical corner, so
  they are estimates, as for the earlier releases.
- Not checked, as before: the kit's stricter antenna deck, the fill as floating metal, crosstalk.
