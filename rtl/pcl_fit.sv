module pcl_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic        sample_phase,
  input  logic        sample_init,
  input  logic [63:0] sig0_rdata,
  input  logic [63:0] sig1_rdata,
  input  logic [25:0] difference,
  input  logic [8:0]  stage_well,
  output logic        psum_request,
  output logic        psum_write,
  output logic [8:0]  psum_well,
  output logic [63:0] psum_wdata,
  input  logic [63:0] psum_rdata,
  output logic [63:0] first_partial,
  output logic [63:0] second_partial,
  output logic [51:0] amplitude
);

  logic        valid1;
  logic        phase1;
  logic        valid2;
  logic        phase2;
  logic [63:0] sig0_data;
  logic [63:0] sig1_data;
  logic        valid3;
  logic        phase3;
  logic [63:0] coefficient;
  logic        valid4;
  logic [63:0] partial4;
  logic        valid5;
  logic [63:0] partial5;
  logic        valid6;

  // unit clock gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = (sample_valid & !sample_init) | valid1 | valid2 | valid3 | valid4 | valid5 | valid6 | !rst_n;

  pcl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // stage valid bits, initialization samples excluded
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
    end else begin
      valid1 <= sample_valid & !sample_init;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3 & phase3;
      valid5 <= valid4;
      valid6 <= valid5;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase1 <= 1'b0;
      phase2 <= 1'b0;
      phase3 <= 1'b0;
    end else begin
      if (sample_valid & !sample_init) begin
        phase1 <= sample_phase;
      end
      if (valid1) begin
        phase2 <= phase1;
      end
      if (valid2) begin
        phase3 <= phase2;
      end
    end
  end

  // E2 signature read data, each half behind the gate of its phase
  logic signature0_clk;
  logic signature1_clk;

  pcl_clock_gate u_signature0_gate (
    .clk         (gated_clk),
    .enable      ((valid1 & !phase1) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (signature0_clk)
  );

  pcl_clock_gate u_signature1_gate (
    .clk         (gated_clk),
    .enable      ((valid1 & phase1) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (signature1_clk)
  );

  always_ff @(posedge signature0_clk or negedge rst_n) begin
    if (!rst_n) begin
      sig0_data <= '0;
    end else begin
      sig0_data <= sig0_rdata;
    end
  end

  always_ff @(posedge signature1_clk or negedge rst_n) begin
    if (!rst_n) begin
      sig1_data <= '0;
    end else begin
      sig1_data <= sig1_rdata;
    end
  end

  // E3 coefficients of the sample's phase
  logic e3_clk;

  pcl_clock_gate u_e3_gate (
    .clk         (gated_clk),
    .enable      (valid2 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge e3_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient <= '0;
    end else begin
      coefficient <= phase2 ? sig1_data : sig0_data;
    end
  end

  // dot products, rounded to partial sums
  logic [63:0] partial;

  for (genvar dye = 0; dye < 4; dye++) begin : dot_product
    logic signed [12:0] channel0;
    logic signed [12:0] channel1;
    logic signed [7:0]  weight0;
    logic signed [7:0]  weight1;
    logic signed [20:0] dot;

    assign channel0 = signed'(difference[12:0]);
    assign channel1 = signed'(difference[25:13]);
    assign weight0 = signed'(coefficient[16*dye +: 8]);
    assign weight1 = signed'(coefficient[16*dye+8 +: 8]);
    assign dot = channel0 * weight0 + channel1 * weight1 + 21'sd16;
    assign partial[16*dye +: 16] = dot[20:5];
  end

  // E5 partial sums, written in phase 0 and read in phase 1
  assign psum_request = valid3;
  assign psum_write = !phase3;
  assign psum_well = stage_well;
  assign psum_wdata = partial;

  // E4 and E5 second-phase partial sums
  logic e4_clk;
  logic e5_clk;

  pcl_clock_gate u_e4_gate (
    .clk         (gated_clk),
    .enable      ((valid3 & phase3) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  always_ff @(posedge e4_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial4 <= '0;
    end else begin
      partial4 <= partial;
    end
  end

  pcl_clock_gate u_e5_gate (
    .clk         (gated_clk),
    .enable      (valid4 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (e5_clk)
  );

  always_ff @(posedge e5_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial5 <= '0;
    end else begin
      partial5 <= partial4;
    end
  end

  // E6 partial sums of both phases
  logic e6_clk;

  pcl_clock_gate u_e6_gate (
    .clk         (gated_clk),
    .enable      (valid5 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (e6_clk)
  );

  always_ff @(posedge e6_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_partial <= '0;
      second_partial <= '0;
    end else begin
      first_partial <= psum_rdata;
      second_partial <= partial5;
    end
  end

  // E7 full fit as amplitude
  logic e7_clk;

  pcl_clock_gate u_e7_gate (
    .clk         (gated_clk),
    .enable      (valid6 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (e7_clk)
  );

  for (genvar dye = 0; dye < 4; dye++) begin : full_fit
    logic signed [16:0] fit;

    assign fit = signed'(first_partial[16*dye +: 16]) + signed'(second_partial[16*dye +: 16]);

    // the fit stays within 65,520, so the clamp at 8191 never binds and only
    // negative fits are clamped
    always_ff @(posedge e7_clk or negedge rst_n) begin
      if (!rst_n) begin
        amplitude[13*dye +: 13] <= '0;
      end else begin
        amplitude[13*dye +: 13] <= fit[16] ? 13'd0 : fit[15:3];
      end
    end
  end

endmodule
