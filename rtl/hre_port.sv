// ---------------------------------------------------------------------------
// hre_port.sv: header rewrite partition of one port
// ---------------------------------------------------------------------------

module hre_port
  import hre_pkg::*;
#(
  parameter int HEADER_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pipe_clk_en,

  // receive
  input  logic [511:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_start,

  // feedthrough in
  input  logic [557:0] ft_in,

  // core side
  output logic [511:0] core_data,
  output logic         core_valid,
  output logic         core_start,
  output logic [43:0]  core_route,

  // feedthrough out
  output logic [557:0] ft_out,

  // table access
  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [1:0]   tbl_sel,
  input  logic [9:0]   tbl_addr,
  input  logic [31:0]  tbl_wdata,
  input  logic [3:0]   tbl_wstrb,
  input  logic [15:0]  tbl_limit,
  output logic         tbl_ack,
  output logic         tbl_err,
  output logic [31:0]  tbl_rdata,

  // events
  output logic [7:0]   evt_status,

  // scan, chains stitched after synthesis
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // lookup window S; lookup stages P3 to P(S+4)
  localparam int WINDOW      = lookup_window(HEADER_LANES);
  localparam int TAG_BITS    = SLOTS * (WINDOW + 1);
  localparam int CANDIDATES  = TAG_BITS;
  localparam int LOOKUP_LAST = WINDOW + 4;

  assign scan_out = 4'b0;

  // ---------------------------------------------------------------------------
  // Reset and root clock gate
  // ---------------------------------------------------------------------------

  logic rst_q;
  logic gated_clk;
  logic root_enable;
  logic pipe_busy;
  logic access_pending;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  assign root_enable = pipe_clk_en | pipe_busy | access_pending | rst_q;

  hre_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Feedthrough (F1)
  // ---------------------------------------------------------------------------

  hre_feedthrough u_feedthrough (
    .clk    (clk),
    .rst    (rst_q),
    .ft_in  (ft_in),
    .ft_out (ft_out)
  );

  // ---------------------------------------------------------------------------
  // Receive and parse (P1, P2)
  // ---------------------------------------------------------------------------

  logic             control_enable;
  logic             control_edge;
  logic             receive_valid;
  logic             parse_valid;
  logic             parse_start;
  logic             parse_last;
  logic             parse_edge;
  logic [SLOTS-1:0] parse_header;
  logic [511:0]     parse_data;

  hre_parser u_parser (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst            (rst_q),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_start       (rx_start),
    .control_enable (control_enable),
    .control_edge   (control_edge),
    .receive_valid  (receive_valid),
    .parse_valid    (parse_valid),
    .parse_start    (parse_start),
    .parse_last     (parse_last),
    .parse_edge     (parse_edge),
    .parse_header   (parse_header),
    .parse_data     (parse_data)
  );

  // ---------------------------------------------------------------------------
  // Lookup stages (P3 to P(S+4))
  // ---------------------------------------------------------------------------

  logic [LOOKUP_LAST:3]                   stage_valid;
  logic [LOOKUP_LAST:3]                   stage_start;
  logic [LOOKUP_LAST:3]                   stage_last;
  logic [LOOKUP_LAST:3]                   stage_edge;
  logic [LOOKUP_LAST:3][SLOTS-1:0]        stage_header;
  logic [LOOKUP_LAST:3][511:0]            stage_data;
  logic [WINDOW+2:3][SLOTS-1:0]           stage_pending;
  logic [LOOKUP_LAST:WINDOW+3][SLOTS-1:0] stage_overrun;

  // Age a of the window is stage P(a+2); age 0 is the parse register, where
  // the headers of a beat arrive.
  logic [WINDOW:0]            window_edge;
  logic [WINDOW:0]            window_start;
  logic [WINDOW:0][SLOTS-1:0] window_pending;
  logic [WINDOW:0][511:0]     window_data;

  assign window_edge    = {stage_edge[WINDOW+2:3], parse_edge};
  assign window_start   = {stage_start[WINDOW+2:3], parse_start};
  assign window_pending = {stage_pending, parse_header};
  assign window_data    = {stage_data[WINDOW+2:3], parse_data};

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------

  // Pending headers are served oldest first (highest age, then slot position),
  // and lane l takes the (l+1)-th of them. A header still pending at age S
  // after this cycle's issues is overrun. Candidate 4a+p is slot position p at
  // age a; its bit in a lane's pick vector also tags the lane's results.
  wire [CANDIDATES:0][HEADER_LANES:0] issued;   // issued[n][l]: l lanes taken ahead of rank n
  wire [HEADER_LANES*TAG_BITS-1:0]    pick;
  wire [WINDOW:0][SLOTS-1:0]          picked;
  wire [7:0][TAG_BITS-1:0]            address_slice;
  wire [11:0][TAG_BITS-1:0]           dpid_slice;
  wire [TAG_BITS-1:0]                 edge_slice;

  assign issued[0] = {{HEADER_LANES{1'b0}}, 1'b1};

  for (genvar age = 0; age <= WINDOW; age++) begin : gen_age
    for (genvar position = 0; position < SLOTS; position++) begin : gen_candidate
      localparam int TAG  = SLOTS*age + position;
      localparam int RANK = SLOTS*(WINDOW - age) + position;

      wire        pending;
      wire [7:0]  address;
      wire [11:0] dpid;
      wire [HEADER_LANES-1:0] take;

      assign pending = window_pending[age][position];

      for (genvar lane = 0; lane < HEADER_LANES; lane++) begin : gen_take
        assign take[lane]                = pending & issued[RANK][lane] & ~issued[RANK][lane+1];
        assign pick[TAG_BITS*lane + TAG] = take[lane];
      end

      assign issued[RANK+1]        = issued[RANK] | ({issued[RANK][HEADER_LANES-1:0], 1'b0} & {(HEADER_LANES+1){pending}});
      assign picked[age][position] = |take;

      // translation row {kind, ID} and DPID
      assign address = {header_kind(slot_code(window_data[age], window_start[age], position)),
                        slot_id(window_data[age], window_start[age], position)};
      assign dpid    = slot_dpid(window_data[age], window_start[age], position);

      for (genvar index = 0; index < 8; index++) begin : gen_address
        assign address_slice[index][TAG] = address[index];
      end
      for (genvar index = 0; index < 12; index++) begin : gen_dpid
        assign dpid_slice[index][TAG] = dpid[index];
      end
      assign edge_slice[TAG] = window_edge[age];
    end
  end

  // issue select
  wire [HEADER_LANES-1:0]    lane_issue;
  wire [HEADER_LANES-1:0]    lane_edge;
  wire [8*HEADER_LANES-1:0]  lane_address;
  wire [12*HEADER_LANES-1:0] lane_dpid;

  assign lane_issue = issued[CANDIDATES][HEADER_LANES:1];

  for (genvar lane = 0; lane < HEADER_LANES; lane++) begin : gen_issue
    assign lane_edge[lane] = |(pick[TAG_BITS*lane +: TAG_BITS] & edge_slice);
    for (genvar index = 0; index < 8; index++) begin : gen_address
      assign lane_address[8*lane + index] = |(pick[TAG_BITS*lane +: TAG_BITS] & address_slice[index]);
    end
    for (genvar index = 0; index < 12; index++) begin : gen_dpid
      assign lane_dpid[12*lane + index] = |(pick[TAG_BITS*lane +: TAG_BITS] & dpid_slice[index]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    stage_valid   <= rst_q ? '0 : {stage_valid[LOOKUP_LAST-1:3], parse_valid};
    stage_start   <= rst_q ? '0 : {stage_start[LOOKUP_LAST-1:3], parse_start};
    stage_last    <= rst_q ? '0 : {stage_last[LOOKUP_LAST-1:3], parse_last};
    stage_edge    <= rst_q ? '0 : {stage_edge[LOOKUP_LAST-1:3], parse_edge};
    stage_header  <= rst_q ? '0 : {stage_header[LOOKUP_LAST-1:3], parse_header};
    stage_pending <= rst_q ? '0 : window_pending[WINDOW-1:0] & ~picked[WINDOW-1:0];
    stage_overrun <= rst_q ? '0 : {stage_overrun[WINDOW+3], window_pending[WINDOW] & ~picked[WINDOW]};
  end

  wire [LOOKUP_LAST-1:2]        previous_valid;
  wire [LOOKUP_LAST-1:2][511:0] previous_data;

  assign previous_valid = {stage_valid[LOOKUP_LAST-1:3], parse_valid};
  assign previous_data  = {stage_data[LOOKUP_LAST-1:3], parse_data};

  for (genvar stage = 3; stage <= LOOKUP_LAST; stage++) begin : gen_stage
    always_ff @(posedge gated_clk) begin
      if (previous_valid[stage - 1])
        stage_data[stage] <= previous_data[stage - 1];
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  wire [HEADER_LANES*TAG_BITS-1:0]   translation_write;
  wire [HEADER_LANES*ENTRY_BITS-1:0] translation_result;
  wire [HEADER_LANES*TAG_BITS-1:0]   route_write;
  wire [HEADER_LANES*8-1:0]          route_result;
  wire [HEADER_LANES*3-1:0]          lane_busy;
  wire [HEADER_LANES*64-1:0]         lane_row;
  wire [HEADER_LANES-1:0]            lane_table_read;

  logic [2:0]  table_target;
  logic        table_read;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_data;

  // Table reads use lane 0 only; the row outputs of other lanes are unused.
  assign lane_table_read = HEADER_LANES'(table_read);

  for (genvar lane = 0; lane < HEADER_LANES; lane++) begin : gen_lane
    hre_lookup #(
      .TAG_BITS (TAG_BITS)
    ) u_lookup (
      .clk                (clk),
      .gated_clk          (gated_clk),
      .rst                (rst_q),
      .issue_valid        (lane_issue[lane]),
      .issue_edge         (lane_edge[lane]),
      .issue_address      (lane_address[8*lane +: 8]),
      .issue_dpid         (lane_dpid[12*lane +: 12]),
      .issue_tag          (pick[TAG_BITS*lane +: TAG_BITS]),
      .translation_write  (translation_write[TAG_BITS*lane +: TAG_BITS]),
      .translation_result (translation_result[ENTRY_BITS*lane +: ENTRY_BITS]),
      .route_write        (route_write[TAG_BITS*lane +: TAG_BITS]),
      .route_result       (route_result[8*lane +: 8]),
      .table_target       (table_target),
      .table_read         (lane_table_read[lane]),
      .table_write        (table_write),
      .table_address      (table_address),
      .table_data         (table_data),
      .lane_busy          (lane_busy[3*lane +: 3]),
      .table_row          (lane_row[64*lane +: 64])
    );
  end

  hre_table_port #(
    .LANES (HEADER_LANES)
  ) u_table_port (
    .clk            (clk),
    .rst            (rst_q),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_sel        (tbl_sel),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_wstrb      (tbl_wstrb),
    .tbl_limit      (tbl_limit),
    .tbl_ack        (tbl_ack),
    .tbl_err        (tbl_err),
    .tbl_rdata      (tbl_rdata),
    .control_enable (control_enable),
    .control_edge   (control_edge),
    .access_pending (access_pending),
    .lane_busy      (lane_busy),
    .table_row      (lane_row[63:0]),
    .table_target   (table_target),
    .table_read     (table_read),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_data     (table_data)
  );

  // ---------------------------------------------------------------------------
  // Result entries
  // ---------------------------------------------------------------------------

  // A header issued at age a gets its translation result into stage P(a+4)
  // and its route result into stage P(a+5), the stages its beat enters when
  // each SRAM output is valid. Index a of these arrays is that issue age.
  logic [WINDOW:0][SLOTS-1:0][ENTRY_BITS-1:0] translation_entry;
  logic [WINDOW:0][SLOTS-1:0][ENTRY_BITS-1:0] translation_carry;
  logic [WINDOW:0][SLOTS-1:0][ENTRY_BITS-1:0] translation_next;
  logic [WINDOW-1:0][SLOTS-1:0][7:0]          route_entry;
  logic [WINDOW:0][SLOTS-1:0][7:0]            route_carry;
  logic [WINDOW:0][SLOTS-1:0][7:0]            route_next;

  // entries carried from the previous stage; P4 has none
  assign translation_carry = {translation_entry[WINDOW-1:0], {(SLOTS*ENTRY_BITS){1'b0}}};
  assign route_carry       = {route_entry, {(SLOTS*8){1'b0}}};

  for (genvar age = 0; age <= WINDOW; age++) begin : gen_entry_age
    for (genvar position = 0; position < SLOTS; position++) begin : gen_entry
      localparam int TAG = SLOTS*age + position;

      always_comb begin
        translation_next[age][position] = translation_carry[age][position];
        route_next[age][position]       = route_carry[age][position];
        for (int lane = 0; lane < HEADER_LANES; lane++) begin
          if (translation_write[TAG_BITS*lane + TAG])
            translation_next[age][position] = translation_result[ENTRY_BITS*lane +: ENTRY_BITS];
          if (route_write[TAG_BITS*lane + TAG])
            route_next[age][position] = route_result[8*lane +: 8];
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (stage_valid[age + 3])
        translation_entry[age] <= translation_next[age];
    end

    if (age < WINDOW) begin : gen_route_entry
      always_ff @(posedge gated_clk) begin
        if (stage_valid[age + 4])
          route_entry[age] <= route_next[age];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rewrite (P(S+5))
  // ---------------------------------------------------------------------------

  logic                  rewrite_valid;
  logic                  rewrite_start;
  logic                  rewrite_last;
  logic [511:0]          rewrite_data;
  logic [SLOTS-1:0]      rewrite_route_valid;
  logic [2*SLOTS-1:0]    rewrite_route_status;
  logic [8*SLOTS-1:0]    rewrite_route_target;

  hre_rewrite u_rewrite (
    .clk               (clk),
    .gated_clk         (gated_clk),
    .rst               (rst_q),
    .lookup_valid      (stage_valid[LOOKUP_LAST]),
    .lookup_start      (stage_start[LOOKUP_LAST]),
    .lookup_last       (stage_last[LOOKUP_LAST]),
    .lookup_edge       (stage_edge[LOOKUP_LAST]),
    .lookup_header     (stage_header[LOOKUP_LAST]),
    .lookup_overrun    (stage_overrun[LOOKUP_LAST]),
    .lookup_data       (stage_data[LOOKUP_LAST]),
    .translation_entry (translation_entry[WINDOW]),
    .route_entry       (route_next[WINDOW]),
    .rewrite_valid     (rewrite_valid),
    .rewrite_start     (rewrite_start),
    .rewrite_last      (rewrite_last),
    .rewrite_data      (rewrite_data),
    .route_valid       (rewrite_route_valid),
    .route_status      (rewrite_route_status),
    .route_target      (rewrite_route_target)
  );

  // ---------------------------------------------------------------------------
  // CRC and output (P(S+6), P(S+7))
  // ---------------------------------------------------------------------------

  logic                  partial_valid;
  logic [SLOTS-1:0]      core_route_valid;
  logic [2*SLOTS-1:0]    core_route_status;
  logic [8*SLOTS-1:0]    core_route_target;

  hre_crc u_crc (
    .clk               (clk),
    .gated_clk         (gated_clk),
    .rst               (rst_q),
    .beat_valid        (rewrite_valid),
    .beat_start        (rewrite_start),
    .beat_last         (rewrite_last),
    .beat_data         (rewrite_data),
    .beat_route_valid  (rewrite_route_valid),
    .beat_route_status (rewrite_route_status),
    .beat_route_target (rewrite_route_target),
    .partial_valid     (partial_valid),
    .out_valid         (core_valid),
    .out_start         (core_start),
    .out_data          (core_data),
    .out_route_valid   (core_route_valid),
    .out_route_status  (core_route_status),
    .out_route_target  (core_route_target)
  );

  // route field {status, class, port, valid}; event 0 none, else status + 1
  always_comb begin
    for (int position = 0; position < SLOTS; position++) begin
      core_route[ROUTE_BITS*position +: ROUTE_BITS] = {core_route_status[2*position +: 2],
                                                       core_route_target[8*position +: 8],
                                                       core_route_valid[position]};
      evt_status[2*position]     = core_route_valid[position] & ~core_route_status[2*position];
      evt_status[2*position + 1] = core_route_valid[position] & |core_route_status[2*position +: 2];
    end
  end

  assign pipe_busy = receive_valid | parse_valid | |stage_valid | rewrite_valid | partial_valid | core_valid;

endmodule
