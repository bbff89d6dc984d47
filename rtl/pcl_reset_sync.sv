module pcl_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic bypass,
  output logic rst_out_n,
  output logic early_n
);

  logic [STAGES-1:0] stage;

  // the reset is asserted and released on clk edges, so these stages carry no reset of their own
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_in_n};
  end

  // The bypass is a library mux, so that synthesis cannot merge it into the logic behind the
  // reset net and test_mode keeps the raw pin away from every flop outside test mode.
  sg13g2_mux2_1 u_bypass (
    .X  (rst_out_n),
    .A0 (stage[STAGES-1]),
    .A1 (rst_in_n),
    .S  (bypass)
  );

  // early copy, low from the second stage on until the last stage releases, so that a
  // neighbour domain learns of an assertion STAGES - 2 cycles before the reset takes effect
  if (STAGES > 2) begin : g_early
    sg13g2_mux2_1 u_early_bypass (
      .X  (early_n),
      .A0 (&stage[STAGES-1:1]),
      .A1 (rst_in_n),
      .S  (bypass)
    );
  end else begin : g_same
    assign early_n = rst_out_n;
  end

endmodule
