// ----------------------------------------------------------------------
// scan_shift_top_tb.sv
// Shift-mode simulation of every scan chain of the top
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam int Chains    = 35;
  localparam int MaxLength = 4096;
  localparam int MaxReport = 4;

  // Stimulus
  // Both clocks run at the shift period, in phase
  logic         clk = 1'b0;
  logic [34:0]  scan_in = '0;
  wire  [34:0]  scan_out;

  always #5 clk = ~clk;

  kenton_hre u_top (
    .clk           (clk),
    .axi_clk       (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .rx0_data      ('0),
    .rx0_valid     ('0),
    .rx0_start     ('0),
    .rx1_data      ('0),
    .rx1_valid     ('0),
    .rx1_start     ('0),
    .rx2_data      ('0),
    .rx2_valid     ('0),
    .rx2_start     ('0),
    .rx3_data      ('0),
    .rx3_valid     ('0),
    .rx3_start     ('0),
    .rx4_data      ('0),
    .rx4_valid     ('0),
    .rx4_start     ('0),
    .rx5_data      ('0),
    .rx5_valid     ('0),
    .rx5_start     ('0),
    .rx6_data      ('0),
    .rx6_valid     ('0),
    .rx6_start     ('0),
    .rx7_data      ('0),
    .rx7_valid     ('0),
    .rx7_start     ('0),
    .core0_data    (),
    .core0_valid   (),
    .core0_start   (),
    .core0_route   (),
    .core1_data    (),
    .core1_valid   (),
    .core1_start   (),
    .core1_route   (),
    .core2_data    (),
    .core2_valid   (),
    .core2_start   (),
    .core2_route   (),
    .core3_data    (),
    .core3_valid   (),
    .core3_start   (),
    .core3_route   (),
    .core4_data    (),
    .core4_valid   (),
    .core4_start   (),
    .core4_route   (),
    .core5_data    (),
    .core5_valid   (),
    .core5_start   (),
    .core5_route   (),
    .core6_data    (),
    .core6_valid   (),
    .core6_start   (),
    .core6_route   (),
    .core7_data    (),
    .core7_valid   (),
    .core7_start   (),
    .core7_route   (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid ('0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  ('0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  ('0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid ('0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  ('0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain lengths
  // Each length is read into a scalar first, because Verilator 5.046
  // reads zero into some elements when an unrolled loop passes an array
  // element to $value$plusargs.
  int length [Chains];
  int longest;
  int value;

  initial begin
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      value = 0;
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), value)
          || value < 1 || value > MaxLength) begin
        $display("SCAN FAIL chain %0d has no usable length (+scan_length%0d)", chain, chain);
        $finish;
      end
      length[chain] = value;
      if (value > longest) longest = value;
    end
  end

  // Shift and compare
  // Each bit goes in at a falling edge. A bit driven at falling edge n
  // reaches scan_out after length rising edges and is sampled at falling
  // edge n + length, inverted once per stage.
  logic [31:0] lfsr [Chains];
  logic        sent [Chains][3 * MaxLength];
  int          errors [Chains];
  int          checked [Chains];
  logic        expected;
  bit          failed;

  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      lfsr[chain]    = 32'h1ace_b00c ^ (32'h9e37_79b9 * (chain + 1));
      errors[chain]  = 0;
      checked[chain] = 0;
    end
    #1;

    for (int cycle = 0; cycle < 3 * longest; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < MaxReport)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            errors[chain]++;
          end
        end

        lfsr[chain] = {lfsr[chain][30:0],
                       lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain]     = lfsr[chain][0];
      end
    end

    // Result
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d  length %0d  checked %0d  errors %0d", chain, length[chain],
               checked[chain], errors[chain]);
    end
    for (int chain = 0; chain < Chains; chain++) begin
      if (errors[chain] != 0 || checked[chain] < 2 * length[chain]) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong", chain, errors[chain], checked[chain]);
        failed = 1;
      end
    end
    if (!failed) $display("SCAN PASS");
    $finish;
  end

endmodule
