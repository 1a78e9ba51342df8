Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner (1.08 V, 125 C) in func mode,
with 5% OCV derates, the locked 0.26 ns setup uncertainty and placement parasitics (ideal clocks before the tree). A
dash means that the stage was not reached, so the figure does not exist yet.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - 36c2578, LANES 8
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 609,280
     - :doc:`synthesis_lanes`
   * - 2
     - 36c2578, LANES 8
     - global placement
     - -1.36
     - -20.18
     - \-
     - \-
     - \-
     - 1,247,382 with macros
     - :doc:`placement_diversity`
   * - 3
     - f19c4fe with a draft of d90d832, LANES 8
     - global placement
     - -3.93
     - not kept
     - \-
     - \-
     - \-
     - 1,259,268 with macros
     - :doc:`placement_diversity`
   * - 4
     - 2524f8f, LANES 6
     - global placement
     - +0.018
     - 0.00
     - \-
     - \-
     - \-
     - 1,184,071 with macros
     - :doc:`placement_lanes6`
   * - 5
     - 5f37b74, LANES 6, square core
     - global placement
     - -0.360 (out_data), +0.024 (core_clk)
     - -0.86
     - \-
     - \-
     - \-
     - 1,184,145 with macros
     - :doc:`placement_lanes6`

   * - 6
     - 5783f6b, LANES 6
     - GDS (routed, filled but for Activ and GatPoly, seal ring)
     - +0.924 (slow), +2.590 (fast)
     - 0.00
     - -0.784 (slow, two A_BIST_DIN pins of u_pkt_b1)
     - 0
     - 0 router markers, 16 antenna nets, kit DRC not run
     - 729,891 cells, 1,244,231 with macros
     - :doc:`layout_first_pass`

   * - 7
     - 5783f6b, flow at this record
     - global placement
     - +0.001 (core_clk), +4.412 (out_data)
     - 0.00
     - \-
     - \-
     - \-
     - as run 5
     - :doc:`placement_lanes6`

   * - 8
     - 5783f6b, flow of b802cdd
     - GDS, sign-off without the bench checks
     - -1.771 (``spi_mosi``, capture-mode hold cells), +0.010 elsewhere
     - \-
     - +0.053
     - 0
     - 34 density markers (Metal2 to Metal5)
     - 745,830 cells
     - :doc:`layout_signoff_pass`

   * - 9
     - ffcdab9 (frozen), flow of 1415050
     - GDS, full sign-off
     - -0.032 (capture recovery), +0.055 elsewhere
     - -0.063
     - +0.071
     - 0
     - 0
     - 751,873 cells
     - :doc:`layout_signoff_pass`

   * - 10
     - ffcdab9 (frozen), flow of d3fac4f
     - run 9 from the hold stage, GDS, full sign-off: OPEN on the bond pads alone
     - +0.055
     - 0.00
     - +0.071
     - 0
     - 0
     - 752,111 cells
     - :doc:`layout_signoff_pass`

   * - 11
     - ffcdab9 (frozen), flow of 24b3da0, clean clone
     - GDS, stopped before sign-off to free the cores
     - -1.030 at global route, -1.232 routed, +0.057 after the first ECO round
     - \-
     - \-
     - 0
     - 0 router markers
     - as run 9
     - :doc:`closure_pass`

   * - 12
     - ffcdab9 (frozen), flow of 7b5a8de, clean clone
     - first ECO round, stopped for run 13
     - -0.671 at global route, -0.242 routed (-0.403 with the fill grounded), +0.056 after the first ECO round
     - -1.86 routed
     - \-
     - 0
     - 0 router markers
     - \-
     - :doc:`closure_pass`

   * - 13
     - ffcdab9 (frozen), flow of cdbf3de (f420408 on main), clean clone
     - GDS, full sign-off: OPEN on the bond pads alone; release run
     - -0.453 at global route, +0.209 routed (+0.026 with the fill grounded), +0.176 signed off
     - 0.00
     - +0.037
     - 0
     - 0
     - 763,407 cells
     - :doc:`closure_pass`
   * - 14
     - ffcdab9 with ``eco/eco1`` (release 1.1), clean clone
     - ECO ``eco1`` on run 14's build of release 1.0, GDS, full sign-off of both: OPEN on the bond pads alone;
       release run of 1.1
     - +0.013 with the fill grounded in the ECO's timing stage, +0.141 signed off
     - 0.00
     - +0.010
     - 0
     - 0
     - 790,701 cells
     - :doc:`release_1_1`
   * - 15
     - ffcdab9 with ``eco/eco1`` and ``eco/eco2`` (release 1.2), clean clone
     - ECO ``eco2`` on run 15's builds of releases 1.0 and 1.1, GDS, full sign-off of all three: OPEN on the tool
       rows alone; release run of 1.2
     - +0.032 before routing, -0.018 routed and +0.034 repaired, each with the fill grounded; +0.157
       signed off
     - 0.00
     - +0.028
     - 0
     - 0
     - 764,907 cells
     - :doc:`release_1_2`
   * - 16
     - ffcdab9 with ``eco/eco1`` to ``eco/eco3`` (release 1.3), clean clone
     - ECO ``eco3`` in metal on run 16's builds of releases 1.0 to 1.2, GDS, full sign-off of all four: OPEN on the
       tool rows alone; release run of 1.3
     - +0.159 through the change before routing, +0.232 routed, each with the fill grounded; +0.157 signed off
     - 0.00
     - +0.028
     - 0
     - 0
     - 764,907 cells
     - :doc:`release_1_3`
   * - 17
     - ffcdab9 with ``eco/eco1`` to ``eco/eco3`` and ``part/lanes8``, LANES 8 (``pdet_lanes8``)
     - first full pass of the eight-lane part to a filled, sealed GDS, full sign-off: OPEN on hold in shift mode and
       the bond-pad routing row
     - +0.013 placed; -0.502 at global route; +0.004 signed off
     - 0.00
     - -0.242
     - 0
     - 0
     - 854,706
     - :doc:`lanes8_first_pass`
   * - 18
     - as run 17 (``pdet_lanes8``)
     - closure of the eight-lane part from run 17's clock tree to a filled, sealed GDS, full sign-off: OPEN on the
       bond-pad routing row alone
     - -0.495 at global route, +0.045 routed with the fill grounded, +0.158 signed off
     - 0.00
     - +0.050
     - 0
     - 0
     - 854,521
     - :doc:`lanes8_closure`
   * - 19
     - release 1.3 with IDCODE version 5, LANES 6 (``pdet_rel2``)
     - trial of the one-pass flow on the six-lane floorplan, through three ECO rounds
     - -0.303 at global route, +0.063 after the func round (fill grounded)
     - 0.00
     - +0.024
     - 0
     - 0 router markers
     - \-
     - :doc:`release_2_0`
   * - 20
     - release 2.0, LANES 6 and 8
     - GDS of both parts, full sign-off with ``--record``: 0x5044 FAIL (OPEN judged again with its tool row) and 0x5048 OPEN on the bond pads alone; views;
       own checks pass but for the fill-timing slew of one SRAM pin of 0x5048
     - +0.214 and +0.161 at sign-off (-0.360 and -0.226 at global route)
     - 0.00
     - +0.051 and +0.053
     - 0
     - 0
     - 775,202 and 856,576
     - :doc:`release_2_0`
   * - 21
     - release 2.0, LANES 8, flow at 35fb2f9
     - final SRAM drive stage and finish on run 20's database of part 0x5048; fill timing measured by hand, no
       sign-off (stopped, then its build folder lost)
     - +0.009 with the GDS fill grounded
     - \-
     - +0.028 with the GDS fill grounded
     - 0
     - \-
     - \-
     - :doc:`release_2_0_sram_slew`
   * - 22
     - release 2.0, LANES 8, flow at 3165151
     - clean build with the rule: run 20's figures through the ECO rounds; drive stage with the rule (75 SRAM nets buffered); stopped in the hold stage
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`release_2_0_sram_slew`

