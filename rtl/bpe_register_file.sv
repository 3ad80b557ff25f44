// ============================================================================
// bpe_register_file.sv
// Configuration, status and signature registers in the core
// ============================================================================

module bpe_register_file
  import bpe_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // from and to the register clock domain
  input  logic        request,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  input  logic [31:0] access_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // sequencer
  input  logic        busy,
  input  logic        holding_full,
  input  logic        signature_update,
  input  logic [31:0] signature_fold,
  output logic [1:0]  mode,
  output logic [8:0]  beats_per_row,
  output logic [31:0] scale,
  output logic [31:0] inverse_length,
  output logic        exercise,
  output logic        configuration_written
);

  // register map
  localparam logic [5:0]  ADDRESS_ID        = 6'h00;
  localparam logic [5:0]  ADDRESS_MODE      = 6'h01;
  localparam logic [5:0]  ADDRESS_ROW_LEN   = 6'h02;
  localparam logic [5:0]  ADDRESS_SCALE     = 6'h03;
  localparam logic [5:0]  ADDRESS_INV_LEN   = 6'h04;
  localparam logic [5:0]  ADDRESS_CONTROL   = 6'h05;
  localparam logic [5:0]  ADDRESS_STATUS    = 6'h06;
  localparam logic [5:0]  ADDRESS_SIGNATURE = 6'h07;

  // reset values
  localparam logic [31:0] IDENTIFICATION    = 32'h4250_4500 + LANES;
  localparam logic [8:0]  RESET_BEATS       = 9'd1;
  localparam logic [31:0] RESET_SCALE       = 32'h3F80_0000;
  localparam logic [31:0] RESET_INV_LEN     = 32'h3E80_0000;

  logic        requested;
  logic        perform;
  logic        write;
  logic        configuration_access;
  logic        value_invalid;
  logic        refuse;
  logic        accept;
  logic        refused;
  logic        core_reset;
  logic [31:0] signature;
  logic [31:0] read_value;

  // handshake
  bpe_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (requested)
  );

  // The acknowledge is left out of the core reset: a request that the core
  // has already performed must not be performed again after a core reset, and
  // a request that arrives during the reset waits until the reset ends
  always_ff @(posedge clk) begin
    acknowledge <= requested & (acknowledge | reset_n);
  end

  assign perform = requested & ~acknowledge & reset_n;
  assign write   = perform & access_write;

  // write checks
  assign configuration_access = (access_address == ADDRESS_MODE)
                              | (access_address == ADDRESS_ROW_LEN)
                              | (access_address == ADDRESS_SCALE)
                              | (access_address == ADDRESS_INV_LEN)
                              | (access_address == ADDRESS_CONTROL)
                              | (access_address == ADDRESS_SIGNATURE);

  always_comb begin
    case (access_address)
      ADDRESS_MODE    : value_invalid = access_data[1:0] == 2'd3;
      ADDRESS_ROW_LEN : value_invalid = (access_data[10:0] < 11'd4)
                                      | (access_data[10:0] > 11'd1024)
                                      | (access_data[1:0] != 2'd0);
      default         : value_invalid = 1'b0;
    endcase
  end

  assign refuse = write & configuration_access & (busy | value_invalid);
  assign accept = write & configuration_access & ~(busy | value_invalid);

  assign configuration_written = accept & (access_address != ADDRESS_SIGNATURE);

  // configuration registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode           <= MODE_MATRIX;
      beats_per_row  <= RESET_BEATS;
      scale          <= RESET_SCALE;
      inverse_length <= RESET_INV_LEN;
      exercise       <= 1'b0;
    end else if (accept) begin
      case (access_address)
        ADDRESS_MODE    : mode           <= access_data[1:0];
        ADDRESS_ROW_LEN : beats_per_row  <= access_data[10:2];
        ADDRESS_SCALE   : scale          <= access_data;
        ADDRESS_INV_LEN : inverse_length <= access_data;
        ADDRESS_CONTROL : exercise       <= access_data[0];
        default         : ;
      endcase
    end
  end

  // refused flag, sticky until written with one
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refused <= 1'b0;
    end else if (refuse) begin
      refused <= 1'b1;
    end else if (write & (access_address == ADDRESS_STATUS) & access_data[1]) begin
      refused <= 1'b0;
    end
  end

  // core-reset flag, set by every core reset until written with one
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_reset <= 1'b1;
    end else if (write & (access_address == ADDRESS_STATUS) & access_data[3]) begin
      core_reset <= 1'b0;
    end
  end

  // A clear takes precedence over a fold in the same cycle. Such a fold
  // belongs to a beat issued before the write, so the result is the same.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      signature <= '0;
    end else if (accept & (access_address == ADDRESS_SIGNATURE)) begin
      signature <= '0;
    end else if (signature_update) begin
      signature <= {signature[30:0], signature[31]} ^ signature_fold;
    end
  end

  // read data, held while the acknowledge is high
  always_comb begin
    case (access_address)
      ADDRESS_ID        : read_value = IDENTIFICATION;
      ADDRESS_MODE      : read_value = {30'd0, mode};
      ADDRESS_ROW_LEN   : read_value = {21'd0, beats_per_row, 2'd0};
      ADDRESS_SCALE     : read_value = scale;
      ADDRESS_INV_LEN   : read_value = inverse_length;
      ADDRESS_CONTROL   : read_value = {31'd0, exercise};
      ADDRESS_STATUS    : read_value = {28'd0, core_reset, holding_full, refused, busy};
      ADDRESS_SIGNATURE : read_value = signature;
      default           : read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      read_data <= read_value;
    end
  end

endmodule
