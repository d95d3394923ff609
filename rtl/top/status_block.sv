module status_block (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  events,
  input  logic        lock,
  input  logic        busy,

  input  logic        mask_write,
  input  logic        status_clear,
  input  logic [7:0]  packet_bits,

  output logic [15:0] status,
  output logic        irq
);

  logic [7:0] sticky;
  logic [7:0] mask;
  logic [7:0] cleared;
  logic       busy_seen;

  // a new event wins over a clear in the same cycle
  assign cleared = status_clear ? (sticky & ~packet_bits) : sticky;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
      mask <= 8'h7f;
      busy_seen <= 1'b0;
      irq <= 1'b0;
    end else begin
      sticky <= cleared | events;
      if (mask_write) begin
        mask <= packet_bits;
      end
      busy_seen <= busy;
      irq <= |(sticky & mask);
    end
  end

  assign status = {busy_seen, lock, 6'd0, sticky};

endmodule
