module slope_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] divisor,
  output logic [13:0] reciprocal
);

  localparam int STAGES = 6;

  // the divisor is 2048 to 4095, so quotient bit 12 is set and the
  // remainder starts at 4096 - divisor; 2048 alone gives 8192
  logic [11:0] stage_divisor [STAGES+1];
  logic [11:0] stage_remainder [STAGES+1];
  logic [11:0] stage_quotient [STAGES+1];
  logic        stage_power [STAGES+1];

  assign stage_divisor[0] = divisor;
  assign stage_remainder[0] = 12'(13'd4096 - {1'b0, divisor});
  assign stage_quotient[0] = '0;
  assign stage_power[0] = divisor == 12'd2048;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [12:0] doubled_high;
    logic [13:0] trial_high;
    logic        bit_high;
    logic [11:0] remainder_mid;
    logic [12:0] doubled_low;
    logic [13:0] trial_low;
    logic        bit_low;
    logic [11:0] remainder_low;

    // two restoring steps
    assign doubled_high = {stage_remainder[s], 1'b0};
    assign trial_high = {1'b0, doubled_high} - {2'b00, stage_divisor[s]};
    assign bit_high = !trial_high[13];
    assign remainder_mid = bit_high ? trial_high[11:0] : doubled_high[11:0];

    assign doubled_low = {remainder_mid, 1'b0};
    assign trial_low = {1'b0, doubled_low} - {2'b00, stage_divisor[s]};
    assign bit_low = !trial_low[13];
    assign remainder_low = bit_low ? trial_low[11:0] : doubled_low[11:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_divisor[s+1] <= '0;
        stage_remainder[s+1] <= '0;
        stage_quotient[s+1] <= '0;
        stage_power[s+1] <= 1'b0;
      end else begin
        stage_divisor[s+1] <= stage_divisor[s];
        stage_remainder[s+1] <= remainder_low;
        stage_quotient[s+1] <= {stage_quotient[s][9:0], bit_high, bit_low};
        stage_power[s+1] <= stage_power[s];
      end
    end
  end

  assign reciprocal = stage_power[STAGES] ? 14'd8192 : {2'b01, stage_quotient[STAGES]};

endmodule
