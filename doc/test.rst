Test procedures
===============

``pdet_chip`` is tested through its IEEE 1149.1 test access port. An instruction puts the chip into one of two test
modes. In scan mode, eight scan chains load and unload every ``core_clk`` and ``adc_clk`` flop through the ADC and
output pads. In BIST mode, one March C- controller tests all seven SRAMs and reports a pass bit for each of them.
No pin other than the TAP selects a test mode, so a board that holds TCK still never leaves functional mode.

The chip comes as two parts, the six-lane part 0x5044 (releases 1.0 to 1.3) and the eight-lane part 0x5048
(``pdet_lanes8``). Both are tested with the same pads, instructions and sequences. They differ in the lengths of the
chains and in the IDCODE, and their bond pads sit at different positions (:doc:`integration`).

This guide gives the tester sequences for both modes and the simulations that check them on the netlist. The
instruction codes and data registers are listed in :doc:`interface` under Test access port, and the chain structure
in :doc:`spec` under Scan chains.

Reset and TAP access
--------------------

Start every test with a chip reset. Hold ``rst_n`` low for at least 10 ns. It also resets the TAP into
Test-Logic-Reset with IDCODE selected, whether or not TCK runs. After ``rst_n`` rises, keep ``tap_tms`` high for the
first two rising TCK edges, because the TAP leaves its reset on the second one. ``tap_trst_n`` low for 10 ns, or five
TCK cycles with TMS high, resets the TAP alone.

TCK runs at up to 10 MHz. Change TMS and TDI within 20 ns after the falling TCK edge. They are captured on the rising
edge. TDO changes on the falling edge, is valid 30 ns after it and is driven only in Shift-IR and Shift-DR, so
strobe it between then and the next rising edge. Every sequence below starts and ends in Run-Test/Idle. Bits are shifted least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Sequence
     - TMS, one value per TCK cycle
     - TDI and TDO
   * - load instruction
     - 1, 1, 0, 0, then 0, 0, 0, 1 while shifting, then 1, 0
     - TDI carries the code, bit 0 first. TDO returns 1, 0, 1, 0, the value of Capture-IR.
   * - scan data register of n bits
     - 1, 0, 0, then n - 1 zeros and a 1 while shifting, then 1, 0
     - TDO returns the captured register, bit 0 first.

A read of IDCODE (instruction 0001, 32 bits) is a quick check of the TAP connection. Bits 27 to 12 give the part
and bits 31 to 28 its version, and bits 11 to 0 are the same on every chip (:doc:`interface`, Test access port).

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Part
     - Release
     - IDCODE
   * - 0x5044, six lanes
     - 1.0
     - 0x15044001
   * - 0x5044, six lanes
     - 1.1
     - 0x25044001
   * - 0x5044, six lanes
     - 1.2
     - 0x35044001
   * - 0x5044, six lanes
     - 1.3
     - 0x45044001
   * - 0x5048, eight lanes
     - ``pdet_lanes8``, version 1
     - 0x15048001
   * - 0x5044, six lanes
     - 2.0
     - 0x55044001
   * - 0x5048, eight lanes
     - 2.0
     - 0x25048001

Version 1 of part 0x5048 has the logic of release 1.3, and version 2 that of release 2.0, so read the part as well
as the version before you choose a test program. Releases 1.0 to 1.3 and version 1 of part 0x5048 change test mode
and BIST mode, and toggle the march start, on the rising TCK edge that leaves Update-IR, Update-DR or
Test-Logic-Reset rather than on the falling edge in it, so on those chips a TMS reset or a new instruction takes
effect only with one more TCK cycle.

Pads in test mode
-----------------

While the instruction register holds SCAN, the pads below change their function. They are the same pads on both
parts. The other pads keep their functional role. ``out_data[15:8]``, ``out_clk`` and ``out_valid`` are held low.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Pad
     - Test function
     - Use
   * - ``adc_data[7:0]``
     - ``scan_in[7:0]``
     - Chain k enters on ``adc_data[k]``. Bits 11 to 8 are not used.
   * - ``adc_frame``
     - ``scan_en``
     - High to shift, low to capture.
   * - ``out_data[7:0]``
     - ``scan_out[7:0]``
     - Chain k leaves on ``out_data[k]``.
   * - ``core_clk``
     - shift and capture clock
     - Also clocks the ``adc_clk`` flops through the clock multiplexer, so ``adc_clk`` is not used.
   * - ``rst_n``
     - asynchronous reset
     - Hold high during shift and capture. In test mode it reaches every scan flop directly, without the
       synchronizers.

