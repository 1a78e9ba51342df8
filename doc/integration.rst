Integration notes
=================

``pdet_chip`` is a die of 2241 um by 2241 um in IHP SG13G2 with one ring of 64 pads. The ADC bus comes in on the west
side, toward the transceivers, and the output bus leaves on the east side, toward the host. SPI, the interrupt and the
test access port are on the north side, and the core clock and the chip reset on the south side. Each pad cell is
80 um wide and 180 um deep. Its bond pad (``bondpad_70x70``, 70 um square on TopMetal2) lies on the outer side of
the cell, so every bond pad centre is 105 um from its die edge, and the seal ring runs outside the bond pads. The pads
sit at a pitch of 80 um, or 81 um where a 1 um filler keeps apart two pad cells that the kit does not allow to abut
(:doc:`spec`, Pad ring).

Coordinates are in um from the die origin, which is the south-west corner of the die in the layout view (looking onto
the top metal), with x to the east and y to the north.

The eight-lane part, ``pdet_lanes8`` (part number 0x5048), has the same pads in the same order on a larger die of
2268 um by 2268 um. Its pins, board interfaces and clocks are as described here, and its die, its pad positions
and what you must do differently are given under Eight-lane part.

Pad map
-------

The pads are numbered counterclockwise around the die in the layout view, starting at the north-west corner. Pad 1 is
the northernmost pad of the west side, and the numbers run south along the west side, east along the south side, north
along the east side and west along the north side. The x and y columns give the centre of the bond pad. Dir is the
direction seen from the chip, and Drive gives the output cell's drive strength and the board load that the timing
assumed.

In scan mode the pads change their function as the Scan mode column shows. In BIST mode every pad keeps its
function. The receiver is then held in reset, so no packet is sent, and ``adc_clk`` can be held low.

