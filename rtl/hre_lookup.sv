// ---------------------------------------------------------------------------
// hre_lookup.sv: header lane with translation and routing SRAMs
// ---------------------------------------------------------------------------

module hre_lookup
  import hre_pkg::*;
#(
  parameter int TAG_BITS = 12
) (
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst,

  // issue, cycle c
  input  logic                  issue_valid,
  input  logic                  issue_edge,
  input  logic [7:0]            issue_address,
  input  logic [11:0]           issue_dpid,
  input  logic [TAG_BITS-1:0]   issue_tag,

  // translation result, cycle c+1
  output logic [TAG_BITS-1:0]   translation_write,
  output logic [ENTRY_BITS-1:0] translation_result,

  // route result, cycle c+2
  output logic [TAG_BITS-1:0]   route_write,
  output logic [7:0]            route_result,

  // table access
  input  logic [2:0]            table_target,
  input  logic                  table_read,
  input  logic                  table_write,
  input  logic [7:0]            table_address,
  input  logic [63:0]           table_data,
  output logic [2:0]            lane_busy,
  output logic [63:0]           table_row
);

  // ---------------------------------------------------------------------------
  // Translation read (cycle c)
  // ---------------------------------------------------------------------------

  logic        translation_read;
  logic        translation_access;
  logic        translation_enable;
  logic [7:0]  translation_address;
  logic [31:0] translation_data;

  // Fabric headers keep their own IDs and skip the translation read.
  assign translation_read    = issue_valid & issue_edge;
  assign translation_access  = table_target[SRAM_TRANSLATION] & (table_read | table_write);
  assign translation_enable  = translation_read | translation_access;
  assign translation_address = translation_read ? issue_address : table_address;

  hre_sram_256x32 u_trans (
    .clk        (gated_clk),
    .enable     (translation_enable),
    .write      (table_write & table_target[SRAM_TRANSLATION]),
    .address    (translation_address),
    .write_data (table_data[31:0]),
    .read_data  (translation_data)
  );

  // ---------------------------------------------------------------------------
  // Routing read (cycle c+1)
  // ---------------------------------------------------------------------------

  logic                lookup_valid;
  logic                lookup_edge;
  logic [TAG_BITS-1:0] lookup_tag;
  logic [11:0]         lookup_dpid;

  always_ff @(posedge clk) begin
    lookup_valid <= ~rst & issue_valid;
    lookup_edge  <= ~rst & issue_edge;
    lookup_tag   <= rst ? '0 : issue_tag;
  end

  always_ff @(posedge gated_clk) begin
    if (issue_valid)
      lookup_dpid <= issue_dpid;
  end

  assign translation_write  = lookup_tag & {TAG_BITS{lookup_edge}};
  assign translation_result = translation_data[ENTRY_BITS-1:0];

  logic        route_read;
  logic [11:0] route_dpid;
  logic [1:0]  route_bank_read;
  logic [1:0]  route_access;
  logic [1:0]  route_enable;
  logic [1:0][7:0] route_address;
  logic [63:0] route_low_data;
  logic [63:0] route_high_data;

  // The translation SRAM output drives the routing address in the same
  // cycle; only this select and the bank decode follow it.
  assign route_dpid = lookup_edge ? translation_data[ENTRY_DPID +: 12] : lookup_dpid;
  assign route_read = lookup_valid & (~lookup_edge | translation_data[ENTRY_VALID]);

  // DPID[11] selects the SRAM, DPID[10:3] the row
  for (genvar bank = 0; bank < 2; bank++) begin : gen_route
    assign route_bank_read[bank] = route_read & (route_dpid[11] == bank[0]);
    assign route_access[bank]    = table_target[SRAM_ROUTE_LOW + bank] & (table_read | table_write);
    assign route_enable[bank]    = route_bank_read[bank] | route_access[bank];
    assign route_address[bank]   = route_bank_read[bank] ? route_dpid[10:3] : table_address;
  end

  hre_sram_256x64 u_route0 (
    .clk        (gated_clk),
    .enable     (route_enable[0]),
    .write      (table_write & table_target[SRAM_ROUTE_LOW]),
    .address    (route_address[0]),
    .write_data (table_data),
    .read_data  (route_low_data)
  );

  hre_sram_256x64 u_route1 (
    .clk        (gated_clk),
    .enable     (route_enable[1]),
    .write      (table_write & table_target[SRAM_ROUTE_HIGH]),
    .address    (route_address[1]),
    .write_data (table_data),
    .read_data  (route_high_data)
  );

  // ---------------------------------------------------------------------------
  // Entry select (cycle c+2)
  // ---------------------------------------------------------------------------

  logic        route_bank;
  logic [2:0]  route_byte;
  logic [63:0] route_row;

  always_ff @(posedge clk) begin
    route_write <= rst ? '0 : route_read ? lookup_tag : '0;
  end

  always_ff @(posedge gated_clk) begin
    route_bank <= route_dpid[11];
    route_byte <= route_dpid[2:0];
  end

  assign route_row    = route_bank ? route_high_data : route_low_data;
  assign route_result = route_row[8*route_byte +: 8];

  // ---------------------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------------------

  assign lane_busy[SRAM_TRANSLATION] = translation_read;
  assign lane_busy[SRAM_ROUTE_LOW]   = route_bank_read[0];
  assign lane_busy[SRAM_ROUTE_HIGH]  = route_bank_read[1];

  // row of the SRAM read in the previous cycle
  assign table_row = ({32'b0, translation_data} & {64{table_target[SRAM_TRANSLATION]}}) |
                     (route_low_data & {64{table_target[SRAM_ROUTE_LOW]}}) |
                     (route_high_data & {64{table_target[SRAM_ROUTE_HIGH]}});

endmodule
