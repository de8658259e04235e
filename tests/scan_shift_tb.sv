`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 40.0;

  logic clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic axi_arvalid;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rready;
  logic rec_valid;
  logic [31:0] rec_data;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // shift mode, both clocks on the shift clock, resets inactive
  vdv dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(clk),
    .hresetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cam_valid(1'b0),
    .cam_data(16'h0000),
    .cam_sol(1'b0),
    .cam_eol(1'b0),
    .cam_sop(1'b0),
    .cam_eop(1'b0),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b0),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rdata(64'h0),
    .axi_rresp(2'b00),
    .axi_rlast(1'b0),
    .rec_valid(rec_valid),
    .rec_ready(1'b0),
    .rec_data(rec_data),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'h000),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // a single one clears the chain behind it and marks the length, then 1100 repeated
  function automatic logic pattern(int cycle);
    if (cycle < 0)
      return 1'bx;
    return cycle == 0 || (cycle >= 6 && (cycle - 6) % 4 < 2);
  endfunction

  int length[CHAINS];
  int first_one[CHAINS];
  int errors[CHAINS];
  int longest = 0;
  int failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int listed;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), listed))
        listed = 0;
      length[chain] = listed;
      if (length[chain] < 1) begin
        $display("SCAN-SHIFT: chain %0d has no length from the chain list", chain);
        failed++;
      end
      if (length[chain] > longest)
        longest = length[chain];
      first_one[chain] = -1;
      errors[chain] = 0;
    end

    // scan_in changes and scan_out is sampled at the falling edge, half a cycle from any capture
    for (int cycle = 0; cycle <= longest + 8; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_one[chain] < 0 && scan_out[chain] === 1'b1)
          first_one[chain] = cycle;
        if (cycle >= length[chain] && length[chain] > 0 && scan_out[chain] !== pattern(cycle - length[chain])) begin
          if (errors[chain] == 0)
            $display("SCAN-SHIFT: chain %0d scan_out is %b at shift cycle %0d, expected %b", chain,
                     scan_out[chain], cycle, pattern(cycle - length[chain]));
          errors[chain]++;
        end
      end
      scan_in = '0;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(cycle);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_one[chain] < 0)
        $display("chain %0d: length %0d in the list, no one came out, %0d mismatches over %0d cycles",
                 chain, length[chain], errors[chain], longest + 9 - length[chain]);
      else
        $display("chain %0d: length %0d in the list, first one out after %0d shifts, %0d mismatches over %0d cycles",
                 chain, length[chain], first_one[chain], errors[chain], longest + 9 - length[chain]);
      if (errors[chain] != 0)
        failed++;
    end
    if (failed != 0) begin
      $display("SCAN-SHIFT FAIL");
      $fatal(1, "scan chains do not shift as listed");
    end
    $display("SCAN-SHIFT PASS");
    $finish;
  end

endmodule
