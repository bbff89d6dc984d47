module pcl_well_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_run,
  input  logic        frame_valid,
  input  logic [31:0] frame_data,
  output logic [8:0]  lookup_well,
  input  logic        lookup_active,
  input  logic        first_active,
  output logic        running,
  output logic [2:0]  frame_error,
  output logic        word_taken,
  output logic [27:0] step,
  output logic        frame_phase,
  output logic [1:0]  phase_read,
  output logic        run_read,
  output logic [8:0]  read_well,
  output logic        sample_valid,
  output logic        sample_phase,
  output logic        sample_init,
  output logic [8:0]  sample_well,
  output logic [23:0] sample_data
);

  // a word spends eleven edges in the pipeline after the one that takes it
  localparam logic [3:0] DRAIN_CYCLES = 4'd11;

  logic        run_seen;
  logic        armed;
  logic        taking;
  logic [3:0]  drain_count;
  logic [8:0]  expected_well;
  logic [8:0]  next_well;
  logic        expected_active;
  logic        init_step;
  logic [5:0]  frame_sequence;

  logic        in_flight;
  logic        first_well;
  logic        expected_phase;
  logic [5:0]  expected_sequence;
  logic        word_mark;
  logic        word_phase;
  logic [5:0]  word_sequence;
  logic        checking;
  logic [2:0]  word_error;
  logic        start;
  logic        take;
  logic        word_init;
  logic        word_active;
  logic        read_enable;
  logic        capture;

  // unit clock gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = (frame_valid & cfg_run) | (cfg_run ^ run_seen) | in_flight | (|frame_error) | !rst_n;

  pcl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // expected word
  assign in_flight = drain_count != 4'd0;
  assign first_well = expected_well == 9'd0;
  assign expected_phase = frame_phase ^ first_well;
  assign expected_sequence = frame_sequence + 6'(first_well);

  assign word_mark = frame_data[24];
  assign word_phase = frame_data[25];
  assign word_sequence = frame_data[31:26];

  // framing checks
  assign checking = frame_valid & cfg_run & taking;
  assign word_error[0] = word_mark != first_well;
  assign word_error[1] = word_phase != expected_phase;
  assign word_error[2] = word_sequence != expected_sequence;

  assign start = frame_valid & cfg_run & armed & !in_flight & word_mark & !word_phase;
  assign take = start | (checking & !(|word_error));

  assign word_init = !taking | (init_step & !(first_well & frame_phase));
  assign word_active = taking ? expected_active : first_active;

  // E1 reads, kept to one gate behind frame_valid
  assign read_enable = taking & cfg_run & expected_active & !word_init;
  assign phase_read[0] = frame_valid & (read_enable & !expected_phase);
  assign phase_read[1] = frame_valid & (read_enable & expected_phase);
  assign run_read = frame_valid & read_enable;
  assign read_well = expected_well;

  // the E0 data registers load on any word that could be taken and only
  // sample_valid waits for the framing checks, which keeps them off the enables
  assign capture = frame_valid & (cfg_run & word_active & (taking | (armed & !in_flight)));

  assign lookup_well = next_well;
  assign running = cfg_run | in_flight;

  // run control
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
      armed <= 1'b0;
      taking <= 1'b0;
      drain_count <= '0;
    end else begin
      run_seen <= cfg_run;
      armed <= cfg_run & (armed | !run_seen) & !start;
      taking <= cfg_run & (start | (taking & !(frame_valid & |word_error)));
      if (take) begin
        drain_count <= DRAIN_CYCLES;
      end else if (in_flight) begin
        drain_count <= drain_count - 4'd1;
      end
    end
  end

  // well counter and active flag (E-1), with the lookup index in a register
  // of its own to keep an incrementer off the map's select tree
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_well <= '0;
      next_well <= 9'd1;
      expected_active <= 1'b0;
    end else if (take) begin
      expected_well <= next_well;
      next_well <= next_well + 9'd1;
      expected_active <= lookup_active;
    end else if (!taking) begin
      expected_well <= '0;
      next_well <= 9'd1;
    end
  end

  // frame and step tracking
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_step <= 1'b0;
      step <= '0;
      frame_phase <= 1'b0;
      frame_sequence <= '0;
    end else if (take) begin
      init_step <= word_init;
      if (first_well) begin
        if (word_init) begin
          step <= '0;
        end else if (frame_phase) begin
          step <= step + 28'd1;
        end
        frame_phase <= word_phase;
        frame_sequence <= word_sequence;
      end
    end
  end

  // status pulses
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= '0;
      word_taken <= 1'b0;
    end else begin
      frame_error <= word_error & {3{checking}};
      word_taken <= take;
    end
  end

  // E0 sample
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= take & word_active;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_phase <= 1'b0;
      sample_init <= 1'b0;
      sample_well <= '0;
      sample_data <= '0;
    end else if (capture) begin
      sample_phase <= word_phase;
      sample_init <= word_init;
      sample_well <= expected_well;
      sample_data <= frame_data[23:0];
    end
  end

endmodule
