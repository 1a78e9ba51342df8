Preamble detector specification
===============================

``pdet_chip`` takes I/Q samples of two antenna branches from a 12-bit ADC bus, searches both branches for the
preambles of IEEE 802.15.4g SUN-FSK, SUN-O-QPSK and EN 13757-4 wireless M-Bus, chooses or combines the branches once
a preamble is found, and replays the packet from the start of its preamble to the host on a 16-bit bus. It is built in
IHP SG13G2 as one flat level, ``pdet``, with the core module ``pdet_core`` inside 64 pads. The ports and registers are
in :doc:`interface`.

The core has six correlator lanes (LANES = 6), so each branch tests three hypotheses per sample, and eight lanes are
the full-size option. Eight lanes are built as a separate part, ``pdet_lanes8``, which has the logic of release 2.0
(version 1 had that of release 1.3) and a layout of its own (see Eight-lane part). Measured figures name their run in the run table under ``runs/``. Run
5 is the first synthesis and global placement with six lanes and the square core. Its timing rests on placement
parasitics and its power figures on the typical corner, so those are estimates. Run 9 is the first layout of the
frozen RTL that went through the full sign-off.

The RTL is frozen at commit ffcdab9, which added the register and capture clock gates after the idle power
measurement (design review R21). A later RTL change needs a reason from a report, a review or a failing test, and is
entered in :doc:`design_review`. The outline is fixed with it: a square core of 1451.52 um by 1451.52 um (53.9% of
its area taken by the synthesized cells with scan flops and the seven SRAMs in run 9) and a die of 2241 um by
2241 um set by the pad ring, 5,022,081 um2.

Release 1.1 is made as an ECO, ``eco1``, on the final database of release 1.0. It adds the revision code and the
spare cells described under Floorplan. Its one RTL change, the revision code, is a patch in ``eco/eco1/`` that
``make eco1-src`` applies to a copy, so the frozen sources stay as they are. The releases and their commits are listed
in :doc:`releases`.

Sample flow
-----------

One sample period is 96 cycles of ``core_clk`` (115.2 MHz against 1.2 MS/s). All arithmetic below is two's
complement, and ``>>>`` is an arithmetic shift that rounds toward minus infinity.

Capture
~~~~~~~

The ADC sends four words per sample, I_A, Q_A, I_B and Q_B, with ``adc_frame`` high during I_A. On ``adc_clk`` a word
counter restarts at I_A whenever ``adc_frame`` is high and otherwise counts on. With the Q_B word the four words are
copied into a hold register and a toggle flag changes. A frame cut short by an early ``adc_frame`` is dropped.

The core side synchronizes the flag through two stages and, on each change, loads the hold register, which has then
been stable for at least three ADC cycles. Each of the four channels then passes through DC removal and scaling, time
shared. For a channel value x (12 bits), with k = ``DC_SHIFT`` and an accumulator a of 28 bits that holds the DC
estimate times 2^16:

.. code-block:: none

   if k = 0:  y = x,  a = 0
   else:      y = x - (a >>> 16)                      (13 bits, a before the update)
              a = a + (((x << 16) - a) >>> k)

   z = clamp(y, -127, 127)                                   if g = 0
   z = clamp((y + 2^(g-1)) >>> g, -127, 127)                 if g > 0,  g = GAIN_SHIFT

A branch's sample is the 16-bit word {z_I, z_Q}. Each sample gets an 11-bit index n, which counts up from 0 after a
chip or receiver reset and wraps at 2,048. The sample is presented to the correlator in the cycle that starts at the
tenth rising ``core_clk`` edge after the rising ``adc_clk`` edge that samples Q_B, or at the eleventh when the flag
changes too close to the first edge for the first synchronizer stage, so 9 to 11 core cycles after that edge.

When no frame has been loaded for 160 core cycles (the 96 of a sample period plus 64), the ADC stream counts as
stopped. The stream also counts as stopped after a chip reset, a receiver reset and BIST. The first frame after a stop
restarts the fill count. An ADC stop keeps the DC estimates, and the chip reset, the receiver reset and BIST clear
them.

History and packet rings
~~~~~~~~~~~~~~~~~~~~~~~~

Sample n of a branch goes into its history SRAM at ring index n mod 256 (word (n mod 256) / 4, field n mod 4 of four
16-bit fields) and into its packet ring at index n mod 2048 (word (n mod 2048) / 2, half n mod 2; words 0 to 511 in
``u_pkt_x0`` and 512 to 1023 in ``u_pkt_x1``). Both writes are masked writes of the sample's own 16 bits.

The fill count is the number of samples stored since the last restart (chip reset, receiver reset, BIST or the first
frame after an ADC stop, which counts as 1), saturating. A sweep of sample n is full when the fill count, with n
counted, is at least 96 + ``LEAD_IN``, with ``LEAD_IN`` as it stands when sample n is stored. A sweep that has not
reached its cycle 3 (counted as under Diversity decision) when the ADC stream stops is not full, whether it is queued, runs in the array or is
in the first cycles of the metric pipeline, because a window on it would replay across the gap.

Correlator
~~~~~~~~~~

A sweep of sample n computes, for each of the H = LANES/2 hypotheses k and each branch,

.. code-block:: none

   c_k[n] = sum over t = 0..95 of x[n - t] * h_k[t]
   h_k[t] = field k of coefficient word (COEF_BASE + t) mod 256
   re = xI*hI - xQ*hQ,  im = xI*hQ + xQ*hI

in 24-bit accumulators, which cannot overflow. Sweeps run only while ``SEARCH_EN`` is 1. A sweep starts when a sample
is queued and the previous sweep has issued its last tap. The queue holds two samples. A sample that finds the queue
full is still stored, but its sweep is skipped and counted. Clearing ``SEARCH_EN`` drops the queued samples without
counting them as skipped, and the running sweep finishes. With the array idle, the last lane of a sample's sweep
finishes 104 + LANES/2 core cycles after the sample is presented. The history port takes a sample write in a cycle
without a read, at most three cycles late, so samples must arrive at least four core cycles apart (an assertion in
``corr_seq`` holds this). Lane k of each branch runs k cycles behind lane 0, so the
H lanes of a branch finish on H successive cycles, and lane k of branch A finishes in the same cycle as lane k of
branch B.

Metric
~~~~~~

For each finished lane, in turn through one pipeline per branch:

.. code-block:: none

   r = clamp((acc + 128) >>> 8, -32768, 32767)        for I and Q
   m_k = rI^2 + rQ^2                                    (32 bits, unsigned)

The sweep's peak of a branch is the largest m_k and its hypothesis, the lowest k on a tie. Each branch keeps a
32-bit noise floor f, a flag that f is loaded and a settle count s. For a full sweep, with T = ``THRESH`` and F =
``FLOOR_SHIFT``:

.. code-block:: none

   if f not loaded:   f = peak, loaded, s = 0, no detection
   else:              detect = (s >= 16) and (peak * 16 > T * f)
                      if not detect:  f = f + ((peak - f) >>> F),  s = min(s + 1, 16)

A sweep that is not full neither detects nor touches the floor, and it clears the loaded flag of both branches. A
restart makes the following sweeps not full, so it clears the flags too, as soon as search runs.
The floor is therefore trained only on samples written since the restart, and detection waits for 16 updates after
it is loaded. A sweep detects when either branch detects.

Diversity decision
~~~~~~~~~~~~~~~~~~

A detecting sweep while no window is open and no replay runs opens the observation window. The window covers that
sweep and the next W = ``WATCH`` sweeps, with W taken when it opens, and every one of them updates the entries, full
or not. The window is cancelled with no commit when the ADC stream counts as stopped or ``SEARCH_EN`` is 0 in any
cycle from cycle 3 of its first sweep to cycle 6 of its last (cycles as in the table below), since no sweep could then
close it, and no window opens in that time. A stop or a clear in cycle 7 or later leaves the commit.

For each branch X the controller keeps the entry of the window's largest peak of X, loaded by the first sweep and
replaced only by a strictly larger peak. An entry holds the peak metric, its hypothesis, the sweep's sample index n,
X's rounded complex value at that hypothesis and the other branch's rounded complex value at the same hypothesis in
the same sweep.

After the window's last sweep the controller commits. The stronger branch S is A if m_A >= m_B, otherwise B, and W
is the other one. All complex values are taken from S's entry, so both weights and the start come from one sweep and
one hypothesis.

.. code-block:: none

   selection  if  m_S * 16 > RATIO * m_W:   v_S = c_S,  v_W = 0
   otherwise  maximal-ratio combining:      v_S = c_S,  v_W = o_S   (W's value in S's entry)

   mx = largest |re|, |im| over v_S and v_W
   sh = smallest value in 0..9 with (mx >> sh) <= 127
   w = ( clamp(v.re >>> sh, -127, 127),  clamp(-(v.im >>> sh), -127, 127) )
   start = (n_S - 95 - L) mod 2048,  L = LEAD_IN of the window's first sweep

L is the ``LEAD_IN`` with which the window's first sweep was judged full. Every later sweep of the window has a later
sample index, so the start never lies before the first sample stored since the last restart.

The committed select, weights and start are registered at most 7 cycles after the cycle in which the last
accumulate of the window's last sweep is registered (cycle 0):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - each lane's I and Q rounded to 16 bits
   * - 2
     - squares, first stage
   * - 3
     - squares, second stage, and I^2 + Q^2
   * - 4
     - peak and hypothesis per branch, threshold compare, window entries and their normalizing shifts
   * - 5
     - ratio product of the weaker peak, weights scaled for selection and for combining
   * - 6
     - ratio test between the branches, which picks one weight set
   * - 7
     - select, weights and start registered as committed

Cycle 0 is the final accumulate of lane H - 1 of both branches. An assertion in ``diversity`` holds the bound. Both
weight sets are scaled before the ratio test is known, so that the test and a 2:1 multiplexer are all that remain for
cycle 6.

Lane schedule
~~~~~~~~~~~~~

The lanes of a branch share one rounding and squaring pipeline, so they must reach it one at a time. Lane k takes its
coefficient field and its sample through k extra registers and therefore finishes k cycles after lane 0. With
LANES = 6 the sweep's three lanes move through the pipeline of each branch as follows, counted in the cycles of the
table above. Branch A and branch B run the same schedule in their own pipelines.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Accumulate registered
     - Rounded
     - Squares, first stage
     - Squares, second stage and sum
     - Running peak
   * - -2
     - lane 0
     -
     -
     -
     -
   * - -1
     - lane 1
     - lane 0
     -
     -
     -
   * - 0
     - lane 2 (``acc_last``)
     - lane 1
     - lane 0
     -
     -
   * - 1
     -
     - lane 2
     - lane 1
     - lane 0
     -
   * - 2
     -
     -
     - lane 2
     - lane 1
     - lane 0
   * - 3
     -
     -
     -
     - lane 2
     - lane 1
   * - 4
     -
     -
     -
     -
     - lane 2, threshold compare, ``pk_valid``

The four squarers (two per branch, one per component) therefore serve six lanes. The pipeline is busy for 6 of the
96 cycles of a sweep, so back-to-back sweeps never meet in it.

