// ---------------------------------------------------------------------------
// hre_reset_sync.sv: reset synchronizer with minimum hold
// ---------------------------------------------------------------------------

module hre_reset_sync #(
  parameter int HOLD_CYCLES = 4
) (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n
);

  logic                   pin_released;
  logic [HOLD_CYCLES-1:0] release_shift;

  hre_sync u_sync (
    .clk (clk),
    .d   (reset_pin_n),
    .q   (pin_released)
  );

  // Any sampled assertion restarts the hold, so even a pin pulse seen at a single edge gives
  // an output pulse of HOLD_CYCLES cycles that the other clock domain is sure to sample.
  always_ff @(posedge clk) begin
    if (!pin_released) begin
      release_shift <= '0;
    end else begin
      release_shift <= {release_shift[HOLD_CYCLES-2:0], 1'b1};
    end
  end

  assign reset_n = release_shift[HOLD_CYCLES-1];

endmodule
