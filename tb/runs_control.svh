// Runs on the host interface, resets, TAP and BIST

  localparam int RW_COUNT = 13;
  localparam int RO_COUNT = 17;

  function automatic [6:0] rw_address(input int i);
    case (i)
      0: return R_IRQ_MASK;
      1: return R_DC_SHIFT;
      2: return R_GAIN_SHIFT;
      3: return R_THRESH;
      4: return R_FLOOR_SHIFT;
      5: return R_RATIO;
      6: return R_WATCH;
      7: return R_LEAD_IN;
      8: return R_PKT_LEN;
      9: return R_OUT_SHIFT;
      10: return R_COEF_BASE;
      11: return R_COEF_ADDR;
      default: return R_CTRL;
    endcase
  endfunction

  function automatic [6:0] ro_address(input int i);
    case (i)
      0: return R_ID;
      1: return R_CONFIG;
      2: return R_STATUS;
      3: return R_DET_INFO;
      4: return R_DET_START;
      5: return R_WEIGHT_A;
      6: return R_WEIGHT_B;
      7: return R_DET_PEAK;
      default: return R_CNT_STORED + 7'(i - 8);
    endcase
  endfunction

  // check a count against frame times
  task automatic check_count_window(input [31:0] value, input realtime capture, input string what);
    int loaded_before;
    int upto;
    loaded_before = 0;
    while (loaded_before < frames_sent && frame_done_t[loaded_before] < capture - 200.0) loaded_before++;
    upto = loaded_before;
    while (upto < frames_sent && frame_done_t[upto] < capture + 60.0) upto++;
    if (value < loaded_before - ref_origin || value > upto - ref_origin)
      fail($sformatf("%s: read %0d, expected %0d to %0d frames", what, value, loaded_before - ref_origin, upto - ref_origin));
  endtask

  // Triple every byte of a coefficient word, so that losing the word moves the weights by more than one step.
  function automatic [63:0] boosted(input [63:0] word);
    for (int b = 0; b < 8; b++) boosted[8 * b +: 8] = 8'(3 * int'($signed(word[8 * b +: 8])));
  endfunction

  // check the host's view after a coefficient word
  task automatic expect_coefficient_state(input [15:0] status, input bit dropped, input string what);
    reg_expect(R_STATUS, status, {what, ": STATUS"});
    reg_expect_masked(R_IRQ_STATUS, IRQ_COEF_DROP, dropped ? IRQ_COEF_DROP : 16'h0000, {what, ": COEF_DROP"});
    reg_expect(R_COEF_ADDR, shadow[R_COEF_ADDR], {what, ": COEF_ADDR"});
    if (dropped) clear_irq(IRQ_COEF_DROP);
  endtask

  task automatic expect_coefficients_known(input int base, input string what);
    for (int t = 0; t < 96; t++)
      if (coef_lost[(base + t) % 256]) begin
        fail($sformatf("bench: %s uses word %0d, which a march overwrote", what, (base + t) % 256));
        return;
      end
  endtask

  task automatic expect_peak_index(input int frame, input string what);
    if (pred_count == 0 || pred_peak_n[pred_count - 1] != frame + 95 - ref_origin)
      fail($sformatf("bench: %s has no predicted peak at index %0d", what, frame + 95 - ref_origin));
  endtask

  // Load words 6 to 15 of the set at 96 with the ADC stopped: two during RX_RESET, one of them dropped
  // because SEARCH_EN is set and sent again after the release, and eight as BIST mode ends.
  task automatic receiver_reset_coefficients();
    realtime update_t;
    for (int w = 6; w < 16; w++) coef_load[96 + w] = boosted(coef_load[96 + w]);

    // write during RX_RESET
    note("coefficient words during the receiver reset");
    reg_write(R_CTRL, CTRL_RX_RESET);
    write_coefficients(102, 1);
    expect_coefficient_state(ST_STREAM_STOPPED, 1'b0, "coefficient word during the receiver reset");
    reg_write(R_CTRL, CTRL_RX_RESET | CTRL_SEARCH_EN);
    write_coefficients(103, 1);
    expect_coefficient_state(ST_STREAM_STOPPED, 1'b1, "coefficient word during the receiver reset with search on");
    reg_write(R_CTRL, 16'h0000);
    write_coefficients(103, 1);
    expect_coefficient_state(ST_STREAM_STOPPED, 1'b0, "dropped coefficient word sent again");

    // The receiver reset ends about seven core cycles after the Update-IR edge that ends BIST mode, and a
    // word takes effect three or four cycles after its last SCLK edge. Step k = 4 therefore lands the
    // fourth write in the first core cycle after the release, and the others from four before to three after.
    note("coefficient words in the eight core cycles around the end of a receiver reset");
    tap_steps(2, 1'b1);
    tap_steps(1, 1'b0);
    for (int k = 0; k < 8; k++) begin
      tap_instruction(IR_BIST_CTRL);
      update_t = $realtime + 10000.0;
      for (int f = 0; f < 4; f++) spi_tx[f] = coef_load[104 + k][16 * f +: 16];
      fork
        begin
          #(update_t - 950.0 - $realtime);
          tap_instruction(IR_IDCODE);
        end
        begin
          spi_align(71, update_t + (k - 1) * period_ns);
          spi_frame(1'b0, R_COEF_DATA, 4, -1);
        end
      join
      expect_coefficient_state(ST_STREAM_STOPPED, 1'b0,
                               $sformatf("coefficient word at step %0d around the end of a receiver reset", k));
    end

    // The resets cleared the ring pointers, so the next frame has index 0.
    ref_restart(frames_sent);
  endtask

  task automatic run_regs();
    reg [15:0] value;
    reg [15:0] flags;
    reg [31:0] count;
    realtime   capture;
    int        first;
    start_run();

    // check reset values
    note("reset values");
    for (int i = 0; i < RW_COUNT; i++)
      reg_expect(rw_address(i), reg_reset_value(rw_address(i)), "reset value");
    for (int i = 0; i < RO_COUNT; i++)
      reg_expect(ro_address(i), reg_reset_value(ro_address(i)), "reset value");
    reg_expect(R_CMD, 16'h0000, "CMD reads 0");
    reg_expect(R_IRQ_STATUS, 16'h0000, "reset value");
    reg_expect(7'h13, 16'h0000, "unmapped address");
    reg_expect(7'h19, 16'h0000, "unmapped address");
    reg_expect(7'h1F, 16'h0000, "unmapped address");
    reg_expect(7'h2A, 16'h0000, "unmapped address");
    reg_expect(7'h7F, 16'h0000, "unmapped address");

    // check read-write fields
    note("read-write registers");
    for (int i = 0; i < RW_COUNT - 1; i++) begin
      reg_write(rw_address(i), 16'hFFFF);
      reg_expect(rw_address(i), reg_mask(rw_address(i)), "all ones written");
      reg_write(rw_address(i), 16'h5AA5);
      reg_expect(rw_address(i), 16'h5AA5 & reg_mask(rw_address(i)), "0x5AA5 written");
      reg_write(rw_address(i), 16'h0000);
      reg_expect(rw_address(i), 16'h0000, "zero written");
      reg_write(rw_address(i), reg_reset_value(rw_address(i)));
    end
    reg_write(R_CTRL, 16'hFFFC);
    reg_expect(R_CTRL, 16'h0000, "CTRL unused bits");
    reg_write(R_CTRL, CTRL_RX_RESET);
    reg_expect(R_CTRL, CTRL_RX_RESET, "CTRL.RX_RESET");
    reg_write(R_CTRL, CTRL_SEARCH_EN);
    reg_expect(R_CTRL, CTRL_SEARCH_EN, "CTRL.SEARCH_EN");
    reg_write(R_CTRL, 16'h0000);

    // write read-only registers
    note("read-only registers and unmapped writes");
    for (int i = 0; i < RO_COUNT; i++) begin
      reg_write(ro_address(i), 16'hFFFF);
      reg_expect(ro_address(i), reg_reset_value(ro_address(i)), "after a write to a read-only register");
    end
    reg_write(R_CMD, 16'h0000);
    reg_expect(R_CMD, 16'h0000, "CMD reads 0 after a write");
    reg_write(7'h13, 16'hFFFF);
    reg_write(7'h7F, 16'hFFFF);
    reg_expect(7'h13, 16'h0000, "unmapped address after a write");
    reg_expect(7'h7F, 16'h0000, "unmapped address after a write");
    for (int i = 0; i < RW_COUNT; i++)
      reg_expect(rw_address(i), reg_reset_value(rw_address(i)), "after unmapped writes");

    // send long and cut frames
    note("multi-word frames and spi_cs_n rising mid-word");
    spi_frame(1'b1, R_ID, 3, -1);
    for (int w = 0; w < 3; w++) check_eq($sformatf("ID read as word %0d of a frame", w), spi_rx[w], 16'h5044);
    spi_tx[0] = 16'h0011;
    spi_tx[1] = 16'h0022;
    spi_tx[2] = 16'h0033;
    spi_frame(1'b0, R_THRESH, 3, -1);
    reg_expect(R_THRESH, 16'h0033, "THRESH after three words in one frame");
    spi_tx[0] = 16'h0044;
    spi_tx[1] = 16'h00AA;
    spi_frame(1'b0, R_THRESH, 2, 32);
    reg_expect(R_THRESH, 16'h0044, "THRESH after a frame cut in its second word");
    spi_tx[0] = 16'h00BB;
    spi_frame(1'b0, R_THRESH, 1, 23);
    reg_expect(R_THRESH, 16'h0044, "THRESH after a word cut before bit 0");
    spi_tx[0] = 16'h00CC;
    spi_frame(1'b0, R_THRESH, 1, 4);
    reg_expect(R_THRESH, 16'h0044, "THRESH after a frame cut in the command byte");
    spi_frame(1'b1, R_CNT_STORED, 1, 16);
    reg_expect(R_CNT_STORED + 7'd1, 16'h0000, "CNT_STORED high half after a cut read");
    reg_write(R_THRESH, 16'h0080);

    // drop a word, clear the flag
    note("COEF_DROP, W1C and irq");
    reg_write(R_CTRL, CTRL_SEARCH_EN);
    reg_write(R_COEF_ADDR, 16'h0040);
    for (int f = 0; f < 4; f++) spi_tx[f] = 16'h1111 * f;
    spi_frame(1'b0, R_COEF_DATA, 4, -1);
    reg_expect(R_COEF_ADDR, 16'h0041, "COEF_ADDR after a dropped word");
    reg_read(R_IRQ_STATUS, flags);
    if (flags != IRQ_COEF_DROP) fail($sformatf("IRQ_STATUS 0x%04h after a dropped word, expected COEF_DROP alone", flags));
    if (irq !== 1'b0) fail("irq high with IRQ_MASK clear");
    reg_write(R_IRQ_MASK, IRQ_COEF_DROP);
    #200.0;
    if (irq !== 1'b1) fail("irq low 200 ns after COEF_DROP was unmasked");
    clear_irq(16'h0000);
    clear_irq(16'h007F & ~IRQ_COEF_DROP);
    reg_expect(R_IRQ_STATUS, IRQ_COEF_DROP, "IRQ_STATUS after writing zeros and other bits");
    if (irq !== 1'b1) fail("irq fell after a write that cleared nothing");
    clear_irq(IRQ_COEF_DROP);
    #200.0;
    if (irq !== 1'b0) fail("irq high 200 ns after COEF_DROP was cleared");
    reg_expect(R_IRQ_STATUS, 16'h0000, "IRQ_STATUS after the W1C write");
    spi_frame(1'b0, R_COEF_DATA, 4, -1);
    #200.0;
    if (irq !== 1'b1) fail("irq low after a second dropped word");
    reg_write(R_IRQ_MASK, 16'h0000);
    #200.0;
    if (irq !== 1'b0) fail("irq high 200 ns after IRQ_MASK was cleared");
    reg_expect(R_IRQ_STATUS, IRQ_COEF_DROP, "IRQ_STATUS keeps the flag when masked");
    clear_irq(IRQ_COEF_DROP);
    reg_write(R_CTRL, 16'h0000);

    // read counters while counting
    note("counters while frames arrive");
    stream_kind = KIND_SYNTH;
    syn_noise = 5;
    ref_on = 1'b1;
    adc_stream(150);
    #20000.0;
    reg_expect_masked(R_STATUS, ST_STREAM_STOPPED, 16'h0000, "STATUS.STREAM_STOPPED while frames arrive");
    for (int i = 0; i < 5; i++) begin
      #7000.0;
      reg_read(R_CNT_STORED, value);
      check_count_window(value, spi_capture_t, "CNT_STORED low half while counting");
      reg_expect(R_CNT_STORED + 7'd1, 16'h0000, "CNT_STORED high half from the shadow");
    end
    spi_frame(1'b1, R_CNT_STORED, 3, -1);
    capture = spi_capture_t;
    for (int w = 0; w < 3; w++)
      check_count_window(spi_rx[w], capture + 1600.0 * w, $sformatf("CNT_STORED word %0d of a burst read", w));
    drain("counters");
    expect_counter(R_CNT_STORED, 150, "CNT_STORED after 150 frames");
    reg_expect_masked(R_IRQ_STATUS, IRQ_STREAM_STOP, IRQ_STREAM_STOP, "IRQ_STATUS.STREAM_STOP after the stream");
    reg_write(R_CMD, CMD_CLR_COUNTERS);
    ref_clear_counts();
    for (int c = 0; c < 5; c++) expect_counter(R_CNT_STORED + 7'(2 * c), 0, "counter after CLR_COUNTERS");
    reg_expect(R_CMD, 16'h0000, "CMD reads 0 after CLR_COUNTERS");
    clear_irq(16'h007F);

    // load coefficients across an ADC stop
    note("coefficient load around an ADC stop");
    make_synthetic_coefficients(96);
    reg_write(R_CTRL, CTRL_SEARCH_EN);
    adc_stream(40);
    while (frames_sent < ref_origin + 150 + 20) @(frame_event);
    write_ctrl_between_frames(16'h0000);
    reg_write(R_COEF_ADDR, 16'd96);
    for (int w = 0; w < 6; w++)
      for (int f = 0; f < 4; f++) spi_tx[4 * w + f] = coef_load[96 + w][16 * f +: 16];
    spi_frame(1'b0, R_COEF_DATA, 24, -1);
    adc_wait_done();
    wait_status(ST_STREAM_STOPPED | ST_COEF_BUSY, ST_STREAM_STOPPED, 20000.0, "STATUS after the ADC stop");
    receiver_reset_coefficients();
    for (int w = 16; w < 96; w++)
      for (int f = 0; f < 4; f++) spi_tx[4 * (w - 16) + f] = coef_load[96 + w][16 * f +: 16];
    spi_frame(1'b0, R_COEF_DATA, 320, -1);
    reg_expect(R_COEF_ADDR, 16'd192, "COEF_ADDR after 96 words");
    reg_expect_masked(R_IRQ_STATUS, IRQ_COEF_DROP, 16'h0000, "no COEF_DROP with search off");

    // find a preamble with them
    note("preamble with the new coefficients");
    reg_write(R_COEF_BASE, 16'd96);
    reg_write(R_LEAD_IN, 16'd3);
    reg_write(R_WATCH, 16'd95);
    reg_write(R_PKT_LEN, 16'd300);
    reg_write(R_IRQ_MASK, IRQ_COMMIT);
    compare_from_now();
    syn_noise = 3;
    first = frames_sent;
    add_burst(first + 125, 1 % hypotheses, 40, 40, 12, 1);
    reg_write(R_CTRL, CTRL_SEARCH_EN);
    adc_stream(560);
    drain("preamble after the coefficient load");
    expect_predicted_packets("preamble after the coefficient load");
    expect_reference_counters("preamble after the coefficient load");
    if (pred_count > 0 && pred_peak_n[pred_count - 1] != first + 125 + 95 - ref_origin)
      fail($sformatf("bench: the reference put the peak at %0d, expected %0d", pred_peak_n[pred_count - 1],
                     first + 125 + 95 - ref_origin));
    reg_read(R_IRQ_STATUS, flags);
    check_eq("IRQ_STATUS after the packet", flags & (IRQ_COMMIT | IRQ_PKT_DONE | IRQ_STREAM_STOP),
             IRQ_COMMIT | IRQ_PKT_DONE | IRQ_STREAM_STOP);
    check_irq_level(flags, "after the packet");
  endtask

  // TAP run
  task automatic run_tap();
    reg [3:0]  captured;
    reg [63:0] dout;
    reg [31:0] word;
    bit        tdo;
    int        length;
    start_run();

    // Keep TMS high for two cycles, because the TAP leaves the chip reset on the second TCK edge.
    tap_steps(2, 1'b1);
    tap_steps(1, 1'b0);
    tap_expect_idcode("IDCODE selected by the chip reset");

    // decode all 16 codes
    note("instruction decode of all 16 codes");
    for (int code = 0; code < 16; code++) begin
      tap_ir_scan(code[3:0], captured);
      if (captured !== 4'b0101)
        fail($sformatf("instruction %b: Capture-IR gave %b, expected 0101", code[3:0], captured));
      tap_dr_scan(48, 64'd1, dout);
      length = (code == 1) ? 32 : (code == 4) ? 8 : 1;
      if (dout[length] !== 1'b1 || (dout[47:0] >> (length + 1)) != 48'd0)
        fail($sformatf("instruction %b: data register is not %0d bits long (shifted out 0x%012h)",
                       code[3:0], length, dout[47:0]));
      if (code == 1 && dout[31:0] !== IDCODE)
        fail($sformatf("IDCODE captured 0x%08h", dout[31:0]));
      if (code == 4 && dout[7:0] !== 8'h00)
        fail($sformatf("BIST_STATUS captured 0x%02h before any march", dout[7:0]));
      if (code != 1 && code != 3 && code != 4 && dout[0] !== 1'b0)
        fail($sformatf("instruction %b: bypass register captured 1", code[3:0]));
      reg_expect_masked(R_STATUS, ST_BIST_MODE, (code == 3 || code == 4) ? ST_BIST_MODE : 16'h0000,
                        $sformatf("STATUS.BIST_MODE under instruction %b", code[3:0]));
    end

    // scan through Pause-DR
    note("IDCODE shifted in two parts through Pause-DR");
    tap_instruction(IR_IDCODE);
    tap_steps(1, 1'b1);
    tap_steps(2, 1'b0);
    for (int i = 0; i < 10; i++) begin
      tap_step(i == 9, 1'b0, tdo);
      word[i] = tdo;
    end
    tap_steps(3, 1'b0);
    tap_steps(1, 1'b1);
    tap_steps(1, 1'b0);
    for (int i = 10; i < 32; i++) begin
      tap_step(i == 31, 1'b0, tdo);
      word[i] = tdo;
    end
    tap_steps(1, 1'b1);
    tap_steps(1, 1'b0);
    check_eq("IDCODE shifted through Pause-DR", word, IDCODE);

    // scan through Pause-IR
    tap_steps(2, 1'b1);
    tap_steps(2, 1'b0);
    tap_step(1'b0, IR_BYPASS[0], tdo);
    tap_step(1'b1, IR_BYPASS[1], tdo);
    tap_steps(1, 1'b0);
    tap_steps(2, 1'b0);
    tap_steps(1, 1'b1);
    tap_steps(1, 1'b0);
    tap_step(1'b0, IR_BYPASS[2], tdo);
    tap_step(1'b1, IR_BYPASS[3], tdo);
    tap_steps(1, 1'b1);
    tap_steps(1, 1'b0);
    tap_dr_scan(8, 64'h01, dout);
    check_eq("bypass after an IR scan through Pause-IR", dout[1:0], 2'b10);

    // reset by TMS
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    tap_expect_idcode("after five TCK cycles with TMS high");

    // reset the chip from SCAN
    note("chip reset resets the TAP with TCK stopped");
    tap_instruction(IR_SCAN);
    tap_park_in_shift_dr();
    #1.0;
    if (tdo_z) fail("tap_tdo not driven in Shift-DR");
    pulse_resets(RST_MIN_NS, 1'b1, 1'b0);
    #100.0;
    if (!tdo_z) fail("tap_tdo still driven after the chip reset with TCK stopped");
    core_cycles(8);
    tap_steps(2, 1'b1);
    tap_steps(1, 1'b0);
    tap_expect_idcode("after the chip reset from SCAN");

    // reset the chip from BIST_CTRL
    tap_instruction(IR_BIST_CTRL);
    wait_status(ST_BIST_MODE, ST_BIST_MODE, 5000.0, "BIST mode under BIST_CTRL");
    pulse_resets(RST_MIN_NS, 1'b1, 1'b0);
    core_cycles(8);
    reg_expect_masked(R_STATUS, ST_BIST_MODE, 16'h0000, "STATUS.BIST_MODE after the chip reset");
    #5000.0;
    reg_expect_masked(R_STATUS, ST_BIST_MODE, 16'h0000, "STATUS.BIST_MODE 5 us after the chip reset");
    tap_steps(2, 1'b1);
    tap_steps(1, 1'b0);
    tap_expect_idcode("after the chip reset from BIST_CTRL");

    // pulse tap_trst_n alone
    note("tap_trst_n with TCK stopped");
    tap_instruction(IR_BIST_CTRL);
    wait_status(ST_BIST_MODE, ST_BIST_MODE, 5000.0, "BIST mode under BIST_CTRL");
    tap_park_in_shift_dr();
    pulse_resets(TRST_MIN_NS, 1'b0, 1'b1);
    #1.0;
    if (!tdo_z) fail("tap_tdo driven after tap_trst_n");
    tap_steps(2, 1'b1);
    tap_steps(1, 1'b0);
    tap_expect_idcode("in the first TCK cycle after the TAP reset");
    reg_expect_masked(R_STATUS, ST_BIST_MODE, 16'h0000, "STATUS.BIST_MODE after tap_trst_n");

    capture_mode_frame();
  endtask

  // one adc_clk cycle, driven by hand while no stream runs
  task automatic adc_edge(input bit frame, input [11:0] word);
    adc_clk = 1'b0;
    adc_frame = frame;
    adc_data = word;
    #(ADC_NOMINAL_NS / 2.0);
    adc_clk = 1'b1;
    #(ADC_NOMINAL_NS / 2.0);
    adc_clk = 1'b0;
  endtask

  // Finish a frame in capture mode. adc_frame is scan_en under SCAN, so the I_A word goes in on adc_clk
  // before SCAN is entered, and the other three words can only be taken on core_clk edges through the
  // ADC clock multiplexer.
  task automatic capture_mode_frame();
    reg [31:0] stored_before;
    reg [31:0] stored_after;
    note("capture mode: frame finished on core_clk");
    read_counter(R_CNT_STORED, stored_before);

    // release the adc_clk reset, then send I_A alone
    adc_edge(1'b0, 12'h000);
    adc_edge(1'b0, 12'h000);
    adc_edge(1'b1, 12'h123);
    adc_frame = 1'b0;
    adc_data = 12'h456;
    #2000.0;
    read_counter(R_CNT_STORED, stored_after);
    check_eq("CNT_STORED after an I_A word alone", stored_after, stored_before);

    // enter SCAN with scan_en low, then leave it
    tap_instruction(IR_SCAN);
    core_cycles(40);
    tap_instruction(IR_IDCODE);
    core_cycles(40);
    read_counter(R_CNT_STORED, stored_after);
    if (stored_after != stored_before + 1)
      fail($sformatf("CNT_STORED grew by %0d across capture mode, expected exactly 1", stored_after - stored_before));
    tap_expect_idcode("after capture mode");
  endtask

  function automatic string macro_name(input int i);
    case (i)
      0: return "u_hist_a";
      1: return "u_hist_b";
      2: return "u_coef";
      3: return "u_pkt_a0";
      4: return "u_pkt_a1";
      5: return "u_pkt_b0";
      default: return "u_pkt_b1";
    endcase
  endfunction

  // poll BIST_STATUS
  task automatic wait_bist_done(input real timeout_ns, output reg [7:0] status);
    realtime limit;
    limit = $realtime + timeout_ns;
    bist_status(status);
    while (!status[0] && $realtime < limit) begin
      if (status[7:1] != 7'd0) fail($sformatf("BIST_STATUS 0x%02h: pass bits before done", status));
      #10000.0;
      bist_status(status);
    end
    if (!status[0]) fail($sformatf("BIST not done after %0.0f us", timeout_ns / 1000.0));
  endtask

  task automatic expect_bist_pass(input reg [7:0] status, input string what);
    for (int i = 0; i < 7; i++)
      if (status[i + 1] !== 1'b1) fail($sformatf("%s: pass bit of %s is 0", what, macro_name(i)));
  endtask

  // Time a TAP instruction so that its Update-IR falls 500 ns after a frame load. Entering
  // receiver reset, that frame is stored but its sweep is lost. Leaving, the next frame is index 0.
  task automatic tap_instruction_between_frames(input [3:0] code, input bit entering);
    realtime qb_edge;
    realtime start;
    int      ahead;
    int      frame;
    ahead = 3;
    qb_edge = next_frame_edge(ahead);
    start = qb_edge + 500.0 - 900.0;
    while (start < $realtime + 10.0) begin
      ahead++;
      qb_edge = next_frame_edge(ahead);
      start = qb_edge + 500.0 - 900.0;
    end
    frame = frames_sent - 1 + ahead;
    if (entering) begin
      ref_cut = frame;
      ref_pending = MAX_FRAMES;
    end else begin
      ref_pending = frame + 1;
    end
    #(start - $realtime);
    tap_instruction(code);
  endtask

  task automatic start_march();
    reg [63:0] dout;
    tap_dr_scan(1, 64'd1, dout);
    coef_march_start();
  endtask

  task automatic run_bist();
    reg [15:0] peak;
    reg [15:0] info;
    reg [15:0] weight_a;
    int        predicted;
    reg [7:0]  status;
    reg [15:0] flags;
    realtime   begun;
    int        first;
    int        origin;
    start_run();
    tap_steps(2, 1'b1);
    tap_steps(1, 1'b0);
    setup_synthetic(0, 0, 95, 600);
    out_mode = OUT_RECORD;

    // run the march with adc_clk low
    note("BIST with adc_clk held low");
    tap_instruction(IR_BIST_CTRL);
    wait_status(ST_BIST_MODE, ST_BIST_MODE, 5000.0, "BIST mode under BIST_CTRL");
    start_march();
    begun = $realtime;
    tap_instruction(IR_BIST_STATUS);
    wait_bist_done(4.0e6, status);
    coef_march_end();
    note($sformatf("BIST_STATUS 0x%02h within %0.0f us", status, ($realtime - begun) / 1000.0));
    expect_bist_pass(status, "BIST with adc_clk low");
    reg_expect_masked(R_STATUS, ST_BIST_MODE, ST_BIST_MODE, "STATUS.BIST_MODE under BIST_STATUS");
    tap_instruction(IR_IDCODE);
    wait_status(ST_BIST_MODE, 16'h0000, 5000.0, "BIST mode after IDCODE");

    // The march writes every word, so the coefficients loaded before it must be gone. The reference
    // still holds them, and the chip must not commit what it predicts from them.
    note("search with the coefficients that the march overwrote");
    predicted = pred_count;
    reg_write(R_CTRL, CTRL_SEARCH_EN);
    syn_noise = 4;
    first = frames_sent;
    add_burst(first + 130, 0, 0, 40, 40, 1);
    adc_stream(130 + 96 + 120);
    drain("search after BIST without a reload");
    if (pred_count == predicted) begin
      fail("bench: no commit predicted from the old coefficients");
    end else begin
      reg_read(R_DET_PEAK, peak);
      reg_read(R_DET_INFO, info);
      reg_read(R_WEIGHT_A, weight_a);
      if (peak == pred_peak_reg[pred_count - 1] && info == pred_info[pred_count - 1]
          && weight_a == {8'(pred_wai[pred_count - 1]), 8'(pred_waq[pred_count - 1])})
        fail("the chip committed as the coefficients loaded before the march predict, so the march left them");
    end
    reg_write(R_CTRL, 16'h0000);

    // abandon a march that holds a word
    note("TAP reset during the march, with a coefficient word held");
    tap_instruction(IR_BIST_CTRL);
    start_march();
    coef_load[95] = boosted(coef_load[95]);
    write_coefficients(95, 1);
    expect_coefficient_state(ST_BIST_MODE | ST_STREAM_STOPPED | ST_COEF_BUSY, 1'b0,
                             "coefficient word held by the march");
    pulse_resets(TRST_MIN_NS, 1'b0, 1'b1);
    tap_steps(2, 1'b1);
    tap_steps(1, 1'b0);
    wait_status(ST_BIST_MODE, 16'h0000, 3000.0, "BIST mode after tap_trst_n");
    coef_march_end();
    ref_restart(frames_sent);
    expect_coefficient_state(ST_STREAM_STOPPED, 1'b0, "coefficient word after the abandoned march");
    tap_instruction(IR_BIST_STATUS);
    bist_status(status);
    check_eq("BIST_STATUS after the abandoned march", status, 8'h00);
    #100000.0;
    bist_status(status);
    check_eq("BIST_STATUS 100 us after the abandoned march", status, 8'h00);
    tap_instruction(IR_IDCODE);

    // start BIST during a replay
    note("BIST started during a replay");
    reg_write(R_CMD, CMD_CLR_COUNTERS);
    ref_clear_counts();
    note("loading coefficient words 0 to 94 beside the word kept from the abandoned march");
    write_coefficients(0, 95);
    expect_coefficients_known(0, "search after the abandoned march");
    compare_from_now();
    reg_write(R_CTRL, CTRL_SEARCH_EN);
    syn_noise = 4;
    first = frames_sent;
    add_burst(first + 120, 0, 80, 40, 40, 1);
    adc_stream(5000);
    wait_packets(packet_base + 1, 400000.0);
    expect_peak_index(first + 120, "search after the abandoned march");
    expect_commit_registers(pred_count - 1, "commit after the abandoned march");
    wait_words(out_count + 60, 100000.0);
    tap_instruction_between_frames(IR_BIST_CTRL, 1'b1);

    // write a word before the march starts, which the march then overwrites
    note("coefficient word in BIST mode before the march");
    reg_write(R_CTRL, 16'h0000);
    make_synthetic_coefficients(0);
    for (int w = 92; w < 96; w++) coef_load[w] = boosted(coef_load[w]);
    write_coefficients(91, 1);
    expect_coefficient_state(ST_BIST_MODE | ST_STREAM_STOPPED, 1'b0, "coefficient word in BIST mode before the march");

    // hold one word during the march and drop the next
    note("march with a coefficient word held and the next dropped");
    start_march();
    tap_instruction(IR_BIST_STATUS);
    write_coefficients(92, 1);
    expect_coefficient_state(ST_BIST_MODE | ST_STREAM_STOPPED | ST_COEF_BUSY, 1'b0,
                             "coefficient word during the march");
    write_coefficients(93, 1);
    expect_coefficient_state(ST_BIST_MODE | ST_STREAM_STOPPED | ST_COEF_BUSY, 1'b1,
                             "second coefficient word during the march");
    wait_bist_done(4.0e6, status);
    expect_bist_pass(status, "BIST with frames arriving");
    coef_march_end();
    expect_coefficient_state(ST_BIST_MODE | ST_STREAM_STOPPED, 1'b0, "coefficient word held to the end of the march");

    // send the dropped word and the last two in BIST mode
    note("coefficient words in BIST mode after the march");
    write_coefficients(93, 3);
    expect_coefficient_state(ST_BIST_MODE | ST_STREAM_STOPPED, 1'b0, "coefficient words in BIST mode after the march");
    reg_read(R_IRQ_STATUS, flags);
    if (!(flags & IRQ_PKT_TRUNC)) fail($sformatf("IRQ_STATUS 0x%04h without PKT_TRUNC after BIST started", flags));
    if (packet_active) fail("packet still running under BIST");
    pred_len[pred_count - 1] = packet_words[packets - 1];
    tap_instruction_between_frames(IR_IDCODE, 1'b0);
    origin = ref_pending;
    note($sformatf("BIST mode ended, frame %0d has index 0", origin));

    // Load words 0 to 91 again, which the march overwrote. Words 92 to 95 came during and after it.
    write_coefficients(0, 92);
    expect_coefficients_known(0, "search after BIST");
    write_ctrl_between_frames(CTRL_SEARCH_EN);
    first = frames_sent;
    add_burst(first + 130, hypotheses - 1, 40, 40, 40, 2);
    while (frames_sent < first + 130 + 96 + 40 + 600 + 100) begin
      if (stream_left < 10) fail("bench: stream ran out");
      #10000.0;
    end
    adc_stop();
    drain("after BIST");
    expect_predicted_packets("after BIST");
    expect_reference_counters("after BIST");
    expect_peak_index(first + 130, "search after BIST");
  endtask

  // White-box run: a clean march with the gates watched, then one fault planted in each macro in turn
  task automatic run_bist_fault();
    reg [63:0] dout;
    reg [7:0]  status;
    if (!white_box_build) begin
      fail("run bist_fault needs the white-box build (define WHITE_BOX)");
      return;
    end
    start_run();
    tap_steps(2, 1'b1);
    tap_steps(1, 1'b0);
    expect_fault_points();

    // run a clean march, gates open throughout
    note("clean march with adc_clk held low");
    tap_instruction(IR_BIST_CTRL);
    wait_status(ST_BIST_MODE, ST_BIST_MODE, 5000.0, "BIST mode under BIST_CTRL");
    mark_gates();
    tap_dr_scan(1, 64'd1, dout);
    tap_instruction(IR_BIST_STATUS);
    wait_bist_done(4.0e6, status);
    expect_bist_pass(status, "clean march");
    expect_bist_gates_open("clean march");
    tap_instruction(IR_IDCODE);
    wait_status(ST_BIST_MODE, 16'h0000, 5000.0, "BIST mode after IDCODE");

    for (int m = 0; m < 7; m++) planted_march(m);
  endtask

  // Run the march as in the bist run with one fault planted. Only that macro may fail.
  task automatic planted_march(input int m);
    reg [63:0] dout;
    reg [7:0]  status;
    reg [7:0]  expected;
    plant_fault(m);
    tap_instruction(IR_BIST_CTRL);
    wait_status(ST_BIST_MODE, ST_BIST_MODE, 5000.0, "BIST mode under BIST_CTRL");
    tap_dr_scan(1, 64'd1, dout);
    tap_instruction(IR_BIST_STATUS);
    wait_bist_done(4.0e6, status);
    expected = 8'hFF & ~(8'd1 << (m + 1));
    if (status !== expected)
      fail($sformatf("BIST_STATUS 0x%02h with the fault in %s, expected 0x%02h with only its pass bit at 0", status,
                     macro_name(m), expected));
    else
      note($sformatf("BIST_STATUS 0x%02h, only %s failed", status, macro_name(m)));
    if (fault_kind == FAULT_DROP && !fault_acted) fail($sformatf("bench: the march never made the write to drop in %s",
                                                                 macro_name(m)));
    clear_fault();
    tap_instruction(IR_IDCODE);
    wait_status(ST_BIST_MODE, 16'h0000, 5000.0, "BIST mode after IDCODE");
  endtask
