// Branch metrics of every slot from the BLE discriminator samples.
module branch_metrics #(
  parameter int SLOTS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // SAMPLES
  input  logic                       bsm_valid,
  output logic                       bsm_ready,
  input  logic [2:0]                 bsm_stream,
  input  logic [7:0]                 bsm_freq,

  // SLOT CONTEXT
  input  logic                       request_taken,  // a slot request moves this cycle
  input  logic                       alloc_valid,
  input  logic [4:0]                 alloc_slot,
  input  logic [SLOTS-1:0][2:0]      slot_stream,
  input  logic [SLOTS-1:0]           slot_run,
  input  logic [SLOTS-1:0]           slot_block2,
  input  logic [SLOTS-1:0]           slot_s8,

  // FINISHED STEPS
  output logic                       metric_valid,
  output logic [4:0]                 metric_slot,
  output logic                       metric_stale,   // slot was allocated again
  output logic [7:0][5:0]            metric,
  input  logic                       metric_pop
);

  localparam logic [1:0] PHASE_BLOCK1 = 2'd0;
  localparam logic [1:0] PHASE_HOLD   = 2'd1;
  localparam logic [1:0] PHASE_BLOCK2 = 2'd2;

  localparam logic [1:0] MODE_S8       = 2'd0;
  localparam logic [1:0] MODE_S2       = 2'd1;
  localparam logic [1:0] MODE_S2_FIRST = 2'd2;

  localparam int BUFFER_DEPTH = 4;
  localparam int QUEUE_DEPTH  = 4;

  localparam logic signed [5:0] TRACK_THRESHOLD = 6'sd16;

  // PER-SLOT SEQUENCE STATE
  logic [SLOTS-1:0]       skip;          // drop the next sample: after a request or a late adjust
  logic [SLOTS-1:0][4:0]  position;
  logic [SLOTS-1:0][1:0]  phase;
  logic [SLOTS-1:0][2:0]  block1_steps;
  logic [SLOTS-1:0]       first_block2;
  logic [SLOTS-1:0][1:0]  write_pointer;
  logic [SLOTS-1:0][1:0]  read_pointer;
  logic [SLOTS-1:0][2:0]  fill;
  logic                   room;          // a finished step has a queue entry
  logic [SLOTS-1:0][1:0]  mode;
  logic [SLOTS-1:0]       at_last;
  logic [SLOTS-1:0]       blocked;
  logic [SLOTS-1:0]       buffered;
  logic [SLOTS-1:0]       alloc_hit;

  // PER-SLOT TIMING STATE
  logic [SLOTS-1:0]       short_step;     // the next step ends one position early
  logic [SLOTS-1:0]       last_negative;  // sign of the last accumulated sample
  logic [SLOTS-1:0][5:0]  timing_count;

  always_comb begin
    alloc_hit = '0;
    if (alloc_valid) begin
      alloc_hit[alloc_slot] = 1'b1;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_mode
    logic       long_step;
    logic [4:0] last_position;

    assign long_step = (phase[s] == PHASE_BLOCK1) || slot_s8[s];
    assign mode[s] = long_step ? MODE_S8 : (first_block2[s] ? MODE_S2_FIRST : MODE_S2);
    assign last_position = long_step ? 5'd31 : 5'd7;
    assign at_last[s] = (position[s] == (short_step[s] ? last_position - 5'd1 : last_position));

    // A step is only finished when the queue is sure to have room for it.
    assign blocked[s] = at_last[s] && !room;
    assign buffered[s] = (phase[s] == PHASE_HOLD) || ((phase[s] == PHASE_BLOCK2) && (fill[s] != '0));
  end

  // SAMPLE STAGE
  logic                   ready;
  logic                   take;
  logic [SLOTS-1:0]       pending;
  logic [SLOTS-1:0]       pending_next;
  logic [5:0]             sample;
  logic [SLOTS-1:0]       live;
  logic [SLOTS-1:0]       servable;
  logic [SLOTS-1:0]       replayable;
  logic                   live_found;
  logic [4:0]             live_slot;
  logic                   replay_found;
  logic [4:0]             replay_slot;
  logic [SLOTS-1:0]       stream_match;
  logic [5:0]             clamped;

  // A slot in its allocation cycle is not busy yet, so slot_run already keeps
  // it out of the sample stage.
  assign live = pending & slot_run;

  for (genvar s = 0; s < SLOTS; s++) begin : g_select
    assign servable[s] = live[s] && (skip[s] || (buffered[s] ? (fill[s] != 3'(BUFFER_DEPTH)) : !blocked[s]));
    assign replayable[s] = slot_run[s] && (phase[s] == PHASE_BLOCK2) && (fill[s] != '0) && !blocked[s];
    assign stream_match[s] = slot_run[s] && (slot_stream[s] == bsm_stream);
  end

  // Lowest set bit, kept one-hot so the per-slot updates need no decoder.
  // Each bit looks at all lower bits at once rather than through a chain.
  logic [SLOTS-1:0] live_pick;
  logic [SLOTS-1:0] replay_pick;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      live_pick[s] = servable[s] && ((servable & ((SLOTS'(1) << s) - SLOTS'(1))) == '0);
      replay_pick[s] = replayable[s] && ((replayable & ((SLOTS'(1) << s) - SLOTS'(1))) == '0);
    end
  end

  assign live_found = |servable;
  assign replay_found = |replayable;

  always_comb begin
    live_slot = '0;
    replay_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      live_slot = live_slot | (live_pick[s] ? 5'(s) : 5'd0);
      replay_slot = replay_slot | (replay_pick[s] ? 5'(s) : 5'd0);
    end
  end

  // The sample stays until every bound slot has taken it. The ready flag is
  // registered, so a new sample is only taken into an empty stage. It stays low
  // in the cycle after a slot request moves, so the sample behind the request
  // finds its slot allocated.
  logic [SLOTS-1:0] live_done;

  assign live_done = live & ~live_pick;
  assign take = bsm_valid && ready;
  assign pending_next = take ? stream_match : live_done;
  assign bsm_ready = ready;

  always_comb begin
    if ($signed(bsm_freq) > 8'sd31) begin
      clamped = 6'sd31;
    end else if ($signed(bsm_freq) < -8'sd31) begin
      clamped = -6'sd31;
    end else begin
      clamped = bsm_freq[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      pending <= '0;
      sample <= '0;
    end else begin
      ready <= (pending_next == '0) && !request_taken;
      pending <= pending_next;
      if (take) begin
        sample <= clamped;
      end
    end
  end

  // OPERATION SELECT
  // A live sample either enters the slot's replay buffer or is accumulated.
  // Buffered samples are accumulated in cycles without a live operation.
  logic       op_push;
  logic       op_accumulate;
  logic       op_replay;
  logic [4:0] op_slot;
  logic [5:0] op_sample;
  logic [5:0] replay_sample;
  logic [SLOTS-1:0][BUFFER_DEPTH-1:0][5:0] buffer;

  always_comb begin
    replay_sample = '0;
    for (int s = 0; s < SLOTS; s++) begin
      replay_sample = replay_sample | ({6{replay_pick[s]}} & buffer[s][read_pointer[s]]);
    end
  end

  logic [SLOTS-1:0] op_pick;
  logic             pick_skip;
  logic             pick_buffered;

  assign pick_skip = |(live_pick & skip);
  assign pick_buffered = |(live_pick & buffered);
  assign op_push = live_found && !pick_skip && pick_buffered;
  assign op_replay = !live_found && replay_found;
  assign op_accumulate = (live_found && !pick_skip && !pick_buffered) || op_replay;
  assign op_pick = live_found ? live_pick : replay_pick;
  assign op_slot = live_found ? live_slot : replay_slot;
  assign op_sample = live_found ? sample : replay_sample;

  // Timing adjust from the table stage, for the slot in p1_select
  logic             p1_valid;
  logic [5:0]       p1_sample;
  logic [SLOTS-1:0] p1_select;
  logic [5:0]       count_next;
  logic             adjust_late;
  logic             adjust_early;

  // PER-SLOT SEQUENCE UPDATE
  for (genvar s = 0; s < SLOTS; s++) begin : g_sequence
    logic selected;
    logic accumulate_hit;
    logic push_hit;
    logic pop_hit;
    logic timing_hit;

    assign selected = op_pick[s];
    assign accumulate_hit = op_accumulate && selected;
    assign push_hit = op_push && selected;
    assign pop_hit = op_replay && selected;
    assign timing_hit = p1_valid && p1_select[s];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skip[s] <= 1'b0;
        position[s] <= '0;
        phase[s] <= PHASE_BLOCK1;
        block1_steps[s] <= '0;
        first_block2[s] <= 1'b0;
        write_pointer[s] <= '0;
        read_pointer[s] <= '0;
        fill[s] <= '0;
        short_step[s] <= 1'b0;
        last_negative[s] <= 1'b0;
        timing_count[s] <= '0;
      end else if (alloc_hit[s]) begin
        skip[s] <= 1'b1;
        position[s] <= '0;
        phase[s] <= PHASE_BLOCK1;
        block1_steps[s] <= '0;
        first_block2[s] <= 1'b0;
        write_pointer[s] <= '0;
        read_pointer[s] <= '0;
        fill[s] <= '0;
        short_step[s] <= 1'b0;
        last_negative[s] <= 1'b0;
        timing_count[s] <= '0;
      end else begin
        if (live_pick[s] && skip[s]) begin
          skip[s] <= 1'b0;
        end

        // Step position
        if (accumulate_hit) begin
          position[s] <= at_last[s] ? 5'd0 : position[s] + 5'd1;
          if (at_last[s] && (phase[s] == PHASE_BLOCK1)) begin
            block1_steps[s] <= block1_steps[s] + 3'd1;
            if (block1_steps[s] == 3'd4) begin
              phase[s] <= PHASE_HOLD;
            end
          end
          if (at_last[s] && (phase[s] == PHASE_BLOCK2)) begin
            first_block2[s] <= 1'b0;
          end
          if (at_last[s]) begin
            short_step[s] <= 1'b0;
          end
        end

        // Symbol timing, one cycle after the sample was accumulated. A dropped
        // sample reuses the skip of the allocation.
        if (timing_hit) begin
          last_negative[s] <= p1_sample[5];
          timing_count[s] <= (adjust_late || adjust_early) ? 6'd0 : count_next;
          if (adjust_late) begin
            skip[s] <= 1'b1;
          end
          if (adjust_early) begin
            short_step[s] <= 1'b1;
          end
        end

        // Rate switch
        if ((phase[s] == PHASE_HOLD) && slot_block2[s]) begin
          phase[s] <= PHASE_BLOCK2;
          first_block2[s] <= 1'b1;
          position[s] <= '0;
        end

        // Replay buffer
        if (push_hit) begin
          write_pointer[s] <= write_pointer[s] + 2'd1;
        end
        if (pop_hit) begin
          read_pointer[s] <= read_pointer[s] + 2'd1;
        end
        if (push_hit && !pop_hit) begin
          fill[s] <= fill[s] + 3'd1;
        end else if (pop_hit && !push_hit) begin
          fill[s] <= fill[s] - 3'd1;
        end
      end
    end

    logic buffer_clock;

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (push_hit),
      .test_enable (scan_en),
      .gclk        (buffer_clock)
    );

    logic [BUFFER_DEPTH-1:0][5:0] buffer_q;

    assign buffer[s] = buffer_q;

    always_ff @(posedge buffer_clock) begin
      buffer_q[write_pointer[s]] <= sample;
    end
  end

  // TABLE STAGE
  logic [4:0] pick_position;
  logic [1:0] pick_mode;
  logic       pick_last;
  logic       pick_block2;

  always_comb begin
    pick_position = '0;
    pick_mode = '0;
    pick_last = 1'b0;
    pick_block2 = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (op_pick[s]) begin
        pick_position = pick_position | position[s];
        pick_mode = pick_mode | mode[s];
        pick_last = pick_last | at_last[s];
        pick_block2 = pick_block2 | (phase[s] == PHASE_BLOCK2);
      end
    end
  end

  logic [4:0] p1_slot;
  logic [4:0] p1_position;
  logic [1:0] p1_mode;
  logic       p1_last;
  logic       p1_check;     // live last sample of a block-2 step

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_slot <= '0;
      p1_sample <= '0;
      p1_position <= '0;
      p1_mode <= '0;
      p1_last <= 1'b0;
      p1_check <= 1'b0;
    end else begin
      p1_valid <= op_accumulate;
      p1_slot <= op_slot;
      p1_sample <= op_sample;
      p1_position <= pick_position;
      p1_mode <= pick_mode;
      p1_last <= pick_last;
      p1_check <= op_accumulate && live_found && pick_last && pick_block2;
    end
  end

  // TIMING DETECTOR
  // A sign change between two accumulated samples falls on a symbol boundary
  // when the step grid is right. One into symbol phase 1 says the signal is a
  // sample late, one into phase 3 a sample early. Changes into phases 0 and 2
  // do not vote.
  logic             previous_negative;
  logic [5:0]       count;
  logic             crossing;
  logic             vote_late;
  logic             vote_early;

  always_comb begin
    p1_select = '0;
    p1_select[p1_slot] = 1'b1;
  end

  always_comb begin
    previous_negative = 1'b0;
    count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      previous_negative = previous_negative | (p1_select[s] & last_negative[s]);
      count = count | ({6{p1_select[s]}} & timing_count[s]);
    end
  end

  assign crossing = (p1_sample[5] != previous_negative);
  assign vote_late = crossing && (p1_position[1:0] == 2'd1);
  assign vote_early = crossing && (p1_position[1:0] == 2'd3);

  always_comb begin
    count_next = count;
    if (vote_late && (count != 6'h1F)) begin
      count_next = count + 6'd1;
    end
    if (vote_early && (count != 6'h20)) begin
      count_next = count - 6'd1;
    end
  end

  assign adjust_late = p1_check && ($signed(count_next) >= TRACK_THRESHOLD);
  assign adjust_early = p1_check && ($signed(count_next) <= -TRACK_THRESHOLD);

  logic [3:0][4:0]  trajectory;
  logic [3:0][9:0]  energy;

  pulse_table u_table (
    .mode       (p1_mode),
    .position   (p1_position),
    .trajectory (trajectory),
    .energy     (energy)
  );

  // PRODUCT STAGE
  // The trajectory is registered ahead of the multipliers. The rate flag is
  // kept once per hypothesis pair to limit the load on each copy.
  logic             t_valid;
  logic [4:0]       t_slot;
  logic [5:0]       t_sample;
  logic [3:0]       t_s8;
  logic             t_first;
  logic             t_last;
  logic             t_forward;     // the accumulate stage writes this slot next, not a first sample
  logic [3:0][4:0]  t_trajectory;
  logic [7:0][12:0] t_start;
  logic             t_clock;

  clock_gate u_t_gate (
    .clk         (clk),
    .enable      (p1_valid),
    .test_enable (scan_en),
    .gclk        (t_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
      t_forward <= 1'b0;
    end else begin
      t_valid <= p1_valid && !alloc_hit[p1_slot];
      t_forward <= t_valid && !alloc_hit[t_slot] && (p1_slot == t_slot) && (p1_position != 5'd0);
    end
  end

  (* keep *) always_ff @(posedge t_clock) begin
    t_slot <= p1_slot;
    t_sample <= p1_sample;
    t_s8 <= {4{p1_mode == MODE_S8}};
    t_first <= (p1_position == 5'd0);
    t_last <= p1_last;
    t_trajectory <= trajectory;
    for (int h = 0; h < 4; h++) begin
      t_start[h] <= -13'(energy[h]);
      t_start[7-h] <= -13'(energy[h]);
    end
  end

  // The S=8 step is four times longer, so its products are divided by four
  // and both rates share the accumulator width and the final scaling.
  logic [3:0][9:0]  product;
  logic [SLOTS-1:0] t_select;

  for (genvar h = 0; h < 4; h++) begin : g_product
    logic [9:0] full;

    assign full = 10'($signed(t_sample) * $signed(t_trajectory[h]));
    assign product[h] = t_s8[h] ? {{2{full[9]}}, full[9:2]} : full;
  end

  always_comb begin
    t_select = '0;
    t_select[t_slot] = 1'b1;
  end

  // ACCUMULATE STAGE
  // The bank word is selected a stage ahead of the adder. A step of the slot
  // that the adder writes on the same edge takes the adder's sum instead.
  logic                        p2_valid;
  logic [SLOTS-1:0]            p2_write;
  logic [4:0]                  p2_slot;
  logic                        p2_last;
  logic [3:0][9:0]             p2_product;
  logic [7:0][12:0]            p2_base;
  logic                        p2_clock;
  logic [SLOTS-1:0][7:0][12:0] bank;
  logic [7:0][12:0]            sum;
  logic [7:0][12:0]            t_base;

  for (genvar h = 0; h < 8; h++) begin : g_base
    logic [12:0] selected;

    always_comb begin
      selected = '0;
      for (int s = 0; s < SLOTS; s++) begin
        selected = selected | ({13{t_select[s]}} & bank[s][h]);
      end
    end

    assign t_base[h] = t_forward ? sum[h] : (t_first ? t_start[h] : selected);
  end

  clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (t_valid),
    .test_enable (scan_en),
    .gclk        (p2_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= t_valid && !alloc_hit[t_slot];
    end
  end

  always_ff @(posedge p2_clock) begin
    p2_write <= t_select;
    p2_slot <= t_slot;
    p2_last <= t_last;
    p2_product <= product;
    p2_base <= t_base;
  end

  // Hypothesis 7-h is the mirror of h, so its product is subtracted.
  for (genvar h = 0; h < 4; h++) begin : g_sum
    assign sum[h] = p2_base[h] + {{3{p2_product[h][9]}}, p2_product[h]};
    assign sum[7-h] = p2_base[7-h] - {{3{p2_product[h][9]}}, p2_product[h]};
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_bank
    logic bank_clock;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (p2_valid && p2_write[s]),
      .test_enable (scan_en),
      .gclk        (bank_clock)
    );

    logic [7:0][12:0] bank_q;

    assign bank[s] = bank_q;

    always_ff @(posedge bank_clock) begin
      bank_q <= sum;
    end
  end

  // SCALE STAGE
  // Scores are cut to seven bits first, so the maximum search and the
  // subtraction work on narrow values.
  logic             f1_valid;
  logic [4:0]       f1_slot;
  logic [7:0][6:0]  f1_scaled;
  logic             f1_clock;

  clock_gate u_f1_gate (
    .clk         (clk),
    .enable      (p2_valid && p2_last),
    .test_enable (scan_en),
    .gclk        (f1_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= p2_valid && p2_last && !alloc_hit[p2_slot];
    end
  end

  always_ff @(posedge f1_clock) begin
    f1_slot <= p2_slot;
    for (int h = 0; h < 8; h++) begin
      f1_scaled[h] <= sum[h][12:6];
    end
  end

  logic [3:0][6:0] pair_max;
  logic [1:0][6:0] quad_max;

  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair_max[i] = ($signed(f1_scaled[2*i]) > $signed(f1_scaled[2*i+1])) ? f1_scaled[2*i] : f1_scaled[2*i+1];
  end

  for (genvar i = 0; i < 2; i++) begin : g_quad
    assign quad_max[i] = ($signed(pair_max[2*i]) > $signed(pair_max[2*i+1])) ? pair_max[2*i] : pair_max[2*i+1];
  end

  logic             f2_valid;
  logic [4:0]       f2_slot;
  logic [7:0][6:0]  f2_scaled;
  logic [1:0][6:0]  f2_quad;
  logic             f2_clock;

  clock_gate u_f2_gate (
    .clk         (clk),
    .enable      (f1_valid),
    .test_enable (scan_en),
    .gclk        (f2_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid && !alloc_hit[f1_slot];
    end
  end

  always_ff @(posedge f2_clock) begin
    f2_slot <= f1_slot;
    f2_scaled <= f1_scaled;
    f2_quad <= quad_max;
  end

  logic [6:0]      best;
  logic [7:0][5:0] scaled_metric;

  assign best = ($signed(f2_quad[0]) > $signed(f2_quad[1])) ? f2_quad[0] : f2_quad[1];

  for (genvar h = 0; h < 8; h++) begin : g_metric
    logic [7:0] distance;

    assign distance = {best[6], best} - {f2_scaled[h][6], f2_scaled[h]};
    assign scaled_metric[h] = (distance > 8'd63) ? 6'd63 : distance[5:0];
  end

  // STEP QUEUE
  // Finished steps wait here in order for the trellis. A step is admitted
  // only while the queue, counting steps still in the pipeline, has room.
  logic [QUEUE_DEPTH-1:0]           queue_valid;
  logic [QUEUE_DEPTH-1:0]           queue_stale;
  logic [QUEUE_DEPTH-1:0][4:0]      queue_slot;
  logic [QUEUE_DEPTH-1:0][7:0][5:0] queue_metric;
  logic [1:0]                       queue_head;
  logic [1:0]                       queue_tail;
  logic [2:0]                       queue_fill;
  logic [2:0]                       in_flight;
  logic                             queue_write;

  assign queue_write = f2_valid && !alloc_hit[f2_slot];
  assign in_flight = 3'(p1_valid && p1_last) + 3'(t_valid && t_last) + 3'(p2_valid && p2_last) + 3'(f1_valid) + 3'(f2_valid);
  // Registered, and counting one more step than is known, because a step
  // may be admitted in the cycle that this is computed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= (4'(queue_fill) + 4'(in_flight) + 4'd1) < 4'(QUEUE_DEPTH);
    end
  end

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic entry_clock;
    logic entry_write;

    assign entry_write = queue_write && (queue_tail == 2'(q));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    logic [4:0]      slot_q;
    logic [7:0][5:0] metric_q;

    assign queue_slot[q] = slot_q;
    assign queue_metric[q] = metric_q;

    always_ff @(posedge entry_clock) begin
      slot_q <= f2_slot;
      metric_q <= scaled_metric;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_valid[q] <= 1'b0;
        queue_stale[q] <= 1'b0;
      end else if (entry_write) begin
        queue_valid[q] <= 1'b1;
        queue_stale[q] <= 1'b0;
      end else begin
        if (metric_pop && (queue_head == 2'(q))) begin
          queue_valid[q] <= 1'b0;
        end
        if (alloc_valid && (alloc_slot == queue_slot[q])) begin
          queue_stale[q] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_fill <= '0;
    end else begin
      if (queue_write) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (metric_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (queue_write && !metric_pop) begin
        queue_fill <= queue_fill + 3'd1;
      end else if (metric_pop && !queue_write) begin
        queue_fill <= queue_fill - 3'd1;
      end
    end
  end

  assign metric_valid = queue_valid[queue_head];
  assign metric_slot = queue_slot[queue_head];
  assign metric_stale = queue_stale[queue_head] || (alloc_valid && (alloc_slot == queue_slot[queue_head]));
  assign metric = queue_metric[queue_head];

endmodule
