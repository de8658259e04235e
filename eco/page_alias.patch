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
