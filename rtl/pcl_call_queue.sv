module pcl_call_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        call_new,
  input  logic [63:0] call_word,
  output logic        call_valid,
  output logic [63:0] call_data,
  input  logic        call_ready,
  output logic        call_dropped,
  input  logic        peak_clear,
  output logic [4:0]  queue_peak
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][63:0] entry;
  logic [3:0]             read_pointer;
  logic [3:0]             write_pointer;
  logic [4:0]             count;

  logic output_free;
  logic empty;
  logic full;
  logic entry_write;
  logic push;
  logic pop;
  logic drop;

  // unit clock gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = call_new | call_valid | !empty | call_dropped | !rst_n;

  pcl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // a new call bypasses the queue only when nothing is waiting ahead of it
  assign output_free = !call_valid | call_ready;
  assign empty = count == 5'd0;
  assign full = count == 5'(DEPTH);
  assign push = call_new & !(empty & output_free) & (output_free | !full);
  assign pop = output_free & !empty;
  assign drop = call_new & full & !output_free;

  // the tail entry is written on every new call, the bypassed ones included,
  // which keeps the entry enables off the ready path unless the queue is full
  // (and a full queue always has a call in the output register)
  assign entry_write = call_new & (!full | call_ready);

  // output register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      call_valid <= 1'b0;
      call_data <= '0;
    end else begin
      call_valid <= !output_free | !empty | call_new;
      if (output_free) begin
        call_data <= empty ? call_word : entry[read_pointer];
      end
    end
  end

  // queue
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (entry_write) begin
        entry[write_pointer] <= call_word;
      end
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      call_dropped <= 1'b0;
    end else begin
      call_dropped <= drop;
    end
  end

  // queue peak
  // the gate hangs on the free-running clock, since the unit gate is off with the queue empty and the clear must still land
  logic [4:0] occupancy;
  logic       peak_enable;
  logic       peak_clk;

  assign occupancy = count + 5'(call_valid);
  assign peak_enable = peak_clear | (occupancy > queue_peak) | !rst_n;

  pcl_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_enable),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_peak <= '0;
    end else if (peak_clear) begin
      queue_peak <= '0;
    end else begin
      queue_peak <= occupancy;
    end
  end

endmodule
