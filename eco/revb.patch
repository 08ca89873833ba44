diff --git a/model/georgina_model.py b/model/georgina_model.py
index 2b917ac..bcb9f0f 100644
--- a/model/georgina_model.py
+++ b/model/georgina_model.py
@@ -492,6 +492,10 @@ class Georgina:
             accumulator = self.accumulator[channel]
             result = resolve(accumulator)
             flags = sum(accumulator.overflow[length] << bit for bit, length in enumerate(COMPONENTS))
+            # A clamp sets the error flag when its channel's dump begins. The slot model has no dump
+            # and sets it at the last slot, so a STATUS_CLEAR in the slots of the dump is not modelled.
+            if flags:
+                self.error_flag = True
             flags |= result["no_clock"] << 6
             ul = integration["ul"]
             dl = integration["dl"][channel]
diff --git a/model/test_model.py b/model/test_model.py
index 48beb72..6b9c2aa 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -8,7 +8,7 @@ import numpy as np
 
 import georgina_model as model
 
-CHECKS = ("crt", "autocorrelation", "composite", "fine_delay", "delay_recovery", "peak_clamp")
+CHECKS = ("crt", "autocorrelation", "composite", "fine_delay", "delay_recovery", "peak_clamp", "clamp_flag")
 
 
 # CRT AGAINST BRUTE FORCE
@@ -187,6 +187,41 @@ def check_peak_clamp(inject):
     return None
 
 
+# ERROR FLAG FROM A CLAMP
+
+def clamp_run(value, preset):
+    """Records and error flag of one short integration of a constant input on a frozen NCO."""
+    words = []
+    for name, data in (("INT_LENGTH", 64), ("CONTROL", 1), ("COMMIT", 8)):
+        words += model.packet_words(model.REGISTERS[name], data)
+    stop = model.packet_words(model.REGISTERS["CONTROL"], 0) + model.packet_words(model.REGISTERS["COMMIT"], 8)
+    frames = dict(enumerate(words))
+    frames.update(enumerate(stop, start=2 * 20))
+
+    slots = []
+    for slot in range(120):
+        entry = []
+        for index in range(2):
+            word = frames.get(2 * slot + index)
+            entry += [0, value & 0xFFF] if word is None else [1, word]
+        slots.append(tuple(entry))
+
+    chip = model.Georgina(preset)
+    records = chip.run(slots)
+    return records, chip.error_flag
+
+
+def check_clamp_flag(inject):
+    # Near the top of the range two full-scale samples on one word still fit and the third clamps.
+    preset = 0 if inject else 0x7FFFF000
+    for value, clamps in ((2047, True), (-2048, False)):
+        records, error_flag = clamp_run(value, preset)
+        flags = [record["fields"]["flags"] & 0x1F for record in records]
+        if len(records) != 2 or (flags == [0x1F, 0x1F]) != clamps or error_flag != clamps:
+            return f"input {value}: flags {flags}, error flag {error_flag}, expected a clamp {clamps}"
+    return None
+
+
 def main():
     parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
     parser.add_argument("--inject", choices=CHECKS, help="feed one check a bad input to show that it fails")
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
+  (* keep *) logic dump_overflow;  // kept through synthesis: the layout ECO cuts its cone here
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
diff --git a/tb/georgina_tb.sv b/tb/georgina_tb.sv
index fe59345..b072c0a 100644
--- a/tb/georgina_tb.sv
+++ b/tb/georgina_tb.sv
@@ -1,5 +1,10 @@
 `timescale 1ns/1ps
 
+// A copy of the bench that lives outside the project's root names its case folder.
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases/"
+`endif
+
 module georgina_tb;
 
   import georgina_tb_pkg::*;
@@ -97,6 +102,7 @@ module georgina_tb;
   // CLOCKS
   real smp_stretch = 0.0;
   real tck_stretch = 0.0;
+  int  lock_cycles = 0;                 // core cycles per slot while the sample clock follows clk_core
 
   initial begin : core_clock
     wait (clocks_running);
