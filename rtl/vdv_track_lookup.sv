module vdv_track_lookup
  import vdv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  slot_state_t [SLOTS-1:0] slot_state,
  input  logic [SLOTS-1:0][7:0] slot_page,
  input  logic [SLOTS-1:0][15:0] slot_line,
  input  logic [SLOTS-1:0] slot_bad,

  input  logic [V_STREAMS-1:0][16:0] target,
  input  logic [7:0] target_seq,
  input  logic target_known,
  input  logic [15:0] target_lines,

  output logic known,
  output logic [V_STREAMS-1:0] on_page,
  output logic [V_STREAMS-1:0] ready,
  output logic [V_STREAMS-1:0] bad,
  output logic [V_STREAMS-1:0][2:0] slot
);

  // stage 1: tag matches, and the page bounds compared in halves
  logic [V_STREAMS-1:0][SLOTS-1:0] match;
  logic [V_STREAMS-1:0] before_page;
  logic [V_STREAMS-1:0] high_less;
  logic [V_STREAMS-1:0] high_equal;
  logic [V_STREAMS-1:0] low_less;
  logic page_known;
  logic [SLOTS-1:0] page_match;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      page_match[i] = slot_state[i] == SLOT_READY && slot_page[i] == target_seq;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= '0;
      before_page <= '0;
      high_less <= '0;
      high_equal <= '0;
      low_less <= '0;
      page_known <= 1'b0;
    end else begin
      for (int s = 0; s < V_STREAMS; s++) begin
        for (int i = 0; i < SLOTS; i++) begin
          match[s][i] <= page_match[i] && slot_line[i] == target[s][15:0];
        end
        before_page[s] <= target[s][16];
        high_less[s] <= target[s][15:8] < target_lines[15:8];
        high_equal[s] <= target[s][15:8] == target_lines[15:8];
        low_less[s] <= target[s][7:0] < target_lines[7:0];
      end
      page_known <= target_known;
    end
  end

  // stage 2: per stream
  logic [V_STREAMS-1:0][2:0] match_index;

  always_comb begin
    match_index = '0;
    for (int s = 0; s < V_STREAMS; s++) begin
      for (int i = 0; i < SLOTS; i++) begin
        match_index[s] = match_index[s] | (match[s][i] ? 3'(i) : 3'd0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      known <= 1'b0;
      on_page <= '0;
      ready <= '0;
      bad <= '0;
      slot <= '0;
    end else begin
      known <= page_known;
      for (int s = 0; s < V_STREAMS; s++) begin
        on_page[s] <= !before_page[s] && (high_less[s] || (high_equal[s] && low_less[s]));
        ready[s] <= |match[s];
        bad[s] <= |(match[s] & slot_bad);
        slot[s] <= match_index[s];
      end
    end
  end

endmodule
