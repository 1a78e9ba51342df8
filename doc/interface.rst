Interface
=========

This document gives everything that you can see at the pins of ``pdet_chip``: the ports, the host interface and its
registers, the output bus and the test access port. Timing of the pads against the board is given in
:doc:`spec` under I/O budgets.

Two parts share these pins and registers. Part 0x5044 has six correlator lanes. Part 0x5048, ``pdet_lanes8``, has the
logic of release 2.0 of part 0x5044 with eight lanes (its version 1 had that of release 1.3), so at the pins it differs
from the release of the same logic only in the number of hypotheses per sample and in what ``ID``, ``CONFIG`` and IDCODE read (see Test access port). Where this document
gives an outcome by IDCODE version, it names the part as well.

Ports
-----

All signal pads are 3.3 V CMOS. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and the two shared
outputs ``sg13g2_IOPadTriOut16mA``. Every output is specified into a 5 pF board load.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Side
     - Function
   * - ``adc_data[11:0]``
     - in
     - west
     - ADC word, two's complement, sampled on the rising edge of ``adc_clk``. In test mode bits 7 to 0 are
       ``scan_in[7:0]``.
   * - ``adc_clk``
     - in
     - west
     - ADC forwarded clock, 4.8 MHz nominal, may stop low or high at any time.
   * - ``adc_frame``
     - in
     - west
     - High during the I word of branch A. In test mode it is ``scan_en``.
   * - ``out_data[15:0]``
     - out
     - east
     - Output sample, I in bits 15 to 8 and Q in bits 7 to 0, two's complement. In test mode bits 7 to 0 are
       ``scan_out[7:0]`` and bits 15 to 8 are low.
   * - ``out_clk``
     - out
     - east
     - Forwarded output clock, ``core_clk`` divided by 8 (14.4 MHz). Low while no packet is sent.
   * - ``out_valid``
     - out
     - east
     - High while ``out_data`` holds a packet sample.
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - SPI slave inputs, mode 0, up to 10 MHz.
   * - ``spi_miso``
     - out
     - north
     - SPI data out. Driven only while the synchronized ``spi_cs_n`` is low, high impedance otherwise.
   * - ``irq``
     - out
     - north
     - Interrupt, active high level.
   * - ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_trst_n``
     - in
     - north
     - IEEE 1149.1 test access port, TCK up to 10 MHz.
   * - ``tap_tdo``
     - out
     - north
     - Test data out. Changes on the falling edge of TCK and is driven only in Shift-IR and Shift-DR.
   * - ``core_clk``
     - in
     - south
     - Core clock, 115.2 MHz (96 times the sample rate).
   * - ``rst_n``
     - in
     - south
     - Chip reset, active low, asynchronous assertion.

The 64 pad positions, with the 20 supply pads, are listed in :doc:`spec` under Pad ring, and those of part 0x5048
in :doc:`integration` under Eight-lane part.

Host interface
--------------

The SPI slave works in mode 0: the host changes ``spi_mosi`` on the falling edge of ``spi_sclk`` and samples
``spi_miso`` on the rising edge. All three inputs are sampled by ``core_clk`` through two-stage synchronizers, so the
host must keep to the following.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Min
     - Unit
   * - SCLK period
     - 100
     - ns
   * - SCLK high time, SCLK low time
     - 40
     - ns
   * - ``spi_cs_n`` low to first SCLK rise
     - 50
     - ns
   * - last SCLK fall to ``spi_cs_n`` high
     - 50
     - ns
   * - ``spi_cs_n`` high time between frames
     - 100
     - ns
   * - MOSI setup and hold around the SCLK rise
     - 20
     - ns

``spi_miso`` is stable from 35 ns after each falling SCLK edge until the next falling edge. It is driven from 30 ns
after ``spi_cs_n`` falls and is high impedance within 30 ns of ``spi_cs_n`` rising.

Frame
~~~~~

A frame starts when ``spi_cs_n`` falls. The first byte, MSB first, holds the direction in bit 7 (1 reads, 0 writes)
and the register address in bits 6 to 0. One or more 16-bit data words follow, MSB first, all to the same address.

* A write takes effect at the rising SCLK edge that delivers bit 0 of each data word. A word cut short by
  ``spi_cs_n`` rising is discarded, and the words before it stand.
