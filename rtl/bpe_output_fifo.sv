// ============================================================================
// bpe_output_fifo.sv
// Result FIFO sized from the flow-control round trip
// ============================================================================

module bpe_output_fifo
  import bpe_pkg::*;
#(
  parameter int WIDTH = 64*TILES + 4*TILES + 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // from the collection register
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,

  // to the output stage
  output logic             not_empty,
  output logic [WIDTH-1:0] read_data,
  input  logic             read,

  // to flow control
  output logic             room
);

  // Headroom: the advance register falls one edge after the count that decides
  // it, and the top's enable and each tile's registered res_ready one edge
  // after that. The collection register can therefore still write in the
  // deciding cycle and in the two that follow, three beats beyond that count.
  // One entry more keeps advance high in a steady stream, in which every beat
  // waits one cycle here before the output stage takes it.
  localparam int HEADROOM      = 3;
  localparam int DEPTH         = HEADROOM + 1;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]         entry [DEPTH];
  logic [DEPTH-1:0]         entry_clk;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;

  // entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] stored;

    bpe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write & (write_pointer == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(write) - COUNT_WIDTH'(read);
    end
  end

  // outputs
  assign not_empty = count != '0;
  assign read_data = entry[read_pointer];
  assign room      = count <= COUNT_WIDTH'(DEPTH - HEADROOM);

  // the headroom must hold every beat written after the decision
  overflow_check : assert property (@(posedge clk) disable iff (!reset_n || scan_en) !(write && !read && count == COUNT_WIDTH'(DEPTH)));

endmodule