Run 6 is the first layout pass. Its slack is from OpenRCX parasitics, one corner per session, in func mode. The slack
of runs 8 to 18 is the sign-off's, on its own extraction with maximum RC at the slow corner, over all five modes.
Runs 11 to 13 give the figure at global route, on the routed extraction before the ECO, and after it.

The placed layout of run 13:

.. image:: pdet_placed.png
   :width: 400

The routed layout of run 13, with its fill cells and the metal fill of the database (the GDS adds its own fill):

.. image:: pdet_routed.png
   :width: 400

The spare clusters of release 1.1 (run 14) over its final layout, each with its 120 um reach (``make spare-map``):

.. image:: pdet_eco1_spares.png
   :width: 400

The cells that release 1.2 (run 15) resized over its final layout: clock leaves in red, dummy loads of the tree in
orange, logic gates in blue (``make resize-map``):

.. image:: pdet_eco2_resized.png
   :width: 400

The metal change of release 1.3 (run 16) over its final layout: the new wires in red, the five spare cells of
cluster c38 that it uses in blue (``make change-map``):

.. image:: pdet_eco3_change.png
   :width: 400

The routed layout of the eight-lane part (run 17) with its fill (``make picture-lanes8``):

.. image:: pdet_lanes8_routed.png
   :width: 400

The closed layout of the eight-lane part (run 18) with its fill, drawn by the same script (``scripts/layout_picture.py
build/pdet_lanes8/6_final.def runs/pdet_lanes8_closed.png``):

.. image:: pdet_lanes8_closed.png
   :width: 400
