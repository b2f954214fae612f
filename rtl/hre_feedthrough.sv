// ---------------------------------------------------------------------------
// hre_feedthrough.sv: station F1 for the other row's bus
// ---------------------------------------------------------------------------

module hre_feedthrough
  import hre_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [557:0] ft_in,
  output logic [557:0] ft_out
);

  logic                     feed_valid;
  logic                     feed_start;
  logic [SLOTS-1:0]         feed_route_valid;
  logic [511:0]             feed_data;
  logic [SLOTS*10-1:0]      feed_route_fields;

  // valid, start and route valid bits
  always_ff @(posedge clk) begin
    feed_valid <= ~rst & ft_in[512];
    feed_start <= ~rst & ft_in[513];
    for (int position = 0; position < SLOTS; position++)
      feed_route_valid[position] <= ~rst & ft_in[514 + ROUTE_BITS*position];
  end

  // beat and route fields
  always_ff @(posedge clk) begin
    if (ft_in[512]) begin
      feed_data <= ft_in[511:0];
      for (int position = 0; position < SLOTS; position++)
        feed_route_fields[10*position +: 10] <= ft_in[515 + ROUTE_BITS*position +: 10];
    end
  end

  always_comb begin
    ft_out[511:0] = feed_data;
    ft_out[512]   = feed_valid;
    ft_out[513]   = feed_start;
    for (int position = 0; position < SLOTS; position++) begin
      ft_out[514 + ROUTE_BITS*position]       = feed_route_valid[position];
      ft_out[515 + ROUTE_BITS*position +: 10] = feed_route_fields[10*position +: 10];
    end
  end

endmodule
