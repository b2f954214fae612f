// ---------------------------------------------------------------------------
// hre_pkg.sv: constants and field functions of the partition
// ---------------------------------------------------------------------------

package hre_pkg;

  // ---------------------------------------------------------------------------
  // Flit layout
  // ---------------------------------------------------------------------------

  localparam int SLOTS        = 4;    // slot positions in a beat
  localparam int SLOT_BYTES   = 16;
  localparam int SLOT0_OFFSET = 2;    // flit header ahead of slot 0
  localparam int ROUTE_BITS   = 11;   // route field of one position

  // slot codes
  localparam logic [3:0] CODE_MEM_REQ    = 4'h1;
  localparam logic [3:0] CODE_MEM_DATA   = 4'h2;
  localparam logic [3:0] CODE_CACHE_REQ  = 4'h3;
  localparam logic [3:0] CODE_CACHE_DATA = 4'h4;

  localparam logic [2:0] PAYLOAD_SLOTS = 3'd4;

  // header fields, bit offset in the slot
  localparam int FIELD_CODE = 0;    // 4 bits
  localparam int FIELD_SPID = 8;    // 12 bits, bytes 1 and 2
  localparam int FIELD_DPID = 24;   // 12 bits, bytes 3 and 4
  localparam int FIELD_ID   = 40;   // 7 bits

  // CRC and FEC bytes in beat 3
  localparam int CRC_BYTE = 50;
  localparam int FEC_BYTE = 58;

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------

  // translation entry
  localparam int ENTRY_BITS  = 25;
  localparam int ENTRY_SPID  = 0;
  localparam int ENTRY_DPID  = 12;
  localparam int ENTRY_VALID = 24;

  // route status
  localparam logic [1:0] STATUS_ROUTED  = 2'd0;
  localparam logic [1:0] STATUS_MISS    = 2'd1;
  localparam logic [1:0] STATUS_OVERRUN = 2'd2;

  // SRAMs of a lane, one-hot index
  localparam int SRAM_TRANSLATION = 0;
  localparam int SRAM_ROUTE_LOW   = 1;
  localparam int SRAM_ROUTE_HIGH  = 2;

  // tbl_sel
  localparam logic [1:0] SELECT_ROUTING     = 2'd0;
  localparam logic [1:0] SELECT_TRANSLATION = 2'd1;
  localparam logic [1:0] SELECT_CONTROL     = 2'd2;

  // ---------------------------------------------------------------------------
  // CRC-64 (ECMA-182)
  // ---------------------------------------------------------------------------

  localparam logic [63:0] CRC_POLY = 64'h42F0E1EBA9EA3693;

  // ---------------------------------------------------------------------------
  // Field functions
  // ---------------------------------------------------------------------------

  // cycles a header may wait for a lane
  function automatic int lookup_window(input int lanes);
    return (lanes == 2) ? 2 : 5;
  endfunction

  // Header fields at a slot position of a beat. Position 0 of beat 0 starts
  // at byte 2, behind the flit header.
  function automatic logic [3:0] slot_code(input logic [511:0] data,
                                           input logic         first_beat,
                                           input int           position);
    if (position == 0)
      return first_beat ? data[8*SLOT0_OFFSET + FIELD_CODE +: 4] : data[FIELD_CODE +: 4];
    return data[8*SLOT_BYTES*position + FIELD_CODE +: 4];
  endfunction

  function automatic logic [11:0] slot_dpid(input logic [511:0] data,
                                            input logic         first_beat,
                                            input int           position);
    if (position == 0)
      return first_beat ? data[8*SLOT0_OFFSET + FIELD_DPID +: 12] : data[FIELD_DPID +: 12];
    return data[8*SLOT_BYTES*position + FIELD_DPID +: 12];
  endfunction

  function automatic logic [6:0] slot_id(input logic [511:0] data,
                                         input logic         first_beat,
                                         input int           position);
    if (position == 0)
      return first_beat ? data[8*SLOT0_OFFSET + FIELD_ID +: 7] : data[FIELD_ID +: 7];
    return data[8*SLOT_BYTES*position + FIELD_ID +: 7];
  endfunction

  function automatic logic is_header(input logic [3:0] code);
    return (code == CODE_MEM_REQ) | (code == CODE_MEM_DATA) |
           (code == CODE_CACHE_REQ) | (code == CODE_CACHE_DATA);
  endfunction

  function automatic logic has_payload(input logic [3:0] code);
    return (code == CODE_MEM_DATA) | (code == CODE_CACHE_DATA);
  endfunction

  // 0 for LD-ID, 1 for cache ID
  function automatic logic header_kind(input logic [3:0] code);
    return (code == CODE_CACHE_REQ) | (code == CODE_CACHE_DATA);
  endfunction

endpackage
