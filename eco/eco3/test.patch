--- a/tb/README.rst
+++ b/tb/README.rst
@@ -65,10 +65,12 @@
        at their minimum length from random traffic, in each of eight core cycles after a frame's last ADC edge
        and after the Update-DR that starts a march.
    * - ``tap``
-     - none
+     - none, then bench stream
      - IDCODE, Capture-IR, the length and capture value of the data register of all 16 codes, BIST mode per
        instruction, a scan through Pause-DR, the TMS reset, and the chip reset resetting the TAP with TCK stopped.
-       A frame finished in capture mode, which must raise ``CNT_STORED`` by exactly one (see below).
+       A frame finished in capture mode, which must raise ``CNT_STORED`` by exactly one (see below). Then, from a
+       chip reset, 27 march starts with a coefficient word on each core edge from four before to four after the
+       march takes the ports, and a search that reads back the held words (see Words at the start of a march).
    * - ``bist``
      - bench stream
      - The march with ``adc_clk`` held low and every pass bit, a search afterwards that must not find what the
@@ -163,6 +165,14 @@
      - in BIST mode after the march has ended
      - 0x000C
      - at once
+   * - ``tap``
+     - two to four core edges before a march takes the ports
+     - 0x000C
+     - at once, then overwritten by the march
+   * - ``tap``
+     - from one edge before the take to four after
+     - 0x001C, then 0x000C or 0x0008
+     - two core cycles after the march ends or is abandoned
 
 The receiver reset that ends next to a word is the end of BIST mode, because an SPI frame cannot follow a
 ``CTRL`` write within a few core cycles. The bench ends BIST mode with an IR scan to IDCODE and places the
@@ -175,6 +185,50 @@
 overwritten word fails as a bench error. ``STREAM_STOPPED`` reads 1 throughout, because the ADC is stopped or the
 receiver reset holds capture's stream timeout at its reset value.
 
+Words at the start of a march
+-----------------------------
+
+A march takes the coefficient ports on the core edge on which it raises its enable, the third edge after the
+TCK edge in Update-DR that toggles the start. A word lands (``COEF_BUSY``) on the fourth core edge after its
+last SCLK edge and goes out to the memory on the next one. Position 0 is a word that lands on the take, so the
+word at position -1 would go out in the cycle in which the march takes the ports. The chip holds that word
+exactly as one that lands later. Release 1.2 acknowledged it and lost it, with ``COEF_BUSY`` back at 0 and no
+``COEF_DROP``.
+
+After its TAP checks, the ``tap`` run starts again from a chip reset with 27 march starts and places the last SCLK edge and the start toggle on falling ``core_clk`` edges, steps their
+distance from -5 to +3 core cycles, and counts the rising edges between them to confirm each position. Every
+position is run with a march that completes, one that a TAP reset abandons and one that an IR scan to IDCODE
+abandons. For the two abandoned kinds, ``STATUS`` is read within about 120 core cycles of the take, and the
+march is abandoned straight after that read.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 18 22 60
+
+   * - Position
+     - ``STATUS`` after the word
+     - Outcome
+   * - -4 to -2
+     - 0x000C
+     - Written at once, then overwritten by the march's first element. Each word lies below the address that the
+       march has reached when it is abandoned.
+   * - -1 to +4
+     - 0x001C
+     - Held, and written two core cycles after the hand-back (``STATUS`` 0x000C after a complete march, 0x0008
+       after an abandoned one).
+
+The first element writes one address per core cycle from address 0, so an abandoned march has reached at most
+as many addresses as core cycles have passed since the start toggle. The held words of the abandoned marches
+lie at addresses 161 to 172, above every address that those marches reach, and the held word at position -1 of
+the last complete march lies at 160. The run then loads words 173 to 255 and searches with the set at 160, whose
+result depends on all thirteen words at three times the normal level. A held word of the other complete marches
+is overwritten by the next march, so its read-back is ``STATUS`` alone.
+
+The boosted words also detect on the first samples of the burst, which commits a packet of its own before the
+burst's peak. ``PKT_LEN`` is 140, so that the later detections of that group fall inside its replay and the
+replay ends about 35 sweeps before the burst's peak. A detection on a replay's last sweep would leave
+``CNT_DETECT`` and ``CNT_IGNORED`` unchecked.
+
 ADC stop at a branch decision
 -----------------------------
 
--- a/tb/pdet_tb.sv
+++ b/tb/pdet_tb.sv
@@ -78,7 +78,7 @@
       "noise":       run_model_case("noise");
       "regs":        run_regs();
       "resets":      run_resets();
