`timescale 1ns/1ps

module clock_controller_tb;

  localparam realtime FE_PERIOD = 5.208;
  localparam realtime TRL_PERIOD = 6.944;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime TOLERANCE = 0.1;       // edge alignment and width slack, for cell delays
  localparam int      PATTERNS = 8;          // capture patterns per pulse count

  reg       clk_fe = 1'b0;
  reg       clk_trl = 1'b0;
  reg       scan_clk = 1'b0;
  reg       test_mode = 1'b0;
  reg       scan_en = 1'b0;
  reg [1:0] fe_pulses = 2'd0;
  reg [1:0] trl_pulses = 2'd0;
  wire      fe_out;
  wire      trl_out;

`ifdef NETLIST
  // DEVICE UNDER TEST
  // The flat netlist's controller outputs are the root nets of the two fast
  // trees. Every domain is held in reset, so that only the controllers' own
  // flops and the clock trees switch.
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] pkt_data;
  wire [4:0]  pkt_ctx;
  wire        pkt_last;
  wire        pkt_valid;
  wire [7:0]  scan_out;

  eureka_demod dut (
    .clk_smp(1'b0), .smp_rst_n(1'b0), .smp_i(10'd0), .smp_q(10'd0), .smp_tag(4'd0), .smp_valid(1'b0),
    .clk_fe(clk_fe), .fe_rst_n(1'b0), .clk_trl(clk_trl), .trl_rst_n(1'b0),
    .hclk(1'b0), .hresetn(1'b0), .hsel(1'b0), .haddr(12'd0), .htrans(2'd0), .hwrite(1'b0), .hsize(3'd0),
    .hwdata(32'd0), .hready(1'b1), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .pkt_data(pkt_data), .pkt_ctx(pkt_ctx), .pkt_last(pkt_last), .pkt_valid(pkt_valid), .pkt_ready(1'b0),
    .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode), .scan_in(8'd0),
    .test_fe_pulses(fe_pulses), .test_trl_pulses(trl_pulses), .scan_out(scan_out)
  );

  assign fe_out = dut.clk_fe_root;
  assign trl_out = dut.clk_trl_root;
`else
  clock_controller u_ctl_fe (
    .clk_func(clk_fe),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pulses(fe_pulses),
    .clk_out(fe_out)
  );

  clock_controller u_ctl_trl (
    .clk_func(clk_trl),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pulses(trl_pulses),
    .clk_out(trl_out)
  );
`endif

  integer failures = 0;
  integer checks = 0;

  task report(input [8*64-1:0] name, input ok, input [8*96-1:0] detail);
    begin
      checks = checks + 1;
      if (ok)
        $display("PASS %0s", name);
      else begin
        failures = failures + 1;
        $display("FAIL %0s: %0s", name, detail);
      end
    end
  endtask

  // CLOCKS
  // Radio clocks run all the time with unrelated phases; scan_clk only when asked.
  initial begin
    #1.3;
    forever #(FE_PERIOD / 2.0) clk_fe = ~clk_fe;
  end

  initial begin
    #3.7;
    forever #(TRL_PERIOD / 2.0) clk_trl = ~clk_trl;
  end

  reg scan_run = 1'b0;

  initial begin
    forever begin
      // a stop takes effect before the next rising edge, so scan_clk stays low
      if (scan_run) begin
        #(SCAN_PERIOD / 2.0);
        if (scan_run)
          scan_clk = 1'b1;
        #(SCAN_PERIOD / 2.0);
        scan_clk = 1'b0;
      end else
        @(scan_run);
    end
  end

  // OUTPUT MONITORS
  // Every level of an output must last half its functional period, and no output
  // may be unknown once the clocks have run.
  reg      judge_width = 1'b0;
  reg      judge_known = 1'b0;
  realtime fe_change = 0.0;
  realtime trl_change = 0.0;
  integer  fe_narrow = 0;
  integer  trl_narrow = 0;
  integer  fe_rises = 0;
  integer  trl_rises = 0;
  integer  unknown = 0;
  realtime narrowest_fe = 1.0e9;
  realtime narrowest_trl = 1.0e9;

  always @(fe_out) begin
    if (judge_width && $realtime - fe_change < FE_PERIOD / 2.0 - TOLERANCE) begin
      fe_narrow = fe_narrow + 1;
      if (fe_narrow <= 3)
        $display("  fe_out level of %0.3f ns ending at %0.3f ns", $realtime - fe_change, $realtime);
    end
    if (judge_width && $realtime - fe_change < narrowest_fe)
      narrowest_fe = $realtime - fe_change;
    fe_change = $realtime;
    if (fe_out === 1'b1)
      fe_rises = fe_rises + 1;
    if (judge_known && fe_out !== 1'b0 && fe_out !== 1'b1)
      unknown = unknown + 1;
  end

  always @(trl_out) begin
    if (judge_width && $realtime - trl_change < TRL_PERIOD / 2.0 - TOLERANCE) begin
      trl_narrow = trl_narrow + 1;
      if (trl_narrow <= 3)
        $display("  trl_out level of %0.3f ns ending at %0.3f ns", $realtime - trl_change, $realtime);
    end
    if (judge_width && $realtime - trl_change < narrowest_trl)
      narrowest_trl = $realtime - trl_change;
    trl_change = $realtime;
    if (trl_out === 1'b1)
      trl_rises = trl_rises + 1;
    if (judge_known && trl_out !== 1'b0 && trl_out !== 1'b1)
      unknown = unknown + 1;
  end

  // Pass-through check: each output edge follows an edge of the expected source
  // of the same direction within the tolerance.
  reg      follow_scan = 1'b0;
  reg      judge_follow = 1'b0;
  integer  misaligned = 0;
  realtime fe_source_edge = 0.0;
  realtime trl_source_edge = 0.0;

  always @(clk_fe or scan_clk)
    if (follow_scan ? (scan_clk !== fe_out) : (clk_fe !== fe_out))
      fe_source_edge = $realtime;

  always @(clk_trl or scan_clk)
    if (follow_scan ? (scan_clk !== trl_out) : (clk_trl !== trl_out))
      trl_source_edge = $realtime;

  always @(fe_out)
    if (judge_follow && ((follow_scan ? scan_clk : clk_fe) !== fe_out || $realtime - fe_source_edge > TOLERANCE))
      misaligned = misaligned + 1;

  always @(trl_out)
    if (judge_follow && ((follow_scan ? scan_clk : clk_trl) !== trl_out || $realtime - trl_source_edge > TOLERANCE))
      misaligned = misaligned + 1;

  // PASS-THROUGH WINDOWS
  // Counts rising edges of both outputs and of their sources over a window.
  integer  fe_source_rises = 0;
  integer  trl_source_rises = 0;

  always @(posedge clk_fe)
    if (!follow_scan)
      fe_source_rises = fe_source_rises + 1;

  always @(posedge clk_trl)
    if (!follow_scan)
      trl_source_rises = trl_source_rises + 1;

  always @(posedge scan_clk)
    if (follow_scan) begin
      fe_source_rises = fe_source_rises + 1;
      trl_source_rises = trl_source_rises + 1;
    end

  task check_pass_through(input [8*64-1:0] name, input toggle_scan_en, input realtime length);
    realtime stop;
    begin
      #(SCAN_PERIOD);
      misaligned = 0;
      fe_rises = 0;
      trl_rises = 0;
      fe_source_rises = 0;
      trl_source_rises = 0;
      judge_follow = 1'b1;
      stop = $realtime + length;
      while ($realtime < stop) begin
        #(1.0 + ($urandom % 9000) / 1000.0);
        if (toggle_scan_en) begin
          scan_en = $urandom;
          fe_pulses = $urandom;
          trl_pulses = $urandom;
        end
      end
      judge_follow = 1'b0;
      report(name, misaligned == 0 && fe_rises == fe_source_rises && trl_rises == trl_source_rises && fe_rises > 10,
             {"edges off their source or counts differ"});
      if (misaligned != 0 || fe_rises != fe_source_rises || trl_rises != trl_source_rises)
        $display("  %0d misaligned edges, fe %0d of %0d rises, trl %0d of %0d rises",
                 misaligned, fe_rises, fe_source_rises, trl_rises, trl_source_rises);
    end
  endtask

  // CAPTURE PATTERN
  // Shift, stop scan_clk low, load the counts, drop scan_en, give the radio pulses
  // and one scan_clk pulse for the slow domains, raise scan_en, shift again.
  integer pattern_errors = 0;

  task capture(input [1:0] fe_count, input [1:0] trl_count);
    integer  fe_expected;
    integer  trl_expected;
    realtime hold;
    begin
      fe_expected = (fe_count == 2'd3) ? 2 : fe_count;
      trl_expected = (trl_count == 2'd3) ? 2 : trl_count;
      scan_run = 1'b1;
      repeat (2 + $urandom % 3)
        @(negedge scan_clk);
      scan_run = 1'b0;
      #(20.0 + ($urandom % 10000) / 1000.0);
      fe_pulses = fe_count;
      trl_pulses = trl_count;
      #(($urandom % 7000) / 1000.0);
      fe_rises = 0;
      trl_rises = 0;
      scan_en = 1'b0;
      // at least 16 cycles of the slower radio clock, then the slow-domain pulse
      hold = 16.0 * TRL_PERIOD + 20.0 + ($urandom % 20000) / 1000.0;
      #(hold / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(hold / 2.0);
      if (fe_out !== 1'b0 || trl_out !== 1'b0) begin
        pattern_errors = pattern_errors + 1;
        $display("  output high when scan_en rises (fe %b, trl %b) at %0.3f ns", fe_out, trl_out, $realtime);
      end
      if (fe_rises != fe_expected || trl_rises != trl_expected) begin
        pattern_errors = pattern_errors + 1;
        $display("  counts %0d and %0d gave %0d fe and %0d trl pulses at %0.3f ns",
                 fe_count, trl_count, fe_rises, trl_rises, $realtime);
      end
      scan_en = 1'b1;
      #(20.0 + ($urandom % 10000) / 1000.0);
    end
  endtask

  // SEQUENCE
  integer seed;
  integer count;

  initial begin
    seed = 5;
    void'($urandom(seed));

    // functional mode first, so the controllers' own flops see their clocks
    scan_run = 1'b1;
    #500.0;
    judge_known = 1'b1;
    check_pass_through("func: clk_out is clk_func, scan_en quiet", 1'b0, 1000.0);
    check_pass_through("func: clk_out is clk_func, scan_en toggling (R4)", 1'b1, 3000.0);

    // test mode is entered with scan_clk and scan_en settled
    scan_en = 1'b1;
    fe_pulses = 2'd0;
    trl_pulses = 2'd0;
    @(negedge scan_clk);
    test_mode = 1'b1;
    #100.0;
    follow_scan = 1'b1;
    check_pass_through("shift: clk_out is scan_clk", 1'b0, 1000.0);
    follow_scan = 1'b0;

    judge_width = 1'b1;
    narrowest_fe = 1.0e9;
    narrowest_trl = 1.0e9;
    fe_narrow = 0;
    trl_narrow = 0;
    for (count = 0; count < 4; count = count + 1) begin
      pattern_errors = 0;
      repeat (PATTERNS)
        capture(count, 2'd0);
      repeat (PATTERNS)
        capture(2'd0, count);
      repeat (PATTERNS / 2)
        capture(count, 3 - count);
      report(count == 3 ? "capture: count 3 gives 2 pulses" : (count == 2 ? "capture: count 2 gives 2 pulses"
             : (count == 1 ? "capture: count 1 gives 1 pulse" : "capture: count 0 gives no pulse")),
             pattern_errors == 0, "wrong pulse count or output high at the switch back");
    end
    scan_run = 1'b1;
    #200.0;
    judge_width = 1'b0;
    report("capture: no level narrower than half a functional period", fe_narrow == 0 && trl_narrow == 0,
           "a narrow pulse or glitch");
    $display("  narrowest level: fe %0.3f ns (half period %0.3f), trl %0.3f ns (half period %0.3f)",
             narrowest_fe, FE_PERIOD / 2.0, narrowest_trl, TRL_PERIOD / 2.0);

    // back to functional mode
    scan_run = 1'b0;
    scan_en = 1'b0;
    #50.0;
    test_mode = 1'b0;
    scan_run = 1'b1;
    #100.0;
    check_pass_through("func after test: clk_out is clk_func", 1'b1, 1000.0);
    report("no unknown output after start-up", unknown == 0, "clk_out was X or Z");

    if (failures == 0)
      $display("PASS clock_controller: %0d checks", checks);
    else
      $display("FAIL clock_controller: %0d of %0d checks failed", failures, checks);
    $finish;
  end

  initial begin
    #200_000.0;
    $display("FAIL clock_controller: watchdog");
    $finish;
  end

endmodule
