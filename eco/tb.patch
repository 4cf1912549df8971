--- a/tb/pxi_top_tb.sv
+++ b/tb/pxi_top_tb.sv
@@ -12,6 +12,7 @@
   localparam int MAX_LINES       = 256;
   localparam int MAX_ACCESSES    = 4096;
   localparam int MAX_CORE_EVENTS = 1024;
+  localparam int MAX_DROP_ROWS   = 1024;
   localparam int LINE_WORDS      = 4096;
   localparam int SETUP_GAP       = 16;
   localparam int LATE_LIMIT      = 40;
@@ -32,6 +33,7 @@
   localparam logic [7:0] AXI_READ       = 8'd2;
   localparam logic [7:0] AXI_WRITE_READ = 8'd3;
   localparam logic [7:0] AXI_SETUP_DONE = 8'd4;
+  localparam logic [7:0] AXI_AIMED      = 8'd5;
 
   localparam logic [7:0] FLAG_TIMED        = 8'h01;
   localparam logic [7:0] FLAG_MAY_DISCARD  = 8'h02;
@@ -44,6 +46,17 @@
   localparam logic [31:0] PARAM_STRICT   = 32'h1;
   localparam logic [31:0] PARAM_WORKLOAD = 32'h2;
 
+  localparam logic [13:0] DROPPED_WORD = 14'h0008;
+  localparam int          COUNT_LIMIT  = 65535;
+
+  localparam logic [7:0] COVER_MEET        = 8'h01;
+  localparam logic [7:0] COVER_MEET_TWO    = 8'h02;
+  localparam logic [7:0] COVER_EDGE_BEFORE = 8'h04;
+  localparam logic [7:0] COVER_SATURATED   = 8'h08;
+  localparam logic [7:0] COVER_DISCARDED   = 8'h10;
+  localparam logic [7:0] COVER_NO_STROBE   = 8'h20;
+  localparam logic [7:0] COVER_EDGE_AFTER  = 8'h40;
+
   // ----------------------------------------------------------------
   // Case data
   // ----------------------------------------------------------------
@@ -52,7 +65,8 @@
   logic [63:0]  core_events [MAX_CORE_EVENTS];
   logic [159:0] line_info   [MAX_LINES];
   logic [15:0]  line_words  [MAX_WORDS];
-  logic [31:0]  params      [8];
+  logic [63:0]  drop_rows   [MAX_DROP_ROWS];
+  logic [31:0]  params      [16];
 
   string       test;
   real         period_ns;
@@ -63,6 +77,8 @@
   logic        strict;
   logic        workload;
   int          end_time;
+  int          drop_row_count;
+  logic [7:0]  cover_wanted;
 
   // ----------------------------------------------------------------
   // Design
@@ -246,12 +262,18 @@
 
   initial begin
     string folder;
+    string root;
     if (!$value$plusargs("test=%s", test)) begin
       $display("BENCH FAIL no +test given");
       $fatal(1, "no test");
     end
-    folder = {"tests/cases/", test, "/"};
+    if (!$value$plusargs("cases=%s", root)) root = "tests/cases";
+    folder = {root, "/", test, "/"};
     for (int index = 0; index < 8; index++) params[index] = 'x;
+
+    // Entries from 7 on are absent from the release's cases and read 0 there.
+    // They can't be marked unknown, because the simulator makes 'x random.
+    for (int index = 7; index < 16; index++) params[index] = '0;
     $readmemh({folder, "params.hex"}, params);
     $readmemh({folder, "axi.hex"}, axi_events);
     $readmemh({folder, "core.hex"}, core_events);
@@ -270,9 +292,82 @@
     end_time     = params[6];
     $display("case %s: %0d lines, %0d accesses, %0d scanner events, end at %0d", test,
              line_count, access_count, core_count, end_time);
