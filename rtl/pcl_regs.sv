module pcl_regs #(
  parameter int STATES_PER_DYE = 2,
  parameter int MACROS = 11
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              axi_reset_n,
  input  logic              scan_en,
  input  logic              req,
  input  logic              req_write,
  input  logic [13:0]       req_addr,
  input  logic [31:0]       req_wdata,
  input  logic [3:0]        req_wstrb,
  output logic              ack,
  output logic              ack_error,
  output logic [31:0]       ack_rdata,
  input  logic              bist_mode,
  output logic              cfg_run,
  output logic [3:0]        cfg_base_shift,
  output logic [47:0]       cfg_pen_enter,
  output logic [11:0]       cfg_pen_advance,
  output logic [11:0]       cfg_pen_stay,
  output logic [11:0]       cfg_pen_leave,
  output logic [11:0]       cfg_pen_switch,
  output logic [31:0]       cfg_emit_bias,
  input  logic              running,
  input  logic [2:0]        frame_error,
  input  logic              word_taken,
  input  logic              call_made,
  input  logic              call_dropped,
  input  logic [27:0]       step,
  input  logic [4:0]        queue_peak,
  output logic              peak_clear,
  output logic              map_write,
  output logic [3:0]        map_index,
  output logic [31:0]       map_wdata,
  output logic [3:0]        map_wstrb,
  input  logic [31:0]       map_rdata,
  input  logic              sig0_busy,
  input  logic              sig1_busy,
  input  logic              norm_busy,
  output logic              sig0_req,
  output logic              sig1_req,
  output logic              norm_req,
  output logic              engine_write,
  output logic [8:0]        engine_addr,
  output logic [63:0]       engine_wdata,
  input  logic [63:0]       sig0_rdata,
  input  logic [63:0]       sig1_rdata,
  input  logic [31:0]       norm_rdata,
  output logic              bist_start,
  output logic              bist_invert,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic              bist_active,
  input  logic [MACROS-1:0] bist_fail_map
);

  typedef enum logic [2:0] {
    RELEASE,
    IDLE,
    EXECUTE,
    SELECT,
    ENGINE,
    REQUESTED,
    READING,
    ANSWER
  } state_t;

  localparam logic [31:0] IDENTIFIER = {28'h50434C1, 4'(STATES_PER_DYE)};

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_BASE_SHIFT = 10'h003;
  localparam logic [9:0] WORD_PEN_ENTER0 = 10'h004;
  localparam logic [9:0] WORD_PEN_ENTER1 = 10'h005;
  localparam logic [9:0] WORD_PEN_ENTER2 = 10'h006;
  localparam logic [9:0] WORD_PEN_ENTER3 = 10'h007;
  localparam logic [9:0] WORD_PEN_ADVANCE = 10'h008;
  localparam logic [9:0] WORD_PEN_STAY = 10'h009;
  localparam logic [9:0] WORD_PEN_LEAVE = 10'h00A;
  localparam logic [9:0] WORD_PEN_SWITCH = 10'h00B;
  localparam logic [9:0] WORD_EMIT_BIAS = 10'h00C;
  localparam logic [9:0] WORD_WELL_FRAMES = 10'h010;
  localparam logic [9:0] WORD_CALLS = 10'h011;
  localparam logic [9:0] WORD_DROPS = 10'h012;
  localparam logic [9:0] WORD_STEP = 10'h013;
  localparam logic [9:0] WORD_BIST_FAILS = 10'h014;
  localparam logic [9:0] WORD_QUEUE_PEAK = 10'h015;

  function automatic logic [11:0] merge_penalty(
    input logic [11:0] current,
    input logic [11:0] update,
    input logic [1:0]  strobe
  );
    return {strobe[1] ? update[11:8] : current[11:8], strobe[0] ? update[7:0] : current[7:0]};
  endfunction

  function automatic logic [31:0] merge_lanes(
    input logic [31:0] current,
    input logic [31:0] update,
    input logic [3:0]  strobe
  );
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++) begin
      merged[8*lane +: 8] = strobe[lane] ? update[8*lane +: 8] : current[8*lane +: 8];
    end
    return merged;
  endfunction

  state_t      state;
  logic        axi_ready;
  logic        abandoned;
  logic        access_write;
  logic [13:0] access_addr;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic [31:0] held_low;
  logic [31:0] register_word;
  logic [31:0] map_word;

  logic [11:0] pen_enter [4];
  logic [2:0]  error_flags;
  logic        dropped;
  logic [31:0] well_frames;
  logic [31:0] calls;
  logic [31:0] drops;

  logic        aligned;
  logic        register_space;
  logic [9:0]  word;
  logic        is_ctrl;
  logic        is_status;
  logic        is_active;
  logic        listed_word;
  logic        is_register;
  logic        is_norm;
  logic        is_sig0;
  logic        is_sig1;
  logic        is_window;
  logic        running_status;
  logic        run_request;
  logic        refused;
  logic        executing;
  logic        take;
  logic        register_write;
  logic        register_read;
  logic        engine_start;
  logic        answering;
  logic        low_half_write;
  logic        run_start;
  logic        run_started;
  logic        well_frames_count;
  logic        calls_count;
  logic        drops_count;
  logic [2:0]  status_clear;
  logic        dropped_clear;
  logic        engine_request;
  logic        respond;
  logic [63:0] signature_word;
  logic [31:0] signature_half;
  logic [31:0] window_data;
  logic [31:0] register_data;
  logic [31:0] answer_data;
  logic [11:0] pen_enter_update [4];
  logic [11:0] pen_advance_update;
  logic [11:0] pen_stay_update;
  logic [11:0] pen_leave_update;
  logic [11:0] pen_switch_update;
  logic [31:0] emit_bias_update;

  // unit clock gate, one copy for each register group
  // since release 1.2 the unit gate is repeated at each group that it clocks, so that every gated clock net of the
  // register file stays local: one gate that fed all the groups had one long wire to them, on which the layout flow
  // and the sign-off extraction differed by 0.05 to 0.06 ns of hold at the fast corner (release 1.1 ECO record)
  // gated_clk clocks the handshake, control and status registers; each copy below clocks one second-level gate
  logic gate_enable;
  logic gated_clk;
  logic request_unit_clk;
  logic read_unit_clk;
  logic answer_unit_clk;
  logic config_unit_clk;
  logic well_frames_unit_clk;
  logic calls_unit_clk;
  logic drops_unit_clk;
  logic held_unit_clk;

  assign gate_enable = req | (state != IDLE) | (axi_reset_n != axi_ready) | bist_start | (|frame_error)
                     | word_taken | call_made | call_dropped | run_started | !rst_n;

  pcl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  pcl_clock_gate u_request_unit_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (request_unit_clk)
  );

  pcl_clock_gate u_read_unit_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (read_unit_clk)
  );

  pcl_clock_gate u_answer_unit_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (answer_unit_clk)
  );

  pcl_clock_gate u_config_unit_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (config_unit_clk)
  );

  pcl_clock_gate u_well_frames_unit_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (well_frames_unit_clk)
  );

  pcl_clock_gate u_calls_unit_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (calls_unit_clk)
  );

  pcl_clock_gate u_drops_unit_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (drops_unit_clk)
  );

  pcl_clock_gate u_held_unit_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (held_unit_clk)
  );

  // axi reset seen as a registered level
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_ready <= 1'b0;
    end else begin
      axi_ready <= axi_reset_n;
    end
  end

  // address decode
  assign aligned = (access_addr[1:0] == 2'b00);
  assign register_space = aligned & (access_addr[13:12] == 2'b00);
  assign word = access_addr[11:2];
  assign is_ctrl = register_space & (word == WORD_CTRL);
  assign is_status = register_space & (word == WORD_STATUS);
  assign is_active = register_space & (word[9:4] == 6'h04);
  assign is_norm = aligned & (access_addr[13:11] == 3'b010);
  assign is_sig0 = aligned & (access_addr[13:12] == 2'b10);
  assign is_sig1 = aligned & (access_addr[13:12] == 2'b11);
  assign is_window = is_norm | is_sig0 | is_sig1;

  always_comb begin
    case (word)
      WORD_ID,
      WORD_CTRL,
      WORD_STATUS,
      WORD_BASE_SHIFT,
      WORD_PEN_ENTER0,
      WORD_PEN_ENTER1,
      WORD_PEN_ENTER2,
      WORD_PEN_ENTER3,
      WORD_PEN_ADVANCE,
      WORD_PEN_STAY,
      WORD_PEN_LEAVE,
      WORD_PEN_SWITCH,
      WORD_EMIT_BIAS,
      WORD_WELL_FRAMES,
      WORD_CALLS,
      WORD_DROPS,
      WORD_STEP,
      WORD_BIST_FAILS,
      WORD_QUEUE_PEAK: begin
        listed_word = 1'b1;
      end
      default: begin
        listed_word = 1'b0;
      end
    endcase
  end
  assign is_register = (register_space & listed_word) | is_active;

  // refused accesses
  assign running_status = cfg_run | running;
  assign run_request = access_write & is_ctrl & access_strobe[0] & access_data[0];
  always_comb begin
    refused = 1'b0;
    if (!is_register & !is_window) begin
      refused = 1'b1;
    end
    if (access_write & is_active & running_status) begin
      refused = 1'b1;
    end
    if ((bist_mode | bist_active) & (run_request | is_window)) begin
      refused = 1'b1;
    end
    if (access_write & is_window & (access_strobe != 4'hF)) begin
      refused = 1'b1;
    end
  end

  assign executing = (state == EXECUTE);
  assign take = (state == IDLE) & req & axi_ready;
  assign register_write = executing & access_write & is_register & !refused;
  assign register_read = executing & !access_write & is_register;
  assign low_half_write = executing & access_write & (is_sig0 | is_sig1) & !access_addr[2] & !refused;
  assign engine_start = executing & is_window & !refused & !low_half_write;
  assign run_start = register_write & run_request & !cfg_run;
  assign peak_clear = run_start;
  assign status_clear = {3{register_write & is_status & access_strobe[0]}} & access_data[3:1];
  assign dropped_clear = register_write & is_status & access_strobe[0] & access_data[6];

  // a taken request whose axi side was reset completes without an answer
  assign respond = axi_ready & !abandoned;

  // memory access engine
  assign sig0_req = (state == ENGINE) & is_sig0 & !sig0_busy;
  assign sig1_req = (state == ENGINE) & is_sig1 & !sig1_busy;
  assign norm_req = (state == ENGINE) & is_norm & !norm_busy;
  assign engine_request = sig0_req | sig1_req | norm_req;
  assign engine_write = access_write;
  assign engine_addr = is_norm ? access_addr[10:2] : access_addr[11:3];
  assign engine_wdata = {access_data, is_norm ? access_data : held_low};

  assign signature_word = is_sig0 ? sig0_rdata : sig1_rdata;
  assign signature_half = access_addr[2] ? signature_word[63:32] : signature_word[31:0];
  assign window_data = is_norm ? norm_rdata : signature_half;

  // active map
  assign map_write = register_write & is_active;
  assign map_index = access_addr[5:2];
  assign map_wdata = access_data;
  assign map_wstrb = access_strobe;

  // request handshake and sequence
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RELEASE;
      abandoned <= 1'b0;
      ack <= 1'b0;
      ack_error <= 1'b0;
    end else begin
      if (state != IDLE && state != RELEASE && state != ANSWER && !axi_ready) begin
        abandoned <= 1'b1;
      end
      case (state)
        // a request still up from before a core reset gets its slverr from the axi side and is never taken
        RELEASE: begin
          if (!req) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (take) begin
            state <= EXECUTE;
            abandoned <= 1'b0;
          end
        end
        EXECUTE: begin
          if (engine_start) begin
            state <= ENGINE;
          end else if (register_read) begin
            state <= SELECT;
          end else begin
            state <= respond ? ANSWER : IDLE;
            ack <= respond;
            ack_error <= refused;
          end
        end
        ENGINE: begin
          if (engine_request) begin
            state <= REQUESTED;
          end
        end
        REQUESTED: begin
          state <= READING;
        end
        SELECT,
        READING: begin
          state <= respond ? ANSWER : IDLE;
          ack <= respond;
          ack_error <= 1'b0;
        end
        ANSWER: begin
          if (!req) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // taken request
  logic request_clk;

  pcl_clock_gate u_request_gate (
    .clk         (request_unit_clk),
    .enable      (take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_data <= '0;
      access_strobe <= '0;
    end else begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_data <= req_wdata;
      access_strobe <= req_wstrb;
    end
  end

  // register read data
  always_comb begin
    case (word)
      WORD_ID: begin
        register_data = IDENTIFIER;
      end
      WORD_CTRL: begin
        register_data = {30'b0, bist_invert, cfg_run};
      end
      WORD_STATUS: begin
        register_data = {25'b0, dropped, bist_fail, bist_done, error_flags, running_status};
      end
      WORD_BASE_SHIFT: begin
        register_data = {28'b0, cfg_base_shift};
      end
      WORD_PEN_ENTER0: begin
        register_data = {20'b0, pen_enter[0]};
      end
      WORD_PEN_ENTER1: begin
        register_data = {20'b0, pen_enter[1]};
      end
      WORD_PEN_ENTER2: begin
        register_data = {20'b0, pen_enter[2]};
      end
      WORD_PEN_ENTER3: begin
        register_data = {20'b0, pen_enter[3]};
      end
      WORD_PEN_ADVANCE: begin
        register_data = {20'b0, cfg_pen_advance};
      end
      WORD_PEN_STAY: begin
        register_data = {20'b0, cfg_pen_stay};
      end
      WORD_PEN_LEAVE: begin
        register_data = {20'b0, cfg_pen_leave};
      end
      WORD_PEN_SWITCH: begin
        register_data = {20'b0, cfg_pen_switch};
      end
      WORD_EMIT_BIAS: begin
        register_data = cfg_emit_bias;
      end
      WORD_WELL_FRAMES: begin
        register_data = well_frames;
      end
      WORD_CALLS: begin
        register_data = calls;
      end
      WORD_DROPS: begin
        register_data = drops;
      end
      WORD_STEP: begin
        register_data = {4'b0, step};
      end
      WORD_BIST_FAILS: begin
        register_data = 32'(bist_fail_map);
      end
      WORD_QUEUE_PEAK: begin
        register_data = {27'b0, queue_peak};
      end
      default: begin
        register_data = '0;
      end
    endcase
  end

  // a register read takes two cycles because the active map sits across the die
  // the first selects within the local registers and within the map, the second between them
  logic read_clk;

  pcl_clock_gate u_read_gate (
    .clk         (read_unit_clk),
    .enable      (register_read | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      register_word <= '0;
      map_word <= '0;
    end else begin
      register_word <= register_data;
      map_word <= map_rdata;
    end
  end

  // answer data
  logic answer_clk;

  assign answering = (executing & !engine_start & !register_read) | (state == SELECT) | (state == READING);

  always_comb begin
    answer_data = '0;
    if (state == SELECT) begin
      answer_data = is_active ? map_word : register_word;
    end else if ((state == READING) & !access_write) begin
      answer_data = window_data;
    end
  end

  pcl_clock_gate u_answer_gate (
    .clk         (answer_unit_clk),
    .enable      (answering | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_rdata <= '0;
    end else begin
      ack_rdata <= answer_data;
    end
  end

  // configuration writes
  for (genvar dye = 0; dye < 4; dye++) begin : g_pen_enter
    assign pen_enter_update[dye] = merge_penalty(pen_enter[dye], access_data[11:0], access_strobe[1:0]);
    assign cfg_pen_enter[12*dye +: 12] = pen_enter[dye];
  end
  assign pen_advance_update = merge_penalty(cfg_pen_advance, access_data[11:0], access_strobe[1:0]);
  assign pen_stay_update = merge_penalty(cfg_pen_stay, access_data[11:0], access_strobe[1:0]);
  assign pen_leave_update = merge_penalty(cfg_pen_leave, access_data[11:0], access_strobe[1:0]);
  assign pen_switch_update = merge_penalty(cfg_pen_switch, access_data[11:0], access_strobe[1:0]);
  assign emit_bias_update = merge_lanes(cfg_emit_bias, access_data, access_strobe);

  logic config_clk;

  pcl_clock_gate u_config_gate (
    .clk         (config_unit_clk),
    .enable      (register_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_base_shift <= 4'd6;
      for (int dye = 0; dye < 4; dye++) begin
        pen_enter[dye] <= 12'd64;
      end
      cfg_pen_advance <= 12'd16;
      cfg_pen_stay <= 12'd0;
      cfg_pen_leave <= 12'd64;
      cfg_pen_switch <= 12'd128;
      cfg_emit_bias <= 32'h10101010;
    end else begin
      if ((word == WORD_BASE_SHIFT) & access_strobe[0]) begin
        cfg_base_shift <= access_data[3:0];
      end
      for (int dye = 0; dye < 4; dye++) begin
        if (word == WORD_PEN_ENTER0 + 10'(dye)) begin
          pen_enter[dye] <= pen_enter_update[dye];
        end
      end
      if (word == WORD_PEN_ADVANCE) begin
        cfg_pen_advance <= pen_advance_update;
      end
      if (word == WORD_PEN_STAY) begin
        cfg_pen_stay <= pen_stay_update;
      end
      if (word == WORD_PEN_LEAVE) begin
        cfg_pen_leave <= pen_leave_update;
      end
      if (word == WORD_PEN_SWITCH) begin
        cfg_pen_switch <= pen_switch_update;
      end
      if (word == WORD_EMIT_BIAS) begin
        cfg_emit_bias <= emit_bias_update;
      end
    end
  end

  // control and sticky status, a framing error or a dropped call wins over a software write
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run <= 1'b0;
      bist_invert <= 1'b0;
      bist_start <= 1'b0;
      error_flags <= '0;
      dropped <= 1'b0;
    end else begin
      bist_start <= register_write & is_ctrl & access_strobe[0] & access_data[2];
      if (register_write & is_ctrl & access_strobe[0]) begin
        cfg_run <= access_data[0];
        bist_invert <= access_data[1];
      end
      if (|frame_error) begin
        cfg_run <= 1'b0;
      end
      error_flags <= (error_flags & ~status_clear) | frame_error;
      dropped <= (dropped & !dropped_clear) | call_dropped;
    end
  end

  // counters, cleared by the write that starts a run
  // their pulses come registered, so the pulse that follows the start belongs to the old run and is not counted
  logic well_frames_clk;
  logic calls_clk;
  logic drops_clk;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_started <= 1'b0;
    end else begin
      run_started <= run_start;
    end
  end

  assign well_frames_count = word_taken & !run_started;
  assign calls_count = call_made & !run_started;
  assign drops_count = call_dropped & !run_started;

  pcl_clock_gate u_well_frames_gate (
    .clk         (well_frames_unit_clk),
    .enable      (well_frames_count | run_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (well_frames_clk)
  );

  always_ff @(posedge well_frames_clk or negedge rst_n) begin
    if (!rst_n) begin
      well_frames <= '0;
    end else if (run_start) begin
      well_frames <= '0;
    end else begin
      well_frames <= well_frames + 32'd1;
    end
  end

  pcl_clock_gate u_calls_gate (
    .clk         (calls_unit_clk),
    .enable      (calls_count | run_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (calls_clk)
  );

  always_ff @(posedge calls_clk or negedge rst_n) begin
    if (!rst_n) begin
      calls <= '0;
    end else if (run_start) begin
      calls <= '0;
    end else begin
      calls <= calls + 32'd1;
    end
  end

  pcl_clock_gate u_drops_gate (
    .clk         (drops_unit_clk),
    .enable      (drops_count | run_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else if (run_start) begin
      drops <= '0;
    end else begin
      drops <= drops + 32'd1;
    end
  end

  // low half of a signature word waiting for its high half
  logic held_clk;

  pcl_clock_gate u_held_gate (
    .clk         (held_unit_clk),
    .enable      (low_half_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_low <= '0;
    end else begin
      held_low <= access_data;
    end
  end

endmodule
