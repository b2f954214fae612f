// ----------------------------------------------------------------------
// power_tb.sv
// Port record of the top-level testbench's run
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module power_tb;

  localparam int PORTS = 8;

  kenton_hre_tb bench ();

  // Every pin of the design under test, a quarter cycle after each clock
  // edge at the testbench's 1 ns period, so that the record holds the
  // values between edges. The testbench changes its inputs only at clock
  // edges.
  string record_file;
  int    record;

  initial begin
    if ($value$plusargs("power_record=%s", record_file)) begin
      record = $fopen(record_file, "w");
      if (record == 0) begin
        $display("POWER cannot write %s", record_file);
        $fatal(1);
      end
      #(0.25);
      forever begin
        $fwrite(record, "%h", {bench.clk, bench.axi_clk, bench.rst_n, bench.axi_rst_n,
                               bench.s_axi_awaddr, bench.s_axi_awvalid, bench.s_axi_wdata,
                               bench.s_axi_wstrb, bench.s_axi_wvalid, bench.s_axi_bready,
                               bench.s_axi_araddr, bench.s_axi_arvalid, bench.s_axi_rready});
        for (int p = 0; p < PORTS; p++)
          $fwrite(record, " %h %h", bench.rx_data[p], {bench.rx_valid[p], bench.rx_start[p]});
        for (int p = 0; p < PORTS; p++)
          $fwrite(record, " %h %h", bench.core_data[p],
                  {bench.core_valid[p], bench.core_start[p], bench.core_route[p]});
        $fwrite(record, " %h %h\n",
                {bench.s_axi_awready, bench.s_axi_wready, bench.s_axi_bresp, bench.s_axi_bvalid,
                 bench.s_axi_arready, bench.s_axi_rdata, bench.s_axi_rresp, bench.s_axi_rvalid},
                bench.scan_out);
        #(0.5);
      end
    end
  end

  final begin
    if (record != 0)
      $fclose(record);
  end

endmodule
