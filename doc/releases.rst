Releases
========

A release of ``pdet`` is a commit on main together with the sign-off configuration that judges its layout. The
repository carries no tags, so each release is named by its commit. Release 1.0 is built by the full flow from the
RTL frozen at commit ffcdab9. Every later release is an ECO on the final database of the release before it, with its
RTL and test changes as patches in ``eco/`` that make applies to a copy of the sources, and a configuration of its
own with the same locked limits, a ``[frozen]`` table and its own goals. The frozen design's RTL, constraints and
flow scripts stay as they are, so ``make`` still builds release 1.0's database. The make rules of the ECOs are kept in
``eco/mk/`` and run at commit 5bfe32f. Release 2.0 is a new layout of both parts by one flow. A chip tells you its release in the
version bits of its IDCODE (:doc:`interface`, Test access port).

.. list-table::
   :header-rows: 1
   :widths: 7 9 15 5 22 18 24

   * - Release
     - Commit
     - Configuration
     - Run
     - Verdict
     - Open rows
     - What changed
   * - 1.0
     - 56ab63c
     - ``signoff/pdet.toml``
     - 13
     - SIGNOFF OPEN with 29 checks passing, lock and record among them. Own checks 12 of 12.
     - ``pdet:routing:top_layer``, a tool row for which ``make check-top-layer`` stands in
     - First release.
   * - 1.1
     - 96273b8
     - ``signoff/pdet_eco1.toml``
     - 14
     - SIGNOFF OPEN with 29 checks passing, frozen and goals among them (no cell of 1.0 moved, removed or
       resized). Own checks 12 of 12 on its layout. Release 1.0 judged in the same run: SIGNOFF OPEN, 29 passing.
     - ``pdet_eco1:routing:top_layer``, the same tool row
     - Revision code in metal, version 2 in IDCODE. Clusters of spare cells for later metal-only changes. Made as
       ECO ``eco1`` on the final database of release 1.0, with the RTL and test changes as patches in
       ``eco/eco1/``.
   * - 1.2
     - c2b0208
     - ``signoff/pdet_eco2.toml``
     - 15
     - SIGNOFF OPEN with 28 checks passing, frozen among them (no cell of 1.1 moved). Own checks 14 of 14 on its
       layout. Releases 1.0 and 1.1 judged in the same run: SIGNOFF OPEN, 29 and 30 passing.
     - ``pdet_eco2:routing:top_layer``, the same tool row, and ``pdet_eco2:goals:cells_removed``, a tool row for which
       ``make check-frozen-cells`` stands in
     - Power recovery on the frozen placement, 45.97 mW at full load against 52.04 mW. Version 3 in IDCODE. Made as
       ECO ``eco2`` on the final database of release 1.1, with the RTL and test changes as patches in ``eco/eco2/``
       on top of eco1's.
   * - 1.3
     - 9df7d55
     - ``signoff/pdet_eco3.toml``
     - 16
     - SIGNOFF OPEN with 28 checks passing, frozen among them (placement, base layers and Metal5 to TopMetal2
       unchanged). Own checks 16 of 16 on its layout. Releases 1.0, 1.1 and 1.2 judged in the same run: SIGNOFF
       OPEN, 29, 30 and 29 passing.
     - ``pdet_eco3:routing:top_layer``, the same tool row, and ``pdet_eco3:goals:cells_added`` and
       ``cells_removed``, tool rows for which ``make check-frozen-cells`` stands in
     - Keeps the coefficient word that the start of a march lost, in metal alone on five spare cells. Version 4 in
       IDCODE. Made as ECO ``eco3`` on the final database of release 1.2, with the RTL and test changes as patches
       in ``eco/eco3/`` on top of eco2's.
   * - 2.0
     - 4c76241
     - ``signoff/pdet_rel2.toml``
     - 20
     - SIGNOFF OPEN with 29 checks passing, record among them, on the layout judged again with the tool row in
       place; the recorded run ended ``SIGNOFF FAIL`` on the routing item alone, the row being added while it ran.
       Own checks 16 of 16.
     - ``pdet_rel2:routing:top_layer``, the same tool row
     - Six faults of the logic repaired (below). Version 5 in IDCODE. A new layout by the one-pass flow on release
       1.0's floorplan.
   * - 2.0, part 0x5048
     - 4c76241
     - ``signoff/pdet_lanes8.toml``
     - 20
     - SIGNOFF OPEN with 28 checks passing. Own checks 15 of 16: ``make check-fill-timing`` fails on one SRAM
       input over its slew limit with the GDS fill grounded (0.609 ns, limit 0.595 ns).
     - ``pdet_lanes8:routing:top_layer``, the same tool row
     - The same repairs on the eight-lane part, version 2 in IDCODE, on the part's own floorplan.

