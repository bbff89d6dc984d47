`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 128;
  localparam int DEPTH = 4096;
  localparam real PERIOD_NS = 40.0;
  localparam real DRIVE_NS = 5.0;
  localparam real SAMPLE_NS = 1.0;

  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic scan_en;
  logic test_mode;
  logic bist_mode;
  logic call_valid;
  logic [63:0] call_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic bist_done;
  logic bist_fail;

  miyako_pcl dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .frame_valid   (1'b0),
    .frame_data    (32'h0),
    .call_valid    (call_valid),
    .call_data     (call_data),
    .call_ready    (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (14'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (14'h0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .bist_mode     (bist_mode),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  logic pattern [CHAINS][DEPTH];
  logic seen [CHAINS][DEPTH];
  int cycles;
  int failures;

  // both clocks from one process, so that the lockup latch of a chain that changes clock sees them in phase
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      core_clk = 1'b1;
      axi_clk = 1'b1;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  task automatic to_drive();
    @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  function automatic int shift_latency(int chain);
    for (int delay = 1; delay < cycles; delay++) begin
      bit matched = 1'b1;
      for (int cycle = delay; cycle < cycles && matched; cycle++)
        if (seen[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert[chain])) matched = 1'b0;
      if (matched) return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int delay;
    bit [31:0] state [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_invert%0d=%%d", chain), invert[chain])) begin
        $error("no length for chain %0d", chain);
        $finish;
      end
    end
    longest = 0;
    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
    cycles = longest + EXTRA;
    if (longest == 0 || cycles > DEPTH) begin
      $error("chain lengths out of range (longest %0d)", longest);
      $finish;
    end

    // shift from the all-X state, resets held off
    test_mode = 1'b1;
    scan_en = 1'b1;
    bist_mode = 1'b0;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h1234_5679 * (chain + 1);
    to_drive();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        pattern[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #(PERIOD_NS - DRIVE_NS - SAMPLE_NS);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      #(SAMPLE_NS + DRIVE_NS);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      delay = shift_latency(chain);
      if (delay < 0) $display("chain %0d: %0d flops in the netlist, the pattern never came out", chain, length[chain]);
      else $display("chain %0d: %0d flops in the netlist, pattern out after %0d shifts", chain, length[chain], delay);
      $display("FIGURE scan_chain%0d_shift_cycles %0d", chain, delay);
      if (delay != length[chain]) begin
        $error("chain %0d: shift count %0d, the netlist has %0d flops", chain, delay, length[chain]);
        failures++;
      end
    end

    // outside test_mode, with the chains still full and shifting, then held
    test_mode = 1'b0;
    for (int cycle = 0; cycle < 64; cycle++) begin
      if (cycle == 32) scan_en = 1'b0;
      scan_in = 8'($urandom);
      #(PERIOD_NS - DRIVE_NS - SAMPLE_NS);
      if (scan_out !== 8'h00) begin
        $error("scan_out %b with test_mode low, scan_en %b", scan_out, scan_en);
        failures++;
      end
      #(SAMPLE_NS + DRIVE_NS);
    end

    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d failures", failures);
    $finish;
  end

endmodule
