Eight-lane part: first full pass
================================

Run 17 is the first pass of ``pdet_lanes8``, the part with LANES = 8 and the logic of release 1.3, from its sources
to a filled and sealed GDS, judged by ``signoff run signoff/pdet_lanes8.toml`` and the project's own checks. It ran
in ``build/pdet_lanes8`` with ``make lanes8`` (10 to 12 threads) at commits 7115157 to 0e12b24, which changed only the
part's own stages while it ran, and ``make signoff-lanes8``. Timing before routing rests on placement parasitics and
is an estimate; figures after routing are the sign-off's extraction.

Sources and synthesis
---------------------

``part/lanes8/apply.sh`` applies the patches of eco1 to eco3 and the part's own to the frozen sources: LANES 8, part
number 0x5048, version 1 on the tie pairs (IDCODE 0x15048001), ``CONFIG`` 0x0008. The bench is the locked bench with
the test patches of eco1 to eco3 and the part's identification patch, on the vectors that the model writes with
``--lanes 8`` into ``tests/cases/lanes8``.

.. code-block:: none

   unit                cells    flops     area_um2
   corr_array          22414     2061       293185
   metric               8894      836       111441
   diversity            5832      470        70015
   total               46377     5028       623565

Outline
-------

From the synthesis with 4,963 scan flops, 695,770 um2 of cells and 513,038 um2 of SRAMs give S = 30.24 x
round(sqrt(1,208,808 / 0.53) / 30.24) = 1,512.00 um. The die rule of design review L3 gives 2,268 um: the core sits at
(377.76, 378.00), and a 2,267 um die would leave 374.22 um in the south. ``core_area_um2`` is 2,286,144 and
``die_area_um2`` 5,143,824. The pads keep their order and sides at an even pitch of 81.40 um, the core_clk and TAP
groups on the trunk gap (core_clk 0.3 um from its middle).

.. code-block:: none

   unit       cells   area_um2    box_um2  density
   capture     2371      47581      89650     0.53
   host        2657      56083     105816     0.53
   lanes_a    11187     157646     274149     0.58
   metric     15001     206158     361378     0.57
   lanes_b    10272     137532     239880     0.57
   tap          301       4961      23226     0.21
   replay      3356      50988     216057     0.24

Every region stays under 0.62 after placement (metric band 0.61), so the band did not need the widened gap.

Placement
---------

The first placement lost the revision ties: the tie repair of the floorplan gave each of the four loaded version bits
a renamed tie and deleted the four unloaded cells (finding E2 of release 1.1 again). The floorplan now holds the eight
ties through the tie repair, and the part was placed again. Placed timing at the slow corner before the tree
(``make lanes8-place-timing``), the paths of design review L4 read first:

.. code-block:: none

   place_timing: func    core_clk                       0.013 ns  best_m[31] -> u_diversity.weak_m[30]
   place_timing: capture core_clk                      -0.178 ns  adc_frame -> u_capture.hold[26]
   place_timing: bist    core_clk                       0.013 ns
   place_timing: shift   core_clk                      13.404 ns
   place_timing: tap     tap_tck                       25.326 ns
   place_timing: func    replay_busy                    6.691 ns
   place_timing: func    diversity_weights              2.215 ns
   place_timing: func    diversity_strong               3.202 ns
   place_timing: func    coefficient_column_3           1.887 ns
   place_timing: func    lane_column_3                  1.240 ns

Every mode is within the 5% allowed (-0.43 ns), so no RTL change is called for.

Tree and spares
---------------

The tree has 4,885 sinks, insertion 3.097 ns and skew 0.277 ns after legalization. The leaf sizing of release 1.2,
now in the tree stage on a SPEF of the placement estimate, took 726 of 739 leaves down (661 to ``buf_8``) and 322
dummy loads to drive 1 (mean arrival 2.986 to 2.966 ns). After the repair rounds, the spare placement of release 1.1
put 1,207 spare cells (2.27%) in 93 clusters, every cell within 128.6 um and 99.94% within 120 um, and the four tie
pairs side by side in the TAP pocket.

Routing and ECO rounds
----------------------

Global routing had no overflow (Metal2 32%, Metal3 31%), and detailed routing ended with 0 markers after two antenna
repair rounds. The ECO rounds on the sign-off extraction with the fill:

.. code-block:: none

   eco: func before repair, worst setup slack -0.145 ns, worst hold slack -0.050 ns
   eco: func after repair, worst setup slack -0.145 ns, worst hold slack 0.051 ns
   eco: capture before repair, worst setup slack -0.693 ns, worst hold slack 0.028 ns
   eco: capture after repair, worst setup slack -0.218 ns, worst hold slack 0.059 ns
   eco: bist before repair, worst setup slack -0.151 ns, worst hold slack 0.059 ns
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout7298/X' and net 'net7297'

The worst path left in func, capture and bist is the chip reset's bound into the TAP (``rst_n`` to the
``u_rst_tap`` synchronizer and the TAP's flops, ``constraints/reset.sdc``). Its budget counts from the mean core
clock arrival, 2.98 ns here against 2.68 ns on the six-lane part, so the pad, the 1.6 mm wire north to the TAP pocket,
the reset gate and a four-level buffer tree must fit in 1.15 ns, and they take 1.28 ns. The repair cannot rebuffer
those nets (RSZ-0075). The bist round stopped on the same tree, whose pins the capture round had resized and swapped,
and stopped again with the tree held by dont_touch, so the first pass ends its rounds after capture and leaves bist,
shift, tap and the second func round to the closure pass.

The drive stage then stopped on a held spare flop (RSZ-3017), since it gives each flop with a slow clock edge a
clock buffer of its own, so the spare flops are released before it (``flow/lanes8/spares_release.tcl``). The drive
stage added 58 buffers (27 drivers over a limit, 31 flops with a slow clock edge), the hold stage 26, and the
finishing stage 130,979 metal fill shapes, the seal ring and the GDS fill.

Sign-off
--------

``make signoff-lanes8 THREADS=12`` judged the GDS. The sign-off ended ``SIGNOFF FAIL`` with 27 checks passing, before
the part had pending rows or a row in ``runs/signoff.csv``:

.. code-block:: none

   FAIL  slack        99 of 102 items passed
         fail hold/shift/slow_1p08V_125C: -0.24184 ns, u_hist_a.dout_reg[46]_reg/Q to dout_reg[45]_reg/SCD; 2 endpoints
         fail hold/shift/typ_1p20V_25C: -0.13068 ns, same path
         fail hold/shift/fast_1p32V_m40C: -0.065611 ns, same path
   FAIL  routing      5 of 6 items passed
         fail top_layer: 44 nets above Metal5 (the bond pads on TopMetal2, as on the six-lane part)
   ERROR record       runs/signoff.csv has no row for pdet_lanes8
   PASS  drc 3 of 3, lvs 27 of 27, antenna, ir, power, clocks, electrical 46 of 46, gatesim 24 of 24, equiv, rtl,
         bench 17 of 17, coverage, mutants
   SIGNOFF FAIL pdet_lanes8 (not signed off): 27 passed; failed: routing, slack, record

Setup meets in every mode: the reset bound into the TAP, which the flow's own timing read at -0.13 ns, meets in the
sign-off's timing. The hold miss is in shift mode. The clock of ``dout_reg[45]`` passes the tree's delay cell
``clk_delay_1207697`` (a ``sg13g2_buf_1``), which drives 129 fF at 0.81 ns of slew once spare flops hang on its net,
and the first pass ran no shift-mode ECO round to mend it. The misses are rows of ``signoff/pending``. A second
sign-off of the same layout with ``--record`` (``--out build/signoff/pdet_lanes8_record``) wrote the part's rows of
``runs/signoff.csv`` and ended ``SIGNOFF OPEN``, open only on those rows:

.. code-block:: none

   SIGNOFF OPEN pdet_lanes8 (not signed off): 27 passed; open: routing, slack; not applicable: frozen, rebuilt, levels,
   faults, record

Own checks
----------

``make signoff-lanes8`` ran the own checks on the part's layout with its own sources and configuration:

.. code-block:: none

   sim_scan_shift: chain lengths 0=621 1=621 2=621 3=620 4=620 5=620 6=620 7=620, PASS
   bist: IDCODE reads 15048001; sim_bist: PASS, a planted fault in u_hist_b found
   sim_reset_x: PASS (four-state reset, final netlist)
   clock_tree_check: 4998 sinks, insertion 2.791 ns (limit 3.5), skew 0.552 ns (limit 0.6), clock pin slew up to 0.162 ns
   hold_share: 379 hold buffers, 6309 of 847858 um2, 0.74% of cell area (limit 8.0%)
   fill_density: PASS, lowest 800 um window 26.05% (Metal3)
   idle_power: typ_1p20V_25C full load 38.560 mW, idle 1.712 mW, ratio 4.4% (limit 15%)
   check-fill-timing: FAIL, recovery -0.137 ns (rst_n into the TAP), hold -0.350 ns (the shift path above),
                      slew of u_hist_b A_BIST_ADDR[2] 0.610 ns (limit 0.595), load of fanout6243 306 fF (limit 300)

Of the 12 own check targets, 11 passed and ``check-fill-timing`` failed (this record first counted them as 16,
which was wrong, since the part runs no frozen or mask comparison). The views were written into
``build/pdet_lanes8/views`` and read back (``views-check`` and its fault). ``make signoff-lanes8`` took 49 minutes
on the built layout, with a largest process of 7.6 GB. Each fault target passed, seeing its check fail on a damaged
input. The fill-timing fault passes trivially here, since
the layout itself fails that check. With the fill grounded, the reset bound into the TAP misses by 0.137 ns, which the
sign-off without fill passes with little room.

Against release 1.3 and the targets
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Release 1.3 (run 16)
     - pdet_lanes8 (run 17)
   * - Cells in ``files.synth`` (ceiling 66,000)
     - 41,135
     - 46,439
   * - Core and die
     - 1,451.52 um, 2,241 um
     - 1,512.00 um, 2,268 um
   * - Setup, func and bist / capture, slow corner
     - +0.157 / +0.162 ns
     - +0.004 / +0.008 ns
   * - Hold, worst
     - +0.028 ns (shift, fast)
     - -0.242 ns (shift, slow), miss
   * - Setup and hold with the fill grounded
     - +0.034 / +0.028 ns
     - -0.137 / -0.350 ns, miss
   * - Insertion and skew (limits 3.5 and 0.6 ns)
     - 2.498 / 0.405 ns
     - 2.791 / 0.552 ns
   * - Clock pin slew, typical / slow corner (limit 150 ps)
     - 138.8 ps / -
     - 149.7 ps / 162 ps
   * - Hold buffers (limit 8%)
     - 0.64%
     - 0.74%
   * - Fill density, lowest 800 um window
     - 26.6% (Metal3)
     - 26.05% (Metal3)
   * - Static IR drop (limit 1.6%)
     - 0.31%
     - 0.30% (3.6 mV)
   * - Power at full load, typical corner
     - 45.97 mW
     - 52.81 mW (clock 14.81, SRAMs 6.49, pads 1.42)
   * - Idle power (limit 15%)
     - 6.0%
     - 4.4%
   * - DRC, LVS
     - 0, 27 of 27
     - 0, 27 of 27

Power figures are estimates at the typical corner. The part draws 6.8 mW (15%) more than the six-lane part at full
load, mostly in the two added lanes and their clock.

What failed or went unchecked
-----------------------------

* Hold in shift mode at every corner (-0.242 ns at the slow corner), rows in ``signoff/pending``. A shift-mode round
  of ``flow/eco.tcl`` on ``5_hold.odb`` with the sign-off's extraction, tried in a scratch folder outside the flow,
  took the round's own hold figure from -0.242 ns to +0.053 ns and routed 203 nets again. It is not in this layout.
* Timing with the fill grounded (``make check-fill-timing``): the reset bound into the TAP, the shift hold path and
  two electrical limits.
* The ECO rounds in bist, shift and tap mode and the second func round were not run.
* Clock pin slew at the slow corner reaches 162 ps against the plan's 150 ps (the sign-off judges 150 ps at the
  typical corner, where it reads 149.7 ps). The packet SRAM clocks came out of the tree at 0.19 ns on the placement
  estimate.
* The spare flops are not in the scan chains, and the spare placement hung spare flops on delay-cell nets of the tree.
* The outline goals (``core_area_um2`` 2,286,144, ``die_area_um2`` 5,143,824) are not yet in the locked limits.
* The routing row ``top_layer`` is the tool's, as on the six-lane part.

.. image:: pdet_lanes8_routed.png
   :width: 400