With LANES = 8, the full-size option, the schedule starts one cycle earlier. Lane 0 is registered at cycle -3 and
lane 3 (``acc_last``) at cycle 0, each lane reaches the running peak four cycles after its accumulate, and lane 3
meets the threshold compare in cycle 4 as above. The pipeline is then busy for 7 of the 96 cycles.

Replay and combiner
~~~~~~~~~~~~~~~~~~~

On a commit the replay reads both packet rings from ``start`` and the combiner forms, with the weights as committed
(already conjugated) and O = ``OUT_SHIFT`` as it stands when the combiner starts the sample (one value for the
rounding constant and the shift):

.. code-block:: none

   re = wA.re*xA.re - wA.im*xA.im + wB.re*xB.re - wB.im*xB.im
   im = wA.re*xA.im + wA.im*xA.re + wB.re*xB.im + wB.im*xB.re
   y  = clamp(v, -127, 127)                          if O = 0
   y  = clamp((v + 2^(O-1)) >>> O, -127, 127)        if O > 0,  for v = re and im

``out_data`` is {y.re, y.im}. A ring sample is read only once it is stored, so the replay sends one sample per
``out_clk`` cycle until it reaches the newest sample and then one per new sample, until ``PKT_LEN`` samples are sent
or the packet is ended early (:doc:`interface`, Output bus). A detection during a replay is counted and not acted on.

``replay_busy`` comes from the output port at the east edge of the die, so the diversity controller registers it
before its window logic. A sweep whose peaks are ready (cycle 4) in the first cycle of a replay, or in the first
cycle after it, is therefore classed by the previous value. A replay ends on the ``stream_stopped`` level, not on
its pulse, so a commit that falls after the ADC stream has stopped ends its packet at once with ``PKT_TRUNC`` and no
``out_clk`` edge.

Unit interfaces
---------------

The units of ``pdet_core`` meet at the signals below. Every signal is registered at its source on ``core_clk`` or a
gated copy of it, and a pulse lasts one cycle. The ``acc_*`` signals are the exception: each lane masks its own
accumulator with its done flag and the array ORs the lanes together, because one more register would move rounding to
cycle 2 and break the decision latency. They read 0 outside ``acc_valid``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Signal
     - From
     - Meaning
   * - ``smp_valid``
     - capture
     - A new sample pair, in the cycle that ``smp_a``, ``smp_b``, ``smp_n`` and ``smp_first`` hold it.
   * - ``smp_a[15:0]``, ``smp_b[15:0]``
     - capture
     - {I, Q} of each branch.
   * - ``smp_n[10:0]``
     - capture
     - Sample index.
   * - ``smp_first``
     - capture
     - This sample restarts the fill count.
   * - ``stream_stopped``
     - capture
     - Level, ADC stream stopped, read by diversity. ``stream_stop`` is its one-cycle rising pulse, which marks the
       sweeps in the array and the metric pipeline not full.
   * - ``acc_valid``, ``acc_hyp[1:0]``, ``acc_last``
     - corr_array
     - A lane pair finishes: hypothesis ``acc_hyp``, the last of the sweep when ``acc_last``.
   * - ``acc_a_i``, ``acc_a_q``, ``acc_b_i``, ``acc_b_q`` [23:0]
     - corr_array
     - The finished accumulators of branch A and B.
   * - ``acc_n[10:0]``, ``acc_full``, ``acc_lead_in[7:0]``
     - corr_array
     - The sweep's sample index, whether the sweep is full and the ``LEAD_IN`` that judged it, valid with
       ``acc_valid``.
   * - ``sweep_skip``
     - corr_array
     - A sweep was skipped.
   * - ``pk_valid``, ``pk_det``
     - metric
     - A sweep's peaks are ready (cycle 4), and whether it detects.
   * - ``pk_*_a``, ``pk_*_b``
     - metric
     - Per branch: peak metric, hypothesis, own complex value and the other branch's value at that hypothesis.
   * - ``pk_n[10:0]``, ``pk_lead_in[7:0]``
     - metric
     - The sweep's sample index and the ``LEAD_IN`` that judged it, valid with ``pk_valid``.
   * - ``commit``
     - diversity
     - The decision is committed, with ``sel_mrc``, ``sel_b``, ``det_hyp``, ``w_a``, ``w_b``, ``w_shift``,
       ``det_start`` and ``det_peak`` held until the next commit.
   * - ``replay_busy``
     - replay
     - A packet is being sent, from ``commit`` until its last ``out_clk`` cycle.

Clock gating
------------

Five clock gates (``clk_gate`` around ``sg13g2_slgcp_1``) sit at the root of the core clock tree. The array, metric
and replay gates take an enable registered on the free branch or on their own branch, and open in the cycle after
the enable rises. The replay gate also takes ``commit`` from the metric branch, because the one-cycle pulse would
otherwise fall while the replay clock is stopped. The register and capture gates take the unregistered condition
under which any of their registers changes, so each works as the registers' own enable: a register behind them
loads at the edge that ends a cycle with the enable high, and holds its value otherwise. Both also open while
their unit's reset is asserted, so that an asynchronous clear is also seen at a clock edge.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Opens for
   * - ``u_cg_array``
     - lanes, sequencer, ``u_hist_a``, ``u_hist_b``, ``u_coef``
     - a sample, a sweep, a pending coefficient write, ``bist_mode``
   * - ``u_cg_metric``
     - ``metric``, ``diversity``
     - finishing lanes, their pipelines, an open window, ``bist_mode``
   * - ``u_cg_replay``
     - ``replay``, ``combiner``, ``out_port``, the four packet SRAMs
     - a commit, a sample write, a replay, ``bist_mode``
   * - ``u_cg_regs``
     - the register file, apart from ``rx_request``, ``stop_pulse`` and the ``irq`` output registers
     - a host read or write, a commit, a coefficient acknowledge, each counted or flagged event, the core reset
   * - ``u_cg_capture``
     - the core side of capture, apart from ``u_sync_flag`` and ``flag_seen``
     - a frame load, the four channel cycles and the pipeline behind them, a running stream, the receiver reset

Each gate's test enable is ``scan_en``. SPI, the BIST controller, the synchronizers, the reset synchronizers and the
few registers named above stay on the free branch. The register and capture gates were added after the idle power
measurement of run 6 (see Idle power).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Clock
     - Source
     - Period
     - Modes
   * - ``core_clk``
     - pad ``core_clk``
     - 8.68 ns (115.2 MHz), 40 ns in shift
     - func, shift, capture, bist
   * - ``adc_clk``
     - pad ``adc_clk``
     - 208.33 ns (4.8 MHz)
     - func
   * - ``tap_tck``
     - pad ``tap_tck``
     - 100 ns (10 MHz)
     - every mode
   * - ``out_clk``
     - ``core_clk`` divided by 8, generated on port ``out_clk``
     - 69.44 ns (14.4 MHz)
     - func

``adc_clk`` and ``tap_tck`` are asynchronous to ``core_clk``. Clock uncertainty is 260 ps for setup and 50 ps for
hold on every clock. Timing is closed in five modes.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Mode
     - Clocks
     - Entered by
     - Case analysis
   * - func
     - ``core_clk``, ``adc_clk``, ``tap_tck``, ``out_clk``
     - chip reset
     - ``test_mode`` = 0
   * - shift
     - ``core_clk`` at 40 ns, ``tap_tck``
     - instruction SCAN, ``adc_frame`` high
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - capture
     - ``core_clk`` at 8.68 ns, ``tap_tck``
     - instruction SCAN, ``adc_frame`` low
     - ``test_mode`` = 1, ``scan_en`` = 0
   * - bist
     - ``core_clk`` at 8.68 ns, ``tap_tck``
     - instruction BIST_CTRL
     - ``bist_mode`` = 1
   * - tap
     - ``tap_tck``
     - any instruction
     - core clock stopped

While ``test_mode`` is 1, a ``clk_mux`` clocks the ``adc_clk`` flops from ``core_clk``, so the scan modes have no
``adc_clk``.

Clock tree
----------

The core clock enters on the south side, runs north as a trunk through the gap between the history stack and
``u_pkt_b0`` and ends at a root level with the middle of the core. The five clock gates sit at the root, and the free
branch leaves the root through a buffer that matches the gate's delay. The tree serves every ``core_clk`` flop and
the 14 SRAM clock pins (``A_CLK`` and ``A_BIST_CLK`` of each macro share one net).

Insertion delay from the pad is at most 3.5 ns and skew at most 0.6 ns at the slow corner, over gated and free
branches together. Build the tree to the budgets below. The pad and gate figures are the kit's Liberty at the slow
corner, and the trunk and leaf figures are estimates until the first clock tree is built.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Insertion
     - Budget (ns)
     - Basis
   * - input pad
     - 0.30
     - ``sg13g2_IOPadIn`` rising edge, 0.13 ns into 24 fF and 0.37 ns into 240 fF
   * - trunk
     - 1.00
     - about 800 um from the pad ring to the root, three or four repeaters
   * - clock gate
     - 0.30
     - ``sg13g2_slgcp_1`` CLK to GCLK 0.21 ns, and the buffer after it
   * - leaves
     - 1.60
     - four or five buffer levels to 4,438 flops, three lockup latches and 14 SRAM pins (run 5)
   * - margin
     - 0.30
     - 5% late derate on 3.2 ns (0.16 ns) and estimate error
   * - total
     - 3.50
     -

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Skew
     - Budget (ns)
     - Basis
   * - spread of the leaves within one branch
     - 0.25
     - estimate
   * - gated branches against the free branch
     - 0.15
     - gate against its matching buffer
   * - SRAM clock pins against flops
     - 0.10
     - pins on the macro edge, long last wire
   * - derate on the paths that are not shared
     - 0.10
     - 5% of about 2 ns
   * - total
     - 0.60
     -

Note that ``sg13g2_IOPadIn`` delays a falling edge by 0.55 ns (sharp edge) to 1.5 ns (2 ns edge) more than a rising
edge at the slow corner. The low phase of ``core_clk`` at the root is therefore about 3.4 ns instead of 4.34 ns. Only
rising edges clock the core, so this matters for pulse-width checks and for the lockup latches alone.

SRAM read timing
----------------

Each SRAM's ``A_DOUT`` goes straight into a register placed at its pins, and nothing else is on that path. The table
gives the read path at the slow corner, with 150 ps of clock slew at the macro and 5 fF on each output. The register
is a ``sg13g2_sdfrbp_1`` scan flop (setup 0.35 ns). The SRAM clock pin and its register are on one gated net, so only
the local skew of 0.3 ns is allowed between them.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Read path (ns)
     - 64x64
     - 256x64
     - 512x32
   * - clock to ``A_DOUT`` (Liberty)
     - 5.22
     - 5.21
     - 6.44
   * - with 5% late derate
     - 5.48
     - 5.47
     - 6.76
   * - wire to the register
     - 0.05
     - 0.05
     - 0.05
   * - register setup
     - 0.35
     - 0.35
     - 0.35
   * - uncertainty
     - 0.26
     - 0.26
     - 0.26
   * - local skew
     - 0.30
     - 0.30
     - 0.30
   * - left of 8.68 ns
     - 2.24
     - 2.25
     - 0.96

