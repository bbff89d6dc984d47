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

  // byte writes, each byte of each word behind its own gate
  for (genvar index = 0; index < 16; index++) begin : g_word
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic       lane_clk;
      logic [7:0] active_byte;

      pcl_clock_gate u_clock_gate (
        .clk         (gated_clk),
        .enable      ((map_write & (map_index == 4'(index)) & map_wstrb[lane]) | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
          active_byte <= '0;
        end else begin
          active_byte <= map_wdata[8*lane +: 8];
        end
      end

      assign active[index][8*lane +: 8] = active_byte;
    end
  end

  // lookups
  assign map_rdata = active[map_index];
  assign lookup_active = active[lookup_well[8:5]][lookup_well[4:0]];
  assign first_active = active[0][0];

endmodule
