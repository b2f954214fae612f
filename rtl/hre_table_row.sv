// ---------------------------------------------------------------------------
// hre_table_row.sv: table-path register stage of one partition row
// ---------------------------------------------------------------------------

// The table master sits in the east column; the stations of the north row
// lie along the north strip and those of the south row along the row
// channel. One stage for each row, in the east column at its own band,
// registers the broadcast to the row's four stations and the row's
// response, so that no table net joins the two bands and every table wire
// runs along one band, where repeaters can stand. The read data of the
// row's stations is ORed along the band, west to east, before the stage.
// Request and response belong to a handshake in which the master holds
// its request until the acknowledge returns, and the partition waits for
// the request to drop before it takes another, so the two extra cycles
// change no access's outcome.

module hre_table_row #(
  parameter int ROW_PORTS = 4
) (
  input  logic                        clk,
  input  logic                        core_reset_n,

  // From the table master
  input  logic [ROW_PORTS-1:0]        master_req,
  input  logic                        master_write,
  input  logic [1:0]                  master_sel,
  input  logic [9:0]                  master_addr,
  input  logic [31:0]                 master_wdata,
  input  logic [3:0]                  master_wstrb,
  input  logic [15:0]                 master_limit,
  output logic [ROW_PORTS-1:0]        master_ack,
  output logic [ROW_PORTS-1:0]        master_err,
  output logic [31:0]                 master_rdata,

  // To the row's stations, west to east
  output logic [ROW_PORTS-1:0]        station_req,
  output logic                        station_write,
  output logic [1:0]                  station_sel,
  output logic [9:0]                  station_addr,
  output logic [31:0]                 station_wdata,
  output logic [3:0]                  station_wstrb,
  output logic [15:0]                 station_limit,
  input  logic [ROW_PORTS-1:0]        station_ack,
  input  logic [ROW_PORTS-1:0]        station_err,
  input  logic [ROW_PORTS-1:0][31:0]  station_rdata
);

  logic        row_select;
  logic [31:0] row_read_data;

  // Broadcast: the fields pass only with a request for this row and are 0
  // otherwise, so that the two rows' registers differ and synthesis keeps
  // them apart (it merges registers with equal inputs, see the stations)
  assign row_select = |master_req;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      station_req <= '0;
    end else begin
      station_req <= master_req;
    end
  end

  always_ff @(posedge clk) begin
    station_write <= row_select && master_write;
    station_sel   <= row_select ? master_sel   : 2'd0;
    station_addr  <= row_select ? master_addr  : 10'd0;
    station_wdata <= row_select ? master_wdata : 32'd0;
    station_wstrb <= row_select ? master_wstrb : 4'd0;
    station_limit <= row_select ? master_limit : 16'd0;
  end

  // Response: each station's read data is 0 outside its read's pulse, so
  // the OR along the band passes one partition at a time
  always_comb begin
    row_read_data = station_rdata[0];
    for (int index = 1; index < ROW_PORTS; index++) begin
      row_read_data = row_read_data | station_rdata[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      master_ack   <= '0;
      master_err   <= '0;
      master_rdata <= 32'd0;
    end else begin
      master_ack   <= station_ack;
      master_err   <= station_err;
      master_rdata <= row_read_data;
    end
  end

endmodule
