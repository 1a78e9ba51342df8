// Preamble detector core

module pdet_core #(
    parameter LANES = 6
) (
    input         core_clk,
    input         rst_n,
    input         adc_clk,
    input  [11:0] adc_data,
    input         adc_frame,
    output        out_clk,
    output [15:0] out_data,
    output        out_valid,
    input         spi_sclk,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    output        spi_miso_en,
    output        irq,
    input         tap_tck,
    input         tap_tms,
    input         tap_tdi,
    input         tap_trst_n,
    output        tap_tdo,
    output        tap_tdo_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input         scan_en,
    output [7:0]  scan_out,
    output        test_mode
);

    // Clocks and resets
    wire clk_free = core_clk;
    wire clk_array;
    wire clk_metric;
    wire clk_replay;
    wire clk_regs;
    wire clk_capture;
    wire regs_gate_enable;
    wire capture_gate_enable;
    wire clk_adc;
    wire core_rst_n;
    wire rx_rst_n;
    wire adc_rst_n;
    wire tap_rst_n;

    // Capture
    wire        smp_valid;
    wire [15:0] smp_a;
    wire [15:0] smp_b;
    wire [10:0] smp_n;
    wire        smp_first;
    wire        stream_stopped;
    wire        stream_stop;

    // Correlator array
    wire        acc_valid;
    wire [1:0]  acc_hyp;
    wire        acc_last;
    wire [23:0] acc_a_i;
    wire [23:0] acc_a_q;
    wire [23:0] acc_b_i;
    wire [23:0] acc_b_q;
    wire [10:0] acc_n;
    wire        acc_full;
    wire        sweep_skip;
    wire        sweep_done;
    wire        array_busy;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        sweep_active;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        coef_wr_ack;

    // Metric
    wire        pk_valid;
    wire        pk_det;
    wire [10:0] pk_n;
    wire [31:0] pk_m_a;
    wire [1:0]  pk_hyp_a;
    wire [15:0] pk_ci_a;
    wire [15:0] pk_cq_a;
    wire [15:0] pk_oi_a;
    wire [15:0] pk_oq_a;
    wire [31:0] pk_m_b;
    wire [1:0]  pk_hyp_b;
    wire [15:0] pk_ci_b;
    wire [15:0] pk_cq_b;
    wire [15:0] pk_oi_b;
    wire [15:0] pk_oq_b;
    wire        metric_busy;

    // Diversity
    wire        commit;
    wire        sel_mrc;
    wire        sel_b;
    wire [1:0]  det_hyp;
    wire [3:0]  w_shift;
    wire [15:0] w_a;
    wire [15:0] w_b;
    wire [10:0] det_start;
    wire [10:0] det_peak;
    wire        det_count;
    wire        det_ignored;
    wire        window_open;
    wire        diversity_busy;

    // Replay
    wire        replay_busy;
    wire        replay_active;
    wire        pkt_done;
    wire        pkt_stopped;
    wire        pkt_trunc;

    // Registers
    wire        search_en;
    wire        rx_reset;
    wire [3:0]  dc_shift;
    wire [2:0]  gain_shift;
    wire [7:0]  thresh;
    wire [3:0]  floor_shift;
    wire [7:0]  ratio;
    wire [7:0]  watch;
    wire [7:0]  lead_in;
    wire [15:0] pkt_len;
    wire [3:0]  out_shift;
    wire [7:0]  coef_base;
    wire        coef_wr_req;
    wire [7:0]  coef_wr_addr;
    wire [63:0] coef_wr_data;
    wire        stop_req;
    wire        reg_wr_valid;
    wire        reg_rd_valid;
    wire [6:0]  reg_addr;
    wire [15:0] reg_wr_data;
    wire [15:0] reg_rd_data;

    // Test
    wire        bist_mode;
    wire        bist_start;
    wire        bist_active;
    wire        bist_done;
    wire [6:0]  bist_pass;
    wire [6:0]  bist_fail;
    wire        bist_en;
    wire        bist_men;
    wire        bist_wen;
    wire        bist_ren;
    wire [8:0]  bist_addr;
    wire        bist_din_even;
    wire        bist_din_odd;
    wire        bist_clr;
    wire        bist_cmp;
    wire [8:0]  bist_cmp_addr;
    wire        bist_exp_even;
    wire        bist_exp_odd;

    // Release the chip reset in each domain
    reset_sync u_rst_core (
        .clk        (clk_free),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    reset_sync u_rst_adc (
        .clk        (clk_adc),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (adc_rst_n)
    );

    // Reset the TAP from either pin. Its flops are outside the chains, so the bypass stays off.
    wire tap_pin_rst_n = rst_n & tap_trst_n;

    reset_sync u_rst_tap (
        .clk        (tap_tck),
        .rst_n      (tap_pin_rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (tap_rst_n)
    );

    // Hold the receiver in reset for RX_RESET and BIST. Mask the request in test mode because it comes from a scan flop.
    reset_sync u_rst_rx (
        .clk        (clk_free),
        .rst_n      (rst_n & (test_mode | ~rx_reset)),
        .test_mode  (test_mode),
        .rst_sync_n (rx_rst_n)
    );

    // Clock the ADC side from core_clk in test mode
    clk_mux u_mux_adc (
        .clk0   (adc_clk),
        .clk1   (core_clk),
        .select (test_mode),
        .clk    (clk_adc)
    );

    // Gate the array, metric and replay branches at the root
    clk_gate u_cg_array (
        .clk         (core_clk),
        .enable      (smp_valid | array_busy | coef_wr_req | bist_active),
        .test_enable (scan_en),
        .gclk        (clk_array)
    );

    clk_gate u_cg_metric (
        .clk         (core_clk),
        .enable      (acc_valid | metric_busy | diversity_busy | bist_active),
        .test_enable (scan_en),
        .gclk        (clk_metric)
    );

    clk_gate u_cg_replay (
        .clk         (core_clk),
        .enable      (smp_valid | replay_active | bist_active),
        .test_enable (scan_en),
        .gclk        (clk_replay)
    );

    // Gate the register file and the core side of capture beside them, so that both stop with the receiver
    clk_gate u_cg_regs (
        .clk         (core_clk),
        .enable      (regs_gate_enable),
        .test_enable (scan_en),
        .gclk        (clk_regs)
    );

    clk_gate u_cg_capture (
        .clk         (core_clk),
        .enable      (capture_gate_enable),
        .test_enable (scan_en),
        .gclk        (clk_capture)
    );

    capture u_capture (
        .clk            (clk_free),
        .gclk           (clk_capture),
        .rst_n          (core_rst_n),
        .rx_rst_n       (rx_rst_n),
        .clk_adc        (clk_adc),
        .adc_rst_n      (adc_rst_n),
        .adc_data       (adc_data),
        .adc_frame      (adc_frame),
        .dc_shift       (dc_shift),
        .gain_shift     (gain_shift),
        .smp_valid      (smp_valid),
        .smp_a          (smp_a),
        .smp_b          (smp_b),
        .smp_n          (smp_n),
        .smp_first      (smp_first),
        .stream_stopped (stream_stopped),
        .stream_stop    (stream_stop),
        .gclk_enable    (capture_gate_enable)
    );

    corr_array #(
        .LANES (LANES)
    ) u_array (
        .clk              (clk_array),
        .rst_n            (core_rst_n),
        .rx_rst_n         (rx_rst_n),
        .search_en        (search_en),
        .coef_base        (coef_base),
        .lead_in          (lead_in),
        .smp_valid        (smp_valid),
        .smp_a            (smp_a),
        .smp_b            (smp_b),
        .smp_n            (smp_n),
        .smp_first        (smp_first),
        .coef_wr_req      (coef_wr_req),
        .coef_wr_addr     (coef_wr_addr),
        .coef_wr_data     (coef_wr_data),
        .coef_wr_ack      (coef_wr_ack),
        .acc_valid        (acc_valid),
        .acc_hyp          (acc_hyp),
        .acc_last         (acc_last),
        .acc_a_i          (acc_a_i),
        .acc_a_q          (acc_a_q),
        .acc_b_i          (acc_b_i),
        .acc_b_q          (acc_b_q),
        .acc_n            (acc_n),
        .acc_full         (acc_full),
        .sweep_skip       (sweep_skip),
        .sweep_done       (sweep_done),
        .array_busy       (array_busy),
        .sweep_active     (sweep_active),
        .bist_en          (bist_en),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr),
        .bist_din_even    (bist_din_even),
        .bist_din_odd     (bist_din_odd),
        .bist_clr         (bist_clr),
        .bist_cmp         (bist_cmp),
        .bist_cmp_addr    (bist_cmp_addr),
        .bist_exp_even    (bist_exp_even),
        .bist_exp_odd     (bist_exp_odd),
        .bist_fail_hist_a (bist_fail[0]),
        .bist_fail_hist_b (bist_fail[1]),
        .bist_fail_coef   (bist_fail[2])
    );

    metric #(
        .LANES (LANES)
    ) u_metric (
        .clk         (clk_metric),
        .rst_n       (core_rst_n),
        .rx_rst_n    (rx_rst_n),
        .acc_valid   (acc_valid),
        .acc_hyp     (acc_hyp),
        .acc_last    (acc_last),
        .acc_a_i     (acc_a_i),
        .acc_a_q     (acc_a_q),
        .acc_b_i     (acc_b_i),
        .acc_b_q     (acc_b_q),
        .acc_n       (acc_n),
        .acc_full    (acc_full),
        .thresh      (thresh),
        .floor_shift (floor_shift),
        .pk_valid    (pk_valid),
        .pk_det      (pk_det),
        .pk_n        (pk_n),
        .pk_m_a      (pk_m_a),
        .pk_hyp_a    (pk_hyp_a),
        .pk_ci_a     (pk_ci_a),
        .pk_cq_a     (pk_cq_a),
        .pk_oi_a     (pk_oi_a),
        .pk_oq_a     (pk_oq_a),
        .pk_m_b      (pk_m_b),
        .pk_hyp_b    (pk_hyp_b),
        .pk_ci_b     (pk_ci_b),
        .pk_cq_b     (pk_cq_b),
        .pk_oi_b     (pk_oi_b),
        .pk_oq_b     (pk_oq_b),
        .metric_busy (metric_busy)
    );

    diversity u_diversity (
        .clk            (clk_metric),
        .rst_n          (core_rst_n),
        .rx_rst_n       (rx_rst_n),
        .pk_valid       (pk_valid),
        .pk_det         (pk_det),
        .pk_n           (pk_n),
        .pk_m_a         (pk_m_a),
        .pk_hyp_a       (pk_hyp_a),
        .pk_ci_a        (pk_ci_a),
        .pk_cq_a        (pk_cq_a),
        .pk_oi_a        (pk_oi_a),
        .pk_oq_a        (pk_oq_a),
        .pk_m_b         (pk_m_b),
        .pk_hyp_b       (pk_hyp_b),
        .pk_ci_b        (pk_ci_b),
        .pk_cq_b        (pk_cq_b),
        .pk_oi_b        (pk_oi_b),
        .pk_oq_b        (pk_oq_b),
        .ratio          (ratio),
        .watch          (watch),
        .lead_in        (lead_in),
        .replay_busy    (replay_busy),
        .stream_stop    (stream_stop),
        .commit         (commit),
        .sel_mrc        (sel_mrc),
        .sel_b          (sel_b),
        .det_hyp        (det_hyp),
        .w_shift        (w_shift),
        .w_a            (w_a),
        .w_b            (w_b),
        .det_start      (det_start),
        .det_peak       (det_peak),
        .det_count      (det_count),
        .det_ignored    (det_ignored),
        .window_open    (window_open),
        .diversity_busy (diversity_busy)
    );

    replay u_replay (
        .clk              (clk_replay),
        .rst_n            (core_rst_n),
        .rx_rst_n         (rx_rst_n),
        .smp_valid        (smp_valid),
        .smp_a            (smp_a),
        .smp_b            (smp_b),
        .smp_n            (smp_n),
        .commit           (commit),
        .det_start        (det_start),
        .pkt_len          (pkt_len),
        .w_a              (w_a),
        .w_b              (w_b),
        .out_shift        (out_shift),
        .stop_req         (stop_req),
        .stream_stop      (stream_stopped),
        .rx_stop          (rx_reset),
        .out_clk          (out_clk),
        .out_data         (out_data),
        .out_valid        (out_valid),
        .replay_busy      (replay_busy),
        .replay_active    (replay_active),
        .pkt_done         (pkt_done),
        .pkt_stopped      (pkt_stopped),
        .pkt_trunc        (pkt_trunc),
        .bist_en          (bist_en),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr),
        .bist_din_even    (bist_din_even),
        .bist_din_odd     (bist_din_odd),
        .bist_clr         (bist_clr),
        .bist_cmp         (bist_cmp),
        .bist_cmp_addr    (bist_cmp_addr),
        .bist_exp_even    (bist_exp_even),
        .bist_exp_odd     (bist_exp_odd),
        .bist_fail_pkt_a0 (bist_fail[3]),
        .bist_fail_pkt_a1 (bist_fail[4]),
        .bist_fail_pkt_b0 (bist_fail[5]),
        .bist_fail_pkt_b1 (bist_fail[6])
    );

    spi_slave u_spi (
        .clk         (clk_free),
        .rst_n       (core_rst_n),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .spi_miso_en (spi_miso_en),
        .wr_valid    (reg_wr_valid),
        .rd_valid    (reg_rd_valid),
        .addr        (reg_addr),
        .wr_data     (reg_wr_data),
        .rd_data     (reg_rd_data)
    );

    regs #(
        .LANES (LANES)
    ) u_regs (
        .clk            (clk_free),
        .gclk           (clk_regs),
        .rst_n          (core_rst_n),
        .wr_valid       (reg_wr_valid),
        .rd_valid       (reg_rd_valid),
        .addr           (reg_addr),
        .wr_data        (reg_wr_data),
        .rd_data        (reg_rd_data),
        .smp_valid      (smp_valid),
        .sweep_done     (sweep_done),
        .sweep_skip     (sweep_skip),
        .det_count      (det_count),
        .det_ignored    (det_ignored),
        .commit         (commit),
        .sel_mrc        (sel_mrc),
        .sel_b          (sel_b),
        .det_hyp        (det_hyp),
        .w_shift        (w_shift),
        .w_a            (w_a),
        .w_b            (w_b),
        .det_start      (det_start),
        .det_peak       (det_peak),
        .pkt_done       (pkt_done),
        .pkt_stopped    (pkt_stopped),
        .pkt_trunc      (pkt_trunc),
        .stream_stop    (stream_stop),
        .stream_stopped (stream_stopped),
        .coef_wr_ack    (coef_wr_ack),
        .window_open    (window_open),
        .replay_busy    (replay_busy),
        .bist_mode      (bist_active),
        .search_en      (search_en),
        .rx_reset       (rx_reset),
        .dc_shift       (dc_shift),
        .gain_shift     (gain_shift),
        .thresh         (thresh),
        .floor_shift    (floor_shift),
        .ratio          (ratio),
        .watch          (watch),
        .lead_in        (lead_in),
        .pkt_len        (pkt_len),
        .out_shift      (out_shift),
        .coef_base      (coef_base),
        .coef_wr_req    (coef_wr_req),
        .coef_wr_addr   (coef_wr_addr),
        .coef_wr_data   (coef_wr_data),
        .stop_req       (stop_req),
        .irq            (irq),
        .gclk_enable    (regs_gate_enable)
    );

    tap_ctrl u_tap (
        .tck        (tap_tck),
        .rst_n      (tap_pin_rst_n),
        .rst_sync_n (tap_rst_n),
        .tms        (tap_tms),
        .tdi        (tap_tdi),
        .tdo        (tap_tdo),
        .tdo_en     (tap_tdo_en),
        .test_mode  (test_mode),
        .bist_mode  (bist_mode),
        .bist_start (bist_start),
        .bist_done  (bist_done),
        .bist_pass  (bist_pass)
    );

    mbist u_mbist (
        .clk           (clk_free),
        .rst_n         (core_rst_n),
        .bist_mode     (bist_mode),
        .bist_start    (bist_start),
        .bist_active   (bist_active),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_din_even (bist_din_even),
        .bist_din_odd  (bist_din_odd),
        .bist_clr      (bist_clr),
        .bist_cmp      (bist_cmp),
        .bist_cmp_addr (bist_cmp_addr),
        .bist_exp_even (bist_exp_even),
        .bist_exp_odd  (bist_exp_odd),
        .bist_fail     (bist_fail),
        .bist_done     (bist_done),
        .bist_pass     (bist_pass)
    );

    // Hold the chain ends for the flow, which reconnects each buffer to its chain
    sg13g2_buf_1 u_scan_out_0 (.A(1'b0), .X(scan_out[0]));
    sg13g2_buf_1 u_scan_out_1 (.A(1'b0), .X(scan_out[1]));
    sg13g2_buf_1 u_scan_out_2 (.A(1'b0), .X(scan_out[2]));
    sg13g2_buf_1 u_scan_out_3 (.A(1'b0), .X(scan_out[3]));
    sg13g2_buf_1 u_scan_out_4 (.A(1'b0), .X(scan_out[4]));
    sg13g2_buf_1 u_scan_out_5 (.A(1'b0), .X(scan_out[5]));
    sg13g2_buf_1 u_scan_out_6 (.A(1'b0), .X(scan_out[6]));
    sg13g2_buf_1 u_scan_out_7 (.A(1'b0), .X(scan_out[7]));

endmodule
