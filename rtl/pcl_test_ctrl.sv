module pcl_test_ctrl (
  input  logic       core_clk,
  input  logic       axi_clk,
  input  logic       core_rst_n,
  input  logic       axi_rst_n,
  input  logic       test_mode,
  output logic       core_reset_n,
  output logic       core_reset_early_n,
  output logic       axi_reset_n,
  output logic [7:0] scan_out
);

  // two stages more than the bus side, so that the AXI slave raises no ready that a transfer could
  // meet after the core reset has taken effect
  pcl_reset_sync #(
    .STAGES (4)
  ) u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .bypass    (test_mode),
    .rst_out_n (core_reset_n),
    .early_n   (core_reset_early_n)
  );

  pcl_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .bypass    (test_mode),
    .rst_out_n (axi_reset_n),
    .early_n   ()
  );

  // scan insertion connects the chain ends here
  assign scan_out = 8'b0;

endmodule
