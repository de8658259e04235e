module vdv_compare_tiles
  import vdv_pkg::*;
#(
  parameter int RINGS = 8,
  parameter int COUNT_BITS = 11
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [RINGS-1:0] shift,
  input  logic [2:0] select,
  input  logic [2*COUNT_BITS-1:0] write_data,
  output logic [2*COUNT_BITS-1:0] head_data
);

  localparam int RING_TILES = TILES / RINGS;

  logic [RINGS-1:0][2*COUNT_BITS-1:0] heads;

  // each ring holds its tiles in column order with the lowest at the head, and a shift moves
  // the head out and write_data in at the tail, so a pass of RING_TILES shifts restores the order
  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    logic ring_clk;
    logic [RING_TILES-1:0][2*COUNT_BITS-1:0] entry;

    vdv_clock_gate u_gate (
      .clk(clk),
      .enable(shift[r]),
      .test_enable(scan_en),
      .gated_clk(ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      entry <= {write_data, entry[RING_TILES-1:1]};
    end

    assign heads[r] = entry[0];
  end

  assign head_data = heads[select];

endmodule
