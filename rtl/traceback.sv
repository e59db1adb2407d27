// Traceback engines of the survivor SRAMs and the decoded-bit port.
module traceback #(
  parameter int SLOTS   = 16,
  parameter int NUM_DEC = (SLOTS + 3) / 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // SLOT CONTEXT
  input  logic                         alloc_valid,
  input  logic [4:0]                   alloc_slot,
  input  logic [SLOTS-1:0]             slot_busy,
  input  logic [SLOTS-1:0]             slot_block2,
  input  logic [SLOTS-1:0]             slot_len_known,
  input  logic [SLOTS-1:0]             slot_abort,
  input  logic [SLOTS-1:0][1:0]        slot_abort_reason,
  input  logic [SLOTS-1:0][2:0]        slot_stream,
  input  logic [SLOTS-1:0][7:0]        slot_len,
  input  logic [SLOTS-1:0][11:0]       slot_steps,
  input  logic                         len_valid,
  input  logic [4:0]                   len_slot,
  input  logic [7:0]                   len_bytes,
  output logic                         ci_valid,
  output logic [4:0]                   ci_slot,
  output logic [1:0]                   ci_value,
  output logic                         release_valid,
  output logic [4:0]                   release_slot,

  // TRELLIS
  input  logic                         plan_valid,
  input  logic [4:0]                   plan_slot,
  input  logic [5:0]                   plan_row,
  input  logic                         event_valid,
  input  logic [4:0]                   event_slot,
  input  logic                         event_best8,

  // SURVIVOR SRAMS, PORT B
  output logic [NUM_DEC-1:0]           dec_b_enable,
  output logic [NUM_DEC-1:0][7:0]      dec_b_addr,
  input  logic [NUM_DEC-1:0][15:0]     dec_b_rdata,

  // DECODED BITS
  output logic                         tb_valid,
  input  logic                         tb_ready,
  output logic [4:0]                   tb_slot,
  output logic [1:0]                   tb_kind,
  output logic [15:0]                  tb_data,
  output logic [4:0]                   tb_count
);

  import eureka_pkg::*;

  localparam int PADDED = NUM_DEC * 4;

  // Slots past SLOTS on the last SRAM are tied off.
  logic [PADDED-1:0]       pad_busy;
  logic [PADDED-1:0]       pad_abort;
  logic [PADDED-1:0][1:0]  pad_abort_reason;
  logic [PADDED-1:0][2:0]  pad_stream;
  logic [PADDED-1:0][7:0]  pad_len;

  always_comb begin
    pad_busy = '0;
    pad_abort = '0;
    pad_abort_reason = '0;
    pad_stream = '0;
    pad_len = '0;
    pad_busy[SLOTS-1:0] = slot_busy;
    pad_abort[SLOTS-1:0] = slot_abort;
    pad_abort_reason[SLOTS-1:0] = slot_abort_reason;
    pad_stream[SLOTS-1:0] = slot_stream;
    pad_len[SLOTS-1:0] = slot_len;
  end

  // TRACEBACK TRIGGERS
  // Step events arrive at most every second cycle and carry the step count
  // already advanced, so one shared evaluation serves every engine. The slot's
  // context is registered first and compared in the next cycle.
  logic        trigger_valid;
  logic [4:0]  trigger_slot;
  logic        trigger_ci;
  logic        trigger_window;
  logic        trigger_final;
  logic        trigger_record;
  logic        trigger_best8;
  logic        late_final;
  logic [4:0]  late_slot;
  logic        event_seen;
  logic [4:0]  event_seen_slot;
  logic        event_seen_best8;
  logic [11:0] event_steps;
  logic [7:0]  event_len;
  logic [11:0] event_total;
  logic        event_block2;
  logic        event_len_known;
  logic [11:0] len_steps;
  logic [11:0] len_end;

  assign len_steps = slot_steps[len_slot];
  assign len_end = {1'b0, len_bytes, 3'b000} + 12'd43;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_seen <= 1'b0;
      event_seen_slot <= '0;
      event_seen_best8 <= 1'b0;
      event_steps <= '0;
      event_len <= '0;
      event_block2 <= 1'b0;
      event_len_known <= 1'b0;
    end else begin
      event_seen <= event_valid;
      event_seen_slot <= event_slot;
      event_seen_best8 <= event_best8;
      event_steps <= slot_steps[event_slot];
      event_len <= slot_len[event_slot];
      event_block2 <= slot_block2[event_slot];
      event_len_known <= slot_len_known[event_slot];
    end
  end

  assign event_total = {1'b0, event_len, 3'b000} + 12'd40;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_valid <= 1'b0;
      trigger_slot <= '0;
      trigger_ci <= 1'b0;
      trigger_window <= 1'b0;
      trigger_final <= 1'b0;
      trigger_record <= 1'b0;
      trigger_best8 <= 1'b0;
      late_final <= 1'b0;
      late_slot <= '0;
    end else begin
      trigger_valid <= event_seen;
      trigger_slot <= event_seen_slot;
      trigger_best8 <= event_seen_best8;
      trigger_ci <= !event_block2 && (event_steps == 12'd5);
      trigger_record <= event_block2 && (event_steps == 12'd43);

      // The first window always runs because the tracker learns the length
      // from its bits. Later windows end on a PDU or CRC bit.
      trigger_window <= event_block2 && (event_steps >= 12'd48) && (event_steps[3:0] == 4'd0) &&
                        ((event_steps == 12'd48) || (event_len_known && (event_steps <= event_total)));
      trigger_final <= event_block2 && event_len_known && (event_steps == event_total + 12'd3);

      // A length that arrives after TERM2 (an empty PDU) starts the final
      // traceback at once.
      late_final <= len_valid && slot_block2[len_slot] && (len_steps >= len_end);
      late_slot <= len_slot;
    end
  end

  // ENGINES
  logic [NUM_DEC-1:0]       ci_request;
  logic [NUM_DEC-1:0][4:0]  ci_request_slot;
  logic [NUM_DEC-1:0][1:0]  ci_request_value;
  logic [NUM_DEC-1:0]       ci_grant;
  logic [NUM_DEC-1:0]       out_valid;
  logic [NUM_DEC-1:0][4:0]  out_slot;
  logic [NUM_DEC-1:0][1:0]  out_kind;
  logic [NUM_DEC-1:0][15:0] out_data;
  logic [NUM_DEC-1:0][4:0]  out_count;
  logic [NUM_DEC-1:0]       out_take;

  for (genvar d = 0; d < NUM_DEC; d++) begin : g_engine
    localparam int LOCAL = (SLOTS - 4 * d < 4) ? SLOTS - 4 * d : 4;

    traceback_engine #(
      .BASE  (4 * d),
      .LOCAL (LOCAL)
    ) u_engine (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .alloc_valid       (alloc_valid),
      .alloc_slot        (alloc_slot),
      .slot_busy         (pad_busy[4*d +: 4]),
      .slot_abort        (pad_abort[4*d +: 4]),
      .slot_abort_reason (pad_abort_reason[4*d +: 4]),
      .slot_stream       (pad_stream[4*d +: 4]),
      .slot_len          (pad_len[4*d +: 4]),
      .trigger_valid     (trigger_valid),
      .trigger_slot      (trigger_slot),
      .trigger_ci        (trigger_ci),
      .trigger_window    (trigger_window),
      .trigger_final     (trigger_final),
      .trigger_record    (trigger_record),
      .trigger_best8     (trigger_best8),
      .late_final        (late_final),
      .late_slot         (late_slot),
      .plan_valid        (plan_valid),
      .plan_slot         (plan_slot),
      .plan_row          (plan_row),
      .b_enable          (dec_b_enable[d]),
      .b_addr            (dec_b_addr[d]),
      .b_rdata           (dec_b_rdata[d]),
      .ci_request        (ci_request[d]),
      .ci_slot           (ci_request_slot[d]),
      .ci_value          (ci_request_value[d]),
      .ci_grant          (ci_grant[d]),
      .out_valid         (out_valid[d]),
      .out_slot          (out_slot[d]),
      .out_kind          (out_kind[d]),
      .out_data          (out_data[d]),
      .out_count         (out_count[d]),
      .out_take          (out_take[d])
    );
  end

  // CODING INDICATOR ARBITER
  // The granted indicator goes to the slot manager through a register, so the
  // engines' handshake does not reach the per-slot state.
  logic       ci_found;
  logic [4:0] ci_pick_slot;
  logic [1:0] ci_pick_value;

  always_comb begin
    ci_grant = '0;
    ci_found = 1'b0;
    ci_pick_slot = '0;
    ci_pick_value = '0;
    for (int d = NUM_DEC - 1; d >= 0; d--) begin
      if (ci_request[d]) begin
        ci_grant = '0;
        ci_grant[d] = 1'b1;
        ci_found = 1'b1;
        ci_pick_slot = ci_request_slot[d];
        ci_pick_value = ci_request_value[d];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ci_valid <= 1'b0;
      ci_slot <= '0;
      ci_value <= '0;
    end else begin
      ci_valid <= ci_found;
      ci_slot <= ci_pick_slot;
      ci_value <= ci_pick_value;
    end
  end

  // MESSAGE ARBITER
  // Engines take turns after each message, so one busy SRAM cannot hold the
  // port against the others.
  logic [$clog2(NUM_DEC+1)-1:0] last_grant;
  logic                         pick_found;
  logic [NUM_DEC-1:0]           pick;
  logic                         port_free;

  assign port_free = !tb_valid || tb_ready;

  always_comb begin
    pick_found = 1'b0;
    pick = '0;
    for (int offset = NUM_DEC; offset >= 1; offset--) begin
      int d;
      d = (int'(last_grant) + offset) % NUM_DEC;
      if (out_valid[d]) begin
        pick_found = 1'b1;
        pick = '0;
        pick[d] = 1'b1;
      end
    end
  end

  assign out_take = (port_free && pick_found) ? pick : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_valid <= 1'b0;
      tb_slot <= '0;
      tb_kind <= '0;
      tb_data <= '0;
      tb_count <= '0;
      last_grant <= '0;
    end else if (port_free) begin
      tb_valid <= pick_found;
      for (int d = 0; d < NUM_DEC; d++) begin
        if (pick[d]) begin
          tb_slot <= out_slot[d];
          tb_kind <= out_kind[d];
          tb_data <= out_data[d];
          tb_count <= out_count[d];
          last_grant <= $bits(last_grant)'(d);
        end
      end
    end
  end

  // RELEASE
  assign release_valid = tb_valid && tb_ready && ((tb_kind == TB_END) || (tb_kind == TB_ABORT));
  assign release_slot = tb_slot;

endmodule
