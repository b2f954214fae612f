// ---------------------------------------------------------------------------
// hre_crc.sv: flit CRC generation and output register
// ---------------------------------------------------------------------------

module hre_crc
  import hre_pkg::*;
(
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst,

  // rewrite register
  input  logic                  beat_valid,
  input  logic                  beat_start,
  input  logic                  beat_last,
  input  logic [511:0]          beat_data,
  input  logic [SLOTS-1:0]      beat_route_valid,
  input  logic [2*SLOTS-1:0]    beat_route_status,
  input  logic [8*SLOTS-1:0]    beat_route_target,

  // output register
  output logic                  partial_valid,
  output logic                  out_valid,
  output logic                  out_start,
  output logic [511:0]          out_data,
  output logic [SLOTS-1:0]      out_route_valid,
  output logic [2*SLOTS-1:0]    out_route_status,
  output logic [8*SLOTS-1:0]    out_route_target
);

  // ---------------------------------------------------------------------------
  // CRC maps
  // ---------------------------------------------------------------------------

  // Bit i of a CRC value is the coefficient of x^i. The maps are built from
  // single LFSR steps at elaboration and reduce to XOR trees.

  // multiply by x modulo the polynomial
  function automatic logic [63:0] crc_step(input logic [63:0] value);
    return {value[62:0], 1'b0} ^ (value[63] ? CRC_POLY : 64'd0);
  endfunction

  // divide by x modulo the polynomial (its x^0 term is 1)
  function automatic logic [63:0] crc_step_back(input logic [63:0] value);
    return {value[0], value[63:1] ^ (value[0] ? CRC_POLY[63:1] : 63'd0)};
  endfunction

  // x^exponent modulo the polynomial
  function automatic logic [63:0] crc_power(input int exponent);
    logic [63:0] value;
    value = 64'd1;
    for (int step = 0; step < exponent; step++)
      value = crc_step(value);
    for (int step = 0; step < -exponent; step++)
      value = crc_step_back(value);
    return value;
  endfunction

  // The maps are flat vectors of rows, row r at [width*r +: width].

  // map state -> state * x^shift
  function automatic logic [64*64-1:0] shift_map(input int shift);
    logic [64*64-1:0] map;
    logic [63:0]      column;
    column = crc_power(shift);
    for (int index = 0; index < 64; index++) begin
      for (int row = 0; row < 64; row++)
        map[64*row + index] = column[row];
      column = crc_step(column);
    end
    return map;
  endfunction

  // Rows of the beat map. Bytes go in order, each MSB first, so the last
  // bit of the stream (bit 0 of byte 63) has weight x^64.
  function automatic logic [64*512-1:0] beat_map();
    logic [64*512-1:0] map;
    logic [63:0]       column;
    int                stream;
    column = crc_power(64);
    for (int distance = 0; distance < 512; distance++) begin
      stream = 511 - distance;
      for (int row = 0; row < 64; row++)
        map[512*row + 8*(stream/8) + 7 - stream%8] = column[row];
      column = crc_step(column);
    end
    return map;
  endfunction

  localparam logic [64*512-1:0] BEAT_MAP = beat_map();

  // fold: advance the state over one beat
  localparam logic [64*64-1:0] FOLD_MAP = shift_map(512);

  // Beat 3 is folded with its last 112 bits zeroed, so the final value is
  // divided by x^112: the state takes x^(512-112), the partial x^-112.
  localparam logic [64*64-1:0] FINAL_STATE_MAP   = shift_map(400);
  localparam logic [64*64-1:0] FINAL_PARTIAL_MAP = shift_map(-112);

  // ---------------------------------------------------------------------------
  // Partial register (CRC of one beat)
  // ---------------------------------------------------------------------------

  logic [511:0] covered;
  logic [63:0]  partial;

  // bytes 242 to 255 lie outside the CRC
  assign covered = {beat_data[511:8*CRC_BYTE] & {(512-8*CRC_BYTE){~beat_last}}, beat_data[8*CRC_BYTE-1:0]};

  always_comb begin
    for (int row = 0; row < 64; row++)
      partial[row] = ^(covered & BEAT_MAP[512*row +: 512]);
  end

  logic                  partial_start;
  logic                  partial_last;
  logic [SLOTS-1:0]      partial_route_valid;
  logic [2*SLOTS-1:0]    partial_route_status;
  logic [8*SLOTS-1:0]    partial_route_target;
  logic [511:0]          partial_data;
  logic [63:0]           partial_crc;

  always_ff @(posedge clk) begin
    partial_valid        <= ~rst & beat_valid;
    partial_start        <= ~rst & beat_start;
    partial_last         <= ~rst & beat_last;
    partial_route_valid  <= rst ? '0 : beat_route_valid;
    partial_route_status <= rst ? '0 : beat_route_status;
  end

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      partial_data         <= beat_data;
      partial_route_target <= beat_route_target;
      partial_crc          <= partial;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register, fold and insertion
  // ---------------------------------------------------------------------------

  logic [63:0]  crc_state;
  logic [63:0]  fold;
  logic [63:0]  crc;
  logic [511:0] data;

  // fold and final value in parallel from registered values
  always_comb begin
    for (int row = 0; row < 64; row++) begin
      fold[row] = (^(crc_state & FOLD_MAP[64*row +: 64]) & ~partial_start) ^ partial_crc[row];
      crc[row]  = ^(crc_state & FINAL_STATE_MAP[64*row +: 64]) ^ ^(partial_crc & FINAL_PARTIAL_MAP[64*row +: 64]);
    end
  end

  // CRC[63:56] goes to byte 242; FEC bytes are zero
  always_comb begin
    data = partial_data;
    if (partial_last) begin
      for (int index = 0; index < 8; index++)
        data[8*(CRC_BYTE+index) +: 8] = crc[8*(7-index) +: 8];
      data[511:8*FEC_BYTE] = '0;
    end
  end

  always_ff @(posedge clk) begin
    out_valid        <= ~rst & partial_valid;
    out_start        <= ~rst & partial_start;
    out_route_valid  <= rst ? '0 : partial_route_valid;
    out_route_status <= rst ? '0 : partial_route_status;
  end

  always_ff @(posedge gated_clk) begin
    if (partial_valid) begin
      out_data         <= data;
      out_route_target <= partial_route_target;
      crc_state        <= fold;
    end
  end

endmodule