.. csv-table:: Pad map
   :header: "Pad", "Side", "Net", "Cell", "x (um)", "y (um)", "Dir", "Function", "Scan mode", "Drive"
   :widths: 5, 6, 13, 17, 6, 6, 6, 16, 14, 11

   1, west, ``adc_data[11]``, sg13g2_IOPadIn, 105, 1881, in, ADC word bit 11, not used, \-
   2, west, ``adc_data[10]``, sg13g2_IOPadIn, 105, 1801, in, ADC word bit 10, not used, \-
   3, west, ``adc_data[9]``, sg13g2_IOPadIn, 105, 1721, in, ADC word bit 9, not used, \-
   4, west, ``adc_data[8]``, sg13g2_IOPadIn, 105, 1641, in, ADC word bit 8, not used, \-
   5, west, VSS, sg13g2_IOPadVss, 105, 1561, supply, core ground, unchanged, \-
   6, west, VDD, sg13g2_IOPadVdd, 105, 1481, supply, "core supply, 1.2 V", unchanged, \-
   7, west, ``adc_data[7]``, sg13g2_IOPadIn, 105, 1401, in, ADC word bit 7, ``scan_in[7]``, \-
   8, west, ``adc_data[6]``, sg13g2_IOPadIn, 105, 1321, in, ADC word bit 6, ``scan_in[6]``, \-
   9, west, IOVSS, sg13g2_IOPadIOVss, 105, 1241, supply, I/O ground, unchanged, \-
   10, west, ``adc_clk``, sg13g2_IOPadIn, 105, 1161, in, "ADC clock, 4.8 MHz", not used, \-
   11, west, ``adc_frame``, sg13g2_IOPadIn, 105, 1081, in, ADC frame start, ``scan_en``, \-
   12, west, IOVDD, sg13g2_IOPadIOVdd, 105, 1000, supply, "I/O supply, 3.3 V", unchanged, \-
   13, west, ``adc_data[5]``, sg13g2_IOPadIn, 105, 920, in, ADC word bit 5, ``scan_in[5]``, \-
   14, west, ``adc_data[4]``, sg13g2_IOPadIn, 105, 840, in, ADC word bit 4, ``scan_in[4]``, \-
   15, west, VSS, sg13g2_IOPadVss, 105, 760, supply, core ground, unchanged, \-
   16, west, VDD, sg13g2_IOPadVdd, 105, 680, supply, "core supply, 1.2 V", unchanged, \-
   17, west, ``adc_data[3]``, sg13g2_IOPadIn, 105, 600, in, ADC word bit 3, ``scan_in[3]``, \-
   18, west, ``adc_data[2]``, sg13g2_IOPadIn, 105, 520, in, ADC word bit 2, ``scan_in[2]``, \-
   19, west, ``adc_data[1]``, sg13g2_IOPadIn, 105, 440, in, ADC word bit 1, ``scan_in[1]``, \-
   20, west, ``adc_data[0]``, sg13g2_IOPadIn, 105, 360, in, ADC word bit 0, ``scan_in[0]``, \-
   21, south, VDD, sg13g2_IOPadVdd, 680, 105, supply, "core supply, 1.2 V", unchanged, \-
   22, south, VSS, sg13g2_IOPadVss, 760, 105, supply, core ground, unchanged, \-
   23, south, IOVDD, sg13g2_IOPadIOVdd, 1219, 105, supply, "I/O supply, 3.3 V", unchanged, \-
   24, south, ``rst_n``, sg13g2_IOPadIn, 1300, 105, in, "chip reset, active low", "reset, high in shift and capture", \-
   25, south, ``core_clk``, sg13g2_IOPadIn, 1380, 105, in, "core clock, 115.2 MHz", scan and BIST clock, \-
   26, south, IOVSS, sg13g2_IOPadIOVss, 1460, 105, supply, I/O ground, unchanged, \-
   27, south, VDD, sg13g2_IOPadVdd, 1560, 105, supply, "core supply, 1.2 V", unchanged, \-
   28, south, VSS, sg13g2_IOPadVss, 1640, 105, supply, core ground, unchanged, \-
   29, east, ``out_data[0]``, sg13g2_IOPadOut16mA, 2136, 360, out, sample Q bit 0, ``scan_out[0]``, "16 mA, 5 pF"
   30, east, ``out_data[1]``, sg13g2_IOPadOut16mA, 2136, 440, out, sample Q bit 1, ``scan_out[1]``, "16 mA, 5 pF"
   31, east, ``out_data[2]``, sg13g2_IOPadOut16mA, 2136, 520, out, sample Q bit 2, ``scan_out[2]``, "16 mA, 5 pF"
   32, east, ``out_data[3]``, sg13g2_IOPadOut16mA, 2136, 600, out, sample Q bit 3, ``scan_out[3]``, "16 mA, 5 pF"
   33, east, ``out_data[4]``, sg13g2_IOPadOut16mA, 2136, 680, out, sample Q bit 4, ``scan_out[4]``, "16 mA, 5 pF"
   34, east, ``out_data[5]``, sg13g2_IOPadOut16mA, 2136, 760, out, sample Q bit 5, ``scan_out[5]``, "16 mA, 5 pF"
   35, east, ``out_data[6]``, sg13g2_IOPadOut16mA, 2136, 840, out, sample Q bit 6, ``scan_out[6]``, "16 mA, 5 pF"
   36, east, ``out_data[7]``, sg13g2_IOPadOut16mA, 2136, 920, out, sample Q bit 7, ``scan_out[7]``, "16 mA, 5 pF"
   37, east, IOVSS, sg13g2_IOPadIOVss, 2136, 1000, supply, I/O ground, unchanged, \-
   38, east, ``out_valid``, sg13g2_IOPadOut16mA, 2136, 1080, out, sample valid, low, "16 mA, 5 pF"
   39, east, ``out_clk``, sg13g2_IOPadOut16mA, 2136, 1160, out, "output clock, 14.4 MHz", low, "16 mA, 5 pF"
   40, east, IOVDD, sg13g2_IOPadIOVdd, 2136, 1240, supply, "I/O supply, 3.3 V", unchanged, \-
   41, east, ``out_data[8]``, sg13g2_IOPadOut16mA, 2136, 1320, out, sample I bit 0, low, "16 mA, 5 pF"
   42, east, ``out_data[9]``, sg13g2_IOPadOut16mA, 2136, 1400, out, sample I bit 1, low, "16 mA, 5 pF"
   43, east, ``out_data[10]``, sg13g2_IOPadOut16mA, 2136, 1480, out, sample I bit 2, low, "16 mA, 5 pF"
   44, east, ``out_data[11]``, sg13g2_IOPadOut16mA, 2136, 1560, out, sample I bit 3, low, "16 mA, 5 pF"
   45, east, ``out_data[12]``, sg13g2_IOPadOut16mA, 2136, 1640, out, sample I bit 4, low, "16 mA, 5 pF"
   46, east, ``out_data[13]``, sg13g2_IOPadOut16mA, 2136, 1720, out, sample I bit 5, low, "16 mA, 5 pF"
   47, east, ``out_data[14]``, sg13g2_IOPadOut16mA, 2136, 1800, out, sample I bit 6, low, "16 mA, 5 pF"
   48, east, ``out_data[15]``, sg13g2_IOPadOut16mA, 2136, 1880, out, sample I bit 7, low, "16 mA, 5 pF"
   49, north, VSS, sg13g2_IOPadVss, 1720, 2136, supply, core ground, unchanged, \-
   50, north, VDD, sg13g2_IOPadVdd, 1640, 2136, supply, "core supply, 1.2 V", unchanged, \-
   51, north, ``tap_tdo``, sg13g2_IOPadTriOut16mA, 1539, 2136, out, TAP data out, unchanged, "16 mA, 5 pF, tri-state"
   52, north, ``tap_tdi``, sg13g2_IOPadIn, 1459, 2136, in, TAP data in, unchanged, \-
   53, north, ``tap_tck``, sg13g2_IOPadIn, 1379, 2136, in, "TAP clock, up to 10 MHz", unchanged, \-
   54, north, ``tap_tms``, sg13g2_IOPadIn, 1299, 2136, in, TAP mode select, unchanged, \-
   55, north, ``tap_trst_n``, sg13g2_IOPadIn, 1219, 2136, in, "TAP reset, active low", unchanged, \-
   56, north, IOVSS, sg13g2_IOPadIOVss, 1001, 2136, supply, I/O ground, unchanged, \-
   57, north, VSS, sg13g2_IOPadVss, 921, 2136, supply, core ground, unchanged, \-
   58, north, VDD, sg13g2_IOPadVdd, 841, 2136, supply, "core supply, 1.2 V", unchanged, \-
   59, north, IOVDD, sg13g2_IOPadIOVdd, 760, 2136, supply, "I/O supply, 3.3 V", unchanged, \-
   60, north, ``irq``, sg13g2_IOPadOut16mA, 680, 2136, out, "interrupt, active high", unchanged, "16 mA, 5 pF"
   61, north, ``spi_miso``, sg13g2_IOPadTriOut16mA, 600, 2136, out, SPI data out, unchanged, "16 mA, 5 pF, tri-state"
   62, north, ``spi_mosi``, sg13g2_IOPadIn, 520, 2136, in, SPI data in, unchanged, \-
   63, north, ``spi_cs_n``, sg13g2_IOPadIn, 440, 2136, in, "SPI chip select, active low", unchanged, \-
   64, north, ``spi_sclk``, sg13g2_IOPadIn, 360, 2136, in, "SPI clock, up to 10 MHz", unchanged, \-

