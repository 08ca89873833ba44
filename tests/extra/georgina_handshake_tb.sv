`timescale 1ns/1ps

module georgina_handshake_tb;

  import georgina_tb_pkg::*;

  // PINS
  logic        clk_core  = 1'b0;
  logic        smp_clk   = 1'b0;
  logic [11:0] smp_data  = '0;
  logic        smp_frame = 1'b0;
  logic        rst_n     = 1'b1;
  logic        tck       = 1'b0;
  logic        tms       = 1'b1;
  logic        tdi       = 1'b0;
  logic        trst_n    = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [5:0]  scan_in   = '0;
  wire         out_clk;
  wire  [7:0]  out_data;
  wire         out_valid;
  wire         upl_code;
  wire         upl_chip;
  wire         upl_epoch;
  wire         sts_busy;
  wire         sts_dump;
  wire         sts_ready;
  wire         sts_error;
  wire         tdo;
  wire  [5:0]  scan_out;

  georgina dut (
    .clk_core  (clk_core),
    .smp_clk   (smp_clk),
    .smp_data  (smp_data),
    .smp_frame (smp_frame),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .upl_code  (upl_code),
    .upl_chip  (upl_chip),
    .upl_epoch (upl_epoch),
    .sts_busy  (sts_busy),
    .sts_dump  (sts_dump),
    .sts_ready (sts_ready),
    .sts_error (sts_error),
    .rst_n     (rst_n),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN SETTINGS
  localparam real LAUNCH        = 1.5;      // data change after each smp_clk edge
  localparam real LOCK_DELAY    = 2.0;      // locked smp_clk edge after its clk_core edge
  localparam real RELEASE_DELAY = 3.7;      // rst_n rise after a locked smp_clk edge
  localparam real UPDATE_PHASE  = 3.1;      // Update-DR falling tck edge after its clk_core edge
  localparam real CORE_START    = 4.9;      // first clk_core edge after an smp_clk rising edge
  localparam int  CONFIG_SLOT   = 300;      // first configuration word, slots after rst_n rose
  localparam int  START_SLOT    = 600;      // chosen start slot of the late-clock integrations
  localparam int  FIRST_POINT   = -16;      // Update-DR placement, core cycles from the first byte
  localparam int  LAST_POINT    = 8;
  localparam int  FULL_POINT    = -6;       // runs the March test to done
  localparam real WATCH_NS      = 4000.0;   // watch after a request

  string test_name = "";
  string channel_name = "a";
  real   period_ns = 8.333;
  real   core_period = 8.333;
  real   smp_period = 20.0;
  real   tck_period = 50.0;
  real   watchdog_ns = 1.0e6;
  bit    core_running = 1'b0;
  bit    smp_running = 1'b0;
  bit    tck_running = 1'b0;
  bit    smp_locked = 1'b0;
  real   tck_stretch = 0.0;
  bit    tck_hold = 1'b0;               // holds tck low after its next falling edge

  // CHECK RESULTS
  int    failures = 0;
  string first_failure = "";
  int    checks_passed = 0;

  task automatic fail(input string message);
    failures++;
    if (failures == 1) first_failure = message;
    if (failures <= 60) $display("[%0.1f ns] CHECK FAILED: %s", $realtime, message);
  endtask

  task automatic pass(input string message);
    checks_passed++;
    $display("[%0.1f ns] checked: %s", $realtime, message);
  endtask

  task automatic finish_run();
    $display("%s: %0d checks passed, %0d failed", test_name, checks_passed, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s", first_failure);
    $finish;
  endtask

  // CLOCKS
  // clk_core stops low when core_running falls and restarts with a rising edge when it is set again.
  initial begin : core_clock
    forever begin
      wait (core_running);
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  // Locked to clk_core, each rising edge comes LOCK_DELAY after a core edge, 12 core cycles to five slots, so
  // that a replay released at the same phase of the pattern repeats to the core cycle. Otherwise smp_clk runs
  // free at 20 ns, also while clk_core is stopped.
  int bench_slot = 0;                   // smp_clk rising edges so far

  function automatic int lock_spacing(int slot);
    return (slot % 5 == 1 || slot % 5 == 3) ? 3 : 2;
  endfunction

  initial begin : sample_clock
    int spacing;
    wait (smp_running);
    forever begin
      if (smp_locked) begin
        @(posedge clk_core);
        #(LOCK_DELAY);
      end
      bench_slot++;
      smp_clk = 1'b1;
      if (smp_locked) begin
        spacing = lock_spacing(bench_slot);
        fork
          begin
            #(spacing * core_period / 2.0);
            smp_clk = 1'b0;
          end
          begin
            repeat (spacing - 1) @(posedge clk_core);
          end
        join
      end else begin
        #(smp_period / 2.0);
        smp_clk = 1'b0;
        #(smp_period / 2.0);
      end
    end
  end

  // The low phase of one cycle can be stretched to place an Update-DR edge, or held while tck_hold is set.
  initial begin : test_clock
    wait (tck_running);
    #11.3;
    forever begin
      tck = 1'b0;
      #(tck_period / 2.0);
      if (tck_stretch > 0.0) #(tck_stretch);
      tck_stretch = 0.0;
      wait (!tck_hold);
      tck = 1'b1;
      #(tck_period / 2.0);
    end
  end

  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // SAMPLE STREAM
  // Noise is a hash of the slot count from the last reset, so that every replay drives the same words.
  logic [12:0] config_queue [$];        // {frame, word} in bus order
  bit          check_queue [$];         // COMMIT check word
  int          commit_slot = -1;
  int          release_slot = 0;        // bench slot whose rising edge precedes the rst_n rise

  function automatic logic [11:0] noise_value(int slot, bit channel_b);
    logic [31:0] mixed;
    int value;
    mixed = 32'(slot) * 32'h9E37_79B1 + (channel_b ? 32'h7F4A_7C15 : 32'h0);
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 13);
    value = int'(mixed % 32'd3001) - 1500;
    return value[11:0];
  endfunction

  function automatic logic [12:0] next_word(bit channel_b);
    logic [12:0] word;
    if (config_queue.size() == 0) return {1'b0, noise_value(bench_slot - release_slot, channel_b)};
    word = config_queue.pop_front();
    if (check_queue.pop_front()) commit_slot = bench_slot;
    return word;
  endfunction

  always @(posedge smp_clk) begin : drive_a
    logic [12:0] word;
    word = next_word(1'b0);
    #(LAUNCH);
    {smp_frame, smp_data} = word;
  end

  always @(negedge smp_clk) begin : drive_b
    logic [12:0] word;
    word = next_word(1'b1);
    #(LAUNCH);
    {smp_frame, smp_data} = word;
  end

  task automatic push_write(input logic [7:0] address, input logic [31:0] data);
    logic [11:0] words [5];
    packet_words(address, data, words);
    for (int j = 0; j < 5; j++) begin
      config_queue.push_back({1'b1, words[j]});
      check_queue.push_back(address == REG_COMMIT && j == 4);
    end
  endtask

  // Returns after the B word of the given slot, so that the next word taken is the A word of the slot after.
  task automatic wait_slot(input int slot);
    if (bench_slot > slot) fail($sformatf("stimulus late: slot %0d already driven, %0d wanted", bench_slot, slot));
    while (bench_slot < slot) @(posedge smp_clk);
    @(negedge smp_clk);
    #0.1;
  endtask

  // RECORD RECEIVER
  record_t rx_records [$];
  real     rx_first [$];                // rising out_clk edge of each record's first byte
  record_t rx_buffer;
  int      rx_count = 0;
  real     rx_start = 0.0;
  real     out_rise = 0.0;
  bit      reset_seen = 1'b0;
  int      idle_data_errors = 0;

  always @(posedge out_clk) out_rise = $realtime;

  always @(negedge out_clk) begin : receive
    if (rst_n !== 1'b1 || !reset_seen) begin
      rx_count = 0;
    end else if (out_valid === 1'b1) begin
      if (rx_count == 0) rx_start = out_rise;
      rx_buffer[(RECORD_BYTES - 1 - rx_count) * 8 +: 8] = out_data;
      rx_count++;
      if (rx_count == RECORD_BYTES) begin
        rx_count = 0;
        rx_records.push_back(rx_buffer);
        rx_first.push_back(rx_start);
        $display("[%0.1f ns] record %0d: channel %0d number %0d start %0d count %0d flags %02h, first byte at %0.3f ns",
                 $realtime, rx_records.size() - 1, record_byte(rx_buffer, 1), record_field(rx_buffer, 2, 2),
                 record_field(rx_buffer, 4, 4), record_field(rx_buffer, 8, 4), record_byte(rx_buffer, 12), rx_start);
      end
    end else begin
      if (rx_count != 0) fail($sformatf("out_valid fell after %0d bytes of a record", rx_count));
      rx_count = 0;
      if (out_data !== 8'h00) begin
        idle_data_errors++;
        if (idle_data_errors <= 3) fail($sformatf("out_data %h while out_valid is low", out_data));
      end
    end
  end

  always @(negedge rst_n) begin
    if (reset_seen && rx_count != 0) fail($sformatf("bench reset cut a record after %0d bytes", rx_count));
    rx_count = 0;
  end

  // RELEASE EDGES
  // Core release on the second clk_core rising edge after rst_n rises, sample release on the second smp_clk
  // rising edge after that, and slot 0 launched on that edge. An smp_clk edge within 1 ns after the core
  // release may or may not be taken by the synchronizer, so slot 0 is then one slot uncertain.
  int  core_edges = 2;
  int  smp_edges = 2;
  real core_release_time = 0.0;
  real smp_rise_time = -100.0;
  real core_rise_time = -100.0;
  real reset_rise_time = -100.0;
  bit  release_uncertain = 1'b0;
  int  slot_zero = -1;                  // bench slot of chip slot 0

  always @(posedge rst_n) begin
    core_edges = 0;
    smp_edges = 2;
    slot_zero = -1;
    reset_rise_time = $realtime;
    release_uncertain = ($realtime - core_rise_time < 0.5);
  end

  always @(posedge clk_core) begin
    core_rise_time = $realtime;
    if (core_edges == 0 && $realtime - reset_rise_time < 0.5) release_uncertain = 1'b1;
    if (rst_n === 1'b1 && core_edges < 2) begin
      core_edges++;
      if (core_edges == 2) begin
        core_release_time = $realtime;
        smp_edges = 0;
        if ($realtime - smp_rise_time < 1.0) release_uncertain = 1'b1;
      end
    end
  end

  always @(posedge smp_clk) begin
    if (smp_edges < 2) begin
      if (smp_edges == 0 && $realtime - core_release_time < 1.0) release_uncertain = 1'b1;
      smp_edges++;
      if (smp_edges == 2) slot_zero = bench_slot;
    end
    smp_rise_time = $realtime;
  end

  // ERROR FLAG WATCH
  bit  error_watch = 1'b0;
  int  error_highs = 0;
  real error_first = 0.0;

  always @(negedge out_clk) begin
    if (error_watch && sts_error !== 1'b0) begin
      if (error_highs == 0) error_first = $realtime;
      error_highs++;
    end
  end

  // POWER-UP
  // rst_n is released for a few core cycles and asserted again. A synchronized reset that starts low in
  // simulation never falls, and registers on gated clocks would then keep their start values.
  task automatic power_up();
    core_running = 1'b1;
    smp_running = 1'b1;
    tck_running = 1'b1;
    #2.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(150.0);
    tms = 1'b1;
    #1.0;
    trst_n = 1'b1;
    rst_n = 1'b1;
    #(12.0 * core_period);
    rst_n = 1'b0;
    reset_seen = 1'b1;
  endtask

  // WAITS
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_ready_level(input bit level, input int limit, input string what);
    int cycles;
    cycles = 0;
    while (sts_ready !== level) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: sts_ready not %0d after %0d core cycles", what, level, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_records(input int count, input real limit_ns, input string what);
    real deadline;
    deadline = $realtime + limit_ns;
    while (rx_records.size() < count) begin
      @(negedge clk_core);
      if ($realtime > deadline) begin
        fail($sformatf("%s: %0d of %0d records after %0.0f ns", what, rx_records.size(), count, limit_ns));
        return;
      end
    end
  endtask

  task automatic wait_transmitter_idle();
    int cycles;
    cycles = 0;
    while (rx_count != 0 || out_valid === 1'b1) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > 2000) begin
        fail("out_valid still high after 2000 core cycles");
        finish_run();
      end
    end
  endtask

  // TEST ACCESS PORT
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    #2;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = (tdo === 1'b1);
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_idle(input int cycles);
    bit unused;
    repeat (cycles) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    bit out;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int j = 0; j < 4; j++) begin
      tap_step(j == 3, code[j], out);
      captured[j] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured != 4'b0001) fail($sformatf("instruction register captured %b, not 0001", captured));
  endtask

  task automatic tap_dr(input int bits, input logic [127:0] data_in, output logic [127:0] data_out);
    bit out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int j = 0; j < bits; j++) begin
      tap_step(j == bits - 1, data_in[j], out);
      data_out[j] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // MBIST_CTRL scan whose falling tck edge in Update-DR lands at update_at, or at once for a negative time.
  // tms falls right after that edge, so that the next rising edge leaves for Run-Test/Idle.
  task automatic tap_request(input bit value, input real update_at, output real update_time);
    bit out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, value, out);
    @(negedge tck);
    if (update_at >= 0.0) begin
      tck_stretch = update_at - ($realtime + tck_period);
      if (tck_stretch < 0.0) fail($sformatf("Update-DR wanted at %0.3f ns, too soon after the scan", update_at));
    end
    #2;
    tms = 1'b1;
    @(posedge tck);
    @(negedge tck);
    update_time = $realtime;
    #2;
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic read_mbist_status(output logic [101:0] status);
    logic [127:0] out;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(102, '0, out);
    status = out[101:0];
  endtask

  // RECORD FIELDS
  function automatic string channel_label(int channel);
    return (channel == 0) ? "A" : "B";
  endfunction

  function automatic int first_difference(record_t actual, record_t wanted);
    for (int j = 0; j < RECORD_BYTES; j++) if (record_byte(actual, j) != record_byte(wanted, j)) return j;
    return -1;
  endfunction

  // RECORD AND MBIST
  record_t reference [2];               // records of the run without MBIST
  int      sent_point = 1000;           // earliest point whose record left
  real     reference_first [2];         // their first byte, ns after rst_n rose
  real     release_time = 0.0;

  // Both resets, with trst_n dropping any MBIST request, then rst_n released at one phase of the slot
  // pattern. Noise is keyed to release_slot, which is set before any word of the replay is driven.
  task automatic point_reset();
    wait_transmitter_idle();
    config_queue.delete();
    check_queue.delete();
    release_slot = bench_slot + 20 - (bench_slot % 5);
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(150.0);
    tms = 1'b1;
    #1.0;
    trst_n = 1'b1;
    while (bench_slot < release_slot) @(posedge smp_clk);
    #(RELEASE_DELAY);
    rst_n = 1'b1;
    release_time = $realtime;
  endtask

  task automatic send_configuration();
    wait_slot(release_slot + CONFIG_SLOT - 1);
    push_write(REG_DLA_PHASE, 32'h1234_5678);
    push_write(REG_DLA_RATE, 32'h0F5C_28F6);
    push_write(REG_DLB_PHASE, 32'hC000_0000);
    push_write(REG_DLB_RATE, 32'h0A3D_70A4);
    push_write(REG_INT_LENGTH, 32'd64);
    push_write(REG_INT_GAP, 32'd4000);
    push_write(REG_CONTROL, 32'h1);
    push_write(REG_COMMIT, 32'hB);
  endtask

  task automatic first_pass();
    int first;
    string problems;
    point_reset();
    first = rx_records.size();
    send_configuration();
    if (sts_ready !== 1'b1) fail("sts_ready low when the configuration was sent");
    wait_records(first + 2, 100000.0, "run without MBIST");
    if (rx_records.size() < first + 2) finish_run();
    for (int channel = 0; channel < 2; channel++) begin
      record_t record;
      record = rx_records[first + channel];
      problems = record_problems(record, 1'b1);
      if (record_byte(record, 1) != channel + 1 || record_field(record, 2, 2) != 0)
        fail($sformatf("run without MBIST: record %0d is channel %0d integration %0d", channel,
                       record_byte(record, 1), record_field(record, 2, 2)));
      else if (record_field(record, 8, 4) != 64 || record_byte(record, 12) != 8'h00 || problems != "")
        fail($sformatf("run without MBIST: channel %s record has count %0d flags %02h%s", channel_label(channel),
                       record_field(record, 8, 4), record_byte(record, 12), problems));
      else
        pass($sformatf("run without MBIST: channel %s record, first byte %0.3f ns after rst_n rose",
                       channel_label(channel), rx_first[first + channel] - release_time));
      reference[channel] = record;
      reference_first[channel] = rx_first[first + channel] - release_time;
    end
    #(WATCH_NS);
    wait_transmitter_idle();
    if (rx_records.size() != first + 2) fail($sformatf("run without MBIST: %0d records, 2 expected", rx_records.size() - first));
    if (sts_error !== 1'b0) fail("run without MBIST: sts_error set");
  endtask

  // One placement of the request. The full point runs the March test to done, reads MBIST_STATUS and drops
  // the request with an update of 0. The others stop watching WATCH_NS after the request or the first byte,
  // whichever is later, which is long enough for a second copy to start.
  task automatic run_point(input int channel, input int point, input bit full);
    int first, dropped_at, copies [2], late_copies, errors_before;
    real target, update_time, drop_time, first_byte;
    logic [101:0] status;
    errors_before = failures;
    point_reset();
    first = rx_records.size();
    send_configuration();
    first_byte = release_time + reference_first[channel];
    target = first_byte + point * core_period + UPDATE_PHASE;
    #(target - 1500.0 - $realtime);
    tap_reset();
    tap_ir(IR_MBIST_CTRL);
    tap_request(1'b1, target, update_time);
    dropped_at = -1;
    if (full) begin
      wait_ready_level(1'b0, 3000, "MBIST request");
      wait_ready_level(1'b1, 30000, "MBIST to done");
      tap_idle(8);
      read_mbist_status(status);
      if (status[0] !== 1'b1 || status[1] !== 1'b0)
        fail($sformatf("MBIST_STATUS done %b fail %b after the March test", status[0], status[1]));
      else
        pass("MBIST ran to done with every macro clean");
      tap_ir(IR_MBIST_CTRL);
      tap_request(1'b0, -1.0, drop_time);
      dropped_at = rx_records.size();
      #(WATCH_NS);
    end else begin
      #(((update_time > first_byte) ? update_time : first_byte) + WATCH_NS - $realtime);
      if (sts_ready !== 1'b0) fail($sformatf("point %0d: sts_ready high, so the MBIST request was not taken", point));
    end
    wait_transmitter_idle();

    // Copies of integration 0
    copies = '{0, 0};
    late_copies = 0;
    for (int index = first; index < rx_records.size(); index++) begin
      int ch, at;
      ch = int'(record_byte(rx_records[index], 1)) - 1;
      if (ch < 0 || ch > 1 || record_field(rx_records[index], 2, 2) != 0) continue;
      copies[ch]++;
      if (dropped_at >= 0 && index >= dropped_at) late_copies++;
      at = first_difference(rx_records[index], reference[ch]);
      if (at >= 0)
        fail($sformatf("point %0d: channel %s record byte %0d (%s) is %02h, %02h without MBIST", point,
                       channel_label(ch), at, field_name(at), record_byte(rx_records[index], at),
                       record_byte(reference[ch], at)));
      if (ch == channel && copies[ch] == 1 && update_time > first_byte &&
          (rx_first[index] - release_time - reference_first[ch] > 0.01 ||
           rx_first[index] - release_time - reference_first[ch] < -0.01))
        fail($sformatf("point %0d: first byte %0.3f ns after rst_n rose, %0.3f ns without MBIST, so the replay drifted",
                       point, rx_first[index] - release_time, reference_first[ch]));
    end
    $display("[%0.1f ns] point %0d: Update-DR %0.3f ns from channel %s's first byte, copies A %0d B %0d", $realtime,
             point, update_time - first_byte, channel_label(channel), copies[0], copies[1]);

    if (copies[channel] > 1)
      fail($sformatf("point %0d: channel %s record of integration 0 left %0d times with Update-DR %0d core cycles from its first byte",
                     point, channel_label(channel), copies[channel], point));
    if (update_time > first_byte && copies[channel] != 1)
      fail($sformatf("point %0d: channel %s record had started before the request and left %0d times", point,
                     channel_label(channel), copies[channel]));
    if (channel == 0 && copies[1] != 0)
      fail($sformatf("point %0d: channel B record left %0d times, though the request came during its dump", point, copies[1]));
    if (channel == 1 && copies[0] != 1)
      fail($sformatf("point %0d: channel A record left %0d times", point, copies[0]));
    // A record is complete from one instant on, and the replay is exact, so a record sent for one placement
    // must also be sent for every later one.
    if (copies[channel] > 0 && point < sent_point) sent_point = point;
    if (copies[channel] == 0 && point > sent_point)
      fail($sformatf("point %0d: channel %s record dropped, though it left for the earlier request at point %0d", point,
                     channel_label(channel), sent_point));
    if (late_copies != 0)
      fail($sformatf("point %0d: %0d copies left after MBIST was done and the request dropped", point, late_copies));
    if (failures == errors_before && full)
      pass($sformatf("point %0d: channel %s record left %0d time(s), MBIST to done and the request dropped", point,
                     channel_label(channel), copies[channel]));
    else if (failures == errors_before)
      pass($sformatf("point %0d: channel %s record left %0d time(s)", point, channel_label(channel), copies[channel]));
  endtask

  task automatic test_record_mbist();
    int channel;
    channel = (channel_name == "b") ? 1 : 0;
    watchdog_ns = (channel == 0) ? 1.6e6 : 2.5e6;
    smp_locked = 1'b1;
    power_up();
    first_pass();
    for (int point = FIRST_POINT; point <= LAST_POINT; point++) run_point(channel, point, point == FULL_POINT);
  endtask

  // LATE CORE CLOCK
  // rst_n low with every clock running, then released either as usual or with clk_core stopped low and
  // started delay_us later. Sample words run throughout, with no configuration word until the core is ready.
  task automatic late_case(input real delay_us, input real reset_phase, input string what);
    int first, start_slot, expected_start, errors_before;
    string problems;
    errors_before = failures;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(300.0);
    tms = 1'b1;
    #1.0;
    trst_n = 1'b1;
    error_highs = 0;
    if (delay_us > 0.0) begin
      @(negedge clk_core);
      core_running = 1'b0;
      #(100.0);
      rst_n = 1'b1;
      #(delay_us * 1000.0);
      @(posedge smp_clk);
      #(CORE_START);
      core_running = 1'b1;
    end else begin
      @(posedge smp_clk);
      #(reset_phase);
      rst_n = 1'b1;
    end
    #1.0;
    error_watch = 1'b1;
    first = rx_records.size();

    wait_ready_level(1'b1, 20000, what);
    wait_core(40);
    if (error_highs != 0)
      fail($sformatf("%s: sts_error high at %0.1f ns, with no packet sent", what, error_first));
    else
      pass($sformatf("%s: sts_error low once sts_ready rose", what));
    if (slot_zero < 0) begin
      fail($sformatf("%s: no sample release edge found", what));
      return;
    end
    $display("[%0.1f ns] %s: core released at %0.3f ns, slot 0 is bench slot %0d", $realtime, what,
             core_release_time, slot_zero);
    if (release_uncertain) $display("[%0.1f ns] %s: an edge within 1 ns of a release, slot 0 taken as one slot uncertain",
                                    $realtime, what);

    // Integration from the chosen slot. The COMMIT check word is the A word of the 13th slot.
    wait_slot(slot_zero + START_SLOT - 14);
    push_write(REG_DLA_RATE, 32'h0F5C_28F6);
    push_write(REG_DLB_RATE, 32'h0A3D_70A4);
    push_write(REG_INT_LENGTH, 32'd64);
    push_write(REG_CONTROL, 32'h1);
    push_write(REG_COMMIT, 32'hB);
    wait (config_queue.size() == 0);
    if (commit_slot != slot_zero + START_SLOT - 1) fail($sformatf("%s: COMMIT check word in bench slot %0d, %0d planned",
                                                                  what, commit_slot, slot_zero + START_SLOT - 1));
    expected_start = commit_slot + 1 - slot_zero;
    wait_records(first + 2, 120000.0, what);
    wait_transmitter_idle();
    if (rx_records.size() != first + 2) fail($sformatf("%s: %0d records, 2 expected", what, rx_records.size() - first));

    for (int channel = 0; channel < 2 && first + channel < rx_records.size(); channel++) begin
      record_t record;
      int offset;
      record = rx_records[first + channel];
      start_slot = int'(record_field(record, 4, 4));
      offset = start_slot - expected_start;
      problems = record_problems(record, 1'b1);
      if (record_byte(record, 1) != channel + 1 || record_field(record, 2, 2) != 0)
        fail($sformatf("%s: record %0d is channel %0d integration %0d", what, channel, record_byte(record, 1),
                       record_field(record, 2, 2)));
      if (offset != 0 && !(release_uncertain && (offset == 1 || offset == -1)))
        fail($sformatf("%s: channel %s start slot %0d, %0d counting slot 0 from the sample release (off by %0d)",
                       what, channel_label(channel), start_slot, expected_start, offset));
      else
        pass($sformatf("%s: channel %s start slot %0d counts slot 0 from the sample release", what,
                       channel_label(channel), start_slot));
      if (record_field(record, 8, 4) != 64 || record_byte(record, 12) != 8'h00 || problems != "")
        fail($sformatf("%s: channel %s record has count %0d flags %02h%s", what, channel_label(channel),
                       record_field(record, 8, 4), record_byte(record, 12), problems));
    end
    if (error_highs != 0)
      fail($sformatf("%s: sts_error high in %0d out_clk cycles from %0.1f ns, so a slot was lost", what,
                     error_highs, error_first));
    error_watch = 1'b0;
    if (failures == errors_before) pass($sformatf("%s: no slot lost, no slot taken in reset", what));
  endtask

  task automatic test_late_core_clock();
    watchdog_ns = 500000.0;
    smp_locked = 1'b0;
    power_up();
    late_case(0.0, 2.0, "every clock running, rst_n 2 ns after smp_clk rose");
    late_case(0.0, 16.0, "every clock running, rst_n 4 ns before smp_clk rises");
    late_case(1.0, 0.0, "clk_core 1 us late");
    late_case(3.0, 0.0, "clk_core 3 us late");
    late_case(6.0, 0.0, "clk_core 6 us late");
  endtask

  // TCK STOPPED IN UPDATE-DR
  // IEEE 1149.1 loads a data register's latched output on the falling edge of TCK in Update-DR, and TCK may then
  // stay low for as long as the tester likes (interface specification, Test access port). A 1 updated into
  // MBIST_CTRL must therefore start MBIST with tck stopped low after that edge, and the test must run to done.
  localparam int STOP_ENTRY_CYCLES = 16;   // bound on the request's synchronizer and MBIST entry (5 on c753b83)
  localparam int STOP_RUN_CYCLES   = 20000;  // MBIST and its clear sweep (interface specification, MBIST)

  task automatic test_tck_stop();
    bit out;
    int cycles;
    real update_time;
    logic [101:0] status;
    watchdog_ns = 600000.0;
    smp_locked = 1'b0;
    power_up();
    #(200.0);
    rst_n = 1'b1;
    wait_ready_level(1'b1, 20000, "clear sweep after rst_n");
    wait_core(20);
    tap_reset();
    tap_ir(IR_MBIST_CTRL);
    tap_step(1'b1, 1'b0, out);          // Select-DR-Scan
    tap_step(1'b0, 1'b0, out);          // Capture-DR
    tap_step(1'b0, 1'b0, out);          // Shift-DR
    tap_step(1'b1, 1'b1, out);          // the 1 is shifted, Exit1-DR
    tap_step(1'b1, 1'b0, out);          // Update-DR
    tck_hold = 1'b1;
    @(negedge tck);
    update_time = $realtime;
    #2;
    tms = 1'b0;
    $display("[%0.1f ns] tck stopped low after its falling edge in Update-DR", $realtime);

    cycles = 0;
    while (sts_ready !== 1'b0 && cycles <= STOP_ENTRY_CYCLES) begin
      @(negedge clk_core);
      cycles++;
    end
    if (sts_ready !== 1'b0) begin
      fail($sformatf("tck stopped in Update-DR: sts_ready still high %0d core cycles after the update of 1 (sts_busy %b)",
                     STOP_ENTRY_CYCLES, sts_busy));
      tck_hold = 1'b0;
      return;
    end
    pass($sformatf("tck stopped in Update-DR: sts_ready fell %0d core cycles after the falling edge", cycles));
    wait_core(4);
    if (sts_busy !== 1'b1) fail("tck stopped in Update-DR: sts_busy low while MBIST runs");

    cycles = 0;
    while (sts_ready !== 1'b1 && cycles <= STOP_RUN_CYCLES) begin
      @(negedge clk_core);
      cycles++;
    end
    if (sts_ready !== 1'b1) fail($sformatf("tck stopped in Update-DR: MBIST not over after %0d core cycles", STOP_RUN_CYCLES));
    else pass($sformatf("tck stopped in Update-DR: MBIST and its sweep over %0d core cycles later, tck still stopped",
                        cycles));
    if (tck !== 1'b0) fail("tck moved while it was held");

    tck_hold = 1'b0;
    tap_idle(8);
    read_mbist_status(status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0)
      fail($sformatf("tck stopped in Update-DR: MBIST_STATUS done %b fail %b", status[0], status[1]));
    else
      pass("tck stopped in Update-DR: MBIST_STATUS reads done with every macro clean");
    tap_ir(IR_MBIST_CTRL);
    tap_request(1'b0, -1.0, update_time);
    wait_core(100);
    if (sts_ready !== 1'b1 || sts_busy !== 1'b0) fail("request dropped: sts_ready low or sts_busy high");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "record_mbist";
    void'($value$plusargs("channel=%s", channel_name));
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = period_ns;
    $display("georgina_handshake_tb: test %s, clk_core %0.3f ns", test_name, period_ns);
    case (test_name)
      "record_mbist":    test_record_mbist();
      "late_core_clock": test_late_core_clock();
      "tck_stop":        test_tck_stop();
      default:           fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
