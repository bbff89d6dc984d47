module pcl_active_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        map_write,
  input  logic [3:0]  map_index,
  input  logic [31:0] map_wdata,
  input  logic [3:0]  map_wstrb,
  output logic [31:0] map_rdata,
  input  logic [8:0]  lookup_well,
  output logic        lookup_active,
  output logic        first_active
);

  logic [15:0][31:0] active;

  // unit clock gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = map_write | !rst_n;

  pcl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // byte writes
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else if (map_write) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (map_wstrb[lane]) begin
          active[map_index][8*lane +: 8] <= map_wdata[8*lane +: 8];
        end
      end
    end
  end

  // lookups
  assign map_rdata = active[map_index];
  assign lookup_active = active[lookup_well[8:5]][lookup_well[4:0]];
  assign first_active = active[0][0];

endmodule
