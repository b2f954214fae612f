// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Shift-mode simulation of every partition scan chain
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains    = 4;
  localparam int MaxLength = 4096;
  localparam int MaxReport = 4;

  // Stimulus
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [3:0]   scan_in = '0;
  wire  [3:0]   scan_out;

  always #5 clk = ~clk;

  hre_port u_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .pipe_clk_en (1'b0),
    .rx_data     ('0),
    .rx_valid    (1'b0),
    .rx_start    (1'b0),
    .ft_in       ('0),
    .core_data   (),
    .core_valid  (),
    .core_start  (),
    .core_route  (),
    .ft_out      (),
    .tbl_req     (1'b0),
    .tbl_write   (1'b0),
    .tbl_sel     ('0),
    .tbl_addr    ('0),
    .tbl_wdata   ('0),
    .tbl_wstrb   ('0),
    .tbl_limit   ('0),
    .tbl_ack     (),
    .tbl_err     (),
    .tbl_rdata   (),
    .evt_status  (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Chain lengths
  int length [Chains];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain])
          || length[chain] < 1 || length[chain] > MaxLength) begin
        $display("SCAN FAIL chain %0d has no usable length (+scan_length%0d)", chain, chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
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
