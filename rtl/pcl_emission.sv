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
      well4 <= '0;
      init5 <= 1'b0;
      well5 <= '0;
      init6 <= 1'b0;
      well6 <= '0;
      step_init <= 1'b0;
      step_well <= '0;
    end else begin
      if (stage_valid & stage_phase) begin
        init4 <= stage_init;
        well4 <= stage_well;
      end
      if (valid4) begin
        init5 <= init4;
        well5 <= well4;
      end
      if (valid5) begin
        init6 <= init5;
        well6 <= well5;
      end
      if (valid6) begin
        step_init <= init6;
        step_well <= well6;
      end
    end
  end

  // E6 gains
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else if (read_valid) begin
      gain <= norm_rdata;
    end
  end

  // E7 scores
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
    assign scaled = product[25:6];

    always_comb begin
      if (scaled < -20'sd2048) begin
        clamped = 12'h800;
      end else if (scaled > 20'sd2047) begin
        clamped = 12'h7ff;
      end else begin
        clamped = scaled[11:0];
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        score[12*dye +: 12] <= '0;
      end else if (valid6 & !init6) begin
        score[12*dye +: 12] <= clamped;
      end
    end
  end

endmodule
