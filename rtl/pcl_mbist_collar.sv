module pcl_mbist_collar #(
  parameter int  WIDTH  = 32,
  parameter logic PORT_B = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [16:0]      bist_command,
  input  logic [WIDTH-1:0] read_data,
  output logic             bist_enable,
  output logic             bist_memory_enable,
  output logic             bist_write_enable,
  output logic             bist_read_enable,
  output logic [8:0]       bist_address,
  output logic             bist_data,
  output logic             fail
);

  localparam int BYTES = WIDTH / 8;

  logic             command_enable;
  logic             command_access;
  logic             command_write;
  logic             command_data;
  logic             command_check;
  logic             command_expect;
  logic             command_clear;
  logic             launch_check;
  logic             launch_expect;
  logic             launch_clear;
  logic             read_check;
  logic             read_expect;
  logic             read_clear;
  logic [BYTES-1:0] byte_match;
  logic             match_check;
  logic             match_clear;

  // command fields
  assign command_enable = bist_command[16];
  assign command_access = bist_command[15] & (bist_command[13] == PORT_B);
  assign command_write = bist_command[14];
  assign command_data = bist_command[12];
  assign command_check = bist_command[11];
  assign command_expect = bist_command[10];
  assign command_clear = bist_command[9];

  // unit clock gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = command_enable | bist_enable | !rst_n;

  pcl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // macro bist pins
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_read_enable <= 1'b0;
      bist_address <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_enable <= command_enable;
      bist_memory_enable <= command_access;
      bist_write_enable <= command_access & command_write;
      bist_read_enable <= command_access & !command_write;
      if (command_access) begin
        bist_address <= bist_command[8:0];
      end
      if (command_access & command_write) begin
        bist_data <= command_data;
      end
    end
  end

  // read check, a match per byte at the read data and the fail flag a cycle later
  // the clear passes the same stages as the checks, so a restart also drops reads still in flight
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_check <= 1'b0;
      launch_expect <= 1'b0;
      launch_clear <= 1'b0;
      read_check <= 1'b0;
      read_expect <= 1'b0;
      read_clear <= 1'b0;
      byte_match <= '0;
      match_check <= 1'b0;
      match_clear <= 1'b0;
      fail <= 1'b0;
    end else begin
      launch_check <= command_access & command_check;
      launch_expect <= command_expect;
      launch_clear <= command_clear;
      read_check <= launch_check;
      read_expect <= launch_expect;
      read_clear <= launch_clear;
      for (int index = 0; index < BYTES; index++) begin
        byte_match[index] <= read_expect ? &read_data[8*index +: 8] : !(|read_data[8*index +: 8]);
      end
      match_check <= read_check;
      match_clear <= read_clear;
      if (match_clear) begin
        fail <= 1'b0;
      end else if (match_check & !(&byte_match)) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
