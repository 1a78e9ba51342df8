Sign-off pass
=============

This record covers the first sign-off runs on routed layouts (runs 6, 8, 9 and 10), the idle power measurement that
changed the RTL, and the flow changes between them. Every slack below is the sign-off's own, on its extraction at the
slow corner with maximum RC, unless a line says otherwise.

Sign-off on run 6
-----------------

``signoff run`` on the run 6 database found, apart from the logic checks that a naming clash stopped (a lockup
latch's tie cell and its net shared a name, fixed in the flow since run 7):

.. code-block:: none

   FAIL  slack        setup/func/slow_1p08V_125C: -0.85565 ns, u_core.u_array.u_seq.issuing_reg/Q to write_a[2]_reg/D
   FAIL  electrical   slew/func/slow_1p08V_125C: 4847 pins over; worst ...acc_q[23]_reg/SCE 235.6 ns (at most 2.507)
                      fanout/tap/slow_1p08V_125C: worst _36_/Y 4531 (at most 8)
   FAIL  drc          AFil.g, GFil.g, M1.j, M1Fil.h, M2.j, M2Fil.h (23), M3Fil.h (5), M4Fil.h (3), M5Fil.h (2)
   PASS  lvs          27 of 27 items passed
   PASS  power, ir    55.05 mW on the workload, static drop 0.32% (VDD) and 0.28% (VSS)

The -0.784 ns hold miss of the project's own timing on ``u_pkt_b1`` was not there: the sign-off reads hold met in
every mode (+0.036 ns worst). The own timing used the platform's extraction rules, the sign-off the kit's.

The 4,531 loads of ``scan_en`` sat on one gate. Every mode holds ``test_mode`` or ``scan_en`` constant, so repair
never saw the net switch. The repair stage now lifts the case analysis on ``test_mode`` once, in func mode, and
buffers the test nets (840 buffers on 32 nets in run 8). The DRC misses were density alone: no spacing, width or
enclosure rule fired on the routed layout.

Idle power of run 6
-------------------

``scripts/idle_power.sh`` on the run 6 netlist, with the activity of the bench's ``idle`` and ``workload`` runs and
OpenRCX parasitics at the typical corner:

.. code-block:: none

                   full load      idle
  standard cells   41.848 mW   10.691 mW
    sequential     18.229 mW    5.342 mW
    combinational   5.190 mW    0.005 mW
    clock          18.428 mW    5.344 mW
  ratio idle / full load = 25.5 %   (limit 15 %)   FAIL

  clock tree 5.051 mW, u_regs 2.624 mW, u_capture 1.987 mW, u_spi 0.365 mW, u_mbist 0.305 mW in idle

Logic behind the three gates drew under 0.01 mW in idle, so they worked. The register file and the core side of
capture clocked about 1,000 flops every cycle, and combinational power at full load was a quarter of the 60 pJ per
cycle that the estimate in the specification assumed. Two more root gates, ``u_cg_regs`` and ``u_cg_capture``, were
added to the RTL (design review R21).

Run 8: flow fixes on the RTL of run 6
-------------------------------------

Run 8 took the RTL of run 6 through the revised flow: the test nets buffered, a diode beside each of the 1,057 SRAM
inputs that a gate drives, antenna repair with a 20% margin at global route and up to three rounds after detailed
routing (16, 1, then 0 nets), and a timing ECO on the sign-off's own extraction, one mode a round.

.. list-table::
   :header-rows: 1

   * - ECO round
     - Setup before (ns)
     - Setup after (ns)
     - Nets routed again
   * - func
     - -0.708
     - +0.061
     - 532
   * - capture
     - -0.775
     - +0.040
     - 331
   * - bist
     - -0.775
     - +0.059
     - 41
   * - shift, tap
     - +10.37, +23.15
     - unchanged
     - 0

Sign-off on run 8 then passed placement, macros, grid, antenna, structure, crossings, equiv, parasitics, corners,
constrained, clocks, sdc, exceptions, power (55.1 mW), ir (0.33%) and lvs. It failed slack on ``spi_mosi`` (-1.77 ns,
six hold delay cells that capture mode had asked for while its tester inputs could change at the clock edge), slew on
SRAM inputs driven by hold delay cells (2.2 ns against 0.595 ns), SRAM outputs loaded with up to 241 fF against 64 fF,
DRC on Metal2 to Metal5 density, and routing on ``top_layer`` (the bond pads, see below). The front-end fill cleared
AFil.g, GFil.g, M1.j and M1Fil.h.

The fixes that followed: tester inputs change from a quarter to half of the period after the edge in capture and
bist, SRAM outputs with a load farther than 30 um get a buffer at the pin, repair of slew runs again after hold
repair, a second functional ECO round runs on a fresh extraction, and the fill covers Metal2 to Metal5.

Run 9: gated register file and capture
--------------------------------------

Run 9 is the RTL of ffcdab9 (LANES 6, 41,123 cells, 4,595 flops), with the five root gates.

.. code-block:: none

   place: core_clk worst setup slack   0.016 ns
   cts: 4452 sinks before balancing, 1.786 to 2.837 ns
   cts: 180 delay cells, 2.624 to 2.892 ns
   cts: after legalization, insertion 2.892 ns, skew 0.268 ns at the slow corner
   route: global route, worst setup slack -1.030 ns, worst hold slack -0.386 ns
   route: global route repaired, worst setup slack -1.030 ns, worst hold slack 0.051 ns
   route: 16 nets break the antenna rules after detailed routing, repair round 1
   route: 0 nets break the antenna rules after detailed routing
   eco: func before repair, worst setup slack -1.232 ns, worst hold slack -0.003 ns
   eco: 307 SRAM outputs buffered at the pin
   eco: func after repair, worst setup slack 0.057 ns, worst hold slack 0.070 ns
   eco: capture after repair, worst setup slack 0.053 ns, worst hold slack 0.072 ns
   eco: bist before repair, worst setup slack -0.128 ns, worst hold slack 0.071 ns
   eco: bist after repair, worst setup slack 0.058 ns, worst hold slack 0.071 ns
   eco: func before repair, worst setup slack 0.056 ns, worst hold slack 0.071 ns

The skew check at the tree stage first read 0.611 ns, because sinks tied straight to a net whose other cells were
late could not be delayed. The balancing now delays such a sink on its own. Global route then stopped the run at
-1.030 ns against a guard of -1.0 ns. Runs 6 and 8 read 0.2 to 0.3 ns better on the sign-off extraction than at
global route, so the guard is now -1.5 ns.

A first sign-off on run 9 passed slack in every mode and corner. It failed electrical on 64 SRAM inputs, still
driven by hold delay cells over nets that detour around the macros (repair sizes by a Steiner estimate that misses
the detour), and clocks on two flops with a 167 ps clock edge at the typical corner against 150 ps. A drive ECO stage
(``flow/eco_drive.tcl``) now puts a strong buffer after each driver that the extraction finds over a limit, and a
clock buffer beside each flop whose clock edge is slower than 0.17 ns at the slow corner.

Run 10: hold stage in capture mode
----------------------------------

The full sign-off on run 9 (``signoff run signoff/pdet.toml --record``, all checks) passed 26 checks, DRC and LVS
among them, and failed three:

.. code-block:: none

   FAIL  routing      top_layer: 44 nets above Metal5: adc_clk on TopMetal2 at 105.000 1161.000 um, ...
   FAIL  electrical   slew/func/slow_1p08V_125C: 4 pins over; worst u_core.u_array.u_hist_b.u_mem/A_BIST_DIN[30]
                      0.6033 ns (at most 0.5952)
   FAIL  slack        recovery/capture/slow_1p08V_125C: -0.031811 ns, rst_n to u_core.u_array.u_seq.pending_n[4]_reg/RESET_B

The hold stage of run 9 had delayed seven SRAM address inputs, whose drive buffers had moved their arrival earlier
by up to 0.17 ns, and split one test net at 314 fF. Its drive step had missed four SRAM inputs that were then just
under their slew limit, and its func-mode constraints could not see the capture-mode recovery from the reset pin.
Run 10 repeats only that stage on the database of run 9: in capture mode, whose SRAM paths are those of func mode
and whose reset runs from the pin, with the drivers of every SRAM input within 10% of its slew limit buffered, the
test cases lifted while loads are checked, and setup repair after the edits.

.. code-block:: none

   eco_hold: 7 SRAM inputs miss hold
   eco_hold: 1 drivers over a load limit
   eco_hold: 9 drivers over a load limit or near an SRAM slew limit
   eco_hold: 16 buffers, 32 nets routed again

The full sign-off on run 10 (``signoff run signoff/pdet.toml --record``, every check, five modes, three corners)
ended ``SIGNOFF OPEN``: 28 checks pass and routing stays open on the bond pads alone.

.. code-block:: none

   PASS  slack        102 of 102 items passed
   PASS  electrical   46 of 46 items passed
   PASS  drc          3 of 3 items passed, 1666 s
   PASS  lvs          27 of 27 items passed, 1038 s
   OPEN  routing      5 of 6 items passed (top_layer: 44 nets above Metal5, the bond pads)
   SIGNOFF OPEN pdet (not signed off): 28 passed; open: routing

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - worst setup, slow corner (ns)
     - -0.032 (capture recovery)
     - +0.055
   * - worst hold (ns)
     - +0.071
     - +0.071
   * - pins over a slew limit
     - 4
     - 0
   * - DRC markers
     - 0
     - 0
   * - cell area (um2)
     - 751,873
     - 752,111
   * - power at full load (mW)
     - 50.40
     - 50.40
   * - static IR drop
     - \-
     - 0.29%

The project's own checks on run 10 all pass: scan shift, BIST and four-state reset on the final netlist and their
faults, clock insertion 2.449 ns and skew 0.372 ns, hold buffers 0.54% of cell area, TopMetal2 spacing, the signal
layers, the fill density and its fault, and idle power at 5.7% of full load (2.132 against 37.114 mW, typical
corner).

What was not checked: the kit's stricter antenna deck on the GDS (``signoff`` reads the LEF's antenna rules, and the
SRAM abstracts state no gate area, so each SRAM input got a diode instead), the coupling of the GDS fill, which lies
0.5 um from signal wires and is not in the sign-off's extraction, and power at any corner but the typical one.
