module vdv_track_row
  import vdv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic enable,
  input  logic scan_valid,
  input  logic scan_first,
  input  logic [15:0] scan_pair,

  input  logic [H_OFFSETS:0][7:0] level,
  input  logic [1:0] span_ok,

  output logic [H_OFFSETS-1:0][ACC_BITS-1:0] sum
);

  localparam int LOW = ACC_BITS / 2;
  localparam int HIGH = ACC_BITS - LOW;

  logic row_clk;

  vdv_clock_gate u_row_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  // this row's own copy of the scan pair
  logic pair_valid;
  logic pair_first;
  logic [1:0][7:0] pair;

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
    end else begin
      pair_valid <= scan_valid;
      pair_first <= scan_first;
    end
  end

  always_ff @(posedge row_clk) begin
    pair <= scan_pair;
  end

  logic [1:0] pixel_used;

  assign pixel_used[0] = pair_valid & span_ok[0];
  assign pixel_used[1] = pair_valid & span_ok[1];

  for (genvar c = 0; c < H_OFFSETS; c++) begin : u_acc
    // absolute difference as magnitude plus a deferred +1
    logic [1:0][8:0] raw;
    logic [1:0][7:0] magnitude;
    logic [1:0] round;

    for (genvar p = 0; p < 2; p++) begin : u_pixel
      assign raw[p] = {1'b0, pair[p]} + {1'b0, ~level[c + p]};

      always_ff @(posedge row_clk) begin
        magnitude[p] <= pixel_used[p] ? (raw[p][8] ? raw[p][7:0] : ~raw[p][7:0]) : 8'd0;
        round[p] <= pixel_used[p] & raw[p][8];
      end
    end

    // low part: one carry-save level then a LOW-bit add; the carry out goes to the high part a cycle later
    logic [LOW-1:0] low;
    logic carry;
    logic [HIGH-1:0] high;
    logic [LOW-1:0] term_b;
    logic [LOW-1:0] term_c;
    logic [LOW-1:0] save_sum;
    logic [LOW:0] save_carry;
    logic [LOW:0] low_next;

    assign term_b = LOW'(magnitude[0]);
    assign term_c = LOW'(magnitude[1]);
    assign save_sum = low ^ term_b ^ term_c;
    assign save_carry = {(low & term_b) | (low & term_c) | (term_b & term_c), round[1]};
    assign low_next = {1'b0, save_sum} + save_carry + {{LOW{1'b0}}, round[0]};

    // cleared while the first beat is in the difference stage, so the wide clear net
    // meets the adder only at its output
    always_ff @(posedge row_clk) begin
      low <= pair_first ? '0 : low_next[LOW-1:0];
      carry <= pair_first ? 1'b0 : low_next[LOW];
      high <= pair_first ? '0 : high + HIGH'(carry);
    end

    assign sum[c] = {high, low};
  end

endmodule
