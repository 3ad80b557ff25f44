// ============================================================================
// bpe_stream_slice.sv
// Two-entry register slice on the input stream
// ============================================================================

module bpe_stream_slice
  import bpe_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // input stream
  input  logic [64*TILES-1:0] s_axis_tdata,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,
  input  logic                s_axis_tlast,
  input  logic [1:0]          s_axis_tdest,

  // oldest beat
  output logic                head_valid,
  output logic [64*TILES-1:0] head_data,
  output logic                head_last,
  output logic [1:0]          head_dest,
  input  logic                head_pop,
  output logic                holds_data
);

  localparam int WIDTH = 64*TILES + 3;

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       entry_valid;
  logic [1:0]       entry_valid_next;
  logic [1:0]       entry_write;
  logic [1:0]       entry_data_beat;
  logic [1:0]       entry_clk;
  logic             write_pointer;
  logic             read_pointer;
  logic             ready;
  logic             accept;

  // The synchronized core reset falls with rst_n, before the next edge, so no
  // beat is accepted at the edge at which the slice is cleared
  assign s_axis_tready = ready & reset_n;
  assign accept        = s_axis_tvalid & s_axis_tready;

  // entry storage
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [WIDTH-1:0] stored;

    assign entry_write[i] = accept & (write_pointer == i);

    bpe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= {s_axis_tdest, s_axis_tlast, s_axis_tdata};
    end

    assign entry[i] = stored;

    assign entry_valid_next[i] = entry_write[i] | (entry_valid[i] & ~(head_pop & (read_pointer == i)));
    assign entry_data_beat[i]  = entry_valid[i] & (entry[i][WIDTH-1 -: 2] == DEST_DATA);
  end

  // pointers and flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      ready         <= 1'b0;
    end else begin
      entry_valid   <= entry_valid_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= read_pointer ^ head_pop;
      ready         <= ~&entry_valid_next;
    end
  end

  // oldest beat
  assign head_valid = entry_valid[read_pointer];
  assign head_data  = entry[read_pointer][64*TILES-1:0];
  assign head_last  = entry[read_pointer][64*TILES];
  assign head_dest  = entry[read_pointer][WIDTH-1 -: 2];
  assign holds_data = |entry_data_beat;

endmodule
