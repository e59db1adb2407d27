// Per-context packet tracking, checking and word packing for BLE slots and 802.15.4 streams.
module packet_tracker
  import eureka_pkg::*;
#(
  parameter int SLOTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] cfg_crc_init,
  input  logic [47:0] cfg_channel,

  // TRACEBACK
  input  logic        tb_valid,
  output logic        tb_ready,
  input  logic [4:0]  tb_slot,
  input  logic [1:0]  tb_kind,
  input  logic [15:0] tb_data,
  input  logic [4:0]  tb_count,
  output logic        len_valid,
  output logic [4:0]  len_slot,
  output logic [7:0]  len_bytes,

  // 802.15.4 SYMBOLS
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [1:0]  sym_stream,
  input  logic [3:0]  sym_symbol,
  input  logic        sym_first,
  input  logic        sym_last,
  input  logic        fe_in_reset,

  // PACKET WORDS
  output logic        pw_valid,
  input  logic        pw_ready,
  output logic [31:0] pw_data,
  output logic [4:0]  pw_ctx,
  output logic        pw_last,
  input  logic        h_in_reset,

  // EVENTS
  output logic        ev_ble_ok,
  output logic        ev_ble_crc_err,
  output logic        ev_zb_ok,
  output logic        ev_zb_fcs_err,
  output logic        ev_truncated,
  output logic        ev_abort
);

  localparam int CTX = SLOTS + 3;

  // CONTEXT STATE
  localparam logic [1:0] PHASE_IDLE  = 2'd0;
  localparam logic [1:0] PHASE_HEAD  = 2'd1;   // BLE PDU header or 802.15.4 PHR
  localparam logic [1:0] PHASE_BODY  = 2'd2;   // bits packed into data words
  localparam logic [1:0] PHASE_CHECK = 2'd3;   // received CRC or FCS bits

  typedef struct packed {
    logic [1:0]  phase;
    logic        visible;   // header word written
    logic        trunc;     // a data word was dropped
    logic        s2;
    logic [2:0]  stream;
    logic [6:0]  lfsr;      // whitening register, bit n is position n
    logic [23:0] crc;
    logic [11:0] count;
    logic [7:0]  length;
    logic [31:0] acc;       // data word being packed
  } context_t;

  // 802.15.4 contexts keep no whitening, stream or rate and a 16-bit FCS register.
  localparam context_t ZB_KEEP = {
    2'b11,          // phase
    1'b1,           // visible
    1'b1,           // trunc
    1'b0,           // s2
    3'b000,         // stream
    7'h00,          // lfsr
    24'h00FFFF,     // crc
    12'hFFF,        // count
    8'h7F,          // length
    32'hFFFFFFFF    // acc
  };

  // ENGINE STATES AND OPERATIONS
  typedef enum logic [2:0] {
    ENG_IDLE,
    ENG_LOAD,
    ENG_EXEC,
    ENG_RUN,
    ENG_EMIT,
    ENG_WRAP,
    ENG_STORE
  } engine_t;

  typedef enum logic [2:0] {
    OP_START,
    OP_DATA,
    OP_END,
    OP_ABORT,
    OP_SYMBOL,
    OP_KILL
  } operation_t;

  engine_t    eng_state;
  operation_t job_op;
  logic [4:0] job_ctx;
  logic       job_zb;
  logic [15:0] job_bits;
  logic [4:0] job_left;
  logic       job_first;
  logic       job_last;
  logic [2:0] job_stream;
  logic       job_s8;
  context_t   work;
  logic       emit_header;
  logic       emit_data;

  context_t       ctx_state [CTX];
  logic [CTX-1:0] job_hot;     // job_ctx one-hot
  logic [CTX-1:0] store_hot;   // context written in this ENG_STORE cycle
  logic [CTX-1:0] pending;
  logic [2:0]     status_bits [CTX];

  // JOB SELECTION
  // Stream aborts after a clk_fe reset go first, then the traceback and symbol
  // inputs take turns whenever both wait.
  logic       fe_in_reset_q;
  logic [2:0] kill_req;
  logic       kill_any;
  logic [1:0] kill_pick;
  logic       tb_turn;
  logic       engine_idle;
  logic       take_tb;
  logic       take_sym;
  logic       take_kill;
  logic [4:0] tb_bits;

  assign kill_any  = |kill_req;
  assign kill_pick = kill_req[0] ? 2'd0 : (kill_req[1] ? 2'd1 : 2'd2);

  // Inputs are refused in reset and in the first cycle after it.
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign engine_idle = running && (eng_state == ENG_IDLE);
  assign tb_ready    = engine_idle && !kill_any && (tb_turn || !sym_valid);
  assign sym_ready   = engine_idle && !kill_any && !(tb_valid && (tb_turn || !sym_valid));
  assign take_tb     = tb_valid && tb_ready;
  assign take_sym    = sym_valid && sym_ready;
  assign take_kill   = engine_idle && kill_any;
  assign tb_bits     = (tb_count > 5'd16) ? 5'd16 : tb_count;

  // BIT STEP
  logic        open_now;
  logic        bit_value;
  logic [4:0]  pos;
  logic [6:0]  lfsr_next;
  logic [23:0] crc_next;
  logic [31:0] acc_next;
  logic        head_done;
  logic [7:0]  length_now;
  logic [7:0]  length_eff;
  logic [8:0]  body_last_byte;
  logic        in_body;
  logic        body_end;
  logic        word_full;
  logic        crc_good;

  assign open_now  = (work.phase != PHASE_IDLE);
  assign bit_value = job_bits[0] ^ (!job_zb && work.lfsr[6]);
  assign pos       = work.count[4:0];

  assign lfsr_next = {work.lfsr[5], work.lfsr[4], work.lfsr[3] ^ work.lfsr[6],
                      work.lfsr[2], work.lfsr[1], work.lfsr[0], work.lfsr[6]};

  always_comb begin
    if (job_zb) begin
      crc_next = {8'h00, 1'b0, work.crc[15:1]} ^ ((bit_value ^ work.crc[0]) ? 24'h008408 : 24'h000000);
    end else begin
      crc_next = {work.crc[22:0], 1'b0} ^ ((bit_value ^ work.crc[23]) ? 24'h00065B : 24'h000000);
    end
  end

  always_comb begin
    acc_next = (pos == 5'd0) ? 32'h0 : work.acc;
    acc_next[pos] = bit_value;
  end

  assign head_done  = (work.phase == PHASE_HEAD) && (work.count[3:0] == (job_zb ? 4'd7 : 4'd15));
  assign length_now = job_zb ? {1'b0, work.acc[6:0]} : {bit_value, work.acc[14:8]};
  assign length_eff = head_done ? length_now : work.length;

  // Last byte index of the packed bits: the BLE count includes the 2 header
  // bytes, the 802.15.4 count starts after the PHR and leaves out the FCS.
  assign body_last_byte = job_zb ? ({1'b0, length_eff} - 9'd3) : ({1'b0, length_eff} + 9'd1);

  assign in_body   = (work.phase == PHASE_BODY) || (!job_zb && work.phase == PHASE_HEAD);
  assign body_end  = in_body && (work.count == {body_last_byte, 3'b111});
  assign word_full = in_body && (pos == 5'd31);

  assign crc_good = (work.phase == PHASE_CHECK) &&
                    (job_zb ? (work.count == 12'd16 && work.crc[15:0] == 16'h0000)
                            : (work.count == 12'd24 && work.crc == 24'h000000));

  // CLOSING A PACKET
  logic       close_now;
  logic       finish_now;
  logic       pend_set;
  logic [2:0] pend_bits;

  always_comb begin
    close_now  = 1'b0;
    finish_now = 1'b0;
    if (eng_state == ENG_EXEC) begin
      case (job_op)
        OP_START:  close_now  = open_now;
        OP_SYMBOL: close_now  = open_now && job_first;
        OP_END:    finish_now = open_now;
        OP_ABORT:  close_now  = open_now;
        OP_KILL:   close_now  = open_now;
        default:   close_now  = 1'b0;
      endcase
    end else if (eng_state == ENG_WRAP) begin
      finish_now = (job_op == OP_SYMBOL) && job_last && open_now;
    end
  end

  // Status word bits: [2] aborted, [1] truncated, [0] crc_ok.
  assign pend_set  = (close_now || finish_now) && work.visible;
  assign pend_bits = close_now ? {1'b1, work.trunc, 1'b0}
                               : {1'b0, work.trunc, crc_good && !work.trunc};

  // The status is registered once before it is copied into its context, so
  // the CRC check does not drive every context's status register.
  logic           status_set;
  logic [2:0]     status_set_bits;
  logic [CTX-1:0] status_set_hot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_set      <= 1'b0;
      status_set_bits <= '0;
      status_set_hot  <= '0;
    end else begin
      status_set      <= pend_set;
      status_set_bits <= pend_bits;
      status_set_hot  <= job_hot;
    end
  end

  // WORD OUTPUT
  logic [3:0]  header_stream;
  logic [1:0]  header_phy;
  logic [15:0] header_bytes;
  logic [31:0] header_word;
  logic        engine_offer;
  logic        drain_valid;
  logic [4:0]  drain_ctx;
  logic [2:0]  drain_bits;
  logic        drain_offer;
  logic        header_written;

  assign header_stream = job_zb ? {2'b10, job_stream[1:0]} : {1'b0, work.stream};
  assign header_phy    = job_zb ? PHY_ZIGBEE : (work.s2 ? PHY_BLE_S2 : PHY_BLE_S8);

  always_comb begin
    if (!job_zb) begin
      header_bytes = {8'h00, work.length} + 16'd2;
    end else if (work.length >= 8'd2) begin
      header_bytes = {8'h00, work.length} - 16'd2;
    end else begin
      header_bytes = 16'h0000;
    end
  end

  assign header_word = {HEADER_MARK, header_stream, header_phy, 2'b00, header_bytes};

  // A header waits for nothing: it goes out in its one cycle or the packet is
  // dropped. It is also dropped while the context still owes a status word, so
  // that a new packet never overtakes the end of the previous one.
  always_comb begin
    engine_offer = 1'b0;
    if (eng_state == ENG_EMIT) begin
      if (emit_header) begin
        engine_offer = !(|(pending & job_hot));
      end else begin
        engine_offer = work.visible && !work.trunc;
      end
    end
  end

  assign header_written = engine_offer && pw_ready;
  assign drain_offer    = drain_valid && !engine_offer;

  assign pw_valid = engine_offer || drain_offer;
  assign pw_data  = engine_offer ? (emit_header ? header_word : work.acc)
                                 : {STATUS_MARK, 16'h0000, 5'b00000, drain_bits};
  assign pw_ctx   = engine_offer ? job_ctx : drain_ctx;
  assign pw_last  = !engine_offer;

  // ENGINE
  logic [5:0] channel_index;
  context_t   ctx_read;

  always_comb begin
    ctx_read = '0;
    for (int c = 0; c < CTX; c++) begin
      ctx_read = ctx_read | ({$bits(context_t){job_hot[c]}} & ctx_state[c]);
    end
  end

  assign channel_index = cfg_channel[6 * job_stream +: 6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_state      <= ENG_IDLE;
      job_op         <= OP_DATA;
      job_ctx        <= '0;
      job_hot        <= '0;
      store_hot      <= '0;
      job_zb         <= 1'b0;
      job_bits       <= '0;
      job_left       <= '0;
      job_first      <= 1'b0;
      job_last       <= 1'b0;
      job_stream     <= '0;
      job_s8         <= 1'b0;
      work           <= '0;
      emit_header    <= 1'b0;
      emit_data      <= 1'b0;
      tb_turn        <= 1'b1;
      kill_req       <= '0;
      fe_in_reset_q  <= 1'b0;
      len_valid      <= 1'b0;
      len_slot       <= '0;
      len_bytes      <= '0;
      ev_ble_ok      <= 1'b0;
      ev_ble_crc_err <= 1'b0;
      ev_zb_ok       <= 1'b0;
      ev_zb_fcs_err  <= 1'b0;
      ev_truncated   <= 1'b0;
      ev_abort       <= 1'b0;
    end else begin
      len_valid      <= 1'b0;
      ev_ble_ok      <= 1'b0;
      ev_ble_crc_err <= 1'b0;
      ev_zb_ok       <= 1'b0;
      ev_zb_fcs_err  <= 1'b0;
      ev_truncated   <= 1'b0;
      ev_abort       <= close_now || (eng_state == ENG_EXEC && job_op == OP_ABORT);

      fe_in_reset_q <= fe_in_reset;
      store_hot     <= '0;

      // The length fields are read only with len_valid, so they load every
      // cycle and only the valid flag waits for the header.
      len_slot  <= job_ctx;
      len_bytes <= length_now;

      case (eng_state)
        ENG_IDLE: begin
          if (take_kill) begin
            job_op     <= OP_KILL;
            job_ctx    <= 5'(SLOTS) + 5'(kill_pick);
            job_hot    <= CTX'(1) << (SLOTS + int'(kill_pick));
            job_zb     <= 1'b1;
            job_left   <= '0;
            job_stream <= {1'b0, kill_pick};
            kill_req[kill_pick] <= 1'b0;
            eng_state  <= ENG_LOAD;
          end else if (take_tb) begin
            case (tb_kind)
              TB_START: job_op <= OP_START;
              TB_DATA:  job_op <= OP_DATA;
              TB_END:   job_op <= OP_END;
              default:  job_op <= OP_ABORT;
            endcase
            job_ctx    <= tb_slot;
            job_hot    <= CTX'(1) << tb_slot;
            job_zb     <= 1'b0;
            job_bits   <= tb_data;
            job_left   <= (tb_kind == TB_DATA) ? tb_bits : 5'd0;
            job_stream <= tb_data[2:0];
            job_s8     <= tb_data[3];
            tb_turn    <= 1'b0;
            // An entry for a slot that does not exist is consumed and ignored.
            if (tb_slot < 5'(SLOTS)) begin
              eng_state <= ENG_LOAD;
            end
          end else if (take_sym) begin
            job_op     <= OP_SYMBOL;
            job_ctx    <= 5'(SLOTS) + 5'(sym_stream);
            job_hot    <= CTX'(1) << (SLOTS + int'(sym_stream));
            job_zb     <= 1'b1;
            job_bits   <= {12'h000, sym_symbol};
            job_left   <= 5'd4;
            job_first  <= sym_first;
            job_last   <= sym_last;
            job_stream <= {1'b0, sym_stream};
            tb_turn    <= 1'b1;
            if (sym_stream != 2'd3) begin
              eng_state <= ENG_LOAD;
            end
          end
        end

        ENG_LOAD: begin
          work      <= ctx_read;
          eng_state <= ENG_EXEC;
        end

        ENG_EXEC: begin
          if (close_now || finish_now) begin
            work.phase   <= PHASE_IDLE;
            work.visible <= 1'b0;
          end
          if (finish_now) begin
            ev_ble_ok      <= crc_good;
            ev_ble_crc_err <= !crc_good;
          end

          case (job_op)
            OP_START: begin
              work.phase   <= PHASE_HEAD;
              work.visible <= 1'b0;
              work.trunc   <= 1'b0;
              work.s2      <= !job_s8;
              work.stream  <= job_stream;
              work.lfsr    <= {channel_index[0], channel_index[1], channel_index[2],
                               channel_index[3], channel_index[4], channel_index[5], 1'b1};
              work.crc     <= cfg_crc_init;
              work.count   <= '0;
              work.length  <= '0;
              work.acc     <= '0;
              store_hot    <= job_hot;
              eng_state    <= ENG_STORE;
            end
            OP_SYMBOL: begin
              if (job_first) begin
                work       <= '0;
                work.phase <= PHASE_HEAD;
                eng_state  <= ENG_RUN;
              end else if (open_now) begin
                eng_state <= ENG_RUN;
              end else begin
                eng_state <= ENG_IDLE;
              end
            end
            OP_DATA: begin
              if (open_now && job_left != 5'd0) begin
                eng_state <= ENG_RUN;
              end else begin
                eng_state <= ENG_IDLE;
              end
            end
            default: begin
              if (open_now) begin
                store_hot <= job_hot;
                eng_state <= ENG_STORE;
              end else begin
                eng_state <= ENG_IDLE;
              end
            end
          endcase
        end

        ENG_RUN: begin
          job_bits  <= {1'b0, job_bits[15:1]};
          job_left  <= job_left - 5'd1;
          work.lfsr <= job_zb ? work.lfsr : lfsr_next;

          case (work.phase)
            PHASE_HEAD: begin
              work.acc   <= acc_next;
              work.count <= work.count + 12'd1;
              if (!job_zb) begin
                work.crc <= crc_next;
              end
              if (head_done) begin
                work.length <= length_now;
                if (job_zb) begin
                  work.count <= '0;
                  work.phase <= (length_now >= 8'd3) ? PHASE_BODY : PHASE_CHECK;
                end else if (body_end) begin
                  work.count <= '0;
                  work.phase <= PHASE_CHECK;
                end else begin
                  work.phase <= PHASE_BODY;
                end
                if (!job_zb) begin
                  len_valid <= 1'b1;
                end
              end
            end
            PHASE_BODY: begin
              work.acc   <= acc_next;
              work.crc   <= crc_next;
              work.count <= work.count + 12'd1;
              if (body_end) begin
                work.count <= '0;
                work.phase <= PHASE_CHECK;
              end
            end
            default: begin
              work.crc   <= crc_next;
              work.count <= work.count + 12'd1;
            end
          endcase

          emit_header <= head_done;
          emit_data   <= body_end || word_full;
          if (head_done || body_end || word_full) begin
            eng_state <= ENG_EMIT;
          end else if (job_left == 5'd1) begin
            eng_state <= ENG_WRAP;
          end
        end

        ENG_EMIT: begin
          if (emit_header) begin
            emit_header  <= 1'b0;
            work.visible <= header_written;
            if (!header_written) begin
              ev_truncated <= 1'b1;
            end
          end else begin
            emit_data <= 1'b0;
            if (engine_offer && !pw_ready) begin
              work.trunc   <= 1'b1;
              ev_truncated <= 1'b1;
            end
          end
          if (emit_header && emit_data) begin
            eng_state <= ENG_EMIT;
          end else if (job_left == 5'd0) begin
            eng_state <= ENG_WRAP;
          end else begin
            eng_state <= ENG_RUN;
          end
        end

        ENG_WRAP: begin
          if (finish_now) begin
            work.phase    <= PHASE_IDLE;
            work.visible  <= 1'b0;
            ev_zb_ok      <= crc_good;
            ev_zb_fcs_err <= !crc_good;
          end
          store_hot <= job_hot;
          eng_state <= ENG_STORE;
        end

        default: begin
          eng_state <= ENG_IDLE;
        end
      endcase

      // clk_fe reset aborts every 802.15.4 stream
      if (fe_in_reset && !fe_in_reset_q) begin
        kill_req <= 3'b111;
      end

      // An hclk reset stops every packet whose header went out.
      if (h_in_reset) begin
        work.visible <= 1'b0;
      end
    end
  end

  // CONTEXT REGISTERS
  for (genvar c = 0; c < CTX; c++) begin : g_context
    context_t state;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= '0;
      end else begin
        if (store_hot[c]) begin
          state <= work;
        end
        if (h_in_reset) begin
          state.visible <= 1'b0;
        end
      end
    end

    if (c < SLOTS) begin : g_ble
      assign ctx_state[c] = state;
    end else begin : g_zb
      assign ctx_state[c] = state & ZB_KEEP;
    end

    // pending status word
    logic       owes_status;
    logic [2:0] status;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        owes_status <= 1'b0;
        status      <= '0;
      end else if (h_in_reset) begin
        owes_status <= 1'b0;
      end else if (status_set && status_set_hot[c]) begin
        owes_status <= 1'b1;
        status      <= status_set_bits;
      end else if (drain_offer && pw_ready && drain_ctx == 5'(c)) begin
        owes_status <= 1'b0;
      end
    end

    assign pending[c]     = owes_status;
    assign status_bits[c] = status;
  end

  // STATUS DRAIN
  // Waiting status words are picked by a scan that visits one context per
  // cycle, which serves them in rotating order.
  logic [4:0] scan_ctx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_ctx   <= '0;
      drain_bits  <= '0;
      scan_ctx    <= '0;
    end else if (h_in_reset) begin
      drain_valid <= 1'b0;
    end else if (!drain_valid) begin
      if (pending[scan_ctx]) begin
        drain_valid <= 1'b1;
        drain_ctx   <= scan_ctx;
        drain_bits  <= status_bits[scan_ctx];
      end
      scan_ctx <= (scan_ctx == 5'(CTX - 1)) ? 5'd0 : scan_ctx + 5'd1;
    end else if (drain_offer && pw_ready) begin
      drain_valid <= 1'b0;
    end
  end

endmodule
