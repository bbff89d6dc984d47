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
  // March C- takes one operation a cycle over 512 words, so its first element
  // lasts 512 cycles, each of the next four 1,024, and port B starts 5,120 after port A
  localparam int BIST_ELEMENT_CYCLES = 1024;
  localparam int BIST_PORT_B_START = 5120;
  localparam int BIST_CYCLES = 10_300;
  localparam int TRANSFER_LIMIT = 4096;
  // the first transfer after core_rst_n rises is taken by the fourth axi_clk edge, counting the first
  // axi_clk edge to sample the pin high as the first (interface specification, section Resets)
  localparam int CORE_RELEASE_TAKE = 4;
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
  localparam logic [31:0] STATUS_DROPPED = 32'h40;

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
  // the expected value of STATUS.DROPPED: set by a dropped call, cleared by a core reset or a write-one clear
  bit dropped_image;
  // The core reset as the interface specification gives it (section Resets): counting the first core_clk
  // edge to sample core_rst_n low as edge 0, it takes effect at edge 3, and it ends inside at the fourth
  // edge to sample the pin high. The bench keeps the last four samples of the pin, so core_reset_inside
  // tells whether the reset is in effect in the present cycle, from the last edge to the next.
  logic [3:0] core_pin_samples;
  bit core_reset_inside;
  longint core_fall_edge;
  longint core_rise_edge;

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
  longint read_response_core_edge;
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
  // pulse mode: every well at a flat level, channel 0 raised in the steps marked
  bit generator_pulse;
  bit generator_pulse_step [0:63];
  longint generator_first_edge;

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

  function automatic logic [31:0] status_value(logic [31:0] low_bits);
    return dropped_image ? low_bits | STATUS_DROPPED : low_bits;
  endfunction

  task automatic check_dropped_bit(logic [31:0] status, string what);
    if (status[6] !== dropped_image)
      fail($sformatf("%s: STATUS %h, DROPPED expected %b", what, status, dropped_image));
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
      // the cycle that this edge ends, as the macro models see it at the edge
      pcl_bench_pkg::core_reset_in_effect = test_mode ? core_rst_n !== 1'b1 : core_reset_inside;
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      core_edge++;
      if (core_rst_n !== 1'b1 && core_pin_samples[0]) core_fall_edge = core_edge;
      if (core_rst_n === 1'b1 && !core_pin_samples[0]) core_rise_edge = core_edge;
      core_pin_samples = {core_pin_samples[2:0], core_rst_n === 1'b1};
      core_reset_inside = !core_pin_samples[3];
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

  // axi_clk rises with the first core_clk edge and every other one after it
  function automatic bit is_axi_edge(longint edge_index);
    return edge_index % 2 == 1;
  endfunction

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
      if (!core_rst_n) begin
        core_low_samples++;
        dropped_image = 1'b0;
      end else core_low_samples = 0;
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
    if ((test_mode ? core_rst_n === 1'b0 : core_reset_inside) && call_valid !== 1'b0)
      fail($sformatf("call_valid high during core reset, %0d edges after edge 0 of the reset", core_edge + 1
                     - core_fall_edge));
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

  // calls taken at the port, recorded for the start scenes of the back-pressure run
  bit meet_record;
  int meet_count;
  logic [63:0] meet_call [0:63];
  longint meet_edge [0:63];

  task automatic take_call(logic [63:0] data, longint take_edge);
    int index;
    calls_taken++;
    if (meet_record && meet_count < 64) begin
      meet_call[meet_count] = data;
      meet_edge[meet_count] = take_edge;
      meet_count++;
    end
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
        if (axi_low_samples >= 4 && {s_axi_bresp, s_axi_rresp, s_axi_rdata} !== '0)
          fail($sformatf("responses %b %b %h not cleared during AXI reset", s_axi_bresp, s_axi_rresp, s_axi_rdata));
        if (axi_low_samples == 0) begin
          if (s_axi_bvalid === 1'b1 && !write_busy) fail("write response with no write outstanding");
          if (s_axi_rvalid === 1'b1 && !read_busy) fail("read response with no read outstanding");
        end
        // no transfer at an edge after edge 3 of a core reset until the reset has ended inside
        if (!test_mode && core_reset_inside
            && ((s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
                || (s_axi_arvalid && s_axi_arready === 1'b1)))
          fail($sformatf("AXI slave takes a %0s at core edge %0d, edge %0d of a core reset that took effect at edge 3 and has not ended inside",
                         s_axi_arvalid && s_axi_arready === 1'b1 ? "read" : "write", core_edge + 1,
                         core_edge + 1 - core_fall_edge));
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
    read_response_core_edge = core_edge + 1;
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
    check_dropped_bit(value, "start");
  endtask

  task automatic stop_run();
    logic [31:0] value;
    write_okay(REG_CTRL, 32'h0);
    wait_core_edge(write_response_core_edge + longint'(STOP_LIMIT));
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b0) fail($sformatf("RUNNING still set %0d cycles after RUN was cleared", STOP_LIMIT));
    check_dropped_bit(value, "stop");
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
    if (expected_drops != 0) dropped_image = 1'b1;
    read_register(REG_STATUS, value);
    if (value[3:0] !== 4'b0001) fail($sformatf("STATUS %h at the end of the stream, expected RUNNING only", value));
    check_dropped_bit(value, "end of the stream");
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
    replay_clamps();
  endtask

  // the trace of a case's folder, which the models count afresh
  task automatic load_metric_trace(string name);
    int lines;
    int steps;
    bit started;
    pcl_bench_pkg::metric_words = (14 * (1 + 4 * int'(meta[0])) + 31) / 32;
    for (int i = 0; i < pcl_bench_pkg::TRACE_MAX; i++) pcl_bench_pkg::metric_trace[i] = '1;
    $readmemh({cases_folder, "/", name, "/metrics.hex"}, pcl_bench_pkg::metric_trace);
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
      fail($sformatf("metric trace of %s holds %0d lines, the case needs %0d", name, lines,
                     pcl_bench_pkg::metric_writes * pcl_bench_pkg::metric_words));
    $display("metric trace of %s: %0d writes of %0d words", name, pcl_bench_pkg::metric_writes,
             pcl_bench_pkg::metric_words);
    pcl_bench_pkg::metric_pass++;
  endtask

  // clamps.hex holds, for dyes 0 to 3 in turn, the scores clamped at -2048, those
  // clamped at 2047 and the calls that sum an amplitude clamped at 0
  task automatic check_clamp_counts();
    logic [31:0] counts [0:11];
    int short;
    for (int i = 0; i < 12; i++) counts[i] = '1;
    $readmemh({cases_folder, "/clamps/clamps.hex"}, counts);
    short = 0;
    for (int i = 0; i < 12; i++) if (counts[i] == '1) short++;
    if (short > 0) begin
      fail($sformatf("clamp counts of case clamps: %0d of 12 missing", short));
      return;
    end
    for (int d = 0; d < 4; d++) begin
      $display("clamps: dye %0d score clamped at -2048 in %0d samples and at 2047 in %0d, amplitude 0 in %0d calls",
               d, counts[d], counts[4 + d], counts[8 + d]);
      if (counts[d] == 0) fail($sformatf("case clamps never takes the score of dye %0d below -2048", d));
      if (counts[4 + d] == 0) fail($sformatf("case clamps never takes the score of dye %0d above 2047", d));
      if (counts[8 + d] == 0) fail($sformatf("case clamps makes no call of dye %0d with an amplitude clamped at 0", d));
    end
  endtask

  task automatic replay_clamps();
    load_case("clamps");
    check_clamp_counts();
    load_metric_trace("clamps");
    pcl_bench_pkg::metric_done = 1'b0;
    pcl_bench_pkg::metric_check = 1'b1;
    replay("clamps");
    pcl_bench_pkg::metric_done = 1'b1;
    core_cycles(4);
    pcl_bench_pkg::metric_check = 1'b0;
  endtask

  // gaps after the start word, by the position of the word that ends them
  localparam int GAP_KINDS = 3;
  localparam string GAP_KIND_NAMES [GAP_KINDS] = '{
    "inside a frame", "between the frames of a step", "between steps"};
  // a register write must be taken and answered inside the longest gap
  localparam int ACTIVE_GAP_MIN = 200;

  int long_gap_first;
  int long_gap_last;
  int long_gap_well;

  function automatic bit active_flag(int well);
    return active_image[well / 32][well % 32];
  endfunction

  // A gap ahead of an inactive well whose successor is active is where an
  // active flag reloaded in the gap shows as an access for the inactive well.
  task automatic count_gaps();
    int gaps [GAP_KINDS];
    int rising [GAP_KINDS];
    int first;
    int well;
    int kind;
    for (int k = 0; k < GAP_KINDS; k++) begin
      gaps[k] = 0;
      rising[k] = 0;
    end
    long_gap_first = -1;
    long_gap_last = -2;
    long_gap_well = 0;
    first = -1;
    well = 0;
    for (int i = int'(start_word_index()); i < stream_count; i++) begin
      if (!stream[i][32]) begin
        if (first < 0) first = i;
        continue;
      end
      well = stream[i][24] ? 0 : well + 1;
      if (first < 0) continue;
      kind = well != 0 ? 0 : stream[i][25] ? 1 : 2;
      gaps[kind]++;
      if (well < WELLS - 1 && !active_flag(well) && active_flag(well + 1)) rising[kind]++;
      if (i - first > long_gap_last - long_gap_first) begin
        long_gap_first = first;
        long_gap_last = i - 1;
        long_gap_well = well;
      end
      first = -1;
    end
    for (int k = 0; k < GAP_KINDS; k++) begin
      $display("gaps %0s: %0d, %0d of them ahead of an inactive well followed by an active one", GAP_KIND_NAMES[k],
               gaps[k], rising[k]);
      if (gaps[k] == 0) fail($sformatf("case %s has no gap %0s", case_name, GAP_KIND_NAMES[k]));
      else if (rising[k] == 0)
        fail($sformatf("case %s has no gap %0s ahead of an inactive well followed by an active one", case_name,
                       GAP_KIND_NAMES[k]));
    end
    $display("longest gap %0d cycles, from stream cycle %0d, ahead of well %0d", long_gap_last - long_gap_first + 1,
             long_gap_first, long_gap_well);
    if (long_gap_last - long_gap_first + 1 < ACTIVE_GAP_MIN)
      fail($sformatf("case %s has no gap of %0d cycles for the ACTIVE write", case_name, ACTIVE_GAP_MIN));
  endtask

  // the map word of the well after the longest gap, written inverted while the stream waits
  task automatic active_write_in_gap();
    int index;
    longint presented_edge;
    if (long_gap_first < 0) return;
    index = long_gap_well / 32;
    while (stream_index < long_gap_first && !stream_done) @(core_drive);
    presented_edge = core_edge;
    write_expect(REG_ACTIVE0 + 14'(4 * index), ~active_image[index], 4'hf, SLVERR, "ACTIVE in a stream gap");
    if (presented_edge < stream_base_edge + longint'(long_gap_first)
        || write_response_core_edge > stream_base_edge + longint'(long_gap_last) + 2)
      fail($sformatf("ACTIVE write presented at edge %0d and answered at %0d, outside the gap from %0d to %0d",
                     presented_edge, write_response_core_edge, stream_base_edge + longint'(long_gap_first),
                     stream_base_edge + longint'(long_gap_last) + 2));
    check_register(REG_ACTIVE0 + 14'(4 * index), active_image[index], "ACTIVE after a write in a stream gap");
    $display("ACTIVE%0d written in the gap at stream cycles %0d to %0d, answered at edge %0d of the gap",
             index, long_gap_first, long_gap_last, write_response_core_edge - stream_base_edge - longint'(long_gap_first));
  endtask

  task automatic run_gaps();
    replay("gaps");
    load_case("gaps_partial");
    reset_both();
    check_identity();
    perform_writes();
    count_gaps();
    arm_calls(CALLS_EXACT);
    watch_wells(1'b1);
    // the first replay left its last stream cycle here
    stream_index = 0;
    stream_done = 1'b0;
    fork
      present_stream();
      active_write_in_gap();
    join
    drain_calls();
    watch_wells(1'b0);
    check_counters(call_count + int'(meta[5]), int'(meta[5]));
    report_latency();
    report_pulses();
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
        if (value !== status_value(STATUS_RUNNING)) fail($sformatf("STATUS %h while waiting for a start", value));
      end
    join
    core_cycles(64);
    read_register(REG_STATUS, value);
    if (value !== status_value(STATUS_RUNNING)) fail($sformatf("STATUS %h after the idle stream", value));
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
    untaken_busy_read();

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

  // listed registers and window words, off their word boundaries
  localparam int UNALIGNED = 7;
  localparam logic [13:0] UNALIGNED_ADDRESS [UNALIGNED] = '{
    14'h005, 14'h00e, 14'h043, 14'h101, 14'h1001, 14'h2006, 14'h3003};

  // The write to a low half off its boundary must leave the held half alone,
  // which the high-half write after it shows.
  task automatic unaligned_accesses();
    logic [31:0] value;
    logic [63:0] word;
    if (!gain_known[0] || !signature_known[0][0] || !signature_known[1][0]) begin
      fail("workload case leaves gain 0 or the signatures of well 0 unwritten");
      return;
    end
    for (int i = 0; i < UNALIGNED; i++) read_expect_error(UNALIGNED_ADDRESS[i], 1'b1, "unaligned address");

    write_expect(14'h005, CTRL_RUN | CTRL_BIST_INVERT, 4'hf, SLVERR, "unaligned address");
    check_register(REG_CTRL, CTRL_RUN, "CTRL after an unaligned write");
    write_expect(14'h00e, ~config_image[0], 4'hf, SLVERR, "unaligned address");
    check_register(REG_BASE_SHIFT, config_image[0], "BASE_SHIFT after an unaligned write");
    write_expect(14'h1001, ~gain_image[0], 4'hf, SLVERR, "unaligned address");
    check_register(gain_address(0), gain_image[0], "gain 0 after an unaligned write");
    write_expect(14'h2006, ~signature_image[0][0][63:32], 4'hf, SLVERR, "unaligned address");
    read_signature(0, 0, word);
    if (word !== signature_image[0][0])
      fail($sformatf("signature 0 of well 0 reads %h after an unaligned write, written %h", word,
                     signature_image[0][0]));

    write_expect(14'h3003, ~held_low_image, 4'hf, SLVERR, "unaligned address");
    write_okay(signature_address(1, 0) + 14'd4, signature_image[1][0][63:32]);
    track_write(signature_address(1, 0) + 14'd4, signature_image[1][0][63:32]);
    read_signature(1, 0, word);
    if (word !== signature_image[1][0])
      fail($sformatf("signature 1 of well 0 reads %h after an unaligned low half, expected %h", word,
                     signature_image[1][0]));
  endtask

  // Untaken transfers (interface specification, Transfers): a transfer is taken only at an axi_clk edge at
  // which its valid and ready are both high. The master presents a write, the slave raises awready and wready
  // at edge A, and the master's reset then falls before A + 1, so that its valids are low at A + 1 under the
  // raised readies. Nothing is taken, the readies fall at A + 1, and the write never lands. The master drives
  // late_data on its data bus from the fall on.
  task automatic untaken_write(logic [13:0] address, logic [31:0] data, logic [31:0] late_data, string what);
    axi_slot();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    @(axi_sample);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
      fail($sformatf("%s: awready %b and wready %b before the slave saw the write", what, s_axi_awready,
                     s_axi_wready));
    @(axi_drive);
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
      fail($sformatf("%s: awready %b and wready %b at the edge after the write was presented, the scene needs both high",
                     what, s_axi_awready, s_axi_wready));
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = late_data;
    @(axi_sample);
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
      fail($sformatf("%s: awready %b and wready %b at the edge with the valids low, the scene needs both high", what,
                     s_axi_awready, s_axi_wready));
    @(axi_drive);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
      fail($sformatf("%s: awready %b and wready %b after an edge at which no write was taken", what, s_axi_awready,
                     s_axi_wready));
    core_cycles(16);
    axi_slot();
    axi_rst_n = 1'b1;
    scramble_write_payload();
  endtask

  // the same for a read, whose address the master holds; an untaken read is never answered
  task automatic untaken_read(logic [13:0] address, string what);
    axi_slot();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    @(axi_sample);
    if (s_axi_arready !== 1'b0) fail($sformatf("%s: arready high before the slave saw the read", what));
    @(axi_drive);
    if (s_axi_arready !== 1'b1)
      fail($sformatf("%s: arready %b at the edge after the read was presented, the scene needs it high", what,
                     s_axi_arready));
    axi_rst_n = 1'b0;
    s_axi_arvalid = 1'b0;
    @(axi_sample);
    if (s_axi_arready !== 1'b1)
      fail($sformatf("%s: arready %b at the edge with arvalid low, the scene needs it high", what, s_axi_arready));
    @(axi_drive);
    if (s_axi_arready !== 1'b0) fail($sformatf("%s: arready high after an edge at which no read was taken", what));
    core_cycles(16);
    axi_slot();
    axi_rst_n = 1'b1;
    s_axi_araddr = 14'(next_random());
  endtask

  // a register, a gain word, the held low half of the signatures and a whole signature word, each written and
  // then met by an untaken write of 158 with the bus turning to 187 or staying at 158
  task automatic untaken_transfers();
    localparam logic [31:0] DATA = 32'd158;
    localparam logic [31:0] LATE_DATA [2] = '{32'd187, 32'd158};
    logic [31:0] value;
    logic [63:0] word;
    string what;
    for (int v = 0; v < 2; v++) begin
      what = $sformatf("untaken write of %0d with the data bus at %0d", DATA, LATE_DATA[v]);
      write_okay(REG_PEN_STAY, 32'h321 + 32'(v));
      track_write(REG_PEN_STAY, 32'h321 + 32'(v));
      untaken_write(REG_PEN_STAY, DATA, LATE_DATA[v], {what, " to PEN_STAY"});
      check_register(REG_PEN_STAY, 32'h321 + 32'(v), {what, " to PEN_STAY"});

      write_gain(20 + v, 32'h5a0f_c3e1 + 32'(v));
      untaken_write(gain_address(20 + v), DATA, LATE_DATA[v], {what, " to a gain word"});
      check_register(gain_address(20 + v), gain_image[20 + v], {what, " to a gain word"});

      // the held half is a core register, which the AXI reset leaves
      write_signature(0, 30 + v, 64'h1357_9bdf_2468_ace0 + 64'(v));
      untaken_write(signature_address(0, 40 + v), DATA, LATE_DATA[v], {what, " to a low signature half"});
      write_okay(signature_address(1, 50 + v) + 14'd4, 32'h0bad_cafe);
      track_write(signature_address(1, 50 + v) + 14'd4, 32'h0bad_cafe);
      read_signature(1, 50 + v, word);
      if (word !== signature_image[1][50 + v])
        fail($sformatf("%s to a low signature half: the next high half wrote %h, expected %h", what, word,
                       signature_image[1][50 + v]));

      write_signature(1, 60 + v, 64'hfedc_ba98_7654_3210 - 64'(v));
      untaken_write(signature_address(1, 60 + v) + 14'd4, DATA, LATE_DATA[v], {what, " to a high signature half"});
      read_signature(1, 60 + v, word);
      if (word !== signature_image[1][60 + v])
        fail($sformatf("%s to a high signature half: the word reads %h, expected %h", what, word,
                       signature_image[1][60 + v]));
    end
    // an untaken read is never answered, and the next transfer is served
    untaken_read(REG_PEN_STAY, "untaken read of PEN_STAY");
    core_cycles(8);
    check_register(REG_PEN_STAY, config_image[6], "read after an untaken read");
    $display("untaken transfers: writes to PEN_STAY, gains and both signature halves and a read left no trace");
  endtask

  // An untaken read of a signature word whose macro the pipeline keeps busy for a frame. Were it executed, the
  // first transfer after the AXI reset, a register read, would wait for it; it must be answered as quickly as a
  // register read with no transfer ahead of it (interface specification, Transfers: no earlier transfer is
  // still executed).
  task automatic untaken_busy_read();
    logic [31:0] value;
    logic [1:0] response;
    bit answered;
    longint quiet_delay;
    string what;
    what = "first read after an untaken read of a busy signature word";
    while ((stream_phase !== 1'b0 || stream_well > 64) && !stream_done) @(core_drive);
    axi_read(REG_ID, value, response, answered);
    quiet_delay = read_response_core_edge - read_take_edge;
    untaken_read(signature_address(0, 300), "untaken read of a busy signature word");
    if (stream_phase !== 1'b0 || stream_done) fail($sformatf("%s: sig0 was not busy", what));
    axi_read(REG_ID, value, response, answered);
    if (!answered || response !== OKAY || value !== identity_value())
      fail($sformatf("%s: answered %b with %h", what, response, value));
    else if (read_response_core_edge - read_take_edge != quiet_delay)
      fail($sformatf("%s: answered %0d cycles after it was taken, a register read takes %0d", what,
                     read_response_core_edge - read_take_edge, quiet_delay));
    $display("%s: answered %0d cycles after it was taken, in well %0d of a phase-0 frame", what,
             read_response_core_edge - read_take_edge, stream_well);
  endtask

  task automatic run_axi();
    load_case("workload");
    reset_both();
    check_identity();
    watch_write_takes_once();
    register_checks();
    untaken_transfers();
    perform_writes();
    arm_calls(CALLS_EXACT);
    fork
      present_stream();
      axi_traffic();
    join
    drain_calls();
    check_counters(call_count + int'(meta[5]), int'(meta[5]));
    report_latency();
    unaligned_accesses();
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

  function automatic longint larger64(longint a, longint b);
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
    if (read_accept_edge - release_edge > CORE_RELEASE_TAKE)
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
    expected[0] = status_value(STATUS_RUNNING);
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
    if (response[0] !== OKAY || data[0] !== 32'(peak) || response[1] !== OKAY
        || data[1] !== status_value(STATUS_RUNNING))
      fail($sformatf("QUEUE_PEAK then STATUS answered %b %h and %b %h", response[0], data[0], response[1], data[1]));

    write_okay(REG_QUEUE_PEAK, 32'h0);
    write_expect(REG_QUEUE_PEAK, 32'hffffffff, 4'b0001, OKAY, "QUEUE_PEAK");
    check_queue_peak("after writes to QUEUE_PEAK");
    if (int'(peak_value) != peak) fail($sformatf("QUEUE_PEAK %0d after writes, %0d before", peak_value, peak));

    // RUN written again while set is no start
    write_okay(REG_CTRL, CTRL_RUN);
    check_queue_peak("after RUN written while set");
    if (int'(peak_value) != peak)
      fail($sformatf("QUEUE_PEAK %0d after RUN written while set, %0d before", peak_value, peak));
    check_register(REG_DROPS, 32'(calls_missing), "DROPS after RUN written while set");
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
        check_register(REG_STATUS, status_value(STATUS_RUNNING), "STATUS after 17 calls held");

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

  longint write_take_edge;
  longint read_take_edge;

  // true at the sample before the axi_clk edge at which the slave takes a write
  function automatic bit write_taken();
    return !axi_clk && s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
  endfunction

  task automatic watch_write_takes();
    forever begin
      @(core_sample);
      if (write_taken()) write_take_edge = core_edge + 1;
      if (!axi_clk && s_axi_arvalid && s_axi_arready === 1'b1) read_take_edge = core_edge + 1;
    end
  endtask

  bit write_takes_watched;

  task automatic watch_write_takes_once();
    if (write_takes_watched) return;
    write_takes_watched = 1'b1;
    fork
      watch_write_takes();
    join_none
  endtask

  // A start written while a stopped run drains clears QUEUE_PEAK at edge E,
  // as the run's last call enters at E - 1 and leaves at E. The peak was 0
  // since the previous start, so the right peak is 0 and a rise that won over
  // the clear leaves 1. The call is made 10 edges after its ending sample,
  // which is taken one edge before the stop takes effect, and the start
  // follows the stop by 10 cycles, the least that two writes allow.
  task automatic peak_clear_against_rise();
    localparam string WHAT = "start clearing QUEUE_PEAK as a call enters";
    localparam longint WRITE_SPACING = 10;
    int ending;
    int words;
    int stopped_calls;
    longint presented;
    longint take_delay;
    longint stop_edge;
    longint stop_take;
    longint start_edge;
    logic [31:0] value;

    ending = int'(calls[0][95:64]);
    if (call_count < 2 || int'(calls[1][95:64]) <= ending + 1) begin
      fail("workload case has no lone first call for the clear against a rise");
      return;
    end
    watch_write_takes_once();

    // the core reset cleared the registers, the memories kept their words
    for (int i = 0; i + 1 < write_count; i++)
      if (writes[i][45:32] < 16'(GAIN_WINDOW)) begin
        write_okay(writes[i][45:32], writes[i][31:0]);
        track_write(writes[i][45:32], writes[i][31:0]);
      end

    // cycles from a write presented after an axi_clk edge to the edge that takes it
    axi_slot();
    presented = core_edge;
    write_take_edge = -1;
    write_okay(REG_QUEUE_PEAK, 32'h0);
    if (write_take_edge < 0) fail("write to QUEUE_PEAK not seen taken");
    take_delay = write_take_edge - presented;

    write_okay(REG_CTRL, CTRL_RUN);
    arm_calls(CALLS_EXACT);
    call_ready = 1'b1;

    // the word after the ending sample is the last one, registered at the stop's
    // edge, which must be an axi_clk edge
    words = ending + 2;
    core_slot();
    if (axi_clk !== (words % 2 == 0)) @(core_drive);
    stop_edge = core_edge + longint'(words);
    fork
      present_words(0, words);
      begin
        wait_core_edge(stop_edge - 2 - take_delay);
        write_okay(REG_CTRL, 32'h0);
        stop_take = write_take_edge;
        write_okay(REG_CTRL, CTRL_RUN);
        start_edge = write_take_edge + 2;
      end
    join
    core_cycles(2 * LATENCY);

    if (stop_take + 2 != stop_edge)
      fail($sformatf("%s: the stop took effect at edge %0d, the scene needs %0d", WHAT, stop_take + 2, stop_edge));
    if (start_edge - stop_edge != WRITE_SPACING)
      fail($sformatf("%s: the start took effect %0d cycles after the stop, the scene needs %0d", WHAT,
                     start_edge - stop_edge, WRITE_SPACING));
    if (peak_made_edge(0) != start_edge - 1 || previous_take_edge != start_edge)
      fail($sformatf("%s: call 0 made at edge %0d and taken at %0d, the start took effect at %0d", WHAT,
                     peak_made_edge(0), previous_take_edge, start_edge));

    check_queue_peak(WHAT);
    if (peak_value !== 32'h0) fail($sformatf("%s: QUEUE_PEAK reads %0d, expected 0", WHAT, peak_value));

    stopped_calls = 0;
    for (int i = 0; i < call_count; i++) if (int'(calls[i][95:64]) < words) stopped_calls++;
    if (next_call != stopped_calls || calls_taken != stopped_calls)
      fail($sformatf("%s: %0d calls taken, the model makes %0d up to the stop", WHAT, calls_taken, stopped_calls));
    check_register(REG_WELL_FRAMES, 32'h0, {WHAT, ": WELL_FRAMES"});
    check_register(REG_CALLS, 32'h0, {WHAT, ": CALLS"});
    check_register(REG_DROPS, 32'h0, {WHAT, ": DROPS"});
    read_register(REG_STATUS, value);
    if (value !== status_value(STATUS_RUNNING)) fail($sformatf("%s: STATUS %h after the start", WHAT, value));
    $display("%s: stop at edge %0d, start %0d cycles later, call 0 made at %0d and taken at %0d, QUEUE_PEAK %0d",
             WHAT, stop_edge, start_edge - stop_edge, peak_made_edge(0), previous_take_edge, peak_value);
    stop_run();
  endtask

  task automatic peak_backpressure_checks();
    peak_read_pairs();
    dropped_clear_checks();
    peak_second_run();
    peak_after_resets("back-pressure");
    peak_clear_against_rise();
    dropped_scenes();
    start_meets_checks();
  endtask

  // dropped-call flag

  // the first run dropped calls, and the stream has ended with call_ready high
  task automatic dropped_clear_checks();
    check_register(REG_CTRL, CTRL_RUN, "CTRL after calls were dropped");
    write_okay(REG_STATUS, 32'h0);
    check_register(REG_STATUS, status_value(STATUS_RUNNING), "STATUS after writing 0");
    write_expect(REG_STATUS, STATUS_DROPPED, 4'b1110, OKAY, "DROPPED without strobe 0");
    check_register(REG_STATUS, status_value(STATUS_RUNNING), "STATUS after a clear without strobe 0");
    write_okay(REG_STATUS, ~STATUS_DROPPED);
    check_register(REG_STATUS, status_value(STATUS_RUNNING), "STATUS after writing ones to the other bits");
    write_expect(REG_STATUS, STATUS_DROPPED, 4'b0001, OKAY, "DROPPED clear");
    dropped_image = 1'b0;
    check_register(REG_STATUS, STATUS_RUNNING, "STATUS after the clear of DROPPED");
    check_register(REG_DROPS, 32'(calls_missing), "DROPS after the clear of DROPPED");
  endtask

  function automatic int call_ending(int index);
    return int'(calls[index][95:64]);
  endfunction

  // edge E10 of a call in a stream presented from base: the drop pulse follows it, and DROPPED and DROPS change
  // at the edge after
  function automatic longint call_edge(longint base, int index);
    return base + longint'(call_ending(index)) + longint'(LATENCY);
  endfunction

  // the first call from index first on that ends at or after stream cycle earliest, in a cycle of the given
  // parity, with at least after cycles to the next call
  function automatic int spaced_call(int first, int earliest, int parity, int after);
    for (int i = first; i + 1 < call_count; i++)
      if (call_ending(i) >= earliest && call_ending(i) % 2 == parity && call_ending(i + 1) - call_ending(i) >= after)
        return i;
    return -1;
  endfunction

  longint take_delay;

  // A write presented at an axi_clk edge is taken a fixed number of edges later while the slave is idle, and
  // the register write falls in the core cycle after the edge that takes it.
  task automatic write_at(longint take_edge, logic [13:0] address, logic [31:0] data, logic [3:0] strobe,
                          string what);
    if (core_edge > take_edge - take_delay)
      fail($sformatf("%s: write must be presented at edge %0d, now %0d", what, take_edge - take_delay, core_edge));
    wait_core_edge(take_edge - take_delay);
    write_expect(address, data, strobe, OKAY, what);
    if (write_take_edge != take_edge)
      fail($sformatf("%s: write taken at edge %0d, the scene needs %0d", what, write_take_edge, take_edge));
  endtask

  task automatic check_before_drop(longint base, int index, string what);
    if (core_edge > call_edge(base, index))
      fail($sformatf("%s: answered at edge %0d, after call %0d was dropped at %0d", what, core_edge, index,
                     call_edge(base, index)));
  endtask

  // Writes are taken only at axi_clk edges, and each stream starts at one, so a write can meet the drop of a
  // call only where the call ends in an even stream cycle, and the cycle after it only where it ends in an odd
  // one. The start that meets a drop follows its stop by 10 cycles, the least that two writes allow.
  task automatic dropped_scenes();
    localparam int ROOM = 64;
    int same_cycle;
    int cycle_after;
    int drained;
    int restart;
    int taken_before;
    longint base;
    longint presented;
    longint stop_take;
    longint start_take;
    longint release_edge;
    string what;

    same_cycle = spaced_call(QUEUE_HELD + 2, 0, 0, ROOM);
    cycle_after = -1;
    if (same_cycle > 0)
      for (int i = same_cycle + 1; i + 2 < call_count && cycle_after < 0; i++)
        if (call_ending(i) >= call_ending(same_cycle) + ROOM && call_ending(i) % 2 == 1
            && call_ending(i + 1) % 2 == 0 && call_ending(i + 1) - call_ending(i) >= 2 * ROOM
            && call_ending(i + 2) - call_ending(i + 1) >= 2)
          cycle_after = i;
    drained = cycle_after + 1;
    restart = spaced_call(1, call_ending(0) + 2 * ROOM, 0, 2);
    if (same_cycle < 0 || cycle_after < 0 || restart < 0 || call_ending(0) < WELLS) begin
      fail("workload case has no calls spaced for the DROPPED scenes");
      return;
    end
    $display("DROPPED scenes: clear in the cycle of drop %0d and after drop %0d, drop %0d after the stop, drop %0d at a start",
             same_cycle, cycle_after, drained, restart);

    watch_write_takes_once();
    axi_slot();
    presented = core_edge;
    write_take_edge = -1;
    write_okay(REG_QUEUE_PEAK, 32'h0);
    take_delay = write_take_edge - presented;
    if (write_take_edge < 0 || take_delay % 2 != 0)
      fail($sformatf("write presented at edge %0d taken at %0d", presented, write_take_edge));

    // clears against drops, then a drop in the drain
    arm_calls(CALLS_IGNORE);
    call_ready = 1'b0;
    write_okay(REG_CTRL, CTRL_RUN);
    axi_slot();
    base = core_edge;
    fork
      present_words(0, call_ending(drained) + 2);
      begin
        wait_core_edge(call_edge(base, QUEUE_HELD) + 1);
        dropped_image = 1'b1;
        check_register(REG_STATUS, status_value(STATUS_RUNNING), "STATUS after the first drop");
        check_register(REG_CTRL, CTRL_RUN, "CTRL after the first drop");

        what = "clear in the cycle of a drop";
        write_at(call_edge(base, same_cycle) - 1, REG_STATUS, STATUS_DROPPED, 4'b0001, what);
        check_register(REG_STATUS, status_value(STATUS_RUNNING), what);
        check_before_drop(base, same_cycle + 1, what);

        what = "clear in the cycle after a drop";
        write_at(call_edge(base, cycle_after), REG_STATUS, STATUS_DROPPED, 4'b0001, what);
        dropped_image = 1'b0;
        check_register(REG_STATUS, STATUS_RUNNING, what);
        check_before_drop(base, drained, what);

        write_at(base + longint'(call_ending(drained)), REG_CTRL, 32'h0, 4'hf, "stop ahead of a drop");
        stop_take = write_take_edge;
      end
    join
    wait_core_edge(larger64(call_edge(base, drained) + 1, stop_take + 2 + longint'(STOP_LIMIT)));
    dropped_image = 1'b1;
    check_register(REG_STATUS, status_value(32'h0), "STATUS after a drop in the drain");
    check_register(REG_DROPS, 32'(drained + 1 - QUEUE_HELD), "DROPS after a drop in the drain");
    check_register(REG_CALLS, 32'(drained + 1), "CALLS after a drop in the drain");
    if (calls_taken != 0) fail($sformatf("%0d calls taken with call_ready low", calls_taken));

    // a start against a drop
    write_okay(REG_CTRL, CTRL_RUN);
    axi_slot();
    base = core_edge;
    fork
      present_words(0, call_ending(restart) + 2);
      begin
        what = "STATUS after a start with DROPPED set";
        check_register(REG_STATUS, status_value(STATUS_RUNNING), what);
        check_before_drop(base, 0, what);
        wait_core_edge(call_edge(base, restart - 1) + 1);
        write_okay(REG_STATUS, STATUS_DROPPED);
        dropped_image = 1'b0;
        check_register(REG_STATUS, STATUS_RUNNING, "STATUS cleared ahead of a start");
        write_at(base + longint'(call_ending(restart)), REG_CTRL, 32'h0, 4'hf, "stop ahead of a start");
        stop_take = write_take_edge;
        write_okay(REG_CTRL, CTRL_RUN);
        start_take = write_take_edge;
      end
    join
    what = "start in the cycle of a drop";
    if (start_take - stop_take != 10)
      fail($sformatf("%s: the start was taken %0d cycles after the stop, the scene needs 10", what,
                     start_take - stop_take));
    if (call_edge(base, restart) != start_take + 1)
      fail($sformatf("%s: call %0d dropped at edge %0d, the start takes effect at %0d", what, restart,
                     call_edge(base, restart) + 1, start_take + 2));
    dropped_image = 1'b1;
    check_register(REG_STATUS, status_value(STATUS_RUNNING), what);
    check_register(REG_DROPS, 32'h0, {what, ": DROPS"});
    check_register(REG_CALLS, 32'h0, {what, ": CALLS"});

    // each reset while the held calls leave
    axi_slot();
    fork
      present_words(0, WELLS);
      begin
        for (int i = 0; i < 8 * QUEUE_HELD; i++) begin
          call_ready = i % 8 == 7;
          @(core_drive);
        end
        call_ready = 1'b1;
      end
      begin
        core_cycles(20);
        fork
          begin
            logic [31:0] launched;
            read_register(REG_DROPS, launched);
          end
        join_none
        core_cycles(2);
        fall_after_edge(3, 1'b1, 1'b0);
        core_cycles(16);
        axi_slot();
        axi_rst_n = 1'b1;
        release_edge = axi_edge;
        what = "first read after an AXI reset";
        check_register(REG_STATUS, status_value(STATUS_RUNNING), what);
        if (read_accept_edge - release_edge < 3 || read_accept_edge - release_edge > 8)
          fail($sformatf("%s taken %0d edges after the release", what, read_accept_edge - release_edge));
        check_register(REG_DROPS, 32'h0, "DROPS after an AXI reset");

        taken_before = calls_taken;
        fall_after_edge(1, 1'b0, 1'b1);
        core_cycles(16);
        axi_slot();
        core_rst_n = 1'b1;
        release_edge = axi_edge;
        what = "first read after a core reset";
        check_register(REG_STATUS, 32'h0, what);
        if (read_accept_edge - release_edge > CORE_RELEASE_TAKE)
          fail($sformatf("%s taken %0d edges after the release", what, read_accept_edge - release_edge));
        check_register(REG_DROPS, 32'h0, "DROPS after a core reset");
      end
    join
    $display("DROPPED scenes: %0d of the held calls taken before the core reset", taken_before);
    if (taken_before == 0 || taken_before >= QUEUE_HELD)
      fail($sformatf("%0d held calls taken before the core reset, expected some but not all", taken_before));
  endtask

  // Starts against the calls of a stopped run (interface specification, Where requests meet, and Register
  // map): the clear of the counters wins over a call made or dropped in the cycle of the start, while calls of
  // the draining run made later count in the new run, and a drop in the cycle of the start sets DROPPED.
  // Wells 0 to 127 are active and end a one-step pulse in steps 3 and 6, so each of those steps makes their
  // calls one a cycle. A first-well mark on well 10 of the phase-1 frame of step 6 stops the run with wells 0
  // to 9 in flight, whose calls are made at edges Y to Y + 9 (E10 of their samples). A write of RUN is taken at
  // Y + 4 and takes effect at X = Y + 6, as the call of well 6 is made, so the calls made at X + 1 to X + 3 are
  // the new run's.
  localparam int MEET_WELLS = 128;
  localparam int MEET_FIRST_END_FRAME = 7;
  localparam int MEET_ERROR_FRAME = 13;
  localparam int MEET_ERROR_WELL = 10;
  localparam int MEET_START_CALL = 6;
  localparam int MEET_AFTER = MEET_ERROR_WELL - 1 - MEET_START_CALL;
  localparam int MEET_READY = 0;
  localparam int MEET_FULL = 1;
  localparam int MEET_ONE_SHORT = 2;

  task automatic measure_take_delay();
    longint presented;
    watch_write_takes_once();
    axi_slot();
    presented = core_edge;
    write_take_edge = -1;
    write_okay(REG_QUEUE_PEAK, 32'h0);
    take_delay = write_take_edge - presented;
    if (write_take_edge < 0 || take_delay % 2 != 0)
      fail($sformatf("write presented at edge %0d taken at %0d", presented, write_take_edge));
  endtask

  // one-step pulses of dye 0: the baseline stays put (shift 15), a raised sample enters dye 0 and the next
  // step returns to the baseline, so each pulse makes one call of width 1
  task automatic pulse_config();
    localparam logic [13:0] ADDRESS [10] = '{14'h00c, 14'h010, 14'h014, 14'h018, 14'h01c, 14'h020, 14'h024, 14'h028,
                                            14'h02c, 14'h030};
    localparam logic [31:0] VALUE [10] = '{32'd15, 32'd1000, 32'd4000, 32'd4000, 32'd4000, 32'd500, 32'd0, 32'd64,
                                          32'd128, 32'h10101010};
    for (int i = 0; i < 10; i++) begin
      write_okay(ADDRESS[i], VALUE[i]);
      track_write(ADDRESS[i], VALUE[i]);
    end
    for (int w = 0; w < MEET_WELLS; w++) begin
      write_gain(w, 32'h40404040);
      write_signature(0, w, 64'h40);
      write_signature(1, w, 64'h40);
    end
    for (int i = 0; i < 16; i++) begin
      write_okay(REG_ACTIVE0 + 14'(4 * i), i < MEET_WELLS / 32 ? 32'hffffffff : 32'h0);
      active_image[i] = i < MEET_WELLS / 32 ? 32'hffffffff : 32'h0;
    end
    for (int i = 0; i < 64; i++) generator_pulse_step[i] = i == 2 || i == 5;
  endtask

  task automatic start_meets_calls(int kind);
    longint first_end;
    longint y;
    longint x;
    int well;
    int start_step;
    int seen [MEET_WELLS];
    int first_calls;
    string what;

    what = kind == MEET_READY ? "start as a call enters the output register"
         : kind == MEET_FULL ? "start as a call is dropped from a full queue"
         : "start as the first call is dropped";
    arm_calls(CALLS_IGNORE);
    call_ready = kind == MEET_READY;
    write_okay(REG_CTRL, CTRL_RUN);
    // the generator starts after the sample ahead of an edge between axi_clk edges, and its frame 0 well 0 is
    // registered five edges later, on an axi_clk edge
    generator_pulse = 1'b1;
    do @(core_sample); while (axi_clk !== 1'b1);
    generator_start(int'(next_random() % 64), INJECT_MARK_SET, MEET_ERROR_FRAME, MEET_ERROR_WELL);
    generator_stop_frame = MEET_ERROR_FRAME;
    generator_stop_well = 64;
    while (generator_first_edge < 0) @(core_drive);
    if (!is_axi_edge(generator_first_edge))
      fail($sformatf("%s: frame 0 registered at edge %0d, between axi_clk edges", what, generator_first_edge));
    first_end = generator_first_edge + longint'(MEET_FIRST_END_FRAME * WELLS);
    y = generator_first_edge + longint'(MEET_ERROR_FRAME * WELLS) + longint'(LATENCY) - 1;
    x = y + longint'(MEET_START_CALL);

    // the calls of step 3 are made from first_end + 10 on
    wait_core_edge(first_end + longint'(LATENCY + MEET_WELLS) + 16);
    first_calls = calls_taken;
    if (kind != MEET_READY) begin
      dropped_image = 1'b1;
      check_register(REG_STATUS, status_value(STATUS_RUNNING), {what, ": STATUS after the first drops"});
      write_expect(REG_STATUS, STATUS_DROPPED, 4'b0001, OKAY, {what, ": clear of DROPPED"});
      dropped_image = 1'b0;
    end
    if (kind == MEET_ONE_SHORT) begin
      // six of the 17 calls held leave, so the calls of wells 0 to 5 fill the queue and that of well 6 is dropped
      core_slot();
      call_ready = 1'b1;
      core_cycles(MEET_START_CALL);
      call_ready = 1'b0;
      core_cycles(2);
      if (calls_taken != MEET_START_CALL)
        fail($sformatf("%s: %0d held calls taken, the scene needs %0d", what, calls_taken, MEET_START_CALL));
      first_calls = calls_taken;
    end
    if (kind != MEET_READY) check_register(REG_STATUS, STATUS_RUNNING, {what, ": STATUS ahead of the calls of step 6"});

    meet_count = 0;
    meet_record = 1'b1;
    fork
      write_at(y + 4, REG_CTRL, CTRL_RUN, 4'hf, what);
      // call_ready rises after the edge of the start, or once the calls of step 6 are all dropped
      if (kind != MEET_READY) begin
        wait_core_edge(kind == MEET_ONE_SHORT ? x : x + longint'(MEET_AFTER) + 4);
        call_ready = 1'b1;
      end
    join
    wait_core_edge(x + 2 * longint'(QUEUE_HELD) + 32);
    meet_record = 1'b0;

    // the calls of step 6 at the port, told from the held calls of step 3 by their start step
    for (int w = 0; w < MEET_WELLS; w++) seen[w] = 0;
    for (int i = 0; i < meet_count; i++) begin
      well = int'(meet_call[i][8:0]);
      start_step = int'(meet_call[i][39:12]);
      if (start_step != 5) continue;
      seen[well]++;
      if (well >= MEET_ERROR_WELL)
        fail($sformatf("%s: call of well %0d after the framing error at well %0d", what, well, MEET_ERROR_WELL));
      else if (kind == MEET_READY && meet_edge[i] != y + longint'(well) + 1)
        fail($sformatf("%s: the call of well %0d taken at edge %0d, the scene needs %0d, one edge after it is made%0s",
                       what, well, meet_edge[i], y + longint'(well) + 1,
                       well == MEET_START_CALL ? " at the edge at which the start takes effect" : ""));
    end
    for (int w = 0; w < MEET_ERROR_WELL; w++) begin
      if (kind == MEET_READY && seen[w] != 1)
        fail($sformatf("%s: the call of well %0d presented %0d times", what, w, seen[w]));
      if (kind == MEET_FULL && seen[w] != 0)
        fail($sformatf("%s: the call of well %0d presented from a full queue", what, w));
      if (kind == MEET_ONE_SHORT && seen[w] != (w == MEET_START_CALL ? 0 : 1))
        fail($sformatf("%s: the call of well %0d presented %0d times, the scene drops only that of well %0d as the start takes effect",
                       what, w, seen[w], MEET_START_CALL));
    end
    if (kind != MEET_READY && calls_taken - first_calls != QUEUE_HELD + (kind == MEET_ONE_SHORT ? MEET_AFTER : 0))
      fail($sformatf("%s: %0d calls left after the start, expected %0d", what, calls_taken - first_calls,
                     QUEUE_HELD + (kind == MEET_ONE_SHORT ? MEET_AFTER : 0)));

    check_register(REG_CALLS, 32'(MEET_AFTER), {what, ": CALLS"});
    check_register(REG_DROPS, kind == MEET_FULL ? 32'(MEET_AFTER) : 32'h0, {what, ": DROPS"});
    if (kind != MEET_READY) dropped_image = 1'b1;
    check_register(REG_STATUS, status_value(STATUS_RUNNING | STATUS_MARK_ERROR), {what, ": STATUS"});
    check_register(REG_WELL_FRAMES, 32'h0, {what, ": WELL_FRAMES"});
    $display("%s: frame error at edge %0d, start taken at %0d, in effect at %0d with the call of well %0d, %0d calls at the port",
             what, generator_error_edge, write_take_edge, x, MEET_START_CALL, meet_count);
    stop_run();
    write_okay(REG_STATUS, STATUS_MARK_ERROR);
    generator_pulse = 1'b0;
    call_ready = 1'b1;
  endtask

  // WELL_FRAMES across a start: RUN takes effect at edge X and the first-well word of a phase-0 frame is
  // registered at X + d. The caller takes that frame or, waiting for the next start word, none of it, so
  // WELL_FRAMES is 0 or 512, and no count of a word near the start may be lost or kept
  task automatic start_meets_words();
    logic [31:0] value;
    longint presented;
    longint x;
    int first_taken;
    bit taken [5];
    string what;
    first_taken = -1;
    for (int d = 0; d < 5; d++) begin
      what = $sformatf("start with a frame registered %0d edges after it takes effect", d);
      axi_slot();
      presented = core_edge;
      x = presented + take_delay + 2;
      fork
        write_at(presented + take_delay, REG_CTRL, CTRL_RUN, 4'hf, what);
        begin
          wait_core_edge(x + longint'(d) - 6);
          @(core_sample);
          generator_start(int'(next_random() % 64), INJECT_NONE, 0, 0);
          generator_stop_frame = 1;
          generator_stop_well = 0;
        end
      join
      while (generator_on) @(core_drive);
      core_cycles(24);
      if (generator_first_edge != x + longint'(d))
        fail($sformatf("%s: frame 0 registered at edge %0d, the scene needs %0d", what, generator_first_edge,
                       x + longint'(d)));
      read_register(REG_WELL_FRAMES, value);
      taken[d] = value == 32'(WELLS);
      if (value != 32'h0 && value != 32'(WELLS))
        fail($sformatf("%s: WELL_FRAMES %0d, expected 0 or %0d", what, value, WELLS));
      if (taken[d] && first_taken < 0) first_taken = d;
      if (!taken[d] && first_taken >= 0) fail($sformatf("%s: frame not taken, one registered earlier was", what));
      stop_run();
    end
    if (!taken[4]) fail("start with a frame registered 4 edges after it takes effect: frame not taken");
    $display("starts against frames: a frame registered %0d edges after the start takes effect is the first taken",
             first_taken);
  endtask

  task automatic start_meets_checks();
    measure_take_delay();
    pulse_config();
    start_meets_calls(MEET_READY);
    start_meets_calls(MEET_FULL);
    start_meets_calls(MEET_ONE_SHORT);
    start_meets_words();
  endtask

  // frame generator for the error and reset runs

  localparam logic [11:0] PULSE_LEVEL = 12'd1000;
  localparam logic [11:0] PULSE_HEIGHT = 12'd300;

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
    generator_first_edge = -1;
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
          if (generator_pulse) begin
            word[11:0] = PULSE_LEVEL + (generator_pulse_step[(frame / 2) % 64] ? PULSE_HEIGHT : 12'd0);
            word[23:12] = PULSE_LEVEL;
          end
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
          if (frame == 0 && well == 0) generator_first_edge = core_edge + 1;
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
    check_dropped_bit(value, what);
    check_register(REG_CTRL, 32'h0, {what, ": RUN after the error"});
    check_register(REG_WELL_FRAMES, 32'(generator_words_before_error), {what, ": words taken before the error"});
    core_cycles(300);
    check_register(REG_WELL_FRAMES, 32'(generator_words_before_error), {what, ": words taken after the stop"});

    write_okay(REG_STATUS, 32'h0);
    read_register(REG_STATUS, value);
    if ((value & STATUS_FRAME_ERRORS) !== bit_expected) fail($sformatf("%s: writing 0 changed STATUS to %h", what, value));
    check_dropped_bit(value, {what, ": after writing 0"});
    write_okay(REG_STATUS, (STATUS_FRAME_ERRORS & ~bit_expected) | STATUS_RUNNING);
    read_register(REG_STATUS, value);
    if ((value & STATUS_FRAME_ERRORS) !== bit_expected) fail($sformatf("%s: clearing other bits gave STATUS %h", what, value));
    check_dropped_bit(value, {what, ": after clearing other bits"});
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
    if (value !== status_value(STATUS_RUNNING)) fail($sformatf("STATUS %h after a start during the drain", value));
    while (generator_on) @(core_drive);
    core_cycles(24);
    check_register(REG_WELL_FRAMES, 32'(3 * WELLS), "words taken after a start during the drain");
    read_register(REG_STATUS, value);
    if (value !== status_value(STATUS_RUNNING)) fail($sformatf("STATUS %h after frames following a restart", value));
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
    logic [31:0] status;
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
    read_register(REG_STATUS, status);
    if (status !== status_value(STATUS_RUNNING))
      fail($sformatf("run before core reset %0d: STATUS %h, expected RUNNING alone", index, status));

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

    // the reset takes effect at edge 3, the edge that registers well 506 + index of the frame
    fall_edge = generator_frame2_edge + longint'(phase * WELLS) + 502 + longint'(index);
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
    if (first_read_edges > CORE_RELEASE_TAKE)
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
  // must still be answered. The read that follows is then the first transfer
  // after the reset, so it finds BASE_SHIFT at its reset value.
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
      if (response === SLVERR && value !== 32'd6)
        fail($sformatf("short core reset %0d: BASE_SHIFT reads %0d after a write ended with SLVERR", j, value));
      $display("short core reset %0d: write answered %b, BASE_SHIFT %0d", j, response, value);
      write_okay(REG_BASE_SHIFT, 32'd6);
    end
  endtask

  // The AXI side is idle as core_rst_n falls, and a read is presented once the
  // reset has taken effect inside. The slave takes nothing until the reset has
  // ended, then takes the read and answers with the reset value.
  task automatic read_during_core_reset();
    logic [31:0] value;
    logic [1:0] response;
    bit answered;
    longint release_edge;
    write_okay(REG_BASE_SHIFT, 32'd9);
    core_cycles(16);
    fall_after_edge(1, 1'b0, 1'b1);
    core_cycles(8);
    fork
      axi_read(REG_BASE_SHIFT, value, response, answered);
      begin
        repeat (8) begin
          @(axi_sample);
          if (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
            fail("AXI slave takes a read presented during a core reset");
        end
        axi_slot();
        core_rst_n = 1'b1;
        release_edge = axi_edge;
      end
    join
    if (!answered || response !== OKAY || value !== 32'd6)
      fail($sformatf("read presented during a core reset answered %b with BASE_SHIFT %h", response, value));
    if (read_accept_edge - release_edge > CORE_RELEASE_TAKE)
      fail($sformatf("read presented during a core reset taken %0d edges after the release",
                     read_accept_edge - release_edge));
    $display("read presented during a core reset: taken at edge %0d after the release",
             read_accept_edge - release_edge);
  endtask

  // Transfers against core resets (interface specification, Resets): counting the first core_clk edge to
  // sample core_rst_n low as edge 0, the reset takes effect at edge 3 and ends inside at the fourth edge to
  // sample the pin high, and no transfer is taken at an edge between, which watch_axi checks at every edge.
  // A write of PEN_STAY or a read of BASE_SHIFT is presented at an axi_clk edge up to seven core cycles
  // before or after the pin falls, in both phases of axi_clk, and the pin stays low for four to nine cycles.
  // A transfer taken by edge 3 is answered OKAY or SLVERR and the reset then clears the register; one taken
  // after the reset is taken by the fourth axi_clk edge to sample the pin high and answered OKAY with its
  // effect, the written value or the reset value read.
  int sweep_before;
  int sweep_after;

  task automatic core_reset_transfer(bit read, int width, int offset, bit late_fall);
    localparam logic [31:0] BASE_SHIFT_SET = 32'd9;
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    bit answered;
    longint presented;
    longint fall_after;
    longint effect_edge;
    longint end_edge;
    longint first_high_axi;
    longint take;
    string what;

    written = 32'h100 + 32'(16 * width + offset + 7);
    what = $sformatf("%0s presented %0d core cycles %0s core_rst_n falls, low for %0d cycles", read ? "read" : "write",
                     offset < 0 ? -offset : offset, offset < 0 ? "before" : "after", width);
    if (read) write_okay(REG_BASE_SHIFT, BASE_SHIFT_SET);
    axi_slot();
    presented = core_edge + 16;
    fall_after = presented - longint'(offset);
    write_take_edge = -1;
    read_take_edge = -1;
    fork
      begin
        wait_core_edge(fall_after);
        if (late_fall) #(period_ns - 0.1 - DRIVE_NS);
        core_rst_n = 1'b0;
        repeat (width) @(posedge core_clk);
        #(DRIVE_NS);
        core_rst_n = 1'b1;
      end
      begin
        wait_core_edge(presented);
        if (read) axi_read(REG_BASE_SHIFT, data, response, answered);
        else axi_write(REG_PEN_STAY, written, 4'hf, response, answered);
      end
    join
    wait_core_edge(fall_after + longint'(width) + 1);
    effect_edge = fall_after + 4;
    end_edge = fall_after + longint'(width) + 4;
    first_high_axi = is_axi_edge(fall_after + longint'(width) + 1) ? fall_after + longint'(width) + 1
                                                                  : fall_after + longint'(width) + 2;
    if (core_fall_edge != fall_after + 1 || core_rise_edge != fall_after + longint'(width) + 1)
      fail($sformatf("%s: edge 0 of the reset at %0d and of the release at %0d, the scene needs %0d and %0d", what,
                     core_fall_edge, core_rise_edge, fall_after + 1, fall_after + longint'(width) + 1));
    take = read ? read_take_edge : write_take_edge;
    if (!answered) fail($sformatf("%s: not answered", what));
    else if (take < 0) fail($sformatf("%s: answered but not seen taken", what));
    else if (take <= effect_edge) begin
      sweep_before++;
      if (response !== OKAY && response !== SLVERR) fail($sformatf("%s: taken at edge %0d of the reset, answered %b", what,
                                                                  take - fall_after - 1, response));
      if (read && response === OKAY && data !== BASE_SHIFT_SET)
        fail($sformatf("%s: taken at edge %0d of the reset, BASE_SHIFT read %h", what, take - fall_after - 1, data));
      if (!read) check_register(REG_PEN_STAY, 32'h0, {what, ": PEN_STAY cleared by the reset"});
    end else if (take > end_edge) begin
      sweep_after++;
      if (take > first_high_axi + 2 * longint'(CORE_RELEASE_TAKE - 1))
        fail($sformatf("%s: taken at the %0dth axi_clk edge to sample the pin high", what,
                       (take - first_high_axi) / 2 + 1));
      if (response !== OKAY) fail($sformatf("%s: taken after the reset, answered %b", what, response));
      else if (read && data !== 32'd6)
        fail($sformatf("%s: taken after the reset, BASE_SHIFT read %h, expected the reset value 6", what, data));
      if (!read) check_register(REG_PEN_STAY, written, {what, ": PEN_STAY after a write taken after the reset"});
    end else fail($sformatf("%s: taken at edge %0d of a reset that ended inside at edge %0d", what,
                            take - fall_after - 1, end_edge - fall_after - 1));
  endtask

  task automatic core_reset_sweep();
    watch_write_takes_once();
    sweep_before = 0;
    sweep_after = 0;
    for (int read = 0; read < 2; read++)
      for (int width = 4; width <= 9; width++)
        for (int offset = -7; offset <= 7; offset++)
          core_reset_transfer(read == 1, width, offset, (width + offset) % 2 == 0);
    $display("core reset sweep: %0d transfers taken before the reset took effect, %0d after it ended", sweep_before,
             sweep_after);
    if (sweep_before == 0 || sweep_after == 0) fail("core reset sweep: transfers not taken on both sides of the resets");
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
    read_during_core_reset();
    core_reset_sweep();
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
      check_bist_length(write_response_core_edge, what);
      check_bist_edge(what, 1'b1);
      check_register(REG_BIST_FAILS, expected, what);
    end
    clear_faults();
  endtask

  // Each port of a two-port macro has its own read check, so a fault seen by
  // both ports hides a blind byte in either. Here the faults are planted for the
  // port B half alone, or lifted as it begins, while port B writes its first
  // element. Over eight runs a port finds every byte lane of every two-port
  // macro stuck at 0 and at 1, one lane a macro at a time.
  task automatic bist_port_fault_sweep();
    logic [63:0] planted_low [pcl_bench_pkg::MACROS_MAX];
    logic [63:0] planted_high [pcl_bench_pkg::MACROS_MAX];
    logic [31:0] two_port;
    logic [31:0] expected;
    longint started;
    bit port_b;
    bit high;
    int lane;
    string what;
    two_port = two_port_macros();
    for (int r = 0; r < 16; r++) begin
      port_b = r >= 8;
      high = r % 8 >= 4;
      expected = '0;
      for (int m = 0; m < pcl_bench_pkg::MACROS_MAX; m++) begin
        planted_low[m] = '0;
        planted_high[m] = '0;
        if (m >= macros || !two_port[m]) continue;
        lane = (r + m) % 4;
        if (high) planted_high[m][8 * lane + (3 * r + m) % 8] = 1'b1;
        else planted_low[m][8 * lane + (3 * r + m) % 8] = 1'b1;
        expected[m] = 1'b1;
      end
      what = $sformatf("BIST with a read bit of each two-port macro stuck at %0d for port %s alone, run %0d",
                       high, port_b ? "B" : "A", r % 8);

      clear_faults();
      if (!port_b) begin
        pcl_bench_pkg::stuck_low = planted_low;
        pcl_bench_pkg::stuck_high = planted_high;
      end
      write_okay(REG_CTRL, CTRL_BIST_START);
      started = write_response_core_edge;
      wait_core_edge(started + longint'(BIST_PORT_B_START) + longint'(BIST_ELEMENT_CYCLES / 4));
      if (port_b) begin
        pcl_bench_pkg::stuck_low = planted_low;
        pcl_bench_pkg::stuck_high = planted_high;
      end else clear_faults();

      wait_bist(1'b1, what);
      check_bist_length(started, what);
      check_bist_edge(what, 1'b1);
      check_register(REG_BIST_FAILS, expected, what);
    end
    clear_faults();
  endtask

  task automatic check_bist_length(longint started, string what);
    longint length;
    length = core_edge - started;
    if (length < longint'(BIST_CYCLES) * 97 / 100 || length > longint'(BIST_CYCLES) * 103 / 100)
      fail($sformatf("%s: bist_done %0d core cycles after the start, expected about %0d", what, length, BIST_CYCLES));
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

  // exact bist_done edges
  localparam longint BIST_DONE_RESET_AXI_EDGE = 10_254;
  localparam longint BIST_DONE_RESET_CORE_EDGE = 10_255;
  localparam longint BIST_DONE_WRITE = 10_254;

  longint bist_start_edge;
  longint bist_done_edge;
  longint bist_rise_edge;
  bit bist_rise_fail;
  string bist_start_text;

  // Edge 0 is the edge after the first sample that finds core_rst_n high, and
  // a write that also sets RUN is refused in bist_mode, so it starts nothing.
  task automatic watch_bist_edges();
    bit in_reset;
    bit done_seen;
    in_reset = 1'b1;
    done_seen = 1'b0;
    bist_start_edge = -1;
    bist_done_edge = -1;
    bist_rise_edge = -1;
    forever begin
      @(core_sample);
      if (!core_rst_n) begin
        in_reset = 1'b1;
        done_seen = 1'b0;
        bist_done_edge = -1;
        bist_rise_edge = -1;
        continue;
      end
      if (in_reset && bist_mode) begin
        bist_start_edge = core_edge + 1;
        bist_done_edge = bist_start_edge + (axi_clk ? BIST_DONE_RESET_CORE_EDGE : BIST_DONE_RESET_AXI_EDGE);
        bist_start_text = axi_clk ? "edge 0 between axi_clk edges" : "edge 0 on an axi_clk edge";
        bist_rise_edge = -1;
      end
      in_reset = 1'b0;
      if (bist_mode && write_taken() && s_axi_awaddr == REG_CTRL && s_axi_wstrb[0] && s_axi_wdata[2]
          && !s_axi_wdata[0]) begin
        bist_start_edge = core_edge + 1;
        bist_done_edge = bist_start_edge + BIST_DONE_WRITE;
        bist_start_text = "the edge that took BIST_START";
        bist_rise_edge = -1;
      end
      if (bist_done === 1'b1 && !done_seen && bist_rise_edge < 0) begin
        bist_rise_edge = core_edge;
        bist_rise_fail = bist_fail === 1'b1;
      end
      done_seen = bist_done === 1'b1;
    end
  endtask

  task automatic check_bist_edge(string what, bit expect_fail);
    if (bist_done_edge < 0) fail($sformatf("%s: no BIST start seen at the ports", what));
    else if (bist_rise_edge < 0) fail($sformatf("%s: bist_done did not rise after the start", what));
    else if (bist_rise_edge != bist_done_edge)
      fail($sformatf("%s: bist_done rose %0d core cycles after %s, expected %0d", what,
                     bist_rise_edge - bist_start_edge, bist_start_text, bist_done_edge - bist_start_edge));
    else if (bist_rise_fail != expect_fail)
      fail($sformatf("%s: bist_fail %b at the edge of bist_done", what, bist_rise_fail));
  endtask

  // A core reset falls in the last element of one port, up(r0), where every
  // collar of that port has a read in flight, and the run after it is checked.
  task automatic bist_reset_in_reads(bit port_b, bit axi_phase);
    string what;
    what = $sformatf("BIST after a core reset in the reads of port %s, %s", port_b ? "B" : "A",
                     axi_phase ? "edge 0 on an axi_clk edge" : "edge 0 between axi_clk edges");
    write_okay(REG_CTRL, CTRL_BIST_START);
    wait_core_edge(bist_start_edge + longint'(BIST_PORT_B_START) * (1 + longint'(port_b))
                   - longint'(BIST_ELEMENT_CYCLES / 4));
    if (bist_done !== 1'b0) fail($sformatf("%s: bist_done high before the reset", what));
    core_rst_n = 1'b0;
    repeat (8) @(axi_sample);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail($sformatf("%s: BIST results during the reset", what));
    do @(core_drive); while (axi_clk !== !axi_phase);
    core_rst_n = 1'b1;
    check_register(REG_CTRL, 32'h0, what);
    wait_bist(1'b0, what);
    check_bist_edge(what, 1'b0);
    check_register(REG_BIST_FAILS, 32'h0, what);
  endtask

  // bist_mode falling during a BIST run (interface specification, Memory BIST and Where requests meet):
  // counting the first core_clk edge to sample bist_mode low as edge 0, the sequencer is idle from edge 7 at
  // the latest, a window access or a write that sets RUN taken before edge 6 is answered SLVERR and changes
  // nothing, and one taken at edge 6 or later is served. bist_done and bist_fail stay low (watch_axi).
  localparam int BIST_FALLS = 5;
  // core cycles from the start of the run: early and late in the port A half, early and late in port B
  localparam longint BIST_FALL_CYCLES [BIST_FALLS] = '{200, 1500, 4600, 5400, 8000};
  localparam longint BIST_FALL_REREAD = 11_000;
  localparam int BIST_FALL_SERVED = 6;
  localparam int BIST_FALL_WORD = 400;

  // bist_mode high through a reset of both domains, so that a run starts as the core reset ends inside,
  // three edges after edge 0 of the release; returns that edge
  task automatic enter_bist_by_reset(output longint started);
    bist_mode = 1'b1;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_cycles(8);
    axi_slot();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_cycles(2);
    started = bist_start_edge + 3;
    held_low_image = '0;
    for (int i = 0; i < CONFIG_REGISTERS; i++) config_image[i] = CONFIG_RESET[i];
    for (int i = 0; i < 16; i++) active_image[i] = '0;
  endtask

  // a word that a SLVERR write left alone holds its value from before the run, or a word of the march
  function automatic bit march_word(logic [63:0] value, logic [63:0] old, int bits);
    logic [63:0] ones;
    ones = bits == 64 ? '1 : 64'hffff_ffff;
    return value === old || value === '0 || value === ones;
  endfunction

  // a start after the BIST has stopped runs as usual: one frame taken, then a stop
  task automatic run_after_bist(string what);
    logic [31:0] value;
    check_register(REG_CTRL, CTRL_RUN, {what, ": CTRL"});
    read_register(REG_STATUS, value);
    if (value !== status_value(STATUS_RUNNING)) fail($sformatf("%s: STATUS %h, expected RUNNING alone", what, value));
    generator_start(int'(next_random() % 64), INJECT_NONE, 0, 0);
    generator_stop_frame = 1;
    generator_stop_well = 0;
    while (generator_on) @(core_drive);
    core_cycles(24);
    check_register(REG_WELL_FRAMES, 32'(WELLS), {what, ": WELL_FRAMES after one frame"});
    stop_run();
  endtask

  task automatic bist_fall_sweep(int point);
    longint started;
    longint edge0;
    longint read_edge;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] expected_word;
    logic [63:0] word;
    logic [63:0] next_word;
    logic [31:0] old_gain;
    logic [31:0] new_gain;
    logic [31:0] gain;
    logic [31:0] value;
    logic [31:0] held;
    logic [1:0] response [3];
    longint take [3];
    bit answered;
    bit word_known;
    bit gain_known;
    int well;
    int gain_well;
    int which;
    string what;

    what = $sformatf("bist_mode fallen %0d cycles into a BIST run", BIST_FALL_CYCLES[point]);
    well = 100 + 61 * point;
    gain_well = 150 + 53 * point;
    old_word = {next_random(), next_random()};
    new_word = {next_random(), next_random()};
    old_gain = next_random();
    new_gain = next_random();
    write_signature(0, well, old_word);
    write_gain(gain_well, old_gain);

    enter_bist_by_reset(started);
    wait_core_edge(started + BIST_FALL_CYCLES[point]);
    if (bist_done !== 1'b0) fail($sformatf("%s: bist_done high before bist_mode fell", what));
    bist_mode = 1'b0;
    edge0 = core_edge + 1;
    // the first write is taken at edge 3, 4 or 5 and refused, the later ones are served
    core_cycles(point % 3);

    // the low half, the high half and the gain word, in an order that turns with the point
    held = '0;
    word_known = 1'b0;
    gain_known = 1'b0;
    expected_word = old_word;
    for (int k = 0; k < 3; k++) begin
      which = (k + point) % 3;
      write_take_edge = -1;
      case (which)
        0: axi_write(signature_address(0, well), new_word[31:0], 4'hf, response[0], answered);
        1: axi_write(signature_address(0, well) + 14'd4, new_word[63:32], 4'hf, response[1], answered);
        default: axi_write(gain_address(gain_well), new_gain, 4'hf, response[2], answered);
      endcase
      take[which] = write_take_edge - edge0;
      if (!answered || (response[which] !== OKAY && response[which] !== SLVERR))
        fail($sformatf("%s: window write %0d answered %b", what, which, response[which]));
      if (response[which] === SLVERR && take[which] >= BIST_FALL_SERVED)
        fail($sformatf("%s: window write taken at edge %0d answered SLVERR", what, take[which]));
      if (response[which] === OKAY && take[which] < BIST_FALL_SERVED)
        fail($sformatf("%s: window write taken at edge %0d answered OKAY", what, take[which]));
      if (which == 0 && response[0] === OKAY) held = new_word[31:0];
      if (which == 1 && response[1] === OKAY) begin
        expected_word = {new_word[63:32], held};
        word_known = 1'b1;
      end
      if (which == 2 && response[2] === OKAY) gain_known = 1'b1;
    end

    read_edge = core_edge;
    read_signature(0, well, word);
    read_register(gain_address(gain_well), gain);
    // the held half, through a high half written to the other window
    write_okay(signature_address(1, well) + 14'd4, 32'hc0de_0000 + 32'(point));
    read_signature(1, well, next_word);
    if (next_word !== {32'hc0de_0000 + 32'(point), held})
      fail($sformatf("%s: a high half written to the phase-1 window gives %h, expected %h with the held half (low half answered %b)",
                     what, next_word, {32'hc0de_0000 + 32'(point), held}, response[0]));
    if (word_known ? word !== expected_word : !march_word(word, old_word, 64))
      fail($sformatf("%s: signature word reads %h after writes answered %b %b (%0s), old %h", what, word, response[0],
                     response[1], word_known ? $sformatf("expected %h", expected_word) : "expected it unchanged",
                     old_word));
    if (gain_known ? gain !== new_gain : !march_word(64'(gain), 64'(old_gain), 32))
      fail($sformatf("%s: gain word reads %h after a write answered %b, %0s", what, gain, response[2],
                     gain_known ? $sformatf("expected %h", new_gain) : $sformatf("expected it unchanged from %h", old_gain)));
    read_register(REG_STATUS, value);
    if ((value & (STATUS_BIST_DONE | STATUS_BIST_FAIL)) !== 32'h0)
      fail($sformatf("%s: STATUS %h, a run left by bist_mode has no result", what, value));

    // a start in the same span
    write_expect(REG_CTRL, CTRL_RUN, 4'hf, OKAY, {what, ": RUN after the BIST stopped"});
    run_after_bist({what, ": run after the BIST stopped"});

    wait_core_edge(read_edge + BIST_FALL_REREAD);
    read_signature(0, well, expected_word);
    if (expected_word !== word) fail($sformatf("%s: signature word reads %h %0d cycles later, %h before", what,
                                               expected_word, BIST_FALL_REREAD, word));
    read_register(gain_address(gain_well), value);
    if (value !== gain) fail($sformatf("%s: gain word reads %h %0d cycles later, %h before", what, value,
                                       BIST_FALL_REREAD, gain));
    read_signature(1, well, word);
    if (word !== next_word) fail($sformatf("%s: phase-1 signature word reads %h %0d cycles later, %h before", what,
                                           word, BIST_FALL_REREAD, next_word));
    signature_image[0][well] = expected_word;
    signature_image[1][well] = next_word;
    gain_image[gain_well] = value;
    held_low_image = held;
    $display("%s: writes of the low half, the high half and the gain taken at edges %0d, %0d, %0d, answered %b %b %b",
             what, take[0], take[1], take[2], response[0], response[1], response[2]);
  endtask

  // one access taken exactly at edge take_at: a gain write, a write of RUN, or a gain read
  task automatic bist_fall_boundary(int take_at, int access);
    localparam string ACCESS_NAMES [3] = '{"gain write", "write of RUN", "gain read"};
    longint started;
    longint edge0;
    logic [31:0] old_gain;
    logic [31:0] new_gain;
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] expected;
    bit answered;
    longint take;
    string what;

    what = $sformatf("%0s taken at edge %0d after bist_mode fell", ACCESS_NAMES[access], take_at);
    expected = take_at < BIST_FALL_SERVED ? SLVERR : OKAY;
    old_gain = next_random();
    new_gain = ~old_gain;
    write_gain(BIST_FALL_WORD, old_gain);

    enter_bist_by_reset(started);
    // the march has written words 0 to about 300 of port A, so the gain word still holds its value
    wait_core_edge(started + 300);
    if (is_axi_edge(core_edge + 1) != (take_at % 2 == 0)) @(core_drive);
    bist_mode = 1'b0;
    edge0 = core_edge + 1;
    wait_core_edge(edge0 + longint'(take_at) - take_delay);
    write_take_edge = -1;
    read_take_edge = -1;
    case (access)
      0: axi_write(gain_address(BIST_FALL_WORD), new_gain, 4'hf, response, answered);
      1: axi_write(REG_CTRL, CTRL_RUN | CTRL_BIST_INVERT, 4'hf, response, answered);
      default: axi_read(gain_address(BIST_FALL_WORD), value, response, answered);
    endcase
    take = (access == 2 ? read_take_edge : write_take_edge) - edge0;
    if (take != longint'(take_at)) fail($sformatf("%s: taken at edge %0d, the scene needs %0d", what, take, take_at));
    if (!answered || response !== expected)
      fail($sformatf("%s: answered %b, expected %0s", what, response, expected == OKAY ? "OKAY" : "SLVERR"));
    case (access)
      0: check_register(gain_address(BIST_FALL_WORD), response === OKAY ? new_gain : old_gain, what);
      1: begin
        if (response === OKAY) begin
          check_register(REG_CTRL, CTRL_RUN | CTRL_BIST_INVERT, what);
          check_register(REG_STATUS, status_value(STATUS_RUNNING), what);
          stop_run();
          write_okay(REG_CTRL, 32'h0);
        end else check_register(REG_CTRL, 32'h0, what);
      end
      default: if (response === OKAY && value !== old_gain)
        fail($sformatf("%s: read %h, expected %h", what, value, old_gain));
    endcase
    gain_image[BIST_FALL_WORD] = response === OKAY && access == 0 ? new_gain : old_gain;
  endtask

  task automatic bist_fall_checks();
    measure_take_delay();
    for (int point = 0; point < BIST_FALLS; point++) bist_fall_sweep(point);
    for (int take_at = 4; take_at <= 7; take_at++) begin
      bist_fall_boundary(take_at, 0);
      bist_fall_boundary(take_at, 1);
    end
    bist_fall_boundary(5, 2);
    bist_fall_boundary(6, 2);
    $display("bist_mode fallen in runs: accesses taken at edges 4 and 5 refused, at 6 and 7 served");
  endtask

  task automatic run_bist();
    logic [31:0] value;
    watchdog_edge = 600_000;
    bist_mode = 1'b1;
    fork
      watch_bist_edges();
    join_none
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
    check_bist_edge("BIST", 1'b0);
    read_register(REG_STATUS, value);
    if ((value & (STATUS_BIST_DONE | STATUS_BIST_FAIL | STATUS_RUNNING)) !== STATUS_BIST_DONE)
      fail($sformatf("STATUS %h after a passing BIST", value));
    check_dropped_bit(value, "passing BIST");
    check_register(REG_BIST_FAILS, 32'h0, "BIST_FAILS after a passing BIST");
    write_expect(gain_address(9), 32'h0, 4'hf, SLVERR, "gain write after the BIST");

    write_okay(REG_CTRL, CTRL_BIST_INVERT | CTRL_BIST_START);
    repeat (8) @(axi_sample);
    if (bist_done !== 1'b0) fail("bist_done still high after BIST_START");
    check_register(REG_CTRL, CTRL_BIST_INVERT, "CTRL during the inverted BIST");
    wait_bist(1'b1, "inverted BIST");
    check_bist_edge("inverted BIST", 1'b1);
    read_register(REG_STATUS, value);
    if ((value & (STATUS_BIST_DONE | STATUS_BIST_FAIL)) !== (STATUS_BIST_DONE | STATUS_BIST_FAIL))
      fail($sformatf("STATUS %h after the inverted BIST", value));
    check_dropped_bit(value, "inverted BIST");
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
    check_bist_edge("BIST after a core reset", 1'b0);
    check_register(REG_BIST_FAILS, 32'h0, "BIST_FAILS after a core reset");

    // expected data inverted for the port B half alone, then none, then the port A half alone
    write_okay(REG_CTRL, CTRL_BIST_START);
    wait_core_edge(write_response_core_edge + longint'(BIST_PORT_B_MIDDLE));
    write_okay(REG_CTRL, CTRL_BIST_INVERT);
    wait_bist(1'b1, "BIST inverted on port B");
    check_bist_edge("BIST inverted on port B", 1'b1);
    check_register(REG_BIST_FAILS, two_port_macros(), "BIST_FAILS with port B inverted");

    write_okay(REG_CTRL, CTRL_BIST_START);
    repeat (8) @(axi_sample);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("BIST results kept after BIST_START");
    wait_bist(1'b0, "BIST started after a failing one");
    check_bist_edge("BIST started after a failing one", 1'b0);
    check_register(REG_BIST_FAILS, 32'h0, "BIST_FAILS after a failing BIST");

    write_okay(REG_CTRL, CTRL_BIST_INVERT | CTRL_BIST_START);
    wait_core_edge(write_response_core_edge + longint'(BIST_PORT_A_MIDDLE));
    write_okay(REG_CTRL, 32'h0);
    wait_bist(1'b1, "BIST inverted on port A");
    check_bist_edge("BIST inverted on port A", 1'b1);
    check_register(REG_BIST_FAILS, 32'((64'd1 << macros) - 1), "BIST_FAILS with port A inverted");

    // the first core reset fell just after a bus edge, this one just after a core edge alone
    fall_after_edge(0, 1'b0, 1'b1);
    repeat (8) @(axi_sample);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("BIST results kept during a core reset");
    axi_slot();
    core_rst_n = 1'b1;
    check_register(REG_CTRL, 32'h0, "CTRL after the second core reset");
    wait_bist(1'b0, "BIST after the second core reset");
    check_bist_edge("BIST after the second core reset", 1'b0);
    check_register(REG_BIST_FAILS, 32'h0, "BIST_FAILS after the second core reset");

    bist_reset_in_reads(1'b0, 1'b1);
    bist_reset_in_reads(1'b1, 1'b0);

    bist_fault_sweep();
    bist_port_fault_sweep();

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
    bist_fall_checks();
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
    core_pin_samples = '0;
    core_reset_inside = 1'b1;
    core_fall_edge = 0;
    core_rise_edge = -1;
    pcl_bench_pkg::core_reset_in_effect = 1'b1;
    bist_failed_seen = 1'b0;
    dropped_image = 1'b0;
    write_takes_watched = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    response_delay = 0;
    call_held = 1'b0;
    held_call = '0;
    meet_record = 1'b0;
    meet_count = 0;
    generator_on = 1'b0;
    generator_driving = 1'b0;
    generator_pulse = 1'b0;
    for (int i = 0; i < 64; i++) generator_pulse_step[i] = 1'b0;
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
    pcl_bench_pkg::metric_pass = 0;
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
      "gaps": run_gaps();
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
