// ============================================================================
// bpe_result_delay.sv
// Result delay line shared by the lanes and elementwise unit
// ============================================================================

module bpe_result_delay #(
  parameter int STAGES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        lane_valid,
  input  logic [63:0] lane_data,
  input  logic        elementwise_valid,
  input  logic [63:0] elementwise_data,
  input  logic        elementwise_last,
  output logic        out_lane_valid,
  output logic        out_elementwise_valid,
  output logic [63:0] out_data,
  output logic        out_last
);

  logic [STAGES:0] lane_valid_q;
  logic [STAGES:0] elementwise_valid_q;
  logic [STAGES:0] last_q;
  logic [63:0]     data_q [STAGES+1];

  assign lane_valid_q[0]        = lane_valid;
  assign elementwise_valid_q[0] = elementwise_valid;
  assign last_q[0]              = elementwise_last;
  assign data_q[0]              = elementwise_valid ? elementwise_data : lane_data;

  // kind of result in each stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q[STAGES:1]        <= '0;
      elementwise_valid_q[STAGES:1] <= '0;
    end else if (enable) begin
      lane_valid_q[STAGES:1]        <= lane_valid_q[STAGES-1:0];
      elementwise_valid_q[STAGES:1] <= elementwise_valid_q[STAGES-1:0];
    end
  end

  // data, gated by stage
  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    logic stage_clk;

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable & (lane_valid_q[s-1] | elementwise_valid_q[s-1])),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data_q[s] <= data_q[s-1];
      last_q[s] <= last_q[s-1];
    end
  end

  assign out_lane_valid        = lane_valid_q[STAGES];
  assign out_elementwise_valid = elementwise_valid_q[STAGES];
  assign out_data              = data_q[STAGES];
  assign out_last              = last_q[STAGES];

  one_result : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !(lane_valid && elementwise_valid));

endmodule
