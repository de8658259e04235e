diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -61,17 +61,17 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=drift",
-      "+test=limits",
+      "+test=drift +then=wrap_core_reset,wrap_read_stall",
+      "+test=limits +then=wrap_base_before",
       "+test=missed_base +then=late_band",
-      "+test=core_reset +then=page_wrap",
-      "+test=fabric_reset +then=reset_commit",
+      "+test=core_reset +then=page_wrap,wrap_fabric_reset",
+      "+test=fabric_reset +then=reset_commit,page_alias",
       "+test=axi +latency=64",
       "+test=records +then=record_stall",
       "+test=camera",
       "+test=regs +then=rearm",
       "+test=exact +then=ready_edge",
-      "+test=page_carry"
+      "+test=page_carry +then=wrap_late_base"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/model/vdv_model.sv b/model/vdv_model.sv
--- a/model/vdv_model.sv
+++ b/model/vdv_model.sv
@@ -209,6 +209,7 @@
     int armed_page;
     bit armed_due;
     bit fetch_valid;
+    bit fetch_passed;
     int fetch_page;
     int taken;
     int discarded;
@@ -263,6 +264,7 @@
       armed = 1'b0;
       armed_due = 1'b0;
       fetch_valid = 1'b0;
+      fetch_passed = 1'b0;
       taken = 0;
       discarded = 0;
       ready_from = 0;
@@ -299,6 +301,11 @@
       return (pages + PAGE_NUMBERS - 1) % PAGE_NUMBERS;
     endfunction
 
+    // once the scan is more than one page beyond the fetcher's page, the fetcher holds no page until its next take
+    function bit holds_page();
+      return fetch_valid && !fetch_passed;
+    endfunction
+
     // a pair (base, page) whose copy has reached the core
     function void arm(bit [31:0] base, int number);
       settle_waiting();
@@ -316,7 +323,7 @@
       if (!armed || armed_due)
         return;
       distance = page_distance(armed_page);
-      if (fetch_valid && armed_page == fetch_page) begin
+      if (holds_page() && armed_page == fetch_page) begin
         discard();
       end else if (distance == PAGE_NUMBERS - 1) begin
         if (page_open)
@@ -324,7 +331,7 @@
         else
           discard();
       end else if (distance == 0) begin
-        if (page_open && fetch_valid && fetch_page == current_number()) begin
+        if (page_open && holds_page() && fetch_page == current_number()) begin
           armed_due = 1'b1;
           if (!next_known) begin
             next_known = 1'b1;
@@ -373,6 +380,7 @@
       reference_page reference = new(memory, armed_base);
       taken_page[armed_page] = reference;
       fetch_valid = 1'b1;
+      fetch_passed = 1'b0;
       fetch_page = armed_page;
       taken++;
       armed = 1'b0;
@@ -402,6 +410,7 @@
       page = reference;
       ready_from = line + 1;
       fetch_valid = 1'b1;
+      fetch_passed = 1'b0;
       fetch_page = armed_page;
       taken++;
       armed = 1'b0;
@@ -427,8 +436,10 @@
       skip_first = page_open;
       pages++;
       number = current_number();
+      if (fetch_valid && page_distance(fetch_page) != 0 && page_distance(fetch_page) != PAGE_NUMBERS - 1)
+        fetch_passed = 1'b1;
       page = null;
-      if (taken_page.exists(number)) begin
+      if (holds_page() && fetch_page == number && taken_page.exists(number)) begin
         page = taken_page[number];
         taken_page.delete(number);
       end
diff -ruN a/rtl/vdv.sv b/rtl/vdv.sv
--- a/rtl/vdv.sv
+++ b/rtl/vdv.sv
@@ -205,6 +205,7 @@
   logic [16:0] late_start_line;
   logic [6:0] next_start_line;
   logic [7:0] fetch_page;
+  logic fetch_page_valid;
   logic fetch_holds_next;
   logic [1:0][15:0] page_lines;
   logic [1:0][7:0] page_lines_tag;
@@ -249,6 +250,7 @@
     .late_start_line(late_start_line),
     .next_start_line(next_start_line),
     .fetch_page(fetch_page),
+    .fetch_page_valid(fetch_page_valid),
     .fetch_holds_next(fetch_holds_next),
     .page_lines(page_lines),
     .page_lines_tag(page_lines_tag),
@@ -359,6 +361,7 @@
     .stream_valid(stream_valid),
     .stream_word(stream_word),
     .fetch_page(fetch_page),
+    .fetch_page_valid(fetch_page_valid),
     .fetch_holds_next(fetch_holds_next),
     .page_lines(page_lines),
     .page_lines_tag(page_lines_tag),
diff -ruN a/rtl/vdv_fetch.sv b/rtl/vdv_fetch.sv
--- a/rtl/vdv_fetch.sv
+++ b/rtl/vdv_fetch.sv
@@ -46,6 +46,7 @@
   input  logic [16:0] late_start_line,
   input  logic [6:0] next_start_line,
   output logic [7:0] fetch_page,
