module vdv
  import vdv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic cam_valid,
  input  logic [15:0] cam_data,
  input  logic cam_sol,
  input  logic cam_eol,
  input  logic cam_sop,
  input  logic cam_eop,

  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [31:0] axi_araddr,
  output logic [7:0] axi_arlen,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [63:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  output logic rec_valid,
  input  logic rec_ready,
  output logic [31:0] rec_data,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets and peer flags
  logic core_rst_n;
  logic fabric_seen_by_core_n;
  logic core_seen_by_fabric_n;
  logic fabric_in_reset;
  logic core_in_reset;

  vdv_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // hresetn is released in step with hclk, so the fabric uses it directly
  vdv_reset_sync u_fabric_peer (
    .clk(clk),
    .rst_in_n(hresetn),
    .test_mode(test_mode),
    .rst_out_n(fabric_seen_by_core_n)
  );

  vdv_reset_sync u_core_peer (
    .clk(hclk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_seen_by_fabric_n)
  );

  assign fabric_in_reset = ~fabric_seen_by_core_n;
  assign core_in_reset = ~core_seen_by_fabric_n;

  // registers and crossings
  config_t cfg_fabric;
  config_t cfg_core;
  status_t status_fabric;
  status_t status_core;
  logic apply_req;
  logic apply_take;
  logic apply_done;
  logic status_fresh;
  logic cfg_commit;
  logic configured;

  vdv_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .core_in_reset(core_in_reset),
    .cfg(cfg_fabric),
    .apply_req(apply_req),
    .apply_take(apply_take),
    .apply_done(apply_done),
    .status(status_fabric),
    .status_fresh(status_fresh)
  );

  vdv_cdc u_cdc (
    .hclk(hclk),
    .hresetn(hresetn),
    .core_in_reset(core_in_reset),
    .cfg_fabric(cfg_fabric),
    .apply_req(apply_req),
    .apply_take(apply_take),
    .apply_done(apply_done),
    .status_fabric(status_fabric),
    .status_fresh(status_fresh),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .fabric_in_reset(fabric_in_reset),
    .cfg_core(cfg_core),
    .cfg_commit(cfg_commit),
    .configured(configured),
    .status_core(status_core),
    .scan_en(scan_en)
  );

  // camera input
  logic beat_valid;
  logic [15:0] beat_data;
  logic [10:0] beat_index;
  logic line_start;
  logic line_page_start;
  logic line_end;
  logic line_good;
  logic line_page_end;
  logic page_active;
  logic [15:0] line_errors;
  logic [15:0] pages;

  vdv_cam_in u_cam_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .cam_valid(cam_valid),
    .cam_data(cam_data),
    .cam_sol(cam_sol),
    .cam_eol(cam_eol),
    .cam_sop(cam_sop),
    .cam_eop(cam_eop),
    .accept_page(configured & cfg_core.enable),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .line_start(line_start),
    .line_page_start(line_page_start),
    .line_end(line_end),
    .line_good(line_good),
    .line_page_end(line_page_end),
    .page_active(page_active),
    .line_errors(line_errors),
    .pages(pages)
  );

  // ring slot state, shared by fetcher and tracker
  slot_state_t [SLOTS-1:0] slot_state;
  logic [SLOTS-1:0][7:0] slot_page;
  logic [SLOTS-1:0][15:0] slot_line;
  logic [SLOTS-1:0] slot_bad;
  logic [SLOTS-1:0] free_mask;

  // fetcher to ring and renderer
  logic fill_start;
  logic [2:0] fill_slot;
  logic [7:0] fill_page;
  logic [15:0] fill_line;
  logic cmd_valid;
  logic cmd_ready;
  logic [2:0] cmd_slot;
  logic [10:0] cmd_runs;
  logic cmd_bad;
  logic run_beat_valid;
  logic run_beat_ready;
  logic [63:0] run_beat_data;
  logic run_beat_error;

  // renderer to ring
  logic wr_en;
  logic [2:0] wr_slot;
  logic [8:0] wr_addr;
  logic [31:0] wr_data;
  logic fill_done;
  logic [2:0] done_slot;
  logic done_bad;

  // page sequencing between scan and fetch
  logic [7:0] scan_seq;
  logic scan_active;
  logic [16:0] late_start_line;
  logic [6:0] next_start_line;
  logic [7:0] fetch_page;
  logic fetch_page_valid;
  logic fetch_holds_next;
  logic [1:0][15:0] page_lines;
  logic [1:0][7:0] page_lines_tag;
  logic [1:0] page_lines_valid;
  logic [31:3] cur_base;
  logic [1:0] taken_count;
  logic [1:0] discard_count;
  logic next_valid;
  logic [15:0] axi_errors;

  vdv_fetch u_fetch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg(cfg_core),
    .cfg_commit(cfg_commit),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .slot_state(slot_state),
    .fill_start(fill_start),
    .fill_slot(fill_slot),
    .fill_page(fill_page),
    .fill_line(fill_line),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_slot(cmd_slot),
    .cmd_runs(cmd_runs),
    .cmd_bad(cmd_bad),
    .run_beat_valid(run_beat_valid),
    .run_beat_ready(run_beat_ready),
    .run_beat_data(run_beat_data),
    .run_beat_error(run_beat_error),
    .scan_seq(scan_seq),
    .scan_active(scan_active),
    .late_start_line(late_start_line),
    .next_start_line(next_start_line),
    .fetch_page(fetch_page),
    .fetch_page_valid(fetch_page_valid),
    .fetch_holds_next(fetch_holds_next),
    .page_lines(page_lines),
    .page_lines_tag(page_lines_tag),
    .page_lines_valid(page_lines_valid),
    .cur_base(cur_base),
    .taken_count(taken_count),
    .discard_count(discard_count),
    .next_valid(next_valid),
    .axi_errors(axi_errors)
  );

  vdv_render u_render (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_slot(cmd_slot),
    .cmd_runs(cmd_runs),
    .cmd_bad(cmd_bad),
    .run_beat_valid(run_beat_valid),
    .run_beat_ready(run_beat_ready),
    .run_beat_data(run_beat_data),
    .run_beat_error(run_beat_error),
    .wr_en(wr_en),
    .wr_slot(wr_slot),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .fill_done(fill_done),
    .done_slot(done_slot),
    .done_bad(done_bad)
  );

  // line ring
  logic rd_en;
  logic [8:0] rd_addr;
  logic [SLOTS-1:0] rd_cs;
  logic [V_STREAMS-1:0][2:0] rd_stream_slot;
  logic stream_valid;
  logic [V_STREAMS-1:0][31:0] stream_word;

  vdv_line_ring u_ring (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_start(fill_start),
    .fill_slot(fill_slot),
    .fill_page(fill_page),
    .fill_line(fill_line),
    .wr_en(wr_en),
    .wr_slot(wr_slot),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .fill_done(fill_done),
    .done_slot(done_slot),
    .done_bad(done_bad),
    .free_mask(free_mask),
    .slot_state(slot_state),
    .slot_page(slot_page),
    .slot_line(slot_line),
    .slot_bad(slot_bad),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_cs(rd_cs),
    .rd_stream_slot(rd_stream_slot),
    .stream_valid(stream_valid),
    .stream_word(stream_word)
  );

  // tracker
  logic cmp_valid;
  logic [15:0] cmp_scan;
  logic [15:0] cmp_ref;
  logic [1:0] cmp_ref_ok;
  logic [10:0] cmp_beat;
  logic cmp_line_compare;
  logic cmp_line_end;
  logic [15:0] cmp_line_number;
  logic cmp_page_end;
  logic cmp_page_parity;
  logic [7:0] reg_v;
  logic [7:0] reg_h;
  logic [15:0] scan_line;
  logic [15:0] underruns;

  vdv_track u_track (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg(cfg_core),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .line_start(line_start),
    .line_page_start(line_page_start),
    .line_end(line_end),
    .line_good(line_good),
    .line_page_end(line_page_end),
    .slot_state(slot_state),
    .slot_page(slot_page),
    .slot_line(slot_line),
    .slot_bad(slot_bad),
    .free_mask(free_mask),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_cs(rd_cs),
    .rd_stream_slot(rd_stream_slot),
    .stream_valid(stream_valid),
    .stream_word(stream_word),
    .fetch_page(fetch_page),
    .fetch_page_valid(fetch_page_valid),
    .fetch_holds_next(fetch_holds_next),
    .page_lines(page_lines),
    .page_lines_tag(page_lines_tag),
    .page_lines_valid(page_lines_valid),
    .scan_seq(scan_seq),
    .scan_active(scan_active),
    .late_start_line(late_start_line),
    .next_start_line(next_start_line),
    .cmp_valid(cmp_valid),
    .cmp_scan(cmp_scan),
    .cmp_ref(cmp_ref),
    .cmp_ref_ok(cmp_ref_ok),
    .cmp_beat(cmp_beat),
    .cmp_line_compare(cmp_line_compare),
    .cmp_line_end(cmp_line_end),
    .cmp_line_number(cmp_line_number),
    .cmp_page_end(cmp_page_end),
    .cmp_page_parity(cmp_page_parity),
    .reg_v(reg_v),
    .reg_h(reg_h),
    .scan_line(scan_line),
    .underruns(underruns)
  );

  // compare and records
  logic [15:0] rec_sent;
  logic [15:0] rec_dropped;

  vdv_compare u_compare (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg(cfg_core),
    .cmp_valid(cmp_valid),
    .cmp_scan(cmp_scan),
    .cmp_ref(cmp_ref),
    .cmp_ref_ok(cmp_ref_ok),
    .cmp_beat(cmp_beat),
    .cmp_line_compare(cmp_line_compare),
    .cmp_line_end(cmp_line_end),
    .cmp_line_number(cmp_line_number),
    .cmp_page_end(cmp_page_end),
    .cmp_page_parity(cmp_page_parity),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_sent(rec_sent),
    .rec_dropped(rec_dropped)
  );

  // status snapshot source
  assign status_core.v = reg_v;
  assign status_core.h = reg_h;
  assign status_core.line = scan_line;
  assign status_core.underruns = underruns;
  assign status_core.line_errors = line_errors;
  assign status_core.rec_sent = rec_sent;
  assign status_core.rec_dropped = rec_dropped;
  assign status_core.pages = pages;
  assign status_core.axi_errors = axi_errors;
  assign status_core.cur_base = cur_base;
  assign status_core.taken_count = taken_count;
  assign status_core.discard_count = discard_count;
  assign status_core.configured = configured;
  assign status_core.page_active = page_active;
  assign status_core.next_valid = next_valid;

endmodule
