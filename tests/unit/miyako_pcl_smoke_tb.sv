`timescale 1ns / 1ps

module miyako_pcl_smoke_tb;

  localparam int STEPS = 325;
  localparam int FIRST_SEQUENCE = 5;
  localparam int BASE_LEVEL = 1000;

  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        frame_valid = 1'b0;
  logic [31:0] frame_data = '0;
  logic        call_valid;
  logic [63:0] call_data;
  logic        call_ready = 1'b1;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [13:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [13:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [7:0]  scan_out;
  logic        bist_done;
  logic        bist_fail;

  miyako_pcl dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .frame_valid   (frame_valid),
    .frame_data    (frame_data),
    .call_valid    (call_valid),
    .call_data     (call_data),
    .call_ready    (call_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .bist_mode     (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // clocks, the AXI clock rising with every other core edge
  real period_ns;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "needs +period_ns=NS, the core_clk period in ns");
    forever begin
      core_clk = 1'b1;
      axi_clk = 1'b1;
      #(period_ns / 2) core_clk = 1'b0;
      #(period_ns / 2) core_clk = 1'b1;
      axi_clk = 1'b0;
      #(period_ns / 2) core_clk = 1'b0;
      #(period_ns / 2);
    end
  end

  int edge_index = 0;
  always @(posedge core_clk) edge_index <= edge_index + 1;

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  // AXI master, driving and sampling at falling edges
  task automatic axi_edge();
    @(negedge axi_clk);
  endtask

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, output logic [1:0] response);
    axi_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1'b1;
    do axi_edge(); while (!(s_axi_awready && s_axi_wready));
    axi_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid) axi_edge();
    response = s_axi_bresp;
    axi_edge();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data);
    axi_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    do axi_edge(); while (!s_axi_arready);
    axi_edge();
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) axi_edge();
    data = s_axi_rdata;
    axi_edge();
    s_axi_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [13:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    check(response == 2'b00, $sformatf("write 0x%03h answered %0d", address, response));
  endtask

  // stimulus
  localparam int BURST_FIRST = 10;
  localparam int BURST_WELLS = 20;
  localparam int QUEUE_DEPTH = 16;

  int active_well[$] = '{0, 3, 4, 5, 6, 100, 511};

  function automatic logic [23:0] sample(input int step, input int phase, input int well);
    int channel0 = BASE_LEVEL;
    int channel1 = BASE_LEVEL;
    if (well == 0 && phase == 0 && step >= 8 && step < 10) channel1 += 300;
    if (well == 3 && phase == 0 && step >= 5 && step < 15) channel0 += 400;
    if (well == 4 && phase == 1 && step >= 40 && step < 45) channel0 += 240;
    if (well == 5 && phase == 0 && step >= 41 && step < 45) channel0 += 160;
    if (well == 4 && phase == 1 && step >= 60 && step < 62) channel1 += 280;
    if (well == 6 && phase == 0 && step >= 60 && step < 63) channel1 += 320;
    if (well >= BURST_FIRST && well < BURST_FIRST + BURST_WELLS && phase == 0 && step == 70) channel0 += 400;
    if (well == 100 && phase == 1 && step >= 20 && step < 320) channel1 += 200;
    if (well == 200 && phase == 0 && step >= 30 && step < 40) channel0 += 500;
    return {12'(channel1), 12'(channel0)};
  endfunction

  typedef struct {
    int well;
    int dye;
    int width;
    int start;
    int mean;
    int continued;
    int end_step;
    bit contended;
  } call_t;

  call_t expected[$];
  int end_edge[$];
  int dropped_calls = 0;
  int made_calls = 0;

  // Calls in the order they leave. The receiver is held at steps 62 and 63,
  // and again at step 72, when a burst of calls fills the queue.
  initial begin
    expected.push_back('{0, 1, 2, 8, 596, 0, 10, 0});
    expected.push_back('{3, 0, 10, 5, 785, 0, 15, 0});
    expected.push_back('{4, 2, 5, 40, 473, 0, 45, 0});
    expected.push_back('{5, 0, 4, 41, 314, 0, 45, 0});
    expected.push_back('{4, 3, 2, 60, 556, 0, 62, 1});
    expected.push_back('{6, 1, 3, 60, 629, 0, 63, 1});
    for (int well = BURST_FIRST; well < BURST_FIRST + BURST_WELLS; well++) begin
      active_well.push_back(well);
      if (well < BURST_FIRST + QUEUE_DEPTH + 1) begin
        expected.push_back('{well, 0, 2, 70, 400, 0, 72, 1});
      end else begin
        dropped_calls++;
      end
    end
    expected.push_back('{100, 3, 255, 20, 392, 1, 275, 0});
    expected.push_back('{100, 3, 45, 275, 392, 0, 320, 0});
    made_calls = expected.size() + dropped_calls;
    foreach (expected[index]) end_edge.push_back(0);
  end

  int received = 0;
  int words = 0;

  // frame words change at falling edges, away from the sampling edge
  task automatic present(input logic [31:0] data);
    @(negedge core_clk);
    frame_valid = 1'b1;
    frame_data = data;
  endtask

  task automatic idle_cycle();
    @(negedge core_clk);
    frame_valid = 1'b0;
  endtask

  task automatic stream(input int steps, input int first_sequence);
    for (int step = 0; step < steps; step++) begin
      for (int phase = 0; phase < 2; phase++) begin
        call_ready = !(steps > 1 && ((step >= 62 && step < 64) || (step >= 72 && step < 74)));
        for (int well = 0; well < 512; well++) begin
          logic [5:0] sequence_number = 6'(first_sequence + 2 * step + phase);
          if ((well % 97) == 41) idle_cycle();
          present({sequence_number, 1'(phase), well == 0, sample(step, phase, well)});
          words++;
          if (phase == 1) begin
            foreach (expected[index]) begin
              if (expected[index].well == well && expected[index].end_step == step) begin
                end_edge[index] = edge_index + 1;
              end
            end
          end
        end
      end
    end
    idle_cycle();
  endtask

  // window accesses while the caller runs, which meet the pipeline's reads
  task automatic window_traffic();
    logic [31:0] value;
    wait (words > 3000);
    foreach (active_well[index]) begin
      automatic int well = active_well[index];
      axi_read(14'h2000 + 14'(8 * well), value);
      check(value == 32'h4000_0040, $sformatf("running signature read of well %0d %08h", well, value));
      axi_read(14'h3004 + 14'(8 * well), value);
      check(value == 32'h4000_0040, $sformatf("running signature read of well %0d %08h", well, value));
      write_ok(14'h1000 + 14'(4 * well), 32'h40404040);
      axi_read(14'h1000 + 14'(4 * well), value);
      check(value == 32'h4040_4040, $sformatf("running gain read of well %0d %08h", well, value));
    end
  endtask

  // a good step from sequence number 30, then a word with one error, which is
  // sequence 40 or phase 1 on well 0, or the mark on well 1
  task automatic framing_error(input logic [2:0] flag, input string name);
    logic [31:0] value;
    write_ok(14'h008, 32'h0000_000E);
    write_ok(14'h004, 32'd1);
    stream(1, 30);
    if (flag == 3'b001) begin
      present({6'd32, 1'b0, 1'b1, 24'(0)});
      present({6'd32, 1'b0, 1'b1, 24'(0)});
    end else if (flag == 3'b010) begin
      present({6'd32, 1'b1, 1'b1, 24'(0)});
    end else begin
      present({6'd40, 1'b0, 1'b1, 24'(0)});
    end
    idle_cycle();
    repeat (8) @(posedge core_clk);
    axi_read(14'h008, value);
    check(value[3:1] == flag, $sformatf("status after %s error %02h", name, value[7:0]));
    axi_read(14'h004, value);
    check(value[0] == 1'b0, $sformatf("run cleared by the %s error", name));
    axi_read(14'h008, value);
    check(value[0] == 1'b0, $sformatf("stopped after the %s error", name));
  endtask

  // call monitor, a call seen here is taken at the next rising edge
  always @(negedge core_clk) begin
    if (call_valid && call_ready) begin
      if (received < expected.size()) begin
        automatic call_t want = expected[received];
        check(call_data[8:0] == 9'(want.well), $sformatf("call %0d well %0d", received, call_data[8:0]));
        check(call_data[10:9] == 2'(want.dye), $sformatf("call %0d dye %0d", received, call_data[10:9]));
        check(call_data[11] == 1'(want.continued), $sformatf("call %0d continued %0d", received, call_data[11]));
        check(call_data[39:12] == 28'(want.start), $sformatf("call %0d start %0d", received, call_data[39:12]));
        check(call_data[47:40] == 8'(want.width), $sformatf("call %0d width %0d", received, call_data[47:40]));
        check(call_data[63:48] == 16'(want.mean), $sformatf("call %0d mean %0d", received, call_data[63:48]));
        if (!want.contended) begin
          check(edge_index + 1 - end_edge[received] == 11, $sformatf("call %0d latency %0d", received, edge_index + 1 - end_edge[received]));
        end
      end else begin
        check(1'b0, $sformatf("unexpected call %016h", call_data));
      end
      received++;
    end
  end

  initial begin
    #10ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $finish;
  end

  initial begin
    logic [31:0] value;

    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);

    axi_read(14'h000, value);
    check(value[31:4] == 28'h50434C1, $sformatf("ID %08h", value));

    // configuration
    write_ok(14'h00C, 32'd6);
    write_ok(14'h030, 32'h20202020);
    foreach (active_well[index]) begin
      automatic int well = active_well[index];
      write_ok(14'h1000 + 14'(4 * well), 32'h40404040);
      write_ok(14'h2000 + 14'(8 * well), 32'h4000_0040);
      write_ok(14'h2004 + 14'(8 * well), 32'h0000_0000);
      write_ok(14'h3000 + 14'(8 * well), 32'h0000_0000);
      write_ok(14'h3004 + 14'(8 * well), 32'h4000_0040);
    end
    write_ok(14'h100, 32'h3FFF_FC79);
    write_ok(14'h10C, 32'h0000_0010);
    write_ok(14'h13C, 32'h8000_0000);

    axi_read(14'h2000 + 14'(8 * 100), value);
    check(value == 32'h4000_0040, $sformatf("signature read back %08h", value));
    axi_read(14'h1000 + 14'(4 * 3), value);
    check(value == 32'h4040_4040, $sformatf("gain read back %08h", value));
    axi_read(14'h10C, value);
    check(value == 32'h0000_0010, $sformatf("active map read back %08h", value));

    // run
    write_ok(14'h004, 32'd1);
    axi_read(14'h008, value);
    check(value[0] == 1'b1, "running after start");
    repeat (5) idle_cycle();
    fork
      stream(STEPS, FIRST_SEQUENCE);
      window_traffic();
    join
    repeat (40) @(posedge core_clk);

    check(received == expected.size(), $sformatf("%0d calls received", received));
    axi_read(14'h040, value);
    check(value == 32'(words), $sformatf("well frames %0d of %0d", value, words));
    axi_read(14'h044, value);
    check(value == 32'(made_calls), $sformatf("calls counted %0d", value));
    axi_read(14'h048, value);
    check(value == 32'(dropped_calls), $sformatf("drops counted %0d", value));
    axi_read(14'h04C, value);
    check(value == 32'(STEPS - 1), $sformatf("step %0d", value));

    // a stop while the stream goes on takes no further word
    write_ok(14'h004, 32'd0);
    repeat (16) @(posedge core_clk);
    axi_read(14'h008, value);
    check(value[3:0] == 4'b0000, $sformatf("status before the restart %02h", value[7:0]));
    write_ok(14'h004, 32'd1);
    fork
      stream(2, 20);
      begin
        logic [31:0] frames;
        wait (words > 333500);
        write_ok(14'h004, 32'd0);
        repeat (16) @(posedge core_clk);
        axi_read(14'h008, value);
        check(value[0] == 1'b0, "stopped with the stream going on");
        axi_read(14'h040, frames);
        repeat (100) @(posedge core_clk);
        axi_read(14'h040, value);
        check(value == frames && value < 32'd1000, $sformatf("well frames %0d after the stop", value));
      end
    join

    // framing errors, each after one good step
    framing_error(3'b100, "sequence");
    framing_error(3'b010, "phase");
    framing_error(3'b001, "mark");

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
