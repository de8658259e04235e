module vdv_render
  import vdv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // no clock gate in this unit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [2:0] cmd_slot,
  input  logic [10:0] cmd_runs,
  input  logic cmd_bad,

  input  logic run_beat_valid,
  output logic run_beat_ready,
  // reserved bits 31:28 and 63:60 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] run_beat_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic run_beat_error,

  output logic wr_en,
  output logic [2:0] wr_slot,
  output logic [8:0] wr_addr,
  output logic [31:0] wr_data,

  output logic fill_done,
  output logic [2:0] done_slot,
  output logic done_bad
);

  typedef struct packed {
    logic [8:0] first_word;
    logic [8:0] last_word;
    logic [7:0] head_mask;
    logic [7:0] tail_mask;
    logic [3:0] level;
    logic inverted;
  } run_t;

  // where a run lies against the word in progress
  typedef struct packed {
    logic starts_later;
    logic starts_here;
    logic ends_here;
    logic ended;
  } place_t;

  localparam int QUEUE = 3;

  function automatic place_t place_of(logic [8:0] first_word, logic [8:0] last_word,
                                      logic [8:0] word);
    place_t place;
    place.starts_later = first_word > word;
    place.starts_here = first_word == word;
    place.ends_here = last_word == word;
    place.ended = last_word < word;
    return place;
  endfunction

  // the same place one word later, with equality compares only
  function automatic place_t place_after(logic [8:0] first_word, logic [8:0] last_word,
                                         logic starts_later, logic ends_here, logic ended,
                                         logic [8:0] word_next);
    place_t next;
    next.starts_here = first_word == word_next;
    next.starts_later = starts_later && first_word != word_next;
    next.ends_here = last_word == word_next;
    next.ended = ended || ends_here;
    return next;
  endfunction

  function automatic run_t run_of(logic [27:0] record);
    run_t run;
    run.first_word = record[11:3];
    run.last_word = record[23:15];
    for (int i = 0; i < 8; i++) begin
      run.head_mask[i] = 3'(i) >= record[2:0];
      run.tail_mask[i] = 3'(i) <= record[14:12];
    end
    run.level = record[27:24];
    run.inverted = record[23:12] < record[11:0];
    return run;
  endfunction

  // line in progress
  logic active;
  logic [2:0] slot;
  logic line_bad;
  logic [10:0] feed_left;
  logic feed_upper;
  logic [8:0] word;
  logic [8:0] word_next;
  logic [31:0] acc;

  // run stages: one decoded run, then a queue whose head is the run being painted
  logic pre_valid;
  run_t pre_run;
  logic [QUEUE-1:0] queue_valid;
  run_t [QUEUE-1:0] queue_run;
  place_t [QUEUE-1:0] queue_place;

  // feed, decided from registers alone
  logic pre_move;
  logic feed_take;
  logic feed_last;
  logic feed;
  logic beat_pop;
  run_t feed_run;

  assign pre_move = pre_valid && !queue_valid[QUEUE-1];
  assign feed_take = !pre_valid || pre_move;
  assign feed_last = feed_left == 11'd1;
  assign feed = active && feed_left != '0 && feed_take && run_beat_valid;
  assign run_beat_ready = active && feed_left != '0 && feed_take && (feed_upper || feed_last);
  assign beat_pop = run_beat_valid && run_beat_ready;
  assign feed_run = run_of(feed_upper ? run_beat_data[59:32] : run_beat_data[27:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
    end else if (feed) begin
      pre_valid <= 1'b1;
    end else if (pre_move) begin
      pre_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (feed) begin
      pre_run <= feed_run;
    end
  end

  // merge loop, one run or one word per cycle, both when the next run starts in a later word
  place_t cur_place;
  logic drained;
  logic next_forces;
  logic consume;
  logic emit;
  logic paint;
  logic [7:0] pixel_mask;
  logic [31:0] painted;
  logic [31:0] word_out;

  assign cur_place = queue_place[0];
  assign drained = feed_left == '0 && !pre_valid && !queue_valid[0];
  assign next_forces = queue_valid[1] && !queue_run[1].inverted && queue_place[1].starts_later;

  always_comb begin
    consume = 1'b0;
    emit = 1'b0;
    paint = 1'b0;
    if (!queue_valid[0]) begin
      emit = active && drained;
    end else if (queue_run[0].inverted || cur_place.ended) begin
      consume = 1'b1;
    end else if (cur_place.starts_later) begin
      emit = 1'b1;
    end else if (cur_place.ends_here) begin
      consume = 1'b1;
      paint = 1'b1;
      emit = next_forces;
    end else begin
      paint = 1'b1;
      emit = 1'b1;
    end
  end

  assign pixel_mask = (cur_place.starts_here ? queue_run[0].head_mask : 8'hff)
                    & (cur_place.ends_here ? queue_run[0].tail_mask : 8'hff);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      painted[4*i +: 4] = pixel_mask[i] ? queue_run[0].level : acc[4*i +: 4];
    end
  end

  assign word_out = paint ? painted : acc;

  // queue update, places prepared for both the same and the next word
  place_t [QUEUE-1:0] place_kept;
  place_t pre_place;
  logic [QUEUE-1:0] valid_shifted;
  run_t [QUEUE-1:0] run_shifted;
  place_t [QUEUE-1:0] place_shifted;
  logic [QUEUE-1:0] valid_next;
  run_t [QUEUE-1:0] run_next;
  place_t [QUEUE-1:0] place_next;

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      place_kept[i] = emit ? place_after(queue_run[i].first_word, queue_run[i].last_word,
                                         queue_place[i].starts_later, queue_place[i].ends_here,
                                         queue_place[i].ended, word_next)
                           : queue_place[i];
    end
    pre_place = emit ? place_of(pre_run.first_word, pre_run.last_word, word_next)
                     : place_of(pre_run.first_word, pre_run.last_word, word);
  end

  always_comb begin
    valid_shifted = queue_valid;
    run_shifted = queue_run;
    place_shifted = place_kept;
    if (consume) begin
      valid_shifted = {1'b0, queue_valid[QUEUE-1:1]};
      run_shifted = {queue_run[QUEUE-1], queue_run[QUEUE-1:1]};
      place_shifted = {place_kept[QUEUE-1], place_kept[QUEUE-1:1]};
    end
  end

  // the decoded run joins behind the last valid entry
  always_comb begin
    valid_next = valid_shifted;
    run_next = run_shifted;
    place_next = place_shifted;
    for (int i = 0; i < QUEUE; i++) begin
      if (pre_move && !valid_shifted[i] && (i == 0 || valid_shifted[i == 0 ? 0 : i - 1])) begin
        valid_next[i] = 1'b1;
        run_next[i] = pre_run;
        place_next[i] = pre_place;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    queue_run <= run_next;
    queue_place <= place_next;
  end

  // line control
  logic finish;

  assign cmd_ready = !active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= '0;
      line_bad <= 1'b0;
      feed_left <= '0;
      feed_upper <= 1'b0;
      word <= '0;
      word_next <= 9'd1;
      acc <= '0;
      finish <= 1'b0;
    end else begin
      finish <= emit && word == 9'(LINE_WORDS - 1);
      if (cmd_valid && cmd_ready) begin
        active <= 1'b1;
        slot <= cmd_slot;
        line_bad <= cmd_bad;
        feed_left <= cmd_runs;
        feed_upper <= 1'b0;
        word <= '0;
        word_next <= 9'd1;
        acc <= '0;
      end else begin
        if (emit && word == 9'(LINE_WORDS - 1)) begin
          active <= 1'b0;
        end
        if (beat_pop && run_beat_error) begin
          line_bad <= 1'b1;
        end
        if (feed) begin
          feed_left <= feed_left - 1'b1;
          feed_upper <= !beat_pop;
        end
        if (emit) begin
          word <= word_next;
          word_next <= word_next + 1'b1;
          acc <= '0;
        end else if (paint) begin
          acc <= painted;
        end
      end
    end
  end

  // ring write and completion
  assign wr_slot = slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_addr <= '0;
      fill_done <= 1'b0;
      done_slot <= '0;
      done_bad <= 1'b0;
    end else begin
      wr_en <= emit;
      if (emit) begin
        wr_addr <= word;
      end
      fill_done <= finish;
      if (finish) begin
        done_slot <= slot;
        done_bad <= line_bad;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      wr_data <= word_out;
    end
  end

endmodule