The Pad, Side, Net, Cell, x and y columns were written from the placed database of run 11 (``3_place.odb``) by
``scripts/pad_map.tcl``, and the final database of run 13, the release run, agrees with them (``make check-pad-map
PAD_MAP_DB=build/pdet/6_final.odb``). The other columns follow :doc:`interface` and :doc:`test`. ``make
check-pad-map`` runs
that script on ``build/pdet/3_place.odb``, or on the database that you name with ``PAD_MAP_DB``, and compares those
six columns of every pad with this table. It fails on any difference, on a table that it cannot read and on a missing
database. ``make check-pad-map-fault`` swaps the ``adc_clk`` and ``core_clk`` pads with their bond pads in a copy of
the database and must see the check fail on exactly those two pads. It also gives the check a copy of this table with
an unreadable row, and the script a database that does not exist. CI runs both targets.

``make pad-map-csv`` writes the same columns for the final layout to ``build/pdet/views/pad_map.csv``, and the check
leaves the ones that it read in ``build/pdet/pad_map/pad_map.csv``. When the pad ring changes, copy the new values
from one of these files into the table and run the check again.

Supplies and power
------------------

The core ring on TopMetal1 and TopMetal2 joins the six VDD and six VSS pads, and the I/O supplies run through the pad
cells by abutment. Bond every supply pad, because the IR drop below was computed with current entering through all of
them.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - Net
     - Pads
     - Nominal
     - Range that timing covers
   * - VDD
     - 6, 16, 21, 27, 50, 58
     - 1.20 V
     - 1.08 V to 1.32 V
   * - VSS
     - 5, 15, 22, 28, 49, 57
     - 0 V
     - \-
   * - IOVDD
     - 12, 23, 40, 59
     - 3.3 V
     - 3.0 V to 3.6 V
   * - IOVSS
     - 9, 26, 37, 56
     - 0 V
     - \-

The east side has 18 outputs and only one IOVDD and one IOVSS pad. The signal pads are 3.3 V CMOS.