The Liberty tables start at 5.15 ns and 6.38 ns (8 ps slew, 0.8 fF). The packet macros leave under 1 ns, which a mux and
a 200 um wire would use up. The coefficient word is worse off than its 2.2 ns suggests, because each bit goes to two
lanes and the 48 bits that six lanes use spread over about 600 um. The BIST comparators read the same registers.

The write side is set by hold rather than setup. Address, data and mask pins need 0.85 to 0.97 ns of hold at the slow
corner and 0.27 to 0.34 ns at the fast corner, against a flop's clock-to-output of 0.40 ns and 0.19 ns. The slow
corner therefore sets the delay to add, about 0.65 ns per pin, which takes a ``sg13g2_dlygate4sd3_1`` and a smaller
delay cell (about 31 um2). Between 232 distinct nets and 632 pins need it (coefficient mask pins are tied), which is
7,000 to 20,000 um2, or 1.1% to 3.2% of the synthesized cell area with scan flops (621,325 um2 in run 5), against
the 8% limit for hold buffers. Control pins need 0.37 to 0.41 ns of hold and setup of up to 0.45 ns. Measure the hold
buffer area at the first clock tree.

I/O budgets
-----------

All figures are for the slow corner of the pads (1.08 V core, 3.0 V I/O, 125 C) into the 5 pF board load that
:doc:`interface` specifies, with 5% derate. The pad delays come from the kit's I/O Liberty.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Pad
     - Delay (ns)
     - Condition
   * - ``sg13g2_IOPadIn``, rising
     - 0.13
     - any input edge up to 2 ns
   * - ``sg13g2_IOPadIn``, falling
     - 0.68 to 1.61
     - 0.12 ns to 2 ns input edge
   * - ``sg13g2_IOPadOut16mA``
     - 3.44 / 3.25
     - rise / fall, 5 pF, output edge 2.1 ns
   * - ``sg13g2_IOPadTriOut16mA``
     - 3.54 / 3.44
     - rise / fall, 5 pF
   * - ``sg13g2_IOPadTriOut16mA`` enable
     - 3.53
     - to driven, 5 pF
   * - ``sg13g2_IOPadTriOut16mA`` disable
     - 2.66
     - to high impedance

The 5 pF load is above the output pads' Liberty limit of 2.10 pF (2.22 pF for the tri-state pad) at the slow corner
and gives an edge slower than the 1.2 ns default transition limit. It lies inside the pads' delay tables (up to
15 pF, 10 pF for the tri-state pad), so each output pad's ``pad`` pin is listed as a macro pin in the sign-off
configuration, with the board load as its reason.

.. list-table::
   :header-rows: 1
   :widths: 18 12 18 12 40

   * - Ports
     - Budget
     - Against
     - Slack
     - Path
   * - ``adc_data``, ``adc_frame``
     - 93.75 ns (45% of 208.33)
     - ``adc_clk`` at the pin
     - 113 ns
     - pad 1.7, wire 0.1, setup 0.35, clock path 0.8 early
   * - ``out_data``, ``out_valid``
     - 27.78 ns (40% of 69.44)
     - ``out_clk`` at the pin
     - 6.3 ns
     - multicycle of 4 core cycles, see below
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - 4.34 ns (50% of 8.68)
     - mean clock arrival
     - 2.1 ns
     - pad 1.13 (1 ns edge), wire 0.2, setup 0.35, register 0.3 from the mean
   * - ``rst_n``
     - 4.34 ns
     - mean clock arrival
     - 2.2 ns
     - pad 1.13, wire 0.2, recovery 0.23 at the ``reset_sync`` flops, register 0.3 from the mean
   * - ``spi_miso``, ``irq``
     - 4.34 ns
     - mean clock arrival
     - 8.1 ns
     - two-cycle setup, see below

The ADC inputs change right after the rising ``adc_clk`` edge (minimum delay 0), while the capture flops see that
edge about 0.8 ns after the pin. Hold is fixed with two delay cells on each of the 14 inputs, which the 113 ns of
setup slack easily pays for.

``out_data`` and ``out_valid`` leave registers in ``out_port`` on the core clock in the same cycle that makes
``out_clk`` fall, and ``out_clk`` rises four core cycles later. A plain analysis takes the core edge just before the
rise as the launch, which leaves 8.68 + 3.74 - 27.78 - 0.26 - 4.14 = -19.8 ns. The data path is
1.05 x (0.40 + 0.10 + 3.44) = 4.14 ns and the ``out_clk`` path 0.95 x 3.94 = 3.74 ns. The constraint therefore
carries a setup multicycle of 4 core cycles, and the hold check moves back with it, which gives 6.3 ns of setup slack
and 34.7 ns of hold margin. An assertion in ``out_port`` checks that the data never changes in any other cycle.
After placement (run 5) the worst output is ``out_data[14]`` at -0.36 ns, because the ``out_clk`` path through its
own register and pad is not credited before the clock tree is built. That figure rests on placement parasitics and
ideal clocks, so it is an estimate.

``spi_miso`` and ``irq`` take 0.40 ns clock-to-output, 0.2 ns of wire and 3.54 ns of pad, 4.35 ns with derate, from
a register up to 0.3 ns after the mean arrival. One cycle allows 8.68 - 4.34 - 0.26 = 4.08 ns, so the paths fail by
0.57 ns. The ``spi_miso`` register changes at most once per SCLK half period (40 ns, 4.6 core cycles), and ``irq`` is
a sticky level, so both carry a two-cycle setup exception. An assertion checks that neither register changes on two
consecutive cycles.

The 35 ns MISO figure of :doc:`interface` rests on the slave's own timing, not on this exception. A falling SCLK
reaches the first synchronizer stage within 1.9 ns (slow falling edge of the input pad), is sampled there by 10.9 ns,
passes the second stage by 19.6 ns, and the MISO register must load on the next edge, by 28.3 ns. The output path
then has 6.7 ns, and the timing report must show it under that figure (4.65 ns expected). ``make check-miso-path``
reports the path from the mean clock arrival through the MISO register to the ``spi_miso`` pin at each corner on the
final layout and fails over 6.7 ns. The output enable of
``spi_miso`` must come straight from the second synchronizer stage of ``spi_cs_n``. The pad is then off 21.5 ns after
``spi_cs_n`` rises, inside the 30 ns of :doc:`interface`, whereas one more register would take 30.1 ns.

The locked limits set no budget for the TAP or for the test modes. The project uses the figures below, which
leave half of each period to the tester.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Ports
     - Mode
     - Budget
   * - ``tap_tms``, ``tap_tdi``
     - every mode
     - valid 20 ns after the falling ``tap_tck`` edge, captured on the rising edge
   * - ``tap_tdo``
     - every mode
     - changes on the falling edge, 20 ns of setup before the rising edge (path about 6.3 ns of 30 ns)
   * - ``tap_trst_n``
     - every mode
     - asynchronous, bounded by a maximum delay of one TCK period
   * - all other inputs
     - shift
     - change 10 ns to 20 ns after the rising ``core_clk`` edge at the pin
   * - all other outputs
     - shift
     - strobed 20 ns after the rising ``core_clk`` edge (scan-out path about 8 ns)
   * - all other inputs
     - capture, bist
     - change 25% to 50% of the core period (2.17 ns to 4.34 ns) after the rising ``core_clk`` edge at the pin
   * - all other outputs
     - capture, bist
     - strobed 50% of the core period after the rising ``core_clk`` edge at the pin that follows the launching edge
       (two-cycle setup, 13.02 ns from the launching edge)

The 10 ns minimum on the scan inputs keeps the first flop of each chain, which sees ``core_clk`` up to 3.5 ns after
the pin, free of hold buffers.

Floorplan
---------

Size
~~~~

The first synthesis with six lanes (Yosys at the slow corner, run 5 of the run table) counts 41,077 logic cells,
without buffers and ties. Flops are counted before scan replacement.

.. list-table::
   :header-rows: 1
   :widths: 34 18 14 12 22

   * - Unit
     - Plan (cells)
     - Cells
     - Flops
     - Area (um2)
   * - capture
     - 2,400
     - 2,323
     - 485
     - 40,123
   * - correlator array
     - 17,000
     - 17,230
     - 1,628
     - 226,402
   * - metric
     - 4,500
     - 8,894
     - 836
     - 111,441
   * - diversity controller
     - 3,500 with the combiner
     - 5,789
     - 470
     - 69,677
   * - replay, combiner, output
     - 1,500 without the combiner
     - 3,557
     - 445
     - 49,977
   * - SPI and registers
     - 1,500
     - 2,647
     - 597
     - 47,086
   * - TAP and BIST
     - 2,500
     - 560
     - 124
     - 9,665
   * - top level
     - \-
     - 77
     - 8
     - 1,121
   * - total
     - 33,000
     - 41,077
     - 4,593
     - 555,492

LANES takes the accepted value whose cell count lies nearest the planned 33,000. Six lanes give 41,077 cells and
eight give 45,934, so LANES = 6, and the design is 8,077 cells (24%) above the plan. The excess lies in arithmetic.
The kit has no adder cell, so every full adder maps to several gates, and the carry-lookahead adders that timing
needs add more. Ripple adders save about 3,500 cells at LANES = 8 but miss timing by 4.24 ns in the threshold product
of the metric unit. The four squarers of the metric unit take about 2,760 cells and the ratio product of the
diversity controller about 1,000. No logic was added or removed to reach a count. In the same flow, before the core
was made exactly square, eight lanes gave a 1,507 um core and a 2,258 um die. They are now built as the part
``pdet_lanes8`` (see Eight-lane part).

Core and die
~~~~~~~~~~~~

The core is square. Its side S is sized from the synthesized cell area with scan flops plus the macro area at 53%
utilization, and rounded to the nearest multiple of 30.24 um, the least common multiple of the site width (0.48 um)
and the row height (3.78 um), so that whole sites and whole rows fill it in both directions:

.. code-block:: none

   S = 30.24 x round(sqrt((A_cells + A_macros) / 0.53) / 30.24)
   A_macros = 2 x 784.48 x 64.36 + 784.48 x 118.78 + 4 x 416.64 x 191.34 = 513,038 um2

In run 5 the scan flops bring the cell area to A_cells = 621,325 um2. The unrounded side is 1,462.98 um, and S =
1,451.52 um (48 steps) at 53.8%. The floorplan rule counts utilization after global placement without the repair
buffers, and the floorplan check allows 3 points on either side of 53%. Run 5 measures 55.0%, because the floorplan adds
3,228 tie cells (23,400 um2) after the side is set, and 56.2% with the repair buffers. RTL freeze fixes S. Every 10% of
cell area moves the unrounded side by about 40 um.

The die is set by the pad ring. The west and east sides hold 20 pads of 80 um between two 180 um corners, with
140 um on each side for the 70 um bond pads and the seal ring. The kit's rules Cnt.b and TV2.b fail where certain
supply pads abut their neighbours, so those pads are kept 1 um apart by an I/O filler (see Pad ring). The west side
has one such gap, which makes it the longest side:

.. code-block:: none

   D = 2 x (140 + 180) + 20 x 80 + 1 = 2,241 um

The core and its ring alone need S + 2 x (320 + 55) = 2,202 um, with 320 um for seal ring, bond pad and pad and
55 um for the core ring and its clearance, so the pad row sets the die. The core lies at (394.56, 393.12), centered
and rounded down to the site and row grid, which leaves 73.1 to 76.4 um between the core and the pads. The die stays
at 2,241 um up to the next step, S = 1,481.76 um, which holds about 674,500 um2 of cells, 8.6% more than run 5.

