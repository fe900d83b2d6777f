// APB registers and command handshake

module sqf_apb_registers
  import sqf_pkg::*;
(
  input  logic                   pclk,
  input  logic                   apb_reset,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  input  logic                   clk_core,
  input  logic                   core_reset,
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

  // register map, word addresses
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_COMMAND = 10'd1;
  localparam logic [9:0] WORD_QID = 10'd2;
  localparam logic [9:0] WORD_BASE_LOW = 10'd3;
  localparam logic [9:0] WORD_BASE_HIGH = 10'd4;
  localparam logic [9:0] WORD_SIZE = 10'd5;
  localparam logic [9:0] WORD_FUNC_CLASS = 10'd6;
  localparam logic [9:0] WORD_WEIGHTS = 10'd7;
  localparam logic [9:0] WORD_RESULT0 = 10'd8;
  localparam logic [9:0] WORD_RESULT1 = 10'd9;

  localparam logic [31:0] BLOCK_ID = 32'h5351_4601;

  // transfer decode
  logic [9:0] word;
  logic       setup;
  logic       write_done;
  logic       mapped;
  logic       command_write;
  logic       op_valid;

  // A transfer starts in its setup phase, or in its access phase when the setup phase fell inside
  // apb_reset, so that an access right after the reset is still answered.
  logic started;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      started <= 1'b0;
    end else if (apb_pready) begin
      started <= 1'b0;
    end else if (setup) begin
      started <= 1'b1;
    end
  end

  assign word = apb_paddr[11:2];
  assign setup = apb_psel & ~apb_pready & ~started;
  assign write_done = apb_psel & apb_penable & apb_pready & apb_pwrite & mapped;
  assign mapped = (word <= WORD_RESULT1) && (apb_paddr[1:0] == 2'b00);
  assign command_write = mapped & apb_pwrite & (word == WORD_COMMAND);
  assign op_valid = (apb_pwdata[2:0] >= COMMAND_CREATE) && (apb_pwdata[2:0] <= COMMAND_READ_STATUS);

  // Command parameters have no reset. A command abandoned by apb_reset may still be taken in
  // clk_core, and its data must stay stable until then.
  logic [QID_WIDTH-1:0]   queue_qid;
  logic [31:0]            base_low;
  logic [7:0]             base_high;
  logic [SIZE_WIDTH-1:0]  queue_size;
  logic [FUNC_WIDTH-1:0]  queue_func;
  logic [CLASS_WIDTH-1:0] queue_class;
  logic [23:0]            weights;

  always_ff @(posedge pclk) begin
    if (write_done && word == WORD_QID) begin
      queue_qid <= apb_pwdata[QID_WIDTH-1:0];
    end
    if (write_done && word == WORD_BASE_LOW) begin
      base_low <= apb_pwdata;
    end
    if (write_done && word == WORD_BASE_HIGH) begin
      base_high <= apb_pwdata[7:0];
    end
    if (write_done && word == WORD_SIZE) begin
      queue_size <= apb_pwdata[SIZE_WIDTH-1:0];
    end
    if (write_done && word == WORD_FUNC_CLASS) begin
      queue_func <= apb_pwdata[FUNC_WIDTH-1:0];
      queue_class <= apb_pwdata[9:8];
    end
    if (write_done && word == WORD_WEIGHTS) begin
      weights <= apb_pwdata[23:0];
    end
  end

  // command handshake, pclk side
  logic        request;
  logic [2:0]  request_op;
  logic        command_waiting;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        receiver_busy;
  logic        receiver_busy_seen;
  logic        answer_error;
  logic [63:0] answer_result;
  logic        last_error;
  logic [63:0] last_result;

  sqf_synchronizer u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // see a command still running in clk_core
  // apb_reset clears the request, but a command that clk_core had already taken runs on, so COMMAND
  // reads busy from the receiver's own state as well.
  sqf_synchronizer u_receiver_busy_sync (
    .clk      (pclk),
    .data_in  (receiver_busy),
    .data_out (receiver_busy_seen)
  );

  // raise the request once the previous acknowledge has fallen
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end else if (command_waiting && !request && !acknowledge_seen) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (command_waiting && !request && !acknowledge_seen) begin
      request_op <= apb_pwdata[2:0];
    end
  end

  // take the answer and the result
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      last_error <= 1'b0;
      last_result <= '0;
    end else if (request && acknowledge_seen) begin
      last_error <= answer_error;
      last_result <= answer_result;
    end else if (setup && command_write && !op_valid) begin
      last_error <= 1'b1;
    end
  end

  // APB transfer
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      command_waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (setup) begin
      command_waiting <= command_write & op_valid;
      apb_pready <= ~(command_write & op_valid);
      apb_pslverr <= ~mapped | (command_write & ~op_valid);
    end else if (command_waiting && request && acknowledge_seen) begin
      command_waiting <= 1'b0;
      apb_pready <= 1'b1;
      apb_pslverr <= answer_error;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // read data
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_prdata <= '0;
    end else if (setup) begin
      apb_prdata <= '0;
      if (mapped && !apb_pwrite) begin
        case (word)
          WORD_ID:         apb_prdata <= BLOCK_ID;
          WORD_COMMAND:    apb_prdata <= {30'd0, last_error, request | acknowledge_seen | receiver_busy_seen};
          WORD_QID:        apb_prdata <= {22'd0, queue_qid};
          WORD_BASE_LOW:   apb_prdata <= base_low;
          WORD_BASE_HIGH:  apb_prdata <= {24'd0, base_high};
          WORD_SIZE:       apb_prdata <= {16'd0, queue_size};
          WORD_FUNC_CLASS: apb_prdata <= {22'd0, queue_class, queue_func};
          WORD_WEIGHTS:    apb_prdata <= {8'd0, weights};
          WORD_RESULT0:    apb_prdata <= last_result[31:0];
          WORD_RESULT1:    apb_prdata <= last_result[63:32];
          default:         apb_prdata <= '0;
        endcase
      end
    end
  end

  // command handshake, clk_core side
  sqf_command_receiver u_receiver (
    .clk             (clk_core),
    .reset           (core_reset),
    .request         (request),
    .request_op      (request_op),
    .request_qid     (queue_qid),
    .request_base    ({base_high, base_low}),
    .request_size    (queue_size),
    .request_func    (queue_func),
    .request_class   (queue_class),
    .request_weights (weights),
    .acknowledge     (acknowledge),
    .busy            (receiver_busy),
    .answer_error    (answer_error),
    .answer_result   (answer_result),
    .command_valid   (command_valid),
    .command_op      (command_op),
    .command_qid     (command_qid),
    .command_base    (command_base),
    .command_size    (command_size),
    .command_func    (command_func),
    .command_class   (command_class),
    .command_weights (command_weights),
    .command_done    (command_done),
    .command_error   (command_error),
    .command_result  (command_result)
  );

endmodule
