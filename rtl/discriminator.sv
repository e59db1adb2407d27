// Per-stream frequency discriminator with carrier offset removal.
module discriminator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [23:0] fifo_data,
  output logic        disc_valid,
  output logic [3:0]  disc_stream,
  output logic [7:0]  disc_freq
);

  localparam int STREAMS = 11;   // tags 0 to 10, the spare never reaches the FIFO

  // CORDIC angles in units of pi/2048
  localparam logic signed [12:0] ATAN_0 = 13'sd512;
  localparam logic signed [12:0] ATAN_1 = 13'sd302;
  localparam logic signed [12:0] ATAN_2 = 13'sd160;
  localparam logic signed [12:0] ATAN_3 = 13'sd81;
  localparam logic signed [12:0] ATAN_4 = 13'sd41;
  localparam logic signed [12:0] ATAN_5 = 13'sd20;
  localparam logic signed [12:0] ATAN_6 = 13'sd10;
  localparam logic signed [12:0] ATAN_7 = 13'sd5;

  typedef struct packed {
    logic signed [13:0] x;
    logic signed [13:0] y;
    logic signed [12:0] z;
  } vector_t;

  // Both directions are added in parallel and the sign of y picks one, to keep
  // the high-fanout sign off the carry chains. The sign comes from two register
  // copies, one for x and z and one for y. The pick is written as AND-OR
  // because synthesis folds a multiplexer of a sum and a difference back into
  // one adder with the sign on its carry chain.
  function automatic vector_t rotate(vector_t v, int shift, logic signed [12:0] angle,
                                     logic turn_xz, logic turn_y);
    vector_t down;
    vector_t up;
    down.x = v.x + (v.y >>> shift);
    down.y = v.y - (v.x >>> shift);
    down.z = v.z + angle;
    up.x   = v.x - (v.y >>> shift);
    up.y   = v.y + (v.x >>> shift);
    up.z   = v.z - angle;
    rotate.x = ({14{turn_xz}} & up.x) | ({14{!turn_xz}} & down.x);
    rotate.y = ({14{turn_y}} & up.y) | ({14{!turn_y}} & down.y);
    rotate.z = ({13{turn_xz}} & up.z) | ({13{!turn_xz}} & down.z);
  endfunction

  // VALID PIPELINE
  // valid[k] is high k cycles after in_valid, for the same sample.
  logic [23:1] valid;

  // READ PACING
  // One read per four cycles, because the multiplier serves a sample for four
  // cycles. The running flag keeps the FIFO side refused in reset and in the
  // first cycle after it.
  logic [1:0] hold;
  logic       running;
  logic       pop;

  assign fifo_ready = running && (hold == 2'd0);
  assign pop = fifo_valid && fifo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      hold    <= 2'd0;
    end else begin
      running <= 1'b1;
      if (pop) begin
        hold <= 2'd3;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
    end
  end

  // INPUT REGISTER
  logic              in_valid;
  logic              in_load;      // copy for the operand registers
  logic              in_factor;    // copy for the multiplier operands
  logic [3:0]        in_tag;
  logic signed [9:0] in_i;
  logic signed [9:0] in_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_tag   <= '0;
      in_i     <= '0;
      in_q     <= '0;
    end else begin
      in_valid <= pop && (fifo_data[23:20] < 4'(STREAMS));
      in_tag   <= fifo_data[23:20];
      in_i     <= fifo_data[19:10];
      in_q     <= fifo_data[9:0];
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_load <= 1'b0;
    end else begin
      in_load <= pop && (fifo_data[23:20] < 4'(STREAMS));
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_factor <= 1'b0;
    end else begin
      in_factor <= pop && (fifo_data[23:20] < 4'(STREAMS));
    end
  end

  // SAMPLE HISTORY
  logic [19:0] history [STREAMS];
  logic [19:0] previous;

  for (genvar s = 0; s < STREAMS; s++) begin : g_history
    logic gclk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && (in_tag == 4'(s))),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    logic [19:0] stored;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {in_i, in_q};
      end
    end

    assign history[s] = stored;
  end

  assign previous = history[in_tag];

  // PRODUCTS
  // One multiplier forms I*Ip, Q*Qp, Q*Ip and I*Qp in four consecutive cycles. It
  // takes three stages: three 10x4 partial products, then two additions.
  logic [3:0]         tag_product;
  logic signed [9:0]  current_i;
  logic signed [9:0]  current_q;
  logic signed [9:0]  previous_i;
  logic signed [9:0]  previous_q;
  logic signed [9:0]  factor_a;
  logic signed [9:0]  factor_b;
  logic signed [13:0] product_low;
  logic signed [13:0] product_middle;
  logic signed [13:0] product_high;
  logic signed [16:0] product_upper;
  logic signed [13:0] product_lower;
  logic signed [19:0] product;
  logic signed [19:0] partial;
  logic signed [20:0] dot_sum;
  logic signed [20:0] cross_sum;
  logic [3:0]         tag_vector;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_product <= '0;
      current_i   <= '0;
      current_q   <= '0;
      previous_i  <= '0;
      previous_q  <= '0;
      factor_a    <= '0;
      factor_b    <= '0;
      product_low    <= '0;
      product_middle <= '0;
      product_high   <= '0;
      product_upper  <= '0;
      product_lower  <= '0;
      product     <= '0;
      partial     <= '0;
      dot_sum         <= '0;
      cross_sum       <= '0;
      tag_vector  <= '0;
    end else begin
      if (in_load) begin
        tag_product <= in_tag;
        current_i   <= in_i;
        current_q   <= in_q;
        previous_i  <= previous[19:10];
        previous_q  <= previous[9:0];
      end

      if (in_factor) begin
        factor_a <= in_i;
        factor_b <= previous[19:10];
      end else if (valid[1]) begin
        factor_a <= current_q;
        factor_b <= previous_q;
      end else if (valid[2]) begin
        factor_a <= current_q;
        factor_b <= previous_i;
      end else if (valid[3]) begin
        factor_a <= current_i;
        factor_b <= previous_q;
      end

      product_low    <= factor_a * $signed({1'b0, factor_b[2:0]});
      product_middle <= factor_a * $signed({1'b0, factor_b[5:3]});
      product_high   <= factor_a * $signed(factor_b[9:6]);
      product_upper  <= (17'(product_high) <<< 3) + 17'(product_middle);
      product_lower  <= product_low;
      product        <= (20'(product_upper) <<< 3) + 20'(product_lower);

      if (valid[4] || valid[6]) begin
        partial <= product;
      end

      if (valid[4]) begin
        tag_vector <= tag_product;
      end

      if (valid[5]) begin
        dot_sum <= 21'(partial) + 21'(product);
      end

      if (valid[7]) begin
        cross_sum <= 21'(partial) - 21'(product);
      end
    end
  end

  // NORMALIZATION
  // Both components are scaled by a power of two that puts the leading bit of the
  // larger one at bit 10, so weak samples keep their angle resolution. The shift
  // is found in one stage and applied in the next, while both sums still hold.
  logic [19:0] magnitude;
  logic [4:0]  leading;
  logic [4:0]  norm_shift_dot;
  logic [4:0]  norm_shift_cross;
  logic        norm_empty;
  logic        norm_faint;

  assign magnitude = (dot_sum[20] ? ~dot_sum[19:0] : dot_sum[19:0])
                   | (cross_sum[20] ? ~cross_sum[19:0] : cross_sum[19:0]);

  always_comb begin
    leading = 5'd0;
    for (int b = 1; b < 20; b++) begin
      if (magnitude[b]) begin
        leading = 5'(b);
      end
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_shift_dot   <= '0;
      norm_shift_cross <= '0;
    end else begin
      norm_shift_dot   <= leading;
      norm_shift_cross <= leading;
    end
  end

  // A vector whose larger product stays below 128 carries no usable carrier.
  // Its angle is mostly lattice rounding of a noise floor, which reads
  // positive on average, so the offset estimate takes 0 for it instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_empty <= 1'b0;
      norm_faint <= 1'b0;
    end else begin
      norm_empty <= (magnitude == '0);
      norm_faint <= (magnitude[19:7] == '0);
    end
  end

  logic signed [11:0] dot_shifted;
  logic signed [11:0] cross_shifted;
  logic signed [11:0] norm_x;
  logic signed [11:0] norm_y;
  logic               norm_zero;
  logic               norm_weak;
  logic               norm_x_negative;
  logic               norm_y_negative;
  logic [3:0]         tag_shift;
  logic [3:0]         tag_norm;

  assign dot_shifted   = 12'($signed({dot_sum, 10'b0}) >>> norm_shift_dot);
  assign cross_shifted = 12'($signed({cross_sum, 10'b0}) >>> norm_shift_cross);

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_x_negative <= 1'b0;
      norm_y_negative <= 1'b0;
    end else begin
      norm_x_negative <= dot_shifted[11];
      norm_y_negative <= cross_shifted[11];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_x    <= '0;
      norm_y    <= '0;
      norm_zero <= 1'b0;
      norm_weak <= 1'b0;
      tag_shift <= '0;
      tag_norm  <= '0;
    end else begin
      norm_x    <= dot_shifted;
      norm_y    <= cross_shifted;
      norm_zero <= norm_empty;
      norm_weak <= norm_faint;
      tag_shift <= tag_vector;
      tag_norm  <= tag_shift;
    end
  end

  // QUADRANT FOLD
  vector_t    fold;
  vector_t    fold_next;
  logic       fold_zero;
  logic       fold_weak;
  logic [3:0] tag_fold;

  always_comb begin
    if (!norm_x_negative) begin
      fold_next.x = 14'(norm_x);
      fold_next.y = 14'(norm_y);
      fold_next.z = 13'sd0;
    end else if (!norm_y_negative) begin
      fold_next.x = 14'(norm_y);
      fold_next.y = -14'(norm_x);
      fold_next.z = 13'sd1024;
    end else begin
      fold_next.x = -14'(norm_y);
      fold_next.y = 14'(norm_x);
      fold_next.z = -13'sd1024;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold      <= '0;
      fold_zero <= 1'b0;
      fold_weak <= 1'b0;
      tag_fold  <= '0;
    end else begin
      fold      <= fold_next;
      fold_zero <= norm_zero;
      fold_weak <= norm_weak;
      tag_fold  <= tag_norm;
    end
  end

  // CORDIC, ONE ITERATION PER STAGE
  // turn_xz[i] and turn_y[i] are copies of the sign of y entering iteration i.
  localparam logic signed [12:0] ATAN [8] = '{ATAN_0, ATAN_1, ATAN_2, ATAN_3, ATAN_4, ATAN_5, ATAN_6, ATAN_7};

  vector_t    stage [8];
  vector_t    stage_next [8];
  logic [7:0] turn_xz;
  logic [7:0] turn_y;
  logic [7:0] stage_zero;
  logic [7:0] stage_weak;
  logic [3:0] tag_stage [8];

  always_comb begin
    stage_next[0] = rotate(fold, 0, ATAN[0], turn_xz[0], turn_y[0]);
    for (int i = 1; i < 8; i++) begin
      stage_next[i] = rotate(stage[i - 1], i, ATAN[i], turn_xz[i], turn_y[i]);
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_xz <= '0;
      turn_y  <= '0;
    end else begin
      turn_xz[0] <= fold_next.y[13];
      turn_y[0]  <= fold_next.y[13];
      for (int i = 1; i < 8; i++) begin
        turn_xz[i] <= stage_next[i - 1].y[13];
        turn_y[i]  <= stage_next[i - 1].y[13];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage      <= '{default: '0};
      stage_zero <= '0;
      stage_weak <= '0;
      tag_stage  <= '{default: '0};
    end else begin
      stage        <= stage_next;
      tag_stage[0] <= tag_fold;
      for (int i = 1; i < 8; i++) begin
        tag_stage[i] <= tag_stage[i - 1];
      end
      stage_zero <= {stage_zero[6:0], fold_zero};
      stage_weak <= {stage_weak[6:0], fold_weak};
    end
  end

  // ROUND TO OUTPUT SCALE
  // The angle is in units of pi/2048; the output unit is pi/128.
  logic signed [13:0] angle_rounded;
  logic signed [9:0]  angle_coarse;
  logic signed [7:0]  raw;
  logic               raw_weak;
  logic [3:0]         tag_raw;
  logic [STREAMS-1:0] raw_select [2];   // one-hot tag_raw, one copy per byte of the accumulator

  assign angle_rounded = 14'(stage[7].z) + 14'sd8;
  assign angle_coarse  = 10'(angle_rounded >>> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw      <= '0;
      raw_weak <= 1'b0;
      tag_raw  <= '0;
    end else begin
      if (stage_zero[7]) begin
        raw <= 8'sd0;
      end else if (angle_coarse > 10'sd127) begin
        raw <= 8'sd127;
      end else begin
        raw <= angle_coarse[7:0];
      end
      raw_weak <= stage_weak[7];
      tag_raw  <= tag_stage[7];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_raw_select
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        raw_select[k] <= '0;
      end else begin
        raw_select[k] <= STREAMS'(1) << tag_stage[7];
      end
    end
  end

  // OFFSET REMOVAL
  // Each stream integrates its own output, so the offset estimate is round(acc/1024)
  // and the time constant is 1024 samples of that stream. A shorter constant
  // cancels the signal itself in a long run of equal BLE symbols. The
  // accumulator saturates where the offset reaches +-31, which also keeps
  // acc + 512 inside 16 bits. Weak vectors integrate 0 - offset, so the
  // estimate decays towards 0 on a quiet stream instead of following the
  // floor's angle.
  localparam logic signed [16:0] ACC_MAX = 17'sd32255;
  localparam logic signed [16:0] ACC_MIN = -17'sd32256;

  logic signed [15:0] offset_acc [STREAMS];
  logic signed [15:0] acc_read;
  logic signed [15:0] acc_selected;
  logic signed [8:0]  offset;
  logic signed [7:0]  raw_held;
  logic               weak_held;
  logic [3:0]         tag_offset;

  always_comb begin
    acc_selected = '0;
    for (int s = 0; s < STREAMS; s++) begin
      acc_selected[15:8] = acc_selected[15:8] | ({8{raw_select[1][s]}} & offset_acc[s][15:8]);
      acc_selected[7:0]  = acc_selected[7:0]  | ({8{raw_select[0][s]}} & offset_acc[s][7:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_read   <= '0;
      offset     <= '0;
      raw_held   <= '0;
      weak_held  <= 1'b0;
      tag_offset <= '0;
    end else begin
      acc_read   <= acc_selected;
      offset     <= 9'((acc_selected + 16'sd512) >>> 10);
      raw_held   <= raw;
      weak_held  <= raw_weak;
      tag_offset <= tag_raw;
    end
  end

  logic signed [9:0]  difference;
  logic signed [9:0]  step;           // difference seen by the accumulator
  logic signed [15:0] acc_held;
  logic [3:0]         tag_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference     <= '0;
      step           <= '0;
      acc_held       <= '0;
      tag_difference <= '0;
    end else begin
      difference     <= 10'(raw_held) - 10'(offset);
      step           <= 10'(weak_held ? 8'sd0 : raw_held) - 10'(offset);
      acc_held       <= acc_read;
      tag_difference <= tag_offset;
    end
  end

  // The sum is registered and limited on its way into the stream's
  // accumulator, one cycle after the output, to keep the limit check out of
  // the adder's stage. The stream's next sample reads it much later.
  logic signed [16:0] acc_sum;
  logic [3:0]         tag_sum;
  logic signed [15:0] acc_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_sum <= '0;
      tag_sum <= '0;
    end else begin
      acc_sum <= 17'(acc_held) + 17'(step);
      tag_sum <= tag_difference;
    end
  end

  always_comb begin
    if (acc_sum > ACC_MAX) begin
      acc_next = 16'(ACC_MAX);
    end else if (acc_sum < ACC_MIN) begin
      acc_next = 16'(ACC_MIN);
    end else begin
      acc_next = acc_sum[15:0];
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_offset
    logic gclk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[23] && (tag_sum == 4'(s))),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    logic signed [15:0] stored;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= acc_next;
      end
    end

    assign offset_acc[s] = stored;
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disc_valid  <= 1'b0;
      disc_stream <= '0;
      disc_freq   <= '0;
    end else begin
      disc_valid  <= valid[22];
      disc_stream <= tag_difference;
      if (difference > 10'sd127) begin
        disc_freq <= 8'h7F;
      end else if (difference < -10'sd128) begin
        disc_freq <= 8'h80;
      end else begin
        disc_freq <= difference[7:0];
      end
    end
  end

  // VALID SHIFT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[22:1], in_valid};
    end
  end

endmodule
