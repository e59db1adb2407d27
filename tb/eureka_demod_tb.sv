`timescale 1ns/1ps

module eureka_demod_tb;

  // SIZES
  localparam int SLOTS = 16;                 // the design's default, never overridden
  localparam int CONTEXTS = SLOTS + 3;
  localparam int BLE_STREAMS = 8;
  localparam int STREAMS = 11;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SNAPSHOT = 12'h00C;
  localparam logic [11:0] REG_ACCESS_ADDR = 12'h010;
  localparam logic [11:0] REG_AA_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_PREAMBLE_THRESHOLD = 12'h018;
  localparam logic [11:0] REG_ZB_THRESHOLD = 12'h01C;
  localparam logic [11:0] REG_CRC_INIT = 12'h020;
  localparam logic [11:0] REG_CHANNEL = 12'h040;
  localparam logic [11:0] REG_COUNTERS = 12'h080;
  localparam logic [31:0] ID_VALUE = 32'h4544_0101;

  // SNAPSHOT write data
  localparam logic [31:0] SNAPSHOT_TAKE = 32'h1;
  localparam logic [31:0] SNAPSHOT_CLEAR = 32'h3;
  localparam logic [31:0] SNAPSHOT_CLEAR_ONLY = 32'h2;

  // counter order from REG_COUNTERS
  localparam int CNT_BLE_OK = 0;
  localparam int CNT_BLE_CRC_ERR = 1;
  localparam int CNT_ZB_OK = 2;
  localparam int CNT_ZB_FCS_ERR = 3;
  localparam int CNT_SLOT_DROP = 4;
  localparam int CNT_TRUNCATED = 5;
  localparam int CNT_ABORT = 6;
  localparam int CNT_TAG_DROP = 7;
  localparam int CNT_AA_MATCH = 8;
  localparam int CNT_SFD = 9;
  localparam int CNT_OVERFLOW = 10;
  localparam int SLOT_BUSY = 11;
  localparam int COUNTERS = 12;

  // reset domains
  localparam int SMP = 0;
  localparam int FE = 1;
  localparam int TRL = 2;
  localparam int HOST = 3;

  // RUN STATE
  string   test_name = "workload";
  int      errors = 0;
  bit      judge = 1'b0;                     // outputs are judged once the first reset has acted
  realtime watchdog_ns = 1_000_000.0;
  bit      watch_enable = 1'b1;              // periodic snapshots during a play
  bit      watch_busy = 1'b0;

  localparam bit RESETS_AT_START = 1'b1;
  localparam bit READY_AT_START = 1'b0;

  // A scan netlist shifts its chains at every clock edge while scan_en is high,
  // where the RTL and a netlist without chains capture as usual. Misses in the
  // sections with such edges are held, and count unless the chains then carry a
  // pattern from scan_in to scan_out.
  bit hold_misses = 1'b0;
  int held_misses = 0;

  `include "eureka_demod_ports.svh"

  function automatic void fail(input string message);
    if (hold_misses) begin
      held_misses++;
      if (held_misses <= 10)
        $display("[%0.3f ns] held %s", $realtime, message);
      return;
    end
    errors++;
    if (errors <= 40)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (errors == 40) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // scan_clk runs only where a run asks for it, and always stops low
  bit scan_clock_run = 1'b0;

  initial begin
    forever begin
      if (scan_clock_run) begin
        #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
        #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
      end else begin
        @(scan_clock_run);
      end
    end
  end

  // EXPECTED PACKETS
  // expect.hex gives the words; the case README gives the bus lines of each
  // packet and the expected counters.
  logic [31:0] expect_descriptor[$];
  int          expect_first_word[$];
  logic [31:0] expect_words[$];
  bit          expect_used[$];
  int          expect_start_line[$];
  int          expect_request_line[$];
  int          expect_end_line[$];
  int          readme_counter[COUNTERS];
  int          busy_first_line = -1;       // SLOT_BUSY is all ones between these bus lines
  int          busy_last_line = -1;
  logic [31:0] config_address[$];
  logic [31:0] config_data[$];
  string       case_name = "";
  int          case_lines = 0;
  int          idle_after_word = 0;        // a case that carries some tags only spaces its words

  function automatic int words_for(input int nbytes);
    return (nbytes + 3) / 4;
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic load_readme(input string name);
    int          fd;
    string       line;
    string       key;
    int          value;
    int          stream;
    int          start;
    int          request;
    int          finish;
    int          first;
    int          last;
    int          row_stream[$];
    int          row_start[$];
    int          row_request[$];
    int          row_end[$];
    int          matched;

    foreach (readme_counter[i])
      readme_counter[i] = -1;
    busy_first_line = -1;
    busy_last_line = -1;
    idle_after_word = 0;
    fd = $fopen({"tests/cases/", name, "/README"}, "r");
    if (fd == 0) begin
      note({"no README for case ", name, ": counters and packet lines are not known"});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, " CNT_%s = %d", key, value) == 2) begin
        case (key)
          "BLE_OK": readme_counter[CNT_BLE_OK] = value;
          "BLE_CRC_ERR": readme_counter[CNT_BLE_CRC_ERR] = value;
          "ZB_OK": readme_counter[CNT_ZB_OK] = value;
          "ZB_FCS_ERR": readme_counter[CNT_ZB_FCS_ERR] = value;
          "SLOT_DROP": readme_counter[CNT_SLOT_DROP] = value;
          "TRUNCATED": readme_counter[CNT_TRUNCATED] = value;
          "ABORT": readme_counter[CNT_ABORT] = value;
          "TAG_DROP": readme_counter[CNT_TAG_DROP] = value;
          "AA_MATCH": readme_counter[CNT_AA_MATCH] = value;
          "SFD": readme_counter[CNT_SFD] = value;
          "OVERFLOW": readme_counter[CNT_OVERFLOW] = value;
          default: ;
        endcase
      end else if ($sscanf(line, "Idle cycles after each word: %d", value) == 1) begin
        idle_after_word = value;
      end else if (contains(line, "SNAPSHOT taken between about line")) begin
        for (int i = 0; i + 5 < line.len(); i++)
          if (line.substr(i, i + 5) == "about ") begin
            if ($sscanf(line.substr(i, line.len() - 1), "about line %d and line %d", first, last) == 2) begin
              busy_first_line = first;
              busy_last_line = last;
            end
            break;
          end
      end else if ($sscanf(line, "%d %d %d %d", stream, start, request, finish) == 4) begin
        // packets that write no words are not in expect.hex
        if (!contains(line, "no words") && !contains(line, "dropped")) begin
          row_stream.push_back(stream);
          row_start.push_back(start);
          row_request.push_back(request);
          row_end.push_back(finish);
        end
      end
    end
    $fclose(fd);

    matched = 0;
    for (int s = 0; s < STREAMS; s++) begin
      int rows[$];
      int packets[$];
      for (int r = 0; r < row_stream.size(); r++)
        if (row_stream[r] == s)
          rows.push_back(r);
      for (int i = 0; i < expect_descriptor.size(); i++)
        if (int'(expect_descriptor[i][31:28]) == s)
          packets.push_back(i);
      if (rows.size() != packets.size()) begin
        fail($sformatf("case %s: README lists %0d packets of stream %0d, expect.hex %0d", name, rows.size(), s, packets.size()));
      end else begin
        for (int k = 0; k < rows.size(); k++) begin
          expect_start_line[packets[k]] = row_start[rows[k]];
          expect_request_line[packets[k]] = row_request[rows[k]];
          expect_end_line[packets[k]] = row_end[rows[k]];
          matched++;
        end
      end
    end
    note($sformatf("case %s: README gives the bus lines of %0d packets", name, matched));
  endtask

  task automatic load_case(input string name);
    int          fd;
    logic [31:0] value;
    logic [31:0] address;
    int          remaining;
    int          index;

    case_name = name;
    expect_descriptor.delete();
    expect_first_word.delete();
    expect_words.delete();
    expect_used.delete();
    expect_start_line.delete();
    expect_request_line.delete();
    expect_end_line.delete();
    config_address.delete();
    config_data.delete();

    fd = $fopen({"tests/cases/", name, "/expect.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot read tests/cases/", name, "/expect.hex"});
      return;
    end
    remaining = 0;
    while ($fscanf(fd, "%h", value) == 1) begin
      if (remaining > 0) begin
        expect_words.push_back(value);
        remaining--;
      end else if (value == 32'hFFFF_FFFF) begin
        break;
      end else begin
        index = expect_descriptor.size();
        expect_descriptor.push_back(value);
        expect_first_word.push_back(expect_words.size());
        expect_used.push_back(1'b0);
        expect_start_line.push_back(-1);
        expect_request_line.push_back(-1);
        expect_end_line.push_back(-1);
        if (int'(value[31:28]) >= STREAMS || value[27:26] == 2'd3 || value[23:16] != 8'h00)
          fail($sformatf("expect.hex descriptor %0d is malformed: %08h", index, value));
        remaining = words_for(int'(value[15:0]));
      end
    end
    $fclose(fd);
    if (remaining != 0)
      fail("expect.hex ends inside a packet");

    fd = $fopen({"tests/cases/", name, "/config.hex"}, "r");
    if (fd != 0) begin
      while ($fscanf(fd, "%h", address) == 1) begin
        if (address == 32'hFFFF_FFFF)
          break;
        if ($fscanf(fd, "%h", value) != 1) begin
          fail("config.hex ends inside a write");
          break;
        end
        config_address.push_back(address);
        config_data.push_back(value);
      end
      $fclose(fd);
    end

    case_lines = 0;
    fd = $fopen({"tests/cases/", name, "/bus.hex"}, "r");
    if (fd != 0) begin
      while ($fscanf(fd, "%h", value) == 1)
        case_lines++;
      $fclose(fd);
    end

    load_readme(name);
    note($sformatf("case %s: %0d bus lines, %0d expected packets, %0d configuration writes",
                   name, case_lines, expect_descriptor.size(), config_address.size()));
  endtask

  // value that config.hex gives a register, or its reset value
  function automatic logic [31:0] configured_value(input logic [11:0] address, input logic [31:0] reset_value);
    logic [31:0] value = reset_value;
    for (int i = 0; i < config_address.size(); i++)
      if (config_address[i][11:2] == address[11:2])
        value = config_data[i];
    return value;
  endfunction

  // SAMPLE BUS DRIVER
  // Line k of bus.hex is driven after the falling edge before the k-th rising edge.
  int      bus_fd = 0;
  bit      bus_playing = 1'b0;
  int      bus_line = 0;
  int      bus_line_limit = 0;
  realtime play_start = 0.0;                 // rising edge that takes line 0
  int      bus_tag_drops = 0;                // tag 12 to 15 words sent while clk_smp is surely out of reset
  int      bus_tag_drops_unsure = 0;         // the same, near a clk_smp reset edge
  int      smp_live_cycles = 0;
  int      pad_left = 0;
  logic [24:0] loose_words[$];
  int      idle_left = 0;
  bit      bus_by_hand = 1'b0;               // a test-mode run steps the bus with scan_clk

  task automatic start_bus(input int line_limit);
    if (bus_fd != 0)
      $fclose(bus_fd);
    bus_fd = $fopen({"tests/cases/", case_name, "/bus.hex"}, "r");
    if (bus_fd == 0) begin
      fail({"cannot read tests/cases/", case_name, "/bus.hex"});
      return;
    end
    @(posedge clk_smp);
    bus_line = 0;
    bus_line_limit = line_limit;
    pad_left = (line_limit == 0) ? 4_800 : 0;
    play_start = $realtime + SMP_PERIOD;
    bus_playing = 1'b1;
  endtask

  // Plays on from the current line of the open case.
  task automatic resume_bus(input int lines);
    @(posedge clk_smp);
    bus_line_limit = bus_line + lines;
    bus_playing = 1'b1;
    wait (!bus_playing);
  endtask

  // Next line of the open case, or the bus held idle.
  task automatic hand_line(input bit valid);
    logic [31:0] word;
    if (!valid || $fscanf(bus_fd, "%h", word) != 1) begin
      smp_valid = 1'b0;
      return;
    end
    smp_valid = word[24];
    smp_tag = word[23:20];
    smp_i = word[19:10];
    smp_q = word[9:0];
    bus_line++;
  endtask

  function automatic realtime line_time(input int line);
    return play_start + SMP_PERIOD * line;
  endfunction

  always @(negedge clk_smp) begin
    logic [31:0] word;
    if (!smp_rst_n)
      smp_live_cycles = 0;
    else
      smp_live_cycles++;
    if (bus_playing && idle_left > 0) begin
      idle_left--;
      smp_valid = 1'b0;
    end else if (bus_playing && (bus_line_limit == 0 || bus_line < bus_line_limit) && $fscanf(bus_fd, "%h", word) == 1) begin
      idle_left = idle_after_word;
      smp_valid = word[24];
      smp_tag = word[23:20];
      smp_i = word[19:10];
      smp_q = word[9:0];
      bus_line++;
      if (word[24] && word[23:22] == 2'b11) begin
        if (smp_live_cycles >= 4)
          bus_tag_drops++;
        else
          bus_tag_drops_unsure++;
      end
    end else if (bus_playing && pad_left > 0 && (open_contexts() > 0 || missing_expected() > 0 || pad_left > 4_500)) begin
      // The front end never stops the bus, so a whole case is followed by 100 us of
      // round-robin words without signal, because a packet may need samples after its last
      // symbol. They stop once nothing is left to deliver.
      pad_left--;
      smp_valid = 1'b1;
      smp_tag = 4'(bus_line % 12);
      smp_i = '0;
      smp_q = '0;
      bus_line++;
    end else if (!bus_playing && loose_words.size() > 0) begin
      word = 32'(loose_words.pop_front());
      smp_valid = word[24];
      smp_tag = word[23:20];
      smp_i = word[19:10];
      smp_q = word[9:0];
    end else if (!bus_by_hand) begin
      if (bus_playing)
        note($sformatf("bus stops after %0d lines", bus_line));
      bus_playing = 1'b0;
      smp_valid = 1'b0;
      smp_tag = 4'd0;
      smp_i = '0;
      smp_q = '0;
    end
  end

  // Valid words of one tag outside any case play, one per clk_smp cycle.
  task automatic send_words(input logic [3:0] tag, input int count);
    repeat (count)
      loose_words.push_back({1'b1, tag, 10'($urandom), 10'($urandom)});
    while (loose_words.size() > 0)
      @(negedge clk_smp);
    @(negedge clk_smp);
  endtask

  // AHB-LITE MASTER
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
  } ahb_op_t;

  // In test mode hclk_root is scan_clk, and the master gives each bus cycle as
  // one scan_clk pulse, which ends just after its falling edge.
  bit          on_scan = 1'b0;
  bit          ahb_busy = 1'b0;
  ahb_op_t     ahb_queue[$];
  logic [31:0] ahb_result[$];

  task automatic scan_pulse;
    #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
  endtask

  task automatic bus_cycles(input int count);
    repeat (count)
      if (on_scan)
        scan_pulse();
      else
        @(negedge hclk);
  endtask

  task automatic ahb_acquire;
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_release;
    ahb_busy = 1'b0;
  endtask

  // Transfers in ahb_queue go back to back; with present_now the first address
  // phase is driven in the current half cycle instead of after the next falling edge.
  task automatic ahb_execute(input bit present_now = 1'b0);
    int count;
    int previous;
    count = ahb_queue.size();
    previous = -1;
    ahb_result.delete();
    for (int i = 0; i < count; i++)
      ahb_result.push_back('0);
    for (int cycle = 0; cycle <= count; cycle++) begin
      if (on_scan) begin
        if (cycle > 0)
          scan_pulse();
      end else if (!(present_now && cycle == 0)) begin
        @(negedge hclk);
      end
      if (previous >= 0) begin
        if (ahb_queue[previous].write)
          hwdata = ahb_queue[previous].data;
        else
          ahb_result[previous] = hrdata;
      end
      if (cycle < count) begin
        hsel = 1'b1;
        haddr = ahb_queue[cycle].address;
        htrans = 2'b10;
        hwrite = ahb_queue[cycle].write;
        hsize = ahb_queue[cycle].size;
        previous = cycle;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'd2;
        previous = -1;
      end
    end
    // scan_clk stops, so the last data phase needs a pulse of its own
    if (on_scan)
      scan_pulse();
  endtask

  function automatic ahb_op_t op_write(input logic [11:0] address, input logic [31:0] data);
    return '{write: 1'b1, address: address, data: data, size: 3'd2};
  endfunction

  function automatic ahb_op_t op_read(input logic [11:0] address);
    return '{write: 1'b0, address: address, data: 32'h0, size: 3'd2};
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    ahb_acquire();
    ahb_queue.delete();
    ahb_queue.push_back(op_write(address, data));
    ahb_execute();
    ahb_release();
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_acquire();
    ahb_queue.delete();
    ahb_queue.push_back(op_read(address));
    ahb_execute();
    data = ahb_result[0];
    ahb_release();
  endtask

  task automatic write_config(input int times);
    for (int pass = 0; pass < times; pass++)
      for (int i = 0; i < config_address.size(); i++)
        reg_write(config_address[i][11:0], config_data[i]);
  endtask


  // STATUS AND SNAPSHOTS
  logic [31:0] counter[COUNTERS];
  string       counter_name[COUNTERS] = '{"CNT_BLE_OK", "CNT_BLE_CRC_ERR", "CNT_ZB_OK", "CNT_ZB_FCS_ERR",
                                          "CNT_SLOT_DROP", "CNT_TRUNCATED", "CNT_ABORT", "CNT_TAG_DROP",
                                          "CNT_AA_MATCH", "CNT_SFD", "CNT_OVERFLOW", "SLOT_BUSY"};

  task automatic wait_settled(input realtime limit_ns);
    logic [31:0] status;
    realtime     give_up;
    give_up = $realtime + limit_ns;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0] == 1'b0 && status[4:2] == 3'b000)
        break;
      if ($realtime > give_up) begin
        fail($sformatf("STATUS stays %08h: a configuration load or a domain reset does not finish", status));
        break;
      end
    end
  endtask

  // Writes a register, then reads STATUS in every following cycle. The pending bit
  // must be high from the second read and low again within 12 hclk cycles.
  task automatic write_and_time(input logic [11:0] address, input logic [31:0] data, input int pending_bit,
                                input int most_cycles);
    int last_high;
    ahb_acquire();
    ahb_queue.delete();
    ahb_queue.push_back(op_write(address, data));
    for (int k = 0; k < 40; k++)
      ahb_queue.push_back(op_read(REG_STATUS));
    ahb_execute();
    last_high = 0;
    for (int k = 1; k <= 40; k++)
      if (ahb_result[k][pending_bit])
        last_high = k;
    if (!ahb_result[2][pending_bit])
      fail($sformatf("STATUS[%0d] is not set two cycles after writing %03h", pending_bit, address));
    else if (last_high > most_cycles + 1)
      fail($sformatf("STATUS[%0d] stays high for %0d cycles after writing %03h, the limit is %0d",
                     pending_bit, last_high, address, most_cycles));
    for (int k = 2; k < last_high; k++)
      if (!ahb_result[k][pending_bit])
        fail($sformatf("STATUS[%0d] drops and rises again after writing %03h", pending_bit, address));
    ahb_release();
  endtask

  task automatic wait_snapshot_done;
    logic [31:0] status;
    realtime     give_up;
    give_up = $realtime + 5_000.0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[1] == 1'b0)
        break;
      if ($realtime > give_up) begin
        fail("STATUS[1] snapshot pending never clears");
        break;
      end
    end
  endtask

  // all counter registers back to back, without a snapshot
  task automatic read_counters;
    ahb_acquire();
    ahb_queue.delete();
    for (int i = 0; i < COUNTERS; i++)
      ahb_queue.push_back(op_read(REG_COUNTERS + 12'(4 * i)));
    ahb_execute();
    for (int i = 0; i < COUNTERS; i++)
      counter[i] = ahb_result[i];
    ahb_release();
  endtask

  task automatic take_snapshot(input logic [31:0] data = SNAPSHOT_TAKE);
    write_and_time(REG_SNAPSHOT, data, 1, 12);
    wait_snapshot_done();
    read_counters();
  endtask

  // SNAPSHOT WRITES ON THE BUS
  // Each SNAPSHOT data phase is logged with the number of clk_smp edges before
  // its end, so a run can count the edges between two copy requests.
  int          smp_edges = 0;
  bit          snapshot_address = 1'b0;
  int          snapshot_edge[$];

  always @(posedge clk_smp)
    smp_edges++;

  always @(posedge hclk) begin
    if (snapshot_address)
      snapshot_edge.push_back(smp_edges);
    snapshot_address = hresetn && hsel && htrans[1] && hwrite && hready && haddr[11:2] == REG_SNAPSHOT[11:2];
  end

  // RESETS SEEN BY THE CHECKS
  realtime reset_start[$];
  realtime reset_end[$];
  int      reset_domain[$];
  bit      everything_lenient = 1'b0;        // random traffic before a reset: only formats are checked

  // A packet is hit by a reset when the reset falls between its first bus line and
  // its last words, or just before it starts (the clk_fe side learns offsets again).
  function automatic bit expect_affected(input int index);
    realtime first;
    realtime last;
    if (everything_lenient)
      return 1'b1;
    if (expect_start_line[index] < 0)
      return reset_start.size() > 0;
    first = line_time(expect_start_line[index]);
    last = line_time(expect_end_line[index]) + 60_000.0;
    for (int r = 0; r < reset_start.size(); r++)
      if (reset_start[r] <= last && reset_end[r] + (reset_domain[r] == FE ? 60_000.0 : 5_000.0) >= first)
        return 1'b1;
    return 1'b0;
  endfunction

  // PACKET PORT MONITOR
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  int          ready_mode = READY_ALWAYS;
  int          ready_percent = 100;

  bit          ctx_open[32];
  logic [31:0] ctx_header[32];
  int          ctx_bound[32];                // expected packet bound at the header, or -1
  int          ctx_record[32];
  // Each context keeps its words in a fixed array: push_back on an element of an
  // array of queues is miscompiled by Verilator 5.046.
  localparam int MOST_WORDS = 72;
  logic [31:0] ctx_data[32][MOST_WORDS];
  int          ctx_count[32];

  bit          allow_drop = 1'b0;            // a skipped expected packet was dropped at a full FIFO

  // tallies since the last clear
  int          got_ble = 0;
  int          got_zb = 0;
  int          got_aborted = 0;
  int          got_truncated = 0;
  int          got_exact = 0;
  int          got_hit = 0;
  int          lost_expected = 0;
  int          dropped_expected = 0;
  int          words_seen = 0;
  realtime     last_word_time = 0.0;

  // delivered packets, for the throughput figure
  int          record_ctx[$];
  int          record_phy[$];
  int          record_stream[$];
  int          record_nbytes[$];
  bit          record_exact[$];
  realtime     record_word_time[$];
  int          record_word_owner[$];

  // clk_trl reset rule: open contexts are closed by aborted status words
  bit          abort_watch = 1'b0;
  bit          abort_pending[32];
  int          abort_slack = 0;
  realtime     abort_quiet_until = 0.0;

  // clk_fe reset rule: packets open at the reset close soon after
  bit          fe_open_at_reset[32];

  bit          previous_stall = 1'b0;
  logic [37:0] previous_word = '0;
  bit          last_taken = 1'b0;
  realtime     last_monitor_edge = 0.0;

  function automatic void clear_tallies;
    got_ble = 0;
    got_zb = 0;
    got_aborted = 0;
    got_truncated = 0;
    got_exact = 0;
    got_hit = 0;
    lost_expected = 0;
    dropped_expected = 0;
  endfunction

  function automatic int open_contexts;
    int count = 0;
    for (int c = 0; c < 32; c++)
      if (ctx_open[c])
        count++;
    return count;
  endfunction

  function automatic string describe_descriptor(input logic [31:0] descriptor);
    return $sformatf("stream %0d phy %0d crc_ok %0d nbytes %0d",
                     descriptor[31:28], descriptor[27:26], descriptor[25], descriptor[15:0]);
  endfunction

  // Compares a delivered packet with an expected one; a truncated packet needs only
  // a prefix of the data.
  function automatic bit packet_agrees(input int index, input int ctx, input logic [31:0] status, output string difference);
    logic [31:0] descriptor = expect_descriptor[index];
    int          count = ctx_count[ctx];
    int          expected_words = words_for(int'(descriptor[15:0]));
    bit          truncated = status[1];
    difference = "";
    if (status[2]) begin
      difference = "aborted";
      return 1'b0;
    end
    if (truncated && !allow_drop) begin
      difference = "truncated with the link layer ready";
      return 1'b0;
    end
    if (truncated ? count >= expected_words : count != expected_words) begin
      difference = $sformatf("%0d data words, expected %0d", count, expected_words);
      return 1'b0;
    end
    for (int w = 0; w < count; w++)
      if (ctx_data[ctx][w] != expect_words[expect_first_word[index] + w]) begin
        difference = $sformatf("data word %0d is %08h, expected %08h", w, ctx_data[ctx][w],
                               expect_words[expect_first_word[index] + w]);
        return 1'b0;
      end
    if (!truncated && status[0] != descriptor[25]) begin
      difference = $sformatf("all data words agree, crc_ok %0d, expected %0d", status[0], descriptor[25]);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_header(input logic [31:0] word, input int ctx);
    logic [3:0] stream = word[23:20];
    logic [1:0] phy = word[19:18];
    if (word[17:9] != 9'd0)
      fail($sformatf("header %08h on context %0d has non-zero reserved bits", word, ctx));
    if (ctx < SLOTS) begin
      if (int'(stream) >= BLE_STREAMS || phy > 2'd1)
        fail($sformatf("header %08h on slot context %0d is not a BLE header", word, ctx));
      if (word[8:0] < 9'd2)
        fail($sformatf("BLE header %08h on context %0d gives fewer than 2 bytes", word, ctx));
    end else begin
      if (int'(stream) != BLE_STREAMS + ctx - SLOTS || phy != 2'd2)
        fail($sformatf("header %08h on 802.15.4 context %0d names the wrong stream or phy", word, ctx));
      if (word[8:0] > 9'd125)
        fail($sformatf("802.15.4 header %08h on context %0d gives more than 125 bytes", word, ctx));
    end
  endfunction

  // The header binds the packet to the next expected packet of its stream, so a
  // packet whose status comes after a later packet's is still matched in air order.
  function automatic int bind_header(input logic [31:0] header, input int ctx);
    int stream = int'(header[23:20]);
    int skipped[$];
    for (int index = 0; index < expect_descriptor.size(); index++) begin
      logic [31:0] descriptor = expect_descriptor[index];
      if (int'(descriptor[31:28]) != stream || expect_used[index])
        continue;
      if (header[19:18] == descriptor[27:26] && header[8:0] == descriptor[8:0]) begin
        foreach (skipped[k]) begin
          expect_used[skipped[k]] = 1'b1;
          if (expect_affected(skipped[k]))
            lost_expected++;
          else if (allow_drop)
            dropped_expected++;
          else
            fail($sformatf("expected packet %0d (%s) is missing: context %0d delivers header %08h of a later packet",
                           skipped[k], describe_descriptor(expect_descriptor[skipped[k]]), ctx, header));
        end
        expect_used[index] = 1'b1;
        return index;
      end
      if (expect_affected(index) || allow_drop) begin
        skipped.push_back(index);
        if (skipped.size() > 4)
          break;
      end else begin
        fail($sformatf("context %0d: header %08h, expected packet %0d (%s)", ctx, header, index,
                       describe_descriptor(descriptor)));
        expect_used[index] = 1'b1;
        return index;
      end
    end
    if (reset_start.size() == 0 && !everything_lenient)
      fail($sformatf("context %0d: unexpected header %08h, no expected packet of stream %0d is left", ctx, header, stream));
    return -1;
  endfunction

  function automatic void close_packet(input int ctx, input logic [31:0] status);
    logic [31:0] header = ctx_header[ctx];
    int          nbytes = int'(header[8:0]);
    int          count = ctx_count[ctx];
    int          index = ctx_bound[ctx];
    string       difference;

    ctx_open[ctx] = 1'b0;
    if (status[31:24] != 8'h5A || status[23:3] != 21'd0) begin
      fail($sformatf("context %0d: status word %08h is malformed", ctx, status));
      return;
    end
    if ((status[2] || status[1]) && status[0])
      fail($sformatf("context %0d: status %08h sets crc_ok on an aborted or truncated packet", ctx, status));
    if (status[1] && count >= words_for(nbytes))
      fail($sformatf("context %0d: status %08h says truncated after all %0d data words", ctx, status, count));
    if (!status[1] && !status[2] && count != words_for(nbytes))
      fail($sformatf("context %0d: status %08h after %0d of %0d data words", ctx, status, count, words_for(nbytes)));
    if (count == words_for(nbytes) && nbytes % 4 != 0 && (ctx_data[ctx][count - 1] >> (8 * (nbytes % 4))) != 0)
      fail($sformatf("context %0d: unused bytes of the last data word %08h are not zero", ctx, ctx_data[ctx][count - 1]));

    if (ctx < SLOTS)
      got_ble++;
    else
      got_zb++;
    if (status[2])
      got_aborted++;
    else if (status[1])
      got_truncated++;

    if (index < 0) begin
      got_hit++;
      if (status[0])
        fail($sformatf("context %0d: packet with header %08h passes its CRC but matches no expected packet", ctx, header));
    end else if (packet_agrees(index, ctx, status, difference)) begin
      if (expect_affected(index))
        got_hit++;
      else
        got_exact++;
      record_exact[ctx_record[ctx]] = !expect_affected(index) && !status[1];
    end else if (expect_affected(index)) begin
      got_hit++;
      if (status[0])
        fail($sformatf("context %0d: packet %0d hit by a reset passes its CRC but differs: %s", ctx, index, difference));
    end else begin
      fail($sformatf("context %0d: packet %0d (header %08h, %0d data words, status %08h) differs: %s",
                     ctx, index, header, count, status, difference));
    end
  endfunction

  function automatic void watch_trl_abort(input logic [31:0] word, input int ctx, input bit last);
    int lowest = -1;
    if (!abort_watch)
      return;
    for (int c = 0; c < 32; c++)
      if (abort_pending[c] && lowest < 0)
        lowest = c;
    if (abort_slack > 0) begin
      // the word already offered when the reset came moves first
      abort_slack--;
      abort_pending[ctx] = !last;
    end else if (lowest >= 0 && last && ctx == lowest && word == 32'h5A00_0004) begin
      abort_pending[ctx] = 1'b0;
    end else if (lowest >= 0) begin
      fail($sformatf("after a clk_trl reset: word %08h (last %0d) on context %0d, expected the aborted status of context %0d",
                     word, last, ctx, lowest));
      abort_pending[ctx] = 1'b0;
    end else if ($realtime < abort_quiet_until) begin
      fail($sformatf("word %08h on context %0d while the clk_trl side is in reset", word, ctx));
    end
  endfunction

  function automatic void take_word(input logic [31:0] word, input int ctx, input bit last);
    words_seen++;
    last_word_time = $realtime;
    if (ctx >= CONTEXTS) begin
      fail($sformatf("word %08h on context %0d, beyond the last context %0d", word, ctx, CONTEXTS - 1));
      return;
    end
    watch_trl_abort(word, ctx, last);
    if (!ctx_open[ctx]) begin
      if (last || word[31:24] != 8'hA5) begin
        fail($sformatf("word %08h (last %0d) on context %0d, which has no open packet", word, last, ctx));
        return;
      end
      check_header(word, ctx);
      ctx_open[ctx] = 1'b1;
      ctx_header[ctx] = word;
      ctx_count[ctx] = 0;
      ctx_bound[ctx] = bind_header(word, ctx);
      ctx_record[ctx] = record_ctx.size();
      record_ctx.push_back(ctx);
      record_phy.push_back(int'(word[19:18]));
      record_stream.push_back(int'(word[23:20]));
      record_nbytes.push_back(int'(word[8:0]));
      record_exact.push_back(1'b0);
    end else if (last) begin
      close_packet(ctx, word);
    end else if (ctx_count[ctx] >= words_for(int'(ctx_header[ctx][8:0]))) begin
      fail($sformatf("context %0d: data word %08h beyond the %0d that header %08h announces",
                     ctx, word, words_for(int'(ctx_header[ctx][8:0])), ctx_header[ctx]));
    end else begin
      ctx_data[ctx][ctx_count[ctx]] = word;
      ctx_count[ctx]++;
      record_word_time.push_back($realtime);
      record_word_owner.push_back(ctx_record[ctx]);
    end
  endfunction

  // The link layer acts half a cycle before each rising edge of the port's
  // clock, which is scan_clk in test mode.
  task automatic serve_port;
    bit ready;
    last_monitor_edge = $realtime;
    last_taken = 1'b0;
    if (!hresetn) begin
      if (judge && pkt_valid !== 1'b0)
        fail("pkt_valid is high while hresetn is asserted");
      previous_stall = 1'b0;
    end else begin
      if (judge && previous_stall && (pkt_valid !== 1'b1 || {pkt_data, pkt_ctx, pkt_last} !== previous_word))
        fail($sformatf("packet word %010h withdrawn or changed while pkt_ready was low", previous_word));
      case (ready_mode)
        READY_RANDOM: ready = (random_range(1, 100) <= ready_percent);
        READY_LOW: ready = 1'b0;
        default: ready = 1'b1;
      endcase
      pkt_ready = ready;
      if (judge && pkt_valid === 1'b1 && ready) begin
        take_word(pkt_data, int'(pkt_ctx), pkt_last);
        last_taken = 1'b1;
      end
      previous_stall = judge && pkt_valid === 1'b1 && !ready;
      previous_word = {pkt_data, pkt_ctx, pkt_last};
    end
  endtask

  always @(negedge hclk) begin
    if (judge && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b: the slave must answer OKAY with no wait state", hreadyout, hresp));
    if (judge && !test_mode && scan_out !== 8'h00)
      fail($sformatf("scan_out is %02h with test_mode low", scan_out));
    if (!test_mode)
      serve_port();
  end

  always @(negedge scan_clk)
    if (test_mode)
      serve_port();

  // RESET DRIVERS
  task automatic assert_reset(input int domain);
    case (domain)
      SMP: smp_rst_n = 1'b0;
      FE: begin
        fe_rst_n = 1'b0;
        for (int c = 0; c < 32; c++)
          fe_open_at_reset[c] = ctx_open[c];
      end
      TRL: begin
        trl_rst_n = 1'b0;
        abort_watch = 1'b1;
        // a word taken at the last falling edge moves at the next rising edge
        abort_slack = (pkt_valid === 1'b1 && !(last_taken && $realtime - last_monitor_edge < H_PERIOD / 2.0)) ? 1 : 0;
        for (int c = 0; c < 32; c++)
          abort_pending[c] = ctx_open[c];
        abort_quiet_until = 1.0e12;
      end
      default: begin
        hresetn = 1'b0;
        // the link layer discards its partial packets
        for (int c = 0; c < 32; c++) begin
          ctx_open[c] = 1'b0;
          abort_pending[c] = 1'b0;
          fe_open_at_reset[c] = 1'b0;
        end
        abort_watch = 1'b0;
      end
    endcase
  endtask

  // A reset pin is released after a falling edge of its own clock, as the SoC's
  // reset controller does, so the next rising edge is the first after the release.
  task automatic release_reset(input int domain);
    case (domain)
      SMP: begin
        @(negedge clk_smp);
        smp_rst_n = 1'b1;
      end
      FE: begin
        @(negedge clk_fe);
        fe_rst_n = 1'b1;
      end
      TRL: begin
        @(negedge clk_trl);
        trl_rst_n = 1'b1;
        abort_quiet_until = $realtime + 3.0 * TRL_PERIOD;
      end
      default: begin
        @(negedge hclk);
        hresetn = 1'b1;
        // transfers on the two edges that end the reset are ignored
        repeat (2)
          @(negedge hclk);
      end
    endcase
  endtask

  function automatic string domain_name(input int domain);
    case (domain)
      SMP: return "clk_smp";
      FE: return "clk_fe";
      TRL: return "clk_trl";
      default: return "hclk";
    endcase
  endfunction

  function automatic void record_reset(input int domain, input realtime start);
    reset_start.push_back(start);
    reset_end.push_back($realtime);
    reset_domain.push_back(domain);
  endfunction

  // After a clk_trl reset every open context has its aborted status word, and after
  // a clk_fe reset every packet open at the reset has closed.
  task automatic check_reset_rules(input int domain);
    #3000.0;
    if (domain == TRL) begin
      for (int c = 0; c < 32; c++)
        if (abort_pending[c]) begin
          fail($sformatf("context %0d was open at the clk_trl reset and got no aborted status word", c));
          abort_pending[c] = 1'b0;
          ctx_open[c] = 1'b0;
        end
      abort_watch = 1'b0;
    end
    if (domain == FE)
      for (int c = 0; c < 32; c++)
        if (fe_open_at_reset[c] && ctx_open[c]) begin
          fail($sformatf("context %0d was open at the clk_fe reset and is still open 3 us later", c));
          fe_open_at_reset[c] = 1'b0;
        end
  endtask

  // one reset alone for its minimum length
  task automatic pulse_reset(input int domain);
    realtime start;
    start = $realtime;
    assert_reset(domain);
    #(RESET_NS);
    release_reset(domain);
    record_reset(domain, start);
  endtask

  // all four together, each released after its own clock's falling edge
  task automatic pulse_all_resets;
    realtime start;
    start = $realtime;
    for (int d = 0; d < 4; d++)
      assert_reset(d);
    #(RESET_NS);
    fork
      release_reset(SMP);
      release_reset(FE);
      release_reset(TRL);
      release_reset(HOST);
    join
    for (int d = 0; d < 4; d++)
      record_reset(d, start);
    abort_watch = 1'b0;
  endtask

  // POWER-UP
  // clk_fe is exactly four times clk_smp with a random phase; the other clocks
  // have random phases.
  task automatic power_up;
    int unsigned order;
    pick_clock_phases();
    smp_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    trl_rst_n = 1'b0;
    hresetn = 1'b0;
    clocks_run = 1'b1;
    #(2.0 * RESET_NS);
    judge = 1'b1;
    order = $urandom;
    for (int k = 0; k < 4; k++) begin
      #(real'(random_range(0, 40)));
      release_reset((order + k) % 4);
    end
    repeat (8)
      @(negedge hclk);
    wait_settled(20_000.0);
  endtask

  // PLAY AND DRAIN
  int end_margin_lines = 250;                // bus lines after a packet's last symbol that it may need
  // An expected packet must be delivered when it ends on the bus before the play
  // stops and no reset hits it.
  function automatic bit expect_required(input int index);
    if (expect_used[index] || expect_affected(index))
      return 1'b0;
    if (expect_end_line[index] < 0)
      return 1'b1;
    return expect_end_line[index] + end_margin_lines < bus_line;
  endfunction

  function automatic int missing_expected;
    int count = 0;
    for (int i = 0; i < expect_descriptor.size(); i++)
      if (expect_required(i))
        count++;
    return count;
  endfunction

  // Waits for the bus to finish and every required packet and open context to
  // close, then for the port to stay quiet.
  task automatic drain(input realtime drain_ns);
    realtime give_up;
    wait (!bus_playing);
    give_up = $realtime + drain_ns;
    while ((missing_expected() > 0 || open_contexts() > 0) && $realtime < give_up)
      #1000.0;
    while ($realtime - last_word_time < 5_000.0 && $realtime < give_up + 5_000.0)
      #1000.0;
  endtask

  task automatic report_missing;
    int shown = 0;
    for (int i = 0; i < expect_descriptor.size(); i++)
      if (expect_required(i)) begin
        if (allow_drop) begin
          expect_used[i] = 1'b1;
          dropped_expected++;
        end else begin
          if (shown < 8)
            fail($sformatf("expected packet %0d (%s, bus lines %0d to %0d) was never delivered", i,
                           describe_descriptor(expect_descriptor[i]), expect_start_line[i], expect_end_line[i]));
          shown++;
        end
      end
    if (shown > 8)
      fail($sformatf("%0d more expected packets were never delivered", shown - 8));
    for (int c = 0; c < 32; c++)
      if (ctx_open[c])
        fail($sformatf("context %0d: packet with header %08h has no status word", c, ctx_header[c]));
  endtask

  function automatic void expect_counter(input int index, input int value);
    if (counter[index] != 32'(value))
      fail($sformatf("%s reads %0d, expected %0d", counter_name[index], counter[index], value));
  endfunction

  // Counters after a whole case with no reset and the link layer keeping up. The
  // README gives them; without one they follow from the delivered packets.
  task automatic check_counters;
    take_snapshot();
    note($sformatf("counters: ble_ok %0d ble_crc_err %0d zb_ok %0d zb_fcs_err %0d slot_drop %0d truncated %0d abort %0d",
                   counter[CNT_BLE_OK], counter[CNT_BLE_CRC_ERR], counter[CNT_ZB_OK], counter[CNT_ZB_FCS_ERR],
                   counter[CNT_SLOT_DROP], counter[CNT_TRUNCATED], counter[CNT_ABORT]));
    note($sformatf("counters: tag_drop %0d aa_match %0d sfd %0d overflow %0d slot_busy %04h",
                   counter[CNT_TAG_DROP], counter[CNT_AA_MATCH], counter[CNT_SFD], counter[CNT_OVERFLOW],
                   counter[SLOT_BUSY]));
    for (int i = 0; i < SLOT_BUSY; i++)
      if (readme_counter[i] >= 0)
        expect_counter(i, readme_counter[i]);
    expect_counter(SLOT_BUSY, 0);
    if (readme_counter[CNT_TRUNCATED] < 0)
      expect_counter(CNT_TRUNCATED, 0);
    if (readme_counter[CNT_OVERFLOW] < 0)
      expect_counter(CNT_OVERFLOW, 0);
    if (int'(counter[CNT_TAG_DROP]) < bus_tag_drops || int'(counter[CNT_TAG_DROP]) > bus_tag_drops + bus_tag_drops_unsure)
      fail($sformatf("CNT_TAG_DROP is %0d, the bus sent %0d words with tag 12 to 15", counter[CNT_TAG_DROP], bus_tag_drops));
    if (counter[CNT_AA_MATCH] < counter[CNT_BLE_OK] + counter[CNT_BLE_CRC_ERR] + counter[CNT_SLOT_DROP])
      fail("CNT_AA_MATCH is below the BLE packets ended plus the dropped requests");
    if (int'(counter[CNT_BLE_OK] + counter[CNT_BLE_CRC_ERR]) != got_ble - got_aborted)
      fail($sformatf("CNT_BLE_OK + CNT_BLE_CRC_ERR is %0d, the port delivered %0d BLE packets",
                     counter[CNT_BLE_OK] + counter[CNT_BLE_CRC_ERR], got_ble - got_aborted));
    if (int'(counter[CNT_ZB_OK] + counter[CNT_ZB_FCS_ERR]) != got_zb)
      fail($sformatf("CNT_ZB_OK + CNT_ZB_FCS_ERR is %0d, the port delivered %0d 802.15.4 packets",
                     counter[CNT_ZB_OK] + counter[CNT_ZB_FCS_ERR], got_zb));
  endtask

  // Snapshots taken while packets decode never go backwards.
  task automatic watch_counters;
    logic [31:0] previous[COUNTERS];
    for (int i = 0; i < COUNTERS; i++)
      previous[i] = '0;
    #(real'(random_range(50_000, 150_000)));
    while (bus_playing) begin
      watch_busy = 1'b1;
      take_snapshot();
      watch_busy = 1'b0;
      for (int i = 0; i < SLOT_BUSY; i++)
        if (counter[i] < previous[i])
          fail($sformatf("%s went back from %0d to %0d between snapshots", counter_name[i], previous[i], counter[i]));
      for (int i = 0; i < COUNTERS; i++)
        previous[i] = counter[i];
      #(real'(random_range(60_000, 140_000)));
    end
  endtask

  // REQUEST SAMPLES
  // The bus stops after the stream's sample before each BLE packet's last address
  // sample and again after that sample, so a request made one sample early or late
  // shows in CNT_AA_MATCH. The play then runs to the end of the case.
  task automatic stop_at_requests;
    int lines[$];
    int found = 0;
    foreach (expect_descriptor[i])
      if (expect_descriptor[i][27:26] != 2'd2 && expect_request_line[i] >= 0)
        lines.push_back(expect_request_line[i]);
    lines.sort();
    if (lines.size() == 0) begin
      fail($sformatf("case %s: README gives no request line", case_name));
      start_bus(0);
      return;
    end

    start_bus(lines[0] - 11);
    wait (!bus_playing);
    for (int k = 0; k < lines.size(); k++) begin
      if (k > 0) begin
        if (lines[k] - 11 <= bus_line)
          fail($sformatf("request lines %0d and %0d are less than one sample apart", lines[k - 1], lines[k]));
        else
          resume_bus(lines[k] - 11 - bus_line);
      end
      for (int step = 0; step < 2; step++) begin
        string side = (step == 0) ? "early" : "late";
        if (step == 1)
          resume_bus(12);
        #1_000.0;
        take_snapshot();
        if (int'(counter[CNT_AA_MATCH]) != found + step)
          fail($sformatf("CNT_AA_MATCH reads %0d after bus line %0d, expected %0d: the request of line %0d comes %s",
                         counter[CNT_AA_MATCH], bus_line - 1, found + step, lines[k], side));
      end
      found++;
    end
    note($sformatf("%0d requests checked on their sample", found));

    @(posedge clk_smp);
    bus_line_limit = 0;
    pad_left = 4_800;
    bus_playing = 1'b1;
  endtask

  // Plays a whole case from a clean start and checks every packet and counter.
  task automatic play_case_exact(input bit request_stops = 1'b0);
    clear_tallies();
    reset_start.delete();
    reset_end.delete();
    reset_domain.delete();
    bus_tag_drops = 0;
    bus_tag_drops_unsure = 0;
    for (int i = 0; i < expect_used.size(); i++)
      expect_used[i] = 1'b0;
    if (request_stops)
      stop_at_requests();
    else
      start_bus(0);
    if (watch_enable)
      fork
        watch_counters();
      join_none
    drain(200_000.0);
    wait (!watch_busy);
    report_missing();
    note($sformatf("%0d packets delivered (%0d BLE, %0d 802.15.4), %0d exact", got_ble + got_zb, got_ble, got_zb, got_exact));
    check_counters();
  endtask

  // THROUGHPUT FIGURES
  // A BLE packet's steady span runs from its first data word to the last one that
  // the windowed traceback completes: word k is finished by the window at block-2
  // step 32k + 64, so it is steady when that step is not past the end of TERM2
  // (step 8 nbytes + 27). Later words come from the final traceback at once.
  // The measurement window is the intersection of the steady spans of the first
  // exact S=2 packet of every BLE stream. A BLE context is busy when its steady
  // span covers the whole window, and its rate is taken over its steady span, at
  // least 256 bits: clk_trl time between the first and last steady word over the
  // 32 bits per word between them.
  task automatic report_throughput;
    realtime window_start = 0.0;
    realtime window_end = 1.0e15;
    int      streams_found = 0;
    int      busy = 0;
    real     rate_sum = 0.0;
    int      shortest_bits = 1 << 30;
    bit      stream_done[BLE_STREAMS];
    realtime span_start[$];
    realtime span_end[$];
    int      span_words[$];

    for (int p = 0; p < record_ctx.size(); p++) begin
      realtime times[$];
      int      steady;
      for (int w = 0; w < record_word_time.size(); w++)
        if (record_word_owner[w] == p)
          times.push_back(record_word_time[w]);
      steady = (8 * record_nbytes[p] - 37) / 32;
      if (steady > int'(times.size()) - 2)
        steady = times.size() - 2;
      if (steady >= 1) begin
        span_start.push_back(times[0]);
        span_end.push_back(times[steady]);
        span_words.push_back(steady);
      end else begin
        span_start.push_back(0.0);
        span_end.push_back(-1.0);
        span_words.push_back(0);
      end
    end

    foreach (stream_done[s])
      stream_done[s] = 1'b0;
    for (int p = 0; p < record_ctx.size(); p++) begin
      int s = record_stream[p];
      if (record_ctx[p] < SLOTS && record_phy[p] == 1 && record_exact[p] && span_words[p] > 0
          && s < BLE_STREAMS && !stream_done[s]) begin
        stream_done[s] = 1'b1;
        streams_found++;
        if (span_start[p] > window_start)
          window_start = span_start[p];
        if (span_end[p] < window_end)
          window_end = span_end[p];
      end
    end
    if (streams_found == 0 || window_end <= window_start) begin
      fail($sformatf("no measurement window: %0d BLE streams with an exact S=2 packet, spans do not overlap", streams_found));
      return;
    end

    for (int p = 0; p < record_ctx.size(); p++)
      if (record_ctx[p] < SLOTS && span_words[p] > 0 && span_start[p] <= window_start && span_end[p] >= window_end) begin
        busy++;
        rate_sum += (span_end[p] - span_start[p]) / TRL_PERIOD / (32.0 * span_words[p]);
        if (32 * span_words[p] < shortest_bits)
          shortest_bits = 32 * span_words[p];
        note($sformatf("context %0d: %0d steady bits, %0.2f clk_trl cycles per bit", record_ctx[p], 32 * span_words[p],
                       (span_end[p] - span_start[p]) / TRL_PERIOD / (32.0 * span_words[p])));
      end
    note($sformatf("measurement window %0.0f ns to %0.0f ns, %0d BLE streams with an exact S=2 packet",
                   window_start, window_end, streams_found));
    if (shortest_bits < 256)
      fail($sformatf("a busy slot has only %0d steady bits, fewer than 256", shortest_bits));
    $display("FIGURE slot_cycles_per_bit %0.1f", rate_sum / busy);
    $display("FIGURE busy_slots %0d", busy);
    $display("FIGURE window_start_ns %0.0f", window_start);
    $display("FIGURE window_end_ns %0.0f", window_end);
  endtask

  // RUNS

  task automatic start_case(input string name);
    power_up();
    load_case(name);
    write_config(1);
    wait_settled(20_000.0);
  endtask

  task automatic run_workload;
    watchdog_ns = 3_000_000.0;
    start_case("workload");
    ready_mode = READY_ALWAYS;
    play_case_exact();
    report_throughput();
  endtask

  task automatic run_case(input string name);
    watchdog_ns = 3_000_000.0;
    start_case(name);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    play_case_exact();
  endtask

  // ACQUISITION RUNS
  // Forty clean packets whose symbol boundaries lie 0 to 0.95 of a sample after
  // the sample instants, then on every stream a packet 150 us after a cut-off
  // transmission that left a confirmed lock, then eight packets at 17 dB whose
  // requests must come on their last address sample.
  task automatic run_acquisition;
    watchdog_ns = 3_500_000.0;
    start_case("timing");
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    play_case_exact();
    // the counter watch of the first case must not read the second
    disable fork;

    watchdog_ns = $realtime + 1_500_000.0;
    start_case("fragment");
    ready_mode = READY_ALWAYS;
    play_case_exact();
    disable fork;

    watchdog_ns = $realtime + 1_000_000.0;
    start_case("request");
    play_case_exact(1'b1);
  endtask

  // Thirty packets at 17 dB, each 425 us or more after the one before on its stream.
  task automatic run_noise;
    watchdog_ns = 5_000_000.0;
    start_case("noise");
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    play_case_exact();
  endtask

  // Two BLE packets per stream after 1 ms of a noise floor of 1 to 4 LSB.
  task automatic run_floor;
    watchdog_ns = $realtime + 4_000_000.0;
    start_case("floor");
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    play_case_exact();
  endtask

  // OFFSET REMOVAL RUN
  // The saturate case drives a stream's estimate to its limit, and the floor
  // case leaves every stream on a noise floor before its packets.
  task automatic run_offset;
    run_case("saturate");
    // the counter watch of the first case must not read the second
    disable fork;

    run_floor();
  endtask

  // Thresholds above the clean levels find nothing. The first part of the case is
  // played with PREAMBLE_THRESHOLD 0x80, above the 111 to 116 of a clean preamble,
  // and ZB_THRESHOLD 0x7D, above the 248 of a clean symbol. Then the whole case
  // follows with its own thresholds: PREAMBLE_THRESHOLD at the lowest clean
  // level, which a preamble detected one sample off its timing phase misses.
  task automatic run_thresholds;
    localparam int ABOVE_TO = 17_600;        // past the last access address and SFD
    watchdog_ns = 3_000_000.0;
    start_case("thresholds");
    reg_write(REG_PREAMBLE_THRESHOLD, 32'h80);
    reg_write(REG_ZB_THRESHOLD, 32'h7D);
    wait_settled(20_000.0);
    ready_mode = READY_ALWAYS;
    start_bus(ABOVE_TO);
    wait (!bus_playing);
    #5_000.0;
    take_snapshot();
    note($sformatf("above the clean levels: %0d access addresses, %0d SFDs, %0d packet words",
                   counter[CNT_AA_MATCH], counter[CNT_SFD], words_seen));
    if (counter[CNT_AA_MATCH] != 0 || counter[CNT_SFD] != 0 || words_seen != 0)
      fail("thresholds above the clean preamble and symbol levels still find packets");

    write_config(1);
    wait_settled(20_000.0);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    play_case_exact();
  endtask

  // A 255-byte S=8 packet at +50 ppm and one at -50 ppm of symbol clock error,
  // which decode only when each slot tracks its symbol timing. The case is about
  // 11.4 ms long, so the run stays out of the sign-off list.
  task automatic run_drift;
    watchdog_ns = 14_000_000.0;
    start_case("drift");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    play_case_exact();
  endtask

  // All slots are held at once in the README's window, and the requests beyond
  // two per stream are dropped.
  task automatic run_stress;
    watchdog_ns = 3_000_000.0;
    start_case("stress");
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    watch_enable = 1'b0;
    fork
      play_case_exact();
      begin
        if (busy_first_line < 0) begin
          fail("the stress README gives no SLOT_BUSY window");
        end else begin
          wait (bus_line >= (busy_first_line + busy_last_line) / 2);
          take_snapshot();
          note($sformatf("SLOT_BUSY reads %04h at bus line %0d", counter[SLOT_BUSY], bus_line));
          if (counter[SLOT_BUSY] != 32'((1 << SLOTS) - 1))
            fail($sformatf("SLOT_BUSY reads %04h inside the window where all %0d slots are held", counter[SLOT_BUSY], SLOTS));
        end
      end
    join
  endtask

  // The link layer stalls over the first packets of the lengths case until the
  // packet FIFO has refused a header and a data word, then takes every word. The
  // play stops after the first packets, and a clk_fe reset closes what is open.
  task automatic run_backpressure;
    localparam int STALL_FROM = 8_000;
    localparam int STALL_TO = 26_500;
    localparam int PLAY_TO = 28_000;
    int ble_ok = 0;
    int ble_err = 0;
    int zb_ok = 0;
    int zb_err = 0;
    watchdog_ns = 2_000_000.0;
    start_case("lengths");
    clear_tallies();
    end_margin_lines = 0;
    allow_drop = 1'b1;
    ready_mode = READY_ALWAYS;
    start_bus(PLAY_TO);
    wait (bus_line >= STALL_FROM);
    ready_mode = READY_LOW;
    note("link layer stalls");
    wait (bus_line >= STALL_TO);
    ready_mode = READY_ALWAYS;
    note("link layer ready again");
    // The clk_fe reset comes after every packet that ended on the bus has left.
    // With the bus stopped only packets that hold all their samples can finish,
    // and they do so at once, so 10 us without a word is enough.
    wait (!bus_playing);
    #5_000.0;
    while ($realtime - last_word_time < 10_000.0)
      #1000.0;
    pulse_reset(FE);
    check_reset_rules(FE);
    wait_settled(20_000.0);
    #5_000.0;
    report_missing();
    // an 802.15.4 header is written right after the PHR, so an unseen packet whose
    // PHR ended inside the stall was dropped whole even if the play stopped before its end
    for (int i = 0; i < expect_descriptor.size(); i++)
      if (!expect_used[i] && expect_descriptor[i][27:26] == 2'd2 && expect_request_line[i] >= STALL_FROM
          && expect_request_line[i] < STALL_TO) begin
        expect_used[i] = 1'b1;
        dropped_expected++;
      end
    note($sformatf("%0d packets truncated, %0d dropped whole, %0d exact", got_truncated, dropped_expected, got_exact));
    if (got_truncated == 0)
      fail("the stall truncated no packet: no data word found the packet FIFO full");
    if (dropped_expected == 0)
      fail("the stall dropped no packet whole: no header found the packet FIFO full");
    for (int i = 0; i < expect_descriptor.size(); i++)
      if (expect_end_line[i] >= 0 && expect_end_line[i] < PLAY_TO) begin
        if (expect_descriptor[i][27:26] == 2'd2)
          if (expect_descriptor[i][25]) zb_ok++; else zb_err++;
        else
          if (expect_descriptor[i][25]) ble_ok++; else ble_err++;
      end
    take_snapshot();
    expect_counter(CNT_TRUNCATED, got_truncated + dropped_expected);
    expect_counter(CNT_BLE_OK, ble_ok);
    expect_counter(CNT_BLE_CRC_ERR, ble_err);
    expect_counter(CNT_ZB_OK, zb_ok);
    expect_counter(CNT_ZB_FCS_ERR, zb_err);
    expect_counter(SLOT_BUSY, 0);
  endtask

  task automatic watch_status_bit(input int bit_index, input realtime length, output bit seen);
    logic [31:0] status;
    realtime     stop;
    seen = 1'b0;
    stop = $realtime + length;
    while ($realtime < stop) begin
      reg_read(REG_STATUS, status);
      if (status[bit_index])
        seen = 1'b1;
    end
  endtask

  // hresetn alone. Transfers in the two hclk edges that end the reset are ignored
  // and read 0; the one on the third edge is taken.
  task automatic host_reset_with_access;
    realtime start;
    ahb_acquire();
    @(negedge hclk);
    start = $realtime;
    assert_reset(HOST);
    #(RESET_NS);
    @(negedge hclk);
    hresetn = 1'b1;
    record_reset(HOST, start);
    ahb_queue.delete();
    ahb_queue.push_back(op_write(REG_CTRL, 32'h0000_00F0));
    ahb_queue.push_back(op_read(REG_ID));
    ahb_queue.push_back(op_read(REG_ID));
    ahb_queue.push_back(op_read(REG_CTRL));
    ahb_execute(1'b1);
    if (ahb_result[1] != 32'h0)
      fail($sformatf("a read in the second hclk edge after hresetn returns %08h, expected 0", ahb_result[1]));
    if (ahb_result[2] != ID_VALUE)
      fail($sformatf("a read in the third hclk edge after hresetn returns %08h, expected the ID", ahb_result[2]));
    if (ahb_result[3] != 32'h0000_07FF)
      fail($sformatf("CTRL reads %08h: a write in the first edge after hresetn was taken", ahb_result[3]));

    // hresetn drops pending snapshots, so no snapshot shows as pending before the next SNAPSHOT write
    ahb_queue.delete();
    for (int k = 0; k < 16; k++)
      ahb_queue.push_back(op_read(REG_STATUS));
    ahb_execute();
    for (int k = 0; k < 16; k++)
      if (ahb_result[k][1])
        fail($sformatf("STATUS reads %08h %0d cycles after hresetn: a snapshot is pending with none written",
                       ahb_result[k], k + 4));
    ahb_release();
  endtask

  // One reset alone in traffic, with STATUS watched while it lasts.
  task automatic reset_alone(input int domain);
    bit seen;
    if (domain == HOST) begin
      host_reset_with_access();
      write_config(1);
    end else begin
      fork
        pulse_reset(domain);
        begin
          watch_status_bit(domain + 2, RESET_NS + 3 * H_PERIOD, seen);
          if (!seen)
            fail($sformatf("STATUS[%0d] never shows the %s side in reset", domain + 2, domain_name(domain)));
        end
      join
      check_reset_rules(domain);
    end
    wait_settled(20_000.0);
  endtask

  // Sweeps one reset over the cycles of a transfer between clocks: the writer's
  // edge, then the synchronizer cycles on the reader side.
  task automatic sweep_crossing(input int writer, input int first, input int second, input realtime step, input int points);
    for (int k = 0; k < points; k++) begin
      int domain = (k % 2 == 0) ? first : second;
      #(real'(random_range(1_000, 3_000)));
      case (writer)
        SMP: @(posedge clk_smp);
        FE: @(posedge clk_fe);
        TRL: @(posedge clk_trl);
        default: @(posedge hclk);
      endcase
      #(step * k);
      pulse_reset(domain);
      if (domain == HOST)
        write_config(1);
      else
        check_reset_rules(domain);
      wait_settled(20_000.0);
    end
  endtask

  // Each reset alone in the middle of the lengths case, while 802.15.4 packets are
  // open at the port and BLE packets search their access addresses, then sweeps
  // over the crossings. Packets that a reset hits may be lost, aborted or damaged
  // but keep the word formats; every later packet must be exact.
  task automatic run_reset_each;
    watchdog_ns = 3_000_000.0;
    start_case("lengths");
    clear_tallies();
    ready_mode = READY_ALWAYS;
    start_bus(0);
    wait (bus_line >= 8_900);
    while (open_contexts() == 0 && bus_line < 12_000)
      #1000.0;
    note($sformatf("resets start with %0d packets open at the port", open_contexts()));

    reset_alone(HOST);
    #(real'(random_range(1_000, 3_000)));
    reset_alone(SMP);
    #(real'(random_range(1_000, 3_000)));

    // the domain's registers are written twice, so the load toggle is back at its
    // earlier level, and once more right after the reset
    write_config(2);
    reset_alone(FE);
    reg_write(REG_ACCESS_ADDR, configured_value(REG_ACCESS_ADDR, 32'h8E89_BED6));
    #(real'(random_range(1_000, 3_000)));
    write_config(2);
    reset_alone(TRL);
    reg_write(REG_CHANNEL, configured_value(REG_CHANNEL, 32'h0));

    note("sample FIFO sweep");
    sweep_crossing(SMP, SMP, FE, SMP_PERIOD / 4.0, 8);
    note("fe to trl FIFO sweep");
    sweep_crossing(FE, FE, TRL, FE_PERIOD / 2.0, 8);

    note("configuration load sweep");
    for (int k = 0; k < 6; k++) begin
      int domain = (k % 3 == 0) ? FE : ((k % 3 == 1) ? TRL : HOST);
      fork
        reg_write(domain == TRL ? REG_CRC_INIT : REG_CTRL,
                  configured_value(domain == TRL ? REG_CRC_INIT : REG_CTRL, domain == TRL ? 32'h0055_5555 : 32'h0000_07FF));
        begin
          #(H_PERIOD * (1 + 2 * k));
          pulse_reset(domain);
        end
      join
      if (domain == HOST)
        write_config(1);
      else
        check_reset_rules(domain);
      wait_settled(20_000.0);
    end
    note($sformatf("single resets done at bus line %0d", bus_line));

    // clk_trl and hclk in reset together, clk_trl released 100 ns before hresetn,
    // so the tracker runs while the far side of its FIFO is still in reset
    note("clk_trl and hclk resets overlapping");
    begin
      realtime trl_start;
      realtime host_start;
      trl_start = $realtime;
      assert_reset(TRL);
      #(RESET_NS / 2.0);
      host_start = $realtime;
      assert_reset(HOST);
      #(RESET_NS / 2.0);
      release_reset(TRL);
      record_reset(TRL, trl_start);
      #(RESET_NS);
      release_reset(HOST);
      record_reset(HOST, host_start);
      abort_watch = 1'b0;
      write_config(1);
      wait_settled(20_000.0);
    end

    // once more clk_trl alone, while a packet is open at the port, so the host side
    // closes it with an aborted status word
    while (open_contexts() == 0 && bus_line < 23_000)
      #1000.0;
    if (open_contexts() == 0)
      fail("no packet opens at the port for the second clk_trl reset");
    note($sformatf("clk_trl reset with %0d packets open at the port", open_contexts()));
    reset_alone(TRL);

    drain(200_000.0);
    report_missing();
    note($sformatf("%0d packets exact, %0d hit by a reset, %0d expected packets lost to resets",
                   got_exact, got_hit, lost_expected));
    if (got_exact < 5)
      fail($sformatf("only %0d packets decoded exactly after the resets", got_exact));
    take_snapshot();
    expect_counter(SLOT_BUSY, 0);
  endtask

  // Random configuration, stalls and snapshots over traffic, then all resets
  // together at a few phases of hclk, then the whole rates case exactly. The
  // configuration goes in back to back after writes of other values, so loads are
  // in flight when the last values arrive.
  task automatic run_reset_all;
    watchdog_ns = 3_000_000.0;
    power_up();
    load_case("rates");
    everything_lenient = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    start_bus(0);
    for (int k = 0; k < 4; k++) begin
      repeat (random_range(2, 3)) begin
        case ($urandom % 6)
          0: reg_write(REG_CTRL, $urandom);
          1: reg_write(REG_ACCESS_ADDR, $urandom);
          2: reg_write(REG_CRC_INIT, $urandom);
          3: reg_write(REG_CHANNEL + 12'(4 * ($urandom % 8)), $urandom);
          4: reg_write(REG_SNAPSHOT, 32'h1);
          default: reg_write(REG_AA_THRESHOLD, $urandom);
        endcase
        #(real'(random_range(1_000, 6_000)));
      end
      @(posedge hclk);
      #(H_PERIOD / 4.0 * k);
      if (k == 3)
        bus_playing = 1'b0;
      note("all resets together");
      pulse_all_resets();
    end
    everything_lenient = 1'b0;

    ahb_acquire();
    ahb_queue.delete();
    ahb_queue.push_back(op_write(REG_CTRL, 32'h0));
    ahb_queue.push_back(op_write(REG_ACCESS_ADDR, 32'h5555_5555));
    ahb_queue.push_back(op_write(REG_CRC_INIT, 32'h00AB_CDEF));
    ahb_queue.push_back(op_write(REG_CHANNEL, 32'h25));
    ahb_queue.push_back(op_write(REG_AA_THRESHOLD, 32'h0));
    for (int a = 1; a < 24; a++) begin
      logic [11:0] address = 12'(4 * a);
      if (register_writable(address))
        ahb_queue.push_back(op_write(address, configured_value(address, register_reset(address))));
    end
    ahb_execute();
    ahb_release();
    wait_settled(20_000.0);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    play_case_exact();
  endtask

  // REGISTER RUN
  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (address == REG_CTRL) return 32'h0000_07FF;
    if (address == REG_ACCESS_ADDR) return 32'hFFFF_FFFF;
    if (address == REG_AA_THRESHOLD) return 32'h0000_003F;
    if (address == REG_PREAMBLE_THRESHOLD || address == REG_ZB_THRESHOLD) return 32'h0000_00FF;
    if (address == REG_CRC_INIT) return 32'h00FF_FFFF;
    if (address >= REG_CHANNEL && address < REG_CHANNEL + 12'h020) return 32'h0000_003F;
    return 32'h0;
  endfunction

  function automatic logic [31:0] register_reset(input logic [11:0] address);
    if (address == REG_ID) return ID_VALUE;
    if (address == REG_CTRL) return 32'h0000_07FF;
    if (address == REG_ACCESS_ADDR) return 32'h8E89_BED6;
    if (address == REG_AA_THRESHOLD) return 32'd6;
    if (address == REG_PREAMBLE_THRESHOLD || address == REG_ZB_THRESHOLD) return 32'h40;
    if (address == REG_CRC_INIT) return 32'h0055_5555;
    if (address >= REG_CHANNEL && address < REG_CHANNEL + 12'h020) return 32'(address - REG_CHANNEL) >> 2;
    return 32'h0;
  endfunction

  function automatic bit register_writable(input logic [11:0] address);
    return register_mask(address) != 32'h0;
  endfunction

  // Reads every word address back to back and compares with the model.
  task automatic check_register_file(input logic [31:0] model[1024], input string when);
    ahb_acquire();
    ahb_queue.delete();
    for (int a = 0; a < 1024; a++)
      ahb_queue.push_back(op_read(12'(4 * a)));
    ahb_execute();
    for (int a = 0; a < 1024; a++)
      if (ahb_result[a] != model[a])
        fail($sformatf("%s: address %03h reads %08h, expected %08h", when, 4 * a, ahb_result[a], model[a]));
    ahb_release();
  endtask

  task automatic run_regs;
    logic [31:0] model[1024];
    logic [31:0] value;
    logic [31:0] status;
    watchdog_ns = $realtime + 1_000_000.0;
    scan_clock_run = 1'b1;
    power_up();

    note("reset values");
    for (int a = 0; a < 1024; a++)
      model[a] = register_reset(12'(4 * a));
    check_register_file(model, "after reset");

    note("read-write bits, each read in the transfer right after its write");
    ahb_acquire();
    ahb_queue.delete();
    for (int a = 0; a < 1024; a++) begin
      logic [11:0] address = 12'(4 * a);
      if (register_writable(address)) begin
        logic [31:0] pattern[3] = '{32'hFFFF_FFFF, 32'h0000_0000, $urandom};
        foreach (pattern[p]) begin
          ahb_queue.push_back(op_write(address, pattern[p]));
          ahb_queue.push_back(op_read(address));
        end
        model[a] = pattern[2] & register_mask(address);
      end
    end
    ahb_execute();
    for (int i = 0; i < ahb_queue.size(); i += 2)
      if (ahb_result[i + 1] != (ahb_queue[i].data & register_mask(ahb_queue[i].address)))
        fail($sformatf("read right after writing %08h to %03h returns %08h", ahb_queue[i].data,
                       ahb_queue[i].address, ahb_result[i + 1]));
    ahb_release();
    wait_settled(20_000.0);

    note("read-only and unmapped addresses ignore writes");
    ahb_acquire();
    ahb_queue.delete();
    for (int a = 0; a < 1024; a++) begin
      logic [11:0] address = 12'(4 * a);
      if (!register_writable(address) && address != REG_SNAPSHOT)
        ahb_queue.push_back(op_write(address, $urandom | 32'h1));
    end
    ahb_execute();
    ahb_release();
    check_register_file(model, "after writes to read-only and unmapped addresses");

    note("hsize and haddr[1:0] are ignored, IDLE and BUSY transfers are not taken");
    ahb_acquire();
    ahb_queue.delete();
    ahb_queue.push_back('{write: 1'b1, address: REG_ACCESS_ADDR | 12'h3, data: 32'hA1B2_C3D4, size: 3'd0});
    ahb_queue.push_back('{write: 1'b0, address: REG_ACCESS_ADDR | 12'h2, data: 32'h0, size: 3'd1});
    ahb_execute();
    if (ahb_result[1] != 32'hA1B2_C3D4)
      fail($sformatf("byte write and halfword read of ACCESS_ADDR at unaligned addresses give %08h", ahb_result[1]));
    @(negedge hclk);
    hsel = 1'b1;
    haddr = REG_ACCESS_ADDR;
    hwrite = 1'b1;
    htrans = 2'b00;
    @(negedge hclk);
    hwdata = 32'h0BAD_0001;
    htrans = 2'b01;
    @(negedge hclk);
    hwdata = 32'h0BAD_0002;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    @(negedge hclk);
    ahb_release();
    model[REG_ACCESS_ADDR >> 2] = 32'hA1B2_C3D4;
    reg_read(REG_ACCESS_ADDR, value);
    if (value != 32'hA1B2_C3D4)
      fail($sformatf("an IDLE or BUSY transfer changed ACCESS_ADDR to %08h", value));

    note("hready low");
    // Another slave stretches its data phase while a write, and then a read, of
    // this slave wait in their address phase.
    ahb_acquire();
    @(negedge hclk);
    hsel = 1'b0;
    haddr = 12'h800;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge hclk);
    hready = 1'b0;
    hsel = 1'b1;
    haddr = REG_AA_THRESHOLD;
    hwrite = 1'b1;
    hwdata = 32'h0000_0015;
    repeat (3)
      @(negedge hclk);
    hready = 1'b1;
    @(negedge hclk);
    hwdata = 32'h0000_002A;
    hsel = 1'b0;
    haddr = 12'h900;
    hwrite = 1'b0;
    @(negedge hclk);
    hready = 1'b0;
    hsel = 1'b1;
    haddr = REG_AA_THRESHOLD;
    hwrite = 1'b0;
    hwdata = 32'h0000_0033;
    repeat (2)
      @(negedge hclk);
    hready = 1'b1;
    @(negedge hclk);
    value = hrdata;
    hsel = 1'b0;
    htrans = 2'b00;
    ahb_release();
    if (value != 32'h2A)
      fail($sformatf("read held by hready low returns %08h, expected 0000002a", value));
    model[REG_AA_THRESHOLD >> 2] = 32'h2A;
    reg_read(REG_AA_THRESHOLD, value);
    if (value != 32'h2A)
      fail($sformatf("write held by hready low leaves AA_THRESHOLD at %08h, expected 0000002a", value));
    wait_settled(20_000.0);

    note("configuration loads and writes while a load is in flight");
    write_and_time(REG_CTRL, model[REG_CTRL >> 2], 0, 12);
    write_and_time(REG_CRC_INIT, model[REG_CRC_INIT >> 2], 0, 12);
    ahb_acquire();
    ahb_queue.delete();
    ahb_queue.push_back(op_write(REG_ACCESS_ADDR, 32'h1234_5678));
    ahb_queue.push_back(op_write(REG_ACCESS_ADDR, 32'h9ABC_DEF0));
    ahb_queue.push_back(op_read(REG_STATUS));
    ahb_queue.push_back(op_write(REG_ACCESS_ADDR, 32'h0F1E_2D3C));
    ahb_queue.push_back(op_read(REG_ACCESS_ADDR));
    ahb_execute();
    if (!ahb_result[2][0])
      fail("STATUS[0] is not set while a configuration load is in flight");
    if (ahb_result[4] != 32'h0F1E_2D3C)
      fail($sformatf("ACCESS_ADDR reads %08h after three writes", ahb_result[4]));
    ahb_release();
    model[REG_ACCESS_ADDR >> 2] = 32'h0F1E_2D3C;
    wait_settled(20_000.0);
    check_register_file(model, "after the write sequences");

    note("snapshots: timing, a second request while one is pending");
    take_snapshot();
    ahb_acquire();
    ahb_queue.delete();
    ahb_queue.push_back(op_write(REG_SNAPSHOT, 32'h1));
    ahb_queue.push_back(op_write(REG_SNAPSHOT, 32'h1));
    ahb_queue.push_back(op_read(REG_SNAPSHOT));
    ahb_execute();
    if (ahb_result[2] != 32'h0)
      fail($sformatf("SNAPSHOT reads %08h", ahb_result[2]));
    ahb_release();
    wait_settled(20_000.0);
    take_snapshot();
    for (int i = 0; i < COUNTERS; i++)
      if (counter[i] != 0)
        fail($sformatf("%s reads %0d with no traffic", counter_name[i], counter[i]));

    note("domain resets in STATUS, snapshots skip a domain in reset");
    for (int d = SMP; d <= TRL; d++) begin
      assert_reset(d);
      #(real'(random_range(1_000, 2_000)));
      reg_read(REG_STATUS, status);
      if (status[4:2] != 3'(1 << d))
        fail($sformatf("STATUS %08h with only the %s reset asserted", status, domain_name(d)));
      take_snapshot();
      release_reset(d);
      check_reset_rules(d);
      wait_settled(20_000.0);
      check_register_file(model, {"after the ", domain_name(d), " reset"});
    end

    note("spare stream and unknown tags while clk_fe is in reset");
    // Words with tag 11 are dropped before the sample FIFO and counted nowhere. Tags
    // 0 to 10 count as overflow while the clk_fe side holds the FIFO in reset, and
    // tags 12 to 15 as dropped tags. The words are sent well inside the reset.
    begin
      logic [31:0] overflow_before;
      logic [31:0] tag_drop_before;
      realtime     start;
      take_snapshot();
      overflow_before = counter[CNT_OVERFLOW];
      tag_drop_before = counter[CNT_TAG_DROP];
      start = $realtime;
      assert_reset(FE);
      #(10.0 * SMP_PERIOD);
      send_words(4'd11, 36);
      send_words(4'd13, 5);
      send_words(4'd3, 12);
      send_words(4'd9, 12);
      send_words(4'd11, 12);
      #(10.0 * SMP_PERIOD);
      release_reset(FE);
      record_reset(FE, start);
      wait_settled(20_000.0);
      take_snapshot();
      if (counter[CNT_OVERFLOW] != overflow_before + 24)
        fail($sformatf("CNT_OVERFLOW rose by %0d over a clk_fe reset with 24 words of tags 3 and 9 and 48 of tag 11",
                       counter[CNT_OVERFLOW] - overflow_before));
      if (counter[CNT_TAG_DROP] != tag_drop_before + 5)
        fail($sformatf("CNT_TAG_DROP rose by %0d for 5 words with tag 13", counter[CNT_TAG_DROP] - tag_drop_before));
    end

    note("hclk reset");
    // one more snapshot, so the request toggles stand at their other level when hresetn comes
    take_snapshot();
    host_reset_with_access();
    for (int a = 0; a < 1024; a++)
      model[a] = register_reset(12'(4 * a));
    wait_settled(20_000.0);
    check_register_file(model, "after hresetn");

    note("hresetn while a snapshot is in flight");
    // The request toggles stand low after hresetn, so this SNAPSHOT write raises
    // them, and hresetn falls in the next cycle, while the domains take the copy.
    // Counters clear only with their own domain, so the next snapshot returns the
    // values from before the two hclk resets.
    begin
      logic [31:0] kept[COUNTERS];
      realtime     start;
      foreach (kept[i])
        kept[i] = counter[i];
      ahb_acquire();
      ahb_queue.delete();
      ahb_queue.push_back(op_write(REG_SNAPSHOT, 32'h1));
      ahb_execute();
      @(negedge hclk);
      start = $realtime;
      assert_reset(HOST);
      #(RESET_NS);
      release_reset(HOST);
      record_reset(HOST, start);
      ahb_queue.delete();
      for (int k = 0; k < 16; k++)
        ahb_queue.push_back(op_read(REG_STATUS));
      for (int i = 0; i < COUNTERS; i++)
        ahb_queue.push_back(op_read(REG_COUNTERS + 12'(4 * i)));
      ahb_execute(1'b1);
      for (int k = 0; k < 16; k++)
        if (ahb_result[k][1])
          fail($sformatf("STATUS reads %08h %0d cycles after an hresetn that cut a snapshot short", ahb_result[k], k + 3));
      for (int i = 0; i < COUNTERS; i++)
        if (ahb_result[16 + i] != 32'h0)
          fail($sformatf("%s reads %0d after hresetn, before any snapshot", counter_name[i], ahb_result[16 + i]));
      ahb_release();
      wait_settled(20_000.0);
      take_snapshot();
      for (int i = 0; i < COUNTERS; i++)
        if (counter[i] != kept[i])
          fail($sformatf("%s reads %0d after an hresetn during a snapshot, %0d before it", counter_name[i], counter[i],
                         kept[i]));
    end
    scan_clock_run = 1'b0;
  endtask

  // CLEARING SNAPSHOT RUN
  function automatic int counter_domain(input int index);
    if (index == CNT_TAG_DROP)
      return SMP;
    if (index == CNT_AA_MATCH || index == CNT_SFD)
      return FE;
    return TRL;
  endfunction

  function automatic void expect_counters(input int expected[COUNTERS], input string when);
    for (int i = 0; i < COUNTERS; i++)
      if (counter[i] != 32'(expected[i]))
        fail($sformatf("%s: %s reads %0d, expected %0d", when, counter_name[i], counter[i], expected[i]));
  endfunction

  // Words with tag 13, and time for their events to reach the counter
  task automatic drop_tags(input int count);
    send_words(4'd13, count);
    repeat (8)
      @(negedge clk_smp);
  endtask

  // SNAPSHOT writes back to back, then STATUS in every cycle. Only the first
  // write can be accepted: STATUS[1] must be high from two cycles after it and
  // low within 12 when it sets bit 0, and never high when it does not.
  task automatic snapshot_writes(input logic [31:0] data[$], output int request_edge);
    int first;
    int last_high;
    first = snapshot_edge.size();
    ahb_acquire();
    ahb_queue.delete();
    foreach (data[k])
      ahb_queue.push_back(op_write(REG_SNAPSHOT, data[k]));
    for (int k = 0; k < 16; k++)
      ahb_queue.push_back(op_read(REG_STATUS));
    ahb_execute();
    last_high = 0;
    for (int k = data.size(); k < ahb_queue.size(); k++)
      if (ahb_result[k][1])
        last_high = k;
    if (!data[0][0]) begin
      if (last_high != 0)
        fail($sformatf("STATUS reads %08h after a SNAPSHOT write of %0h", ahb_result[last_high], data[0]));
    end else begin
      if (!ahb_result[2][1])
        fail($sformatf("STATUS[1] is not set two cycles after a SNAPSHOT write of %0h", data[0]));
      if (last_high > 13)
        fail($sformatf("STATUS[1] stays high for %0d cycles after a SNAPSHOT write of %0h", last_high, data[0]));
      for (int k = 2; k < last_high; k++)
        if (!ahb_result[k][1])
          fail($sformatf("STATUS[1] drops and rises again after a SNAPSHOT write of %0h", data[0]));
    end
    ahb_release();
    request_edge = (snapshot_edge.size() > first) ? snapshot_edge[first] : -1;
    if (data[0][0]) begin
      wait_snapshot_done();
      read_counters();
    end
  endtask

  // ONE INTERVAL OF A TAG STREAM
  // The stream puts one CNT_TAG_DROP event on every clk_smp edge, so every copy
  // edge carries an event. Each copy edge follows its data phase by the same
  // number of clk_smp edges, give or take one, so a reading lies within one of
  // the edges between the data phases of its snapshot and the last clearing one.
  int stream_clear_edge = -1;                // smp_edges at the last clearing data phase in the stream
  int stream_previous = 0;
  int stream_cleared_sum = 0;

  task automatic stream_step(input logic [31:0] data, input int follow = -1, input bit at_once = 1'b0);
    logic [31:0] writes[$];
    int          request_edge;
    int          expected;
    writes.push_back(data);
    if (follow >= 0)
      writes.push_back(32'(follow));
    if (loose_words.size() < 60)
      fail("the tag stream ends before its snapshots");
    if (!at_once)
      repeat (random_range(0, 20))
        @(negedge hclk);
    snapshot_writes(writes, request_edge);
    if (!data[0])
      return;

    for (int i = 0; i < COUNTERS; i++)
      if (i != CNT_TAG_DROP && counter[i] != 0)
        fail($sformatf("%s reads %0d with only dropped tags on the bus", counter_name[i], counter[i]));
    if (stream_clear_edge >= 0) begin
      expected = request_edge - stream_clear_edge;
      if (int'(counter[CNT_TAG_DROP]) < expected - 1 || int'(counter[CNT_TAG_DROP]) > expected + 1)
        fail($sformatf("SNAPSHOT %0h: CNT_TAG_DROP reads %0d, %0d clk_smp edges after the last clearing snapshot",
                       data, counter[CNT_TAG_DROP], expected));
      if (int'(counter[CNT_TAG_DROP]) < stream_previous)
        fail($sformatf("CNT_TAG_DROP went back from %0d to %0d without a clearing snapshot", stream_previous,
                       counter[CNT_TAG_DROP]));
    end
    note($sformatf("SNAPSHOT %0h: CNT_TAG_DROP %0d", data, counter[CNT_TAG_DROP]));

    if (data[1]) begin
      stream_cleared_sum += int'(counter[CNT_TAG_DROP]);
      stream_clear_edge = request_edge;
      stream_previous = 0;
    end else begin
      stream_previous = int'(counter[CNT_TAG_DROP]);
    end
  endtask

  // A radio domain reset right behind a clearing SNAPSHOT write. The reset may
  // fall before the domain's copy edge or between it and the acknowledge, and
  // the domain's registers read 0 in both cases once the reset is seen. The
  // other domains copy and restart. CNT_OVERFLOW is kept at 0 in both halves,
  // so its reading does not depend on the skipped half.
  task automatic clear_with_reset(input int domain, input int live[COUNTERS], input int overflow_words);
    int copied[COUNTERS];
    ahb_acquire();
    ahb_queue.delete();
    ahb_queue.push_back(op_write(REG_SNAPSHOT, SNAPSHOT_CLEAR));
    ahb_execute();
    ahb_release();
    @(posedge hclk);
    #(real'(random_range(1, 30)));
    assert_reset(domain);
    record_reset(domain, $realtime);
    #(10.0 * SMP_PERIOD);
    if (overflow_words > 0)
      send_words(4'd3, overflow_words);
    release_reset(domain);
    check_reset_rules(domain);
    wait_settled(20_000.0);

    for (int i = 0; i < COUNTERS; i++)
      copied[i] = (counter_domain(i) == domain) ? 0 : live[i];
    copied[CNT_OVERFLOW] = 0;
    read_counters();
    expect_counters(copied, $sformatf("clearing snapshot with a %s reset", domain_name(domain)));
  endtask

  // The first 802.15.4 packet of the lengths case, on stream 8 alone, gives
  // counts in every domain, read first by a plain snapshot as in release 1.0.
  // Then come bit 1 alone, a clearing write while a snapshot is pending, a
  // clearing snapshot with each radio domain reset in turn, a tag stream under
  // plain and clearing snapshots, and CNT_TAG_DROP at 0xFFFF.
  task automatic run_clear;
    localparam int FIRST_PACKET_TO = 13_400; // bus lines past the end of that packet
    localparam int STREAM_WORDS = 900;
    localparam int SATURATE_WORDS = 65_540;
    int expected[COUNTERS];
    int request_edge;
    watchdog_ns = 3_000_000.0;
    power_up();
    load_case("lengths");
    reg_write(REG_CTRL, 32'h0000_0100);
    wait_settled(20_000.0);
    ready_mode = READY_ALWAYS;

    note("plain snapshot after one 802.15.4 packet");
    start_bus(FIRST_PACKET_TO);
    wait (!bus_playing);
    #5_000.0;
    if (words_seen != 2)
      fail($sformatf("the empty 802.15.4 packet gave %0d words, expected a header and a status word", words_seen));
    take_snapshot();
    foreach (expected[i])
      expected[i] = 0;
    expected[CNT_SFD] = 1;
    expected[CNT_ZB_OK] = 1;
    expected[CNT_TAG_DROP] = int'(counter[CNT_TAG_DROP]);
    if (int'(counter[CNT_TAG_DROP]) < bus_tag_drops || int'(counter[CNT_TAG_DROP]) > bus_tag_drops + bus_tag_drops_unsure)
      fail($sformatf("CNT_TAG_DROP is %0d, the bus sent %0d words with tag 12 to 15", counter[CNT_TAG_DROP], bus_tag_drops));
    expect_counters(expected, "plain snapshot after the packet");

    note("bit 1 alone");
    snapshot_writes('{SNAPSHOT_CLEAR_ONLY}, request_edge);
    read_counters();
    expect_counters(expected, "registers after a SNAPSHOT write of bit 1 alone");
    take_snapshot();
    expect_counters(expected, "plain snapshot after a SNAPSHOT write of bit 1 alone");

    note("clearing write while a plain snapshot is pending");
    snapshot_writes('{SNAPSHOT_TAKE, SNAPSHOT_CLEAR}, request_edge);
    expect_counters(expected, "plain snapshot with a clearing write behind it");
    take_snapshot();
    expect_counters(expected, "plain snapshot after a clearing write that came while one was pending");

    note("clearing snapshot with a clk_smp reset");
    clear_with_reset(SMP, expected, 0);
    drop_tags(7);
    take_snapshot();
    foreach (expected[i])
      expected[i] = 0;
    expected[CNT_TAG_DROP] = 7;
    expect_counters(expected, "plain snapshot after a clearing one cut by a clk_smp reset");

    note("clearing snapshot with a clk_trl reset");
    clear_with_reset(TRL, expected, 0);
    drop_tags(5);
    take_snapshot();
    expected[CNT_TAG_DROP] = 5;
    expect_counters(expected, "plain snapshot after a clearing one cut by a clk_trl reset");

    note("clearing snapshot with a clk_fe reset, tag 3 dropped inside it");
    clear_with_reset(FE, expected, 12);
    drop_tags(4);
    take_snapshot();
    expected[CNT_TAG_DROP] = 4;
    expected[CNT_OVERFLOW] = 12;
    expect_counters(expected, "plain snapshot after a clearing one cut by a clk_fe reset");

    note("clearing snapshot of the sample-FIFO half of CNT_OVERFLOW");
    ahb_acquire();
    ahb_queue.delete();
    ahb_queue.push_back(op_write(REG_SNAPSHOT, SNAPSHOT_CLEAR));
    ahb_queue.push_back(op_read(REG_SNAPSHOT));
    ahb_execute();
    if (ahb_result[1] != 32'h0)
      fail($sformatf("SNAPSHOT reads %08h right after a clearing write", ahb_result[1]));
    ahb_release();
    wait_snapshot_done();
    read_counters();
    expect_counters(expected, "clearing snapshot after the clk_fe reset");
    take_snapshot();
    foreach (expected[i])
      expected[i] = 0;
    expect_counters(expected, "plain snapshot right after a clearing one");

    note("tag stream under plain and clearing snapshots");
    fork
      send_words(4'd13, STREAM_WORDS);
    join_none
    wait (loose_words.size() > 0);
    wait (loose_words.size() <= STREAM_WORDS - 30);
    stream_step(SNAPSHOT_CLEAR);
    stream_step(SNAPSHOT_TAKE);
    stream_step(SNAPSHOT_TAKE, SNAPSHOT_CLEAR);
    stream_step(SNAPSHOT_CLEAR_ONLY);
    stream_step(SNAPSHOT_TAKE);
    stream_step(SNAPSHOT_CLEAR, SNAPSHOT_TAKE);
    stream_step(SNAPSHOT_TAKE);
    stream_step(SNAPSHOT_CLEAR);
    stream_step(SNAPSHOT_CLEAR, -1, 1'b1);
    stream_step(SNAPSHOT_CLEAR, -1, 1'b1);
    stream_step(SNAPSHOT_TAKE, -1, 1'b1);
    wait (loose_words.size() == 0);
    repeat (10)
      @(negedge clk_smp);

    // The clearing snapshots from the one before the stream to the one after it
    // add up to the whole stream.
    take_snapshot(SNAPSHOT_CLEAR);
    stream_cleared_sum += int'(counter[CNT_TAG_DROP]);
    note($sformatf("clearing snapshots read %0d of the %0d dropped tags in the stream", stream_cleared_sum, STREAM_WORDS));
    if (stream_cleared_sum != STREAM_WORDS)
      fail($sformatf("clearing snapshots over the stream add up to %0d, the bus sent %0d words with tag 13",
                     stream_cleared_sum, STREAM_WORDS));
    take_snapshot(SNAPSHOT_CLEAR);
    expect_counters(expected, "clearing snapshot right after a clearing one");

    note("CNT_TAG_DROP at 0xFFFF");
    drop_tags(SATURATE_WORDS);
    take_snapshot();
    expected[CNT_TAG_DROP] = 'hFFFF;
    expect_counters(expected, "plain snapshot after 65540 dropped tags");
    take_snapshot(SNAPSHOT_CLEAR);
    expect_counters(expected, "clearing snapshot of a saturated counter");
    drop_tags(3);
    take_snapshot();
    expected[CNT_TAG_DROP] = 3;
    expect_counters(expected, "plain snapshot after restarting a saturated counter");
  endtask

  // TEST MODE
  localparam int LOAD_EDGES = 3;             // edges of its domain that a configuration load needs
  localparam int CHAIN_MOST = 2600;          // scan_clk pulses that flush the longest chain

  realtime fe_rise = 0.0;
  realtime trl_rise = 0.0;
  realtime smp_rise = 0.0;
  realtime h_rise = 0.0;

  always @(posedge clk_fe) fe_rise = $realtime;
  always @(posedge clk_trl) trl_rise = $realtime;
  always @(posedge clk_smp) smp_rise = $realtime;
  always @(posedge hclk) h_rise = $realtime;

  // Waits for a falling clk_fe edge with no functional clock rising within the
  // next nanosecond, and clk_smp and hclk low. Their roots are plain muxes, so
  // a switch while either is high would be a rising edge with scan_en high,
  // which a scan netlist takes as a shift.
  task automatic quiet_moment;
    forever begin
      realtime now;
      @(negedge clk_fe);
      now = $realtime;
      if (fe_rise + FE_PERIOD - now > 1.0 && trl_rise + TRL_PERIOD - now > 1.0 &&
          smp_rise + SMP_PERIOD - now > 1.0 && h_rise + H_PERIOD - now > 1.0 &&
          now - trl_rise > 0.5 && now - smp_rise > 0.5 && now - h_rise > 0.5 && !clk_smp && !hclk)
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

  task automatic wait_loaded(input int most_reads, input string when);
    logic [31:0] status;
    for (int k = 0; k <= most_reads; k++) begin
      reg_read(REG_STATUS, status);
      if (status[0] == 1'b0 && status[4:2] == 3'b000)
        return;
    end
    fail($sformatf("%s: STATUS stays %08h", when, status));
  endtask

  // The same in capture, with two pulses in each fast domain between reads.
  task automatic wait_loaded_in_capture(input int most_reads, input string when);
    logic [31:0] status;
    for (int k = 0; k <= most_reads; k++) begin
      reg_read(REG_STATUS, status);
      if (status[0] == 1'b0 && status[4:2] == 3'b000)
        return;
      capture_pattern(2'd2, 2'd2);
    end
    fail($sformatf("%s: STATUS stays %08h", when, status));
  endtask

  // CLOCK PATH PROBES
  // A configuration load needs three edges of its domain after the request
  // toggle: two in the synchronizer and one that takes the hold register and
  // returns the acknowledge. STATUS[0] therefore counts the capture pulses that
  // reach a domain while scan_clk keeps hclk running.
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
                     domain_name(trl ? TRL : FE), LOAD_EDGES));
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

  // Zeros through every chain, then ones, in shift. Each scan_out bit must stay
  // low until the ones reach it and high after. The RTL ties scan_out low, so
  // this passes only on a netlist with chains.
  task automatic check_chains(output bit shifted);
    int    first_one[8];
    string lengths = "";
    scan_in = '0;
    repeat (CHAIN_MOST)
      scan_pulse();
    shifted = scan_out === 8'h00;
    scan_in = '1;
    foreach (first_one[k])
      first_one[k] = 0;
    for (int cycle = 1; cycle <= CHAIN_MOST && scan_out !== 8'hFF; cycle++) begin
      scan_pulse();
      for (int k = 0; k < 8; k++)
        if (first_one[k] == 0 && scan_out[k] === 1'b1)
          first_one[k] = cycle;
        else if (first_one[k] != 0 && scan_out[k] !== 1'b1)
          shifted = 1'b0;
    end
    scan_in = '0;
    if (scan_out !== 8'hFF)
      shifted = 1'b0;
    foreach (first_one[k])
      lengths = {lengths, $sformatf(" %0d", first_one[k])};
    note({"pulses of ones until each scan_out bit rises:", lengths});
  endtask

  // CAPTURE RUN
  // With only tag 8 enabled, the empty 802.15.4 packet of the lengths case passes
  // the packet port first, so the pointers of the FIFO into hclk stand away from
  // zero when the test-mode resets clear both of its sides. No word may follow it.
  task automatic run_capture;
    localparam int FIRST_PACKET_TO = 13_400; // bus lines past the end of that packet
    int packet_words;
    bit shifted;
    watchdog_ns = $realtime + 1_000_000.0;
    power_up();

    note("one packet through the packet port");
    load_case("lengths");
    reg_write(REG_CTRL, 32'h0000_0100);
    wait_loaded(8, "802.15.4 stream 8 alone");
    start_bus(FIRST_PACKET_TO);
    wait (!bus_playing);
    bus_cycles(400);
    packet_words = words_seen;
    if (packet_words != 2)
      fail($sformatf("the empty 802.15.4 packet gave %0d words, expected a header and a status word", packet_words));

    note("test mode: reset pins reach the domains directly");
    enter_test_mode();
    scan_en = 1'b0;
    #45.0;
    for (int domain = SMP; domain <= TRL; domain++) begin
      logic [31:0] status;
      case (domain)
        SMP: smp_rst_n = 1'b0;
        FE: fe_rst_n = 1'b0;
        default: trl_rst_n = 1'b0;
      endcase
      bus_cycles(3);
      reg_read(REG_STATUS, status);
      if (status[4:2] != 3'(1 << domain))
        fail($sformatf("test mode: STATUS %08h with only the %s reset pin low", status, domain_name(domain)));
      smp_rst_n = 1'b1;
      fe_rst_n = 1'b1;
      trl_rst_n = 1'b1;
      wait_loaded_in_capture(2 * LOAD_EDGES + 6, "test mode: reload after a reset");
    end

    note("capture: loaded pulse counts");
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

    // SCAN_EN HIGH WITH CLOCKS
    hold_misses = 1'b1;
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
    enter_test_mode();
    for (int trl = 0; trl < 2; trl++) begin
      start_load(trl[0]);
      wait_loaded(2 * LOAD_EDGES + 4, {"shift: ", domain_name(trl ? TRL : FE), " load on scan_clk"});
    end

    note("back to functional mode after shift");
    leave_test_mode();
    reg_write(REG_CTRL, 32'h0000_07FF);
    wait_loaded(8, "clk_fe load after shift");
    bus_cycles(40);
    if (words_seen != packet_words)
      fail($sformatf("%0d packet words after shift, with no traffic", words_seen - packet_words));

    if (held_misses == 0) begin
      hold_misses = 1'b0;
      return;
    end
    note($sformatf("%0d checks missed with scan_en high, so the chains are tried", held_misses));
    enter_test_mode();
    check_chains(shifted);
    if (shifted) begin
      // The flush leaves the netlist in a shifted state, so the port is not
      // judged again before the run ends.
      judge = 1'b0;
      note("every chain shifts from scan_in to scan_out: the held checks do not apply to this netlist");
    end else begin
      hold_misses = 1'b0;
      errors += held_misses;
      fail($sformatf("%0d checks missed with scan_en high, and no chain shifts in their place", held_misses));
    end
  endtask

  // FIFO-FULL RUN
  // Only BLE stream 0 is enabled, so every entry into clk_trl is one of its
  // samples or its slot request. clk_trl stops in capture while clk_fe takes
  // two pulses a pattern, so the FIFO fills with the samples ahead of the request
  // and the request finds it full. The request is dropped: no slot is taken and
  // the packet writes no word.
  task automatic run_fifo_full;
    localparam int SAMPLES_AHEAD = 22;       // stream 0 samples between the stop and the request
    localparam int LINES_AFTER = 15;         // bus lines after the request line before clk_trl runs again
    int request = -1;
    watchdog_ns = $realtime + 1_000_000.0;
    power_up();
    load_case("replay");
    foreach (expect_descriptor[i])
      if (request < 0 && expect_descriptor[i][31:28] == 4'd0)
        request = expect_request_line[i];
    if (request < 0) begin
      fail("the replay README gives no request line for stream 0");
      return;
    end
    reg_write(REG_CTRL, 32'h0000_0001);
    reg_write(REG_CHANNEL, 32'd8);
    wait_loaded(12, "configuration before the play");

    start_bus(request - 12 * SAMPLES_AHEAD);
    wait (!bus_playing);
    note($sformatf("clk_trl stops at bus line %0d, the request line is %0d", bus_line, request));
    enter_test_mode();
    scan_en = 1'b0;
    #45.0;

    // two patterns per bus word, so clk_fe reads the sample FIFO as fast as it fills
    bus_by_hand = 1'b1;
    while (bus_line < request + LINES_AFTER) begin
      for (int k = 0; k < 2; k++) begin
        capture_pattern(2'd2, 2'd0);
        hand_line(k == 0);
        scan_pulse();
      end
    end
    smp_valid = 1'b0;
    leave_test_mode();
    bus_by_hand = 1'b0;
    note($sformatf("clk_trl runs again after bus line %0d", bus_line));

    resume_bus(12 * 40);
    take_snapshot();
    if (counter[SLOT_BUSY] != 32'h0)
      fail($sformatf("SLOT_BUSY reads %04h: a request dropped at a full FIFO took a slot", counter[SLOT_BUSY]));
    if (counter[CNT_AA_MATCH] != 32'd1)
      fail($sformatf("CNT_AA_MATCH reads %0d, the stream sent one access address", counter[CNT_AA_MATCH]));
    if (counter[CNT_OVERFLOW] < 32'd2 || counter[CNT_OVERFLOW] > 32'(SAMPLES_AHEAD))
      fail($sformatf("CNT_OVERFLOW reads %0d, expected the request and the samples behind a full FIFO",
                     counter[CNT_OVERFLOW]));
    note($sformatf("CNT_OVERFLOW reads %0d", counter[CNT_OVERFLOW]));

    resume_bus(12 * 100);
    bus_cycles(40);
    take_snapshot();
    expect_counter(CNT_BLE_OK, 0);
    expect_counter(CNT_BLE_CRC_ERR, 0);
    expect_counter(CNT_ABORT, 0);
    expect_counter(SLOT_BUSY, 0);
    if (words_seen != 0)
      fail($sformatf("%0d packet words after a dropped request", words_seen));

    // Only this run makes the clk_fe half of CNT_OVERFLOW count, so its clearing
    // is checked here.
    note("clearing snapshot of the clk_fe half of CNT_OVERFLOW");
    begin
      int kept[COUNTERS];
      foreach (kept[i])
        kept[i] = int'(counter[i]);
      take_snapshot(SNAPSHOT_CLEAR);
      expect_counters(kept, "clearing snapshot after the full FIFO");
      take_snapshot();
      foreach (kept[i])
        kept[i] = 0;
      expect_counters(kept, "plain snapshot after a clearing one");
    end
  endtask

  // SCAN_EN IN FUNCTIONAL MODE
  // The four access addresses of the replay case must all be found while
  // scan_en toggles with test_mode low. The run fails on the RTL, because
  // scan_en opens the unit clock gates, so it stays out of the run list and
  // the interface requires scan_en low in func.
  task automatic run_func_scan_en;
    int last_request = -1;
    watchdog_ns = 1_000_000.0;
    power_up();
    load_case("replay");
    foreach (expect_descriptor[i])
      if (expect_descriptor[i][31:28] == 4'd3)
        last_request = expect_request_line[i];
    reg_write(REG_CHANNEL, 32'd8);
    reg_write(REG_CHANNEL + 12'h4, 32'd19);
    reg_write(REG_CHANNEL + 12'h8, 32'd33);
    reg_write(REG_CHANNEL + 12'hC, 32'd2);
    wait_loaded(12, "configuration before the play");
    start_bus(last_request + 12 * 8);
    while (bus_line < last_request) begin
      #(real'(random_range(100, 3_000)));
      scan_en = ~scan_en;
    end
    scan_en = 1'b0;
    wait (!bus_playing);
    take_snapshot();
    if (counter[CNT_AA_MATCH] != 32'd4)
      fail($sformatf("CNT_AA_MATCH reads %0d with scan_en toggling in functional mode, the bus sent 4 access addresses",
                     counter[CNT_AA_MATCH]));
  endtask

  // MAIN
  initial begin
    int unsigned seed;
    void'($value$plusargs("test=%s", test_name));
    seed = 32'd7919;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + test_name[i];
    void'($urandom(seed));
    for (int c = 0; c < 32; c++) begin
      ctx_open[c] = 1'b0;
      ctx_bound[c] = -1;
      ctx_count[c] = 0;
      abort_pending[c] = 1'b0;
      fe_open_at_reset[c] = 1'b0;
    end
    foreach (readme_counter[i])
      readme_counter[i] = -1;
    note($sformatf("run %s", test_name));

    case (test_name)
      "workload": run_workload();
      "stress": run_stress();
      "saturate": run_case("saturate");
      "rates": run_case("rates");
      "lengths": run_case("lengths");
      "replay": run_case("replay");
      "thresholds": run_thresholds();
      "drift": run_drift();
      "backpressure": run_backpressure();
      "reset_each": run_reset_each();
      "reset_all": run_reset_all();
      "regs": run_regs();
      "clear": run_clear();
      "capture": run_capture();
      "fifo_full": run_fifo_full();
      "func_scan_en": run_func_scan_en();
      "acquisition": run_acquisition();
      "noise": run_noise();
      "floor": run_floor();
      "offset": run_offset();
      // regs, fifo_full and capture share one run, in this order, so the counts of
      // packet words that the last two check start at zero
      "test_modes": begin
        run_regs();
        run_fifo_full();
        run_capture();
      end
      default: fail({"unknown test ", test_name});
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
