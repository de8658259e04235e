module vdv_track_argmin
  import vdv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic [V_STREAMS-1:0][H_OFFSETS-1:0][ACC_BITS-1:0] sum,

  output logic done,
  output logic [2:0] best_stream,
  output logic [3:0] best_column
);

  localparam int COLUMN_BITS = 4;
  localparam int HALF = ACC_BITS / 2;
  localparam int RANK_BITS = 4 + 3 + COLUMN_BITS;

  // order of the streams on equal sums: dv 0, -1, +1, -2, +2
  function automatic logic [2:0] priority_of(input int s);
    case (s)
      2: priority_of = 3'd0;
      1: priority_of = 3'd1;
      3: priority_of = 3'd2;
      0: priority_of = 3'd3;
      default: priority_of = 3'd4;
    endcase
  endfunction

  // column walk
  logic walking;
  logic [COLUMN_BITS-1:0] column;
  logic column_last;

  assign column_last = (column == COLUMN_BITS'(H_OFFSETS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      column <= '0;
    end else if (start) begin
      walking <= 1'b1;
      column <= '0;
    end else if (walking) begin
      walking <= !column_last;
      column <= column + 1'b1;
    end
  end

  // stage 1: the five sums of one column
  logic select_valid;
  logic select_last;
  logic [COLUMN_BITS-1:0] select_column;
  logic [V_STREAMS-1:0][ACC_BITS-1:0] select_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_last <= 1'b0;
      select_column <= '0;
    end else begin
      select_valid <= walking;
      select_last <= walking & column_last;
      select_column <= column;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < V_STREAMS; s++) begin
      select_sum[s] <= sum[s][column];
    end
  end

  // stage 2: every pair of the column, compared in halves
  logic [V_STREAMS-1:0][V_STREAMS-1:0] beats;
  logic pair_valid;
  logic pair_last;
  logic [COLUMN_BITS-1:0] pair_column;
  logic [V_STREAMS-1:0][ACC_BITS-1:0] pair_sum;
  logic [V_STREAMS-1:0][V_STREAMS-1:0] pair_beats;

  // a below b, with the halves compared apart so no carry runs over the whole sum
  function automatic logic below(input logic [ACC_BITS-1:0] a, input logic [ACC_BITS-1:0] b,
                                 input logic on_equal);
    logic high_less;
    logic high_equal;
    logic low_less;
    logic low_equal;
    high_less = a[ACC_BITS-1:HALF] < b[ACC_BITS-1:HALF];
    high_equal = a[ACC_BITS-1:HALF] == b[ACC_BITS-1:HALF];
    low_less = a[HALF-1:0] < b[HALF-1:0];
    low_equal = a[HALF-1:0] == b[HALF-1:0];
    below = high_less | (high_equal & (low_less | (low_equal & on_equal)));
  endfunction

  always_comb begin
    beats = '0;
    for (int i = 0; i < V_STREAMS; i++) begin
      for (int j = 0; j < V_STREAMS; j++) begin
        if (i != j) begin
          beats[i][j] = below(select_sum[i], select_sum[j], priority_of(i) < priority_of(j));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
      pair_column <= '0;
    end else begin
      pair_valid <= select_valid;
      pair_last <= select_last;
      pair_column <= select_column;
    end
  end

  always_ff @(posedge clk) begin
    pair_sum <= select_sum;
    pair_beats <= beats;
  end

  // stage 3: the column's winner and its rank for ties across columns
  logic [V_STREAMS-1:0] winner;
  logic [ACC_BITS-1:0] winner_sum;
  logic [2:0] winner_stream;
  logic [COLUMN_BITS-1:0] column_distance;

  always_comb begin
    for (int i = 0; i < V_STREAMS; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < V_STREAMS; j++) begin
        if (i != j) begin
          winner[i] = winner[i] & pair_beats[i][j];
        end
      end
    end
    winner_sum = '0;
    winner_stream = '0;
    for (int i = 0; i < V_STREAMS; i++) begin
      winner_sum = winner_sum | (winner[i] ? pair_sum[i] : '0);
      winner_stream = winner_stream | (winner[i] ? 3'(i) : 3'd0);
    end
  end

  assign column_distance = (pair_column < COLUMN_BITS'(H_SIDE)) ?
                           COLUMN_BITS'(H_SIDE) - pair_column :
                           pair_column - COLUMN_BITS'(H_SIDE);

  logic column_valid;
  logic column_last_seen;
  logic [ACC_BITS-1:0] column_sum;
  logic [RANK_BITS-1:0] column_rank;
  logic [2:0] column_stream;
  logic [COLUMN_BITS-1:0] column_index;
  logic [3:0] stream_distance;

  assign stream_distance = (winner_stream < 3'd2) ? 4'(3'd2 - winner_stream) : 4'(winner_stream - 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_last_seen <= 1'b0;
    end else begin
      column_valid <= pair_valid;
      column_last_seen <= pair_last;
    end
  end

  always_ff @(posedge clk) begin
    column_sum <= winner_sum;
    column_rank <= {stream_distance + 4'(column_distance), winner_stream, pair_column};
    column_stream <= winner_stream;
    column_index <= pair_column;
  end

  // stage 4: running minimum over the columns
  logic best_valid;
  logic [ACC_BITS-1:0] best_sum;
  logic [RANK_BITS-1:0] best_rank;
  logic take;

  assign take = !best_valid || below(column_sum, best_sum, column_rank < best_rank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      done <= 1'b0;
      best_stream <= 3'd2;
      best_column <= COLUMN_BITS'(H_SIDE);
    end else begin
      done <= column_valid & column_last_seen;
      if (column_valid) begin
        best_valid <= !column_last_seen;
        if (take) begin
          best_stream <= column_stream;
          best_column <= column_index;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid && take) begin
      best_sum <= column_sum;
      best_rank <= column_rank;
    end
  end

endmodule
