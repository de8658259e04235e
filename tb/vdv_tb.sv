`timescale 1ns / 1ps

package vdv_stimulus;

  import vdv_pkg::*;
  import vdv_model::*;

  localparam int MISSING_INK = 255;
  localparam int EXTRA_INK = 8;

  // printing press tone curve with dot gain, far from the reset table
  localparam int PRESS_TONE[16] = '{255, 197, 171, 150, 132, 116, 101, 87, 74, 62, 51, 40, 29, 19, 9, 0};

  typedef enum int {
    LINE_NORMAL,
    LINE_SHORT,
    LINE_LONG,
    LINE_GAP,
    LINE_NO_EOL,
    LINE_NO_SOL,
    LINE_CUT,
    LINE_EARLY
  } line_kind_t;

  typedef struct {
    line_kind_t kind;
    int point;
    int gap;
  } line_plan_t;

  typedef struct {
    int line_first;
    int line_last;
    int x_first;
    int x_last;
    int value;
    bit relative;
  } blob_t;

  function automatic int unsigned hash(int unsigned a, int unsigned b, int unsigned c);
    int unsigned x;
    x = a * 32'h9e3779b1;
    x ^= (b + 32'h7f4a7c15) * 32'h85ebca6b;
    x ^= (c + 32'h165667b1) * 32'hc2b2ae35;
    x ^= x >> 15;
    x *= 32'h2c1b3c6d;
    x ^= x >> 12;
    x *= 32'h297a2d39;
    x ^= x >> 15;
    return x;
  endfunction

  function automatic int triangle(int step, int amplitude);
    int phase;
    phase = step % (4 * amplitude);
    if (phase <= amplitude)
      return phase;
    if (phase <= 3 * amplitude)
      return 2 * amplitude - phase;
    return phase - 4 * amplitude;
  endfunction

  // a printed page: reference band list in memory and the scan the camera sees
  class page_image;
    int seed;
    int lines;
    int scan_lines;
    int band_shift = 3;
    bit dense = 1'b0;
    bit varied = 1'b0;
    int family = 0;
    int cached_line = -1000000;
    int cached_segment[LINE_PIXELS + 128];
    bit quirks = 1'b0;
    bit ignored = 1'b0;
    bit blank_scan = 1'b0;
    bit end_with_eop = 1'b1;
    bit expect_base = 1'b1;
    int level_low = 2;
    int level_high = 8;
    int tint_left = 0;
    int tint_right = 0;
    int tint_level = 5;
    int blank_line = -1000000;
    int first_printed = -1000000;
    int noise = 5;
    int v_true[$];
    int h_true[$];
    blob_t blobs[$];
    line_plan_t plan[int];
    bit [31:0] base = '0;
    bit [31:0] run_address[$];
    bit [31:0] index_address[$];
    bit [31:0] run_words[$];
    int row[LINE_PIXELS];

    function new(int seed, int lines, int scan_lines);
      this.seed = seed;
      this.lines = lines;
      this.scan_lines = scan_lines;
    endfunction

    function int grid(int column, int band);
      return level_low + int'(hash(seed, column, band) % (level_high - level_low + 1));
    endfunction

    // bilinear field over cells of 24 pixels by 8 lines, so neighbours differ by one level at most
    function int smooth(int line, int pixel);
      int x;
      int y;
      int column;
      int band;
      int fx;
      int fy;
      int total;
      x = pixel + 24 * 1024;
      y = line + 8 * 1024;
      column = x / 24;
      band = y / 8;
      fx = x % 24;
      fy = y % 8;
      total = grid(column, band) * (24 - fx) * (8 - fy) + grid(column + 1, band) * fx * (8 - fy)
            + grid(column, band + 1) * (24 - fx) * fy + grid(column + 1, band + 1) * fx * fy;
      return (total + 96) / 192;
    endfunction

    function int world(int line, int pixel);
      int segment;
      if (line == blank_line || line < first_printed)
        return 0;
      if (tint_right > 0 && pixel >= LINE_PIXELS - tint_right)
        return tint_level;
      if (tint_left > 0 && pixel < tint_left)
        return tint_level;
      if (quirks && (pixel < 8 || (line >= 10 && line < 18 && pixel >= 2000 && pixel < 2040)))
        return 0;
      if (dense || family != 0) begin
        segment = segment_of(line, pixel);
        return dense_level(line, segment);
      end
      return smooth(line, pixel);
    endfunction

    static function int floor_div(int value, int divisor);
      return value >= 0 ? value / divisor : -((divisor - 1 - value) / divisor);
    endfunction

    // lines 0 to 7 use the phases in which a run straddles every word boundary
    static function int phase_of(int pattern);
      int straddle[5] = '{1, 3, 4, 6, 7};
      if (pattern >= 0 && pattern < 8)
        return straddle[pattern % 5];
      return pattern - 8 * floor_div(pattern, 8);
    endfunction

    // lines of a family share one pattern; alternating lines are retouched in four runs, so their sums differ a
    // little. Family 3 repeats one line down the whole page
    function int pattern_of(int line);
      case (family)
        1: return 4096 + line - 2 * floor_div(line, 2);
        2: return 4096 + floor_div(line, 2);
        3: return 4096;
        default: return line;
      endcase
    endfunction

    // runs of 3, 3 and 2 pixels in every 8, shifted by the line's phase; with a phase that gives
    // 1,537 pieces the first two are one run, so every line holds 1,536 runs. family pages use runs of 5
    function int segment_of(int line, int pixel);
      int phase;
      int offset;
      int quotient;
      int remainder;
      int segment;
      int first;
      if (varied && line >= 8)
        return varied_segment(line, pixel);
      phase = phase_of(pattern_of(line));
      offset = pixel - phase;
      if (family != 0)
        return floor_div(offset, 5);
      quotient = floor_div(offset, 8);
      remainder = offset - 8 * quotient;
      segment = 3 * quotient + (remainder < 3 ? 0 : (remainder < 6 ? 1 : 2));
      if (phase != 0 && phase != 2 && phase != 5) begin
        offset = -phase;
        quotient = floor_div(offset, 8);
        remainder = offset - 8 * quotient;
        first = 3 * quotient + (remainder < 3 ? 0 : (remainder < 6 ? 1 : 2));
        if (segment == first + 1)
          segment = first;
      end
      return segment;
    endfunction

    // runs of random length from line 8 on, with level 0 left uncovered
    function int varied_segment(int line, int pixel);
      int segment;
      if (line != cached_line) begin
        segment = 0;
        for (int x = 0; x < LINE_PIXELS + 128; x++) begin
          if (x > 0 && hash(seed ^ 32'h7777_1111, line, x) % 5 == 0)
            segment++;
          cached_segment[x] = segment;
        end
        cached_line = line;
      end
      pixel += 64;
      return cached_segment[pixel < 0 ? 0 : (pixel >= LINE_PIXELS + 128 ? LINE_PIXELS + 127 : pixel)];
    endfunction

    // neighbouring runs alternate in parity, so they never share a level
    function int dense_level(int line, int segment);
      int level;
      level = 2 * int'(hash(seed, pattern_of(line), segment) % 8) + (segment & 1);
      if (family == 1)
        for (int k = 0; k < 4; k++)
          if (segment == int'(hash(seed ^ 32'h0f0f_3c3c, line, k) % 819))
            level ^= 8;
      return level;
    endfunction

    function void fill_row(int line, int offset);
      for (int x = 0; x < LINE_PIXELS; x++)
        row[x] = world(line, x + offset);
    endfunction

    function int unsigned reserved(int unsigned a, int unsigned b);
      return hash(seed ^ 32'h3c3c_0f0f, a, b);
    endfunction

    // run records of one reference line, with the ignored oddities of a real band list
    function void make_runs(int line, ref bit [31:0] records[$]);
      int first;
      int last;
      bit [3:0] top;
      records.delete();
      fill_row(line, 0);
      if (dense || family != 0) begin
        first = 0;
        while (first < LINE_PIXELS) begin
          last = first;
          while (last + 1 < LINE_PIXELS && segment_of(line, last + 1) == segment_of(line, first))
            last++;
          if (row[first] != 0 || !varied)
            records.push_back({4'(reserved(line, first)), 4'(row[first]), 12'(last), 12'(first)});
          first = last + 1;
        end
        return;
      end
      first = 0;
      while (first < LINE_PIXELS) begin
        last = first;
        while (last + 1 < LINE_PIXELS && row[last + 1] == row[first])
          last++;
        if (row[first] != 0) begin
          top = quirks ? 4'(reserved(line, first)) : 4'd0;
          if (quirks && first > 0 && reserved(line, first + 5000) % 97 == 0)
            records.push_back({4'd0, 4'(row[first] + 3), 12'(first - 1), 12'(first)});
          records.push_back({top, 4'(row[first]), 12'(last), 12'(first)});
        end
        first = last + 1;
      end
    endfunction

    // header, band table, line indexes and runs, placed from address on
    function bit [31:0] build(memory_image memory, bit [31:0] address);
      int bands;
      int per_band;
      int count;
      int field;
      bit [31:0] table_address[$];
      bit [31:0] records[$];
      bit [31:0] upper;

      base = address;
      per_band = 1 << band_shift;
      bands = (lines + per_band - 1) / per_band;
      memory.write(base, {32'(reserved(1, 1)), 12'(reserved(1, 2)), 4'(band_shift), 16'(lines)});
      address = base + 32'(8 + 8 * bands);

      for (int band = 0; band < bands; band++) begin
        address += 32'(8 * (reserved(2, band) % 4));
        table_address.push_back(address);
        memory.write(base + 32'(8 + 8 * band), {32'(reserved(3, band)), address});
        count = lines - band * per_band;
        if (count > per_band)
          count = per_band;
        address += 32'(8 * count);
      end

      run_address.delete();
      index_address.delete();
      run_words.delete();
      for (int line = 0; line < lines; line++) begin
        make_runs(line, records);
        address += 32'(8 * (reserved(4, line) % 8));
        run_address.push_back(address);
        for (int k = 0; k < records.size(); k += 2) begin
          upper = k + 1 < records.size() ? records[k + 1] : 32'(reserved(5, line));
          memory.write(address + 32'(4 * k), {upper, records[k]});
        end
        run_words.push_back(32'((records.size() + 1) / 2));
        field = records.size();
        if (dense && line % 5 == 3)
          field = MAX_RUNS + 1 + int'(reserved(6, line) % 500);
        index_address.push_back(table_address[line / per_band] + 32'(8 * (line % per_band)));
        memory.write(index_address[line], {21'(reserved(7, line)), 11'(field), address});
        address += 32'(8 * ((records.size() + 1) / 2));
      end
      return (address + 32'd256) & ~32'd63;
    endfunction

    function int pick(ref int values[$], input int line);
      if (values.size() == 0)
        return 0;
      if (line < values.size())
        return values[line];
      return values[values.size() - 1];
    endfunction

    function int vertical(int line);
      return pick(v_true, line);
    endfunction

    function int horizontal(int line);
      return pick(h_true, line);
    endfunction

    // the paper under the camera: the reference world through the tone table, shifted, noisy, with defects
    function void make_scan(int line, int tone[16], scan_buffer scan);
      int value;
      // white paper, for pages that nothing compares
      if (blank_scan) begin
        foreach (scan.pixel[x])
          scan.pixel[x] = 255;
        return;
      end
      fill_row(line + vertical(line), horizontal(line));
      for (int x = 0; x < LINE_PIXELS; x++) begin
        value = tone[row[x]] + int'(hash(seed ^ 32'h5a5a_a5a5, line, x) % (2 * noise + 1)) - noise;
        scan.pixel[x] = value < 0 ? 0 : (value > 255 ? 255 : value);
      end
      foreach (blobs[i])
        if (line >= blobs[i].line_first && line <= blobs[i].line_last)
          for (int x = blobs[i].x_first; x <= blobs[i].x_last; x++) begin
            value = blobs[i].relative ? tone[row[x]] + blobs[i].value : blobs[i].value;
            scan.pixel[x] = value < 0 ? 0 : (value > 255 ? 255 : value);
          end
    endfunction

    function void add_blob(int line_first, int line_last, int x_first, int x_last, int value);
      blobs.push_back('{line_first, line_last, x_first, x_last, value, 1'b0});
    endfunction

    // scan pixels a fixed step away from the toned reference, for the threshold edges
    function void add_step(int line_first, int line_last, int x_first, int x_last, int step);
      blobs.push_back('{line_first, line_last, x_first, x_last, step, 1'b1});
    endfunction

    function void set_line(int line, line_kind_t kind, int point, int gap);
      plan[line] = '{kind, point, gap};
    endfunction

    function void constant_truth(int v, int h);
      v_true.delete();
      h_true.delete();
      v_true.push_back(v);
      h_true.push_back(h);
    endfunction

    function void truth_at(int line, int v, int h);
      while (v_true.size() <= line)
        v_true.push_back(v_true.size() == 0 ? 0 : v_true[v_true.size() - 1]);
      while (h_true.size() <= line)
        h_true.push_back(h_true.size() == 0 ? 0 : h_true[h_true.size() - 1]);
      v_true[line] = v;
      h_true[line] = h;
    endfunction
  endclass

endpackage

module vdv_tb;

  import vdv_pkg::*;
  import vdv_model::*;
  import vdv_stimulus::*;

  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_COMMAND = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_NEXT_BASE = 12'h00c;
  localparam bit [11:0] ADDR_CUR_BASE = 12'h010;
  localparam bit [11:0] ADDR_THRESHOLDS = 12'h014;
  localparam bit [11:0] ADDR_REG_INIT = 12'h018;
  localparam bit [11:0] ADDR_REG_NOW = 12'h01c;
  localparam bit [11:0] ADDR_LINE_COUNTS = 12'h020;
  localparam bit [11:0] ADDR_REC_COUNTS = 12'h024;
  localparam bit [11:0] ADDR_PAGE_COUNTS = 12'h028;
  localparam bit [11:0] ADDR_NEXT_PAGE = 12'h02c;
  localparam bit [11:0] ADDR_TONE0 = 12'h030;

  localparam int LINE_GOAL = 2090;

  // clocks and resets
  real period_ns = 11.904;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #10 hclk = ~hclk;

  // design under test
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic cam_valid = 1'b0;
  logic [15:0] cam_data = '0;
  logic cam_sol = 1'b0;
  logic cam_eol = 1'b0;
  logic cam_sop = 1'b0;
  logic cam_eop = 1'b0;
  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [63:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic rec_valid;
  logic rec_ready = 1'b0;
  logic [31:0] rec_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  vdv dut (.*);

  // shared state
  memory_image memory = new();
  configuration settings = new();
  verifier model = new(settings, memory);
  scan_buffer scan = new();
  string test_name = "workload";
  int latency = 32;
  int arready_percent = 100;
  int ready_percent = 100;
  int line_gap = MIN_LINE_GAP;
  int failures = 0;
  bit bench_ready = 1'b0;
  longint cycle = 0;
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return next_random() % 100 < percent;
  endfunction

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
  endfunction

  function automatic void expect_equal(longint actual, longint wanted, string what);
    if (actual != wanted)
      fail($sformatf("%s: got %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, wanted, wanted));
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // ahb-lite master
  bit ahb_lock = 1'b0;

  task automatic ahb_acquire();
    while (ahb_lock)
      @(posedge hclk);
    ahb_lock = 1'b1;
  endtask

  // one transfer, driven 1 ns after a rising edge of hclk and sampled at the falling edge; Verilator
  // resumes a task on a clock edge before the always blocks of that edge, so a drive on the edge races
  task automatic ahb_cycle(input bit write, input bit [11:0] address, input bit [2:0] size,
                           input bit [31:0] data, output bit [31:0] rdata, output bit error);
    int cycles;
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    @(negedge hclk);
    if (!ahb_hreadyout)
      fail("ahb: address phase met hreadyout low");
    @(posedge hclk);
    #1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? data : 32'(next_random());
    cycles = 0;
    forever begin
      @(negedge hclk);
      cycles++;
      if (ahb_hreadyout)
        break;
      if (!ahb_hresp)
        fail($sformatf("ahb: wait state at 0x%03h", address));
      @(posedge hclk);
      #1;
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    @(posedge hclk);
    #1;
    if (error && cycles != 2)
      fail($sformatf("ahb: error response at 0x%03h took %0d cycles", address, cycles));
  endtask

  // plain transfers are queued to one process, so that the bus cycle is compiled once and not at every call
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] data;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  bit [31:0] ahb_answer_data[int];
  bit ahb_answer_error[int];
  int ahb_posted = 0;
  int ahb_answered = 0;
  event ahb_post_event;
  event ahb_answer_event;

  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [2:0] size,
                              input bit [31:0] data, output bit [31:0] rdata, output bit error);
    int ticket;
    ticket = ahb_posted;
    ahb_posted++;
    ahb_requests.push_back('{write, address, size, data});
    ->ahb_post_event;
    while (ahb_answered <= ticket)
      @(ahb_answer_event);
    rdata = ahb_answer_data[ticket];
    error = ahb_answer_error[ticket];
    ahb_answer_data.delete(ticket);
    ahb_answer_error.delete(ticket);
  endtask

  initial begin
    ahb_request_t request;
    bit [31:0] rdata;
    bit error;
    forever begin
      while (ahb_requests.size() == 0)
        @(ahb_post_event);
      request = ahb_requests.pop_front();
      ahb_acquire();
      @(posedge hclk);
      #1;
      ahb_cycle(request.write, request.address, request.size, request.data, rdata, error);
      ahb_lock = 1'b0;
      ahb_answer_data[ahb_answered] = rdata;
      ahb_answer_error[ahb_answered] = error;
      ahb_answered++;
      ->ahb_answer_event;
    end
  end

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    ahb_transfer(1'b1, address, 3'd2, data, rdata, error);
    if (error)
      fail($sformatf("ahb: write to 0x%03h answered ERROR", address));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 3'd2, 32'd0, data, error);
    if (error)
      fail($sformatf("ahb: read of 0x%03h answered ERROR", address));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] wanted, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== wanted)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, wanted));
  endtask

  task automatic load_registers(configuration source);
    reg_write(ADDR_CTRL, source.ctrl_word());
    reg_write(ADDR_THRESHOLDS, source.thresholds_word());
    reg_write(ADDR_REG_INIT, source.reg_init_word());
    for (int k = 0; k < 4; k++)
      reg_write(ADDR_TONE0 + 12'(4 * k), source.tone_word(k));
  endtask

  task automatic wait_apply_done();
    bit [31:0] value;
    int polls;
    polls = 0;
    do begin
      repeat (8) @(posedge hclk);
      reg_read(ADDR_COMMAND, value);
      polls++;
    end while (value[0] && polls < 200);
    if (value[0])
      fail("apply never acknowledged");
  endtask

  task automatic apply_registers();
    reg_write(ADDR_COMMAND, 32'd1);
    wait_apply_done();
  endtask

  // the pair (NEXT_BASE, NEXT_PAGE) reaches the core with the apply that the write requests
  int next_page = 0;

  task automatic arm_base(page_image image);
    arm_address(image.base);
  endtask

  task automatic arm_address(bit [31:0] address);
    int number;
    number = next_page;
    reg_write(ADDR_NEXT_BASE, address);
    next_page = (next_page + 1) % 256;
    wait_apply_done();
    model.arm({address[31:3], 3'b000}, number);
    check_notes();
  endtask

  task automatic set_next_page(int number);
    reg_write(ADDR_NEXT_PAGE, 32'(number));
    next_page = number;
  endtask

  function automatic void check_notes();
    while (model.notes.size() != 0)
      fail($sformatf("stimulus: %s", model.notes.pop_front()));
  endfunction

  // sticky STATUS bits that the bench expects from the model's events
  bit discard_sticky = 1'b0;
  bit drop_sticky = 1'b0;
  int discard_mark = 0;
  int drop_mark = 0;

  function automatic void fold_sticky();
    if (model.discarded > discard_mark)
      discard_sticky = 1'b1;
    if (model.dropped > drop_mark)
      drop_sticky = 1'b1;
    discard_mark = model.discarded;
    drop_mark = model.dropped;
  endfunction

  task automatic clear_status();
    reg_write(ADDR_STATUS, 32'h0000_0063);
    fold_sticky();
    discard_sticky = 1'b0;
    drop_sticky = 1'b0;
  endtask

  task automatic reset_model();
    fold_sticky();
    model.core_reset();
    discard_mark = 0;
    drop_mark = 0;
    next_page = 0;
  endtask

  // NEXT_TAKEN, then the base now rendered
  task automatic wait_taken(page_image image);
    bit [31:0] value;
    int polls;
    polls = 0;
    do begin
      repeat (64) @(posedge hclk);
      reg_read(ADDR_STATUS, value);
      polls++;
    end while (!value[0] && polls < 20000);
    if (!value[0]) begin
      fail($sformatf("base 0x%08h never taken", image.base));
      return;
    end
    model.take_seen();
    check_notes();
    reg_write(ADDR_STATUS, 32'd0);
    reg_read(ADDR_STATUS, value);
    if (!value[0])
      fail("writing 0 cleared STATUS.NEXT_TAKEN");
    reg_write(ADDR_STATUS, 32'd1);
    reg_expect(ADDR_CUR_BASE, image.base, "CUR_BASE after a take");
  endtask

  task automatic feed_pages(page_image images[$]);
    foreach (images[i]) begin
      arm_base(images[i]);
      wait_taken(images[i]);
    end
  endtask

  // axi4 read memory
  typedef struct {
    bit [31:0] address;
    int beats;
    longint due;
  } burst_t;

  burst_t bursts[$];
  int beat_index = 0;
  int error_beats = 0;
  bit error_beats_cleared = 1'b0;
  int stray_beats = 0;
  int error_reads[int unsigned];
  bit pending_ar = 1'b0;
  bit [31:0] pending_address = '0;
  bit [7:0] pending_length = '0;
  longint last_ar_cycle = 0;
  bit measuring = 1'b0;
  int header_reads[int unsigned];
  longint beat_arrival[int unsigned];
  bit [31:0] delayed_address = 32'd1;
  int delayed_cycles = 0;
  bit [31:0] held_address = 32'd1;
  bit hold_reads = 1'b0;
  bit [31:0] measure_address[8];
  longint measure_cycle[8];
  int measured_lines = 0;
  bit [31:0] watch_first = '0;
  bit [31:0] watch_last = '0;
  bit [31:0] watched_address[$];
  longint watched_cycle[$];

  always @(posedge clk) begin
    bit [31:0] address;
    if (!rst_n) begin
      bursts.delete();
      beat_index = 0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_arready <= 1'b0;
      pending_ar = 1'b0;
      error_beats = 0;
    end else begin
      if (axi_rvalid && axi_rready) begin
        address = bursts[0].address + 32'(8 * beat_index);
        beat_arrival[address[31:3]] = cycle;
        if (axi_rresp[1]) begin
          error_beats++;
          error_reads[address[31:3]] = error_reads.exists(address[31:3]) ? error_reads[address[31:3]] + 1 : 1;
        end
        beat_index++;
        if (beat_index == bursts[0].beats) begin
          void'(bursts.pop_front());
          beat_index = 0;
        end
      end

      if (pending_ar && (!axi_arvalid || axi_araddr != pending_address || axi_arlen != pending_length))
        fail("axi: read address changed or dropped before arready");
      pending_ar = axi_arvalid && !axi_arready;
      pending_address = axi_araddr;
      pending_length = axi_arlen;

      if (axi_arvalid && axi_arready) begin
        if (axi_araddr[2:0] != 3'd0)
          fail($sformatf("axi: unaligned address 0x%08h", axi_araddr));
        if (axi_arlen > 8'd7)
          fail($sformatf("axi: burst of %0d beats", axi_arlen + 1));
        if (32'(axi_araddr[5:0]) + 32'(8 * (axi_arlen + 1)) > 32'd64)
          fail($sformatf("axi: burst at 0x%08h of %0d beats crosses 64 bytes", axi_araddr, axi_arlen + 1));
        bursts.push_back('{axi_araddr, int'(axi_arlen) + 1,
                           cycle + longint'(latency) + (axi_araddr == delayed_address ? longint'(delayed_cycles) : 0)});
        if (bursts.size() > MAX_BURSTS)
          fail("axi: more than five bursts outstanding");
        last_ar_cycle = cycle;
        for (int k = 0; k <= int'(axi_arlen); k++) begin
          address = axi_araddr + 32'(8 * k);
          if (header_reads.exists(address[31:3]))
            header_reads[address[31:3]]++;
        end
        if (measuring && measured_lines < 8 && axi_araddr == measure_address[measured_lines]) begin
          measure_cycle[measured_lines] = cycle;
          measured_lines++;
        end
        if (axi_araddr >= watch_first && axi_araddr < watch_last) begin
          watched_address.push_back(axi_araddr);
          watched_cycle.push_back(cycle);
        end
      end

      if (bursts.size() > 0 && bursts[0].due <= cycle + 1 && !(hold_reads && bursts[0].address == held_address)) begin
        address = bursts[0].address + 32'(8 * beat_index);
        if (!memory.mapped(address) && !(axi_rvalid && !axi_rready))
          stray_beats++;
        axi_rvalid <= 1'b1;
        axi_rdata <= memory.read(address);
        axi_rresp <= memory.is_error(address) ? (address[3] ? 2'b11 : 2'b10) : 2'b00;
        axi_rlast <= beat_index == bursts[0].beats - 1;
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast <= 1'b0;
        axi_rdata <= {next_random(), next_random()};
        axi_rresp <= 2'(next_random());
      end
      axi_arready <= chance(arready_percent);
    end
  end

  // the render bound: a line of R runs is written within 512 + R cycles of its index entry and first run, one run
  // or one word a cycle, and no run is used before its beat arrives. -1 while a beat is missing
  function automatic longint line_ready_bound(page_image image, int line, longint previous, longint since);
    bit [63:0] entry;
    bit [63:0] beat;
    bit [31:0] address;
    int runs;
    longint bound;
    longint arrival;
    entry = memory.read(image.index_address[line]);
    runs = int'(entry[42:32]) > MAX_RUNS ? MAX_RUNS : int'(entry[42:32]);
    if (!beat_arrival.exists(image.index_address[line][31:3]) || beat_arrival[image.index_address[line][31:3]] < since)
      return -1;
    bound = beat_arrival[image.index_address[line][31:3]];
    if (previous > bound)
      bound = previous;
    bound += longint'(LINE_PIXELS / 8 + runs);
    for (int b = 0; 2 * b < runs; b++) begin
      address = entry[31:0] + 32'(8 * b);
      if (!beat_arrival.exists(address[31:3]) || beat_arrival[address[31:3]] < since)
        return -1;
      beat = memory.read(address);
      arrival = beat_arrival[address[31:3]] + longint'(runs - 2 * b + LINE_PIXELS / 8) - longint'(beat[11:3]);
      if (arrival > bound)
        bound = arrival;
    end
    return bound;
  endfunction

  // lines rendered one after another from first to last, each as its bound allows
  function automatic longint reference_ready_bound(page_image image, int first, int last, longint since);
    longint bound;
    bound = 0;
    for (int line = first; line <= last; line++) begin
      bound = line_ready_bound(image, line, bound, since);
      if (bound < 0)
        return -1;
    end
    return bound;
  endfunction

  // the reference lines first to last delivered and, by the bound, rendered
  localparam int READY_GUARD = 64;

  task automatic wait_reference(page_image image, int first, int last, longint since);
    bit [63:0] entry;
    bit [31:0] address;
    int runs;
    longint bound;
    if (last >= image.lines)
      last = image.lines - 1;
    if (first > last)
      return;
    entry = memory.read(image.index_address[last]);
    runs = int'(entry[42:32]) > MAX_RUNS ? MAX_RUNS : int'(entry[42:32]);
    address = runs == 0 ? image.index_address[last] : entry[31:0] + 32'(8 * ((runs - 1) / 2));
    do
      @(posedge clk);
    while (!beat_arrival.exists(address[31:3]) || beat_arrival[address[31:3]] < since);
    bound = reference_ready_bound(image, first, last, since);
    if (bound < 0)
      fail($sformatf("stimulus: reference lines %0d to %0d not delivered", first, last));
    while (cycle < bound + READY_GUARD)
      @(posedge clk);
  endtask

  task automatic wait_fetch_idle(int quiet);
    do
      @(posedge clk);
    while (bursts.size() != 0 || cycle - last_ar_cycle < quiet);
  endtask

  // the first run-record read of each of the first eight lines of a page
  task automatic measure_line_cycles(page_image image);
    for (int line = 0; line < 8; line++)
      measure_address[line] = line < image.lines ? image.run_address[line] : 32'd1;
    measured_lines = 0;
    measuring = 1'b1;
  endtask

  task automatic finish_line_cycles(output int worst);
    while (measured_lines < 8)
      @(posedge clk);
    measuring = 1'b0;
    worst = 0;
    for (int line = 1; line < 8; line++)
      if (measure_cycle[line] - measure_cycle[line - 1] > worst)
        worst = int'(measure_cycle[line] - measure_cycle[line - 1]);
  endtask

  // defect record sink
  typedef enum int {READY_RANDOM, READY_HOLD} ready_mode_t;
  ready_mode_t ready_mode = READY_RANDOM;
  int records_received = 0;
  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  bit [31:0] last_data = '0;
  bit collect_records = 1'b0;
  bit [31:0] collected[$];
  int stall_length = 0;
  bit stall_running = 1'b0;
  int stall_left = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      records_received = 0;
      last_valid = 1'b0;
      rec_ready <= 1'b0;
    end else begin
      if (last_valid && !last_ready && (!rec_valid || rec_data !== last_data))
        fail("record link: rec_valid or rec_data changed while stalled");
      if (rec_valid && rec_ready) begin
        records_received++;
        if (collect_records)
          collected.push_back(rec_data);
        else if (model.expected.size() == 0)
          fail($sformatf("unexpected record 0x%08h (%s)", rec_data, describe_record(rec_data)));
        else if (rec_data !== model.expected[0])
          fail($sformatf("record 0x%08h (%s), expected 0x%08h (%s)", rec_data, describe_record(rec_data),
                         model.expected[0], describe_record(model.expected[0])));
        if (model.expected.size() != 0 && !collect_records)
          void'(model.expected.pop_front());
      end
      last_valid = rec_valid;
      last_ready = rec_ready;
      last_data = rec_data;
      rec_ready <= ready_mode == READY_HOLD ? 1'b0 : chance(ready_percent);
      // a stall holds rec_ready low for stall_length cycles from the first rec_valid
      if (stall_length > 0) begin
        if (!stall_running && rec_valid) begin
          stall_running = 1'b1;
          stall_left = stall_length - 1;
        end
        if (stall_running && stall_left == 0) begin
          rec_ready <= 1'b1;
          stall_running = 1'b0;
          stall_length = 0;
        end else begin
          rec_ready <= 1'b0;
          if (stall_running)
            stall_left--;
        end
      end
    end
  end

  // phase of the core clock, for placing events at chosen points of its cycle
  realtime clk_rise = 0.0;

  always @(posedge clk)
    clk_rise = $realtime;

  function automatic int clk_phase_bin(int parts);
    real phase;
    phase = ($realtime - clk_rise) / period_ns;
    if (phase >= 1.0)
      phase = 0.0;
    return int'($floor(phase * parts));
  endfunction

  // outputs held quiet in reset, from the first edge on because rst_n asserts asynchronously
  always @(posedge clk)
    if (bench_ready && !rst_n && (axi_arvalid || axi_rready || rec_valid))
      fail("core reset: axi_arvalid, axi_rready or rec_valid high");

  always @(posedge hclk)
    if (bench_ready && !hresetn && (!ahb_hreadyout || ahb_hresp))
      fail("fabric reset: ahb_hreadyout low or ERROR");

  // registration and line number seen through REG_NOW in the middle of a line
  event sample_event;
  bit [31:0] sample_expected = '0;
  int samples = 0;

  initial begin
    bit [31:0] wanted;
    bit [31:0] value;
    forever begin
      @(sample_event);
      wanted = sample_expected;
      reg_read(ADDR_REG_NOW, value);
      samples++;
      if (value != wanted)
        fail($sformatf("REG_NOW 0x%08h (line %0d v %0d h %0d), expected line %0d v %0d h %0d", value,
                       value[31:16], $signed(value[7:0]), $signed(value[15:8]), wanted[31:16],
                       $signed(wanted[7:0]), $signed(wanted[15:8])));
    end
  end

  // margin between the first compared reference line of a page being ready by the render bound and the page's
  // first beat, at page starts while margin_watch is set
  localparam int PAGE_START_MARGIN = 48;
  bit margin_watch = 1'b0;
  bit margin_due = 1'b0;
  page_image margin_image;
  int margin_first;
  int margin_line;
  longint margin_least = -1;

  function automatic void check_page_start_margin();
    longint bound;
    longint margin;
    margin_due = 1'b0;
    bound = reference_ready_bound(margin_image, margin_first, margin_line, 0);
    if (bound < 0) begin
      fail($sformatf("page %0d: reference line %0d not delivered by the first beat", model.pages - 1, margin_line));
      return;
    end
    margin = cycle - bound;
    $display("page %0d starts %0d cycles after its reference line %0d can be ready", model.pages - 1, margin,
             margin_line);
    if (margin_least < 0 || margin < margin_least)
      margin_least = margin;
    if (margin < PAGE_START_MARGIN)
      fail($sformatf("page %0d: reference line %0d ready %0d cycles before the first beat, less than %0d",
                     model.pages - 1, margin_line, margin, PAGE_START_MARGIN));
  endfunction

  // camera
  int camera_page = -1;
  longint page_start_cycle = 0;
  int camera_line = -1;
  int camera_beat = -1;
  bit camera_ignored = 1'b0;
  event line_started;
  logic [15:0] line_beats[LINE_BEATS];

  task automatic camera_idle();
    int unsigned noise;
    noise = next_random();
    cam_valid <= 1'b0;
    cam_data <= 16'(noise);
    cam_sol <= noise[16];
    cam_eol <= noise[17];
    cam_sop <= noise[18];
    cam_eop <= noise[19];
  endtask

  task automatic drive_line(line_plan_t plan, bit sop, bit eop, bit sample, output int delivered, output bit good);
    int total;
    bit eol;
    total = plan.kind == LINE_LONG ? LINE_BEATS + plan.point : (plan.kind == LINE_SHORT ? plan.point + 1 : LINE_BEATS);
    for (int k = 0; k < LINE_BEATS; k++)
      line_beats[k] = {8'(scan.pixel[2 * k + 1]), 8'(scan.pixel[2 * k])};
    for (int k = 0; k < total; k++) begin
      if (plan.kind == LINE_CUT && k == plan.point)
        break;
      if (plan.kind == LINE_GAP && k == plan.point)
        repeat (5) begin
          @(negedge clk);
          camera_idle();
        end
      @(negedge clk);
      camera_beat = k;
      if (k == 0 && margin_due)
        check_page_start_margin();
      cam_valid <= 1'b1;
      cam_data <= k < LINE_BEATS ? line_beats[k] : 16'(next_random());
      cam_sol <= k == 0 && plan.kind != LINE_NO_SOL;
      cam_sop <= k == 0 && sop && plan.kind != LINE_NO_SOL;
      eol = k == total - 1 && plan.kind != LINE_NO_EOL;
      cam_eol <= eol;
      cam_eop <= eol && eop;
      if (sample && k == LINE_BEATS / 2) begin
        sample_expected = model.reg_now_word();
        ->sample_event;
      end
    end
    // a new cam_sol on the next beat ends the line and is itself rejected
    if (plan.kind == LINE_CUT)
      drive_rejected();
    @(negedge clk);
    camera_idle();
    case (plan.kind)
      LINE_SHORT: delivered = plan.point + 1;
      LINE_GAP, LINE_CUT: delivered = plan.point;
      default: delivered = LINE_BEATS;
    endcase
    good = plan.kind == LINE_NORMAL || plan.kind == LINE_EARLY;
  endtask

  task automatic drive_rejected();
    for (int k = 0; k < LINE_BEATS; k++) begin
      @(negedge clk);
      cam_valid <= 1'b1;
      cam_data <= 16'(next_random());
      cam_sol <= k == 0;
      cam_sop <= 1'b0;
      cam_eol <= k == LINE_BEATS - 1;
      cam_eop <= 1'b0;
    end
  endtask

  // pages are driven by one process, for the same reason as the bus transfers
  page_image camera_pages[$];
  int camera_indexes[$];
  int camera_posted = 0;
  int camera_finished = 0;
  event camera_post_event;
  event camera_finish_event;

  task automatic drive_page(page_image image, int index);
    int ticket;
    ticket = camera_posted;
    camera_posted++;
    camera_pages.push_back(image);
    camera_indexes.push_back(index);
    ->camera_post_event;
    while (camera_finished <= ticket)
      @(camera_finish_event);
  endtask

  initial begin
    page_image image;
    int index;
    forever begin
      while (camera_pages.size() == 0)
        @(camera_post_event);
      image = camera_pages.pop_front();
      index = camera_indexes.pop_front();
      scan_page(image, index);
      camera_finished++;
      ->camera_finish_event;
    end
  end

  task automatic scan_page(page_image image, int index);
    line_plan_t plan;
    bit sop;
    bit eop;
    bit feed;
    int delivered;
    bit good;
    for (int n = 0; n < image.scan_lines; n++) begin
      plan = image.plan.exists(n) ? image.plan[n] : '{LINE_NORMAL, 0, line_gap};
      sop = n == 0;
      eop = n == image.scan_lines - 1 && image.end_with_eop;
      if (sop)
        camera_ignored = image.ignored;
      camera_page = index;
      camera_line = n;
      camera_beat = -1;
      ->line_started;
      image.make_scan(n, settings.tone, scan);
      feed = !camera_ignored && plan.kind != LINE_NO_SOL;

      // a line that starts too soon after the previous one, then the line itself after plan.point idle cycles
      if (plan.kind == LINE_EARLY) begin
        drive_rejected();
        if (feed)
          model.reject_line();
        repeat (plan.point) begin
          @(negedge clk);
          camera_idle();
        end
      end

      if (feed && sop) begin
        page_start_cycle = cycle;
        model.start_page();
        if (image.expect_base && model.page_base() != image.base)
          fail($sformatf("stimulus: page %0d starts with base 0x%08h, planned 0x%08h", model.pages - 1,
                         model.page_base(), image.base));
        if (margin_watch && model.page != null && model.page.on_page(model.v) && plan.kind == LINE_NORMAL) begin
          margin_due = 1'b1;
          margin_image = image;
          margin_first = model.v > 2 ? model.v - 2 : 0;
          margin_line = model.v;
        end
      end
      drive_line(plan, sop, eop, feed && ((plan.kind != LINE_GAP && plan.kind != LINE_CUT) || plan.point > LINE_BEATS / 2),
                 delivered, good);
      if (feed && !camera_ignored)
        model.scan_line(scan, delivered, good, eop && (plan.kind == LINE_NORMAL || plan.kind == LINE_SHORT));
      if (feed && plan.kind == LINE_CUT)
        model.reject_line();
      check_notes();
      repeat (plan.gap - 1) begin
        @(negedge clk);
        camera_idle();
      end
    end
  endtask

  task automatic wait_camera(int page, int line, int beat);
    while (camera_page < page || (camera_page == page && camera_line < line))
      @(line_started);
    while (camera_page == page && camera_line == line && camera_beat < beat)
      @(negedge clk);
  endtask

  // resets and start-up
  task automatic start_bench();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("latency=%d", latency));
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    bench_ready = 1'b1;
    repeat (4) @(posedge hclk);
    #1;
    hresetn <= 1'b1;
    #(7.3);
    rst_n = 1'b1;
    repeat (20) @(posedge hclk);
  endtask

  function automatic configuration press_settings();
    configuration result = new();
    result.tone = PRESS_TONE;
    result.missing = 48;
    result.extra = 56;
    result.tile = 16;
    return result;
  endfunction

  task automatic use_settings(configuration source);
    settings = source;
    model.settings = source;
  endtask

  // counters, snapshot and record totals at the end of a run
  int underrun_slack_low = 0;
  int underrun_slack_high = 0;

  task automatic finish_run();
    bit [31:0] value;
    int waited;
    waited = 0;
    while (model.expected.size() != 0 && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    if (model.expected.size() != 0)
      fail($sformatf("%0d records never arrived, first %s", model.expected.size(), describe_record(model.expected[0])));
    repeat (100) @(posedge hclk);

    reg_read(ADDR_LINE_COUNTS, value);
    if (int'(value[15:0]) < (model.underruns + underrun_slack_low) % 65536
        || int'(value[15:0]) > (model.underruns + underrun_slack_high) % 65536)
      fail($sformatf("LINE_COUNTS.UNDERRUNS %0d, expected %0d plus %0d to %0d", value[15:0], model.underruns,
                     underrun_slack_low, underrun_slack_high));
    expect_equal(value[31:16], model.line_errors % 65536, "LINE_COUNTS.ERRORS");
    reg_read(ADDR_REC_COUNTS, value);
    expect_equal(value[15:0], records_received % 65536, "REC_COUNTS.SENT");
    expect_equal(value[31:16], model.dropped % 65536, "REC_COUNTS.DROPPED");
    reg_read(ADDR_PAGE_COUNTS, value);
    expect_equal(value[15:0], model.pages % 65536, "PAGE_COUNTS.PAGES");
    expect_equal(value[31:16], error_beats % 65536, "PAGE_COUNTS.AXI_ERRORS");
    reg_read(ADDR_STATUS, value);
    fold_sticky();
    expect_equal(value[1], error_beats != 0 && !error_beats_cleared, "STATUS.AXI_ERROR");
    expect_equal(value[4:2], 3'b010, "STATUS page, configured and reset bits after the last page");
    expect_equal(value[5], discard_sticky, "STATUS.NEXT_DISCARDED");
    expect_equal(value[6], drop_sticky, "STATUS.RECORD_DROPPED");
    reg_expect(ADDR_NEXT_PAGE, 32'(next_page), "NEXT_PAGE at the end");
    foreach (memory.failing[word])
      if (!error_reads.exists(word))
        fail($sformatf("error beat at 0x%08h never read", {word[28:0], 3'b000}));

    $display("summary: test %s, %0d cycles, %0d pages, %0d lines compared, %0d tracked, %0d/%0d steps, %0d held, %0d records, %0d dropped, %0d underruns, %0d errors, %0d taken, %0d discarded, %0d REG_NOW samples, %0d stray beats",
             test_name, cycle, model.pages, model.compared_lines, model.tracked_lines, model.vertical_steps,
             model.horizontal_steps, model.held_steps, model.records_made, model.dropped, model.underruns,
             model.line_errors, model.taken, model.discarded, samples, stray_beats);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // a run holds one test, or more when +then lists others, separated by commas, that continue from it
  string then_name = "";

  task automatic run_case(string name);
    int failures_before;
    longint start;
    failures_before = failures;
    start = cycle;
    case (name)
      "workload": test_workload();
      "drift": test_drift();
      "limits": test_limits();
      "missed_base": test_missed_base();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "axi": test_axi();
      "records": test_records();
      "camera": test_camera();
      "regs": test_regs();
      "exact": test_exact();
      "page_carry": test_page_carry();
      "rearm": test_rearm();
      "reset_commit": test_reset_commit();
      "record_stall": test_record_stall();
      "late_band": test_late_band();
      "ready_edge": test_ready_edge();
      "page_wrap": test_page_wrap();
      "page_alias": test_page_alias();
      "wrap_base_before": test_wrap_base_before();
      "wrap_late_base": test_wrap_late_base();
      "wrap_fabric_reset": test_wrap_fabric_reset();
      "wrap_core_reset": test_wrap_core_reset();
      "wrap_read_stall": test_wrap_read_stall();
      default: fail($sformatf("unknown test %s", name));
    endcase
    check_notes();
    if (failures == failures_before)
      $display("CASE %s PASS in %0d cycles", name, cycle - start);
    else
      $display("CASE %s FAIL with %0d failures in %0d cycles", name, failures - failures_before, cycle - start);
  endtask

  initial begin
    string names[$];
    start_bench();
    names.push_back(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      int first;
      first = 0;
      for (int k = 0; k <= then_name.len(); k++)
        if (k == then_name.len() || then_name.getc(k) == ",") begin
          if (k > first)
            names.push_back(then_name.substr(first, k - 1));
          first = k + 1;
        end
    end
    foreach (names[k])
      run_case(names[k]);
    finish_run();
  end

  // watchdog, sized from the lines that a run drives
  longint watchdog_cycles = 600000;

  initial begin
    forever begin
      #(20000.0 * period_ns);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog after %0d cycles in test %s", cycle, test_name));
        $finish;
      end
    end
  end

  task automatic set_watchdog(int lines);
    watchdog_cycles = cycle + longint'(lines) * 2600 + 60000;
  endtask

  // common start: settings, first base taken, optional throughput measurement
  task automatic start_pages(configuration source, page_image first, bit measure, output int worst);
    longint since;
    int v;
    use_settings(source);
    load_registers(source);
    worst = 0;
    measure_line_cycles(first);
    since = cycle;
    arm_base(first);
    wait_taken(first);
    if (measure) begin
      finish_line_cycles(worst);
      wait_fetch_idle(400);
    end else begin
      // the first scan line's five reference lines
      measuring = 1'b0;
      v = verifier::clamp(source.v0, source.v_limit);
      wait_reference(first, v > 2 ? v - 2 : 0, v + 2, since);
    end
  endtask

  // sustained page of 1,536-run lines at the minimum gap, and the line figure
  task automatic test_workload();
    page_image page = new(11, 48, 48);
    int worst;
    set_watchdog(64);
    ready_percent = 90;
    page.dense = 1'b1;
    page.band_shift = 4;
    page.truth_at(2, 0, 1);
    page.add_blob(4, 9, 170, 175, MISSING_INK);
    page.add_blob(10, 14, 1282, 1286, EXTRA_INK);
    page.add_blob(20, 23, 2468, 2471, MISSING_INK);
    page.add_blob(25, 25, 3204, 3220, EXTRA_INK);
    page.add_blob(27, 30, 4090, 4095, EXTRA_INK);
    page.add_blob(40, 47, 600, 603, MISSING_INK);
    page.add_blob(42, 44, 3000, 3031, EXTRA_INK);
    void'(page.build(memory, 32'h8078_0000));
    start_pages(press_settings(), page, 1'b1, worst);
    $display("FIGURE line_cycles %0d", worst);
    drive_page(page, 0);
  endtask

  // same-direction steps with no underrun, then a step on every line at the minimum gap
  task automatic test_drift();
    page_image first = new(21, 26, 20);
    page_image second = new(22, 20, 12);
    page_image later[$];
    bit [31:0] address;
    int worst;
    int steps_before;
    set_watchdog(80);
    ready_percent = 75;
    // the last step comes before the second page's base can be taken, from line 14 on
    for (int n = 0; n < first.scan_lines; n++)
      first.truth_at(n, n / 3 > 4 ? 4 : n / 3, (n + 2) / 7 > 2 ? -2 : -((n + 2) / 7));
    first.add_blob(3, 7, 700, 705, MISSING_INK);
    first.add_blob(14, 19, 2100, 2105, EXTRA_INK);
    first.add_blob(10, 13, 3800, 3805, MISSING_INK);
    for (int n = 0; n < second.scan_lines; n++)
      second.truth_at(n, 4 + (n < 2 ? 0 : (n % 2 == 0 ? 1 : 0)), -2 + (n < 2 ? 0 : triangle(n - 1, 4)));
    second.add_blob(6, 10, 1500, 1505, EXTRA_INK);
    address = first.build(memory, 32'h4a90_0000);
    void'(second.build(memory, address));
    start_pages(press_settings(), first, 1'b0, worst);
    later.push_back(second);
    fork
      feed_pages(later);
    join_none
    drive_page(first, 0);
    steps_before = model.vertical_steps;
    drive_page(second, 1);
    if (model.vertical_steps - steps_before != second.scan_lines - 2)
      fail($sformatf("stimulus: second page stepped %0d times, not on every tracked line",
                     model.vertical_steps - steps_before));
  endtask

  // horizontal and vertical limits with tints across both segment edges, pages back to back
  task automatic test_limits();
    configuration source = press_settings();
    page_image right = new(31, 16, 16);
    page_image left = new(32, 12, 12);
    page_image later[$];
    bit [31:0] address;
    int worst;
    set_watchdog(68);
    source.v_limit = 1;
    source.h_limit = 3;
    source.v0 = 5;
    source.h0 = -12;
    right.level_low = 3;
    right.level_high = 7;
    right.tint_right = 192;
    right.constant_truth(2, 4);
    right.add_blob(8, 13, 1000, 1005, EXTRA_INK);
    left.level_low = 3;
    left.level_high = 7;
    left.tint_left = 192;
    left.band_shift = 15;
    left.constant_truth(-1, -4);
    left.add_blob(7, 10, 2500, 2505, MISSING_INK);
    address = right.build(memory, 32'h2548_0000);
    void'(left.build(memory, address));
    start_pages(source, right, 1'b0, worst);
    later.push_back(left);
    fork
      feed_pages(later);
    join_none
    drive_page(right, 0);
    if (model.h != 3 || model.v != 1)
      fail("stimulus: right page did not end at the limits");
    drive_page(left, 1);
    if (model.h != -3 || model.v != -1)
      fail("stimulus: left page did not end at the limits");
  endtask

  // core reset alone in mid-page with an apply in flight
  task automatic test_core_reset();
    configuration source = press_settings();
    page_image first = new(51, 24, 16);
    page_image unused = new(52, 24, 24);
    page_image second = new(53, 8, 8);
    bit [31:0] address;
    int worst;
    set_watchdog(80);
    // counts of the first lines are lost with the reset, and the lines after it are ignored
    first.add_blob(6, 11, 400, 405, MISSING_INK);
    first.add_blob(13, 15, 1600, 1605, MISSING_INK);
    second.truth_at(2, 0, 1);
    second.add_blob(3, 7, 2200, 2205, EXTRA_INK);
    address = first.build(memory, 32'hc0a8_0000);
    address = unused.build(memory, address);
    void'(second.build(memory, address));
    start_pages(source, first, 1'b0, worst);
    arm_base(unused);
    fork
      begin
        wait_camera(0, 12, 600);
        core_reset_in_page(source, second);
      end
    join_none
    drive_page(first, 0);
    drive_page(second, 1);
  endtask

  task automatic core_reset_in_page(configuration source, page_image next);
    bit [31:0] value;
    bit error;
    if (model.expected.size() != 0)
      fail("core reset: records still pending");
    // a page number written just before the reset, which clears it
    reg_write(ADDR_NEXT_PAGE, 32'h0000_003c);
    reg_write(ADDR_COMMAND, 32'd1);
    #(3.1);
    rst_n = 1'b0;
    camera_ignored = 1'b1;
    reset_model();
    #1;
    if (axi_arvalid || axi_rready || rec_valid)
      fail("core reset: axi_arvalid, axi_rready or rec_valid high 1 ns after rst_n fell");

    // snapshot registers read 0, the apply is held, the armed base is gone
    repeat (4) @(posedge hclk);
    reg_read(ADDR_STATUS, value);
    expect_equal(value[4:2], 3'b001, "STATUS reset, configured and page bits in a core reset");
    reg_expect(ADDR_REG_NOW, 32'd0, "REG_NOW in a core reset");
    reg_expect(ADDR_LINE_COUNTS, 32'd0, "LINE_COUNTS in a core reset");
    reg_expect(ADDR_REC_COUNTS, 32'd0, "REC_COUNTS in a core reset");
    reg_expect(ADDR_PAGE_COUNTS, 32'd0, "PAGE_COUNTS in a core reset");
    reg_expect(ADDR_CUR_BASE, 32'd0, "CUR_BASE in a core reset");
    reg_expect(ADDR_NEXT_PAGE, 32'd0, "NEXT_PAGE in a core reset");
    reg_expect(ADDR_COMMAND, 32'd1, "COMMAND in a core reset");
    reg_expect(ADDR_THRESHOLDS, source.thresholds_word(), "THRESHOLDS kept in a core reset");
    reg_write(ADDR_NEXT_PAGE, 32'h0000_00a5);
    reg_expect(ADDR_NEXT_PAGE, 32'd0, "NEXT_PAGE written in a core reset");
    repeat (20) @(posedge clk);

    // an access in the first hclk cycle after the release; the new limit is never reached
    ahb_acquire();
    @(posedge hclk);
    #(4.7);
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    source.v_limit = source.v_limit + 1;
    ahb_cycle(1'b1, ADDR_REG_INIT, 3'd2, source.reg_init_word(), value, error);
    if (error)
      fail("write after the core reset answered ERROR");
    ahb_lock = 1'b0;
    reg_expect(ADDR_REG_INIT, source.reg_init_word(), "REG_INIT written as the core reset ended");

    // fresh copy, then only a base armed after the reset is taken. NEXT_PAGE kept none of the writes in the
    // reset, so the base goes to page 0; a write once the core is seen running is kept
    wait_apply_done();
    do begin
      repeat (16) @(posedge hclk);
      reg_read(ADDR_STATUS, value);
    end while (value[2] || !value[3]);
    reg_expect(ADDR_NEXT_PAGE, 32'd0, "NEXT_PAGE after a core reset with writes in it");
    reg_write(ADDR_NEXT_PAGE, 32'h0000_0081);
    reg_expect(ADDR_NEXT_PAGE, 32'h0000_0081, "NEXT_PAGE written after a core reset");
    set_next_page(0);
    arm_base(next);
    wait_taken(next);
  endtask

  // fabric reset alone in mid-page with an apply in flight
  task automatic test_fabric_reset();
    configuration source = press_settings();
    configuration later;
    page_image first = new(61, 20, 16);
    page_image second = new(62, 8, 8);
    bit [31:0] address;
    int worst;
    set_watchdog(60);
    first.truth_at(2, 0, 1);
    first.truth_at(10, 0, 3);
    first.add_blob(4, 9, 1000, 1005, MISSING_INK);
    first.add_blob(12, 15, 2000, 2005, EXTRA_INK);
    second.constant_truth(0, 2);
    second.add_blob(2, 6, 3300, 3305, MISSING_INK);
    address = first.build(memory, 32'h6064_0000);
    void'(second.build(memory, address));
    later = source.copy();
    later.h0 = 2;
    start_pages(source, first, 1'b0, worst);
    arm_base(second);
    fork
      begin
        wait_camera(0, 7, 500);
        fabric_reset_in_page(later);
      end
    join_none
    drive_page(first, 0);
    drive_page(second, 1);
    reg_expect(ADDR_CUR_BASE, second.base, "CUR_BASE, base kept by the core through a fabric reset");
  endtask

  task automatic fabric_reset_in_page(configuration later);
    bit [31:0] value;
    bit error;
    ahb_acquire();
    @(posedge hclk);
    #1;
    ahb_cycle(1'b1, ADDR_COMMAND, 3'd2, 32'd1, value, error);
    hresetn <= 1'b0;

    // a write during the reset is ignored
    @(posedge hclk);
    #1;
    ahb_cycle(1'b1, ADDR_REG_INIT, 3'd2, 32'd0, value, error);
    repeat (6) @(posedge hclk);
    #1;

    // a write whose address phase is in the first cycle after the release
    hresetn <= 1'b1;
    ahb_cycle(1'b1, ADDR_THRESHOLDS, 3'd2, later.thresholds_word(), value, error);
    if (error)
      fail("write after the fabric reset answered ERROR");
    ahb_lock = 1'b0;
    reg_expect(ADDR_THRESHOLDS, later.thresholds_word(), "THRESHOLDS written as the fabric reset ended");

    // registers back at reset values, the core keeps its own
    reg_expect(ADDR_CTRL, 32'd0, "CTRL after a fabric reset");
    // NEXT_ARMED may show the base that the core still holds, so only the apply bit is checked
    reg_read(ADDR_COMMAND, value);
    expect_equal(value[0], 0, "COMMAND.APPLY after a fabric reset");
    reg_expect(ADDR_NEXT_BASE, 32'd0, "NEXT_BASE after a fabric reset");
    reg_expect(ADDR_REG_INIT, 32'h1008_0000, "REG_INIT after a fabric reset");
    reg_expect(ADDR_TONE0, 32'hccdd_eeff, "TONE0 after a fabric reset");
    reg_expect(ADDR_TONE0 + 12'd12, 32'h0011_2233, "TONE3 after a fabric reset");
    repeat (40) @(posedge hclk);
    reg_read(ADDR_STATUS, value);
    expect_equal(value[4:2], 3'b110, "STATUS page, configured and reset bits after a fabric reset");

    // sticky bits stay clear, and NEXT_PAGE starts again from 0
    expect_equal(value[0], 1'b0, "STATUS.NEXT_TAKEN after a fabric reset, no take since");
    expect_equal(value[1], 1'b0, "STATUS.AXI_ERROR after a fabric reset");
    expect_equal(value[6:5], 2'b00, "STATUS.NEXT_DISCARDED and RECORD_DROPPED after a fabric reset");
    reg_expect(ADDR_NEXT_PAGE, 32'd0, "NEXT_PAGE after a fabric reset");
    fold_sticky();
    discard_sticky = 1'b0;
    drop_sticky = 1'b0;
    next_page = 0;

    // restore the settings. H0 goes unused, because the next page carries its registration in while TRACK is 1
    load_registers(later);
    apply_registers();
    use_settings(later);
  endtask

  // read latency 64 with the line figure, error responses on a run beat, an index entry, a header and a band entry
  task automatic test_axi();
    page_image first = new(71, 24, 20);
    page_image broken = new(72, 40, 4);
    page_image third = new(73, 14, 14);
    page_image later[$];
    bit [31:0] address;
    bit [31:0] value;
    int worst;
    set_watchdog(72);
    first.dense = 1'b1;
    first.band_shift = 4;
    first.truth_at(2, 0, 1);
    first.truth_at(10, 0, 2);
    first.add_blob(6, 11, 2600, 2605, MISSING_INK);
    third.band_shift = 2;
    third.add_blob(12, 13, 100, 111, EXTRA_INK);
    address = first.build(memory, 32'hf0f0_0000);
    address = broken.build(memory, address);
    void'(third.build(memory, address));
    memory.mark_error(first.run_address[16] + 32'(8 * 300));
    memory.mark_error(first.index_address[18]);
    memory.mark_error(broken.base);
    memory.mark_error(third.base + 32'd8 + 32'd8 * 2);
    start_pages(press_settings(), first, 1'b1, worst);
    $display("line cycles at read latency %0d: %0d", latency, worst);
    if (worst > LINE_GOAL)
      fail($sformatf("line cycles %0d at read latency %0d, goal %0d", worst, latency, LINE_GOAL));
    later.push_back(broken);
    later.push_back(third);
    fork
      feed_pages(later);
    join_none
    drive_page(first, 0);
    drive_page(broken, 1);
    drive_page(third, 2);
    repeat (200) @(posedge hclk);
    reg_read(ADDR_STATUS, value);
    if (!value[1])
      fail("STATUS.AXI_ERROR not set");
    reg_write(ADDR_STATUS, 32'd2);
    error_beats_cleared = 1'b1;
  endtask

  // record link held until the fifo is full, drops counted
  task automatic test_records();
    page_image first = new(81, 35, 35);
    page_image second = new(82, 6, 6);
    page_image later[$];
    bit [31:0] address;
    int worst;
    int x;
    set_watchdog(64);
    for (int k = 0; k < 40; k++) begin
      x = 32 * (3 * k + 2);
      if (k == 16) begin
        first.add_blob(4, 12, x, x + 31, MISSING_INK);
      end else if (k == 17) begin
        first.add_blob(4, 9, x, x + 2, MISSING_INK);
        first.add_blob(4, 8, x + 10, x + 13, EXTRA_INK);
      end else if (k == 18) begin
        first.add_blob(0, 31, x, x + 7, EXTRA_INK);
      end else begin
        first.add_blob(4, 8, x + 4, x + 8, k % 2 == 1 ? EXTRA_INK : MISSING_INK);
      end
    end
    for (int k = 0; k < 12; k++)
      first.add_blob(32, 34, 32 * (10 * k + 3), 32 * (10 * k + 3) + 6, MISSING_INK);
    second.add_blob(1, 4, 1200, 1205, EXTRA_INK);
    address = first.build(memory, 32'h0818_0000);
    void'(second.build(memory, address));
    start_pages(press_settings(), first, 1'b0, worst);
    later.push_back(second);
    fork
      feed_pages(later);
      begin
        wait_camera(0, 28, 0);
        ready_mode = READY_HOLD;
        model.hold_records(1'b1);
        wait_camera(0, 33, 0);
        model.hold_records(1'b0);
        ready_mode = READY_RANDOM;
        ready_percent = 50;
      end
    join_none
    drive_page(first, 0);
    drive_page(second, 1);
    if (model.dropped != 24)
      fail($sformatf("stimulus: %0d records dropped, 24 planned", model.dropped));
  endtask

  // malformed lines and missing markers
  task automatic test_camera();
    configuration source = press_settings();
    page_image first = new(91, 42, 40);
    page_image second = new(92, 8, 8);
    page_image later[$];
    bit [31:0] address;
    int worst;
    set_watchdog(70);
    arready_percent = 80;
    ready_percent = 80;
    source.v0 = 1;
    source.h0 = -2;
    first.quirks = 1'b1;
    first.band_shift = 0;
    first.blank_line = 31;
    first.end_with_eop = 1'b0;
    first.truth_at(0, 1, -2);
    first.truth_at(12, 1, -1);
    first.set_line(3, LINE_SHORT, 1499, 90);
    first.set_line(8, LINE_LONG, 40, 86);
    first.set_line(12, LINE_GAP, 700, 120);
    first.set_line(15, LINE_NO_EOL, 0, 300);
    first.set_line(20, LINE_NO_SOL, 0, 86);
    first.set_line(26, LINE_NORMAL, 0, 500);
    first.set_line(6, LINE_CUT, 900, 200);
    first.set_line(22, LINE_NORMAL, 0, 40);
    first.set_line(23, LINE_EARLY, 100, 86);
    first.add_blob(6, 6, 1000, 1031, MISSING_INK);
    first.add_blob(6, 6, 2000, 2031, MISSING_INK);
    first.add_blob(3, 3, 3200, 3231, MISSING_INK);
    first.add_blob(12, 12, 2000, 2039, EXTRA_INK);
    first.add_blob(15, 15, 480, 499, EXTRA_INK);
    first.add_blob(34, 38, 1300, 1305, MISSING_INK);
    second.quirks = 1'b1;
    second.band_shift = 1;
    second.constant_truth(1, -2);
    second.set_line(7, LINE_SHORT, 1000, 86);
    second.add_blob(0, 0, 600, 639, MISSING_INK);
    second.add_blob(3, 6, 3000, 3005, EXTRA_INK);
    second.add_blob(7, 7, 2100, 2131, EXTRA_INK);
    address = first.build(memory, 32'h3c2c_0000);
    void'(second.build(memory, address));
    start_pages(source, first, 1'b0, worst);
    later.push_back(second);
    fork
      feed_pages(later);
    join_none
    drive_page(first, 0);
    drive_page(second, 1);
  endtask

  // register map, error responses, applies that meet, a disabled page and a base written twice
  task automatic test_regs();
    configuration source = press_settings();
    configuration loose;
    page_image disabled = new(101, 40, 2);
    page_image first = new(102, 16, 12);
    page_image wrong = new(103, 40, 8);
    page_image second = new(104, 40, 4);
    bit [31:0] address;
    bit [31:0] value;
    bit [31:0] words[$];
    bit error;
    int polls;
    set_watchdog(48);
    first.add_blob(5, 10, 1800, 1805, MISSING_INK);
    first.add_blob(9, 11, 200, 205, EXTRA_INK);
    second.add_blob(1, 3, 3500, 3505, MISSING_INK);
    disabled.ignored = 1'b1;
    address = first.build(memory, 32'h00d0_0000);
    address = wrong.build(memory, address);
    void'(second.build(memory, address));
    disabled.base = first.base;
    use_settings(source);

    // fresh configuration after the power-up reset
    polls = 0;
    do begin
      repeat (16) @(posedge hclk);
      reg_read(ADDR_STATUS, value);
      polls++;
    end while (!value[3] && polls < 100);
    expect_equal(value, 32'h8, "STATUS after reset");
    reg_expect(ADDR_CTRL, 32'd0, "CTRL reset");
    reg_expect(ADDR_COMMAND, 32'd0, "COMMAND reset");
    reg_expect(ADDR_NEXT_BASE, 32'd0, "NEXT_BASE reset");
    reg_expect(ADDR_CUR_BASE, 32'd0, "CUR_BASE reset");
    reg_expect(ADDR_THRESHOLDS, 32'h0010_4040, "THRESHOLDS reset");
    reg_expect(ADDR_REG_INIT, 32'h1008_0000, "REG_INIT reset");
    reg_expect(ADDR_REG_NOW, 32'd0, "REG_NOW reset");
    reg_expect(ADDR_LINE_COUNTS, 32'd0, "LINE_COUNTS reset");
    reg_expect(ADDR_REC_COUNTS, 32'd0, "REC_COUNTS reset");
    reg_expect(ADDR_PAGE_COUNTS, 32'd0, "PAGE_COUNTS reset");
    reg_expect(ADDR_NEXT_PAGE, 32'd0, "NEXT_PAGE reset");
    reg_expect(ADDR_TONE0, 32'hccdd_eeff, "TONE0 reset");
    reg_expect(ADDR_TONE0 + 12'd4, 32'h8899_aabb, "TONE1 reset");
    reg_expect(ADDR_TONE0 + 12'd8, 32'h4455_6677, "TONE2 reset");
    reg_expect(ADDR_TONE0 + 12'd12, 32'h0011_2233, "TONE3 reset");

    // writable and read-only bits
    reg_write(ADDR_CTRL, 32'hffff_fffc);
    reg_expect(ADDR_CTRL, 32'd0, "CTRL reserved bits");
    reg_write(ADDR_THRESHOLDS, 32'hffff_ffff);
    reg_expect(ADDR_THRESHOLDS, 32'h03ff_ffff, "THRESHOLDS writable bits");
    reg_write(ADDR_REG_INIT, 32'hffff_ffff);
    reg_expect(ADDR_REG_INIT, 32'h7f7f_ffff, "REG_INIT writable bits");
    reg_write(ADDR_TONE0 + 12'd8, 32'h5aa5_c33c);
    reg_expect(ADDR_TONE0 + 12'd8, 32'h5aa5_c33c, "TONE2 written");
    reg_write(ADDR_NEXT_PAGE, 32'hffff_ffff);
    reg_expect(ADDR_NEXT_PAGE, 32'h0000_00ff, "NEXT_PAGE writable bits");
    set_next_page(0);
    reg_write(ADDR_REG_NOW, 32'hffff_ffff);
    reg_write(ADDR_LINE_COUNTS, 32'hffff_ffff);
    reg_write(ADDR_REC_COUNTS, 32'hffff_ffff);
    reg_write(ADDR_PAGE_COUNTS, 32'hffff_ffff);
    reg_write(ADDR_CUR_BASE, 32'hffff_fff8);
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    reg_write(12'h040, 32'hffff_ffff);
    reg_write(12'hffc, 32'hffff_ffff);
    reg_expect(ADDR_REG_NOW, 32'd0, "REG_NOW read-only");
    reg_expect(ADDR_LINE_COUNTS, 32'd0, "LINE_COUNTS read-only");
    reg_expect(ADDR_REC_COUNTS, 32'd0, "REC_COUNTS read-only");
    reg_expect(ADDR_PAGE_COUNTS, 32'd0, "PAGE_COUNTS read-only");
    reg_expect(ADDR_CUR_BASE, 32'd0, "CUR_BASE read-only");
    reg_expect(ADDR_STATUS, 32'h8, "STATUS read-only bits");
    reg_expect(12'h040, 32'd0, "unmapped 0x040");
    reg_expect(12'hffc, 32'd0, "unmapped 0xffc");

    // error responses and idle transfers change nothing
    reg_write(ADDR_THRESHOLDS, 32'h0012_3456);
    ahb_transfer(1'b1, ADDR_THRESHOLDS, 3'd0, 32'h0, value, error);
    if (!error)
      fail("byte write not answered ERROR");
    ahb_transfer(1'b1, ADDR_THRESHOLDS + 12'd2, 3'd2, 32'h0, value, error);
    if (!error)
      fail("unaligned write not answered ERROR");
    ahb_transfer(1'b0, ADDR_THRESHOLDS, 3'd1, 32'h0, value, error);
    if (!error)
      fail("halfword read not answered ERROR");
    ahb_transfer(1'b1, ADDR_THRESHOLDS, 3'd3, 32'h0, value, error);
    if (!error)
      fail("doubleword write not answered ERROR");
    idle_write(ADDR_THRESHOLDS, 2'b00, 1'b1);
    idle_write(ADDR_THRESHOLDS, 2'b01, 1'b1);
    idle_write(ADDR_THRESHOLDS, 2'b10, 1'b0);
    reg_expect(ADDR_THRESHOLDS, 32'h0012_3456, "THRESHOLDS after refused transfers");

    // pipelined bursts, no wait states
    for (int k = 0; k < 4; k++)
      words.push_back(source.tone_word(k));
    burst_write(ADDR_TONE0, words);
    burst_read(ADDR_TONE0, 4, words);
    for (int k = 0; k < 4; k++)
      expect_equal(words[k], source.tone_word(k), $sformatf("TONE%0d read by a burst", k));

    // a page that starts while ENABLE is 0 is ignored
    loose = source.copy();
    loose.enable = 1'b0;
    load_registers(loose);
    apply_registers();
    drive_page(disabled, 0);
    repeat (200) @(posedge hclk);
    reg_expect(ADDR_PAGE_COUNTS, 32'd0, "PAGE_COUNTS after a disabled page");
    reg_expect(ADDR_LINE_COUNTS, 32'd0, "LINE_COUNTS after a disabled page");

    // an apply requested while one is pending runs after it, with the later values
    loose = source.copy();
    loose.missing = 0;
    loose.extra = 0;
    loose.tile = 0;
    load_registers(loose);
    reg_write(ADDR_COMMAND, 32'd1);
    reg_read(ADDR_COMMAND, value);
    if (!value[0])
      fail("COMMAND.APPLY not pending after the request");
    reg_write(ADDR_THRESHOLDS, source.thresholds_word());
    reg_write(ADDR_COMMAND, 32'd1);
    wait_apply_done();
    reg_write(ADDR_NEXT_BASE, first.base | 32'd7);
    reg_read(ADDR_COMMAND, value);
    if (!value[1])
      fail("COMMAND.NEXT_ARMED not set by a NEXT_BASE write");
    reg_expect(ADDR_NEXT_BASE, first.base, "NEXT_BASE low bits");
    reg_expect(ADDR_NEXT_PAGE, 32'd1, "NEXT_PAGE after a NEXT_BASE write");
    next_page = 1;
    wait_apply_done();
    model.arm(first.base, 0);
    wait_taken(first);
    wait_fetch_idle(400);

    // the later of two base writes is armed once NEXT_PAGE is written back
    fork
      begin
        wait_camera(1, 4, 0);
        arm_base(wrong);
        set_next_page(1);
        arm_base(second);
        reg_read(ADDR_COMMAND, value);
        if (!value[1])
          fail("COMMAND.NEXT_ARMED not set in a page");
        reg_expect(ADDR_NEXT_BASE, second.base, "NEXT_BASE written twice");
        reg_read(ADDR_STATUS, value);
        if (!value[4])
          fail("STATUS.PAGE_ACTIVE not set in a page");
        wait_taken(second);
      end
    join_none
    drive_page(first, 1);
    drive_page(second, 2);
  endtask

  // exact scans against strongly varying references: every misrendered pixel, threshold edge and
  // registration decision shows in the records or in REG_NOW
  localparam int EXACT_TONE[16] = '{250, 12, 205, 66, 150, 108, 98, 171, 40, 231, 0, 245, 28, 190, 83, 130};

  task automatic test_exact();
    configuration source = press_settings();
    configuration alternate;
    configuration pairs;
    configuration ties;
    page_image first = new(111, 16, 16);
    page_image second = new(112, 8, 8);
    page_image third = new(113, 12, 12);
    page_image fourth = new(114, 8, 8);
    page_image fifth = new(115, 10, 6);
    page_image later[$];
    bit [31:0] address;
    int worst;
    int steps_before;
    set_watchdog(64);
    source.tone = EXACT_TONE;
    source.missing = 21;
    source.extra = 30;
    source.tile = 0;

    // offsets 0 to 7 at both ends of a run, every step around both thresholds
    first.dense = 1'b1;
    first.varied = 1'b1;
    first.noise = 0;
    for (int k = 0; k < 4; k++) begin
      first.add_step(2, 5, 320 + (1 << k) - 1, 320 + (2 << k) - 2, source.missing - 1 + k);
      first.add_step(2, 5, 384 + (1 << k) - 1, 384 + (2 << k) - 2, -(source.extra - 1 + k));
    end
    first.add_step(6, 7, 448, 463, source.missing);
    first.add_step(6, 7, 464, 479, -source.extra);
    first.add_blob(13, 15, 640, 650, MISSING_INK);

    // next page back to back, with defects in its first tile row
    second.dense = 1'b1;
    second.noise = 0;
    second.add_blob(0, 3, 640, 650, MISSING_INK);
    second.add_blob(0, 2, 1300, 1310, EXTRA_INK);
    second.set_line(7, LINE_NORMAL, 0, 7000);

    // v steps from minima at dv = -2 and dv = 2 whose line family repeats at dv = 0
    alternate = source.copy();
    alternate.missing = 255;
    alternate.extra = 255;
    alternate.v0 = 2;
    third.family = 1;
    third.noise = 0;
    third.constant_truth(2, 0);
    third.truth_at(4, 0, 0);
    third.truth_at(5, 1, 0);
    third.truth_at(6, 3, 0);
    third.truth_at(7, 2, 0);
    third.set_line(11, LINE_NORMAL, 0, 4000);

    // h steps from a minimum at dh = -4 that ties with the same line again at dv = 1, where the
    // tie goes to the smaller |dv| + |dh|
    pairs = alternate.copy();
    pairs.v0 = 0;
    pairs.h0 = 4;
    fourth.family = 2;
    fourth.noise = 0;
    fourth.constant_truth(0, 4);
    fourth.truth_at(2, 0, 0);
    fourth.truth_at(3, 0, 3);
    fourth.set_line(7, LINE_NORMAL, 0, 10000);

    // one line repeated down the page, so every dv ties at the minimum and the tie goes to dv = 0. The
    // minimum lies at dh = -2 on lines 0 and 2, where a centre sum off by one count loses the tie and moves v
    ties = pairs.copy();
    ties.v0 = 2;
    ties.h0 = 0;
    fifth.family = 3;
    fifth.noise = 0;
    fifth.constant_truth(2, -2);
    fifth.truth_at(2, 2, -4);

    address = first.build(memory, 32'h5150_0000);
    address = second.build(memory, address);
    address = third.build(memory, address);
    address = fourth.build(memory, address);
    void'(fifth.build(memory, address));
    start_pages(source, first, 1'b0, worst);
    later.push_back(second);
    fork
      feed_pages(later);
      begin
        apply_between_pages(1, second, alternate, third);
        apply_between_pages(2, third, pairs, fourth);
        apply_between_pages(3, fourth, ties, fifth);
      end
    join_none
    drive_page(first, 0);
    drive_page(second, 1);
    steps_before = model.vertical_steps;
    drive_page(third, 2);
    if (model.v != 2 || model.vertical_steps - steps_before != 2)
      fail("stimulus: the alternating page did not step down and up");
    drive_page(fourth, 3);
    if (model.v != 0 || model.h != 3)
      fail("stimulus: the paired page did not step to h = 3");
    steps_before = model.horizontal_steps;
    drive_page(fifth, 4);
    if (model.v != 2 || model.h != -4 || model.horizontal_steps - steps_before != 4)
      fail("stimulus: the repeated page did not step to h = -4 with v held");
  endtask

  // new settings after a page's last line. TRACK is 0 while the following page's base is taken, so that the
  // page starts at V0 and H0, and is 1 again before that page starts
  task automatic apply_between_pages(int page, page_image image, configuration next, page_image following);
    configuration start;
    bit [31:0] values[$];
    wait_camera(page, image.scan_lines - 1, LINE_BEATS - 1);
    repeat (400) @(posedge clk);
    start = next.copy();
    start.track = 1'b0;
    load_registers(start);
    use_settings(start);
    arm_base(following);
    wait_taken(following);
    reg_write(ADDR_CTRL, next.ctrl_word());
    apply_and_poll(values);
    foreach (values[k])
      if (!values[k][0])
        fail($sformatf("COMMAND.APPLY read 0 in read %0d right after the request", k));
    wait_apply_done();
    if (camera_page != page || camera_line != image.scan_lines - 1)
      fail("stimulus: the apply did not finish between pages");
    use_settings(next);
  endtask

  // write APPLY and read COMMAND in the next four cycles; the copy cannot have crossed both ways by then
  task automatic apply_and_poll(output bit [31:0] values[$]);
    values.delete();
    ahb_acquire();
    @(posedge hclk);
    #1;
    for (int k = 0; k <= 5; k++) begin
      ahb_hsel <= k < 5;
      ahb_haddr <= ADDR_COMMAND;
      ahb_htrans <= k < 5 ? 2'b10 : 2'b00;
      ahb_hwrite <= k == 0;
      ahb_hsize <= 3'd2;
      if (k == 1)
        ahb_hwdata <= 32'd1;
      @(negedge hclk);
      if (!ahb_hreadyout || ahb_hresp)
        fail("ahb: wait or error after an apply");
      if (k > 1)
        values.push_back(ahb_hrdata);
      @(posedge hclk);
      #1;
    end
    ahb_lock = 1'b0;
  endtask

  // transfers that must not write: idle, busy, or not selected
  task automatic idle_write(bit [11:0] address, bit [1:0] transfer, bit select);
    ahb_acquire();
    @(posedge hclk);
    #1;
    ahb_hsel <= select;
    ahb_haddr <= address;
    ahb_htrans <= transfer;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    @(negedge hclk);
    if (!ahb_hreadyout || ahb_hresp)
      fail("ahb: idle transfer not answered OKAY");
    @(posedge hclk);
    #1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= 32'hffff_ffff;
    @(negedge hclk);
    if (!ahb_hreadyout || ahb_hresp)
      fail("ahb: idle transfer not answered OKAY");
    @(posedge hclk);
    #1;
    ahb_lock = 1'b0;
  endtask

  // incrementing bursts, one address phase per cycle
  task automatic burst_write(bit [11:0] address, bit [31:0] data[$]);
    ahb_acquire();
    @(posedge hclk);
    #1;
    for (int k = 0; k <= data.size(); k++) begin
      ahb_hsel <= k < data.size();
      ahb_haddr <= address + 12'(4 * k);
      ahb_htrans <= k == data.size() ? 2'b00 : (k == 0 ? 2'b10 : 2'b11);
      ahb_hwrite <= k < data.size();
      ahb_hsize <= 3'd2;
      if (k > 0)
        ahb_hwdata <= data[k - 1];
      @(negedge hclk);
      if (!ahb_hreadyout || ahb_hresp)
        fail("ahb: wait or error in a write burst");
      @(posedge hclk);
      #1;
    end
    ahb_lock = 1'b0;
  endtask

  task automatic burst_read(bit [11:0] address, int count, output bit [31:0] data[$]);
    data.delete();
    ahb_acquire();
    @(posedge hclk);
    #1;
    for (int k = 0; k <= count; k++) begin
      ahb_hsel <= k < count;
      ahb_haddr <= address + 12'(4 * k);
      ahb_htrans <= k == count ? 2'b00 : (k == 0 ? 2'b10 : 2'b11);
      ahb_hwrite <= 1'b0;
      ahb_hsize <= 3'd2;
      @(negedge hclk);
      if (!ahb_hreadyout || ahb_hresp)
        fail("ahb: wait or error in a read burst");
      if (k > 0)
        data.push_back(ahb_hrdata);
      @(posedge hclk);
      #1;
    end
    ahb_lock = 1'b0;
  endtask

  // page 1 gets no base in time, page 2's base comes during page 1 past it, and page 4's base comes in its line 2
  task automatic test_missed_base();
    page_image first = new(141, 8, 6);
    page_image missed = new(142, 8, 4);
    page_image skipped_to = new(143, 10, 6);
    page_image fourth = new(144, 8, 6);
    page_image late = new(145, 13, 8);
    page_image last = new(146, 8, 4);
    bit [31:0] address;
    bit [31:0] value;
    int worst;
    int compared;
    set_watchdog(60);
    first.truth_at(2, 0, 1);
    first.add_blob(3, 5, 500, 505, MISSING_INK);
    missed.expect_base = 1'b0;
    missed.add_blob(1, 3, 700, 705, MISSING_INK);
    skipped_to.constant_truth(0, 1);
    skipped_to.add_blob(1, 5, 900, 905, EXTRA_INK);
    skipped_to.add_blob(3, 5, 3000, 3005, MISSING_INK);
    fourth.constant_truth(0, 1);
    fourth.truth_at(3, 0, 0);
    fourth.add_blob(2, 5, 1500, 1505, MISSING_INK);
    late.expect_base = 1'b0;
    late.set_line(2, LINE_NORMAL, 0, 4000);
    late.set_line(7, LINE_NORMAL, 0, 1000);
    late.truth_at(4, 0, -1);
    late.add_blob(0, 1, 2000, 2005, MISSING_INK);
    late.add_blob(3, 6, 2500, 2505, EXTRA_INK);
    last.constant_truth(0, -1);
    last.add_blob(1, 3, 3900, 3905, MISSING_INK);
    address = first.build(memory, 32'h1230_0000);
    address = missed.build(memory, address);
    address = skipped_to.build(memory, address);
    address = fourth.build(memory, address);
    address = late.build(memory, address);
    void'(last.build(memory, address));
    start_pages(press_settings(), first, 1'b0, worst);
    fork
      begin
        wait_camera(1, 1, 300);
        set_next_page(2);
        arm_base(skipped_to);
        wait_taken(skipped_to);
        arm_base(fourth);
        wait_taken(fourth);
        wait_camera(4, 2, 300);
        arm_base(late);
        wait_taken(late);
        arm_base(last);
        wait_taken(last);
      end
    join_none
    drive_page(first, 0);
    drive_page(missed, 1);
    if (model.underruns != missed.scan_lines)
      fail($sformatf("stimulus: %0d underruns on the page without a base, %0d planned", model.underruns,
                     missed.scan_lines));
    drive_page(skipped_to, 2);
    drive_page(fourth, 3);
    compared = model.compared_lines;
    drive_page(late, 4);
    if (model.underruns != missed.scan_lines + 3 || model.compared_lines - compared != late.scan_lines - 3)
      fail($sformatf("stimulus: late page with %0d underruns and %0d lines compared, 3 and %0d planned",
                     model.underruns - missed.scan_lines, model.compared_lines - compared, late.scan_lines - 3));
    drive_page(last, 5);
    repeat (200) @(posedge hclk);
    reg_read(ADDR_LINE_COUNTS, value);
    expect_equal(value[15:0], missed.scan_lines + 3,
                 "LINE_COUNTS.UNDERRUNS, one a line on the page without a base and 3 before the late take");
    reg_expect(ADDR_CUR_BASE, last.base, "CUR_BASE after the last page");
  endtask

  // v climbs to +10 and the next page of 1,536-run lines starts there; v falls to -5 and the next page's
  // early lines are compared
  task automatic test_page_carry();
    configuration source = press_settings();
    configuration restart;
    page_image rise = new(151, 32, 20);
    page_image high = new(152, 22, 6);
    page_image fall = new(153, 12, 7);
    page_image low = new(154, 12, 7);
    page_image later[$];
    bit [31:0] address;
    bit [31:0] value;
    int worst;
    int compared;
    set_watchdog(64);
    source.v_limit = 12;

    // from line 18 the next base is surely taken, so the move to +11 must leave the registration alone
    for (int n = 0; n < 18; n++)
      rise.truth_at(n, n < 1 ? 0 : (n - 1 > 10 ? 10 : n - 1), 0);
    rise.truth_at(18, 11, 0);
    rise.add_blob(4, 9, 1000, 1005, MISSING_INK);

    // one defect per line, each in its own tile, so every compared line shows in the records
    high.dense = 1'b1;
    high.band_shift = 4;
    high.constant_truth(10, 0);
    for (int n = 0; n < high.scan_lines; n++)
      high.add_blob(n, n, 32 * (4 * n + 2) + 1, 32 * (4 * n + 2) + 30, MISSING_INK);
    high.set_line(high.scan_lines - 1, LINE_NORMAL, 0, 3500);
    for (int n = 0; n < fall.scan_lines; n++)
      fall.truth_at(n, -(n < 1 ? 0 : (n - 1 > 5 ? 5 : n - 1)), 0);
    fall.add_blob(3, 6, 2000, 2005, EXTRA_INK);
    low.dense = 1'b1;
    low.band_shift = 4;
    low.constant_truth(-5, 0);
    for (int n = 0; n < low.scan_lines; n++)
      low.add_blob(n, n, 32 * (4 * n + 2) + 1, 32 * (4 * n + 2) + 30, MISSING_INK);
    address = rise.build(memory, 32'h2d00_0000);
    address = high.build(memory, address);
    address = fall.build(memory, address);
    void'(low.build(memory, address));

    // a later first run of line 10 shrinks the margin of the page that starts at v = +10
    if ($value$plusargs("reference_delay=%d", delayed_cycles))
      delayed_address = high.run_address[10];
    margin_watch = 1'b1;
    start_pages(source, rise, 1'b0, worst);
    later.push_back(high);
    fork
      feed_pages(later);
      begin
        // TRACK is 0 when the base of the third page is taken, so that page starts at V0
        wait_camera(1, high.scan_lines - 1, LINE_BEATS - 1);
        repeat (400) @(posedge clk);
        restart = source.copy();
        restart.track = 1'b0;
        use_settings(restart);
        load_registers(restart);
        arm_base(fall);
        wait_taken(fall);
        reg_write(ADDR_CTRL, source.ctrl_word());
        apply_registers();
        use_settings(source);
        if (camera_page != 1)
          fail("stimulus: TRACK was not back at 1 before the third page");
        arm_base(low);
        wait_taken(low);
      end
    join_none
    drive_page(rise, 0);
    if (model.v != 10 || model.held_steps == 0)
      fail($sformatf("stimulus: the first page ended at v = %0d with %0d held steps", model.v, model.held_steps));
    compared = model.compared_lines;
    drive_page(high, 1);
    if (model.compared_lines - compared != high.scan_lines)
      fail($sformatf("stimulus: %0d lines compared at v = +10, %0d planned", model.compared_lines - compared,
                     high.scan_lines));
    drive_page(fall, 2);
    if (model.v != -5)
      fail($sformatf("stimulus: the third page ended at v = %0d", model.v));
    compared = model.compared_lines;
    drive_page(low, 3);
    if (model.compared_lines - compared != low.scan_lines - 5)
      fail($sformatf("stimulus: %0d lines compared at v = -5, %0d planned", model.compared_lines - compared,
                     low.scan_lines - 5));
    repeat (200) @(posedge hclk);
    reg_read(ADDR_LINE_COUNTS, value);
    expect_equal(value[15:0], 0, "LINE_COUNTS.UNDERRUNS on the pages that start at v = +10 and v = -5");
    margin_watch = 1'b0;
    $display("FIGURE page_start_margin %0d", margin_least);
  endtask

  // a page of short lines (64 beats, four tiles a line) at one level
  function automatic page_image narrow_page(int seed, int level, int lines, int scan_lines);
    page_image result = new(seed, lines, scan_lines);
    result.level_low = level;
    result.level_high = level;
    for (int n = 0; n < scan_lines; n++)
      result.set_line(n, LINE_SHORT, 63, MIN_LINE_GAP);
    return result;
  endfunction

  // page numbers past 255. Pages without a base carry the count to 253 cheaply; then a take, a late take, a base
  // held across the wrap of the page number, and the hold and discard limits measured across it
  localparam int WRAP_FIRST = 253;

  task automatic test_page_wrap();
    configuration source = press_settings();
    page_image blank = new(201, 2, 2);
    page_image odd = narrow_page(202, 3, 1, 2);
    page_image late = narrow_page(203, 4, 6, 5);
    page_image held = narrow_page(204, 5, 1, 2);
    bit [31:0] address;
    bit [31:0] value;
    longint since;
    int index;
    int late_index;
    int discards_before;
    set_watchdog(60);
    blank.expect_base = 1'b0;
    blank.blank_scan = 1'b1;
    blank.set_line(0, LINE_SHORT, 0, MIN_LINE_GAP);
    blank.set_line(1, LINE_SHORT, 0, MIN_LINE_GAP);
    // the late base arrives within line 1, and the gap after it leaves the base time to render
    late.expect_base = 1'b0;
    late.set_line(1, LINE_SHORT, 511, 3000);
    odd.add_blob(0, 1, 36, 55, MISSING_INK);
    late.add_blob(0, 4, 36, 55, MISSING_INK);
    held.add_blob(0, 1, 36, 55, MISSING_INK);
    address = odd.build(memory, 32'h5e00_0000);
    address = late.build(memory, address);
    void'(held.build(memory, address));
    use_settings(source);
    load_registers(source);
    apply_registers();
    index = camera_page + 1;
    while (model.pages % 256 != WRAP_FIRST) begin
      drive_page(blank, index);
      index++;
    end

    // a base 127 pages ahead is held, one 128 pages ahead is discarded, both counted across the wrap
    clear_status();
    set_next_page((WRAP_FIRST + 127) % 256);
    arm_base(odd);
    repeat (40) @(posedge hclk);
    reg_read(ADDR_STATUS, value);
    expect_equal(value[0], 1'b0, "STATUS.NEXT_TAKEN for a base 127 pages ahead");
    expect_equal(value[5], 1'b0, "STATUS.NEXT_DISCARDED for a base 127 pages ahead");
    reg_read(ADDR_COMMAND, value);
    expect_equal(value[1], 1'b1, "COMMAND.NEXT_ARMED for a base 127 pages ahead");
    set_next_page((WRAP_FIRST + 128) % 256);
    discards_before = model.discarded;
    arm_base(odd);
    check_discard(discards_before, "a base 128 pages ahead");
    clear_status();

    // page 253 from a base taken before it starts
    set_next_page(WRAP_FIRST);
    since = cycle;
    arm_base(odd);
    wait_taken(odd);
    wait_reference(odd, 0, 0, since);
    drive_page(odd, index);
    index++;

    // page 254 from a late base, then a base for page 257 (number 1) held over the pages that start as 255 and 0
    late_index = index;
    since = cycle;
    fork
      begin
        wait_camera(late_index, 1, 30);
        arm_base(late);
        wait_taken(late);
        set_next_page(1);
        arm_base(held);
        reg_expect(ADDR_NEXT_PAGE, 32'd2, "NEXT_PAGE after a base for page 1");
        wait_taken(held);
      end
    join_none
    drive_page(late, index);
    index++;
    drive_page(blank, index);
    index++;
    reg_read(ADDR_COMMAND, value);
    expect_equal(value[1], 1'b1, "COMMAND.NEXT_ARMED for page 1 after page 255");
    drive_page(blank, index);
    index++;
    reg_read(ADDR_PAGE_COUNTS, value);
    expect_equal(value[15:0], model.pages, "PAGE_COUNTS.PAGES after page 256 started");
    wait_reference(held, 0, 0, since);
    drive_page(held, index);
    index++;

    // a base for page 255 has passed at page 258, and NEXT_PAGE goes from 255 to 0
    clear_status();
    set_next_page(255);
    discards_before = model.discarded;
    arm_base(late);
    check_discard(discards_before, "a base for page 255 at page 258");
    reg_expect(ADDR_NEXT_PAGE, 32'd0, "NEXT_PAGE after a base for page 255");
    if (model.pages != WRAP_FIRST + 5)
      fail($sformatf("stimulus: %0d pages at the end, %0d planned", model.pages, WRAP_FIRST + 5));
  endtask

  // a page that starts 256 pages after the fetcher's last take, with none between, has no base of its own, so its
  // lines are underruns and it makes no record
  task automatic test_page_alias();
    configuration source = press_settings();
    page_image anchor = new(211, 16, 2);
    page_image blank = new(212, 2, 2);
    page_image again = new(213, 16, 4);
    int worst;
    int index;
    set_watchdog(40);
    blank.expect_base = 1'b0;
    blank.blank_scan = 1'b1;
    blank.set_line(0, LINE_SHORT, 0, MIN_LINE_GAP);
    blank.set_line(1, LINE_SHORT, 0, MIN_LINE_GAP);
    again.expect_base = 1'b0;
    again.add_blob(0, 3, 100, 140, MISSING_INK);
    anchor.add_blob(0, 1, 100, 140, MISSING_INK);
    void'(anchor.build(memory, 32'h6600_0000));
    start_pages(source, anchor, 1'b0, worst);
    drive_page(anchor, 0);
    index = 1;
    while (model.pages % 256 != 0) begin
      drive_page(blank, index);
      index++;
    end
    drive_page(again, index);
  endtask

  // page numbers that come round to a passed page. An anchor page is taken, blank pages follow it until its number
  // is due again, and the page 256 pages after it must meet nothing of the anchor. Tracking is off, so that every
  // page starts at V0 and H0 whatever registration the case before left
  function automatic configuration wrap_settings();
    configuration result = press_settings();
    result.track = 1'b0;
    return result;
  endfunction

  // pages without a base up to the page count number, modulo 256. Each has one one-beat line and is ended by the
  // next page's start, so that a page costs a single line and its gap
  task automatic blank_pages(int number, ref int index);
    page_image blank = new(221, 2, 1);
    blank.expect_base = 1'b0;
    blank.blank_scan = 1'b1;
    blank.end_with_eop = 1'b0;
    blank.set_line(0, LINE_SHORT, 0, MIN_LINE_GAP);
    while (model.pages % 256 != number) begin
      drive_page(blank, index);
      index++;
    end
  endtask

  // the page table's two entries are written alternately from the core reset on, so the parity of the takes before
  // the anchor decides which entry keeps its length; a one-line page is taken first to set it
  task automatic take_anchor(page_image anchor, page_image filler, bit odd, ref int index, output int number,
                             output longint passed);
    longint since;
    if (model.taken % 2 != int'(odd)) begin
      set_next_page(model.pages % 256);
      since = cycle;
      arm_base(filler);
      wait_taken(filler);
      wait_reference(filler, 0, 0, since);
      drive_page(filler, index);
      index++;
    end
    number = model.pages % 256;
    set_next_page(number);
    since = cycle;
    arm_base(anchor);
    wait_taken(anchor);
    wait_reference(anchor, 0, 1, since);
    drive_page(anchor, index);
    index++;

    // the next page passes the anchor
    blank_pages((number + 2) % 256, index);
    passed = page_start_cycle;
  endtask

  // after the pass the fetcher reads nothing more of the anchor, only the runs of a line whose index entry came
  // before it
  localparam int PASS_SLACK = 32;

  task automatic check_passed_reads(page_image image, longint passed);
    bit [31:0] address;
    int line;
    bit started;
    int late_runs;
    late_runs = 0;
    foreach (watched_address[k]) begin
      if (watched_cycle[k] <= passed + PASS_SLACK)
        continue;
      address = watched_address[k];
      line = -1;
      for (int n = 0; n < image.lines; n++)
        if (address >= image.run_address[n] && address < image.run_address[n] + 32'(8 * image.run_words[n]))
          line = n;
      started = 1'b0;
      if (line >= 0)
        for (int j = 0; j < k; j++)
          if (watched_address[j] == image.index_address[line] && watched_cycle[j] <= passed + PASS_SLACK)
            started = 1'b1;
      if (!started)
        fail($sformatf("read of 0x%08h in the passed page's band list %0d cycles after the pass%s", address,
                       watched_cycle[k] - passed, line < 0 ? "" : $sformatf(", runs of line %0d", line)));
      else
        late_runs++;
    end
    $display("passed page: %0d reads of its band list, %0d of them runs of a started line after the pass",
             watched_address.size(), late_runs);
    watch_first = '0;
    watch_last = '0;
    watched_address.delete();
    watched_cycle.delete();
  endtask

  task automatic check_take(page_image image, int takes_before, string what);
    bit [31:0] value;
    repeat (40) @(posedge hclk);
    reg_read(ADDR_STATUS, value);
    expect_equal(value[0], 1'b1, $sformatf("STATUS.NEXT_TAKEN for %s", what));
    expect_equal(value[5], 1'b0, $sformatf("STATUS.NEXT_DISCARDED for %s", what));
    if (model.taken != takes_before + 1)
      fail($sformatf("stimulus: the model did not take %s", what));
    reg_read(ADDR_COMMAND, value);
    expect_equal(value[1], 1'b0, $sformatf("COMMAND.NEXT_ARMED for %s", what));
    reg_expect(ADDR_CUR_BASE, image.base, $sformatf("CUR_BASE for %s", what));
    reg_write(ADDR_STATUS, 32'd1);
  endtask

  // REG_NOW in the long gap after a line, once the snapshot has caught up with the line end
  task automatic expect_reg_now(int index, int line, int beats, string what);
    bit [31:0] value;
    bit [31:0] wanted;
    wait_camera(index, line, beats - 1);
    repeat (100) @(posedge hclk);
    if (camera_page != index || camera_line != line)
      fail($sformatf("stimulus: the gap after line %0d ended before REG_NOW was read", line));
    wanted = model.reg_now_word();
    reg_read(ADDR_REG_NOW, value);
    if (value != wanted)
      fail($sformatf("REG_NOW %s: 0x%08h (line %0d v %0d h %0d), expected line %0d v %0d h %0d", what, value,
                     value[31:16], $signed(value[7:0]), $signed(value[15:8]), wanted[31:16], $signed(wanted[7:0]),
                     $signed(wanted[15:8])));
  endtask

  // the centre reference of each compared line is ready by the render bound before the line's first beat, with the
  // page rendered from line start on after the base written at wrap_since
  longint wrap_since = 0;

  task automatic expect_ready_lines(page_image image, int index, int first, int last, int v, int start);
    longint bound;
    for (int n = first; n <= last; n++) begin
      wait_camera(index, n, 0);
      bound = reference_ready_bound(image, start, n + v, wrap_since);
      if (bound < 0 || bound + READY_GUARD > cycle)
        fail($sformatf("stimulus: reference line %0d not ready by the first beat of scan line %0d", n + v, n));
    end
  endtask

  // page 256 pages after the anchor follows the blank page before it back to back, and its base is written in
  // that page's long middle line. The base is taken, not discarded as the anchor's, and the page is judged by its
  // own length. The anchor's length goes to the second page-table entry, which the tracker looks up first, so a
  // length kept past the pass would win over the page's own
  task automatic test_wrap_base_before();
    configuration source = wrap_settings();
    page_image filler = narrow_page(231, 6, 1, 2);
    page_image anchor = narrow_page(232, 12, 16, 2);
    page_image previous = new(233, 2, 3);
    page_image again = narrow_page(234, 2, 4, 6);
    bit [31:0] address;
    bit [31:0] value;
    int index;
    int number;
    int takes;
    int compared;
    int underruns;
    longint passed;
    set_watchdog(40);
    anchor.add_blob(0, 1, 36, 55, MISSING_INK);
    previous.expect_base = 1'b0;
    previous.blank_scan = 1'b1;
    previous.set_line(0, LINE_SHORT, 0, MIN_LINE_GAP);
    previous.set_line(2, LINE_SHORT, 0, MIN_LINE_GAP);
    again.set_line(1, LINE_SHORT, 63, 800);
    again.add_blob(0, 3, 68, 87, MISSING_INK);
    again.add_blob(1, 2, 100, 120, EXTRA_INK);
    address = filler.build(memory, 32'h7c40_0000);
    address = anchor.build(memory, address);
    watch_first = anchor.base;
    watch_last = address;
    void'(again.build(memory, address));
    use_settings(source);
    load_registers(source);
    apply_registers();
    clear_status();
    index = camera_page + 1;
    take_anchor(anchor, filler, 1'b1, index, number, passed);
    blank_pages((number + 255) % 256, index);

    fork
      begin
        wait_camera(index, 1, 20);
        set_next_page(number);
        takes = model.taken;
        wrap_since = cycle;
        arm_base(again);
        check_take(again, takes, "a base with the passed anchor's number, written in the page before");
      end
    join_none
    drive_page(previous, index);
    index++;
    compared = model.compared_lines;
    underruns = model.underruns;
    fork
      expect_ready_lines(again, index, 0, 3, 0, 0);
      expect_reg_now(index, 1, 64, "in page 256 pages after the anchor");
    join_none
    drive_page(again, index);
    index++;
    if (model.compared_lines - compared != again.lines || model.underruns != underruns)
      fail($sformatf("stimulus: %0d lines compared and %0d underruns on the page, %0d and 0 planned",
                     model.compared_lines - compared, model.underruns - underruns, again.lines));
    repeat (200) @(posedge hclk);
    reg_read(ADDR_LINE_COUNTS, value);
    expect_equal(value[15:0], model.underruns % 65536, "LINE_COUNTS.UNDERRUNS after page 256 pages after the anchor");
    check_passed_reads(anchor, passed);
  endtask

  // page 256 pages after the anchor starts without a base, at a V0 applied during the page before, and gets its
  // base in its first line. The anchor's length goes to the first page-table entry
  task automatic test_wrap_late_base();
    configuration source = wrap_settings();
    configuration moved;
    page_image filler = narrow_page(241, 6, 1, 2);
    page_image anchor = narrow_page(242, 12, 16, 2);
    page_image previous = new(243, 2, 2);
    page_image late = narrow_page(244, 2, 8, 5);
    bit [31:0] address;
    bit [31:0] value;
    int index;
    int number;
    int takes;
    int compared;
    int underruns;
    longint passed;
    set_watchdog(40);
    moved = source.copy();
    moved.v0 = 1;
    anchor.add_blob(0, 1, 36, 55, MISSING_INK);
    previous.expect_base = 1'b0;
    previous.blank_scan = 1'b1;
    previous.set_line(0, LINE_SHORT, 0, 1000);
    previous.set_line(1, LINE_SHORT, 0, MIN_LINE_GAP);
    late.expect_base = 1'b0;
    late.constant_truth(1, 0);
    late.set_line(0, LINE_SHORT, 511, 3800);
    late.add_blob(1, 4, 68, 87, MISSING_INK);
    late.add_blob(2, 5, 100, 120, EXTRA_INK);
    address = filler.build(memory, 32'h7d80_0000);
    address = anchor.build(memory, address);
    watch_first = anchor.base;
    watch_last = address;
    void'(late.build(memory, address));
    use_settings(source);
    load_registers(source);
    apply_registers();
    clear_status();
    index = camera_page + 1;
    take_anchor(anchor, filler, 1'b0, index, number, passed);
    blank_pages((number + 255) % 256, index);

    // V0 moves while the page before is in progress, whose number the anchor had as the page after it
    fork
      begin
        wait_camera(index, 0, 0);
        reg_write(ADDR_REG_INIT, moved.reg_init_word());
        apply_registers();
        use_settings(moved);
        if (camera_line != 0)
          fail("stimulus: V0 was not applied in the first gap of the page before");
      end
    join_none
    drive_page(previous, index);
    index++;

    compared = model.compared_lines;
    underruns = model.underruns;
    fork
      begin
        wait_camera(index, 0, 30);
        set_next_page(number);
        takes = model.taken;
        wrap_since = cycle;
        arm_base(late);
        check_take(late, takes, "a late base with the passed anchor's number");
      end
      expect_reg_now(index, 0, 512, "at V0 = 1 in page 256 pages after the anchor");
      expect_ready_lines(late, index, 1, 4, 1, 0);
    join_none
    drive_page(late, index);
    index++;
    if (model.compared_lines - compared != 4 || model.underruns - underruns != 1)
      fail($sformatf("stimulus: %0d lines compared and %0d underruns on the late page, 4 and 1 planned",
                     model.compared_lines - compared, model.underruns - underruns));
    repeat (200) @(posedge hclk);
    reg_read(ADDR_LINE_COUNTS, value);
    expect_equal(value[15:0], model.underruns % 65536, "LINE_COUNTS.UNDERRUNS after the late page");
    check_passed_reads(anchor, passed);
    reg_write(ADDR_REG_INIT, source.reg_init_word());
    apply_registers();
    use_settings(source);
  endtask

  // hresetn in mid-traffic between the anchor and page 256 pages after it. That page starts without a base, counts
  // its lines as underruns although the anchor's entry has a length shorter than the lines, and takes a late base
  // several lines in, from which it is rendered
  bit wrap_fabric_done = 1'b0;

  task automatic fabric_reset_in_ramp(configuration source);
    bit [31:0] value;
    bit error;
    ahb_acquire();
    @(posedge hclk);
    #1;
    hresetn <= 1'b0;
    repeat (5) @(posedge hclk);
    #1;

    // a write whose address phase is in the first cycle after the release
    hresetn <= 1'b1;
    ahb_cycle(1'b1, ADDR_NEXT_PAGE, 3'd2, 32'h0000_00c3, value, error);
    if (error)
      fail("NEXT_PAGE write after the fabric reset answered ERROR");
    ahb_lock = 1'b0;
    reg_expect(ADDR_NEXT_PAGE, 32'h0000_00c3, "NEXT_PAGE written as the fabric reset ended");
    next_page = 8'hc3;
    reg_expect(ADDR_CTRL, 32'd0, "CTRL after a fabric reset between the anchor and its number");
    repeat (40) @(posedge hclk);
    reg_read(ADDR_STATUS, value);
    expect_equal(value[3:2], 2'b10, "STATUS configured and reset bits after a fabric reset");
    expect_equal(value[6:5], 2'b00, "STATUS.NEXT_DISCARDED and RECORD_DROPPED after a fabric reset");
    expect_equal(value[1:0], 2'b00, "STATUS.AXI_ERROR and NEXT_TAKEN after a fabric reset");
    fold_sticky();
    discard_sticky = 1'b0;
    drop_sticky = 1'b0;
    if (error_beats != 0)
      error_beats_cleared = 1'b1;
    load_registers(source);
    apply_registers();
    wrap_fabric_done = 1'b1;
  endtask

  task automatic test_wrap_fabric_reset();
    configuration source = wrap_settings();
    page_image filler = narrow_page(251, 6, 1, 2);
    page_image anchor = narrow_page(252, 12, 2, 2);
    page_image previous = new(253, 2, 2);
    page_image deep = narrow_page(254, 2, 12, 8);
    bit [31:0] address;
    bit [31:0] value;
    int index;
    int number;
    int takes;
    int compared;
    int underruns;
    longint passed;
    set_watchdog(40);
    anchor.add_blob(0, 1, 36, 55, MISSING_INK);
    previous.expect_base = 1'b0;
    previous.blank_scan = 1'b1;
    previous.set_line(0, LINE_SHORT, 0, MIN_LINE_GAP);
    previous.set_line(1, LINE_SHORT, 0, MIN_LINE_GAP);
    deep.expect_base = 1'b0;
    deep.set_line(4, LINE_SHORT, 511, 3300);
    deep.add_blob(0, 7, 68, 87, MISSING_INK);
    deep.add_blob(6, 7, 100, 120, EXTRA_INK);
    address = filler.build(memory, 32'h7e00_0000);
    address = anchor.build(memory, address);
    watch_first = anchor.base;
    watch_last = address;
    void'(deep.build(memory, address));
    for (int n = 0; n < 3; n++)
      header_reads[deep.index_address[n][31:3]] = 0;
    use_settings(source);
    load_registers(source);
    apply_registers();
    clear_status();
    index = camera_page + 1;
    take_anchor(anchor, filler, 1'b0, index, number, passed);

    wrap_fabric_done = 1'b0;
    blank_pages((number + 128) % 256, index);
    fork
      begin
        wait_camera(index, 0, 0);
        fabric_reset_in_ramp(source);
      end
    join_none
    blank_pages((number + 255) % 256, index);
    if (!wrap_fabric_done)
      fail("stimulus: the fabric reset did not finish before page 256 pages after the anchor");
    drive_page(previous, index);
    index++;

    compared = model.compared_lines;
    underruns = model.underruns;
    fork
      begin
        wait_camera(index, 4, 30);
        set_next_page(number);
        takes = model.taken;
        wrap_since = cycle;
        arm_base(deep);
        check_take(deep, takes, "a late base several lines into the page with the passed anchor's number");
      end
      expect_reg_now(index, 4, 512, "after the late take several lines in");
      expect_ready_lines(deep, index, 5, 7, 0, 3);
    join_none
    drive_page(deep, index);
    index++;
    if (model.compared_lines - compared != 3 || model.underruns - underruns != 5)
      fail($sformatf("stimulus: %0d lines compared and %0d underruns on the deep page, 3 and 5 planned",
                     model.compared_lines - compared, model.underruns - underruns));
    repeat (200) @(posedge hclk);
    reg_read(ADDR_LINE_COUNTS, value);
    expect_equal(value[15:0], model.underruns % 65536, "LINE_COUNTS.UNDERRUNS after the deep page");
    for (int n = 0; n < 3; n++)
      expect_equal(header_reads[deep.index_address[n][31:3]], 0,
                   $sformatf("reads of the index entry of line %0d, above the late start line", n));
    check_passed_reads(anchor, passed);
  endtask

  // rst_n while the fetcher's page has passed. Pages count from 0 again after it, so the first page has the number
  // of the passed page from before the reset, and its base is taken and compared, while the page after it, without
  // a base, is all underruns
  bit wrap_reset_done = 1'b0;

  task automatic core_reset_between(string what);
    bit [31:0] value;
    bit error;
    rst_n = 1'b0;
    camera_ignored = 1'b1;
    reset_model();
    repeat (20) @(posedge clk);

    // a read whose address phase is in the first cycle after the release
    ahb_acquire();
    @(posedge hclk);
    #(4.7);
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    ahb_cycle(1'b0, ADDR_PAGE_COUNTS, 3'd2, 32'd0, value, error);
    ahb_lock = 1'b0;
    if (error || value != 0)
      fail($sformatf("PAGE_COUNTS read as the core reset %s ended: 0x%08h%s", what, value, error ? ", ERROR" : ""));
    do begin
      repeat (16) @(posedge hclk);
      reg_read(ADDR_STATUS, value);
    end while (value[2] || !value[3]);
    reg_expect(ADDR_NEXT_PAGE, 32'd0, $sformatf("NEXT_PAGE after the core reset %s", what));
    wrap_reset_done = 1'b1;
  endtask

  task automatic test_wrap_core_reset();
    configuration source = wrap_settings();
    page_image anchor = narrow_page(261, 12, 16, 2);
    page_image cut = new(262, 2, 2);
    page_image fresh = narrow_page(263, 2, 4, 4);
    page_image empty = narrow_page(264, 2, 1, 3);
    bit [31:0] address;
    bit [31:0] value;
    int index;
    int number;
    int takes;
    longint passed;
    longint since;
    set_watchdog(40);
    anchor.add_blob(0, 1, 36, 55, MISSING_INK);
    cut.expect_base = 1'b0;
    cut.blank_scan = 1'b1;
    cut.set_line(0, LINE_SHORT, 511, MIN_LINE_GAP);
    cut.set_line(1, LINE_SHORT, 0, MIN_LINE_GAP);
    fresh.add_blob(0, 3, 68, 87, MISSING_INK);
    fresh.add_blob(1, 2, 100, 120, EXTRA_INK);
    fresh.set_line(1, LINE_SHORT, 63, 800);
    empty.expect_base = 1'b0;
    empty.add_blob(0, 2, 36, 55, MISSING_INK);
    address = anchor.build(memory, 32'h7f00_0000);
    void'(fresh.build(memory, address));
    use_settings(source);
    load_registers(source);
    apply_registers();
    wrap_reset_done = 1'b0;
    core_reset_between("before the anchor");
    clear_status();
    index = camera_page + 1;
    take_anchor(anchor, anchor, 1'b0, index, number, passed);
    if (number != 0)
      fail($sformatf("stimulus: the anchor is page %0d after a core reset", number));

    wrap_reset_done = 1'b0;
    fork
      begin
        wait_camera(index, 0, 200);
        core_reset_between("in mid-line while the anchor has passed");
      end
    join_none
    drive_page(cut, index);
    index++;
    while (!wrap_reset_done)
      @(posedge hclk);
    clear_status();

    takes = model.taken;
    since = cycle;
    arm_base(fresh);
    check_take(fresh, takes, "a base after a core reset with the number of the page passed before it");
    wait_reference(fresh, 0, 2, since);
    fork
      expect_reg_now(index, 1, 64, "in the first page after the core reset");
    join_none
    drive_page(fresh, index);
    index++;
    drive_page(empty, index);
    index++;
    if (model.pages != 2 || model.underruns != empty.scan_lines || model.compared_lines == 0)
      fail($sformatf("stimulus: %0d pages and %0d underruns after the core reset, 2 and %0d planned", model.pages,
                     model.underruns, empty.scan_lines));
    repeat (200) @(posedge hclk);
    reg_read(ADDR_LINE_COUNTS, value);
    expect_equal(value[15:0], model.underruns, "LINE_COUNTS.UNDERRUNS after the core reset");
  endtask

  // the memory holds back the anchor's last line from before the pass until its page number is in progress again,
  // so the fetcher still has bursts of that line to issue. The anchor is no longer the fetcher's page, so a base for
  // the page after it is taken at once
  bit wrap_stall_done = 1'b0;

  task automatic test_wrap_read_stall();
    configuration source = wrap_settings();
    page_image anchor = new(271, 4, 2);
    page_image again = new(272, 2, 2);
    page_image next = narrow_page(273, 6, 4, 3);
    bit [31:0] address;
    bit [31:0] last_word;
    bit [31:0] value;
    int index;
    int wrapped;
    int number;
    int takes;
    int compared;
    int underruns;
    longint passed;
    longint since;
    longint released;
    set_watchdog(40);
    anchor.add_blob(0, 1, 36, 55, MISSING_INK);
    anchor.set_line(0, LINE_SHORT, 63, MIN_LINE_GAP);
    anchor.set_line(1, LINE_SHORT, 63, MIN_LINE_GAP);
    again.expect_base = 1'b0;
    again.blank_scan = 1'b1;
    again.set_line(0, LINE_SHORT, 63, 1500);
    again.set_line(1, LINE_SHORT, 0, MIN_LINE_GAP);
    next.add_blob(0, 2, 68, 87, MISSING_INK);
    next.add_blob(1, 2, 100, 120, EXTRA_INK);
    address = anchor.build(memory, 32'h7f80_0000);
    watch_first = anchor.base;
    watch_last = address;
    void'(next.build(memory, address));
    if (anchor.run_words[3] <= 8 * MAX_BURSTS)
      fail($sformatf("stimulus: the anchor's last line has %0d run words, too few to outlast the bursts in flight",
                     anchor.run_words[3]));
    last_word = anchor.run_address[3] + 32'(8 * (anchor.run_words[3] - 1));
    held_address = anchor.run_address[3];
    hold_reads = 1'b1;
    use_settings(source);
    load_registers(source);
    apply_registers();
    clear_status();
    index = camera_page + 1;
    take_anchor(anchor, anchor, 1'(model.taken % 2), index, number, passed);

    // the held burst heads the read queue, and the line's last run word is still to be requested
    blank_pages(number, index);
    if (bursts.size() == 0 || bursts[0].address != held_address)
      fail("stimulus: the anchor's first run burst of line 3 is not held at the head of the reads");
    foreach (bursts[k])
      if (last_word >= bursts[k].address && last_word < bursts[k].address + 32'(8 * bursts[k].beats))
        fail("stimulus: the anchor's last run burst was requested before the page numbers came round");

    wrapped = index;
    wrap_stall_done = 1'b0;
    compared = model.compared_lines;
    underruns = model.underruns;
    fork
      begin
        wait_camera(wrapped, 0, 30);
        set_next_page((number + 1) % 256);
        takes = model.taken;
        since = cycle;
        arm_base(next);
        check_take(next, takes, "the next page's base while a read of the passed anchor is held");
        if (camera_page != wrapped || camera_line != 0)
          fail("stimulus: the take was not checked within the first line of page 256 pages after the anchor");
        hold_reads = 1'b0;
        released = cycle;
        wrap_stall_done = 1'b1;
      end
    join_none
    drive_page(again, index);
    index++;
    while (!wrap_stall_done)
      @(posedge clk);

    // the anchor's started line still finishes, then the next page is rendered and compared
    wait_reference(next, 0, 2, since);
    if (!beat_arrival.exists(last_word[31:3]) || beat_arrival[last_word[31:3]] < released)
      fail("the passed anchor's started line was not read to its end after the held burst");
    drive_page(next, index);
    index++;
    if (model.compared_lines - compared != next.scan_lines || model.underruns - underruns != 1)
      fail($sformatf("stimulus: %0d lines compared and %0d underruns after the held read, %0d and 1 planned",
                     model.compared_lines - compared, model.underruns - underruns, next.scan_lines));
    repeat (200) @(posedge hclk);
    reg_read(ADDR_LINE_COUNTS, value);
    expect_equal(value[15:0], model.underruns % 65536, "LINE_COUNTS.UNDERRUNS after the held read");
    check_passed_reads(anchor, passed);
  endtask

  // two writes whose address phases lie gap fabric cycles apart
  task automatic write_pair(bit [11:0] first_address, bit [31:0] first_data, bit [11:0] second_address,
                            bit [31:0] second_data, int gap);
    ahb_acquire();
    @(posedge hclk);
    #1;
    for (int t = 0; t <= gap + 1; t++) begin
      ahb_hsel <= t == 0 || t == gap;
      ahb_haddr <= t == gap ? second_address : first_address;
      ahb_htrans <= t == 0 || t == gap ? 2'b10 : 2'b00;
      ahb_hwrite <= t == 0 || t == gap;
      ahb_hsize <= 3'd2;
      if (t == 1)
        ahb_hwdata <= first_data;
      if (t == gap + 1)
        ahb_hwdata <= second_data;
      @(negedge hclk);
      if (!ahb_hreadyout || ahb_hresp)
        fail("ahb: wait or error in a write pair");
      @(posedge hclk);
      #1;
    end
    ahb_lock = 1'b0;
  endtask

  // an apply written at every fabric cycle from 12 before to 40 after a NEXT_BASE write, which the core
  // takes at once. The base must be taken once, and each page compared with its own reference. Each reference
  // is one line, so the second scan line lies below the page
  task automatic test_rearm();
    configuration source = press_settings();
    configuration toggled;
    page_image light = narrow_page(171, 2, 1, 2);
    page_image dark = narrow_page(172, 9, 1, 2);
    page_image image;
    bit [31:0] address;
    bit [31:0] value;
    int offsets[$];
    int discards;
    int reads;
    int index;
    int number;
    int discards_before;
    longint since;
    for (int offset = -12; offset <= 40; offset++)
      if (offset != 0)
        offsets.push_back(offset);
    set_watchdog(offsets.size() + 20);
    light.add_blob(0, 1, 36, 55, MISSING_INK);
    dark.add_blob(0, 1, 68, 87, MISSING_INK);
    address = light.build(memory, 32'h7a10_0000);
    void'(dark.build(memory, address));
    header_reads[light.base[31:3]] = 0;
    header_reads[dark.base[31:3]] = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 100;
    use_settings(source);
    load_registers(source);
    apply_registers();
    index = camera_page + 1;
    discards = 0;
    foreach (offsets[k]) begin
      image = k % 2 == 0 ? light : dark;
      toggled = settings.copy();
      toggled.missing = settings.missing == 48 ? 47 : 48;
      clear_status();
      reads = header_reads[image.base[31:3]];
      discards_before = model.discarded;
      reg_write(ADDR_THRESHOLDS, toggled.thresholds_word());
      number = next_page;
      since = cycle;
      if (offsets[k] > 0)
        write_pair(ADDR_NEXT_BASE, image.base, ADDR_COMMAND, 32'd1, offsets[k]);
      else
        write_pair(ADDR_COMMAND, 32'd1, ADDR_NEXT_BASE, image.base, -offsets[k]);
      next_page = (next_page + 1) % 256;
      wait_apply_done();
      use_settings(toggled);
      model.arm(image.base, number);
      repeat (40) @(posedge hclk);
      reg_read(ADDR_STATUS, value);
      if (!value[0])
        fail($sformatf("rearm offset %0d: STATUS.NEXT_TAKEN not set", offsets[k]));
      if (value[5]) begin
        discards++;
        model.arm(image.base, number);
        if (model.discarded != discards_before + 1)
          fail("stimulus: the model did not discard a base that the core had taken");
      end
      reg_read(ADDR_COMMAND, value);
      expect_equal(value[1:0], 2'b00, $sformatf("rearm offset %0d: COMMAND after the take and the apply", offsets[k]));
      reg_expect(ADDR_CUR_BASE, image.base, $sformatf("rearm offset %0d: CUR_BASE", offsets[k]));
      expect_equal(header_reads[image.base[31:3]] - reads, 1, $sformatf("rearm offset %0d: header reads after the take", offsets[k]));
      wait_reference(image, 0, 0, since);
      drive_page(image, index);
      index++;
      repeat (150) @(posedge clk);
      expect_equal(header_reads[image.base[31:3]] - reads, 1, $sformatf("rearm offset %0d: header reads after the page", offsets[k]));
    end
    $display("rearm: %0d offsets, %0d with the repeated base discarded", offsets.size(), discards);

    // a second base for a page that the fetcher already has is discarded, and so is one 200 pages ahead
    clear_status();
    number = next_page;
    since = cycle;
    arm_base(light);
    wait_taken(light);
    reads = header_reads[dark.base[31:3]];
    discards_before = model.discarded;
    set_next_page(number);
    arm_base(dark);
    check_discard(discards_before, "a second base for a page already taken");
    expect_equal(header_reads[dark.base[31:3]] - reads, 0, "header reads of a second base for a page already taken");
    reg_expect(ADDR_CUR_BASE, light.base, "CUR_BASE after a second base for a page already taken");
    wait_reference(light, 0, 0, since);
    drive_page(light, index);
    index++;
    clear_status();
    discards_before = model.discarded;
    set_next_page((model.pages + 200) % 256);
    arm_base(dark);
    check_discard(discards_before, "a base 200 pages ahead");
    expect_equal(header_reads[dark.base[31:3]] - reads, 0, "header reads of a base 200 pages ahead");
    set_next_page(model.pages % 256);

    // a plain apply leaves a waiting base armed
    clear_status();
    arm_base(light);
    arm_base(dark);
    toggled = settings.copy();
    toggled.missing = settings.missing == 48 ? 47 : 48;
    reg_write(ADDR_THRESHOLDS, toggled.thresholds_word());
    apply_registers();
    use_settings(toggled);
    reg_read(ADDR_COMMAND, value);
    if (!value[1])
      fail("COMMAND.NEXT_ARMED clear after a plain apply while a base waits");
    repeat (1000) @(posedge clk);
    light.set_line(1, LINE_SHORT, 63, 1000);
    drive_page(light, index);
    drive_page(dark, index + 1);
    reg_expect(ADDR_CUR_BASE, dark.base, "CUR_BASE after the waiting base");
  endtask

  task automatic check_discard(int discards_before, string what);
    bit [31:0] value;
    repeat (40) @(posedge hclk);
    reg_read(ADDR_STATUS, value);
    expect_equal(value[5], 1'b1, $sformatf("STATUS.NEXT_DISCARDED for %s", what));
    expect_equal(value[0], 1'b0, $sformatf("STATUS.NEXT_TAKEN for %s", what));
    if (model.discarded != discards_before + 1)
      fail($sformatf("stimulus: the model did not discard %s", what));
    reg_read(ADDR_COMMAND, value);
    expect_equal(value[1], 1'b0, $sformatf("COMMAND.NEXT_ARMED for %s", what));
  endtask

  // the threshold line: 512 pixels whose scan values run from 0 to 255 twice, over a reference of black (tone 0)
  // in the first 256 pixels and white (tone 255) after them. Each pixel above MISSING in the first half and each
  // below 255 - EXTRA in the second is flagged, so the 16 tiles' counts give both thresholds exactly
  localparam int STEP_PIXELS = 512;

  function automatic void step_records(page_image image, configuration source, bit page_bit,
                                       ref bit [31:0] records[$]);
    int missing_count[STEP_PIXELS / 32];
    int extra_count[STEP_PIXELS / 32];
    int position;
    int reference_value;
    int scan_value;
    records.delete();
    foreach (missing_count[t]) begin
      missing_count[t] = 0;
      extra_count[t] = 0;
    end
    for (int x = 0; x < STEP_PIXELS; x++) begin
      position = x + model.h;
      if (position < 0 || position >= LINE_PIXELS)
        continue;
      reference_value = source.tone[image.world(model.v, position)];
      scan_value = x % 256;
      if (scan_value - reference_value > source.missing)
        missing_count[x / 32]++;
      if (reference_value - scan_value > source.extra)
        extra_count[x / 32]++;
    end
    foreach (missing_count[t])
      if (missing_count[t] > 0 || extra_count[t] > 0)
        records.push_back({page_bit, 7'(extra_count[t]), 7'(missing_count[t]), 10'd0, 7'(t)});
  endfunction

  function automatic bit same_records(ref bit [31:0] records[$]);
    if (records.size() != collected.size())
      return 1'b0;
    foreach (records[k])
      if (records[k] != collected[k])
        return 1'b0;
    return 1'b1;
  endfunction

  // 0 when the page was compared with the old thresholds, 1 with the new, -1 otherwise
  function automatic int step_outcome(page_image image, configuration old_settings, configuration new_settings);
    bit [31:0] records[$];
    int missing_flags;
    int extra_flags;
    step_records(image, old_settings, 1'(model.pages), records);
    if (same_records(records))
      return 0;
    step_records(image, new_settings, 1'(model.pages), records);
    if (same_records(records))
      return 1;
    missing_flags = 0;
    extra_flags = 0;
    foreach (collected[k]) begin
      missing_flags += int'(collected[k][23:17]);
      extra_flags += int'(collected[k][30:24]);
    end
    fail($sformatf("%0d records, as from MISSING %0d and EXTRA %0d, neither the old nor the new configuration%s",
                   collected.size(), 255 - missing_flags, 255 - extra_flags,
                   collected.size() == 0 ? "" : $sformatf(", first %s", describe_record(collected[0]))));
    return -1;
  endfunction

  // the APPLY write's address phase at an hclk edge in the given quarter of the clk cycle, then hresetn
  // asserted delay fabric cycles after the write's data phase (before it when delay is -1)
  task automatic apply_with_fabric_reset(int delay, int phase);
    ahb_acquire();
    do
      @(posedge hclk);
    while (clk_phase_bin(4) != phase);
    #1;
    ahb_hsel <= 1'b1;
    ahb_haddr <= ADDR_COMMAND;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    @(posedge hclk);
    #1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= 32'd1;
    if (delay < 0)
      hresetn <= 1'b0;
    for (int k = 0; k <= delay; k++) begin
      @(posedge hclk);
      #1;
      if (k == delay)
        hresetn <= 1'b0;
    end
    repeat (5) @(posedge hclk);
    #1;
    hresetn <= 1'b1;
    ahb_lock = 1'b0;
    fold_sticky();
    discard_sticky = 1'b0;
    drop_sticky = 1'b0;
    next_page = 0;
  endtask

  task automatic poll_status(int position, string what);
    bit [31:0] value;
    int polls;
    polls = 0;
    do begin
      repeat (4) @(posedge hclk);
      reg_read(ADDR_STATUS, value);
      polls++;
    end while (!value[position] && polls < 200);
    if (!value[position])
      fail($sformatf("STATUS bit %0d never set: %s", position, what));
  endtask

  // reads of three snapshot registers back to back while rst_n falls at a chosen point
  task automatic reads_around_core_reset(real offset_ns, bit [31:0] page_counts, bit [31:0] current_base);
    bit [11:0] addresses[3] = '{ADDR_PAGE_COUNTS, ADDR_CUR_BASE, ADDR_STATUS};
    bit [31:0] value;
    bit in_reset;
    in_reset = 1'b0;
    ahb_acquire();
    fork
      begin
        repeat (6) @(posedge hclk);
        #(offset_ns);
        rst_n = 1'b0;
        reset_model();
      end
    join_none
    @(posedge hclk);
    #1;
    for (int t = 0; t <= 24; t++) begin
      ahb_hsel <= t < 24;
      ahb_haddr <= addresses[t % 3];
      ahb_htrans <= t < 24 ? 2'b10 : 2'b00;
      ahb_hwrite <= 1'b0;
      ahb_hsize <= 3'd2;
      @(negedge hclk);
      if (!ahb_hreadyout || ahb_hresp)
        fail("ahb: wait or error in reads around a core reset");
      value = ahb_hrdata;
      if (t > 0)
        case ((t - 1) % 3)
          0: if (value != (in_reset ? 32'd0 : page_counts) && value != 0)
               fail($sformatf("PAGE_COUNTS 0x%08h around a core reset %0.1f ns in", value, offset_ns));
          1: if (value != (in_reset ? 32'd0 : current_base) && value != 0)
               fail($sformatf("CUR_BASE 0x%08h around a core reset %0.1f ns in", value, offset_ns));
          default: begin
            if (value != 32'h8 && value != 32'h4)
              fail($sformatf("STATUS 0x%08h around a core reset %0.1f ns in", value, offset_ns));
            in_reset |= value[2];
          end
        endcase
      @(posedge hclk);
      #1;
    end
    ahb_lock = 1'b0;
  endtask

  localparam int LAST_DELAY = 12;
  localparam int RESET_DELAYS[10] = '{-1, 2, 3, 4, 5, 6, 7, 8, 9, LAST_DELAY};

  // hresetn at every core cycle around the commit of an apply that moves MISSING from 63 to 64 and EXTRA
  // from 64 to 63, then rst_n around status snapshots
  task automatic test_reset_commit();
    configuration old_settings = press_settings();
    configuration new_settings;
    page_image steps = new(181, 2, 2);
    page_image broken = new(182, 2, 2);
    bit [31:0] address;
    bit [31:0] value;
    int outcome;
    int previous;
    int delay;
    int index;
    longint since;
    set_watchdog(2 * $size(RESET_DELAYS) + 30);
    old_settings.missing = 63;
    old_settings.extra = 64;
    old_settings.tile = 0;
    new_settings = old_settings.copy();
    new_settings.missing = 64;
    new_settings.extra = 63;
    steps.level_low = 0;
    steps.level_high = 0;
    steps.tint_left = STEP_PIXELS / 2;
    steps.tint_level = 15;
    steps.noise = 0;
    for (int x = 0; x < STEP_PIXELS; x++)
      steps.add_blob(0, 0, x, x, x % 256);
    steps.set_line(0, LINE_SHORT, STEP_PIXELS / 2 - 1, MIN_LINE_GAP);
    steps.set_line(1, LINE_SHORT, 0, MIN_LINE_GAP);
    address = steps.build(memory, 32'h9c40_0000);
    void'(broken.build(memory, address));
    memory.mark_error(broken.base);
    ready_mode = READY_RANDOM;
    ready_percent = 100;
    index = camera_page + 1;
    clear_status();

    // four phases 3 ns apart and delays 20 ns apart put a reset in every core cycle around the commit
    for (int phase = 0; phase < 4; phase++) begin
      previous = 0;
      foreach (RESET_DELAYS[k]) begin
        delay = RESET_DELAYS[k];
        load_registers(old_settings);
        use_settings(old_settings);
        set_next_page(model.pages % 256);
        since = cycle;
        arm_base(steps);
        poll_status(0, "take before the apply");
        reg_write(ADDR_THRESHOLDS, new_settings.thresholds_word());
        apply_with_fabric_reset(delay, phase);
        reg_expect(ADDR_COMMAND, 32'd0, "COMMAND after a fabric reset");
        reg_expect(ADDR_THRESHOLDS, 32'h0010_4040, "THRESHOLDS after a fabric reset");
        reg_expect(ADDR_NEXT_PAGE, 32'd0, "NEXT_PAGE after a fabric reset");
        repeat (40) @(posedge hclk);
        reg_expect(ADDR_STATUS, 32'h8, "STATUS after a fabric reset");
        wait_reference(steps, 0, 0, since);
        collect_records = 1'b1;
        collected.delete();
        drive_page(steps, index);
        index++;
        repeat (200) @(posedge clk);
        outcome = step_outcome(steps, old_settings, new_settings);
        model.expected.delete();
        collect_records = 1'b0;
        $display("reset_commit: phase %0d delay %0d: %s", phase, delay,
                 outcome == 0 ? "old" : (outcome == 1 ? "new" : "neither"));
        if (outcome == 0 && previous == 1)
          fail($sformatf("phase %0d delay %0d: old configuration after a later reset gave the new", phase, delay));
        if (delay == -1 && outcome != 0)
          fail("a reset before the APPLY write's data phase still let the apply through");
        if (delay == LAST_DELAY && outcome != 1)
          fail($sformatf("the apply had not committed %0d fabric cycles after the write", LAST_DELAY));
        if (outcome >= 0)
          previous = outcome;
      end
    end

    // rst_n falls in 4 ns steps over 160 ns of status snapshots, which hold a take, an AXI error and a
    // discard
    load_registers(old_settings);
    use_settings(old_settings);
    apply_registers();
    for (int step = 0; step < 40; step++) begin
      set_next_page(model.pages % 256);
      arm_address(broken.base);
      set_next_page((model.pages + 255) % 256);
      arm_address(steps.base);
      poll_status(5, "discard of a base for a passed page");
      poll_status(1, "header read error");
      clear_status();
      error_beats_cleared = 1'b1;
      repeat (10) @(posedge hclk);
      reg_read(ADDR_PAGE_COUNTS, value);
      reads_around_core_reset(4.0 * step, value, broken.base);
      // no apply is pending, and the fresh copy is asked for only when the core leaves reset
      reg_expect(ADDR_COMMAND, 32'd0, "COMMAND in a core reset with no apply pending");
      #(37.0 + 1.3 * step);
      rst_n = 1'b1;
      do begin
        repeat (4) @(posedge hclk);
        reg_read(ADDR_STATUS, value);
      end while (value[2] || !value[3]);
      expect_equal(value, 32'h8, $sformatf("STATUS after a core reset %0d ns into the snapshots", 4 * step));
      reg_expect(ADDR_PAGE_COUNTS, 32'd0, "PAGE_COUNTS after a core reset");
      reg_expect(ADDR_CUR_BASE, 32'd0, "CUR_BASE after a core reset");
      reg_expect(ADDR_NEXT_PAGE, 32'd0, "NEXT_PAGE after a core reset");
    end
  endtask

  // losses when rec_ready stays low from the first record of a walk, every tile of which fails
  localparam int STALL_LOSSLESS = 13;

  function automatic int stall_loss(int length);
    int lost;
    bit [31:0] wanted;
    lost = model.expected.size() - collected.size();
    if (lost < 0) begin
      fail($sformatf("stall %0d: %0d records more than the walk made", length, -lost));
      return 0;
    end
    foreach (collected[k]) begin
      wanted = k < RECORD_FIFO ? model.expected[k] : model.expected[k + lost];
      if (collected[k] !== wanted) begin
        fail($sformatf("stall %0d: record %0d is %s, expected %s", length, k, describe_record(collected[k]),
                       describe_record(wanted)));
        break;
      end
    end
    return lost;
  endfunction

  task automatic test_record_stall();
    page_image full = new(161, 2, 2);
    page_image after = new(162, 6, 6);
    int lengths[$] = '{0, 12, 13, 14, 16, 20};
    int lost[$];
    bit [31:0] address;
    bit [31:0] value;
    int index;
    int lossless;
    int dropped_before;
    longint since;
    set_watchdog(3 * lengths.size() + 20);
    full.level_low = 2;
    full.level_high = 2;
    for (int column = 0; column < TILES; column++)
      full.add_blob(0, 0, 32 * column, 32 * column + 16 + column % 15, MISSING_INK);
    full.set_line(1, LINE_SHORT, 0, MIN_LINE_GAP);
    after.add_blob(1, 4, 1000, 1005, MISSING_INK);
    after.add_blob(2, 5, 3000, 3005, EXTRA_INK);
    address = full.build(memory, 32'h6e20_0000);
    void'(after.build(memory, address));
    use_settings(press_settings());
    load_registers(settings);
    apply_registers();
    ready_mode = READY_RANDOM;
    ready_percent = 100;
    index = camera_page + 1;

    foreach (lengths[k]) begin
      since = cycle;
      arm_base(full);
      wait_taken(full);
      wait_reference(full, 0, 0, since);
      clear_status();
      collect_records = 1'b1;
      collected.delete();
      stall_length = lengths[k];
      drive_page(full, index);
      index++;
      repeat (300) @(posedge clk);
      if (stall_length != 0)
        fail("stimulus: no record came to end the stall");
      lost.push_back(stall_loss(lengths[k]));
      model.expected.delete();
      collect_records = 1'b0;
      model.dropped += lost[k];
      repeat (40) @(posedge hclk);
      reg_read(ADDR_REC_COUNTS, value);
      expect_equal(value[31:16], model.dropped, $sformatf("REC_COUNTS.DROPPED after a stall of %0d", lengths[k]));
      reg_read(ADDR_STATUS, value);
      expect_equal(value[6], lost[k] != 0, $sformatf("STATUS.RECORD_DROPPED after a stall of %0d", lengths[k]));
      $display("record stall of %0d cycles from the first rec_valid: %0d records lost", lengths[k], lost[k]);
    end

    // no loss up to the lossless stall, then one more record lost for every further cycle
    lossless = -1;
    foreach (lengths[k])
      if (lost[k] == 0)
        lossless = lengths[k];
    foreach (lengths[k])
      if (lost[k] != (lengths[k] > lossless ? lengths[k] - lossless : 0))
        fail($sformatf("stall of %0d lost %0d records, against %0d lossless cycles", lengths[k], lost[k], lossless));
    $display("record stall: no loss for stalls of up to %0d cycles from the first rec_valid", lossless);
    expect_equal(lossless, STALL_LOSSLESS, "longest stall from the first rec_valid without a loss");

    // a stall over the whole walk keeps the first records that the fifo holds
    since = cycle;
    arm_base(full);
    wait_taken(full);
    wait_reference(full, 0, 0, since);
    clear_status();
    dropped_before = model.dropped;
    ready_mode = READY_HOLD;
    model.hold_records(1'b1);
    drive_page(full, index);
    index++;
    repeat (300) @(posedge clk);
    if (model.dropped - dropped_before != TILES - RECORD_FIFO)
      fail($sformatf("stimulus: %0d records dropped in the held walk", model.dropped - dropped_before));
    reg_read(ADDR_REC_COUNTS, value);
    expect_equal(value[31:16], model.dropped, "REC_COUNTS.DROPPED after a held walk");
    reg_read(ADDR_STATUS, value);
    expect_equal(value[6], 1'b1, "STATUS.RECORD_DROPPED after a held walk");
    model.hold_records(1'b0);
    ready_mode = READY_RANDOM;
    repeat (200) @(posedge clk);
    if (model.expected.size() != 0)
      fail($sformatf("%0d held records never arrived", model.expected.size()));

    // the next walk comes through whole
    clear_status();
    since = cycle;
    arm_base(after);
    wait_taken(after);
    wait_reference(after, 0, 2, since);
    drive_page(after, index);
  endtask

  // a late base for a page of 1,032 lines in one band of 2,048, taken in scan line 898 at v = +127, so that
  // the fetcher seeks to line 1,024 of the band. Short lines at the minimum gap carry the scan there
  localparam int TAKE_LINE = 898;

  task automatic test_late_band();
    configuration source = press_settings();
    page_image deep = new(192, 1032, TAKE_LINE + 4);
    int index;
    int compared;
    int underruns;
    set_watchdog(60);
    source.track = 1'b0;
    source.v0 = 127;
    source.v_limit = 127;
    deep.band_shift = 11;
    deep.expect_base = 1'b0;
    // no runs below the seek target, so a seek that lands short of it shows in the records
    deep.first_printed = TAKE_LINE + 126;
    deep.constant_truth(127, 0);
    for (int n = 0; n < TAKE_LINE; n++)
      deep.set_line(n, LINE_SHORT, 0, MIN_LINE_GAP);
    deep.set_line(TAKE_LINE, LINE_NORMAL, 0, 3000);
    deep.add_blob(TAKE_LINE + 2, TAKE_LINE + 3, 2200, 2205, MISSING_INK);
    void'(deep.build(memory, 32'h3a70_0000));
    use_settings(source);
    load_registers(source);
    apply_registers();
    index = camera_page + 1;
    fork
      begin
        wait_camera(index, TAKE_LINE, 300);
        arm_base(deep);
        wait_taken(deep);
      end
    join_none
    compared = model.compared_lines;
    underruns = model.underruns;
    drive_page(deep, index);
    if (model.compared_lines - compared != 3 || model.underruns - underruns != TAKE_LINE + 1)
      fail($sformatf("stimulus: %0d lines compared and %0d underruns on the deep page, 3 and %0d planned",
                     model.compared_lines - compared, model.underruns - underruns, TAKE_LINE + 1));
  endtask

  // one page at a time, started a given number of cycles after the first run read of its only reference line.
  // The first scan line must be an underrun or be compared exactly, its first pixels included
  task automatic ready_edge_trial(page_image image, int delay, ref int index, output bit compared);
    bit [31:0] value;
    int underruns;
    longint start;
    reg_read(ADDR_LINE_COUNTS, value);
    underruns = int'(value[15:0]);
    collect_records = 1'b1;
    collected.delete();
    measure_line_cycles(image);
    arm_base(image);
    while (measured_lines == 0)
      @(posedge clk);
    measuring = 1'b0;
    start = measure_cycle[0] + longint'(delay);
    while (cycle < start)
      @(posedge clk);
    drive_page(image, index);
    index++;
    repeat (400) @(posedge clk);
    wait_taken(image);
    repeat (40) @(posedge hclk);
    reg_read(ADDR_LINE_COUNTS, value);
    compared = int'(value[15:0]) == underruns;
    if (!compared) begin
      expect_equal(int'(value[15:0]) - underruns, 1, $sformatf("ready edge %0d: underruns of the first line", delay));
      model.underruns++;
      model.expected.delete();
    end
    if (collected.size() != model.expected.size())
      fail($sformatf("ready edge %0d: %0d records for a line %s, expected %0d%s", delay, collected.size(),
                     compared ? "compared" : "not compared", model.expected.size(),
                     collected.size() == 0 ? "" : $sformatf(", first %s", describe_record(collected[0]))));
    else
      foreach (collected[k])
        if (collected[k] !== model.expected[k])
          fail($sformatf("ready edge %0d: record %s, expected %s", delay, describe_record(collected[k]),
                         describe_record(model.expected[k])));
    model.expected.delete();
    collect_records = 1'b0;
  endtask

  task automatic test_ready_edge();
    configuration source = press_settings();
    page_image image = new(193, 1, 2);
    bit outcome[int];
    bit compared;
    int early;
    int late;
    int middle;
    int index;
    set_watchdog(40);
    source.track = 1'b0;
    source.tile = 0;
    image.family = 3;
    image.set_line(0, LINE_SHORT, 63, MIN_LINE_GAP);
    image.set_line(1, LINE_SHORT, 0, MIN_LINE_GAP);
    image.add_blob(0, 0, 0, 15, MISSING_INK);
    void'(image.build(memory, 32'h1e60_0000));
    use_settings(source);
    load_registers(source);
    apply_registers();
    ready_mode = READY_RANDOM;
    ready_percent = 100;
    index = camera_page + 1;

    // the edge, found by halving. The runs arrive after the read latency, and the line then takes 512 to
    // 512 + R cycles, so the scan is surely early at 512 and surely late at 2,048
    early = 512;
    late = 2048;
    while (late - early > 1) begin
      middle = (early + late) / 2;
      ready_edge_trial(image, middle, index, compared);
      outcome[middle] = compared;
      if (compared)
        late = middle;
      else
        early = middle;
    end

    // on the first three compared delays the reference is ready too late for the reads before the line, which
    // are then issued at its first beat
    for (int delay = late; delay <= late + 2; delay++)
      if (!outcome.exists(delay)) begin
        ready_edge_trial(image, delay, index, compared);
        outcome[delay] = compared;
      end
    if (!outcome.exists(early) || outcome[early] || !outcome.exists(late))
      fail($sformatf("ready edge: no underrun and compared pair found between %0d and %0d", early, late));
    foreach (outcome[delay])
      if (outcome[delay] != (delay >= late))
        fail($sformatf("ready edge: delay %0d %s, while the edge lies at %0d", delay,
                       outcome[delay] ? "compared" : "not compared", late));
    $display("ready edge: first line compared from %0d cycles after the first run read, %0d trials", late,
             outcome.size());
  endtask

endmodule
