`timescale 1ns/1ps

// also included here for runs with the kit's own macro models
`include "tb/miyako_pcl_pkg.sv"

module miyako_pcl_tb;

  localparam int WELLS = 512;
  localparam int STREAM_MAX = 1 << 20;
  localparam int CALL_MAX = 1 << 14;
  localparam int WRITE_MAX = 1 << 13;
  localparam int LATENCY = 11;
  localparam int LATENCY_LIMIT = 12;
  localparam int STOP_LIMIT = 12;
  localparam int QUEUE_HELD = 17;
  // core cycles after a BIST start, well inside the port A and port B halves of a run
  localparam int BIST_PORT_A_MIDDLE = 2500;
  localparam int BIST_PORT_B_MIDDLE = 7700;
  localparam int TRANSFER_LIMIT = 4096;
  localparam int FAIL_LIMIT = 25;
  localparam real DRIVE_NS = 0.5;
  localparam real SAMPLE_NS = 0.2;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [13:0] REG_ID = 14'h000;
  localparam logic [13:0] REG_CTRL = 14'h004;
  localparam logic [13:0] REG_STATUS = 14'h008;
  localparam logic [13:0] REG_BASE_SHIFT = 14'h00c;
  localparam logic [13:0] REG_PEN_STAY = 14'h024;
  localparam logic [13:0] REG_PEN_SWITCH = 14'h02c;
  localparam logic [13:0] REG_EMIT_BIAS = 14'h030;
  localparam logic [13:0] REG_WELL_FRAMES = 14'h040;
  localparam logic [13:0] REG_CALLS = 14'h044;
  localparam logic [13:0] REG_DROPS = 14'h048;
  localparam logic [13:0] REG_STEP = 14'h04c;
  localparam logic [13:0] REG_BIST_FAILS = 14'h050;
  localparam logic [13:0] REG_QUEUE_PEAK = 14'h054;
  localparam logic [13:0] REG_ACTIVE0 = 14'h100;
  localparam logic [13:0] GAIN_WINDOW = 14'h1000;
  localparam logic [13:0] SIGNATURE_WINDOW = 14'h2000;

  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_BIST_INVERT = 32'h2;
  localparam logic [31:0] CTRL_BIST_START = 32'h4;
  localparam logic [31:0] STATUS_RUNNING = 32'h1;
  localparam logic [31:0] STATUS_MARK_ERROR = 32'h2;
  localparam logic [31:0] STATUS_PHASE_ERROR = 32'h4;
  localparam logic [31:0] STATUS_SEQUENCE_ERROR = 32'h8;
  localparam logic [31:0] STATUS_FRAME_ERRORS = 32'he;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h10;
  localparam logic [31:0] STATUS_BIST_FAIL = 32'h20;

  localparam int CONFIG_REGISTERS = 10;
  localparam logic [13:0] CONFIG_ADDRESS [CONFIG_REGISTERS] = '{
    14'h00c, 14'h010, 14'h014, 14'h018, 14'h01c, 14'h020, 14'h024, 14'h028, 14'h02c, 14'h030};
  localparam logic [31:0] CONFIG_RESET [CONFIG_REGISTERS] = '{
    32'd6, 32'd64, 32'd64, 32'd64, 32'd64, 32'd16, 32'd0, 32'd64, 32'd128, 32'h10101010};
  localparam logic [31:0] CONFIG_MASK [CONFIG_REGISTERS] = '{
    32'hf, 32'hfff, 32'hfff, 32'hfff, 32'hfff, 32'hfff, 32'hfff, 32'hfff, 32'hfff, 32'hffffffff};

  localparam logic [3:0] SWEEP_STROBE [2] = '{4'b0101, 4'b1010};

  localparam int UNLISTED = 10;
  localparam logic [13:0] UNLISTED_ADDRESS [UNLISTED] = '{
    14'h034, 14'h03c, 14'h05c, 14'h0fc, 14'h140, 14'h800, 14'h0ffc, 14'h1800, 14'h1ffc, 14'h0058};

  typedef enum int {CALLS_IGNORE, CALLS_NONE, CALLS_EXACT, CALLS_ORDERED} call_mode_t;
  typedef enum int {INJECT_NONE, INJECT_MARK_SET, INJECT_MARK_CLEAR, INJECT_PHASE_FIRST,
                    INJECT_PHASE_LATER, INJECT_SEQUENCE_FIRST, INJECT_SEQUENCE_LATER} inject_t;

  // ports
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic frame_valid;
  logic [31:0] frame_data;
  logic call_valid;
  logic [63:0] call_data;
  logic call_ready;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [13:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [13:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic scan_en;
  logic test_mode;
  logic bist_mode;
  logic bist_done;
  logic bist_fail;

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
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .bist_mode     (bist_mode),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // run control
  string test_name;
  int unsigned seed;
  int unsigned random_state;
  real period_ns;
  real half_ns;
  longint core_edge;
  longint axi_edge;
  realtime core_slot_time;
  realtime axi_slot_time;
  longint watchdog_edge;
  int failures;
  int notes;
  bit checks_on;
  int states_per_dye;
  int macros;

  event core_drive;
  event core_sample;
  event axi_drive;
  event axi_sample;

  // case files
  logic [31:0] meta [0:8];
  logic [47:0] writes [0:WRITE_MAX-1];
  logic [32:0] stream [0:STREAM_MAX-1];
  logic [95:0] calls [0:CALL_MAX-1];
  int write_count;
  int stream_count;
  int call_count;
  string case_name;
  string cases_folder;

  // memory and register images
  logic [31:0] gain_image [0:WELLS-1];
  bit gain_known [0:WELLS-1];
  logic [63:0] signature_image [0:1][0:WELLS-1];
  bit signature_known [0:1][0:WELLS-1];
  logic [31:0] held_low_image;
  logic [31:0] active_image [0:15];
  logic [31:0] config_image [CONFIG_REGISTERS];

  // stream state
  longint stream_base_edge;
  int stream_index;
  int stream_frames;
  bit stream_phase;
  int stream_well;
  bit stream_done;

  // call checking
  call_mode_t call_mode;
  int next_call;
  int calls_taken;
  int calls_missing;
  longint previous_take_edge;
  longint ready_low_edge;
  int max_latency;
  int checked_calls;
  int off_latency_calls;
  int late_well_calls;
  bit call_held;
  logic [63:0] held_call;
  bit call_presented [0:CALL_MAX-1];
  longint core_low_samples;

  // axi master state
  bit write_busy;
  bit read_busy;
  longint write_accept_edge;
  longint write_response_core_edge;
  longint read_accept_edge;
  int response_delay;
  longint axi_low_samples;
  longint core_low_axi_samples;
  bit bist_failed_seen;

  // frame generator
  bit generator_on;
  bit generator_driving;
  int generator_idle;
  int generator_frame;
  int generator_well;
  int generator_sequence;
  int generator_words;
  inject_t generator_inject;
  int generator_inject_frame;
  int generator_inject_well;
  longint generator_error_edge;
  int generator_words_before_error;
  longint generator_frame2_edge;
  int generator_stop_frame;
  int generator_stop_well;

  // helpers

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [31:0] identity_value();
    return {28'h50434c1, 4'(states_per_dye)};
  endfunction

  // base0, base1, run and the metric macros
  function automatic logic [31:0] two_port_macros();
    return 32'h43 | 32'(((64'd1 << (macros - 7)) - 1) << 7);
  endfunction

  function automatic logic [31:0] apply_strobe(logic [31:0] old_value, logic [31:0] new_value,
                                               logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++)
      result[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    return result;
  endfunction

  function automatic logic [13:0] gain_address(int well);
    return GAIN_WINDOW + 14'(4 * well);
  endfunction

  function automatic logic [13:0] signature_address(int phase, int well);
    return SIGNATURE_WINDOW + 14'(phase * 14'h1000) + 14'(8 * well);
  endfunction

  // window kinds: 0 gains, 1 signature phase 0, 2 signature phase 1
  function automatic bit window_known(int kind, int well);
    return kind == 0 ? gain_known[well] : signature_known[kind - 1][well];
  endfunction

  // the frame phase in which the pipeline reads that macro
  function automatic int busy_phase(int kind);
    return kind == 1 ? 0 : 1;
  endfunction

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL %s (%0.2f ns, core edge %0d)", message, $realtime, core_edge);
    if (failures >= FAIL_LIMIT) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endtask

  task automatic note(string message);
    notes++;
    $display("NOTE %s (%0.2f ns)", message, $realtime);
  endtask

  task automatic finish_bench();
    if (notes > 0) $display("%0d notes", notes);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // clocks

  // both clocks come from one process with blocking assignments, so every
  // axi_clk rising edge falls in the same delta as its core_clk rising edge
  task automatic run_clocks();
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(half_ns - SAMPLE_NS);
      -> core_sample;
      if (!axi_clk) -> axi_sample;
      #(SAMPLE_NS);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      core_edge++;
      if (axi_clk) axi_edge++;
      #(DRIVE_NS);
      core_slot_time = $realtime;
      if (axi_clk) axi_slot_time = $realtime;
      -> core_drive;
      if (axi_clk) -> axi_drive;
      #(half_ns - DRIVE_NS);
      core_clk = 1'b0;
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(core_drive);
  endtask

  task automatic axi_slot();
    if ($realtime != axi_slot_time) @(axi_drive);
  endtask

  task automatic core_slot();
    if ($realtime != core_slot_time) @(core_drive);
  endtask

  task automatic wait_core_edge(longint target);
    while (core_edge < target) @(core_drive);
  endtask

  // inputs and resets

  task automatic init_inputs();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    frame_valid = 1'b0;
    frame_data = '0;
    call_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    bist_mode = 1'b0;
  endtask

  task automatic reset_both();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_cycles(20);
    pcl_bench_pkg::macro_checks = 1'b1;
    axi_slot();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checks_on = 1'b1;
  endtask

  // monitors

  task automatic watch_core();
    forever begin
      @(core_sample);
      if (!core_rst_n) core_low_samples++;
      else core_low_samples = 0;
      pcl_bench_pkg::core_reset_samples = int'(core_low_samples);
      if (checks_on) check_call_port();
      if (core_edge >= watchdog_edge) begin
        $display("BENCH FAIL watchdog expired after %0d core cycles", core_edge);
        $finish;
      end
    end
  endtask

  task automatic check_call_port();
    longint take_edge;
    take_edge = core_edge + 1;
    if (core_low_samples >= 4 && call_valid !== 1'b0) fail("call_valid high during core reset");
    if (core_low_samples > 0) begin
      call_held = 1'b0;
      return;
    end
    if ($isunknown(call_valid)) begin
      fail("call_valid unknown");
      return;
    end
    if (call_held && (call_valid !== 1'b1 || call_data !== held_call))
      fail($sformatf("held call %h changed to valid %b data %h", held_call, call_valid, call_data));
    if (!call_ready) ready_low_edge = take_edge;
    if (call_valid && call_ready) take_call(call_data, take_edge);
    call_held = call_valid && !call_ready;
    held_call = call_data;
  endtask

  task automatic take_call(logic [63:0] data, longint take_edge);
    int index;
    calls_taken++;
    if ($isunknown(data)) fail($sformatf("call %0d has unknown bits %h", calls_taken, data));
    if (data[47:40] == 8'd0) fail($sformatf("call %h has width 0", data));
    if (data[11] && data[47:40] != 8'd255) fail($sformatf("continued call %h is not 255 wide", data));
    case (call_mode)
      CALLS_IGNORE: ;
      CALLS_NONE: fail($sformatf("unexpected call %h", data));
      CALLS_EXACT: begin
        index = next_call;
        if (index >= call_count) fail($sformatf("extra call %h after all %0d expected", data, call_count));
        else begin
          if (data !== calls[index][63:0])
            fail($sformatf("call %0d is %h, expected %h", index, data, calls[index][63:0]));
          check_latency(index, data, take_edge);
          call_presented[index] = 1'b1;
          next_call = index + 1;
        end
      end
      CALLS_ORDERED: begin
        index = next_call;
        while (index < call_count && calls[index][63:0] !== data) index++;
        if (index >= call_count) begin
          fail($sformatf("call %h is not among the expected calls from %0d on", data, next_call));
        end else begin
          calls_missing += index - next_call;
          check_latency(index, data, take_edge);
          call_presented[index] = 1'b1;
          next_call = index + 1;
        end
      end
      default: ;
    endcase
    previous_take_edge = take_edge;
  endtask

  // a call counts as uncontended when the previous call left before the edge
  // that makes it (E10) and call_ready has been high since that edge
  task automatic check_latency(int index, logic [63:0] data, longint take_edge);
    longint registered;
    longint latency;
    registered = stream_base_edge + longint'(calls[index][95:64]) + 1;
    latency = take_edge - registered;
    if (latency < 1) begin
      fail($sformatf("call %0d taken %0d edges after its ending sample", index, latency));
      return;
    end
    if (previous_take_edge < registered + longint'(LATENCY) - 1 && ready_low_edge < registered + longint'(LATENCY) - 1) begin
      checked_calls++;
      if (data[8:0] >= 9'd501) late_well_calls++;
      if (latency > longint'(max_latency)) max_latency = int'(latency);
      if (latency > longint'(LATENCY_LIMIT))
        fail($sformatf("call %0d (well %0d) latency %0d above %0d", index, data[8:0], latency, LATENCY_LIMIT));
      else if (latency < longint'(LATENCY))
        fail($sformatf("call %0d (well %0d) latency %0d below %0d", index, data[8:0], latency, LATENCY));
      else if (latency != longint'(LATENCY)) off_latency_calls++;
    end
  endtask

  task automatic arm_calls(call_mode_t mode);
    call_mode = mode;
    next_call = 0;
    calls_taken = 0;
    calls_missing = 0;
    previous_take_edge = -1000;
    ready_low_edge = -1000;
    max_latency = 0;
    checked_calls = 0;
    off_latency_calls = 0;
    late_well_calls = 0;
    for (int i = 0; i < CALL_MAX; i++) call_presented[i] = 1'b0;
  endtask

  task automatic watch_axi();
    logic [6:0] outputs;
    forever begin
      @(axi_sample);
      if (!axi_rst_n) axi_low_samples++;
      else axi_low_samples = 0;
      if (!core_rst_n) core_low_axi_samples++;
      else core_low_axi_samples = 0;
      if (checks_on) begin
        outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, bist_done, bist_fail};
        if ($isunknown(outputs)) fail($sformatf("AXI or BIST output unknown (%b)", outputs));
        if (!test_mode && scan_out !== 8'h00) fail($sformatf("scan_out %h outside test_mode", scan_out));
        if (!bist_mode && (bist_done !== 1'b0 || bist_fail !== 1'b0))
          fail("bist_done or bist_fail high with bist_mode low");
        if (bist_failed_seen && bist_done === 1'b1 && bist_fail !== 1'b1)
          fail("bist_fail fell while bist_done stayed high");
        bist_failed_seen = bist_done === 1'b1 && bist_fail === 1'b1;
        if (axi_low_samples >= 4 && outputs !== '0)
          fail($sformatf("outputs %b not low during AXI reset", outputs));
        if (axi_low_samples == 0) begin
          if (s_axi_bvalid === 1'b1 && !write_busy) fail("write response with no write outstanding");
          if (s_axi_rvalid === 1'b1 && !read_busy) fail("read response with no read outstanding");
        end
        if (core_low_axi_samples >= 5 && (s_axi_awready || s_axi_wready || s_axi_arready))
          fail("AXI slave takes a transfer during core reset");
      end
    end
  endtask

  // axi master

  // address, data and strobes carry garbage whenever their valid is low
  task automatic scramble_write_payload();
    s_axi_awaddr = 14'(next_random());
    s_axi_wdata = next_random();
    s_axi_wstrb = 4'(next_random());
  endtask

  task automatic drop_write();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    scramble_write_payload();
    write_busy = 1'b0;
  endtask

  task automatic drop_read();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_araddr = 14'(next_random());
    read_busy = 1'b0;
  endtask

  // an AXI reset seen at a sample abandons the transfer at once, as a master
  // sharing that reset would
  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit answered);
    int waited;
    answered = 1'b0;
    response = 2'b11;
    axi_slot();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;

    waited = 0;
    forever begin
      @(axi_sample);
      if (!axi_rst_n) begin
        drop_write();
        return;
      end
      if (s_axi_awready !== s_axi_wready)
        fail($sformatf("awready %b and wready %b apart for write to %h", s_axi_awready, s_axi_wready, address));
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) break;
      if (++waited > TRANSFER_LIMIT) begin
        fail($sformatf("write to %h not taken", address));
        drop_write();
        return;
      end
    end
    write_busy = 1'b1;
    write_accept_edge = axi_edge + 1;
    @(axi_drive);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    scramble_write_payload();
    if (response_delay > 0) s_axi_bready = 1'b0;

    waited = 0;
    forever begin
      @(axi_sample);
      if (!axi_rst_n) begin
        drop_write();
        return;
      end
      if (s_axi_bvalid === 1'b1) break;
      if (++waited > TRANSFER_LIMIT) begin
        fail($sformatf("write to %h never answered", address));
        drop_write();
        return;
      end
    end
    if (response_delay > 0) begin
      response = s_axi_bresp;
      repeat (response_delay) begin
        @(axi_sample);
        if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== response)
          fail($sformatf("write response to %h not held while bready is low", address));
      end
      @(axi_drive);
      s_axi_bready = 1'b1;
      @(axi_sample);
    end
    response = s_axi_bresp;
    answered = 1'b1;
    write_response_core_edge = core_edge + 1;
    @(axi_drive);
    s_axi_bready = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit answered);
    int waited;
    answered = 1'b0;
    response = 2'b11;
    data = 'x;
    axi_slot();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;

    waited = 0;
    forever begin
      @(axi_sample);
      if (!axi_rst_n) begin
        drop_read();
        return;
      end
      if (s_axi_arready === 1'b1) break;
      if (++waited > TRANSFER_LIMIT) begin
        fail($sformatf("read of %h not taken", address));
        drop_read();
        return;
      end
    end
    read_busy = 1'b1;
    read_accept_edge = axi_edge + 1;
    @(axi_drive);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 14'(next_random());
    if (response_delay > 0) s_axi_rready = 1'b0;

    waited = 0;
    forever begin
      @(axi_sample);
      if (!axi_rst_n) begin
        drop_read();
        return;
      end
      if (s_axi_rvalid === 1'b1) break;
      if (++waited > TRANSFER_LIMIT) begin
        fail($sformatf("read of %h never answered", address));
        drop_read();
        return;
      end
    end
    if (response_delay > 0) begin
      data = s_axi_rdata;
      response = s_axi_rresp;
      repeat (response_delay) begin
        @(axi_sample);
        if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== data || s_axi_rresp !== response)
          fail($sformatf("read response of %h not held while rready is low", address));
      end
      @(axi_drive);
      s_axi_rready = 1'b1;
      @(axi_sample);
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    answered = 1'b1;
    @(axi_drive);
    s_axi_rready = 1'b0;
    read_busy = 1'b0;
  endtask

  task automatic write_expect(logic [13:0] address, logic [31:0] data, logic [3:0] strobe,
                              logic [1:0] expected, string what);
    logic [1:0] response;
    bit answered;
    axi_write(address, data, strobe, response, answered);
    if (answered && response !== expected)
      fail($sformatf("%s: write of %h to %h (strobes %b) answered %b, expected %b",
                     what, data, address, strobe, response, expected));
  endtask

  task automatic write_okay(logic [13:0] address, logic [31:0] data);
    write_expect(address, data, 4'hf, OKAY, "write");
  endtask

  task automatic read_register(logic [13:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit answered;
    axi_read(address, data, response, answered);
    if (answered && response !== OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic check_register(logic [13:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic read_expect_error(logic [13:0] address, bit data_zero, string what);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    axi_read(address, data, response, answered);
    if (answered && response !== SLVERR)
      fail($sformatf("%s: read of %h answered %b, expected SLVERR", what, address, response));
    if (answered && data_zero && data !== 32'h0)
      fail($sformatf("%s: read of %h returned %h with SLVERR, expected 0", what, address, data));
  endtask

  task automatic read_signature(int phase, int well, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    read_register(signature_address(phase, well), low);
    read_register(signature_address(phase, well) + 14'd4, high);
    word = {high, low};
  endtask

  task automatic write_signature(int phase, int well, logic [63:0] word);
    write_okay(signature_address(phase, well), word[31:0]);
    write_okay(signature_address(phase, well) + 14'd4, word[63:32]);
    track_write(signature_address(phase, well), word[31:0]);
    track_write(signature_address(phase, well) + 14'd4, word[63:32]);
  endtask

  task automatic write_gain(int well, logic [31:0] word);
    write_okay(gain_address(well), word);
    track_write(gain_address(well), word);
  endtask

  // images

  task automatic clear_images();
    for (int w = 0; w < WELLS; w++) begin
      gain_known[w] = 1'b0;
      signature_known[0][w] = 1'b0;
      signature_known[1][w] = 1'b0;
    end
    for (int i = 0; i < 16; i++) active_image[i] = '0;
    for (int i = 0; i < CONFIG_REGISTERS; i++) config_image[i] = CONFIG_RESET[i];
    held_low_image = '0;
  endtask

  task automatic track_write(logic [13:0] address, logic [31:0] data);
    int well;
    int phase;
    if (address >= GAIN_WINDOW && address < 14'h1800) begin
      well = int'(address[10:2]);
      gain_image[well] = data;
      gain_known[well] = 1'b1;
    end else if (address >= SIGNATURE_WINDOW) begin
      phase = int'(address[12]);
      well = int'(address[11:3]);
      if (!address[2]) held_low_image = data;
      else begin
        signature_image[phase][well] = {data, held_low_image};
        signature_known[phase][well] = 1'b1;
      end
    end else if (address >= REG_ACTIVE0 && address < 14'h140) begin
      active_image[address[5:2]] = data;
    end else begin
      for (int i = 0; i < CONFIG_REGISTERS; i++)
        if (address == CONFIG_ADDRESS[i]) config_image[i] = data & CONFIG_MASK[i];
    end
  endtask

  task automatic compare_memories(string what);
    logic [31:0] value;
    logic [63:0] word;
    int compared;
    compared = 0;
    for (int w = 0; w < WELLS; w++) begin
      if (gain_known[w]) begin
        read_register(gain_address(w), value);
        compared++;
        if (value !== gain_image[w]) fail($sformatf("%s: gain %0d reads %h, written %h", what, w, value, gain_image[w]));
      end
      for (int p = 0; p < 2; p++) begin
        if (signature_known[p][w]) begin
          read_signature(p, w, word);
          compared++;
          if (word !== signature_image[p][w])
            fail($sformatf("%s: signature %0d of well %0d reads %h, written %h", what, p, w, word,
                           signature_image[p][w]));
        end
      end
    end
    $display("%s: %0d memory words compared", what, compared);
  endtask

  task automatic fill_unknown_memories();
    for (int w = 0; w < WELLS; w++) begin
      if (!gain_known[w]) write_gain(w, next_random());
      for (int p = 0; p < 2; p++)
        if (!signature_known[p][w]) write_signature(p, w, {next_random(), next_random()});
    end
  endtask

  // register checks

  task automatic check_reset_values(string what);
    check_register(REG_ID, identity_value(), what);
    check_register(REG_CTRL, 32'h0, what);
    check_register(REG_STATUS, 32'h0, what);
    for (int i = 0; i < CONFIG_REGISTERS; i++) check_register(CONFIG_ADDRESS[i], CONFIG_RESET[i], what);
    check_register(REG_WELL_FRAMES, 32'h0, what);
    check_register(REG_CALLS, 32'h0, what);
    check_register(REG_DROPS, 32'h0, what);
    check_register(REG_STEP, 32'h0, what);
    check_register(REG_BIST_FAILS, 32'h0, what);
    check_register(REG_QUEUE_PEAK, 32'h0, what);
    for (int i = 0; i < 16; i++) check_register(REG_ACTIVE0 + 14'(4 * i), 32'h0, what);
  endtask

  task automatic check_identity();
    logic [31:0] value;
    read_register(REG_ID, value);
    if (value[31:4] !== 28'h50434c1 || value[3:0] < 4'd1 || value[3:0] > 4'd3) begin
      fail($sformatf("ID reads %h", value));
      states_per_dye = 2;
    end else states_per_dye = int'(value[3:0]);
    macros = 7 + (14 * (1 + 4 * states_per_dye) + 31) / 32;
    if (case_name != "" && meta[0] != 32'(states_per_dye))
      fail($sformatf("case %s is for STATES_PER_DYE %0d, the design has %0d", case_name, meta[0], states_per_dye));
  endtask

  task automatic write_config_values();
    logic [31:0] value;
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      value = next_random() & CONFIG_MASK[i];
      if (value == CONFIG_RESET[i]) value = value ^ 32'h1;
      write_okay(CONFIG_ADDRESS[i], value);
      track_write(CONFIG_ADDRESS[i], value);
    end
  endtask

  task automatic write_all_active(logic [31:0] value);
    for (int i = 0; i < 16; i++) begin
      write_okay(REG_ACTIVE0 + 14'(4 * i), value);
      active_image[i] = value;
    end
  endtask

  task automatic start_run();
    logic [31:0] value;
    write_okay(REG_CTRL, CTRL_RUN);
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("RUNNING clear after RUN was set (STATUS %h)", value));
  endtask

  task automatic stop_run();
    logic [31:0] value;
    write_okay(REG_CTRL, 32'h0);
    wait_core_edge(write_response_core_edge + longint'(STOP_LIMIT));
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b0) fail($sformatf("RUNNING still set %0d cycles after RUN was cleared", STOP_LIMIT));
  endtask

  // cases

  task automatic load_case(string name);
    case_name = name;
    for (int i = 0; i < 8; i++) meta[i] = '0;
    meta[8] = '1;
    $readmemh({cases_folder, "/", name, "/meta.hex"}, meta);
    write_count = int'(meta[1]);
    stream_count = int'(meta[2]);
    call_count = int'(meta[3]);
    if (write_count == 0 || stream_count == 0) begin
      fail($sformatf("case %s is missing or empty", name));
      finish_bench();
    end
    if (write_count > WRITE_MAX || stream_count > STREAM_MAX || call_count > CALL_MAX) begin
      fail($sformatf("case %s exceeds the bench arrays", name));
      finish_bench();
    end
    $readmemh({cases_folder, "/", name, "/writes.hex"}, writes);
    $readmemh({cases_folder, "/", name, "/stream.hex"}, stream);
    if (call_count > 0) $readmemh({cases_folder, "/", name, "/calls.hex"}, calls);
    if (writes[write_count - 1][47:32] != 16'h0004 || !writes[write_count - 1][0])
      fail($sformatf("case %s does not end its writes with a start", name));
    watchdog_edge = 64'(3 * stream_count) + 600_000;
    $display("case %s: %0d writes, %0d stream cycles, %0d calls, seed %0d", name, write_count, stream_count,
             call_count, meta[7]);
  endtask

  task automatic perform_writes();
    logic [13:0] address;
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    for (int i = 0; i < write_count; i++) begin
      address = writes[i][45:32];
      data = writes[i][31:0];
      axi_write(address, data, 4'hf, response, answered);
      if (!answered || response !== OKAY)
        fail($sformatf("case write %0d (%h to %h) answered %b", i, data, address, response));
      track_write(address, data);
    end
  endtask

  // stream.hex words go out one per core cycle from the slot after the start
  // response; word i is registered at stream_base_edge + i + 1
  task automatic present_stream();
    core_slot();
    stream_base_edge = core_edge;
    stream_frames = 0;
    stream_done = 1'b0;
    $display("FIGURE stream_start_ns %0d", longint'($realtime));
    for (int i = 0; i < stream_count; i++) begin
      if (i > 0) @(core_drive);
      stream_index = i;
      frame_valid = stream[i][32];
      frame_data = stream[i][31:0];
      if (stream[i][32] && stream[i][24]) begin
        stream_frames++;
        stream_phase = stream[i][25];
        stream_well = 0;
      end else if (stream[i][32]) stream_well++;
    end
    @(core_drive);
    frame_valid = 1'b0;
    frame_data = '0;
    stream_done = 1'b1;
    $display("FIGURE stream_end_ns %0d", longint'($realtime));
  endtask

  task automatic drain_calls();
    longint deadline;
    deadline = stream_base_edge + longint'(stream_count) + 400;
    while (next_call < call_count && core_edge < deadline) @(core_drive);
    core_cycles(64);
    if (next_call < call_count)
      fail($sformatf("only %0d of %0d calls arrived", next_call, call_count));
  endtask

  task automatic check_counters(int expected_calls, int expected_drops);
    logic [31:0] value;
    check_register(REG_WELL_FRAMES, meta[4], "WELL_FRAMES");
    check_register(REG_CALLS, 32'(expected_calls), "CALLS");
    check_register(REG_DROPS, 32'(expected_drops), "DROPS");
    read_register(REG_STATUS, value);
    if (value[3:0] !== 4'b0001) fail($sformatf("STATUS %h at the end of the stream, expected RUNNING only", value));
    read_register(REG_STEP, value);
    $display("STEP %0d, %0d calls taken, %0d uncontended calls timed, %0d from wells 501 to 511",
             value, calls_taken, checked_calls, late_well_calls);
    check_case_peak("end of the stream");
  endtask

  function automatic longint start_word_index();
    for (int i = 0; i < stream_count; i++)
      if (stream[i][32] && stream[i][24] && !stream[i][25]) return longint'(i);
    return 0;
  endfunction

  function automatic longint last_word_index();
    for (int i = stream_count - 1; i >= 0; i--)
      if (stream[i][32]) return longint'(i);
    return 0;
  endfunction

  task automatic report_pulses();
    int well;
    int length;
    int longest;
    int longest_well;
    int open_length [0:WELLS-1];
    for (int w = 0; w < WELLS; w++) open_length[w] = 0;
    longest = 0;
    longest_well = 0;
    for (int i = 0; i < call_count; i++) begin
      well = int'(calls[i][8:0]);
      length = open_length[well] + int'(calls[i][47:40]);
      if (calls[i][11]) open_length[well] = length;
      else open_length[well] = 0;
      if (length > longest) begin
        longest = length;
        longest_well = well;
      end
    end
    $display("longest pulse %0d steps on well %0d", longest, longest_well);
    if (case_name == "numbers" && longest <= 255)
      fail("numbers case holds no pulse longer than one call");
  endtask

  task automatic report_latency();
    if (off_latency_calls > 0)
      note($sformatf("%0d uncontended calls within the limit but not at %0d cycles", off_latency_calls, LATENCY));
    if (call_count > 0 && checked_calls == 0) fail("no call was timed");
  endtask

  // from the start on, the pipeline alone enables the macros
  task automatic watch_wells(bit on);
    for (int w = 0; w < WELLS; w++) pcl_bench_pkg::well_active[w] = active_image[w / 32][w % 32];
    pcl_bench_pkg::well_check = on;
  endtask

  task automatic replay(string name);
    load_case(name);
    reset_both();
    check_identity();
    perform_writes();
    arm_calls(CALLS_EXACT);
    watch_wells(1'b1);
    present_stream();
    drain_calls();
    watch_wells(1'b0);
    check_counters(call_count + int'(meta[5]), int'(meta[5]));
    report_latency();
    report_pulses();
  endtask

  // runs

  task automatic run_workload();
    logic [31:0] frames;
    real rate;
    replay("workload");
    read_register(REG_WELL_FRAMES, frames);
    rate = real'(frames) / real'(last_word_index() - start_word_index() + 1);
    $display("FIGURE well_frames_per_cycle %0.4f", rate);
    $display("FIGURE call_latency_cycles %0d", max_latency);
    if (late_well_calls == 0) fail("no uncontended call from wells 501 to 511 was timed");
  endtask

  // every metric word written, with its well, compared with the reference model's
  task automatic run_metrics();
    int lines;
    int steps;
    bit started;
    load_case("metrics");
    pcl_bench_pkg::metric_words = (14 * (1 + 4 * int'(meta[0])) + 31) / 32;
    // no well number reaches the filler, so the lines read end at the first one left
    for (int i = 0; i < pcl_bench_pkg::TRACE_MAX; i++) pcl_bench_pkg::metric_trace[i] = '1;
    $readmemh("tests/cases/metrics/metrics.hex", pcl_bench_pkg::metric_trace);
    lines = 0;
    while (lines < pcl_bench_pkg::TRACE_MAX && pcl_bench_pkg::metric_trace[lines] != '1) lines++;
    steps = 0;
    started = 1'b0;
    for (int i = 0; i < stream_count; i++)
      if (stream[i][32] && stream[i][24]) begin
        if (!stream[i][25]) started = 1'b1;
        else if (started) steps++;
      end
    pcl_bench_pkg::metric_writes = steps * int'(meta[6]);
    if (lines == 0 || lines != pcl_bench_pkg::metric_writes * pcl_bench_pkg::metric_words)
      fail($sformatf("metric trace holds %0d lines, the case needs %0d", lines,
                     pcl_bench_pkg::metric_writes * pcl_bench_pkg::metric_words));
    $display("metric trace: %0d writes of %0d words", pcl_bench_pkg::metric_writes, pcl_bench_pkg::metric_words);
    pcl_bench_pkg::metric_check = 1'b1;
    replay("metrics");
    pcl_bench_pkg::metric_done = 1'b1;
    core_cycles(4);
    pcl_bench_pkg::metric_check = 1'b0;
  endtask

  task automatic run_idle();
    logic [31:0] value;
    load_case("idle");
    reset_both();
    check_identity();
    perform_writes();
    arm_calls(CALLS_NONE);
    for (int i = 0; i < stream_count; i++)
      if (stream[i][32]) begin
        fail("idle stream carries frame words");
        break;
      end
    fork
      present_stream();
      begin
        wait_core_edge(stream_base_edge + longint'(stream_count) / 2);
        read_register(REG_STATUS, value);
        if (value !== STATUS_RUNNING) fail($sformatf("STATUS %h while waiting for a start", value));
      end
    join
    core_cycles(64);
    read_register(REG_STATUS, value);
    if (value !== STATUS_RUNNING) fail($sformatf("STATUS %h after the idle stream", value));
    check_register(REG_WELL_FRAMES, 32'h0, "idle WELL_FRAMES");
    check_register(REG_CALLS, 32'h0, "idle CALLS");
    check_register(REG_STEP, 32'h0, "idle STEP");
    check_case_peak("idle");
  endtask

  // register behaviour before a start
  task automatic register_checks();
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_done;
    bit read_done;
    longint write_edge;
    longint read_edge;

    check_reset_values("reset value");

    write_okay(REG_EMIT_BIAS, 32'ha1b2c3d4);
    write_expect(REG_EMIT_BIAS, 32'h11223344, 4'b0101, OKAY, "strobes");
    check_register(REG_EMIT_BIAS, 32'ha122c344, "strobes 0101");
    write_expect(REG_EMIT_BIAS, 32'h55667788, 4'b1010, OKAY, "strobes");
    check_register(REG_EMIT_BIAS, 32'h5522_7744, "strobes 1010");
    write_expect(REG_EMIT_BIAS, 32'h0, 4'b0000, OKAY, "strobes");
    check_register(REG_EMIT_BIAS, 32'h5522_7744, "strobes 0000");
    write_expect(REG_PEN_SWITCH, 32'h0000_0a00, 4'b0010, OKAY, "strobes");
    check_register(REG_PEN_SWITCH, 32'h0000_0a80, "strobes 0010");
    write_okay(REG_ACTIVE0 + 14'd8, 32'h1234_5678);
    write_expect(REG_ACTIVE0 + 14'd8, 32'ha5a5_a5a5, 4'b1001, OKAY, "strobes");
    check_register(REG_ACTIVE0 + 14'd8, 32'ha534_56a5, "ACTIVE2 strobes 1001");
    write_okay(REG_ACTIVE0 + 14'd8, 32'h0);

    // responses taken late
    response_delay = 3;
    write_okay(REG_EMIT_BIAS, 32'h3c4b5a69);
    check_register(REG_EMIT_BIAS, 32'h3c4b5a69, "late response");
    read_expect_error(UNLISTED_ADDRESS[0], 1'b1, "late response");
    response_delay = 0;

    // write and read presented in the same cycle
    fork
      begin
        axi_write(REG_EMIT_BIAS, 32'h0f1e2d3c, 4'hf, write_response, write_done);
        write_edge = write_accept_edge;
      end
      begin
        axi_read(REG_EMIT_BIAS, value, read_response, read_done);
        read_edge = read_accept_edge;
      end
    join
    if (!write_done || !read_done || write_response !== OKAY || read_response !== OKAY)
      fail($sformatf("write and read at once answered %b and %b", write_response, read_response));
    if (!(write_edge < read_edge)) fail($sformatf("read taken at %0d, write at %0d", read_edge, write_edge));
    if (value !== 32'h0f1e2d3c) fail($sformatf("read beside a write returns %h", value));

    write_okay(REG_ID, 32'h0);
    check_register(REG_ID, identity_value(), "read-only ID");
    write_okay(REG_WELL_FRAMES, 32'h1234);
    check_register(REG_WELL_FRAMES, 32'h0, "read-only WELL_FRAMES");
    write_okay(REG_STATUS, 32'hffffffff);
    check_register(REG_STATUS, 32'h0, "STATUS after writing ones");
    write_okay(REG_CTRL, CTRL_BIST_START | CTRL_BIST_INVERT);
    check_register(REG_CTRL, CTRL_BIST_INVERT, "CTRL with BIST_START");
    write_okay(REG_CTRL, 32'h0);

    for (int i = 0; i < UNLISTED; i++) begin
      read_expect_error(UNLISTED_ADDRESS[i], 1'b1, "unlisted address");
      write_expect(UNLISTED_ADDRESS[i], 32'hffffffff, 4'hf, SLVERR, "unlisted address");
    end

    strobe_sweep();
    for (int i = 0; i < CONFIG_REGISTERS; i++) write_okay(CONFIG_ADDRESS[i], CONFIG_RESET[i]);
    for (int i = 0; i < 16; i++) write_okay(REG_ACTIVE0 + 14'(4 * i), 32'h0);
    check_reset_values("restored value");
  endtask

  // every byte lane of every writable register is left out of one write, whose
  // data differs from the register in every byte
  task automatic strobe_sweep();
    logic [13:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] data;
    for (int i = 0; i < CONFIG_REGISTERS + 16; i++) begin
      if (i < CONFIG_REGISTERS) begin
        address = CONFIG_ADDRESS[i];
        mask = CONFIG_MASK[i];
      end else begin
        address = REG_ACTIVE0 + 14'(4 * (i - CONFIG_REGISTERS));
        mask = 32'hffffffff;
      end
      value = next_random() & mask;
      write_okay(address, value);
      for (int k = 0; k < 2; k++) begin
        data = ~value;
        write_expect(address, data, SWEEP_STROBE[k], OKAY, "strobe sweep");
        value = apply_strobe(value, data, SWEEP_STROBE[k]) & mask;
        check_register(address, value, $sformatf("strobes %b", SWEEP_STROBE[k]));
      end
    end
  endtask

  task automatic axi_traffic();
    logic [31:0] value;
    logic [63:0] word;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_done;
    bit read_done;
    longint write_edge;
    longint read_edge;
    int next_word [0:2];
    int rewrite_offset;
    int busy_reads;
    int well;
    int phase;
    int kind;

    while (stream_frames < 3 && !stream_done) @(core_drive);

    write_expect(REG_ACTIVE0 + 14'd12, ~active_image[3], 4'hf, SLVERR, "ACTIVE while running");
    check_register(REG_ACTIVE0 + 14'd12, active_image[3], "ACTIVE after a refused write");
    for (int i = 0; i < 4; i++) read_expect_error(UNLISTED_ADDRESS[3 * i % UNLISTED], 1'b1, "unlisted while running");
    write_expect(gain_address(7), ~gain_image[7], 4'b0111, SLVERR, "gain without all strobes");
    write_expect(signature_address(0, 9), ~signature_image[0][9][31:0], 4'b1011, SLVERR,
                 "signature low half without all strobes");
    write_expect(signature_address(1, 9) + 14'd4, ~signature_image[1][9][63:32], 4'b0001, SLVERR,
                 "signature high half without all strobes");

    // same values through partial strobes, the other bytes carry garbage
    value = next_random();
    write_expect(REG_EMIT_BIAS, apply_strobe(value, config_image[9], 4'b0110), 4'b0110, OKAY, "strobes");
    check_register(REG_EMIT_BIAS, config_image[9], "EMIT_BIAS after same-value strobes");
    write_expect(REG_PEN_STAY, apply_strobe(next_random(), config_image[6], 4'b0011), 4'b0011, OKAY, "strobes");
    check_register(REG_PEN_STAY, config_image[6], "PEN_STAY after same-value strobes");
    write_okay(REG_WELL_FRAMES, 32'h0);
    write_okay(REG_ID, 32'h0);

    fork
      begin
        axi_write(gain_address(11), gain_image[11], 4'hf, write_response, write_done);
        write_edge = write_accept_edge;
      end
      begin
        axi_read(gain_address(11), value, read_response, read_done);
        read_edge = read_accept_edge;
      end
    join
    if (!write_done || !read_done || write_response !== OKAY || read_response !== OKAY)
      fail($sformatf("gain write and read at once answered %b and %b", write_response, read_response));
    if (!(write_edge < read_edge)) fail($sformatf("gain read taken at %0d, write at %0d", read_edge, write_edge));
    if (value !== gain_image[11]) fail($sformatf("gain 11 reads %h beside a write of %h", value, gain_image[11]));

    for (int i = 0; i < CONFIG_REGISTERS; i++) check_register(CONFIG_ADDRESS[i], config_image[i], "configuration");
    for (int i = 0; i < 16; i++) check_register(REG_ACTIVE0 + 14'(4 * i), active_image[i], "active map");

    // each window access is steered to a frame in which its macro is free,
    // apart from the first few, which are sent while it is busy and must wait
    for (int k = 0; k < 3; k++) next_word[k] = 0;
    rewrite_offset = int'(next_random() % 29);
    busy_reads = 0;
    forever begin
      for (int k = 0; k < 3; k++)
        while (next_word[k] < WELLS && !window_known(k, next_word[k])) next_word[k]++;
      if (next_word[0] >= WELLS && next_word[1] >= WELLS && next_word[2] >= WELLS) break;

      kind = -1;
      for (int k = 0; k < 3; k++) begin
        if (next_word[k] >= WELLS || kind >= 0) continue;
        if (stream_done || (busy_reads < 6) == (busy_phase(k) == int'(stream_phase))) kind = k;
      end
      if (kind < 0)
        for (int k = 0; k < 3; k++) if (kind < 0 && next_word[k] < WELLS) kind = k;
      busy_reads++;

      well = next_word[kind]++;
      if (kind == 0) begin
        if (well % 29 == rewrite_offset) write_gain(well, gain_image[well]);
        read_register(gain_address(well), value);
        if (value !== gain_image[well]) fail($sformatf("gain %0d reads %h, written %h", well, value, gain_image[well]));
      end else begin
        phase = kind - 1;
        if (well % 29 == rewrite_offset) write_signature(phase, well, signature_image[phase][well]);
        read_signature(phase, well, word);
        if (word !== signature_image[phase][well])
          fail($sformatf("signature %0d of well %0d reads %h, written %h", phase, well, word,
                         signature_image[phase][well]));
      end
    end
    $display("window read-back finished at stream cycle %0d of %0d", stream_index, stream_count);
  endtask

  task automatic run_axi();
    load_case("workload");
    reset_both();
    check_identity();
    register_checks();
    perform_writes();
    arm_calls(CALLS_EXACT);
    fork
      present_stream();
      axi_traffic();
    join
    drain_calls();
    check_counters(call_count + int'(meta[5]), int'(meta[5]));
    report_latency();
  endtask

  // reads spread over the stream, most from the phase-0 signatures, which the
  // pipeline leaves free at inactive wells and in the phase-1 frames
  task automatic window_reads();
    logic [31:0] value;
    logic [31:0] expected;
    logic [13:0] address;
    int reads;
    int well;
    int kind;
    int draw;
    bit high;

    reads = 0;
    while (!stream_done) begin
      draw = int'(next_random() % 8);
      kind = draw < 6 ? 1 : draw == 6 ? 0 : 2;
      well = int'(next_random() % WELLS);
      if (!window_known(kind, well)) begin
        @(core_drive);
        continue;
      end
      high = next_random() % 2 == 1;
      if (kind == 0) begin
        address = gain_address(well);
        expected = gain_image[well];
      end else begin
        address = signature_address(kind - 1, well) + (high ? 14'd4 : 14'd0);
        expected = high ? signature_image[kind - 1][well][63:32] : signature_image[kind - 1][well][31:0];
      end
      read_register(address, value);
      reads++;
      if (value !== expected) fail($sformatf("%h reads %h during the stream, written %h", address, value, expected));
    end
    $display("%0d window reads during the stream", reads);
  endtask

  task automatic run_ties();
    load_case("ties");
    reset_both();
    check_identity();
    perform_writes();
    arm_calls(CALLS_EXACT);
    fork
      present_stream();
      window_reads();
    join
    drain_calls();
    check_counters(call_count + int'(meta[5]), int'(meta[5]));
    report_latency();
  endtask

  // back-pressure

  function automatic longint made_edge(int index);
    return stream_base_edge + longint'(calls[index][95:64]) + longint'(LATENCY) - 1;
  endfunction

  task automatic run_backpressure();
    longint release_edge;
    longint random_from;
    longint random_to;
    int last_held;
    int dropped_first;
    bit expect_presented;
    bit clash;

    load_case("workload");
    if (call_count < QUEUE_HELD + 8) begin
      fail("workload case has too few calls to fill the queue");
      finish_bench();
    end
    reset_both();
    check_identity();
    perform_writes();
    arm_calls(CALLS_ORDERED);
    call_ready = 1'b0;

    fork
      present_stream();
      begin
        // release in a quiet cycle, clear of any call by two edges
        @(core_drive);
        last_held = QUEUE_HELD + 6;
        release_edge = made_edge(last_held) + 2;
        do begin
          clash = 1'b0;
          for (int i = 0; i < call_count; i++)
            if (made_edge(i) >= release_edge - 2 && made_edge(i) <= release_edge + 2) begin
              clash = 1'b1;
              release_edge = made_edge(i) + 3;
            end
        end while (clash);
        dropped_first = 0;
        for (int i = QUEUE_HELD; i < call_count; i++) if (made_edge(i) < release_edge) dropped_first++;
        wait_core_edge(release_edge - 1);
        call_ready = 1'b1;
        random_from = release_edge + 3000;
        random_to = stream_base_edge + longint'(3 * stream_count / 4);
        wait_core_edge(random_from);
        while (core_edge < random_to) begin
          call_ready = next_random() % 2 == 0;
          @(core_drive);
        end
        call_ready = 1'b1;
      end
    join
    drain_calls();

    for (int i = 0; i < call_count; i++) begin
      if (made_edge(i) >= random_from) break;
      expect_presented = i < QUEUE_HELD || made_edge(i) >= release_edge;
      if (call_presented[i] != expect_presented) begin
        if (expect_presented) fail($sformatf("call %0d lost", i));
        else fail($sformatf("call %0d presented though the queue was full", i));
      end
    end
    $display("%0d calls dropped while call_ready was held low, %0d dropped in all", dropped_first, calls_missing);
    if (dropped_first == 0) fail("no call was dropped");
    check_counters(call_count, calls_missing);
    report_latency();
    peak_backpressure_checks();
  endtask

  // queue peak

  // The scoreboard keeps the occupancy of the output register and the queue
  // from the calls made and taken, and bounds QUEUE_PEAK from both sides,
  // because a start clears it at an edge that the ports do not show.
  localparam int RUN_STOPPED = 0;
  localparam int RUN_STARTED = 1;
  localparam int RUN_UNKNOWN = 2;

  int peak_occupancy;
  int peak_low;
  int peak_high;
  int peak_high_before;
  int peak_run_state;
  bit peak_calls_known;
  bit peak_blind;
  bit peak_held_back;
  int peak_next_call;
  int peak_end_call;
  longint peak_stream_base;
  bit peak_segment;
  int peak_segment_first;
  int peak_segment_last;
  bit peak_ctrl_write;
  bit peak_write_run;
  bit peak_clear_sure;
  bit peak_ctrl_read;
  logic [31:0] peak_value;

  function automatic int larger(int a, int b);
    return a > b ? a : b;
  endfunction

  // the edge E10 of call i, at which it enters the output register or the queue
  function automatic longint peak_made_edge(int index);
    return stream_base_edge + longint'(calls[index][95:64]) + longint'(LATENCY);
  endfunction

  function automatic bit peak_made(longint target);
    while (peak_next_call < peak_end_call) begin
      if (peak_made_edge(peak_next_call) >= target) return peak_made_edge(peak_next_call) == target;
      peak_next_call++;
    end
    return 1'b0;
  endfunction

  task automatic peak_follow_stream();
    int first;
    int last;
    first = peak_segment ? peak_segment_first : 0;
    last = peak_segment ? peak_segment_last : stream_count;
    peak_segment = 1'b0;
    peak_stream_base = stream_base_edge;
    peak_next_call = 0;
    while (peak_next_call < call_count && int'(calls[peak_next_call][95:64]) < first) peak_next_call++;
    peak_end_call = peak_next_call;
    while (peak_end_call < call_count && int'(calls[peak_end_call][95:64]) < last) peak_end_call++;
    peak_calls_known = 1'b1;
    peak_held_back = 1'b0;
  endtask

  task automatic peak_reset();
    peak_occupancy = 0;
    peak_low = 0;
    peak_high = 0;
    peak_run_state = RUN_STOPPED;
    peak_blind = 1'b0;
    peak_next_call = peak_end_call;
    peak_ctrl_write = 1'b0;
    peak_ctrl_read = 1'b0;
  endtask

  // a write that takes RUN from 0 to 1 clears the peak between its acceptance and its answer
  task automatic peak_snoop_axi();
    if (!axi_rst_n) begin
      if (peak_ctrl_write) begin
        if (peak_clear_sure) begin
          peak_low = 0;
          peak_high = larger(peak_high, peak_high_before);
        end
        peak_run_state = RUN_UNKNOWN;
      end
      peak_ctrl_write = 1'b0;
      peak_ctrl_read = 1'b0;
      return;
    end

    if (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
      peak_ctrl_write = s_axi_awaddr == REG_CTRL && s_axi_wstrb[0] && !bist_mode;
      peak_write_run = s_axi_wdata[0];
      peak_clear_sure = 1'b0;
      if (peak_ctrl_write && peak_write_run) begin
        if (peak_run_state == RUN_STOPPED) begin
          peak_clear_sure = 1'b1;
          peak_high_before = peak_high;
          peak_high = 0;
        end else if (peak_run_state == RUN_UNKNOWN) peak_low = 0;
      end
    end
    if (peak_ctrl_write && s_axi_bvalid === 1'b1 && s_axi_bready) begin
      if (s_axi_bresp === OKAY) begin
        if (peak_clear_sure) peak_low = 0;
        peak_run_state = peak_write_run ? RUN_STARTED : RUN_STOPPED;
      end else if (peak_clear_sure) peak_high = larger(peak_high, peak_high_before);
      peak_ctrl_write = 1'b0;
    end

    // a framing error clears RUN unseen, so reads of CTRL settle it
    if (s_axi_arvalid && s_axi_arready === 1'b1) peak_ctrl_read = s_axi_araddr == REG_CTRL;
    if (peak_ctrl_read && s_axi_rvalid === 1'b1 && s_axi_rready) begin
      if (s_axi_rresp === OKAY) peak_run_state = s_axi_rdata[0] ? RUN_STARTED : RUN_STOPPED;
      peak_ctrl_read = 1'b0;
    end
  endtask

  task automatic watch_peak();
    bit taken;
    bit dropped;
    bit made;
    peak_reset();
    peak_calls_known = 1'b0;
    peak_held_back = 1'b0;
    peak_segment = 1'b0;
    peak_stream_base = stream_base_edge;
    peak_next_call = 0;
    peak_end_call = 0;
    forever begin
      @(core_sample);
      if (!checks_on) continue;
      if (!axi_clk) peak_snoop_axi();
      if (!core_rst_n) begin
        peak_reset();
        continue;
      end
      if (stream_base_edge != peak_stream_base) peak_follow_stream();
      if (generator_on && peak_calls_known) begin
        peak_calls_known = 1'b0;
        peak_blind = peak_occupancy > 1;
      end
      if (!call_ready) peak_held_back = 1'b1;

      // with the calls unknown, a held output register may hide a filling queue
      if (peak_calls_known && call_valid !== (peak_occupancy > 0)) begin
        fail($sformatf("call_valid %b while the output register and the queue should hold %0d calls",
                       call_valid, peak_occupancy));
        peak_calls_known = 1'b0;
        peak_blind = 1'b1;
      end
      if (!peak_calls_known) begin
        peak_occupancy = call_valid === 1'b1 ? 1 : 0;
        if (call_valid !== 1'b1) peak_blind = 1'b0;
        else if (!call_ready) peak_blind = 1'b1;
      end

      peak_low = larger(peak_low, peak_occupancy);
      peak_high = larger(peak_high, peak_blind ? QUEUE_HELD : peak_occupancy);

      if (peak_calls_known) begin
        taken = peak_occupancy > 0 && call_ready;
        made = peak_made(core_edge + 1);
        dropped = made && peak_occupancy == QUEUE_HELD && !taken;
        peak_occupancy += int'(made && !dropped) - int'(taken);
      end
    end
  endtask

  task automatic check_queue_peak(string what);
    int low;
    low = peak_low;
    read_register(REG_QUEUE_PEAK, peak_value);
    if ($isunknown(peak_value) || peak_value[31:5] !== 27'h0 || int'(peak_value) < low || int'(peak_value) > peak_high) begin
      if (low == peak_high) fail($sformatf("%s: QUEUE_PEAK reads %0d, expected %0d", what, peak_value, low));
      else fail($sformatf("%s: QUEUE_PEAK reads %0d, expected %0d to %0d", what, peak_value, low, peak_high));
    end
  endtask

  task automatic check_case_peak(string what);
    check_queue_peak(what);
    if (meta[8] === '1) fail($sformatf("case %s gives no QUEUE_PEAK", case_name));
    else if (!peak_held_back && peak_value !== meta[8])
      fail($sformatf("%s: QUEUE_PEAK reads %0d, the model gives %0d", what, peak_value, meta[8]));
  endtask

  // the first transfer after each reset, presented in the first cycle
  task automatic peak_after_resets(string what);
    longint release_edge;
    fall_after_edge(1, 1'b0, 1'b0);
    core_cycles(16);
    axi_slot();
    axi_rst_n = 1'b1;
    release_edge = axi_edge;
    check_queue_peak({what, ": first read after the AXI reset"});
    if (read_accept_edge - release_edge < 3 || read_accept_edge - release_edge > 8)
      fail($sformatf("%s: QUEUE_PEAK read taken %0d edges after the AXI reset ended", what,
                     read_accept_edge - release_edge));

    fall_after_edge(2, 1'b1, 1'b1);
    core_cycles(16);
    axi_slot();
    core_rst_n = 1'b1;
    release_edge = axi_edge;
    check_queue_peak({what, ": first read after the core reset"});
    if (peak_value !== 32'h0) fail($sformatf("%s: QUEUE_PEAK %0d after the core reset", what, peak_value));
    if (read_accept_edge - release_edge > 5)
      fail($sformatf("%s: QUEUE_PEAK read taken %0d edges after the core reset ended", what,
                     read_accept_edge - release_edge));
  endtask

  // The second request is presented as soon as the first is taken, so the
  // slave takes it at its first chance after the answer.
  task automatic read_pair(logic [13:0] first_address, logic [13:0] second_address,
                           output logic [31:0] data [2], output logic [1:0] response [2]);
    int answers;
    int accepted;
    int waited;
    bit advance;
    data[0] = 'x;
    data[1] = 'x;
    response[0] = 2'b11;
    response[1] = 2'b11;
    axi_slot();
    s_axi_araddr = first_address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    read_busy = 1'b1;
    answers = 0;
    accepted = 0;
    waited = 0;
    while (answers < 2) begin
      @(axi_sample);
      waited++;
      if (!axi_rst_n || waited > TRANSFER_LIMIT) begin
        fail($sformatf("reads of %h and %h not answered", first_address, second_address));
        drop_read();
        return;
      end
      advance = s_axi_arvalid && s_axi_arready === 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        data[answers] = s_axi_rdata;
        response[answers] = s_axi_rresp;
        answers++;
      end
      @(axi_drive);
      if (advance) begin
        accepted++;
        if (accepted == 1) s_axi_araddr = second_address;
        else begin
          s_axi_arvalid = 1'b0;
          s_axi_araddr = 14'(next_random());
        end
      end
    end
    s_axi_rready = 1'b0;
    read_busy = 1'b0;
  endtask

  task automatic peak_read_pairs();
    localparam int PAIRS = 8;
    logic [13:0] address [PAIRS];
    logic [31:0] expected [PAIRS];
    logic [31:0] data [2];
    logic [1:0] response [2];
    int peak;

    check_queue_peak("before the back-to-back reads");
    peak = int'(peak_value);
    address[0] = REG_STATUS;
    expected[0] = STATUS_RUNNING;
    address[1] = REG_ID;
    expected[1] = identity_value();
    address[2] = REG_DROPS;
    expected[2] = 32'(calls_missing);
    address[3] = REG_BIST_FAILS;
    expected[3] = 32'h0;
    address[4] = 14'h058;
    expected[4] = 32'h0;
    address[5] = gain_address(0);
    expected[5] = gain_image[0];
    address[6] = REG_ACTIVE0;
    expected[6] = active_image[0];
    address[7] = REG_QUEUE_PEAK;
    expected[7] = 32'(peak);
    for (int i = 0; i < PAIRS; i++) begin
      read_pair(address[i], REG_QUEUE_PEAK, data, response);
      if (response[0] !== (address[i] == 14'h058 ? SLVERR : OKAY) || data[0] !== expected[i])
        fail($sformatf("read of %h ahead of QUEUE_PEAK answered %b with %h, expected %h", address[i],
                       response[0], data[0], expected[i]));
      if (response[1] !== OKAY || data[1] !== 32'(peak))
        fail($sformatf("QUEUE_PEAK right after a read of %h answered %b with %h, expected %0d", address[i],
                       response[1], data[1], peak));
    end
    read_pair(REG_QUEUE_PEAK, REG_STATUS, data, response);
    if (response[0] !== OKAY || data[0] !== 32'(peak) || response[1] !== OKAY || data[1] !== STATUS_RUNNING)
      fail($sformatf("QUEUE_PEAK then STATUS answered %b %h and %b %h", response[0], data[0], response[1], data[1]));

    write_okay(REG_QUEUE_PEAK, 32'h0);
    write_expect(REG_QUEUE_PEAK, 32'hffffffff, 4'b0001, OKAY, "QUEUE_PEAK");
    check_queue_peak("after writes to QUEUE_PEAK");
    if (int'(peak_value) != peak) fail($sformatf("QUEUE_PEAK %0d after writes, %0d before", peak_value, peak));
  endtask

  // a second start replays the head of the workload, whose calls follow again
  task automatic present_words(int first, int last);
    core_slot();
    peak_segment = 1'b1;
    peak_segment_first = first;
    peak_segment_last = last;
    stream_base_edge = core_edge - longint'(first);
    stream_done = 1'b0;
    for (int i = first; i < last; i++) begin
      if (i > first) @(core_drive);
      stream_index = i;
      frame_valid = stream[i][32];
      frame_data = stream[i][31:0];
    end
    @(core_drive);
    frame_valid = 1'b0;
    frame_data = '0;
    stream_done = 1'b1;
  endtask

  function automatic longint peak_call_edge(int index);
    return longint'(calls[index][95:64]) + longint'(LATENCY);
  endfunction

  // Run 1 has filled the queue and drained. Run 2 starts with the queue empty,
  // holds exactly 17 calls and releases them before an 18th, then holds nine
  // more, which are still waiting when run 3 starts.
  task automatic peak_second_run();
    localparam int HOLD = 9;
    int fill_first;
    int hold_first;
    int last_word;
    longint base;
    longint release_edge;
    int cleared;

    fill_first = -1;
    for (int i = 1; i + QUEUE_HELD < call_count && fill_first < 0; i++)
      if (peak_call_edge(i - 1) > peak_call_edge(0) + 80 && peak_call_edge(i) - peak_call_edge(i - 1) >= 4
          && peak_call_edge(i + QUEUE_HELD) - peak_call_edge(i + QUEUE_HELD - 1) >= 4)
        fill_first = i;
    hold_first = -1;
    if (fill_first > 0)
      for (int i = fill_first + QUEUE_HELD + 1; i + HOLD < call_count && hold_first < 0; i++)
        if (peak_call_edge(i - 1) > peak_call_edge(fill_first + QUEUE_HELD - 1) + 80
            && peak_call_edge(i) - peak_call_edge(i - 1) >= 4)
          hold_first = i;
    if (hold_first < 0) begin
      fail("workload case has no calls spaced for the QUEUE_PEAK runs");
      return;
    end
    last_word = int'(calls[hold_first + HOLD - 1][95:64]) + 1;

    stop_run();
    write_okay(REG_CTRL, CTRL_RUN);
    check_queue_peak("start with the queue empty after a full run");
    check_register(REG_DROPS, 32'h0, "DROPS after a start");

    arm_calls(CALLS_EXACT);
    core_slot();
    base = core_edge;
    fork
      present_words(0, last_word);
      begin
        wait_core_edge(base + peak_call_edge(0) + 3);
        check_queue_peak("second run, call_ready high");
        if (peak_value !== 32'h1) fail($sformatf("QUEUE_PEAK %0d after one call taken at once", peak_value));

        wait_core_edge(base + peak_call_edge(fill_first - 1) + 1);
        call_ready = 1'b0;
        release_edge = base + peak_call_edge(fill_first + QUEUE_HELD - 1) + 2;
        wait_core_edge(release_edge - 1);
        call_ready = 1'b1;
        wait_core_edge(release_edge + 2 * QUEUE_HELD);
        check_queue_peak("17 calls held, call_ready high before an 18th");
        if (peak_value !== 32'(QUEUE_HELD)) fail($sformatf("QUEUE_PEAK %0d with the queue filled", peak_value));
        check_register(REG_DROPS, 32'h0, "DROPS after 17 calls held");

        wait_core_edge(base + peak_call_edge(hold_first - 1) + 1);
        call_ready = 1'b0;
      end
    join
    core_cycles(2 * LATENCY);
    check_queue_peak("nine calls held after the full queue");
    if (next_call != hold_first) fail($sformatf("%0d calls of the second run taken, expected %0d", next_call, hold_first));

    // run 3 starts while the calls of run 2 drain slowly
    stop_run();
    fork
      begin
        for (int i = 0; i < 6 * HOLD; i++) begin
          call_ready = i % 6 == 5;
          @(core_drive);
        end
        call_ready = 1'b1;
      end
      begin
        write_okay(REG_CTRL, CTRL_RUN);
        check_queue_peak("start while calls of the stopped run drain");
        cleared = int'(peak_value);
        check_register(REG_DROPS, 32'h0, "DROPS after a start with calls waiting");
        check_register(REG_CALLS, 32'h0, "CALLS after a start with calls waiting");
      end
    join
    core_cycles(32);
    check_queue_peak("after the drain");
    if (int'(peak_value) != cleared) fail($sformatf("QUEUE_PEAK moved from %0d to %0d in the drain", cleared, peak_value));
    if (cleared == 0) fail("the start came after the drain");
    if (next_call != hold_first + HOLD)
      fail($sformatf("%0d calls of the second run taken, expected %0d", next_call, hold_first + HOLD));
    $display("QUEUE_PEAK: 17 held from call %0d, %0d held from call %0d, %0d after a start in the drain",
             fill_first, HOLD, hold_first, cleared);
  endtask

  task automatic peak_backpressure_checks();
    peak_read_pairs();
    peak_second_run();
    peak_after_resets("back-pressure");
  endtask

  // frame generator for the error and reset runs

  function automatic logic [11:0] sample_value(int frame, int well, int channel);
    int unsigned mix;
    mix = 32'(frame) * 32'd2654435761 ^ 32'(well) * 32'd40503 ^ 32'(channel) * 32'd9973;
    mix ^= mix >> 15;
    return 12'(800 + mix % 600);
  endfunction

  task automatic generator_start(int first_sequence, inject_t inject, int inject_frame, int inject_well);
    generator_idle = 4;
    generator_frame = 0;
    generator_well = 0;
    generator_sequence = first_sequence;
    generator_words = 0;
    generator_inject = inject;
    generator_inject_frame = inject_frame;
    generator_inject_well = inject_well;
    generator_error_edge = -1;
    generator_frame2_edge = -1;
    generator_stop_frame = -1;
    generator_stop_well = -1;
    generator_on = 1'b1;
  endtask

  task automatic frame_source();
    logic [31:0] word;
    int frame;
    int well;
    forever begin
      @(core_drive);
      if (generator_on) begin
        generator_driving = 1'b1;
        if (generator_frame == generator_stop_frame && generator_well == generator_stop_well) begin
          generator_on = 1'b0;
          generator_driving = 1'b0;
          frame_valid = 1'b0;
          frame_data = '0;
        end else if (generator_idle > 0) begin
          generator_idle--;
          frame_valid = 1'b0;
          frame_data = next_random();
        end else begin
          frame = generator_frame;
          well = generator_well;
          word[11:0] = sample_value(frame, well, 0);
          word[23:12] = sample_value(frame, well, 1);
          word[24] = (well == 0);
          word[25] = frame[0];
          word[31:26] = 6'(generator_sequence + frame);
          if (generator_inject != INJECT_NONE && frame == generator_inject_frame && well == generator_inject_well) begin
            case (generator_inject)
              INJECT_MARK_SET, INJECT_MARK_CLEAR: word[24] = ~word[24];
              INJECT_PHASE_FIRST, INJECT_PHASE_LATER: word[25] = ~word[25];
              INJECT_SEQUENCE_FIRST, INJECT_SEQUENCE_LATER: word[31:26] = word[31:26] + 6'd1;
              default: ;
            endcase
            generator_error_edge = core_edge + 1;
            generator_words_before_error = generator_words;
          end
          if (frame == 2 && well == 0) generator_frame2_edge = core_edge + 1;
          frame_valid = 1'b1;
          frame_data = word;
          generator_words++;
          generator_well++;
          if (generator_well == WELLS) begin
            generator_well = 0;
            generator_frame++;
          end
        end
      end else if (generator_driving) begin
        generator_driving = 1'b0;
        frame_valid = 1'b0;
        frame_data = '0;
      end
    end
  endtask

  task automatic wait_generator(int frame, int well);
    while (generator_frame < frame || (generator_frame == frame && generator_well < well)) @(core_drive);
  endtask

  // framing errors

  task automatic framing_error(inject_t inject, int frame, int well, logic [31:0] bit_expected, string what);
    logic [31:0] value;
    logic [31:0] frames;
    int first_sequence;

    first_sequence = int'(next_random() % 64);
    if (inject == INJECT_SEQUENCE_FIRST) first_sequence = 62;
    start_run();
    generator_start(first_sequence, inject, frame, well);
    while (generator_error_edge < 0) @(core_drive);
    wait_core_edge(generator_error_edge + longint'(STOP_LIMIT));
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b0) fail($sformatf("%s: RUNNING still set %0d cycles after the error", what, STOP_LIMIT));
    if ((value & STATUS_FRAME_ERRORS) !== bit_expected)
      fail($sformatf("%s: STATUS %h, expected error bits %h", what, value, bit_expected));
    check_register(REG_CTRL, 32'h0, {what, ": RUN after the error"});
    check_register(REG_WELL_FRAMES, 32'(generator_words_before_error), {what, ": words taken before the error"});
    core_cycles(300);
    check_register(REG_WELL_FRAMES, 32'(generator_words_before_error), {what, ": words taken after the stop"});

    write_okay(REG_STATUS, 32'h0);
    read_register(REG_STATUS, value);
    if ((value & STATUS_FRAME_ERRORS) !== bit_expected) fail($sformatf("%s: writing 0 changed STATUS to %h", what, value));
    write_okay(REG_STATUS, (STATUS_FRAME_ERRORS & ~bit_expected) | STATUS_RUNNING);
    read_register(REG_STATUS, value);
    if ((value & STATUS_FRAME_ERRORS) !== bit_expected) fail($sformatf("%s: clearing other bits gave STATUS %h", what, value));
    write_okay(REG_STATUS, bit_expected);
    check_register(REG_STATUS, 32'h0, {what, ": STATUS after the clear"});
    generator_on = 1'b0;
    core_cycles(4);
    read_register(REG_WELL_FRAMES, frames);
    $display("%s: %0d words taken before the error", what, frames);
  endtask

  task automatic run_errors();
    logic [31:0] value;
    watchdog_edge = 400_000;
    reset_both();
    check_identity();
    arm_calls(CALLS_IGNORE);
    write_config_values();
    write_all_active(32'hffffffff);

    framing_error(INJECT_MARK_SET, 1, 200, STATUS_MARK_ERROR, "mark on a later well");
    framing_error(INJECT_MARK_CLEAR, 3, 0, STATUS_MARK_ERROR, "no mark on well 0");
    framing_error(INJECT_PHASE_FIRST, 2, 0, STATUS_PHASE_ERROR, "phase repeated at well 0");
    framing_error(INJECT_PHASE_LATER, 3, 300, STATUS_PHASE_ERROR, "phase changed within a frame");
    framing_error(INJECT_SEQUENCE_FIRST, 2, 0, STATUS_SEQUENCE_ERROR, "sequence skipped at well 0");
    framing_error(INJECT_SEQUENCE_LATER, 1, 100, STATUS_SEQUENCE_ERROR, "sequence changed within a frame");

    // stop mid-frame with the stream halted
    start_run();
    generator_start(int'(next_random() % 64), INJECT_NONE, 0, 0);
    generator_stop_frame = 1;
    generator_stop_well = 256;
    while (generator_on) @(core_drive);
    core_cycles(24);
    write_expect(REG_ACTIVE0 + 14'd20, 32'h0, 4'hf, SLVERR, "ACTIVE while running");
    check_register(REG_ACTIVE0 + 14'd20, 32'hffffffff, "ACTIVE after a refused write");
    stop_run();
    check_register(REG_WELL_FRAMES, 32'(WELLS + 256), "words taken before the stop");
    write_expect(REG_ACTIVE0 + 14'd20, 32'h12345678, 4'hf, OKAY, "ACTIVE after the stop");
    check_register(REG_ACTIVE0 + 14'd20, 32'h12345678, "ACTIVE after the stop");
    write_okay(REG_ACTIVE0 + 14'd20, 32'hffffffff);

    // a start written while the stopped run drains
    start_run();
    generator_start(int'(next_random() % 64), INJECT_NONE, 0, 0);
    generator_stop_frame = 7;
    generator_stop_well = 0;
    wait_generator(3, 100);
    write_okay(REG_CTRL, 32'h0);
    write_okay(REG_CTRL, CTRL_RUN);
    read_register(REG_STATUS, value);
    if (value !== STATUS_RUNNING) fail($sformatf("STATUS %h after a start during the drain", value));
    while (generator_on) @(core_drive);
    core_cycles(24);
    check_register(REG_WELL_FRAMES, 32'(3 * WELLS), "words taken after a start during the drain");
    read_register(REG_STATUS, value);
    if (value !== STATUS_RUNNING) fail($sformatf("STATUS %h after frames following a restart", value));
    stop_run();
  endtask

  // resets

  function automatic real reset_offset(int index);
    case (index % 4)
      0: return 0.1;
      1: return 2.0;
      2: return half_ns;
      default: return period_ns - 0.1;
    endcase
  endfunction

  // fall at a point within the core cycle after the given edge; on_axi_edge
  // selects whether that edge is also an axi_clk rising edge
  task automatic fall_after_edge(int index, bit on_axi_edge, bit core_reset);
    do @(posedge core_clk); while (axi_clk !== on_axi_edge);
    #(reset_offset(index));
    if (core_reset) core_rst_n = 1'b0;
    else axi_rst_n = 1'b0;
  endtask

  task automatic axi_reset_series();
    logic [31:0] value;
    logic [1:0] response;
    bit answered;
    bit launched_done;
    longint release_edge;
    int well;
    int variant;
    int phase;
    for (int i = 0; i < 6; i++) begin
      // phase-0 frames keep the sig0 macro busy, phase-1 frames sig1 and the gains
      while (stream_frames < 3 + 6 * i || stream_phase !== bit'(i % 2) || stream_well > 128) begin
        if (stream_done) return;
        @(core_drive);
      end
      well = int'(next_random() % WELLS);
      launched_done = 1'b0;
      variant = i % 3;
      phase = i % 2;
      fork
        begin
          logic [31:0] launched_data;
          logic [1:0] launched_response;
          bit launched_answered;
          case (variant)
            0: begin
              axi_write(signature_address(phase, well), signature_image[phase][well][31:0], 4'hf,
                        launched_response, launched_answered);
              if (launched_answered)
                axi_write(signature_address(phase, well) + 14'd4, signature_image[phase][well][63:32], 4'hf,
                          launched_response, launched_answered);
            end
            1: axi_read(gain_address(well), launched_data, launched_response, launched_answered);
            default: axi_read(signature_address(phase, well) + 14'd4, launched_data, launched_response,
                              launched_answered);
          endcase
          launched_done = 1'b1;
        end
      join_none
      core_cycles(8 + 5 * i);
      fall_after_edge(i, i % 2 == 0, 1'b0);
      core_cycles(16);
      if (!launched_done) fail("transfer not abandoned at the AXI reset");
      axi_slot();
      axi_rst_n = 1'b1;
      release_edge = axi_edge;
      axi_read(REG_ID, value, response, answered);
      if (!answered || response !== OKAY || value !== identity_value())
        fail($sformatf("first read after the AXI reset: %b %h", response, value));
      if (read_accept_edge - release_edge < 3)
        fail($sformatf("read taken %0d edges after the AXI reset ended", read_accept_edge - release_edge));
      if (read_accept_edge - release_edge > 8)
        fail($sformatf("read taken only %0d edges after the AXI reset ended", read_accept_edge - release_edge));
      $display("AXI reset %0d: first read taken at edge %0d after the release", i, read_accept_edge - release_edge);
    end
  endtask

  task automatic core_reset_iteration(int index);
    logic [63:0] word;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [1:0] high_response;
    bit high_answered;
    bit high_accepted;
    bit high_done;
    longint release_edge;
    longint first_read_edges;
    longint fall_edge;
    int target;
    int neighbour;
    int phase;
    string outcome;

    // the middle four fall in a phase-1 frame, while base1 is written and sig1 is busy
    phase = (index / 4) % 2;
    write_config_values();
    write_all_active(32'hffffffff);
    write_okay(REG_CTRL, CTRL_RUN);
    generator_start(int'(next_random() % 64), INJECT_NONE, 0, 0);
    wait_generator(2 + phase, 16);

    target = 1 + int'(next_random() % (WELLS - 2));
    old_word = signature_image[phase][target];
    new_word = {next_random(), next_random()};
    if (new_word == old_word) new_word = ~old_word;
    write_okay(signature_address(phase, target), new_word[31:0]);
    high_done = 1'b0;
    fork
      begin
        axi_write(signature_address(phase, target) + 14'd4, new_word[63:32], 4'hf, high_response, high_answered);
        high_done = 1'b1;
      end
    join_none

    fall_edge = generator_frame2_edge + longint'(phase * WELLS) + 504 + longint'(index);
    wait_core_edge(fall_edge - 1);
    @(posedge core_clk);
    #(reset_offset(index));
    core_rst_n = 1'b0;
    high_accepted = write_busy || high_done;
    if (!high_accepted) note($sformatf("reset %0d: high half not yet taken when core_rst_n fell", index));
    if (high_done) note($sformatf("reset %0d: high half answered %b before core_rst_n fell", index, high_response));

    core_cycles(32);
    axi_slot();
    core_rst_n = 1'b1;
    release_edge = axi_edge;
    check_register(REG_BASE_SHIFT, 32'd6, "first read after the core reset");
    first_read_edges = read_accept_edge - release_edge;
    if (first_read_edges > 5)
      fail($sformatf("first read after the core reset taken %0d edges after the release", first_read_edges));
    while (!high_done) @(axi_drive);
    generator_on = 1'b0;
    core_cycles(4);

    for (int i = 0; i < CONFIG_REGISTERS; i++) config_image[i] = CONFIG_RESET[i];
    for (int i = 0; i < 16; i++) active_image[i] = '0;
    check_reset_values("after the core reset");

    read_signature(phase, target, word);
    if (high_answered && high_response === OKAY && high_accepted) begin
      if (word !== new_word)
        fail($sformatf("reset %0d: signature %0d reads %h after an OKAY write of %h", index, target, word, new_word));
    end else if (high_answered && high_response === SLVERR) begin
      if (word !== old_word && word !== new_word)
        fail($sformatf("reset %0d: signature %0d reads %h, neither %h nor %h", index, target, word, old_word, new_word));
      if (word === new_word) note($sformatf("reset %0d: SLVERR write reached the macro", index));
    end else if (high_answered && !high_accepted) begin
      if (word[63:32] !== new_word[63:32] && word !== old_word)
        fail($sformatf("reset %0d: signature %0d reads %h after a write taken after the reset", index, target, word));
    end else fail($sformatf("reset %0d: write answered %b", index, high_response));
    signature_image[phase][target] = word;
    outcome = word === new_word ? "new" : word === old_word ? "old" : "mixed";
    $display("core reset %0d at %0.2f ns into a phase-%0d frame: write answered %b, word %0s, first read at edge %0d",
             index, reset_offset(index), phase, high_response, outcome, first_read_edges);

    for (int d = -2; d <= 2; d++) begin
      neighbour = target + d;
      if (d == 0 || neighbour < 0 || neighbour >= WELLS) continue;
      read_signature(phase, neighbour, word);
      if (word !== signature_image[phase][neighbour])
        fail($sformatf("reset %0d: neighbour %0d reads %h, written %h", index, neighbour, word,
                       signature_image[phase][neighbour]));
    end
    read_signature(phase, 0, word);
    if (word !== signature_image[phase][0]) fail($sformatf("reset %0d: signature 0 reads %h", index, word));
  endtask

  // The shortest core reset, four cycles, against a write presented around its
  // fall. Where the slave takes the write as the reset arrives, the request is
  // still up at the release and ends with SLVERR after it, and the next transfer
  // must still be answered.
  task automatic short_core_resets();
    logic [1:0] response;
    logic [31:0] value;
    bit answered;
    for (int j = 0; j < 4; j++) begin
      do @(posedge core_clk); while (axi_clk !== 1'b1);
      fork
        begin
          repeat (j) @(posedge core_clk);
          #(reset_offset(0));
          core_rst_n = 1'b0;
          repeat (4) @(posedge core_clk);
          #(DRIVE_NS);
          core_rst_n = 1'b1;
        end
        begin
          repeat (2) @(axi_drive);
          axi_write(REG_BASE_SHIFT, 32'd9, 4'hf, response, answered);
        end
      join
      if (!answered) fail($sformatf("short core reset %0d: write not answered", j));
      read_register(REG_BASE_SHIFT, value);
      if (value !== 32'd6 && value !== 32'd9)
        fail($sformatf("short core reset %0d: BASE_SHIFT reads %h after the write", j, value));
      $display("short core reset %0d: write answered %b, BASE_SHIFT %0d", j, response, value);
      write_okay(REG_BASE_SHIFT, 32'd6);
    end
  endtask

  task automatic run_resets();
    load_case("workload");
    watchdog_edge = 64'(stream_count) + 1_500_000;
    reset_both();
    check_identity();
    perform_writes();
    arm_calls(CALLS_EXACT);
    fork
      present_stream();
      axi_reset_series();
    join
    drain_calls();
    check_counters(call_count + int'(meta[5]), int'(meta[5]));
    report_latency();
    peak_after_resets("resets");

    arm_calls(CALLS_IGNORE);
    stop_run();
    fill_unknown_memories();
    for (int i = 0; i < 12; i++) core_reset_iteration(i);
    short_core_resets();
    compare_memories("after the resets");
    test_mode_resets();
  endtask

  // in test_mode the pins bypass the synchronizers; scan_en stays low, so the
  // design works as in function mode
  task automatic test_mode_resets();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_cycles(8);
    test_mode = 1'b1;
    core_cycles(8);
    axi_slot();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    check_identity();
    check_register(REG_BASE_SHIFT, 32'd6, "test mode reset value");
    write_okay(REG_BASE_SHIFT, 32'd9);
    check_register(REG_BASE_SHIFT, 32'd9, "test mode register");

    fall_after_edge(1, 1'b1, 1'b1);
    @(core_sample);
    if (call_valid !== 1'b0) fail("call_valid high with core_rst_n low in test mode");
    core_cycles(8);
    axi_slot();
    core_rst_n = 1'b1;
    check_register(REG_BASE_SHIFT, 32'd6, "test mode register after core_rst_n");

    fall_after_edge(2, 1'b0, 1'b0);
    core_cycles(8);
    axi_slot();
    axi_rst_n = 1'b1;
    check_register(REG_ID, identity_value(), "test mode read after axi_rst_n");
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_cycles(8);
    test_mode = 1'b0;
    core_cycles(8);
    axi_slot();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    check_register(REG_ID, identity_value(), "read after leaving test mode");
  endtask

  // memory BIST

  task automatic clear_faults();
    for (int m = 0; m < pcl_bench_pkg::MACROS_MAX; m++) begin
      pcl_bench_pkg::stuck_low[m] = '0;
      pcl_bench_pkg::stuck_high[m] = '0;
    end
  endtask

  // sig0, sig1 and psum are 64 bits wide, the others 32
  function automatic int macro_bytes(int macro);
    return macro >= 2 && macro <= 4 ? 8 : 4;
  endfunction

  // Run r sticks one read bit in byte lane r of every macro but one 32-bit
  // macro, which must keep its fail bit low. Over eight runs each lane of each
  // macro carries a fault alone in its macro at least once.
  task automatic bist_fault_sweep();
    int narrow [$];
    int spared;
    int lane;
    int stuck_bit;
    logic [31:0] expected;
    string what;
    for (int m = 0; m < macros; m++) if (macro_bytes(m) == 4) narrow.push_back(m);
    for (int r = 0; r < 8; r++) begin
      clear_faults();
      spared = narrow[r % narrow.size()];
      expected = '0;
      for (int m = 0; m < macros; m++) begin
        if (m == spared) continue;
        lane = r % macro_bytes(m);
        stuck_bit = 8 * lane + (3 * r + m) % 8;
        if (r % 2 == 0) pcl_bench_pkg::stuck_low[m][stuck_bit] = 1'b1;
        else pcl_bench_pkg::stuck_high[m][stuck_bit] = 1'b1;
        expected[m] = 1'b1;
      end
      what = $sformatf("BIST with byte lane %0d stuck at %0d, %0s intact", r, r % 2,
                       pcl_bench_pkg::MACRO_NAMES[spared]);
      write_okay(REG_CTRL, CTRL_BIST_START);
      repeat (8) @(axi_sample);
      if (bist_done !== 1'b0) fail($sformatf("%s: bist_done still high after BIST_START", what));
      wait_bist(1'b1, what);
      check_register(REG_BIST_FAILS, expected, what);
    end
    clear_faults();
  endtask

  task automatic wait_bist(bit expect_fail, string what);
    longint started;
    started = core_edge;
    forever begin
      @(axi_sample);
      if (bist_done === 1'b1) break;
      if (bist_fail !== 1'b0) begin
        fail($sformatf("%s: bist_fail high before bist_done", what));
        return;
      end
      if (core_edge - started > 40_000) begin
        fail($sformatf("%s: bist_done not raised", what));
        return;
      end
    end
    if (bist_fail !== expect_fail) fail($sformatf("%s: bist_fail %b with bist_done", what, bist_fail));
    $display("%s: bist_done after %0d core cycles", what, core_edge - started);
  endtask

  task automatic run_bist();
    logic [31:0] value;
    watchdog_edge = 200_000;
    bist_mode = 1'b1;
    reset_both();
    write_expect(signature_address(0, 3), 32'h01020304, 4'hf, SLVERR, "signature write in bist_mode");
    write_expect(signature_address(0, 3) + 14'd4, 32'h05060708, 4'hf, SLVERR, "signature write in bist_mode");
    write_expect(gain_address(3), 32'h01020304, 4'hf, SLVERR, "gain write in bist_mode");
    read_expect_error(gain_address(5), 1'b0, "gain read in bist_mode");
    read_expect_error(signature_address(1, 6), 1'b0, "signature read in bist_mode");
    write_expect(REG_CTRL, CTRL_RUN, 4'hf, SLVERR, "RUN in bist_mode");
    check_register(REG_CTRL, 32'h0, "CTRL after a refused start");
    check_identity();
    write_okay(REG_PEN_STAY, 32'd5);
    check_register(REG_PEN_STAY, 32'd5, "register write in bist_mode");
    wait_bist(1'b0, "BIST");
    read_register(REG_STATUS, value);
    if ((value & (STATUS_BIST_DONE | STATUS_BIST_FAIL | STATUS_RUNNING)) !== STATUS_BIST_DONE)
      fail($sformatf("STATUS %h after a passing BIST", value));
    check_register(REG_BIST_FAILS, 32'h0, "BIST_FAILS after a passing BIST");
    write_expect(gain_address(9), 32'h0, 4'hf, SLVERR, "gain write after the BIST");

    write_okay(REG_CTRL, CTRL_BIST_INVERT | CTRL_BIST_START);
    repeat (8) @(axi_sample);
    if (bist_done !== 1'b0) fail("bist_done still high after BIST_START");
    check_register(REG_CTRL, CTRL_BIST_INVERT, "CTRL during the inverted BIST");
    wait_bist(1'b1, "inverted BIST");
    read_register(REG_STATUS, value);
    if ((value & (STATUS_BIST_DONE | STATUS_BIST_FAIL)) !== (STATUS_BIST_DONE | STATUS_BIST_FAIL))
      fail($sformatf("STATUS %h after the inverted BIST", value));
    check_register(REG_BIST_FAILS, 32'((64'd1 << macros) - 1), "BIST_FAILS after the inverted BIST");
    write_expect(REG_CTRL, CTRL_RUN | CTRL_BIST_INVERT, 4'hf, SLVERR, "RUN after the BIST");
    check_register(REG_CTRL, CTRL_BIST_INVERT, "CTRL after a refused start");

    // a core reset clears the results and BIST_INVERT, and the BIST runs again
    core_rst_n = 1'b0;
    repeat (4) @(axi_sample);
    repeat (4) begin
      @(axi_sample);
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("BIST results kept during a core reset");
    end
    axi_slot();
    core_rst_n = 1'b1;
    repeat (6) @(axi_sample);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("BIST results kept through a core reset");
    check_register(REG_CTRL, 32'h0, "CTRL after the core reset");
    wait_bist(1'b0, "BIST after a core reset");
    check_register(REG_BIST_FAILS, 32'h0, "BIST_FAILS after a core reset");

    // expected data inverted for the port B half alone, then none, then the port A half alone
    write_okay(REG_CTRL, CTRL_BIST_START);
    wait_core_edge(write_response_core_edge + longint'(BIST_PORT_B_MIDDLE));
    write_okay(REG_CTRL, CTRL_BIST_INVERT);
    wait_bist(1'b1, "BIST inverted on port B");
    check_register(REG_BIST_FAILS, two_port_macros(), "BIST_FAILS with port B inverted");

    write_okay(REG_CTRL, CTRL_BIST_START);
    repeat (8) @(axi_sample);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("BIST results kept after BIST_START");
    wait_bist(1'b0, "BIST started after a failing one");
    check_register(REG_BIST_FAILS, 32'h0, "BIST_FAILS after a failing BIST");

    write_okay(REG_CTRL, CTRL_BIST_INVERT | CTRL_BIST_START);
    wait_core_edge(write_response_core_edge + longint'(BIST_PORT_A_MIDDLE));
    write_okay(REG_CTRL, 32'h0);
    wait_bist(1'b1, "BIST inverted on port A");
    check_register(REG_BIST_FAILS, 32'((64'd1 << macros) - 1), "BIST_FAILS with port A inverted");

    // the first core reset fell just after a bus edge, this one just after a core edge alone
    fall_after_edge(0, 1'b0, 1'b1);
    repeat (8) @(axi_sample);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("BIST results kept during a core reset");
    axi_slot();
    core_rst_n = 1'b1;
    check_register(REG_CTRL, 32'h0, "CTRL after the second core reset");
    wait_bist(1'b0, "BIST after the second core reset");
    check_register(REG_BIST_FAILS, 32'h0, "BIST_FAILS after the second core reset");

    bist_fault_sweep();

    // bist_mode is static, so it only changes under reset
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_cycles(8);
    bist_mode = 1'b0;
    core_cycles(8);
    axi_slot();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    check_register(REG_STATUS, 32'h0, "STATUS after leaving bist_mode");
    check_register(REG_BIST_FAILS, 32'h0, "BIST_FAILS after leaving bist_mode");
    write_okay(gain_address(9), 32'h5a5a1234);
    check_register(gain_address(9), 32'h5a5a1234, "gain after leaving bist_mode");
  endtask

  initial begin
    init_inputs();
    failures = 0;
    notes = 0;
    checks_on = 1'b0;
    core_edge = 0;
    axi_edge = 0;
    core_slot_time = -1.0;
    axi_slot_time = -1.0;
    core_low_samples = 0;
    axi_low_samples = 0;
    core_low_axi_samples = 0;
    bist_failed_seen = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    response_delay = 0;
    call_held = 1'b0;
    held_call = '0;
    generator_on = 1'b0;
    generator_driving = 1'b0;
    generator_frame = 0;
    generator_well = 0;
    stream_index = 0;
    stream_frames = 0;
    stream_phase = 1'b0;
    stream_well = 0;
    stream_done = 1'b0;
    stream_base_edge = 0;
    case_name = "";
    states_per_dye = 2;
    macros = 11;
    watchdog_edge = 1_000_000;
    arm_calls(CALLS_IGNORE);
    clear_images();
    pcl_bench_pkg::macro_checks = 1'b0;
    pcl_bench_pkg::core_reset_samples = 0;
    pcl_bench_pkg::well_check = 1'b0;
    pcl_bench_pkg::metric_check = 1'b0;
    pcl_bench_pkg::metric_done = 1'b0;
    pcl_bench_pkg::metric_words = 0;
    pcl_bench_pkg::metric_writes = 0;
    clear_faults();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.7;
    if (!$value$plusargs("cases=%s", cases_folder)) cases_folder = "tests/cases";
    half_ns = period_ns / 2.0;
    random_state = seed * 32'd2654435761 + 32'd1;
    if (random_state == 0) random_state = 1;
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);

    fork
      run_clocks();
      watch_core();
      watch_axi();
      frame_source();
      watch_peak();
    join_none

    case (test_name)
      "workload": run_workload();
      "partial": replay("partial");
      "numbers": replay("numbers");
      "gaps": replay("gaps");
      "ties": run_ties();
      "metrics": run_metrics();
      "idle": run_idle();
      "axi": run_axi();
      "resets": run_resets();
      "errors": run_errors();
      "backpressure": run_backpressure();
      "bist": run_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(16);
    finish_bench();
  end

endmodule
