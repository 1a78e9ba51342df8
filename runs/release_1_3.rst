Release 1.3: the eco3 metal-only fix
====================================

Release 1.3 is the ECO ``eco3`` on the final database of release 1.2. It keeps a coefficient word whose write would
go out in the cycle in which a march takes the SRAM ports, which releases 1.0 to 1.2 acknowledge and lose, and moves
version bits 2, 1 and 0 between their tie pairs (version 4, 0x45044001). It is made in metal alone: five spare cells
of release 1.1 become the logic, and no cell is added, moved, removed or resized. ``make eco3`` builds it in
``build/pdet_eco3`` from ``build/pdet_eco2/6_final.odb`` (``mk/release_eco3.mk``, ``flow/eco3/``), and
``signoff/pdet_eco3.toml`` judges it with the locked limits, ``[frozen]`` keeping placement, pins, pin order, outline,
base layers and the layers from Metal5 and Via4 up, and goals of zero cells added, moved, resized and removed, at most
19 nets rerouted and at most 46.8 mW. The RTL the metal implements is ``eco/eco3/rtl.patch``: ``write_go`` waits on
``go | bist_en`` where it waited on ``bist_en``.

The change
----------

``go`` is ``inv(nand3(a, b, c))`` in the netlist, with ``b`` the output of an inverter, and the write_go gate of
``corr_seq`` (``u_core.u_array.u_seq._10_``, a ``sg13g2_nor3_2``) lies 780 um away in the cone of the sequencer's
worst paths. The spares of cluster c38, the cluster nearest ``mbist``, compute ``go | bist_en`` from the inputs of the
nand3, and the cluster's ``buf_8`` drives the result to the nor3's fastest input, whose former net moves to the pin it
leaves:

.. code-block:: none

   spare                 cell             function                    um to nand3   to en_reg   to the gate
   spare_c38_inv_1_1     sg13g2_inv_1     not a (u_core.u_mbist._9_/A)         87          84          790
   spare_c38_nand2_1_2   sg13g2_nand2_1   not (b and c)                        98          95          771
   spare_c38_nand2_1_1   sg13g2_nand2_1   not bist_en (B on the tie-high)      95          92          767
   spare_c38_o21ai_1_1   sg13g2_o21ai_1   go | bist_en                         74          70          788
   spare_c38_buf_8_1     sg13g2_buf_8     drives eco3_write_hold_drive         91          88          786

The spares' inputs join their nets beside the drivers in ``mbist``, and only the buffer's output net is long, so
every long wire carries its driver's diffusion. The patch changes 19 nets (``build/pdet_eco3/reports/
changed_nets.txt``): the five new nets, the nets that gain a spare input (``_22598_``, ``_22601_``, ``_22602_``,
``u_core.bist_en``, the cluster's tie-high net), the tie nets that lose them (``spare_c38_tielo_0_net`` to
``_3_net``), ``_15099_``, which moves from pin C to pin A of the nor3, ``load_drive_11_net8763``, which loses pin A,
and the three version bits' nets.

``runs/pdet_eco3_change.png`` draws the new wires (red) and the five spares (blue) over the final layout.

.. image:: pdet_eco3_change.png
   :width: 600

Development on run 15's layout
------------------------------

The stage was brought up on a development copy of release 1.2 equal to run 15's. Each problem below was found on a
development run and fixed before the release run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Found
     - Cause and fix
   * - A ``mux2`` spare for ``go | bist_en`` (S on ``go``) missed func setup by 0.618 ns before routing (estimate)
     - ``go`` itself arrives 1.2 ns after ``bist_en``, behind the ``inv_1`` that drives its nine loads, and the
       write_go cone has 5.9 ns of logic after the nor3. A ``nand2`` of the inverter's input and ``not bist_en`` left
       -0.065 ns, an ``o21ai`` on the nand3's inputs with its latest input behind a ``nand2`` +0.005 ns. The final
       mapping puts that input behind the ``inv_1``, the other two behind the ``nand2``, and the buffer on the nor3's
       pin C, 20 ps faster than pin A: +0.159 ns through the change before routing, +0.232 ns after.
   * - The changed nets routed with 8 shorts and spacing markers against held wires (Metal2 the lowest layer)
     - The tie nets' old wiring ran over the spare pins that moved, and the unconnected version ties' pins lay under
       held wires. Only a net whose wire reaches Metal5 is trimmed at its lost pin (``load_drive_11_net8763``); the
       others are routed again, and Metal1 is open to the router: 0 markers.
   * - The scratch routing took 18 minutes on one thread
     - A Python session of OpenROAD does not take ``-threads``; the stage sets the thread count itself (1.5 minutes).
   * - The first sign-off of the development build failed routing (11 Min_Area, 3 spacing markers) and DRC (M2.b,
       M2.d, M3.d, M4.b, M4.d)
     - The wires' patches were lost: the decoder's ``getRect`` returns nothing to Python, so every copied, trimmed
       and held patch came out empty. The stage reads each patch's offsets from the wire's data and adds the held
       nets' patches as special boxes: routing open on the bond-pad row alone, DRC 3 of 3.
   * - The bench case as a 13th run failed ``design`` (bench runs at most 12, a locked limit)
     - The ``bist`` run has no room for the case's 2.2 ms under its 6 ms watchdog, so the case runs at the end of the
       ``tap`` run, which ends after 0.2 ms, from a chip reset. No limit of the bench changes.
   * - The frozen figures read 3 cells added, 3 removed and 20 nets rerouted
     - The check counts a tie with no connected pin as absent, and the revision moves three version bits onto the
       idle cell of their pair. The NETS sections of the two DEFs differ in exactly the 19 changed nets. Tool rows
       in ``signoff/pending``, and ``make check-frozen-cells`` now also checks in metal-only mode (no cell added or
       resized, fillers kept) and compares every net's wiring against the list.