Scan test
---------

Entering scan mode
~~~~~~~~~~~~~~~~~~

#. Reset the chip as above, with ``adc_frame`` low.
#. Load instruction 0010 (SCAN). Test mode starts on the falling TCK edge in Update-IR.
#. Return to Run-Test/Idle. TCK may then stop, and the TAP keeps SCAN until you load another instruction or reset
   the TAP.

Shift and capture timing
~~~~~~~~~~~~~~~~~~~~~~~~

Shift at 25 MHz and capture at 115.2 MHz. The pin timing below is the one that the shift and capture modes are
closed to, measured from the rising ``core_clk`` edge at the pad.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Event
     - Time
     - Note
   * - shift clock period
     - 40 ns
     - 25 MHz, ``adc_frame`` high
   * - ``scan_in`` and ``adc_frame`` change
     - 10 ns to 20 ns after the rising edge
     - The 10 ns minimum keeps the first flop of each chain free of hold repair.
   * - ``scan_out`` strobe
     - 20 ns after the rising edge
     - The scan-out path is about 8 ns.
   * - capture clock period
     - 8.68 ns
     - 115.2 MHz, ``adc_frame`` low

A bit applied before rising edge 1 reaches the end of a chain of L flops on edge L, so the strobe after edge L shows
it on ``scan_out``. The lockup latches add no cycle. Because the chains are unloaded while the next pattern is
loaded, a pattern takes as many shift cycles as the longest chain below: in release 2.0, 574 cycles (23.0 us) on
the six-lane part and 628 cycles (25.1 us) on the eight-lane part; in releases 1.0 to 1.3, 567 cycles (22.7 us), and
in version 1 of the eight-lane part 621 cycles (24.8 us).

Capture works as follows:

#. After the last shift edge, set ``adc_frame`` low in the usual window of 10 ns to 20 ns.
#. Give the first capture pulse one shift period after the last shift edge, and a second pulse 8.68 ns later if the
   pattern tests at speed (launch on the first pulse, capture on the second).
#. Set ``adc_frame`` high 10 ns to 20 ns after the last capture edge, and resume shifting one shift period later.

The ``scan_en`` net reaches every scan flop and the test enable of all five clock gates, and its change is timed
only at the shift rate. Keep the shift timing around every change of ``adc_frame``, as in the steps above: change it
10 ns to 20 ns after a rising edge, and give the next rising edge no sooner than 40 ns after that one. The shift and
capture constraints hold ``scan_en`` by case analysis, so ``make check-scan-enable`` times this path on the final
layout instead, from the ``adc_frame`` pad to every SE and TE pin at each corner, against that window. The gates are
open whenever ``scan_en`` is high. During capture each gate follows its own functional enable, which the pattern
sets.

Leaving scan mode
~~~~~~~~~~~~~~~~~

Load another instruction or reset the TAP. Leaving test mode switches the ``adc_clk`` flops back to ``adc_clk`` and
can clock them with a short pulse, so apply a chip reset before functional use.

Chains
~~~~~~

Each placement orders the chains anew, so they differ by part and by layout, and the report of the run you test is
the reference. The flow writes it to ``reports/scan_chains.txt`` in the part's build folder (``build/pdet_rel2`` for
release 2.0 of part 0x5044, ``build/pdet_lanes8`` for part 0x5048, ``build/pdet`` for release 1.0). Chain k runs
from ``adc_data[k]`` to ``out_data[k]`` on every part and release. The first flop is the one next to the scan-in pad.
To list every flop of a chain in order, follow the ``SCD`` pins back from the scan-out buffer ``u_core.u_scan_out_k``
to the pad. The ECO rounds and the later releases 1.1 to 1.3 do not stitch again, so a layout keeps the chains of its
placement.

Release 2.0 of the six-lane part has 4,591 scan flops in eight chains with six lockup latches, as run 20 placed
them:

.. list-table::
   :header-rows: 1
   :widths: 7 8 9 38 38

   * - Chain
     - Flops
     - Lockups
     - First flop
     - Last flop
   * - 0
     - 574
     - 2
     - ``u_capture.last_position[2]``
     - ``u_capture.smp_a[13]``
   * - 1
     - 574
     - 1
     - ``u_capture.smp_a[5]``
     - ``u_regs.coef_wr_data_reg[50]``
   * - 2
     - 574
     - 1
     - ``u_regs.coef_wr_data_reg[6]``
     - ``u_array.column[1].u_lane_a.sample[12]``
   * - 3
     - 574
     - 0
     - ``u_array.column[0].u_lane_a.product_ii[9]``
     - ``u_array.column[0].u_lane_b.product_iq[15]``
   * - 4
     - 574
     - 1
     - ``u_array.column[0].u_lane_b.acc_q[18]``
     - ``u_metric.g_branch[0].best_m[20]``
   * - 5
     - 574
     - 0
     - ``u_metric.g_branch[0].best_m[19]``
     - ``u_metric.g_branch[0].best_ci[4]``
   * - 6
     - 574
     - 0
     - ``u_metric.g_branch[1].best_oi[4]``
     - ``u_metric.g_branch[1].power_i[4]``
   * - 7
     - 573
     - 1
     - ``u_metric.g_branch[1].square_q[8]``
     - ``u_replay.u_pkt_a0.dout_reg[31]``

Release 2.0 of the eight-lane part (version 2) has 5,024 scan flops in eight chains of 628 with six lockup latches,
as run 20 placed them:

.. list-table::
   :header-rows: 1
   :widths: 7 8 9 38 38

   * - Chain
     - Flops
     - Lockups
     - First flop
     - Last flop
   * - 0
     - 628
     - 2
     - ``u_capture.word_ib[0]``
     - ``u_capture.idle_count[2]``
   * - 1
     - 628
     - 2
     - ``u_capture.stream_stop``
     - ``u_array.u_hist_a.dout_reg[17]``
   * - 2
     - 628
     - 0
     - ``u_array.u_hist_a.dout_reg[18]``
     - ``u_array.column[3].u_lane_a.product_iq[8]``
   * - 3
     - 628
     - 0
     - ``u_array.column[3].u_lane_a.product_iq[5]``
     - ``u_array.column[0].u_lane_b.coef[15]``
   * - 4
     - 628
     - 0
     - ``u_array.column[1].u_lane_b.sample[11]``
     - ``u_array.column[2].u_lane_b.sum_im[8]``
   * - 5
     - 628
     - 1
     - ``u_array.column[2].u_lane_b.acc_q[7]``
     - ``u_metric.g_branch[1].best_oq[12]``
   * - 6
     - 628
     - 0
     - ``u_metric.g_branch[1].best_oq[10]``
     - ``u_diversity.weak_ratio[28]``
   * - 7
     - 628
     - 1
     - ``u_diversity.weak_ratio[26]``
     - ``u_replay.u_pkt_a0.dout_reg[0]``

Releases 1.0 to 1.3 of the six-lane part keep the chains of run 13, the release run of release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 7 12 12 8 9 26 26

   * - Chain
     - In
     - Out
     - Flops
     - Lockups
     - First flop
     - Last flop
   * - 0
     - ``adc_data[0]``
     - ``out_data[0]``
     - 567
     - 2
     - ``u_capture.hold[5]``
     - ``u_capture.dc_estimate[32]``
   * - 1
     - ``adc_data[1]``
     - ``out_data[1]``
     - 567
     - 1
     - ``u_capture.dc_estimate[4]``
     - ``u_regs.coef_wr_data_reg[1]``
   * - 2
     - ``adc_data[2]``
     - ``out_data[2]``
     - 566
     - 1
     - ``u_regs.coef_wr_data_reg[3]``
     - ``u_array.column[1].u_lane_a.sum_re[7]``
   * - 3
     - ``adc_data[3]``
     - ``out_data[3]``
     - 566
     - 0
     - ``u_array.column[2].u_lane_a.sample[15]``
     - ``u_array.column[0].u_lane_b.sum_im[13]``
   * - 4
     - ``adc_data[4]``
     - ``out_data[4]``
     - 566
     - 1
     - ``u_array.column[0].u_lane_b.acc_i[9]``
     - ``u_metric.g_branch[0].floor_step[20]``
   * - 5
     - ``adc_data[5]``
     - ``out_data[5]``
     - 566
     - 0
     - ``u_metric.g_branch[0].floor_step[19]``
     - ``u_diversity.entry_a_oi[2]``
   * - 6
     - ``adc_data[6]``
     - ``out_data[6]``
     - 566
     - 0
     - ``u_diversity.entry_b_ci[3]``
     - ``u_metric.g_branch[1].thresh_floor[27]``
   * - 7
     - ``adc_data[7]``
     - ``out_data[7]``
     - 566
     - 1
     - ``u_metric.g_branch[1].thresh_floor[25]``
     - ``u_replay.u_pkt_a0.dout_reg[27]``

