`timescale 1ns/1ps

module eureka_demod_test_tb;

  // REGISTERS
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SNAPSHOT = 12'h00C;
  localparam logic [11:0] REG_CRC_INIT = 12'h020;
  localparam logic [11:0] REG_CHANNEL = 12'h040;
  localparam logic [11:0] REG_CNT_BLE_OK = 12'h080;
  localparam logic [11:0] REG_CNT_BLE_CRC_ERR = 12'h084;
  localparam logic [11:0] REG_CNT_ABORT = 12'h098;
  localparam logic [11:0] REG_CNT_AA_MATCH = 12'h0A0;
  localparam logic [11:0] REG_CNT_OVERFLOW = 12'h0A8;
  localparam logic [11:0] REG_SLOT_BUSY = 12'h0AC;

  // RUN STATE
  string   test_name = "capture";
  int      errors = 0;
  bit      judge = 1'b0;
  realtime watchdog_ns = 2_000_000.0;

  localparam bit RESETS_AT_START = 1'b0;
  localparam bit READY_AT_START = 1'b1;

  `include "eureka_demod_ports.svh"

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  // PORT RULES
  // The slave answers OKAY with no wait state in every mode, and scan_out stays
  // low while test_mode is low.
  always @(negedge hclk) begin
    if (judge && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b: the slave must answer OKAY with no wait state", hreadyout, hresp));
    if (judge && !test_mode && scan_out !== 8'h00)
      fail($sformatf("scan_out is %02h with test_mode low", scan_out));
  end

  // In test mode the packet port runs on scan_clk.
  int words_seen = 0;

  function automatic void count_word;
    words_seen++;
    if (words_seen <= 4)
      note($sformatf("packet word %08h on context %0d", pkt_data, pkt_ctx));
  endfunction

  always @(posedge hclk) begin
    if (judge && !test_mode && pkt_valid === 1'b1 && pkt_ready)
      count_word();
  end

  always @(posedge scan_clk) begin
    if (judge && test_mode && pkt_valid === 1'b1 && pkt_ready)
      count_word();
  end

  // AHB-LITE MASTER
  // In test mode hclk_root is scan_clk, so each bus cycle is one scan_clk pulse
  // given by the master itself. A cycle ends just after a falling edge.
  bit on_scan = 1'b0;

  task automatic scan_pulse;
    #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
  endtask

  task automatic bus_cycle;
    if (on_scan)
      scan_pulse();
    else
      @(negedge hclk);
  endtask

  task automatic bus_cycles(input int count);
    repeat (count)
      bus_cycle();
  endtask

  // One transfer: address phase, then data phase, then the bus is idle again.
  // On hclk the address is driven after a falling edge, so the next rising edge
  // takes it.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    if (!on_scan)
      @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    bus_cycle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    bus_cycle();
    read_data = hrdata;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic wait_loaded(input int most_cycles, input string when);
    logic [31:0] status;
    for (int k = 0; k <= most_cycles; k++) begin
      reg_read(REG_STATUS, status);
      if (status[0] == 1'b0 && status[4:2] == 3'b000)
        return;
    end
    fail($sformatf("%s: STATUS stays %08h", when, status));
  endtask

  // STATUS[1] is set from the second cycle after the write, and the counters read
  // 0 until it clears.
  task automatic take_snapshot;
    logic [31:0] status;
    reg_write(REG_SNAPSHOT, 32'h1);
    bus_cycle();
    for (int k = 0; k < 20; k++) begin
      reg_read(REG_STATUS, status);
      if (!status[1])
        return;
    end
    fail("STATUS[1] snapshot pending never clears");
  endtask

  // POWER-UP AND MODE CHANGES
  task automatic power_up;
    pick_clock_phases();
    clocks_run = 1'b1;
    #(2.0 * RESET_NS);
    judge = 1'b1;
    @(negedge clk_smp) smp_rst_n = 1'b1;
    @(negedge clk_fe) fe_rst_n = 1'b1;
    @(negedge clk_trl) trl_rst_n = 1'b1;
    @(negedge hclk) hresetn = 1'b1;
    bus_cycles(8);
    wait_loaded(40, "after power-up");
  endtask

  // RISING EDGES AHEAD
  realtime fe_rise = 0.0;
  realtime trl_rise = 0.0;
  realtime smp_rise = 0.0;
  realtime h_rise = 0.0;

  always @(posedge clk_fe) fe_rise = $realtime;
  always @(posedge clk_trl) trl_rise = $realtime;
  always @(posedge clk_smp) smp_rise = $realtime;
  always @(posedge hclk) h_rise = $realtime;

  // Waits for a moment at which no functional clock rises within the next
  // nanosecond.
  task automatic quiet_moment;
    forever begin
      realtime now;
      @(negedge clk_fe);
      now = $realtime;
      if (fe_rise + FE_PERIOD - now > 1.0 && trl_rise + TRL_PERIOD - now > 1.0 &&
          smp_rise + SMP_PERIOD - now > 1.0 && h_rise + H_PERIOD - now > 1.0 &&
          now - trl_rise > 0.5 && now - smp_rise > 0.5 && now - h_rise > 0.5)
        break;
    end
  endtask

  // test_mode changes only while scan_en is high and scan_clk is low. With
  // test_mode low, scan_en high opens the units' clock gates, so the switch is
  // made between two functional clock edges.
  task automatic enter_test_mode;
    quiet_moment();
    scan_en = 1'b1;
    #0.2;
    test_mode = 1'b1;
    on_scan = 1'b1;
    #(3.0 * TRL_PERIOD);
  endtask

  task automatic leave_test_mode;
    if (!scan_en) begin
      scan_en = 1'b1;
      #(3.0 * TRL_PERIOD);
    end
    quiet_moment();
    test_mode = 1'b0;
    on_scan = 1'b0;
    #0.2;
    scan_en = 1'b0;
    @(negedge hclk);
  endtask

  // One capture pattern without shift clocks: scan_en high for more than three
  // radio periods, then low while the controllers give their loaded pulses. The
  // last pulse ends at most 38.2 ns after the fall.
  task automatic capture_pattern(input logic [1:0] fe_pulses, input logic [1:0] trl_pulses);
    test_fe_pulses = fe_pulses;
    test_trl_pulses = trl_pulses;
    scan_en = 1'b1;
    #(4.0 * TRL_PERIOD);
    scan_en = 1'b0;
    #45.0;
  endtask

  // CLOCK PATH PROBES
  // A configuration load needs three edges of its domain after the request
  // toggle: two in the synchronizer and one that takes the hold register and
  // returns the acknowledge. STATUS[0] therefore counts the capture pulses that
  // reach a domain while scan_clk keeps hclk running.
  localparam int LOAD_EDGES = 3;

  function automatic string domain_name(input bit trl);
    return trl ? "clk_trl" : "clk_fe";
  endfunction

  task automatic start_load(input bit trl);
    reg_write(trl ? REG_CRC_INIT : REG_CTRL, trl ? 32'h0055_5555 : 32'h0000_07FF);
    bus_cycles(3);
  endtask

  task automatic expect_pending(input bit trl, input bit pending, input int edges);
    logic [31:0] status;
    bus_cycles(4);
    reg_read(REG_STATUS, status);
    if (status[0] != pending)
      fail($sformatf("capture: STATUS[0] is %0d after %0d %s pulses, a load needs %0d", status[0], edges,
                     domain_name(trl), LOAD_EDGES));
  endtask

  // Runs the load with the given pulse counts in turn and checks STATUS[0]
  // after each pattern.
  task automatic count_pulses(input bit trl, input int counts[$]);
    int total = 0;
    start_load(trl);
    foreach (counts[k]) begin
      int pulses = (counts[k] == 3) ? 2 : counts[k];
      if (trl)
        capture_pattern(2'd0, 2'(counts[k]));
      else
        capture_pattern(2'(counts[k]), 2'd0);
      total += pulses;
      expect_pending(trl, total < LOAD_EDGES, total);
      if (total >= LOAD_EDGES)
        break;
    end
  endtask

  // CAPTURE RUN
  // With only tag 8 enabled, the empty 802.15.4 packet of the lengths case passes
  // the packet port first, so the pointers of the FIFO into hclk stand away from
  // zero when the test-mode resets clear both of its sides. No word may follow it.
  localparam int FIRST_PACKET_TO = 13_400;   // bus lines past the end of that packet

  task automatic run_capture;
    int packet_words;
    watchdog_ns = 1_000_000.0;
    power_up();

    note("one packet through the packet port");
    reg_write(REG_CTRL, 32'h0000_0100);
    wait_loaded(8, "802.15.4 stream 8 alone");
    load_bus("lengths");
    play_until(FIRST_PACKET_TO);
    bus_cycles(400);
    packet_words = words_seen;
    if (packet_words != 2)
      fail($sformatf("the empty 802.15.4 packet gave %0d words, expected a header and a status word", packet_words));

    note("functional mode with scan_en and the pulse counts toggling");
    fork
      begin
        for (int k = 0; k < 60; k++) begin
          #(real'(random_range(3, 40)));
          scan_en = ~scan_en;
          test_fe_pulses = 2'($urandom);
          test_trl_pulses = 2'($urandom);
        end
        scan_en = 1'b0;
      end
      begin
        repeat (2) begin
          reg_write(REG_CTRL, 32'h0000_07FF);
          wait_loaded(8, "clk_fe load with scan_en toggling in functional mode");
          reg_write(REG_CRC_INIT, 32'h0055_5555);
          wait_loaded(8, "clk_trl load with scan_en toggling in functional mode");
        end
      end
    join
    test_fe_pulses = 2'd0;
    test_trl_pulses = 2'd0;

    note("shift: scan_clk clocks every domain");
    // The RTL has no scan path, so in shift the domains simply run on scan_clk. The
    // chains themselves are checked by the scan-shift simulation of the netlist.
    enter_test_mode();
    for (int trl = 0; trl < 2; trl++) begin
      start_load(trl[0]);
      wait_loaded(2 * LOAD_EDGES + 4, {"shift: ", domain_name(trl[0]), " load on scan_clk"});
    end

    note("shift: reset pins reach the domains directly");
    for (int domain = 0; domain < 3; domain++) begin
      logic [31:0] status;
      case (domain)
        0: smp_rst_n = 1'b0;
        1: fe_rst_n = 1'b0;
        default: trl_rst_n = 1'b0;
      endcase
      bus_cycles(3);
      reg_read(REG_STATUS, status);
      if (status[4:2] != 3'(1 << domain))
        fail($sformatf("shift: STATUS %08h with one reset pin low in test mode", status));
      smp_rst_n = 1'b1;
      fe_rst_n = 1'b1;
      trl_rst_n = 1'b1;
      wait_loaded(2 * LOAD_EDGES + 6, "shift: reload after a reset in test mode");
    end

    note("capture: loaded pulse counts");
    scan_en = 1'b0;
    #45.0;
    for (int trl = 0; trl < 2; trl++) begin
      count_pulses(trl[0], '{0, 3, 1});
      count_pulses(trl[0], '{1, 1, 1});
      count_pulses(trl[0], '{2, 2});
      count_pulses(trl[0], '{0, 0, 1, 2});
    end

    note("back to functional mode");
    leave_test_mode();
    reg_write(REG_CTRL, 32'h0000_07FF);
    wait_loaded(8, "clk_fe load after test mode");
    reg_write(REG_CRC_INIT, 32'h0055_5555);
    wait_loaded(8, "clk_trl load after test mode");
    bus_cycles(40);
    if (words_seen != packet_words)
      fail($sformatf("%0d packet words after the resets in test mode, with no traffic", words_seen - packet_words));
  endtask

  // SAMPLE BUS
  logic [24:0] bus_word[$];
  int          bus_line = 0;

  task automatic load_bus(input string name);
    int          fd;
    logic [31:0] value;
    fd = $fopen({"tests/cases/", name, "/bus.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot read tests/cases/", name, "/bus.hex"});
      return;
    end
    while ($fscanf(fd, "%h", value) == 1)
      bus_word.push_back(value[24:0]);
    $fclose(fd);
  endtask

  // Bus line of the end of the access address of the first packet of a stream,
  // from the case README.
  function automatic int request_line(input string name, input int stream);
    int    fd;
    string line;
    int    row_stream;
    int    start;
    int    request;
    int    finish;
    fd = $fopen({"tests/cases/", name, "/README"}, "r");
    if (fd == 0)
      return -1;
    while ($fgets(line, fd) > 0)
      if ($sscanf(line, "%d %d %d %d", row_stream, start, request, finish) == 4 && row_stream == stream) begin
        $fclose(fd);
        return request;
      end
    $fclose(fd);
    return -1;
  endfunction

  task automatic drive_line(input bit valid);
    logic [24:0] word = (bus_line < bus_word.size()) ? bus_word[bus_line] : '0;
    smp_valid = valid && word[24];
    smp_tag = word[23:20];
    smp_i = word[19:10];
    smp_q = word[9:0];
    if (valid)
      bus_line++;
  endtask

  task automatic play_until(input int last_line);
    while (bus_line < last_line) begin
      @(negedge clk_smp);
      drive_line(1'b1);
    end
    @(negedge clk_smp);
    smp_valid = 1'b0;
  endtask

  // FIFO-FULL RUN
  // Only BLE stream 0 is enabled, so every entry into clk_trl is one of its
  // samples or its slot request. clk_trl stops in capture while clk_fe takes
  // two pulses a pattern, so the FIFO fills with the samples ahead of the request
  // and the request finds it full. The request is dropped: no slot is taken and
  // the packet writes no word.
  localparam int SAMPLES_AHEAD = 22;         // stream 0 samples between the stop and the request
  localparam int LINES_AFTER = 15;           // bus lines after the request line before clk_trl runs again

  task automatic run_fifo_full;
    int          request;
    int          stop_line;
    logic [31:0] value;
    watchdog_ns = 1_000_000.0;
    power_up();
    load_bus("replay");
    request = request_line("replay", 0);
    if (request < 0) begin
      fail("the replay README gives no request line for stream 0");
      return;
    end
    stop_line = request - 12 * SAMPLES_AHEAD;
    reg_write(REG_CTRL, 32'h0000_0001);
    reg_write(REG_CHANNEL, 32'd8);
    wait_loaded(12, "configuration before the play");

    play_until(stop_line);
    note($sformatf("clk_trl stops at bus line %0d, the request line is %0d", bus_line, request));
    enter_test_mode();
    scan_en = 1'b0;
    #45.0;

    // two patterns per bus word, so clk_fe reads the sample FIFO as fast as it fills
    while (bus_line < request + LINES_AFTER) begin
      for (int k = 0; k < 2; k++) begin
        capture_pattern(2'd2, 2'd0);
        drive_line(k == 0);
        scan_pulse();
      end
    end
    smp_valid = 1'b0;
    leave_test_mode();
    note($sformatf("clk_trl runs again after bus line %0d", bus_line));

    play_until(bus_line + 12 * 40);
    take_snapshot();
    reg_read(REG_SLOT_BUSY, value);
    if (value != 32'h0)
      fail($sformatf("SLOT_BUSY reads %04h: a request dropped at a full FIFO took a slot", value));
    reg_read(REG_CNT_AA_MATCH, value);
    if (value != 32'd1)
      fail($sformatf("CNT_AA_MATCH reads %0d, the stream sent one access address", value));
    reg_read(REG_CNT_OVERFLOW, value);
    if (value < 32'd2 || value > 32'(SAMPLES_AHEAD))
      fail($sformatf("CNT_OVERFLOW reads %0d, expected the request and the samples behind a full FIFO", value));
    note($sformatf("CNT_OVERFLOW reads %0d", value));

    play_until(bus_line + 12 * 100);
    bus_cycles(40);
    take_snapshot();
    reg_read(REG_CNT_BLE_OK, value);
    if (value != 32'h0)
      fail($sformatf("CNT_BLE_OK reads %0d after a dropped request", value));
    reg_read(REG_CNT_BLE_CRC_ERR, value);
    if (value != 32'h0)
      fail($sformatf("CNT_BLE_CRC_ERR reads %0d after a dropped request", value));
    reg_read(REG_CNT_ABORT, value);
    if (value != 32'h0)
      fail($sformatf("CNT_ABORT reads %0d after a dropped request", value));
    reg_read(REG_SLOT_BUSY, value);
    if (value != 32'h0)
      fail($sformatf("SLOT_BUSY reads %04h at the end", value));
    if (words_seen != 0)
      fail($sformatf("%0d packet words after a dropped request", words_seen));
  endtask

  // SCAN_EN IN FUNCTIONAL MODE
  // The four access addresses of the replay case must all be found while
  // scan_en toggles with test_mode low. The run fails on the RTL, because
  // scan_en opens the unit clock gates, so it stays out of the run list and
  // the interface requires scan_en low in func.
  task automatic run_func_scan_en;
    logic [31:0] value;
    int          last_request;
    watchdog_ns = 1_000_000.0;
    power_up();
    load_bus("replay");
    last_request = request_line("replay", 3);
    reg_write(REG_CHANNEL, 32'd8);
    reg_write(REG_CHANNEL + 12'h4, 32'd19);
    reg_write(REG_CHANNEL + 12'h8, 32'd33);
    reg_write(REG_CHANNEL + 12'hC, 32'd2);
    wait_loaded(12, "configuration before the play");
    fork
      play_until(last_request + 12 * 8);
      while (bus_line < last_request) begin
        #(real'(random_range(100, 3_000)));
        scan_en = ~scan_en;
      end
    join
    scan_en = 1'b0;
    take_snapshot();
    reg_read(REG_CNT_AA_MATCH, value);
    if (value != 32'd4)
      fail($sformatf("CNT_AA_MATCH reads %0d with scan_en toggling in functional mode, the bus sent 4 access addresses",
                     value));
  endtask

  // MAIN
  initial begin
    int unsigned seed;
    void'($value$plusargs("test=%s", test_name));
    seed = 32'd104729;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + test_name[i];
    void'($urandom(seed));
    note($sformatf("run %s", test_name));

    case (test_name)
      "capture": run_capture();
      "fifo_full": run_fifo_full();
      "func_scan_en": run_func_scan_en();
      default: fail({"unknown test ", test_name});
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
