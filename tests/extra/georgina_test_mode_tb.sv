`timescale 1ns/1ps

module georgina_test_mode_tb;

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
  string test_name = "";
  real   period_ns = 8.333;
  real   core_period = 40.0;
  real   test_period = 40.0;
  bit    clocks_running = 1'b0;

  // CHECK RESULTS
  int    failures = 0;
  string first_failure = "";
  int    checks_passed = 0;

  task automatic fail(input string message);
    failures++;
    if (failures == 1) first_failure = message;
    if (failures <= 40) $display("[%0.1f ns] CHECK FAILED: %s", $realtime, message);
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
  // In test mode every clock port runs at the tester's 40 ns, as section Modes
  // of the implementation plan gives for shift and capture.
  initial begin : core_clock
    wait (clocks_running);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin : sample_clock
    wait (clocks_running);
    #7.1;
    forever begin
      smp_clk = 1'b1;
      #(test_period / 2.0);
      smp_clk = 1'b0;
      #(test_period / 2.0);
    end
  end

  initial begin : test_clock
    wait (clocks_running);
    #13.3;
    forever begin
      tck = 1'b0;
      #(test_period / 2.0);
      tck = 1'b1;
      #(test_period / 2.0);
    end
  end

  initial begin : watchdog
    #200000.0;
    fail("watchdog: run still going after 200 us");
    finish_run();
  end

  // UPLINK PARK
  // No run enables the uplink, so its pins stay low throughout.
  bit park_checks = 1'b0;
  int park_samples = 0;

  always @(posedge out_clk or posedge clk_core) begin
    if (park_checks) begin
      #1;
      park_samples++;
      if (upl_code !== 1'b0 || upl_chip !== 1'b0 || upl_epoch !== 1'b0)
        fail($sformatf("uplink pins %b%b%b while parked, test_mode %b", upl_code, upl_chip, upl_epoch, test_mode));
    end
  end

  // CLOCK CHECKS
  // out_clk equal to clk_core
  task automatic check_core_rate(input int cycles, input string when);
    int wrong;
    wrong = 0;
    repeat (cycles) begin
      @(posedge clk_core);
      #(core_period / 4.0);
      if (out_clk !== 1'b1) wrong++;
      @(negedge clk_core);
      #(core_period / 4.0);
      if (out_clk !== 1'b0) wrong++;
    end
    if (wrong != 0) fail($sformatf("out_clk did not follow clk_core in %0d of %0d half cycles %s", wrong, 2 * cycles, when));
    else pass($sformatf("out_clk followed clk_core for %0d cycles %s", cycles, when));
  endtask

  // Half rate with 25% duty
  task automatic check_half_rate(input int cycles, input string when);
    int highs, lows_wrong, pattern_wrong;
    bit previous, first;
    highs = 0;
    lows_wrong = 0;
    pattern_wrong = 0;
    first = 1'b1;
    previous = 1'b0;
    repeat (cycles) begin
      @(posedge clk_core);
      #(core_period / 4.0);
      if (out_clk === 1'b1) highs++;
      if (!first && (out_clk === previous)) pattern_wrong++;
      previous = (out_clk === 1'b1);
      first = 1'b0;
      @(negedge clk_core);
      #(core_period / 4.0);
      if (out_clk !== 1'b0) lows_wrong++;
    end
    if (lows_wrong != 0 || pattern_wrong != 0 || highs != cycles / 2)
      fail($sformatf("out_clk %s: %0d highs in %0d core cycles, %0d high in a core low phase, %0d repeated phases",
                     when, highs, cycles, lows_wrong, pattern_wrong));
    else pass($sformatf("out_clk ran at half the core rate with 25%% duty for %0d core cycles %s", cycles, when));
  endtask

  task automatic check_quiet(input string when);
    if (out_valid !== 1'b0 || out_data !== 8'h00)
      fail($sformatf("out_valid %b out_data %h %s", out_valid, out_data, when));
    else if (scan_out !== 6'h00)
      fail($sformatf("scan_out %h with scan_en low %s", scan_out, when));
    else
      pass($sformatf("out_valid, out_data and scan_out low %s", when));
  endtask

  // RUNS
  // Capture, reset from the pin
  task automatic test_capture();
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    clocks_running = 1'b1;
    repeat (8) @(posedge clk_core);
    #3.0;
    rst_n = 1'b1;
    trst_n = 1'b1;
    park_checks = 1'b1;
    check_core_rate(64, "in test mode after reset");

    // Shift, then capture again
    @(negedge clk_core);
    scan_en = 1'b1;
    repeat (40) begin
      @(negedge clk_core);
      scan_in = 6'($urandom);
    end
    check_core_rate(16, "in scan shift");
    @(negedge clk_core);
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    #(test_period);
    rst_n = 1'b1;
    check_core_rate(32, "in capture after a shift and a reset");
    #1.0;
    check_quiet("in capture");

    // test_mode falls under reset
    @(negedge clk_core);
    rst_n = 1'b0;
    #(test_period);
    test_mode = 1'b0;
    core_period = period_ns;
    repeat (8) @(posedge clk_core);
    #(core_period / 4.0);
    rst_n = 1'b1;
    repeat (16) @(posedge clk_core);
    check_half_rate(200, "after test mode");
    check_quiet("after test mode");
    if (park_samples == 0) fail("uplink pins never sampled");
    else pass($sformatf("uplink pins low at %0d samples through test mode and after it", park_samples));
  endtask

  // Functional reset, then test mode
  task automatic test_entry();
    test_mode = 1'b0;
    core_period = period_ns;
    rst_n = 1'b0;
    trst_n = 1'b0;
    clocks_running = 1'b1;
    repeat (8) @(posedge clk_core);
    #(core_period / 4.0);
    rst_n = 1'b1;
    trst_n = 1'b1;
    park_checks = 1'b1;
    repeat (16) @(posedge clk_core);
    check_half_rate(120, "after a functional reset");

    @(negedge clk_core);
    rst_n = 1'b0;
    #(core_period);
    test_mode = 1'b1;
    core_period = test_period;
    repeat (4) @(posedge clk_core);
    #3.0;
    rst_n = 1'b1;
    check_core_rate(48, "after test mode was entered under reset");
    #1.0;
    check_quiet("in test mode");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "capture";
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("georgina_test_mode_tb: test %s", test_name);
    case (test_name)
      "capture": test_capture();
      "entry":   test_entry();
      default:   fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
