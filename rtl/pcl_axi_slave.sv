module pcl_axi_slave (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [13:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        core_reset_n,
  input  logic        core_early_n,
  output logic        req,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        core_bist_done,
  input  logic        core_bist_fail,
  output logic        bist_done,
  output logic        bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    REQUEST,
    RESPONSE
  } state_t;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  state_t state;
  logic   core_ready;
  logic   accept_ready;
  logic   write_waiting;
  logic   response_taken;
  logic   answer;
  logic   answer_error;
  logic   accepting;
  logic   answering;

  // unit clock gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = (state != IDLE) | write_waiting | s_axi_arvalid | (core_reset_n != core_ready)
                     | (core_bist_done != bist_done) | (core_bist_fail != bist_fail) | !rst_n;

  pcl_clock_gate u_clock_gate (
    .clk         (axi_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // core reset seen as a registered level
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_reset_n;
    end
  end

  // the early copy falls one axi_clk cycle before the core reset takes effect, so no ready raised
  // here meets a valid after that edge, and it rises only after the core reset has ended
  assign accept_ready = core_early_n & !ack;
  assign write_waiting = s_axi_awvalid & s_axi_wvalid;
  assign response_taken = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);

  // an accepted transfer ends with slverr once the core is seen in reset
  assign answer = ack | !core_ready;
  assign answer_error = ack_error | !core_ready;
  assign accepting = (state == WRITE_ACCEPT) | (state == READ_ACCEPT);
  assign answering = (state == REQUEST) & answer;

  // transfer sequence
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      req <= 1'b0;
      req_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept_ready & write_waiting) begin
            state <= WRITE_ACCEPT;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
          end else if (accept_ready & s_axi_arvalid) begin
            state <= READ_ACCEPT;
            s_axi_arready <= 1'b1;
          end
        end
        // a master in reset lowers its valids under a raised ready, and nothing is taken then
        WRITE_ACCEPT: begin
          state <= write_waiting ? REQUEST : IDLE;
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          req <= write_waiting;
          req_write <= 1'b1;
        end
        READ_ACCEPT: begin
          state <= s_axi_arvalid ? REQUEST : IDLE;
          s_axi_arready <= 1'b0;
          req <= s_axi_arvalid;
          req_write <= 1'b0;
        end
        REQUEST: begin
          if (answer) begin
            state <= RESPONSE;
            req <= 1'b0;
          end
        end
        RESPONSE: begin
          if (response_taken) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request address, and data of a write
  logic address_clk;
  logic data_clk;

  pcl_clock_gate u_address_gate (
    .clk         (gated_clk),
    .enable      (accepting | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_addr <= '0;
    end else begin
      req_addr <= (state == WRITE_ACCEPT) ? s_axi_awaddr : s_axi_araddr;
    end
  end

  pcl_clock_gate u_data_gate (
    .clk         (gated_clk),
    .enable      ((state == WRITE_ACCEPT) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_wdata <= '0;
      req_wstrb <= '0;
    end else begin
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
  end

  // responses
  logic response_clk;

  pcl_clock_gate u_response_gate (
    .clk         (gated_clk),
    .enable      (answering | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else if (answering) begin
      s_axi_bvalid <= req_write;
      s_axi_rvalid <= !req_write;
    end else if (response_taken) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      s_axi_bresp <= answer_error ? SLVERR : OKAY;
      s_axi_rresp <= answer_error ? SLVERR : OKAY;
      s_axi_rdata <= core_ready ? ack_rdata : '0;
    end
  end

  // bist results in the axi domain
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= core_bist_done;
      bist_fail <= core_bist_fail;
    end
  end

endmodule
