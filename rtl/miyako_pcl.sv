module miyako_pcl #(
  parameter int STATES_PER_DYE = 2,
  localparam int METRIC_WORDS = (14 * (1 + 4 * STATES_PER_DYE) + 31) / 32,
  localparam int MACROS = 7 + METRIC_WORDS
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        frame_valid,
  input  logic [31:0] frame_data,
  output logic        call_valid,
  output logic [63:0] call_data,
  input  logic        call_ready,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [13:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        bist_mode,
  output logic        bist_done,
  output logic        bist_fail
);

  // resets and test
  logic core_reset_n;
  logic core_reset_early_n;
  logic axi_reset_n;

  pcl_test_ctrl u_test_ctrl (
    .core_clk           (core_clk),
    .axi_clk            (axi_clk),
    .core_rst_n         (core_rst_n),
    .axi_rst_n          (axi_rst_n),
    .test_mode          (test_mode),
    .core_reset_n       (core_reset_n),
    .core_reset_early_n (core_reset_early_n),
    .axi_reset_n        (axi_reset_n),
    .scan_out           (scan_out)
  );

  // register access
  logic        req;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        core_bist_done;
  logic        core_bist_fail;

  pcl_axi_slave u_axi_slave (
    .axi_clk        (axi_clk),
    .rst_n          (axi_reset_n),
    .scan_en        (scan_en),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .core_reset_n   (core_reset_n),
    .core_early_n   (core_reset_early_n),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack            (ack),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata),
    .core_bist_done (core_bist_done),
    .core_bist_fail (core_bist_fail),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  logic        cfg_run;
  logic [3:0]  cfg_base_shift;
  logic [47:0] cfg_pen_enter;
  logic [11:0] cfg_pen_advance;
  logic [11:0] cfg_pen_stay;
  logic [11:0] cfg_pen_leave;
  logic [11:0] cfg_pen_switch;
  logic [31:0] cfg_emit_bias;
  logic        running;
  logic [2:0]  frame_error;
  logic        word_taken;
  logic        call_made;
  logic        call_dropped;
  logic        peak_clear;
  logic [4:0]  queue_peak;
  logic [27:0] step;
  logic        map_write;
  logic [3:0]  map_index;
  logic [31:0] map_wdata;
  logic [3:0]  map_wstrb;
  logic [31:0] map_rdata;
  logic        sig0_req;
  logic        sig1_req;
  logic        norm_req;
  logic        engine_write;
  logic [8:0]  engine_addr;
  logic [63:0] engine_wdata;
  logic [63:0] sig0_rdata;
  logic [63:0] sig1_rdata;
  logic [31:0] norm_rdata;
  logic        bist_start;
  logic        bist_invert;
  logic        bist_active;
  logic [MACROS-1:0] bist_fail_map;
  logic [1:0]  phase_read;
  logic        norm_read;

  pcl_regs #(
    .STATES_PER_DYE (STATES_PER_DYE),
    .MACROS         (MACROS)
  ) u_regs (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .axi_reset_n     (axi_reset_n),
    .scan_en         (scan_en),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .ack             (ack),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata),
    .bist_mode       (bist_mode),
    .cfg_run         (cfg_run),
    .cfg_base_shift  (cfg_base_shift),
    .cfg_pen_enter   (cfg_pen_enter),
    .cfg_pen_advance (cfg_pen_advance),
    .cfg_pen_stay    (cfg_pen_stay),
    .cfg_pen_leave   (cfg_pen_leave),
    .cfg_pen_switch  (cfg_pen_switch),
    .cfg_emit_bias   (cfg_emit_bias),
    .running         (running),
    .frame_error     (frame_error),
    .word_taken      (word_taken),
    .call_made       (call_made),
    .call_dropped    (call_dropped),
    .step            (step),
    .queue_peak      (queue_peak),
    .peak_clear      (peak_clear),
    .map_write       (map_write),
    .map_index       (map_index),
    .map_wdata       (map_wdata),
    .map_wstrb       (map_wstrb),
    .map_rdata       (map_rdata),
    .sig0_busy       (phase_read[0]),
    .sig1_busy       (phase_read[1]),
    .norm_busy       (norm_read),
    .sig0_req        (sig0_req),
    .sig1_req        (sig1_req),
    .norm_req        (norm_req),
    .engine_write    (engine_write),
    .engine_addr     (engine_addr),
    .engine_wdata    (engine_wdata),
    .sig0_rdata      (sig0_rdata),
    .sig1_rdata      (sig1_rdata),
    .norm_rdata      (norm_rdata),
    .bist_start      (bist_start),
    .bist_invert     (bist_invert),
    .bist_done       (core_bist_done),
    .bist_fail       (core_bist_fail),
    .bist_active     (bist_active),
    .bist_fail_map   (bist_fail_map)
  );

  // memory BIST
  logic [16:0]       bist_command;
  logic [MACROS-1:0] macro_fail;

  pcl_mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .bist_mode    (bist_mode),
    .start        (bist_start),
    .invert       (bist_invert),
    .bist_command (bist_command),
    .fails        (macro_fail),
    .active       (bist_active),
    .done         (core_bist_done),
    .fail         (core_bist_fail),
    .fail_map     (bist_fail_map)
  );

  // well sequencer and active map
  logic [8:0]  lookup_well;
  logic        lookup_active;
  logic        first_active;
  logic        frame_phase;
  logic        run_read;
  logic [8:0]  read_well;
  logic        sample_valid;
  logic        sample_phase;
  logic        sample_init;
  logic [8:0]  sample_well;
  logic [23:0] sample_data;

  pcl_well_seq u_well_seq (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .cfg_run       (cfg_run),
    .frame_valid   (frame_valid),
    .frame_data    (frame_data),
    .lookup_well   (lookup_well),
    .lookup_active (lookup_active),
    .first_active  (first_active),
    .running       (running),
    .frame_error   (frame_error),
    .word_taken    (word_taken),
    .step          (step),
    .frame_phase   (frame_phase),
    .phase_read    (phase_read),
    .run_read      (run_read),
    .read_well     (read_well),
    .sample_valid  (sample_valid),
    .sample_phase  (sample_phase),
    .sample_init   (sample_init),
    .sample_well   (sample_well),
    .sample_data   (sample_data)
  );

  pcl_active_map u_active_map (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .map_write     (map_write),
    .map_index     (map_index),
    .map_wdata     (map_wdata),
    .map_wstrb     (map_wstrb),
    .map_rdata     (map_rdata),
    .lookup_well   (lookup_well),
    .lookup_active (lookup_active),
    .first_active  (first_active)
  );

  // baseline
  logic [31:0] base0_rdata;
  logic [31:0] base1_rdata;
  logic [31:0] run_rdata;
  logic [1:0]  base_write;
  logic [8:0]  base_well;
  logic [31:0] base_wdata;
  logic        stage_valid;
  logic        stage_phase;
  logic        stage_init;
  logic [8:0]  stage_well;
  logic [25:0] difference;

  pcl_baseline u_baseline (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .base_shift   (cfg_base_shift),
    .sample_valid (sample_valid),
    .sample_phase (sample_phase),
    .sample_init  (sample_init),
    .sample_well  (sample_well),
    .sample_data  (sample_data),
    .base0_rdata  (base0_rdata),
    .base1_rdata  (base1_rdata),
    .run_in_pulse (run_rdata[31]),
    .base_write   (base_write),
    .write_well   (base_well),
    .write_data   (base_wdata),
    .stage_valid  (stage_valid),
    .stage_phase  (stage_phase),
    .stage_init   (stage_init),
    .stage_well   (stage_well),
    .difference   (difference)
  );

  // spectral fit
  logic        psum_request;
  logic        psum_write;
  logic [8:0]  psum_well;
  logic [63:0] psum_wdata;
  logic [63:0] psum_rdata;
  logic [63:0] first_partial;
  logic [63:0] second_partial;
  logic [51:0] amplitude;

  pcl_fit u_fit (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_phase   (sample_phase),
    .sample_init    (sample_init),
    .sig0_rdata     (sig0_rdata),
    .sig1_rdata     (sig1_rdata),
    .difference     (difference),
    .stage_well     (stage_well),
    .psum_request   (psum_request),
    .psum_write     (psum_write),
    .psum_well      (psum_well),
    .psum_wdata     (psum_wdata),
    .psum_rdata     (psum_rdata),
    .first_partial  (first_partial),
    .second_partial (second_partial),
    .amplitude      (amplitude)
  );

  // emission scorer
  logic [8:0]  norm_well;
  logic        read_valid;
  logic        step_valid;
  logic        step_init;
  logic [8:0]  step_well;
  logic [47:0] score;

  pcl_emission u_emission (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .emit_bias      (cfg_emit_bias),
    .stage_valid    (stage_valid),
    .stage_phase    (stage_phase),
    .stage_init     (stage_init),
    .stage_well     (stage_well),
    .read_request   (norm_read),
    .read_well      (norm_well),
    .norm_rdata     (norm_rdata),
    .first_partial  (first_partial),
    .second_partial (second_partial),
    .read_valid     (read_valid),
    .step_valid     (step_valid),
    .step_init      (step_init),
    .step_well      (step_well),
    .score          (score)
  );

  // hidden Markov model
  logic [32*METRIC_WORDS-1:0] metric_rdata;
  logic                       best_valid;
  logic                       best_init;
  logic [8:0]                 best_well;
  logic [3:0]                 best_state;
  logic                       metric_write;
  logic [8:0]                 metric_addr;
  logic [32*METRIC_WORDS-1:0] metric_wdata;

  pcl_hmm #(
    .STATES_PER_DYE (STATES_PER_DYE)
  ) u_hmm (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .pen_enter    (cfg_pen_enter),
    .pen_advance  (cfg_pen_advance),
    .pen_stay     (cfg_pen_stay),
    .pen_leave    (cfg_pen_leave),
    .pen_switch   (cfg_pen_switch),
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

  // pulse assembler and call queue
  logic        run_write;
  logic [8:0]  run_well;
  logic [31:0] run_wdata;
  logic        call_new;
  logic [63:0] call_word;

  pcl_pulse #(
    .STATES_PER_DYE (STATES_PER_DYE)
  ) u_pulse (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_phase (sample_phase),
    .sample_init  (sample_init),
    .run_rdata    (run_rdata),
    .amplitude    (amplitude),
    .best_valid   (best_valid),
    .best_init    (best_init),
    .best_well    (best_well),
    .best_state   (best_state),
    .step         (step),
    .frame_phase  (frame_phase),
    .run_write    (run_write),
    .run_well     (run_well),
    .run_wdata    (run_wdata),
    .call_new     (call_new),
    .call_word    (call_word),
    .call_made    (call_made)
  );

  pcl_call_queue u_call_queue (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .call_new     (call_new),
    .call_word    (call_word),
    .call_valid   (call_valid),
    .call_data    (call_data),
    .call_ready   (call_ready),
    .call_dropped (call_dropped),
    .peak_clear   (peak_clear),
    .queue_peak   (queue_peak)
  );

  // baseline memories
  pcl_sram_tp_512x32 u_mem_base0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .a_req        (phase_read[0]),
    .a_addr       (read_well),
    .a_rdata      (base0_rdata),
    .b_req        (base_write[0]),
    .b_addr       (base_well),
    .b_wdata      (base_wdata),
    .bist_command (bist_command),
    .bist_fail    (macro_fail[0])
  );

  pcl_sram_tp_512x32 u_mem_base1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .a_req        (phase_read[1]),
    .a_addr       (read_well),
    .a_rdata      (base1_rdata),
    .b_req        (base_write[1]),
    .b_addr       (base_well),
    .b_wdata      (base_wdata),
    .bist_command (bist_command),
    .bist_fail    (macro_fail[1])
  );

  // signature memories, shared with the access engine, whose requests never
  // meet the pipeline's, so the address follows the pipeline request and stays
  // one gate behind frame_valid
  pcl_sram_sp_512x64 u_mem_sig0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .req          (phase_read[0] | sig0_req),
    .write        (sig0_req & engine_write),
    .addr         (phase_read[0] ? read_well : engine_addr),
    .wdata        (engine_wdata),
    .rdata        (sig0_rdata),
    .bist_command (bist_command),
    .bist_fail    (macro_fail[2])
  );

  pcl_sram_sp_512x64 u_mem_sig1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .req          (phase_read[1] | sig1_req),
    .write        (sig1_req & engine_write),
    .addr         (phase_read[1] ? read_well : engine_addr),
    .wdata        (engine_wdata),
    .rdata        (sig1_rdata),
    .bist_command (bist_command),
    .bist_fail    (macro_fail[3])
  );

  // partial sums
  pcl_sram_sp_512x64 u_mem_psum (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .req          (psum_request),
    .write        (psum_write),
    .addr         (psum_well),
    .wdata        (psum_wdata),
    .rdata        (psum_rdata),
    .bist_command (bist_command),
    .bist_fail    (macro_fail[4])
  );

  // gains, shared with the access engine
  pcl_sram_sp_512x32 u_mem_norm (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .req          (norm_read | norm_req),
    .write        (norm_req & engine_write),
    .addr         (norm_read ? norm_well : engine_addr),
    .wdata        (engine_wdata[31:0]),
    .rdata        (norm_rdata),
    .bist_command (bist_command),
    .bist_fail    (macro_fail[5])
  );

  // run state
  pcl_sram_tp_512x32 u_mem_run (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .a_req        (run_read),
    .a_addr       (read_well),
    .a_rdata      (run_rdata),
    .b_req        (run_write),
    .b_addr       (run_well),
    .b_wdata      (run_wdata),
    .bist_command (bist_command),
    .bist_fail    (macro_fail[6])
  );

  // metrics
  pcl_sram_tp_512x32 u_mem_metric0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .a_req        (norm_read),
    .a_addr       (norm_well),
    .a_rdata      (metric_rdata[0 +: 32]),
    .b_req        (metric_write),
    .b_addr       (metric_addr),
    .b_wdata      (metric_wdata[0 +: 32]),
    .bist_command (bist_command),
    .bist_fail    (macro_fail[7])
  );

  pcl_sram_tp_512x32 u_mem_metric1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .a_req        (norm_read),
    .a_addr       (norm_well),
    .a_rdata      (metric_rdata[32 +: 32]),
    .b_req        (metric_write),
    .b_addr       (metric_addr),
    .b_wdata      (metric_wdata[32 +: 32]),
    .bist_command (bist_command),
    .bist_fail    (macro_fail[8])
  );

  pcl_sram_tp_512x32 u_mem_metric2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .a_req        (norm_read),
    .a_addr       (norm_well),
    .a_rdata      (metric_rdata[64 +: 32]),
    .b_req        (metric_write),
    .b_addr       (metric_addr),
    .b_wdata      (metric_wdata[64 +: 32]),
    .bist_command (bist_command),
    .bist_fail    (macro_fail[9])
  );

  // a generate block is a scope, so the netlist names these g_metric3.u_mem_metric3 and so on
  // the labels are written out so that the names do not follow the count of unnamed blocks
  if (METRIC_WORDS >= 4) begin : g_metric3
    pcl_sram_tp_512x32 u_mem_metric3 (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .a_req        (norm_read),
      .a_addr       (norm_well),
      .a_rdata      (metric_rdata[96 +: 32]),
      .b_req        (metric_write),
      .b_addr       (metric_addr),
      .b_wdata      (metric_wdata[96 +: 32]),
      .bist_command (bist_command),
      .bist_fail    (macro_fail[10])
    );
  end

  if (METRIC_WORDS >= 6) begin : g_metric4
    pcl_sram_tp_512x32 u_mem_metric4 (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .a_req        (norm_read),
      .a_addr       (norm_well),
      .a_rdata      (metric_rdata[128 +: 32]),
      .b_req        (metric_write),
      .b_addr       (metric_addr),
      .b_wdata      (metric_wdata[128 +: 32]),
      .bist_command (bist_command),
      .bist_fail    (macro_fail[11])
    );
  end

  if (METRIC_WORDS >= 6) begin : g_metric5
    pcl_sram_tp_512x32 u_mem_metric5 (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .a_req        (norm_read),
      .a_addr       (norm_well),
      .a_rdata      (metric_rdata[160 +: 32]),
      .b_req        (metric_write),
      .b_addr       (metric_addr),
      .b_wdata      (metric_wdata[160 +: 32]),
      .bist_command (bist_command),
      .bist_fail    (macro_fail[12])
    );
  end

endmodule
