module pcl_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic bypass,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // the reset is asserted and released on clk edges, so these stages carry no reset of their own
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  assign rst_out_n = bypass ? rst_in_n : second_stage;

endmodule