No release is signed off, since only ``SIGNOFF PASS`` is. A release run allows nothing open, so ``signoff run
--release`` cannot pass while the tool rows below stand. It ended ``SIGNOFF FAIL`` on the routing row alone on
release 1.0 (run 13) and was not run on releases 1.1 to 2.0. Commit 4c76241 is the last that changes an input of
release 2.0's layout, checks or sign-off (its tool row); the records of run 20 land after it. Commit 35fb2f9 adds
the SRAM-input slew rule to the stages of both parts from the drive stage on, as the mend of part 0x5048's fill-timing
miss (``runs/release_2_0_sram_slew.rst``); no layout made with it is finished and judged, so the layouts of run 20
stay current.

Release 2.0
-----------

Release 2.0 repairs six faults in the logic of both parts, found against the specification and the interface on
release 1.3 and on version 1 of part 0x5048: the rounding and the shift of a sample took ``OUT_SHIFT`` four cycles
apart, the trailing capture of a one-word read overwrote a counter's shadow, a window stayed open after an ADC stop or
with ``SEARCH_EN`` at 0 and committed across the gap, the replay start used the ``LEAD_IN`` of the commit rather than
the one that judged the window's first sweep, and the TAP changed its instruction, modes and march start on the
rising TCK edge that leaves a state rather than on the falling edge in it. ``release2/rtl.patch`` holds the repairs and
sets version 5 (IDCODE 0x55044001), ``release2/test.patch`` the bench cases, and ``part/lanes8/`` now applies on top
of them with version 2 (0x25048001). Each case fails on release 1.3's RTL (``make bench-release2-fault``).

Both parts are laid out anew by the one-pass flow of the eight-lane part, which places the spare cells and revision
ties within the flow: ``make rel2`` on the six-lane floorplan of release 1.0 (``signoff/pdet_rel2.toml``) and ``make
lanes8`` on the part's own (``signoff/pdet_lanes8.toml``). Run 20 built both from a clean clone with an empty build
folder and judged each with ``make signoff-rel2`` and ``make signoff-lanes8`` and ``SIGNOFF_ARGS=--record``
(``runs/release_2_0.rst``). Its layout stages ran at commits adedffa to add724e, with the second drive stage's guard
of b9dd4a9, and its sign-off and own checks at b9dd4a9, the second judgement of part 0x5044 with the tool row of
4c76241, and the idle-power check again at 171ac42 after the two parts had shared its folder.

Release 1.0
-----------

