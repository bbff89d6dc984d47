module pcl_macro_monitor (
  input  logic        clk,
  input  logic        a_bist_enable,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_address,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic        b_bist_enable,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_address,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [31:0] b_data,
  output logic [63:0] stuck_low,
  output logic [63:0] stuck_high
);

  int index;
  string name;
  logic [1:0] last_bist_enable;
  logic last_access;
  bit last_reset;
  bit last_valid;
  int metric_count;
  bit metric_counted;
  int metric_pass;
  pcl_bench_pkg::port_problem_t problem;

  initial begin
    index = pcl_bench_pkg::macro_index($sformatf("%m"));
    if (index < 0) $error("macro model %m matches no macro of the bench");
    else name = pcl_bench_pkg::MACRO_NAMES[index];
    last_valid = 1'b0;
    metric_count = 0;
    metric_counted = 1'b0;
    metric_pass = 0;
  end

  // planted faults, none unless the bench sets them
  assign stuck_low = index >= 0 ? pcl_bench_pkg::stuck_low[index] : '0;
  assign stuck_high = index >= 0 ? pcl_bench_pkg::stuck_high[index] : '0;

  function automatic bit is_metric();
    return index >= pcl_bench_pkg::FIRST_METRIC && index < pcl_bench_pkg::FIRST_METRIC + pcl_bench_pkg::metric_words;
  endfunction

  // each write of a metric macro against the reference model's, in order
  task automatic check_metric_write();
    logic [47:0] expected;
    if (metric_count >= pcl_bench_pkg::metric_writes) begin
      $error("%s: metric write %0d beyond the %0d of the reference model", name, metric_count,
             pcl_bench_pkg::metric_writes);
    end else begin
      expected = pcl_bench_pkg::metric_trace[metric_count * pcl_bench_pkg::metric_words + index
                                             - pcl_bench_pkg::FIRST_METRIC];
      if ({7'd0, b_address, b_data} !== expected)
        $error("%s: metric write %0d is %h for well %0d, the reference model writes %h for well %0d", name,
               metric_count, b_data, b_address, expected[31:0], expected[47:32]);
    end
    metric_count++;
  endtask

  always @(posedge clk) begin
    logic [1:0] bist_enable;
    logic access;
    bit reset;

    bist_enable = {b_bist_enable, a_bist_enable};
    access = a_men | a_bist_men | b_men | b_bist_men;
    reset = pcl_bench_pkg::core_reset_samples > 0;
    if (pcl_bench_pkg::macro_checks) begin
      problem = pcl_bench_pkg::port_problem(a_bist_enable, a_men, a_wen, a_ren, a_address, a_bist_men, a_bist_wen,
                                            a_bist_ren);
      if (problem != pcl_bench_pkg::PORT_LEGAL)
        $error("%s port A at address %0d: %s", name, a_address, pcl_bench_pkg::problem_text(problem));
      problem = pcl_bench_pkg::port_problem(b_bist_enable, b_men, b_wen, b_ren, b_address, b_bist_men, b_bist_wen,
                                            b_bist_ren);
      if (problem != pcl_bench_pkg::PORT_LEGAL)
        $error("%s port B at address %0d: %s", name, b_address, pcl_bench_pkg::problem_text(problem));

      // no access in the cycles on either side of a BIST_EN change, a reset aside
      if (last_valid && !reset && !last_reset && bist_enable !== last_bist_enable && (access !== 1'b0 || last_access))
        $error("%s: BIST_EN changed from %b to %b next to an access", name, last_bist_enable, bist_enable);

      if (metric_pass != pcl_bench_pkg::metric_pass) begin
        metric_pass = pcl_bench_pkg::metric_pass;
        metric_count = 0;
        metric_counted = 1'b0;
      end
      if (pcl_bench_pkg::metric_check && is_metric() && b_bist_enable === 1'b0 && b_men === 1'b1 && b_wen === 1'b1)
        check_metric_write();
      if (pcl_bench_pkg::metric_done && is_metric() && !metric_counted) begin
        metric_counted = 1'b1;
        if (metric_count != pcl_bench_pkg::metric_writes)
          $error("%s: %0d metric writes, the reference model makes %0d", name, metric_count,
                 pcl_bench_pkg::metric_writes);
      end
    end
    last_bist_enable <= bist_enable;
    last_access <= access !== 1'b0;
    last_reset <= reset;
    last_valid <= pcl_bench_pkg::macro_checks;
  end

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  wire [63:0] core_dout;
  logic [63:0] stuck_low;
  logic [63:0] stuck_high;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  pcl_macro_monitor u_monitor (
    .clk           (A_CLK),
    .a_bist_enable (A_BIST_EN),
    .a_men         (A_MEN),
    .a_wen         (A_WEN),
    .a_ren         (A_REN),
    .a_address     (A_ADDR),
    .a_bist_men    (A_BIST_MEN),
    .a_bist_wen    (A_BIST_WEN),
    .a_bist_ren    (A_BIST_REN),
    .b_bist_enable (1'b0),
    .b_men         (1'b0),
    .b_wen         (1'b0),
    .b_ren         (1'b0),
    .b_address     (9'd0),
    .b_bist_men    (1'b0),
    .b_bist_wen    (1'b0),
    .b_bist_ren    (1'b0),
    .b_data        (32'd0),
    .stuck_low     (stuck_low),
    .stuck_high    (stuck_high)
  );

  assign A_DOUT = (core_dout & ~stuck_low) | stuck_high;

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  wire [31:0] core_dout;
  logic [63:0] stuck_low;
  logic [63:0] stuck_high;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  pcl_macro_monitor u_monitor (
    .clk           (A_CLK),
    .a_bist_enable (A_BIST_EN),
    .a_men         (A_MEN),
    .a_wen         (A_WEN),
    .a_ren         (A_REN),
    .a_address     (A_ADDR),
    .a_bist_men    (A_BIST_MEN),
    .a_bist_wen    (A_BIST_WEN),
    .a_bist_ren    (A_BIST_REN),
    .b_bist_enable (1'b0),
    .b_men         (1'b0),
    .b_wen         (1'b0),
    .b_ren         (1'b0),
    .b_address     (9'd0),
    .b_bist_men    (1'b0),
    .b_bist_wen    (1'b0),
    .b_bist_ren    (1'b0),
    .b_data        (32'd0),
    .stuck_low     (stuck_low),
    .stuck_high    (stuck_high)
  );

  assign A_DOUT = (core_dout & ~stuck_low[31:0]) | stuck_high[31:0];

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  wire [31:0] core_a_dout;
  wire [31:0] core_b_dout;
  logic [63:0] stuck_low;
  logic [63:0] stuck_high;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_a_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (core_b_dout),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  // both ports share A_CLK and B_CLK in this design, so one monitor watches both
  pcl_macro_monitor u_monitor (
    .clk           (A_CLK),
    .a_bist_enable (A_BIST_EN),
    .a_men         (A_MEN),
    .a_wen         (A_WEN),
    .a_ren         (A_REN),
    .a_address     (A_ADDR),
    .a_bist_men    (A_BIST_MEN),
    .a_bist_wen    (A_BIST_WEN),
    .a_bist_ren    (A_BIST_REN),
    .b_bist_enable (B_BIST_EN),
    .b_men         (B_MEN),
    .b_wen         (B_WEN),
    .b_ren         (B_REN),
    .b_address     (B_ADDR),
    .b_bist_men    (B_BIST_MEN),
    .b_bist_wen    (B_BIST_WEN),
    .b_bist_ren    (B_BIST_REN),
    .b_data        (B_DIN),
    .stuck_low     (stuck_low),
    .stuck_high    (stuck_high)
  );

  // a stuck bit of the array shows on both ports
  assign A_DOUT = (core_a_dout & ~stuck_low[31:0]) | stuck_high[31:0];
  assign B_DOUT = (core_b_dout & ~stuck_low[31:0]) | stuck_high[31:0];

endmodule