@@ -114,11 +120,15 @@ module georgina_tb;
     #(smp_phase);
     forever begin
       smp_clk = 1'b1;
-      #(smp_period / 2.0);
-      smp_clk = 1'b0;
-      #(smp_period / 2.0);
-      if (smp_stretch > 0.0) #(smp_stretch);
-      smp_stretch = 0.0;
+      if (lock_cycles > 0) begin
+        locked_period();
+      end else begin
+        #(smp_period / 2.0);
+        smp_clk = 1'b0;
+        #(smp_period / 2.0);
+        if (smp_stretch > 0.0) #(smp_stretch);
+        smp_stretch = 0.0;
+      end
     end
   end
 
@@ -169,6 +179,7 @@ module georgina_tb;
   int          noise_amplitude = 0;
   int          loop_amplitude = 0;
   logic [12:0] config_queue [$];        // {frame, word} in bus order
+  int          config_done_slot = 0;    // slot of the last configuration word sent
 
   int          bench_slot = 0;          // smp_clk rising edges so far
   real         grid_time = 0.0;         // last rising edge of a slot numbered 0 mod 5
@@ -231,6 +242,7 @@ module georgina_tb;
     logic [12:0] word;
     logic [25:0] line;
     bench_slot++;
+    if (lock_cycles > 0) rise_cycle[bench_slot] = core_cycles;
     release_edge_time = $realtime;
     if (bench_slot % 5 == 0) grid_time = $realtime;
     b_from_replay = 1'b0;
@@ -252,6 +264,7 @@ module georgina_tb;
       end
     end else if (config_queue.size() > 0) begin
       word = config_queue.pop_front();
+      if (config_queue.size() == 0) config_done_slot = bench_slot;
     end else begin
       word = {1'b0, background_word(1'b0)};
     end
@@ -261,13 +274,42 @@ module georgina_tb;
 
   always @(negedge smp_clk) begin : drive_b
     logic [12:0] word;
-    if (b_from_replay) word = replay_b;
-    else if (config_queue.size() > 0) word = config_queue.pop_front();
-    else word = {1'b0, background_word(1'b1)};
+    if (b_from_replay) begin
+      word = replay_b;
+    end else if (config_queue.size() > 0) begin
+      word = config_queue.pop_front();
+      if (config_queue.size() == 0) config_done_slot = bench_slot;
+    end else begin
+      word = {1'b0, background_word(1'b1)};
+    end
     #(launch_delay);
     {smp_frame, smp_data} = word;
   end
 