Full load is search on both branches while a packet replays at the full output rate (the bench's ``workload`` run).
Idle is the receiver off, with ``adc_clk`` stopped and ``core_clk`` running (the bench's ``idle`` run). The figures
are those of release 1.1 (run 14), whose clocked spare flops add about 1.3 mW of clock power to release 1.0's 50.2 mW.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Condition
     - Power
     - Run and check
   * - full load, whole chip
     - 52.0 mW
     - run 14, sign-off ``power``
   * - of which the clock network
     - 19.7 mW
     - run 14, sign-off ``power``
   * - of which sequential cells
     - 16.9 mW
     - run 14, sign-off ``power``
   * - of which combinational logic
     - 7.5 mW
     - run 14, sign-off ``power``
   * - of which the seven SRAMs
     - 6.5 mW
     - run 14, sign-off ``power``
   * - of which the pads
     - 1.4 mW
     - run 14, sign-off ``power``
   * - full load, standard cells
     - 38.835 mW
     - run 14, ``make idle-power``
   * - idle, standard cells
     - 2.272 mW (5.9%)
     - run 14, ``make idle-power``

All power figures are estimates. They rest on the typical corner (1.20 V, 25 C) and on activity from the bench
without cell delays, which leaves glitch power out. The two checks extract the layout and read the activity in their
own ways, so compare each idle figure only with the full-load figure of the same check. SRAM and pad power in idle was
not measured. ``make idle-power`` also reports the ratio at the slow and fast corners, for information: 5.9% at the
slow corner (1.831 of 31.123 mW) and 5.9% at the fast corner (2.846 of 48.506 mW).

The static IR drop at full load, from the pads, was measured by the sign-off ``ir`` check on run 14.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Drop at full load
     - Limit
   * - VDD
     - 0.30% (3.59 mV)
     - 1.6%
   * - VSS
     - 0.33% (3.93 mV)
     - 1.6%

The limit is the specification's 2% at 1.25 times full load (:doc:`spec`, Power). The analysis treats the pads as
ideal sources and leaves the pads' own current out. IOVDD and IOVSS were not analysed, since they feed no core cell.

Board interfaces
----------------

The timing was closed in all five modes at the slow, typical and fast corners with 5% on-chip variation, with every
output loaded by 5 pF and every input driven with a 1 ns edge (``constraints/board.sdc``). If your board loads an
output differently, the pad delays in :doc:`spec` (I/O budgets) show what changes. The input pads have no pull
resistors, so drive or pull every input to a defined level on your board, the TAP pins included.

The table gives the window at the pins that the constraints in ``constraints/`` guarantee or require.

.. list-table::
   :header-rows: 1
   :widths: 22 22 40 16

   * - Pins
     - Reference edge
     - Window at the pins
     - Budget
   * - ``adc_data[11:0]``, ``adc_frame``
     - rising ``adc_clk`` at its pin
     - may change from 0 ns to 93.75 ns after the edge, so they must be stable for 114.58 ns before the next rising
       edge and 0 ns after it
     - 45% of 208.33 ns
   * - ``out_data[15:0]``, ``out_valid``
     - rising ``out_clk`` at its pin
     - valid from 27.78 ns before the edge until the edge
     - 40% of 69.44 ns
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``rst_n``
     - rising ``core_clk`` at the registers
     - may change from 0 ns to 4.34 ns after the edge
     - 50% of 8.68 ns
   * - ``spi_miso``, ``irq``
     - rising ``core_clk`` at the registers
     - change from 0 ns to 13.02 ns after the edge that launches them
     - 50% of 8.68 ns, two cycles

ADC bus
~~~~~~~

The ADC launches each word on a rising edge of ``adc_clk``, and the chip samples it on the next rising edge. Your ADC's
clock-to-output delay, together with the board's skew between ``adc_clk`` and the data, must lie between 0 ns and
93.75 ns. The bus is sampled only on ``adc_clk``, so it needs no relation to ``core_clk``.

Output bus
~~~~~~~~~~

The host samples ``out_data`` and ``out_valid`` on the rising edge of ``out_clk``. The chip changes them only after
a falling edge of ``out_clk``, four core cycles (34.72 ns) ahead of that rising edge, and guarantees them at the pins
27.78 ns before it. Your host's setup time and the board's skew between ``out_clk`` and the data must fit in those
27.78 ns. Hold is checked to 0 ns at the pins. Because the bus changes only with the next falling edge, the host sees
close to half an ``out_clk`` period of hold in practice, but only the 0 ns is timed.

``out_clk`` and the data leave through the same pad cell (``sg13g2_IOPadOut16mA``) into the same load, so their pad
delays track.

Host interface and reset
~~~~~~~~~~~~~~~~~~~~~~~~

SPI and ``rst_n`` are asynchronous to ``core_clk``. Each input passes a two-stage synchronizer or a reset
synchronizer, so your host need not align it with ``core_clk``, and its budget bounds only the path from the pin to
the first stage. Design the host side to the SPI timing in :doc:`interface` (Host interface). The budgets count from
the mean arrival of ``core_clk`` at the registers, not from the pad. Run 13's sign-off (``clocks``) put that arrival
2.69 ns after the pad edge at the slow
corner, 1.71 ns at the typical corner and 1.16 ns at the fast corner.

``spi_miso`` changes at most once per SCLK half period and ``irq`` is a sticky level, so both are allowed two core
cycles to the pin. ``spi_miso`` and ``tap_tdo`` are high impedance while they are not selected, so they can share the
host's SPI and JTAG lines.

Hold ``rst_n`` low for at least 10 ns. It resets all three clock domains at once and needs no clock for that. The core
leaves reset on the second rising ``core_clk`` edge after ``rst_n`` rises, the ADC side on the second ``adc_clk`` edge
and the TAP on the second TCK edge. While ``rst_n`` is low, ``out_clk``, ``out_valid`` and ``irq`` are low, and
``spi_miso`` and ``tap_tdo`` are high impedance. :doc:`spec` (Resets) gives the other resets and their lengths.

The TAP pins are timed against ``tap_tck`` as :doc:`test` describes.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 28 22 36

   * - Clock
     - Frequency
     - Source
     - When it must run
   * - ``core_clk``
     - 115.2 MHz (8.68 ns), 25 MHz at most in scan shift
     - oscillator on the board
     - whenever you use reception, SPI, coefficient loading or BIST
   * - ``adc_clk``
     - 4.8 MHz (208.33 ns)
     - forwarded by the ADC
     - during reception only. It may stop low or high at any time.
   * - ``tap_tck``
     - 10 MHz at most
     - tester or JTAG host
     - for test access only
   * - ``out_clk``
     - 14.4 MHz (69.44 ns), ``core_clk`` divided by 8
     - this chip
     - runs only while a packet is sent, low otherwise

The timing assumed a 50% duty cycle on each input clock and allows 260 ps of setup uncertainty and 50 ps of hold
uncertainty on every clock, which must cover the jitter of your clock sources. ``adc_clk`` and ``tap_tck`` are
asynchronous to ``core_clk``.

One sample takes four ``adc_clk`` cycles and one search takes 96 ``core_clk`` cycles, so ``adc_clk`` must not run
faster than ``core_clk`` / 24 on average. If it does, the two-sample queue ahead of the correlator overflows now and
then, and the sweep of that sample is skipped and counted (``CNT_SKIPPED``, ``IRQ_STATUS.SKIP``). Derive both clocks
from one reference, or keep the ADC's clock at or below the nominal ratio, to avoid this.

Receiver off
~~~~~~~~~~~~

To turn the receiver off, stop ``adc_clk`` and keep ``core_clk`` running. The ADC stream counts as stopped 160 core
cycles after the last frame. ``STATUS.STREAM_STOPPED`` is set, ``IRQ_STATUS.STREAM_STOP`` is flagged, and a packet that is
being sent ends at the next ``out_clk`` fall with ``PKT_TRUNC``. From then on the array, metric, replay and capture
clock gates stay closed, so the correlator, the metric unit, the diversity controller, replay, the combiner and the
core side of capture are not clocked. The ``adc_clk`` flops stop with their clock, ``out_clk`` stays low, and the
register file is clocked only for a host access or an event.

SPI, the interrupt, coefficient loading, the TAP and BIST keep working, since they run on ``core_clk`` or ``tap_tck``.
When ``adc_clk`` starts again, the first frame restarts the fill counts, so detection resumes once the history has
refilled (:doc:`spec`, History and packet rings).

Test access
-----------

Test access goes through the IEEE 1149.1 TAP on the north side, whose instructions select scan or BIST. No other pin selects a
test mode, so a board that keeps ``tap_tck`` still never leaves functional mode, and the chip reset also resets the
TAP. In scan mode the eight chains enter on ``adc_data[7:0]`` and leave on ``out_data[7:0]``, with ``adc_frame`` as
scan enable, as the pad map shows. BIST needs only ``core_clk`` and the TAP. The TAP has no boundary-scan register, so
you cannot test the board's connections to this chip with EXTEST. The sequences, pin timing and expected results are
in :doc:`test`.

Coefficients around a march
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The march writes every word of the coefficient SRAM, so your host software must load the coefficient table again
after BIST and before it enables search. A word that the host sends while the march owns the SRAM ports is held
and written when the march hands them back, and every further word in that time is dropped with ``COEF_DROP``
(:doc:`interface`, Requests that meet).

Chips of part 0x5044 with IDCODE versions 1 to 3 (releases 1.0 to 1.2) also lose a word whose fourth ``COEF_DATA``
word falls on the second core edge after the ``BIST_CTRL`` Update-DR that starts the march. ``COEF_BUSY`` reads 0
again and ``COEF_DROP`` stays 0, but the word is never written. Read IDCODE to find the part and the version, and on
these chips keep to two rules:

* Reload the whole coefficient table after any march, whether it completes or a TAP reset or another instruction
  abandons it.
* Send no coefficient word from the ``BIST_CTRL`` Update-DR until ``BIST_STATUS`` reads done, or until BIST mode has
  ended if the march was abandoned.

Reading ``COEF_BUSY`` before the Update-DR does not protect the word, because the lost word's last ``COEF_DATA``
word arrives after the Update-DR. Where a board test controller drives the TAP and the host drives SPI, the host
cannot see the Update-DR, so it must learn from the test controller that a march has run and then reload the table.
Chips of part 0x5044 version 4 (release 1.3) and every chip of part 0x5048 hold that word as any other word during the
march.

Hand-off views
--------------

``make views`` writes the views of a final layout into the ``views`` folder beside it, and ``make signoff`` builds
those of the latest release, in ``build/pdet_rel2/views/`` for release 2.0 of part 0x5044 and
``build/pdet_lanes8/views/`` for part 0x5048 (run 20; ``build/pdet_eco3/views/`` at commit 5bfe32f for release 1.3).
It reads ``6_final.odb``,
``6_final.gds`` and the SPEF that the last ``signoff run`` extracted from the same layout, so run it after the
sign-off. If the SPEF is missing or older than ``6_final.odb``, ``make views`` stops and says so.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - View
     - File
     - Use
   * - Layout with seal ring and fill, as signed off
     - ``pdet_chip.gds``
     - tape-out
   * - Netlist with supply pins and every cell of the layout (fill, antenna diodes, pad spacers, corners, bond pads)
     - ``pdet_chip_pg.v``
     - LVS and package
   * - Netlist without supply pins, fill, pad spacers, corners and bond pads
     - ``pdet_chip.v``
     - gate-level simulation, and STA with the SPEF
   * - Abstract with each of the 64 bond pads as a pin shape (70 x 70 um on TopMetal2)
     - ``pdet_chip.lef``
     - placing the die at the next level
   * - Timing model at each corner
     - ``pdet_chip_slow_1p08V_125C.lib``, ``pdet_chip_typ_1p20V_25C.lib``, ``pdet_chip_fast_1p32V_m40C.lib``
     - timing at the next level
   * - Parasitics at each corner, as the sign-off extracted them
     - ``pdet_chip_slow_1p08V_125C.spef``, ``pdet_chip_typ_1p20V_25C.spef``, ``pdet_chip_fast_1p32V_m40C.spef``
     - STA of ``pdet_chip.v``
   * - Constraints of each mode, with propagated clocks
     - ``pdet_chip_func.sdc``, ``pdet_chip_shift.sdc``, ``pdet_chip_capture.sdc``, ``pdet_chip_bist.sdc``,
       ``pdet_chip_tap.sdc``
     - STA in each mode
   * - Pad map
     - ``pad_map.csv``
     - package and board

The timing models were written from ``constraints/func.sdc`` (as read, ``pdet_chip_func.sdc``), each in an OpenROAD
session with only its own corner's Liberty and SPEF loaded. Every arc contains the 1 ns edge that the SDC sets at
every input, the clock pins included, and the 5% derates. Don't add an input edge or a driving cell on the model's
clock pins at the next level, or the pad's input edge is counted twice. The forwarded clock ``out_clk`` is a clock
generated on its own port, so the model relates its arcs to ``out_clk`` itself, and OpenSTA reads them with warning
STA-1212. Time the output bus against ``out_clk`` with ``pdet_chip.v``, the SPEF and ``pdet_chip_func.sdc`` instead.

The simulation netlist keeps the antenna diodes, because the extraction's RC trees pass through their pins. In the
SDC views, the SPI, interrupt and reset budgets refer to the register nearest the mean ``core_clk`` arrival over all
three corners. The sign-off picks that register at each corner, so its reports can name a different one. Library
cells carry a wildcard library, so that each SDC reads with any one corner loaded.

``make views-check`` reads every view back. It times ``pdet_chip.v`` with the three SPEFs in each mode, checks that
only port nets and clock load cells lack parasitics, that every supply pin of ``pdet_chip_pg.v`` is on a supply
port, that the abstract and the three models have the same pins with an arc to every signal pin, and that the GDS
has the top cell ``pdet_chip``, the seal ring, fill on nine layers and 64 bond pads. ``make views-check-fault``
shows each check failing on a damaged copy: a moved bond pad, a SPEF cut after half its nets, an open supply pin, a
model without ``tap_tdi`` and a GDS without its seal ring.

What this release does not cover
--------------------------------

* The design is not signed off. The sign-off's routing check counts a port pin above Metal5 as signal routing, and
  every signal port of this chip is its bond pad on TopMetal2, so the check fails on all 44 signal ports however the
  core is routed. That item stands in ``signoff/pending`` as a fault of the tool, and ``make check-top-layer`` stands
  in for it.
* Full-load and idle power were computed at the typical corner alone, so they are estimates. Power at the slow and
  fast corners was not computed.
* The SRAMs enter timing and power through the kit's Liberty models, and the simulations use the kit's functional
  models. The SRAM share of power and the SRAM read and write timing are only as good as those models.
* The IR drop is static and leaves out the pads' own current and the I/O supplies. Simultaneous switching of the
  outputs, the package and the bond wires were not analysed.
* The kit's stricter antenna deck was not run on the GDS, and the metal fill is not in the sign-off's extraction.

Eight-lane part
---------------

The eight-lane part is a die of 2268 um by 2268 um. Its core of 1512 um by 1512 um lies from (377.76, 378.00) to
(1889.76, 1890.00), as run 17 laid it out, and :doc:`spec` (Eight-lane part) derives both. The pads keep the numbers,
sides, nets, cells, functions, scan roles and drives of the pad map above, but the die is wider than the pad row
needs, so the pads are spread evenly along each side at a slot pitch of 81.40 um. Their centres fall on whole microns,
81 um or 82 um apart, and the ``core_clk`` and TAP groups are centred on the clock trunk at x = 1393. Every bond pad
centre is 105 um from its die edge, as on the six-lane die.

The table below was written from the floorplan database of the first pass of ``pdet_lanes8`` (run 17) with the
command

.. code-block:: none

   PAD_MAP_DB=build/pdet_lanes8/2_floorplan.odb PAD_MAP_CSV=/tmp/pad_map_lanes8.csv \
       openroad -no_init -threads 2 -exit scripts/pad_map.tcl

and copied from the file that it writes. The same command on the placed, clock-tree and final databases of run 17
gives the same rows.

``make check-pad-map PART=lanes8 LANES=8 BUILD=build/pdet_lanes8`` holds this table to the part's layout. It runs the
same script on ``build/pdet_lanes8/3_place.odb``, or on the database that you name with ``PAD_MAP_DB``, and compares
the pad number, side, net, cell and bond pad centre (x and y, to 0.001 um) of every pad with the table titled
Eight-lane pad map. It fails on any difference, on a pad that only one of the two lists, on a table that it cannot
read and on a missing database. ``make check-pad-map-fault`` with the same settings must see it fail on swapped
``adc_clk`` and ``core_clk`` pads, on an unreadable row and on a missing database. CI runs both targets on the
part's placed database.

.. csv-table:: Eight-lane pad map
   :header: "Pad", "Side", "Net", "Cell", "x (um)", "y (um)"
   :widths: 8, 10, 22, 28, 16, 16

   1, west, ``adc_data[11]``, sg13g2_IOPadIn, 105, 1907
   2, west, ``adc_data[10]``, sg13g2_IOPadIn, 105, 1826
   3, west, ``adc_data[9]``, sg13g2_IOPadIn, 105, 1745
   4, west, ``adc_data[8]``, sg13g2_IOPadIn, 105, 1663
   5, west, VSS, sg13g2_IOPadVss, 105, 1582
   6, west, VDD, sg13g2_IOPadVdd, 105, 1500
   7, west, ``adc_data[7]``, sg13g2_IOPadIn, 105, 1419
   8, west, ``adc_data[6]``, sg13g2_IOPadIn, 105, 1338
   9, west, IOVSS, sg13g2_IOPadIOVss, 105, 1256
   10, west, ``adc_clk``, sg13g2_IOPadIn, 105, 1175
   11, west, ``adc_frame``, sg13g2_IOPadIn, 105, 1093
   12, west, IOVDD, sg13g2_IOPadIOVdd, 105, 1012
   13, west, ``adc_data[5]``, sg13g2_IOPadIn, 105, 931
   14, west, ``adc_data[4]``, sg13g2_IOPadIn, 105, 849
   15, west, VSS, sg13g2_IOPadVss, 105, 768
   16, west, VDD, sg13g2_IOPadVdd, 105, 686
   17, west, ``adc_data[3]``, sg13g2_IOPadIn, 105, 605
   18, west, ``adc_data[2]``, sg13g2_IOPadIn, 105, 524
   19, west, ``adc_data[1]``, sg13g2_IOPadIn, 105, 442
   20, west, ``adc_data[0]``, sg13g2_IOPadIn, 105, 361
   21, south, VDD, sg13g2_IOPadVdd, 686, 105
   22, south, VSS, sg13g2_IOPadVss, 768, 105
   23, south, IOVDD, sg13g2_IOPadIOVdd, 1230, 105
   24, south, ``rst_n``, sg13g2_IOPadIn, 1311, 105
   25, south, ``core_clk``, sg13g2_IOPadIn, 1393, 105
   26, south, IOVSS, sg13g2_IOPadIOVss, 1474, 105
   27, south, VDD, sg13g2_IOPadVdd, 1582, 105
   28, south, VSS, sg13g2_IOPadVss, 1663, 105
   29, east, ``out_data[0]``, sg13g2_IOPadOut16mA, 2163, 361
   30, east, ``out_data[1]``, sg13g2_IOPadOut16mA, 2163, 442
   31, east, ``out_data[2]``, sg13g2_IOPadOut16mA, 2163, 524
   32, east, ``out_data[3]``, sg13g2_IOPadOut16mA, 2163, 605
   33, east, ``out_data[4]``, sg13g2_IOPadOut16mA, 2163, 686
   34, east, ``out_data[5]``, sg13g2_IOPadOut16mA, 2163, 768
   35, east, ``out_data[6]``, sg13g2_IOPadOut16mA, 2163, 849
   36, east, ``out_data[7]``, sg13g2_IOPadOut16mA, 2163, 931
   37, east, IOVSS, sg13g2_IOPadIOVss, 2163, 1012
   38, east, ``out_valid``, sg13g2_IOPadOut16mA, 2163, 1093
   39, east, ``out_clk``, sg13g2_IOPadOut16mA, 2163, 1175
   40, east, IOVDD, sg13g2_IOPadIOVdd, 2163, 1256
   41, east, ``out_data[8]``, sg13g2_IOPadOut16mA, 2163, 1338
   42, east, ``out_data[9]``, sg13g2_IOPadOut16mA, 2163, 1419
   43, east, ``out_data[10]``, sg13g2_IOPadOut16mA, 2163, 1500
   44, east, ``out_data[11]``, sg13g2_IOPadOut16mA, 2163, 1582
   45, east, ``out_data[12]``, sg13g2_IOPadOut16mA, 2163, 1663
   46, east, ``out_data[13]``, sg13g2_IOPadOut16mA, 2163, 1745
   47, east, ``out_data[14]``, sg13g2_IOPadOut16mA, 2163, 1826
   48, east, ``out_data[15]``, sg13g2_IOPadOut16mA, 2163, 1907
   49, north, VSS, sg13g2_IOPadVss, 1745, 2163
   50, north, VDD, sg13g2_IOPadVdd, 1663, 2163
   51, north, ``tap_tdo``, sg13g2_IOPadTriOut16mA, 1555, 2163
   52, north, ``tap_tdi``, sg13g2_IOPadIn, 1474, 2163
   53, north, ``tap_tck``, sg13g2_IOPadIn, 1393, 2163
   54, north, ``tap_tms``, sg13g2_IOPadIn, 1311, 2163
   55, north, ``tap_trst_n``, sg13g2_IOPadIn, 1230, 2163
   56, north, IOVSS, sg13g2_IOPadIOVss, 1012, 2163
   57, north, VSS, sg13g2_IOPadVss, 931, 2163
   58, north, VDD, sg13g2_IOPadVdd, 849, 2163
   59, north, IOVDD, sg13g2_IOPadIOVdd, 768, 2163
   60, north, ``irq``, sg13g2_IOPadOut16mA, 686, 2163
   61, north, ``spi_miso``, sg13g2_IOPadTriOut16mA, 605, 2163
   62, north, ``spi_mosi``, sg13g2_IOPadIn, 524, 2163
   63, north, ``spi_cs_n``, sg13g2_IOPadIn, 442, 2163
   64, north, ``spi_sclk``, sg13g2_IOPadIn, 361, 2163

The supply pads have the numbers given under Supplies and power. Bond every one of them, as on the six-lane part.

Differences from the six-lane part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the pins the part differs from release 1.3 of the six-lane part only in its identification and in its fourth
hypothesis (:doc:`interface`). The table lists what changes for you.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Item
     - Six-lane part 0x5044 (run 13)
     - Eight-lane part 0x5048 (run 17)
   * - Die
     - 2241 um square
     - 2268 um square
   * - Bond pad centres
     - Pad map
     - Eight-lane pad map
   * - ``ID``, ``CONFIG``
     - 0x5044, 0x0006
     - 0x5048, 0x0008
   * - IDCODE
     - 0x15044001 to 0x45044001 (releases 1.0 to 1.3), 0x55044001 (release 2.0)
     - 0x15048001 (version 1), 0x25048001 (release 2.0)
   * - Hypotheses per branch and sample
     - three, from fields 0 to 2 of each coefficient word
     - four, from fields 0 to 3
   * - Hypothesis in ``DET_INFO`` [3:2]
     - 0 to 2
     - 0 to 3
   * - Coefficient word lost at the start of a march
     - in versions 1 to 3
     - in no version

Place the die from the Eight-lane pad map or from the part's own abstract, not from the six-lane pad map, because
the die is larger and every bond pad has moved. Software that serves both parts can tell them apart by ``ID`` or
``CONFIG``. On part 0x5048, load all four fields of every coefficient word, because the fourth hypothesis is
searched in every sweep. Read the part as well as the version from IDCODE, because version 1 of part 0x5048 has the
logic of version 4 of part 0x5044, and version 2 that of version 5. The two rules under Coefficients around a march apply only to versions 1 to 3 of
part 0x5044.

The SPI, interrupt and reset budgets count from the mean ``core_clk`` arrival at the registers, as on the six-lane
part. The part has a clock tree of its own, so the arrival times under Host interface and reset, which are run 13's,
do not apply to it. Its hand-off views have the same file names and top cell (``pdet_chip``) as those of the
six-lane part, so keep the two sets in separate folders.

Power, timing and views
~~~~~~~~~~~~~~~~~~~~~~~

Run 17, the part's first pass, and run 18, its closure, laid out version 1. Version 2, with release 2.0's logic,
is laid out in run 20 and judged by ``make signoff-lanes8`` (``runs/release_2_0.rst``): ``SIGNOFF OPEN`` on the
tool's bond-pad routing row alone, so the part is not signed off, and one own check fails, a slew of 0.609 ns against
0.595 ns at an SRAM data input with the GDS fill grounded. Its power at full load is 53.34 mW at the typical corner
(estimate), its static IR drop 0.31% on VDD and 0.35% on VSS, and the figures above for the six-lane part do not
carry over. ``make views-lanes8`` writes the views into ``build/pdet_lanes8/views`` with the commands and file names
of Hand-off views. It reads the part's final layout and the SPEF that its sign-off left in
``build/signoff/pdet_lanes8``, so run it after the sign-off, or let ``make signoff-lanes8`` build them, as run 20 did.
Runs 17 and 18 wrote sets for version 1, so hand off only the views of the release you build.
