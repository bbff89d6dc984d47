`timescale 1ps/1ps

module pcl_port_trace (
  input logic        core_clk,
  input logic        axi_clk,
  input logic        axi_rst_n,
  input logic        call_valid,
  input logic [63:0] call_data,
  input logic        s_axi_awready,
  input logic        s_axi_wready,
  input logic        s_axi_bvalid,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic [13:0] s_axi_araddr,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic [7:0]  scan_out,
  input logic        bist_done,
  input logic        bist_fail
);

  int file;
  string path;

  // ports in recording order, each with its width
  initial begin
    if (!$value$plusargs("port_trace=%s", path)) $fatal(1, "PORT TRACE no +port_trace=FILE given");
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "PORT TRACE cannot write %s", path);
    $fwrite(file, "ports call_valid:%0d call_data:%0d s_axi_awready:%0d s_axi_wready:%0d", $bits(call_valid),
            $bits(call_data), $bits(s_axi_awready), $bits(s_axi_wready));
    $fwrite(file, " s_axi_bvalid:%0d s_axi_bresp:%0d s_axi_arready:%0d s_axi_rvalid:%0d", $bits(s_axi_bvalid),
            $bits(s_axi_bresp), $bits(s_axi_arready), $bits(s_axi_rvalid));
    $fwrite(file, " s_axi_rdata:%0d s_axi_rresp:%0d scan_out:%0d bist_done:%0d bist_fail:%0d\n", $bits(s_axi_rdata),
            $bits(s_axi_rresp), $bits(scan_out), $bits(bist_done), $bits(bist_fail));
  end

  // the values just before each edge, as a register on the clock would take them
  always @(posedge core_clk)
    $fwrite(file, "core %0d %b %b %b %b %b %b %b %b %b %b %b %b %b\n", $time, $sampled(call_valid),
            $sampled(call_data), $sampled(s_axi_awready), $sampled(s_axi_wready), $sampled(s_axi_bvalid),
            $sampled(s_axi_bresp), $sampled(s_axi_arready), $sampled(s_axi_rvalid), $sampled(s_axi_rdata),
            $sampled(s_axi_rresp), $sampled(scan_out), $sampled(bist_done), $sampled(bist_fail));

  always @(posedge axi_clk)
    $fwrite(file, "axi %0d %b %b %b %b %b %b %b %b %b %b %b %b %b\n", $time, $sampled(call_valid),
            $sampled(call_data), $sampled(s_axi_awready), $sampled(s_axi_wready), $sampled(s_axi_bvalid),
            $sampled(s_axi_bresp), $sampled(s_axi_arready), $sampled(s_axi_rvalid), $sampled(s_axi_rdata),
            $sampled(s_axi_rresp), $sampled(scan_out), $sampled(bist_done), $sampled(bist_fail));

  // read handshakes, so that each read beat can be tied to its address
  always @(posedge axi_clk) begin
    if ($sampled(s_axi_arvalid & s_axi_arready)) $fwrite(file, "read_address %0d %h\n", $time, $sampled(s_axi_araddr));
    if ($sampled(s_axi_rvalid & s_axi_rready)) $fwrite(file, "read_beat %0d\n", $time);
  end

  // an axi reset drops a read that was taken but not answered
  always @(negedge axi_rst_n) $fwrite(file, "axi_reset %0d\n", $time);

  // a recording without this line was cut short
  final begin
    $fwrite(file, "end %0d\n", $time);
    $fclose(file);
  end

endmodule

bind miyako_pcl pcl_port_trace u_port_trace (.*);