Macro placement
~~~~~~~~~~~~~~~

Positions are in um from the core's lower-left corner. The flow computes them from S and the LEF sizes and rounds
them to the row (3.78 um) and site (0.48 um) grid as below. In R0 an SRAM's pins are on its lower edge, and in MX on
its upper edge. Every macro has a 20 um halo. The west macros start at x = 150, past the 130 um strip of capture and
the host interface and one halo.

.. code-block:: none

   up(y) = 3.78 x ceil(y / 3.78)          down(y) = 3.78 x floor(y / 3.78)
   E = 0.48 x floor((S - 416.64) / 0.48)
   T = down(S - 191.34)

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 28 24

   * - Instance
     - x, y
     - Orient.
     - Pins face
     - Run 5
   * - ``u_hist_b``
     - 150, 0
     - MX
     - a 100 um channel under ``u_hist_a``
     - 150, 0
   * - ``u_hist_a``
     - 150, up(64.36 + 100)
     - MX
     - the branch A lane row
     - 150, 166.32
   * - ``u_coef``
     - 150, down(S - 118.78)
     - R0
     - the branch B lane row
     - 150, 1,330.56
   * - ``u_pkt_a0``
     - E, T
     - R0
     - a 100 um channel above ``u_pkt_a1``
     - 1,034.88, 1,258.74
   * - ``u_pkt_a1``
     - E, down(T - 191.34 - 100)
     - R0
     - the replay region
     - 1,034.88, 963.90
   * - ``u_pkt_b1``
     - E, up(191.34 + 100)
     - MX
     - the replay region
     - 1,034.88, 294.84
   * - ``u_pkt_b0``
     - E, 0
     - MX
     - a 100 um channel under ``u_pkt_b1``
     - 1,034.88, 0

The west macros end at x = 934.48 and the packet macros start at E = 1,034.88, which leaves 100.40 um between them and
60.40 um between the halos in run 5. The gap carries the clock trunk in the south and holds the TAP controller in the
north. Its center lies at x = (934.48 + E) / 2 in the core, which is 1,379.24 um from the die's west edge in run 5, and
the ``core_clk`` pad and the TAP pads are centered on it.

Unit regions
~~~~~~~~~~~~

The west part of the core holds, from south to north, the history stack, the branch A lane row, the metric and
diversity band, the branch B lane row and the coefficient SRAM. Lane column k lies under coefficient bits
[16k+15:16k], which leave ``u_coef`` between x = 150 and 331, 331 and 542, 542 and 753, and 753 and 934.5 (midway
between the pin groups). With six lanes, columns 0 to 2 hold lanes and bits [63:48] are unused.

The floorplan fences each unit in a region sized from its area with scan flops. Capture and the host interface share
the 130 um west strip in proportion to their areas. The two lane rows and the metric band share, in proportion to
their areas, the height between the halos of the history and coefficient SRAMs, less a 25 um strip beside each for
the SRAM pin registers. The sequencer shares the branch A row, directly above ``u_hist_a``. The TAP controller takes
the north part of the trunk gap, and combiner, replay and output the east region between the halos of ``u_pkt_b1`` and
``u_pkt_a1``, beside the output pads. The table gives the regions of run 12 in the core's coordinates, with the cells
and area of the synthesized netlist with scan flops, before any repair buffer. The check allows a density of at most
0.62.

.. list-table::
   :header-rows: 1
   :widths: 24 36 12 14 14

   * - Unit
     - Region (um)
     - Cells
     - Area (um2)
     - Density
   * - capture
     - x 0 to 129.6, y 0 to 665.3
     - 2,347
     - 47,363
     - 0.55
   * - SPI and registers
     - x 0 to 129.6, y 669.1 to 1,451.5
     - 2,631
     - 55,758
     - 0.55
   * - branch A lanes, sequencer
     - x 130.1 to 954.2, y 275.9 to 563.2
     - 8,635
     - 123,394
     - 0.52
   * - metric, diversity, BIST
     - x 130.1 to 954.2, y 567.0 to 1,043.3
     - 14,999
     - 206,032
     - 0.52
   * - branch B lanes
     - x 130.1 to 954.2, y 1,047.1 to 1,285.2
     - 7,704
     - 103,149
     - 0.53
   * - TAP controller
     - x 954.7 to 1,014.7, y 1,258.7 to 1,451.5
     - 275
     - 4,805
     - 0.42
   * - combiner, replay, output
     - x 1,015.2 to 1,451.5, y 506.5 to 941.2
     - 3,356
     - 50,988
     - 0.27

The sequencer is fenced because both history SRAMs, 784 um wide, lie under the branch A row with their pins on their
top edges, so the pins of ``u_hist_b`` face the channel under ``u_hist_a``. Left free, the placer split the sequencer
between that channel and the row above, and the nets between the halves went round the macro, up to four times their
placed length (runs 9 to 11). Every input of both history SRAMs is a sequencer register, so with the sequencer above
``u_hist_a`` only register-to-register wires cross it. The coefficient register chains, the SRAM wrappers of the
array, ``u_pkt_a0`` and ``u_pkt_b0``, and the top level are left outside the fences and are placed
beside the macros and lanes that they serve. Each macro's BIST comparator sits in
its wrapper beside its ``A_DOUT`` registers, and the registers of the coefficient chains lie along the way from
``u_coef`` to the branch A row. Signals route on Metal1 to Metal5.

Spare cells
~~~~~~~~~~~

From release 1.1 the core carries clusters of spare cells, so that a later revision can change the logic in metal
alone. A fix of that kind is usually tens of gates, such as a comparator, an arc of a state machine or an enable.
Every cluster holds one cell of each kind below and one more, of the logic kind (NAND, NOR, inverter, AOI, OAI,
XOR or XNOR, multiplexer, flop) that has the largest share among the cells within the cluster's reach.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cell
     - Use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - basic gates
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - AND-OR-invert and OR-AND-invert
   * - ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``
     - comparison and selection
   * - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - buffers in two drives
   * - ``sg13g2_dlygate4sd3_1``
     - hold delay, because a metal-only change cannot add a hold buffer
   * - ``sg13g2_sdfrbpq_1``
     - the scan flop with reset that the design uses
   * - ``sg13g2_slgcp_1``
     - clock gate with test enable

The clusters are placed so that every standard cell lies within 120 um (Manhattan) of one. The sites start as a
lattice of diamonds of that reach, 240 um apart along a row of sites, with rows 120 um apart and every other row
offset by 120 um. Sites inside a macro halo are dropped. A greedy cover on 10 um bins, with candidate sites on a 20 um
grid, then adds sites until every cell is within reach. The cover counts a bin as reached by its center, so a cell in
the far corner of a bin can lie up to 10 um beyond 120 um. The control units (capture, SPI and registers, metric with
diversity and BIST, replay) get more clusters from a second greedy cover at 90 um, in which a new site must reach at
least 300 of their cells that are not yet within 90 um. No cluster lies in a macro halo or outside the core rows.

A reach of 100 um would cost too much. With 12 or 13 cells a cluster, it needs 109 clusters on this floorplan for the
first cover, about 1,400 cells (2.9%) and about 1.6 points of utilization, because the 130 um west strip, the channels
between the SRAMs and the register strips are narrow. At 120 um, spares of about 2% of the cells serve a fix of tens
of gates with 12 or 13 cells within reach of any point and about 90 of each kind over the die. Utilization rose by
1.3 points in run 14 (60.6% to 61.9%), a little more than the one point planned, since a cluster with its ties came
to 267 um2 rather than 230.

Every input of a spare cell is on a tie cell, and no tie drives more than 8 loads (the Liberty fanout limit), so a
cluster has several ties. ``RESET_B`` of the spare flops is on a tie-high, so the flop is out of reset and reloads its
tied 0, and every other input is on a tie-low. The outputs are unconnected. The spares, their ties and the tie nets
are marked ``dont_touch``. The instances are named ``spare_cNN_<cell>_K``, with the cell's name without ``sg13g2_``, and
the ties ``spare_cNN_tielo_K`` and ``spare_cNN_tiehi_K`` on nets ``<tie>_net``, where NN numbers the cluster from 01.

The spare flops and clock gates are clocked now, so that a later change does not have to find room on a full leaf.
Each ``CLK`` goes on the nearest leaf of the ``core_clk`` tree within 60 um that has room (at most 8 loads). Where there
is none, the cluster gets a new leaf buffer (``sg13g2_buf_16``, ``spare_cNN_clock``) driven from the net that drives
the nearest leaf buffers, so the spares are sinks at the depth of their neighbours. Only leaves of flops whose mean
clock arrival lies between 5% and 95% of the tree's spread are used, since the leaf of a root clock gate lies near the
root and would clock a spare flop about 1.1 ns early. Each tree net takes one cluster at most, and no connection
crosses a macro, because the Metal5 straps over an SRAM leave no way across. The spare gate's test enable (``SCE``) is
on the nearest net of the ``scan_en`` buffer tree with room within 60 um, and ``GATE`` is tied low, so a flop that a
later change moves behind the gate still shifts in scan mode. Where no such net lies within 60 um, ``SCE`` stays on a
tie-low and the cluster report names the nearest net for the later change, because a longer branch broke the antenna
rule at a buffer of that tree. The spare flops are not stitched, because the chains of release 1.0 are
frozen. Their ``SCE`` and ``SCD`` are tied low, and :doc:`test` lists them among the untested cells.

New cells go only where fillers stand. Each one takes the run of abutting fillers nearest its target, the fillers it
covers are removed, and the rest of a partly covered filler is filled again with new fillers. No cell of release 1.0
moves. ``build/pdet_eco1/reports/displaced_fillers.txt`` lists the removed fillers. The sign-off's ``[frozen]``
comparison leaves filler cells out (it counts no cell removed), so its table needs no ``except`` entry for them.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Figure
     - Plan
     - Run 14
   * - kinds per cluster
     - 12, and one chosen per cluster
     - 12, and as the chosen cell a NAND2 in 61 clusters, a flop in 15, a NOR2 in 6 and another kind in a few
   * - cells per cluster
     - 12 or 13
     - 12 or 13
   * - clusters
     - a 120 um cover, more over the control units
     - 89, of which 79 for the 120 um cover and 10 over the control units
   * - spare cells
     - about 2% of the standard cells
     - 1,154, 2.40% of 48,060 standard cells (fillers, ties and antenna diodes not counted)
   * - tie cells
     - several per cluster, at most 8 loads each
     - 441 (352 tie-low, 89 tie-high)
   * - reach to the nearest cluster
     - 120 um
     - median 71 um, largest 129 um, 99.92% of the cells within 120 um
   * - area per cluster with its ties
     - about 230 um2
     - 267 um2 on average, 23,729 um2 in all (1.13% of the core)
   * - clock leaf buffers for spares
     - where no leaf with room lies within 60 um
     - 70 ``sg13g2_buf_16``
   * - spare gates' test enables on a tie
     - where no scan enable net lies within 60 um
     - 10 of 89
   * - fillers
     - \-
     - 3,796 displaced, 2,127 added

