`timescale 1ns/1ps

module reset_x_tb;

  localparam real DRIVE_NS = 0.5;
  localparam real SAMPLE_NS = 0.2;
  localparam int UNDRIVEN_CYCLES = 4;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 200;

  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic frame_valid;
  logic [31:0] frame_data;
  logic call_valid;
  logic [63:0] call_data;
  logic call_ready;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [13:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [13:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic scan_en;
  logic test_mode;
  logic bist_mode;
  logic bist_done;
  logic bist_fail;

  miyako_pcl dut (.*);

  // the Q of every register with a reset, listed from the netlist by scripts/reset_flops.py
  reset_flops flops ();

  real period_ns;
  int core_edge;
  int failures;
  int unknown_data;
  int unknown_flops_at_start;
  int unknown_flops;
  string unknown_at_start;
  string unknown_flop_names;

  // axi_clk rises with every other core_clk edge, as the divider outside gives it
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    core_edge = 0;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "needs +period_ns=NS, the core_clk period in ns");
    forever begin
      #(period_ns / 2);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      core_edge++;
      #(period_ns / 2);
      core_clk = 1'b0;
    end
  end

  function automatic string unknown_controls();
    string names = "";
    if ($isunknown(call_valid)) names = {names, " call_valid"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    if ($isunknown(bist_done)) names = {names, " bist_done"};
    if ($isunknown(bist_fail)) names = {names, " bist_fail"};
    if ($isunknown(scan_out)) names = {names, $sformatf(" scan_out=%b", scan_out)};
    return names;
  endfunction

  function automatic int unknown_registers(output string first);
    int count = 0;
    first = "";
    for (int index = 0; index < $size(flops.q); index++)
      if ($isunknown(flops.q[index])) begin
        count++;
        if (count <= 5) first = {first, " ", flops.names[index]};
      end
    return count;
  endfunction

  task automatic cycle_check(string phase);
    string names;
    #(period_ns - DRIVE_NS - SAMPLE_NS);
    names = unknown_controls();
    if (names != "") begin
      failures++;
      if (failures <= 10) $error("%s, core edge %0d: unknown%s", phase, core_edge, names);
    end
    if ($isunknown({call_data, s_axi_bresp, s_axi_rdata, s_axi_rresp})) unknown_data++;
    #(SAMPLE_NS + DRIVE_NS);
  endtask

  initial begin
    failures = 0;
    unknown_data = 0;

    // every input but the clocks starts unknown
    {core_rst_n, axi_rst_n, frame_valid, frame_data, call_ready, s_axi_awvalid, s_axi_awaddr, s_axi_wvalid,
     s_axi_wdata, s_axi_wstrb, s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_rready, scan_in, scan_en,
     test_mode, bist_mode} = 'x;
    repeat (UNDRIVEN_CYCLES) @(posedge core_clk);
    #(DRIVE_NS);
    unknown_at_start = unknown_controls();
    $display("unknown before reset:%s", unknown_at_start);
    unknown_flops_at_start = unknown_registers(unknown_flop_names);

    // both resets with idle inputs
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    frame_valid = 1'b0;
    frame_data = '0;
    call_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    bist_mode = 1'b0;
    repeat (SETTLE_CYCLES) #(period_ns);
    repeat (RESET_CYCLES - SETTLE_CYCLES) cycle_check("in reset");

    // every register with a reset must be known before the release
    unknown_flops = unknown_registers(unknown_flop_names);
    if (unknown_flops > 0)
      $error("in reset, core edge %0d: %0d registers with a reset unknown, first%s", core_edge, unknown_flops,
             unknown_flop_names);

    // release on an axi_clk edge, as both domains need
    while (!axi_clk) #(period_ns);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (RUN_CYCLES) cycle_check("after reset");

    $display("FIGURE reset_unknown_control_samples %0d", failures);
    $display("FIGURE reset_unknown_data_samples %0d", unknown_data);
    $display("FIGURE reset_flops_checked %0d", $size(flops.q));
    $display("FIGURE reset_unknown_flops_before %0d", unknown_flops_at_start);
    $display("FIGURE reset_unknown_flops %0d", unknown_flops);
    // a run that never saw an unknown output did not start from X, so it proves nothing
    if (unknown_at_start == "") begin
      $error("no control output was unknown before reset");
      failures++;
    end
    if (failures > 0) $display("RESET FAIL unknown control outputs in %0d samples", failures);
    if (unknown_flops > 0)
      $display("RESET FAIL %0d registers with a reset unknown in reset, first%s", unknown_flops, unknown_flop_names);
    if (failures == 0 && unknown_flops == 0) $display("RESET PASS");
    $finish;
  end

endmodule
