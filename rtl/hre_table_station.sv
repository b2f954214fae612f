// ---------------------------------------------------------------------------
// hre_table_station.sv: table-port station beside one partition
// ---------------------------------------------------------------------------

// The table master sits in the east column, up to a die width from a
// partition's table pins. Each partition's request fields and its response
// pass one register here, beside its pins, so that no table wire crosses
// the die in the same cycle as the partition's own logic. Request and
// response are both level or pulse signals of a handshake that waits for
// the acknowledge, so the two extra cycles change no access's outcome.

module hre_table_station (
  input  logic        clk,
  input  logic        core_reset_n,

  // From the table master
  input  logic        master_req,
  input  logic        master_write,
  input  logic [1:0]  master_sel,
  input  logic [9:0]  master_addr,
  input  logic [31:0] master_wdata,
  input  logic [3:0]  master_wstrb,
  input  logic [15:0] master_limit,
  output logic        master_ack,
  output logic        master_err,
  output logic [31:0] master_rdata,

  // To the partition
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [1:0]  tbl_sel,
  output logic [9:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  output logic [3:0]  tbl_wstrb,
  output logic [15:0] tbl_limit,
  input  logic        tbl_ack,
  input  logic        tbl_err,
  input  logic [31:0] tbl_rdata
);

  // Request: the master changes its fields only when it starts an access,
  // so they reach the partition in the same cycle as the request, and stay
  // while it is held. Each station passes them only with its own request
  // and holds 0 otherwise, so that the eight stations' registers differ:
  // synthesis merges registers with equal inputs, and one merged set
  // served all eight partitions from port 0's pins (R17 first attempt).
  // An enable in place of the AND would give each station a clock gate for
  // 65 registers that load once an access.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tbl_req <= 1'b0;
    end else begin
      tbl_req <= master_req;
    end
  end

  always_ff @(posedge clk) begin
    tbl_write <= master_req && master_write;
    tbl_sel   <= master_req ? master_sel   : 2'd0;
    tbl_addr  <= master_req ? master_addr  : 10'd0;
    tbl_wdata <= master_req ? master_wdata : 32'd0;
    tbl_wstrb <= master_req ? master_wstrb : 4'd0;
    tbl_limit <= master_req ? master_limit : 16'd0;
  end

  // Response: one-cycle pulses, read data zero outside a read's pulse, so
  // the row's OR bus still sees one partition at a time
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      master_ack   <= 1'b0;
      master_err   <= 1'b0;
      master_rdata <= 32'd0;
    end else begin
      master_ack   <= tbl_ack;
      master_err   <= tbl_err;
      master_rdata <= tbl_rdata;
    end
  end

endmodule
