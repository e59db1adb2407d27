  // CLOCK PERIODS
  localparam realtime SMP_PERIOD = 20.833;
  localparam realtime FE_PERIOD = 5.208;
  localparam realtime TRL_PERIOD = 6.944;
  localparam realtime H_PERIOD = 15.625;
  localparam realtime SCAN_PERIOD = 40.0;

  // Every reset pin is held for the specification's minimum of 100 ns.
  localparam realtime RESET_NS = 100.0;

  // DUT PORTS
  // The including bench sets RESETS_AT_START and READY_AT_START ahead of this
  // file, and defines SCAN_AT_START if it starts in scan mode. test_mode must
  // not be set later, even at time 0, because its change glitches the netlist's
  // resets through the test-mode bypass of the reset synchronizers.
  logic        clk_smp = 1'b0;
  logic        clk_fe = 1'b0;
  logic        clk_trl = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        smp_rst_n = RESETS_AT_START;
  logic        fe_rst_n = RESETS_AT_START;
  logic        trl_rst_n = RESETS_AT_START;
  logic        hresetn = RESETS_AT_START;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic [3:0]  smp_tag = '0;
  logic        smp_valid = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] pkt_data;
  logic [4:0]  pkt_ctx;
  logic        pkt_last;
  logic        pkt_valid;
  logic        pkt_ready = READY_AT_START;
`ifdef SCAN_AT_START
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
`else
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
`endif
  logic [7:0]  scan_in = '0;
  logic [1:0]  test_fe_pulses = 2'b00;
  logic [1:0]  test_trl_pulses = 2'b00;
  logic [7:0]  scan_out;

  eureka_demod dut (
    .clk_smp(clk_smp),
    .smp_rst_n(smp_rst_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_tag(smp_tag),
    .smp_valid(smp_valid),
    .clk_fe(clk_fe),
    .fe_rst_n(fe_rst_n),
    .clk_trl(clk_trl),
    .trl_rst_n(trl_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .pkt_data(pkt_data),
    .pkt_ctx(pkt_ctx),
    .pkt_last(pkt_last),
    .pkt_valid(pkt_valid),
    .pkt_ready(pkt_ready),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .test_fe_pulses(test_fe_pulses),
    .test_trl_pulses(test_trl_pulses),
    .scan_out(scan_out)
  );

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    return low + ($urandom % (high - low + 1));
  endfunction

  // RADIO CLOCKS AND HCLK
  // Each starts at a random phase once clocks_run is set. scan_clk is left to
  // the bench.
  bit      clocks_run = 1'b0;
  realtime smp_phase = 0.0;
  realtime fe_phase = 0.0;
  realtime trl_phase = 0.0;
  realtime h_phase = 0.0;

  initial begin
    wait (clocks_run);
    #(smp_phase);
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    wait (clocks_run);
    #(fe_phase);
    forever #(FE_PERIOD / 2.0) clk_fe = ~clk_fe;
  end

  initial begin
    wait (clocks_run);
    #(trl_phase);
    forever #(TRL_PERIOD / 2.0) clk_trl = ~clk_trl;
  end

  initial begin
    wait (clocks_run);
    #(h_phase);
    forever #(H_PERIOD / 2.0) hclk = ~hclk;
  end

  // clk_fe stays exactly four times clk_smp.
  task automatic pick_clock_phases;
    smp_phase = real'(random_range(0, 20_000)) / 1000.0;
    fe_phase = real'(random_range(0, 5_000)) / 1000.0;
    trl_phase = real'(random_range(0, 6_900)) / 1000.0;
    h_phase = real'(random_range(0, 15_000)) / 1000.0;
  endtask

  // WATCHDOG
  // The bench sets watchdog_ns for each run and declares fail() and test_name.
  initial begin
    wait (clocks_run);
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime + 1.0);
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
    $display("BENCH FAIL");
    $finish;
  end
