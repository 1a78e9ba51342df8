// Host register file

module regs #(
    parameter LANES = 6
) (
    input         clk,
    input         gclk,
    input         rst_n,
    input         wr_valid,
    input         rd_valid,
    input  [6:0]  addr,
    input  [15:0] wr_data,
    output [15:0] rd_data,
    input         smp_valid,
    input         sweep_done,
    input         sweep_skip,
    input         det_count,
    input         det_ignored,
    input         commit,
    input         sel_mrc,
    input         sel_b,
    input  [1:0]  det_hyp,
    input  [3:0]  w_shift,
    input  [15:0] w_a,
    input  [15:0] w_b,
    input  [10:0] det_start,
    input  [10:0] det_peak,
    input         pkt_done,
    input         pkt_stopped,
    input         pkt_trunc,
    input         stream_stop,
    input         stream_stopped,
    input         coef_wr_ack,
    input         window_open,
    input         replay_busy,
    input         bist_mode,
    output        search_en,
    output        rx_reset,
    output [3:0]  dc_shift,
    output [2:0]  gain_shift,
    output [7:0]  thresh,
    output [3:0]  floor_shift,
    output [7:0]  ratio,
    output [7:0]  watch,
    output [7:0]  lead_in,
    output [15:0] pkt_len,
    output [3:0]  out_shift,
    output [7:0]  coef_base,
    output        coef_wr_req,
    output [7:0]  coef_wr_addr,
    output [63:0] coef_wr_data,
    output        stop_req,
    output        irq,
    output        gclk_enable
);

    localparam ADDR_ID          = 7'h00;
    localparam ADDR_CONFIG      = 7'h01;
    localparam ADDR_CTRL        = 7'h02;
    localparam ADDR_CMD         = 7'h03;
    localparam ADDR_STATUS      = 7'h04;
    localparam ADDR_IRQ_STATUS  = 7'h05;
    localparam ADDR_IRQ_MASK    = 7'h06;
    localparam ADDR_DC_SHIFT    = 7'h07;
    localparam ADDR_GAIN_SHIFT  = 7'h08;
    localparam ADDR_THRESH      = 7'h09;
    localparam ADDR_FLOOR_SHIFT = 7'h0A;
    localparam ADDR_RATIO       = 7'h0B;
    localparam ADDR_WATCH       = 7'h0C;
    localparam ADDR_LEAD_IN     = 7'h0D;
    localparam ADDR_PKT_LEN     = 7'h0E;
    localparam ADDR_OUT_SHIFT   = 7'h0F;
    localparam ADDR_COEF_BASE   = 7'h10;
    localparam ADDR_COEF_ADDR   = 7'h11;
    localparam ADDR_COEF_DATA   = 7'h12;
    localparam ADDR_DET_INFO    = 7'h14;
    localparam ADDR_DET_START   = 7'h15;
    localparam ADDR_WEIGHT_A    = 7'h16;
    localparam ADDR_WEIGHT_B    = 7'h17;
    localparam ADDR_DET_PEAK    = 7'h18;
    localparam ADDR_COUNTERS    = 7'h20;

    localparam COUNTERS = 5;

    reg  [1:0]  ctrl;
    reg  [6:0]  irq_flags;
    reg  [6:0]  irq_mask;
    reg  [3:0]  dc_shift_reg;
    reg  [2:0]  gain_shift_reg;
    reg  [7:0]  thresh_reg;
    reg  [3:0]  floor_shift_reg;
    reg  [7:0]  ratio_reg;
    reg  [7:0]  watch_reg;
    reg  [7:0]  lead_in_reg;
    reg  [15:0] pkt_len_reg;
    reg  [3:0]  out_shift_reg;
    reg  [7:0]  coef_base_reg;
    reg  [7:0]  coef_addr;
    reg  [1:0]  coef_field;
    reg  [47:0] coef_low;
    reg         coef_pending;
    reg  [7:0]  coef_wr_addr_reg;
    reg  [63:0] coef_wr_data_reg;
    reg         stop_pulse;
    reg         rx_request;
    reg  [7:0]  det_info;
    reg  [10:0] det_start_reg;
    reg  [15:0] weight_a;
    reg  [15:0] weight_b;
    reg  [10:0] det_peak_reg;
    reg  [31:0] count [0:COUNTERS-1];
    reg  [15:0] shadow [0:COUNTERS-1];
    reg         irq_reg;
    reg         irq_changed;
    reg         irq_seen;
    reg         irq_seen_changed;
    reg  [15:0] read_word;

    // Decode the host access
    wire write_ctrl        = wr_valid & (addr == ADDR_CTRL);
    wire write_cmd         = wr_valid & (addr == ADDR_CMD);
    wire write_irq_status  = wr_valid & (addr == ADDR_IRQ_STATUS);
    wire write_irq_mask    = wr_valid & (addr == ADDR_IRQ_MASK);
    wire write_dc_shift    = wr_valid & (addr == ADDR_DC_SHIFT);
    wire write_gain_shift  = wr_valid & (addr == ADDR_GAIN_SHIFT);
    wire write_thresh      = wr_valid & (addr == ADDR_THRESH);
    wire write_floor_shift = wr_valid & (addr == ADDR_FLOOR_SHIFT);
    wire write_ratio       = wr_valid & (addr == ADDR_RATIO);
    wire write_watch       = wr_valid & (addr == ADDR_WATCH);
    wire write_lead_in     = wr_valid & (addr == ADDR_LEAD_IN);
    wire write_pkt_len     = wr_valid & (addr == ADDR_PKT_LEN);
    wire write_out_shift   = wr_valid & (addr == ADDR_OUT_SHIFT);
    wire write_coef_base   = wr_valid & (addr == ADDR_COEF_BASE);
    wire write_coef_addr   = wr_valid & (addr == ADDR_COEF_ADDR);
    wire write_coef_data   = wr_valid & (addr == ADDR_COEF_DATA);
    wire clear_counters    = write_cmd & wr_data[1];

    // Keep the control and parameter registers
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl <= 2'b00;
            irq_mask <= 7'h00;
            dc_shift_reg <= 4'd0;
            gain_shift_reg <= 3'd5;
            thresh_reg <= 8'h80;
            floor_shift_reg <= 4'd4;
            ratio_reg <= 8'h40;
            watch_reg <= 8'h10;
            lead_in_reg <= 8'h00;
            pkt_len_reg <= 16'h0800;
            out_shift_reg <= 4'd7;
            coef_base_reg <= 8'h00;
        end else begin
            if (write_ctrl) begin
                ctrl <= wr_data[1:0];
            end
            if (write_irq_mask) begin
                irq_mask <= wr_data[6:0];
            end
            if (write_dc_shift) begin
                dc_shift_reg <= wr_data[3:0];
            end
            if (write_gain_shift) begin
                gain_shift_reg <= wr_data[2:0];
            end
            if (write_thresh) begin
                thresh_reg <= wr_data[7:0];
            end
            if (write_floor_shift) begin
                floor_shift_reg <= wr_data[3:0];
            end
            if (write_ratio) begin
                ratio_reg <= wr_data[7:0];
            end
            if (write_watch) begin
                watch_reg <= wr_data[7:0];
            end
            if (write_lead_in) begin
                lead_in_reg <= wr_data[7:0];
            end
            if (write_pkt_len) begin
                pkt_len_reg <= wr_data;
            end
            if (write_out_shift) begin
                out_shift_reg <= wr_data[3:0];
            end
            if (write_coef_base) begin
                coef_base_reg <= wr_data[7:0];
            end
        end
    end

    // Request the receiver reset at the edge of the CTRL write, so that it ends on the second edge after a 0
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_request <= 1'b0;
        end else if (write_ctrl) begin
            rx_request <= wr_data[1] | bist_mode;
        end else begin
            rx_request <= ctrl[1] | bist_mode;
        end
    end

    // Pulse STOP for one cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_pulse <= 1'b0;
        end else begin
            stop_pulse <= write_cmd & wr_data[0];
        end
    end

    // Assemble coefficient words, four fields per word
    wire coef_word_done = write_coef_data & (coef_field == 2'd3);
    wire coef_busy = coef_pending & ~coef_wr_ack;
    wire coef_drop = coef_word_done & (ctrl[0] | coef_busy);

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            coef_addr <= 8'h00;
            coef_field <= 2'd0;
        end else if (write_coef_addr) begin
            coef_addr <= wr_data[7:0];
            coef_field <= 2'd0;
        end else if (write_coef_data) begin
            coef_field <= coef_field + 2'd1;
            if (coef_word_done) begin
                coef_addr <= coef_addr + 8'd1;
            end
        end
    end

    always @(posedge gclk) begin
        if (write_coef_data && coef_field == 2'd0) begin
            coef_low[15:0] <= wr_data;
        end
        if (write_coef_data && coef_field == 2'd1) begin
            coef_low[31:16] <= wr_data;
        end
        if (write_coef_data && coef_field == 2'd2) begin
            coef_low[47:32] <= wr_data;
        end
    end

    // Hand a finished word to the array and hold it until acknowledged
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            coef_pending <= 1'b0;
            coef_wr_addr_reg <= 8'h00;
            coef_wr_data_reg <= 64'h0;
        end else if (coef_word_done && !coef_drop) begin
            coef_pending <= 1'b1;
            coef_wr_addr_reg <= coef_addr;
            coef_wr_data_reg <= {wr_data, coef_low};
        end else if (coef_wr_ack) begin
            coef_pending <= 1'b0;
        end
    end

    // Latch the committed decision
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            det_info <= 8'h00;
            det_start_reg <= 11'd0;
            weight_a <= 16'h0000;
            weight_b <= 16'h0000;
            det_peak_reg <= 11'd0;
        end else if (commit) begin
            det_info <= {w_shift, det_hyp, sel_b, sel_mrc};
            det_start_reg <= det_start;
            weight_a <= w_a;
            weight_b <= w_b;
            det_peak_reg <= det_peak;
        end
    end

    // Set the sticky event flags, letting an event win over a clear in the same cycle
    wire [6:0] irq_events = {stream_stop, sweep_skip, coef_drop, pkt_trunc, pkt_stopped, pkt_done, commit};

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            irq_flags <= 7'h00;
        end else if (write_irq_status) begin
            irq_flags <= (irq_flags & ~wr_data[6:0]) | irq_events;
        end else begin
            irq_flags <= irq_flags | irq_events;
        end
    end

    // Register irq, and hold every change for two cycles to keep its two-cycle setup exception
    wire irq_next = |(irq_flags & irq_mask);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_reg <= 1'b0;
            irq_changed <= 1'b0;
        end else begin
            if (!irq_changed) begin
                irq_reg <= irq_next;
            end
            irq_changed <= ~irq_changed & (irq_next != irq_reg);
        end
    end

    // Check that irq never changes on consecutive cycles
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_seen <= 1'b0;
            irq_seen_changed <= 1'b0;
        end else begin
            irq_seen <= irq_reg;
            irq_seen_changed <= irq_reg != irq_seen;
        end
    end

    always @(posedge clk) begin
        if (irq_seen_changed) begin
            assert (irq_reg == irq_seen) else $error("irq register changed on two consecutive cycles");
        end
    end

    // Count status events, 32 bits each
    wire [COUNTERS-1:0] count_events = {det_ignored, det_count, sweep_skip, sweep_done, smp_valid};
    wire [2:0] count_index = addr[3:1];
    wire count_read_low = rd_valid & (addr[6:4] == 3'b010) & (count_index < COUNTERS) & ~addr[0];
    integer i;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < COUNTERS; i = i + 1) begin
                count[i] <= 32'd0;
            end
        end else if (clear_counters) begin
            for (i = 0; i < COUNTERS; i = i + 1) begin
                count[i] <= 32'd0;
            end
        end else begin
            for (i = 0; i < COUNTERS; i = i + 1) begin
                if (count_events[i]) begin
                    count[i] <= count[i] + 32'd1;
                end
            end
        end
    end

    // Copy the high half when the low half is read
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < COUNTERS; i = i + 1) begin
                shadow[i] <= 16'h0000;
            end
        end else begin
            for (i = 0; i < COUNTERS; i = i + 1) begin
                if (count_read_low && count_index == i[2:0]) begin
                    shadow[i] <= count[i][31:16];
                end
            end
        end
    end

    // Open the gated clock on a host access, a decision, a coefficient handshake and every counted or flagged
    // event. Every register on gclk holds its value in a cycle with the enable low. The gate also stays open until
    // the first edge after reset, so that a two-state simulation applies the clear to the registers behind it.
    reg reset_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_done <= 1'b0;
        end else begin
            reset_done <= 1'b1;
        end
    end

    assign gclk_enable = wr_valid | rd_valid | commit | coef_wr_ack | (|count_events) | (|irq_events) | !reset_done;

    // Select the read word
    wire [15:0] status_word = {11'd0, coef_pending, stream_stopped, bist_mode, replay_busy, window_open};
    wire [15:0] config_word = LANES[15:0];

    always @(*) begin
        read_word = 16'h0000;
        case (addr)
            ADDR_ID:          read_word = 16'h5044;
            ADDR_CONFIG:      read_word = config_word;
            ADDR_CTRL:        read_word = {14'd0, ctrl};
            ADDR_STATUS:      read_word = status_word;
            ADDR_IRQ_STATUS:  read_word = {9'd0, irq_flags};
            ADDR_IRQ_MASK:    read_word = {9'd0, irq_mask};
            ADDR_DC_SHIFT:    read_word = {12'd0, dc_shift_reg};
            ADDR_GAIN_SHIFT:  read_word = {13'd0, gain_shift_reg};
            ADDR_THRESH:      read_word = {8'd0, thresh_reg};
            ADDR_FLOOR_SHIFT: read_word = {12'd0, floor_shift_reg};
            ADDR_RATIO:       read_word = {8'd0, ratio_reg};
            ADDR_WATCH:       read_word = {8'd0, watch_reg};
            ADDR_LEAD_IN:     read_word = {8'd0, lead_in_reg};
            ADDR_PKT_LEN:     read_word = pkt_len_reg;
            ADDR_OUT_SHIFT:   read_word = {12'd0, out_shift_reg};
            ADDR_COEF_BASE:   read_word = {8'd0, coef_base_reg};
            ADDR_COEF_ADDR:   read_word = {8'd0, coef_addr};
            ADDR_DET_INFO:    read_word = {8'd0, det_info};
            ADDR_DET_START:   read_word = {5'd0, det_start_reg};
            ADDR_WEIGHT_A:    read_word = weight_a;
            ADDR_WEIGHT_B:    read_word = weight_b;
            ADDR_DET_PEAK:    read_word = {5'd0, det_peak_reg};
            ADDR_COUNTERS + 7'd0: read_word = count[0][15:0];
            ADDR_COUNTERS + 7'd1: read_word = shadow[0];
            ADDR_COUNTERS + 7'd2: read_word = count[1][15:0];
            ADDR_COUNTERS + 7'd3: read_word = shadow[1];
            ADDR_COUNTERS + 7'd4: read_word = count[2][15:0];
            ADDR_COUNTERS + 7'd5: read_word = shadow[2];
            ADDR_COUNTERS + 7'd6: read_word = count[3][15:0];
            ADDR_COUNTERS + 7'd7: read_word = shadow[3];
            ADDR_COUNTERS + 7'd8: read_word = count[4][15:0];
            ADDR_COUNTERS + 7'd9: read_word = shadow[4];
            default:          read_word = 16'h0000;
        endcase
    end

    assign rd_data = read_word;
    assign search_en = ctrl[0];
    assign rx_reset = rx_request;
    assign dc_shift = dc_shift_reg;
    assign gain_shift = gain_shift_reg;
    assign thresh = thresh_reg;
    assign floor_shift = floor_shift_reg;
    assign ratio = ratio_reg;
    assign watch = watch_reg;
    assign lead_in = lead_in_reg;
    assign pkt_len = pkt_len_reg;
    assign out_shift = out_shift_reg;
    assign coef_base = coef_base_reg;
    assign coef_wr_req = coef_pending;
    assign coef_wr_addr = coef_wr_addr_reg;
    assign coef_wr_data = coef_wr_data_reg;
    assign stop_req = stop_pulse;
    assign irq = irq_reg;

endmodule