Release run
-----------

Run 16 is the release run. A fresh clone of da560aa (release 1.2's landing) with an empty build folder built
releases 1.0 to 1.2 first (``make eco2 THREADS=8``, 163 minutes), while the eco3 stage was developed, and their final
netlists and DEFs came out byte for byte equal to run 15's. The clone was then brought to 86a1b80, which changes no
input of those stages (``make -n eco1`` and ``make -n eco2`` found nothing to do), and ``make signoff THREADS=8`` ran
there in 82.5 minutes: releases 1.0, 1.1 and 1.2 judged side by side with ``make eco3`` (12 minutes: synthesis 1,
patch 1, extraction of release 1.2 3, timing before routing 1, routing 2, antenna check and finishing 1.5, extraction
and timing 3.5), release 1.3 judged with ``--record`` beside its own checks, then its views built and read back. The
run took 245 minutes in all. The final netlist and DEF of release 1.3 are byte for byte equal to the development
build's, which ran the scratch routing on four threads instead of eight. The verdicts:

.. code-block:: none

   SIGNOFF OPEN pdet (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN pdet_eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN pdet_eco2 (not signed off): 29 passed; open: routing, goals; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN pdet_eco3 (not signed off): 28 passed; open: routing, goals; not applicable: rebuilt, levels, faults,
                record
   OPEN  goals        6 of 9 items passed
           fail cells_added: 3 (at most 0) [open: tool: ...]
           fail cells_removed: 3 (at most 0) [open: tool: ...]
           fail nets_rerouted: 20 (at most 19) [open: tool: ...]
   PASS  frozen       11 of 11 items passed
   signoff: pdet 0, pdet_eco1 0, pdet_eco2 0, pdet_eco3 0, views 0, own checks 0, 0 and 0 (0 is a pass)

The own checks on release 1.3, all from ``make signoff``: sims, sims-fault, check-layout, check-fill-density and its
fault, check-fill-timing and its fault, check-frozen-cells and its fault, check-mask-diff and its fault, views-check
and its fault, idle-power and its two faults (16 of 16). Both acceptance simulations read IDCODE 0x45044001 on the
final netlist.

.. code-block:: none

   eco3_patch: 19 nets changed, IDCODE version 4
   eco3_timing: func at the slow corner, setup slack through eco3_write_hold_drive 0.159 ns  (before routing)
   eco3_wires: load_drive_11_net8763 trimmed, 5 of 87 paths dropped on Metal1, Metal2, Metal3, Via1, Via2
   eco3_wires: 51723 nets held as special wiring, 782077 shapes; 17 nets left to route
   eco3_wires: eco3_write_hold_drive spliced, 815.8 um on Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
   eco3_antenna: 0 nets break the antenna rules
   eco3_timing: func at the slow corner, setup slack through eco3_write_hold_drive 0.232 ns  (routed)
   eco3_timing: func at the slow corner, worst setup slack 0.034 ns, worst hold slack 0.147 ns
   eco3_timing: shift at the fast corner, worst setup slack 15.678 ns, worst hold slack 0.028 ns
   frozen_cells: 0 removed, 0 moved, 0 resized, 0 added
   frozen_cells: 19 nets differ in wiring or pins, 19 listed as changed, 0 not listed

No repair was needed, so the stage's repair by rerouting or spare cells was not exercised: a miss stops the stage
with its report.

Masks changed
-------------

``make check-mask-diff`` compared the 58 layers of the GDS of releases 1.2 and 1.3 (``build/pdet_eco3/reports/
mask_diff.txt``). Ten differ, all on Metal1 to Metal4 and Via1 to Via3; the fill datatype differs where fill was left
out beside the new wires (44 GDS fill boxes on Metal2, 80 on Metal3, 116 on Metal4, and 5 database fill shapes). The
front-end layers, Metal5 and the top metals are equal, fill and fillers included.

.. code-block:: none

   layer        name         kind          area_um2     count  verdict
   8/0          Metal1       shapes           0.521         5  changeable
   10/0         Metal2       shapes          55.734        68  changeable
   10/22        Metal2       shapes         149.930        45  changeable
   19/0         Via1         shapes           0.800        30  changeable
   29/0         Via2         shapes           2.744        76  changeable
   30/0         Metal3       shapes         148.241        40  changeable
   30/22        Metal3       shapes         218.770        81  changeable
   49/0         Via3         shapes           0.433        12  changeable
   50/0         Metal4       shapes         101.814         6  changeable
   50/22        Metal4       shapes         305.030       118  changeable
   result PASS, 10 layers differ, none of them held

Nets rerouted: the 17 nets of ``build/pdet_eco3/route/nets.txt`` were routed again (1,526 um of wire, 816 um of it
the buffer's net), ``load_drive_11_net8763`` was trimmed at the pin it lost (its Metal5 wiring kept), and
``spare_c38_tielo_3_net`` lost its only load and its wire. Every other net's wiring is unchanged.

Every target against run 15
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Release 1.2 (run 15)
     - Release 1.3 (run 16)
   * - Power at full load (goal at most 46.8 mW)
     - 45.97 mW
     - 45.97 mW (clock 13.79, SRAMs 6.49, pads 1.45)
   * - Setup, func and bist / capture, slow corner
     - +0.157 / +0.162 ns
     - +0.157 / +0.162 ns, +0.232 ns through the change with the fill grounded
   * - Setup, shift / tap, slow corner
     - +10.01 / +23.13 ns
     - +10.01 / +23.13 ns
   * - Hold, worst (shift, fast corner) / func
     - +0.028 / +0.039 ns
     - +0.028 / +0.039 ns
   * - Setup and hold with the fill grounded
     - +0.034 / +0.028 ns
     - +0.034 / +0.028 ns
   * - Mean core_clk arrival, slow corner
     - 2.681 ns
     - 2.681 ns
   * - Insertion and skew (make check-clock-tree)
     - 2.498 / 0.405 ns
     - 2.498 / 0.405 ns
   * - Clock pin slew, typical corner (limit 150 ps)
     - 138.8 ps
     - 138.8 ps
   * - Hold buffers (limit 8%)
     - 0.64%
     - 0.64%
   * - Fill density, lowest 800 um window
     - 26.6% (Metal3)
     - 26.6% (Metal3)
   * - Static IR drop (limit 1.6%)
     - 0.31%
     - 0.31% (3.7 mV)
   * - Idle power, typical corner (limit 15%)
     - 6.0%
     - 6.0% (1.954 of 32.735 mW)
   * - Scan chains and BIST on the final netlist
     - 8 chains, all SRAMs pass, IDCODE 0x35044001
     - 8 chains, all SRAMs pass, IDCODE 0x45044001
   * - DRC, LVS, router markers, antenna
     - 0, 27 of 27, 0, 0
     - 0, 27 of 27, 0, 0
   * - Utilization
     - 60.7%
     - 60.7%
   * - Bench, coverage, mutants
     - 12 of 12 and 3 of 3, lines 98.8%, branches 98.2%, 30 of 30 and 19 of 20
     - 12 of 12 (the ``tap`` run with the march-edge case) and 3 of 3, lines 98.8%, branches 98.2%, 30 of 30 and
       19 of 20 (the same survivor, proved equivalent)
   * - Gate-level bench, equiv, rtl
     - pass
     - 24 of 24, 6 of 6, 7 of 7

Failed or unchecked
-------------------

* The frozen goals read 3 cells added, 3 removed and 20 nets rerouted, which the layouts do not show (tool rows in
  ``signoff/pending``, with ``make check-frozen-cells`` standing in), and the bond-pad routing row stays open as in
  every release. ``signoff run --release`` was not run.
* The connection of ``go`` is taken from the inputs of the nand3 ahead of its inverter, not from the D net of
  ``clr_reg``, because ``go``'s own net is 0.6 ns too late for the write_go cone; the equivalence check proves the
  result against the patched RTL.
* Only one net is trimmed; the other changed nets are routed again whole, since their old wiring ran over the pins
  that moved.
* The stage's timing repair (rerouting or spare cells) was not needed and is not automated.
* Power figures rest on delay-free activity at the typical corner (estimates). The kit's stricter antenna deck,
  floating fill and crosstalk were not checked.
