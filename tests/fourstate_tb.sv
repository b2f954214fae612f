// ---------------------------------------------------------------------------
// fourstate_tb.sv: unknown control outputs after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

  localparam int PORTS         = 8;
  localparam int RESET_CYCLES  = 40;
  localparam int CHECK_CYCLES  = 200;
  localparam int SIGNALS       = 4 * PORTS + PORTS + PORTS + 6;

  logic                    clk;
  logic                    axi_clk;
  logic                    rst_n;
  logic                    axi_rst_n;

  logic [PORTS-1:0][511:0] rx_data;
  logic [PORTS-1:0]        rx_valid;
  logic [PORTS-1:0]        rx_start;
  wire  [PORTS-1:0][511:0] core_data;
  wire  [PORTS-1:0]        core_valid;
  wire  [PORTS-1:0]        core_start;
  wire  [PORTS-1:0][43:0]  core_route;

  logic [15:0]             s_axi_awaddr;
  logic                    s_axi_awvalid;
  wire                     s_axi_awready;
  logic [31:0]             s_axi_wdata;
  logic [3:0]              s_axi_wstrb;
  logic                    s_axi_wvalid;
  wire                     s_axi_wready;
  wire  [1:0]              s_axi_bresp;
  wire                     s_axi_bvalid;
  logic                    s_axi_bready;
  logic [15:0]             s_axi_araddr;
  logic                    s_axi_arvalid;
  wire                     s_axi_arready;
  wire  [31:0]             s_axi_rdata;
  wire  [1:0]              s_axi_rresp;
  wire                     s_axi_rvalid;
  logic                    s_axi_rready;

  logic                    scan_en;
  logic [34:0]             scan_in;
  wire  [34:0]             scan_out;

  // ---------------------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------------------

  kenton_hre u_dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .rx0_data      (rx_data[0]),
    .rx0_valid     (rx_valid[0]),
    .rx0_start     (rx_start[0]),
    .rx1_data      (rx_data[1]),
    .rx1_valid     (rx_valid[1]),
    .rx1_start     (rx_start[1]),
    .rx2_data      (rx_data[2]),
    .rx2_valid     (rx_valid[2]),
    .rx2_start     (rx_start[2]),
    .rx3_data      (rx_data[3]),
    .rx3_valid     (rx_valid[3]),
    .rx3_start     (rx_start[3]),
    .rx4_data      (rx_data[4]),
    .rx4_valid     (rx_valid[4]),
    .rx4_start     (rx_start[4]),
    .rx5_data      (rx_data[5]),
    .rx5_valid     (rx_valid[5]),
    .rx5_start     (rx_start[5]),
    .rx6_data      (rx_data[6]),
    .rx6_valid     (rx_valid[6]),
    .rx6_start     (rx_start[6]),
    .rx7_data      (rx_data[7]),
    .rx7_valid     (rx_valid[7]),
    .rx7_start     (rx_start[7]),
    .core0_data    (core_data[0]),
    .core0_valid   (core_valid[0]),
    .core0_start   (core_start[0]),
    .core0_route   (core_route[0]),
    .core1_data    (core_data[1]),
    .core1_valid   (core_valid[1]),
    .core1_start   (core_start[1]),
    .core1_route   (core_route[1]),
    .core2_data    (core_data[2]),
    .core2_valid   (core_valid[2]),
    .core2_start   (core_start[2]),
    .core2_route   (core_route[2]),
    .core3_data    (core_data[3]),
    .core3_valid   (core_valid[3]),
    .core3_start   (core_start[3]),
    .core3_route   (core_route[3]),
    .core4_data    (core_data[4]),
    .core4_valid   (core_valid[4]),
    .core4_start   (core_start[4]),
    .core4_route   (core_route[4]),
    .core5_data    (core_data[5]),
    .core5_valid   (core_valid[5]),
    .core5_start   (core_start[5]),
    .core5_route   (core_route[5]),
    .core6_data    (core_data[6]),
    .core6_valid   (core_valid[6]),
    .core6_start   (core_start[6]),
    .core6_route   (core_route[6]),
    .core7_data    (core_data[7]),
    .core7_valid   (core_valid[7]),
    .core7_start   (core_start[7]),
    .core7_route   (core_route[7]),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------------------

  // Both clocks change in one process, so their common rising edges fall in the same time
  // step with no delta cycle between them.
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.5;
      clk     = 1'b1;
      axi_clk = !axi_clk;
      #0.5;
      clk     = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Checked outputs
  // ---------------------------------------------------------------------------------------

  string       signal_name [SIGNALS];
  wire  [34:0] signal_value [SIGNALS];
  int          first_cycle [SIGNALS];
  int          fail_count [SIGNALS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      signal_name[port]         = $sformatf("core%0d_valid", port);
      signal_name[PORTS + port] = $sformatf("core%0d_start", port);
      for (int position = 0; position < 4; position++) begin
        signal_name[2 * PORTS + 4 * port + position] =
          $sformatf("core%0d_route[%0d]", port, 11 * position);
      end
    end
    signal_name[6 * PORTS]     = "s_axi_awready";
    signal_name[6 * PORTS + 1] = "s_axi_wready";
    signal_name[6 * PORTS + 2] = "s_axi_bvalid";
    signal_name[6 * PORTS + 3] = "s_axi_arready";
    signal_name[6 * PORTS + 4] = "s_axi_rvalid";
    signal_name[6 * PORTS + 5] = "scan_out";
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign signal_value[port]         = 35'(core_valid[port]);
    assign signal_value[PORTS + port] = 35'(core_start[port]);
    for (genvar position = 0; position < 4; position++) begin : g_position
      assign signal_value[2 * PORTS + 4 * port + position] = 35'(core_route[port][11 * position]);
    end
  end

  assign signal_value[6 * PORTS]     = 35'(s_axi_awready);
  assign signal_value[6 * PORTS + 1] = 35'(s_axi_wready);
  assign signal_value[6 * PORTS + 2] = 35'(s_axi_bvalid);
  assign signal_value[6 * PORTS + 3] = 35'(s_axi_arready);
  assign signal_value[6 * PORTS + 4] = 35'(s_axi_rvalid);
  assign signal_value[6 * PORTS + 5] = scan_out;

  // ---------------------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------------------

  initial begin
    int failing;

    // Data inputs unknown, controls idle
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    rx_data       = 'x;
    rx_valid      = '0;
    rx_start      = '0;
    s_axi_awaddr  = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = 'x;
    s_axi_wstrb   = 'x;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = 'x;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    for (int index = 0; index < SIGNALS; index++) begin
      first_cycle[index] = -1;
      fail_count[index]  = 0;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    // Sample each cycle between the edges
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < SIGNALS; index++) begin
        if ((^signal_value[index]) === 1'bx) begin
          if (first_cycle[index] < 0) begin
            first_cycle[index] = cycle;
          end
          fail_count[index]++;
        end
      end
    end

    failing = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (fail_count[index] > 0) begin
        $display("UNKNOWN %s from cycle %0d after release, %0d of %0d cycles",
                 signal_name[index], first_cycle[index], fail_count[index], CHECK_CYCLES);
        failing++;
      end
    end
    $display("checked %0d control outputs over %0d clk cycles after release", SIGNALS,
             CHECK_CYCLES);
    if (failing == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish(0);
  end

endmodule
