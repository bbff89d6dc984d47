`ifndef PCL_BENCH_PKG
`define PCL_BENCH_PKG

package pcl_bench_pkg;

  localparam int MACROS_MAX = 13;
  localparam int WELLS = 512;
  localparam int TRACE_MAX = 1 << 15;
  localparam int FIRST_METRIC = 7;

  // macro names in BIST_FAILS order
  localparam string MACRO_NAMES [MACROS_MAX] = '{
    "base0", "base1", "sig0", "sig1", "psum", "norm", "run",
    "metric0", "metric1", "metric2", "metric3", "metric4", "metric5"};

  // written by the bench, read by the macro models
  bit macro_checks;
  int core_reset_samples;
  // the core reset is in effect in the cycle before the present core_clk edge, from the synchronizer that
  // the bench models: it takes effect at the fourth edge to sample core_rst_n low and ends at the fourth to
  // sample it high (or follows the pin in test_mode)
  bit core_reset_in_effect;
  bit well_check;
  bit well_active [WELLS];
  logic [63:0] stuck_low [MACROS_MAX];
  logic [63:0] stuck_high [MACROS_MAX];

  // metric writes of the reference model: well and word, a line per metric macro in turn
  bit metric_check;
  bit metric_done;
  int metric_words;
  int metric_writes;
  logic [47:0] metric_trace [TRACE_MAX];
  // raised for each further trace of a run, which the models count from its first write
  int metric_pass;

  typedef enum int {
    PORT_LEGAL,
    PORT_UNKNOWN,
    PORT_RESET,
    PORT_ENABLE_WITHOUT_MEN,
    PORT_MEN_WITHOUT_ONE_ACCESS,
    PORT_BIST_ENABLE_WITHOUT_MEN,
    PORT_BIST_MEN_WITHOUT_ONE_ACCESS,
    PORT_MEN_IN_BIST,
    PORT_BIST_MEN_OUTSIDE_BIST,
    PORT_INACTIVE_WELL
  } port_problem_t;

  function automatic int macro_index(string path);
    string wanted;
    for (int index = 0; index < MACROS_MAX; index++) begin
      wanted = {"u_mem_", MACRO_NAMES[index], "."};
      for (int start = 0; start + wanted.len() <= path.len(); start++)
        if (path.substr(start, start + wanted.len() - 1) == wanted) return index;
    end
    return -1;
  endfunction

  // one port at a clock edge: an enable only with an access of one kind, no
  // enable during core reset, and no access for an inactive well
  function automatic port_problem_t port_problem(logic bist_enable, logic men, logic wen, logic ren,
                                                 logic [8:0] address, logic bist_men, logic bist_wen,
                                                 logic bist_ren);
    if ($isunknown({bist_enable, men, wen, ren, bist_men, bist_wen, bist_ren})) return PORT_UNKNOWN;
    // every macro pin comes from a core register, cleared when the core reset takes effect, so from the
    // edge after that one until the reset has ended inside
    if (core_reset_in_effect && {bist_enable, men, wen, ren, bist_men, bist_wen, bist_ren} != '0)
      return PORT_RESET;
    if ((wen || ren) && !men) return PORT_ENABLE_WITHOUT_MEN;
    if (men && wen == ren) return PORT_MEN_WITHOUT_ONE_ACCESS;
    if ((bist_wen || bist_ren) && !bist_men) return PORT_BIST_ENABLE_WITHOUT_MEN;
    if (bist_men && bist_wen == bist_ren) return PORT_BIST_MEN_WITHOUT_ONE_ACCESS;
    if (bist_enable && men) return PORT_MEN_IN_BIST;
    if (!bist_enable && bist_men) return PORT_BIST_MEN_OUTSIDE_BIST;
    if (well_check && men && ($isunknown(address) || !well_active[address])) return PORT_INACTIVE_WELL;
    return PORT_LEGAL;
  endfunction

  function automatic string problem_text(port_problem_t problem);
    case (problem)
      PORT_UNKNOWN: return "an enable pin is unknown";
      PORT_RESET: return "an enable pin is high during core reset";
      PORT_ENABLE_WITHOUT_MEN: return "WEN or REN high without MEN";
      PORT_MEN_WITHOUT_ONE_ACCESS: return "MEN high without exactly one of WEN and REN";
      PORT_BIST_ENABLE_WITHOUT_MEN: return "BIST_WEN or BIST_REN high without BIST_MEN";
      PORT_BIST_MEN_WITHOUT_ONE_ACCESS: return "BIST_MEN high without exactly one of BIST_WEN and BIST_REN";
      PORT_MEN_IN_BIST: return "MEN high with BIST_EN";
      PORT_BIST_MEN_OUTSIDE_BIST: return "BIST_MEN high without BIST_EN";
      PORT_INACTIVE_WELL: return "access for an inactive well";
      default: return "no problem";
    endcase
  endfunction

endpackage

`endif
