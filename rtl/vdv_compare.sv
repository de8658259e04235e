module vdv_compare
  import vdv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // only the thresholds are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic cmp_valid,
  input  logic [15:0] cmp_scan,
  input  logic [15:0] cmp_ref,
  input  logic [1:0] cmp_ref_ok,
  // tiles follow from the beat order, and rows wrap at 1,024
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] cmp_beat,
  input  logic cmp_line_compare,
  input  logic cmp_line_end,
  input  logic [15:0] cmp_line_number,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic cmp_page_end,
  input  logic cmp_page_parity,

  output logic rec_valid,
  input  logic rec_ready,
  output logic [31:0] rec_data,
  output logic [15:0] rec_sent,
  output logic [15:0] rec_dropped
);

  localparam int RINGS = 8;
  localparam int COUNT_BITS = 11;
  localparam int LOCAL_BITS = 6;

  // pixel flags
  logic [1:0] missing_flag;
  logic [1:0] extra_flag;

  for (genvar i = 0; i < 2; i++) begin : g_pixel
    logic [9:0] scan_pixel;
    logic [9:0] ref_pixel;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0] missing_margin;
    logic [9:0] extra_margin;
    /* verilator lint_on UNUSEDSIGNAL */

    // s - r > threshold is s - r - threshold - 1 >= 0, one sum in ten bits
    assign scan_pixel = {2'b00, cmp_scan[8*i+:8]};
    assign ref_pixel = {2'b00, cmp_ref[8*i+:8]};
    assign missing_margin = scan_pixel - ref_pixel - {2'b00, cfg.missing} - 10'd1;
    assign extra_margin = ref_pixel - scan_pixel - {2'b00, cfg.extra} - 10'd1;
    assign missing_flag[i] = cmp_ref_ok[i] & ~missing_margin[9];
    assign extra_flag[i] = cmp_ref_ok[i] & ~extra_margin[9];
  end

  // flag stage
  logic flag_valid;
  logic [1:0] flag_missing;
  logic [1:0] flag_extra;
  logic flag_first;
  logic flag_last;
  logic flag_line_end;
  logic flag_row_end;
  logic flag_page_end;
  logic [9:0] line_row;
  logic line_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
      flag_missing <= '0;
      flag_extra <= '0;
      flag_first <= 1'b0;
      flag_last <= 1'b0;
      flag_line_end <= 1'b0;
      flag_row_end <= 1'b0;
      flag_page_end <= 1'b0;
      line_row <= '0;
      line_parity <= 1'b0;
    end else begin
      flag_valid <= cmp_valid & cmp_line_compare;
      flag_missing <= {missing_flag[1] & missing_flag[0], missing_flag[1] ^ missing_flag[0]};
      flag_extra <= {extra_flag[1] & extra_flag[0], extra_flag[1] ^ extra_flag[0]};
      flag_first <= (cmp_beat[3:0] == 4'd0);
      flag_last <= (cmp_beat[3:0] == 4'd15);
      flag_line_end <= cmp_line_end;
      flag_row_end <= cmp_line_end & (cmp_line_number[4:0] == 5'd31);
      flag_page_end <= cmp_page_end;
      // records name the row of the counts, so a page closed after the next page's first line
      // still gets its own row and parity
      if (cmp_line_end & cmp_line_compare) begin
        line_row <= cmp_line_number[14:5];
        line_parity <= cmp_page_parity;
      end
    end
  end

  // per-line counts of the current tile
  logic [LOCAL_BITS-1:0] local_missing;
  logic [LOCAL_BITS-1:0] local_extra;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_missing <= '0;
      local_extra <= '0;
    end else if (flag_valid) begin
      local_missing <= (flag_first ? '0 : local_missing) + {4'd0, flag_missing};
      local_extra <= (flag_first ? '0 : local_extra) + {4'd0, flag_extra};
    end
  end

  // line pass over the rings
  // a commit reads the ring head and adds in one cycle and shifts the sum in at the tail in the
  // next, so no adder follows the head multiplexer into the bank. line_op is registered on its
  // own for the same path. a line that ends inside a ring commits its open tile and then turns
  // that ring back to its first tile, one tile per cycle
  logic [6:0] line_tile;
  logic [2:0] line_ring;
  logic local_open;
  logic commit_read;
  logic commit_write;
  logic line_closing;
  logic closing_ready;
  logic partial_commit;
  logic rotate_active;
  logic line_op;
  logic line_busy;
  logic [2*COUNT_BITS-1:0] line_sum;
  logic [2*COUNT_BITS-1:0] bank_head;
  logic [COUNT_BITS-1:0] head_missing;
  logic [COUNT_BITS-1:0] head_extra;

  assign head_missing = bank_head[COUNT_BITS-1:0];
  assign head_extra = bank_head[2*COUNT_BITS-1:COUNT_BITS];
  assign line_ring = line_tile[6:4];
  assign closing_ready = line_closing & ~commit_read & ~commit_write;
  assign partial_commit = closing_ready & local_open;

  logic commit_read_next;
  logic rotate_next;

  assign commit_read_next = (flag_valid & flag_last) | partial_commit;
  assign rotate_next = (closing_ready & ~local_open & (line_tile[3:0] != 4'd0))
                     | (rotate_active & (line_tile[3:0] != 4'd15));
  assign line_busy = line_op | line_closing | flag_line_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_open <= 1'b0;
      commit_read <= 1'b0;
      commit_write <= 1'b0;
      line_closing <= 1'b0;
      rotate_active <= 1'b0;
      line_op <= 1'b0;
      line_tile <= '0;
      line_sum <= '0;
    end else begin
      commit_read <= commit_read_next;
      commit_write <= commit_read;
      rotate_active <= rotate_next;
      line_op <= commit_read_next | commit_read | rotate_next;

      if (commit_read) begin
        line_sum <= {head_extra + COUNT_BITS'(local_extra), head_missing + COUNT_BITS'(local_missing)};
      end

      if (flag_valid) begin
        local_open <= ~flag_last;
      end else if (partial_commit) begin
        local_open <= 1'b0;
      end

      if (flag_line_end) begin
        line_closing <= 1'b1;
      end else if (closing_ready & ~local_open) begin
        line_closing <= 1'b0;
      end

      if (closing_ready & ~local_open & (line_tile[3:0] == 4'd0)) begin
        line_tile <= '0;
      end else if (rotate_active & (line_tile[3:0] == 4'd15)) begin
        line_tile <= '0;
      end else if (commit_write | rotate_active) begin
        line_tile <= line_tile + 7'd1;
      end
    end
  end

  // tile walk
  logic walk_active;
  logic walk_quiet;
  logic [6:0] walk_tile;
  logic [9:0] walk_row;
  logic walk_parity;
  logic walk_pending;
  logic [9:0] pending_row;
  logic pending_parity;
  logic [RINGS-1:0] dirty;

  logic walk_trigger;
  logic walk_start;
  logic walk_step;
  logic [2:0] walk_ring;
  logic walk_skip;
  logic walk_done;

  // a page end without a line end needs no walk of its own when one is already waiting
  assign walk_trigger = (flag_line_end & (flag_row_end | flag_page_end)) | (flag_page_end & ~walk_pending);
  assign walk_start = walk_pending & ~walk_active & ~line_busy;
  assign walk_step = walk_active & ~line_op;
  assign walk_ring = walk_tile[6:4];
  assign walk_skip = (walk_tile[3:0] == 4'd0) & ~dirty[walk_ring];
  assign walk_done = walk_skip ? (walk_ring == 3'd7) : (walk_tile == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_pending <= 1'b0;
      pending_row <= '0;
      pending_parity <= 1'b0;
    end else if (walk_trigger) begin
      walk_pending <= 1'b1;
      pending_row <= line_row;
      pending_parity <= line_parity;
    end else if (walk_start) begin
      walk_pending <= 1'b0;
    end
  end

  // the bank is not reset, so a quiet walk clears every ring after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b1;
      walk_quiet <= 1'b1;
      walk_tile <= '0;
      walk_row <= '0;
      walk_parity <= 1'b0;
    end else if (walk_start) begin
      walk_active <= 1'b1;
      walk_quiet <= 1'b0;
      walk_tile <= '0;
      walk_row <= pending_row;
      walk_parity <= pending_parity;
    end else if (walk_step) begin
      if (walk_done) begin
        walk_active <= 1'b0;
      end
      if (walk_skip) begin
        walk_tile <= {walk_ring + 3'd1, 4'd0};
      end else begin
        walk_tile <= walk_tile + 7'd1;
      end
    end
  end

  // rings that hold counts
  logic line_adds;

  assign line_adds = commit_read & ((local_missing != '0) | (local_extra != '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= '1;
    end else begin
      // the walk must have left a ring before the next line reaches it
      if (line_op & walk_active) begin
        assert (line_ring < walk_ring);
      end
      if (walk_pending & flag_line_end) begin
        assert (!(flag_row_end | flag_page_end));
      end

      for (int r = 0; r < RINGS; r++) begin
        if (line_adds & (line_ring == 3'(r))) begin
          dirty[r] <= 1'b1;
        end else if (walk_step & (walk_tile[3:0] == 4'd0) & (walk_ring == 3'(r))) begin
          dirty[r] <= 1'b0;
        end
      end
    end
  end

  // tile counter bank
  logic [RINGS-1:0] ring_shift;
  logic [2:0] bank_select;
  logic bank_shift;
  logic [2*COUNT_BITS-1:0] bank_write;

  assign bank_select = line_op ? line_ring : walk_ring;
  assign bank_shift = commit_write | rotate_active | (walk_step & ~walk_skip);

  always_comb begin
    if (commit_write) begin
      bank_write = line_sum;
    end else if (rotate_active) begin
      bank_write = bank_head;
    end else begin
      bank_write = '0;
    end
  end

  for (genvar r = 0; r < RINGS; r++) begin : g_shift
    assign ring_shift[r] = bank_shift & (bank_select == 3'(r));
  end

  vdv_compare_tiles #(
    .RINGS(RINGS),
    .COUNT_BITS(COUNT_BITS)
  ) u_tiles (
    .clk(clk),
    .scan_en(scan_en),
    .shift(ring_shift),
    .select(bank_select),
    .write_data(bank_write),
    .head_data(bank_head)
  );

  // records, registered before the FIFO
  logic tile_fails;
  logic record_valid;
  logic [6:0] record_tile;
  logic [6:0] record_missing;
  logic [6:0] record_extra;
  logic [31:0] record;
  logic fifo_full;

  assign tile_fails = (head_missing > {1'b0, cfg.tile}) | (head_extra > {1'b0, cfg.tile});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_tile <= '0;
      record_missing <= '0;
      record_extra <= '0;
    end else begin
      record_valid <= walk_step & ~walk_skip & ~walk_quiet & tile_fails;
      record_tile <= walk_tile;
      record_missing <= (head_missing[10:7] != 4'd0) ? 7'd127 : head_missing[6:0];
      record_extra <= (head_extra[10:7] != 4'd0) ? 7'd127 : head_extra[6:0];
    end
  end

  // the walk's row holds until the cycle after its last step, when a new walk can load it
  assign record = {walk_parity, record_extra, record_missing, walk_row, record_tile};

  vdv_compare_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(record_valid),
    .push_data(record),
    .full(fifo_full),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data)
  );

  // counters
  // an accepted record counts one cycle late, so rec_ready reaches a single register and not the 16-bit increment
  logic record_accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_accepted <= 1'b0;
      rec_sent <= '0;
      rec_dropped <= '0;
    end else begin
      record_accepted <= rec_valid & rec_ready;
      if (record_accepted) begin
        rec_sent <= rec_sent + 16'd1;
      end
      if (record_valid & fifo_full) begin
        rec_dropped <= rec_dropped + 16'd1;
      end
    end
  end

endmodule
