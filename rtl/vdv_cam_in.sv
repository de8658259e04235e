module vdv_cam_in
  import vdv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic cam_valid,
  input  logic [15:0] cam_data,
  input  logic cam_sol,
  input  logic cam_eol,
  input  logic cam_sop,
  input  logic cam_eop,
  input  logic accept_page,

  output logic beat_valid,
  output logic [15:0] beat_data,
  output logic [10:0] beat_index,
  output logic line_start,
  output logic line_page_start,
  output logic line_end,
  output logic line_good,
  output logic line_page_end,
  output logic page_active,
  output logic [15:0] line_errors,
  output logic [15:0] pages
);

  localparam logic [10:0] LAST_BEAT = 11'(LINE_BEATS - 1);
  localparam logic [6:0] GAP_DONE = 7'(MIN_LINE_GAP);

  // pin registers
  logic pin_valid;
  logic pin_sol;
  logic pin_eol;
  logic pin_sop;
  logic pin_eop;
  logic [15:0] pin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_sol <= 1'b0;
      pin_eol <= 1'b0;
      pin_sop <= 1'b0;
      pin_eop <= 1'b0;
    end else begin
      pin_valid <= cam_valid;
      pin_sol <= cam_sol;
      pin_eol <= cam_eol;
      pin_sop <= cam_sop;
      pin_eop <= cam_eop;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= cam_data;
  end

  // line state, kept in the delivered beat
  logic beat_last;
  logic beat_good;
  logic beat_eop;
  logic [6:0] idle_count;

  logic line_open;
  logic continues;
  logic closes;

  // an open line always delivered a beat in the previous cycle
  assign line_open = beat_valid & ~beat_last;
  assign continues = line_open & pin_valid & ~pin_sol;
  assign closes = beat_valid & ~continues;

  // line starts
  logic sol_seen;
  logic gap_ok;
  logic eligible;
  logic accept;
  logic reject;
  logic page_refused;

  // a line that starts less than the minimum gap after the last delivered beat is rejected whole
  assign sol_seen = pin_valid & pin_sol;
  assign gap_ok = (idle_count == GAP_DONE);
  assign eligible = sol_seen & (pin_sop ? accept_page : page_active);
  assign accept = eligible & gap_ok;
  assign reject = eligible & ~gap_ok;
  assign page_refused = sol_seen & pin_sop & ~accept_page;

  // beat delivery
  logic deliver;
  logic [10:0] next_index;
  logic ends;

  assign deliver = continues | accept;
  assign next_index = accept ? 11'd0 : beat_index + 11'd1;
  assign ends = pin_eol | (next_index == LAST_BEAT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_index <= '0;
      beat_last <= 1'b0;
      beat_good <= 1'b0;
      beat_eop <= 1'b0;
      line_start <= 1'b0;
      line_page_start <= 1'b0;
    end else begin
      beat_valid <= deliver;
      beat_last <= deliver & ends;
      beat_good <= deliver & pin_eol & (next_index == LAST_BEAT);
      beat_eop <= deliver & pin_eop;
      line_start <= accept;
      line_page_start <= accept & pin_sop;
      if (deliver) begin
        beat_index <= next_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= pin_data;
  end

  // line end, one cycle after the last delivered beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_end <= 1'b0;
      line_good <= 1'b0;
      line_page_end <= 1'b0;
    end else begin
      line_end <= closes;
      line_good <= closes & beat_good;
      line_page_end <= closes & beat_eop;
    end
  end

  // idle cycles since the last delivered beat, held at the minimum gap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= GAP_DONE;
    end else if (deliver) begin
      idle_count <= '0;
    end else if (!gap_ok) begin
      idle_count <= idle_count + 7'd1;
    end
  end

  // page state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_active <= 1'b0;
    end else if (accept & pin_sop) begin
      page_active <= 1'b1;
    end else if (page_refused | (closes & beat_eop)) begin
      page_active <= 1'b0;
    end
  end

  // counters
  logic bad_end;
  logic [1:0] error_step;

  // the open line and the rejected one can both count in one cycle
  assign bad_end = closes & ~beat_good;
  assign error_step = {bad_end & reject, bad_end ^ reject};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_errors <= '0;
      pages <= '0;
    end else begin
      line_errors <= line_errors + {14'd0, error_step};
      if (accept & pin_sop) begin
        pages <= pages + 16'd1;
      end
    end
  end

endmodule