From a fresh clone with an empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` gave the figures of
run 13, and ``make views`` then built and read back every hand-off view. The layout stages of run 13 ran at commit
cdbf3de, and its sign-off, views and own checks at commit 1303f4b. Neither commit differs from the release in any
input of a layout stage, and the release adds only documents and run records. ``signoff run signoff/pdet.toml
--record`` ended ``SIGNOFF OPEN`` and ``signoff run signoff/pdet.toml --release`` ended ``SIGNOFF FAIL``, both on the
routing row alone.

A later ``make signoff THREADS=8`` from a fresh clone of 56ab63c, with the locked limits beside it, gave the figures
again: ``SIGNOFF OPEN`` with 29 checks passing, lock and record among them, and 12 of 12 own checks, in 238 minutes,
30 of them in the idle-power fault case. The verdict in the table comes from that run.

Release 1.1
-----------

Release 1.1 changes the design after freeze as an ECO script on the frozen database of release 1.0, with the RTL and
test changes as patches in ``eco/eco1/`` that ``make eco1-src`` applies to a copy of the sources, and its own
configuration, ``signoff/pdet_eco1.toml``, with the goal of no moved cell. ``make`` still builds release 1.0's database
in ``build/pdet``, byte for byte equal to run 13's. :doc:`spec` (Spare cells, Revision code) gives the plan of the
spare cells and the revision code, and :doc:`design_review` the findings E1 to E5.

``make eco1`` runs from ``build/pdet/6_final.odb``. It synthesizes the patched RTL and finds the registers whose next
state changed (``flow/eco1/changed.py``, by structure, simulation and SAT): ``dr_shift`` bits 28 and 29 of the TAP,
and bits 30 and 31, which now read their ties. It copies their fan-in cones into the database (``flow/eco1/logic.tcl``,
46 cells), places the change beside the cells that it drives and the spare clusters in filler space only
(``flow/eco1/spares.tcl``, ``flow/eco1/place.tcl``; ``make spare-map`` marks the 89 clusters and the 120 um reach of
each in ``runs/pdet_eco1_spares.png``), routes the 736 changed nets incrementally and mends antenna
breaks with diodes in filler space. It then extracts with the trial fill grounded, times every mode one corner a
session, and draws the finishing fill with the GDS and seal ring.

Run 14 is the release run: one ``make signoff THREADS=8 ECO1_SIGNOFF_ARGS=--record`` in a fresh clone with an empty
build folder, which rebuilt release 1.0, judged it, built the change, judged and recorded it, built the views of the
change and ran the own checks on its layout. It did not go through in one invocation. It was stopped once by a stop
signal meant for another process while the change was being extracted, and once its timing stage failed on a figure
of its own session (the SDC picked its reference register before the extraction was read), which commit 999b930
corrected. Each time ``make signoff`` was started again in the same clone, and make reused the stages whose inputs
had not changed (``runs/release_1_1.rst``).

Run 14 built release 1.0 at 56ab63c, the change at 6cf1cb3, and its timing, finishing, sign-off, views and own checks
at 999b930. None of these commits differs from the release in an input of a stage. The release commit, 96273b8, adds
the run's records and documents to 999b930. The commits after it change documents, the testbench, CI and make rules,
and no input of a layout stage. The testbench is copied with the patched sources, and the synthesis of the change
waits only for its RTL and patches, so a testbench change no longer starts the change's stages again.

At commit 4a41e2b the specification row for a coefficient write during the receiver reset or BIST (:doc:`spec`,
Each reset alone) was corrected to what the RTL of both releases does, and the bench checks it (design review D1).
The chip of release 1.0 and of release 1.1 is unchanged.

Release 1.2
-----------

Release 1.2 recovers power as a late ECO on the frozen placement of release 1.1. Its patches in ``eco/eco2/`` apply on
top of eco1's (``make eco2-src``), and ``signoff/pdet_eco2.toml`` judges it with a ``[frozen]`` table from release
1.1's final database and the goals of no moved cell, no removed cell and at most 46.8 mW. The testbench is locked for
this change, so the workload that gives the power figure, the idle activity and the acceptance simulations are those
of release 1.1. :doc:`spec` (Power recovery) breaks the power of release 1.1 down and gives the plan and its budgets,
and :doc:`design_review` the findings P1 to P4.

``make eco2`` runs from ``build/pdet_eco1/6_final.odb`` into ``build/pdet_eco2``:

#. the extraction of release 1.1 with its fill grounded;
#. the clock leaves sized by their sinks' arrival and the tree's dummy loads taken to drive 1, in functional mode;
#. the logic downsized with 0.3 ns of setup margin and every net within 90% of its limits, in capture mode;
#. IDCODE bit 28 (version bit 0) moved to its tie-high cell, version 3;
#. timing in every mode at both corners on release 1.1's extraction, before anything is routed;
#. incremental routing of the nets on resized cells and antenna diodes in filler space, in up to three rounds;
#. extraction with the trial fill grounded, timing in every mode, and repair of a mode that misses by growing gates
   over the fillers beside them or by delay cells in filler space;
#. the finishing fill with the GDS and seal ring.

No cell of release 1.1 moves or goes. It resized 669 clock leaves, 301 dummy loads and 1,262 logic gates in place, and
grew one gate on a path that routing had slowed into the filler space beside it. ``runs/release_1_2.rst`` gives what
development on run 14's layout found and how each was answered, and ``runs/power_recovery.rst`` the power before and
after.

Run 15 is the release run. A fresh clone of 89875ed built releases 1.0 and 1.1 (``make eco1``, 118 minutes), and
``make signoff THREADS=8`` then ran at d94b8ac in the same clone in 92 minutes: ``make eco2`` (51) beside the
sign-offs of releases 1.0 (43) and 1.1 (45), the sign-off of release 1.2 (32) beside its own checks (40, the
idle-power cases the longest), and the power breakdown, the views and their read-back (9). ``signoff run
signoff/pdet_eco2.toml --record`` ended ``SIGNOFF OPEN`` with 28 checks passing, and ``signoff/pdet_eco1.toml`` and
``signoff/pdet.toml`` ended ``SIGNOFF OPEN`` with 30 and 29. Commit da87cf3, which adds the row
``pdet_eco2:goals:cells_removed`` and the check that stands in for it, was brought into the clone before the sign-off
of release 1.2 started, and that check ran after ``make signoff``. None of these commits differs from the release in
an input of a stage. The release commit, c2b0208, adds the run's records and documents to them, and the picture of
the resized cells (``runs/pdet_eco2_resized.png``, ``make resize-map``).

Further figures of release 1.2, all from run 15: 41,200 cells with buffers and ties
against 41,140 of logic, 4,466 nets routed again, 60.7% utilization (release 1.1 61.9%, with larger cells), 2,750 mm
of wire on Metal2 to Metal5, the fill timed as 430,856 boxes of the GDS on VSS, density of Activ 42.1%, GatPoly 20.3%
and Metal1 to Metal5 39.6% to 45.1%, 6 lockup latches (unchanged, since the spares are not stitched), no hold buffer
added by the ECO, and idle power at 6.0% of full load at the slow and fast corners as well. The mean clock arrival
was budgeted at release 1.1's 2.705 ns in the sign-off and 2.892 ns over every clock pin with the fill grounded
(sign-off ``clocks``, ``flow/eco2/tree.tcl``). The sign-off's ``equiv`` and ``rtl`` ran against the patched RTL and
its synthesis, and both acceptance simulations read IDCODE 0x35044001 on the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 14)
     - Release 1.2 (run 15)
   * - Setup, func and bist, slow corner
     - +0.141 ns
     - +0.157 ns
   * - Hold, worst (shift, fast corner)
     - +0.010 ns
     - +0.028 ns
   * - Setup with the fill grounded
     - +0.013 ns
     - +0.034 ns
   * - Insertion and skew, slow corner
     - 2.538 ns and 0.445 ns
     - 2.498 ns and 0.405 ns
   * - Power at full load, of which clock
     - 52.04 mW, 19.69 mW
     - 45.97 mW, 13.79 mW
   * - Static IR drop
     - 0.33%
     - 0.31%
   * - Idle power, typical corner
     - 5.9%
     - 6.0%

``runs/release_1_2.rst`` (Every target against run 14) compares every other target.

Release 1.3
-----------

Every earlier release loses a coefficient word whose fourth ``COEF_DATA`` word falls on the second core edge after
the ``BIST_CTRL`` Update-DR that starts a march. ``STATUS.COEF_BUSY`` reads 0 again and ``COEF_DROP`` stays 0, but
the word is never written (:doc:`interface`, Requests that meet). In ``rtl/corr_seq.v`` the sequencer decides
``write_go`` on the old value of ``bist_en`` in the cycle in which ``mbist`` raises ``go``. The write then goes out on
the edge on which the coefficient SRAM switches to its BIST port, and ``coef_wr_ack`` clears the pending word in
``regs`` although nothing was written.

Release 1.3 holds that word as the march holds a word one edge later. In ``eco/eco3/rtl.patch``, applied on eco2's
patched copy (``make eco3-src``), ``write_go`` takes ``~(bist_go | bist_en)`` where it took ``~bist_en``, and
``bist_go`` is the ``go`` of ``mbist``, the D input of ``u_core.u_mbist.clr_reg``. The D input of ``en_reg`` would not
do, because it falls one cycle before the hand-back and would write the held word one cycle early. The patch also
sets IDCODE version 4 (0x45044001).

The change is made in metal from five spare cells of release 1.1, all in cluster c38, the cluster nearest
``mbist``. The RTL's ``go`` is the output of an inverter that drives nine loads, and arrives 1.2 ns after
``bist_en``, which the write_go cone of the sequencer cannot spare (0.6 ns short at the slow corner). The spares
therefore take ``go | bist_en`` from the three inputs of the nand3 ahead of that inverter: an ``o21ai`` of ``not a``
(spare ``inv_1``), ``not (b and c)`` (spare ``nand2``) and ``not bist_en`` (the second spare ``nand2``, its other
input on the cluster's tie-high). The cluster's ``sg13g2_buf_8`` drives the result on one new net to the write_go
gate in the sequencer (``u_core.u_array.u_seq._10_``, a ``sg13g2_nor3_2`` 790 um away), on its fastest input, whose
former net moves to the input that ``bist_en`` leaves. The equivalence check proves the result against the patched
RTL. The spare inputs join their nets beside their drivers in ``mbist``, so the one long new wire is driven by the
buffer, whose output diffusion protects it against antenna charge, because no diode can be added in metal. Version 4
(0100) moves the connections of version bits 2, 1 and 0 between the cells of their tie pairs. No cell is added, moved,
removed or resized, and only the changed nets are routed again, on Metal1 to Metal4, with every other net's wiring held.
The fill of release 1.2 is kept on every layer that the change does not touch and drawn again on Metal1 to Metal4 only
where the new wires need room, and the fillers stay.

The layout is built in ``build/pdet_eco3`` from the final database of release 1.2 and judged by
``signoff/pdet_eco3.toml``. :doc:`design_review` gives the findings M1 to M5 of the plan and what covers each. Beside
the sign-off, ``make check-mask-diff`` compares the GDS of releases 1.2 and 1.3 layer by layer and requires every
layer but Metal1 to Metal4 and Via1 to Via3 to be equal, and ``make bench-march-edge-fault`` requires the bench case
that places the fourth word on each core edge around the march start to fail on the RTL of release 1.2. Run 16 is
the release run of release 1.3 (``runs/release_1_3.rst``). It rebuilt releases 1.0 to 1.2 byte for byte, built
release 1.3 in 12 minutes and judged all four in 245 minutes. The sign-off of release 1.3 ended ``SIGNOFF OPEN`` with
28 checks passing, frozen among them (placement, base layers and Metal5 to TopMetal2 unchanged), open only on tool
rows. The own checks passed 16 of 16, the GDS differs from release 1.2's on Metal1 to Metal4 and Via1 to Via3 alone,
and every target keeps release 1.2's figure (setup +0.157 ns, hold +0.028 ns, 45.97 mW). Chips of releases 1.0 to 1.2
keep the fault, and :doc:`integration` and :doc:`test` give the rules that avoid it.

The frozen check counts the database fill as one more net, and the change takes 5 fill shapes off the new wires, so
``signoff/pdet_eco3.toml`` bounds ``nets_rerouted`` at 20, the 19 changed nets and the fill. Run 16 was judged against
a bound of 19 and read 20. Against the bound of 20 the databases of run 16 read 20 of at most 20, so
``nets_rerouted`` is no longer an open row.

Open rows
---------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Open row
     - Reason
   * - ``pdet:routing:top_layer``, ``pdet_eco1:routing:top_layer``, ``pdet_eco2:routing:top_layer``,
       ``pdet_eco3:routing:top_layer``
     - A fault of the tool. The routing check counts a port pin above Metal5 as signal routing, and every one of the
       44 signal ports of this chip is its bond pad on TopMetal2, so the check fails however the core is routed.
       ``make check-top-layer`` (``scripts/top_layer.py``) stands in and passes: every signal and clock wire, via
       and special wire stays on Metal1 to Metal5, and a port pin above Metal5 must lie on a bond pad of its own
       net.
   * - ``pdet_eco2:goals:cells_removed``
     - A fault of the tool. The frozen check counts a cell with no connected pin as removed (it reads 1), and the
       revision change leaves the tie-low cell of version bit 0 placed but unconnected, as the specification asks.
       ``make check-frozen-cells`` stands in: every cell of release 1.1 stands where it stood, in release 1.2.
   * - ``pdet_eco3:goals:cells_added``, ``pdet_eco3:goals:cells_removed``
     - A fault of the tool, the same as above. The revision change moves version bits 0, 1 and 2 onto the tie cells
       of their pairs that release 1.2 left unconnected, so the check reads 3 added and 3 removed, while placement
       reads 0 changes. ``make check-frozen-cells``, in its metal-only mode, stands in: no cell of release 1.2 added,
       moved, resized or removed, fillers included.

A ``[frozen]`` except list that names the revision ties was tried on the databases of run 16, with the tie-low cell
of bit 0 for release 1.2 and the six tie cells of bits 0 to 2 for release 1.3. It changed no figure (1 removed, and 3
added and 3 removed), and the frozen check then failed on except names that match no change, so the list was not
kept and the three tie rows stay open.

Building and judging the releases
---------------------------------

``make signoff`` builds release 1.0 from a clean checkout to the GDS in ``build/pdet`` and runs ``signoff run
signoff/pdet.toml`` (five modes at three corners) while ``make eco1`` builds release 1.1 in ``build/pdet_eco1``. Each
later release is built while the one before is judged, and the latest is judged beside the project's own checks on its
layout. ``SIGNOFF_ARGS=--record`` renews release 1.0's rows of ``runs/signoff.csv``, and ``ECO1_SIGNOFF_ARGS`` and the
like pass flags to the sign-off of each ECO. At the commits of release 1.2, the sign-off of release 1.2 gets
``--record`` unless ``ECO2_SIGNOFF_ARGS`` replaces it. After that sign-off, ``make signoff`` breaks the power of
releases 1.1 and 1.2 down (``make power-breakdown``, into ``build/power_breakdown``), builds the hand-off views of
release 1.2 in ``build/pdet_eco2/views/`` (``make views-eco2``) and reads them back.

The own checks are the scan shift, BIST and four-state reset simulations of the final netlist and their faults
(``make sims`` and ``make sims-fault``), core clock insertion and skew, hold-buffer share, TopMetal2 spacing and the
signal layers (``make check-layout``, each with a fault target), density of the filled GDS (``make
check-fill-density``), timing with the metal fill grounded (``make check-fill-timing``), idle power against full load
at the three corners (``make idle-power``), the read-back of every view (``make views-check``) and, from release 1.2,
every cell of the previous release in place (``make check-frozen-cells``). ``make own-checks``, ``make
own-checks-eco1`` and ``make own-checks-eco2`` run them on one release's layout. The own checks of an ECO layout take
the layout folder in ``BUILD``, the base flow in ``BASE_BUILD``, and the patched testbenches and design in
``SIM_SRC`` and ``DESIGN_JSON``, which ``mk/signoff.mk`` sets.

The flow stages of release 1.0 are ``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make route``,
``make eco`` (timing repair on the sign-off's extraction, one mode a round), ``make drive`` and ``make hold``
(buffers after drivers over a limit, and delay ahead of the SRAM inputs that then miss hold) and ``make finish``
(fill, seal ring and GDS). The ECO, drive and hold stages extract their database with a trial of the finishing
stage's metal fill on the ground net (``scripts/fill_extract.sh``). They repair setup and loads on that extraction at
the slow corner, and hold on the extraction without fill at the fast corner. Each stage writes a database in
``build/pdet`` and runs again only when the content of its inputs changes. ``make picture`` draws the placed layout
and ``make vectors`` writes the test vectors.

CI judges the configuration of every release on the patched sources of that release, side by side on a share of the
cores each: ``pdet``, ``pdet_eco2`` and ``pdet_eco3`` with ``--only lock,design,bench,coverage,mutants`` and
``pdet_eco1`` with ``--only design,bench,coverage,mutants``. It runs no check that reads a netlist or a layout
(``gatesim`` to ``record`` in ``signoff help checks``), since an ECO's layout takes hours to build, and it does not
synthesize the patched RTL, since no check in CI reads that netlist. ``signoff run --early`` and the floorplan check
run on the placement of release 1.0 alone, which every ECO keeps. ``make check-floorplan-fault`` must see the
floorplan check fail on a moved macro, and ``make check-pad-map-fault`` the pad-map check fail on swapped pads. ``make
bench-coef-fault`` builds the bench on a copy of the RTL whose coefficient write waits for the end of the receiver
reset and requires the ``regs`` and ``bist`` runs to fail on it, and ``make bench-march-edge-fault`` builds release
1.3's bench on release 1.2's RTL and requires its ``tap`` run to fail on the word at the march start. On a clean clone
with an empty ``HOME``, CI took 668 s (16 steps passing) at commit fbdee01.

Rebuilding a release
--------------------

To rebuild a release, clone the repository, check out the release's commit and run the sign-off:

.. code-block:: none

   git checkout 56ab63c
   make signoff THREADS=8

``make signoff`` rebuilds every database of that commit from its sources, the ECOs included, and then runs the
sign-off and the project's own checks. Release 1.1 builds its layout in ``build/pdet_eco1`` (``make eco1``) from the
final database of release 1.0 in ``build/pdet``, and applies its patches to a copy of the sources with ``make
eco1-src``. Release 1.2 builds its layout in ``build/pdet_eco2`` (``make eco2``) from the final database of release
1.1, and applies eco1's and eco2's patches to a copy of the sources with ``make eco2-src``. At a release's commit,
``make signoff`` judges that release and every one before it, and runs the own checks on the layout of that
release.
