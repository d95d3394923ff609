`timescale 1ns/1ps

module activity_window;

  longint start_cycle = 2000;
  longint window_cycles = 1000;
  string vcd_file = "";
  longint words_at_start;
  longint stream_at_start;

  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("vcd_start=%d", start_cycle));
    void'($value$plusargs("vcd_cycles=%d", window_cycles));
    if (vcd_file != "") begin
      wait (rasterizer_tb.cycle == start_cycle);
      $dumpfile(vcd_file);
      $dumpvars(1, rasterizer_tb.dut);
      $dumpvars(1, rasterizer_tb.dut.u_edge_unit0);
      $dumpvars(1, rasterizer_tb.dut.u_edge_unit1);
      $dumpvars(1, rasterizer_tb.dut.u_edge_unit2);
      $dumpvars(1, rasterizer_tb.dut.u_edge_unit3);
      words_at_start = rasterizer_tb.phy_index;
      stream_at_start = rasterizer_tb.stream_next;
      wait (rasterizer_tb.cycle == start_cycle + window_cycles);
      // the IR-drop script stops reading at $dumpoff
      $dumpoff;
      $dumpflush;
      $display("activity: cycles %0d to %0d in %s, %0d PHY words and %0d stream words in the window", start_cycle,
               start_cycle + window_cycles - 1, vcd_file, rasterizer_tb.phy_index - words_at_start,
               rasterizer_tb.stream_next - stream_at_start);
    end
  end

endmodule
