module vdv_ring_write
  import vdv_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic wr_en,
  input  logic [2:0] wr_slot,
  input  logic [8:0] wr_addr,
  input  logic [31:0] wr_data,
  output logic [SLOTS/2-1:0] ram_we,
  output logic [8:0] ram_addr,
  output logic [31:0] ram_data
);

  logic group_hit;
  logic bus_clk;

  assign group_hit = wr_en && (wr_slot[2] == GROUP[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_we <= '0;
    end else begin
      for (int i = 0; i < SLOTS / 2; i++) begin
        ram_we[i] <= group_hit && (wr_slot[1:0] == 2'(i));
      end
    end
  end

  // address and data only move with a write of this group
  vdv_clock_gate u_bus_gate (
    .clk(clk),
    .enable(group_hit),
    .test_enable(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    ram_addr <= wr_addr;
    ram_data <= wr_data;
  end

endmodule