* A read captures the register at the rising SCLK edge of address bit 0, and again at the rising edge of bit 0 of
  each data word for the next word. Bit 15 appears on ``spi_miso`` after the following falling edge. During the
  command byte ``spi_miso`` is low.
* A read of an unmapped address returns 0, and a write to it or to a read-only register has no effect.

After a chip reset the slave is disarmed: it ignores the bus until it has sampled ``spi_cs_n`` high. A frame that
was already running when the reset ended is therefore ignored to its end, and the next frame is accepted. The slave
first samples ``spi_cs_n`` on the third rising ``core_clk`` edge after ``rst_n`` rises (the fourth if ``rst_n`` rises
in the recovery window), so start the first frame at least 35 ns (four core cycles) after ``rst_n`` rises. An earlier
frame may be ignored to its end.

Register map
~~~~~~~~~~~~

Registers are 16 bits wide. Unused bits read 0. All registers are reset by the chip reset only; the receiver reset
clears the receiver's state but leaves the register file as it is.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5044, 0x5048
     - Chip identifier, the part number: 0x5044 for six lanes, 0x5048 for eight.
   * - 0x01
     - ``CONFIG``
     - RO
     - 0x0006, 0x0008
     - [3:0] LANES, the number of correlator lanes: 6 on part 0x5044, 8 on part 0x5048.
   * - 0x02
     - ``CTRL``
     - RW
     - 0x0000
     - [0] ``SEARCH_EN``: run a sweep for each sample. [1] ``RX_RESET``: hold the receiver in reset while 1.
   * - 0x03
     - ``CMD``
     - WO
     - 0x0000
     - Write 1 to act, reads 0. [0] ``STOP``: end the packet now being sent. [1] ``CLR_COUNTERS``: clear the
       five status counters.
   * - 0x04
     - ``STATUS``
     - RO
     - 0x0008
     - [0] ``WATCH``: the observation window is open. [1] ``REPLAY``: a packet is being sent. [2] ``BIST_MODE``.
       [3] ``STREAM_STOPPED``: no ADC frame for 64 core cycles past its due time. [4] ``COEF_BUSY``: a coefficient
       write is pending.
   * - 0x05
     - ``IRQ_STATUS``
     - W1C
     - 0x0000
     - Sticky event flags, cleared by writing 1. [0] ``COMMIT``: a branch decision was committed. [1]
       ``PKT_DONE``: a packet ended at its length. [2] ``PKT_STOPPED``: a packet ended by ``CMD.STOP``. [3]
       ``PKT_TRUNC``: a packet ended because the ADC stream stopped or the receiver was reset. [4] ``COEF_DROP``:
       a coefficient write was dropped because search was enabled or a word was still pending. [5] ``SKIP``: a
       sweep was skipped. [6] ``STREAM_STOP``: the 160-cycle timeout ended a running ADC stream. A receiver
       reset or BIST does not set it, although the stream also counts as stopped after them.
   * - 0x06
     - ``IRQ_MASK``
     - RW
     - 0x0000
     - [6:0], one bit per flag of ``IRQ_STATUS``. A 1 lets the flag of the same bit drive ``irq``.
   * - 0x07
     - ``DC_SHIFT``
     - RW
     - 0x0000
     - [3:0] k of the DC-removal high-pass, coefficient 2^-k. 0 turns DC removal off.
   * - 0x08
     - ``GAIN_SHIFT``
     - RW
     - 0x0005
     - [2:0] right shift from the 13-bit DC-free value to the 8-bit sample.
   * - 0x09
     - ``THRESH``
     - RW
     - 0x0080
     - [7:0] detection threshold over the noise floor, in units of 1/16.
   * - 0x0A
     - ``FLOOR_SHIFT``
     - RW
     - 0x0004
     - [3:0] F, the noise-floor update weight 2^-F. At the reset value the floor follows the correlation as it
       builds over a preamble, so a preamble needs about 26 dB of sample SNR to reach the default threshold. Set
       F to 6 or more to detect weaker preambles, as the test cases do.
   * - 0x0B
     - ``RATIO``
     - RW
     - 0x0040
     - [7:0] selection ratio between the branch peaks, in units of 1/16.
   * - 0x0C
     - ``WATCH``
     - RW
     - 0x0010
     - [7:0] W, the number of sweeps watched after the first detection. Taken when the window opens.
   * - 0x0D
     - ``LEAD_IN``
     - RW
     - 0x0000
     - [7:0] samples replayed ahead of the preamble start. A sample is judged full with the value that stands when
       it is stored, and a window starts its packet with the value of its first sweep's sample, so a write applies
       from the next sample stored.
   * - 0x0E
     - ``PKT_LEN``
     - RW
     - 0x0800
     - [15:0] packet length in samples. 0 ends the packet at once with no sample sent. Taken at the commit, so a
       write during a packet applies to the next one.
   * - 0x0F
     - ``OUT_SHIFT``
     - RW
     - 0x0007
     - [3:0] right shift from the combiner sum to the 8-bit output. The combiner takes it once per sample, for both
       the rounding and the shift, when it starts the sample. At most two words launched after the write's last SCLK
       edge carry the old value.
   * - 0x10
     - ``COEF_BASE``
     - RW
     - 0x0000
     - [7:0] coefficient address of tap 0.
   * - 0x11
     - ``COEF_ADDR``
     - RW
     - 0x0000
     - [7:0] address of the next coefficient word. Writing it also restarts the word assembly at field 0.
   * - 0x12
     - ``COEF_DATA``
     - WO
     - \-
     - Four writes make one 64-bit word, bits 15 to 0 first. The fourth writes the word to ``COEF_ADDR`` and
       increments ``COEF_ADDR``. Reads 0.
   * - 0x14
     - ``DET_INFO``
     - RO
     - 0x0000
     - Last committed decision. [0] 1 for maximal-ratio combining, 0 for selection. [1] stronger branch, 1 for B.
       [3:2] hypothesis. [7:4] weight shift.
   * - 0x15
     - ``DET_START``
     - RO
     - 0x0000
     - [10:0] ring index of the first replayed sample.
   * - 0x16
     - ``WEIGHT_A``
     - RO
     - 0x0000
     - [15:8] I and [7:0] Q of branch A's weight.
   * - 0x17
     - ``WEIGHT_B``
     - RO
     - 0x0000
     - [15:8] I and [7:0] Q of branch B's weight.
   * - 0x18
     - ``DET_PEAK``
     - RO
     - 0x0000
     - [10:0] ring index of the sample whose sweep gave the committed peak.
   * - 0x20, 0x21
     - ``CNT_STORED``
     - RO
     - 0
     - Samples stored, low and high half.
   * - 0x22, 0x23
     - ``CNT_SEARCHED``
     - RO
     - 0
     - Sweeps completed (samples searched on both branches).
   * - 0x24, 0x25
     - ``CNT_SKIPPED``
     - RO
     - 0
     - Sweeps skipped because the queue was full.
   * - 0x26, 0x27
     - ``CNT_DETECT``
     - RO
     - 0
     - Sweeps with a detection outside a replay.
   * - 0x28, 0x29
     - ``CNT_IGNORED``
     - RO
     - 0
     - Sweeps with a detection during a replay, which are not acted on.

