// BLE Coded PHY preamble detection and coded access-address search.
module ble_acquire (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  cfg_ble_enable,
  input  logic [31:0] cfg_access_addr,
  input  logic [5:0]  cfg_aa_threshold,
  input  logic [7:0]  cfg_preamble_threshold,
  input  logic        disc_valid,
  input  logic [3:0]  disc_stream,
  input  logic [7:0]  disc_freq,
  output logic        acq_valid,
  output logic        acq_kind,
  output logic [2:0]  acq_stream,
  output logic [7:0]  acq_payload,
  output logic        ev_aa_match
);

  localparam int STREAMS = 8;
  localparam logic [6:0] TIMEOUT_BITS = 7'd80;   // coded bits without a fresh preamble

  // Side of the last confirmation, when it was one sample beside the boundary
  localparam logic [1:0] SIDE_NONE   = 2'd0;
  localparam logic [1:0] SIDE_BEFORE = 2'd1;
  localparam logic [1:0] SIDE_AFTER  = 2'd2;

  // CODED ACCESS ADDRESS
  // Coded bit j of the address (G0 of input bit j/2 first) sits in bit 63-j
  // of a shift register once the last coded bit has entered bit 0.
  logic [63:0] expected;

  always_comb begin
    logic [34:0] padded;
    padded = {cfg_access_addr, 3'b000};
    for (int k = 0; k < 32; k++) begin
      expected[63 - 2 * k] = padded[k + 3] ^ padded[k + 2] ^ padded[k + 1] ^ padded[k];
      expected[62 - 2 * k] = padded[k + 3] ^ padded[k + 1] ^ padded[k];
    end
  end

  // ACCEPT
  logic       accept;
  logic [2:0] stream;

  assign stream = disc_stream[2:0];
  assign accept = disc_valid && !disc_stream[3] && cfg_ble_enable[stream];

  // INPUT REGISTER
  // The sample is registered before the stream contexts are read, so that the
  // stream number steers the context multiplexers from local one-hot copies.
  logic              in_valid;
  logic signed [7:0] in_freq;
  logic [2:0]        in_stream;
  logic [7:0]        front_select [2];
  logic [7:0]        back_select [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_freq   <= '0;
      in_stream <= '0;
    end else begin
      in_valid  <= accept;
      in_freq   <= disc_freq;
      in_stream <= stream;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_select
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        front_select[k] <= '0;
      end else begin
        front_select[k] <= 8'(accept) << stream;
      end
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        back_select[k] <= '0;
      end else begin
        back_select[k] <= 8'(accept) << stream;
      end
    end
  end

  // FRONT CONTEXT: last three samples and sample count, written in cycle 1
  typedef struct packed {
    logic signed [7:0] sample_1;
    logic signed [7:0] sample_2;
    logic signed [7:0] sample_3;
    logic [1:0]        count;
  } front_t;

  // LATE CONTEXT: sum of the last three samples and crossing votes, written in cycle 2
  typedef struct packed {
    logic signed [9:0] partial;
    logic signed [7:0] vote_x;
    logic signed [7:0] vote_y;
  } late_t;

  front_t front [STREAMS];
  late_t  late [STREAMS];
  front_t front_read;
  late_t  late_read;

  always_comb begin
    front_read = '0;
    late_read  = '0;
    for (int s = 0; s < STREAMS; s++) begin
      front_read = front_read | ({$bits(front_t){front_select[0][s]}} & front[s]);
      late_read  = late_read  | ({$bits(late_t){front_select[1][s]}} & late[s]);
    end
  end

  logic [1:0] timing [STREAMS];
  logic [1:0] timing_read;

  always_comb begin
    timing_read = '0;
    for (int s = 0; s < STREAMS; s++) begin
      timing_read = timing_read | ({2{front_select[1][s]}} & timing[s]);
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_front
    logic gclk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (front_select[0][s]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    front_t stored;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored.sample_1 <= in_freq;
        stored.sample_2 <= front_read.sample_1;
        stored.sample_3 <= front_read.sample_2;
        stored.count    <= front_read.count + 2'd1;
      end
    end

    assign front[s] = stored;
  end

  // BACK CONTEXT: detector and lock state
  typedef struct packed {
    logic signed [8:0] quality;
    logic [3:0]        decisions;
    logic [1:0]        confirmed;
    logic              bit_counted;
    logic [1:0]        side;
    logic [1:0]        lock_phase;
    logic [1:0]        symbol_count;
    logic signed [9:0] bit_sum;
    logic [6:0]        silence;
    logic signed [8:0] lock_quality;
  } back_t;

  back_t       back [STREAMS];
  back_t       back_read;
  logic [7:0]  locked;
  logic [63:0] coded [STREAMS];
  logic [63:0] coded_read;
  logic [63:0] coded_next;

  always_comb begin
    back_t low;
    back_t high;
    low  = '0;
    high = '0;
    for (int s = 0; s < STREAMS; s++) begin
      low  = low  | ({$bits(back_t){back_select[0][s]}} & back[s]);
      high = high | ({$bits(back_t){back_select[1][s]}} & back[s]);
    end
    back_read = {low[$bits(back_t) - 1:$bits(back_t) / 2], high[$bits(back_t) / 2 - 1:0]};
  end

  // STAGE B: symbol sum and back context read
  logic              b_valid;
  logic [2:0]        b_stream;
  logic signed [9:0] b_sum;
  logic [1:0]        b_phase;
  logic [1:0]        b_timing;
  logic signed [8:0] b_quality;
  logic [3:0]        b_decisions;
  logic              b_locked;
  logic [1:0]        b_confirmed;
  logic              b_bit_counted;
  logic [1:0]        b_side;
  logic [1:0]        b_lock_phase;
  logic [1:0]        b_symbol_count;
  logic signed [9:0] b_bit_sum;
  logic [6:0]        b_silence;
  logic signed [8:0] b_lock_quality;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid        <= 1'b0;
      b_stream       <= '0;
      b_sum          <= '0;
      b_phase        <= '0;
      b_timing       <= '0;
      b_quality      <= '0;
      b_decisions    <= '0;
      b_locked       <= 1'b0;
      b_confirmed    <= '0;
      b_bit_counted  <= 1'b0;
      b_side         <= SIDE_NONE;
      b_lock_phase   <= '0;
      b_symbol_count <= '0;
      b_bit_sum      <= '0;
      b_silence      <= '0;
      b_lock_quality <= '0;
    end else begin
      b_valid        <= in_valid;
      b_stream       <= in_stream;
      b_sum          <= 10'(in_freq) + late_read.partial;
      b_phase        <= front_read.count;
      b_timing       <= timing_read;
      b_quality      <= back_read.quality;
      b_decisions    <= back_read.decisions;
      b_locked       <= |(locked & back_select[1]);
      b_confirmed    <= back_read.confirmed;
      b_bit_counted  <= back_read.bit_counted;
      b_side         <= back_read.side;
      b_lock_phase   <= back_read.lock_phase;
      b_symbol_count <= back_read.symbol_count;
      b_bit_sum      <= back_read.bit_sum;
      b_silence      <= back_read.silence;
      b_lock_quality <= back_read.lock_quality;
    end
  end

  // LATE UPDATE
  // A sign change between the previous sample and this one puts the symbol
  // boundary after the previous sample, so it votes for that sample's phase.
  logic              late_crossing;
  logic [1:0]        late_crossing_phase;
  logic signed [7:0] late_vote_x;
  logic signed [7:0] late_vote_y;
  logic signed [7:0] late_sample_3;
  logic [7:0]        late_select;
  logic signed [9:0] partial_next;
  logic signed [7:0] next_vote_x;
  logic signed [7:0] next_vote_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_crossing       <= 1'b0;
      late_crossing_phase <= '0;
      late_vote_x         <= '0;
      late_vote_y         <= '0;
      late_sample_3       <= '0;
      late_select         <= '0;
    end else begin
      late_crossing       <= in_freq[7] != front_read.sample_1[7];
      late_crossing_phase <= front_read.count - 2'd1;
      late_vote_x         <= late_read.vote_x;
      late_vote_y         <= late_read.vote_y;
      late_sample_3       <= front_read.sample_3;
      late_select         <= front_select[0];
    end
  end

  always_comb begin
    next_vote_x = late_vote_x;
    next_vote_y = late_vote_y;
    if (late_crossing) begin
      next_vote_x = late_vote_x - (late_vote_x >>> 3);
      next_vote_y = late_vote_y - (late_vote_y >>> 3);
      case (late_crossing_phase)
        2'd0:    next_vote_x = next_vote_x + 8'sd8;
        2'd1:    next_vote_y = next_vote_y + 8'sd8;
        2'd2:    next_vote_x = next_vote_x - 8'sd8;
        default: next_vote_y = next_vote_y - 8'sd8;
      endcase
    end
  end

  // The new sum of the last three samples is the symbol sum less the oldest one.
  assign partial_next = b_sum - 10'(late_sample_3);

  for (genvar s = 0; s < STREAMS; s++) begin : g_late
    logic gclk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (late_select[s]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    late_t stored;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored.partial <= partial_next;
        stored.vote_x  <= next_vote_x;
        stored.vote_y  <= next_vote_y;
      end
    end

    assign late[s] = stored;
  end

  // TIMING PHASE
  // The phase with the strongest vote is found in the cycle after the votes
  // are written and kept per stream, long before the stream's next sample.
  logic [7:0]        timing_select;
  logic signed [7:0] timing_vote_x;
  logic signed [7:0] timing_vote_y;
  logic [1:0]        timing_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_select <= '0;
      timing_vote_x <= '0;
      timing_vote_y <= '0;
    end else begin
      timing_select <= late_select;
      timing_vote_x <= next_vote_x;
      timing_vote_y <= next_vote_y;
    end
  end

  always_comb begin
    logic [7:0] size_x;
    logic [7:0] size_y;
    size_x = timing_vote_x[7] ? 8'(-timing_vote_x) : timing_vote_x;
    size_y = timing_vote_y[7] ? 8'(-timing_vote_y) : timing_vote_y;
    if (size_x >= size_y) begin
      timing_phase = timing_vote_x[7] ? 2'd2 : 2'd0;
    end else begin
      timing_phase = timing_vote_y[7] ? 2'd3 : 2'd1;
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_timing
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        timing[s] <= '0;
      end else if (timing_select[s]) begin
        timing[s] <= timing_phase;
      end
    end
  end

  // STAGE C: preamble correlation term and coded-bit operands
  logic signed [10:0] term_full;
  logic signed [10:0] term_clipped;
  logic signed [7:0]  sum_quarter;
  logic               on_lock;

  // The term is the symbol sum signed by the decision four symbols back, because
  // the preamble alternates every four symbols. Clipping keeps noise from outweighing it.
  assign term_full    = b_decisions[3] ? -11'(b_sum) : 11'(b_sum);
  assign term_clipped = (term_full > 11'sd96) ? 11'sd96 : (term_full < -11'sd96) ? -11'sd96 : term_full;

  // A coded bit 0 is sent as symbols 0011, so its first two symbols count negative.
  assign sum_quarter   = 8'(b_sum >>> 2);
  assign on_lock       = b_locked && (b_phase == b_lock_phase);

  // The samples one before and one after a coded-bit boundary of the lock
  logic before_boundary;
  logic after_boundary;

  assign before_boundary = b_locked && (b_phase == b_lock_phase - 2'd1) && (b_symbol_count == 2'd3);
  assign after_boundary  = b_locked && (b_phase == b_lock_phase + 2'd1) && (b_symbol_count == 2'd0);

  logic              c_valid;
  logic [2:0]        c_stream;
  logic [1:0]        c_phase;
  logic              c_detector;
  logic signed [5:0] c_term;
  logic signed [8:0] c_quality_base;
  logic signed [8:0] c_quality;
  logic [3:0]        c_decisions;
  logic              c_on_lock;
  logic              c_boundary;
  logic              c_before;
  logic              c_after;
  logic signed [9:0] c_bit_base;
  logic signed [7:0] c_quarter;
  logic              c_rising;         // the quarter is added, not subtracted
  logic              c_locked;
  logic [1:0]        c_confirmed;
  logic              c_bit_counted;
  logic [1:0]        c_side;
  logic [1:0]        c_lock_phase;
  logic [1:0]        c_symbol_count;
  logic [6:0]        c_silence;
  logic signed [8:0] c_lock_quality;
  logic signed [8:0] c_lock_margin;    // lock quality less the coded bits since its last confirmation

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid        <= 1'b0;
      c_stream       <= '0;
      c_phase        <= '0;
      c_detector     <= 1'b0;
      c_term         <= '0;
      c_quality_base <= '0;
      c_quality      <= '0;
      c_decisions    <= '0;
      c_on_lock      <= 1'b0;
      c_boundary     <= 1'b0;
      c_before       <= 1'b0;
      c_after        <= 1'b0;
      c_bit_base     <= '0;
      c_quarter      <= '0;
      c_rising       <= 1'b0;
      c_locked       <= 1'b0;
      c_confirmed    <= '0;
      c_bit_counted  <= 1'b0;
      c_side         <= SIDE_NONE;
      c_lock_phase   <= '0;
      c_symbol_count <= '0;
      c_silence      <= '0;
      c_lock_quality <= '0;
      c_lock_margin  <= '0;
    end else begin
      c_valid        <= b_valid;
      c_stream       <= b_stream;
      c_phase        <= b_phase;
      c_detector     <= (b_phase == b_timing);
      c_term         <= 6'(term_clipped >>> 2);
      c_quality_base <= b_quality - (b_quality >>> 3);
      c_quality      <= b_quality;
      c_decisions    <= (b_phase == b_timing) ? {b_decisions[2:0], !b_sum[9]} : b_decisions;
      c_on_lock      <= on_lock;
      c_boundary     <= (b_symbol_count == 2'd3);
      c_before       <= before_boundary;
      c_after        <= after_boundary;
      c_bit_base     <= b_bit_sum;
      c_quarter      <= sum_quarter;
      c_rising       <= b_symbol_count[1];
      c_locked       <= b_locked;
      c_confirmed    <= b_confirmed;
      c_bit_counted  <= b_bit_counted;
      c_side         <= b_side;
      c_lock_phase   <= b_lock_phase;
      c_symbol_count <= on_lock ? b_symbol_count + 2'd1 : b_symbol_count;
      c_silence      <= b_silence;
      c_lock_quality <= b_lock_quality;
      c_lock_margin  <= b_lock_quality - $signed({2'b00, b_silence});
    end
  end

  // STAGE D: coded-bit sum, preamble quality and detection
  // The coded-bit sum is added here, a stage after the symbol sum, so that the
  // two adders do not share one cycle.
  logic signed [9:0] bit_sum_added;
  logic signed [9:0] bit_sum_kept;

  assign bit_sum_added = c_rising ? c_bit_base + 10'(c_quarter) : c_bit_base - 10'(c_quarter);

  always_comb begin
    if (!c_on_lock) begin
      bit_sum_kept = c_bit_base;
    end else if (c_boundary) begin
      bit_sum_kept = '0;
    end else begin
      bit_sum_kept = bit_sum_added;
    end
  end

  logic signed [8:0] quality_next;
  logic              pattern_edge;

  assign quality_next = c_detector ? c_quality_base + 9'(c_term) : c_quality;
  assign pattern_edge = (c_decisions == 4'b0011) || (c_decisions == 4'b1100);

  // The relock rule of stage E is evaluated here, a stage early, because its
  // result steers the whole back context and the clear of the coded register.
  logic       detect_next;
  logic       on_boundary;
  logic       in_window;
  logic [6:0] silence_next_count;
  logic       timeout;
  logic       refresh_early;
  logic       relock_early;

  assign detect_next        = c_detector && pattern_edge
                              && (quality_next >= $signed({1'b0, cfg_preamble_threshold}));
  assign on_boundary        = c_on_lock && c_boundary;
  assign in_window          = on_boundary || c_before || c_after;
  assign refresh_early      = detect_next && in_window && !c_bit_counted;
  assign silence_next_count = (on_boundary && !c_bit_counted) ? c_silence + 7'd1 : c_silence;
  assign timeout            = (silence_next_count >= TIMEOUT_BITS);
  assign relock_early       = detect_next && !in_window
                              && (!c_locked || timeout || (c_confirmed != 2'd2) || (quality_next > c_lock_margin));

  logic d_relock;
  logic d_clear_high;
  logic d_clear_low;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_relock <= 1'b0;
    end else begin
      d_relock <= relock_early;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_clear_high <= 1'b0;
    end else begin
      d_clear_high <= relock_early;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_clear_low <= 1'b0;
    end else begin
      d_clear_low <= relock_early;
    end
  end

  logic              d_valid;
  logic [2:0]        d_stream;
  logic [1:0]        d_phase;
  logic              d_detect;
  logic              d_refresh;
  logic              d_same_side;      // a confirmation here would be the second in a row on its side
  logic              d_missed;         // last sample that can confirm this coded bit of a lock not confirmed twice
  logic              d_timeout;
  logic              d_before;
  logic              d_after;
  logic signed [8:0] d_quality;
  logic [3:0]        d_decisions;
  logic              d_shift;
  logic              d_coded_bit;
  logic signed [9:0] d_bit_sum;
  logic              d_locked;
  logic [1:0]        d_confirmed;
  logic              d_bit_counted;
  logic [1:0]        d_side;
  logic [1:0]        d_lock_phase;
  logic [1:0]        d_symbol_count;
  logic [6:0]        d_silence;
  logic signed [8:0] d_lock_quality;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid        <= 1'b0;
      d_stream       <= '0;
      d_phase        <= '0;
      d_detect       <= 1'b0;
      d_refresh      <= 1'b0;
      d_same_side    <= 1'b0;
      d_missed       <= 1'b0;
      d_timeout      <= 1'b0;
      d_before       <= 1'b0;
      d_after        <= 1'b0;
      d_quality      <= '0;
      d_decisions    <= '0;
      d_shift        <= 1'b0;
      d_coded_bit    <= 1'b0;
      d_bit_sum      <= '0;
      d_locked       <= 1'b0;
      d_confirmed    <= '0;
      d_bit_counted  <= 1'b0;
      d_side         <= SIDE_NONE;
      d_lock_phase   <= '0;
      d_symbol_count <= '0;
      d_silence      <= '0;
      d_lock_quality <= '0;
    end else begin
      d_valid        <= c_valid;
      d_stream       <= c_stream;
      d_phase        <= c_phase;
      d_detect       <= detect_next;
      d_refresh      <= refresh_early;
      d_same_side    <= (c_before && (c_side == SIDE_BEFORE)) || (c_after && (c_side == SIDE_AFTER));
      d_missed       <= c_after && !c_bit_counted && (c_confirmed != 2'd2);
      d_timeout      <= timeout;
      d_before       <= c_before;
      d_after        <= c_after;
      d_quality      <= quality_next;
      d_decisions    <= c_decisions;
      d_shift        <= on_boundary;
      d_coded_bit    <= bit_sum_added[9];
      d_bit_sum      <= bit_sum_kept;
      d_locked       <= c_locked;
      d_confirmed    <= c_confirmed;
      d_bit_counted  <= c_bit_counted;
      d_side         <= c_side;
      d_lock_phase   <= c_lock_phase;
      d_symbol_count <= c_symbol_count;
      d_silence      <= silence_next_count;
      d_lock_quality <= c_lock_quality;
    end
  end

  // STAGE E: lock control and coded-bit shift
  // A coded bit of the lock is confirmed once, by a detection on its boundary
  // or one sample beside it. Two confirmations in a row on the same side move
  // the lock to that phase, and a move to the earlier phase completes the
  // coded bit there.
  logic              move;
  logic              shift;
  logic              drop;
  logic              locked_kept;
  logic              relock;
  logic              locked_next;
  logic [1:0]        confirmed_next;
  logic              bit_counted_next;
  logic [1:0]        side_next;
  logic [1:0]        lock_phase_next;
  logic [1:0]        symbol_count_next;
  logic signed [9:0] bit_sum_next;
  logic [6:0]        silence_next;
  logic signed [8:0] lock_quality_next;

  assign move        = d_refresh && d_same_side;
  assign shift       = d_shift || (move && d_before);
  assign drop        = (d_missed && !d_detect) || (!d_refresh && d_timeout);
  assign locked_kept = d_locked && !drop;
  assign relock      = d_relock;

  always_comb begin
    locked_next       = locked_kept;
    confirmed_next    = d_confirmed;
    bit_counted_next  = d_bit_counted;
    side_next         = d_side;
    lock_phase_next   = d_lock_phase;
    symbol_count_next = d_symbol_count;
    bit_sum_next      = d_bit_sum;
    silence_next      = d_silence;
    lock_quality_next = d_lock_quality;
    if (d_refresh) begin
      confirmed_next    = (d_confirmed == 2'd2) ? 2'd2 : d_confirmed + 2'd1;
      bit_counted_next  = 1'b1;
      side_next         = d_before ? SIDE_BEFORE : (d_after ? SIDE_AFTER : SIDE_NONE);
      silence_next      = '0;
      lock_quality_next = (d_quality > d_lock_quality) ? d_quality : d_lock_quality;
    end
    if (d_after && !move) begin
      bit_counted_next  = 1'b0;
    end
    if (move) begin
      side_next         = SIDE_NONE;
      lock_phase_next   = d_phase;
      symbol_count_next = '0;
      bit_sum_next      = '0;
    end
    if (relock) begin
      locked_next       = 1'b1;
      confirmed_next    = '0;
      bit_counted_next  = 1'b1;
      side_next         = SIDE_NONE;
      lock_phase_next   = d_phase;
      symbol_count_next = '0;
      bit_sum_next      = '0;
      silence_next      = '0;
      lock_quality_next = d_quality;
    end
  end

  // BACK CONTEXT WRITE
  logic aa_match;
  logic [2:0] f_stream;

  for (genvar s = 0; s < STREAMS; s++) begin : g_back
    logic gclk;
    logic coded_gclk;
    logic write;

    assign write = d_valid && (d_stream == 3'(s));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    back_t       stored;
    logic [63:0] stored_coded;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored.quality      <= d_quality;
        stored.decisions    <= d_decisions;
        stored.confirmed    <= confirmed_next;
        stored.bit_counted  <= bit_counted_next;
        stored.side         <= side_next;
        stored.lock_phase   <= lock_phase_next;
        stored.symbol_count <= symbol_count_next;
        stored.bit_sum      <= bit_sum_next;
        stored.silence      <= silence_next;
        stored.lock_quality <= lock_quality_next;
      end
    end

    assign back[s] = stored;

    clock_gate u_coded_gate (
      .clk         (clk),
      .enable      (write && (shift || relock)),
      .test_enable (scan_en),
      .gclk        (coded_gclk)
    );

    always_ff @(posedge coded_gclk or negedge rst_n) begin
      if (!rst_n) begin
        stored_coded <= '0;
      end else begin
        stored_coded <= {d_clear_high ? 32'b0 : coded_next[63:32], d_clear_low ? 32'b0 : coded_next[31:0]};
      end
    end

    assign coded[s] = stored_coded;

    // The lock bit also clears on a match two stages later and for a disabled stream.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        locked[s] <= 1'b0;
      end else if (!cfg_ble_enable[s] || (aa_match && (f_stream == 3'(s)))) begin
        locked[s] <= 1'b0;
      end else if (write) begin
        locked[s] <= locked_next;
      end
    end
  end

  // Four copies of the stream select, each steering sixteen register bits
  logic [7:0] coded_select [4];

  for (genvar k = 0; k < 4; k++) begin : g_coded_select
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coded_select[k] <= '0;
      end else begin
        coded_select[k] <= 8'b1 << c_stream;
      end
    end
  end

  always_comb begin
    coded_read = '0;
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < STREAMS; s++) begin
        coded_read[16 * k +: 16] = coded_read[16 * k +: 16] | ({16{coded_select[k][s]}} & coded[s][16 * k +: 16]);
      end
    end
  end
  assign coded_next = {coded_read[62:0], d_coded_bit};

  logic [2:0]  e_stream;
  logic        e_shift;
  logic [63:0] e_mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_stream   <= '0;
      e_shift    <= 1'b0;
      e_mismatch <= '0;
    end else begin
      e_stream   <= d_stream;
      e_shift    <= d_valid && shift;
      e_mismatch <= coded_next ^ expected;
    end
  end

  // STAGE F: mismatch count per byte
  logic [3:0] group_count [8];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_count[g] = 4'(e_mismatch[8 * g])     + 4'(e_mismatch[8 * g + 1])
                     + 4'(e_mismatch[8 * g + 2]) + 4'(e_mismatch[8 * g + 3])
                     + 4'(e_mismatch[8 * g + 4]) + 4'(e_mismatch[8 * g + 5])
                     + 4'(e_mismatch[8 * g + 6]) + 4'(e_mismatch[8 * g + 7]);
    end
  end

  logic       f_shift;
  logic [2:0] f_stream_early;
  logic [3:0] f_group [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_shift        <= 1'b0;
      f_stream_early <= '0;
      for (int g = 0; g < 8; g++) begin
        f_group[g] <= '0;
      end
    end else begin
      f_shift        <= e_shift;
      f_stream_early <= e_stream;
      f_group        <= group_count;
    end
  end

  // STAGE G: total mismatch count
  logic       g_shift;
  logic [6:0] g_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_shift  <= 1'b0;
      f_stream <= '0;
      g_count  <= '0;
    end else begin
      g_shift  <= f_shift;
      f_stream <= f_stream_early;
      g_count  <= ((7'(f_group[0]) + 7'(f_group[1])) + (7'(f_group[2]) + 7'(f_group[3])))
                + ((7'(f_group[4]) + 7'(f_group[5])) + (7'(f_group[6]) + 7'(f_group[7])));
    end
  end

  // STAGE H: match and slot request
  assign aa_match = g_shift && (g_count <= {1'b0, cfg_aa_threshold});

  logic       request_pending;
  logic [2:0] request_stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_aa_match <= 1'b0;
    end else begin
      ev_aa_match <= aa_match;
    end
  end

  // OUTPUT
  // A sample leaves the cycle after it arrives. A request waits one cycle when a
  // sample takes the output, which is still long before the stream's next sample.
  logic       request_now;
  logic [2:0] request_now_stream;

  assign request_now        = request_pending || aa_match;
  assign request_now_stream = request_pending ? request_stream : f_stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_valid       <= 1'b0;
      acq_kind        <= 1'b0;
      acq_stream      <= '0;
      acq_payload     <= '0;
      request_pending <= 1'b0;
      request_stream  <= '0;
    end else begin
      if (accept) begin
        acq_valid   <= 1'b1;
        acq_kind    <= 1'b0;
        acq_stream  <= stream;
        acq_payload <= disc_freq;
      end else if (request_now) begin
        acq_valid   <= 1'b1;
        acq_kind    <= 1'b1;
        acq_stream  <= request_now_stream;
        acq_payload <= {4'b0000, cfg_access_addr[31:28]};
      end else begin
        acq_valid   <= 1'b0;
      end
      request_pending <= request_now && accept;
      request_stream  <= request_now_stream;
    end
  end

endmodule