Run 14 is the release run of release 1.1 (``runs/release_1_1.rst``). The report
``build/pdet_eco1/reports/spares.txt`` lists every cluster with its site, unit, cell count, distance to its clock
leaf and scan enable net.

Revision code
~~~~~~~~~~~~~

The four version bits of IDCODE (bits 31 to 28) come from ``u_core.u_tap.u_rev`` (module ``rev_code``). Each bit has
one ``sg13g2_tiehi`` (``u_verN_hi``) and one ``sg13g2_tielo`` (``u_verN_lo``) placed side by side, and the bit's net
is on the cell that gives its value. A later revision flips a bit by moving one Metal1 or via connection from one
cell of the pair to the other. Release 1.0 has version 1, fixed in logic. Release 1.1 has version 2 (0010), with bit 1
on ``u_ver1_hi`` and bits 0, 2 and 3 on the tie-low cells. Release 1.2 has version 3 (0011), with bit 0 moved to
``u_ver0_hi``. Release 1.3 has version 4 (0100), with bits 0 and 1 on their tie-low cells and bit 2 on ``u_ver2_hi``.
The eight-lane part starts again at version 1 (0001) under its own part number, with bit 0 on ``u_ver0_hi`` and
bits 1 to 3 on the tie-low cells. Release 2.0 is a new layout of both parts, with version 5 (0101, bits 0 and 2 on
their tie-high cells) on part 0x5044 and version 2 (0010, bit 1 on ``u_ver1_hi``) on part 0x5048.
:doc:`interface` gives the full code of each part and release.

The ECO places the pairs itself, after the tie repair of the base flow, which would give every load its own tie and
break the pairs. The next state of ``u_core.u_tap.dr_shift`` bits 28 and 29 changes with the version, and bits 30 and
31 now read their ties, so all four registers get their fan-in cones copied from the new synthesized netlist. Each
input of a copied cone is then moved to the nearest buffered copy of its net, because the synthesized netlist names
only the net at its source (``rst_n`` at its pad, 1.6 mm away, cost 0.34 ns on the reset recovery path of the TAP).
The old gates stay in place without load, because no cell of release 1.0 may be removed, and their output nets are
taken off. Coverage cannot exclude module ``rev_code``, whose outputs never toggle, because it counts no point there
(an exclusion that matches nothing fails), so the exclusion is written in ``signoff/pdet_eco1.toml`` as a comment.

Pad ring
--------

Each side has 20 slots of 80 um, numbered from the south-west corner, with slot i centered 360 + 80 i um from the die's
west edge (north and south sides) or south edge (west and east sides). The west and east sides are full. On the north
and south sides the ``core_clk`` and TAP groups are centered on the trunk gap at 1,379.24 um and rounded to the 1 um I/O
grid, and the rest of each side is filled with I/O filler cells. Inputs use ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut16mA``, and ``spi_miso`` and ``tap_tdo`` use ``sg13g2_IOPadTriOut16mA``. Supply pads are
``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. The core supply pads sit at
about a quarter and three quarters of the west, north and south sides, and ``adc_clk`` and ``out_clk`` in the middle of
their buses.

The kit's rules Cnt.b and TV2.b fail where, in slot order, an IOVDD pad is followed directly by an input, IOVSS, VDD,
VSS or IOVDD pad, or a VDD pad by VDD or IOVDD. Such a pair is kept apart by a 1 um I/O filler (``sg13g2_Filler200``),
and every later pad on that side moves on by 1 um. This happens after IOVDD in west slot 8, after IOVDD in north slot 5
and after IOVDD in the south clock group, so 17 pads sit 1 um off their slots. The tables give the centers as placed in
run 5.

.. csv-table:: West side, from south to north
   :header: "Slot", "Center (um)", "Pad"
   :widths: 10 20 70

   0, 360, ``adc_data[0]``
   1, 440, ``adc_data[1]``
   2, 520, ``adc_data[2]``
   3, 600, ``adc_data[3]``
   4, 680, VDD
   5, 760, VSS
   6, 840, ``adc_data[4]``
   7, 920, ``adc_data[5]``
   8, 1000, IOVDD
   9, 1081, ``adc_frame``
   10, 1161, ``adc_clk``
   11, 1241, IOVSS
   12, 1321, ``adc_data[6]``
   13, 1401, ``adc_data[7]``
   14, 1481, VDD
   15, 1561, VSS
   16, 1641, ``adc_data[8]``
   17, 1721, ``adc_data[9]``
   18, 1801, ``adc_data[10]``
   19, 1881, ``adc_data[11]``

.. csv-table:: East side, from south to north
   :header: "Slot", "Center (um)", "Pad"
   :widths: 10 20 70

   0, 360, ``out_data[0]``
   1, 440, ``out_data[1]``
   2, 520, ``out_data[2]``
   3, 600, ``out_data[3]``
   4, 680, ``out_data[4]``
   5, 760, ``out_data[5]``
   6, 840, ``out_data[6]``
   7, 920, ``out_data[7]``
   8, 1000, IOVSS
   9, 1080, ``out_valid``
   10, 1160, ``out_clk``
   11, 1240, IOVDD
   12, 1320, ``out_data[8]``
   13, 1400, ``out_data[9]``
   14, 1480, ``out_data[10]``
   15, 1560, ``out_data[11]``
   16, 1640, ``out_data[12]``
   17, 1720, ``out_data[13]``
   18, 1800, ``out_data[14]``
   19, 1880, ``out_data[15]``

.. csv-table:: North side, from west to east
   :header: "Slot", "Center (um)", "Pad"
   :widths: 10 20 70

   0, 360, ``spi_sclk``
   1, 440, ``spi_cs_n``
   2, 520, ``spi_mosi``
   3, 600, ``spi_miso``
   4, 680, ``irq``
   5, 760, IOVDD
   6, 841, VDD
   7, 921, VSS
   8, 1001, IOVSS
   \-, 1219, ``tap_trst_n``
   \-, 1299, ``tap_tms``
   \-, 1379, ``tap_tck``
   \-, 1459, ``tap_tdi``
   \-, 1539, ``tap_tdo``
   16, 1640, VDD
   17, 1720, VSS

.. csv-table:: South side, from west to east
   :header: "Slot", "Center (um)", "Pad"
   :widths: 10 20 70

   4, 680, VDD
   5, 760, VSS
   \-, 1219, IOVDD
   \-, 1300, ``rst_n``
   \-, 1380, ``core_clk``
   \-, 1460, IOVSS
   15, 1560, VDD
   16, 1640, VSS

With scan, bits 7 to 0 of the ADC and output buses carry ``scan_in`` and ``scan_out``, and ``adc_frame`` carries
``scan_en``.

Power
-----

A core ring on TopMetal1 and TopMetal2 joins the six VDD and six VSS pads. TopMetal1 stripes run north-south and
TopMetal2 stripes east-west, Metal5 stripes cross each SRAM's Metal4 supply pins, and Metal1 rails follow the rows.
Wherever a TopMetal2 line wider than 5 um runs beside another for more than 50 um, keep them at least 5 um apart (the
kit's rule TM2.bR), in the ring as well as in the stripes.

Full load is search on both branches while a packet replays at the full output rate, which the workload run
produces. Static drop may reach 2% of the supply on each rail at 1.25 times full load. The drop scales with the
current, so the limit at full load is 2% / 1.25 = 1.6% (19.2 mV at 1.20 V), measured from the pads. Split it as
follows when you size the grid.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part of the grid
     - Drop (%)
     - At 1.20 V (mV)
   * - pads and core ring
     - 0.4
     - 4.8
   * - TopMetal1 and TopMetal2 stripes
     - 0.5
     - 6.0
   * - Metal5 stripes and the vias down
     - 0.3
     - 3.6
   * - Metal1 rails
     - 0.4
     - 4.8
   * - total
     - 1.6
     - 19.2

Idle power
~~~~~~~~~~

With the receiver off (ADC clock stopped, core clock running) no sample arrives and the ADC stream counts as
stopped, so the array, metric, replay and capture gates stay closed, and the register gate opens only for a host
access or an event. Standard-cell power must then be at most 15% of its value at full load. Only the trunk, the
free branch and the five gate cells are clocked, and every other cell merely leaks. The ``adc_clk`` flops stop with
their clock.

``scripts/idle_power.sh`` (``make idle-power``) measures the ratio on the final netlist with parasitics extracted
from the final layout. The activity comes from the bench's ``workload`` run (full load) and its ``idle`` run (150 us
with ``adc_clk`` held), both simulated on the netlist and dumped only inside the windows that the bench prints.
Standard-cell power counts the sequential, combinational and clock groups, and leaves the SRAMs and pads out. The
limit is judged at the typical corner, where the sign-off takes its power. The slow and fast corners are reported for
information, each in an OpenROAD session with only its own Liberty loaded (the kit's fast SRAM views are
characterized at -55 C).

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Layout and corner
     - Full load (mW)
     - Idle (mW)
     - Ratio
   * - run 6, three gates, typical
     - 41.848
     - 10.691
     - 25.5%, over the limit
   * - run 10, five gates, typical
     - 37.114
     - 2.132
     - 5.7%
   * - run 13, typical
     - 37.167
     - 2.169
     - 5.8%
   * - run 13, slow (1.08 V, 125 C)
     - 29.824
     - 1.749
     - 5.9%
   * - run 13, fast (1.32 V, -40 C)
     - 46.401
     - 2.719
     - 5.9%
   * - run 15 (release 1.2), typical
     - 32.735
     - 1.954
     - 6.0%
   * - run 15, slow
     - 26.363
     - 1.578
     - 6.0%
   * - run 15, fast
     - 40.682
     - 2.436
     - 6.0%

The power recovery of release 1.2 (below) lowers the standard-cell power at full load by 6.1 mW and in idle by
0.3 mW, so the ratio rises from 5.9% to 6.0%. Leakage is 0.011 mW at the typical corner, 0.048 mW at the slow corner
and 0.023 mW at the fast corner, so it barely moves the ratio. The corners differ because the cells' dynamic energy scales with voltage for idle and full load
alike.

In run 6 the free branch held about 1,060 flops, and each cost about 5 uW from its clock pin alone in idle. The
register file (2.62 mW) and the core side of capture (1.99 mW) were most of it, and the free branch's part of the
tree drew most of the 5.05 mW of clock power in idle. Combinational power at full load was 5.2 mW, a quarter of what
the first estimate had assumed, so the clock decided the ratio. With the register and capture gates, the free branch
holds the SPI slave, the BIST controller, the synchronizers, the reset synchronizers and a few register-file flops,
about 150 flops, and the trunk and that branch draw most of what remains in idle.

Power recovery
~~~~~~~~~~~~~~

Release 1.1 draws 52.04 mW at full load (run 14, sign-off ``power``, typical corner, workload activity). Release 1.2
recovers power as an ECO, ``eco2``, on the frozen placement of release 1.1, and its goal is at most 46.8 mW, 10% less.
Every other target keeps its limit. The breakdown below comes from the sign-off's per-instance power of run 14 and the
clock tree as ``flow/eco2/tree.tcl`` reads it on the sign-off's extraction (``make power-breakdown``, excerpt in
``runs/power_recovery.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Cells
     - Power (mW)
     - Share
   * - clock network
     - 1,665
     - 19.69
     - 37.8%
   * - registers
     - 4,705
     - 16.87
     - 32.4%
   * - logic
     - 118,265
     - 7.55
     - 14.5%
   * - SRAMs
     - 7
     - 6.49
     - 12.5%
   * - pads
     - 176
     - 1.45
     - 2.8%

