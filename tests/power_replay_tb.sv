// ----------------------------------------------------------------------
// power_replay_tb.sv
// Netlist replay of the port record, with activity dump
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module power_replay_tb;

  localparam int PORTS      = 8;
  localparam int MAX_REPORT = 8;

  // Pins
  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic [511:0] rx_data  [PORTS];
  logic         rx_valid [PORTS];
  logic         rx_start [PORTS];
  wire  [511:0] core_data  [PORTS];
  wire          core_valid [PORTS];
  wire          core_start [PORTS];
  wire  [43:0]  core_route [PORTS];
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [34:0]  scan_out;

`define HRE_RX(N)   .rx``N``_data(rx_data[N]), .rx``N``_valid(rx_valid[N]), .rx``N``_start(rx_start[N]),
`define HRE_CORE(N) .core``N``_data(core_data[N]), .core``N``_valid(core_valid[N]), \
                    .core``N``_start(core_start[N]), .core``N``_route(core_route[N]),

  kenton_hre dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    `HRE_RX(0) `HRE_RX(1) `HRE_RX(2) `HRE_RX(3)
    `HRE_RX(4) `HRE_RX(5) `HRE_RX(6) `HRE_RX(7)
    `HRE_CORE(0) `HRE_CORE(1) `HRE_CORE(2) `HRE_CORE(3)
    `HRE_CORE(4) `HRE_CORE(5) `HRE_CORE(6) `HRE_CORE(7)
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .scan_in       (35'd0),
    .scan_out      (scan_out)
  );

`undef HRE_RX
`undef HRE_CORE

  // ----------------------------------------------------------------------
  // Replay
  // ----------------------------------------------------------------------

  // The replay's own variables stay out of the dump
  /*verilator tracing_off*/
  string        record_file;
  string        dump_file;
  real          dump_from;
  real          dump_to;
  int           record;
  int           samples;
  int           mismatches;
  bit           released;
  logic [76:0]  control;
  logic [511:0] next_data [PORTS];
  logic [1:0]   rx_flags [PORTS];
  logic [511:0] expect_data [PORTS];
  logic [45:0]  expect_flags [PORTS];
  logic [40:0]  expect_axi;
  logic [34:0]  recorded_scan;

  task automatic read_sample(output bit found);
    int fields;
    found = 0;
    fields = $fscanf(record, "%h", control);
    if (fields != 1)
      return;
    for (int p = 0; p < PORTS; p++)
      fields += $fscanf(record, "%h %h", next_data[p], rx_flags[p]);
    for (int p = 0; p < PORTS; p++)
      fields += $fscanf(record, "%h %h", expect_data[p], expect_flags[p]);
    fields += $fscanf(record, "%h %h", expect_axi, recorded_scan);
    if (fields != 1 + 4 * PORTS + 2) begin
      $display("REPLAY FAIL sample %0d has %0d fields", samples, fields);
      $fatal(1);
    end
    found = 1;
  endtask

  task automatic mismatch(input string pin);
    mismatches++;
    if (mismatches <= MAX_REPORT)
      $display("REPLAY mismatch at %0.2f ns on %s", $realtime, pin);
  endtask

  // Outputs are compared once both resets have been released. Data,
  // route and response fields count only with their valid, because data
  // registers have no reset, and scan_out is left out, because the
  // netlists' scan chains drive it where the RTL ties it low.
  task automatic compare();
    for (int p = 0; p < PORTS; p++) begin
      if ({core_valid[p], core_start[p]} !== expect_flags[p][45:44])
        mismatch($sformatf("core%0d_valid or start", p));
      if (expect_flags[p][45] && core_data[p] !== expect_data[p])
        mismatch($sformatf("core%0d_data", p));
      if (expect_flags[p][45] && core_route[p] !== expect_flags[p][43:0])
        mismatch($sformatf("core%0d_route", p));
    end
    if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !==
        {expect_axi[40:39], expect_axi[36:35], expect_axi[0]})
      mismatch("s_axi ready or valid");
    if (expect_axi[36] && s_axi_bresp !== expect_axi[38:37])
      mismatch("s_axi_bresp");
    if (expect_axi[0] && {s_axi_rdata, s_axi_rresp} !== expect_axi[34:1])
      mismatch("s_axi_rdata or rresp");
  endtask

  // Each sample's clocks are applied at the edge it follows, its other
  // inputs an eighth of a cycle later, and its outputs are checked a
  // quarter cycle after the edge. The testbench drives some inputs from a
  // rising edge, which the registers see only at the next one. The dump
  // runs from a quarter cycle after the window's first edge to a quarter
  // cycle after its last, whole cycles, and ends the run, because a later
  // $dumpoff would write every signal as unknown.
  initial begin
    bit found;
    if (!$value$plusargs("power_record=%s", record_file)) begin
      $display("REPLAY FAIL no record given");
      $fatal(1);
    end
    record = $fopen(record_file, "r");
    if (record == 0) begin
      $display("REPLAY FAIL cannot read %s", record_file);
      $fatal(1);
    end
    if ($value$plusargs("power_vcd=%s", dump_file)) begin
      if (!$value$plusargs("power_from_ns=%f", dump_from) ||
          !$value$plusargs("power_to_ns=%f", dump_to) ||
          dump_to <= dump_from) begin
        $display("REPLAY FAIL dump window not given");
        $fatal(1);
      end
    end else begin
      dump_from = -1.0;
      dump_to   = 1.0e30;
    end

    forever begin
      read_sample(found);
      if (!found)
        break;
      {clk, axi_clk} = control[76:75];
      if ($realtime >= dump_to) begin
        #(0.25);
        $dumpflush;
        break;
      end
      #(0.125);
      {rst_n, axi_rst_n, s_axi_awaddr, s_axi_awvalid, s_axi_wdata, s_axi_wstrb,
       s_axi_wvalid, s_axi_bready, s_axi_araddr, s_axi_arvalid, s_axi_rready} = control[74:0];
      for (int p = 0; p < PORTS; p++) begin
        rx_data[p] = next_data[p];
        {rx_valid[p], rx_start[p]} = rx_flags[p];
      end
      #(0.125);
      released = released || (rst_n && axi_rst_n);
      if (released) begin
        compare();
        samples++;
      end
      if (dump_from >= 0.0 && $realtime >= dump_from) begin
        $dumpfile(dump_file);
        $dumpvars(0, dut);
        dump_from = -1.0;
      end
      #(0.25);
    end

    $display("REPLAY samples %0d compared to %0.2f ns, mismatches %0d", samples, $realtime, mismatches);
    if (samples == 0 || mismatches != 0 || $realtime < dump_to && dump_to < 1.0e30) begin
      $display("REPLAY FAIL");
      $fatal(1);
    end
    $display("REPLAY PASS");
    $finish;
  end

endmodule
