module pcl_emission_tb;

  localparam int RING = 8;
  localparam int RANDOM_SEGMENTS = 24;
  localparam int SEGMENT_WORDS = 400;
  localparam int MIN_SCORES = 20000;
  localparam int MIN_BIN = 20;
  localparam int RESETS = 4;
  localparam int WATCHDOG_CYCLES = 100000;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [31:0] emit_bias;
  logic stage_valid;
  logic stage_phase;
  logic stage_init;
  logic [8:0] stage_well;
  logic read_request;
  logic [8:0] read_well;
  logic [31:0] norm_rdata;
  logic [63:0] first_partial;
  logic [63:0] second_partial;
  logic read_valid;
  logic step_valid;
  logic step_init;
  logic [8:0] step_well;
  logic [47:0] score;

  pcl_emission dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .emit_bias      (emit_bias),
    .stage_valid    (stage_valid),
    .stage_phase    (stage_phase),
    .stage_init     (stage_init),
    .stage_well     (stage_well),
    .read_request   (read_request),
    .read_well      (read_well),
    .norm_rdata     (norm_rdata),
    .first_partial  (first_partial),
    .second_partial (second_partial),
    .read_valid     (read_valid),
    .step_valid     (step_valid),
    .step_init      (step_init),
    .step_well      (step_well),
    .score          (score)
  );

  real period_ns;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "needs +period_ns=NS, the core_clk period in ns");
    forever #(period_ns / 2) clk = ~clk;
  end

  // reference model
  function automatic int unclamped(int first, int second, int gain, int bias);
    int fit;
    int product;
    int scaled;
    fit = first + second;
    product = fit * gain;
    // division truncates toward zero, so an inexact negative quotient is moved down to the floor
    scaled = product / 64;
    if (product < 0 && product % 64 != 0) begin
      scaled = scaled - 1;
    end
    return scaled - 4 * bias;
  endfunction

  function automatic int clamp(int value);
    if (value < -2048) begin
      return -2048;
    end
    if (value > 2047) begin
      return 2047;
    end
    return value;
  endfunction

  typedef struct packed {
    logic phase;
    logic init;
    logic [8:0] well;
    logic [63:0] first;
    logic [63:0] second;
    logic [31:0] gain;
  } word_t;

  function automatic int lane_first(word_t word, int dye);
    return int'($signed(word.first[16*dye +: 16]));
  endfunction

  function automatic int lane_second(word_t word, int dye);
    return int'($signed(word.second[16*dye +: 16]));
  endfunction

  function automatic int lane_gain(word_t word, int dye);
    return int'(word.gain[8*dye +: 8]);
  endfunction

  function automatic int lane_bias(int dye);
    return int'(emit_bias[8*dye +: 8]);
  endfunction

  function automatic logic [47:0] model_scores(word_t word);
    logic [47:0] scores;
    for (int dye = 0; dye < 4; dye++) begin
      scores[12*dye +: 12] = 12'(clamp(unclamped(lane_first(word, dye), lane_second(word, dye),
                                                  lane_gain(word, dye), lane_bias(dye))));
    end
    return scores;
  endfunction

  // expectations, indexed by cycle modulo RING
  bit ring_request [RING];
  logic [8:0] ring_read_well [RING];
  bit ring_read [RING];
  logic [31:0] ring_gain [RING];
  bit ring_fit [RING];
  logic [63:0] ring_first [RING];
  logic [63:0] ring_second [RING];
  bit ring_step [RING];
  bit ring_init [RING];
  logic [8:0] ring_well [RING];
  bit ring_score [RING];
  bit ring_directed [RING];
  logic [47:0] ring_expected [RING];
  int ring_raw [RING][4];
  int ring_product [RING][4];

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int scores_planned = 0;
  int scores_dropped = 0;
  int scores_checked = 0;
  int directed_checked = 0;
  int steps_checked = 0;
  int init_steps_checked = 0;
  int resets_done = 0;
  int below_checked = 0;
  int low_bound_checked = 0;
  int inside_checked = 0;
  int high_bound_checked = 0;
  int above_checked = 0;
  int floor_checked = 0;
  string section = "reset";

  task automatic miss(string what, longint actual, longint expected);
    errors++;
    if (errors <= 20) begin
      $display("mismatch in %s, cycle %0d: %s is %0d, expected %0d", section, cycle, what, actual, expected);
    end
  endtask

  task automatic expect_value(string what, longint actual, longint expected, bit known);
    checks++;
    if (!known || actual != expected) begin
      miss(what, actual, expected);
    end
  endtask

  task automatic clear_slot(int slot);
    ring_request[slot] = 1'b0;
    ring_read[slot] = 1'b0;
    ring_fit[slot] = 1'b0;
    ring_step[slot] = 1'b0;
    ring_score[slot] = 1'b0;
    ring_directed[slot] = 1'b0;
  endtask

  task automatic drop_pending();
    for (int slot = 0; slot < RING; slot++) begin
      if (ring_score[slot]) begin
        scores_dropped += 4;
      end
      clear_slot(slot);
    end
  endtask

  // a word staged in cycle c is read in c+2, fitted in c+3 and scored in c+4
  task automatic schedule(word_t word, logic [47:0] expected, bit directed);
    bit scored;
    int slot;
    scored = word.phase && !word.init;

    slot = cycle % RING;
    ring_request[slot] = scored;
    ring_read_well[slot] = word.well;

    slot = (cycle + 2) % RING;
    ring_read[slot] = scored;
    ring_gain[slot] = word.gain;

    slot = (cycle + 3) % RING;
    ring_fit[slot] = scored;
    ring_first[slot] = word.first;
    ring_second[slot] = word.second;

    slot = (cycle + 4) % RING;
    ring_step[slot] = word.phase;
    ring_init[slot] = word.init;
    ring_well[slot] = word.well;
    ring_score[slot] = scored;
    ring_directed[slot] = directed;
    ring_expected[slot] = expected;
    for (int dye = 0; dye < 4; dye++) begin
      ring_raw[slot][dye] = unclamped(lane_first(word, dye), lane_second(word, dye), lane_gain(word, dye), lane_bias(dye));
      ring_product[slot][dye] = (lane_first(word, dye) + lane_second(word, dye)) * lane_gain(word, dye);
    end
    if (scored) begin
      scores_planned += 4;
    end
  endtask

  // inputs outside their cycle carry noise
  task automatic drive(int slot, bit valid, word_t word);
    stage_valid = valid;
    stage_phase = valid ? word.phase : 1'($urandom);
    stage_init = valid ? word.init : 1'($urandom);
    stage_well = valid ? word.well : 9'($urandom);
    norm_rdata = ring_read[slot] ? ring_gain[slot] : 32'($urandom);
    first_partial = ring_fit[slot] ? ring_first[slot] : {32'($urandom), 32'($urandom)};
    second_partial = ring_fit[slot] ? ring_second[slot] : {32'($urandom), 32'($urandom)};
  endtask

  task automatic count_bins(int slot, int dye);
    int raw;
    raw = ring_raw[slot][dye];
    if (raw < -2048) begin
      below_checked++;
    end else if (raw == -2048) begin
      low_bound_checked++;
    end else if (raw == 2047) begin
      high_bound_checked++;
    end else if (raw > 2047) begin
      above_checked++;
    end else begin
      inside_checked++;
    end
    if (ring_product[slot][dye] < 0 && ring_product[slot][dye] % 64 != 0) begin
      floor_checked++;
    end
  endtask

  task automatic check(int slot);
    expect_value("read_request", longint'(read_request), longint'(ring_request[slot]), !$isunknown(read_request));
    if (ring_request[slot]) begin
      expect_value("read_well", longint'(read_well), longint'(ring_read_well[slot]), !$isunknown(read_well));
    end
    expect_value("read_valid", longint'(read_valid), longint'(ring_read[slot]), !$isunknown(read_valid));
    expect_value("step_valid", longint'(step_valid), longint'(ring_step[slot]), !$isunknown(step_valid));
    if (ring_step[slot]) begin
      steps_checked++;
      expect_value("step_init", longint'(step_init), longint'(ring_init[slot]), !$isunknown(step_init));
      expect_value("step_well", longint'(step_well), longint'(ring_well[slot]), !$isunknown(step_well));
      if (ring_init[slot]) begin
        init_steps_checked++;
      end
    end
    if (ring_score[slot]) begin
      for (int dye = 0; dye < 4; dye++) begin
        string what;
        what = $sformatf("score of dye %0d", dye);
        expect_value(what, longint'($signed(score[12*dye +: 12])), longint'($signed(ring_expected[slot][12*dye +: 12])),
                     !$isunknown(score[12*dye +: 12]));
        scores_checked++;
        if (ring_directed[slot]) begin
          directed_checked++;
        end
        count_bins(slot, dye);
      end
    end
    clear_slot(slot);
  endtask

  // drive at the falling edge and check a quarter period before the rising edge
  task automatic clock(bit valid, word_t word, logic [47:0] expected, bit directed, bit in_reset);
    int slot;
    @(negedge clk);
    slot = cycle % RING;
    if (!in_reset) begin
      rst_n = 1'b1;
    end
    if (valid) begin
      schedule(word, expected, directed);
    end
    drive(slot, valid, word);
    if (in_reset) begin
      #(period_ns / 8);
      if (rst_n) begin
        rst_n = 1'b0;
        resets_done++;
        drop_pending();
      end
      #(period_ns / 8);
    end else begin
      #(period_ns / 4);
    end
    check(slot);
    cycle++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      clock(1'b0, '0, '0, 1'b0, 1'b0);
    end
  endtask

  task automatic send_word(word_t word);
    clock(1'b1, word, model_scores(word), 1'b0, 1'b0);
  endtask

  task automatic pulse_reset(int cycles);
    repeat (cycles) begin
      clock(1'b0, '0, '0, 1'b0, 1'b1);
    end
  endtask

  // settings change only with the pipeline empty
  task automatic settle(logic [31:0] bias, bit test_enable);
    idle(5);
    emit_bias = bias;
    scan_en = test_enable;
  endtask

  // stimulus
  function automatic logic [15:0] random_partial(int mode);
    case (mode)
      0: return 16'($urandom);
      1: begin
        case ($urandom_range(6))
          0: return 16'h8000;
          1: return 16'h7fff;
          2: return 16'(-32760);
          3: return 16'(32760);
          4: return 16'h0000;
          5: return 16'hffff;
          default: return 16'h0001;
        endcase
      end
      2: return 16'($signed($urandom_range(600)) - 300);
      default: return 16'($signed($urandom_range(65520)) - 32760);
    endcase
  endfunction

  function automatic logic [7:0] random_gain();
    case ($urandom_range(7))
      0: return 8'd0;
      1: return 8'd255;
      2: return 8'd1;
      3: return 8'd64;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [31:0] random_bias();
    logic [31:0] bias;
    for (int dye = 0; dye < 4; dye++) begin
      case ($urandom_range(3))
        0: bias[8*dye +: 8] = 8'd0;
        1: bias[8*dye +: 8] = 8'd255;
        default: bias[8*dye +: 8] = 8'($urandom);
      endcase
    end
    return bias;
  endfunction

  // a fit whose score lands within a few codes of a clamp bound
  function automatic void near_bound(int dye, inout word_t word);
    int gain;
    int target;
    int fit;
    int first;
    int low;
    int high;
    gain = 1 + $urandom_range(254);
    target = ($urandom_range(1) == 0) ? -2048 : 2047;
    target = target + $signed($urandom_range(8)) - 4 + 4 * lane_bias(dye);
    fit = (target * 64) / gain + $signed($urandom_range(4)) - 2;
    if (fit < -65536) begin
      fit = -65536;
    end
    if (fit > 65534) begin
      fit = 65534;
    end
    low = (fit - 32767 > -32768) ? fit - 32767 : -32768;
    high = (fit + 32768 < 32767) ? fit + 32768 : 32767;
    first = low + $urandom_range(high - low);
    word.first[16*dye +: 16] = 16'(first);
    word.second[16*dye +: 16] = 16'(fit - first);
    word.gain[8*dye +: 8] = 8'(gain);
  endfunction

  function automatic word_t random_word(bit phase, bit init);
    word_t word;
    word.phase = phase;
    word.init = init;
    word.well = 9'($urandom);
    for (int dye = 0; dye < 4; dye++) begin
      int mode;
      mode = $urandom_range(4);
      word.first[16*dye +: 16] = random_partial(mode);
      word.second[16*dye +: 16] = random_partial(mode == 1 ? $urandom_range(2) : mode);
      word.gain[8*dye +: 8] = random_gain();
      if (mode == 4) begin
        near_bound(dye, word);
      end
    end
    return word;
  endfunction

  // directed vectors, expected scores worked out by hand
  typedef struct packed {
    int first;
    int second;
    int gain;
    int bias;
    int expected;
  } vector_t;

  vector_t vectors [$];

  task automatic add(int first, int second, int gain, int bias, int expected);
    vector_t vector;
    vector.first = first;
    vector.second = second;
    vector.gain = gain;
    vector.bias = bias;
    vector.expected = expected;
    if (clamp(unclamped(first, second, gain, bias)) != expected) begin
      miss($sformatf("model for %0d + %0d, gain %0d, bias %0d", first, second, gain, bias),
           longint'(clamp(unclamped(first, second, gain, bias))), longint'(expected));
    end
    vectors.push_back(vector);
  endtask

  task automatic build_vectors();
    // bounds with a gain of 64, where the score is the fit less 4k
    add(2047, 0, 64, 0, 2047);
    add(1000, 1046, 64, 0, 2046);
    add(2048, 0, 64, 0, 2047);
    add(1024, 1025, 64, 0, 2047);
    add(-2048, 0, 64, 0, -2048);
    add(-1000, -1047, 64, 0, -2047);
    add(-2049, 0, 64, 0, -2048);
    add(0, -2050, 64, 0, -2048);
    add(3067, 0, 64, 255, 2047);
    add(1500, 1566, 64, 255, 2046);
    add(3068, 0, 64, 255, 2047);
    add(-1028, 0, 64, 255, -2048);
    add(-1027, 0, 64, 255, -2047);
    add(-1029, 0, 64, 255, -2048);
    add(2051, 0, 64, 1, 2047);
    add(2050, 0, 64, 1, 2046);
    add(2052, 0, 64, 1, 2047);
    add(-2044, 0, 64, 1, -2048);
    add(-2043, 0, 64, 1, -2047);
    add(-2045, 0, 64, 1, -2048);

    // zero gain
    add(32767, 32767, 0, 0, 0);
    add(-32768, -32768, 0, 0, 0);
    add(0, 0, 0, 255, -1020);
    add(32767, 32767, 0, 255, -1020);
    add(-32768, -32768, 0, 128, -512);

    // largest gain on the extreme partial sums
    add(32767, 32767, 255, 0, 2047);
    add(-32768, -32768, 255, 0, -2048);
    add(32767, 32767, 255, 255, 2047);
    add(-32768, -32768, 255, 255, -2048);
    add(32760, 32760, 255, 0, 2047);
    add(-32760, -32760, 255, 255, -2048);
    add(-32768, 32767, 255, 0, -4);
    add(32767, -32768, 255, 255, -1024);

    // floor of the shift on negative products
    add(-1, 0, 1, 0, -1);
    add(0, -63, 1, 0, -1);
    add(-32, -32, 1, 0, -1);
    add(-65, 0, 1, 0, -2);
    add(63, 0, 1, 0, 0);
    add(1, 0, 63, 0, 0);
    add(-1, 0, 255, 0, -4);
    add(-127, 0, 1, 1, -6);
    add(-1, 0, 1, 1, -5);
    add(-1, 0, 1, 255, -1021);
    add(-4095, 0, 2, 0, -128);
    add(-1000, 0, 50, 128, -1294);
    add(-513, 0, 255, 0, -2044);

    // floor at the clamp bounds, where truncation would stay inside
    add(-514, 0, 255, 0, -2048);
    add(-1024, 0, 128, 0, -2048);
    add(-1023, 0, 128, 0, -2046);
    add(-2055, 0, 32, 255, -2048);
    add(514, 0, 255, 0, 2047);
    add(513, 0, 255, 0, 2043);
    add(6134, 0, 32, 255, 2047);
    add(6133, 0, 32, 255, 2046);

    // bias against a positive fit
    add(1000, 0, 100, 0, 1562);
    add(1000, 0, 100, 255, 542);
    add(-1000, 0, 100, 128, -2048);
    add(0, 0, 200, 128, -512);
  endtask

  // vector i of a group goes to dye 0 of word i, vector i+1 to dye 1 and so on
  task automatic directed_group(int bias, int gap);
    vector_t group [$];
    logic [31:0] bias_word;
    bias_word = {4{8'(bias)}};
    foreach (vectors[index]) begin
      if (vectors[index].bias == bias) begin
        group.push_back(vectors[index]);
      end
    end
    settle(bias_word, 1'b0);
    for (int index = 0; index < group.size(); index++) begin
      word_t word;
      logic [47:0] expected;
      word.phase = 1'b1;
      word.init = 1'b0;
      word.well = 9'(index);
      for (int dye = 0; dye < 4; dye++) begin
        vector_t vector;
        vector = group[(index + dye) % group.size()];
        word.first[16*dye +: 16] = 16'(vector.first);
        word.second[16*dye +: 16] = 16'(vector.second);
        word.gain[8*dye +: 8] = 8'(vector.gain);
        expected[12*dye +: 12] = 12'(vector.expected);
      end
      clock(1'b1, word, expected, 1'b1, 1'b0);
      idle(gap);
    end
  endtask

  task automatic sequence_words();
    settle(32'h80ff0100, 1'b0);

    // phase frames back to back
    repeat (6) send_word(random_word(1'b0, 1'b0));
    repeat (6) send_word(random_word(1'b1, 1'b0));
    repeat (6) send_word(random_word(1'b0, 1'b0));

    // initialization words in both phases
    repeat (3) send_word(random_word(1'b0, 1'b1));
    repeat (3) send_word(random_word(1'b1, 1'b1));
    repeat (4) send_word(random_word(1'b1, 1'b0));
    for (int index = 0; index < 8; index++) begin
      send_word(random_word(1'b1, index[0]));
    end

    // phases alternating every word
    for (int index = 0; index < 16; index++) begin
      send_word(random_word(index[0], 1'b0));
    end

    // gaps of growing length
    for (int gap = 1; gap <= 7; gap++) begin
      send_word(random_word(1'b1, 1'b0));
      idle(gap);
    end
    for (int gap = 1; gap <= 4; gap++) begin
      send_word(random_word(1'b1, 1'b1));
      idle(gap);
      send_word(random_word(1'b0, 1'b0));
      idle(gap);
      send_word(random_word(1'b1, 1'b0));
    end

    // reset with four scored words in flight, the oldest due in the reset cycle
    repeat (8) send_word(random_word(1'b1, 1'b0));
    pulse_reset(2);
    repeat (8) send_word(random_word(1'b1, 1'b0));

    // single words after the unit gate has closed
    for (int index = 0; index < 4; index++) begin
      idle(20);
      send_word(random_word(1'b1, 1'b0));
    end
    idle(20);
  endtask

  task automatic random_segment(int segment);
    int density;
    int run;
    bit phase;
    case (segment % 3)
      0: density = 100;
      1: density = 60;
      default: density = 15;
    endcase
    case (segment % 4)
      0: settle(32'h00000000, segment % 5 == 4);
      1: settle(32'hffffffff, segment % 5 == 4);
      default: settle(random_bias(), segment % 5 == 4);
    endcase

    run = 0;
    phase = 1'b1;
    for (int index = 0; index < SEGMENT_WORDS; index++) begin
      int reset_length;
      reset_length = 0;
      if (segment == 6 && index == 150) begin
        reset_length = 3;
      end
      if (segment == 10 && index == 57) begin
        reset_length = 1;
      end
      if (segment == 10 && index == 300) begin
        reset_length = 2;
      end
      if (reset_length > 0) begin
        section = $sformatf("reset in random segment %0d", segment);
        pulse_reset(reset_length);
        section = $sformatf("random segment %0d", segment);
      end

      while ($urandom_range(99) >= density) begin
        idle(1);
      end

      // even segments send frames of one phase, odd ones mix phases word by word
      if (segment % 2 == 0) begin
        if (run == 0) begin
          phase = !phase;
          run = 1 + $urandom_range(63);
        end
        run--;
      end else begin
        phase = ($urandom_range(3) != 0);
      end
      send_word(random_word(phase, $urandom_range(9) == 0));
    end
  endtask

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    emit_bias = '0;
    stage_valid = 1'b0;
    stage_phase = 1'b0;
    stage_init = 1'b0;
    stage_well = '0;
    norm_rdata = '0;
    first_partial = '0;
    second_partial = '0;
    for (int slot = 0; slot < RING; slot++) begin
      clear_slot(slot);
    end
    pulse_reset(3);

    section = "directed vectors";
    build_vectors();
    directed_group(0, 0);
    directed_group(255, 0);
    directed_group(1, 0);
    directed_group(128, 0);
    directed_group(0, 2);
    directed_group(255, 1);
    directed_group(1, 3);
    directed_group(128, 1);

    section = "sequencing";
    sequence_words();

    for (int segment = 0; segment < RANDOM_SEGMENTS; segment++) begin
      section = $sformatf("random segment %0d", segment);
      random_segment(segment);
    end
    settle('0, 1'b0);

    // coverage of the run
    section = "summary";
    if (scores_checked != scores_planned - scores_dropped) begin
      miss("scores checked against planned", longint'(scores_checked), longint'(scores_planned) - longint'(scores_dropped));
    end
    if (scores_checked < MIN_SCORES) begin
      miss("scores checked", longint'(scores_checked), longint'(MIN_SCORES));
    end
    if (directed_checked != 8 * vectors.size()) begin
      miss("directed scores checked", longint'(directed_checked), longint'(8 * vectors.size()));
    end
    if (resets_done != RESETS || scores_dropped < 16) begin
      miss("resets with scores in flight", longint'(resets_done), longint'(RESETS));
    end
    if (init_steps_checked < MIN_BIN) begin
      miss("initialization steps checked", longint'(init_steps_checked), longint'(MIN_BIN));
    end
    if (below_checked < MIN_BIN || low_bound_checked < MIN_BIN || inside_checked < MIN_BIN
        || high_bound_checked < MIN_BIN || above_checked < MIN_BIN || floor_checked < MIN_BIN) begin
      miss("smallest score bin", 0, longint'(MIN_BIN));
    end

    $display("%0d cycles, %0d checks, %0d steps, %0d initialization steps", cycle, checks, steps_checked, init_steps_checked);
    $display("%0d scores checked of %0d planned, %0d dropped by %0d resets, %0d from %0d directed vectors",
             scores_checked, scores_planned, scores_dropped, resets_done, directed_checked, vectors.size());
    $display("scores below -2048: %0d, at -2048: %0d, inside: %0d, at 2047: %0d, above 2047: %0d, floored: %0d",
             below_checked, low_bound_checked, inside_checked, high_bound_checked, above_checked, floor_checked);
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
    wait (period_ns > 0.0);
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("watchdog after %0d cycles in %s", WATCHDOG_CYCLES, section);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