The clock network splits into 703 leaves (10.15 mW, all ``sg13g2_buf_16``), the 70 leaves of the spare cells (1.00
mW), the four buffers of the seven SRAM clock pins (0.11 mW), 480 cells above the leaves (7.14 mW: 225 upper buffers,
51 repeaters, 187 delay cells, the trunk, root drivers, split buffers, gates and the ADC clock mux) and 408 dummy
loads (1.29 mW). The tree builder hangs the dummy loads, 80 ``sg13g2_buf_16``, 62 ``sg13g2_buf_8`` and 266 inverters
with open outputs, on early branches to slow them. Of the 703 leaves, 16 are on the ADC side and run at the adc_clk
rate. The other 687 serve 4,484 flops through 21 fF of clock pins and 15 fF of wire on average, with a slow-corner
slew of 38 ps. Their activity at full load is set by the gate above them.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Gate above the leaf
     - Leaves
     - Activity
     - Power (mW)
     - Saving at buf_4 (mW)
   * - free
     - 26
     - 1.00
     - 0.60
     - 0.38
   * - array
     - 270
     - 1.00
     - 6.02
     - 3.95
   * - metric
     - 203
     - 0.15
     - 0.68
     - 0.44
   * - replay
     - 72
     - 1.00
     - 1.63
     - 1.05
   * - regs
     - 66
     - 0.03
     - 0.05
     - 0.03
   * - capture
     - 50
     - 1.00
     - 1.16
     - 0.73
   * - all
     - 687
     - 0.66
     - 10.14
     - 6.57

The saving at buf_4 is the leaf's internal energy from the typical Liberty at its own load plus the parent's
switching on the smaller input (14.6 uW for a leaf at full activity). The model reproduces the sign-off's internal
power of these leaves to 0.1%. The registers' 16.87 mW is mostly the flops' own clock pins, for which the kit has no
smaller cell, and the logic is 5.35 mW of the correlator array and 2.2 mW elsewhere, most of it in gates already at
the smallest drive.

Budgets
^^^^^^^

The change holds these budgets, each taken from release 1.1.

