module pcl_call_queue_tb;

  localparam int DEPTH = 16;
  localparam int HELD = DEPTH + 1;
  localparam int SEED = 20240611;
  localparam int PHASE_CYCLES = 1000;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic call_new;
  logic [63:0] call_word;
  logic call_valid;
  logic [63:0] call_data;
  logic call_ready;
  logic call_dropped;
  logic peak_clear;
  logic [4:0] queue_peak;

  pcl_call_queue dut (
    .clk          (clk),
    .rst_n        (rst_n),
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

  real period_ns;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "needs +period_ns=NS, the core_clk period in ns");
    forever #(period_ns / 2) clk = ~clk;
  end

  // reference model
  logic [63:0] model_queue [$];
  bit model_valid;
  logic [63:0] model_data;
  bit model_dropped;
  int model_peak;

  string phase = "reset";
  int cycle = 0;
  int errors = 0;
  int calls_checked = 0;
  int drops_seen = 0;
  int full_cycles = 0;
  int clears_against_rise = 0;
  int clears_while_idle = 0;
  int clears_with_calls_held = 0;

  function automatic int occupancy();
    return model_queue.size() + int'(model_valid);
  endfunction

  function automatic void model_reset();
    model_queue.delete();
    model_valid = 1'b0;
    model_data = '0;
    model_dropped = 1'b0;
    model_peak = 0;
  endfunction

  // one rising edge with the inputs as driven
  function automatic void model_edge();
    int held;
    bit output_free;
    bit unit_idle;
    held = occupancy();
    output_free = !model_valid || call_ready;
    unit_idle = !call_new && !model_valid && model_queue.size() == 0 && !model_dropped;

    // coverage
    if (held == HELD) begin
      full_cycles++;
    end
    if (peak_clear && held > model_peak) begin
      clears_against_rise++;
    end
    if (peak_clear && unit_idle && model_peak > 0) begin
      clears_while_idle++;
    end
    if (peak_clear && held > 0) begin
      clears_with_calls_held++;
    end

    // queue and output register
    model_dropped = 1'b0;
    if (call_new && !output_free && model_queue.size() == DEPTH) begin
      model_dropped = 1'b1;
      drops_seen++;
    end else if (call_new) begin
      model_queue.push_back(call_word);
    end
    if (output_free) begin
      model_valid = model_queue.size() > 0;
      if (model_valid) begin
        model_data = model_queue.pop_front();
      end
    end

    // peak, the clear wins
    if (peak_clear) begin
      model_peak = 0;
    end else if (held > model_peak) begin
      model_peak = held;
    end
  endfunction

  // checks
  task automatic miss(string what, longint actual, longint expected);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $error("%s, cycle %0d: %s is %0h, expected %0h", phase, cycle, what, actual, expected);
    end
  endtask

  task automatic check_outputs();
    if (call_valid !== model_valid) begin
      miss("call_valid", longint'(call_valid), longint'(model_valid));
    end else if (model_valid) begin
      calls_checked++;
      if (call_data !== model_data) begin
        miss("call_data", longint'(call_data), longint'(model_data));
      end
    end
    if (call_dropped !== model_dropped) begin
      miss("call_dropped", longint'(call_dropped), longint'(model_dropped));
    end
    if (queue_peak !== 5'(model_peak)) begin
      miss("queue_peak", longint'(queue_peak), longint'(model_peak));
    end
  endtask

  // the design is held to the reference every cycle
  task automatic expect_peak(int expected);
    if (model_peak != expected) begin
      miss("reference peak", longint'(model_peak), longint'(expected));
    end
  endtask

  task automatic expect_held(int expected);
    if (occupancy() != expected) begin
      miss("reference occupancy", longint'(occupancy()), longint'(expected));
    end
  endtask

  // one cycle: drive after the falling edge, check after the next one
  task automatic step(bit new_call, bit ready, bit clear);
    call_new = new_call;
    call_word = {$urandom, $urandom};
    call_ready = ready;
    peak_clear = clear;
    model_edge();
    @(negedge clk);
    cycle++;
    check_outputs();
  endtask

  task automatic idle(int cycles, bit ready);
    repeat (cycles) begin
      step(1'b0, ready, 1'b0);
    end
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    model_reset();
    repeat (4) begin
      @(negedge clk);
      cycle++;
      check_outputs();
    end
    rst_n = 1'b1;
  endtask

  task automatic expect_no_drop_since(int drops_before);
    if (drops_seen != drops_before) begin
      miss("reference drops", longint'(drops_seen), longint'(drops_before));
    end
  endtask

  // random traffic
  task automatic random_phase(string name, int new_percent, int ready_percent, int clear_percent);
    phase = name;
    for (int index = 0; index < PHASE_CYCLES; index++) begin
      step($urandom_range(99) < new_percent, $urandom_range(99) < ready_percent, $urandom_range(99) < clear_percent);
    end
  endtask

  initial begin
    int drops_before;

    void'($urandom(SEED));
    rst_n = 1'b0;
    scan_en = 1'b0;
    call_new = 1'b0;
    call_word = '0;
    call_ready = 1'b0;
    peak_clear = 1'b0;
    model_reset();
    @(negedge clk);

    // reset value
    apply_reset();
    phase = "after reset";
    idle(3, 1'b1);
    expect_peak(0);

    // single call
    phase = "single call";
    step(1'b1, 1'b1, 1'b0);
    expect_peak(0);
    step(1'b0, 1'b1, 1'b0);
    expect_peak(1);
    idle(2, 1'b1);
    expect_peak(1);

    // clear after one call
    phase = "clear after one call";
    step(1'b0, 1'b1, 1'b1);
    expect_peak(0);

    // peak follows one edge later
    phase = "rising occupancy";
    for (int count = 1; count <= 5; count++) begin
      step(1'b1, 1'b0, 1'b0);
      expect_held(count);
      expect_peak(count - 1);
    end

    // clear against a rise
    phase = "clear against a rise";
    step(1'b1, 1'b0, 1'b1);
    expect_held(6);
    expect_peak(0);
    step(1'b0, 1'b0, 1'b0);
    expect_peak(6);

    // clear with calls held
    phase = "clear with calls held";
    step(1'b0, 1'b0, 1'b1);
    expect_peak(0);
    step(1'b0, 1'b0, 1'b1);
    expect_peak(0);
    step(1'b0, 1'b0, 1'b0);
    expect_peak(6);

    // drain keeps the peak
    phase = "drain";
    idle(8, 1'b1);
    expect_held(0);
    expect_peak(6);

    // clear while the unit is idle
    phase = "clear while idle";
    idle(3, 1'b0);
    step(1'b0, 1'b0, 1'b1);
    expect_peak(0);
    idle(3, 1'b0);
    expect_peak(0);

    // fill to 17 without a drop
    phase = "fill";
    drops_before = drops_seen;
    for (int count = 1; count <= HELD; count++) begin
      step(1'b1, 1'b0, 1'b0);
      expect_held(count);
    end
    expect_peak(HELD - 1);
    step(1'b0, 1'b0, 1'b0);
    expect_peak(HELD);
    expect_no_drop_since(drops_before);

    // 18th call is dropped
    phase = "drop";
    step(1'b1, 1'b0, 1'b0);
    if (call_dropped !== 1'b1) begin
      miss("call_dropped on the 18th call", longint'(call_dropped), 1);
    end
    expect_held(HELD);
    expect_peak(HELD);
    step(1'b0, 1'b0, 1'b0);
    if (call_dropped !== 1'b0) begin
      miss("call_dropped after one pulse", longint'(call_dropped), 0);
    end
    expect_peak(HELD);

    // call while full and ready
    phase = "full and ready";
    drops_before = drops_seen;
    step(1'b1, 1'b1, 1'b0);
    expect_held(HELD);
    expect_peak(HELD);

    // clear with the queue full
    phase = "clear while full";
    step(1'b0, 1'b0, 1'b1);
    expect_peak(0);
    step(1'b0, 1'b0, 1'b0);
    expect_peak(HELD);

    // drain from full
    phase = "drain from full";
    idle(HELD + 2, 1'b1);
    expect_held(0);
    expect_peak(HELD);
    expect_no_drop_since(drops_before);

    // reset with calls held
    phase = "reset with calls held";
    for (int count = 1; count <= 9; count++) begin
      step(1'b1, 1'b0, 1'b0);
    end
    #2;
    apply_reset();
    phase = "after second reset";
    idle(3, 1'b1);
    expect_held(0);
    expect_peak(0);

    // random traffic
    random_phase("random balanced", 50, 50, 2);
    random_phase("random filling", 75, 20, 2);
    random_phase("random sparse", 10, 60, 4);
    random_phase("random bursts", 60, 45, 5);

    // coverage
    phase = "coverage";
    if (drops_seen < 2) begin
      miss("drops seen", longint'(drops_seen), 2);
    end
    if (full_cycles < 10) begin
      miss("cycles with 17 held", longint'(full_cycles), 10);
    end
    if (clears_against_rise < 10) begin
      miss("clears against a rise", longint'(clears_against_rise), 10);
    end
    if (clears_while_idle < 5) begin
      miss("clears while idle", longint'(clears_while_idle), 5);
    end
    if (clears_with_calls_held < 10) begin
      miss("clears with calls held", longint'(clears_with_calls_held), 10);
    end

    $display("%0d cycles, %0d calls checked, %0d drops, %0d full cycles", cycle, calls_checked, drops_seen, full_cycles);
    $display("clears: %0d against a rise, %0d while idle, %0d with calls held", clears_against_rise, clears_while_idle, clears_with_calls_held);
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("watchdog after %0d cycles, %s", WATCHDOG_CYCLES, phase);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
