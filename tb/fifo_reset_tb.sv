`timescale 1ns/1ps

module fifo_reset_tb;

  // CLOCKS
  // Unrelated periods near the design's, clk_fe a little faster than four times clk_smp.
  localparam realtime SMP_PERIOD = 20.833;
  localparam realtime FE_PERIOD = 5.197;
  localparam realtime TRL_PERIOD = 6.937;
  localparam realtime H_PERIOD = 15.611;
  localparam realtime RESET_NS = 120.0;

  localparam int SMP = 0;
  localparam int FE = 1;
  localparam int TRL = 2;
  localparam int HOST = 3;

  logic        clk_smp = 1'b0;
  logic        clk_fe = 1'b0;
  logic        clk_trl = 1'b0;
  logic        hclk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        fe_rst_n = 1'b0;
  logic        trl_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic [3:0]  smp_tag = '0;
  logic        smp_valid = 1'b0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] pkt_data;
  logic [4:0]  pkt_ctx;
  logic        pkt_last;
  logic        pkt_valid;
  logic        pkt_ready = 1'b1;
  logic [7:0]  scan_out;

  eureka_demod dut (
    .clk_smp(clk_smp), .smp_rst_n(smp_rst_n), .smp_i(smp_i), .smp_q(smp_q), .smp_tag(smp_tag),
    .smp_valid(smp_valid), .clk_fe(clk_fe), .fe_rst_n(fe_rst_n), .clk_trl(clk_trl),
    .trl_rst_n(trl_rst_n), .hclk(hclk), .hresetn(hresetn), .hsel(1'b0), .haddr(12'h0),
    .htrans(2'b00), .hwrite(1'b0), .hsize(3'd2), .hwdata(32'h0), .hready(1'b1), .hrdata(hrdata),
    .hreadyout(hreadyout), .hresp(hresp), .pkt_data(pkt_data), .pkt_ctx(pkt_ctx),
    .pkt_last(pkt_last), .pkt_valid(pkt_valid), .pkt_ready(pkt_ready), .scan_clk(1'b0),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h00), .test_fe_pulses(2'b00),
    .test_trl_pulses(2'b00), .scan_out(scan_out)
  );

  // Each generator notes the time of a rising edge before making it, so a
  // change that the edge causes always finds its own time there.
  realtime smp_rise = -1.0;
  realtime fe_rise = -1.0;
  realtime trl_rise = -1.0;
  realtime h_rise = -1.0;

  initial begin
    #3.1;
    forever begin
      #(SMP_PERIOD / 2.0) smp_rise = $realtime;
      clk_smp = 1'b1;
      #(SMP_PERIOD / 2.0) clk_smp = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever begin
      #(FE_PERIOD / 2.0) fe_rise = $realtime;
      clk_fe = 1'b1;
      #(FE_PERIOD / 2.0) clk_fe = 1'b0;
    end
  end

  initial begin
    #0.4;
    forever begin
      #(TRL_PERIOD / 2.0) trl_rise = $realtime;
      clk_trl = 1'b1;
      #(TRL_PERIOD / 2.0) clk_trl = 1'b0;
    end
  end

  initial begin
    #5.3;
    forever begin
      #(H_PERIOD / 2.0) h_rise = $realtime;
      hclk = 1'b1;
      #(H_PERIOD / 2.0) hclk = 1'b0;
    end
  end

  // ERRORS
  int    errors = 0;
  int    group_errors[string];
  bit    checking = 1'b0;

  function automatic void fail(input string group, input string message);
    errors++;
    if (!group_errors.exists(group))
      group_errors[group] = 0;
    group_errors[group]++;
    if (group_errors[group] <= 6)
      $display("[%0.3f ns] ERROR %s: %s", $realtime, group, message);
  endfunction

  // RISING EDGE RULE
  // A signal that a running side loads may change only on that side's own
  // rising edges while its own reset pin is high. rd_data counts only while the
  // FIFO offered a word after the last edge: an empty FIFO's head entry is
  // written from the other side.
  bit smp_fifo_offered;
  bit fe2trl_offered;
  bit trl2h_offered;

  always @(posedge clk_fe) #0.001 smp_fifo_offered = dut.u_smp_fifo.rd_valid;
  always @(posedge clk_trl) #0.001 fe2trl_offered = dut.u_fe2trl.u_fifo.rd_valid;
  always @(posedge hclk) #0.001 trl2h_offered = dut.u_trl2h.u_fifo.rd_valid;

  `define EDGE_RULE(GROUP, SIGNAL, RISE, PIN, QUALIFIER) \
    always @(SIGNAL) \
      if (checking && PIN === 1'b1 && (QUALIFIER) && $realtime != RISE) \
        fail(GROUP, $sformatf("%s changes %0.3f ns after the last rising edge of its clock", `"SIGNAL`", $realtime - RISE));

  // u_smp_fifo, read by u_disc on clk_fe
  `EDGE_RULE("smp_fifo read", dut.u_smp_fifo.rd_valid, fe_rise, fe_rst_n, 1'b1)
  `EDGE_RULE("smp_fifo read", dut.u_smp_fifo.rd_data, fe_rise, fe_rst_n, smp_fifo_offered)
  `EDGE_RULE("smp_fifo read", dut.u_disc.in_valid, fe_rise, fe_rst_n, 1'b1)
  `EDGE_RULE("smp_fifo read", dut.u_disc.in_tag, fe_rise, fe_rst_n, 1'b1)
  `EDGE_RULE("smp_fifo read", dut.u_disc.in_i, fe_rise, fe_rst_n, 1'b1)
  `EDGE_RULE("smp_fifo read", dut.u_disc.in_q, fe_rise, fe_rst_n, 1'b1)

  // u_smp_fifo, written by u_smp on clk_smp
  `EDGE_RULE("smp_fifo write", dut.u_smp_fifo.wr_ready, smp_rise, smp_rst_n, 1'b1)

  // u_fe2trl, read into its head register on clk_trl
  `EDGE_RULE("fe2trl read", dut.u_fe2trl.u_fifo.rd_valid, trl_rise, trl_rst_n, 1'b1)
  `EDGE_RULE("fe2trl read", dut.u_fe2trl.u_fifo.rd_data, trl_rise, trl_rst_n, fe2trl_offered)
  `EDGE_RULE("fe2trl read", dut.u_fe2trl.head_sample, trl_rise, trl_rst_n, 1'b1)
  `EDGE_RULE("fe2trl read", dut.u_fe2trl.head_request, trl_rise, trl_rst_n, 1'b1)
  `EDGE_RULE("fe2trl read", dut.u_fe2trl.head_symbol, trl_rise, trl_rst_n, 1'b1)
  `EDGE_RULE("fe2trl read", dut.u_fe2trl.head_payload, trl_rise, trl_rst_n, 1'b1)

  // u_fe2trl, written on clk_fe
  `EDGE_RULE("fe2trl write", dut.u_fe2trl.u_fifo.wr_ready, fe_rise, fe_rst_n, 1'b1)

  // u_trl2h, read into the packet port register on hclk
  `EDGE_RULE("trl2h read", dut.u_trl2h.u_fifo.rd_valid, h_rise, hresetn, 1'b1)
  `EDGE_RULE("trl2h read", dut.u_trl2h.u_fifo.rd_data, h_rise, hresetn, trl2h_offered)
  `EDGE_RULE("trl2h read", dut.u_trl2h.open, h_rise, hresetn, 1'b1)
  `EDGE_RULE("trl2h read", pkt_valid, h_rise, hresetn, 1'b1)
  `EDGE_RULE("trl2h read", pkt_data, h_rise, hresetn, 1'b1)
  `EDGE_RULE("trl2h read", pkt_ctx, h_rise, hresetn, 1'b1)
  `EDGE_RULE("trl2h read", pkt_last, h_rise, hresetn, 1'b1)

  // u_trl2h, written by u_pkt on clk_trl
  `EDGE_RULE("trl2h write", dut.u_trl2h.u_fifo.wr_ready, trl_rise, trl_rst_n, 1'b1)

  // SAMPLE BUS
  int fd;
  int bus_lines = 0;

  always @(negedge clk_smp) begin
    logic [31:0] word;
    if (fd != 0 && $fscanf(fd, "%h", word) == 1) begin
      smp_valid = word[24];
      smp_tag = word[23:20];
      smp_i = word[19:10];
      smp_q = word[9:0];
      bus_lines++;
    end else begin
      smp_valid = 1'b0;
    end
  end

  // PACKET PORT
  // The link layer acts half a cycle before each rising edge of hclk. A
  // context is open from its header to its status word.
  bit          stall = 1'b0;
  bit          offered = 1'b0;
  bit          ready_given = 1'b0;
  bit          host_reset_seen = 1'b0;
  logic [37:0] offered_word;
  bit          ctx_open[32];
  int          words_moved = 0;
  int          headers_moved = 0;

  // clk_trl reset rule, armed when the host side sees trl_rst_n
  bit          rule_armed = 1'b0;
  bit          rule_first_due = 1'b0;
  logic [37:0] rule_first;
  int          rule_pending[$];
  int          rule_checked = 0;
  int          aborts_seen = 0;

  always @(negedge hresetn) host_reset_seen = 1'b1;

  function automatic void start_abort_list;
    rule_pending.delete();
    for (int c = 0; c < 32; c++)
      if (ctx_open[c])
        rule_pending.push_back(c);
  endfunction

  function automatic void word_moves(input logic [37:0] word);
    logic [31:0] data = word[31:0];
    int          ctx = int'(word[36:32]);
    bit          last = word[37];
    words_moved++;
    if (rule_armed && rule_first_due) begin
      rule_first_due = 1'b0;
      if (word !== rule_first)
        fail("port rule", $sformatf("the word offered at the clk_trl reset was %010h, %010h moved", rule_first, word));
    end else if (rule_armed && rule_pending.size() > 0) begin
      if (!(last && data == 32'h5A00_0004 && ctx == rule_pending[0]))
        fail("port rule", $sformatf("word %08h (last %0d) on context %0d, expected the aborted status of context %0d",
                                    data, last, ctx, rule_pending[0]));
      else
        aborts_seen++;
      void'(rule_pending.pop_front());
      ctx_open[ctx] = 1'b0;
      if (rule_pending.size() == 0)
        rule_armed = 1'b0;
      return;
    end
    if (!ctx_open[ctx]) begin
      if (last || data[31:24] != 8'hA5)
        fail("port rule", $sformatf("word %08h (last %0d) on context %0d, which has no open packet", data, last, ctx));
      else begin
        ctx_open[ctx] = 1'b1;
        headers_moved++;
      end
    end else if (last) begin
      ctx_open[ctx] = 1'b0;
    end
    if (rule_armed && !rule_first_due) begin
      start_abort_list();
      if (rule_pending.size() == 0)
        rule_armed = 1'b0;
    end
  endfunction

  realtime h_fall = 0.0;

  always @(negedge hclk) begin
    h_fall = $realtime;
    if (offered && ready_given && !host_reset_seen && hresetn)
      word_moves(offered_word);
    host_reset_seen = 1'b0;
    offered = pkt_valid === 1'b1 && hresetn;
    offered_word = {pkt_last, pkt_ctx, pkt_data};
    pkt_ready = !stall;
    ready_given = pkt_ready;
  end

  // words written into the packet FIFO
  int packet_writes = 0;
  always @(negedge clk_trl)
    if (dut.u_trl2h.u_fifo.wr_valid && dut.u_trl2h.u_fifo.wr_ready)
      packet_writes++;

  // RESETS
  int episodes[string];
  int held_episodes[string];

  function automatic string pin_name(input int domain);
    case (domain)
      SMP: return "smp_rst_n";
      FE: return "fe_rst_n";
      TRL: return "trl_rst_n";
      default: return "hresetn";
    endcase
  endfunction

  task automatic set_pin(input int domain, input logic level);
    case (domain)
      SMP: smp_rst_n = level;
      FE: fe_rst_n = level;
      TRL: trl_rst_n = level;
      default: hresetn = level;
    endcase
  endtask

  task automatic wait_rise(input int domain);
    case (domain)
      SMP: @(posedge clk_smp);
      FE: @(posedge clk_fe);
      TRL: @(posedge clk_trl);
      default: @(posedge hclk);
    endcase
  endtask

  function automatic realtime period_of(input int domain);
    case (domain)
      SMP: return SMP_PERIOD;
      FE: return FE_PERIOD;
      TRL: return TRL_PERIOD;
      default: return H_PERIOD;
    endcase
  endfunction

  // The reset pin is released after a falling edge of its own clock, as the
  // SoC's reset controller does.
  task automatic release_pin(input int domain);
    case (domain)
      SMP: @(negedge clk_smp);
      FE: @(negedge clk_fe);
      TRL: @(negedge clk_trl);
      default: @(negedge hclk);
    endcase
    set_pin(domain, 1'b1);
  endtask

  // One reset alone, fraction of a period after a rising edge of the running
  // side's clock at which its FIFO holds a word.
  task automatic reset_between(input int domain, input int running, input string fifo, input real fraction);
    string key = {pin_name(domain), " against ", fifo};
    bit    held = 1'b0;
    for (int k = 0; k < 4000 && !held; k++) begin
      wait_rise(running);
      #0.002;
      case (fifo)
        "smp_fifo": held = dut.u_smp_fifo.rd_valid;
        "fe2trl": held = dut.u_fe2trl.u_fifo.rd_valid;
        default: held = dut.u_trl2h.u_fifo.rd_valid;
      endcase
    end
    #(fraction * period_of(running) - 0.002);
    case (fifo)
      "smp_fifo": held |= dut.u_smp_fifo.rd_valid;
      "fe2trl": held |= dut.u_fe2trl.u_fifo.rd_valid;
      default: held |= dut.u_trl2h.u_fifo.rd_valid;
    endcase
    if (!episodes.exists(key)) begin
      episodes[key] = 0;
      held_episodes[key] = 0;
    end
    episodes[key]++;
    if (held)
      held_episodes[key]++;
    if (domain == TRL) begin
      // The host side stops at the hclk edge where its synchronizer shows the
      // clk_trl reset. Whole words keep moving until then, so the rule starts
      // at that edge with the word then in the port register.
      realtime fall = $realtime;
      set_pin(domain, 1'b0);
      wait (dut.u_trl2h.u_fifo.rd_in_reset === 1'b1);
      #0.002;
      // a word that moved on that edge is not the offered one
      if (offered && ready_given && h_rise > h_fall) begin
        word_moves(offered_word);
        offered = 1'b0;
      end
      rule_armed = 1'b1;
      rule_first_due = pkt_valid === 1'b1;
      rule_first = {pkt_last, pkt_ctx, pkt_data};
      rule_checked++;
      if (!rule_first_due) begin
        start_abort_list();
        rule_armed = rule_pending.size() > 0;
      end
      #(RESET_NS - ($realtime - fall));
    end else begin
      set_pin(domain, 1'b0);
      if (domain == HOST)
        for (int c = 0; c < 32; c++)
          ctx_open[c] = 1'b0;
      #(RESET_NS);
    end
    release_pin(domain);
    #3000.0;
    if (domain == TRL && rule_armed) begin
      fail("port rule", $sformatf("%0d open contexts got no aborted status word after the clk_trl reset",
                                  rule_pending.size()));
      foreach (rule_pending[i])
        ctx_open[rule_pending[i]] = 1'b0;
      rule_armed = 1'b0;
    end
  endtask

  // The link layer stalls until the packet FIFO holds a few words, then takes
  // them while trl_rst_n falls between two hclk edges.
  task automatic trl_reset_while_draining(input real fraction, input int edges);
    int      first = packet_writes;
    realtime give_up = $realtime + 300_000.0;
    stall = 1'b1;
    while (packet_writes < first + 4 && $realtime < give_up)
      @(negedge clk_trl);
    stall = 1'b0;
    repeat (edges)
      @(posedge hclk);
    reset_between(TRL, HOST, "trl2h", fraction);
  endtask

  // hresetn while the link layer stalls and the packet FIFO fills
  task automatic host_reset_while_stalled(input real fraction);
    int      first = packet_writes;
    realtime give_up = $realtime + 300_000.0;
    stall = 1'b1;
    while (packet_writes < first + 2 && $realtime < give_up)
      @(negedge clk_trl);
    reset_between(HOST, TRL, "trl2h", fraction);
    stall = 1'b0;
  endtask

  // MAIN
  initial begin
    real fractions[4] = '{0.13, 0.37, 0.61, 0.87};
    string case_name = "traffic";
    void'($value$plusargs("case=%s", case_name));
    fd = $fopen({"tests/cases/", case_name, "/bus.hex"}, "r");
    if (fd == 0) begin
      $display("FAIL fifo_reset: cannot read tests/cases/%s/bus.hex", case_name);
      $finish;
    end
    for (int c = 0; c < 32; c++)
      ctx_open[c] = 1'b0;

    #(RESET_NS);
    release_pin(SMP);
    release_pin(FE);
    release_pin(TRL);
    release_pin(HOST);
    #2000.0;
    checking = 1'b1;

    // The first packets need about 450 us of samples.
    #460_000.0;
    for (int round = 0; round < 4; round++) begin
      real fraction = fractions[round];
      real other = fractions[(round + 2) % 4];
      trl_reset_while_draining(fraction, 1 + round % 2);
      reset_between(SMP, FE, "smp_fifo", fraction);
      reset_between(FE, SMP, "smp_fifo", other);
      reset_between(FE, TRL, "fe2trl", fraction);
      reset_between(TRL, FE, "fe2trl", other);
      trl_reset_while_draining(other, 2 - round % 2);
      host_reset_while_stalled(fraction);
      #50_000.0;
    end
    checking = 1'b0;

    $display("bus lines played: %0d, packet words moved: %0d, headers: %0d", bus_lines, words_moved, headers_moved);
    foreach (episodes[key]) begin
      $display("%-28s %0d resets, %0d with a word in the FIFO", key, episodes[key], held_episodes[key]);
      if (held_episodes[key] < 2)
        fail("coverage", $sformatf("%s: only %0d resets found a word in the FIFO", key, held_episodes[key]));
    end
    $display("clk_trl resets under the port rule: %0d, aborted status words checked: %0d", rule_checked, aborts_seen);
    if (aborts_seen == 0)
      fail("coverage", "no clk_trl reset found an open context");
    foreach (group_errors[group])
      $display("%-16s %0d errors", group, group_errors[group]);
    if (errors == 0)
      $display("PASS fifo_reset");
    else
      $display("FAIL fifo_reset: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20_000_000.0;
    $display("FAIL fifo_reset: watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
