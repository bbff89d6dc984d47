`timescale 1ns / 1ps

module pcl_mbist_tb;

  localparam int MACROS = 11;
  localparam int MARCH_CYCLES = 10 * 512;
  localparam int RUN_CYCLES = 10250;
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LEAVE = 3'd3;
  localparam logic [2:0] EXIT = 3'd4;

  real period_ns;
  logic clk = 1'b0;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "needs +period_ns=NS, the core_clk period in ns");
    forever #(period_ns / 2) clk = !clk;
  end

  logic rst_pin_n = 1'b0;
  logic rst_n;
  logic bist_mode = 1'b1;
  logic start = 1'b0;
  logic invert = 1'b0;
  logic functional_req = 1'b0;
  logic [16:0] bist_command;
  logic [MACROS-1:0] fails;
  logic active;
  logic done;
  logic fail;
  logic [MACROS-1:0] fail_map;
  logic [63:0] sig0_rdata;
  logic [63:0] sig1_rdata;
  logic [63:0] psum_rdata;
  logic [31:0] norm_rdata;
  logic [31:0] a_rdata [7];

  pcl_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .bypass    (1'b0),
    .rst_out_n (rst_n),
    .early_n   ()
  );

  pcl_mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .bist_mode    (bist_mode),
    .start        (start),
    .invert       (invert),
    .bist_command (bist_command),
    .fails        (fails),
    .active       (active),
    .done         (done),
    .fail         (fail),
    .fail_map     (fail_map)
  );

  pcl_sram_tp_512x32 u_mem_base0 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .a_req (1'b0), .a_addr (9'd0), .a_rdata (a_rdata[0]),
    .b_req (1'b0), .b_addr (9'd0), .b_wdata (32'd0), .bist_command (bist_command), .bist_fail (fails[0])
  );
  pcl_sram_tp_512x32 u_mem_base1 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .a_req (1'b0), .a_addr (9'd0), .a_rdata (a_rdata[1]),
    .b_req (1'b0), .b_addr (9'd0), .b_wdata (32'd0), .bist_command (bist_command), .bist_fail (fails[1])
  );
  pcl_sram_sp_512x64 u_mem_sig0 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .req (1'b0), .write (1'b0), .addr (9'd0), .wdata (64'd0),
    .rdata (sig0_rdata), .bist_command (bist_command), .bist_fail (fails[2])
  );
  pcl_sram_sp_512x64 u_mem_sig1 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .req (1'b0), .write (1'b0), .addr (9'd0), .wdata (64'd0),
    .rdata (sig1_rdata), .bist_command (bist_command), .bist_fail (fails[3])
  );
  pcl_sram_sp_512x64 u_mem_psum (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .req (1'b0), .write (1'b0), .addr (9'd0), .wdata (64'd0),
    .rdata (psum_rdata), .bist_command (bist_command), .bist_fail (fails[4])
  );
  // in +violate runs a functional request sits on this macro when BIST_EN rises
  pcl_sram_sp_512x32 u_mem_norm (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .req (functional_req), .write (1'b0), .addr (9'd0), .wdata (32'd0),
    .rdata (norm_rdata), .bist_command (bist_command), .bist_fail (fails[5])
  );
  pcl_sram_tp_512x32 u_mem_run (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .a_req (1'b0), .a_addr (9'd0), .a_rdata (a_rdata[2]),
    .b_req (1'b0), .b_addr (9'd0), .b_wdata (32'd0), .bist_command (bist_command), .bist_fail (fails[6])
  );
  pcl_sram_tp_512x32 u_mem_metric0 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .a_req (1'b0), .a_addr (9'd0), .a_rdata (a_rdata[3]),
    .b_req (1'b0), .b_addr (9'd0), .b_wdata (32'd0), .bist_command (bist_command), .bist_fail (fails[7])
  );
  pcl_sram_tp_512x32 u_mem_metric1 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .a_req (1'b0), .a_addr (9'd0), .a_rdata (a_rdata[4]),
    .b_req (1'b0), .b_addr (9'd0), .b_wdata (32'd0), .bist_command (bist_command), .bist_fail (fails[8])
  );
  pcl_sram_tp_512x32 u_mem_metric2 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .a_req (1'b0), .a_addr (9'd0), .a_rdata (a_rdata[5]),
    .b_req (1'b0), .b_addr (9'd0), .b_wdata (32'd0), .bist_command (bist_command), .bist_fail (fails[9])
  );
  pcl_sram_tp_512x32 u_mem_metric3 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .a_req (1'b0), .a_addr (9'd0), .a_rdata (a_rdata[6]),
    .b_req (1'b0), .b_addr (9'd0), .b_wdata (32'd0), .bist_command (bist_command), .bist_fail (fails[10])
  );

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

  // access counts on the macro pins of one port of each kind
  int sig0_accesses = 0;
  int run_a_accesses = 0;
  int run_b_accesses = 0;
  int run_a_writes = 0;
  int cycles = 0;
  int rule_violations = 0;
  logic previous_enable = 1'b0;
  logic previous_access = 1'b0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (u_mem_sig0.bist_memory_enable) sig0_accesses <= sig0_accesses + 1;
    if (u_mem_run.a_bist_memory_enable) run_a_accesses <= run_a_accesses + 1;
    if (u_mem_run.b_bist_memory_enable) run_b_accesses <= run_b_accesses + 1;
    if (u_mem_run.a_bist_write_enable) run_a_writes <= run_a_writes + 1;
    // the same datasheet rule, seen from the testbench on the pins of every macro
    previous_enable <= u_mem_run.a_bist_enable;
    previous_access <= u_mem_run.a_bist_memory_enable | u_mem_run.b_bist_memory_enable | u_mem_sig0.bist_memory_enable;
    if (rst_n && (u_mem_run.a_bist_enable != previous_enable)
        && (previous_access | u_mem_run.a_bist_memory_enable | u_mem_run.b_bist_memory_enable | u_mem_sig0.bist_memory_enable)) begin
      rule_violations <= rule_violations + 1;
    end
  end

  // BIST_EN and every access enable on the macro pins, BIST and functional
  logic any_bist_enable;
  logic any_access;

  assign any_bist_enable = u_mem_base0.a_bist_enable | u_mem_base0.b_bist_enable
    | u_mem_base1.a_bist_enable | u_mem_base1.b_bist_enable
    | u_mem_sig0.bist_enable | u_mem_sig1.bist_enable | u_mem_psum.bist_enable | u_mem_norm.bist_enable
    | u_mem_run.a_bist_enable | u_mem_run.b_bist_enable
    | u_mem_metric0.a_bist_enable | u_mem_metric0.b_bist_enable
    | u_mem_metric1.a_bist_enable | u_mem_metric1.b_bist_enable
    | u_mem_metric2.a_bist_enable | u_mem_metric2.b_bist_enable
    | u_mem_metric3.a_bist_enable | u_mem_metric3.b_bist_enable;

  assign any_access = u_mem_base0.a_bist_memory_enable | u_mem_base0.b_bist_memory_enable
    | u_mem_base1.a_bist_memory_enable | u_mem_base1.b_bist_memory_enable
    | u_mem_sig0.bist_memory_enable | u_mem_sig1.bist_memory_enable
    | u_mem_psum.bist_memory_enable | u_mem_norm.bist_memory_enable
    | u_mem_run.a_bist_memory_enable | u_mem_run.b_bist_memory_enable
    | u_mem_metric0.a_bist_memory_enable | u_mem_metric0.b_bist_memory_enable
    | u_mem_metric1.a_bist_memory_enable | u_mem_metric1.b_bist_memory_enable
    | u_mem_metric2.a_bist_memory_enable | u_mem_metric2.b_bist_memory_enable
    | u_mem_metric3.a_bist_memory_enable | u_mem_metric3.b_bist_memory_enable
    | u_mem_base0.a_read | u_mem_base0.b_write | u_mem_base1.a_read | u_mem_base1.b_write
    | u_mem_sig0.memory_enable | u_mem_sig1.memory_enable | u_mem_psum.memory_enable | u_mem_norm.memory_enable
    | u_mem_run.a_read | u_mem_run.b_write | u_mem_metric0.a_read | u_mem_metric0.b_write
    | u_mem_metric1.a_read | u_mem_metric1.b_write | u_mem_metric2.a_read | u_mem_metric2.b_write
    | u_mem_metric3.a_read | u_mem_metric3.b_write;

  // active must cover the sequencer's own phases and BIST_EN on the pins up to its quiet cycle after the fall
  int active_gaps = 0;
  logic previous_bist_enable = 1'b0;

  always @(posedge clk) begin
    previous_bist_enable <= any_bist_enable;
    if (rst_n && !active && (u_mbist.phase != IDLE || any_bist_enable || previous_bist_enable)) begin
      active_gaps <= active_gaps + 1;
    end
  end

  // edges counted from the first one to sample bist_mode low, values seen before each edge
  int low_edges = 0;
  bit enable_fell = 1'b0;
  int late_accesses = 0;
  int accesses_after_enable = 0;
  int results_while_low = 0;

  always @(posedge clk) begin
    if (any_bist_enable) begin
      enable_fell <= 1'b0;
    end else if (previous_bist_enable) begin
      enable_fell <= 1'b1;
    end
    if (bist_mode) begin
      low_edges <= 0;
    end else begin
      low_edges <= low_edges + 1;
      if (low_edges >= 1 && (done || fail || fail_map != '0)) results_while_low <= results_while_low + 1;
      // the last command goes out at edge 0, reaches the pins at edge 1 and the macro at edge 2
      if (low_edges >= 3 && any_access) late_accesses <= late_accesses + 1;
      if (!any_bist_enable && (enable_fell || previous_bist_enable) && any_access) begin
        accesses_after_enable <= accesses_after_enable + 1;
      end
    end
  end

  task automatic clear_counts();
    sig0_accesses = 0;
    run_a_accesses = 0;
    run_b_accesses = 0;
    run_a_writes = 0;
    cycles = 0;
  endtask

  task automatic pulse_start();
    @(posedge clk);
    #1;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
  endtask

  task automatic wait_done(input string name);
    int limit;
    limit = 0;
    while (!done && limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    check(done, {name, ": done"});
  endtask

  // start driven as from a register, edges counted from the one that launches it
  task automatic timed_run(input string name);
    int edges;
    clear_counts();
    @(posedge clk);
    #1;
    start = 1'b1;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
      #1;
      start = 1'b0;
    end while (!done && edges < 2 * RUN_CYCLES);
    check(edges == RUN_CYCLES, $sformatf("%s: run takes %0d cycles, expected %0d", name, edges, RUN_CYCLES));
    check(done && !fail && fail_map == '0 && sig0_accesses == MARCH_CYCLES
          && run_a_accesses == MARCH_CYCLES && run_b_accesses == MARCH_CYCLES,
          $sformatf("%s: run passes on every port (done %b, map %03h, accesses %0d %0d %0d)", name, done, fail_map,
                    sig0_accesses, run_a_accesses, run_b_accesses));
  endtask

  function automatic bit busy();
    return active || bist_command[16:15] != 2'b00 || bist_command[9] || any_bist_enable || any_access;
  endfunction

  task automatic expect_no_run(input int count, input string message);
    int busy_cycles;
    busy_cycles = 0;
    repeat (count) begin
      @(posedge clk);
      #1;
      if (busy()) busy_cycles++;
    end
    check(busy_cycles == 0, $sformatf("%s (busy in %0d of %0d cycles)", message, busy_cycles, count));
  endtask

  // called 1 ns after an edge, as a register on core_clk drives bist_mode
  task automatic fall_scene(input string name, input int idle_edge);
    int first_idle;
    int busy_cycles;
    int violations_before;
    logic [2:0] phase_at_fall;
    active_gaps = 0;
    late_accesses = 0;
    accesses_after_enable = 0;
    results_while_low = 0;
    violations_before = rule_violations;
    phase_at_fall = u_mbist.phase;
    bist_mode = 1'b0;

    // idle edge, then quiet for 40 cycles
    first_idle = -1;
    busy_cycles = 0;
    for (int edge_index = 0; edge_index < 56; edge_index++) begin
      @(posedge clk);
      #1;
      if (!active && first_idle < 0) first_idle = edge_index;
      if ((first_idle >= 0 || edge_index >= 16) && busy()) busy_cycles++;
    end
    check(first_idle == idle_edge, $sformatf("%s: idle at edge %0d, expected %0d (fall in phase %0d)", name, first_idle, idle_edge, phase_at_fall));
    check(busy_cycles == 0, $sformatf("%s: no run starts while bist_mode is low (busy in %0d cycles after idle)", name, busy_cycles));
    check(active_gaps == 0, $sformatf("%s: active high while the sequencer or BIST_EN is busy (%0d gaps)", name, active_gaps));
    check(rule_violations == violations_before, $sformatf("%s: BIST_EN rule on the pins (%0d violations)", name, rule_violations - violations_before));
    check(late_accesses == 0, $sformatf("%s: no macro access from edge 3 after the fall (%0d)", name, late_accesses));
    check(accesses_after_enable == 0, $sformatf("%s: no macro access once BIST_EN is low (%0d)", name, accesses_after_enable));
    check(results_while_low == 0, $sformatf("%s: done, fail and fail_map low while bist_mode is low (%0d cycles)", name, results_while_low));

    bist_mode = 1'b1;
    expect_no_run(20, {name, ": no run starts when bist_mode rises"});
    timed_run({name, ", next run"});
  endtask

  bit all_zero;

  initial begin
    if ($test$plusargs("violate")) begin
      functional_req = 1'b1;
    end

    // run 1 starts by itself when the core reset ends
    repeat (6) @(posedge clk);
    #1;
    rst_pin_n = 1'b1;
    clear_counts();
    wait_done("power-up run");
    $display("pcl_mbist_tb: power-up run took %0d cycles", cycles);
    check(cycles > 2 * MARCH_CYCLES && cycles < 2 * MARCH_CYCLES + 60, "run length about 10,300 cycles");
    check(!fail && fail_map == '0, $sformatf("good macros pass (map %03h)", fail_map));
    check(sig0_accesses == MARCH_CYCLES, $sformatf("one-port macro sees %0d accesses", sig0_accesses));
    check(run_a_accesses == MARCH_CYCLES && run_b_accesses == MARCH_CYCLES, $sformatf("two-port macro sees %0d and %0d", run_a_accesses, run_b_accesses));
    check(run_a_writes == 5 * 512, "port A writes");
    all_zero = 1;
    for (int i = 0; i < 512; i++) begin
      if (u_mem_run.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] != '0) all_zero = 0;
      if (u_mem_psum.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] != '0) all_zero = 0;
    end
    check(all_zero, "march ends with zero words");
    repeat (50) @(posedge clk);
    check(done && !fail, "done holds until the next start");

    // run 2 with inverted expectations fails every macro
    invert = 1'b1;
    pulse_start();
    @(posedge clk);
    #1;
    check(!done, "start clears done");
    wait_done("inverted run");
    check(fail && fail_map == '1, $sformatf("inverted run fails every macro (map %03h)", fail_map));

    // run 3 with one cell flipped in the run macro during port A
    invert = 1'b0;
    pulse_start();
    wait (u_mbist.element == 3'd1 && u_mbist.address == 9'd20);
    u_mem_run.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[400] = 32'h00010000;
    wait_done("fault run");
    check(fail && fail_map == 11'h040, $sformatf("fault found in run only (map %03h)", fail_map));

    // run 4 is restarted halfway and then passes
    pulse_start();
    repeat (3000) @(posedge clk);
    u_mem_metric2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[7] = 32'hFFFFFFFF;
    repeat (1000) @(posedge clk);
    clear_counts();
    pulse_start();
    wait_done("restarted run");
    check(!fail && fail_map == '0, $sformatf("restart clears earlier fails (map %03h)", fail_map));
    check(cycles > 2 * MARCH_CYCLES && cycles < 2 * MARCH_CYCLES + 60, "restarted run has full length");

    // run 5 with a fault that only the last read of the march sees
    pulse_start();
    wait (u_mbist.port_b && u_mbist.element == 3'd5 && u_mbist.address == 9'd100);
    u_mem_run.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[511] = 32'h00000100;
    wait_done("late fault run");
    check(fail && fail_map == 11'h040, $sformatf("fault on the last read found (map %03h)", fail_map));

    // results are low while bist_mode is low, and nothing starts
    pulse_start();
    wait_done("last run");
    #1;
    bist_mode = 1'b0;
    repeat (3) @(posedge clk);
    check(!done && !fail && fail_map == '0, "results low without bist_mode");
    pulse_start();
    repeat (20) @(posedge clk);
    check(bist_command[16:15] == 2'b00 && !done, "start ignored without bist_mode");
    #1;
    rst_pin_n = 1'b0;
    repeat (6) @(posedge clk);
    #1;
    rst_pin_n = 1'b1;
    repeat (100) @(posedge clk);
    check(bist_command == '0 && u_mbist.phase == 3'd0, $sformatf("no power-up run without bist_mode (%05h %0d)", bist_command, u_mbist.phase));

    // bist_mode falls in the entry, the march, the leave and the exit cycles
    // a fall before the leave cycles makes the sequencer idle at edge 7, and a fall in the j-th of the seven leave
    // and exit cycles at edge 7 - j
    #1;
    bist_mode = 1'b1;
    expect_no_run(20, "no run starts when bist_mode rises after reset");

    pulse_start();
    fall_scene("fall in entry cycle 1", 7);

    pulse_start();
    @(posedge clk);
    #1;
    fall_scene("fall in entry cycle 2", 7);

    pulse_start();
    wait (!u_mbist.port_b && u_mbist.element == 3'd2 && u_mbist.address == 9'd256 && u_mbist.second);
    #1;
    fall_scene("fall in the port A march", 7);

    pulse_start();
    wait (u_mbist.port_b && u_mbist.element == 3'd3 && u_mbist.address == 9'd256 && !u_mbist.second);
    #1;
    fall_scene("fall in the port B march", 7);

    for (int cycle = 1; cycle <= 4; cycle++) begin
      pulse_start();
      wait (u_mbist.phase == LEAVE);
      repeat (cycle - 1) @(posedge clk);
      #1;
      fall_scene($sformatf("fall in leave cycle %0d", cycle), 7 - cycle);
    end

    for (int cycle = 1; cycle <= 3; cycle++) begin
      pulse_start();
      wait (u_mbist.phase == EXIT);
      repeat (cycle - 1) @(posedge clk);
      #1;
      fall_scene($sformatf("fall in exit cycle %0d", cycle), 3 - cycle);
    end

    check(rule_violations == 0, $sformatf("BIST_EN rule on the pins (%0d violations)", rule_violations));
    $display("pcl_mbist_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("pcl_mbist_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
