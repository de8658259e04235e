package vdv_model;

  import vdv_pkg::*;

  localparam int SEARCH_V = 2;
  localparam int SEARCH_H = H_SIDE;
  localparam int TILE_SIZE = 32;
  localparam int COUNT_MAX = 127;
  localparam int RECORD_FIFO = 16;
  localparam int PAGE_NUMBERS = 256;

  // band lists as the bench memory holds them
  class memory_image;
    bit [63:0] words[int unsigned];
    bit failing[int unsigned];

    function void write(bit [31:0] address, bit [63:0] data);
      words[address[31:3]] = data;
    endfunction

    function bit [63:0] read(bit [31:0] address);
      if (words.exists(address[31:3]))
        return words[address[31:3]];
      return '0;
    endfunction

    function bit mapped(bit [31:0] address);
      return words.exists(address[31:3]);
    endfunction

    function void mark_error(bit [31:0] address);
      failing[address[31:3]] = 1'b1;
    endfunction

    function bit is_error(bit [31:0] address);
      return failing.exists(address[31:3]);
    endfunction
  endclass

  // configuration held by the core
  class configuration;
    bit enable = 1'b1;
    bit track = 1'b1;
    int missing = 64;
    int extra = 64;
    int tile = 16;
    int v0 = 0;
    int h0 = 0;
    int v_limit = 8;
    int h_limit = 16;
    int tone[16];

    function new();
      foreach (tone[level])
        tone[level] = 255 - 17 * level;
    endfunction

    function configuration copy();
      configuration result = new();
      result.enable = enable;
      result.track = track;
      result.missing = missing;
      result.extra = extra;
      result.tile = tile;
      result.v0 = v0;
      result.h0 = h0;
      result.v_limit = v_limit;
      result.h_limit = h_limit;
      result.tone = tone;
      return result;
    endfunction

    function bit [31:0] ctrl_word();
      return {30'd0, track, enable};
    endfunction

    function bit [31:0] thresholds_word();
      return {6'd0, 10'(tile), 8'(extra), 8'(missing)};
    endfunction

    function bit [31:0] reg_init_word();
      return {1'b0, 7'(h_limit), 1'b0, 7'(v_limit), 8'(h0), 8'(v0)};
    endfunction

    function bit [31:0] tone_word(int index);
      return {8'(tone[4 * index + 3]), 8'(tone[4 * index + 2]), 8'(tone[4 * index + 1]), 8'(tone[4 * index])};
    endfunction
  endclass

  class reference_line;
    bit [3:0] level[LINE_PIXELS];
    bit bad;
  endclass

  // one page's reference, read from the band list at its base
  class reference_page;
    memory_image memory;
    bit [31:0] base;
    int lines;
    int band_shift;
    reference_line cache[int];

    function new(memory_image memory, bit [31:0] base);
      bit [63:0] header;
      this.memory = memory;
      this.base = base;
      header = memory.read(base);
      if (memory.is_error(base)) begin
        lines = 0;
        band_shift = 0;
      end else begin
        lines = int'(header[15:0]);
        band_shift = int'(header[19:16]);
      end
    endfunction

    function bit on_page(int line);
      return line >= 0 && line < lines;
    endfunction

    function reference_line get(int line);
      if (!cache.exists(line))
        cache[line] = render(line);
      return cache[line];
    endfunction

    function reference_line render(int line);
      reference_line result = new();
      bit [31:0] band_address;
      bit [31:0] index_address;
      bit [31:0] run_address;
      bit [31:0] beat_address;
      bit [63:0] band_entry;
      bit [63:0] index_entry;
      bit [63:0] beat;
      bit [31:0] record;
      int runs;
      int current_word;
      int first;
      int last;
      int start;

      band_address = base + 32'd8 + 32'(8 * (line >> band_shift));
      band_entry = memory.read(band_address);
      index_address = band_entry[31:0] + 32'(8 * (line & ((1 << band_shift) - 1)));
      index_entry = memory.read(index_address);
      result.bad = memory.is_error(band_address) || memory.is_error(index_address);
      run_address = index_entry[31:0];
      runs = int'(index_entry[42:32]);
      if (runs > MAX_RUNS)
        runs = MAX_RUNS;

      // paint left to right, never returning to a passed word
      current_word = 0;
      beat = '0;
      for (int k = 0; k < runs; k++) begin
        if (k % 2 == 0) begin
          beat_address = run_address + 32'(8 * (k / 2));
          beat = memory.read(beat_address);
          if (memory.is_error(beat_address))
            result.bad = 1'b1;
          record = beat[31:0];
        end else begin
          record = beat[63:32];
        end
        first = int'(record[11:0]);
        last = int'(record[23:12]);
        if (last < first)
          continue;
        start = first > 8 * current_word ? first : 8 * current_word;
        for (int p = start; p <= last; p++)
          result.level[p] = record[27:24];
        if (last / 8 > current_word)
          current_word = last / 8;
      end
      return result;
    endfunction
  endclass

  class scan_buffer;
    int pixel[LINE_PIXELS];
  endclass

  // untimed view of the core: page numbers and bases, tracking, compare, tiles, records and counters
  class verifier;
    configuration settings;
    memory_image memory;
    reference_page page;
    bit page_open;
    bit skip_first;
    int line;
    int v;
    int h;
    int tile_missing[TILES];
    int tile_extra[TILES];
    int underruns;
    int line_errors;
    int pages;
    int dropped;
    bit [31:0] expected[$];
    bit holding;
    int held;
    string notes[$];

    // armed base and the fetcher's page
    reference_page taken_page[int];
    bit armed;
    bit [31:0] armed_base;
    int armed_page;
    bit armed_due;
    bit fetch_valid;
    bit fetch_passed;
    int fetch_page;
    int taken;
    int discarded;
    int ready_from;

    // registration with which the next page starts
    bit start_fixed;
    bit start_init;
    int start_v;
    int start_h;

    // base of the next page taken, or waiting for the fetcher, while this page is in progress
    bit next_known;
    bit next_waits;
    int next_first;
    int next_last;
    bit next_sure;
    int next_sure_line;

    // statistics, used to check that a test does what it claims
    int compared_lines = 0;
    int tracked_lines = 0;
    int vertical_steps = 0;
    int horizontal_steps = 0;
    int held_steps = 0;
    int records_made = 0;
    int flagged_missing = 0;
    int flagged_extra = 0;
    int last_sums[SEARCH_V * 2 + 1][SEARCH_H * 2 + 1];

    function new(configuration settings, memory_image memory);
      this.settings = settings;
      this.memory = memory;
      core_reset();
    endfunction

    function void core_reset();
      page = null;
      page_open = 1'b0;
      skip_first = 1'b0;
      line = 0;
      v = 0;
      h = 0;
      clear_tiles();
      underruns = 0;
      line_errors = 0;
      pages = 0;
      dropped = 0;
      holding = 1'b0;
      held = 0;
      taken_page.delete();
      armed = 1'b0;
      armed_due = 1'b0;
      fetch_valid = 1'b0;
      fetch_passed = 1'b0;
      taken = 0;
      discarded = 0;
      ready_from = 0;
      start_fixed = 1'b0;
      next_known = 1'b0;
      next_sure = 1'b0;
    endfunction

    function void clear_tiles();
      foreach (tile_missing[column]) begin
        tile_missing[column] = 0;
        tile_extra[column] = 0;
      end
    endfunction

    function void note(string text);
      notes.push_back($sformatf("page %0d line %0d: %s", pages - 1, line, text));
    endfunction

    static function int clamp(int value, int limit);
      return value > limit ? limit : (value < -limit ? -limit : value);
    endfunction

    static function int larger(int a, int b);
      return a > b ? a : b;
    endfunction

    // page numbers count modulo 256 from the last core reset
    function int page_distance(int number);
      return (number - pages % PAGE_NUMBERS + PAGE_NUMBERS) % PAGE_NUMBERS;
    endfunction

    function int current_number();
      return (pages + PAGE_NUMBERS - 1) % PAGE_NUMBERS;
    endfunction

    // once the scan is more than one page beyond the fetcher's page, the fetcher holds no page until its next take
    function bit holds_page();
      return fetch_valid && !fetch_passed;
    endfunction

    // a pair (base, page) whose copy has reached the core
    function void arm(bit [31:0] base, int number);
      settle_waiting();
      if (armed && armed_due && page_open && line >= take_possible())
        note("a base arrived while the fetcher may or may not have taken the previous one");
      armed = 1'b1;
      armed_base = base;
      armed_page = number % PAGE_NUMBERS;
      armed_due = 1'b0;
      evaluate();
    endfunction

    function void evaluate();
      int distance;
      if (!armed || armed_due)
        return;
      distance = page_distance(armed_page);
      if (holds_page() && armed_page == fetch_page) begin
        discard();
      end else if (distance == PAGE_NUMBERS - 1) begin
        if (page_open)
          take_late();
        else
          discard();
      end else if (distance == 0) begin
        if (page_open && holds_page() && fetch_page == current_number()) begin
          armed_due = 1'b1;
          if (!next_known) begin
            next_known = 1'b1;
            next_waits = 1'b1;
            next_first = line;
          end
          next_last = line;
          settle_waiting();
        end else begin
          take_next();
        end
      end else if (distance >= PAGE_NUMBERS / 2) begin
        discard();
      end
    endfunction

    // the fetcher takes a waiting base once it has rendered the last line of the page in progress, which it
    // starts at scan line LINES - 6 - v. The take is not seen at the ports, so it may come from two lines
    // earlier and has surely come two lines later, and a step wanted in between is a fault of the stimulus.
    function int take_possible();
      if (!next_waits || page == null)
        return next_first;
      return larger(next_first, page.lines - 8 - v);
    endfunction

    function int take_certain();
      if (page == null)
        return next_last;
      return larger(next_last, page.lines - 4 - v);
    endfunction

    function void settle_waiting();
      if (armed && armed_due && page_open && line >= take_certain())
        take_next();
    endfunction

    // STATUS.NEXT_TAKEN seen by the bench
    function void take_seen();
      if (armed && armed_due)
        take_next();
      else if (armed)
        note($sformatf("the core took a base for page %0d that should still wait", armed_page));
    endfunction

    function void take_next();
      reference_page reference = new(memory, armed_base);
      taken_page[armed_page] = reference;
      fetch_valid = 1'b1;
      fetch_passed = 1'b0;
      fetch_page = armed_page;
      taken++;
      armed = 1'b0;
      armed_due = 1'b0;
      start_fixed = 1'b1;
      start_init = !settings.track || pages == 0;
      start_v = clamp(settings.v0, settings.v_limit);
      start_h = clamp(settings.h0, settings.h_limit);
      if (page_open) begin
        if (!next_known) begin
          next_known = 1'b1;
          next_waits = 1'b0;
          next_first = line;
          next_last = line;
        end
        if (!next_sure) begin
          next_sure = 1'b1;
          next_sure_line = line;
        end
      end
    endfunction

    // lines after the one in progress at a late take count as ready, so the bench leaves them time
    function void take_late();
      reference_page reference = new(memory, armed_base);
      taken_page[armed_page] = reference;
      page = reference;
      ready_from = line + 1;
      fetch_valid = 1'b1;
      fetch_passed = 1'b0;
      fetch_page = armed_page;
      taken++;
      armed = 1'b0;
    endfunction

    function void discard();
      discarded++;
      armed = 1'b0;
      armed_due = 1'b0;
    endfunction

    function bit [31:0] page_base();
      return page == null ? 32'hffff_ffff : page.base;
    endfunction

    // a page starts at an accepted cam_sop; one that follows no cam_eop skips its first line
    function void start_page();
      int number;
      if (page_open)
        flush();
      if (armed && armed_due)
        take_next();
      skip_first = page_open;
      pages++;
      number = current_number();
      if (fetch_valid && page_distance(fetch_page) != 0 && page_distance(fetch_page) != PAGE_NUMBERS - 1)
        fetch_passed = 1'b1;
      page = null;
      if (holds_page() && fetch_page == number && taken_page.exists(number)) begin
        page = taken_page[number];
        taken_page.delete(number);
      end
      ready_from = 0;
      page_open = 1'b1;
      line = 0;
      if (start_fixed) begin
        if (start_init) begin
          v = start_v;
          h = start_h;
        end
      end else if (!settings.track || pages == 1) begin
        v = clamp(settings.v0, settings.v_limit);
        h = clamp(settings.h0, settings.h_limit);
      end
      start_fixed = 1'b0;
      next_known = 1'b0;
      next_sure = 1'b0;
      evaluate();
    endfunction

    // a line that came without the minimum gap or met an open line is never delivered
    function void reject_line();
      line_errors++;
    endfunction

    function void scan_line(scan_buffer scan, int beats, bit good, bit page_end);
      bit skip;
      bit unknown;
      bit compare;
      reference_line centre;

      settle_waiting();
      skip = skip_first && line == 0;
      unknown = page == null || line < ready_from;
      compare = 1'b0;
      if (!skip) begin
        if (unknown) begin
          underruns++;
        end else if (page.on_page(line + v)) begin
          centre = page.get(line + v);
          if (centre.bad)
            underruns++;
          else
            compare = 1'b1;
        end
      end
      if (compare)
        compare_line(scan, beats, centre);
      if (good && settings.track && !skip && !unknown && window_ready())
        track_line(scan);
      if (!good)
        line_errors++;
      if (line % TILE_SIZE == TILE_SIZE - 1 || page_end)
        flush();
      line++;
      if (page_end) begin
        page_open = 1'b0;
        if (armed && armed_due)
          take_next();
      end
    endfunction

    function void compare_line(scan_buffer scan, int beats, reference_line centre);
      int tone[16];
      int reference_value;
      int position;
      tone = settings.tone;
      compared_lines++;
      for (int x = 0; x < 2 * beats; x++) begin
        position = x + h;
        if (position < 0 || position >= LINE_PIXELS)
          continue;
        reference_value = tone[centre.level[position]];
        if (scan.pixel[x] - reference_value > settings.missing) begin
          tile_missing[x / TILE_SIZE]++;
          flagged_missing++;
        end
        if (reference_value - scan.pixel[x] > settings.extra) begin
          tile_extra[x / TILE_SIZE]++;
          flagged_extra++;
        end
      end
    endfunction

    function bit window_ready();
      if (page == null)
        return 1'b0;
      for (int dv = -SEARCH_V; dv <= SEARCH_V; dv++) begin
        if (!page.on_page(line + v + dv))
          return 1'b0;
        if (page.get(line + v + dv).bad)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    static function int magnitude(int value);
      return value < 0 ? -value : value;
    endfunction

    static function int sign(int value);
      return value > 0 ? 1 : (value < 0 ? -1 : 0);
    endfunction

    // ties go to the smaller |dv| + |dh|, then the smaller dv, then the smaller dh
    static function bit better(int sum, int dv, int dh, int best_sum, int best_dv, int best_dh);
      int cost;
      int best_cost;
      if (sum != best_sum)
        return sum < best_sum;
      cost = magnitude(dv) + magnitude(dh);
      best_cost = magnitude(best_dv) + magnitude(best_dh);
      if (cost != best_cost)
        return cost < best_cost;
      if (dv != best_dv)
        return dv < best_dv;
      return dh < best_dh;
    endfunction

    function void track_line(scan_buffer scan);
      int pixel[LINE_PIXELS];
      int mapped[LINE_PIXELS];
      int tone[16];
      int sums[2 * SEARCH_H + 1];
      reference_line candidate;
      int sum;
      int best_sum;
      int best_dv;
      int best_dh;
      int low;
      int high;
      int offset;
      int difference;

      // only pixels whose whole window lies inside the line
      low = SEARCH_H - h;
      if (low < 0)
        low = 0;
      high = LINE_PIXELS - 1 - SEARCH_H - h;
      if (high > LINE_PIXELS - 1)
        high = LINE_PIXELS - 1;

      // local copies keep the inner loop free of class handles
      pixel = scan.pixel;
      tone = settings.tone;
      best_sum = -1;
      best_dv = 0;
      best_dh = 0;
      for (int dv = -SEARCH_V; dv <= SEARCH_V; dv++) begin
        candidate = page.get(line + v + dv);
        for (int p = 0; p < LINE_PIXELS; p++)
          mapped[p] = tone[candidate.level[p]];
        foreach (sums[k])
          sums[k] = 0;
        for (int x = low; x <= high; x++) begin
          offset = x + h - SEARCH_H;
          for (int k = 0; k < 2 * SEARCH_H + 1; k++) begin
            difference = pixel[x] - mapped[offset + k];
            sums[k] += difference < 0 ? -difference : difference;
          end
        end
        for (int dh = -SEARCH_H; dh <= SEARCH_H; dh++) begin
          sum = sums[dh + SEARCH_H];
          last_sums[dv + SEARCH_V][dh + SEARCH_H] = sum;
          if (best_sum < 0 || better(sum, dv, dh, best_sum, best_dv, best_dh)) begin
            best_sum = sum;
            best_dv = dv;
            best_dh = dh;
          end
        end
      end
      tracked_lines++;
      if (clamp(v + sign(best_dv), settings.v_limit) == v && clamp(h + sign(best_dh), settings.h_limit) == h)
        return;

      // the registration holds from the take of the next page's base to the end of this page
      if (next_known && next_sure && line >= next_sure_line) begin
        held_steps++;
        return;
      end
      if (next_known && line >= take_possible()) begin
        note($sformatf("a step (%0d, %0d) is wanted while the next base may or may not be taken", best_dv, best_dh));
        held_steps++;
        return;
      end

      // one step toward the minimum, held within the limits
      if (clamp(v + sign(best_dv), settings.v_limit) != v)
        vertical_steps++;
      if (clamp(h + sign(best_dh), settings.h_limit) != h)
        horizontal_steps++;
      v = clamp(v + sign(best_dv), settings.v_limit);
      h = clamp(h + sign(best_dh), settings.h_limit);
    endfunction

    static function int saturate(int count);
      return count > COUNT_MAX ? COUNT_MAX : count;
    endfunction

    function void flush();
      bit [31:0] record;
      int row;
      row = line / TILE_SIZE;
      for (int column = 0; column < TILES; column++) begin
        if (tile_missing[column] > settings.tile || tile_extra[column] > settings.tile) begin
          record = {1'(pages), 7'(saturate(tile_extra[column])), 7'(saturate(tile_missing[column])),
                    10'(row), 7'(column)};
          emit(record);
        end
      end
      clear_tiles();
    endfunction

    // while the bench holds the record link, the fifo keeps only its first entries
    function void emit(bit [31:0] record);
      records_made++;
      if (holding) begin
        if (held >= RECORD_FIFO) begin
          dropped++;
          return;
        end
        held++;
      end
      expected.push_back(record);
    endfunction

    function void hold_records(bit on);
      holding = on;
      held = 0;
    endfunction

    function bit [31:0] reg_now_word();
      return {16'(line), 8'(h), 8'(v)};
    endfunction
  endclass

  function automatic string describe_record(bit [31:0] record);
    return $sformatf("page %0d row %0d column %0d missing %0d extra %0d", record[31], record[16:7],
                     record[6:0], record[23:17], record[30:24]);
  endfunction

endpackage