Instance names are under ``u_core`` and end in ``_reg`` in the netlist.

Version 1 of the eight-lane part has 4,963 scan flops in eight chains with six lockup latches, as run 17, the
part's first pass, placed them. Its closure pass, run 18, kept that placement and its chains.

.. list-table::
   :header-rows: 1
   :widths: 7 8 9 38 38

   * - Chain
     - Flops
     - Lockups
     - First flop
     - Last flop
   * - 0
     - 621
     - 2
     - ``u_capture.word_ib[2]``
     - ``u_capture.smp_valid``
   * - 1
     - 621
     - 2
     - ``u_capture.stream_stop``
     - ``u_array.u_hist_a.dout_reg[31]``
   * - 2
     - 621
     - 0
     - ``u_array.u_hist_a.dout_reg[27]``
     - ``u_array.column[2].u_lane_a.product_ii[15]``
   * - 3
     - 620
     - 0
     - ``u_array.column[2].u_lane_a.product_qq[13]``
     - ``u_array.column[0].u_lane_b.product_ii[10]``
   * - 4
     - 620
     - 0
     - ``u_array.column[0].u_lane_b.product_ii[11]``
     - ``u_array.column[2].u_lane_b.product_iq[3]``
   * - 5
     - 620
     - 1
     - ``u_array.column[2].u_lane_b.product_qi[2]``
     - ``u_diversity.shift_combine[3]``
   * - 6
     - 620
     - 0
     - ``u_diversity.entry_a_shift_select[2]``
     - ``u_diversity.weak_ratio[33]``
   * - 7
     - 620
     - 1
     - ``u_diversity.weak_ratio[28]``
     - ``u_replay.u_pkt_a0.dout_reg[0]``

Spare cells
-----------

Release 1.1 adds clusters of spare cells for later metal-only changes (:doc:`spec`, Spare cells). The outputs of
the unused ones are unconnected, so no pattern can observe them. The spare flops are not in the chains, because the
chains of release 1.0 are frozen, and their ``SCE`` and ``SCD`` pins are tied low. Leave the cells below out of the
fault list, or count them as untested, when you compute coverage. ``NN`` is the cluster number and ``K`` counts the
cells of one kind in a cluster.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Cells
     - Instance names
     - Count (run 14)
   * - spare flops, ``sg13g2_sdfrbpq_1``
     - ``spare_cNN_sdfrbpq_1_K``
     - 104
   * - spare clock gates, ``sg13g2_slgcp_1``
     - ``spare_cNN_slgcp_1_K``
     - 89
   * - spare combinational cells
     - every other ``spare_cNN_<cell>_K``
     - 961 up to release 1.2, 956 from release 1.3
   * - clock leaf buffers that drive only spares, ``sg13g2_buf_16``
     - ``spare_cNN_clock``
     - 70

The counts come from run 14, the release run of release 1.1. The flow writes the counts of the run you test to
``build/pdet_eco1/reports/spares.txt``, one ``added`` line per cell type, where ``sg13g2_buf_16`` counts the clock leaf
buffers. The two antenna diodes of release 1.1 (``eco1_diode_1`` and ``eco1_diode_2``) and the four gates that its
change left without load (``u_core.u_tap._165_``, ``_183_``, ``_185_`` and ``_193_``, whose outputs are open) are
untested as well. The spare flops sit on leaves of the ``core_clk`` tree with their reset off, so in every mode they
load the 0 on their tied data input. The tie cells of the spares (``spare_cNN_tielo_K`` and ``spare_cNN_tiehi_K``) hold
constants and are not test targets.

