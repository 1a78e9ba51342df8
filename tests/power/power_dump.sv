// Activity dump for power
`timescale 1ns/1ps

module power_dump;

  pdet_tb tb ();

  real   from_ns;
  real   to_ns;
  string vcd_file;
  reg    window_end = 1'b0;

  // dump the chip inside the window
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns)) begin
      if (!$value$plusargs("power_to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $display("power_dump: FAIL, +power_to_ns must follow +power_from_ns");
        $finish;
      end
      if (!$value$plusargs("power_vcd=%s", vcd_file)) vcd_file = "power.vcd";
      #(from_ns);

      // The dump holds the whole bench whatever the scope, and it goes on past $dumpoff in Verilator, so the
      // reader of the file must select tb.dut and cut the file at the time stamp of window_end.
      $dumpfile(vcd_file);
      $dumpvars(0, tb.dut);
      $display("power_dump: dumping tb.dut into %s from %0.0f ns", vcd_file, from_ns);
      #(to_ns - from_ns);
      window_end = 1'b1;
      $dumpflush;
      $display("power_dump: window ends at %0.0f ns", to_ns);
    end
  end

endmodule
