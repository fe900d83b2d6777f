// Command handshake, clk_core side

module sqf_command_receiver
  import sqf_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   request,
  input  logic [2:0]             request_op,
  input  logic [QID_WIDTH-1:0]   request_qid,
  input  logic [BASE_WIDTH-1:0]  request_base,
  input  logic [SIZE_WIDTH-1:0]  request_size,
  input  logic [FUNC_WIDTH-1:0]  request_func,
  input  logic [CLASS_WIDTH-1:0] request_class,
  input  logic [23:0]            request_weights,
  output logic                   acknowledge,
  output logic                   busy,
  output logic                   answer_error,
  output logic [63:0]            answer_result,
  output logic                   command_valid,
  output logic [2:0]             command_op,
  output logic [QID_WIDTH-1:0]   command_qid,
  output logic [BASE_WIDTH-1:0]  command_base,
  output logic [SIZE_WIDTH-1:0]  command_size,
  output logic [FUNC_WIDTH-1:0]  command_func,
  output logic [CLASS_WIDTH-1:0] command_class,
  output logic [23:0]            command_weights,
  input  logic                   command_done,
  input  logic                   command_error,
  input  logic [63:0]            command_result
);

  logic request_seen;
  logic abandoned;
  logic take;

  sqf_synchronizer u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign take = request_seen & ~busy & ~acknowledge & ~reset;

  // capture the held command data
  always_ff @(posedge clk) begin
    if (take) begin
      command_op <= request_op;
      command_qid <= request_qid;
      command_base <= request_base;
      command_size <= request_size;
      command_func <= request_func;
      command_class <= request_class;
      command_weights <= request_weights;
    end
  end

  always_ff @(posedge clk) begin
    command_valid <= take;
  end

  // The handshake state has no plain reset: an acknowledge cleared while the request is still up
  // would start the same command twice. In core reset the acknowledge follows the request, which
  // answers a waiting or running command with an error.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      abandoned <= 1'b0;
      acknowledge <= request_seen;
    end else if (acknowledge) begin
      busy <= 1'b0;
      abandoned <= 1'b0;
      acknowledge <= request_seen;
    end else if (busy) begin
      abandoned <= abandoned | ~request_seen;
      if (command_done) begin
        busy <= 1'b0;
        abandoned <= 1'b0;
        acknowledge <= request_seen & ~abandoned;
      end
    end else begin
      busy <= request_seen;
    end
  end

  // hold the answer while the acknowledge is up
  always_ff @(posedge clk) begin
    if (reset && request_seen && !acknowledge) begin
      answer_error <= 1'b1;
      answer_result <= '0;
    end else if (!reset && busy && command_done && request_seen && !abandoned) begin
      answer_error <= command_error;
      answer_result <= command_result;
    end
  end

endmodule
