--- a/rtl/top/pxi_axi_slave.sv
+++ b/rtl/top/pxi_axi_slave.sv
@@ -29,7 +29,7 @@
   output logic        register_write,
   output logic [15:2] register_write_address,
   output logic [15:0] register_write_data,
-  output logic [1:0]  register_write_strobe,
+  output logic [3:0]  register_write_strobe,
   input  logic        register_write_hit,
   output logic [15:2] register_read_address,
   input  logic [31:0] register_read_data,
@@ -106,7 +106,7 @@
   assign register_write         = slave_state == SLAVE_WRITE && have_address && have_data && !write_is_table;
   assign register_write_address = write_address[15:2];
   assign register_write_data    = write_data[15:0];
-  assign register_write_strobe  = write_strobe[1:0];
+  assign register_write_strobe  = write_strobe;
   assign register_read_address  = read_address[15:2];
 
   // Transfers
--- a/rtl/top/pxi_clock_reset.sv
+++ b/rtl/top/pxi_clock_reset.sv
@@ -8,6 +8,7 @@
   input  logic s_axi_aresetn,
   input  logic test_mode,
   output logic cfg_clk,
+  output logic cfg_edge,
   output logic core_rst_n,
   output logic cfg_rst_n
 );
@@ -33,6 +34,9 @@
     end
   end
 
+  // The next clk edge is also a cfg_clk edge
+  assign cfg_edge = divider;
+
   pxi_clock_gate u_cfg_clock_gate (
     .clk         (clk),
     .enable      (divider),
--- a/rtl/top/pxi_line_control.sv
+++ b/rtl/top/pxi_line_control.sv
@@ -45,7 +45,11 @@
 
   // Status
   output logic        idle,
-  output logic [15:0] dropped
+  output logic [15:0] dropped,
+
+  // Registers
+  input  logic        dropped_clear,
+  input  logic        cfg_edge
 );
 
   typedef enum logic [1:0] {
@@ -87,6 +91,8 @@
   logic        frame_opens;
   logic [15:0] frame_next;
   logic [1:0]  drop_events;
+  logic        clear_now;
+  logic [15:0] dropped_base;
   logic [16:0] dropped_sum;
 
   // Start decision
@@ -223,13 +229,18 @@
   end
 
   // Dropped lines
-  assign drop_events = (taken && drop) ? 2'd1 : (cancel_counted ? cancel_count : 2'd0);
-  assign dropped_sum = {1'b0, dropped} + {15'd0, drop_events};
+  // A clear from the register unit lasts a whole cfg_clk cycle, so it is
+  // taken at the one clk edge that ends that cycle. A drop at that edge is
+  // counted after the clear.
+  assign drop_events  = (taken && drop) ? 2'd1 : (cancel_counted ? cancel_count : 2'd0);
+  assign clear_now    = dropped_clear && cfg_edge;
+  assign dropped_base = clear_now ? 16'd0 : dropped;
+  assign dropped_sum  = {1'b0, dropped_base} + {15'd0, drop_events};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dropped <= '0;
-    end else if (drop_events != 2'd0) begin
+    end else if (clear_now || drop_events != 2'd0) begin
       dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
     end
   end
--- a/rtl/top/pxi_registers.sv
+++ b/rtl/top/pxi_registers.sv
@@ -11,7 +11,7 @@
   input  logic        write_enable,
   input  logic [15:2] write_address,
   input  logic [15:0] write_data,
-  input  logic [1:0]  write_strobe,
+  input  logic [3:0]  write_strobe,
   output logic        write_hit,
   input  logic [15:2] read_address,
   output logic [31:0] read_data,
@@ -22,6 +22,7 @@
   input  logic        period_valid,
   input  logic [23:0] period,
   input  logic [15:0] dropped,
+  output logic        dropped_clear,
 
   // Configuration
   output logic        enable,
@@ -87,6 +88,13 @@
   end
 
   // ----------------------------------------------------------------
+  // Dropped-line count clear
+  // ----------------------------------------------------------------
+
+  // Any byte strobe clears the whole count, and the data is ignored
+  assign dropped_clear = write_enable && write_in_range && write_word == WORD_DROPPED && write_strobe != 4'd0;
+
+  // ----------------------------------------------------------------
   // Line parameters
   // ----------------------------------------------------------------
 
--- a/rtl/top/pxi_top.sv
+++ b/rtl/top/pxi_top.sv
@@ -66,6 +66,7 @@
   // ----------------------------------------------------------------
 
   logic                  cfg_clk;
+  logic                  cfg_edge;
   logic                  core_rst_n;
   logic                  cfg_rst_n;
 
@@ -76,7 +77,7 @@
   logic                  register_write;
   logic [15:2]           register_write_address;
   logic [15:0]           register_write_data;
-  logic [1:0]            register_write_strobe;
+  logic [3:0]            register_write_strobe;
   logic                  register_write_hit;
   logic [15:2]           register_read_address;
   logic [31:0]           register_read_data;
@@ -103,6 +104,7 @@
 
   logic                  idle;
   logic [15:0]           dropped;
+  logic                  dropped_clear;
   logic [23:0]           period;
   logic                  period_valid;
 
@@ -200,6 +202,7 @@
     .s_axi_aresetn (s_axi_aresetn),
     .test_mode     (test_mode),
     .cfg_clk       (cfg_clk),
+    .cfg_edge      (cfg_edge),
     .core_rst_n    (core_rst_n),
     .cfg_rst_n     (cfg_rst_n)
   );
@@ -314,6 +317,7 @@
     .period_valid     (period_valid),
     .period           (period),
     .dropped          (dropped),
+    .dropped_clear    (dropped_clear),
     .enable           (enable),
     .invert_direction (invert_direction),
     .phase_delay      (phase_delay),
@@ -409,7 +413,9 @@
     .read_sof          (read_sof),
     .merge_empty       (merge_empty),
     .idle              (idle),
-    .dropped           (dropped)
+    .dropped           (dropped),
+    .dropped_clear     (dropped_clear),
+    .cfg_edge          (cfg_edge)
   );
 
   // ----------------------------------------------------------------