-      "tap":         run_tap();
+      "tap":         begin run_tap(); run_march_edge(); end
       "bist":        run_bist();
       "bist_fault":  run_bist_fault();
       "idle":        run_idle();
--- a/tb/runs_control.svh
+++ b/tb/runs_control.svh
@@ -721,3 +721,233 @@
     tap_instruction(IR_IDCODE);
     wait_status(ST_BIST_MODE, 16'h0000, 5000.0, "BIST mode after IDCODE");
   endtask
+
+  // Coefficient words at the start of a march
+
+  localparam int EDGE_COMPLETE = 0;
+  localparam int EDGE_TAP_RESET = 1;
+  localparam int EDGE_IDCODE = 2;
+  localparam int EDGE_SET = 160;
+  localparam int EDGE_HELD = 13;
+
+  bit edge_kept [0:255];
+
+  // Words at the start of a march, after the TAP checks of the tap run. The case loads the coefficients that it
+  // needs, so it sets only the threshold of the bist run.
+  task automatic run_march_edge();
+    start_run();
+    tap_steps(2, 1'b1);
+    tap_steps(1, 1'b0);
+
+    // set the threshold and start the reference
+    reg_write(R_THRESH, 16'd255);
+    ref_on = 1'b1;
+
+    march_edge_words();
+  endtask
+
+  function automatic string edge_kind_name(input int kind);
+    case (kind)
+      EDGE_COMPLETE: return "march that completes";
+      EDGE_TAP_RESET: return "march abandoned by a TAP reset";
+      default: return "march abandoned by IDCODE";
+    endcase
+  endfunction
+
+  function automatic bit edge_near(input realtime seen, input realtime planned);
+    return seen > planned - 0.01 && seen < planned + 0.01;
+  endfunction
+
+  // The bench's image keeps a copy of its known words, so that an abandoned march can give back the ones
+  // above the address that it reached.
+  task automatic edge_march_start();
+    for (int a = 0; a < 256; a++) edge_kept[a] = !coef_lost[a];
+    coef_march_start();
+  endtask
+
+  task automatic edge_march_abandoned(input int reached);
+    for (int a = reached + 1; a < 256; a++)
+      if (edge_kept[a]) coef_lost[a] = 1'b0;
+    coef_march_end();
+  endtask
+
+  // Start a march with the Update-DR edge of BIST_CTRL at toggle_t. For the IDCODE kind, shift IDCODE in
+  // straight after and wait in Pause-IR, so that the Update-IR edge that ends BIST mode falls at update_t.
+  task automatic edge_tap_start(input realtime toggle_t, input bit then_idcode, input realtime update_t);
+    reg [3:0] captured;
+    bit       tdo;
+    #(toggle_t - 550.0 - $realtime);
+    tap_steps(1, 1'b1);
+    tap_steps(2, 1'b0);
+    tap_step(1'b1, 1'b1, tdo);
+    tap_steps(1, 1'b1);
+    if (!then_idcode) begin
+      tap_steps(1, 1'b0);
+      return;
+    end
+
+    // shift IDCODE and park in Pause-IR
+    tap_steps(2, 1'b1);
+    tap_steps(2, 1'b0);
+    for (int i = 0; i < 4; i++) begin
+      tap_step(i == 3, IR_IDCODE[i], tdo);
+      captured[i] = tdo;
+    end
+    tap_steps(1, 1'b0);
+    if (captured !== 4'b0101) fail($sformatf("Capture-IR gave %b, expected 0101", captured));
+    if (update_t - 250.0 < $realtime) begin
+      fail($sformatf("bench timing: Update-IR cannot fall at %0.1f ns", update_t));
+      return;
+    end
+
+    // leave Pause-IR for Update-IR
+    #(update_t - 250.0 - $realtime);
+    tap_steps(2, 1'b1);
+    tap_steps(1, 1'b0);
+  endtask
+
+  // One march start with the fourth COEF_DATA word landing `position` core edges from the edge on which the
+  // march takes the ports. Both sides pass 2-flop synchronizers: the march takes the ports on the third core
+  // edge after the TCK edge that toggles the start, and the word lands (COEF_BUSY) on the fourth after its last
+  // SCLK edge. Both edges are placed on falling core_clk edges, and their distance is counted in core cycles.
+  task automatic edge_attempt(input int kind, input int position, input int address);
+    realtime   toggle_t;
+    realtime   word_t;
+    realtime   abandon_t;
+    realtime   late_t;
+    int        toggle_edges;
+    int        word_edges;
+    int        abandon_edges;
+    int        seen;
+    int        reached;
+    bit        held;
+    reg [7:0]  status;
+    string     what;
+    held = position >= -1;
+    what = $sformatf("march edge: %s, word %0d at position %0d", edge_kind_name(kind), address, position);
+    tap_instruction(IR_BIST_CTRL);
+    reg_write(R_COEF_ADDR, address[15:0]);
+    for (int f = 0; f < 4; f++) spi_tx[f] = coef_load[address][16 * f +: 16];
+
+    // plan the edges
+    @(negedge core_clk);
+    toggle_t = $realtime + period_ns * $ceil(7500.0 / period_ns);
+    word_t = toggle_t + (position - 1) * period_ns;
+    late_t = (word_t > toggle_t) ? word_t : toggle_t;
+    abandon_t = toggle_t + period_ns * $ceil((late_t - toggle_t + 1150.0) / period_ns);
+
+    // A held word waits in the image for the hand-back, a written one is stored and then overwritten.
+    if (held) edge_march_start();
+    toggle_edges = -1;
+    word_edges = -1;
+    abandon_edges = -1;
+    fork
+      edge_tap_start(toggle_t, kind == EDGE_IDCODE, abandon_t);
+      begin
+        spi_align(71, word_t);
+        spi_frame(1'b0, R_COEF_DATA, 4, -1);
+        if (kind != EDGE_COMPLETE)
+          reg_expect(R_STATUS, ST_BIST_MODE | ST_STREAM_STOPPED | (held ? ST_COEF_BUSY : 16'h0000),
+                     {what, ": STATUS"});
+      end
+      begin
+        @(tap_update_dr);
+        @(posedge tap_tck);
+        if (edge_near($realtime, toggle_t)) toggle_edges = core_edges;
+      end
+      begin
+        repeat (72) @(posedge spi_sclk);
+        if (edge_near($realtime, word_t)) word_edges = core_edges;
+      end
+      if (kind != EDGE_COMPLETE) begin
+        #(abandon_t - $realtime);
+        abandon_edges = core_edges;
+        if (kind == EDGE_TAP_RESET) pulse_resets(TRST_MIN_NS, 1'b0, 1'b1);
+      end
+    join
+    if (!held) edge_march_start();
+
+    // confirm the edge
+    seen = word_edges - toggle_edges + 1;
+    if (toggle_edges < 0 || word_edges < 0)
+      fail($sformatf("bench timing: %s, the start or the word missed its planned time", what));
+    else if (seen != position)
+      fail($sformatf("bench timing: %s landed at position %0d", what, seen));
+    else
+      note($sformatf("%s: last SCLK edge %0d core edges after the start toggle", what, word_edges - toggle_edges));
+
+    // complete the march, or hand the ports back at once
+    if (kind == EDGE_COMPLETE) begin
+      expect_coefficient_state(ST_BIST_MODE | ST_STREAM_STOPPED | (held ? ST_COEF_BUSY : 16'h0000), 1'b0, what);
+      tap_instruction(IR_BIST_STATUS);
+      wait_bist_done(4.0e6, status);
+      expect_bist_pass(status, what);
+      coef_march_end();
+      expect_coefficient_state(ST_BIST_MODE | ST_STREAM_STOPPED, 1'b0, {what, ", after the march"});
+      return;
+    end
+    if (kind == EDGE_TAP_RESET) begin
+      tap_steps(2, 1'b1);
+      tap_steps(1, 1'b0);
+    end
+    wait_status(ST_BIST_MODE, 16'h0000, 3000.0, {what, ": BIST mode after the abandon"});
+
+    // The first element writes one address per core cycle from 0, two edges after the take. Counting from
+    // the toggle bounds the last address that it reached from above.
+    reached = (toggle_edges < 0) ? 255 : abandon_edges - toggle_edges;
+    if (held && address <= reached)
+      fail($sformatf("bench timing: %s, the march may have reached address %0d", what, reached));
+    if (!held && address + 6 > reached)
+      fail($sformatf("bench timing: %s, the march was abandoned before address %0d", what, address));
+    edge_march_abandoned(reached);
+    expect_coefficient_state(ST_STREAM_STOPPED, 1'b0, {what, ", after the abandon"});
+  endtask
+
+  // Words from four core edges before to four after the take, with a march that completes, one that a TAP
+  // reset abandons and one that IDCODE abandons. A word written before the take lies below the address that
+  // each march reaches, so the march overwrites it. A held word of an abandoned march lies in the set at 160,
+  // which the abandoned marches never reach, and so does the last held word of the complete marches. The
+  // search with that set depends on all thirteen.
+  task automatic march_edge_words();
+    int first;
+    note("coefficient words from four core edges before to four after a march takes the ports");
+    reg_write(R_CTRL, 16'h0000);
+    make_synthetic_coefficients(EDGE_SET);
+    for (int w = 0; w < EDGE_HELD; w++) coef_load[EDGE_SET + w] = boosted(coef_load[EDGE_SET + w]);
+
+    // complete marches, the word at the take last
+    for (int p = -4; p <= 4; p++)
+      if (p != -1) edge_attempt(EDGE_COMPLETE, p, 20 + p + 4);
+    edge_attempt(EDGE_COMPLETE, -1, EDGE_SET);
+    tap_instruction(IR_IDCODE);
+    wait_status(ST_BIST_MODE, 16'h0000, 5000.0, "march edge: BIST mode after IDCODE");
+
+    // abandoned marches
+    for (int kind = EDGE_TAP_RESET; kind <= EDGE_IDCODE; kind++)
+      for (int p = -4; p <= 4; p++)
+        edge_attempt(kind, p, (p < -1) ? 10 * kind + 20 + p + 4 : EDGE_SET + 6 * kind - 4 + p);
+
+    // search with the thirteen words
+    note("search with the words held at the start of a march");
+    write_coefficients(EDGE_SET + EDGE_HELD, 96 - EDGE_HELD);
+    expect_coefficients_known(EDGE_SET, "march edge: search");
+    reg_write(R_COEF_BASE, EDGE_SET[15:0]);
+    reg_write(R_WATCH, 16'd16);
+
+    // Keep the early detections of the boosted words inside the first replay and clear of its last sweep,
+    // where a detection would leave CNT_DETECT and CNT_IGNORED unchecked.
+    reg_write(R_PKT_LEN, 16'd140);
+    reg_write(R_CMD, CMD_CLR_COUNTERS);
+    ref_clear_counts();
+    ref_restart(frames_sent);
+    compare_from_now();
+    reg_write(R_CTRL, CTRL_SEARCH_EN);
+    syn_noise = 4;
+    first = frames_sent;
+    add_burst(first + 130, 1 % hypotheses, 40, 40, 40, 1);
+    adc_stream(130 + 96 + 16 + 140 + 60);
+    drain("march edge: search");
+    expect_predicted_packets("march edge: search");
+    expect_reference_counters("march edge: search");
+    expect_peak_index(first + 130, "march edge: search");
+  endtask
--- a/tb/tb_base.svh
+++ b/tb/tb_base.svh
@@ -67,7 +67,7 @@
   localparam [3:0] IR_BIST_CTRL = 4'b0011;
   localparam [3:0] IR_BIST_STATUS = 4'b0100;
   localparam [3:0] IR_BYPASS = 4'b1111;
-  localparam [31:0] IDCODE = 32'h35044001;
+  localparam [31:0] IDCODE = 32'h45044001;
 
   // High impedance as the board sees it. Verilator resolves a tri-state line only in a continuous
   // assignment, so every check reads these two wires.
--- a/tests/sims/bist_tb.v
+++ b/tests/sims/bist_tb.v
@@ -108,8 +108,8 @@
 
         // Read the revision from IDCODE, selected by the TAP reset
         tap_data(32, 32'd0, idcode);
-        if (idcode !== 32'h35044001) begin
-            $display("bist: FAIL, IDCODE reads %h, expected 35044001", idcode);
+        if (idcode !== 32'h45044001) begin
+            $display("bist: FAIL, IDCODE reads %h, expected 45044001", idcode);
             errors = errors + 1;
         end else begin
             $display("bist: IDCODE reads %h", idcode);
--- a/tests/sims/scan_shift_tb.v
+++ b/tests/sims/scan_shift_tb.v
@@ -143,8 +143,8 @@
         // Check IDCODE, then load SCAN
         tap_reset;
         tap_data(32, 32'd0, idcode);
-        if (idcode !== 32'h35044001) begin
-            $display("scan_shift: FAIL, IDCODE reads %h, expected 35044001", idcode);
+        if (idcode !== 32'h45044001) begin
+            $display("scan_shift: FAIL, IDCODE reads %h, expected 45044001", idcode);
             errors = errors + 1;
         end
         tap_instruction(4'b0010, ir_captured);
