Design review
=============

Before RTL work the plan of ``pdet`` was checked against the requirements by working concrete cases through it:
area and pad counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. Every row below is a fault that was shown with a failing case. The fix is part of
:doc:`spec` and :doc:`interface`, and the last column names the testbench run (``+test=NAME``), the script on the
final netlist or the flow run (numbered as in the run table under ``runs/``) that covers it. R1 to R10 were found in
the plan itself, and R11 to R15 while the specification was written. R16 to R20 came later, from the testbench, the
kit's rule deck and placement, and each of them changed the design. E1 to E5 come from the review of the release 1.1
plan, which adds the revision code in metal and the spare cells as an ECO on the final database of release 1.0
(:doc:`releases`). D1 came from a reading of the RTL against the specification after release 1.1, and it changed the
documents only. P1 to P4 come from the review of the release 1.2 plan, which recovers power by resizing cells in place
on the final database of release 1.1 (:doc:`spec`, Power recovery). M1 to M5 come from the review of the release 1.3
plan, which keeps a coefficient word at the start of a march by a change in metal alone on the final database of
release 1.2 (:doc:`releases`, Release 1.3). Run 16, which covers most of them, is the release run of release 1.3. L1
to L4 come from the review of the plan of the eight-lane part ``pdet_lanes8``, a new layout of release 1.3's logic
with LANES = 8 (:doc:`spec`, Eight-lane part), and run 17 is its first pass.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - On a tester or a booting host ``adc_clk`` is stopped, so the array and replay gates never open. No SRAM is
       clocked during the 10,240-cycle march, every pass bit reads fail on a good die, and all 192 coefficient
       writes are lost.
     - high
     - Each gate's enable is its unit's activity OR ``bist_mode``, and the array gate's also a pending coefficient
       write. ``A_CLK`` and ``A_BIST_CLK`` share one gated net.
     - bist with ``adc_clk`` held low. idle, which loads the coefficients with ``adc_clk`` stopped and then detects
       at the model's index. BIST read-back through the TAP on the final netlist.
   * - R2
     - ``spi_miso`` and ``irq`` as one-cycle paths leave 4.08 ns for 4.65 ns of register, wire and 5 pF pad, and
       fail by far more when counted from the clock pin. The output bus fails by 19.8 ns as a one-cycle path.
     - high
     - SPI, interrupt and reset budgets count from the mean clock arrival. ``spi_miso`` and ``irq`` carry a
       two-cycle setup exception, the output bus a multicycle of 4 core cycles, each backed by an assertion.
     - func timing at the slow corner in sign-off. The assertions in every run. regs checks MISO stable 35 ns after
       each falling SCLK at 10 MHz.
   * - R3
     - Both flops of each ``reset_sync`` sit in the chains. Shifting 0011 with ``rst_n`` high clears the whole
       domain when a 0 reaches the second stage, so ``scan_out`` shows zeros. The receiver reset bit does the same.
     - high
     - In test mode each ``reset_sync`` passes ``rst_n`` straight through and the receiver reset is held off.
     - Chain shift of every chain on the final netlist, ``rst_n`` high, pattern longer than the chain plus four.
       CI scan check that no asynchronous reset comes from a scan flop in test mode.
   * - R4
     - With TCK stopped and ``tap_trst_n`` floating, the 4-bit instruction register is random after ``rst_n``.
       About one power-up in eight decodes SCAN or BIST_CTRL, and in four-state simulation every output goes X.
     - high
     - ``rst_n`` also resets the TAP, a stated deviation from IEEE 1149.1.
     - Four-state run with ``rst_n`` alone (TCK stopped, ``tap_trst_n`` high), checking ``test_mode``,
       ``bist_mode`` and ``scan_en`` at 0 and no control output X. tap.
   * - R5
     - A 16-bit squarer in each of 16 lane outputs needs at least 432 cells, about 900 as mapped. The metric unit
       grows to 8,700 to 17,000 cells against 4,500 and the core by up to 140 um.
     - high
     - Lane k runs k cycles behind lane 0 (192 extra flops), and one rounding and squaring pipeline per branch takes
       the lanes in turn. The 7-cycle decision latency is kept.
     - ``metric`` synthesized alone at the first count. The decision-latency assertion in every run, and the
       model's cycle count in select and mrc.
   * - R6
     - After a receiver reset in mid-packet the history still holds 95 old samples. The first sweep correlates
       them against a fresh floor, detects, and replays a pre-reset fragment. After power-up and BIST the history
       is random or the march background.
     - medium
     - A fill count per branch, restarted by every reset, BIST and ADC restart, masks detection and floor updates
       until it reaches 96 plus ``LEAD_IN``.
     - resets (receiver reset in mid-preamble, then noise alone, no detection and no ``out_valid``). noise. The
       four-state run with 200 noise frames after ``rst_n``.
   * - R7
     - Writing two samples per packet word keeps sample 2m in a register for 96 cycles. Once the replay catches up,
       every other word of the packet is 1.7 ms old.
     - medium
     - Each sample is written on arrival into its own half word under the bit mask.
     - long_replay (at least 4,000 ramp samples against the model, ``out_valid`` once per 12 ``out_clk`` cycles
       after catch-up).
   * - R8
     - ``sg13g2_IOPadOut`` pads have no enable. MISO drives while the host talks to another slave, and TDO drives
       in every TAP state.
     - medium
     - ``sg13g2_IOPadTriOut16mA`` for both, enabled while ``spi_cs_n`` is low and in Shift-IR and Shift-DR.
     - regs (MISO high impedance within 30 ns of ``spi_cs_n`` rising). tap (TDO high impedance outside the shift
       states). The four-state run.
   * - R9
     - At y = 1,229 the top of ``u_pkt_a0`` lies at 1,420.34 um, past a 1,420 um core, and placement rejects
       the macro.
     - medium
     - Every macro position is computed from the core size and the LEF size.
     - CI floorplan check that every macro lies inside the core.
   * - R10
     - The north pocket between ``u_coef`` and ``u_pkt_a0`` is 58.5 um wide, about 12,350 um2, against about
       42,400 um2 for TAP and BIST.
     - medium
     - Only the TAP controller sits there. The BIST controller goes into the metric band and each comparator beside
       its macro's ``A_DOUT`` registers. Regions are sized from the synthesized areas.
     - CI check of each unit's placed bounding box and region density after global placement.
   * - R11
     - SUN-FSK at 50 kb/s repeats its 01 preamble every 48 samples, and a 12.5 kHz offset turns the phase by half
       a cycle in 48 samples. If the peaks of A and B come from sweeps 48 samples apart, c_B = -c_A, the MRC
       weights cancel and y = 0 for the whole packet.
     - high
     - Each branch's entry also keeps the other branch's value from the same sweep and hypothesis, and both
       weights and the start come from the stronger branch's entry.
     - review (case ``mrc_phase``).
   * - R12
     - An ADC stop during the observation window or a replay leaves the window open or the replay waiting for
       samples, and the next packet is lost.
     - medium
     - A stream stop cancels the window and ends a replay at an ``out_clk`` fall with ``PKT_TRUNC`` and an
       interrupt. The gates close after that.
     - review.
   * - R13
     - After a reset the floor is trained on the random or stale history, which sits about 19 dB above the
       receiver noise. The threshold is then too high for the next packets.
     - medium
     - The floor is updated by full sweeps only, loaded from the first, and detection waits for 16 further
       updates.
     - resets, and review (case ``floor_restart``).
   * - R14
     - A receiver reset while a packet is sent clears the divider of ``out_clk`` and can leave a runt pulse, which
       the host may take as a clock edge.
     - medium
     - ``out_port`` and its divider are outside the receiver reset, which asks for a stop at the next normal
       ``out_clk`` fall.
     - review.
   * - R15
     - A 5 pF board load exceeds the output pads' Liberty limit of 2.10 pF (2.22 pF tri-state) at the slow corner,
       and its 2.1 ns edge exceeds the 1.2 ns default transition limit, so the electrical check fails on all 21
       outputs.
     - medium
     - Each output pad's ``pad`` pin is listed as a macro pin in the sign-off configuration, with the board load as
       its reason. The load lies inside the pads' delay tables.
     - electrical check in sign-off.
   * - R16
     - Capture registered the ADC pins ahead of the frame assembly, so a frame completed one ``adc_clk`` edge after
       its Q_B word. When the ADC clock stops after the last frame of a stream, that frame is never stored.
     - medium
     - The frame assembly takes the pins directly and completes the frame on the edge that samples Q_B.
     - ``CNT_STORED`` against the frames sent in fast_adc and idle, and the five counters of every case run.
   * - R17
     - The plan's enable of the replay gate (a sample write, a replay, ``bist_mode``) is low in the commit cycle
       unless a sample arrives in it. The one-cycle ``commit`` falls while the replay clock is stopped, and the
       packet is never sent.
     - high
     - ``commit`` is part of ``replay_active``, which opens the gate.
     - Every run with a commit: select, mrc, workload, long_replay, review.
   * - R18
     - The replay ended on the one-cycle ``stream_stop`` pulse. An ADC stop inside the four cycles of a branch
       decision had passed before the commit, so the replay started after the stream had stopped and waited for
       samples that never came.
     - medium
     - The replay ends on the ``stream_stopped`` level. Such a packet ends at once with ``PKT_TRUNC`` and no
       ``out_clk`` edge.
     - review (ADC stop inside the window and during a replay). No run yet places the stop inside the decision
       cycles themselves.
   * - R19
     - Abutting I/O pads break the kit's rules Cnt.b and TV2.b where an IOVDD pad is followed by an input, IOVSS,
       VDD, VSS or IOVDD pad, or a VDD pad by VDD or IOVDD. The planned slots abut IOVDD and ``adc_frame`` (west),
       IOVDD and VDD (north) and IOVDD and ``rst_n`` (south). IHP DRC allows no waiver.
     - high
     - A 1 um I/O filler between such pads. Every later pad moves on by 1 um, and the west side sets the die at
       2,241 um.
     - The kit's deck, run flat on every ordered pair of abutting pads with and without the filler. The floorplan
       log of run 5 (17 pads moved). DRC of the chip in sign-off, not yet run.
   * - R20
     - ``replay_busy`` crossed the die from the output port at the east edge into the window logic in the middle
       band, followed by two 32-bit compares in series. Placement missed setup by 3.93 ns on that path (run 3).
     - high
     - ``replay_busy`` and ``stream_stop`` are registered in ``diversity`` and the compares run in parallel. A
       detection within one cycle of a replay's start or end is classed by the previous value of ``replay_busy``,
       which the reference model treats as timing dependent.
     - Placement timing at the slow corner, with the path at +6.71 ns in a LANES = 8 placement and core_clk met in
       runs 4 and 5 (+0.024 ns in run 5). These rest on placement parasitics and are estimates until routing.
   * - R21
     - Idle power measured 25.5% of full load on the final netlist of run 6 (typical corner, extracted, idle and
       workload runs of the testbench), against 15%. The register file (2.62 mW) and the core side of capture
       (1.99 mW) ran on the free branch with their clock pins toggling every cycle, and the free branch's part of
       the tree drew most of the 5.05 mW of clock power in idle. Logic behind the three gates drew under 0.01 mW.
     - high
     - Two more gates at the root, ``u_cg_regs`` and ``u_cg_capture``, whose enables are the conditions under which
       any of their registers changes (doc/spec.rst, Clock gating). They also open in reset, which a two-state
       simulation otherwise never applies to a gated register.
     - ``scripts/idle_power.sh`` on the final netlist of run 10: 2.132 mW idle against 37.114 mW at full load,
       5.7%. All bench runs pass on the RTL with the gates, and the sign-off's equiv and rtl checks prove the
       netlist against it.
   * - R22
     - The floorplan stacks both history SRAMs, 784 um wide, under the branch A lanes with their pins up, so the
       pins of ``u_hist_b`` face the channel under ``u_hist_a``. The sequencer was not fenced, and the placer split
       it between that channel and the rows above. Runs 9 to 11 lost 1.25 ns between placement and the routed
       extraction, on nets that went round the macro at up to four times their placed length.
     - high
     - The sequencer is fenced with the branch A lanes, above ``u_hist_a``, so that only register-to-register wires
       cross the macro (every input of both history SRAMs is a sequencer register). Repair before routing uses a
       slew target, a setup margin and wire capacitance scaled to the sign-off's extraction. No RTL change.
     - Run 13: the routed database read +0.209 ns before any ECO, against -1.232 ns in run 10
       (``runs/closure_pass.rst``).
   * - R23
     - The sign-off's extraction reads neither the database's metal fill nor the fill that the GDS adds 0.5 um from
       the wires. Timed with the fill as grounded shapes, run 10 missed setup by 0.795 ns on 111 endpoints and had
       10 pins over a slew or load limit.
     - high
     - Every ECO round and the drive and hold stages repair setup and loads on an extraction with a trial fill on
       the ground net, and ``make check-fill-timing`` times the final layout with its GDS fill. A wider keep-out
       alone left Metal2 and Metal3 under their window density.
     - Run 13 with its fill grounded: +0.056 ns setup, no pin over a slew or load limit (``make check-fill-timing``).
   * - E1
     - The scan stitch takes every scan flop. A spare flop with its clock on a tie lands in mid-chain with no lockup
       latch and never shifts, so every bit behind it reads constant. Left out of the chains with a tied clock, it
       leaves unclocked clock pins for the constraint checks, and a later metal change must tap a leaf that the tree
       built full at 8 loads.
     - high
     - The change is an ECO on the final database of release 1.0, so the chains are not stitched again. Each spare
       flop and spare clock gate is clocked now, on a leaf of the ``core_clk`` tree with room or on a new leaf
       buffer at the depth of its neighbours. The spare gate's test enable is on the ``scan_en`` tree where a net of
       it lies within 60 um, and otherwise on a tie with the nearest net named for the later change. The
       unstitched spares are listed as untested cells in :doc:`test`.
     - Sign-off of ``pdet_eco1`` (constrained, clocks, electrical). The scan shift simulation on the final netlist
       of the ECO.
   * - E2
     - A cluster of the planned mix has about 25 tied inputs, against a fanout limit of 8 on a tie cell. The
       floorplan's tie repair gives every load its own tie, which renames the revision ties and breaks their pairs.
     - high
     - Several ties per cluster, of both polarities, with at most 8 loads each. Each revision bit has a tie-high
       and a tie-low cell side by side, so one Metal1 or via change flips it. The ECO places all of them, after the
       tie repair of the base flow.
     - Electrical check of the ECO layout in sign-off. The IDCODE read in both acceptance simulations.
   * - E3
     - A base-layer comparison of the project's own fails on every run if it wants every layer of the kit's layer
       map, which names hundreds of layer and purpose pairs that this GDS never uses. The flow's own map names no
       front-end layer, so a GDS without its front end would pass. The change also had no sign-off configuration.
     - high
     - No comparison of the project's own. ``signoff/pdet_eco1.toml`` has the same locked limits, a ``[frozen]``
       table from the final database of release 1.0 that keeps placement, pins, pin order and outline, and the goal
       ``cells_moved`` = 0. The RTL and test changes are patches in ``eco/eco1/``.
     - ``signoff run signoff/pdet_eco1.toml`` (frozen, goals).
   * - E4
     - Release 1.0 holds +0.056 ns of setup with its fill grounded, and run 10 lost 0.85 ns to the fill alone. An ECO
       that extracts and times before it redraws the fill around a few hundred um of new wire can use up that
       margin without any figure showing it.
     - high
     - The ECO draws the fill first and extracts with it grounded, as the ECO, drive and hold stages of the base
       flow do. The grounded-fill timing and the fill density are checked on the ECO layout.
     - ``make check-fill-timing`` and ``make check-fill-density`` on the ECO layout in the release run.
   * - E5
     - The core side is sized from the cell area at 53% and rounded to the 30.24 um grid. About 16,000 um2 of
       spares counted at sizing move the core one step up, to 2,195,613 um2 against the locked 2,106,911 um2.
     - medium
     - The ECO keeps the outline of release 1.0, so the core is not sized again. Placed utilization rose from
       60.6% to 61.9% in run 14, somewhat more than the one point expected, because every cluster holds all twelve
       kinds and its ties (267 um2 on average).
     - The outline goals (``core_area_um2``, ``die_area_um2``) and the ``[frozen]`` outline of ``pdet_eco1``.
   * - D1
     - The specification (Resets, Each reset alone) held a coefficient write during the receiver reset or BIST
       pending until release, with ``COEF_BUSY`` at 1. The RTL writes it at once, since the coefficient port and
       ``u_coef`` are on the chip reset alone, and holds it only while the march owns the SRAM ports. Loaded with
       ``CTRL`` = 0x0002, a word reached ``u_coef`` two core cycles after its fourth ``COEF_DATA`` word, and
       ``STATUS`` read 0x0008 where the row gave 0x0018. No bench run loaded a coefficient during either reset.
     - documentation, no change of silicon
     - The specification row and the coefficient rows of :doc:`interface` (Requests that meet, Test access port)
       say what the RTL does in each case. Releases 1.0 and 1.1 are unchanged.
     - regs and bist (``tb/README.rst``, Coefficient words), which pass on the RTL of releases 1.0 and 1.1.
       ``make bench-coef-fault``, in which both fail on a copy of the RTL whose write waits for the release.
   * - P1
     - Sizing every clock leaf for the smallest drive within the slew limit delays the mean ``core_clk`` arrival, and
       the ``rst_n`` bounds to the TAP and ADC reset synchronizers, which count from the register nearest the mean
       arrival, lose every picosecond of it. That path is release 1.1's worst with the fill grounded (+0.013 ns).
       Every leaf at ``buf_4`` under its unchanged parent moves the mean 20.5 ps later and takes setup with the fill
       grounded from +0.013 ns to -0.050 ns. Resizing the levels above the leaves as well costs about 50 ps more a stage.
     - high
     - Each leaf takes the smallest buffer at which its sinks arrive no later than in release 1.1, and the mean
       arrival at the slow corner is budgeted at release 1.1's value or earlier. The pad driver, trunk, root drivers,
       split buffers and the levels above the leaves keep their size. The resized database is timed in every mode at
       both corners on release 1.1's extraction with the fill grounded before any net is routed, the two reset bounds
       among the figures, and the stage times the routed result again.
     - The timing step of ``make eco2`` before routing and after it, sign-off slack in every mode,
       ``make check-fill-timing`` and ``make check-clock-tree`` on the layout of release 1.2 (run 15), and the mean arrival
       before and after in the run record.
   * - P2
     - The goal rested on a register clock-pin slew of 0.065 ns from release 1.0, while release 1.1 reads 138.6 ps
       at a spare flop behind a ``buf_16`` leaf against the 150 ps limit at the typical corner, and on leaves that
       cannot shrink. A ``buf_16`` leaf that becomes a ``buf_4`` saves about 14.6 uW at full activity, so the 5.2 mW
       of the goal needs about 360 active leaves at ``buf_4``, and the leaves behind the register gate, rarely open
       at full load, give almost nothing.
     - high
     - The power of release 1.1 is broken down leaf by leaf (size, load, wire, gate above, activity, slew and
       arrival), the spare leaves keep their size, and the expected saving comes from the leaves that can shrink at
       unchanged arrival. They give 4.55 mW, 0.69 mW short, because a ``buf_4`` is 20 to 30 ps slower than a
       ``buf_16`` into 36 fF. The plan names the shortfall and makes it up with the dummy loads of the tree (1.43 mW)
       and the logic (0.13 mW).
     - The breakdown in :doc:`spec` (Power recovery) and ``runs/power_recovery.rst``, and sign-off ``power`` with the
       ``power_mw`` goal of ``pdet_eco2`` (run 15: 45.97 mW).
   * - P3
     - Allowing the SRAM clock pins a 150 ps slew raises the hold requirement of ``A_ADDR`` at the slow corner from
       0.831 ns to 0.913 ns, and of ``A_WEN``, ``A_REN`` and ``A_MEN`` by about 80 ps, on 154 address and control
       pins whose only repair is delay cells in the 25 um strips at the macro edges, which are already full.
     - high
     - The seven SRAM clock nets and their buffers keep their size, so the macro clock pins keep release 1.1's slew
       and arrival.
     - Sign-off slack (hold at both corners) and electrical on the layout of release 1.2 (run 15).
   * - P4
     - Downsizing logic by setup slack alone picks the drivers of SRAM inputs, since the write pins are bound by hold
       and every cell before them has several ns of setup slack. Those nets carry at least 85 fF, about 9% more with
       the fill grounded, and a ``buf_1`` drives 90 fF with a 0.575 ns slew at the slow corner against the pins'
       0.5952 ns limit.
     - high
     - Logic keeps every net within 90% of its pins' slew and load limits at the slow corner with the fill grounded,
       no gate on a net into or out of a macro pin is resized, and the drive, load-drive, clock-drive and hold
       buffers and the SRAM output buffers stay as they are.
     - Sign-off ``electrical`` and the electrical items of ``make check-fill-timing`` on the layout of release 1.2 (run 15).
   * - M1
     - The routing of the earlier ECOs removes the whole wire of every changed net and routes it again, and the
       detailed router moves neighbouring nets as well. Release 1.1 routed 736 nets and the frozen check counted
       1,172 rerouted, release 1.2 routed 4,032 and it counted 4,466, with 21 antenna breaks on SRAM output nets that
       the router had moved aside. In a metal-only change every moved net on Metal5 or Via4 breaks a held layer, and
       a moved net that breaks the antenna rule cannot be mended, since no diode can be added.
     - high
     - Only the changed nets are routed, on Metal1 to Metal4, and the wiring of every other net is held. A net is
       trimmed at its moved pins where that is shorter. The goal ``nets_rerouted`` is the number of nets that the
       patch changes plus one, because the frozen check counts the database fill as a net: 20 for the 19 changed
       nets.
     - The frozen figures of ``pdet_eco3``, which read 20 of at most 20 rerouted nets on the databases of run 16, and
       the layer comparison of the GDS of releases 1.2 and 1.3 (``make check-mask-diff``) in run 16.
   * - M2
     - Release 1.1 joined spare ``SCE`` pins to nets of the scan-enable tree, and two tree buffers then broke the
       antenna ratio on Metal4 (202 and 228 against 200). Jumpers alone mended neither, diodes did. A
       ``sg13g2_nor2_1`` input has about 0.24 um2 of gate, so about 48 um2 of unprotected metal breaks it. A spare
       whose inputs hang on long branches of the ``go`` and ``bist_en`` nets repeats that case with no diode to add.
     - medium
     - The spare's inputs join their nets beside the drivers in ``mbist``, from the nearest cluster, and the long new
       net is driven by the spare buffer's output, so every long wire carries its driver's diffusion. Jumpers within
       Metal1 to Metal4 take what is left, and a break that remains is reported.
     - The sign-off antenna check of ``pdet_eco3`` in run 16.
   * - M3
     - A word whose fourth ``COEF_DATA`` word lands 4, 3 or 2 core edges before the march takes the SRAM ports is
       written at once, and the march's first element then writes all 256 coefficient words within about 2.2 us. A
       rule that every word must be read back by a search fails on a correct release 1.3 for those positions, and
       for any abandoned march that has passed the word's address.
     - medium
     - The bench states the outcome for each position. Before the take the word is written (``COEF_BUSY`` 0 at the
       next read, no ``COEF_DROP``) and then overwritten. From the take on it is held (``COEF_BUSY`` 1), written
       after the hand-back and read back by a search.
     - The case in the ``tap`` run of the patched bench of release 1.3, and ``make bench-march-edge-fault``, which
       requires the case to fail on the RTL of release 1.2.
   * - M4
     - The lost word's fourth ``COEF_DATA`` word arrives two core edges after the Update-DR. A host that reads
       ``COEF_BUSY`` 0 before a board test controller starts a march, and then sends its next word onto that edge,
       still loses it, so checking ``COEF_BUSY`` first does not protect chips of versions 1 to 3 of part 0x5044.
     - medium
     - On chips of versions 1 to 3 of part 0x5044, reload the coefficient table after any march, and where one controller drives
       both the TAP and SPI, send no coefficient word from the ``BIST_CTRL`` Update-DR until ``BIST_STATUS`` reads
       done.
     - No run, since these are rules for software and test programs: :doc:`integration` (Coefficients around a
       march) and :doc:`test` (Memory BIST).
   * - M5
     - The fill of Activ, GatPoly and Metal1 to Metal5 is drawn in the GDS alone, so the frozen check's
       ``base_layers`` and ``layers``, which compare databases, see none of it, and the earlier ECO stages draw it
       again over the whole chip. Filler cells hold Activ, GatPoly, Cont, pSD and NWell, and the frozen comparison
       leaves fillers out. A changed filler or a redrawn held fill shape passes every check, so a change of a held
       mask would go unmeasured.
     - medium
     - The fill of release 1.2 is copied on every layer that the change does not touch, and drawn again on Metal1 to
       Metal4 only where new wires need room. The GDS of releases 1.2 and 1.3 are compared layer by layer, every
       layer that differs is listed, and every layer but Metal1 to Metal4 and Via1 to Via3 must be equal.
     - ``make check-mask-diff`` in ``make signoff`` (run 16), and its fault target, which changes a filler and a
       held fill shape and must see the check fail on each.
   * - L1
     - Run 16 took 245 minutes for releases 1.0 to 1.3, and a build and sign-off of the eight-lane part takes about
       210 minutes (release 1.0's 191 minutes with 12% more cells). One ``make signoff`` that rebuilds and judges both
       parts one after the other takes about 455 minutes, too long to run again after a restart or a failed check of
       the part's first layout.
     - medium
     - The release run of the part is ``make signoff-lanes8`` from a clean checkout, which builds and judges the part
       alone. The six-lane releases are shown unchanged by the stage keys of their build folders, which hash every
       input of a stage, and the run's wall time and peak memory are recorded.
     - The release run of the part (``make signoff-lanes8``), not yet run.
   * - L2
     - The part has release 1.3's logic but reads IDCODE version 1, which :doc:`interface` (Requests that meet) gave
       the lost coefficient word at the march start. A test written from that row expects ``COEF_BUSY`` 0 and a lost
       word after a march abandoned by a TAP reset, and fails on a good chip that holds it. The locked bench has no
       case at that edge, because the case came with the test patch of release 1.3, so a bench of locked files and an
       identification patch would leave the fix untested on the part.
     - medium
     - Every row that gives an outcome by version names the part: the word is lost in versions 1 to 3 of part 0x5044,
       and held in its version 4 and in every version of part 0x5048. The part's bench is the locked bench with the
       test patches of eco1 to eco3 and then the part's own, which changes only the identification that it expects
       and the folder of its cases.
     - The ``tap`` run of the part's bench with the march-edge case. The rows of :doc:`interface` (Test access port,
       Requests that meet) and :doc:`integration` (Coefficients around a march).
   * - L3
     - With S = 1,512 um and a die of S + 750 = 2,262 um, the core centered and rounded down to the grid lies at
       (374.88, 374.22), which leaves 54.22 um in the south and 54.88 um in the west between the pads and the core,
       against the 55 um that the core ring and its clearance need.
     - low
     - The die is the smallest whole-micron square that keeps at least 375 um from the core to every die edge after
       the core is rounded to the grid: 2,268 um for S = 1,512 um, with the core at (377.76, 378.00), core_area_um2
       2,286,144 and die_area_um2 5,143,824. The pads are spread evenly along the wider sides.
     - ``flow/lanes8/floorplan.tcl`` and its floorplan in run 17 (core at 377.76 um to 378.24 um from the die edges).
       The part's floorplan check (``make lanes8-ci-flow``) and its outline goals.
   * - L4
     - The timing risk of the plan named the coefficient chains. The eight-lane placements of runs 2 and 3 missed by
       1.36 ns on the ratio compare into the weights (``u_diversity.result_w_b``) and by 3.93 ns on ``replay_busy``
       into ``u_diversity.strong_m``, while the chains have a full cycle per stage. After the fixes, the tightest
       eight-lane path seen was the peak into the weaker-peak register at +0.07 ns, in a scratch placement with ideal
       clocks. A first placement that reads only the coefficient fan-out would miss them.
     - low
     - The first placement of the part reports the paths from the metric unit into ``diversity``, ``replay_busy``,
       the weights and the stronger- and weaker-peak registers, beside coefficient column 3.
     - ``flow/lanes8/place_timing.tcl`` on the first placement (run 17): the metric unit into ``weak_m`` is the worst
       path of func and bist at +0.013 ns, ``replay_busy`` +6.691 ns and the weights +2.215 ns, all within the
       -0.43 ns allowed before the clock tree (:doc:`spec`, Eight-lane part). Estimates from placement parasitics.

Hold buffers are 0.64% of the cell area in run 13 (``scripts/hold_share.tcl``), against the 8% limit and the 1.1% to
3.2% first estimated for the SRAM inputs. Idle power, first estimated at about 18% of full load from the flops of
run 5, measured 25.5% on run 6, 5.7% on run 10 after R21, and 5.8% on run 13. The limit is judged at
the typical corner.