The status counters are 32 bits and wrap. Reading the low half copies the high half into that counter's own shadow
register in the same cycle, and reading the high half returns the shadow, so you read a counter consistently by
reading the low half first. Only the first word of a read frame copies the shadow: in a frame of several words at a
low half, the shadow holds the high half that belongs to the first word. The chip reset and ``CMD.CLR_COUNTERS``
clear them.

``irq`` is the OR of ``IRQ_STATUS & IRQ_MASK``, registered. It stays high until you clear the flags or the mask.

Coefficient memory
~~~~~~~~~~~~~~~~~~

Word ``COEF_BASE + t`` (modulo 256) holds tap t of each hypothesis. Field k, bits 16k+15 to 16k, is hypothesis
k, with the I part in the upper byte and the Q part in the lower byte, two's complement. Store the reference
conjugated and time-reversed: tap t multiplies the sample t periods older than the newest one. Part 0x5044
(LANES = 6) tests three hypotheses and does not use field 3. Part 0x5048 (LANES = 8) tests four and uses every field.

Output bus
----------

``out_clk`` is low while no packet is sent. When a decision is committed it starts with a rising edge and runs at
``core_clk`` / 8, high for four core cycles and low for four. ``out_data`` and ``out_valid`` change only when
``out_clk`` falls, so you sample them on the rising edge. The first sample is launched on the first falling edge. While
the replay catches up with the newest stored sample there is one sample per ``out_clk`` cycle, and after that one per
new ADC sample, so ``out_valid`` is then high for one cycle in twelve. After the last sample ``out_valid`` falls on the
next falling edge, and ``out_clk`` makes one more whole cycle before it stops low.

