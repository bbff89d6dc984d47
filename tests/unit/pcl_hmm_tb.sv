module pcl_hmm_tb #(
  parameter int STATES_PER_DYE = 2
);

  localparam int STATES = 1 + 4 * STATES_PER_DYE;
  localparam int METRIC_WORDS = (14 * STATES + 31) / 32;
  localparam int METRIC_BITS = 32 * METRIC_WORDS;
  localparam int PHASES = 12;
  localparam int PHASE_CYCLES = 4000;
  localparam int SATURATED = 16383;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [47:0] pen_enter;
  logic [11:0] pen_advance;
  logic [11:0] pen_stay;
  logic [11:0] pen_leave;
  logic [11:0] pen_switch;
  logic read_valid;
  logic [METRIC_BITS-1:0] metric_rdata;
  logic step_valid;
  logic step_init;
  logic [8:0] step_well;
  logic [47:0] score;
  logic best_valid;
  logic best_init;
  logic [8:0] best_well;
  logic [3:0] best_state;
  logic metric_write;
  logic [8:0] metric_addr;
  logic [METRIC_BITS-1:0] metric_wdata;

  pcl_hmm #(
    .STATES_PER_DYE (STATES_PER_DYE)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pen_enter    (pen_enter),
    .pen_advance  (pen_advance),
    .pen_stay     (pen_stay),
    .pen_leave    (pen_leave),
    .pen_switch   (pen_switch),
    .read_valid   (read_valid),
    .metric_rdata (metric_rdata),
    .step_valid   (step_valid),
    .step_init    (step_init),
    .step_well    (step_well),
    .score        (score),
    .best_valid   (best_valid),
    .best_init    (best_init),
    .best_well    (best_well),
    .best_state   (best_state),
    .metric_write (metric_write),
    .metric_addr  (metric_addr),
    .metric_wdata (metric_wdata)
  );

  real period_ns;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "needs +period_ns=NS, the core_clk period in ns");
    forever #(period_ns / 2) clk = ~clk;
  end

  // reference model
  function automatic int dye_of(int state);
    return (state - 1) / STATES_PER_DYE;
  endfunction

  function automatic int position_of(int state);
    return (state - 1) % STATES_PER_DYE;
  endfunction

  function automatic int penalty(int from, int to);
    if (from == 0 && to == 0) begin
      return 0;
    end
    if (from == 0 && position_of(to) == 0) begin
      return int'(pen_enter[12*dye_of(to) +: 12]);
    end
    if (from == 0) begin
      return -1;
    end
    if (to != 0 && dye_of(to) == dye_of(from) && position_of(to) == position_of(from) + 1) begin
      return int'(pen_advance);
    end
    if (position_of(from) != STATES_PER_DYE - 1) begin
      return -1;
    end
    if (to == from) begin
      return int'(pen_stay);
    end
    if (to == 0) begin
      return int'(pen_leave);
    end
    if (position_of(to) == 0 && dye_of(to) != dye_of(from)) begin
      return int'(pen_switch);
    end
    return -1;
  endfunction

  function automatic void reference(
    input  logic [METRIC_BITS-1:0] rdata,
    input  logic [47:0] scores,
    input  bit init,
    output int best,
    output logic [METRIC_BITS-1:0] wdata
  );
    int cost [STATES];
    int lowest;
    wdata = '0;
    best = 0;
    if (init) begin
      for (int state = 1; state < STATES; state++) begin
        wdata[14*state +: 14] = 14'(SATURATED);
      end
      return;
    end
    for (int to = 0; to < STATES; to++) begin
      int emission;
      cost[to] = 1 << 30;
      for (int from = 0; from < STATES; from++) begin
        int step_penalty;
        step_penalty = penalty(from, to);
        if (step_penalty >= 0 && int'(rdata[14*from +: 14]) + step_penalty < cost[to]) begin
          cost[to] = int'(rdata[14*from +: 14]) + step_penalty;
        end
      end
      emission = (to == 0) ? 0 : int'($signed(scores[12*dye_of(to) +: 12]));
      cost[to] = cost[to] - emission;
    end
    lowest = cost[0];
    for (int state = 1; state < STATES; state++) begin
      if (cost[state] < lowest) begin
        lowest = cost[state];
        best = state;
      end
    end
    for (int state = 0; state < STATES; state++) begin
      int value;
      value = cost[state] - lowest;
      if (value > SATURATED) begin
        value = SATURATED;
      end
      wdata[14*state +: 14] = 14'(value);
    end
  endfunction

  // stimulus
  function automatic logic [11:0] random_penalty(int mode);
    case (mode)
      0: return 12'd0;
      1: return 12'd4095;
      2: return 12'($urandom_range(15));
      default: begin
        case ($urandom_range(3))
          0: return 12'd0;
          1: return 12'd4095;
          default: return 12'($urandom);
        endcase
      end
    endcase
  endfunction

  function automatic logic [METRIC_BITS-1:0] random_metrics();
    logic [METRIC_BITS-1:0] words;
    int mode;
    for (int word = 0; word < METRIC_WORDS; word++) begin
      words[32*word +: 32] = $urandom;
    end
    mode = $urandom_range(7);
    for (int state = 0; state < STATES; state++) begin
      int value;
      case (mode)
        0: value = 0;
        1: value = SATURATED;
        2: value = $urandom_range(3);
        3: value = ($urandom_range(1) == 0) ? SATURATED : $urandom_range(4095);
        default: begin
          case ($urandom_range(5))
            0: value = 0;
            1: value = SATURATED;
            2: value = $urandom_range(20);
            default: value = $urandom_range(SATURATED);
          endcase
        end
      endcase
      words[14*state +: 14] = 14'(value);
    end
    return words;
  endfunction

  function automatic logic [47:0] random_scores();
    logic [47:0] scores;
    logic [11:0] common;
    common = 12'($urandom);
    for (int dye = 0; dye < 4; dye++) begin
      case ($urandom_range(6))
        0: scores[12*dye +: 12] = 12'h800;
        1: scores[12*dye +: 12] = 12'h7ff;
        2: scores[12*dye +: 12] = 12'h000;
        3: scores[12*dye +: 12] = common;
        4: scores[12*dye +: 12] = 12'($signed($urandom_range(20)) - 10);
        default: scores[12*dye +: 12] = 12'($urandom);
      endcase
    end
    return scores;
  endfunction

  // schedule of one phase, indexed by the cycle in which step_valid is driven
  bit planned [PHASE_CYCLES];
  bit planned_init [PHASE_CYCLES];
  logic [8:0] planned_well [PHASE_CYCLES];
  logic [METRIC_BITS-1:0] planned_rdata [PHASE_CYCLES];
  logic [47:0] planned_score [PHASE_CYCLES];
  int expected_best [PHASE_CYCLES];
  logic [METRIC_BITS-1:0] expected_wdata [PHASE_CYCLES];

  int errors = 0;
  int checked = 0;

  task automatic report(string what, int cycle, longint actual, longint expected);
    errors++;
    if (errors <= 10) begin
      $display("mismatch %s at cycle %0d: got %0h, expected %0h", what, cycle, actual, expected);
    end
  endtask

  task automatic check_outputs(int cycle);
    int step;
    bit expect_valid;
    step = cycle - 2;
    expect_valid = (step >= 0) && planned[step];
    if (best_valid !== expect_valid) begin
      report("best_valid", cycle, longint'(best_valid), longint'(expect_valid));
    end
    if (metric_write !== expect_valid) begin
      report("metric_write", cycle, longint'(metric_write), longint'(expect_valid));
    end
    if (expect_valid) begin
      checked++;
      if (best_init !== planned_init[step]) begin
        report("best_init", cycle, longint'(best_init), longint'(planned_init[step]));
      end
      if (best_well !== planned_well[step]) begin
        report("best_well", cycle, longint'(best_well), longint'(planned_well[step]));
      end
      if (metric_addr !== planned_well[step]) begin
        report("metric_addr", cycle, longint'(metric_addr), longint'(planned_well[step]));
      end
      if (int'(best_state) != expected_best[step]) begin
        report("best_state", cycle, longint'(best_state), longint'(expected_best[step]));
      end
      if (metric_wdata !== expected_wdata[step]) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch metric_wdata at cycle %0d: got %h, expected %h", cycle, metric_wdata, expected_wdata[step]);
        end
      end
    end
  endtask

  task automatic drive_inputs(int cycle);
    int read_step;
    read_step = cycle + 2;
    read_valid = (read_step < PHASE_CYCLES) && planned[read_step] && !planned_init[read_step];
    metric_rdata = read_valid ? planned_rdata[read_step] : random_metrics();
    step_valid = planned[cycle];
    step_init = step_valid ? planned_init[cycle] : 1'($urandom);
    step_well = step_valid ? planned_well[cycle] : 9'($urandom);
    score = step_valid ? planned_score[cycle] : random_scores();
  endtask

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    read_valid = 1'b0;
    step_valid = 1'b0;
    step_init = 1'b0;
    step_well = '0;
    metric_rdata = '0;
    score = '0;
    pen_enter = '0;
    pen_advance = '0;
    pen_stay = '0;
    pen_leave = '0;
    pen_switch = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      int density;
      int mode;

      // penalties change only while nothing is in flight
      mode = phase % 4;
      for (int dye = 0; dye < 4; dye++) begin
        pen_enter[12*dye +: 12] = random_penalty(mode);
      end
      pen_advance = random_penalty(mode);
      pen_stay = random_penalty(mode);
      pen_leave = random_penalty(mode);
      pen_switch = random_penalty(mode);
      scan_en = (phase % 5 == 4);
      case (phase % 3)
        0: density = 100;
        1: density = 60;
        default: density = 15;
      endcase

      for (int cycle = 0; cycle < PHASE_CYCLES; cycle++) begin
        planned[cycle] = (cycle >= 2) && (cycle < PHASE_CYCLES - 4) && ($urandom_range(99) < density);
        planned_init[cycle] = planned[cycle] && ($urandom_range(9) == 0);
        planned_well[cycle] = 9'($urandom);
        planned_rdata[cycle] = random_metrics();
        planned_score[cycle] = random_scores();
        reference(planned_rdata[cycle], planned_score[cycle], planned_init[cycle], expected_best[cycle], expected_wdata[cycle]);
      end

      for (int cycle = 0; cycle < PHASE_CYCLES; cycle++) begin
        @(negedge clk);
        check_outputs(cycle);
        drive_inputs(cycle);
      end
    end

    $display("checked %0d steps, %0d errors", checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
