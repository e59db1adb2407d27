// Trellis step scheduler and the sixteen add-compare-select units.
module acs_array #(
  parameter int SLOTS   = 16,
  parameter int NUM_DEC = (SLOTS + 3) / 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // SLOT CONTEXT
  input  logic [SLOTS-1:0]            slot_init,
  input  logic [SLOTS-1:0]            slot_halt,
  input  logic [SLOTS-1:0]            slot_block2,
  input  logic [SLOTS-1:0][3:0]       slot_aa_tail,
  input  logic [SLOTS-1:0][11:0]      slot_steps,
  output logic                        init_valid,
  output logic [4:0]                  init_slot,
  output logic                        step_valid,     // one cycle ahead of the step
  output logic [4:0]                  step_slot,

  // FINISHED STEPS
  input  logic                        metric_valid,
  input  logic [4:0]                  metric_slot,
  input  logic                        metric_stale,
  input  logic [7:0][5:0]             metric,
  output logic                        metric_pop,

  // PATH-METRIC SRAMS
  output logic                        pm_enable,
  output logic                        pm_write,
  output logic [5:0]                  pm_addr,
  output logic [2:0][63:0]            pm_wdata,
  input  logic [2:0][63:0]            pm_rdata,

  // SURVIVOR SRAMS, PORT A
  output logic [NUM_DEC-1:0]          dec_enable,
  output logic [7:0]                  dec_addr,
  output logic [15:0]                 dec_wdata,

  // SURVIVOR WRITE ANNOUNCEMENT AND STEP EVENTS
  output logic                        plan_valid,     // port A writes this row three edges ahead
  output logic [4:0]                  plan_slot,
  output logic [5:0]                  plan_row,
  output logic                        event_valid,
  output logic [4:0]                  event_slot,
  output logic                        event_best8     // state 8 beats state 0
);

  localparam logic [1:0] OP_NONE    = 2'd0;
  localparam logic [1:0] OP_STEP    = 2'd1;
  localparam logic [1:0] OP_INIT    = 2'd2;
  localparam logic [1:0] OP_DISCARD = 2'd3;

  // Every state other than the start state is seeded this far behind. It is
  // larger than any four-step path metric and keeps compared candidates
  // below 512 apart.
  localparam logic [9:0] SEED_METRIC = 10'd256;

  // TRELLIS STRUCTURE
  // State {b[n-4], b[n-1], b[n-2], b[n-3]}: code state in bits 2:0, earlier bit in bit 3.
  function automatic logic [3:0] predecessor(input logic [3:0] state, input logic earlier);
    predecessor = {earlier, state[1], state[0], state[3]};
  endfunction

  function automatic logic [2:0] hypothesis(input logic [3:0] from, input logic bit_in);
    hypothesis = {from[2] ^ from[0] ^ from[3],
                  bit_in ^ from[2] ^ from[1] ^ from[0],
                  bit_in ^ from[1] ^ from[0]};
  endfunction

  // ISSUE TURN
  // Read commands are registered on even edges and write commands on odd
  // edges, so the SRAM samples reads on odd edges and writes on even ones.
  // Decisions are taken only in the cycle before an even edge.
  logic turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else begin
      turn <= !turn;
    end
  end

  // SCHEDULER
  logic [1:0]  op0_kind;
  logic [4:0]  op0_slot;
  logic [5:0]  op0_row;
  logic        op0_early;
  logic [3:0]  op0_start;
  logic [1:0]  op1_kind;
  logic [4:0]  op1_slot;
  logic [5:0]  op1_row;
  logic        op1_early;
  logic [3:0]  op1_start;
  logic [1:0]  op2_kind;
  logic [4:0]  op2_slot;
  logic [5:0]  op2_row;
  logic        op2_early;
  logic [3:0]  op2_start;
  logic [1:0]  op3_kind;
  logic [4:0]  op3_slot;
  logic [5:0]  op3_row;
  logic        op3_early;
  logic [3:0]  op3_start;
  logic [1:0]  op4_kind;
  logic [4:0]  op4_slot;
  logic [5:0]  op4_row;
  logic [3:0]  op4_start;
  logic [1:0]  op5_kind;
  logic [4:0]  op5_slot;
  logic [SLOTS-1:0] in_flight;   // slots of op1 and op3 in a decision cycle

  logic [SLOTS-1:0] init_request;
  logic             init_found;
  logic [4:0]       init_pick;
  logic             head_ready;
  logic [4:0]       pick_slot;
  logic [1:0]       pick_kind;
  logic [3:0]       pick_tail;
  logic [11:0]      pick_steps;

  // A slot decided at edge D writes at D+6, so the decisions at D+2 and D+4
  // must pass it over. Those two decisions find it in op1 and op3. Seeding
  // goes ahead of steps, lowest slot first.
  assign init_request = slot_init & ~in_flight;
  assign init_found = |init_request;

  always_comb begin
    init_pick = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (init_request[s] && ((init_request & ((SLOTS'(1) << s) - SLOTS'(1))) == '0)) begin
        init_pick = init_pick | 5'(s);
      end
    end
  end

  assign head_ready = metric_valid && !in_flight[metric_slot];
  assign pick_slot = init_found ? init_pick : metric_slot;
  assign pick_tail = slot_aa_tail[init_pick];   // used by seeding only
  assign pick_steps = slot_steps[pick_slot];

  always_comb begin
    if (!turn) begin
      pick_kind = OP_NONE;
    end else if (init_found) begin
      pick_kind = OP_INIT;
    end else if (!head_ready) begin
      pick_kind = OP_NONE;
    end else if (metric_stale || slot_halt[metric_slot]) begin
      pick_kind = OP_DISCARD;
    end else begin
      pick_kind = OP_STEP;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op0_kind <= OP_NONE;
      op0_slot <= '0;
      op0_row <= '0;
      op0_early <= 1'b0;
      op0_start <= '0;
      op1_kind <= OP_NONE;
      op1_slot <= '0;
      op1_row <= '0;
      op1_early <= 1'b0;
      op1_start <= '0;
      op2_kind <= OP_NONE;
      op2_slot <= '0;
      op2_row <= '0;
      op2_early <= 1'b0;
      op2_start <= '0;
      op3_kind <= OP_NONE;
      op3_slot <= '0;
      op3_row <= '0;
      op3_early <= 1'b0;
      op3_start <= '0;
      op4_kind <= OP_NONE;
      op4_slot <= '0;
      op4_row <= '0;
      op4_start <= '0;
      op5_kind <= OP_NONE;
      op5_slot <= '0;
      in_flight <= '0;
    end else begin
      op0_kind <= pick_kind;
      op0_slot <= pick_slot;
      op0_row <= pick_steps[5:0];
      op0_early <= !slot_block2[pick_slot] && (pick_steps < 12'd4);
      op0_start <= {pick_tail[0], pick_tail[3], pick_tail[2], pick_tail[1]};
      op1_kind <= op0_kind;
      op1_slot <= op0_slot;
      op1_row <= op0_row;
      op1_early <= op0_early;
      op1_start <= op0_start;
      op2_kind <= op1_kind;
      op2_slot <= op1_slot;
      op2_row <= op1_row;
      op2_early <= op1_early;
      op2_start <= op1_start;
      op3_kind <= op2_kind;
      op3_slot <= op2_slot;
      op3_row <= op2_row;
      op3_early <= op2_early;
      op3_start <= op2_start;
      op4_kind <= op3_kind;
      op4_slot <= op3_slot;
      op4_row <= op3_row;
      op4_start <= op3_start;
      op5_kind <= op4_kind;
      op5_slot <= op4_slot;
      in_flight <= '0;
      if (op0_kind != OP_NONE) begin
        in_flight[op0_slot] <= 1'b1;
      end
      if (op2_kind != OP_NONE) begin
        in_flight[op2_slot] <= 1'b1;
      end
    end
  end

  assign init_valid = (op0_kind == OP_INIT);
  assign init_slot = op0_slot;
  assign metric_pop = (op0_kind == OP_STEP) || (op0_kind == OP_DISCARD);
  assign step_valid = (op3_kind == OP_STEP);
  assign step_slot = op3_slot;
  assign plan_valid = (op3_kind == OP_STEP);
  assign plan_slot = op3_slot;
  assign plan_row = op3_row;

  // BRANCH METRIC HOLD
  // The step queue pops its head one edge after the decision. The metrics wait
  // here until the array register takes them with the path-metric word.
  logic [7:0][5:0] metric_hold;
  logic            hold_clock;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (op0_kind == OP_STEP),
    .test_enable (scan_en),
    .gclk        (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    metric_hold <= metric;
  end

  // PATH-METRIC READ REGISTER
  // Placed at the macro pins with no logic ahead of it, because the read
  // takes 75% of the period.
  logic [15:0][9:0] read_metric;
  logic             read_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (op1_kind == OP_STEP),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_metric <= {pm_rdata[2][39:0], pm_rdata[1][59:0], pm_rdata[0][59:0]};
  end

  // ARRAY REGISTERS
  // The metric word takes a whole cycle from the macro pins to the array.
  // Both predecessors of a state differ only in the previous coded bit, so
  // each unit compares hypotheses h and h^4 and eight differences cover all.
  logic [15:0][9:0] array_metric;
  logic [7:0][5:0]  branch;
  logic [7:0][6:0]  branch_delta;
  logic             array_clock;

  clock_gate u_array_gate (
    .clk         (clk),
    .enable      (op2_kind == OP_STEP),
    .test_enable (scan_en),
    .gclk        (array_clock)
  );

  always_ff @(posedge array_clock) begin
    array_metric <= read_metric;
    branch <= metric_hold;
    for (int h = 0; h < 8; h++) begin
      branch_delta[h] <= {1'b0, metric_hold[h]} - {1'b0, metric_hold[h ^ 4]};
    end
  end

  // ADD-COMPARE-SELECT
  logic [15:0][9:0] next_metric;
  logic [15:0]      decision;
  logic [15:0][9:0] difference;

  for (genvar u = 0; u < 16; u++) begin : g_acs
    localparam logic [3:0] FROM_A = predecessor(4'(u), 1'b0);
    localparam logic [3:0] FROM_B = predecessor(4'(u), 1'b1);
    localparam logic [2:0] HYP_A = hypothesis(FROM_A, u[2]);
    localparam logic [2:0] HYP_B = hypothesis(FROM_B, u[2]);

    acs_unit u_unit (
      .metric_a     (array_metric[FROM_A]),
      .metric_b     (array_metric[FROM_B]),
      .branch_a     (branch[HYP_A]),
      .branch_b     (branch[HYP_B]),
      .branch_delta (branch_delta[HYP_A]),
      .metric       (next_metric[u]),
      .decision     (decision[u]),
      .difference   (difference[u])
    );
  end

  // CANDIDATE SPREAD
  // A modular difference cannot show 512 itself, so the check holds the
  // candidates to the bound the design guarantees: 315 in steady state and
  // 508 in the first four steps after seeding. Any drift towards 512 trips it.
  for (genvar u = 0; u < 16; u++) begin : g_spread
    logic [9:0] magnitude;

    assign magnitude = difference[u][9] ? -difference[u] : difference[u];

    always @(posedge clk) begin
      if (rst_n && (op3_kind == OP_STEP)) begin
        assert (magnitude <= (op3_early ? 10'd508 : 10'd315))
          else $error("candidate spread %0d in add-compare-select unit %0d", magnitude, u);
      end
    end
  end

  // WRITE REGISTER
  logic [15:0][9:0] write_metric;
  logic [15:0]      write_decision;
  logic             write_clock;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (op3_kind == OP_STEP),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_metric <= next_metric;
    write_decision <= decision;
  end

  // SEED WORD
  logic [15:0][9:0] seed_metric;

  for (genvar u = 0; u < 16; u++) begin : g_seed
    assign seed_metric[u] = (op4_start == 4'(u)) ? 10'd0 : SEED_METRIC;
  end

  // STORE REGISTERS
  // Write data is registered again at the macro pins, so the word takes a
  // whole cycle back from the array. Two stages keep the write on an odd edge.
  logic [15:0][9:0] store_data;
  logic [15:0]      store_decision;
  logic             store_clock;
  logic             decision_clock;

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      ((op4_kind == OP_STEP) || (op4_kind == OP_INIT)),
    .test_enable (scan_en),
    .gclk        (store_clock)
  );

  always_ff @(posedge store_clock) begin
    store_data <= (op4_kind == OP_INIT) ? seed_metric : write_metric;
  end

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (op4_kind == OP_STEP),
    .test_enable (scan_en),
    .gclk        (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    store_decision <= write_decision;
  end

  // SRAM COMMANDS
  assign pm_wdata[0] = {4'b0, store_data[5:0]};
  assign pm_wdata[1] = {4'b0, store_data[11:6]};
  assign pm_wdata[2] = {24'b0, store_data[15:12]};
  assign dec_wdata = store_decision;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pm_enable <= 1'b0;
      pm_write <= 1'b0;
      pm_addr <= '0;
      dec_enable <= '0;
      dec_addr <= '0;
    end else if (turn) begin
      pm_enable <= (pick_kind == OP_STEP);
      pm_write <= 1'b0;
      pm_addr <= 6'(pick_slot);
      dec_enable <= '0;
    end else begin
      pm_enable <= (op4_kind == OP_STEP) || (op4_kind == OP_INIT);
      pm_write <= 1'b1;
      pm_addr <= 6'(op4_slot);
      for (int d = 0; d < NUM_DEC; d++) begin
        dec_enable[d] <= (op4_kind == OP_STEP) && (op4_slot[4:2] == 3'(d));
      end
      dec_addr <= {op4_slot[1:0], op4_row};
    end
  end

  // STEP EVENTS
  // The event is registered on the edge that the writes land. The write
  // register still holds this step's word until that edge.
  logic [9:0] state_gap;

  assign state_gap = write_metric[8] - write_metric[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_slot <= '0;
      event_best8 <= 1'b0;
    end else begin
      event_valid <= (op5_kind == OP_STEP);
      event_slot <= op5_slot;
      event_best8 <= state_gap[9];
    end
  end

endmodule
