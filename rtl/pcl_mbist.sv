module pcl_mbist #(
  parameter int MACROS = 11
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              bist_mode,
  input  logic              start,
  input  logic              invert,
  output logic [16:0]       bist_command,
  input  logic [MACROS-1:0] fails,
  output logic              active,
  output logic              done,
  output logic              fail,
  output logic [MACROS-1:0] fail_map
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE,
    EXIT
  } phase_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] ENTER_CYCLES = 2'd1;
  localparam logic [1:0] LEAVE_CYCLES = 2'd3;
  localparam logic [1:0] EXIT_CYCLES = 2'd2;

  phase_t     phase;
  logic [1:0] wait_count;
  logic       port_b;
  logic [2:0] element;
  logic       second;
  logic [8:0] address;
  logic       start_after_reset;
  logic       trigger;
  logic       gate_enable;
  logic       gated_clk;
  logic       descending;
  logic       double_element;
  logic       operation_write;
  logic       element_end;
  logic       last_address;
  logic       next_descending;
  logic       quiet_end;
  logic       marching;
  logic       stopping;

  // unit clock gate
  assign trigger = (start | start_after_reset) & bist_mode;
  assign gate_enable = (phase != IDLE) | trigger | start_after_reset | (done & !bist_mode) | !rst_n;

  pcl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // march c- element decode
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign double_element = (element != 3'd0) & (element != LAST_ELEMENT);
  assign operation_write = (element == 3'd0) | (double_element & second);
  assign element_end = !double_element | second;
  assign last_address = descending ? (address == 9'd0) : (address == 9'h1FF);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign quiet_end = (wait_count == 2'd0);
  assign marching = (phase == MARCH);
  assign stopping = !bist_mode & ((phase == ENTER) | marching);
  assign active = (phase != IDLE);

  // sequence
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      wait_count <= '0;
      port_b <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      start_after_reset <= 1'b1;
    end else begin
      start_after_reset <= 1'b0;
      if (trigger) begin
        phase <= ENTER;
        wait_count <= ENTER_CYCLES;
        port_b <= 1'b0;
        element <= '0;
        second <= 1'b0;
        address <= '0;
      end else if (stopping) begin
        // bist_mode fell during a run: leave through the same quiet cycles as at its end
        phase <= LEAVE;
        wait_count <= LEAVE_CYCLES;
      end else begin
        case (phase)
          ENTER: begin
            wait_count <= wait_count - 2'd1;
            if (quiet_end) begin
              phase <= MARCH;
            end
          end
          MARCH: begin
            second <= !element_end;
            if (element_end) begin
              if (!last_address) begin
                address <= descending ? address - 9'd1 : address + 9'd1;
              end else if (element != LAST_ELEMENT) begin
                element <= element + 3'd1;
                address <= next_descending ? 9'h1FF : 9'd0;
              end else if (!port_b) begin
                port_b <= 1'b1;
                element <= '0;
                address <= '0;
              end else begin
                phase <= LEAVE;
                wait_count <= LEAVE_CYCLES;
              end
            end
          end
          LEAVE: begin
            wait_count <= wait_count - 2'd1;
            if (quiet_end) begin
              phase <= EXIT;
              wait_count <= EXIT_CYCLES;
            end
          end
          EXIT: begin
            wait_count <= wait_count - 2'd1;
            if (quiet_end) begin
              phase <= IDLE;
            end
          end
          default: begin
            phase <= IDLE;
          end
        endcase
      end
    end
  end

  // command to the collars, with BIST_EN held over quiet cycles on both sides
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_command <= '0;
    end else begin
      bist_command[16] <= (phase == ENTER) | marching | (phase == LEAVE);
      bist_command[15] <= marching;
      bist_command[14] <= marching & operation_write;
      bist_command[13] <= port_b;
      bist_command[12] <= marching & element[0];
      bist_command[11] <= marching & !operation_write;
      bist_command[10] <= marching & (!element[0] ^ invert);
      bist_command[9] <= (phase == ENTER);
      bist_command[8:0] <= address;
    end
  end

  // results, taken seven edges after the last command and three after the collars' fail flags settle
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_map <= '0;
    end else if (!bist_mode | trigger) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_map <= '0;
    end else if ((phase == EXIT) & quiet_end) begin
      done <= 1'b1;
      fail <= |fails;
      fail_map <= fails;
    end
  end

endmodule