Release 1.3 puts five spare gates of cluster c38, the cluster nearest ``mbist``, to use: ``spare_c38_inv_1_1``,
``spare_c38_nand2_1_1``, ``spare_c38_nand2_1_2``, ``spare_c38_o21ai_1_1`` and ``spare_c38_buf_8_1`` (:doc:`releases`,
Release 1.3). From then on they drive the coefficient write gate of the correlator sequencer and can be observed
through the chains like any other logic cell, so they leave the list. The tie-low cell ``spare_c38_tielo_3``, whose
only load was the inverter, drives nothing from then on.

The revision code has eight tie cells on both parts, one tie-high and one tie-low for each of the four version bits.
The IDCODE read tests the four that drive a version bit. The other cell of each pair drives nothing until a later
revision moves the bit onto it.

On the eight-lane part the spare clusters are placed by the part's own flow after the clock tree, with the cell mix,
names and cover rule of release 1.1 (:doc:`spec`, Eight-lane part). Run 17 placed 1,207 spare cells in 93 clusters,
and run 18, its closure, placed the same.
The chains are stitched at placement, before the spares exist, so the spare flops are again outside the chains, with
``SCE`` and ``SCD`` tied low as on the six-lane part. The spare clock gates have ``GATE`` tied low and ``SCE`` on a
nearby ``scan_en`` net or on a tie-low. The spare flops and clock gates take their clock only from leaves of the tree
proper, not from a delay cell, a clock gate or an inner buffer. Where no leaf of the tree proper near a cluster has
room by slew and load at the slow corner, the cluster gets a leaf of its own, ``spare_cNN_leaf`` (``sg13g2_buf_8``),
besides the ``spare_cNN_clock`` leaves (``sg13g2_buf_16``) that the spare placement adds. In run 18 six clusters got
one (c07, c41, c44, c46, c66 and c76). Count both kinds of leaf as
untested, and also any clock buffer that the drive stage put beside a spare flop (named ``clk_drive_`` and a number).
The report ``build/pdet_lanes8/reports/spares.txt`` is written before the ``spare_cNN_leaf`` buffers are added, so its
``sg13g2_buf_8`` line counts only the spare buffers, and ``build/pdet_lanes8/logs/4_3_clock.log`` names each of these
leaves. The coefficient fix of release 1.3 is synthesized logic on this part, so none of its spares is in use, and the
gates that the change of release 1.1 left without load do not exist on it.

