module vdv_fetch
  import vdv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // only enable and the armed next base are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic cfg_commit,

  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [31:0] axi_araddr,
  output logic [7:0] axi_arlen,
  input  logic axi_rvalid,
  output logic axi_rready,
  // reserved bits 63:60 and the EXOKAY bit are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic axi_rlast,

  input  slot_state_t [SLOTS-1:0] slot_state,
  output logic fill_start,
  output logic [2:0] fill_slot,
  output logic [7:0] fill_page,
  output logic [15:0] fill_line,

  output logic cmd_valid,
  input  logic cmd_ready,
  output logic [2:0] cmd_slot,
  output logic [10:0] cmd_runs,
  output logic cmd_bad,

  output logic run_beat_valid,
  input  logic run_beat_ready,
  output logic [63:0] run_beat_data,
  output logic run_beat_error,

  input  logic [7:0] scan_seq,
  input  logic scan_active,
  input  logic [16:0] late_start_line,
  input  logic [6:0] next_start_line,
  output logic [7:0] fetch_page,
  output logic fetch_page_valid,
  output logic fetch_holds_next,
  output logic [1:0][15:0] page_lines,
  output logic [1:0][7:0] page_lines_tag,
  output logic [1:0] page_lines_valid,
  output logic [31:3] cur_base,
  output logic [1:0] taken_count,
  output logic [1:0] discard_count,
  output logic next_valid,
  output logic [15:0] axi_errors
);

  typedef enum logic [1:0] {
    READ_RUNS = 2'd0,
    READ_HEADER = 2'd1,
    READ_BAND = 2'd2,
    READ_INDEX = 2'd3
  } read_kind_t;

  localparam int ROOM_BITS = $clog2(RUN_FIFO_BEATS + 1);
  localparam int KIND_BITS = $clog2(MAX_BURSTS);
  localparam logic [KIND_BITS-1:0] LAST_KIND = KIND_BITS'(MAX_BURSTS - 1);

  // response capture
  logic resp_valid;
  logic resp_last;
  logic resp_error;
  logic [59:0] resp_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      resp_valid <= 1'b0;
      resp_last <= 1'b0;
      resp_error <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      resp_valid <= axi_rvalid && axi_rready;
      resp_last <= axi_rlast;
      resp_error <= axi_rresp[1];
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid && axi_rready) begin
      resp_data <= axi_rdata[59:0];
    end
  end

  // kinds of the reads in flight, oldest at the head
  read_kind_t kind_queue [MAX_BURSTS];
  logic [KIND_BITS-1:0] kind_head;
  logic [KIND_BITS-1:0] kind_tail;
  logic [KIND_BITS:0] outstanding;
  read_kind_t resp_kind;
  logic resp_done;
  logic ar_load;
  read_kind_t ar_kind;

  assign resp_kind = kind_queue[kind_head];
  assign resp_done = resp_valid && resp_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_head <= '0;
      kind_tail <= '0;
      outstanding <= '0;
    end else begin
      if (ar_load) begin
        kind_tail <= (kind_tail == LAST_KIND) ? '0 : kind_tail + 1'b1;
      end
      if (resp_done) begin
        kind_head <= (kind_head == LAST_KIND) ? '0 : kind_head + 1'b1;
      end
      outstanding <= outstanding + (KIND_BITS + 1)'(ar_load) - (KIND_BITS + 1)'(resp_done);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      kind_queue[kind_tail] <= ar_kind;
    end
  end

  logic resp_runs;
  logic resp_header;
  logic resp_band;
  logic resp_index;

  assign resp_runs = resp_valid && resp_kind == READ_RUNS;
  assign resp_header = resp_valid && resp_kind == READ_HEADER;
  assign resp_band = resp_valid && resp_kind == READ_BAND;
  assign resp_index = resp_valid && resp_kind == READ_INDEX;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_errors <= '0;
    end else if (resp_valid && resp_error) begin
      axi_errors <= axi_errors + 1'b1;
    end
  end

  // run fifo
  logic fifo_freed;

  vdv_fetch_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(resp_runs),
    .push_data({4'b0000, resp_data}),
    .push_error(resp_error),
    .pop_valid(run_beat_valid),
    .pop_ready(run_beat_ready),
    .pop_data(run_beat_data),
    .pop_error(run_beat_error),
    .freed(fifo_freed)
  );

  // next base and its page
  logic [31:3] next_base;
  logic [7:0] next_page;
  logic arm_load;
  logic take;
  logic discard;

  assign arm_load = cfg_commit && cfg.next_arm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_base <= '0;
      next_page <= '0;
    end else if (arm_load) begin
      next_valid <= 1'b1;
      next_base <= cfg.next_base;
      next_page <= cfg.next_page;
    end else if (take || discard) begin
      next_valid <= 1'b0;
    end
  end

  // armed page and own page against the scan, compared a cycle ahead of the decision
  logic has_page;
  logic page_passed;
  logic page_held;
  logic [7:0] arm_distance;
  logic [7:0] fetch_distance;
  logic arm_next;
  logic arm_late;
  logic arm_stale;
  logic arm_own;
  logic fetch_on_scan;
  logic scan_open;
  logic class_fresh;

  assign arm_distance = next_page - scan_seq;
  assign fetch_distance = fetch_page - scan_seq;
  assign page_held = has_page && !page_passed;
  assign fetch_page_valid = page_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_next <= 1'b0;
      arm_late <= 1'b0;
      arm_stale <= 1'b0;
      arm_own <= 1'b0;
      fetch_holds_next <= 1'b0;
      fetch_on_scan <= 1'b0;
      scan_open <= 1'b0;
      class_fresh <= 1'b0;
    end else begin
      arm_next <= arm_distance == 8'd0;
      arm_late <= arm_distance == 8'hff;
      arm_stale <= arm_distance[7];
      arm_own <= page_held && next_page == fetch_page;
      fetch_holds_next <= page_held && fetch_distance == 8'd0;
      fetch_on_scan <= page_held && fetch_distance == 8'hff;
      scan_open <= scan_active;
      // the flags lag a new armed page or a take by one cycle
      class_fresh <= !arm_load && !take;
    end
  end

  // take, hold or discard the armed base
  logic page_open;
  logic single_busy;
  logic seek_busy;
  logic [9:0] beats_left;
  logic own;
  logic still_rendering;
  logic late_wanted;
  logic next_wanted;
  logic decide;

  assign own = arm_own && (arm_next || arm_late);
  assign still_rendering = fetch_on_scan && scan_open && (page_open || beats_left != '0);
  assign late_wanted = arm_late && scan_open && !own;
  assign next_wanted = arm_next && !own && !still_rendering;
  assign decide = next_valid && class_fresh;

  assign take = decide && cfg.enable && !single_busy && !seek_busy && (late_wanted || next_wanted);
  assign discard = decide && (own || (arm_stale && !arm_late) || (arm_late && !scan_open));

  logic start_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_page <= 1'b0;
      fetch_page <= '0;
      start_late <= 1'b0;
      taken_count <= '0;
      cur_base <= '0;
    end else if (take) begin
      has_page <= 1'b1;
      fetch_page <= next_page;
      start_late <= late_wanted;
      taken_count <= taken_count + 1'b1;
      cur_base <= next_base;
    end
  end

  // the own page is passed once the scan is more than one page beyond it, and stays so until the next take,
  // because the 8-bit numbers come round to it again after 256 pages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_passed <= 1'b0;
    end else begin
      page_passed <= !take && (page_passed || (has_page && fetch_distance != 8'd0 && fetch_distance != 8'hff));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else if (discard) begin
      discard_count <= discard_count + 1'b1;
    end
  end

  // page header
  logic header_wanted;
  logic header_done;
  logic [15:0] lines_total;
  logic [15:0] band_mask;
  logic [3:0] band_shift;
  logic [16:0] start_line;
  logic entry_select;
  logic [15:0] line;
  logic [15:0] header_lines;
  logic [15:0] header_mask;
  logic [31:3] band_pointer;
  logic [31:3] index_pointer;

  assign header_lines = resp_error ? '0 : resp_data[15:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      header_mask[i] = 4'(i) < resp_data[19:16];
    end
  end

  // a late base starts at the scan's line, the next page at its start registration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_wanted <= 1'b0;
      lines_total <= '0;
      band_mask <= '0;
      band_shift <= '0;
      start_line <= '0;
      entry_select <= 1'b0;
      page_lines <= '0;
      page_lines_tag <= '0;
    end else if (take) begin
      header_wanted <= 1'b1;
    end else begin
      if (ar_load && ar_kind == READ_HEADER) begin
        header_wanted <= 1'b0;
      end
      if (resp_header) begin
        lines_total <= header_lines;
        band_mask <= header_mask;
        band_shift <= resp_data[19:16];
        start_line <= start_late ? late_start_line : 17'(next_start_line);
        entry_select <= !entry_select;
        page_lines[entry_select] <= header_lines;
        page_lines_tag[entry_select] <= fetch_page;
      end
    end
  end

  // both entries go with a passed page, since the older one may be of any earlier take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_lines_valid <= '0;
    end else if (page_passed) begin
      page_lines_valid <= '0;
    end else if (!take && resp_header) begin
      page_lines_valid[entry_select] <= 1'b1;
    end
  end

  // seek to the start line, with the band pointer added in two halves
  logic [2:0] seek_stage;
  logic [15:0] seek_band;
  logic [14:0] seek_offset;
  logic seek_beyond;
  logic [12:0] seek_low;
  logic [1:0] index_stage;
  logic [12:0] index_low;

  assign seek_busy = seek_stage != '0 || index_stage != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seek_stage <= '0;
      header_done <= 1'b0;
    end else begin
      seek_stage <= {seek_stage[1:0], resp_header};
      if (take) begin
        header_done <= 1'b0;
      end else if (seek_stage[2]) begin
        header_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seek_stage[0]) begin
      seek_band <= start_line[15:0] >> band_shift;
      seek_offset <= start_line[14:0] & band_mask[14:0];
      seek_beyond <= start_line >= {1'b0, lines_total};
    end else if (index_stage[1]) begin
      seek_offset <= '0;
    end
    if (seek_stage[1]) begin
      seek_low <= {1'b0, band_pointer[14:3]} + {1'b0, seek_band[11:0]};
    end
    if (index_stage[0]) begin
      index_low <= {1'b0, index_pointer[14:3]} + {1'b0, seek_offset[11:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_open <= 1'b0;
    end else if (take) begin
      page_open <= 1'b1;
    end else if (page_passed || (header_done && line == lines_total)) begin
      page_open <= 1'b0;
    end
  end

  // band table and line index
  logic band_ok;
  logic band_bad;
  logic line_wanted;
  logic band_wanted;
  logic index_wanted;
  logic index_skipped;
  logic idx_valid;
  logic [31:3] idx_address;
  logic [10:0] idx_runs;
  logic idx_bad;
  logic [10:0] resp_runs_clamped;
  logic commit;

  assign line_wanted = header_done && page_open && line != lines_total
                     && !idx_valid && !single_busy && index_stage == '0;
  assign band_wanted = line_wanted && !band_ok;
  assign index_wanted = line_wanted && band_ok && !band_bad;
  assign index_skipped = line_wanted && band_ok && band_bad;

  assign resp_runs_clamped = (resp_data[42] && resp_data[41] && resp_data[40:32] != '0)
                           ? 11'(MAX_RUNS) : resp_data[42:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_busy <= 1'b0;
    end else if (ar_load && ar_kind != READ_RUNS) begin
      single_busy <= 1'b1;
    end else if (resp_header || resp_band || resp_index) begin
      single_busy <= 1'b0;
    end
  end

  // the first index entry of a page is offset to the start line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_stage <= '0;
    end else begin
      index_stage <= {index_stage[0], resp_band};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_pointer <= '0;
      index_pointer <= '0;
      band_ok <= 1'b0;
      band_bad <= 1'b0;
      line <= '0;
    end else if (take) begin
      band_pointer <= next_base;
      band_ok <= 1'b0;
      line <= '0;
    end else begin
      if (resp_header || resp_band) begin
        band_pointer <= band_pointer + 1'b1;
      end
      if (seek_stage[1]) begin
        line <= seek_beyond ? lines_total : start_line[15:0];
      end
      if (seek_stage[2]) begin
        band_pointer <= {band_pointer[31:15] + 17'(seek_band[15:12]) + 17'(seek_low[12]),
                         seek_low[11:0]};
      end
      if (resp_band) begin
        index_pointer <= resp_data[31:3];
        band_bad <= resp_error;
      end
      if (index_stage[1]) begin
        index_pointer <= {index_pointer[31:15] + 17'(seek_offset[14:12]) + 17'(index_low[12]),
                          index_low[11:0]};
        band_ok <= 1'b1;
      end
      if (resp_index) begin
        index_pointer <= index_pointer + 1'b1;
      end
      if (commit) begin
        line <= line + 1'b1;
        if ((line & band_mask) == band_mask) begin
          band_ok <= 1'b0;
        end
      end
    end
  end

  // index entry of the next line to start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idx_valid <= 1'b0;
      idx_address <= '0;
      idx_runs <= '0;
      idx_bad <= 1'b0;
    end else if (take || commit) begin
      idx_valid <= 1'b0;
    end else if (resp_index) begin
      idx_valid <= 1'b1;
      idx_address <= resp_data[31:3];
      idx_runs <= resp_error ? '0 : resp_runs_clamped;
      idx_bad <= resp_error;
    end else if (index_skipped) begin
      idx_valid <= 1'b1;
      idx_runs <= '0;
      idx_bad <= 1'b1;
    end
  end

  // lowest free slot
  logic slot_found;
  logic [2:0] free_slot;

  always_comb begin
    slot_found = 1'b0;
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_state[i] == SLOT_FREE) begin
        slot_found = 1'b1;
        free_slot = 3'(i);
      end
    end
  end

  // line start
  assign commit = idx_valid && !cmd_valid && slot_found && beats_left == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_start <= 1'b0;
      fill_slot <= '0;
      fill_page <= '0;
      fill_line <= '0;
      cmd_valid <= 1'b0;
      cmd_slot <= '0;
      cmd_runs <= '0;
      cmd_bad <= 1'b0;
    end else begin
      fill_start <= commit;
      if (commit) begin
        fill_slot <= free_slot;
        fill_page <= fetch_page;
        fill_line <= line;
        cmd_valid <= 1'b1;
        cmd_slot <= free_slot;
        cmd_runs <= idx_runs;
        cmd_bad <= idx_bad;
      end else if (cmd_ready) begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // run bursts
  logic [31:3] run_pointer;
  logic [ROOM_BITS-1:0] room;
  logic [3:0] to_boundary;
  logic [3:0] burst_now;
  logic [3:0] burst_len;
  logic burst_go;
  logic run_load;

  assign to_boundary = 4'd8 - {1'b0, run_pointer[5:3]};
  assign burst_now = (beats_left < 10'(to_boundary)) ? beats_left[3:0] : to_boundary;

  // length and room are one cycle old, which is safe because only a load shrinks them
  // and a load keeps arvalid high in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_len <= '0;
      burst_go <= 1'b0;
    end else begin
      burst_len <= burst_now;
      burst_go <= beats_left != '0 && room >= ROOM_BITS'(burst_now);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_pointer <= '0;
      beats_left <= '0;
    end else if (commit) begin
      run_pointer <= idx_address;
      beats_left <= 10'((12'(idx_runs) + 12'd1) >> 1);
    end else if (run_load) begin
      run_pointer <= {run_pointer[31:6] + 1'b1, 3'b000};
      beats_left <= beats_left - 10'(burst_len);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= ROOM_BITS'(RUN_FIFO_BEATS);
    end else begin
      room <= room - (run_load ? ROOM_BITS'(burst_len) : '0) + ROOM_BITS'(fifo_freed);
    end
  end

  // read address channel, register reads ahead of run bursts
  logic ar_free;

  assign ar_free = !axi_arvalid && outstanding != (KIND_BITS + 1)'(MAX_BURSTS);
  assign run_load = ar_free && !header_wanted && !band_wanted && !index_wanted && burst_go;
  assign ar_load = ar_free && (header_wanted || band_wanted || index_wanted || burst_go);

  always_comb begin
    if (header_wanted) begin
      ar_kind = READ_HEADER;
    end else if (band_wanted) begin
      ar_kind = READ_BAND;
    end else if (index_wanted) begin
      ar_kind = READ_INDEX;
    end else begin
      ar_kind = READ_RUNS;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_araddr <= '0;
      axi_arlen <= '0;
    end else if (ar_load) begin
      axi_arvalid <= 1'b1;
      axi_arlen <= '0;
      case (ar_kind)
        READ_HEADER: axi_araddr <= {cur_base, 3'b000};
        READ_BAND: axi_araddr <= {band_pointer, 3'b000};
        READ_INDEX: axi_araddr <= {index_pointer, 3'b000};
        default: begin
          axi_araddr <= {run_pointer, 3'b000};
          axi_arlen <= 8'(burst_len - 4'd1);
        end
      endcase
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

endmodule
