// Windowed and terminal traceback for the slots of one survivor SRAM.
module traceback_engine #(
  parameter int BASE  = 0,   // first slot of this SRAM
  parameter int LOCAL = 4    // slots on this SRAM
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // SLOT CONTEXT
  input  logic            alloc_valid,
  input  logic [4:0]      alloc_slot,
  input  logic [3:0]      slot_busy,
  input  logic [3:0]      slot_abort,
  input  logic [3:0][1:0] slot_abort_reason,
  input  logic [3:0][2:0] slot_stream,
  input  logic [3:0][7:0] slot_len,

  // TRACEBACK TRIGGERS
  input  logic            trigger_valid,
  input  logic [4:0]      trigger_slot,
  input  logic            trigger_ci,
  input  logic            trigger_window,
  input  logic            trigger_final,
  input  logic            trigger_record,     // best8 is the block-2 step 43 state
  input  logic            trigger_best8,
  input  logic            late_final,
  input  logic [4:0]      late_slot,

  // TRELLIS
  input  logic            plan_valid,         // three edges ahead of the write
  input  logic [4:0]      plan_slot,
  input  logic [5:0]      plan_row,

  // SURVIVOR SRAM, PORT B
  output logic            b_enable,
  output logic [7:0]      b_addr,
  input  logic [15:0]     b_rdata,

  // CODING INDICATOR
  output logic            ci_request,
  output logic [4:0]      ci_slot,
  output logic [1:0]      ci_value,
  input  logic            ci_grant,

  // MESSAGE
  output logic            out_valid,
  output logic [4:0]      out_slot,
  output logic [1:0]      out_kind,
  output logic [15:0]     out_data,
  output logic [4:0]      out_count,
  input  logic            out_take
);

  import eureka_pkg::*;

  localparam logic [2:0] TASK_ABORT  = 3'd0;
  localparam logic [2:0] TASK_CI     = 3'd1;
  localparam logic [2:0] TASK_WINDOW = 3'd2;
  localparam logic [2:0] TASK_FINAL  = 3'd3;
  localparam logic [2:0] TASK_END    = 3'd4;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_RUN  = 2'd1;
  localparam logic [1:0] STATE_EMIT = 2'd2;

  // PER-SLOT PROGRESS
  logic [3:0]      closed;        // END or ABORT already queued
  logic [3:0]      ci_pending;
  logic [3:0][1:0] windows;       // windows due, oldest first
  logic [3:0]      final_pending;
  logic [3:0][7:0] chunk;         // first unsent block-2 bit, in units of 16
  logic [3:0]      best8_at_43;
  logic [3:0]      best8_last;

  logic [3:0]       want;
  logic [3:0][2:0]  want_task;
  logic [3:0][11:0] left;         // unsent block-2 bits of the slot

  // A final pass that finds every bit sent becomes END. The check is made per
  // slot, ahead of the task select: 16 x chunk >= 8 x length + 40.
  for (genvar l = 0; l < 4; l++) begin : g_want
    logic live;
    logic all_sent;

    assign live = (l < LOCAL) && slot_busy[l] && !closed[l];
    assign all_sent = {1'b0, chunk[l], 1'b0} >= ({2'b00, slot_len[l]} + 10'd5);
    assign left[l] = ({1'b0, slot_len[l], 3'b000} + 12'd40) - {chunk[l], 4'b0000};

    always_comb begin
      want[l] = 1'b0;
      want_task[l] = TASK_ABORT;
      if (live) begin
        if (slot_abort[l]) begin
          want[l] = 1'b1;
          want_task[l] = TASK_ABORT;
        end else if (ci_pending[l]) begin
          want[l] = 1'b1;
          want_task[l] = TASK_CI;
        end else if (windows[l] != '0) begin
          want[l] = 1'b1;
          want_task[l] = TASK_WINDOW;
        end else if (final_pending[l]) begin
          want[l] = 1'b1;
          want_task[l] = all_sent ? TASK_END : TASK_FINAL;
        end
      end
    end
  end

  // TASK SELECT
  logic [1:0]  pick;
  logic        pick_found;

  always_comb begin
    pick_found = 1'b0;
    pick = '0;
    for (int l = 3; l >= 0; l--) begin
      if (want[l]) begin
        pick_found = 1'b1;
        pick = 2'(l);
      end
    end
  end

  // A final pass reads from the TERM2 step back to the oldest unsent bit and
  // sends at most sixteen bits. When every bit is out, END follows.
  logic [11:0] pick_first;
  logic [11:0] pick_total;
  logic [11:0] pick_left;
  logic [2:0]  pick_task;
  logic [5:0]  pick_row;
  logic [5:0]  pick_reads;
  logic [4:0]  pick_count;

  assign pick_first = {chunk[pick], 4'b0000};
  assign pick_total = {1'b0, slot_len[pick], 3'b000} + 12'd40;
  assign pick_left = left[pick];

  always_comb begin
    pick_task = want_task[pick];
    pick_row = '0;
    pick_reads = '0;
    pick_count = 5'd16;
    case (want_task[pick])
      TASK_CI: begin
        pick_row = 6'd4;
        pick_reads = 6'd5;
        pick_count = 5'd2;
      end
      TASK_WINDOW: begin
        pick_row = pick_first[5:0] + 6'd47;
        pick_reads = 6'd48;
      end
      TASK_FINAL: begin
        pick_row = pick_total[5:0] + 6'd2;
        pick_reads = pick_left[5:0] + 6'd3;
        if (pick_left < 12'd16) begin
          pick_count = pick_left[4:0];
        end
      end
      default: begin
        pick_row = '0;
      end
    endcase
  end

  // READ ISSUE
  // A read never addresses the row that port A writes on the same edge. The
  // write plan is registered here, two edges ahead of its write.
  logic [1:0]  state;
  logic [2:0]  task_kind;
  logic [1:0]  task_slot;
  logic [4:0]  task_count;
  logic [5:0]  read_row;
  logic [5:0]  reads_left;
  logic        collision;
  logic        issue;
  logic        plan_here;
  logic [1:0]  plan_local;
  logic [5:0]  plan_local_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_here <= 1'b0;
      plan_local <= '0;
      plan_local_row <= '0;
    end else begin
      plan_here <= plan_valid && (plan_slot >= 5'(BASE)) && (plan_slot < 5'(BASE + 4));
      plan_local <= plan_slot[1:0];
      plan_local_row <= plan_row;
    end
  end

  assign collision = plan_here && (plan_local == task_slot) && (plan_local_row == read_row);
  assign issue = (state == STATE_RUN) && (reads_left != '0) && !collision;

  // READ PIPELINE
  // Each read carries the number of reads left including itself, so the last
  // task_count reads are the chunk and the read with one left ends the trace.
  logic        tag1_valid;
  logic [5:0]  tag1_left;
  logic        tag2_valid;
  logic [5:0]  tag2_left;
  logic        tag3_valid;
  logic [5:0]  tag3_left;
  logic        tag3_first;
  logic [5:0]  task_reads;
  logic [15:0] word;
  logic        word_clock;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (tag2_valid),
    .test_enable (scan_en),
    .gclk        (word_clock)
  );

  // Read data goes straight into this register at the macro pins.
  always_ff @(posedge word_clock) begin
    word <= b_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_enable <= 1'b0;
      b_addr <= '0;
      tag1_valid <= 1'b0;
      tag1_left <= '0;
      tag2_valid <= 1'b0;
      tag2_left <= '0;
      tag3_valid <= 1'b0;
      tag3_left <= '0;
    end else begin
      b_enable <= issue;
      b_addr <= {task_slot, read_row};
      tag1_valid <= issue;
      tag1_left <= reads_left;
      tag2_valid <= tag1_valid;
      tag2_left <= tag1_left;
      tag3_valid <= tag2_valid;
      tag3_left <= tag2_left;
    end
  end

  assign tag3_first = (tag3_left == task_reads);

  // TRACE
  logic [3:0]  trace_state;
  logic [3:0]  current;
  logic        earlier;
  logic [15:0] chunk_bits;
  logic        in_chunk;
  logic        trace_done;
  logic        start_bit;
  logic        trace_clock;

  always_comb begin
    case (task_kind)
      TASK_CI: start_bit = best8_last[task_slot];
      TASK_FINAL: start_bit = (slot_len[task_slot] == '0) ? best8_at_43[task_slot] : best8_last[task_slot];
      default: start_bit = 1'b0;
    endcase
  end

  // The terminal states are 0 and 8: code state 000 with either earlier bit.
  assign current = tag3_first ? {start_bit, 3'b000} : trace_state;
  assign earlier = word[current];
  assign in_chunk = (tag3_left <= 6'(task_count));
  assign trace_done = tag3_valid && (tag3_left == 6'd1);

  clock_gate u_trace_gate (
    .clk         (clk),
    .enable      (tag3_valid),
    .test_enable (scan_en),
    .gclk        (trace_clock)
  );

  // Bits arrive newest first, so the oldest ends in bit 0.
  always_ff @(posedge trace_clock) begin
    trace_state <= {earlier, current[1], current[0], current[3]};
    if (in_chunk) begin
      chunk_bits <= {chunk_bits[14:0], current[2]};
    end
  end

  // CONTROL
  logic        output_free;
  logic        emit;
  logic        ci_reserved;
  logic        task_aborted;
  logic [15:0] data_mask;

  // The message register takes a new message only when empty, so the port
  // handshake stays out of the task control.
  assign output_free = !out_valid;
  assign ci_reserved = chunk_bits[1];
  assign task_aborted = slot_abort[task_slot] && (task_kind != TASK_ABORT);
  assign data_mask = 16'hFFFF >> (5'd16 - task_count);

  assign ci_request = (state == STATE_EMIT) && (task_kind == TASK_CI) && !task_aborted &&
                      (ci_reserved || output_free);
  assign ci_slot = 5'(BASE) + 5'(task_slot);
  assign ci_value = chunk_bits[1:0];

  always_comb begin
    emit = 1'b0;
    if (state == STATE_EMIT) begin
      if (task_aborted) begin
        emit = 1'b1;
      end else if (task_kind == TASK_CI) begin
        emit = ci_grant;
      end else begin
        emit = output_free;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      task_kind <= TASK_ABORT;
      task_slot <= '0;
      task_count <= '0;
      task_reads <= '0;
      read_row <= '0;
      reads_left <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (pick_found) begin
            task_kind <= pick_task;
            task_slot <= pick;
            task_count <= pick_count;
            task_reads <= pick_reads;
            read_row <= pick_row;
            reads_left <= pick_reads;
            if ((pick_task == TASK_ABORT) || (pick_task == TASK_END)) begin
              state <= STATE_EMIT;
            end else begin
              state <= STATE_RUN;
            end
          end
        end
        STATE_RUN: begin
          if (issue) begin
            read_row <= read_row - 6'd1;
            reads_left <= reads_left - 6'd1;
          end
          if (trace_done) begin
            state <= STATE_EMIT;
          end
        end
        default: begin
          if (emit) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // PER-SLOT UPDATE
  for (genvar l = 0; l < 4; l++) begin : g_progress
    logic alloc_hit;
    logic trigger_hit;
    logic late_hit;
    logic emit_hit;
    logic chunk_hit;

    assign alloc_hit = alloc_valid && (alloc_slot == 5'(BASE + l));
    assign trigger_hit = trigger_valid && (trigger_slot == 5'(BASE + l));
    assign late_hit = late_final && (late_slot == 5'(BASE + l));
    assign emit_hit = emit && (task_slot == 2'(l)) && !task_aborted;

    // A window or final pass ends without the indicator grant, so its chunk
    // count is kept off that path.
    assign chunk_hit = (state == STATE_EMIT) && output_free && !task_aborted && (task_slot == 2'(l)) &&
                       ((task_kind == TASK_WINDOW) || (task_kind == TASK_FINAL));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        closed[l] <= 1'b0;
        ci_pending[l] <= 1'b0;
        windows[l] <= '0;
        final_pending[l] <= 1'b0;
        chunk[l] <= '0;
        best8_at_43[l] <= 1'b0;
        best8_last[l] <= 1'b0;
      end else if (alloc_hit) begin
        closed[l] <= 1'b0;
        ci_pending[l] <= 1'b0;
        windows[l] <= '0;
        final_pending[l] <= 1'b0;
        chunk[l] <= '0;
        best8_at_43[l] <= 1'b0;
        best8_last[l] <= 1'b0;
      end else begin
        // Triggers
        if (trigger_hit) begin
          best8_last[l] <= trigger_best8;
          if (trigger_record) begin
            best8_at_43[l] <= trigger_best8;
          end
          if (trigger_ci) begin
            ci_pending[l] <= 1'b1;
          end
          if (trigger_final) begin
            final_pending[l] <= 1'b1;
          end
        end
        if (late_hit) begin
          final_pending[l] <= 1'b1;
        end

        // Completed tasks
        if (emit_hit && ((task_kind == TASK_ABORT) || (task_kind == TASK_END))) begin
          closed[l] <= 1'b1;
        end
        if (emit_hit && (task_kind == TASK_CI)) begin
          ci_pending[l] <= 1'b0;
        end
        if (chunk_hit) begin
          chunk[l] <= chunk[l] + 8'd1;
        end

        // Window count
        if (trigger_hit && trigger_window && !(chunk_hit && (task_kind == TASK_WINDOW))) begin
          windows[l] <= windows[l] + 2'd1;
        end else if (!(trigger_hit && trigger_window) && chunk_hit && (task_kind == TASK_WINDOW)) begin
          windows[l] <= windows[l] - 2'd1;
        end
      end
    end
  end

  // MESSAGE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_slot <= '0;
      out_kind <= '0;
      out_data <= '0;
      out_count <= '0;
    end else begin
      if (out_take) begin
        out_valid <= 1'b0;
      end
      if (emit && !task_aborted && !((task_kind == TASK_CI) && ci_reserved)) begin
        out_valid <= 1'b1;
        out_slot <= 5'(BASE) + 5'(task_slot);
        case (task_kind)
          TASK_ABORT: begin
            out_kind <= TB_ABORT;
            out_data <= {14'b0, slot_abort_reason[task_slot]};
            out_count <= '0;
          end
          TASK_END: begin
            out_kind <= TB_END;
            out_data <= '0;
            out_count <= '0;
          end
          TASK_CI: begin
            out_kind <= TB_START;
            out_data <= {12'b0, !chunk_bits[0], slot_stream[task_slot]};
            out_count <= '0;
          end
          default: begin
            out_kind <= TB_DATA;
            out_data <= chunk_bits & data_mask;
            out_count <= task_count;
          end
        endcase
      end
    end
  end

endmodule