+  // LOCKED SAMPLE CLOCK
+  // Each rising edge comes LOCK_DELAY after a clk_core edge, so that every slot crosses the FIFO with the
+  // same latency. The edge of slot lock_slot can be held back by lock_extra core cycles and put on a chosen
+  // parity of the core cycle count, which fixes its phase against out_clk.
+  localparam real LOCK_DELAY = 2.0;
+  int     lock_slot = -1;
+  int     lock_extra = 0;
+  int     lock_parity = -1;
+  longint rise_cycle [int];
+
+  task automatic locked_period();
+    bit held;
+    @(posedge clk_core);
+    #(LOCK_DELAY);
+    smp_clk = 1'b0;
+    held = (bench_slot + 1 == lock_slot);
+    repeat (lock_cycles - 1 + (held ? lock_extra : 0)) @(posedge clk_core);
+    #(LOCK_DELAY);
+    if (held && lock_parity >= 0 && core_cycles % 2 != longint'(lock_parity)) begin
+      @(posedge clk_core);
+      #(LOCK_DELAY);
+    end
+  endtask
+
   // CONFIGURATION PACKETS
   task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
     logic [11:0] words [5];
@@ -518,6 +560,7 @@ module georgina_tb;
   // follow the flag within ERROR_LAG slots.
   localparam int ERROR_LAG = 48;
   bit error_flags [];
+  bit error_cleared [];
   bit error_check = 1'b0;
   int error_packets = 0;
   int error_clears = 0;
@@ -529,6 +572,7 @@ module georgina_tb;
     logic [11:0] word;
     bit frame;
     error_flags = new[stim_slots];
+    error_cleared = new[stim_slots];
     words = 0;
     skipping = 0;
     flag = 0;
@@ -557,6 +601,7 @@ module georgina_tb;
               error_packets++;
             end else if (packet[0][7:0] == REG_STATUS_CLEAR && packet[3][4]) begin
               flag = 0;
+              error_cleared[slot] = 1'b1;
               error_clears++;
             end
           end
@@ -572,18 +617,51 @@ module georgina_tb;
     return error_flags[position];
   endfunction
 
+  // A dump whose expected record reports a clamp sets the flag. Channel A's dump begins as sts_dump rises,
+  // so its clamp counts from there. Channel B's begins inside the dump, so the comparison waits until
+  // sts_dump falls. Both pins are read here in one go, so that they are of the same out_clk cycle.
+  int replay_dumps = 0;
+  bit replay_in_dump = 1'b0;
+  bit clamp_pending = 1'b0;
+
+  task automatic expect_flag_from(input int position);
+    int first;
+    first = (position < 0) ? 0 : (position < stim_slots) ? position : stim_slots - 1;
+    for (int slot = first; slot < stim_slots; slot++) begin
+      if (slot > first && error_cleared[slot]) break;
+      error_flags[slot] = 1'b1;
+    end
+  endtask
+
+  task automatic follow_dumps(input int position);
+    logic [7:0] flags_a, flags_b;
+    if (sts_dump === 1'b1 && !replay_in_dump) begin
+      replay_in_dump = 1'b1;
+      flags_a = (2 * replay_dumps < expect_records) ? record_byte(expected_record(2 * replay_dumps), 12) : 8'h00;
+      flags_b = (2 * replay_dumps + 1 < expect_records) ? record_byte(expected_record(2 * replay_dumps + 1), 12) : 8'h00;
+      replay_dumps++;
+      if (flags_a[4:0] != 5'd0) expect_flag_from(position - 2);
+      else if (flags_b[4:0] != 5'd0) clamp_pending = 1'b1;
+    end else if (sts_dump !== 1'b1 && replay_in_dump) begin
+      replay_in_dump = 1'b0;
+      if (clamp_pending) expect_flag_from(position - 2);
+      clamp_pending = 1'b0;
+    end
+  endtask
+
   always @(posedge smp_clk) begin : error_flag_check
     int position;
     bit stable, value;
     if (error_check && rst_n === 1'b1 && replay_index > 0) begin
       position = bench_slot - replay_first_slot;
+      follow_dumps(position);
       value = flag_at(position - ERROR_LAG);
-      stable = 1'b1;
+      stable = !clamp_pending;
       for (int j = position - ERROR_LAG; j < position; j++) if (flag_at(j) != value) stable = 1'b0;
       if (stable && (sts_error === 1'b1) != value) begin
         error_mismatches++;
         if (error_mismatches <= 3)
-          fail($sformatf("sts_error %b at stimulus slot %0d, packets decoded so far give %b", sts_error, position, value));
+          fail($sformatf("sts_error %b at stimulus slot %0d, packets and clamps so far give %b", sts_error, position, value));
       end
     end
   end
@@ -838,8 +916,8 @@ module georgina_tb;
     string stim_file, expect_file;
     int fd, bytes;
     case_name = name;
-    stim_file = {"tests/cases/", name, ".stim.hex"};
-    expect_file = {"tests/cases/", name, ".expect.hex"};
+    stim_file = {`CASE_FOLDER, name, ".stim.hex"};
+    expect_file = {`CASE_FOLDER, name, ".expect.hex"};
     fd = $fopen(stim_file, "r");
     if (fd == 0) begin
       fail({"missing ", stim_file});
@@ -863,6 +941,9 @@ module georgina_tb;
     end
     expect_records = bytes / RECORD_BYTES;
     decode_case_errors();
+    replay_dumps = 0;
+    replay_in_dump = 1'b0;
+    clamp_pending = 1'b0;
     for (int r = 0; r < expect_records; r++) begin
       string problems;
       problems = record_problems(expected_record(r), expect_mem[1 + r * RECORD_BYTES + 13][9:8] == 2'd0 &&
@@ -1088,6 +1169,282 @@ module georgina_tb;
     if (lost != 0) fail($sformatf("workload: %0d samples lost", lost));
   endtask
 
+  // REVISION B
+  // The saturate run's +preset_clear=7FFEC77F leaves every cleared word 80,000 below the top of the
+  // 32-bit range. With frozen NCOs all samples of a channel land on one word per component, so about
+  // forty full-scale positive samples clamp every component, and negative samples clamp none.
+  localparam int          TRIAL_LENGTH = 96;
+  localparam int          DUMP_READS = 2960;          // per channel: 16 L ceil(L / 8) over 23, 19, 15, 11, 7
+  localparam logic [31:0] IDCODE_REVISION_B = 32'h2475_2001;
+
+  typedef struct {
+    longint     last_edge;                            // FIFO write edge of the last integrated slot
+    longint     clear_edge;                           // FIFO write edge of the STATUS_CLEAR slot
+    longint     dump_rise;
+    longint     dump_fall;
+    longint     error_rise;
+    bit         error_end;
+    logic [7:0] flags_a;
+    logic [7:0] flags_b;
+  } trial_t;
+
+  // Status pin events of one trial, in core cycles
+  bit     trial_watch = 1'b0;
+  trial_t trial_seen;
+
+  task automatic trial_reset();
+    trial_seen.last_edge = -1;
+    trial_seen.clear_edge = -1;
+    trial_seen.dump_rise = -1;
+    trial_seen.dump_fall = -1;
+    trial_seen.error_rise = -1;
+    trial_seen.error_end = 1'b0;
+    trial_seen.flags_a = 8'h00;
+    trial_seen.flags_b = 8'h00;
+  endtask
+
+  always @(negedge clk_core) begin : trial_monitor
+    if (trial_watch) begin
+      if (sts_dump === 1'b1 && trial_seen.dump_rise < 0) trial_seen.dump_rise = core_cycles;
+      if (sts_dump !== 1'b1 && trial_seen.dump_rise >= 0 && trial_seen.dump_fall < 0) trial_seen.dump_fall = core_cycles;
+      if (sts_error === 1'b1 && trial_seen.error_rise < 0) trial_seen.error_rise = core_cycles;
+    end
+  end
+
+  // One integration of TRIAL_LENGTH slots on constant inputs, then a stop. With clear_offset >= 0 a
+  // STATUS_CLEAR follows whose slot is written to the FIFO clear_offset core cycles after the last
+  // integrated slot. With parity >= 0 the last integrated slot is written on that core cycle parity.
+  task automatic clamp_trial(input int value_a, input int value_b, input int clear_offset, input int parity,
+                             output trial_t result);
+    int first, last_slot, clear_slot, slots_after;
+    if (sts_error !== 1'b0) fail("revision B: sts_error is set before a trial");
+    const_a = value_a;
+    const_b = value_b;
+    first = rx_records.size();
+    trial_reset();
+
+    // The integration starts at the slot after the commit slot.
+    align_packets(1'b0);
+    write_reg(REG_INT_LENGTH, TRIAL_LENGTH);
+    write_reg(REG_CONTROL, 32'h1);
+    write_reg(REG_COMMIT, 32'h8);
+    send_packets();
+    last_slot = config_done_slot + TRIAL_LENGTH;
+    clear_slot = -1;
+    slots_after = clear_offset / lock_cycles;
+    if (clear_offset >= 0) begin
+      clear_slot = last_slot + slots_after;
+      lock_slot = last_slot + 3;
+      lock_extra = clear_offset % lock_cycles;
+      lock_parity = -1;
+    end else begin
+      lock_slot = last_slot + 2;
+      lock_extra = 0;
+      lock_parity = parity;
+    end
+    trial_watch = 1'b1;
+    write_reg(REG_CONTROL, 32'h0);
+    write_reg(REG_COMMIT, 32'h8);
+    send_packets();
+
+    // The STATUS_CLEAR packet starts on the A word two slots before its check word.
+    if (clear_slot >= 0) begin
+      if (slots_after < 1 || bench_slot >= clear_slot - 3) begin
+        fail($sformatf("revision B: a STATUS_CLEAR %0d core cycles after the last slot cannot be placed", clear_offset));
+      end else begin
+        do @(negedge smp_clk); while (bench_slot < clear_slot - 3);
+        #0.1;
+        write_reg(REG_STATUS_CLEAR, 32'h1);
+        send_packets();
+        if (config_done_slot != clear_slot)
+          fail($sformatf("revision B: STATUS_CLEAR check word in slot %0d, not %0d", config_done_slot, clear_slot));
+      end
+    end
+
+    wait_records(first + 2, 200000.0);
+    wait_core(100);
+    trial_watch = 1'b0;
+    lock_slot = -1;
+    result = trial_seen;
+    result.error_end = (sts_error === 1'b1);
+    if (rise_cycle.exists(last_slot + 2)) result.last_edge = rise_cycle[last_slot + 2];
+    if (clear_slot >= 0 && rise_cycle.exists(clear_slot + 2)) result.clear_edge = rise_cycle[clear_slot + 2];
+    if (rx_records.size() >= first + 2) begin
+      result.flags_a = record_byte(rx_records[first], 12);
+      result.flags_b = record_byte(rx_records[first + 1], 12);
+    end
+    if (result.dump_rise < 0 || result.dump_fall < 0 || result.last_edge < 0)
+      fail("revision B: a trial saw no dump or lost its slot timing");
+  endtask
+
+  // Core cycles from the FIFO write edge of a STATUS_CLEAR slot, put on the given parity, to the fall of
+  // sts_error
+  task automatic clear_latency(input int parity, output longint latency);
+    int clear_slot, cycles;
+    latency = -1;
+    if (sts_error !== 1'b1) begin
+      fail("revision B: sts_error is clear before the STATUS_CLEAR timing run");
+      return;
+    end
+    align_packets(1'b0);
+    clear_slot = bench_slot + 3;
+    lock_slot = clear_slot + 2;
+    lock_extra = 0;
+    lock_parity = parity;
+    write_reg(REG_STATUS_CLEAR, 32'h1);
+    cycles = 0;
+    while (sts_error === 1'b1 && cycles < 400) begin
+      @(negedge clk_core);
+      cycles++;
+    end
+    if (sts_error === 1'b1 || config_done_slot != clear_slot || !rise_cycle.exists(clear_slot + 2))
+      fail("revision B: STATUS_CLEAR did not clear sts_error at its slot");
+    else
+      latency = core_cycles - rise_cycle[clear_slot + 2];
+    send_packets();
+    lock_slot = -1;
+  endtask
+
+  function automatic longint smaller(longint first, longint second);
+    return (first < second) ? first : second;
+  endfunction
+
+  task automatic revision_b_trials();
+    trial_t trial;
+    longint set_latency [2], clear_latency_of [2], collision;
+    logic [127:0] out;
+    int ready_cycles, first;
+    watchdog_ns = $realtime + 800000.0;
+    wait_ready(20000, ready_cycles);
+    write_reg(REG_DLA_RATE, 32'h0);
+    write_reg(REG_DLA_PHASE, 32'h0);
+    write_reg(REG_DLB_RATE, 32'h0);
+    write_reg(REG_DLB_PHASE, 32'h0);
+    write_reg(REG_COMMIT, 32'h3);
+    write_reg(REG_STATUS_CLEAR, 32'h1);
+    send_packets();
+    wait_core(50);
+
+    // IDCODE
+    tap_reset();
+    tap_dr(32, '0, out, -1.0);
+    if (out[31:0] != IDCODE_REVISION_B) fail($sformatf("revision B: IDCODE %h, revision B gives %h", out[31:0], IDCODE_REVISION_B));
+    else pass($sformatf("revision B: IDCODE 0x%h over JTAG", out[31:0]));
+
+    background = BG_CONST;
+    lock_cycles = 3;
+    wait_slots(4);
+
+    // No clamp
+    clamp_trial(-1500, -1500, -1, -1, trial);
+    if (trial.flags_a[4:0] != 5'd0 || trial.flags_b[4:0] != 5'd0)
+      fail($sformatf("revision B: negative input reported clamps, flags %02h and %02h", trial.flags_a, trial.flags_b));
+    if (trial.error_rise >= 0 || trial.error_end)
+      fail("revision B: an integration without a clamp set sts_error");
+    else
+      pass("revision B: an integration without a clamp left sts_error clear through its dump and records");
+
+    // Clamp on channel A, with the last slot on each out_clk phase
+    for (int parity = 0; parity < 2; parity++) begin
+      clamp_trial(2047, -2048, -1, parity, trial);
+      if (trial.flags_a[4:0] != 5'h1F || trial.flags_b[4:0] != 5'd0)
+        fail($sformatf("revision B: full-scale input on A gave flags %02h and %02h", trial.flags_a, trial.flags_b));
+      if (trial.error_rise < trial.dump_rise || trial.error_rise > trial.dump_rise + 8 || !trial.error_end)
+        fail($sformatf("revision B: a clamp on A raised sts_error at core cycle %0d, sts_dump rose at %0d", trial.error_rise,
+                       trial.dump_rise));
+      else
+        pass($sformatf("revision B: a clamp on A set sts_error %0d core cycles after sts_dump rose", trial.error_rise - trial.dump_rise));
+      set_latency[parity] = trial.error_rise - trial.last_edge;
+      clear_latency(parity, clear_latency_of[parity]);
+    end
+    $display("revision B: sts_error rose %0d and %0d core cycles after the last slot, and fell %0d and %0d after a STATUS_CLEAR slot",
+             set_latency[0], set_latency[1], clear_latency_of[0], clear_latency_of[1]);
+
+    // STATUS_CLEAR one cycle before, in and one cycle after the set
+    // The status pins show every other core cycle. Over both phases the earlier reading of each latency is
+    // the exact one, and their difference puts the STATUS_CLEAR in the cycle of the set.
+    if ((set_latency[0] - set_latency[1] != 1 && set_latency[1] - set_latency[0] != 1) ||
+        (clear_latency_of[0] - clear_latency_of[1] != 1 && clear_latency_of[1] - clear_latency_of[0] != 1)) begin
+      fail("revision B: the timing runs did not see both out_clk phases");
+    end else begin
+      collision = smaller(set_latency[0], set_latency[1]) - smaller(clear_latency_of[0], clear_latency_of[1]);
+      for (longint offset = collision - 1; offset <= collision + 1; offset++) begin
+        clamp_trial(2047, -2048, int'(offset), -1, trial);
+        if (trial.clear_edge - trial.last_edge != offset)
+          fail($sformatf("revision B: STATUS_CLEAR slot written %0d core cycles after the last slot, not %0d",
+                         trial.clear_edge - trial.last_edge, offset));
+        else if (trial.error_end != (offset <= collision))
+          fail($sformatf("revision B: STATUS_CLEAR %0d cycle(s) from the set left sts_error %b", offset - collision, trial.error_end));
+        else if (offset < collision)
+          pass("revision B: a STATUS_CLEAR one cycle before the set left sts_error set");
+        else if (offset == collision)
+          pass("revision B: a STATUS_CLEAR in the cycle of the set left sts_error set");
+        else
+          pass("revision B: a STATUS_CLEAR one cycle after the set cleared sts_error");
+        if (trial.error_end) begin
+          write_reg(REG_STATUS_CLEAR, 32'h1);
+          send_packets();
+          wait_core(50);
+        end
+      end
+    end
+
+    // Clamp on channel B only
+    clamp_trial(-2048, 2047, -1, -1, trial);
+    if (trial.flags_a[4:0] != 5'd0 || trial.flags_b[4:0] != 5'h1F)
+      fail($sformatf("revision B: full-scale input on B gave flags %02h and %02h", trial.flags_a, trial.flags_b));
+    if (trial.error_rise < 0 || !trial.error_end || trial.error_rise - trial.dump_rise < DUMP_READS - 2 ||
+        trial.dump_fall - trial.error_rise < DUMP_READS - 2)
+      fail($sformatf("revision B: a clamp on B raised sts_error at core cycle %0d, in a dump from %0d to %0d",
+                     trial.error_rise, trial.dump_rise, trial.dump_fall));
+    else
+      pass($sformatf("revision B: a clamp on B set sts_error %0d core cycles into a dump of %0d, as channel B began",
+                     trial.error_rise - trial.dump_rise, trial.dump_fall - trial.dump_rise));
+
+    // MBIST entry
+    // A set flag stays set through a test. A clamping integration that MBIST abandons has no dump, so
+    // the flag stays clear.
+    if (sts_error !== 1'b1) fail("revision B: sts_error is clear before the MBIST entry");
+    tap_ir(IR_MBIST_CTRL);
+    mbist_request(1'b1, -1.0);
+    wait_not_ready(2000);
+    wait_core(200);
+    mbist_request(1'b0, -1.0);
+    wait_ready(20000, ready_cycles);
+    if (sts_error !== 1'b1) fail("revision B: sts_error is clear after the MBIST entry");
+    else pass("revision B: sts_error stayed set through an MBIST entry");
+
+    write_reg(REG_STATUS_CLEAR, 32'h1);
+    send_packets();
+    wait_core(50);
+    first = rx_records.size();
+    records_allowed = 1'b0;
+    const_a = 2047;
+    const_b = 2047;
+    align_packets(1'b0);
+    write_reg(REG_INT_LENGTH, TRIAL_LENGTH);
+    write_reg(REG_CONTROL, 32'h1);
+    write_reg(REG_COMMIT, 32'h8);
+    write_reg(REG_CONTROL, 32'h0);
+    write_reg(REG_COMMIT, 32'h8);
+    send_packets();
+    wait_slots(TRIAL_LENGTH / 2);
+    if (sts_busy !== 1'b1 || sts_dump === 1'b1) fail("revision B: no integration before the MBIST request");
+    mbist_request(1'b1, -1.0);
+    wait_not_ready(2000);
+    wait_core(200);
+    mbist_request(1'b0, -1.0);
+    wait_ready(20000, ready_cycles);
+    wait_core(400);
+    if (sts_error !== 1'b0 || rx_records.size() != first)
+      fail("revision B: a clamping integration cut by MBIST set sts_error or sent a record");
+    else
+      pass("revision B: a clamping integration cut by MBIST left sts_error clear");
+    records_allowed = 1'b1;
+    tap_reset();
+    lock_cycles = 0;
+  endtask
+
   // Cases without extra steps. Two of them run the sample clock and the TAP
   // clock slightly off their nominal frequencies.
   task automatic test_plain_case(input string name, input real limit);
@@ -1107,8 +1464,11 @@ module georgina_tb;
       for (int r = 0; r < expect_records; r++) if (record_byte(expected_record(r), 12)[4:0] != 0) flagged++;
       if (flagged == 0) fail("saturate: the expect file holds no overflow flag");
       else pass($sformatf("saturate: %0d records carry overflow flags and saturated peaks", flagged));
+      if (sts_error !== 1'b1) fail("saturate: sts_error clear after dumps whose records report clamps");
+      else pass("saturate: the clamps reported in the records set sts_error");
     end
     if ($test$plusargs("fail_macro0")) check_injected_faults();
+    if (name == "saturate") revision_b_trials();
   endtask
 
   task automatic test_config();
diff --git a/tb/georgina_tb_pkg.sv b/tb/georgina_tb_pkg.sv
index 64ed3eb..1a56e2e 100644
--- a/tb/georgina_tb_pkg.sv
+++ b/tb/georgina_tb_pkg.sv
@@ -31,7 +31,7 @@ package georgina_tb_pkg;
   localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_BYPASS       = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h1475_2001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h2475_2001;
 
   typedef logic [RECORD_BITS-1:0] record_t;
 
