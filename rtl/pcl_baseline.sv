module pcl_baseline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  base_shift,
  input  logic        sample_valid,
  input  logic        sample_phase,
  input  logic        sample_init,
  input  logic [8:0]  sample_well,
  input  logic [23:0] sample_data,
  input  logic [31:0] base0_rdata,
  input  logic [31:0] base1_rdata,
  input  logic        run_in_pulse,
  output logic [1:0]  base_write,
  output logic [8:0]  write_well,
  output logic [31:0] write_data,
  output logic        stage_valid,
  output logic        stage_phase,
  output logic        stage_init,
  output logic [8:0]  stage_well,
  output logic [25:0] difference
);

  logic        valid1;
  logic        phase1;
  logic        init1;
  logic [8:0]  well1;
  logic [23:0] data1;

  logic        valid2;
  logic        phase2;
  logic        init2;
  logic [8:0]  well2;
  logic [23:0] data2;
  logic [31:0] base0_data;
  logic [31:0] base1_data;
  logic        hold2;

  logic [31:0] new_base;

  // unit clock gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = sample_valid | valid1 | valid2 | stage_valid | !rst_n;

  pcl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // E1 sample
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      valid1 <= sample_valid;
      valid2 <= valid1;
      stage_valid <= valid2;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase1 <= 1'b0;
      init1 <= 1'b0;
    end else if (sample_valid) begin
      phase1 <= sample_phase;
      init1 <= sample_init;
    end
  end

  logic e1_clk;

  pcl_clock_gate u_e1_gate (
    .clk         (gated_clk),
    .enable      (sample_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge e1_clk or negedge rst_n) begin
    if (!rst_n) begin
      well1 <= '0;
      data1 <= '0;
    end else begin
      well1 <= sample_well;
      data1 <= sample_data;
    end
  end

  // E2 read data
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase2 <= 1'b0;
      init2 <= 1'b0;
    end else if (valid1) begin
      phase2 <= phase1;
      init2 <= init1;
    end
  end

  logic e2_clk;

  pcl_clock_gate u_e2_gate (
    .clk         (gated_clk),
    .enable      (valid1 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  // the hold flag is a single bit, so it keeps its select on initialization
  // words instead of taking a gate of its own
  always_ff @(posedge e2_clk or negedge rst_n) begin
    if (!rst_n) begin
      well2 <= '0;
      data2 <= '0;
      hold2 <= 1'b0;
    end else begin
      well2 <= well1;
      data2 <= data1;
      if (!init1) begin
        hold2 <= run_in_pulse;
      end
    end
  end

  // baselines, each behind the gate of its phase
  logic baseline0_clk;
  logic baseline1_clk;

  pcl_clock_gate u_baseline0_gate (
    .clk         (gated_clk),
    .enable      ((valid1 & !init1 & !phase1) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (baseline0_clk)
  );

  pcl_clock_gate u_baseline1_gate (
    .clk         (gated_clk),
    .enable      ((valid1 & !init1 & phase1) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (baseline1_clk)
  );

  always_ff @(posedge baseline0_clk or negedge rst_n) begin
    if (!rst_n) begin
      base0_data <= '0;
    end else begin
      base0_data <= base0_rdata;
    end
  end

  always_ff @(posedge baseline1_clk or negedge rst_n) begin
    if (!rst_n) begin
      base1_data <= '0;
    end else begin
      base1_data <= base1_rdata;
    end
  end

  // difference and tracking per channel
  logic [31:0] base;

  assign base = phase2 ? base1_data : base0_data;

  for (genvar channel = 0; channel < 2; channel++) begin : channel_update
    logic [11:0] value;
    logic [15:0] stored;
    logic [15:0] target;
    logic signed [16:0] error;
    logic [15:0]        correction;

    assign value = data2[12*channel +: 12];
    assign stored = base[16*channel +: 16];
    assign target = {value, 4'b0000};
    assign error = signed'({1'b0, target}) - signed'({1'b0, stored});
    assign correction = 16'(error >>> base_shift);

    always_comb begin
      if (init2) begin
        new_base[16*channel +: 16] = target;
      end else if (hold2) begin
        new_base[16*channel +: 16] = stored;
      end else begin
        new_base[16*channel +: 16] = stored + correction;
      end
    end
  end

  // E3 difference and new baseline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_phase <= 1'b0;
      stage_init <= 1'b0;
    end else if (valid2) begin
      stage_phase <= phase2;
      stage_init <= init2;
    end
  end

  logic e3_clk;

  pcl_clock_gate u_e3_gate (
    .clk         (gated_clk),
    .enable      (valid2 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge e3_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_well <= '0;
      difference <= '0;
      write_data <= '0;
    end else begin
      stage_well <= well2;
      difference[12:0] <= {1'b0, data2[11:0]} - {1'b0, base[15:4]};
      difference[25:13] <= {1'b0, data2[23:12]} - {1'b0, base[31:20]};
      write_data <= new_base;
    end
  end

  // E5 baseline write
  assign base_write[0] = stage_valid & !stage_phase;
  assign base_write[1] = stage_valid & stage_phase;
  assign write_well = stage_well;

endmodule
