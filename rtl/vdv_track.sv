module vdv_track
  import vdv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic beat_valid,
  input  logic [15:0] beat_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] beat_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic line_start,
  input  logic line_page_start,
  input  logic line_end,
  input  logic line_good,
  input  logic line_page_end,

  input  slot_state_t [SLOTS-1:0] slot_state,
  input  logic [SLOTS-1:0][7:0] slot_page,
  input  logic [SLOTS-1:0][15:0] slot_line,
  input  logic [SLOTS-1:0] slot_bad,
  output logic [SLOTS-1:0] free_mask,

  output logic rd_en,
  output logic [8:0] rd_addr,
  output logic [SLOTS-1:0] rd_cs,
  output logic [V_STREAMS-1:0][2:0] rd_stream_slot,
  input  logic stream_valid,
  input  logic [V_STREAMS-1:0][31:0] stream_word,

  input  logic [7:0] fetch_page,
  input  logic fetch_page_valid,
  input  logic fetch_holds_next,
  input  logic [1:0][15:0] page_lines,
  input  logic [1:0][7:0] page_lines_tag,
  input  logic [1:0] page_lines_valid,
  output logic [7:0] scan_seq,
  output logic scan_active,
  output logic [16:0] late_start_line,
  output logic [6:0] next_start_line,

  output logic cmp_valid,
  output logic [15:0] cmp_scan,
  output logic [15:0] cmp_ref,
  output logic [1:0] cmp_ref_ok,
  output logic [10:0] cmp_beat,
  output logic cmp_line_compare,
  output logic cmp_line_end,
  output logic [15:0] cmp_line_number,
  output logic cmp_page_end,
  output logic cmp_page_parity,

  output logic [7:0] reg_v,
  output logic [7:0] reg_h,
  output logic [15:0] scan_line,
  output logic [15:0] underruns
);

  localparam int D = H_SIDE;
  localparam int CENTRE = 2;
  localparam int DEADLINE = 70;

  // beat k reaches the pair select TAP_FEED cycles after it arrives. The feed starts up to
  // D + 3 pairs earlier, and its first two words can be read as late as two cycles after the
  // line's first beat has been looked up, so TAP_FEED covers the read latency and that lead
  localparam int FEED_LEAD = 10;
  localparam int TAP_FEED = FEED_LEAD + 1 + D;
  localparam int TAP_ROW = TAP_FEED + 1;
  localparam int TAP_CMP = TAP_FEED + 2;
  localparam int DELAY = TAP_CMP + 1;

  // line sequencing
  logic line_busy;
  logic [3:0] line_timer;
  logic line_unexpected;
  logic line_good_seen;
  logic line_page_end_seen;
  logic line_candidate;
  logic [V_STREAMS-1:0] line_use;
  logic page_open;
  logic [7:0] scan_page;
  logic [15:0] line_number;
  logic decide;
  logic track_done;

  assign decide = line_busy && line_timer == 4'd2;
  assign scan_line = line_number;
  assign scan_active = page_open;

  // plan: registration and reference lines of the next line to be processed
  logic [16:0] plan_top;
  logic [7:0] plan_v;
  logic [7:0] plan_h;
  logic [7:0] plan_seq;
  logic [16:0] start_top;
  logic [7:0] start_v;
  logic [7:0] start_h;
  logic [16:0] next_top;
  logic [7:0] next_v;
  logic [7:0] next_h;
  logic [7:0] next_seq;

  assign start_top = {{9{start_v[7]}}, start_v} - 17'd2;

  always_comb begin
    if (page_open) begin
      next_top = {1'b0, line_number} + {{9{reg_v[7]}}, reg_v} - 17'd2;
      next_v = reg_v;
      next_h = reg_h;
      next_seq = scan_page;
    end else begin
      next_top = start_top;
      next_v = start_v;
      next_h = start_h;
      next_seq = scan_seq;
    end
  end

  // targets, one cycle behind the plan, with the page length found by page number
  logic [V_STREAMS-1:0][16:0] target;
  logic [16:0] target_top;
  logic [7:0] target_v;
  logic [7:0] target_h;
  logic [7:0] target_seq;
  logic target_known;
  logic [15:0] target_lines;
  logic [1:0] entry_hit;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_hit[e] = page_lines_valid[e] && page_lines_tag[e] == plan_seq;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
      target_top <= '0;
      target_v <= '0;
      target_h <= '0;
      target_seq <= '0;
      target_known <= 1'b0;
      target_lines <= '0;
    end else begin
      for (int s = 0; s < V_STREAMS; s++) begin
        target[s] <= plan_top + 17'(s);
      end
      target_top <= plan_top;
      target_v <= plan_v;
      target_h <= plan_h;
      target_seq <= plan_seq;
      target_known <= |entry_hit;
      target_lines <= entry_hit[1] ? page_lines[1] : page_lines[0];
    end
  end

  // a plan counts once it has been steady long enough to reach the lookup results
  logic [16:0] last_top;
  logic [7:0] last_v;
  logic [7:0] last_h;
  logic [7:0] last_seq;
  logic plan_changed;
  logic [1:0] plan_age;
  logic plan_settled;

  assign plan_changed = plan_top != last_top || plan_v != last_v || plan_h != last_h ||
                        plan_seq != last_seq;
  assign plan_settled = !plan_changed && plan_age == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_top <= '0;
      last_v <= '0;
      last_h <= '0;
      last_seq <= '0;
      plan_age <= '0;
    end else begin
      last_top <= plan_top;
      last_v <= plan_v;
      last_h <= plan_h;
      last_seq <= plan_seq;
      if (plan_changed) begin
        plan_age <= '0;
      end else if (plan_age != 2'd2) begin
        plan_age <= plan_age + 2'd1;
      end
    end
  end

  // first words of a line at the plan's h
  logic [8:0] window_start;
  logic [10:0] first_word;
  logic [10:0] first_word_1;
  logic [10:0] first_word_2;
  logic [10:0] first_word_3;
  logic [1:0] feed_pre;
  logic feed_odd;

  assign window_start = {plan_h[7], plan_h} - 9'(D);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word <= '0;
      first_word_1 <= '0;
      first_word_2 <= '0;
      first_word_3 <= '0;
      feed_pre <= '0;
      feed_odd <= 1'b0;
    end else begin
      first_word <= {{5{window_start[8]}}, window_start[8:3]};
      first_word_1 <= {{5{window_start[8]}}, window_start[8:3]} + 11'd1;
      first_word_2 <= {{5{window_start[8]}}, window_start[8:3]} + 11'd2;
      first_word_3 <= {{5{window_start[8]}}, window_start[8:3]} + 11'd3;
      feed_pre <= window_start[2:1];
      feed_odd <= window_start[0];
    end
  end

  // slot lookup for the plan's five lines
  logic lookup_known;
  logic [V_STREAMS-1:0] lookup_on_page;
  logic [V_STREAMS-1:0] lookup_ready;
  logic [V_STREAMS-1:0] lookup_bad;
  logic [V_STREAMS-1:0][2:0] lookup_slot;

  vdv_track_lookup u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .slot_state(slot_state),
    .slot_page(slot_page),
    .slot_line(slot_line),
    .slot_bad(slot_bad),
    .target(target),
    .target_seq(target_seq),
    .target_known(target_known),
    .target_lines(target_lines),
    .known(lookup_known),
    .on_page(lookup_on_page),
    .ready(lookup_ready),
    .bad(lookup_bad),
    .slot(lookup_slot)
  );

  // line decision, two cycles after the first beat, on the lookup made at that beat
  logic centre_good;
  logic all_good;
  logic decide_compare;
  logic decide_underrun;
  logic decide_candidate;
  logic [V_STREAMS-1:0] decide_use;

  assign centre_good = lookup_known && lookup_on_page[CENTRE] && lookup_ready[CENTRE] &&
                       !lookup_bad[CENTRE];
  assign all_good = lookup_known && (&(lookup_on_page & lookup_ready & ~lookup_bad));
  assign decide_compare = !line_unexpected && centre_good;
  assign decide_underrun = !line_unexpected &&
                           (!lookup_known || (lookup_on_page[CENTRE] && !centre_good));
  assign decide_candidate = decide_compare && all_good && cfg.track;
  assign decide_use = decide_candidate ? '1 :
                      (decide_compare ? V_STREAMS'(1 << CENTRE) : '0);

  // reads: priming before the line, again at its first beat, then one word every four beats
  logic prime_second;
  logic [V_STREAMS-1:0] prime_mask;
  logic [V_STREAMS-1:0] primed;
  logic [V_STREAMS-1:0][2:0] read_slot;
  logic [10:0] read_index;
  logic feed_active;
  logic [1:0] feed_phase;
  logic feed_end;
  logic [V_STREAMS-1:0] prime_need;
  logic [V_STREAMS-1:0] reprime_need;
  logic prime_start;
  logic reprime_start;
  logic feed_start;
  logic feed_step;
  logic issue;
  logic [V_STREAMS-1:0] issue_mask;
  logic [10:0] issue_index;
  logic [V_STREAMS-1:0][2:0] issue_slot;
  logic issue_read;
  logic [SLOTS-1:0] issue_cs;
  logic [3:0][V_STREAMS-1:0] load_pipe;

  assign prime_need = lookup_ready & lookup_on_page & ~primed;
  assign prime_start = !line_busy && !line_start && plan_settled && lookup_known &&
                       !prime_second && (|prime_need);
  assign reprime_need = decide_use & lookup_ready & lookup_on_page & ~primed;
  assign reprime_start = decide && (|reprime_need);
  assign feed_start = line_busy && (|line_use) && line_timer == 4'(FEED_LEAD) - 4'(feed_pre);
  assign feed_step = feed_active && feed_phase == 2'd3 && !feed_end;

  assign issue = prime_start || reprime_start || prime_second || feed_start || feed_step;

  always_comb begin
    if (prime_start) begin
      issue_mask = prime_need;
      issue_index = first_word;
    end else if (reprime_start) begin
      issue_mask = reprime_need;
      issue_index = first_word;
    end else if (prime_second) begin
      issue_mask = prime_mask;
      issue_index = first_word_1;
    end else if (feed_start) begin
      issue_mask = line_use;
      issue_index = first_word_2;
    end else begin
      issue_mask = line_use;
      issue_index = read_index;
    end
    issue_slot = (prime_start || decide) ? lookup_slot : read_slot;
    issue_read = issue && issue_index[10:9] == 2'b00;
    issue_cs = '0;
    for (int s = 0; s < V_STREAMS; s++) begin
      if (issue_mask[s]) begin
        issue_cs[issue_slot[s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
      rd_cs <= '0;
      rd_stream_slot <= '0;
      load_pipe <= '0;
    end else begin
      rd_en <= issue_read;
      rd_addr <= issue_index[8:0];
      rd_cs <= issue_read ? issue_cs : '0;
      rd_stream_slot <= issue_slot;
      load_pipe <= {load_pipe[2:0], issue ? issue_mask : V_STREAMS'(0)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime_second <= 1'b0;
      prime_mask <= '0;
      primed <= '0;
      read_slot <= '0;
    end else begin
      if (prime_start) begin
        prime_second <= 1'b1;
        prime_mask <= prime_need;
        primed <= primed | prime_need;
        read_slot <= lookup_slot;
      end else if (reprime_start) begin
        prime_second <= 1'b1;
        prime_mask <= reprime_need;
      end else begin
        prime_second <= 1'b0;
      end
      if (decide) begin
        read_slot <= lookup_slot;
        primed <= '0;
      end else if (plan_changed && !line_busy && !line_start) begin
        primed <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_active <= 1'b0;
      feed_phase <= '0;
      read_index <= '0;
    end else if (feed_start) begin
      feed_active <= 1'b1;
      feed_phase <= '0;
      read_index <= first_word_3;
    end else if (feed_active) begin
      feed_active <= !feed_end;
      feed_phase <= feed_phase + 2'd1;
      if (feed_step) begin
        read_index <= read_index + 11'd1;
      end
    end
  end

  // scan delay line
  logic [DELAY:1] delay_valid;
  logic [TAP_CMP:1][15:0] delay_data;
  logic delay_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-1:1], beat_valid};
    end
  end

  vdv_clock_gate u_delay_gate (
    .clk(clk),
    .enable(beat_valid | (|delay_valid[TAP_CMP-1:1])),
    .test_enable(scan_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_data <= {delay_data[TAP_CMP-1:1], beat_data};
  end

  assign feed_end = !delay_valid[TAP_FEED] && delay_valid[TAP_ROW];

  // reference windows
  logic [V_STREAMS-1:0][H_OFFSETS:0][7:0] level;
  logic [V_STREAMS-1:0][H_OFFSETS:0] level_ok;
  logic [V_STREAMS-1:0][1:0] span_ok;

  for (genvar s = 0; s < V_STREAMS; s++) begin : u_stream
    vdv_track_window u_window (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(load_pipe[3][s]),
      .word(stream_word[s]),
      .word_ok(stream_valid),
      .feed(feed_active & line_use[s]),
      .phase(feed_phase),
      .odd(feed_odd),
      .tone(cfg.tone),
      .level(level[s]),
      .level_ok(level_ok[s]),
      .span_ok(span_ok[s])
    );
  end

  // accumulator rows, clocked only for lines that can be tracked
  logic [1:0] row_tail;
  logic row_enable;
  logic row_first;
  logic [V_STREAMS-1:0][H_OFFSETS-1:0][ACC_BITS-1:0] sum;

  assign row_enable = line_candidate && (delay_valid[TAP_ROW] || row_tail != 2'd0);
  assign row_first = delay_valid[TAP_ROW] && !delay_valid[TAP_CMP];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_tail <= '0;
    end else if (delay_valid[TAP_ROW]) begin
      row_tail <= 2'd3;
    end else if (row_tail != 2'd0) begin
      row_tail <= row_tail - 2'd1;
    end
  end

  for (genvar s = 0; s < V_STREAMS; s++) begin : u_rows
    vdv_track_row u_row (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(row_enable),
      .scan_valid(delay_valid[TAP_ROW]),
      .scan_first(row_first),
      .scan_pair(delay_data[TAP_ROW]),
      .level(level[s]),
      .span_ok(span_ok[s]),
      .sum(sum[s])
    );
  end

  // argmin once the last carries have settled
  logic [2:0] argmin_wait;
  logic argmin_done;
  logic [2:0] best_stream;
  logic [3:0] best_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      argmin_wait <= '0;
    end else begin
      argmin_wait <= {argmin_wait[1:0], !delay_valid[TAP_ROW] && delay_valid[TAP_CMP]};
    end
  end

  vdv_track_argmin u_argmin (
    .clk(clk),
    .rst_n(rst_n),
    .start(argmin_wait[2]),
    .sum(sum),
    .done(argmin_done),
    .best_stream(best_stream),
    .best_column(best_column)
  );

  assign track_done = argmin_done;

  // registration step
  function automatic logic [7:0] step(input logic [7:0] value, input logic up, input logic down,
                                      input logic [6:0] limit);
    logic signed [8:0] moved;
    logic signed [8:0] bound;
    moved = $signed({value[7], value});
    if (up) begin
      moved = moved + 9'sd1;
    end else if (down) begin
      moved = moved - 9'sd1;
    end
    bound = $signed({2'b00, limit});
    if (moved > bound) begin
      moved = bound;
    end else if (moved < -bound) begin
      moved = -bound;
    end
    step = moved[7:0];
  endfunction

  logic [7:0] stepped_v;
  logic [7:0] stepped_h;

  // a page starts with the registration carried from the page before, or with V0 and H0 when
  // tracking is off or no page has run since reset. The start and the registration are held
  // while the fetcher holds the next page's base, because it renders that page from this start
  logic carried;
  logic start_hold;
  logic start_from_reg;
  logic [7:0] initial_v;
  logic [7:0] initial_h;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_hold <= 1'b0;
      start_from_reg <= 1'b0;
      initial_v <= '0;
      initial_h <= '0;
    end else begin
      start_hold <= fetch_holds_next;
      if (!start_hold) begin
        start_from_reg <= cfg.track && carried;
        initial_v <= step(cfg.v0, 1'b0, 1'b0, cfg.v_limit);
        initial_h <= step(cfg.h0, 1'b0, 1'b0, cfg.h_limit);
      end
    end
  end

  assign start_v = start_from_reg ? reg_v : initial_v;
  assign start_h = start_from_reg ? reg_h : initial_h;

  // first line to render for a late base (n + v - 1) and for the next page (v - 2)
  logic [17:0] late_top;

  assign late_top = {2'b00, line_number} + {{10{reg_v[7]}}, reg_v} - 18'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_start_line <= '0;
      next_start_line <= '0;
    end else begin
      late_start_line <= late_top[17] ? '0 : late_top[16:0];
      next_start_line <= start_top[16] ? '0 : start_top[6:0];
    end
  end

  assign stepped_v = step(reg_v, best_stream > 3'(CENTRE), best_stream < 3'(CENTRE), cfg.v_limit);
  assign stepped_h = step(reg_h, best_column > 4'(D), best_column < 4'(D), cfg.h_limit);

  // line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_busy <= 1'b0;
      line_timer <= '0;
      line_unexpected <= 1'b0;
      line_good_seen <= 1'b0;
      line_page_end_seen <= 1'b0;
      line_candidate <= 1'b0;
      line_use <= '0;
      page_open <= 1'b0;
      scan_page <= '0;
      carried <= 1'b0;
      line_number <= '0;
      scan_seq <= '0;
      reg_v <= '0;
      reg_h <= '0;
      plan_top <= '0;
      plan_v <= '0;
      plan_h <= '0;
      plan_seq <= '0;
      underruns <= '0;
      cmp_line_compare <= 1'b0;
      cmp_line_number <= '0;
      cmp_page_parity <= 1'b0;
    end else begin
      if (line_start) begin
        line_busy <= 1'b1;
        line_timer <= 4'd1;
        line_unexpected <= line_page_start && page_open;
        cmp_line_number <= line_page_start ? 16'd0 : line_number;
        cmp_page_parity <= line_page_start ? !scan_seq[0] : scan_seq[0];
        if (line_page_start) begin
          scan_seq <= scan_seq + 8'd1;
          scan_page <= scan_seq;
          page_open <= 1'b1;
          carried <= 1'b1;
          line_number <= '0;
        end
      end else if (line_busy && line_timer != 4'hf) begin
        line_timer <= line_timer + 4'd1;
      end

      // the line keeps the plan that its lookup used
      if (line_start) begin
        if (line_page_start && page_open) begin
          plan_top <= start_top;
          plan_v <= start_v;
          plan_h <= start_h;
          plan_seq <= scan_seq;
          reg_v <= start_v;
          reg_h <= start_h;
        end else begin
          plan_top <= target_top;
          plan_v <= target_v;
          plan_h <= target_h;
          plan_seq <= target_seq;
          if (line_page_start) begin
            reg_v <= target_v;
            reg_h <= target_h;
          end
        end
      end else if (!line_busy) begin
        plan_top <= next_top;
        plan_v <= next_v;
        plan_h <= next_h;
        plan_seq <= next_seq;
      end

      if (decide) begin
        line_candidate <= decide_candidate;
        line_use <= decide_use;
        cmp_line_compare <= decide_compare;
        if (decide_underrun) begin
          underruns <= underruns + 16'd1;
        end
      end

      if (line_end) begin
        line_good_seen <= line_good;
        line_page_end_seen <= line_page_end;
        line_number <= line_number + 16'd1;
      end

      if (track_done) begin
        line_busy <= 1'b0;
        if (line_candidate && line_good_seen && !start_hold) begin
          reg_v <= stepped_v;
          reg_h <= stepped_h;
        end
        if (line_page_end_seen) begin
          page_open <= 1'b0;
        end
      end

      // lines arrive at least MIN_LINE_GAP cycles apart, long after the previous update
      assert (!(line_start && line_busy));
    end
  end

  // compare stream
  logic cmp_first;
  logic cmp_last_gone;

  assign cmp_first = delay_valid[TAP_CMP] && !delay_valid[DELAY];
  assign cmp_last_gone = !delay_valid[TAP_CMP] && delay_valid[DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
      cmp_scan <= '0;
      cmp_ref <= '0;
      cmp_ref_ok <= '0;
      cmp_beat <= '0;
      cmp_line_end <= 1'b0;
      cmp_page_end <= 1'b0;
    end else begin
      cmp_valid <= delay_valid[TAP_CMP];
      cmp_scan <= delay_data[TAP_CMP];
      cmp_ref <= {level[CENTRE][D + 1], level[CENTRE][D]};
      cmp_ref_ok <= {level_ok[CENTRE][D + 1], level_ok[CENTRE][D]};
      if (cmp_first) begin
        cmp_beat <= '0;
      end else if (delay_valid[TAP_CMP]) begin
        cmp_beat <= cmp_beat + 11'd1;
      end
      cmp_line_end <= cmp_last_gone;
      // a page cut short by a new start of page is closed after the new page's first line
      cmp_page_end <= cmp_last_gone && (line_page_end_seen || line_unexpected);
    end
  end

  // slot freeing: compares split in bytes, decided a cycle later. A slot of the page in progress
  // is freed once the window has passed its line, any other once it is not the fetcher's page or that
  // page has passed
  logic [SLOTS-1:0] free_scan;
  logic [SLOTS-1:0] free_fetch;
  logic [SLOTS-1:0] free_high_less;
  logic [SLOTS-1:0] free_high_equal;
  logic [SLOTS-1:0] free_low_less;
  logic free_open;
  logic free_top_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_scan <= '0;
      free_fetch <= '0;
      free_high_less <= '0;
      free_high_equal <= '0;
      free_low_less <= '0;
      free_open <= 1'b0;
      free_top_negative <= 1'b0;
      free_mask <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        free_scan[i] <= slot_page[i] == scan_page;
        free_fetch[i] <= fetch_page_valid && slot_page[i] == fetch_page;
        free_high_less[i] <= slot_line[i][15:8] < plan_top[15:8];
        free_high_equal[i] <= slot_line[i][15:8] == plan_top[15:8];
        free_low_less[i] <= slot_line[i][7:0] < plan_top[7:0];
      end
      free_open <= page_open;
      free_top_negative <= plan_top[16];
      for (int i = 0; i < SLOTS; i++) begin
        free_mask[i] <= (free_open && free_scan[i]) ?
                        (!free_top_negative &&
                         (free_high_less[i] || (free_high_equal[i] && free_low_less[i]))) :
                        !free_fetch[i];
      end
    end
  end

  // registration deadline: a centre line that is ready when the new registration is known
  // gets its first read within DEADLINE cycles of the previous line's last beat
  logic [6:0] since_last_beat;
  logic [1:0] due_arm;
  logic centre_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_last_beat <= '1;
      due_arm <= '0;
      centre_due <= 1'b0;
    end else begin
      if (line_end) begin
        since_last_beat <= 7'd2;
      end else if (since_last_beat != '1) begin
        since_last_beat <= since_last_beat + 7'd1;
      end
      due_arm <= {due_arm[0] | (due_arm[1] & !plan_settled & !line_busy), track_done};
      if (due_arm[1] && plan_settled) begin
        centre_due <= lookup_known && lookup_ready[CENTRE] && lookup_on_page[CENTRE];
      end else if (load_pipe[0][CENTRE] || line_start || (plan_changed && !line_busy)) begin
        centre_due <= 1'b0;
      end
      assert (!(centre_due && since_last_beat > 7'(DEADLINE)));
    end
  end

endmodule
