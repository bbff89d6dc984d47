module pcl_hmm #(
  parameter int STATES_PER_DYE = 2,
  localparam int METRIC_WORDS = (14 * (1 + 4 * STATES_PER_DYE) + 31) / 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [47:0]                   pen_enter,
  input  logic [11:0]                   pen_advance,
  input  logic [11:0]                   pen_stay,
  input  logic [11:0]                   pen_leave,
  input  logic [11:0]                   pen_switch,
  input  logic                          read_valid,
  input  logic [32*METRIC_WORDS-1:0]    metric_rdata,
  input  logic                          step_valid,
  input  logic                          step_init,
  input  logic [8:0]                    step_well,
  input  logic [47:0]                   score,
  output logic                          best_valid,
  output logic                          best_init,
  output logic [8:0]                    best_well,
  output logic [3:0]                    best_state,
  output logic                          metric_write,
  output logic [8:0]                    metric_addr,
  output logic [32*METRIC_WORDS-1:0]    metric_wdata
);

  localparam int STATES = 1 + 4 * STATES_PER_DYE;
  localparam int DISTANCE_BITS = 14;
  localparam int COST_BITS = 15;
  localparam int ENTRY_BITS = COST_BITS + 4;
  localparam logic [DISTANCE_BITS-1:0] SATURATED = '1;

  // Costs carry an offset of 2047 so that they stay unsigned. A dye state adds
  // 2047 minus its score, which is the score with its eleven low bits inverted.
  localparam logic [COST_BITS-1:0] BASELINE_OFFSET = 15'd2047;

  function automatic logic [COST_BITS-1:0] minimum(
    input logic [COST_BITS-1:0] first,
    input logic [COST_BITS-1:0] second
  );
    return (second < first) ? second : first;
  endfunction

  // Every pair is compared at once and the entry that beats all others is
  // selected, which takes one compare level instead of two. Ties go to the
  // earlier entry.
  function automatic logic [ENTRY_BITS-1:0] lowest_of_four(
    input logic [3:0][ENTRY_BITS-1:0] entry
  );
    logic [3:0][3:0] below;
    logic wins;
    logic [ENTRY_BITS-1:0] chosen;

    below = '0;
    for (int later = 1; later < 4; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        below[later][earlier] = entry[later][ENTRY_BITS-1:4] < entry[earlier][ENTRY_BITS-1:4];
      end
    end

    chosen = '0;
    for (int member = 0; member < 4; member++) begin
      wins = 1'b1;
      for (int other = 0; other < member; other++) begin
        wins = wins & below[member][other];
      end
      for (int other = member + 1; other < 4; other++) begin
        wins = wins & !below[other][member];
      end
      chosen = chosen | (wins ? entry[member] : '0);
    end

    return chosen;
  endfunction

  logic gate_enable;
  logic gated_clk;
  logic read_data_valid;
  logic cost_valid;

  // unit clock gate
  assign gate_enable = read_valid | read_data_valid | step_valid | cost_valid | best_valid | !rst_n;

  pcl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // E6 metric read data
  logic [STATES-1:0][DISTANCE_BITS-1:0] distance;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_valid;
    end
  end

  logic e6_clk;

  pcl_clock_gate u_e6_gate (
    .clk         (gated_clk),
    .enable      (read_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (e6_clk)
  );

  always_ff @(posedge e6_clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
    end else begin
      distance <= metric_rdata[DISTANCE_BITS*STATES-1:0];
    end
  end

  // lowest last state distances
  logic [3:0][DISTANCE_BITS-1:0] last_distance;
  logic [DISTANCE_BITS-1:0] low_pair_last;
  logic [DISTANCE_BITS-1:0] high_pair_last;
  logic [DISTANCE_BITS-1:0] any_last;
  logic [3:0][DISTANCE_BITS-1:0] other_last;

  for (genvar dye = 0; dye < 4; dye++) begin : last_state
    assign last_distance[dye] = distance[STATES_PER_DYE*(dye+1)];
  end

  assign low_pair_last = (last_distance[1] < last_distance[0]) ? last_distance[1] : last_distance[0];
  assign high_pair_last = (last_distance[3] < last_distance[2]) ? last_distance[3] : last_distance[2];
  assign any_last = (high_pair_last < low_pair_last) ? high_pair_last : low_pair_last;
  assign other_last[0] = (high_pair_last < last_distance[1]) ? high_pair_last : last_distance[1];
  assign other_last[1] = (high_pair_last < last_distance[0]) ? high_pair_last : last_distance[0];
  assign other_last[2] = (last_distance[3] < low_pair_last) ? last_distance[3] : low_pair_last;
  assign other_last[3] = (last_distance[2] < low_pair_last) ? last_distance[2] : low_pair_last;

  // E7 transition sums, E8 costs
  logic [STATES-1:0][COST_BITS-1:0] path_cost;
  logic [STATES-1:0][COST_BITS-1:0] cost_next;
  logic e7_clk;

  pcl_clock_gate u_e7_gate (
    .clk         (gated_clk),
    .enable      (read_data_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (e7_clk)
  );

  for (genvar state = 0; state < STATES; state++) begin : state_path
    if (state == 0) begin : baseline
      logic [COST_BITS-1:0] hold_sum;
      logic [COST_BITS-1:0] leave_sum;

      always_ff @(posedge e7_clk or negedge rst_n) begin
        if (!rst_n) begin
          hold_sum <= '0;
          leave_sum <= '0;
        end else begin
          hold_sum <= COST_BITS'(distance[0]);
          leave_sum <= COST_BITS'(any_last) + COST_BITS'(pen_leave);
        end
      end

      assign path_cost[state] = minimum(hold_sum, leave_sum);
      assign cost_next[state] = step_init ? '0 : path_cost[state] + BASELINE_OFFSET;
    end else begin : dye_state
      localparam int DYE = (state - 1) / STATES_PER_DYE;
      localparam int POSITION = (state - 1) % STATES_PER_DYE;

      logic [COST_BITS-1:0] entry_cost;
      logic [COST_BITS-1:0] emission_offset;

      if (POSITION == 0) begin : start
        logic [COST_BITS-1:0] enter_sum;
        logic [COST_BITS-1:0] switch_sum;

        always_ff @(posedge e7_clk or negedge rst_n) begin
          if (!rst_n) begin
            enter_sum <= '0;
            switch_sum <= '0;
          end else begin
            enter_sum <= COST_BITS'(distance[0]) + COST_BITS'(pen_enter[12*DYE +: 12]);
            switch_sum <= COST_BITS'(other_last[DYE]) + COST_BITS'(pen_switch);
          end
        end

        assign entry_cost = minimum(enter_sum, switch_sum);
      end else begin : advance
        logic [COST_BITS-1:0] advance_sum;

        always_ff @(posedge e7_clk or negedge rst_n) begin
          if (!rst_n) begin
            advance_sum <= '0;
          end else begin
            advance_sum <= COST_BITS'(distance[state-1]) + COST_BITS'(pen_advance);
          end
        end

        assign entry_cost = advance_sum;
      end

      if (POSITION == STATES_PER_DYE - 1) begin : last
        logic [COST_BITS-1:0] stay_sum;

        always_ff @(posedge e7_clk or negedge rst_n) begin
          if (!rst_n) begin
            stay_sum <= '0;
          end else begin
            stay_sum <= COST_BITS'(distance[state]) + COST_BITS'(pen_stay);
          end
        end

        assign path_cost[state] = minimum(entry_cost, stay_sum);
      end else begin : inner
        assign path_cost[state] = entry_cost;
      end

      assign emission_offset = COST_BITS'({score[12*DYE+11], ~score[12*DYE +: 11]});
      assign cost_next[state] = step_init ? COST_BITS'(SATURATED) : path_cost[state] + emission_offset;
    end
  end

  logic [STATES-1:0][COST_BITS-1:0] cost;
  logic cost_init;
  logic [8:0] cost_well;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= step_valid;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_init <= 1'b0;
    end else if (step_valid) begin
      cost_init <= step_init;
    end
  end

  logic e8_clk;

  pcl_clock_gate u_e8_gate (
    .clk         (gated_clk),
    .enable      (step_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (e8_clk)
  );

  always_ff @(posedge e8_clk or negedge rst_n) begin
    if (!rst_n) begin
      cost <= '0;
      cost_well <= '0;
    end else begin
      cost <= cost_next;
      cost_well <= step_well;
    end
  end

  // best state in two rounds of four
  logic [15:0][ENTRY_BITS-1:0] candidate;
  logic [3:0][ENTRY_BITS-1:0] finalist;
  logic [ENTRY_BITS-1:0] winner;

  // Unused candidates hold the largest cost, which no state reaches.
  always_comb begin
    candidate = '1;
    for (int state = 0; state < STATES; state++) begin
      candidate[state] = {cost[state], 4'(state)};
    end
    for (int group = 0; group < 4; group++) begin
      finalist[group] = lowest_of_four(candidate[4*group +: 4]);
    end
    winner = lowest_of_four(finalist);
  end

  // E9 best state and carried costs
  logic [STATES-1:0][COST_BITS-1:0] metric_cost;
  logic [COST_BITS-1:0] best_cost;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= cost_valid;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_init <= 1'b0;
    end else if (cost_valid) begin
      best_init <= cost_init;
    end
  end

  logic e9_clk;

  pcl_clock_gate u_e9_gate (
    .clk         (gated_clk),
    .enable      (cost_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (e9_clk)
  );

  always_ff @(posedge e9_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_well <= '0;
      best_state <= '0;
      best_cost <= '0;
      metric_cost <= '0;
    end else begin
      best_well <= cost_well;
      best_state <= winner[3:0];
      best_cost <= winner[ENTRY_BITS-1:4];
      metric_cost <= cost;
    end
  end

  // normalized metrics
  logic [STATES-1:0][DISTANCE_BITS-1:0] distance_next;

  for (genvar state = 0; state < STATES; state++) begin : normalize
    logic [COST_BITS-1:0] difference;

    assign difference = metric_cost[state] - best_cost;
    assign distance_next[state] = difference[COST_BITS-1] ? SATURATED : difference[DISTANCE_BITS-1:0];
  end

  assign metric_write = best_valid;
  assign metric_addr = best_well;
  assign metric_wdata = (32*METRIC_WORDS)'(distance_next);

endmodule