``out_clk`` starts when the first word is ready, 12 or 13 core cycles after the ``core_clk`` edge that sets
``IRQ_STATUS.COMMIT`` (13 when a sample is written to the packet ring in the cycle in which the first read would
start), so the first falling edge always carries a sample. A packet ends after ``PKT_LEN`` samples, on ``CMD.STOP``, when the ADC stream stops, or on a
receiver reset, a chip reset or the start of BIST. All but the chip reset end it at a normal ``out_clk`` fall, as
above. A chip reset stops ``out_clk`` low at once. A packet that ends before its first word (``PKT_LEN`` of 0, or an
early end in those first cycles) gives its status flag with no ``out_clk`` edge at all. One that ends after ``out_clk`` has risen but before its first
falling edge sends no word, and ``out_clk`` makes its remaining cycles with ``out_valid`` low before it stops. When the last word has
already been launched the packet counts as done. Otherwise an ADC stop or a reset (``PKT_TRUNC``) takes precedence
over ``CMD.STOP`` (``PKT_STOPPED``). This holds until ``out_clk`` stops: an ADC stop, a receiver reset or the start
of BIST in the last ``out_clk`` cycle after ``CMD.STOP`` has ended the packet also gives ``PKT_TRUNC``. A
``CMD.STOP`` in the commit cycle itself is ignored.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine (IEEE Std 1149.1, clause 6) with a 4-bit instruction register, which
captures 0101 in Capture-IR. TDI is sampled on the rising edge of TCK and TDO changes on the falling edge. The
instruction and the test mode and BIST mode it selects change on the falling edge in Update-IR, and return to IDCODE
with both modes off on the falling edge in Test-Logic-Reset, so a TMS reset takes effect on the falling edge after
its fifth rising edge. A march starts on the falling edge in Update-DR. ``STATUS.BIST_MODE`` follows a change of BIST
mode on the third rising ``core_clk`` edge after that TCK edge, or on the fifth when the change abandons a running
march, and the receiver reset request follows one edge after ``STATUS.BIST_MODE``. The receiver reset starts at the
edge at which the request rises and ends on the second edge after the one at which it falls (:doc:`spec`, Resets).
The march takes the SRAM ports on the third rising ``core_clk`` edge after the falling edge in Update-DR. Each of
these can be one edge later when the TCK edge comes too close to a ``core_clk`` edge for the first synchronizer
stage.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Length
     - Effect
   * - ``IDCODE``
     - 0001
     - device identification
     - 32
     - Selected after a TAP or chip reset.
   * - ``SCAN``
     - 0010
     - bypass
     - 1
     - Sets test mode: scan chains on the ADC and output pads.
   * - ``BIST_CTRL``
     - 0011
     - BIST control
     - 1
     - Sets BIST mode. Update-DR with a 1 starts the march.
   * - ``BIST_STATUS``
     - 0100
     - BIST status
     - 8
     - Sets or keeps BIST mode. Captures [0] done and [7:1] the pass bits.
   * - ``BYPASS``
     - 1111
     - bypass
     - 1
     - Every code not listed above also selects the bypass register.

The IDCODE holds the version in bits 31 to 28, the part number in bits 27 to 12 and the manufacturer field 0x000,
which is not an assigned code, in bits 11 to 1. Bit 0 is 1. The part number is also the value of ``ID``, and the
version changes with each release of a part.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 10 14 40

   * - Part, ``ID``
     - Release
     - Version
     - ``CONFIG``
     - IDCODE
     - Source of the version bits
   * - 0x5044
     - 1.0
     - 1 (0001)
     - 0x0006
     - 0x15044001
     - fixed in the logic of the TAP
   * - 0x5044
     - 1.1
     - 2 (0010)
     - 0x0006
     - 0x25044001
     - a tie-high and a tie-low cell side by side per bit, the bit on the one that gives its value, so that one
       metal change flips it
   * - 0x5044
     - 1.2
     - 3 (0011)
     - 0x0006
     - 0x35044001
     - the same tie pairs, bit 0 moved from its tie-low to its tie-high cell by the metal change of release 1.2
   * - 0x5044
     - 1.3
     - 4 (0100)
     - 0x0006
     - 0x45044001
     - the same tie pairs, bit 2 moved to its tie-high cell and bits 1 and 0 to their tie-low cells by the metal
       change of release 1.3
   * - 0x5048
     - ``pdet_lanes8``, logic of 1.3
     - 1 (0001)
     - 0x0008
     - 0x15048001
     - the same tie pairs, bit 0 on its tie-high cell and bits 1 to 3 on their tie-low cells
   * - 0x5044
     - 2.0
     - 5 (0101)
     - 0x0006
     - 0x55044001
     - the same tie pairs on a new layout, bits 0 and 2 on their tie-high cells
   * - 0x5048
     - 2.0
     - 2 (0010)
     - 0x0008
     - 0x25048001
     - the same tie pairs on a new layout, bit 1 on its tie-high cell

