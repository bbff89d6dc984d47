module pcl_mbist_collar #(
  parameter int  WIDTH  = 32,
  parameter logic PORT_B = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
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

  logic command_enable;
  logic command_access;
  logic command_write;
  logic command_data;
  logic command_check;
  logic command_expect;
  logic command_clear;
  logic collar_active;
  logic issue_check;
  logic issue_expect;
  logic issue_clear;
  logic read_check;
  logic read_expect;
  logic mismatch;

  // command fields
  assign command_enable = bist_command[16];
  assign command_access = bist_command[15] & (bist_command[13] == PORT_B);
  assign command_write = bist_command[14];
  assign command_data = bist_command[12];
  assign command_check = bist_command[11];
  assign command_expect = bist_command[10];
  assign command_clear = bist_command[9];

  // the collar holds still outside a test so its flops can be gated
  assign collar_active = command_enable | bist_enable;

  // macro bist pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_read_enable <= 1'b0;
      bist_address <= '0;
      bist_data <= 1'b0;
    end else if (collar_active) begin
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

  // read check, two edges behind the pins
  assign mismatch = read_expect ? !(&read_data) : |read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_check <= 1'b0;
      issue_expect <= 1'b0;
      issue_clear <= 1'b0;
      read_check <= 1'b0;
      read_expect <= 1'b0;
      fail <= 1'b0;
    end else if (collar_active) begin
      issue_check <= command_access & command_check;
      issue_expect <= command_expect;
      issue_clear <= command_clear;
      read_check <= issue_check;
      read_expect <= issue_expect;
      if (issue_clear) begin
        fail <= 1'b0;
      end else if (read_check & mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
