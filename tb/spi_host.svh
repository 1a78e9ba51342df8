// SPI host and register shadow

  reg  [15:0] spi_tx [0:1023];
  reg  [15:0] spi_rx [0:1023];
  reg  [15:0] shadow [0:127];
  reg  [63:0] coef_image [0:255];
  reg  [63:0] coef_word = 64'd0;
  int         coef_field = 0;
  int         coef_drops = 0;
  bit         coef_lost [0:255];
  bit         coef_march = 1'b0;
  bit         coef_held = 1'b0;
  reg [7:0]   coef_held_addr;
  reg [63:0]  coef_held_word;
  realtime    spi_cs_rise_t = -1000.0;
  realtime    spi_capture_t = 0.0;
  realtime    irq_write_t = -1.0e9;
  realtime    reg_write_t [0:127];
  bit         spi_armed = 1'b1;
  int         spi_z_bits = 0;

  function automatic [15:0] reg_mask(input [6:0] addr);
    case (addr)
      R_CTRL:        return 16'h0003;
      R_IRQ_MASK:    return 16'h007F;
      R_DC_SHIFT:    return 16'h000F;
      R_GAIN_SHIFT:  return 16'h0007;
      R_THRESH:      return 16'h00FF;
      R_FLOOR_SHIFT: return 16'h000F;
      R_RATIO:       return 16'h00FF;
      R_WATCH:       return 16'h00FF;
      R_LEAD_IN:     return 16'h00FF;
      R_PKT_LEN:     return 16'hFFFF;
      R_OUT_SHIFT:   return 16'h000F;
      R_COEF_BASE:   return 16'h00FF;
      R_COEF_ADDR:   return 16'h00FF;
      default:       return 16'h0000;
    endcase
  endfunction

  function automatic [15:0] reg_reset_value(input [6:0] addr);
    case (addr)
      R_ID:          return 16'h5044;
      R_CONFIG:      return 16'h0006;
      R_STATUS:      return 16'h0008;
      R_GAIN_SHIFT:  return 16'h0005;
      R_THRESH:      return 16'h0080;
      R_FLOOR_SHIFT: return 16'h0004;
      R_RATIO:       return 16'h0040;
      R_WATCH:       return 16'h0010;
      R_PKT_LEN:     return 16'h0800;
      R_OUT_SHIFT:   return 16'h0007;
      default:       return 16'h0000;
    endcase
  endfunction

  task automatic shadow_reset();
    for (int a = 0; a < 128; a++) begin
      shadow[a] = reg_reset_value(a[6:0]);
      reg_write_t[a] = -1.0e9;
    end
    coef_field = 0;
  endtask

  task automatic coef_store(input [7:0] addr, input [63:0] word);
    coef_image[addr] = word;
    coef_lost[addr] = 1'b0;
  endtask

  // The march writes every word, and a host word that comes while it runs waits for its end.
  task automatic coef_march_start();
    coef_march = 1'b1;
    for (int a = 0; a < 256; a++) coef_lost[a] = 1'b1;
  endtask

  task automatic coef_march_end();
    coef_march = 1'b0;
    if (coef_held) coef_store(coef_held_addr, coef_held_word);
    coef_held = 1'b0;
  endtask

  // copy a written word
  task automatic shadow_write(input [6:0] addr, input [15:0] value);
    reg_write_t[addr] = $realtime;
    if (addr == R_COEF_DATA) begin
      coef_word[16 * coef_field +: 16] = value;
      coef_field++;
      if (coef_field == 4) begin
        if (shadow[R_CTRL][0] || coef_held) begin
          coef_drops++;
        end else if (coef_march) begin
          coef_held = 1'b1;
          coef_held_addr = shadow[R_COEF_ADDR][7:0];
          coef_held_word = coef_word;
        end else begin
          coef_store(shadow[R_COEF_ADDR][7:0], coef_word);
        end
        shadow[R_COEF_ADDR] = (shadow[R_COEF_ADDR] + 16'd1) & 16'h00FF;
        coef_field = 0;
      end
    end else begin
      if (addr == R_COEF_ADDR) coef_field = 0;
      if (reg_mask(addr) != 16'h0000) shadow[addr] = value & reg_mask(addr);
    end
  endtask

  // One frame: command byte, then words. A non-negative cut raises spi_cs_n after that many bits.
  // A single process drives the frames, which keeps the bench small when Verilator inlines its tasks.
  bit       spi_request = 1'b0;
  bit       spi_request_read;
  reg [6:0] spi_request_addr;
  int       spi_request_words;
  int       spi_request_cut;

  task automatic spi_frame(input bit read, input [6:0] addr, input int words, input int cut);
    spi_request_read = read;
    spi_request_addr = addr;
    spi_request_words = words;
    spi_request_cut = cut;
    spi_request = 1'b1;
    wait (!spi_request);
  endtask

  task automatic spi_drive_frame(input bit read, input [6:0] addr, input int words, input int cut);
    bit [7:0] command;
    int       total;
    int       data_index;
    bit       value;
    realtime  gap;
    command = {read, addr};
    total = 8 + 16 * words;
    if (cut >= 0 && cut < total) total = cut;

    // keep spi_cs_n high 100 ns
    gap = $realtime - spi_cs_rise_t;
    if (gap < 100.0) #(100.0 - gap);

    spi_z_bits = 0;
    spi_cs_n = 1'b0;
    for (int index = 0; index < total; index++) begin
      data_index = index - 8;
      if (index < 8) value = command[7 - index];
      else if (read) value = 1'b0;
      else value = spi_tx[data_index / 16][15 - data_index % 16];
      spi_mosi = value;
      if (index == 0) begin
        #30.0;
        if (spi_armed && (miso_z || spi_miso !== 1'b0))
          fail($sformatf("spi_miso is %s 30 ns after spi_cs_n fell, expected low", line_text(miso_z, spi_miso)));
        #(SPI_HALF_NS - 30.0);
      end else begin
        #(SPI_HALF_NS);
      end

      // sample at the rising edge
      if (miso_z) spi_z_bits++;
      if (index < 8) begin
        if (spi_armed && (miso_z || spi_miso !== 1'b0))
          fail($sformatf("spi_miso is %s in command bit %0d, expected low", line_text(miso_z, spi_miso), 7 - index));
      end else if (read) begin
        spi_rx[data_index / 16][15 - data_index % 16] = (spi_miso === 1'b1);
        if (spi_armed && miso_z)
          fail($sformatf("spi_miso is %s in a read of 0x%02h", line_text(miso_z, spi_miso), addr));
      end
      spi_sclk = 1'b1;
      if (index == 7) spi_capture_t = $realtime;
      if (!read && index >= 8 && data_index % 16 == 15) begin
        if (addr == R_IRQ_STATUS || addr == R_IRQ_MASK) irq_write_t = $realtime;
        shadow_write(addr, spi_tx[data_index / 16]);
      end
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_cs_rise_t = $realtime;
  endtask

  initial begin : spi_host
    forever begin
      wait (spi_request);
      spi_drive_frame(spi_request_read, spi_request_addr, spi_request_words, spi_request_cut);
      spi_request = 1'b0;
    end
  end

  // place frame bit `index` at `target`
  task automatic spi_align(input int index, input realtime target);
    realtime start;
    start = target - SPI_HALF_NS - 100.0 * index;
    if (start < $realtime + 100.0)
      fail($sformatf("bench timing: SPI frame cannot start at %0.1f ns", start));
    else
      #(start - $realtime);
  endtask

  task automatic reg_write(input [6:0] addr, input [15:0] value);
    spi_tx[0] = value;
    spi_frame(1'b0, addr, 1, -1);
  endtask

  task automatic reg_read(input [6:0] addr, output [15:0] value);
    spi_frame(1'b1, addr, 1, -1);
    value = spi_rx[0];
  endtask

  task automatic reg_expect(input [6:0] addr, input [15:0] expected, input string what);
    reg [15:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s (0x%02h): expected 0x%04h, read 0x%04h", what, addr, expected, value));
  endtask

  task automatic reg_expect_masked(input [6:0] addr, input [15:0] mask, input [15:0] expected,
                                   input string what);
    reg [15:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (0x%02h): expected 0x%04h under mask 0x%04h, read 0x%04h",
                     what, addr, expected, mask, value));
  endtask

  // read the low half, then the shadow
  task automatic read_counter(input [6:0] addr, output [31:0] value);
    reg [15:0] low;
    reg [15:0] high;
    reg_read(addr, low);
    reg_read(addr + 7'd1, high);
    value = {high, low};
  endtask

  task automatic write_coefficients(input int first, input int count);
    reg_write(R_COEF_ADDR, first[15:0]);
    for (int w = 0; w < count; w++)
      for (int f = 0; f < 4; f++)
        spi_tx[4 * w + f] = coef_load[first + w][16 * f +: 16];
    spi_frame(1'b0, R_COEF_DATA, 4 * count, -1);
  endtask
