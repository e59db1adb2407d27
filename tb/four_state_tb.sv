`timescale 1ns/1ps

module four_state_tb;

  localparam real END_TIME = 5000.0;

  localparam logic [31:0] ID_VALUE   = 32'h4544_0101;
  localparam logic [31:0] CTRL_RESET = 32'h0000_07FF;

  // RUN STATE
  string   test_name = "four_state";
  realtime watchdog_ns = END_TIME + 1000.0;

  localparam bit RESETS_AT_START = 1'b0;
  localparam bit READY_AT_START = 1'b0;

  `include "eureka_demod_ports.svh"

  function automatic void fail(input string message);
    $display("FAIL %s", message);
  endfunction

  // The clocks start at time 0 with no phase offset. hready and hsize start
  // low while the resets are held.
  initial begin
    hready = 1'b0;
    hsize = '0;
    clocks_run = 1'b1;
  end

  // UNKNOWN MONITOR
  localparam int WATCHED = 8;

  string watched_name [WATCHED] = '{"hreadyout", "hresp", "hrdata", "pkt_valid", "pkt_last",
                                    "pkt_ctx", "scan_out", "pkt_data (valid)"};
  int    unknown_count [WATCHED];
  real   unknown_first [WATCHED];
  real   unknown_last [WATCHED];
  logic [31:0] unknown_value [WATCHED];

  int samples = 0;
  int unknowns = 0;
  int reads = 0;
  int read_errors = 0;

  task automatic note_unknown(input int index, input logic [31:0] value);
    if (unknown_count[index] == 0) begin
      unknown_first[index] = $realtime;
      unknown_value[index] = value;
    end
    unknown_count[index]++;
    unknown_last[index] = $realtime;
    unknowns++;
  endtask

  // Sample every 0.5 ns from the end of reset. Every output comes from a flop
  // or a constant, so no instant may show an unknown bit.
  initial begin
    for (int index = 0; index < WATCHED; index++) unknown_count[index] = 0;
    #(RESET_NS);
    while ($realtime < END_TIME) begin
      samples++;
      if ($isunknown(hreadyout)) note_unknown(0, 32'(hreadyout));
      if ($isunknown(hresp))     note_unknown(1, 32'(hresp));
      if ($isunknown(hrdata))    note_unknown(2, hrdata);
      if ($isunknown(pkt_valid)) note_unknown(3, 32'(pkt_valid));
      if ($isunknown(pkt_last))  note_unknown(4, 32'(pkt_last));
      if ($isunknown(pkt_ctx))   note_unknown(5, 32'(pkt_ctx));
      if ($isunknown(scan_out))  note_unknown(6, 32'(scan_out));
      if (pkt_valid === 1'b1 && $isunknown(pkt_data)) note_unknown(7, pkt_data);
      #0.5;
    end
  end

  // AHB-LITE ACCESSES
  // Inputs change 1 ns after the hclk rising edge.
  task automatic ahb_idle();
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = address;
    hsize  = 3'b010;
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr  = address;
    hsize  = 3'b010;
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    data   = hrdata;
  endtask

  task automatic read_check(input string name, input logic [11:0] address,
                            input logic [31:0] expected, input bit compare);
    logic [31:0] data;
    ahb_read(address, data);
    reads++;
    if ($isunknown(data)) begin
      read_errors++;
      $display("FAIL read %s (0x%03h) = %h, unknown bits", name, address, data);
    end else if (compare && data !== expected) begin
      read_errors++;
      $display("FAIL read %s (0x%03h) = %h, expected %h", name, address, data, expected);
    end else begin
      $display("PASS read %s (0x%03h) = %h", name, address, data);
    end
  endtask

  // SEQUENCE
  initial begin
    #(RESET_NS);
    smp_rst_n = 1'b1;
    fe_rst_n  = 1'b1;
    trl_rst_n = 1'b1;
    hresetn   = 1'b1;
    hready    = 1'b1;
    pkt_ready = 1'b1;

    repeat (4) ahb_idle();
    read_check("ID", 12'h000, ID_VALUE, 1);
    read_check("CTRL", 12'h004, CTRL_RESET, 1);
    read_check("STATUS", 12'h008, '0, 0);
    ahb_write(12'h004, 32'h0000_0355);
    read_check("CTRL", 12'h004, 32'h0000_0355, 1);
    read_check("ACCESS_ADDR", 12'h010, 32'h8E89_BED6, 1);
    read_check("CHANNEL[3]", 12'h04C, 32'd3, 1);
    ahb_write(12'h00C, 32'h0000_0001);
    repeat (12) ahb_idle();
    read_check("STATUS", 12'h008, '0, 0);
    read_check("CNT_BLE_OK", 12'h080, '0, 0);
    read_check("CNT_TAG_DROP", 12'h09C, '0, 0);
    read_check("CNT_AA_MATCH", 12'h0A0, '0, 0);
    read_check("SLOT_BUSY", 12'h0AC, '0, 0);
    read_check("unmapped", 12'hFFC, '0, 1);
    ahb_write(12'h004, CTRL_RESET);
    read_check("CTRL", 12'h004, CTRL_RESET, 1);
    read_check("ID", 12'h000, ID_VALUE, 1);

    #(END_TIME - $realtime + 1);
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_count[index] != 0) begin
        $display("FAIL %s unknown in %0d of %0d samples, %0.1f to %0.1f ns, first value %h",
                 watched_name[index], unknown_count[index], samples,
                 unknown_first[index], unknown_last[index], unknown_value[index]);
      end
    end
    if (unknowns == 0) begin
      $display("PASS outputs known from %0.0f ns to %0.0f ns (%0d samples)", RESET_NS, END_TIME, samples);
    end
    if (read_errors == 0) begin
      $display("PASS %0d register reads known", reads);
    end else begin
      $display("FAIL %0d of %0d register reads", read_errors, reads);
    end
    $display("%s four_state", (unknowns == 0 && read_errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
