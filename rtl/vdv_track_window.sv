module vdv_track_window
  import vdv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic load,
  input  logic [31:0] word,
  input  logic word_ok,

  input  logic feed,
  input  logic [1:0] phase,
  input  logic odd,
  input  logic [127:0] tone,

  output logic [H_OFFSETS:0][7:0] level,
  output logic [H_OFFSETS:0] level_ok,
  output logic [1:0] span_ok
);

  localparam int LAST = H_OFFSETS;

  // word pair: the word being consumed and the one after it
  logic word_clk;
  logic [7:0][3:0] next_word;
  logic next_ok;
  logic [7:0][3:0] current_word;
  logic current_ok;

  vdv_clock_gate u_word_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    next_word <= word;
    next_ok <= word_ok;
    current_word <= next_word;
    current_ok <= next_ok;
  end

  // pixel pair at the feed position
  logic [8:0][3:0] pixel;
  logic [8:0] pixel_ok;
  logic [2:0] first_index;
  logic [3:0] second_index;

  assign pixel = {next_word[0], current_word};
  assign pixel_ok = {next_ok, {8{current_ok}}};
  assign first_index = {phase, odd};
  assign second_index = {1'b0, first_index} + 4'd1;

  // window registers move only while the feed runs
  logic window_clk;
  logic pair_valid;
  logic [1:0][3:0] pair_level;
  logic [1:0] pair_ok;

  vdv_clock_gate u_window_gate (
    .clk(clk),
    .enable(feed | pair_valid),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= feed;
    end
  end

  always_ff @(posedge window_clk) begin
    pair_level[0] <= pixel[{1'b0, first_index}];
    pair_level[1] <= pixel[second_index];
    pair_ok[0] <= pixel_ok[{1'b0, first_index}];
    pair_ok[1] <= pixel_ok[second_index];
  end

  // tone map the entering pair
  logic [15:0][7:0] tone_table;
  logic [1:0][7:0] pair_tone;

  assign tone_table = tone;
  assign pair_tone[0] = tone_table[pair_level[0]];
  assign pair_tone[1] = tone_table[pair_level[1]];

  // shift by one pair; span_ok looks at both ends of each pixel's window after the shift
  always_ff @(posedge window_clk) begin
    if (pair_valid) begin
      for (int i = 0; i < LAST - 1; i++) begin
        level[i] <= level[i + 2];
        level_ok[i] <= level_ok[i + 2];
      end
      level[LAST - 1] <= pair_tone[0];
      level[LAST] <= pair_tone[1];
      level_ok[LAST - 1] <= pair_ok[0];
      level_ok[LAST] <= pair_ok[1];
      span_ok[0] <= level_ok[2] & pair_ok[0];
      span_ok[1] <= level_ok[3] & pair_ok[1];
    end
  end

endmodule