- The mean ``core_clk`` arrival at the slow corner stays at 2.892 ns or earlier (all 4,556 clock pins, release 1.1's
  extraction with its fill grounded; the sign-off's ``clock_arrival_core_clk`` figure of run 14 is 2.705 ns). The
  ``rst_n`` bounds to the TAP and ADC reset synchronizers (``constraints/reset.sdc`` and ``adc_clk.sdc``) count from
  the register nearest the mean arrival, so every picosecond added to the mean is lost there, and that path is
  release 1.1's worst with the fill grounded (+0.013 ns).
- Every clock pin stays within the sign-off's 150 ps slew at the typical corner. Release 1.1 reads 138.6 ps at a
  spare flop behind a ``buf_16`` leaf, so the spare leaves keep their size.
- The seven SRAM clock nets and their buffers keep their size, since a slower edge at ``A_CLK`` raises the hold
  requirement of the address and control pins by up to 80 ps at the slow corner.
- Skew stays at most 0.6 ns, with the delay cells that pad early branches counted.
- Logic keeps 0.3 ns of setup slack on every path through a resized gate, and every net stays within 90% of its
  pins' slew and load limits at the slow corner with the fill grounded. The gates on nets into or out of macro pins
  and the buffers that the drive, hold and ECO stages added stay as they are, since they are sized for slew and the
  SRAM nets' antenna diodes were placed for their present routes.

Plan and expected saving
^^^^^^^^^^^^^^^^^^^^^^^^

The pad driver, trunk, root drivers, split buffers, the levels above the leaves, the SRAM clock nets and the spare
leaves keep their size. Each step is timed in every mode at both corners on release 1.1's extraction before any net
is routed. The savings are estimates from ``flow/eco2/power.tcl``, which times the resized database at the typical
corner on release 1.1's extraction with the sign-off's workload activity. It reads 51.77 mW for release 1.1, 0.27 mW
under the sign-off, and the savings below are differences from that figure.

.. list-table::
   :header-rows: 1
   :widths: 22 48 14 16

   * - Step
     - Resized
     - Saving (mW)
     - Mean arrival (ns)
   * - clock leaves
     - 669 of 687 leaves: 599 to ``buf_8``, 10 to ``buf_4``, 60 to ``buf_2``, 18 stay ``buf_16``
     - 4.55
     - 2.878
   * - dummy loads
     - 301 to drive 1 (80 ``buf_16``, 62 ``buf_8``, 159 inverters)
     - 1.43
     - 2.873
   * - logic
     - 1,262 gates one or more drive strengths down
     - 0.13
     - 2.873
   * - all
     - 
     - 6.11
     - 

Each leaf is sized by its sinks' arrival. All leaves first take a ``buf_8``, which unloads their parents as much as it
slows their own stage, then a leaf whose sinks arrive later than in release 1.1 goes back up, and the others go down
further, one at a time, while their sinks' latest arrival stays at or before release 1.1's and their slew within
150 ps. A ``buf_4`` does not keep the arrival on this tree. Every leaf at ``buf_4`` would move the mean arrival 20.5
ps later (the median leaf 26 ps) and cost 0.050 ns of setup with the fill grounded, and every leaf at ``buf_8`` moves
it 15.5 ps earlier. So the leaves give 4.55 mW at unchanged arrival, not the 6.57 mW of the table, and fall 0.69 mW
short of the 5.24 mW that the goal needs. The cause is the leaf's load: against 36 fF of pins and wire a ``buf_4``
is 20 to 30 ps slower than a ``buf_16`` at the slow corner even with its siblings shrunk alongside.

The dummy loads make up the rest. Only their input load balances the tree, and their internal power buys nothing, so
each goes to the smallest cell of its kind. The branches that they slowed then arrive up to a few picoseconds earlier,
which lowers the mean arrival and leaves the skew at 0.549 ns (slow corner, fill grounded). Logic is sized in capture
mode, where the ADC side runs on ``core_clk``, since functional mode would let the ADC side's gates go down on
adc_clk's 208 ns and lose 2.6 ns of setup in capture mode. The expected figure is 45.66 mW in the estimate, about
45.9 mW as the sign-off measures it, against the goal of 46.8 mW.

Result
^^^^^^

Run 15 measured 45.97 mW at full load on release 1.2 (sign-off ``power``), 6.07 mW or 11.7% under release 1.1 and
0.83 mW under the goal. The clock network fell from 19.69 to 13.79 mW, the logic from 7.55 to 7.42 mW and the
registers from 16.87 to 16.82 mW, against an estimated saving of 6.11 mW. The budgets hold:

- The mean ``core_clk`` arrival at the slow corner moved from 2.892 to 2.868 ns over all 4,556 clock pins with the
  final fill grounded, and the sign-off's ``clock_arrival_core_clk`` from 2.705 to 2.681 ns. The ``rst_n`` bound to
  the TAP's reset synchronizer reads +0.040 ns with the trial fill grounded, against +0.013 ns.
- The worst clock pin slew at the typical corner is still the spare flop's, 138.8 ps.
- The SRAM clock nets are as in release 1.1, and hold at the fast corner reads +0.028 ns against +0.010 ns.
- Insertion is 2.498 ns and skew 0.405 ns (``make check-clock-tree``), against 2.538 and 0.445 ns.
- No net is over a slew or load limit with the fill grounded (``make check-fill-timing``).

Routing the resized cells moved the net of a fanout buffer in the metric unit and cost one path 49 ps (-0.018 ns with
the fill grounded). The repair grew that buffer into the filler space beside it (``sg13g2_buf_1`` to ``buf_2``), and
the signed-off setup slack is +0.157 ns, against release 1.1's +0.141 ns. ``runs/release_1_2.rst`` has the run and
``runs/power_recovery.rst`` the breakdown after.

Scan chains
-----------

Every ``core_clk`` and ``adc_clk`` flop is a scan flop, and the 65 ``tap_tck`` flops stay out of scan. With N scan flops
the eight chains hold

.. code-block:: none

   L = ceil(N / 8) flops on (N mod 8) chains and floor(N / 8) on the rest   (all eight hold N / 8 when N mod 8 = 0)

so their lengths differ by at most one flop. In runs 9 to 13, N = 4,530, so chains 0 and 1 hold 567 flops and the
other six
566, and a shift of one pattern takes 567 cycles, 22.7 us at 25 MHz. Chain k enters on ``adc_data[k]`` and leaves
on ``out_data[k]``. The flops are ordered by branch (``adc_clk``, free, capture, regs, array, metric, replay), within
each branch in 40 um rows of alternating direction, and the order is cut into the eight chains.

Lockup latches (``sg13g2_dllrq_1``) add no shift cycle, because each one passes its bit on in the low phase of the
same cycle. They sit wherever a chain passes between the ``adc_clk`` branch, the five gated branches and the free
branch. Run 9 has six: two in chain 0 and one each in chains 1, 2, 4 and 7. No chain ends on the first stage of a
synchronizer.

The spare flops of release 1.1 are not in the chains (see Spare cells).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Source
     - What it clears
   * - chip reset
     - ``rst_n`` low
     - Everything, the TAP included. Asserted asynchronously and released through a ``reset_sync`` in each clock
       domain.
   * - TAP reset
     - ``tap_trst_n`` low, or five TCK cycles with TMS high
     - The TAP: Test-Logic-Reset, IDCODE selected, test mode and BIST mode off.
   * - receiver reset
     - ``CTRL.RX_RESET`` or BIST mode
     - Capture's core side, the correlator, metric, diversity and replay. The output port is not reset: it ends a
       packet at the next normal ``out_clk`` fall.

While test mode is on, each ``reset_sync`` passes ``rst_n`` straight through and the receiver reset is held off, so
that no scan flop drives an asynchronous reset during shift.

Each reset alone
~~~~~~~~~~~~~~~~

The chip reset clears every flop with a reset, in all three clock domains, the moment ``rst_n`` falls. It needs no
clock edge for that, so a stopped ``adc_clk`` or ``tap_tck`` is reset as well. Each domain leaves reset on the second
rising edge of its own clock after ``rst_n`` rises. The ``adc_clk`` side therefore stays in reset until the ADC clock
runs again, and the TAP until TCK runs. While ``rst_n`` is low, ``out_clk``, ``out_valid`` and ``irq`` are low,
and ``spi_miso`` and ``tap_tdo`` are high impedance.

The SRAMs have no reset. The history and packet rings are not read again until the fill counts have refilled them.
The coefficient memory keeps its content, except that an access in the cycle in which ``rst_n`` falls may corrupt the
word it addresses, because the reset reaches the SRAM's control pins at no defined time. You must therefore reload
the coefficients after a chip reset that came during search or a coefficient write.

The TAP reset puts the TAP into Test-Logic-Reset with IDCODE selected and ends test mode and BIST mode, at once for
``tap_trst_n`` and on the falling TCK edge after the fifth rising edge with ``tap_tms`` high. The core sees BIST mode
end through its synchronizer: ``STATUS.BIST_MODE`` falls on the third rising ``core_clk`` edge after that TCK edge
(or after ``tap_trst_n`` falls), or on the fifth when a march is running, which is then abandoned with done at 0, and
the receiver reset request falls one edge after ``STATUS.BIST_MODE``. Each can be one edge later when the TAP reset
comes too close to a ``core_clk`` edge for the first synchronizer stage. The receiver then restarts as after BIST.
Nothing else is reset. Hold ``tap_tms`` high while ``tap_trst_n`` rises, so that the TAP stays in Test-Logic-Reset
whatever the TCK phase. Leaving test mode can clock the ``adc_clk`` flops through the ``clk_mux`` with a short pulse,
so apply a chip reset after scan before functional use.

The receiver reset clears the core side of capture, the correlator, metric, diversity and replay. The register file,
the SPI slave, the TAP, the BIST controller and the ``adc_clk`` side of capture keep running. The output port ends a
running packet at the next normal ``out_clk`` fall, with ``PKT_TRUNC``, and completes that stop even if the receiver
reset has been released meanwhile. The flag synchronizer of capture and the register that remembers the last flag
are on the chip reset alone, so the receiver reset neither loses nor invents a frame handshake. A frame whose transfer
completes during the receiver reset is dropped.

No port accepts a transfer while the logic behind it is in reset. The coefficient port and ``u_coef`` are on the chip
reset alone, so you can load the coefficients while you hold the receiver in reset.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port or request
     - During the chip reset
     - During the receiver reset or BIST
   * - ADC bus
     - frames ignored
     - frames dropped
   * - output bus
     - ``out_clk`` stopped low at once
     - packet ended at the next ``out_clk`` fall, no new packet
   * - SPI
     - ignored, and disarmed until ``spi_cs_n`` is seen high
     - served
   * - coefficient write
     - lost with its frame
     - written at once, or dropped with ``COEF_DROP`` while ``SEARCH_EN`` is 1. While the march runs, held with
       ``STATUS.COEF_BUSY`` at 1 and written when it ends.
   * - TAP
     - held in Test-Logic-Reset
     - served

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum
     - Set by
   * - chip reset
     - ``rst_n`` low for 10 ns
     - The reset asserts asynchronously in every domain, so no clock period enters. The input pad shortens a low
       pulse by up to 1.5 ns (slow falling edge), the reset tree by about 0.3 ns, and a flop needs 0.44 ns on its
       reset pin. In test mode the raw pulse reaches every flop. 10 ns leaves a factor of four.
   * - TAP reset
     - ``tap_trst_n`` low for 10 ns, or five rising TCK edges with ``tap_tms`` high and the falling edge after them
       (450 ns at 10 MHz)
     - As for the chip reset. The five TCK cycles are those of IEEE 1149.1, whose Test-Logic-Reset resets the
       instruction on the falling edge.
   * - receiver reset
     - 16 core cycles (139 ns)
     - The output port needs up to 8 core cycles to the next ``out_clk`` fall and 8 more for the last ``out_clk``
       cycle. Every state is cleared in the cycle after ``rx_rst_n`` falls. One SPI data word at 10 MHz keeps
       ``RX_RESET`` at 1 for 1.6 us (184 core cycles), so every receiver reset that you can write meets this.

The chip reset ends for the core on the second rising ``core_clk`` edge after ``rst_n`` rises (the third if ``rst_n``
rises within the recovery window of the ``reset_sync``). The receiver reset ends on the second core edge after the
request falls: after the edge that writes ``RX_RESET`` to 0, or after the edge that follows the fall of
``STATUS.BIST_MODE`` (so the third core edge after that fall). A testbench access in the first cycle after a reset
ends must therefore be timed from those edges.

The reset design leads to two deviations from IEEE 1149.1, also listed in :doc:`interface`. The chip reset resets the
TAP, because the pads have no pull resistors and an unreset instruction register could decode SCAN or BIST_CTRL. The
TAP has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not implemented.

Eight-lane part
---------------

The eight-lane part, ``pdet_lanes8``, is the same chip with LANES = 8, so each branch tests four hypotheses per
sample instead of three. Its logic is that of release 2.0 (the frozen RTL with the patches of ``eco/eco1`` to
``eco/eco3`` and ``release2/``) and one patch of its own, ``part/lanes8/rtl.patch``, which sets LANES to 8, the part
number 0x5048 in ``ID`` and IDCODE, and version 2 on the revision tie pairs, so that ``CONFIG`` reads 0x0008 and
IDCODE 0x25048001 (:doc:`interface`, Test access port). ``part/lanes8/apply.sh`` applies it after
``release2/apply.sh``. Version 1 (IDCODE 0x15048001) had the logic of release 1.3. The lanes run
the LANES = 8 schedule given under Lane schedule, and the decision latency stays at 7 cycles.

The part is a new layout, not an ECO. ``make lanes8`` builds it in ``build/pdet_lanes8`` with the stage scripts of
the six-lane part, except for the floorplan, which is ``flow/lanes8/floorplan.tcl`` with ``flow/lanes8/pad_slots.tcl``.
The figures in this section come from the first pass of ``pdet_lanes8`` (run 17) up to the clock tree, and from its
closure pass (run 18) from there on (see Closure). Timing and clock figures before routing rest on placement
parasitics and are estimates.

Size
~~~~

The synthesis of run 17 counts 46,377 logic cells, without buffers and ties (18 of them) and with flops counted
before scan replacement. The table sets it beside the synthesis of release 1.0 (``build/pdet/reports/synth_units.txt``),
whose counts differ a little from those of run 5 under Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 14 12 10 14

   * - Unit
     - Plan (cells)
     - Six lanes (cells)
     - Six lanes (um2)
     - Eight lanes (cells)
     - Flops
     - Eight lanes (um2)
   * - capture
     - 2,400
     - 2,347
     - 40,307
     - 2,371
     - 486
     - 40,525
   * - correlator array
     - 17,000
     - 17,230
     - 226,402
     - 22,414
     - 2,061
     - 293,185
   * - metric
     - 4,500
     - 8,894
     - 111,441
     - 8,894
     - 836
     - 111,441
   * - diversity controller
     - 3,500 with the combiner
     - 5,825
     - 69,865
     - 5,832
     - 470
     - 70,015
   * - replay, combiner, output
     - 1,500 without the combiner
     - 3,562
     - 50,075
     - 3,562
     - 445
     - 50,075
   * - SPI and registers
     - 1,500
     - 2,631
     - 47,075
     - 2,657
     - 598
     - 47,400
   * - TAP and BIST
     - 2,500
     - 555
     - 9,669
     - 568
     - 124
     - 9,741
   * - top level
     - \-
     - 79
     - 1,183
     - 79
     - 8
     - 1,183
   * - total
     - 33,000
     - 41,123
     - 556,015
     - 46,377
     - 5,028
     - 623,565

The part is 5,254 cells (12.8%) larger than the six-lane design, and the correlator array takes 5,184 of them and
all 433 added flops, about 2,590 cells for each of the two added lanes. No other unit moves by more than 26 cells.
The planned 33,000 cells are for eight lanes, so the part is 13,377 cells (41%) above the plan, for the reasons given
under Size above. That is close to the 45,934 cells that the frozen RTL gave at eight lanes and well inside the
specification's ceiling of 66,000.

Core and die
~~~~~~~~~~~~

The core side follows the rule under Core and die above. Scan replacement of 4,963 flops brings the cell area to
A_cells = 695,770 um2, so

.. code-block:: none

   sqrt((695,770 + 513,038) / 0.53) = 1,510.22 um = 49.94 x 30.24 um
   S = 30.24 x 50 = 1,512.00 um
   core_area_um2 = 1,512.00 x 1,512.00 = 2,286,144

and the synthesized cells and macros fill 52.9% of the core. S stays at 1,512 um for cell areas between about
674,500 and 723,000 um2, 3.1% below and 3.9% above run 17.

The die is the smallest whole-micron square in which the core, centered and rounded down to the site (0.48 um) and
row (3.78 um) grid, keeps at least 375 um to the die edge on every side: 320 um for seal ring, bond pad and pad, and
55 um for the core ring and its clearance. The six-lane sum S + 2 x 375 = 2,262 um is not enough, because rounding
down puts the core at (374.88, 374.22). The core's lower edge lies a whole number of rows above the die's, and the
first row count that keeps 375 um is 100 rows, 378.00 um:

.. code-block:: none

   D = 1,512.00 + 2 x 378.00 = 2,268 um
   die_area_um2 = 2,268 x 2,268 = 5,143,824
   core from (377.76, 378.00) to (1,889.76, 1,890.00) on the die

The core then keeps 377.76 um to 378.24 um to the die edges, and every die from 2,262 um to 2,267 um leaves 374.22 um
in the south. The pad row needs only 2 x 320 + 20 x 80 + 1 = 2,241 um, so in this part the core sets the die.
``flow/lanes8/floorplan.tcl`` grows the die one micron at a time from S + 750 um until the rule holds. The part's
outline goals are core_area_um2 at most 2,286,144 and die_area_um2 at most 5,143,824.

Macro placement
~~~~~~~~~~~~~~~

The macros take the formulas under Macro placement above with S = 1,512.00 um, so E = 1,095.36 um and T = 1,319.22
um. Positions are in um from the core's lower-left corner, as run 17 placed them.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 36

   * - Instance
     - x, y
     - Orient.
     - Pins face
   * - ``u_hist_b``
     - 150.00, 0.00
     - MX
     - a 100 um channel under ``u_hist_a``
   * - ``u_hist_a``
     - 150.00, 166.32
     - MX
     - the branch A lane row
   * - ``u_coef``
     - 150.00, 1,391.04
     - R0
     - the branch B lane row
   * - ``u_pkt_a0``
     - 1,095.36, 1,319.22
     - R0
     - a 100 um channel above ``u_pkt_a1``
   * - ``u_pkt_a1``
     - 1,095.36, 1,024.38
     - R0
     - the replay region
   * - ``u_pkt_b1``
     - 1,095.36, 294.84
     - MX
     - the replay region
   * - ``u_pkt_b0``
     - 1,095.36, 0.00
     - MX
     - a 100 um channel under ``u_pkt_b1``

The west macros still end at x = 934.48, so the gap to the packet macros widens to 160.88 um, 120.88 um between the
halos. Its center lies at x = 1,014.92 in the core, 1,392.68 um from the die's west edge, and the clock trunk, the
``core_clk`` pad and the TAP pads are centered on it.

Unit regions
~~~~~~~~~~~~

The fences are those of the six-lane part, sized by the same rules from this part's areas. The west macros keep
x = 150, so lane column k still lies under coefficient bits [16k+15:16k], between x = 150 and 331, 331 and 542, 542
and 753, and 753 and 934.5. With eight lanes the two lane rows fill all four columns, and column 3 takes bits
[63:48] through its four-stage register chain to the branch A row. The table gives the regions of run 17 in the
core's coordinates, with the cells and area of the netlist with scan flops, before any repair buffer.

.. list-table::
   :header-rows: 1
   :widths: 24 36 12 14 14

   * - Unit
     - Region (um)
     - Cells
     - Area (um2)
     - Density
   * - capture
     - x 0 to 129.6, y 0 to 691.7
     - 2,371
     - 47,581
     - 0.53
   * - SPI and registers
     - x 0 to 129.6, y 695.5 to 1,512.0
     - 2,657
     - 56,083
     - 0.53
   * - branch A lanes, sequencer
     - x 130.1 to 954.2, y 275.9 to 608.6
     - 11,187
     - 157,646
     - 0.58
   * - metric, diversity, BIST
     - x 130.1 to 954.2, y 612.4 to 1,050.8
     - 15,001
     - 206,158
     - 0.57
   * - branch B lanes
     - x 130.1 to 954.2, y 1,054.6 to 1,345.7
     - 10,272
     - 137,532
     - 0.57
   * - TAP controller
     - x 954.7 to 1,075.2, y 1,319.2 to 1,512.0
     - 301
     - 4,961
     - 0.21
   * - combiner, replay, output
     - x 1,075.7 to 1,512.0, y 506.5 to 1,001.7
     - 3,356
     - 50,988
     - 0.24

Every region stays under the density limit of 0.62, so the metric and diversity band keeps to the west part and does
not reach into the widened gap. The TAP pocket is twice as wide as in the six-lane part and holds the same unit.

Pad ring
~~~~~~~~

The 64 pads keep the six-lane order and sides. The die is 27 um wider than the pad row needs, so the slots are
spread evenly along each side rather than packed from the corners:

.. code-block:: none

   p = (D - 2 x 320) / 20 = (2,268 - 640) / 20 = 81.40 um
   slot i centered at 320 + (i + 0.5) x p from the die's west or south edge, rounded to the whole micron

The ``core_clk`` and TAP groups on the south and north sides take the same pitch about the trunk gap, with
``core_clk`` and ``tap_tck`` at 1,393 um. Neighbouring pads are 1 um or 2 um apart, so no pair that the kit's rules
Cnt.b and TV2.b forbid to abut touches, and no pad leaves its slot. :doc:`integration` (Eight-lane part) lists the
position of every pad.

Spare cells and revision ties
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare clusters and the revision tie pairs are placed by the part's own flow after the clock tree and its
repairs, not by an ECO. The stage fills the free sites with fillers, runs the spare placement of release 1.1
(``flow/eco1/spares.tcl``), which places cells in filler space only, and takes the fillers out again before routing
(``flow/lanes8/spares_fill.tcl`` and ``spares_unfill.tcl``). The clusters follow the cover rule of release 1.1 under
Spare cells: every standard cell within 120 um of a cluster, and a second cover at 90 um over the control units. The
revision ties are held through the tie repair of the floorplan, which would otherwise give every load a renamed tie
of its own, and the spare placement puts each pair side by side beside its load in the TAP pocket.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Run 17
   * - clusters
     - 93 (81 for the 120 um cover, 12 more for the control units)
   * - spare cells
     - 1,207, 2.27% of 53,170 standard cells, with 463 ties
   * - reach to the nearest cluster
     - median 72.8 um, largest 128.6 um, 99.94% of cells within 120 um
   * - clock leaves added for spare flops
     - 72
   * - spare gate test enables on a tie
     - 10
   * - revision tie pairs
     - 4, at (1,332.96, 1,769.04) to (1,355.52, 1,750.14) um on the die

Detailed placement after the fillers are removed moved no cell. The spare flops are not in the scan chains.

Clock tree
~~~~~~~~~~

The tree keeps the six-lane structure under Clock tree: the trunk from the south pad through the gap, the root level
with the middle of the core and the five gates at the root. The leaves are then sized by their sinks' arrival and the
dummy loads are taken to the smallest cell of their kind, as release 1.2 did as an ECO (see Power recovery), but in
the clock-tree stage of this part, before the timing repair. The limits are those of the six-lane part.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, slow corner
     - Run 17
     - Limit
   * - root on the die
     - (1,392.68, 1,134.00) um
     - \-
   * - sinks
     - 4,885
     - \-
   * - arrival before balancing
     - 1.792 to 3.041 ns
     - \-
   * - delay cells added to balance
     - 197
     - \-
   * - insertion delay
     - 3.097 ns
     - 3.5 ns
   * - skew
     - 0.277 ns
     - 0.6 ns

These are the figures of the built tree after legalization, before the leaves are sized and before any repair. The
leaf sizing then took 726 of 739 leaves to smaller buffers (661 to ``sg13g2_buf_8``) and 322 dummy loads to drive 1,
which moved the mean arrival from 2.986 ns to 2.966 ns on the placement estimate, with skew 0.319 ns.

Placed timing and scan
~~~~~~~~~~~~~~~~~~~~~~

Placed timing at the slow corner, with scan flops, clock gates, OCV and uncertainty, must be within 5% of the period
(-0.43 ns) before the clock tree is built, as for the six-lane part. ``flow/lanes8/place_timing.tcl`` reports the
worst path of each clock and of the paths that the eight-lane placements of runs 2 and 3 missed on, in each mode.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Mode
     - Worst setup (ns)
     - Path
   * - func
     - +0.013
     - ``u_metric.g_branch[0].best_m[31]`` to ``u_diversity.weak_m[30]``
   * - capture
     - -0.178
     - ``adc_frame`` to ``u_capture.hold[26]``
   * - bist
     - +0.013
     - as in func
   * - shift
     - +13.404
     - ``u_capture.smp_valid`` to ``out_data[0]``
   * - tap
     - +25.326
     - ``u_tap.tdo_en_reg`` to ``tap_tdo``

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Watched path, func
     - Run 17 (ns)
     - Earlier eight-lane placements (ns)
   * - metric unit into the weaker-peak register ``weak_m``
     - +0.013
     - +0.07, scratch placement with ideal clocks
   * - ``replay_busy`` into ``diversity``
     - +6.691
     - -3.93 into ``strong_m`` (run 3)
   * - ratio compare into the weights ``result_w_b``
     - +2.215
     - -1.36 (run 2)
   * - into the stronger-peak register ``strong_m``
     - +3.202
     - \-
   * - into coefficient column 3
     - +1.887
     - \-
   * - from lane column 3 into the metric unit
     - +1.240
     - \-

Every mode is within the allowance. The peak to weaker-peak path is now the worst of the part in func and bist mode.
``out_clk`` keeps +5.673 ns and ``adc_clk`` +103.500 ns. These figures are from the placement that run 17 built on,
after the revision ties were held through the tie repair of the floorplan. The placement before that fix read
-0.011 ns in func and bist and -0.061 ns in capture, on the same paths.

The part has 4,963 scan flops (the 65 ``tap_tck`` flops stay out of scan), so by the rule under Scan chains chains 0
to 2 hold 621 flops and chains 3 to 7 hold 620, and a shift of one pattern takes 621 cycles, 24.8 us at 25 MHz. Run 17
stitched them with six lockup latches.

Closure
~~~~~~~

Run 18 kept run 17's placement and tree and ran the part's stages again from the leaf sizing, with four changes of
the part's own flow (``runs/lanes8_closure.rst``). After the leaf sizing, ``flow/lanes8/clock_slew.tcl`` takes every
buffer that drives a clock pin over 120 ps at the slow corner one size up, which took 41 buffers up and the worst
clock-pin slew on the placement estimate from 0.205 ns to 0.118 ns at an unchanged mean arrival of 2.97 ns. After
the repairs, ``flow/lanes8/reset_tree.tcl`` builds the TAP's reset tree again as two levels, one ``buf_8`` for each
group of up to eight sinks under the reset gate and its inverter, each copied once, in place of a chain of fanout
buffers five deep. After the spare placement, ``flow/lanes8/spares_clock.tcl`` moves the spare flops and clock
gates off the tree's delay cells and slow leaves onto leaves of the tree proper with room by slew (120 ps) and load
(80 fF), or onto a ``buf_8`` leaf of the cluster's own (``spare_cNN_leaf``, six in run 18). The ECO rounds run in
func, capture, bist, shift, tap and func mode through ``flow/lanes8/eco.tcl``, which keeps the repairs off the global
routes that a round does not hold (``RSZ-0074``) and reads the constraints again after the extraction. After the
hold stage the drive stage runs again on the hold stage's extraction with the fill grounded
(``flow/lanes8/drive_again.tcl``), and ``flow/lanes8/supplies.tcl`` joins the supplies of held cells. From commit
35fb2f9 on, the drive, hold and second drive stages first give every SRAM input at or over 80% of its own slow-corner
Liberty slew limit a ``buf_8`` halfway along its net (``flow/sram_slew.tcl``), and a final SRAM drive stage
(``flow/sram_drive.tcl``) applies the same rule after the supplies, on the extraction with the GDS fill grounded,
before the finish. Run 20's layouts were made before that commit.

The figures of the closed layout (run 18, ``make signoff-lanes8``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 18
     - Limit
   * - setup at sign-off, slow corner, func, capture and bist
     - +0.158 ns
     - 0
   * - hold at sign-off, worst mode and corner
     - +0.050 ns (shift, fast)
     - 0
   * - setup and hold with the fill grounded
     - +0.045 / +0.049 ns
     - 0
   * - reset bound into the TAP with the fill grounded
     - +0.087 ns
     - 0
   * - insertion and skew, slow corner
     - 2.667 / 0.428 ns
     - 3.5 / 0.6 ns
   * - clock-pin slew, slow / typical / fast corner
     - 87.5 / 79.0 / 41.2 ps
     - 150 ps
   * - hold buffers
     - 0.70% of cell area
     - 8%
   * - static IR drop at full load
     - 0.31%
     - 1.6%
   * - power at full load, typical corner (estimate)
     - 52.96 mW
     - \-
   * - idle power
     - 4.5%
     - 15%

The worst setup path with the fill grounded is the metric unit's squarer (``round_q`` to ``power_q``) in func,
capture and bist mode.

Version 2 of the part, with release 2.0's logic, and release 2.0 of part 0x5044 are laid out by the same stages in
run 20, where the second drive stage is a make target of its own (``runs/release_2_0.rst``). Their figures at
sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, run 20
     - Part 0x5044
     - Part 0x5048
     - Limit
   * - setup at sign-off, slow corner, func, capture and bist
     - +0.214 ns
     - +0.161 ns
     - 0
   * - hold at sign-off, worst mode and corner
     - +0.051 ns (fast)
     - +0.053 ns (fast)
     - 0
   * - setup and hold with the GDS fill grounded
     - +0.055 / +0.064 ns
     - +0.009 / +0.029 ns, one SRAM input at 0.609 ns of slew (fails)
     - 0, slew 0.595 ns
   * - insertion and skew, slow corner
     - 2.446 / 0.472 ns
     - 2.587 / 0.408 ns
     - 3.5 / 0.6 ns
   * - clock-pin slew, slow / typical / fast corner
     - 79 / 54 / 37 ps
     - 71 / 48 / 33 ps
     - 150 ps
   * - hold buffers
     - 0.71% of cell area
     - 0.67%
     - 8%
   * - static IR drop at full load, VDD / VSS
     - 0.27% / 0.29%
     - 0.31% / 0.35%
     - 1.6%
   * - power at full load, typical corner (estimate)
     - 46.70 mW
     - 53.34 mW
     - 46.8 mW (goal of part 0x5044)
