module pcl_sram_tp_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        a_req,
  input  logic [8:0]  a_addr,
  output logic [31:0] a_rdata,
  input  logic        b_req,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [16:0] bist_command,
  output logic        bist_fail
);

  logic        a_read;
  logic [8:0]  a_address;
  logic        b_write;
  logic [8:0]  b_address;
  logic [31:0] b_write_data;
  logic [31:0] b_rdata;
  logic        a_bist_enable;
  logic        a_bist_memory_enable;
  logic        a_bist_write_enable;
  logic        a_bist_read_enable;
  logic [8:0]  a_bist_address;
  logic        a_bist_data;
  logic        a_fail;
  logic        b_bist_enable;
  logic        b_bist_memory_enable;
  logic        b_bist_write_enable;
  logic        b_bist_read_enable;
  logic [8:0]  b_bist_address;
  logic        b_bist_data;
  logic        b_fail;

  // unit clock gate, open for an access and the cycle after it
  logic gate_enable;
  logic gated_clk;
  logic port_a_clk;
  logic port_b_clk;

  assign gate_enable = a_req | a_read | b_req | b_write | !rst_n;

  pcl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // the macro allows no access in the cycle before or after a change of BIST_EN
  assert property (@(posedge clk)
    bist_command[16] != a_bist_enable || bist_command[16] != b_bist_enable
      |-> !a_read && !a_req && !b_write && !b_req);
  assert property (@(posedge clk)
    bist_command[16] != a_bist_enable || bist_command[16] != b_bist_enable
      |-> !a_bist_memory_enable && !b_bist_memory_enable && !bist_command[15]);

  // functional pins, port A reads and port B writes
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read <= 1'b0;
      b_write <= 1'b0;
    end else begin
      a_read <= a_req;
      b_write <= b_req;
    end
  end

  // addresses and write data, each port behind its own gate
  pcl_clock_gate u_port_a_gate (
    .clk         (gated_clk),
    .enable      (a_req | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_a_clk)
  );

  always_ff @(posedge port_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_address <= '0;
    end else begin
      a_address <= a_addr;
    end
  end

  pcl_clock_gate u_port_b_gate (
    .clk         (gated_clk),
    .enable      (b_req | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_b_clk)
  );

  always_ff @(posedge port_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_address <= '0;
      b_write_data <= '0;
    end else begin
      b_address <= b_addr;
      b_write_data <= b_wdata;
    end
  end

  pcl_mbist_collar #(
    .WIDTH  (32),
    .PORT_B (1'b0)
  ) u_collar_a (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .bist_command       (bist_command),
    .read_data          (a_rdata),
    .bist_enable        (a_bist_enable),
    .bist_memory_enable (a_bist_memory_enable),
    .bist_write_enable  (a_bist_write_enable),
    .bist_read_enable   (a_bist_read_enable),
    .bist_address       (a_bist_address),
    .bist_data          (a_bist_data),
    .fail               (a_fail)
  );

  pcl_mbist_collar #(
    .WIDTH  (32),
    .PORT_B (1'b1)
  ) u_collar_b (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .bist_command       (bist_command),
    .read_data          (b_rdata),
    .bist_enable        (b_bist_enable),
    .bist_memory_enable (b_bist_memory_enable),
    .bist_write_enable  (b_bist_write_enable),
    .bist_read_enable   (b_bist_read_enable),
    .bist_address       (b_bist_address),
    .bist_data          (b_bist_data),
    .fail               (b_fail)
  );

  assign bist_fail = a_fail | b_fail;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_read),
    .A_WEN       (1'b0),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       ({32{1'b0}}),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_bist_enable),
    .A_BIST_MEN  (a_bist_memory_enable),
    .A_BIST_WEN  (a_bist_write_enable),
    .A_BIST_REN  (a_bist_read_enable),
    .A_BIST_ADDR (a_bist_address),
    .A_BIST_DIN  ({32{a_bist_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_write),
    .B_WEN       (b_write),
    .B_REN       (1'b0),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (b_bist_enable),
    .B_BIST_MEN  (b_bist_memory_enable),
    .B_BIST_WEN  (b_bist_write_enable),
    .B_BIST_REN  (b_bist_read_enable),
    .B_BIST_ADDR (b_bist_address),
    .B_BIST_DIN  ({32{b_bist_data}}),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