To tell the parts and releases apart, read IDCODE (instruction 0001, 32 bits, selected after Test-Logic-Reset) and
compare bits 27 to 12 for the part and bits 31 to 28 for the version. Bits 11 to 0 are the same on every chip. Note
that version 1 of part 0x5048 carries the logic of version 4 of part 0x5044, and version 2 of part 0x5048 that of
version 5, so a version alone does not tell you how a chip behaves.

The pass bits of BIST_STATUS are, from bit 1 up, ``u_hist_a``, ``u_hist_b``, ``u_coef``, ``u_pkt_a0``,
``u_pkt_a1``, ``u_pkt_b0`` and ``u_pkt_b1``. A pass bit reads 1 only when done is 1 and its macro showed no
mismatch. Leaving BIST mode clears done and the pass bits, so ``BIST_STATUS`` reads 0x00 after BIST mode is entered
again until a new march completes. The bypass and status registers capture 0 in Capture-DR except where stated.

The march writes every word of every SRAM, so the coefficients are lost after BIST, and you must load them again
before search. The chip reset and the receiver reset keep them. You can load them in BIST mode once done reads 1, or
after BIST mode ends. A word loaded while the march runs waits for its end and is then written, and a second word in
that time is dropped. Versions 1 to 3 of part 0x5044 lose a word that arrives on one core edge at the start of the
march (see Requests that meet).

After ``tap_trst_n`` or ``rst_n`` rises, the TAP leaves its reset on the second rising TCK edge, so keep TMS high
for the first two TCK cycles.