+  output logic fetch_page_valid,
   output logic fetch_holds_next,
   output logic [1:0][15:0] page_lines,
   output logic [1:0][7:0] page_lines_tag,
@@ -189,6 +190,8 @@
 
   // armed page and own page against the scan, compared a cycle ahead of the decision
   logic has_page;
+  logic page_passed;
+  logic page_held;
   logic [7:0] arm_distance;
   logic [7:0] fetch_distance;
   logic arm_next;
@@ -201,6 +204,8 @@
 
   assign arm_distance = next_page - scan_seq;
   assign fetch_distance = fetch_page - scan_seq;
+  assign page_held = has_page && !page_passed;
+  assign fetch_page_valid = page_held;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -216,9 +221,9 @@
       arm_next <= arm_distance == 8'd0;
       arm_late <= arm_distance == 8'hff;
       arm_stale <= arm_distance[7];
-      arm_own <= has_page && next_page == fetch_page;
-      fetch_holds_next <= has_page && fetch_distance == 8'd0;
-      fetch_on_scan <= has_page && fetch_distance == 8'hff;
+      arm_own <= page_held && next_page == fetch_page;
+      fetch_holds_next <= page_held && fetch_distance == 8'd0;
+      fetch_on_scan <= page_held && fetch_distance == 8'hff;
       scan_open <= scan_active;
       // the flags lag a new armed page or a take by one cycle
       class_fresh <= !arm_load && !take;
@@ -263,6 +268,16 @@
     end
   end
 
+  // the own page is passed once the scan is more than one page beyond it, and stays so until the next take,
+  // because the 8-bit numbers come round to it again after 256 pages
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      page_passed <= 1'b0;
+    end else begin
+      page_passed <= !take && (page_passed || (has_page && fetch_distance != 8'd0 && fetch_distance != 8'hff));
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       discard_count <= '0;
@@ -304,7 +319,6 @@
       entry_select <= 1'b0;
       page_lines <= '0;
       page_lines_tag <= '0;
-      page_lines_valid <= '0;
     end else if (take) begin
       header_wanted <= 1'b1;
     end else begin
@@ -319,11 +333,21 @@
         entry_select <= !entry_select;
         page_lines[entry_select] <= header_lines;
         page_lines_tag[entry_select] <= fetch_page;
-        page_lines_valid[entry_select] <= 1'b1;
       end
     end
   end
 
+  // both entries go with a passed page, since the older one may be of any earlier take
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      page_lines_valid <= '0;
+    end else if (page_passed) begin
+      page_lines_valid <= '0;
+    end else if (!take && resp_header) begin
+      page_lines_valid[entry_select] <= 1'b1;
+    end
+  end
+
   // seek to the start line, with the band pointer added in two halves
   logic [2:0] seek_stage;
   logic [15:0] seek_band;
@@ -370,7 +394,7 @@
       page_open <= 1'b0;
     end else if (take) begin
       page_open <= 1'b1;
-    end else if (header_done && line == lines_total) begin
+    end else if (page_passed || (header_done && line == lines_total)) begin
       page_open <= 1'b0;
     end
   end
diff -ruN a/rtl/vdv_track.sv b/rtl/vdv_track.sv
--- a/rtl/vdv_track.sv
+++ b/rtl/vdv_track.sv
@@ -33,6 +33,7 @@
   input  logic [V_STREAMS-1:0][31:0] stream_word,
 
   input  logic [7:0] fetch_page,
+  input  logic fetch_page_valid,
   input  logic fetch_holds_next,
   input  logic [1:0][15:0] page_lines,
   input  logic [1:0][7:0] page_lines_tag,
@@ -694,7 +695,8 @@
   end
 
   // slot freeing: compares split in bytes, decided a cycle later. A slot of the page in progress
-  // is freed once the window has passed its line, any other once it is not the fetcher's page
+  // is freed once the window has passed its line, any other once it is not the fetcher's page or that
+  // page has passed
   logic [SLOTS-1:0] free_scan;
   logic [SLOTS-1:0] free_fetch;
   logic [SLOTS-1:0] free_high_less;
@@ -716,7 +718,7 @@
     end else begin
       for (int i = 0; i < SLOTS; i++) begin
         free_scan[i] <= slot_page[i] == scan_page;
-        free_fetch[i] <= slot_page[i] == fetch_page;
+        free_fetch[i] <= fetch_page_valid && slot_page[i] == fetch_page;
         free_high_less[i] <= slot_line[i][15:8] < plan_top[15:8];
         free_high_equal[i] <= slot_line[i][15:8] == plan_top[15:8];
         free_low_less[i] <= slot_line[i][7:0] < plan_top[7:0];
diff -ruN a/tb/vdv_tb.sv b/tb/vdv_tb.sv
--- a/tb/vdv_tb.sv
+++ b/tb/vdv_tb.sv
@@ -751,9 +751,15 @@
   longint beat_arrival[int unsigned];
   bit [31:0] delayed_address = 32'd1;
   int delayed_cycles = 0;
+  bit [31:0] held_address = 32'd1;
+  bit hold_reads = 1'b0;
   bit [31:0] measure_address[8];
   longint measure_cycle[8];
   int measured_lines = 0;
