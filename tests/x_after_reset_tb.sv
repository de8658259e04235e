`timescale 1ns / 1ps

module x_after_reset_tb;

  localparam real CORE_PERIOD = 11.904;
  localparam real FABRIC_PERIOD = 20.0;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 400;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic [7:0] scan_out;
  logic axi_arvalid;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rready;
  logic rec_valid;
  logic [31:0] rec_data;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(FABRIC_PERIOD / 2) hclk = ~hclk;

  // functional mode, every port idle
  vdv dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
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

  // sampling starts once each reset has been low for four of its clock edges
  bit core_armed = 0;
  bit fabric_armed = 0;
  int core_edges = 0;
  int fabric_edges = 0;
  int unknowns = 0;
  int samples = 0;

  task automatic check(string name, logic value, string clock_name, int edge_count);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20)
        $display("X-AFTER-RESET: %s is %b at %0.3f ns (%s edge %0d)", name, value, $realtime, clock_name, edge_count);
    end
  endtask

  always @(posedge clk) begin
    core_edges++;
    if (core_armed) begin
      check("axi_arvalid", axi_arvalid, "clk", core_edges);
      check("axi_rready", axi_rready, "clk", core_edges);
      check("rec_valid", rec_valid, "clk", core_edges);
    end
  end

  always @(posedge hclk) begin
    fabric_edges++;
    if (fabric_armed) begin
      check("ahb_hreadyout", ahb_hreadyout, "hclk", fabric_edges);
      check("ahb_hresp", ahb_hresp, "hclk", fabric_edges);
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    core_armed = 1;
  end

  initial begin
    repeat (4) @(posedge hclk);
    fabric_armed = 1;
  end

  // hresetn is released just after an hclk edge, rst_n at no particular phase
  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    #2 hresetn = 1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #3.7 rst_n = 1;
  end

  initial begin
    repeat (RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    $display("sampled %0d control values after reset, %0d unknown", samples, unknowns);
    if (unknowns != 0 || samples == 0) begin
      $display("X-AFTER-RESET FAIL");
      $fatal(1, "control outputs unknown after reset");
    end
    $display("X-AFTER-RESET PASS");
    $finish;
  end

endmodule
