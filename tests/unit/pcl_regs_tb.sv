`timescale 1ns / 1ps

module pcl_regs_tb;

  localparam int MACROS = 11;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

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
  logic [7:0] scan_out;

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
  logic        bist_done_axi;
  logic        bist_fail_axi;

  logic        bist_mode = 1'b0;
  logic        cfg_run;
  logic [3:0]  cfg_base_shift;
  logic [47:0] cfg_pen_enter;
  logic [11:0] cfg_pen_advance;
  logic [11:0] cfg_pen_stay;
  logic [11:0] cfg_pen_leave;
  logic [11:0] cfg_pen_switch;
  logic [31:0] cfg_emit_bias;
  logic        running = 1'b0;
  logic [2:0]  frame_error = '0;
  logic        word_taken = 1'b0;
  logic        call_made = 1'b0;
  logic        call_dropped = 1'b0;
  logic [27:0] step = 28'h1234567;
  logic        map_write;
  logic [3:0]  map_index;
  logic [31:0] map_wdata;
  logic [3:0]  map_wstrb;
  logic [31:0] map_rdata;
  logic        sig0_busy = 1'b0;
  logic        sig1_busy = 1'b0;
  logic        norm_busy = 1'b0;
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
  logic        core_bist_done = 1'b0;
  logic        core_bist_fail = 1'b0;
  logic        bist_active = 1'b0;
  logic [MACROS-1:0] bist_fail_map = '0;
  logic        sig0_fail;
  logic        sig1_fail;
  logic        norm_fail;

  pcl_test_ctrl u_test_ctrl (
    .core_clk     (core_clk),
    .axi_clk      (axi_clk),
    .core_rst_n   (core_rst_n),
    .axi_rst_n    (axi_rst_n),
    .test_mode    (1'b0),
    .core_reset_n (core_reset_n),
    .core_reset_early_n (core_reset_early_n),
    .axi_reset_n  (axi_reset_n),
    .scan_out     (scan_out)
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
    .core_bist_done (core_bist_done),
    .core_bist_fail (core_bist_fail),
    .bist_done      (bist_done_axi),
    .bist_fail      (bist_fail_axi)
  );

  // the call queue's peak, held at one value
  logic [4:0] queue_peak = 5'd9;

  pcl_regs #(
    .STATES_PER_DYE (2),
    .MACROS         (MACROS)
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
    .map_write       (map_write),
    .map_index       (map_index),
    .map_wdata       (map_wdata),
    .map_wstrb       (map_wstrb),
    .map_rdata       (map_rdata),
    .sig0_busy       (sig0_busy),
    .sig1_busy       (sig1_busy),
    .norm_busy       (norm_busy),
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
    .bist_fail_map   (bist_fail_map),
    .queue_peak      (queue_peak),
    .peak_clear      ()
  );

  // fake pipeline: reads a random well of each macro while busy
  logic [8:0] pipe_addr = '0;
  int         busy_percent = 0;
  logic       busy_hold = 1'b0;

  always @(posedge core_clk) begin
    pipe_addr <= 9'($urandom);
    sig0_busy <= busy_hold | (($urandom % 100) < busy_percent);
    sig1_busy <= busy_hold | (($urandom % 100) < busy_percent);
    norm_busy <= busy_hold | (($urandom % 100) < busy_percent);
  end

  pcl_sram_sp_512x64 u_mem_sig0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (1'b0),
    .req          (sig0_busy | sig0_req),
    .write        (sig0_req & engine_write),
    .addr         (sig0_req ? engine_addr : pipe_addr),
    .wdata        (engine_wdata),
    .rdata        (sig0_rdata),
    .bist_command (17'b0),
    .bist_fail    (sig0_fail)
  );

  pcl_sram_sp_512x64 u_mem_sig1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (1'b0),
    .req          (sig1_busy | sig1_req),
    .write        (sig1_req & engine_write),
    .addr         (sig1_req ? engine_addr : pipe_addr),
    .wdata        (engine_wdata),
    .rdata        (sig1_rdata),
    .bist_command (17'b0),
    .bist_fail    (sig1_fail)
  );

  pcl_sram_sp_512x32 u_mem_norm (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (1'b0),
    .req          (norm_busy | norm_req),
    .write        (norm_req & engine_write),
    .addr         (norm_req ? engine_addr : pipe_addr),
    .wdata        (engine_wdata[31:0]),
    .rdata        (norm_rdata),
    .bist_command (17'b0),
    .bist_fail    (norm_fail)
  );

  // fake active map
  logic [31:0] active_map [16];
  initial begin
    for (int i = 0; i < 16; i++) begin
      active_map[i] = '0;
    end
  end
  assign map_rdata = active_map[map_index];
  always @(posedge core_clk) begin
    if (map_write) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (map_wstrb[lane]) begin
          active_map[map_index][8*lane +: 8] <= map_wdata[8*lane +: 8];
        end
      end
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // shadow memories and a monitor on the macro pins
  logic [63:0] sig0_shadow [512];
  logic [63:0] sig1_shadow [512];
  logic [31:0] norm_shadow [512];
  bit          sig0_written [512];
  bit          sig1_written [512];
  bit          norm_written [512];
  int  macro_writes = 0;
  int  engine_requests = 0;
  int  engine_conflicts = 0;
  int  read_errors = 0;
  int  pipe_reads_checked = 0;
  logic [63:0] sig0_expect;
  logic [63:0] sig1_expect;
  logic [31:0] norm_expect;
  logic [1:0]  sig0_pending = '0;
  logic [1:0]  sig1_pending = '0;
  logic [1:0]  norm_pending = '0;

  initial begin
    for (int i = 0; i < 512; i++) begin
      sig0_shadow[i] = '0;
      sig1_shadow[i] = '0;
      norm_shadow[i] = '0;
      sig0_written[i] = 1'b0;
      sig1_written[i] = 1'b0;
      norm_written[i] = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset_n) begin
      if ((sig0_req & sig0_busy) | (sig1_req & sig1_busy) | (norm_req & norm_busy)) begin
        engine_conflicts++;
      end
      if (sig0_req | sig1_req | norm_req) engine_requests++;
      // a read is checked one edge after the macro edge that performed it
      if (sig0_pending[1] && sig0_rdata !== sig0_expect) read_errors++;
      if (sig1_pending[1] && sig1_rdata !== sig1_expect) read_errors++;
      if (norm_pending[1] && norm_rdata !== norm_expect) read_errors++;
      if (sig0_pending[1] | sig1_pending[1] | norm_pending[1]) pipe_reads_checked++;
    end
    sig0_pending <= {u_mem_sig0.memory_enable & u_mem_sig0.read_enable & sig0_written[u_mem_sig0.address], 1'b0};
    sig1_pending <= {u_mem_sig1.memory_enable & u_mem_sig1.read_enable & sig1_written[u_mem_sig1.address], 1'b0};
    norm_pending <= {u_mem_norm.memory_enable & u_mem_norm.read_enable & norm_written[u_mem_norm.address], 1'b0};
    sig0_expect <= sig0_shadow[u_mem_sig0.address];
    sig1_expect <= sig1_shadow[u_mem_sig1.address];
    norm_expect <= norm_shadow[u_mem_norm.address];
    if (u_mem_sig0.memory_enable & u_mem_sig0.write_enable) begin
      sig0_shadow[u_mem_sig0.address] <= u_mem_sig0.write_data;
      sig0_written[u_mem_sig0.address] <= 1'b1;
      macro_writes++;
    end
    if (u_mem_sig1.memory_enable & u_mem_sig1.write_enable) begin
      sig1_shadow[u_mem_sig1.address] <= u_mem_sig1.write_data;
      sig1_written[u_mem_sig1.address] <= 1'b1;
      macro_writes++;
    end
    if (u_mem_norm.memory_enable & u_mem_norm.write_enable) begin
      norm_shadow[u_mem_norm.address] <= u_mem_norm.write_data;
      norm_written[u_mem_norm.address] <= 1'b1;
      macro_writes++;
    end
  end

  // axi edges counted from the last release of either reset
  int axi_edges = 0;
  int accept_edge = -1;
  always @(posedge axi_clk) begin
    axi_edges <= axi_edges + 1;
    if ((awvalid & awready & wvalid & wready) | (arvalid & arready)) begin
      accept_edge <= axi_edges + 1;
    end
  end

  // the master gives up when abort is raised, as a master in reset would
  logic abort = 1'b0;
  logic [1:0] last_resp;
  logic [31:0] last_data;
  bit last_done;

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe);
    last_done = 0;
    @(posedge axi_clk);
    #1;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    do @(negedge axi_clk); while (!(awready & wready) && !abort);
    @(posedge axi_clk);
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    while (!abort) begin
      @(negedge axi_clk);
      if (bvalid) begin
        last_resp = bresp;
        last_done = 1;
        break;
      end
    end
    @(posedge axi_clk);
    #1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [13:0] address);
    last_done = 0;
    @(posedge axi_clk);
    #1;
    arvalid = 1'b1;
    araddr = address;
    do @(negedge axi_clk); while (!arready && !abort);
    @(posedge axi_clk);
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    while (!abort) begin
      @(negedge axi_clk);
      if (rvalid) begin
        last_resp = rresp;
        last_data = rdata;
        last_done = 1;
        break;
      end
    end
    @(posedge axi_clk);
    #1;
    rready = 1'b0;
  endtask

  task automatic expect_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] resp, input string message);
    axi_write(address, data, strobe);
    check(last_done && last_resp == resp, $sformatf("%s: write 0x%04h resp %0d", message, address, last_resp));
  endtask

  task automatic expect_read(input logic [13:0] address, input logic [31:0] data, input logic [1:0] resp, input string message);
    axi_read(address);
    check(last_done && last_resp == resp && last_data == data,
          $sformatf("%s: read 0x%04h got %08h resp %0d, want %08h resp %0d", message, address, last_data, last_resp, data, resp));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // the register file's clock gates stay closed on an idle port: no request, no answer, no pulse
  // from the pipeline and no reset, so its gated clock makes no edge
  task automatic expect_gate_closed(input string message);
    int open_cycles;
    core_cycles(4);
    open_cycles = 0;
    repeat (8) begin
      @(posedge core_clk);
      #(period_ns / 4);
      if (u_regs.gate_enable || u_regs.gated_clk) open_cycles++;
    end
    check(open_cycles == 0, $sformatf("%s: register file gate closed while idle (open in %0d of 8 cycles)", message, open_cycles));
  endtask

  task automatic pulse(ref logic signal, input int count);
    repeat (count) begin
      @(posedge core_clk);
      #1;
      signal = 1'b1;
      @(posedge core_clk);
      #1;
      signal = 1'b0;
    end
  endtask

  logic [63:0] word_value;
  int          start_edge;
  int          previous_accept;
  int          writes_before;
  int          requests_before;

  initial begin
    // power-on reset of both domains
    core_cycles(6);
    #1;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_cycles(8);

    // reset values
    expect_read(14'h000, 32'h50434C12, OKAY, "ID");
    expect_read(14'h004, 32'h0, OKAY, "CTRL reset");
    expect_read(14'h008, 32'h0, OKAY, "STATUS reset");
    expect_read(14'h00C, 32'd6, OKAY, "BASE_SHIFT reset");
    for (int dye = 0; dye < 4; dye++) begin
      expect_read(14'(16 + 4 * dye), 32'd64, OKAY, "PEN_ENTER reset");
    end
    expect_read(14'h020, 32'd16, OKAY, "PEN_ADVANCE reset");
    expect_read(14'h024, 32'd0, OKAY, "PEN_STAY reset");
    expect_read(14'h028, 32'd64, OKAY, "PEN_LEAVE reset");
    expect_read(14'h02C, 32'd128, OKAY, "PEN_SWITCH reset");
    expect_read(14'h030, 32'h10101010, OKAY, "EMIT_BIAS reset");
    expect_read(14'h040, 32'h0, OKAY, "WELL_FRAMES reset");
    expect_read(14'h04C, 32'h1234567, OKAY, "STEP");
    expect_read(14'h050, 32'h0, OKAY, "BIST_FAILS reset");
    check(cfg_pen_enter == {4{12'd64}} && cfg_base_shift == 4'd6 && cfg_emit_bias == 32'h10101010, "configuration outputs at reset");
    expect_gate_closed("after reset");

    // byte strobes
    expect_write(14'h030, 32'hAABBCCDD, 4'b0101, OKAY, "EMIT_BIAS lanes");
    expect_read(14'h030, 32'h10BB10DD, OKAY, "EMIT_BIAS lanes");
    expect_write(14'h020, 32'hFFFFF5FF, 4'b0010, OKAY, "PEN_ADVANCE lane 1");
    expect_read(14'h020, 32'h00000510, OKAY, "PEN_ADVANCE lane 1");
    expect_write(14'h014, 32'h00000ABC, 4'b1111, OKAY, "PEN_ENTER1");
    check(cfg_pen_enter[23:12] == 12'hABC && cfg_pen_enter[11:0] == 12'd64, "PEN_ENTER1 lands in bits 23:12");
    expect_write(14'h00C, 32'h0000000F, 4'b1110, OKAY, "BASE_SHIFT without lane 0");
    expect_read(14'h00C, 32'd6, OKAY, "BASE_SHIFT without lane 0");

    // read-only and unlisted addresses
    expect_write(14'h000, 32'hFFFFFFFF, 4'hF, OKAY, "write to ID");
    expect_read(14'h000, 32'h50434C12, OKAY, "ID after write");
    expect_write(14'h050, 32'hFFFFFFFF, 4'hF, OKAY, "write to BIST_FAILS");
    expect_read(14'h034, 32'h0, SLVERR, "unlisted 0x034");
    expect_read(14'h054, 32'd9, OKAY, "QUEUE_PEAK");
    expect_read(14'h140, 32'h0, SLVERR, "unlisted 0x140");
    expect_read(14'h1800, 32'h0, SLVERR, "unlisted 0x1800");
    expect_read(14'h006, 32'h0, SLVERR, "unaligned 0x006");
    expect_write(14'h200, 32'h1, 4'hF, SLVERR, "unlisted write 0x200");

    // active map, refused while running
    expect_write(14'h104, 32'h12345678, 4'hF, OKAY, "ACTIVE1");
    expect_write(14'h104, 32'hFFFFFFFF, 4'b1000, OKAY, "ACTIVE1 lane 3");
    expect_read(14'h104, 32'hFF345678, OKAY, "ACTIVE1");
    running = 1'b1;
    expect_write(14'h104, 32'h0, 4'hF, SLVERR, "ACTIVE1 while running");
    expect_read(14'h104, 32'hFF345678, OKAY, "ACTIVE1 unchanged");
    running = 1'b0;
    expect_write(14'h004, 32'h1, 4'hF, OKAY, "set RUN");
    check(cfg_run, "RUN output");
    expect_read(14'h008, 32'h1, OKAY, "RUNNING follows RUN");
    expect_write(14'h13C, 32'h1, 4'hF, SLVERR, "ACTIVE15 while RUN");

    // counters and framing errors
    fork
      pulse(word_taken, 5);
      pulse(call_made, 3);
      pulse(call_dropped, 2);
    join
    core_cycles(2);
    expect_read(14'h040, 32'd5, OKAY, "WELL_FRAMES");
    expect_read(14'h044, 32'd3, OKAY, "CALLS");
    expect_read(14'h048, 32'd2, OKAY, "DROPS");
    expect_write(14'h004, 32'h1, 4'hF, OKAY, "RUN written again");
    expect_read(14'h040, 32'd5, OKAY, "WELL_FRAMES kept by a write that leaves RUN set");
    @(posedge core_clk);
    #1;
    frame_error = 3'b010;
    @(posedge core_clk);
    #1;
    frame_error = 3'b000;
    check(!cfg_run, "phase error clears RUN");
    expect_read(14'h008, 32'h44, OKAY, "PHASE_ERROR and DROPPED sticky");
    expect_write(14'h004, 32'h1, 4'hF, OKAY, "restart");
    expect_read(14'h040, 32'd0, OKAY, "WELL_FRAMES cleared by start");
    expect_read(14'h044, 32'd0, OKAY, "CALLS cleared by start");
    expect_read(14'h048, 32'd0, OKAY, "DROPS cleared by start");
    expect_write(14'h008, 32'h4, 4'b1110, OKAY, "W1C without lane 0");
    expect_read(14'h008, 32'h45, OKAY, "PHASE_ERROR and DROPPED kept");
    #1;
    frame_error = 3'b001;
    expect_write(14'h008, 32'h6, 4'hF, OKAY, "W1C against a hardware set");
    #1;
    frame_error = 3'b000;
    expect_read(14'h008, 32'h42, OKAY, "MARK_ERROR set wins, PHASE_ERROR cleared, DROPPED kept");
    expect_write(14'h008, 32'hE, 4'hF, OKAY, "W1C of the error flags");
    expect_read(14'h008, 32'h40, OKAY, "DROPPED kept by a clear of the error flags");
    expect_write(14'h008, 32'h40, 4'b1110, OKAY, "W1C of DROPPED without lane 0");
    expect_read(14'h008, 32'h40, OKAY, "DROPPED kept");
    expect_write(14'h008, 32'h4E, 4'hF, OKAY, "W1C all");
    expect_read(14'h008, 32'h0, OKAY, "STATUS clear");
    core_bist_done = 1'b1;
    core_bist_fail = 1'b1;
    bist_fail_map = 11'h441;
    expect_read(14'h008, 32'h30, OKAY, "STATUS BIST bits");
    expect_read(14'h050, 32'h441, OKAY, "BIST_FAILS");
    core_bist_done = 1'b0;
    core_bist_fail = 1'b0;
    bist_fail_map = '0;

    // memory windows with the pipeline busy half of the time
    busy_percent = 50;
    for (int w = 0; w < 24; w++) begin
      automatic int well = (w * 37) % 512;
      expect_write(14'h1000 + 14'(4 * well), 32'hC0DE0000 | well, 4'hF, OKAY, "gain write");
      expect_write(14'h2000 + 14'(8 * well), 32'h5A000000 | well, 4'hF, OKAY, "sig0 low half");
      expect_write(14'h2004 + 14'(8 * well), 32'hA5000000 | well, 4'hF, OKAY, "sig0 high half");
      expect_write(14'h3000 + 14'(8 * well), 32'h3C000000 | well, 4'hF, OKAY, "sig1 low half");
      expect_write(14'h3004 + 14'(8 * well), 32'hC3000000 | well, 4'hF, OKAY, "sig1 high half");
      // written before the response, so the pipeline's next read sees it
      check(norm_shadow[well] == (32'hC0DE0000 | well), "gain landed before the response");
      check(sig1_shadow[well] == {32'hC3000000 | well, 32'h3C000000 | well}, "sig1 word landed before the response");
    end
    for (int w = 0; w < 24; w++) begin
      automatic int well = (w * 37) % 512;
      expect_read(14'h1000 + 14'(4 * well), 32'hC0DE0000 | well, OKAY, "gain read");
      expect_read(14'h2000 + 14'(8 * well), 32'h5A000000 | well, OKAY, "sig0 low read");
      expect_read(14'h2004 + 14'(8 * well), 32'hA5000000 | well, OKAY, "sig0 high read");
      expect_read(14'h3000 + 14'(8 * well), 32'h3C000000 | well, OKAY, "sig1 low read");
      expect_read(14'h3004 + 14'(8 * well), 32'hC3000000 | well, OKAY, "sig1 high read");
    end

    // a window write without every strobe changes nothing, the held half included
    expect_write(14'h2010, 32'h11111111, 4'hF, OKAY, "sig0 low half");
    expect_write(14'h2010, 32'h22222222, 4'b0111, SLVERR, "sig0 low half, partial strobes");
    expect_write(14'h2014, 32'h33333333, 4'b1110, SLVERR, "sig0 high half, partial strobes");
    expect_write(14'h1008, 32'h44444444, 4'b0001, SLVERR, "gain, partial strobes");
    expect_write(14'h2014, 32'h55555555, 4'hF, OKAY, "sig0 high half");
    expect_read(14'h2010, 32'h11111111, OKAY, "held half kept");
    expect_read(14'h2014, 32'h55555555, OKAY, "high half");

    // a window access waits for a free cycle for as long as needed
    busy_hold = 1'b1;
    fork
      expect_read(14'h2004 + 14'(8 * 37), 32'hA5000025, OKAY, "read held off by the pipeline");
      begin
        core_cycles(400);
        check(!rvalid && u_regs.state == 3'd4, "read still waiting");
        busy_hold = 1'b0;
      end
    join
    busy_percent = 90;
    expect_write(14'h3000 + 14'(8 * 74), 32'h3C00004A, 4'hF, OKAY, "sig1 low half at 90% busy");
    expect_write(14'h3004 + 14'(8 * 74), 32'h0BADF00D, 4'hF, OKAY, "sig1 high half at 90% busy");
    expect_read(14'h3004 + 14'(8 * 74), 32'h0BADF00D, OKAY, "sig1 read at 90% busy");
    busy_percent = 50;

    // write before read when both wait
    @(posedge axi_clk);
    #1;
    awvalid = 1'b1;
    awaddr = 14'h024;
    wvalid = 1'b1;
    wdata = 32'h777;
    wstrb = 4'hF;
    arvalid = 1'b1;
    araddr = 14'h024;
    do @(negedge axi_clk); while (!(awready | arready));
    check(awready & wready & !arready, "write accepted first");
    @(posedge axi_clk);
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    rready = 1'b1;
    do @(negedge axi_clk); while (!rvalid);
    check(rdata == 32'h777 && rresp == OKAY, "read after the write sees it");
    @(posedge axi_clk);
    #1;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;

    // bist mode refuses RUN and window accesses
    expect_write(14'h004, 32'h0, 4'hF, OKAY, "clear RUN");
    bist_mode = 1'b1;
    expect_write(14'h004, 32'h3, 4'hF, SLVERR, "RUN in bist mode");
    check(!cfg_run && !bist_invert, "refused CTRL write changes nothing");
    expect_read(14'h2000, 32'h0, SLVERR, "window read in bist mode");
    expect_write(14'h1000, 32'h1, 4'hF, SLVERR, "window write in bist mode");
    fork
      expect_write(14'h004, 32'h6, 4'hF, OKAY, "BIST_START and BIST_INVERT");
      begin
        @(posedge bist_start);
        @(posedge core_clk);
        #1;
        check(!bist_start, "BIST_START is a one-cycle pulse");
      end
    join
    expect_read(14'h004, 32'h2, OKAY, "BIST_START reads 0");
    check(bist_invert, "BIST_INVERT output");
    core_bist_done = 1'b1;
    core_cycles(4);
    check(bist_done_axi, "bist_done in the axi domain");
    core_bist_done = 1'b0;
    bist_mode = 1'b0;

    // a BIST still stopping refuses the same accesses with bist_mode low
    bist_active = 1'b1;
    writes_before = macro_writes;
    requests_before = engine_requests;
    expect_write(14'h1000 + 14'(4 * 74), 32'h600D004A, 4'hF, SLVERR, "gain write while the BIST stops");
    expect_read(14'h2004 + 14'(8 * 37), 32'h0, SLVERR, "sig0 read while the BIST stops");
    expect_write(14'h004, 32'h1, 4'hF, SLVERR, "RUN while the BIST stops");
    check(!cfg_run && bist_invert, "refused CTRL write while the BIST stops changes nothing");
    check(macro_writes == writes_before && engine_requests == requests_before && norm_shadow[74] == 32'hC0DE004A,
          $sformatf("refused window accesses reach no macro (%0d writes, %0d requests)",
                    macro_writes - writes_before, engine_requests - requests_before));
    bist_active = 1'b0;
    expect_write(14'h1000 + 14'(4 * 74), 32'h600D004A, 4'hF, OKAY, "gain write once the BIST is idle");
    check(norm_shadow[74] == 32'h600D004A, "gain landed once the BIST is idle");
    expect_read(14'h1000 + 14'(4 * 74), 32'h600D004A, OKAY, "gain read once the BIST is idle");
    expect_read(14'h2004 + 14'(8 * 37), 32'hA5000025, OKAY, "sig0 read once the BIST is idle");
    expect_write(14'h004, 32'h1, 4'hF, OKAY, "RUN once the BIST is idle");
    check(cfg_run && !bist_invert, "CTRL written once the BIST is idle");
    axi_write(14'h004, 32'h0, 4'hF);

    // bist_active falls 1 ns after a core edge counted from the accepting axi edge, as the phase register drives it
    // taken two edges before the sequencer is idle the write is refused, one edge before it is served
    for (int idle_edge = 2; idle_edge >= 1; idle_edge--) begin
      bist_active = 1'b1;
      fork
        axi_write(14'h004, 32'h1, 4'hF);
        begin
          do @(posedge axi_clk); while (!(awvalid && awready && wvalid && wready));
          #1;
          repeat (idle_edge) @(posedge core_clk);
          #1;
          bist_active = 1'b0;
        end
      join
      check(last_done && last_resp == (idle_edge == 2 ? SLVERR : OKAY) && cfg_run == (idle_edge == 1),
            $sformatf("RUN taken %0d edges before the BIST is idle: resp %0d, RUN %b", idle_edge, last_resp, cfg_run));
    end
    axi_write(14'h004, 32'h0, 4'hF);
    expect_write(14'h004, 32'h1, 4'hF, OKAY, "RUN for the reset tests");

    // axi reset alone while a taken signature write waits for the pipeline
    for (int offset = 0; offset < 4; offset++) begin
      automatic int well = 300 + offset;
      automatic logic [31:0] low_word;
      low_word = 32'h01010101 * (offset + 1);
      busy_percent = 0;
      expect_write(14'h2000 + 14'(8 * well), low_word, 4'hF, OKAY, "low half before axi reset");
      busy_hold = 1'b1;
      fork
        axi_write(14'h2004 + 14'(8 * well), 32'hFACE0000 | well, 4'hF);
        begin
          wait (u_regs.state == 3'd4);
          core_cycles(3 + offset);
          #(period_ns * (2 * offset + 1) / 8);
          axi_rst_n = 1'b0;
          abort = 1'b1;
        end
      join
      core_cycles(6);
      check(!awready && !wready && !arready && !bvalid && !rvalid && !req && !bist_done_axi, "axi outputs low in reset");
      fork
        pulse(word_taken, 4);
      join
      core_cycles(10);
      #1;
      axi_rst_n = 1'b1;
      abort = 1'b0;
      start_edge = axi_edges;
      check(cfg_run, "core runs on through an axi reset");
      // first read comes at once and waits behind the taken write
      fork
        expect_read(14'h040, 32'd4 * (offset + 1), OKAY, "first transfer after axi reset");
        begin
          core_cycles(20);
          busy_hold = 1'b0;
        end
      join
      check(accept_edge - start_edge >= 3, $sformatf("first transfer taken at axi edge %0d", accept_edge - start_edge));
      expect_read(14'h2004 + 14'(8 * well), 32'hFACE0000 | well, OKAY, "taken write completed");
      expect_read(14'h2000 + 14'(8 * well), low_word, OKAY, "low half intact");
      expect_read(14'h2004 + 14'(8 * 37), 32'hA5000025, OKAY, "other signatures intact");
    end

    // axi reset with nothing waiting, then a transfer on the first allowed edge
    @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b0;
    core_cycles(10);
    arvalid = 1'b1;
    araddr = 14'h000;
    @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b1;
    start_edge = axi_edges;
    do @(negedge axi_clk); while (!arready);
    @(posedge axi_clk);
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    do @(negedge axi_clk); while (!rvalid);
    check(accept_edge - start_edge >= 3 && rdata == 32'h50434C12 && rresp == OKAY, $sformatf("transfer after axi reset taken at edge %0d", accept_edge - start_edge));
    $display("pcl_regs_tb: transfer taken on axi edge %0d after the axi reset pin rose", accept_edge - start_edge);
    @(posedge axi_clk);
    #1;
    rready = 1'b0;

    // core reset alone while a signature read waits for the pipeline
    for (int offset = 0; offset < 4; offset++) begin
      expect_write(14'h00C, 32'd9, 4'hF, OKAY, "BASE_SHIFT before core reset");
      busy_hold = 1'b1;
      fork
        expect_read(14'h2004 + 14'(8 * 37), 32'h0, SLVERR, "accepted read ends with SLVERR in core reset");
        begin
          wait (u_regs.state == 3'd4);
          core_cycles(2 + offset);
          #(0.7 + 2.3 * offset);
          core_rst_n = 1'b0;
          // the read still waits when the reset takes effect, at the fourth edge to sample the pin low
          core_cycles(4);
          busy_hold = 1'b0;
        end
      join
      // nothing is taken while the core is in reset
      previous_accept = accept_edge;
      fork
        expect_read(14'h00C, 32'd6, OKAY, "first transfer after core reset sees reset values");
        begin
          core_cycles(12);
          check(accept_edge == previous_accept, "no transfer taken during core reset");
          #1;
          core_rst_n = 1'b1;
          start_edge = axi_edges;
        end
      join
      check(accept_edge - start_edge <= 4, $sformatf("waiting transfer taken %0d axi edges after core reset", accept_edge - start_edge));
      $display("pcl_regs_tb: transfer taken on axi edge %0d after the core reset pin rose", accept_edge - start_edge);
      check(!cfg_run, "RUN cleared by core reset");
      expect_read(14'h2004 + 14'(8 * 37), 32'hA5000025, OKAY, "signatures kept through core reset");
      expect_read(14'h3000 + 14'(8 * 74), 32'h3C00004A, OKAY, "signatures kept through core reset");
    end

    // long random traffic against the shadows
    busy_percent = 70;
    for (int n = 0; n < 60; n++) begin
      automatic int well = $urandom % 512;
      word_value = {$urandom, $urandom};
      expect_write(14'h3000 + 14'(8 * well), word_value[31:0], 4'hF, OKAY, "random sig1 low");
      expect_write(14'h3004 + 14'(8 * well), word_value[63:32], 4'hF, OKAY, "random sig1 high");
      expect_read(14'h3000 + 14'(8 * well), word_value[31:0], OKAY, "random sig1 low");
      expect_write(14'h1000 + 14'(4 * well), word_value[63:32], 4'hF, OKAY, "random gain");
      expect_read(14'h1000 + 14'(4 * well), word_value[63:32], OKAY, "random gain");
    end
    busy_percent = 0;
    core_cycles(10);

    check(engine_conflicts == 0, $sformatf("engine never requests a busy macro (%0d conflicts)", engine_conflicts));
    check(read_errors == 0 && pipe_reads_checked > 500, $sformatf("pipeline reads match the shadows (%0d errors in %0d)", read_errors, pipe_reads_checked));
    check(scan_out == 8'b0, "scan_out low outside test mode");
    expect_gate_closed("after the last access");

    $display("pcl_regs_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("pcl_regs_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