+  bit [31:0] watch_first = '0;
+  bit [31:0] watch_last = '0;
+  bit [31:0] watched_address[$];
+  longint watched_cycle[$];
 
   always @(posedge clk) begin
     bit [31:0] address;
@@ -807,9 +813,13 @@
           measure_cycle[measured_lines] = cycle;
           measured_lines++;
         end
+        if (axi_araddr >= watch_first && axi_araddr < watch_last) begin
+          watched_address.push_back(axi_araddr);
+          watched_cycle.push_back(cycle);
+        end
       end
 
-      if (bursts.size() > 0 && bursts[0].due <= cycle + 1) begin
+      if (bursts.size() > 0 && bursts[0].due <= cycle + 1 && !(hold_reads && bursts[0].address == held_address)) begin
         address = bursts[0].address + 32'(8 * beat_index);
         if (!memory.mapped(address) && !(axi_rvalid && !axi_rready))
           stray_beats++;
@@ -1047,6 +1057,7 @@
 
   // camera
   int camera_page = -1;
+  longint page_start_cycle = 0;
   int camera_line = -1;
   int camera_beat = -1;
   bit camera_ignored = 1'b0;
@@ -1184,6 +1195,7 @@
       end
 
       if (feed && sop) begin
+        page_start_cycle = cycle;
         model.start_page();
         if (image.expect_base && model.page_base() != image.base)
           fail($sformatf("stimulus: page %0d starts with base 0x%08h, planned 0x%08h", model.pages - 1,
@@ -1296,7 +1308,7 @@
     $finish;
   endtask
 
-  // a run holds one test, or two when +then names a second that continues from the first
+  // a run holds one test, or more when +then lists others, separated by commas, that continue from it
   string then_name = "";
 
   task automatic run_case(string name);
@@ -1324,6 +1336,11 @@
       "ready_edge": test_ready_edge();
       "page_wrap": test_page_wrap();
       "page_alias": test_page_alias();
+      "wrap_base_before": test_wrap_base_before();
+      "wrap_late_base": test_wrap_late_base();
+      "wrap_fabric_reset": test_wrap_fabric_reset();
+      "wrap_core_reset": test_wrap_core_reset();
+      "wrap_read_stall": test_wrap_read_stall();
       default: fail($sformatf("unknown test %s", name));
     endcase
     check_notes();
@@ -1337,8 +1354,16 @@
     string names[$];
     start_bench();
     names.push_back(test_name);
-    if ($value$plusargs("then=%s", then_name))
-      names.push_back(then_name);
+    if ($value$plusargs("then=%s", then_name)) begin
+      int first;
+      first = 0;
+      for (int k = 0; k <= then_name.len(); k++)
+        if (k == then_name.len() || then_name.getc(k) == ",") begin
+          if (k > first)
+            names.push_back(then_name.substr(first, k - 1));
+          first = k + 1;
+        end
+    end
     foreach (names[k])
       run_case(names[k]);
     finish_run();
@@ -2465,8 +2490,7 @@
   endtask
 
   // a page that starts 256 pages after the fetcher's last take, with none between, has no base of its own, so its
-  // lines are underruns and it makes no record. This case is kept out of the sign-off runs, because the design
-  // takes the old page's leftover lines for it
+  // lines are underruns and it makes no record
   task automatic test_page_alias();
     configuration source = press_settings();
     page_image anchor = new(211, 16, 2);
@@ -2493,6 +2517,609 @@
     drive_page(again, index);
   endtask
 
+  // page numbers that come round to a passed page. An anchor page is taken, blank pages follow it until its number
+  // is due again, and the page 256 pages after it must meet nothing of the anchor. Tracking is off, so that every
+  // page starts at V0 and H0 whatever registration the case before left
+  function automatic configuration wrap_settings();
+    configuration result = press_settings();
+    result.track = 1'b0;
+    return result;
+  endfunction
+
+  // pages without a base up to the page count number, modulo 256. Each has one one-beat line and is ended by the
+  // next page's start, so that a page costs a single line and its gap
+  task automatic blank_pages(int number, ref int index);
+    page_image blank = new(221, 2, 1);
+    blank.expect_base = 1'b0;
+    blank.blank_scan = 1'b1;
+    blank.end_with_eop = 1'b0;
+    blank.set_line(0, LINE_SHORT, 0, MIN_LINE_GAP);
+    while (model.pages % 256 != number) begin
+      drive_page(blank, index);
+      index++;
+    end
+  endtask
+
+  // the page table's two entries are written alternately from the core reset on, so the parity of the takes before
+  // the anchor decides which entry keeps its length; a one-line page is taken first to set it
+  task automatic take_anchor(page_image anchor, page_image filler, bit odd, ref int index, output int number,
+                             output longint passed);
+    longint since;
+    if (model.taken % 2 != int'(odd)) begin
+      set_next_page(model.pages % 256);
+      since = cycle;
+      arm_base(filler);
+      wait_taken(filler);
+      wait_reference(filler, 0, 0, since);
+      drive_page(filler, index);
+      index++;
+    end
+    number = model.pages % 256;
+    set_next_page(number);
+    since = cycle;
+    arm_base(anchor);
+    wait_taken(anchor);
+    wait_reference(anchor, 0, 1, since);
+    drive_page(anchor, index);
+    index++;
+
+    // the next page passes the anchor
+    blank_pages((number + 2) % 256, index);
+    passed = page_start_cycle;
+  endtask
+
+  // after the pass the fetcher reads nothing more of the anchor, only the runs of a line whose index entry came
+  // before it
+  localparam int PASS_SLACK = 32;
+
+  task automatic check_passed_reads(page_image image, longint passed);
+    bit [31:0] address;
+    int line;
+    bit started;
+    int late_runs;
+    late_runs = 0;
+    foreach (watched_address[k]) begin
+      if (watched_cycle[k] <= passed + PASS_SLACK)
+        continue;
+      address = watched_address[k];
+      line = -1;
+      for (int n = 0; n < image.lines; n++)
+        if (address >= image.run_address[n] && address < image.run_address[n] + 32'(8 * image.run_words[n]))
+          line = n;
+      started = 1'b0;
+      if (line >= 0)
+        for (int j = 0; j < k; j++)
+          if (watched_address[j] == image.index_address[line] && watched_cycle[j] <= passed + PASS_SLACK)
+            started = 1'b1;
+      if (!started)
+        fail($sformatf("read of 0x%08h in the passed page's band list %0d cycles after the pass%s", address,
+                       watched_cycle[k] - passed, line < 0 ? "" : $sformatf(", runs of line %0d", line)));
+      else
+        late_runs++;
+    end
+    $display("passed page: %0d reads of its band list, %0d of them runs of a started line after the pass",
+             watched_address.size(), late_runs);
+    watch_first = '0;
+    watch_last = '0;
+    watched_address.delete();
+    watched_cycle.delete();
+  endtask
+
+  task automatic check_take(page_image image, int takes_before, string what);
+    bit [31:0] value;
+    repeat (40) @(posedge hclk);
+    reg_read(ADDR_STATUS, value);
+    expect_equal(value[0], 1'b1, $sformatf("STATUS.NEXT_TAKEN for %s", what));
+    expect_equal(value[5], 1'b0, $sformatf("STATUS.NEXT_DISCARDED for %s", what));
+    if (model.taken != takes_before + 1)
+      fail($sformatf("stimulus: the model did not take %s", what));
+    reg_read(ADDR_COMMAND, value);
+    expect_equal(value[1], 1'b0, $sformatf("COMMAND.NEXT_ARMED for %s", what));
+    reg_expect(ADDR_CUR_BASE, image.base, $sformatf("CUR_BASE for %s", what));
+    reg_write(ADDR_STATUS, 32'd1);
+  endtask
+
+  // REG_NOW in the long gap after a line, once the snapshot has caught up with the line end
+  task automatic expect_reg_now(int index, int line, int beats, string what);
+    bit [31:0] value;
+    bit [31:0] wanted;
+    wait_camera(index, line, beats - 1);
+    repeat (100) @(posedge hclk);
+    if (camera_page != index || camera_line != line)
+      fail($sformatf("stimulus: the gap after line %0d ended before REG_NOW was read", line));
+    wanted = model.reg_now_word();
+    reg_read(ADDR_REG_NOW, value);
+    if (value != wanted)
+      fail($sformatf("REG_NOW %s: 0x%08h (line %0d v %0d h %0d), expected line %0d v %0d h %0d", what, value,
+                     value[31:16], $signed(value[7:0]), $signed(value[15:8]), wanted[31:16], $signed(wanted[7:0]),
+                     $signed(wanted[15:8])));
+  endtask
+
+  // the centre reference of each compared line is ready by the render bound before the line's first beat, with the
+  // page rendered from line start on after the base written at wrap_since
+  longint wrap_since = 0;
+
+  task automatic expect_ready_lines(page_image image, int index, int first, int last, int v, int start);
+    longint bound;
+    for (int n = first; n <= last; n++) begin
+      wait_camera(index, n, 0);
+      bound = reference_ready_bound(image, start, n + v, wrap_since);
+      if (bound < 0 || bound + READY_GUARD > cycle)
+        fail($sformatf("stimulus: reference line %0d not ready by the first beat of scan line %0d", n + v, n));
+    end
+  endtask
+
+  // page 256 pages after the anchor follows the blank page before it back to back, and its base is written in
+  // that page's long middle line. The base is taken, not discarded as the anchor's, and the page is judged by its
+  // own length. The anchor's length goes to the second page-table entry, which the tracker looks up first, so a
+  // length kept past the pass would win over the page's own
+  task automatic test_wrap_base_before();
+    configuration source = wrap_settings();
+    page_image filler = narrow_page(231, 6, 1, 2);
+    page_image anchor = narrow_page(232, 12, 16, 2);
+    page_image previous = new(233, 2, 3);
+    page_image again = narrow_page(234, 2, 4, 6);
+    bit [31:0] address;
+    bit [31:0] value;
+    int index;
+    int number;
+    int takes;
+    int compared;
+    int underruns;
+    longint passed;
+    set_watchdog(40);
+    anchor.add_blob(0, 1, 36, 55, MISSING_INK);
+    previous.expect_base = 1'b0;
+    previous.blank_scan = 1'b1;
+    previous.set_line(0, LINE_SHORT, 0, MIN_LINE_GAP);
+    previous.set_line(2, LINE_SHORT, 0, MIN_LINE_GAP);
+    again.set_line(1, LINE_SHORT, 63, 800);
+    again.add_blob(0, 3, 68, 87, MISSING_INK);
+    again.add_blob(1, 2, 100, 120, EXTRA_INK);
+    address = filler.build(memory, 32'h7c40_0000);
+    address = anchor.build(memory, address);
+    watch_first = anchor.base;
+    watch_last = address;
+    void'(again.build(memory, address));
+    use_settings(source);
+    load_registers(source);
+    apply_registers();
+    clear_status();
+    index = camera_page + 1;
+    take_anchor(anchor, filler, 1'b1, index, number, passed);
+    blank_pages((number + 255) % 256, index);
+
+    fork
+      begin
+        wait_camera(index, 1, 20);
+        set_next_page(number);
+        takes = model.taken;
+        wrap_since = cycle;
+        arm_base(again);
+        check_take(again, takes, "a base with the passed anchor's number, written in the page before");
+      end
+    join_none
+    drive_page(previous, index);
+    index++;
+    compared = model.compared_lines;
+    underruns = model.underruns;
+    fork
+      expect_ready_lines(again, index, 0, 3, 0, 0);
+      expect_reg_now(index, 1, 64, "in page 256 pages after the anchor");
+    join_none
+    drive_page(again, index);
+    index++;
+    if (model.compared_lines - compared != again.lines || model.underruns != underruns)
+      fail($sformatf("stimulus: %0d lines compared and %0d underruns on the page, %0d and 0 planned",
+                     model.compared_lines - compared, model.underruns - underruns, again.lines));
+    repeat (200) @(posedge hclk);
+    reg_read(ADDR_LINE_COUNTS, value);
+    expect_equal(value[15:0], model.underruns % 65536, "LINE_COUNTS.UNDERRUNS after page 256 pages after the anchor");
+    check_passed_reads(anchor, passed);
+  endtask
+
+  // page 256 pages after the anchor starts without a base, at a V0 applied during the page before, and gets its
+  // base in its first line. The anchor's length goes to the first page-table entry
+  task automatic test_wrap_late_base();
+    configuration source = wrap_settings();
+    configuration moved;
+    page_image filler = narrow_page(241, 6, 1, 2);
+    page_image anchor = narrow_page(242, 12, 16, 2);
+    page_image previous = new(243, 2, 2);
+    page_image late = narrow_page(244, 2, 8, 5);
+    bit [31:0] address;
+    bit [31:0] value;
+    int index;
+    int number;
+    int takes;
+    int compared;
+    int underruns;
+    longint passed;
+    set_watchdog(40);
+    moved = source.copy();
+    moved.v0 = 1;
+    anchor.add_blob(0, 1, 36, 55, MISSING_INK);
+    previous.expect_base = 1'b0;
+    previous.blank_scan = 1'b1;
+    previous.set_line(0, LINE_SHORT, 0, 1000);
+    previous.set_line(1, LINE_SHORT, 0, MIN_LINE_GAP);
+    late.expect_base = 1'b0;
+    late.constant_truth(1, 0);
+    late.set_line(0, LINE_SHORT, 511, 3800);
+    late.add_blob(1, 4, 68, 87, MISSING_INK);
+    late.add_blob(2, 5, 100, 120, EXTRA_INK);
+    address = filler.build(memory, 32'h7d80_0000);
+    address = anchor.build(memory, address);
+    watch_first = anchor.base;
+    watch_last = address;
+    void'(late.build(memory, address));
+    use_settings(source);
+    load_registers(source);
+    apply_registers();
+    clear_status();
+    index = camera_page + 1;
+    take_anchor(anchor, filler, 1'b0, index, number, passed);
+    blank_pages((number + 255) % 256, index);
+
+    // V0 moves while the page before is in progress, whose number the anchor had as the page after it
+    fork
+      begin
+        wait_camera(index, 0, 0);
+        reg_write(ADDR_REG_INIT, moved.reg_init_word());
+        apply_registers();
+        use_settings(moved);
+        if (camera_line != 0)
+          fail("stimulus: V0 was not applied in the first gap of the page before");
+      end
+    join_none
+    drive_page(previous, index);
+    index++;
+
+    compared = model.compared_lines;
+    underruns = model.underruns;
+    fork
+      begin
+        wait_camera(index, 0, 30);
+        set_next_page(number);
+        takes = model.taken;
+        wrap_since = cycle;
+        arm_base(late);
+        check_take(late, takes, "a late base with the passed anchor's number");
+      end
+      expect_reg_now(index, 0, 512, "at V0 = 1 in page 256 pages after the anchor");
+      expect_ready_lines(late, index, 1, 4, 1, 0);
+    join_none
+    drive_page(late, index);
+    index++;
+    if (model.compared_lines - compared != 4 || model.underruns - underruns != 1)
+      fail($sformatf("stimulus: %0d lines compared and %0d underruns on the late page, 4 and 1 planned",
+                     model.compared_lines - compared, model.underruns - underruns));
+    repeat (200) @(posedge hclk);
+    reg_read(ADDR_LINE_COUNTS, value);
+    expect_equal(value[15:0], model.underruns % 65536, "LINE_COUNTS.UNDERRUNS after the late page");
+    check_passed_reads(anchor, passed);
+    reg_write(ADDR_REG_INIT, source.reg_init_word());
+    apply_registers();
+    use_settings(source);
+  endtask
+
+  // hresetn in mid-traffic between the anchor and page 256 pages after it. That page starts without a base, counts
+  // its lines as underruns although the anchor's entry has a length shorter than the lines, and takes a late base
+  // several lines in, from which it is rendered
+  bit wrap_fabric_done = 1'b0;
+
+  task automatic fabric_reset_in_ramp(configuration source);
+    bit [31:0] value;
+    bit error;
+    ahb_acquire();
+    @(posedge hclk);
+    #1;
+    hresetn <= 1'b0;
+    repeat (5) @(posedge hclk);
+    #1;
+
+    // a write whose address phase is in the first cycle after the release
+    hresetn <= 1'b1;
+    ahb_cycle(1'b1, ADDR_NEXT_PAGE, 3'd2, 32'h0000_00c3, value, error);
+    if (error)
+      fail("NEXT_PAGE write after the fabric reset answered ERROR");
+    ahb_lock = 1'b0;
+    reg_expect(ADDR_NEXT_PAGE, 32'h0000_00c3, "NEXT_PAGE written as the fabric reset ended");
+    next_page = 8'hc3;
+    reg_expect(ADDR_CTRL, 32'd0, "CTRL after a fabric reset between the anchor and its number");
+    repeat (40) @(posedge hclk);
+    reg_read(ADDR_STATUS, value);
+    expect_equal(value[3:2], 2'b10, "STATUS configured and reset bits after a fabric reset");
+    expect_equal(value[6:5], 2'b00, "STATUS.NEXT_DISCARDED and RECORD_DROPPED after a fabric reset");
+    expect_equal(value[1:0], 2'b00, "STATUS.AXI_ERROR and NEXT_TAKEN after a fabric reset");
+    fold_sticky();
+    discard_sticky = 1'b0;
+    drop_sticky = 1'b0;
+    if (error_beats != 0)
+      error_beats_cleared = 1'b1;
+    load_registers(source);
+    apply_registers();
+    wrap_fabric_done = 1'b1;
+  endtask
+
+  task automatic test_wrap_fabric_reset();
+    configuration source = wrap_settings();
+    page_image filler = narrow_page(251, 6, 1, 2);
+    page_image anchor = narrow_page(252, 12, 2, 2);
+    page_image previous = new(253, 2, 2);
+    page_image deep = narrow_page(254, 2, 12, 8);
+    bit [31:0] address;
+    bit [31:0] value;
+    int index;
+    int number;
+    int takes;
+    int compared;
+    int underruns;
+    longint passed;
+    set_watchdog(40);
+    anchor.add_blob(0, 1, 36, 55, MISSING_INK);
+    previous.expect_base = 1'b0;
+    previous.blank_scan = 1'b1;
+    previous.set_line(0, LINE_SHORT, 0, MIN_LINE_GAP);
+    previous.set_line(1, LINE_SHORT, 0, MIN_LINE_GAP);
+    deep.expect_base = 1'b0;
+    deep.set_line(4, LINE_SHORT, 511, 3300);
+    deep.add_blob(0, 7, 68, 87, MISSING_INK);
+    deep.add_blob(6, 7, 100, 120, EXTRA_INK);
+    address = filler.build(memory, 32'h7e00_0000);
+    address = anchor.build(memory, address);
+    watch_first = anchor.base;
+    watch_last = address;
+    void'(deep.build(memory, address));
+    for (int n = 0; n < 3; n++)
+      header_reads[deep.index_address[n][31:3]] = 0;
+    use_settings(source);
+    load_registers(source);
+    apply_registers();
+    clear_status();
+    index = camera_page + 1;
+    take_anchor(anchor, filler, 1'b0, index, number, passed);
+
+    wrap_fabric_done = 1'b0;
+    blank_pages((number + 128) % 256, index);
+    fork
+      begin
+        wait_camera(index, 0, 0);
+        fabric_reset_in_ramp(source);
+      end
+    join_none
+    blank_pages((number + 255) % 256, index);
+    if (!wrap_fabric_done)
+      fail("stimulus: the fabric reset did not finish before page 256 pages after the anchor");
+    drive_page(previous, index);
+    index++;
+
+    compared = model.compared_lines;
+    underruns = model.underruns;
+    fork
+      begin
+        wait_camera(index, 4, 30);
+        set_next_page(number);
+        takes = model.taken;
+        wrap_since = cycle;
+        arm_base(deep);
+        check_take(deep, takes, "a late base several lines into the page with the passed anchor's number");
+      end
+      expect_reg_now(index, 4, 512, "after the late take several lines in");
+      expect_ready_lines(deep, index, 5, 7, 0, 3);
+    join_none
+    drive_page(deep, index);
+    index++;
+    if (model.compared_lines - compared != 3 || model.underruns - underruns != 5)
+      fail($sformatf("stimulus: %0d lines compared and %0d underruns on the deep page, 3 and 5 planned",
+                     model.compared_lines - compared, model.underruns - underruns));
+    repeat (200) @(posedge hclk);
+    reg_read(ADDR_LINE_COUNTS, value);
+    expect_equal(value[15:0], model.underruns % 65536, "LINE_COUNTS.UNDERRUNS after the deep page");
+    for (int n = 0; n < 3; n++)
+      expect_equal(header_reads[deep.index_address[n][31:3]], 0,
+                   $sformatf("reads of the index entry of line %0d, above the late start line", n));
+    check_passed_reads(anchor, passed);
+  endtask
+
+  // rst_n while the fetcher's page has passed. Pages count from 0 again after it, so the first page has the number
+  // of the passed page from before the reset, and its base is taken and compared, while the page after it, without
+  // a base, is all underruns
+  bit wrap_reset_done = 1'b0;
+
+  task automatic core_reset_between(string what);
+    bit [31:0] value;
+    bit error;
+    rst_n = 1'b0;
+    camera_ignored = 1'b1;
+    reset_model();
+    repeat (20) @(posedge clk);
+
+    // a read whose address phase is in the first cycle after the release
+    ahb_acquire();
+    @(posedge hclk);
+    #(4.7);
+    rst_n = 1'b1;
+    @(posedge hclk);
+    #1;
+    ahb_cycle(1'b0, ADDR_PAGE_COUNTS, 3'd2, 32'd0, value, error);
+    ahb_lock = 1'b0;
+    if (error || value != 0)
+      fail($sformatf("PAGE_COUNTS read as the core reset %s ended: 0x%08h%s", what, value, error ? ", ERROR" : ""));
+    do begin
+      repeat (16) @(posedge hclk);
+      reg_read(ADDR_STATUS, value);
+    end while (value[2] || !value[3]);
+    reg_expect(ADDR_NEXT_PAGE, 32'd0, $sformatf("NEXT_PAGE after the core reset %s", what));
+    wrap_reset_done = 1'b1;
+  endtask
+
+  task automatic test_wrap_core_reset();
+    configuration source = wrap_settings();
+    page_image anchor = narrow_page(261, 12, 16, 2);
+    page_image cut = new(262, 2, 2);
+    page_image fresh = narrow_page(263, 2, 4, 4);
+    page_image empty = narrow_page(264, 2, 1, 3);
+    bit [31:0] address;
+    bit [31:0] value;
+    int index;
+    int number;
+    int takes;
+    longint passed;
+    longint since;
+    set_watchdog(40);
+    anchor.add_blob(0, 1, 36, 55, MISSING_INK);
+    cut.expect_base = 1'b0;
+    cut.blank_scan = 1'b1;
+    cut.set_line(0, LINE_SHORT, 511, MIN_LINE_GAP);
+    cut.set_line(1, LINE_SHORT, 0, MIN_LINE_GAP);
+    fresh.add_blob(0, 3, 68, 87, MISSING_INK);
+    fresh.add_blob(1, 2, 100, 120, EXTRA_INK);
+    fresh.set_line(1, LINE_SHORT, 63, 800);
+    empty.expect_base = 1'b0;
+    empty.add_blob(0, 2, 36, 55, MISSING_INK);
+    address = anchor.build(memory, 32'h7f00_0000);
+    void'(fresh.build(memory, address));
+    use_settings(source);
+    load_registers(source);
+    apply_registers();
+    wrap_reset_done = 1'b0;
+    core_reset_between("before the anchor");
+    clear_status();
+    index = camera_page + 1;
+    take_anchor(anchor, anchor, 1'b0, index, number, passed);
+    if (number != 0)
+      fail($sformatf("stimulus: the anchor is page %0d after a core reset", number));
+
+    wrap_reset_done = 1'b0;
+    fork
+      begin
+        wait_camera(index, 0, 200);
+        core_reset_between("in mid-line while the anchor has passed");
+      end
+    join_none
+    drive_page(cut, index);
+    index++;
+    while (!wrap_reset_done)
+      @(posedge hclk);
+    clear_status();
+
+    takes = model.taken;
+    since = cycle;
+    arm_base(fresh);
+    check_take(fresh, takes, "a base after a core reset with the number of the page passed before it");
+    wait_reference(fresh, 0, 2, since);
+    fork
+      expect_reg_now(index, 1, 64, "in the first page after the core reset");
+    join_none
+    drive_page(fresh, index);
+    index++;
+    drive_page(empty, index);
+    index++;
+    if (model.pages != 2 || model.underruns != empty.scan_lines || model.compared_lines == 0)
+      fail($sformatf("stimulus: %0d pages and %0d underruns after the core reset, 2 and %0d planned", model.pages,
+                     model.underruns, empty.scan_lines));
+    repeat (200) @(posedge hclk);
+    reg_read(ADDR_LINE_COUNTS, value);
+    expect_equal(value[15:0], model.underruns, "LINE_COUNTS.UNDERRUNS after the core reset");
+  endtask
+
+  // the memory holds back the anchor's last line from before the pass until its page number is in progress again,
+  // so the fetcher still has bursts of that line to issue. The anchor is no longer the fetcher's page, so a base for
+  // the page after it is taken at once
+  bit wrap_stall_done = 1'b0;
+
+  task automatic test_wrap_read_stall();
+    configuration source = wrap_settings();
+    page_image anchor = new(271, 4, 2);
+    page_image again = new(272, 2, 2);
+    page_image next = narrow_page(273, 6, 4, 3);
+    bit [31:0] address;
+    bit [31:0] last_word;
+    bit [31:0] value;
+    int index;
+    int wrapped;
+    int number;
+    int takes;
+    int compared;
+    int underruns;
+    longint passed;
+    longint since;
+    longint released;
+    set_watchdog(40);
+    anchor.add_blob(0, 1, 36, 55, MISSING_INK);
+    anchor.set_line(0, LINE_SHORT, 63, MIN_LINE_GAP);
+    anchor.set_line(1, LINE_SHORT, 63, MIN_LINE_GAP);
+    again.expect_base = 1'b0;
+    again.blank_scan = 1'b1;
+    again.set_line(0, LINE_SHORT, 63, 1500);
+    again.set_line(1, LINE_SHORT, 0, MIN_LINE_GAP);
+    next.add_blob(0, 2, 68, 87, MISSING_INK);
+    next.add_blob(1, 2, 100, 120, EXTRA_INK);
+    address = anchor.build(memory, 32'h7f80_0000);
+    watch_first = anchor.base;
+    watch_last = address;
+    void'(next.build(memory, address));
+    if (anchor.run_words[3] <= 8 * MAX_BURSTS)
+      fail($sformatf("stimulus: the anchor's last line has %0d run words, too few to outlast the bursts in flight",
+                     anchor.run_words[3]));
+    last_word = anchor.run_address[3] + 32'(8 * (anchor.run_words[3] - 1));
+    held_address = anchor.run_address[3];
+    hold_reads = 1'b1;
+    use_settings(source);
+    load_registers(source);
+    apply_registers();
+    clear_status();
+    index = camera_page + 1;
+    take_anchor(anchor, anchor, 1'(model.taken % 2), index, number, passed);
+
+    // the held burst heads the read queue, and the line's last run word is still to be requested
+    blank_pages(number, index);
+    if (bursts.size() == 0 || bursts[0].address != held_address)
+      fail("stimulus: the anchor's first run burst of line 3 is not held at the head of the reads");
+    foreach (bursts[k])
+      if (last_word >= bursts[k].address && last_word < bursts[k].address + 32'(8 * bursts[k].beats))
+        fail("stimulus: the anchor's last run burst was requested before the page numbers came round");
+
+    wrapped = index;
+    wrap_stall_done = 1'b0;
+    compared = model.compared_lines;
+    underruns = model.underruns;
+    fork
+      begin
+        wait_camera(wrapped, 0, 30);
+        set_next_page((number + 1) % 256);
+        takes = model.taken;
+        since = cycle;
+        arm_base(next);
+        check_take(next, takes, "the next page's base while a read of the passed anchor is held");
+        if (camera_page != wrapped || camera_line != 0)
+          fail("stimulus: the take was not checked within the first line of page 256 pages after the anchor");
+        hold_reads = 1'b0;
+        released = cycle;
+        wrap_stall_done = 1'b1;
+      end
+    join_none
+    drive_page(again, index);
+    index++;
+    while (!wrap_stall_done)
+      @(posedge clk);
+
+    // the anchor's started line still finishes, then the next page is rendered and compared
+    wait_reference(next, 0, 2, since);
+    if (!beat_arrival.exists(last_word[31:3]) || beat_arrival[last_word[31:3]] < released)
+      fail("the passed anchor's started line was not read to its end after the held burst");
+    drive_page(next, index);
+    index++;
+    if (model.compared_lines - compared != next.scan_lines || model.underruns - underruns != 1)
+      fail($sformatf("stimulus: %0d lines compared and %0d underruns after the held read, %0d and 1 planned",
+                     model.compared_lines - compared, model.underruns - underruns, next.scan_lines));
+    repeat (200) @(posedge hclk);
+    reg_read(ADDR_LINE_COUNTS, value);
+    expect_equal(value[15:0], model.underruns % 65536, "LINE_COUNTS.UNDERRUNS after the held read");
+    check_passed_reads(anchor, passed);
+  endtask
+
   // two writes whose address phases lie gap fabric cycles apart
   task automatic write_pair(bit [11:0] first_address, bit [31:0] first_data, bit [11:0] second_address,
                             bit [31:0] second_data, int gap);