The TAP differs from IEEE 1149.1 in two ways. There is no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are
not implemented. The chip reset also resets the TAP, because the pads have no pull resistors and an unreset
instruction register could decode SCAN or BIST_CTRL.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Coefficient write while ``SEARCH_EN`` is 1
     - The word is dropped, ``COEF_DROP`` is set and ``COEF_ADDR`` still increments. This holds during the
       receiver reset and in BIST mode as well, because neither clears ``SEARCH_EN``.
   * - Coefficient write with ``SEARCH_EN`` just cleared and a sweep still running
     - The write waits for the sweep to end. ``STATUS.COEF_BUSY`` is 1 meanwhile.
   * - Coefficient write during the receiver reset
     - The word is written at once, two core cycles after the fourth ``COEF_DATA`` word, as in normal operation.
       ``STATUS.COEF_BUSY`` is back at 0 before the next SPI frame can read it, and ``COEF_DROP`` stays 0. The
       write does not wait for the release.
   * - Coefficient write in the first core cycle after the receiver reset ends
     - The word is written at once, as during the reset. No sweep can run yet, because the reset emptied the
       sample queue.
   * - Coefficient write in BIST mode before the march starts
     - The word is written at once, as during the receiver reset, and the march then overwrites it.
   * - Coefficient write while the march runs
     - The march takes the SRAM ports on the third core edge after the falling TCK edge in the Update-DR that starts
       it. From then on the
       word is held, with ``STATUS.COEF_BUSY`` at 1, until the march hands the ports back. That happens when the
       march is done, or when a TAP reset or an instruction other than ``BIST_CTRL`` and ``BIST_STATUS`` abandons
       it. The word is written two core cycles later, so it is kept after BIST. ``COEF_DROP`` stays 0.
   * - Coefficient write whose fourth word falls on the second core edge after that Update-DR, version 4 of part
       0x5044 and every version of part 0x5048
     - The write would go out in the cycle in which the march takes the ports, so the word is held exactly as a word
       one edge later: ``STATUS.COEF_BUSY`` reads 1, the word is written two core cycles after the march hands the
       ports back, whether it ends or is abandoned, and ``COEF_DROP`` stays 0. A word one edge earlier is written at
       once, and the march overwrites it if it reaches the word's address.
   * - The same write, versions 1 to 3 of part 0x5044
     - The write goes out in the cycle in which the march takes the ports, so the word is lost, with
       ``STATUS.COEF_BUSY`` back at 0 and no ``COEF_DROP``. A word one edge earlier is written and a word one edge
       later is held. The march overwrites the coefficients anyway, so the loss shows only when the march is
       abandoned. :doc:`integration` (Coefficients around a march) gives the rules that avoid it.
   * - Coefficient write in BIST mode after the march has ended
     - The word is written at once, as during the receiver reset.
   * - A fourth ``COEF_DATA`` word while the previous word is still pending
     - The new word is dropped, ``COEF_DROP`` is set and ``COEF_ADDR`` still increments. The pending word is
       written as above. Outside a march this cannot happen at 10 MHz, since a word takes 6.4 us and a pending
       write waits for one sweep at most. During the 89 us march every word after the first is dropped.
   * - Status counter read while it counts
     - The low half is captured at the command byte's last rising edge, and the high half at the same edge into the
       shadow. An event in that cycle is counted in the captured value or in the next read, never lost. The captures
       for further words of the frame leave the shadow as it is.
   * - ``CMD.STOP`` during a replay
     - ``out_valid`` falls at the next ``out_clk`` fall, ``PKT_STOPPED`` is set and search goes on.
   * - ``CMD.STOP`` with no replay
     - No effect.
   * - Detection during the observation window
     - The sweep is part of the window and counted in ``CNT_DETECT``. It starts no second window.
   * - Detection during a replay
     - Counted in ``CNT_IGNORED`` and not acted on.
   * - ADC stream stops during the window or a replay
     - The window is cancelled with no commit, also when its last sweep is still queued or running as the stream
       stops, and no window opens while ``STATUS.STREAM_STOPPED`` is 1. A sweep that has not reached its cycle 3
       when the stream stops counts as not full, so it opens no window after the restart. A stop in the commit
       cycle or later leaves the commit, and its packet ends at once with ``PKT_TRUNC`` and no ``out_clk`` edge. A
       replay ends at the next ``out_clk`` fall with ``PKT_TRUNC``. ``STREAM_STOP`` is set in every case.
   * - ``SEARCH_EN`` cleared during the window
     - The window is cancelled with no commit, as for an ADC stop, and no window opens while ``SEARCH_EN`` is 0. A
       clear in the commit cycle or later leaves the commit and its packet. When search is enabled again, the next
       detecting sweep opens a new window.
   * - ``LEAD_IN`` written while a window is open
     - The window keeps the ``LEAD_IN`` with which its first sweep was judged full, so its packet never starts before
       the first sample stored since the last restart. The new value applies to samples stored after the write.
   * - SPI frame during the chip reset
     - Ignored, ``spi_miso`` is high impedance. The slave accepts the first frame that starts after it has seen
       ``spi_cs_n`` high out of reset.
   * - SPI frame during a TAP reset, a receiver reset or BIST
     - Served normally. Receiver results read as they were left. ``STATUS.STREAM_STOPPED`` reads 1 during the
       receiver reset even while frames arrive, because the reset holds the stream timeout at its reset value, and
       falls with the first frame after the release.
   * - BIST start during functional traffic
     - BIST mode holds the receiver in reset for as long as it lasts. A replay ends as for ``CMD.STOP`` but with
       ``PKT_TRUNC``. After BIST the fill counts restart, so nothing stored before BIST is searched or replayed.
   * - TAP reset during BIST
     - BIST mode ends on the falling TCK edge in Test-Logic-Reset, at once for ``tap_trst_n``, the march is
       abandoned and done stays 0. The receiver restarts as after BIST.
   * - ``spi_cs_n`` rising in mid-transfer
     - The frame ends. A partial data word is discarded, and a read has no effect beyond the shadow copy.
   * - ``RX_RESET`` written while a frame crosses from ``adc_clk``
     - The frame is dropped if its transfer completes while the receiver is in reset. The ``adc_clk`` side is not
       reset, so the next frame is taken normally.
