// ---------------------------------------------------------------------------
// hre_table_master.sv: table, CONTROL and counter access in the core domain
// ---------------------------------------------------------------------------

module hre_table_master (
  input  logic               clk,
  input  logic               core_reset_n,

  // Access from the AXI domain
  input  logic               access_request,
  input  logic               access_write,
  input  logic [15:2]        access_address,
  input  logic [31:0]        access_write_data,
  input  logic [3:0]         access_strobe,
  input  logic [15:0]        access_limit,
  output logic               access_done,
  output logic               access_active,
  output logic [31:0]        access_read_data,
  output logic               access_error,

  // Partition table port
  output logic [7:0]         tbl_req,
  output logic               tbl_write,
  output logic [1:0]         tbl_sel,
  output logic [9:0]         tbl_addr,
  output logic [31:0]        tbl_wdata,
  output logic [3:0]         tbl_wstrb,
  output logic [15:0]        tbl_limit,
  input  logic [7:0]         tbl_ack,
  input  logic [7:0]         tbl_err,
  input  logic [1:0][31:0]   row_rdata,      // read data of each row, north row first

  // Counters
  output logic [7:0]         counter_read,
  output logic [1:0]         counter_index,
  input  logic [7:0][48:0]   counter_value
);

  typedef enum logic [2:0] {
    IDLE,
    TABLE,
    COUNTER_SELECT,
    COUNTER_CHECK,
    DONE,
    RELEASE
  } access_state_t;

  access_state_t state;

  logic        routing_select;
  logic        translation_select;
  logic        port_page_select;
  logic        control_select;
  logic        counter_select;
  logic        table_select;
  logic        counter_low_read;
  logic        counter_high_read;
  logic [3:0]  word;
  logic [2:0]  port;
  logic        start;
  logic        table_ack;
  logic [31:0] north_read_data;
  logic [31:0] south_read_data;
  logic [31:0] table_read_data;
  logic        table_error;
  logic [48:0] counter_read_value;
  logic        counter_load;
  logic        carry_seen;
  logic [15:0] snapshot;

  // ---------------------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------------------

  assign routing_select     = !access_address[15];
  assign translation_select = access_address[15:13] == 3'b100;
  assign port_page_select   = access_address[15:9] == 7'b1010_000;
  assign word               = access_address[5:2];
  assign control_select     = port_page_select && word == 4'd0;
  assign counter_select     = port_page_select && word >= 4'd2 && word <= 4'd9;
  assign table_select       = routing_select || translation_select || control_select;
  assign counter_low_read   = counter_select && !word[0] && !access_write;
  assign counter_high_read  = counter_select && word[0] && !access_write;

  always_comb begin
    if (routing_select) begin
      port = access_address[14:12];
    end else if (translation_select) begin
      port = access_address[12:10];
    end else begin
      port = access_address[8:6];
    end
  end

  assign start = state == IDLE && access_request;

  // ---------------------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------------------

  // A core reset leaves the master in RELEASE, so a request still held from before the
  // reset is never taken as a new access.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state <= RELEASE;
    end else begin
      case (state)
        IDLE: begin
          if (access_request) begin
            if (table_select) begin
              state <= TABLE;
            end else if (counter_low_read) begin
              state <= COUNTER_SELECT;
            end else begin
              state <= DONE;
            end
          end
        end
        TABLE: begin
          if (table_ack) begin
            state <= DONE;
          end
        end
        COUNTER_SELECT: begin
          state <= COUNTER_CHECK;
        end
        COUNTER_CHECK: begin
          if (!carry_seen) begin
            state <= DONE;
          end
        end
        default: begin
          if (!access_request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign access_done   = state == DONE;
  assign access_active = state != IDLE;

  // ---------------------------------------------------------------------------------------
  // Partition table port
  // ---------------------------------------------------------------------------------------

  // Broadcast fields
  always_ff @(posedge clk) begin
    if (start && table_select) begin
      tbl_write <= access_write;
      tbl_sel   <= {control_select, translation_select};
      tbl_addr  <= translation_select ? {2'd0, access_address[9:2]} : access_address[11:2];
      tbl_wdata <= access_write_data;
      tbl_wstrb <= access_strobe;
      tbl_limit <= access_limit;
    end
  end

  // Request per partition
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tbl_req <= 8'd0;
    end else if (start && table_select) begin
      tbl_req <= 8'd1 << port;
    end else if (table_ack) begin
      tbl_req <= 8'd0;
    end
  end

  // Response: each row's read data, ORed along its band before the row's stage
  assign north_read_data = row_rdata[0];
  assign south_read_data = row_rdata[1];
  assign table_read_data = north_read_data | south_read_data;
  assign table_error     = |(tbl_ack & tbl_err);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      table_ack <= 1'b0;
    end else begin
      table_ack <= |tbl_ack;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Counter read
  // ---------------------------------------------------------------------------------------

  always_comb begin
    counter_read_value = '0;
    for (int index = 0; index < 8; index++) begin
      counter_read_value = counter_read_value | counter_value[index];
    end
  end

  // A value taken while its low half carries is stale in the high half, so it is taken
  // again in the next cycle, which never carries.
  assign counter_load = state == COUNTER_SELECT || (state == COUNTER_CHECK && carry_seen);

  always_ff @(posedge clk) begin
    if (start) begin
      counter_index <= 2'(word[3:1] - 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      counter_read <= 8'd0;
    end else if (start && counter_low_read) begin
      counter_read <= 8'd1 << port;
    end else if (state == COUNTER_CHECK && !carry_seen) begin
      counter_read <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      carry_seen <= 1'b0;
      snapshot   <= 16'd0;
    end else if (counter_load) begin
      carry_seen <= counter_read_value[48];
      snapshot   <= counter_read_value[47:32];
    end
  end

  // ---------------------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (start) begin
      access_read_data <= counter_high_read ? {16'd0, snapshot} : 32'd0;
    end else if (state == TABLE) begin
      access_read_data <= access_read_data | table_read_data;
    end else if (counter_load) begin
      access_read_data <= counter_read_value[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n || start) begin
      access_error <= 1'b0;
    end else if (state == TABLE) begin
      access_error <= access_error || table_error;
    end
  end

endmodule
