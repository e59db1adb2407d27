`timescale 1ns/1ps

module acquisition_sweep_tb;

  localparam int BLE_STREAMS = 8;
  localparam int FRONT_END_STREAMS = 11;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #2.604 clk = !clk;

  // CONFIGURATION
  logic [31:0] access_addr = 32'h8E89_BED6;
  logic [5:0]  aa_threshold = 6'd6;
  logic [7:0]  preamble_threshold = 8'h40;

  // BUS WORDS
  // One word every four cycles, as the sample bus delivers them. Words of the
  // spare and unknown tags and idle words take their slot and are dropped.
  logic        word_pending = 1'b0;
  logic [23:0] word_data = '0;
  logic        fifo_ready;
  logic        disc_valid;
  logic [3:0]  disc_stream;
  logic [7:0]  disc_freq;

  // ACQUISITION
  logic       acq_valid;
  logic       acq_kind;
  logic [2:0] acq_stream;
  logic [7:0] acq_payload;
  logic       ev_aa_match;

  discriminator u_disc (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .fifo_valid  (word_pending),
    .fifo_ready  (fifo_ready),
    .fifo_data   (word_data),
    .disc_valid  (disc_valid),
    .disc_stream (disc_stream),
    .disc_freq   (disc_freq)
  );

  ble_acquire u_acq (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .cfg_ble_enable         (8'hFF),
    .cfg_access_addr        (access_addr),
    .cfg_aa_threshold       (aa_threshold),
    .cfg_preamble_threshold (preamble_threshold),
    .disc_valid             (disc_valid),
    .disc_stream            (disc_stream),
    .disc_freq              (disc_freq),
    .acq_valid              (acq_valid),
    .acq_kind               (acq_kind),
    .acq_stream             (acq_stream),
    .acq_payload            (acq_payload),
    .ev_aa_match            (ev_aa_match)
  );

  // REQUEST LOG
  // A request names the stream's sample count at that time, so the last
  // forwarded sample of the stream is that count less one.
  int forwarded [BLE_STREAMS];
  int requests = 0;

  always @(posedge clk) begin
    if (rst_n && acq_valid) begin
      if (acq_kind) begin
        $display("REQUEST %0d %0d %02h", acq_stream, forwarded[acq_stream] - 1, acq_payload);
        requests++;
      end else begin
        forwarded[acq_stream]++;
      end
    end
  end

  // REPLAY
  initial begin
    string  bus_file;
    int     fd;
    int     words = 0;
    logic [24:0] word;

    void'($value$plusargs("access_addr=%h", access_addr));
    void'($value$plusargs("aa_threshold=%d", aa_threshold));
    void'($value$plusargs("preamble_threshold=%h", preamble_threshold));
    if (!$value$plusargs("bus=%s", bus_file)) begin
      $display("ERROR no +bus=FILE given");
      $finish;
    end
    fd = $fopen(bus_file, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", bus_file);
      $finish;
    end

    for (int s = 0; s < BLE_STREAMS; s++) begin
      forwarded[s] = 0;
    end

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    while ($fscanf(fd, "%h", word) == 1) begin
      words++;
      if (word[24] && (word[23:20] < 4'(FRONT_END_STREAMS))) begin
        word_data    <= word[23:0];
        word_pending <= 1'b1;
        @(posedge clk iff fifo_ready);
        word_pending <= 1'b0;
        repeat (3) @(posedge clk);
      end else begin
        repeat (4) @(posedge clk);
      end
    end
    $fclose(fd);

    repeat (200) @(posedge clk);
    $display("DONE %0d words %0d requests", words, requests);
    $finish;
  end

endmodule
