// 802.15.4 chip-sequence correlator with SHR, SFD and PHR handling.
module zb_correlator
  import zb_pattern_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [2:0] cfg_zb_enable,
  input  logic [7:0] cfg_zb_threshold,
  input  logic       disc_valid,
  input  logic [3:0] disc_stream,
  input  logic [7:0] disc_freq,
  output logic       corr_valid,
  output logic [1:0] corr_stream,
  output logic [3:0] corr_symbol,
  output logic       corr_first,
  output logic       corr_last,
  output logic       ev_sfd
);

  localparam int STREAMS = 3;

  // FSM STATES
  localparam logic [2:0] SEARCH   = 3'd0;
  localparam logic [2:0] SHR      = 3'd1;
  localparam logic [2:0] SFD_HIGH = 3'd2;
  localparam logic [2:0] PHR_LOW  = 3'd3;
  localparam logic [2:0] PHR_HIGH = 3'd4;
  localparam logic [2:0] PAYLOAD  = 3'd5;

  // ACCEPT AND QUANTIZE
  // Samples are kept as round(freq/8) in 4 bits, so a clean chip reads +-4.
  logic       accept;
  logic [1:0] stream;
  logic [8:0] freq_rounded;
  logic [5:0] freq_scaled;
  logic [3:0] soft_sample;

  assign stream = 2'(disc_stream - 4'd8);
  assign accept = disc_valid && (disc_stream >= 4'd8) && (disc_stream <= 4'd10) && cfg_zb_enable[stream];

  assign freq_rounded = 9'($signed(disc_freq)) + 9'sd4;
  assign freq_scaled  = 6'($signed(freq_rounded) >>> 3);
  assign soft_sample = ($signed(freq_scaled) > 6'sd7) ? 4'sd7 : ($signed(freq_scaled) < -6'sd8) ? -4'sd8 : freq_scaled[3:0];

  // SOFT HISTORY
  // The newest sample sits in bits 3:0, the one 63 samples older in bits 255:252.
  logic [255:0] history [STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : g_history
    logic gclk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (stream == 2'(s))),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    logic [255:0] stored;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {stored[251:0], soft_sample};
      end
    end

    assign history[s] = stored;
  end

  // SAMPLE SCHEDULE
  // step[k] is high k+1 cycles after an accepted sample. Samples are at least four
  // cycles apart, so each stage below serves one sample at a time.
  logic [8:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[7:0], accept};
    end
  end

  // WINDOW AND PAIR SUMS
  // Chip interval m of a symbol ending at the newest sample holds window samples
  // 2m and 2m+1, counted from the oldest. Intervals 2k and 2k+1 form pair k, whose
  // sum and difference are formed here, so that the bank adds one term per pair.
  // The stream select is one-hot, kept in one copy per slice of two pairs, and
  // changes only with an accepted sample, so the pair sums hold through the four
  // bank cycles without an enable.
  localparam int PAIRS         = 16;
  localparam int WINDOW_SLICES = 8;

  logic signed [5:0] pair_plus [PAIRS];    // chip(2k) + chip(2k+1)
  logic signed [5:0] pair_minus [PAIRS];   // chip(2k) - chip(2k+1)

  for (genvar w = 0; w < WINDOW_SLICES; w++) begin : g_window
    logic [STREAMS-1:0] window_select;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_select <= '0;
      end else if (accept) begin
        window_select <= STREAMS'(1) << stream;
      end
    end

    for (genvar k = 2 * w; k < 2 * w + 2; k++) begin : g_pair
      logic [15:0]       samples;
      logic signed [4:0] chip_even;
      logic signed [4:0] chip_odd;

      always_comb begin
        samples = '0;
        for (int s = 0; s < STREAMS; s++) begin
          samples = samples | ({16{window_select[s]}} & history[s][4 * (60 - 4 * k) +: 16]);
        end
      end

      // Intervals left out of the correlation count as zero.
      assign chip_even = ZB_USED[2 * k]     ? 5'($signed(samples[15:12])) + 5'($signed(samples[11:8])) : 5'sd0;
      assign chip_odd  = ZB_USED[2 * k + 1] ? 5'($signed(samples[7:4]))   + 5'($signed(samples[3:0]))  : 5'sd0;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pair_plus[k]  <= '0;
          pair_minus[k] <= '0;
        end else begin
          pair_plus[k]  <= 6'(chip_even) + 6'(chip_odd);
          pair_minus[k] <= 6'(chip_even) - 6'(chip_odd);
        end
      end
    end
  end

  // BANK CONTROLS
  // Symbols 8 to 15 have exactly the negated patterns of 0 to 7, so two correlators
  // serve all sixteen: in phase p of a sample, correlator j scores symbol 2p+j and
  // its negation is the score of symbol 2p+j+8. Pair k of a symbol adds the pair
  // sum when both intervals have the same sign and the difference otherwise,
  // negated when the even interval is negative. A negated term is added inverted
  // and the count of inverted terms (the bias) is added to the score. The controls
  // of the next phase are loaded a cycle ahead.
  localparam int CONTROL_SLICES = 4;

  function automatic logic [1:0] pair_control(int symbol, int k);
    logic even_used;
    logic odd_used;
    logic even_negative;
    logic odd_negative;
    even_used     = ZB_USED[2 * k];
    odd_used      = ZB_USED[2 * k + 1];
    even_negative = ZB_NEGATIVE[symbol][2 * k];
    odd_negative  = ZB_NEGATIVE[symbol][2 * k + 1];
    if (even_used && odd_used) begin
      pair_control = {even_negative != odd_negative, even_negative};   // {difference, negate}
    end else if (odd_used) begin
      pair_control = {1'b0, odd_negative};
    end else begin
      pair_control = {1'b0, even_used && even_negative};
    end
  endfunction

  function automatic logic [3:0] control_column(int j, int k, int bit_index);
    logic [1:0] control;
    for (int p = 0; p < 4; p++) begin
      control           = pair_control(2 * p + j, k);
      control_column[p] = control[bit_index];
    end
  endfunction

  function automatic logic [4:0] inverted_count(int symbol);
    logic [1:0] control;
    inverted_count = '0;
    for (int k = 0; k < PAIRS; k++) begin
      control        = pair_control(symbol, k);
      inverted_count = inverted_count + 5'(control[0]);
    end
  endfunction

  logic [PAIRS-1:0] use_minus [2];
  logic [PAIRS-1:0] negate [2];
  logic [4:0]       bias [2];

  for (genvar w = 0; w < CONTROL_SLICES; w++) begin : g_control
    logic [3:0] control_step;
    logic [3:0] slice_minus [2];
    logic [3:0] slice_negate [2];

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        control_step <= '0;
      end else begin
        control_step <= {control_step[2:0], accept};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_minus  <= '{default: '0};
        slice_negate <= '{default: '0};
      end else begin
        for (int j = 0; j < 2; j++) begin
          for (int i = 0; i < 4; i++) begin
            slice_minus[j][i]  <= |(control_step & control_column(j, 4 * w + i, 1));
            slice_negate[j][i] <= |(control_step & control_column(j, 4 * w + i, 0));
          end
        end
      end
    end

    assign use_minus[0][4 * w +: 4] = slice_minus[0];
    assign use_minus[1][4 * w +: 4] = slice_minus[1];
    assign negate[0][4 * w +: 4]    = slice_negate[0];
    assign negate[1][4 * w +: 4]    = slice_negate[1];

    if (w == 0) begin : g_bias
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bias <= '{default: '0};
        end else begin
          for (int j = 0; j < 2; j++) begin
            bias[j] <= ({5{control_step[0]}} & inverted_count(j))
                     | ({5{control_step[1]}} & inverted_count(2 + j))
                     | ({5{control_step[2]}} & inverted_count(4 + j))
                     | ({5{control_step[3]}} & inverted_count(6 + j));
          end
        end
      end
    end
  end

  // CORRELATOR BANK
  // Four pair terms are summed in one stage, the four group sums and the bias,
  // delayed to match, in the next.
  logic signed [8:0] group_sum [2][4];
  logic [4:0]        group_bias [2];
  logic signed [9:0] score [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sum  <= '{default: '{default: '0}};
      group_bias <= '{default: '0};
      score      <= '{default: '0};
    end else begin
      group_bias <= bias;
      for (int j = 0; j < 2; j++) begin
        for (int g = 0; g < 4; g++) begin
          logic signed [8:0] group;
          group = '0;
          for (int i = 0; i < 4; i++) begin
            logic signed [5:0] term;
            term  = use_minus[j][4 * g + i] ? pair_minus[4 * g + i] : pair_plus[4 * g + i];
            group = group + (9'(term) ^ {9{negate[j][4 * g + i]}});
          end
          group_sum[j][g] <= group;
        end
        score[j] <= 10'(group_sum[j][0]) + 10'(group_sum[j][1]) + 10'(group_sum[j][2])
                  + 10'(group_sum[j][3]) + 10'(group_bias[j]);
      end
    end
  end

  // BEST OF TWO
  // Correlator 1 wins the larger score only when strictly larger, and likewise the
  // smaller, so the lower symbol wins a tie in both.
  logic signed [9:0] pick_max;
  logic signed [9:0] pick_min;
  logic              pick_max_index;
  logic              pick_min_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_max       <= '0;
      pick_min       <= '0;
      pick_max_index <= 1'b0;
      pick_min_index <= 1'b0;
    end else begin
      if (score[1] > score[0]) begin
        pick_max       <= score[1];
        pick_max_index <= 1'b1;
      end else begin
        pick_max       <= score[0];
        pick_max_index <= 1'b0;
      end
      if (score[1] < score[0]) begin
        pick_min       <= score[1];
        pick_min_index <= 1'b1;
      end else begin
        pick_min       <= score[0];
        pick_min_index <= 1'b0;
      end
    end
  end

  // BEST OVER THE FOUR PHASES
  // The low track keeps the largest score of symbols 0 to 7 and the high track the
  // smallest, whose negation is the best of symbols 8 to 15. An earlier phase holds
  // a tie, which again keeps the lower symbol.
  logic [1:0]        step_phase;
  logic signed [9:0] low_value;
  logic [2:0]        low_index;
  logic signed [9:0] high_value;
  logic [2:0]        high_index;

  assign step_phase = {step[6] | step[7], step[5] | step[7]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_value  <= '0;
      low_index  <= '0;
      high_value <= '0;
      high_index <= '0;
    end else begin
      if (step[4] || (pick_max > low_value)) begin
        low_value <= pick_max;
        low_index <= {step_phase, pick_max_index};
      end
      if (step[4] || (pick_min < high_value)) begin
        high_value <= pick_min;
        high_index <= {step_phase, pick_min_index};
      end
    end
  end

  // BEST OF SIXTEEN
  // The stream of the sample is carried alongside in three registers, each held
  // for four cycles, because the next sample may already be in the bank.
  logic [1:0] stream_early;
  logic [1:0] stream_late;
  logic [1:0] stream_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_early <= '0;
      stream_late  <= '0;
      stream_final <= '0;
    end else begin
      if (accept) begin
        stream_early <= stream;
      end
      if (step[3]) begin
        stream_late <= stream_early;
      end
      if (step[7]) begin
        stream_final <= stream_late;
      end
    end
  end

  logic               high_wins;
  logic signed [10:0] track_sum;

  assign track_sum = 11'(low_value) + 11'(high_value);
  assign high_wins = track_sum[10];

  // Copies of the stream steer the context reads of the decision stage.
  logic              best_done;
  logic [1:0]        best_stream;
  logic [1:0]        best_stream_window;
  logic [1:0]        best_stream_state;
  logic signed [9:0] best_value;
  logic [3:0]        best_symbol;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_stream        <= '0;
      best_stream_window <= '0;
      best_stream_state  <= '0;
    end else begin
      best_stream        <= stream_final;
      best_stream_window <= stream_final;
      best_stream_state  <= stream_final;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_done   <= 1'b0;
      best_value  <= '0;
      best_symbol <= '0;
    end else begin
      best_done   <= step[8];
      if (high_wins) begin
        best_value  <= -high_value;
        best_symbol <= {1'b1, high_index};
      end else begin
        best_value  <= low_value;
        best_symbol <= {1'b0, low_index};
      end
    end
  end

  // RECEIVE STATE PER STREAM
  logic [2:0]        state [STREAMS];
  logic [6:0]        count [STREAMS];
  logic signed [9:0] window_value [STREAMS];
  logic [3:0]        window_symbol [STREAMS];
  logic [1:0]        window_position [STREAMS];
  logic [3:0]        length_low [STREAMS];
  logic [7:0]        remaining [STREAMS];

  logic signed [10:0] threshold;

  assign threshold = $signed({2'b00, cfg_zb_threshold, 1'b0});

  // DECISION OPERANDS
  // The context of the stream is read and the comparisons are made one stage
  // ahead of the state update.
  logic              decide_valid;
  logic [1:0]        decide_stream;
  logic signed [9:0] decide_value;
  logic [3:0]        decide_symbol;
  logic              decide_above;
  logic              decide_better;
  logic [2:0]        state_read;
  logic [6:0]        count_step;
  logic              at_63;
  logic              at_64;
  logic              at_65;
  logic signed [9:0] window_value_read;
  logic              window_above_read;
  logic [3:0]        window_symbol_read;
  logic [1:0]        window_position_read;
  logic [3:0]        length_low_read;
  logic [7:0]        remaining_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid         <= 1'b0;
      decide_stream        <= '0;
      decide_value         <= '0;
      decide_symbol        <= '0;
      decide_above         <= 1'b0;
      decide_better        <= 1'b0;
      state_read           <= SEARCH;
      count_step           <= '0;
      at_63                <= 1'b0;
      at_64                <= 1'b0;
      at_65                <= 1'b0;
      window_value_read    <= '0;
      window_above_read    <= 1'b0;
      window_symbol_read   <= '0;
      window_position_read <= '0;
      length_low_read      <= '0;
      remaining_read       <= '0;
    end else begin
      decide_valid         <= best_done;
      decide_stream        <= best_stream;
      decide_value         <= best_value;
      decide_symbol        <= best_symbol;
      decide_above         <= (11'(best_value) >= threshold);
      decide_better        <= (best_value > window_value[best_stream_window]);
      state_read           <= state[best_stream_state];
      count_step           <= count[best_stream_window] + 7'd1;
      at_63                <= (count[best_stream_window] == 7'd62);
      at_64                <= (count[best_stream_window] == 7'd63);
      at_65                <= (count[best_stream_window] == 7'd64);
      window_value_read    <= window_value[best_stream_window];
      window_above_read    <= (11'(window_value[best_stream_window]) >= threshold);
      window_symbol_read   <= window_symbol[best_stream_window];
      window_position_read <= window_position[best_stream_window];
      length_low_read      <= length_low[best_stream_state];
      remaining_read       <= remaining[best_stream_state];
    end
  end

  logic [2:0]        state_next;
  logic [6:0]        count_next;
  logic signed [9:0] window_value_next;
  logic [3:0]        window_symbol_next;
  logic [1:0]        window_position_next;
  logic [3:0]        length_low_next;
  logic [7:0]        remaining_next;
  logic              emit;
  logic              emit_first;
  logic              emit_last;
  logic              sfd_found;
  logic [3:0]        symbol;
  logic              symbol_above;
  logic [6:0]        length;

  // The symbol is the best of the samples 63, 64 and 65 after the last symbol, so
  // the timing follows the transmitter by up to one sample per symbol.
  always_comb begin
    state_next           = state_read;
    count_next           = count_step - 7'd1;
    window_value_next    = window_value_read;
    window_symbol_next   = window_symbol_read;
    window_position_next = window_position_read;
    length_low_next      = length_low_read;
    remaining_next       = remaining_read;
    emit                 = 1'b0;
    emit_first           = 1'b0;
    emit_last            = 1'b0;
    sfd_found            = 1'b0;
    symbol               = window_symbol_read;
    symbol_above         = window_above_read;
    length               = '0;

    if (at_63) begin
      symbol               = decide_symbol;
      symbol_above         = decide_above;
      window_value_next    = decide_value;
      window_symbol_next   = decide_symbol;
      window_position_next = 2'd0;
    end else if (at_64 || at_65) begin
      if (decide_better) begin
        symbol               = decide_symbol;
        symbol_above         = decide_above;
        window_value_next    = decide_value;
        window_symbol_next   = decide_symbol;
        window_position_next = at_64 ? 2'd1 : 2'd2;
      end
    end

    if (state_read == SEARCH) begin
      if ((decide_symbol == 4'd0) && decide_above) begin
        state_next = SHR;
        count_next = '0;
      end
    end else begin
      count_next = count_step;
      if (at_65) begin
        count_next = 7'd2 - 7'(window_position_next);
        case (state_read)
          SHR: begin
            if (!symbol_above) begin
              state_next = SEARCH;
            end else if (symbol == 4'd7) begin
              state_next = SFD_HIGH;
            end else if (symbol != 4'd0) begin
              state_next = SEARCH;
            end
          end
          SFD_HIGH: begin
            if (symbol_above && (symbol == 4'hA)) begin
              state_next = PHR_LOW;
              sfd_found  = 1'b1;
            end else begin
              state_next = SEARCH;
            end
          end
          PHR_LOW: begin
            length_low_next = symbol;
            emit            = 1'b1;
            emit_first      = 1'b1;
            state_next      = PHR_HIGH;
          end
          PHR_HIGH: begin
            length         = {symbol[2:0], length_low_read};
            remaining_next = {length, 1'b0};
            emit           = 1'b1;
            emit_last      = (length == '0);
            state_next     = (length == '0) ? SEARCH : PAYLOAD;
          end
          PAYLOAD: begin
            remaining_next = remaining_read - 8'd1;
            emit           = 1'b1;
            emit_last      = (remaining_read == 8'd1);
            state_next     = (remaining_read == 8'd1) ? SEARCH : PAYLOAD;
          end
          default: begin
            state_next = SEARCH;
          end
        endcase
      end
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[s]           <= SEARCH;
        count[s]           <= '0;
        window_value[s]    <= '0;
        window_symbol[s]   <= '0;
        window_position[s] <= '0;
        length_low[s]      <= '0;
        remaining[s]       <= '0;
      end else if (!cfg_zb_enable[s]) begin
        state[s] <= SEARCH;
      end else if (decide_valid && (decide_stream == 2'(s))) begin
        state[s]           <= state_next;
        count[s]           <= count_next;
        window_value[s]    <= window_value_next;
        window_symbol[s]   <= window_symbol_next;
        window_position[s] <= window_position_next;
        length_low[s]      <= length_low_next;
        remaining[s]       <= remaining_next;
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid  <= 1'b0;
      corr_stream <= '0;
      corr_symbol <= '0;
      corr_first  <= 1'b0;
      corr_last   <= 1'b0;
      ev_sfd      <= 1'b0;
    end else begin
      corr_valid  <= decide_valid && emit;
      corr_stream <= decide_stream;
      corr_symbol <= symbol;
      corr_first  <= emit_first;
      corr_last   <= emit_last;
      ev_sfd      <= decide_valid && sfd_found;
    end
  end

endmodule
