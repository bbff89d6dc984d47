`timescale 1ns / 1ps

module pcl_counters_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [13:0] ADDR_CTRL = 14'h004;
  localparam logic [13:0] ADDR_STATUS = 14'h008;
  localparam logic [13:0] ADDR_STEP = 14'h04C;
  localparam logic [31:0] NEIGHBOUR = 32'h6DB6DB6D;

  // clocks with aligned rising edges, axi_clk at twice the period
  real period_ns;
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "needs +period_ns=NS, the core_clk period in ns");
    fork
      forever #(period_ns / 2) core_clk = !core_clk;
      begin
        #(period_ns / 2);
        axi_clk = 1'b1;
        forever #(period_ns) axi_clk = !axi_clk;
      end
    join
  end

  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic core_reset_n;
  logic core_reset_early_n;
  logic axi_reset_n;

  logic        awvalid = 1'b0;
  logic        awready;
  logic [13:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [13:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic        req;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;

  logic        cfg_run;
  logic        running;
  logic [2:0]  frame_error;
  logic        sequencer_word_taken;
  logic [27:0] step;
  logic        word_taken = 1'b0;
  logic        call_made = 1'b0;
  logic        call_dropped = 1'b0;
  logic        frame_valid = 1'b0;
  logic [31:0] frame_data = '0;

  pcl_test_ctrl u_test_ctrl (
    .core_clk     (core_clk),
    .axi_clk      (axi_clk),
    .core_rst_n   (core_rst_n),
    .axi_rst_n    (axi_rst_n),
    .test_mode    (1'b0),
    .core_reset_n (core_reset_n),
    .core_reset_early_n (core_reset_early_n),
    .axi_reset_n  (axi_reset_n),
    .scan_out     ()
  );

  pcl_axi_slave u_axi_slave (
    .axi_clk        (axi_clk),
    .rst_n          (axi_reset_n),
    .scan_en        (1'b0),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_awaddr   (awaddr),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_bresp    (bresp),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_araddr   (araddr),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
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
    .core_bist_done (1'b0),
    .core_bist_fail (1'b0),
    .bist_done      (),
    .bist_fail      ()
  );

  // every well inactive, so the sequencer only checks, counts and steps
  pcl_well_seq u_well_seq (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (1'b0),
    .cfg_run       (cfg_run),
    .frame_valid   (frame_valid),
    .frame_data    (frame_data),
    .lookup_well   (),
    .lookup_active (1'b0),
    .first_active  (1'b0),
    .running       (running),
    .frame_error   (frame_error),
    .word_taken    (sequencer_word_taken),
    .step          (step),
    .frame_phase   (),
    .phase_read    (),
    .run_read      (),
    .read_well     (),
    .sample_valid  (),
    .sample_phase  (),
    .sample_init   (),
    .sample_well   (),
    .sample_data   ()
  );

  pcl_regs #(
    .STATES_PER_DYE (2),
    .MACROS         (11)
  ) u_regs (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .axi_reset_n     (axi_reset_n),
    .scan_en         (1'b0),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .ack             (ack),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata),
    .bist_mode       (1'b0),
    .cfg_run         (cfg_run),
    .cfg_base_shift  (),
    .cfg_pen_enter   (),
    .cfg_pen_advance (),
    .cfg_pen_stay    (),
    .cfg_pen_leave   (),
    .cfg_pen_switch  (),
    .cfg_emit_bias   (),
    .running         (running),
    .frame_error     (frame_error),
    .word_taken      (word_taken | sequencer_word_taken),
    .call_made       (call_made),
    .call_dropped    (call_dropped),
    .step            (step),
    .queue_peak      (5'd0),
    .peak_clear      (),
    .map_write       (),
    .map_index       (),
    .map_wdata       (),
    .map_wstrb       (),
    .map_rdata       (32'h0),
    .sig0_busy       (1'b0),
    .sig1_busy       (1'b0),
    .norm_busy       (1'b0),
    .sig0_req        (),
    .sig1_req        (),
    .norm_req        (),
    .engine_write    (),
    .engine_addr     (),
    .engine_wdata    (),
    .sig0_rdata      (64'h0),
    .sig1_rdata      (64'h0),
    .norm_rdata      (32'h0),
    .bist_start      (),
    .bist_invert     (),
    .bist_done       (1'b0),
    .bist_fail       (1'b0),
    .bist_active     (1'b0),
    .bist_fail_map   (11'h0)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
      $display("PASS %0t: %s", $time, message);
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // register accesses through the axi slave
  logic [1:0]  last_resp;
  logic [31:0] last_data;

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe);
    @(posedge axi_clk);
    #1;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    do @(negedge axi_clk); while (!(awready & wready));
    @(posedge axi_clk);
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    do @(negedge axi_clk); while (!bvalid);
    last_resp = bresp;
    @(posedge axi_clk);
    #1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [13:0] address);
    @(posedge axi_clk);
    #1;
    arvalid = 1'b1;
    araddr = address;
    do @(negedge axi_clk); while (!arready);
    @(posedge axi_clk);
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    do @(negedge axi_clk); while (!rvalid);
    last_resp = rresp;
    last_data = rdata;
    @(posedge axi_clk);
    #1;
    rready = 1'b0;
  endtask

  task automatic expect_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe, input string message);
    axi_write(address, data, strobe);
    check(last_resp == OKAY, $sformatf("%s: write %08h to 0x%04h resp %0d", message, data, address, last_resp));
  endtask

  task automatic expect_read(input logic [13:0] address, input logic [31:0] data, input string message);
    axi_read(address);
    check(last_resp == OKAY && last_data == data,
          $sformatf("%s: read 0x%04h got %08h resp %0d, want %08h", message, address, last_data, last_resp, data));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // counters by index: 0 WELL_FRAMES, 1 CALLS, 2 DROPS
  string       counter_name [3] = '{"WELL_FRAMES", "CALLS", "DROPS"};
  logic [13:0] counter_addr [3] = '{14'h040, 14'h044, 14'h048};

  // force takes no automatic variable on its right-hand side, so the value sits in a static one
  logic [31:0] deposit_value;
  logic [27:0] step_value;

  // the register keeps a released value until its next load, which is the next increment or clear
  task automatic deposit(input int counter, input logic [31:0] value);
    @(negedge core_clk);
    deposit_value = value;
    case (counter)
      0: force u_regs.well_frames = deposit_value;
      1: force u_regs.calls = deposit_value;
      default: force u_regs.drops = deposit_value;
    endcase
    #1;
    case (counter)
      0: release u_regs.well_frames;
      1: release u_regs.calls;
      default: release u_regs.drops;
    endcase
  endtask

  task automatic deposit_step(input logic [27:0] value);
    @(negedge core_clk);
    step_value = value;
    force u_well_seq.step = step_value;
    #1;
    release u_well_seq.step;
  endtask

  // one cycle high, then low for one cycle, or high on consecutive cycles
  task automatic increment(input int counter, input int count, input bit back_to_back);
    @(posedge core_clk);
    #1;
    repeat (count) begin
      case (counter)
        0: word_taken = 1'b1;
        1: call_made = 1'b1;
        default: call_dropped = 1'b1;
      endcase
      if (!back_to_back) begin
        @(posedge core_clk);
        #1;
        word_taken = 1'b0;
        call_made = 1'b0;
        call_dropped = 1'b0;
      end
      @(posedge core_clk);
      #1;
    end
    word_taken = 1'b0;
    call_made = 1'b0;
    call_dropped = 1'b0;
    core_cycles(2);
  endtask

  task automatic expect_counter(input int counter, input logic [31:0] value, input string message);
    expect_read(counter_addr[counter], value, $sformatf("%s %s", counter_name[counter], message));
  endtask

  // frames of 512 words back to back, phase 0 first, with the sequence number passing 63
  int frames_fed = 0;
  int words_fed = 0;

  task automatic feed_frame();
    for (int well = 0; well < 512; well++) begin
      @(posedge core_clk);
      #1;
      frame_valid = 1'b1;
      frame_data = {6'(60 + frames_fed), frames_fed[0], well == 0, 12'(well), 12'(511 - well)};
      words_fed++;
    end
    frames_fed++;
    @(posedge core_clk);
    #1;
    frame_valid = 1'b0;
    frame_data = '0;
    core_cycles(16);
  endtask

  logic [31:0] base;
  logic [31:0] clear_value [3] = '{32'h90000000, 32'h9FFFFFFF, 32'hD0000001};
  int          words_at_start;

  initial begin
    // power-on reset of both domains
    core_cycles(6);
    #1;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_cycles(8);
    expect_read(ADDR_CTRL, 32'h0, "RUN clear after reset");

    // carry into bit 28 and wrap at 2^32, one increment at a time
    for (int counter = 0; counter < 3; counter++) begin
      for (int wrap = 0; wrap < 2; wrap++) begin
        base = wrap ? 32'hFFFFFFFE : 32'h0FFFFFFE;
        for (int other = 0; other < 3; other++) begin
          deposit(other, other == counter ? base : NEIGHBOUR);
        end
        expect_counter(counter, base, "deposit");
        for (int count = 1; count <= 3; count++) begin
          increment(counter, 1, 0);
          expect_counter(counter, base + 32'(count), $sformatf("%08h + %0d", base, count));
        end
        for (int other = 0; other < 3; other++) begin
          if (other != counter) begin
            expect_counter(other, NEIGHBOUR, $sformatf("kept while %s counts", counter_name[counter]));
          end
        end
      end
    end

    // the same on increments in consecutive cycles
    for (int counter = 0; counter < 3; counter++) begin
      for (int wrap = 0; wrap < 2; wrap++) begin
        base = wrap ? 32'hFFFFFFFD : 32'h0FFFFFFD;
        deposit(counter, base);
        increment(counter, 5, 1);
        expect_counter(counter, base + 32'd5, $sformatf("%08h + 5 in consecutive cycles", base));
      end
    end

    // clear by the write that takes RUN from 0 to 1
    for (int counter = 0; counter < 3; counter++) begin
      deposit(counter, clear_value[counter]);
    end
    expect_write(ADDR_CTRL, 32'h1, 4'b1110, "RUN without lane 0");
    expect_read(ADDR_CTRL, 32'h0, "RUN clear after a write without lane 0");
    for (int counter = 0; counter < 3; counter++) begin
      expect_counter(counter, clear_value[counter], "kept by a CTRL write without lane 0");
    end
    expect_write(ADDR_CTRL, 32'h0, 4'hF, "RUN written 0 while 0");
    for (int counter = 0; counter < 3; counter++) begin
      expect_counter(counter, clear_value[counter], "kept by a write of RUN 0 while 0");
    end
    expect_write(ADDR_CTRL, 32'h1, 4'hF, "RUN from 0 to 1");
    expect_read(ADDR_CTRL, 32'h1, "RUN set");
    for (int counter = 0; counter < 3; counter++) begin
      expect_counter(counter, 32'h0, $sformatf("%08h cleared by the write that sets RUN", clear_value[counter]));
    end
    for (int counter = 0; counter < 3; counter++) begin
      increment(counter, 1, 0);
      expect_counter(counter, 32'h1, "counts from 0 after the clear");
    end

    for (int counter = 0; counter < 3; counter++) begin
      deposit(counter, clear_value[counter]);
    end
    expect_write(ADDR_CTRL, 32'h1, 4'hF, "RUN written 1 while 1");
    expect_read(ADDR_CTRL, 32'h1, "RUN still set");
    for (int counter = 0; counter < 3; counter++) begin
      expect_counter(counter, clear_value[counter], "kept by a write of RUN 1 while 1");
    end
    expect_write(ADDR_CTRL, 32'h0, 4'hF, "RUN from 1 to 0");
    for (int counter = 0; counter < 3; counter++) begin
      expect_counter(counter, clear_value[counter], "kept by the write that clears RUN");
    end

    // STEP wrap at 2^28 on the well sequencer, with every word counted in WELL_FRAMES
    deposit_step(28'hABCDEF0);
    expect_read(ADDR_STEP, 32'h0ABCDEF0, "STEP deposit before the start");
    expect_write(ADDR_CTRL, 32'h1, 4'hF, "RUN for the stream");
    words_at_start = words_fed;
    feed_frame();
    feed_frame();
    expect_read(ADDR_STEP, 32'h0, "STEP reset by the initialization step");
    feed_frame();
    expect_read(ADDR_STEP, 32'h1, "STEP after the first phase pair");
    deposit_step(28'hFFFFFFE);
    expect_read(ADDR_STEP, 32'h0FFFFFFE, "STEP deposit below the wrap");
    feed_frame();
    feed_frame();
    expect_read(ADDR_STEP, 32'h0FFFFFFF, "STEP 0ffffffe + 1");
    feed_frame();
    expect_read(ADDR_STEP, 32'h0FFFFFFF, "STEP held through the phase-1 frame");
    feed_frame();
    expect_read(ADDR_STEP, 32'h0, "STEP 0ffffffe + 2 wraps to 0");
    feed_frame();
    feed_frame();
    expect_read(ADDR_STEP, 32'h1, "STEP 0ffffffe + 3");
    expect_read(ADDR_STATUS, 32'h41, "stream taken without a framing error, DROPPED set by the dropped calls");
    expect_write(ADDR_STATUS, 32'h40, 4'b1110, "DROPPED write-one clear without lane 0");
    expect_read(ADDR_STATUS, 32'h41, "DROPPED kept by a write without lane 0");
    expect_write(ADDR_STATUS, 32'h40, 4'hF, "DROPPED write-one clear");
    expect_read(ADDR_STATUS, 32'h1, "DROPPED cleared, RUNNING kept");
    expect_read(counter_addr[0], 32'(words_fed - words_at_start), "WELL_FRAMES counts every word of the stream");

    $display("pcl_counters_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL timeout");
    $display("pcl_counters_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
