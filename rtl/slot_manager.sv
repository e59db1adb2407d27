// Decoder slot allocation and per-slot packet context.
module slot_manager #(
  parameter int SLOTS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // REQUESTS AND LENGTHS
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [2:0]            req_stream,
  input  logic [3:0]            req_aa_tail,
  input  logic                  fe_in_reset,
  input  logic                  len_valid,
  input  logic [4:0]            len_slot,
  input  logic [7:0]            len_bytes,
  output logic                  ev_slot_drop,
  output logic [SLOTS-1:0]      slot_busy,
  output logic                  request_taken,     // samples wait behind it

  // SLOT CONTEXT
  output logic                  alloc_valid,
  output logic [4:0]            alloc_slot,
  output logic [SLOTS-1:0][2:0] slot_stream,
  output logic [SLOTS-1:0][3:0] slot_aa_tail,
  output logic [SLOTS-1:0]      slot_run,          // branch metrics wanted
  output logic [SLOTS-1:0]      slot_halt,         // metrics are discarded
  output logic [SLOTS-1:0]      slot_init,         // path metrics not yet seeded
  output logic [SLOTS-1:0]      slot_block2,
  output logic [SLOTS-1:0]      slot_s8,
  output logic [SLOTS-1:0]      slot_len_known,
  output logic [SLOTS-1:0][7:0] slot_len,
  output logic [SLOTS-1:0][11:0] slot_steps,       // trellis steps of the current block
  output logic [SLOTS-1:0]      slot_abort,
  output logic [SLOTS-1:0][1:0] slot_abort_reason,

  // TRELLIS EVENTS
  input  logic                  init_valid,
  input  logic [4:0]            init_slot,
  input  logic                  step_valid,        // one cycle ahead of the step
  input  logic [4:0]            step_slot,
  input  logic                  ci_valid,
  input  logic [4:0]            ci_slot,
  input  logic [1:0]            ci_value,
  input  logic                  release_valid,
  input  logic [4:0]            release_slot
);

  import eureka_pkg::*;

  localparam int PER_STREAM = (SLOTS + 7) / 8;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  // A slot whose length is still unknown stops at this block-2 step, so the
  // survivor rows of a possible empty PDU are never overwritten.
  localparam logic [11:0] LENGTH_DEADLINE = 12'd51;

  logic [SLOTS-1:0]       busy;
  logic [SLOTS-1:0][2:0]  stream;
  logic [SLOTS-1:0][3:0]  aa_tail;
  logic [SLOTS-1:0]       init_pending;
  logic [SLOTS-1:0]       block2;
  logic [SLOTS-1:0]       s8;
  logic [SLOTS-1:0]       len_known;
  logic [SLOTS-1:0][7:0]  len;
  logic [SLOTS-1:0][11:0] steps;
  logic [SLOTS-1:0]       at_end;
  logic [SLOTS-1:0]       abort;
  logic [SLOTS-1:0][1:0]  abort_reason;

  // REQUEST REGISTER
  // A request is taken into this register and granted in the next cycle. The
  // branch-metric unit takes no sample in the two cycles after the request
  // moves, so the first sample behind it finds the slot allocated.
  logic             pending_valid;
  logic [2:0]       pending_stream;
  logic [3:0]       pending_aa_tail;
  logic [SLOTS-1:0] pending_match;     // slot holds the pending request's stream
  logic [SLOTS-1:0] alloc_hit;

  assign req_ready = !pending_valid;
  assign request_taken = (req_valid && !pending_valid) || pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_stream <= '0;
      pending_aa_tail <= '0;
      pending_match <= '0;
    end else begin
      pending_valid <= req_valid && !pending_valid;
      if (req_valid && !pending_valid) begin
        pending_stream <= req_stream;
        pending_aa_tail <= req_aa_tail;
      end
      // The stream compare is done as the request is taken. A slot allocated
      // on that edge takes the previous request's stream.
      for (int s = 0; s < SLOTS; s++) begin
        pending_match[s] <= alloc_hit[s] ? (pending_stream == req_stream) : (stream[s] == req_stream);
      end
    end
  end

  // ALLOCATION
  logic [SLOTS-1:0]      release_hit;
  logic                  alloc_q;
  logic [4:0]            alloc_slot_q;
  logic [SLOTS-1:0]      occupied;
  logic [SLOTS-1:0]      same_stream;
  logic [COUNT_BITS-1:0] stream_count;
  logic                  slot_found;
  logic [4:0]            free_slot;
  logic                  grant;

  // Releases and grants are registered as one-hot vectors, so the port
  // handshake and the free-slot search end in flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_hit <= '0;
    end else begin
      release_hit <= '0;
      if (release_valid) begin
        release_hit[release_slot] <= 1'b1;
      end
    end
  end

  assign occupied = busy & ~release_hit;

  // Slots of the stream are counted in groups of four and the group counts
  // are added, to keep the count shallow.
  localparam int GROUPS = (SLOTS + 3) / 4;

  always_comb begin
    logic [GROUPS-1:0][2:0] group_count;
    same_stream = occupied & pending_match;
    group_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      group_count[s / 4] = group_count[s / 4] + 3'(same_stream[s]);
    end
    stream_count = '0;
    for (int g = 0; g < GROUPS; g++) begin
      stream_count = stream_count + COUNT_BITS'(group_count[g]);
    end
  end

  always_comb begin
    slot_found = 1'b0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!occupied[s]) begin
        slot_found = 1'b1;
        free_slot = 5'(s);
      end
    end
  end

  assign grant = pending_valid && !fe_in_reset && slot_found && (stream_count < COUNT_BITS'(PER_STREAM));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_slot_drop <= 1'b0;
      alloc_q <= 1'b0;
      alloc_slot_q <= '0;
      alloc_hit <= '0;
    end else begin
      ev_slot_drop <= pending_valid && !grant;
      alloc_q <= grant;
      alloc_slot_q <= free_slot;
      alloc_hit <= '0;
      if (grant) begin
        alloc_hit[free_slot] <= 1'b1;
      end
    end
  end

  assign alloc_valid = alloc_q;
  assign alloc_slot = alloc_slot_q;

  // STEP REGISTER
  // Steps are announced a cycle early and registered one-hot, so no slot
  // decodes the step number in the cycle that its state changes.
  logic [SLOTS-1:0] step_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_hit <= '0;
    end else begin
      step_hit <= '0;
      if (step_valid) begin
        step_hit[step_slot] <= 1'b1;
      end
    end
  end

  // LENGTH REGISTER
  logic [SLOTS-1:0] length_hit;
  logic [7:0]       length_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_hit <= '0;
      length_bytes <= '0;
    end else begin
      length_hit <= '0;
      if (len_valid) begin
        length_hit[len_slot] <= 1'b1;
      end
      length_bytes <= len_bytes;
    end
  end

  // SLOT CONTEXT
  // Fields that load from one source sit behind their own clock gate, so they
  // need no hold multiplexer.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic init_hit;
    logic len_hit;
    logic ci_hit;
    logic identity_clock;
    logic length_clock;
    logic step_clock;
    logic [2:0]  stream_q;
    logic [3:0]  aa_tail_q;
    logic [7:0]  len_q;
    logic [11:0] steps_q;

    assign stream[s] = stream_q;
    assign aa_tail[s] = aa_tail_q;
    assign len[s] = len_q;
    assign steps[s] = steps_q;

    assign init_hit = init_valid && (init_slot == 5'(s));
    assign len_hit = length_hit[s] && busy[s];
    assign ci_hit = ci_valid && (ci_slot == 5'(s));

    // End and deadline checks of this slot. The step count reaches the end
    // E = 8 x length + 43 when a step starts at E - 1 = {length + 5, 3'b010}.
    logic        known;
    logic [7:0]  bytes;
    logic [11:0] last_step;
    logic        reach;
    logic        exact;
    logic        end_hit;
    logic        deadline_hit;

    assign known = len_known[s] || len_hit;
    assign bytes = len_hit ? length_bytes : len_q;
    assign last_step = {9'(bytes) + 9'd5, 3'b010};
    assign reach = steps_q >= last_step;
    assign exact = steps_q == last_step;
    assign end_hit = block2[s] && known && (step_hit[s] ? reach : (len_hit && reach && !exact));
    assign deadline_hit = step_hit[s] && block2[s] && !known && (steps_q >= LENGTH_DEADLINE - 12'd1);

    // Identity
    clock_gate u_identity_gate (
      .clk         (clk),
      .enable      (alloc_hit[s]),
      .test_enable (scan_en),
      .gclk        (identity_clock)
    );

    always_ff @(posedge identity_clock) begin
      stream_q <= pending_stream;
      aa_tail_q <= pending_aa_tail;
    end

    // Length
    clock_gate u_length_gate (
      .clk         (clk),
      .enable      (len_hit),
      .test_enable (scan_en),
      .gclk        (length_clock)
    );

    always_ff @(posedge length_clock) begin
      len_q <= length_bytes;
    end

    // Step count of the current block
    clock_gate u_step_gate (
      .clk         (clk),
      .enable      (alloc_hit[s] || ci_hit || step_hit[s]),
      .test_enable (scan_en),
      .gclk        (step_clock)
    );

    always_ff @(posedge step_clock or negedge rst_n) begin
      if (!rst_n) begin
        steps_q <= '0;
      end else if (alloc_hit[s] || ci_hit) begin
        steps_q <= '0;
      end else begin
        steps_q <= steps_q + 12'd1;
      end
    end

    // Packet state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[s] <= 1'b0;
        init_pending[s] <= 1'b0;
        block2[s] <= 1'b0;
        s8[s] <= 1'b0;
        len_known[s] <= 1'b0;
        at_end[s] <= 1'b0;
        abort[s] <= 1'b0;
        abort_reason[s] <= '0;
      end else if (alloc_hit[s]) begin
        busy[s] <= 1'b1;
        init_pending[s] <= 1'b1;
        block2[s] <= 1'b0;
        s8[s] <= 1'b1;
        len_known[s] <= 1'b0;
        at_end[s] <= 1'b0;
        abort[s] <= 1'b0;
        abort_reason[s] <= '0;
      end else if (release_hit[s]) begin
        busy[s] <= 1'b0;
        init_pending[s] <= 1'b0;
        abort[s] <= 1'b0;
        at_end[s] <= 1'b0;
      end else begin
        if (init_hit) begin
          init_pending[s] <= 1'b0;
        end

        // Coding indicator
        if (ci_hit) begin
          block2[s] <= 1'b1;
          s8[s] <= (ci_value == 2'b00);
        end

        // Length
        if (len_hit) begin
          len_known[s] <= 1'b1;
        end

        // End of block 2
        if (end_hit) begin
          at_end[s] <= 1'b1;
        end

        // Aborts
        if (busy[s] && !abort[s]) begin
          if (fe_in_reset) begin
            abort[s] <= 1'b1;
            abort_reason[s] <= ABORT_FE_RESET;
          end else if (ci_hit && ci_value[1]) begin
            abort[s] <= 1'b1;
            abort_reason[s] <= ABORT_RESERVED_CI;
          end else if (deadline_hit) begin
            abort[s] <= 1'b1;
            abort_reason[s] <= ABORT_NO_LENGTH;
          end
        end
      end
    end
  end

  // OUTPUTS
  assign slot_busy = busy;
  assign slot_stream = stream;
  assign slot_aa_tail = aa_tail;
  assign slot_halt = abort | at_end;
  assign slot_run = busy & ~abort & ~at_end;
  assign slot_init = init_pending & busy;
  assign slot_block2 = block2;
  assign slot_s8 = s8;
  assign slot_len_known = len_known;
  assign slot_len = len;
  assign slot_steps = steps;
  assign slot_abort = abort & busy;
  assign slot_abort_reason = abort_reason;

endmodule