Release 2.0 places the spare clusters of both parts by the eight-lane part's flow after the clock tree, with the
same cell mix, names and rules, so the chains, which are stitched at placement, again leave the spare flops out. Run
20 placed them as follows (``reports/spares.txt`` in each part's build folder):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cells, release 2.0 (run 20)
     - Part 0x5044
     - Part 0x5048
   * - clusters
     - 90
     - 96
   * - spare flops, ``sg13g2_sdfrbpq_1``
     - 109
     - 115
   * - spare clock gates, ``sg13g2_slgcp_1``
     - 90
     - 96
   * - spare combinational cells
     - 970
     - 1,036
   * - clock leaf buffers that drive only spares, ``sg13g2_buf_16`` (``spare_cNN_clock``)
     - 70
     - 81
   * - own leaves of a cluster, ``sg13g2_buf_8`` (``spare_cNN_leaf``)
     - c11, c16 and c23
     - c37, c41 and c52

No spare is in use in release 2.0, and the revision code's eight tie cells are placed as on the earlier releases.
Count the spare cells, both kinds of leaf and any ``clk_drive_`` buffer beside a spare flop as untested.

Memory BIST
-----------

The march runs on ``core_clk`` at 115.2 MHz and needs no ADC clock, so you can hold ``adc_clk`` low throughout. BIST
mode holds the receiver in reset and opens the array, metric and replay clock gates for the whole run. Both parts
have the same seven SRAMs, march and status register, so the steps and results below hold for either.

#. Reset the chip as above, with ``core_clk`` running.
#. Load instruction 0011 (BIST_CTRL). BIST mode starts on the falling TCK edge in Update-IR.
#. Scan the 1-bit data register with a 1. The falling TCK edge in its Update-DR starts the march.
#. Load instruction 0100 (BIST_STATUS), which keeps BIST mode.
#. Wait at least 10,250 ``core_clk`` cycles and two TCK cycles (89.2 us at 115.2 MHz and 10 MHz), then scan the
   8-bit data register. Every scan captures the status again, so if done reads 0, scan it again later.
#. Load another instruction or reset the TAP to end BIST mode. Leaving BIST mode clears done and the pass bits, so
   ``BIST_STATUS`` reads 0x00 after BIST mode is entered again until a new march completes.

The march writes and reads 512 addresses ten times over each of two backgrounds (solid and checkerboard), 10,240
memory cycles in all. The smaller macros ignore the addresses above their depth. The status register reads as
follows.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Macro
     - Meaning of 1
   * - 0
     - \-
     - done, the march has completed
   * - 1
     - ``u_hist_a``
     - no mismatch in branch A's history SRAM
   * - 2
     - ``u_hist_b``
     - no mismatch in branch B's history SRAM
   * - 3
     - ``u_coef``
     - no mismatch in the coefficient SRAM
   * - 4
     - ``u_pkt_a0``
     - no mismatch in the lower packet SRAM of branch A
   * - 5
     - ``u_pkt_a1``
     - no mismatch in the upper packet SRAM of branch A
   * - 6
     - ``u_pkt_b0``
     - no mismatch in the lower packet SRAM of branch B
   * - 7
     - ``u_pkt_b1``
     - no mismatch in the upper packet SRAM of branch B

A good die reads 0xFF, which TDO shifts out as eight ones. The pass bits read 0 while done is 0, so the status
reads 0x00 while the march runs and after a TAP reset has abandoned it. With done at 1, each failing macro clears
its own bit, and a single failing macro reads as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Failing macro
     - Status
     - TDO, first bit first
   * - none
     - 0xFF
     - 1, 1, 1, 1, 1, 1, 1, 1
   * - ``u_hist_a``
     - 0xFD
     - 1, 0, 1, 1, 1, 1, 1, 1
   * - ``u_hist_b``
     - 0xFB
     - 1, 1, 0, 1, 1, 1, 1, 1
   * - ``u_coef``
     - 0xF7
     - 1, 1, 1, 0, 1, 1, 1, 1
   * - ``u_pkt_a0``
     - 0xEF
     - 1, 1, 1, 1, 0, 1, 1, 1
   * - ``u_pkt_a1``
     - 0xDF
     - 1, 1, 1, 1, 1, 0, 1, 1
   * - ``u_pkt_b0``
     - 0xBF
     - 1, 1, 1, 1, 1, 1, 0, 1
   * - ``u_pkt_b1``
     - 0x7F
     - 1, 1, 1, 1, 1, 1, 1, 0

Every status other than 0xFF with done at 1 fails the die.

The march overwrites every SRAM, the coefficients included. After BIST the receiver restarts as after a reset, so
load the coefficients again before search.

A test program that loads coefficients over SPI around a march must keep two rules on chips of part 0x5044 with
IDCODE versions 1 to 3 (releases 1.0 to 1.2), which lose a word whose fourth ``COEF_DATA`` word falls on the second core edge after the
``BIST_CTRL`` Update-DR of step 3. Reload the whole coefficient table after any march, completed or abandoned, and
send no coefficient word from that Update-DR until ``BIST_STATUS`` reads done, or until BIST mode has ended if the
march was abandoned. Reading ``COEF_BUSY`` before the Update-DR does not protect the word, because the lost word
arrives after it. Chips of versions 4 and 5 of part 0x5044, and every version of part 0x5048, hold that word until the
march hands the SRAM ports back, as they hold any word sent during the march (:doc:`interface`, Requests that meet).

Simulations
-----------

Three scripts check these procedures on the gate-level netlist with Icarus Verilog. Each takes the netlist as its
argument. Without one it takes ``build/pdet/6_final.v`` if the routed netlist exists, and otherwise writes a netlist
from ``build/pdet/3_place.odb`` into ``build/sims``. The make targets pass ``NETLIST`` when you set it (``make sims
NETLIST=path``). Each script prints its progress, ends with a PASS or FAIL line and exits with a non-zero status on
failure.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it checks
   * - ``make sim-scan-shift``
     - ``scripts/sim_scan_shift.sh``. Resets the chip, reads IDCODE, loads SCAN and shifts a pseudo-random pattern
       8 bits longer than the longest chain into every chain at 25 MHz with ``rst_n`` held high. Each chain's
       pattern must come out of its own ``scan_out`` pin in order, after as many cycles as the flow's chain report
       gives, and ``out_data[15:8]``, ``out_clk`` and ``out_valid`` must stay low.
   * - ``make sim-bist``
     - ``scripts/sim_bist.sh``. With ``adc_clk`` held low, starts the march through BIST_CTRL, polls BIST_STATUS
       every 2 us and requires 0 before done and then done and all seven pass bits at 1. It then runs the march
       again with read data bit 20 of the ``u_hist_b`` SRAM model held at 0 and requires 0xFB, with only the
       ``u_hist_b`` pass bit at 0. The testbench plants that fault with a force on the model's output, and the
       netlist is not changed.
   * - ``make sim-reset-x``
     - ``scripts/sim_reset_x.sh``. Runs the RTL and then the netlist from an unknown state. ``rst_n`` is low for
       its minimum of 10 ns with TCK stopped and ``tap_trst_n`` high. From then on no output may be unknown,
       ``out_clk``, ``out_valid`` and ``irq`` must be low, ``tap_tdo`` high impedance and ``spi_miso`` high
       impedance whenever ``spi_cs_n`` has been high for 30 ns. Over SPI, ``ID``, ``CONFIG``, ``STATUS`` (BIST mode
       0) and ``CTRL`` must read their reset values. The run then loads 96 coefficient words of zero, enables
       search and sends 200 noise frames, so that the first sweeps read history words that were never written.
       ``CNT_STORED`` and ``CNT_SEARCHED`` must read 200 and ``CNT_SKIPPED`` and ``CNT_DETECT`` 0. A counter that
       is right shows that no scan flop shifted, so ``scan_en`` and test mode stayed 0.
   * - ``make sims``
     - all three
   * - ``make sims-fault``
     - each script on a damaged copy of the netlist, where it must fail for the expected reason. Chain 3's last
       flop loses its scan input, and only chain 3 may fail. The core reset synchronizer loses its test bypass, so
       that its own scan flops clear the core domain during shift, and the chains must lose bits. One read data bit
       of ``u_pkt_b1`` is tied low at its pin register, and only the ``u_pkt_b1`` pass bit may read 0. The TAP's
       test mode register loses its reset, and the netlist run must fail while the RTL run passes.

From release 1.1 both acceptance simulations read IDCODE and require the code of the release. The test patch of
release 1.1 (``eco/eco1/test.patch``) changes the code that the scan shift expects and adds the read to the BIST
simulation. ``make eco1-src`` applies it, with the RTL patch, to a copy of the sources in ``build/pdet_eco1/src``.
The test patches of the later releases change the expected code again, to 0x35044001 (``eco/eco2/test.patch``) and
0x45044001 (``eco/eco3/test.patch``), and ``make eco2-src`` and ``make eco3-src`` apply them on top of the earlier
patches.

On the eight-lane part, ``make signoff-lanes8`` runs the three simulations and their fault cases (``sims`` and
``sims-fault``) on ``build/pdet_lanes8/6_final.v``, together with the part's other own checks, and ``make
own-checks-lanes8`` runs the own checks alone on a part that is already built. Both pass the part's settings
(``PART=lanes8 LANES=8 BUILD=build/pdet_lanes8``) to ``scripts/own_checks.sh``. The scan shift then takes the
chain lengths from ``build/pdet_lanes8/reports/scan_chains.txt``, the testbenches come from the part's sources in
``build/pdet_lanes8/src/tests/sims``, and the RTL run of the four-state check reads the part's RTL. ``make
lanes8-src`` writes those sources with ``part/lanes8/apply.sh``, which applies the part's test patch
(``part/lanes8/test.patch``) after the three of the six-lane releases. That patch makes the scan shift and BIST runs
require IDCODE 0x15048001 and the four-state run require ``ID`` 0x5048 and ``CONFIG`` 0x0008. The logs are written
to ``build/pdet_lanes8/checks/own`` and ``build/pdet_lanes8/checks/sims``.

The standard cells are simulated with models that Yosys writes from the kit's Liberty. The kit's Verilog models
change a flop's output in the same time step as its clock edge, so in a run without delays a bit that crosses from
the free branch to a gated branch, which is one or two gates later, depends on the simulator's event order. The
Liberty models clock on nonblocking assignments and do not depend on it. The clock gate has no function in the
Liberty, so ``tests/sims/sg13g2_slgcp_1.v`` models it. The SRAMs use the kit's functional models, which start
unknown, and the pads the kit's I/O models.

Results
~~~~~~~

The table gives the runs on the final netlist of run 13, the release run of release 1.0 (``make sims`` and ``make
sims-fault``, as ``make signoff`` ran them). Run 14 ran the same simulations, with the testbenches of
``eco/eco1/test.patch``, on the final netlist of release 1.1 (``make own-checks-eco1``). Both read IDCODE 0x25044001,
and the results equal those below: the same chains and bit counts, the same BIST status words and done times, the same
counters, and the same failures of the fault cases (chain 3 losing 575 bits, seven chains losing 271 to 305 bits,
``u_pkt_b1`` alone failing), in 45, 97, 88, 4 and 68 s for the five passing runs. Run 15 ran them again, with the testbenches of
``eco/eco1/test.patch`` and ``eco/eco2/test.patch``, on the final netlist of release 1.2 (``make own-checks-eco2``).
Both read IDCODE 0x35044001, and the other results equal those above. Run 16 ran them on the final netlist of
release 1.3 with the testbenches of the three test patches (``make signoff``), and both read IDCODE 0x45044001 with
the other results equal.

.. list-table::
   :header-rows: 1
   :widths: 26 50 10 14

   * - Run
     - Result
     - Time (s)
     - Status
   * - scan shift
     - chains of 567, 567 and six of 566 flops, 575 bits each in order, 1,142 shift cycles
     - 41
     - pass
   * - BIST
     - BIST_STATUS 11111111. Done read 0 in the status scan begun 88.8 us after the start and 1 in the one begun
       at 92.1 us.
     - 90
     - pass
   * - BIST, planted fault
     - BIST_STATUS 11111011 with read data bit 20 of the ``u_hist_b`` SRAM model held at 0, only the ``u_hist_b``
       pass bit at 0
     - 77
     - pass
   * - four-state reset, RTL
     - no unknown output, counters 200, 200, 0 and 0
     - 2
     - pass
   * - four-state reset, netlist
     - no unknown output, counters 200, 200, 0 and 0
     - 86
     - pass
   * - scan shift, open scan input
     - chain 3 loses all 575 bits, the other seven pass
     - 41
     - fails as expected
   * - scan shift, no reset bypass
     - seven chains lose 271 to 305 of their 575 bits, which read 0 once the core domain is cleared
     - 27
     - fails as expected
   * - BIST, damaged
     - BIST_STATUS 01111111, only the ``u_pkt_b1`` pass bit at 0
     - 85
     - fails as expected
   * - four-state reset, damaged
     - ``out_data`` unknown from the first check during reset, at 8.7 ns
     - 173
     - fails as expected

The same runs passed, and failed on the damaged copies, on the final netlists of runs 9 and 10. The scan shift and
the BIST run with its planted fault are the two acceptance simulations of the release.

Run 17, the first pass of the eight-lane part, ran the simulations on the part's final netlist with ``make
signoff-lanes8``. Its run record (``runs/lanes8_first_pass.rst``) gives the results below.

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Run
     - Result, run 17
     - Status
   * - scan shift
     - chains of 621, 621, 621, 620, 620, 620, 620 and 620 flops, each shifted end to end, IDCODE 0x15048001
     - pass
   * - BIST
     - IDCODE 0x15048001, every pass bit at 1
     - pass
   * - BIST, planted fault
     - the planted fault in ``u_hist_b`` found
     - pass
   * - four-state reset, RTL and netlist
     - no unknown output
     - pass
   * - each simulation on its damaged netlist
     - failed for the expected reason
     - fails as expected

The simulations have no delays, so they check connectivity and sequence, not timing. Shift and capture timing is
closed in the shift and capture modes of the sign-off run. On the eight-lane part, run 17's sign-off missed hold in
shift mode by 0.242 ns at the slow corner, on the hop from ``u_hist_a.dout_reg[46]`` into ``dout_reg[45]``, which
these simulations cannot show. Capture cycles and ATPG patterns are not simulated, and
the project does not generate patterns. Both the RTL and the Liberty models treat an unknown reset input as inactive,
so neither run would flag a reset pin that is itself unknown. The benches therefore drive ``rst_n`` to a known level
1 ns after the start.
