diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index bd36d47..58e3186 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -16,6 +16,7 @@ module cfg_regs
   input  logic        cfg_error,
   input  logic        late_start,
   input  logic        slot_lost,
+  input  logic        dump_overflow,
 
   // ACTIVE SETTINGS
   output logic        run,
@@ -74,7 +75,7 @@ module cfg_regs
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       error_flag <= 1'b0;
-    end else if (cfg_error || late_start || slot_lost) begin
+    end else if (cfg_error || late_start || slot_lost || dump_overflow) begin
       error_flag <= 1'b1;
     end else if (status_clear) begin
       error_flag <= 1'b0;
diff --git a/rtl/georgina_pkg.sv b/rtl/georgina_pkg.sv
index 74919b2..4ab8c2a 100644
--- a/rtl/georgina_pkg.sv
+++ b/rtl/georgina_pkg.sv
@@ -72,7 +72,7 @@ package georgina_pkg;
   localparam logic [7:0] RECORD_MARKER = 8'hA5;
 
   // TEST ACCESS PORT
-  localparam logic [31:0] IDCODE = 32'h1475_2001;
+  localparam logic [31:0] IDCODE = 32'h2475_2001;
   localparam int MBIST_MACROS = 10;
   localparam int MBIST_MACRO_STATUS_BITS = 10;
   localparam int MBIST_STATUS_BITS = 2 + MBIST_MACROS * MBIST_MACRO_STATUS_BITS;
diff --git a/rtl/pnr_core.sv b/rtl/pnr_core.sv
index 6f02473..a06cd0c 100644
--- a/rtl/pnr_core.sv
+++ b/rtl/pnr_core.sv
@@ -139,6 +139,7 @@ module pnr_core
   logic        status_clear;
   logic        cfg_error;
   logic        late_start;
+  logic        dump_overflow;
   logic        run;
   logic        ul_enable;
   logic        ul_t2b;
@@ -182,6 +183,7 @@ module pnr_core
     .cfg_error    (cfg_error),
     .late_start   (late_start),
     .slot_lost    (slot_lost),
+    .dump_overflow (dump_overflow),
     .run          (run),
     .ul_enable    (ul_enable),
     .ul_t2b       (ul_t2b),
@@ -698,6 +700,7 @@ module pnr_core
     .fold_enable  (integrating_s1),
     .start        (start_s1),
     .late_start   (late_start),
+    .dump_overflow (dump_overflow),
     .sum_i_a      (sum_i_a),
     .sum_q_a      (sum_q_a),
     .sum_p_a      (sum_p_a),
diff --git a/rtl/post_corr.sv b/rtl/post_corr.sv
index db64550..50721d3 100644
--- a/rtl/post_corr.sv
+++ b/rtl/post_corr.sv
@@ -26,6 +26,7 @@ module post_corr
   output logic                   fold_enable,       // slot at s1 is integrated if it carries a sample
   output logic                   start,             // slot at s1 starts an integration
   output logic                   late_start,
+  output logic                   dump_overflow,     // a channel's dump begins with a clamp in its record
 
   // CLOCK CORRELATOR SUMS
   input  logic [47:0]            sum_i_a,
@@ -526,6 +527,12 @@ module post_corr
   assign status_dump = state_q == DUMP;
   assign status_ready = cleared_q;
 
+  // CLAMP AT THE DUMP
+  // Channel A's dump begins as the sequencer leaves DRAIN, and channel B's as it turns from A's last word.
+  assign dump_overflow = ~mbist_hold & (((state_q == DRAIN) & (drain_count_q == 4'(DRAIN_CYCLES - 1)) & (|overflow[4:0])) |
+                                        ((state_q == DUMP) & fine_ready & ~channel_q & last_word & last_pass & last_component &
+                                         (|overflow[9:5])));
+
   // READ MERGE
   // One OR stage per floorplan band, then one for the three bands.
   always_ff @(posedge clk) begin
