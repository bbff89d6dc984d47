module pcl_emission (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] emit_bias,
  input  logic        stage_valid,
  input  logic        stage_phase,
  input  logic        stage_init,
  input  logic [8:0]  stage_well,
  output logic        read_request,
  output logic [8:0]  read_well,
  input  logic [31:0] norm_rdata,
  input  logic [63:0] first_partial,
  input  logic [63:0] second_partial,
  output logic        read_valid,
  output logic        step_valid,
  output logic        step_init,
  output logic [8:0]  step_well,
  output logic [47:0] score
);

  logic        valid4;
  logic        init4;
  logic [8:0]  well4;
  logic        valid5;
  logic        init5;
  logic [8:0]  well5;
  logic        valid6;
  logic        init6;
  logic [8:0]  well6;
  logic [31:0] gain;

  // unit clock gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = (stage_valid & stage_phase) | valid4 | valid5 | valid6 | step_valid | !rst_n;

  pcl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // E5 gain and metric reads
  assign read_request = stage_valid & stage_phase & !stage_init;
  assign read_well = stage_well;
  assign read_valid = valid5 & !init5;

  // second-phase stages
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      valid4 <= stage_valid & stage_phase;
      valid5 <= valid4;
      valid6 <= valid5;
      step_valid <= valid6;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      init4 <= 1'b0;
      init5 <= 1'b0;
      init6 <= 1'b0;
      step_init <= 1'b0;
    end else begin
      if (stage_valid & stage_phase) begin
        init4 <= stage_init;
      end
      if (valid4) begin
        init5 <= init4;
      end
      if (valid5) begin
        init6 <= init5;
      end
      if (valid6) begin
        step_init <= init6;
      end
    end
  end

  // wells, one gate for each stage
  logic e4_clk;
  logic e5_clk;
  logic e6_clk;
  logic e7_clk;

  pcl_clock_gate u_e4_gate (
    .clk         (gated_clk),
    .enable      ((stage_valid & stage_phase) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  pcl_clock_gate u_e5_gate (
    .clk         (gated_clk),
    .enable      (valid4 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (e5_clk)
  );

  pcl_clock_gate u_e6_gate (
    .clk         (gated_clk),
    .enable      (valid5 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (e6_clk)
  );

  pcl_clock_gate u_e7_gate (
    .clk         (gated_clk),
    .enable      (valid6 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (e7_clk)
  );

  always_ff @(posedge e4_clk or negedge rst_n) begin
    if (!rst_n) begin
      well4 <= '0;
    end else begin
      well4 <= stage_well;
    end
  end

  always_ff @(posedge e5_clk or negedge rst_n) begin
    if (!rst_n) begin
      well5 <= '0;
    end else begin
      well5 <= well4;
    end
  end

  always_ff @(posedge e6_clk or negedge rst_n) begin
    if (!rst_n) begin
      well6 <= '0;
    end else begin
      well6 <= well5;
    end
  end

  always_ff @(posedge e7_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_well <= '0;
    end else begin
      step_well <= well6;
    end
  end

  // E6 gains
  logic gain_clk;

  pcl_clock_gate u_gain_gate (
    .clk         (gated_clk),
    .enable      (read_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else begin
      gain <= norm_rdata;
    end
  end

  // E7 scores
  logic score_clk;

  pcl_clock_gate u_score_gate (
    .clk         (gated_clk),
    .enable      ((valid6 & !init6) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  for (genvar dye = 0; dye < 4; dye++) begin : dye_score
    logic signed [15:0] first;
    logic signed [15:0] second;
    logic signed [8:0]  weight;
    logic signed [25:0] bias;
    logic signed [25:0] product;
    logic signed [19:0] scaled;
    logic [11:0]        clamped;

    assign first = signed'(first_partial[16*dye +: 16]);
    assign second = signed'(second_partial[16*dye +: 16]);
    assign weight = signed'({1'b0, gain[8*dye +: 8]});
    assign bias = signed'({10'd0, emit_bias[8*dye +: 8], 8'd0});

    // the fit is distributed over the gain to keep its adder off this path,
    // and the bias is scaled by 256, which the shift by 6 turns into 4k
    assign product = first * weight + second * weight - bias;

    always_ff @(posedge score_clk or negedge rst_n) begin
      if (!rst_n) begin
        scaled <= '0;
      end else begin
        scaled <= product[25:6];
      end
    end

    // the clamp follows the E7 register and ends in the E8 cost adders of the HMM
    always_comb begin
      if (scaled < -20'sd2048) begin
        clamped = 12'h800;
      end else if (scaled > 20'sd2047) begin
        clamped = 12'h7ff;
      end else begin
        clamped = scaled[11:0];
      end
    end

    assign score[12*dye +: 12] = clamped;
  end

endmodule
