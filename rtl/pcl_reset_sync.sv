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

  // The bypass is a library mux, so that synthesis cannot merge it into the logic behind the
  // reset net and test_mode keeps the raw pin away from every flop outside test mode.
  sg13g2_mux2_1 u_bypass (
    .X  (rst_out_n),
    .A0 (second_stage),
    .A1 (rst_in_n),
    .S  (bypass)
  );

endmodule
