`timescale 1ns/1ps

// Fold distances and mid-traffic resets, with every record predicted from the interface specification.
module georgina_traffic_tb;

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
  localparam real SMP_OFFSET = 2.0;     // rising smp_clk edge after its clk_core edge
  localparam real LAUNCH     = 1.5;     // data change after each smp_clk edge

  string test_name = "";
  real   period_ns = 8.333;
  real   core_period = 8.333;
  real   tck_period = 50.0;
  real   watchdog_ns = 1.0e6;
  bit    clocks_running = 1'b0;
  bit    reset_seen = 1'b0;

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
  initial begin : core_clock
    wait (clocks_running);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin : test_clock
    wait (clocks_running);
    #11.3;
    forever begin
      tck = 1'b0;
      #(tck_period / 2.0);
      tck = 1'b1;
      #(tck_period / 2.0);
    end
  end

  initial begin : watchdog
    wait (clocks_running);
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // SAMPLE STREAM
  typedef struct {
    logic [12:0] word;                  // {frame, data}
    bit          check;                 // last word of a packet
    logic [7:0]  address;
    logic [31:0] data;
  } entry_t;

  typedef struct {
    int          slot;
    logic [7:0]  address;
    logic [31:0] data;
  } write_t;

  entry_t      word_queue [$];
  int          spacing_queue [$];       // core cycles from each slot's rising edge to the next
  write_t      writes [$];              // packets in the slot of their check word
  logic [25:0] slot_words [int];        // {A, B} as driven, by bench slot
  int          slot_count = 0;
  int          noise_amplitude = 1500;

  function automatic logic [12:0] noise_word();
    int value;
    value = int'($urandom_range(2 * noise_amplitude)) - noise_amplitude;
    return {1'b0, value[11:0]};
  endfunction

  function automatic logic [12:0] next_word(int slot);
    entry_t entry;
    if (word_queue.size() == 0) return noise_word();
    entry = word_queue.pop_front();
    if (entry.check) writes.push_back('{slot, entry.address, entry.data});
    return entry.word;
  endfunction

  function automatic int default_spacing(int slot);
    return (slot % 5 == 1 || slot % 5 == 3) ? 3 : 2;
  endfunction

  // The sample clock is locked to clk_core, so that every slot crosses the FIFO with the same latency and
  // the FIFO reads are exactly as far apart as the slots. Twelve core cycles per five slots is 50 Msps.
  initial begin : sample_clock
    logic [12:0] word_a, word_b;
    int spacing, slot;
    wait (clocks_running);
    forever begin
      @(posedge clk_core);
      #(SMP_OFFSET);
      smp_clk = 1'b1;
      slot_count++;
      slot = slot_count;
      spacing = (spacing_queue.size() > 0) ? spacing_queue.pop_front() : default_spacing(slot);
      word_a = next_word(slot);
      fork
        begin
          #(LAUNCH);
          {smp_frame, smp_data} = word_a;
          #(spacing * core_period / 2.0 - LAUNCH);
          smp_clk = 1'b0;
          word_b = next_word(slot);
          slot_words[slot] = {word_a, word_b};
          #(LAUNCH);
          {smp_frame, smp_data} = word_b;
        end
        begin
          repeat (spacing - 1) @(posedge clk_core);
        end
      join
    end
  end

  // The next word taken is the A word of the next slot.
  task automatic align_slot();
    wait (word_queue.size() == 0 && spacing_queue.size() == 0);
    @(negedge smp_clk);
    #0.1;
  endtask

  task automatic push_write(input logic [7:0] address, input logic [31:0] data);
    logic [11:0] words [5];
    packet_words(address, data, words);
    for (int j = 0; j < 5; j++) word_queue.push_back('{{1'b1, words[j]}, j == 4, address, data});
  endtask

  task automatic push_sample(input int value);
    word_queue.push_back('{{1'b0, value[11:0]}, 1'b0, 8'h00, 32'h0});
  endtask

  task automatic send_writes();
    int limit;
    limit = 0;
    while (word_queue.size() != 0) begin
      @(posedge smp_clk);
      limit++;
      if (limit > 20000) begin
        fail("stimulus words not sent");
        finish_run();
      end
    end
    repeat (2) @(posedge smp_clk);
  endtask

  // RECORD RECEIVER
  record_t rx_records [$];
  record_t rx_buffer;
  int      rx_count = 0;
  int      cut_records = 0;

  always @(negedge out_clk) begin : receive
    if (rst_n !== 1'b1 || !reset_seen) begin
      rx_count = 0;
    end else if (out_valid === 1'b1) begin
      rx_buffer[(RECORD_BYTES - 1 - rx_count) * 8 +: 8] = out_data;
      rx_count++;
      if (rx_count == RECORD_BYTES) begin
        rx_count = 0;
        rx_records.push_back(rx_buffer);
        $display("[%0.1f ns] record %0d: channel %0d number %0d start %0d count %0d flags %02h tau %0d d %0d",
                 $realtime, rx_records.size() - 1, record_byte(rx_buffer, 1), record_field(rx_buffer, 2, 2),
                 record_field(rx_buffer, 4, 4), record_field(rx_buffer, 8, 4), record_byte(rx_buffer, 12),
                 record_field(rx_buffer, 13, 3), record_byte(rx_buffer, 25));
      end
    end else if (rx_count != 0) begin
      fail($sformatf("out_valid fell after %0d bytes of a record", rx_count));
      rx_count = 0;
    end
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    if (rx_count != 0) begin
      $display("[%0.1f ns] reset cut a record after %0d bytes", $realtime, rx_count);
      cut_records++;
    end
    rx_count = 0;
  end

  // OUTPUTS IN RESET
  // Checked from the second falling clk_core edge of a reset, so that the check never races the assertion.
  bit reset_low_before = 1'b0;
  int reset_checks = 0;

  always @(negedge clk_core) begin : reset_outputs
    if (rst_n === 1'b0 && reset_low_before && reset_seen) begin
      reset_checks++;
      if (out_valid !== 1'b0 || out_data !== 8'h00 || upl_code !== 1'b0 || upl_chip !== 1'b0 ||
          upl_epoch !== 1'b0 || sts_busy !== 1'b0 || sts_dump !== 1'b0 || sts_ready !== 1'b0 || sts_error !== 1'b0)
        fail($sformatf("outputs not low in reset: valid %b data %h upl %b%b%b sts %b%b%b%b", out_valid, out_data,
                       upl_code, upl_chip, upl_epoch, sts_busy, sts_dump, sts_ready, sts_error));
    end
    reset_low_before = (rst_n === 1'b0);
  end

  // REFERENCE MODEL
  // Follows the interface specification slot by slot from the words that the bench drove. The start slot is
  // kept in bench slots and compared through one offset per reset.
  localparam longint SAT_MAX = 64'sd2147483647;
  localparam longint SAT_MIN = -64'sd2147483648;
  localparam longint PEAK_MAX = (64'sd1 <<< 39) - 1;
  localparam longint PEAK_MIN = -(64'sd1 <<< 39);

  int          sine_table [64];
  int          cosine_table [64];

  int          model_slot;              // next bench slot to step
  int          model_release_slot;      // last bench slot launched before rst_n rose
  int          model_write;             // next entry of writes
  logic [31:0] shadow [32];
  int unsigned nco_chip [2];
  logic [31:0] nco_fraction [2];
  logic [47:0] nco_rate [2];
  logic [31:0] nco_accel [2];
  bit          model_run;
  bit          model_active;
  int          model_start;
  int          model_length;
  int          model_number;
  longint      accumulator [2][5][512];
  bit          clamped [2][5];
  longint      i_sum [2];
  longint      q_sum [2];
  longint      p_sum [2];
  int          folded [2];
  int unsigned dl_capture [2];

  record_t     expected [$];
  int          expected_start [$];      // bench slot of S
  int          compared = 0;            // expected records already compared
  int          epoch_first_record = 0;  // first expected record since the last reset
  int          rx_base = 0;             // received record that matches expected[epoch_first_record]
  int          epoch_offset = 0;
  bit          epoch_offset_known = 1'b0;

  function automatic int table_entry(int t, bit cosine);
    real angle, value;
    angle = 2.0 * 3.14159265358979 * (real'(t) + 0.5) / 64.0;
    value = 127.0 * (cosine ? $cos(angle) : $sin(angle));
    if (value >= 0.0) return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  // Loop bounds held in variables, so that the correlation loops are not unrolled
  int          model_lengths [5];
  int          model_bins;

  initial begin
    foreach (model_lengths[j]) model_lengths[j] = LENGTHS[j];
    model_bins = 16;
    for (int t = 0; t < 64; t++) begin
      sine_table[t] = table_entry(t, 1'b0);
      cosine_table[t] = table_entry(t, 1'b1);
    end
  end

  // Called once the core is out of reset and before the first packet. Reset values of the registers.
  task automatic model_reset();
    model_slot = slot_count + 1;
    model_write = writes.size();
    foreach (shadow[j]) shadow[j] = 32'h0;
    shadow[REG_INT_LENGTH] = 32'h0000_1000;
    shadow[REG_INT_GAP] = 32'h0000_2000;
    for (int ch = 0; ch < 2; ch++) begin
      nco_chip[ch] = 0;
      nco_fraction[ch] = '0;
      nco_rate[ch] = '0;
      nco_accel[ch] = '0;
    end
    model_run = 1'b0;
    model_active = 1'b0;
    model_number = 0;
    epoch_first_record = expected.size();
    compared = expected.size();
    rx_base = rx_records.size();
    epoch_offset_known = 1'b0;
  endtask

  // Records are built byte by byte, because wide vector updates blow up the generated simulator.
  logic [7:0] record_bytes [RECORD_BYTES];

  task automatic put_field(input int first, input int count, input longint value);
    for (int j = 0; j < count; j++) record_bytes[first + j] = 8'(value >>> (8 * (count - 1 - j)));
  endtask

  task automatic build_record(input int ch, output record_t record);
    longint shift_sum [23];
    int d, fine, residues [5], delay, len, best, early;
    bit no_clock;
    logic [7:0] flags;
    longint delta, tau, peak;
    foreach (record_bytes[j]) record_bytes[j] = 8'h00;
    fine_delay(i_sum[ch], q_sum[ch], d, no_clock);
    fine = d % 16;
    flags = {1'b0, no_clock, 6'b0};
    for (int j = 0; j < 5; j++) begin
      len = model_lengths[j];
      for (int m = 0; m < len; m++) begin
        shift_sum[m] = 0;
        for (int p = 0; p < len; p++)
          for (int b = 0; b < model_bins; b++) begin
            early = (b < fine) ? 1 : 0;
            shift_sum[m] += component_value(len, (p - m - early + 2 * len) % len) * accumulator[ch][j][p * 16 + b];
          end
      end
      best = 0;
      for (int m = 1; m < len; m++) if (shift_sum[m] > shift_sum[best]) best = m;
      residues[j] = best;
      peak = shift_sum[best];
      if (peak > PEAK_MAX) peak = PEAK_MAX;
      if (peak < PEAK_MIN) peak = PEAK_MIN;
      put_field(31 + 5 * j, 5, peak);
      put_field(26 + j, 1, best);
      if (clamped[ch][j]) flags[j] = 1'b1;
    end
    delay = crt_delay(d / 16, residues);
    delta = 16 * longint'(delay) + fine;
    tau = (delta - longint'(dl_capture[ch])) % longint'(DELAY_PERIOD);
    if (tau < 0) tau += longint'(DELAY_PERIOD);
    put_field(0, 1, 8'hA5);
    put_field(1, 1, ch + 1);
    put_field(2, 2, model_number - 1);
    put_field(8, 4, folded[ch]);
    put_field(12, 1, flags);
    put_field(13, 3, tau);
    put_field(16, 3, delta);
    put_field(19, 3, 0);          // no uplink commit since reset
    put_field(22, 3, dl_capture[ch]);
    put_field(25, 1, d);
    put_field(56, 6, i_sum[ch]);
    put_field(62, 6, q_sum[ch]);
    put_field(68, 7, p_sum[ch]);
    for (int j = 0; j < RECORD_BYTES; j++) record[(RECORD_BYTES - 1 - j) * 8 +: 8] = record_bytes[j];
  endtask

  task automatic model_step(input int slot);
    logic [25:0] words;
    logic [12:0] word;
    int unsigned bin, chip, t, address;
    longint sample, sum;
    logic [32:0] carry_sum;
    words = slot_words.exists(slot) ? slot_words[slot] : 26'h0;

    for (int ch = 0; ch < 2; ch++) begin
      bin = nco_fraction[ch][31:28];
      chip = nco_chip[ch];
      t = {chip[0], nco_fraction[ch][31:27]};
      if (model_active && slot == model_start) begin
        dl_capture[ch] = 16 * chip + bin;
        for (int j = 0; j < 5; j++) begin
          clamped[ch][j] = 1'b0;
          for (int w = 0; w < 512; w++) accumulator[ch][j][w] = 0;
        end
        i_sum[ch] = 0;
        q_sum[ch] = 0;
        p_sum[ch] = 0;
        folded[ch] = 0;
      end
      word = (ch == 0) ? words[25:13] : words[12:0];
      if (model_active && slot >= model_start && !word[12]) begin
        sample = longint'(signed'(word[11:0]));
        for (int j = 0; j < 5; j++) begin
          address = (chip % LENGTHS[j]) * 16 + bin;
          sum = accumulator[ch][j][address] + sample;
          if (sum > SAT_MAX) begin
            sum = SAT_MAX;
            clamped[ch][j] = 1'b1;
          end
          if (sum < SAT_MIN) begin
            sum = SAT_MIN;
            clamped[ch][j] = 1'b1;
          end
          accumulator[ch][j][address] = sum;
        end
        i_sum[ch] += sample * sine_table[t];
        q_sum[ch] += sample * cosine_table[t];
        p_sum[ch] += sample * sample;
        folded[ch]++;
      end
    end

    if (model_active && slot == model_start + model_length - 1) begin
      for (int ch = 0; ch < 2; ch++) begin
        record_t record;
        build_record(ch, record);
        expected.push_back(record);
        expected_start.push_back(model_start);
      end
      model_active = 1'b0;
    end

    // NCO step, then the writes of this slot
    for (int ch = 0; ch < 2; ch++) begin
      carry_sum = {1'b0, nco_fraction[ch]} + {1'b0, nco_rate[ch][47:16]};
      nco_fraction[ch] = carry_sum[31:0];
      if (carry_sum[32]) nco_chip[ch] = (nco_chip[ch] + 1) % CODE_PERIOD;
      nco_rate[ch] = nco_rate[ch] + {{16{nco_accel[ch][31]}}, nco_accel[ch]};
    end
    while (model_write < writes.size() && writes[model_write].slot == slot) begin
      write_t write;
      write = writes[model_write];
      model_write++;
      if (write.address != REG_COMMIT) begin
        shadow[write.address[4:0]] = write.data;
      end else begin
        if (write.data[0]) begin
          nco_fraction[0] = shadow[REG_DLA_PHASE];
          nco_rate[0] = {shadow[REG_DLA_RATE], 16'h0};
          nco_accel[0] = shadow[REG_DLA_ACCEL];
        end
        if (write.data[1]) begin
          nco_fraction[1] = shadow[REG_DLB_PHASE];
          nco_rate[1] = {shadow[REG_DLB_RATE], 16'h0};
          nco_accel[1] = shadow[REG_DLB_ACCEL];
        end
        if (write.data[3]) begin
          if (shadow[REG_CONTROL][0] && !model_run && !model_active) begin
            model_active = 1'b1;
            model_start = slot + 1;
            model_length = int'(shadow[REG_INT_LENGTH][27:0]);
            model_number++;
          end
          model_run = shadow[REG_CONTROL][0];
        end
      end
    end
  endtask

  // Steps the model up to the last slot driven, then compares every record that it has predicted.
  task automatic model_check(input string what, input int count);
    record_t actual, wanted;
    int offset, mismatches, index, last;
    while (model_slot < slot_count) begin
      model_step(model_slot);
      model_slot++;
    end
    last = (count < 0) ? expected.size() : compared + count;
    for (; compared < last; compared++) begin
      index = rx_base + (compared - epoch_first_record);
      if (index >= rx_records.size()) begin
        fail($sformatf("%s: expected record %0d never arrived", what, compared));
        continue;
      end
      actual = rx_records[index];
      wanted = expected[compared];
      offset = (expected_start[compared] - model_release_slot) - int'(record_field(actual, 4, 4));
      if (!epoch_offset_known) begin
        epoch_offset = offset;
        epoch_offset_known = 1'b1;
        if (offset < 0 || offset > 12)
          fail($sformatf("%s: start slot %0d is %0d bench slots after rst_n rose", what, record_field(actual, 4, 4),
                         expected_start[compared] - model_release_slot));
        else
          pass($sformatf("%s: slot 0 is bench slot %0d after rst_n rose", what, offset));
      end else if (offset != epoch_offset) begin
        fail($sformatf("%s: record %0d start slot %0d is off by %0d slots, the first record of this reset by %0d",
                       what, index, record_field(actual, 4, 4), offset, epoch_offset));
      end
      for (int j = 4; j < 8; j++) wanted[(RECORD_BYTES - 1 - j) * 8 +: 8] = record_byte(actual, j);
      wanted[7:0] = record_checksum(wanted);
      mismatches = 0;
      for (int j = 0; j < RECORD_BYTES; j++) begin
        if (record_byte(actual, j) != record_byte(wanted, j)) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: record %0d byte %0d (%s) is %02h, the specification gives %02h", what, index, j,
                           field_name(j), record_byte(actual, j), record_byte(wanted, j)));
        end
      end
      if (mismatches == 0)
        pass($sformatf("%s: record %0d (channel %0d, integration %0d, %0d samples) matches the specification", what,
                       index, record_byte(actual, 1), record_field(actual, 2, 2), record_field(actual, 8, 4)));
    end
    compared = expected.size();
  endtask

  // One process runs the model, so that the simulator holds a single copy of it.
  string check_what = "";
  int    check_count = 0;
  bit    check_request = 1'b0;

  initial begin : model_process
    forever begin
      wait (check_request);
      model_check(check_what, check_count);
      check_request = 1'b0;
    end
  end

  task automatic check_records(input string what, input int count);
    check_what = what;
    check_count = count;
    check_request = 1'b1;
    wait (!check_request);
  endtask

  // WAITS
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_ready(input string what);
    int cycles;
    cycles = 0;
    while (sts_ready !== 1'b1) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("%s: sts_ready still low after 20000 core cycles", what));
        finish_run();
      end
    end
    if (cycles < 512) fail($sformatf("%s: sts_ready rose %0d core cycles after release, inside the clear sweep", what, cycles));
  endtask

  task automatic wait_records(input int count, input string what);
    int cycles;
    cycles = 0;
    while (rx_records.size() < count) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > 40000) begin
        fail($sformatf("%s: %0d of %0d records after 40000 core cycles", what, rx_records.size(), count));
        return;
      end
    end
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while (sts_busy !== 1'b0 || out_valid !== 1'b0) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > 40000) begin
        fail("sts_busy still high after 40000 core cycles");
        finish_run();
      end
    end
    wait_core(40);
  endtask

  // Waits until a record has reached the given byte count on the pins.
  task automatic wait_record_bytes(input int bytes, input string what);
    int cycles;
    cycles = 0;
    while (rx_count < bytes) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > 40000) begin
        fail($sformatf("%s: no record reached byte %0d", what, bytes));
        finish_run();
      end
    end
  endtask

  // RESET
  task automatic release_reset();
    rst_n = 1'b1;
    model_release_slot = slot_count;
  endtask

  task automatic power_up();
    clocks_running = 1'b1;
    #2.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #141.7;
    tms = 1'b1;
    trst_n = 1'b1;
    #91.3;
    release_reset();
    wait_ready("power-up");
    model_reset();
  endtask

  task automatic chip_reset(input real hold, input string what);
    rst_n = 1'b0;
    #(hold);
    release_reset();
    wait_ready(what);
    model_reset();
  endtask

  // INTEGRATIONS
  task automatic set_ncos(input logic [31:0] phase_a, input logic [31:0] rate_a, input logic [31:0] accel_a,
                          input logic [31:0] phase_b, input logic [31:0] rate_b, input logic [31:0] accel_b);
    align_slot();
    push_write(REG_DLA_PHASE, phase_a);
    push_write(REG_DLA_RATE, rate_a);
    push_write(REG_DLA_ACCEL, accel_a);
    push_write(REG_DLB_PHASE, phase_b);
    push_write(REG_DLB_RATE, rate_b);
    push_write(REG_DLB_ACCEL, accel_b);
    push_write(REG_COMMIT, 32'h3);
    send_writes();
  endtask

  // One integration of 5 + content slots: the run commit, then the stop commit inside the integration, then the
  // content. With spaced set, the content slots come 1, 2, 3, 4 and 5 core cycles apart in blocks and then in
  // a random mix, and short packets lie between the samples. Else the slots keep the 50 Msps pattern.
  task automatic integration(input int content, input bit spaced);
    int words, slot, next_filler;
    align_slot();
    push_write(REG_INT_LENGTH, 5 + content);
    send_writes();
    align_slot();
    push_write(REG_CONTROL, 32'h1);
    push_write(REG_COMMIT, 32'h8);
    push_write(REG_CONTROL, 32'h0);
    push_write(REG_COMMIT, 32'h8);
    for (int j = 0; j < 10; j++) spacing_queue.push_back(2);
    if (word_queue.size() % 2 != 0) fail("packets do not end on a slot boundary");
    words = 0;
    next_filler = 20;
    while (words < 2 * content) begin
      slot = words / 2;
      if (spaced && slot >= next_filler) begin
        push_write(REG_UL_PHASE, $urandom);
        words += 5;
        next_filler += (slot < 240) ? 40 : 23;
      end else begin
        int value;
        value = int'($urandom_range(1, 2047));
        push_sample($urandom_range(1) ? value : -value);
        words++;
      end
    end
    if (words % 2 != 0) push_sample(-7);
    for (int s = 0; s < content; s++) begin
      if (!spaced) spacing_queue.push_back(default_spacing(s));
      else if (s < 96) spacing_queue.push_back(1);
      else if (s < 136) spacing_queue.push_back(2);
      else if (s < 176) spacing_queue.push_back(3);
      else if (s < 208) spacing_queue.push_back(4);
      else if (s < 240) spacing_queue.push_back(5);
      else spacing_queue.push_back(int'($urandom_range(1, 5)));
    end
    // The rest of the last slot pair, if a packet ran past the content
    while (spacing_queue.size() < (word_queue.size() + 1) / 2) spacing_queue.push_back(2);
  endtask

  // TESTS

  // Samples of one channel on one word at FIFO read distances of 1 to 5 core cycles, so that the older
  // write is in the result register, in either history register, landing at the read, or already stored.
  task automatic test_gaps();
    int first;
    watchdog_ns = 600000.0;
    power_up();
    first = rx_records.size();

    // Frozen NCOs: every sample of a channel lands on one word
    set_ncos(32'h5000_0000, 32'h0, 32'h0, 32'hB800_0000, 32'h0, 32'h0);
    integration(440, 1'b1);
    send_writes();
    wait_records(first + 2, "gaps, one word");
    wait_idle();
    check_records("gaps, one word", -1);

    // Slow NCOs: runs of a few samples on one word, and word changes with writes in flight
    set_ncos(32'h0123_4567, 32'h0555_5555, 32'h0, 32'hFE00_0000, 32'h0AAA_AAAB, 32'hF000_0000);
    integration(440, 1'b1);
    send_writes();
    wait_records(first + 4, "gaps, moving words");
    wait_idle();
    check_records("gaps, moving words", -1);

    // Frozen again, on the chips where the NCOs stopped
    set_ncos(32'hF000_0000, 32'h0, 32'h0, 32'h0000_0000, 32'h0, 32'h0);
    integration(440, 1'b1);
    send_writes();
    wait_records(first + 6, "gaps, one word after moving");
    wait_idle();
    check_records("gaps, one word after moving", -1);

    if (rx_records.size() != first + 6) fail($sformatf("gaps: %0d records, 6 expected", rx_records.size() - first));
    if (sts_error !== 1'b0) fail("gaps: sts_error set, so a slot was lost or a packet refused");
    else pass("gaps: no slot lost and no packet refused through 120 Msps slot bursts");
  endtask

  // rst_n in an integration, in channel A's record while channel B is dumped, and in channel B's record;
  // then a clean configuration and integration.
  task automatic test_reset();
    int first, cuts;
    watchdog_ns = 800000.0;
    power_up();

    // Integration cut
    set_ncos(32'h1234_5678, 32'h0F5C_28F6, 32'h0000_1000, 32'hC000_0000, 32'h0F5C_28F6, 32'h0);
    align_slot();
    push_write(REG_INT_LENGTH, 2000);
    push_write(REG_INT_GAP, 64);
    push_write(REG_CONTROL, 32'h1);
    push_write(REG_COMMIT, 32'h8);
    send_writes();
    repeat (600) @(posedge smp_clk);
    if (sts_busy !== 1'b1 || sts_dump !== 1'b0) fail("reset: no integration running before the first reset");
    first = rx_records.size();
    #3.3;
    chip_reset(97.0, "reset in an integration");
    wait_core(200);
    if (rx_records.size() != first) fail("reset: the integration cut by rst_n sent a record");
    else pass("reset: no record from the integration cut by rst_n");

    // Channel A's record cut while channel B is dumped
    cuts = cut_records;
    set_ncos(32'h0, 32'h0D1B_7176, 32'h0, 32'h8000_0000, 32'h0AF3_1DC4, 32'hFFFF_F000);
    integration(300, 1'b0);
    send_writes();
    wait_record_bytes(29, "reset in record A");
    if (sts_dump !== 1'b1) fail("reset: channel B not dumped while channel A's record leaves");
    first = rx_records.size();
    #1.7;
    chip_reset(61.0, "reset in record A");
    if (cut_records != cuts + 1) fail("reset: the second reset did not cut a record");
    wait_core(3000);
    if (rx_records.size() != first) fail("reset: a record left after rst_n cut channel A's record");
    else pass("reset: channel A's record and channel B's dump cut by rst_n, nothing sent after");

    // Channel B's record cut, after channel A's has left
    set_ncos(32'h7000_0000, 32'h0A3D_70A4, 32'h0, 32'h3000_0000, 32'h0, 32'h0);
    integration(300, 1'b1);
    send_writes();
    wait_records(first + 1, "record A before the third reset");
    check_records("record A before the third reset", 1);
    wait_record_bytes(50, "reset in record B");
    #4.9;
    rst_n = 1'b0;
    #133.0;
    release_reset();
    if (cut_records != cuts + 2) fail("reset: the third reset did not cut a record");
    wait_ready("reset in record B");
    model_reset();
    wait_core(3000);
    if (rx_records.size() != first + 1) fail("reset: a record left after rst_n cut channel B's record");
    else pass("reset: channel B's record cut by rst_n, nothing sent after");

    // Clean configuration and integration
    first = rx_records.size();
    set_ncos(32'h2468_ACE0, 32'h0F5C_28F6, 32'h0000_0800, 32'h1357_9BDF, 32'h0F5C_28F6, 32'hFFFF_F800);
    integration(400, 1'b0);
    send_writes();
    wait_records(first + 2, "after the resets");
    wait_idle();
    check_records("after the resets", -1);
    if (rx_records.size() != first + 2) fail($sformatf("reset: %0d records after the last reset, 2 expected", rx_records.size() - first));
    if (reset_checks == 0) fail("reset: outputs never checked in reset");
    if (sts_error !== 1'b0) fail("reset: sts_error set after the clean integration");
    else pass("reset: sts_error clear after the clean integration");
  endtask

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "gaps";
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = period_ns;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("georgina_traffic_tb: test %s, clk_core %0.3f ns", test_name, period_ns);
    case (test_name)
      "gaps":  test_gaps();
      "reset": test_reset();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
