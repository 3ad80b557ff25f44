// ============================================================================
// bpe_register_port.sv
// Register port handshake in the register clock domain
// ============================================================================

module bpe_register_port (
  input  logic        clk,
  input  logic        reset_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // to and from the core domain
  output logic        request,
  output logic        access_write,
  output logic [5:0]  access_address,
  output logic [31:0] access_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic user_request;
  logic core_acknowledge;
  logic start;
  logic finish;

  bpe_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (core_acknowledge)
  );

  // A new request waits until the core has dropped the acknowledge of the
  // previous one, also when a register reset cut that access short
  assign start  = user_request & ~request & ~reg_ack & ~core_acknowledge;
  assign finish = request & core_acknowledge;

  // handshake state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      user_request <= 1'b0;
      request      <= 1'b0;
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
    end else begin
      user_request <= reg_req;
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        reg_ack   <= 1'b1;
        reg_rdata <= read_data;
      end else if (~user_request) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Address and data stay stable from here until the core has acknowledged,
  // so the core samples them without synchronization
  always_ff @(posedge clk) begin
    if (start) begin
      access_write   <= reg_write;
      access_address <= reg_addr;
      access_data    <= reg_wdata;
    end
  end

endmodule
