// ---------------------------------------------------------------------------
// hre_idle.sv: receive idle detector for one port
// ---------------------------------------------------------------------------

module hre_idle (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        rx_valid,
  input  logic [15:0] idle_limit,
  output logic        pipe_clk_en
);

  logic [15:0] remaining;

  // Idle countdown
  always_ff @(posedge clk) begin
    if (!core_reset_n || rx_valid) begin
      remaining <= idle_limit;
    end else if (pipe_clk_en) begin
      remaining <= remaining - 16'd1;
    end
  end

  // Enable is high exactly while the countdown is not zero
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pipe_clk_en <= 1'b1;
    end else begin
      pipe_clk_en <= rx_valid || (remaining[15:1] != 15'd0);
    end
  end

endmodule
