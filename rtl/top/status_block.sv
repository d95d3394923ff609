module status_block (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  events,
  input  logic        lock,
  input  logic        busy,
  input  logic [4:0]  bands_waiting,
  input  logic        underrun_event,

  input  logic        mask_write,
  input  logic        status_clear,
  input  logic [13:0] packet_bits,

  output logic [15:0] status,
  output logic        irq
);

  logic [7:0] sticky;
  logic [7:0] mask;
  logic       underrun_mask;
  logic [7:0] cleared;
  logic       busy_seen;
  logic [4:0] waiting;
  logic       underrun;
  logic       underrun_cleared;
  logic [4:0] unused_packet_bits;

  // a new event wins over a clear in the same cycle
  assign cleared = status_clear ? (sticky & ~packet_bits[7:0]) : sticky;
  assign underrun_cleared = status_clear ? (underrun && !packet_bits[13]) : underrun;

  // bits 12:8 are live and have nothing to clear or mask
  assign unused_packet_bits = packet_bits[12:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
      mask <= 8'h7f;
      busy_seen <= 1'b0;
      irq <= 1'b0;
    end else begin
      sticky <= cleared | events;
      if (mask_write) begin
        mask <= packet_bits[7:0];
      end
      busy_seen <= busy;
      irq <= |(sticky & mask) || (underrun && underrun_mask);
    end
  end

  // mask bit 13, reset to 0 so that underrun raises no interrupt until it is asked for
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_mask <= 1'b0;
    end else if (mask_write) begin
      underrun_mask <= packet_bits[13];
    end
  end

  // band count and underrun
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      underrun <= 1'b0;
    end else begin
      waiting <= bands_waiting;
      underrun <= underrun_cleared || underrun_event;
    end
  end

  assign status = {busy_seen, lock, underrun, waiting, sticky};

endmodule