+
+    // drop list, present only where the case follows DROPPED itself
+    drop_row_count = params[7];
+    cover_wanted   = params[8][7:0];
+    if (drop_row_count > MAX_DROP_ROWS) begin
+      $display("BENCH FAIL %0d drop rows, at most %0d", drop_row_count, MAX_DROP_ROWS);
+      $fatal(1, "drop list");
+    end
+    if (drop_row_count > 0) begin
+      drop_rows[drop_row_count - 1] = '1;
+      $readmemh({folder, "drops.hex"}, drop_rows);
+      if (drop_rows[drop_row_count - 1] === '1) begin
+        $display("BENCH FAIL drop list of %s not read", test);
+        $fatal(1, "no drop list");
+      end
+    end
   end
 
   // ----------------------------------------------------------------
+  // Dropped-line count
+  // ----------------------------------------------------------------
+
+  // A drop row holds its first edge, the drops counted on each of its
+  // edges, the number of edges and the distance between them.
+  int         count_from;
+  logic [7:0] cover_seen;
+
+  function automatic int drops_between(input int first, input int last);
+    int total;
+    int start;
+    int amount;
+    int repeats;
+    int stride;
+    int low;
+    int high;
+    total = 0;
+    for (int row = 0; row < drop_row_count; row++) begin
+      start   = drop_rows[row][63:32];
+      amount  = drop_rows[row][31:24];
+      repeats = drop_rows[row][23:8];
+      stride  = drop_rows[row][7:0];
+      if (last < start || repeats == 0) continue;
+      if (stride == 0) begin
+        if (first <= start) total += amount;
+        continue;
+      end
+      low  = first <= start ? 0 : (first - start + stride - 1) / stride;
+      high = (last - start) / stride;
+      if (high > repeats - 1) high = repeats - 1;
+      if (high >= low) total += amount * (high - low + 1);
+    end
+    return total;
+  endfunction
+
+  function automatic int dropped_at(input int edge_number);
+    int total;
+    total = drops_between(count_from, edge_number);
+    return total > COUNT_LIMIT ? COUNT_LIMIT : total;
+  endfunction
+
+  // A clear takes effect on the edge that raises s_axi_bvalid, and a drop
+  // counted on that edge stays counted.
+  task automatic note_clear(input int edge_number);
+    int on_edge;
+    on_edge = drops_between(edge_number, edge_number);
+    if (on_edge == 1) cover_seen |= COVER_MEET;
+    if (on_edge == 2) cover_seen |= COVER_MEET_TWO;
+    if (drops_between(edge_number - 1, edge_number - 1) > 0) cover_seen |= COVER_EDGE_BEFORE;
+    if (drops_between(edge_number + 1, edge_number + 1) > 0) cover_seen |= COVER_EDGE_AFTER;
+    if (dropped_at(edge_number - 1) == COUNT_LIMIT) cover_seen |= COVER_SATURATED;
+    $display("DROPPED cleared at edge %0d, count was %0d, %0d drops on that edge", edge_number,
+             dropped_at(edge_number - 1), on_edge);
+    if (edge_number > count_from) count_from = edge_number;
+  endtask
+
+  // ----------------------------------------------------------------
   // Output checker
   // ----------------------------------------------------------------
 
@@ -447,6 +542,8 @@
     logic [1:0]  mode;
 
     error_count      = 0;
+    count_from       = 0;
+    cover_seen       = '0;
     epoch            = 0;
     skipped_in_epoch = 0;
     cycle            = 0;
@@ -548,6 +645,7 @@
             if (!core_events[next_core][0]) begin
               epoch++;
               skipped_in_epoch = 0;
+              if (int'(scenario) > count_from) count_from = scenario;
             end else if (open_count > 0) begin
               close_cut_line();
             end
@@ -592,6 +690,9 @@
 
   task automatic finish_case();
     if (open_count > 0) fail($sformatf("line of %0d words without pix_eol at the end", open_count));
+    if ((cover_seen & cover_wanted) != cover_wanted) begin
+      fail($sformatf("DROPPED cases %02h wanted, %02h seen", cover_wanted, cover_seen));
+    end
     for (int line = next_line; line < line_count; line++) begin
       if (!info_optional(line) && info_epoch(line) == epoch) begin
         fail($sformatf("line starting at %0d was not delivered by the end", info_start(line)));
@@ -622,6 +723,28 @@
   logic [31:0] sampled_rdata;
   logic [1:0]  sampled_rresp;
 
+  int          launch_edge;
+  int          first_edge;
+  int          response_edge;
+  int          data_edge;
+  int unsigned launch_cycle;
+  int unsigned bvalid_rise;
+  logic        bvalid_high;
+
+  // The configuration reset reaches the slave two edges after its pin, so
+  // s_axi_bvalid can still rise after a write is discarded. Every rise is
+  // kept here for the DROPPED clear.
+  initial begin
+    bvalid_rise = 0;
+    bvalid_high = 1'b0;
+  end
+
+  always @(posedge clk) begin
+    #1;
+    if (s_axi_bvalid === 1'b1 && !bvalid_high) bvalid_rise = cycle;
+    bvalid_high = s_axi_bvalid === 1'b1;
+  end
+
   always @(negedge clk) begin
     sampled_awready = s_axi_awready;
     sampled_wready  = s_axi_wready;
@@ -660,6 +783,11 @@
     read_data         = 'x;
     edges             = 0;
     held              = 0;
+    launch_edge       = int'(cycle - base);
+    launch_cycle      = cycle;
+    first_edge        = -1;
+    response_edge     = -1;
+    data_edge         = -1;
 
     if (!s_axi_aresetn) begin
       discarded = 1'b1;
@@ -679,12 +807,16 @@
     while (!(address_done && data_done && write_done && request_done && read_done)) begin
       @(posedge clk);
       #1;
+
+      if (do_read && data_edge < 0 && s_axi_rvalid === 1'b1) data_edge = int'(cycle - base);
+
       if (!s_axi_aresetn) begin
         discarded = 1'b1;
         break;
       end
       if (!s_axi_aclk) continue;
       edges++;
+      if (edges == 1) first_edge = int'(cycle - base);
 
       if (s_axi_awvalid && sampled_awready) begin
         address_done  = 1'b1;
@@ -750,6 +882,12 @@
     logic [31:0]  read_data;
     logic         read_before_write;
     logic [31:0]  wanted;
+    logic         do_write;
+    logic         do_read;
+    logic         to_dropped;
+    int           write_latency;
+    int           aim;
+    int           window_start;
 
     setup_done    = 1'b0;
     axi_done      = 1'b0;
@@ -763,6 +901,7 @@
     s_axi_arvalid = 1'b0;
     s_axi_rready  = 1'b0;
 
+    write_latency = -1;
     wait (power_on_done === 1'b1);
     for (int index = 0; index < access_count; index++) begin
       event_record      = axi_events[index];
@@ -781,6 +920,9 @@
         setup_done = 1'b1;
         continue;
       end
+      do_write   = kind == AXI_WRITE || kind == AXI_WRITE_READ || kind == AXI_AIMED;
+      do_read    = kind == AXI_READ || kind == AXI_WRITE_READ;
+      to_dropped = address[15:2] == DROPPED_WORD;
 
       // timed accesses start at their scenario edge
       if ((flags & FLAG_TIMED) != 0) begin
@@ -800,9 +942,39 @@
         end
       end
 
-      transfer(kind != AXI_READ, kind != AXI_WRITE, address, data, strobe, flags, discarded,
+      // Aimed write: its response is to rise on the first s_axi_aclk edge at
+      // or after the target edge plus the offset. The start is set back from
+      // there by the latency of the last write to DROPPED.
+      aim = 0;
+      if (kind == AXI_AIMED) begin
+        if (write_latency < 0) fail("aimed write before any write to DROPPED was answered");
+        aim = int'(expect_data) + int'(mask);
+        if (((aim - int'(cycle - base)) & 1) != (s_axi_aclk ? 0 : 1)) aim++;
+        if (int'(cycle - base) >= aim - write_latency - 1) begin
+          fail($sformatf("write aimed at edge %0d starts too late", aim));
+        end
+        while (int'(cycle - base) < aim - write_latency - 1) begin
+          @(posedge clk);
+          #1;
+        end
+      end
+
+      transfer(do_write, do_read, address, data, strobe, flags, discarded,
                write_resp, read_resp, read_data, read_before_write);
 
+      // DROPPED clears and their coverage
+      if (discarded) wait (s_axi_aresetn === 1'b1);
+      if (do_write && bvalid_rise > launch_cycle) response_edge = int'(bvalid_rise - base);
+      if (do_write && to_dropped) begin
+        if (strobe == 4'h0) cover_seen |= COVER_NO_STROBE;
+        else if (response_edge >= 0) note_clear(response_edge);
+        else if (discarded) cover_seen |= COVER_DISCARDED;
+        if (response_edge >= 0 && first_edge >= 0) write_latency = response_edge - first_edge;
+      end
+      if (kind == AXI_AIMED && response_edge != aim) begin
+        fail($sformatf("aimed write answered at edge %0d, aimed at %0d", response_edge, aim));
+      end
+
       if (discarded) begin
         if ((flags & FLAG_MAY_DISCARD) == 0) begin
           fail($sformatf("access %0d to %04h discarded by the configuration reset", index, address));
@@ -810,12 +982,24 @@
         wait (s_axi_aresetn === 1'b1);
         continue;
       end
-      if (kind != AXI_READ && write_resp !== expect_write_resp) begin
+      if (do_write && write_resp !== expect_write_resp) begin
         fail($sformatf("write of %08h to %04h strobe %h: response %0d, expected %0d", data,
                        address, strobe, write_resp, expect_write_resp));
       end
-      if (kind != AXI_WRITE) begin
+      if (do_read) begin
         wanted = expect_data + ((flags & FLAG_DROPPED) != 0 ? skipped_in_epoch : 0);
+
+        // The bench's own count, where the case gives a drop list. A read
+        // together with a write starts after the write's response.
+        if (drop_row_count > 0 && to_dropped) begin
+          window_start = kind == AXI_WRITE_READ ? response_edge : launch_edge;
+          if (dropped_at(window_start) != dropped_at(data_edge)) begin
+            fail($sformatf("DROPPED read from edge %0d to %0d spans a drop", window_start,
+                           data_edge));
+          end
+          wanted = dropped_at(data_edge);
+          $display("DROPPED read at edge %0d: %0d, expected %0d", data_edge, read_data, wanted);
+        end
         if (read_resp !== expect_read_resp || (read_data & mask) !== (wanted & mask)) begin
           fail($sformatf("read of %04h: data %08h response %0d, expected %08h response %0d",
                          address, read_data, read_resp, wanted, expect_read_resp));
