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
