// Typed entry FIFO from the front end to the trellis clock, with dispatch by entry kind.
module fe_to_trl
  import eureka_pkg::*;
(
  input  logic       test_mode,
  input  logic       fe_arst_n,       // raw reset pin of clk_fe
  input  logic       trl_arst_n,      // raw reset pin of clk_trl

  // FRONT END SIDE
  input  logic       clk_fe,
  input  logic       acq_valid,
  input  logic       acq_kind,
  input  logic [2:0] acq_stream,
  input  logic [7:0] acq_payload,
  input  logic       corr_valid,
  input  logic [1:0] corr_stream,
  input  logic [3:0] corr_symbol,
  input  logic       corr_first,
  input  logic       corr_last,
  output logic       ev_fe_overflow,

  // TRELLIS SIDE
  input  logic       clk_trl,
  output logic       req_valid,
  input  logic       req_ready,
  output logic [2:0] req_stream,
  output logic [3:0] req_aa_tail,
  output logic       bsm_valid,
  input  logic       bsm_ready,
  output logic [2:0] bsm_stream,
  output logic [7:0] bsm_freq,
  output logic       sym_valid,
  input  logic       sym_ready,
  output logic [1:0] sym_stream,
  output logic [3:0] sym_symbol,
  output logic       sym_first,
  output logic       sym_last,
  output logic       fe_in_reset
);

  // FIFO
  logic        wr_valid;
  logic        wr_ready;
  logic [12:0] wr_data;
  logic        wr_in_reset;
  logic        rd_valid;
  logic        rd_ready;
  logic [12:0] rd_data;
  logic        rd_in_reset;

  async_fifo #(
    .WIDTH     (13),
    .ADDR_BITS (4)
  ) u_fifo (
    .test_mode   (test_mode),
    .wr_arst_n   (fe_arst_n),
    .rd_arst_n   (trl_arst_n),
    .wr_clk      (clk_fe),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .wr_in_reset (wr_in_reset),
    .rd_clk      (clk_trl),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_data     (rd_data),
    .rd_in_reset (rd_in_reset)
  );

  // WRITE SIDE RESET
  // The write registers are held cleared while the FIFO's write side is
  // stopped, so a reset of either clock drops the held entries together with
  // the FIFO contents and counts no drop.
  logic fe_side_rst_n;

  assign fe_side_rst_n = !wr_in_reset;

  // INPUT REGISTERS
  logic        acq_held;
  logic [12:0] acq_entry;
  logic        corr_held;
  logic [12:0] corr_entry;
  logic        corr_leaves;
  logic        corr_collides;
  logic        write_dropped;

  // The correlator entry waits while an acquisition entry writes, and tries
  // exactly once in the first cycle without one.
  assign corr_leaves   = corr_held && !acq_held;
  assign corr_collides = corr_valid && corr_held && !corr_leaves;

  assign wr_valid      = acq_held || corr_held;
  assign wr_data       = acq_held ? acq_entry : corr_entry;
  assign write_dropped = wr_valid && !wr_ready;

  always_ff @(posedge clk_fe or negedge fe_side_rst_n) begin
    if (!fe_side_rst_n) begin
      acq_held       <= 1'b0;
      acq_entry      <= '0;
      corr_held      <= 1'b0;
      corr_entry     <= '0;
      ev_fe_overflow <= 1'b0;
    end else begin
      acq_held <= acq_valid;
      if (acq_valid) begin
        if (acq_kind) begin
          acq_entry <= {ENTRY_REQUEST, acq_stream, 4'b0000, acq_payload[3:0]};
        end else begin
          acq_entry <= {ENTRY_SAMPLE, acq_stream, acq_payload};
        end
      end

      if (corr_valid && !corr_collides) begin
        corr_held  <= 1'b1;
        corr_entry <= {ENTRY_SYMBOL, corr_stream, corr_first, corr_last, 3'b000, corr_symbol};
      end else if (corr_leaves) begin
        corr_held <= 1'b0;
      end

      ev_fe_overflow <= write_dropped || corr_collides;
    end
  end

  // READ SIDE RESET
  logic trl_rst_n;

  reset_sync u_trl_rst (
    .clk       (clk_trl),
    .rst_n_in  (trl_arst_n),
    .test_mode (test_mode),
    .rst_n_out (trl_rst_n)
  );

  // Read side flag for u_slot and u_pkt, two cycles late
  sync_bit u_fe_in_reset (
    .clk   (clk_trl),
    .rst_n (trl_rst_n),
    .d     (rd_in_reset),
    .q     (fe_in_reset)
  );

  // HEAD REGISTER
  logic        head_sample;
  logic        head_request;
  logic        head_symbol;
  logic [10:0] head_payload;
  logic        head_taken;
  logic [1:0]  rd_kind;

  assign rd_kind    = rd_data[12:11];
  assign head_taken = (head_sample && bsm_ready) || (head_request && req_ready) || (head_symbol && sym_ready);
  assign rd_ready   = !fe_in_reset && (!(head_sample || head_request || head_symbol) || head_taken);

  always_ff @(posedge clk_trl or negedge trl_rst_n) begin
    if (!trl_rst_n) begin
      head_sample  <= 1'b0;
      head_request <= 1'b0;
      head_symbol  <= 1'b0;
      head_payload <= '0;
    end else if (fe_in_reset) begin
      head_sample  <= 1'b0;
      head_request <= 1'b0;
      head_symbol  <= 1'b0;
    end else if (rd_ready) begin
      head_sample  <= rd_valid && (rd_kind == ENTRY_SAMPLE);
      head_request <= rd_valid && (rd_kind == ENTRY_REQUEST);
      head_symbol  <= rd_valid && (rd_kind == ENTRY_SYMBOL);
      if (rd_valid) begin
        head_payload <= rd_data[10:0];
      end
    end
  end

  // DISPATCH
  assign bsm_valid   = head_sample;
  assign bsm_stream  = head_payload[10:8];
  assign bsm_freq    = head_payload[7:0];

  assign req_valid   = head_request;
  assign req_stream  = head_payload[10:8];
  assign req_aa_tail = head_payload[3:0];

  assign sym_valid   = head_symbol;
  assign sym_stream  = head_payload[10:9];
  assign sym_first   = head_payload[8];
  assign sym_last    = head_payload[7];
  assign sym_symbol  = head_payload[3:0];

endmodule
