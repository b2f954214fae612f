// ---------------------------------------------------------------------------
// hre_rewrite.sv: rewrite crossbar and route fields
// ---------------------------------------------------------------------------

module hre_rewrite
  import hre_pkg::*;
(
  input  logic                             clk,
  input  logic                             gated_clk,
  input  logic                             rst,

  // last lookup stage
  input  logic                             lookup_valid,
  input  logic                             lookup_start,
  input  logic                             lookup_last,
  input  logic                             lookup_edge,
  input  logic [SLOTS-1:0]                 lookup_header,
  input  logic [SLOTS-1:0]                 lookup_overrun,
  input  logic [511:0]                     lookup_data,
  input  logic [SLOTS*ENTRY_BITS-1:0]      translation_entry,
  input  logic [SLOTS*8-1:0]               route_entry,

  // rewrite register
  output logic                             rewrite_valid,
  output logic                             rewrite_start,
  output logic                             rewrite_last,
  output logic [511:0]                     rewrite_data,
  output logic [SLOTS-1:0]                 route_valid,
  output logic [2*SLOTS-1:0]               route_status,
  output logic [8*SLOTS-1:0]               route_target
);

  // ---------------------------------------------------------------------------
  // Status per position
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]      miss;
  logic [SLOTS-1:0]      routed;
  logic [SLOTS-1:0]      replace;
  logic [2*SLOTS-1:0]    status;
  logic [8*SLOTS-1:0]    target;
  logic [SLOTS*12-1:0]   spid;
  logic [SLOTS*12-1:0]   dpid;

  always_comb begin
    for (int position = 0; position < SLOTS; position++) begin
      spid[12*position +: 12]  = translation_entry[ENTRY_BITS*position + ENTRY_SPID +: 12];
      dpid[12*position +: 12]  = translation_entry[ENTRY_BITS*position + ENTRY_DPID +: 12];
      miss[position]           = lookup_edge & ~translation_entry[ENTRY_BITS*position + ENTRY_VALID];
      routed[position]         = lookup_header[position] & ~lookup_overrun[position] & ~miss[position];
      replace[position]        = routed[position] & lookup_edge;
      target[8*position +: 8]  = routed[position] ? route_entry[8*position +: 8] : 8'd0;

      status[2*position +: 2]  = ~lookup_header[position]  ? STATUS_ROUTED :
                                 lookup_overrun[position]  ? STATUS_OVERRUN :
                                 miss[position]            ? STATUS_MISS : STATUS_ROUTED;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------

  logic [511:0] data;

  // SPID and DPID are 12-bit fields; the upper nibbles of bytes 2 and 4 stay.
  always_comb begin
    data = lookup_data;
    for (int position = 1; position < SLOTS; position++) begin
      if (replace[position]) begin
        data[8*SLOT_BYTES*position + FIELD_SPID +: 12] = spid[12*position +: 12];
        data[8*SLOT_BYTES*position + FIELD_DPID +: 12] = dpid[12*position +: 12];
      end
    end

    // position 0 starts at byte 2 in beat 0
    if (replace[0] & lookup_start) begin
      data[8*SLOT0_OFFSET + FIELD_SPID +: 12] = spid[11:0];
      data[8*SLOT0_OFFSET + FIELD_DPID +: 12] = dpid[11:0];
    end
    if (replace[0] & ~lookup_start) begin
      data[FIELD_SPID +: 12] = spid[11:0];
      data[FIELD_DPID +: 12] = dpid[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Rewrite register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    rewrite_valid <= ~rst & lookup_valid;
    rewrite_start <= ~rst & lookup_start;
    rewrite_last  <= ~rst & lookup_last;
    route_valid   <= rst ? '0 : lookup_header;
    route_status  <= rst ? '0 : status;
  end

  always_ff @(posedge gated_clk) begin
    if (lookup_valid) begin
      rewrite_data <= data;
      route_target <= target;
    end
  end

endmodule
