module pcl_sram_sp_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic [16:0] bist_command,
  output logic        bist_fail
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [8:0]  address;
  logic [31:0] write_data;
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [8:0]  bist_address;
  logic        bist_data;

  // unit clock gate, open for an access and the cycle after it
  logic gate_enable;
  logic gated_clk;
  logic address_clk;
  logic data_clk;

  assign gate_enable = req | memory_enable | !rst_n;

  pcl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // the macro allows no access in the cycle before or after a change of BIST_EN
  assert property (@(posedge clk)
    bist_command[16] != bist_enable |-> !memory_enable && !req && !bist_memory_enable && !bist_command[15]);

  // functional pins
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      memory_enable <= req;
      write_enable <= req & write;
      read_enable <= req & !write;
    end
  end

  // address and write data, each behind its own gate
  pcl_clock_gate u_address_gate (
    .clk         (gated_clk),
    .enable      (req | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else begin
      address <= addr;
    end
  end

  pcl_clock_gate u_data_gate (
    .clk         (gated_clk),
    .enable      ((req & write) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= wdata;
    end
  end

  pcl_mbist_collar #(
    .WIDTH  (32),
    .PORT_B (1'b0)
  ) u_collar (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .bist_command       (bist_command),
    .read_data          (rdata),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .fail               (bist_fail)
  );

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
