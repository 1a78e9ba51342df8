// ADC capture unit

module capture (
  input         clk,
  input         gclk,
  input         rst_n,
  input         rx_rst_n,
  input         clk_adc,
  input         adc_rst_n,
  input  [11:0] adc_data,
  input         adc_frame,
  input  [3:0]  dc_shift,
  input  [2:0]  gain_shift,
  output reg        smp_valid,
  output reg [15:0] smp_a,
  output reg [15:0] smp_b,
  output reg [10:0] smp_n,
  output reg        smp_first,
  output reg        stream_stopped,
  output reg        stream_stop,
  output            gclk_enable
);

  localparam [2:0] POSITION_IDLE = 3'd4;
  localparam [7:0] TIMEOUT_LAST = 8'd159;

  // Word position within the frame
  reg  [2:0] last_position;
  wire [2:0] position;

  assign position = adc_frame ? 3'd0 : (last_position == POSITION_IDLE) ? POSITION_IDLE : last_position + 3'd1;

  // Frame assembly and hold register
  reg [11:0] word_ia;
  reg [11:0] word_qa;
  reg [11:0] word_ib;
  reg [47:0] hold;
  reg        hold_flag;

  always @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      last_position <= POSITION_IDLE;
      word_ia <= 12'd0;
      word_qa <= 12'd0;
      word_ib <= 12'd0;
      hold <= 48'd0;
      hold_flag <= 1'b0;
    end else begin
      last_position <= position;
      if (position == 3'd0)
        word_ia <= adc_data;
      if (position == 3'd1)
        word_qa <= adc_data;
      if (position == 3'd2)
        word_ib <= adc_data;
      if (position == 3'd3) begin
        hold <= {word_ia, word_qa, word_ib, adc_data};
        hold_flag <= ~hold_flag;
      end
    end
  end

  // Bring the flag into the core
  wire flag_sync;

  sync_2ff u_sync_flag (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hold_flag),
    .q     (flag_sync)
  );

  // Keep the change detector out of the receiver reset so that a flag change during that reset is consumed and
  // its frame dropped, instead of being taken when the reset ends.
  reg flag_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flag_seen <= 1'b0;
    else
      flag_seen <= flag_sync;
  end

  wire load;

  assign load = flag_sync ^ flag_seen;

  // Frame load and channel sequencing
  reg [47:0] frame;
  reg [3:0]  frame_dc_shift;
  reg [2:0]  frame_gain_shift;
  reg        frame_first;
  reg        emitting;
  reg [1:0]  channel;

  always @(posedge gclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      frame <= 48'd0;
      frame_dc_shift <= 4'd0;
      frame_gain_shift <= 3'd0;
      frame_first <= 1'b0;
      emitting <= 1'b0;
      channel <= 2'd0;
    end else if (load) begin
      frame <= hold;
      frame_dc_shift <= dc_shift;
      frame_gain_shift <= gain_shift;
      frame_first <= stream_stopped;
      emitting <= 1'b1;
      channel <= 2'd0;
    end else if (emitting) begin
      frame <= {frame[35:0], 12'd0};
      channel <= channel + 2'd1;
      if (channel == 2'd3)
        emitting <= 1'b0;
    end
  end

  // Stream timeout
  reg [7:0] idle_count;

  always @(posedge gclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      idle_count <= 8'd0;
      stream_stopped <= 1'b1;
      stream_stop <= 1'b0;
    end else begin
      stream_stop <= !load && !stream_stopped && (idle_count == TIMEOUT_LAST);
      if (load) begin
        idle_count <= 8'd0;
        stream_stopped <= 1'b0;
      end else if (idle_count == TIMEOUT_LAST) begin
        stream_stopped <= 1'b1;
      end else begin
        idle_count <= idle_count + 8'd1;
      end
    end
  end

  // DC estimates, one per channel, scaled by 2^16
  reg [27:0] dc_estimate [0:3];

  // Stage 1: pick the channel and its estimate
  reg        stage1_valid;
  reg [1:0]  stage1_channel;
  reg [11:0] stage1_x;
  reg [27:0] stage1_dc;

  wire dc_off;

  assign dc_off = (frame_dc_shift == 4'd0);

  always @(posedge gclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      stage1_valid <= 1'b0;
      stage1_channel <= 2'd0;
      stage1_x <= 12'd0;
      stage1_dc <= 28'd0;
    end else begin
      stage1_valid <= emitting;
      stage1_channel <= channel;
      stage1_x <= frame[47:36];
      stage1_dc <= dc_off ? 28'd0 : dc_estimate[channel];
    end
  end

  // Stage 2: remove DC and form the estimate error
  reg        stage2_valid;
  reg [1:0]  stage2_channel;
  reg [12:0] stage2_y;
  reg [28:0] stage2_error;

  always @(posedge gclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      stage2_valid <= 1'b0;
      stage2_channel <= 2'd0;
      stage2_y <= 13'd0;
      stage2_error <= 29'd0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_channel <= stage1_channel;
      stage2_y <= {stage1_x[11], stage1_x} - {stage1_dc[27], stage1_dc[27:16]};
      stage2_error <= {stage1_x[11], stage1_x, 16'd0} - {stage1_dc[27], stage1_dc};
    end
  end

  // Stage 3: scale the error and add the gain rounding
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [28:0] error_step;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [13:0]        gain_round;

  assign error_step = $signed(stage2_error) >>> frame_dc_shift;
  assign gain_round = (frame_gain_shift == 3'd0) ? 14'd0 : (14'd1 << (frame_gain_shift - 3'd1));

  reg        stage3_valid;
  reg [1:0]  stage3_channel;
  reg [27:0] stage3_step;
  reg [13:0] stage3_y;

  always @(posedge gclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      stage3_valid <= 1'b0;
      stage3_channel <= 2'd0;
      stage3_step <= 28'd0;
      stage3_y <= 14'd0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_channel <= stage2_channel;
      stage3_step <= error_step[27:0];
      stage3_y <= {stage2_y[12], stage2_y} + gain_round;
    end
  end

  // Stage 4: update the estimate
  integer index;

  always @(posedge gclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      for (index = 0; index < 4; index = index + 1)
        dc_estimate[index] <= 28'd0;
    end else if (stage3_valid) begin
      dc_estimate[stage3_channel] <= dc_off ? 28'd0 : dc_estimate[stage3_channel] + stage3_step;
    end
  end

  // Scale and clamp to -127..127
  wire signed [13:0] scaled;
  wire [7:0]         clamped;

  assign scaled = $signed(stage3_y) >>> frame_gain_shift;
  assign clamped = (scaled > 14'sd127) ? 8'sd127 : (scaled < -14'sd127) ? -8'sd127 : scaled[7:0];

  // Collect four channels into one sample pair
  reg [23:0] partial;
  reg [10:0] next_index;

  always @(posedge gclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      partial <= 24'd0;
      next_index <= 11'd0;
      smp_valid <= 1'b0;
      smp_a <= 16'd0;
      smp_b <= 16'd0;
      smp_n <= 11'd0;
      smp_first <= 1'b0;
    end else begin
      smp_valid <= stage3_valid && (stage3_channel == 2'd3);
      if (stage3_valid && stage3_channel != 2'd3)
        partial <= {partial[15:0], clamped};
      if (stage3_valid && stage3_channel == 2'd3) begin
        smp_a <= partial[23:8];
        smp_b <= {partial[7:0], clamped};
        smp_n <= next_index;
        smp_first <= frame_first;
        next_index <= next_index + 11'd1;
      end
    end
  end

  // Open the gated clock while a frame is loaded, emitted or in the pipeline and while the stream runs. Every
  // register on gclk holds its value in a cycle with the enable low. The gate also stays open until the first edge
  // after the receiver reset, so that a two-state simulation applies the clear to the registers behind it.
  reg reset_done;

  always @(posedge clk or negedge rx_rst_n) begin
    if (!rx_rst_n)
      reset_done <= 1'b0;
    else
      reset_done <= 1'b1;
  end

  assign gclk_enable = load | emitting | stage1_valid | stage2_valid | stage3_valid | smp_valid | stream_stop |
                       !stream_stopped | !reset_done;

endmodule
