// Dual-clock FIFO with Gray-coded pointers that empties when either domain resets.
module async_fifo #(
  parameter int WIDTH     = 8,
  parameter int ADDR_BITS = 3
) (
  input  logic             test_mode,
  input  logic             wr_arst_n,    // raw reset pin of the write domain
  input  logic             rd_arst_n,    // raw reset pin of the read domain

  input  logic             wr_clk,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_in_reset,

  input  logic             rd_clk,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_in_reset
);

  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] gray_to_binary(input logic [ADDR_BITS:0] gray);
    for (int bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin
      gray_to_binary[bit_index] = ^(gray >> bit_index);
    end
  endfunction

  // DOMAIN RESETS
  // In test mode the synchronizers pass the pins and either pin clears both
  // sides at once, because the tester may pulse a reset with the far clock
  // stopped.
  logic wr_pin_n;
  logic rd_pin_n;
  logic wr_rst_n;
  logic rd_rst_n;

  assign wr_pin_n = test_mode ? (wr_arst_n & rd_arst_n) : wr_arst_n;
  assign rd_pin_n = test_mode ? (wr_arst_n & rd_arst_n) : rd_arst_n;

  reset_sync u_wr_rst (
    .clk       (wr_clk),
    .rst_n_in  (wr_pin_n),
    .test_mode (test_mode),
    .rst_n_out (wr_rst_n)
  );

  reset_sync u_rd_rst (
    .clk       (rd_clk),
    .rst_n_in  (rd_pin_n),
    .test_mode (test_mode),
    .rst_n_out (rd_rst_n)
  );

  // FAR DOMAIN STATE
  // A side learns of the other domain's reset only through these
  // synchronizers, so its handshakes change on its own clock edges. The read
  // side also waits until the write side has seen it out of reset, because
  // the write side takes over the read pointer until then.
  logic rd_up_at_wr;   // read domain out of reset, seen on wr_clk
  logic wr_up_at_rd;   // write domain out of reset, seen on rd_clk
  logic rd_up_ack;     // rd_up_at_wr seen back on rd_clk
  logic wr_run;
  logic rd_run;

  sync_bit u_rd_up (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_rst_n),
    .q     (rd_up_at_wr)
  );

  sync_bit u_wr_up (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_rst_n),
    .q     (wr_up_at_rd)
  );

  // One stage more than the pointer synchronizers, so that a write pointer
  // taken over in the same wr_clk cycle as the acknowledge has settled here
  // first.
  sync_bit #(
    .STAGES (3)
  ) u_rd_up_ack (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (rd_up_at_wr),
    .q     (rd_up_ack)
  );

  assign wr_run = wr_rst_n && rd_up_at_wr;
  assign rd_run = rd_rst_n && wr_up_at_rd && rd_up_ack;

  // In test mode the flags follow the side's own reset alone. A register
  // that takes a flag as its reset must stay out of reset while the
  // synchronizers above shift in the scan chains.
  assign wr_in_reset = test_mode ? !wr_rst_n : !wr_run;
  assign rd_in_reset = test_mode ? !rd_rst_n : !rd_run;

  // WRITE SIDE
  // The write pointer keeps its value through a write domain reset and the
  // read side takes it over. While the read domain is in reset the write side
  // takes over the read pointer instead. Its reset acts only in test mode.
  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] rd_gray_at_wr;
  logic [WIDTH-1:0]   mem [DEPTH];
  logic               full;
  logic               wr_test_rst_n;

  assign wr_bin_next   = wr_bin + 1'b1;
  assign full          = (wr_gray == {~rd_gray_at_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_at_wr[ADDR_BITS-2:0]});
  assign wr_ready      = wr_run && !full;
  assign wr_test_rst_n = !test_mode || wr_rst_n;

  always_ff @(posedge wr_clk or negedge wr_test_rst_n) begin
    if (!wr_test_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end else if (!rd_up_at_wr) begin
      wr_bin  <= gray_to_binary(rd_gray_at_wr);
      wr_gray <= rd_gray_at_wr;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // READ SIDE
  // The read pointer clears with its own domain reset. While the write domain
  // is in reset the read side takes over the write pointer, which empties the
  // FIFO.
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] wr_gray_at_rd;

  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_valid    = rd_run && (rd_gray != wr_gray_at_rd);
  assign rd_data     = mem[rd_bin[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end else if (!wr_up_at_rd) begin
      rd_bin  <= gray_to_binary(wr_gray_at_rd);
      rd_gray <= wr_gray_at_rd;
    end
  end

  // POINTER SYNCHRONIZERS
  // No reset, so a side that leaves reset compares against the far pointer
  // as it stands.
  for (genvar bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin : g_sync
    sync_bit u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (1'b1),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_at_wr[bit_index])
    );

    sync_bit u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (1'b1),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_at_rd[bit_index])
    );
  end

endmodule
