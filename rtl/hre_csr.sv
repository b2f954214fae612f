// ---------------------------------------------------------------------------
// hre_csr.sv: global registers and table access handshake
// ---------------------------------------------------------------------------

module hre_csr (
  input  logic        aclk,
  input  logic        axi_reset_n,
  input  logic        core_reset_aclk,

  // Transfer from the AXI slave
  input  logic        access_pending,
  input  logic        access_write,
  input  logic [15:2] access_address,
  input  logic [15:0] access_write_data,
  input  logic [1:0]  access_strobe,
  output logic        access_ready,
  output logic        access_finish,
  output logic [31:0] access_read_data,
  output logic        access_error,

  // Table master handshake
  output logic        table_request,
  input  logic        table_done,
  input  logic        table_active,
  input  logic [31:0] table_read_data,
  input  logic        table_error,

  // Configuration
  output logic [15:0] access_limit,
  output logic [15:0] idle_limit
);

  localparam logic [31:0] ID_VALUE = 32'h4852_4501;

  localparam logic [9:0] ID_WORD           = 10'd0;
  localparam logic [9:0] STATUS_WORD       = 10'd1;
  localparam logic [9:0] ACCESS_LIMIT_WORD = 10'd2;
  localparam logic [9:0] IDLE_CYCLES_WORD  = 10'd3;

  logic        global_select;
  logic [9:0]  word;
  logic        global_write;
  logic        table_finish;
  logic        status_clear;
  logic [31:0] global_read_data;
  logic        table_timeout;
  logic [15:0] idle_cycles;
  logic        idle_short;

  assign global_select = access_address[15:12] == 4'hF;
  assign word          = access_address[11:2];
  assign global_write  = access_pending && global_select && access_write;
  assign table_finish  = table_request && table_done;
  assign status_clear  = global_write && word == STATUS_WORD
                      && access_strobe[0] && access_write_data[0];

  // ---------------------------------------------------------------------------------------
  // Transfer completion
  // ---------------------------------------------------------------------------------------

  // The slave takes a new transfer only while no request is out and the table master is
  // idle, which after an AXI reset also waits out an access started before the reset.
  assign access_ready  = !table_request && !table_active;
  assign access_finish = access_pending && (global_select || table_finish || core_reset_aclk);

  always_comb begin
    if (global_select) begin
      access_read_data = global_read_data;
      access_error     = 1'b0;
    end else if (table_finish) begin
      access_read_data = table_read_data;
      access_error     = table_error;
    end else begin
      access_read_data = 32'd0;
      access_error     = 1'b1;
    end
  end

  // Four-phase request, held until done or a core reset
  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      table_request <= 1'b0;
    end else if (access_finish) begin
      table_request <= 1'b0;
    end else if (access_pending && !global_select) begin
      table_request <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Global registers
  // ---------------------------------------------------------------------------------------

  always_comb begin
    case (word)
      ID_WORD:           global_read_data = ID_VALUE;
      STATUS_WORD:       global_read_data = {31'd0, table_timeout};
      ACCESS_LIMIT_WORD: global_read_data = {16'd0, access_limit};
      IDLE_CYCLES_WORD:  global_read_data = {16'd0, idle_cycles};
      default:           global_read_data = 32'd0;
    endcase
  end

  // STATUS
  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      table_timeout <= 1'b0;
    end else if (access_pending && table_finish && table_error) begin
      table_timeout <= 1'b1;
    end else if (status_clear) begin
      table_timeout <= 1'b0;
    end
  end

  // ACCESS_LIMIT
  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      access_limit <= 16'h0400;
    end else if (global_write && word == ACCESS_LIMIT_WORD) begin
      if (access_strobe[0]) begin
        access_limit[7:0] <= access_write_data[7:0];
      end
      if (access_strobe[1]) begin
        access_limit[15:8] <= access_write_data[15:8];
      end
    end
  end

  // IDLE_CYCLES
  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      idle_cycles <= 16'h0040;
    end else if (global_write && word == IDLE_CYCLES_WORD) begin
      if (access_strobe[0]) begin
        idle_cycles[7:0] <= access_write_data[7:0];
      end
      if (access_strobe[1]) begin
        idle_cycles[15:8] <= access_write_data[15:8];
      end
    end
  end

  // Idle count below 16 acts as 16
  assign idle_short = idle_cycles[15:4] == 12'd0;
  assign idle_limit = {idle_cycles[15:5],
                       idle_cycles[4] || idle_short,
                       idle_short ? 4'd0 : idle_cycles[3:0]};

endmodule
