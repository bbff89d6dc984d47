module pcl_pulse #(
  parameter int STATES_PER_DYE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic        sample_phase,
  input  logic        sample_init,
  input  logic [31:0] run_rdata,
  input  logic [51:0] amplitude,
  input  logic        best_valid,
  input  logic        best_init,
  input  logic [8:0]  best_well,
  input  logic [3:0]  best_state,
  input  logic [27:0] step,
  input  logic        frame_phase,
  output logic        run_write,
  output logic [8:0]  run_well,
  output logic [31:0] run_wdata,
  output logic        call_new,
  output logic [63:0] call_word,
  output logic        call_made
);

  // run state fields
  localparam int IN_PULSE = 31;
  localparam int DYE = 29;
  localparam int WIDTH = 21;
  localparam int SUM = 0;

  // the mean needs sixteen quotient bits in seven stages, and the first two
  // stages take three bits each
  localparam int FIRST = 3;
  localparam int LAST = 9;

  function automatic int top_bit(input int stage);
    return (stage <= 4) ? 18 - 3 * (stage - 2) : 9 - 2 * (stage - 5);
  endfunction

  function automatic int bit_count(input int stage);
    return (stage <= 4) ? 3 : 2;
  endfunction

  logic [LAST:1]            valid;
  // split for the simulator, which flags a vector whose entries load on
  // different gated clocks and also feed each other
  logic [LAST:2][31:0]      run /* verilator split_var */;
  logic [LAST-1:FIRST][7:0] remainder;
  logic [LAST:FIRST][15:0]  quotient;
  logic [51:0]              amplitude8;
  logic [51:0]              amplitude9;

  // unit clock gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = (sample_valid & sample_phase & !sample_init) | (|valid) | call_made | !rst_n;

  pcl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // stage valid bits, second-phase stepping samples only
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:1], sample_valid & sample_phase & !sample_init};
    end
  end

  // E2 run state
  logic [LAST:2] stage_clk;

  pcl_clock_gate u_e2_gate (
    .clk         (gated_clk),
    .enable      (valid[1] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[2])
  );

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      run[2] <= '0;
    end else begin
      run[2] <= run_rdata;
    end
  end

  // E3 to E9 mean divider, floor(8 * sum / width)
  for (genvar stage = FIRST; stage <= LAST; stage++) begin : divide
    localparam int TOP = top_bit(stage);
    localparam int COUNT = bit_count(stage);

    logic [7:0]  divisor;
    logic [23:0] dividend;
    logic [7:0]  remainder_in;
    logic [7:0]  remainder_out;
    logic [15:0] quotient_in;
    logic [15:0] quotient_out;

    assign divisor = run[stage-1][WIDTH +: 8];
    assign dividend = {run[stage-1][SUM +: 21], 3'b000};

    if (stage == FIRST) begin : head
      assign remainder_in = dividend[23:16];
      assign quotient_in = '0;
    end else begin : chain
      assign remainder_in = remainder[stage-1];
      assign quotient_in = quotient[stage-1];
    end

    // restoring steps
    always_comb begin
      logic [8:0] trial;
      remainder_out = remainder_in;
      quotient_out = quotient_in;
      for (int position = TOP; position > TOP - COUNT; position--) begin
        trial = {remainder_out, dividend[position]};
        if (trial >= {1'b0, divisor}) begin
          trial = trial - {1'b0, divisor};
          quotient_out[position] = 1'b1;
        end
        remainder_out = trial[7:0];
      end
    end

    pcl_clock_gate u_stage_gate (
      .clk         (gated_clk),
      .enable      (valid[stage-1] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage] or negedge rst_n) begin
      if (!rst_n) begin
        run[stage] <= '0;
        quotient[stage] <= '0;
      end else begin
        run[stage] <= run[stage-1];
        quotient[stage] <= quotient_out;
      end
    end

    if (stage < LAST) begin : carry
      always_ff @(posedge stage_clk[stage] or negedge rst_n) begin
        if (!rst_n) begin
          remainder[stage] <= '0;
        end else begin
          remainder[stage] <= remainder_out;
        end
      end
    end
  end

  // E8 and E9 step amplitudes, on the divider's stage gates
  always_ff @(posedge stage_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      amplitude8 <= '0;
    end else begin
      amplitude8 <= amplitude;
    end
  end

  always_ff @(posedge stage_clk[9] or negedge rst_n) begin
    if (!rst_n) begin
      amplitude9 <= '0;
    end else begin
      amplitude9 <= amplitude8;
    end
  end

  // pulse decision
  logic        in_pulse;
  logic [1:0]  dye;
  logic [7:0]  width;
  logic [20:0] sum;
  logic        best_baseline;
  logic [1:0]  best_dye;
  logic        same_dye;
  logic        full;
  logic        stepping;
  logic        extend;
  logic [12:0] best_amplitude;
  logic [27:0] start_step;

  assign in_pulse = run[LAST][IN_PULSE];
  assign dye = run[LAST][DYE +: 2];
  assign width = run[LAST][WIDTH +: 8];
  assign sum = run[LAST][SUM +: 21];

  assign best_baseline = best_state == 4'd0;
  assign best_dye = 2'((best_state - 4'd1) / 4'(STATES_PER_DYE));
  assign same_dye = !best_baseline & (best_dye == dye);
  assign full = width == 8'd255;
  assign stepping = best_valid & !best_init;
  assign extend = in_pulse & same_dye & !full;
  assign best_amplitude = amplitude9[13*best_dye +: 13];

  // the step counter moves on with the first phase-0 word, which can be taken
  // while the last phase-1 wells are still in flight, and this sample's step
  // is then one less
  assign start_step = step - 28'(width) - 28'(!frame_phase);

  assign call_new = stepping & in_pulse & !extend;
  assign call_word = {quotient[LAST], width, start_step, full & same_dye, dye, best_well};

  // E10 run state write
  assign run_write = best_valid;
  assign run_well = best_well;

  always_comb begin
    if (best_init | best_baseline) begin
      run_wdata = '0;
    end else if (extend) begin
      run_wdata = {1'b1, dye, width + 8'd1, sum + 21'(best_amplitude)};
    end else begin
      run_wdata = {1'b1, best_dye, 8'd1, 21'(best_amplitude)};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      call_made <= 1'b0;
    end else begin
      call_made <= call_new;
    end
  end

endmodule
