// Queue commands, counters and delete fence

module sqf_command
  import sqf_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              sweep_active,

  // commands from the APB registers
  input  logic                              command_valid,
  input  logic [2:0]                        command_op,
  input  logic [QID_WIDTH-1:0]              command_qid,
  input  logic [BASE_WIDTH-1:0]             command_base,
  input  logic [SIZE_WIDTH-1:0]             command_size,
  input  logic [FUNC_WIDTH-1:0]             command_func,
  input  logic [CLASS_WIDTH-1:0]            command_class,
  input  logic [23:0]                       command_weights,
  output logic                              command_done,
  output logic                              command_error,
  output logic [63:0]                       command_result,

  // configuration port of the queue state
  output logic                              config_valid,
  output logic [1:0]                        config_op,
  output logic [QID_WIDTH-1:0]              config_qid,
  output logic [BASE_WIDTH-1:0]             config_base,
  output logic [SIZE_WIDTH-1:0]             config_size,
  output logic [FUNC_WIDTH-1:0]             config_func,
  output logic [CLASS_WIDTH-1:0]            config_class,
  input  logic                              config_ready,
  input  logic                              config_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                       config_ring_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [33:0]                       config_state_word,

  output logic [23:0]                       weights,

  // drops
  input  logic [BANKS-1:0]                  drop_doorbell,
  input  logic [BANKS-1:0]                  drop_bad_tail,
  input  logic [BANKS-1:0][QID_WIDTH-1:0]   drop_qid,
  input  logic                              drop_tag,

  // fence counts
  input  logic [7:0]                        coalescer_count,
  input  logic                              drain_accept,
  input  logic [3:0]                        planner_count,
  input  logic                              planner_issue,
  input  logic [7:0]                        rows_outstanding,
  input  logic                              entry_taken
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CHECK,
    STATE_WRITE,
    STATE_FENCE_SLOTS,
    STATE_FENCE_PLANS,
    STATE_FENCE_ROWS
  } state_t;

  state_t state;

  // drive the configuration fields
  // The command fields come from registers that stay unchanged from
  // command_valid until command_done, so they are used without a copy.
  assign config_qid = command_qid;
  assign config_base = command_base;
  assign config_size = command_size;
  assign config_func = command_func;
  assign config_class = command_class;

  // register the drop pulses
  logic [BANKS-1:0] drop_doorbell_seen;
  logic             drop_tag_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_doorbell_seen <= '0;
      drop_tag_seen <= 1'b0;
    end else begin
      drop_doorbell_seen <= drop_doorbell;
      drop_tag_seen <= drop_tag;
    end
  end

  // count drops, saturating
  logic [15:0] drop_doorbell_count;
  logic [15:0] drop_tag_count;
  logic [2:0]  drop_doorbell_step;
  logic [16:0] drop_doorbell_sum;

  always_comb begin
    drop_doorbell_step = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      drop_doorbell_step = drop_doorbell_step + 3'(drop_doorbell_seen[bank]);
    end
  end

  assign drop_doorbell_sum = {1'b0, drop_doorbell_count} + {14'd0, drop_doorbell_step};

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_doorbell_count <= '0;
    end else if (drop_doorbell_sum[16]) begin
      drop_doorbell_count <= 16'hffff;
    end else begin
      drop_doorbell_count <= drop_doorbell_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_tag_count <= '0;
    end else if (drop_tag_seen & (drop_tag_count != 16'hffff)) begin
      drop_tag_count <= drop_tag_count + 16'd1;
    end
  end

  // keep the last queue stopped by a bad tail
  // Banks reporting in the same cycle are taken highest bank last, because
  // their order is free.
  logic                 stopped;
  logic [QID_WIDTH-1:0] stopped_qid;
  logic                 bad_tail_any;
  logic [QID_WIDTH-1:0] bad_tail_qid;
  logic                 created;

  always_comb begin
    bad_tail_any = 1'b0;
    bad_tail_qid = stopped_qid;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (drop_bad_tail[bank]) begin
        bad_tail_any = 1'b1;
        bad_tail_qid = drop_qid[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stopped <= 1'b0;
      stopped_qid <= '0;
    end else if (bad_tail_any) begin
      stopped <= 1'b1;
      stopped_qid <= bad_tail_qid;
    end else if (created & (command_qid == stopped_qid)) begin
      stopped <= 1'b0;
    end
  end

  // decode the queue read
  logic        queue_enabled;
  logic [63:0] queue_result;

  assign queue_enabled = config_ring_word[23:8] != '0;
  assign queue_result = {6'd0, config_state_word[33:32], config_ring_word[7:0], config_ring_word[23:8], config_state_word[31:0]};

  // count the fence down
  // Each phase loads its count in the cycle it starts, less a decrement seen
  // in that cycle. The row count is taken after the last awaited plan has
  // issued, so it covers the rows of that read. A row counts until its entry
  // is taken at the port, and entry_taken rises together with the head report
  // of a read's last row.
  logic [7:0] remaining;
  logic       remaining_zero;
  logic       fence_step;
  logic [7:0] fence_load;
  logic       fence_load_step;
  logic [7:0] fence_start;

  assign remaining_zero = remaining == '0;

  always_comb begin
    case (state)
      STATE_FENCE_SLOTS: fence_step = drain_accept;
      STATE_FENCE_PLANS: fence_step = planner_issue;
      default: fence_step = entry_taken;
    endcase
  end

  always_comb begin
    case (state)
      STATE_CHECK, STATE_WRITE: begin
        fence_load = coalescer_count;
        fence_load_step = drain_accept;
      end
      STATE_FENCE_SLOTS: begin
        fence_load = {4'd0, planner_count};
        fence_load_step = planner_issue;
      end
      default: begin
        fence_load = rows_outstanding;
        fence_load_step = entry_taken;
      end
    endcase
  end

  assign fence_start = (fence_load_step & (fence_load != '0)) ? fence_load - 8'd1 : fence_load;

  // sequence the command
  // A create runs the fence after its check and before its write, while the queue is still disabled,
  // so the doorbells and reads of a ring that a tail beyond it stopped are over before the new ring.
  logic        start;
  logic        refuse;
  logic        needs_read;
  logic        finish;
  logic        finish_error;
  logic [63:0] finish_result;

  assign start = command_valid & (state == STATE_IDLE);
  assign refuse = sweep_active;
  assign needs_read = (command_op == COMMAND_DELETE) | (command_op == COMMAND_READ_QUEUE) | ((command_op == COMMAND_CREATE) & (command_size != '0));

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      config_valid <= 1'b0;
      config_op <= CONFIG_READ;
      remaining <= '0;
    end else begin
      if (config_valid & config_ready) begin
        config_valid <= 1'b0;
      end
      case (state)
        STATE_IDLE: begin
          if (start & ~refuse & needs_read) begin
            state <= STATE_CHECK;
            config_valid <= 1'b1;
            config_op <= CONFIG_READ;
          end
        end
        STATE_CHECK: begin
          if (config_done) begin
            if (command_op == COMMAND_CREATE & ~queue_enabled) begin
              state <= STATE_FENCE_SLOTS;
              remaining <= fence_start;
            end else if (command_op == COMMAND_DELETE & queue_enabled) begin
              state <= STATE_WRITE;
              config_valid <= 1'b1;
              config_op <= CONFIG_DELETE;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
        STATE_WRITE: begin
          if (config_done) begin
            if (command_op == COMMAND_DELETE) begin
              state <= STATE_FENCE_SLOTS;
              remaining <= fence_start;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
        STATE_FENCE_SLOTS: begin
          if (remaining_zero) begin
            state <= STATE_FENCE_PLANS;
            remaining <= fence_start;
          end else begin
            remaining <= remaining - 8'(fence_step);
          end
        end
        STATE_FENCE_PLANS: begin
          if (remaining_zero) begin
            state <= STATE_FENCE_ROWS;
            remaining <= fence_start;
          end else begin
            remaining <= remaining - 8'(fence_step);
          end
        end
        STATE_FENCE_ROWS: begin
          if (remaining_zero & (command_op == COMMAND_CREATE)) begin
            state <= STATE_WRITE;
            config_valid <= 1'b1;
            config_op <= CONFIG_CREATE;
          end else if (remaining_zero) begin
            state <= STATE_IDLE;
          end else begin
            remaining <= remaining - 8'(fence_step);
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign created = (state == STATE_WRITE) & config_done & (command_op == COMMAND_CREATE);

  // finish the command
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_result = '0;
    case (state)
      STATE_IDLE: begin
        if (start) begin
          if (refuse) begin
            finish = 1'b1;
            finish_error = 1'b1;
          end else begin
            case (command_op)
              COMMAND_CREATE: begin
                finish = command_size == '0;
                finish_error = 1'b1;
              end
              COMMAND_DELETE, COMMAND_READ_QUEUE: begin
                finish = 1'b0;
              end
              COMMAND_SET_WEIGHTS: begin
                finish = 1'b1;
              end
              COMMAND_READ_STATUS: begin
                finish = 1'b1;
                finish_result = {stopped, 21'd0, stopped_qid, drop_tag_count, drop_doorbell_count};
              end
              default: begin
                finish = 1'b1;
                finish_error = 1'b1;
              end
            endcase
          end
        end
      end
      STATE_CHECK: begin
        if (config_done) begin
          case (command_op)
            COMMAND_CREATE: begin
              finish = queue_enabled;
              finish_error = 1'b1;
            end
            COMMAND_DELETE: begin
              finish = ~queue_enabled;
              finish_error = 1'b1;
            end
            default: begin
              finish = 1'b1;
              finish_result = queue_result;
            end
          endcase
        end
      end
      STATE_WRITE: begin
        finish = config_done & (command_op == COMMAND_CREATE);
      end
      STATE_FENCE_ROWS: begin
        finish = remaining_zero & (command_op == COMMAND_DELETE);
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  // answer a command at once while in reset, and close one cut off by it
  always_ff @(posedge clk) begin
    if (reset) begin
      command_done <= command_valid | (state != STATE_IDLE);
      command_error <= 1'b1;
      command_result <= '0;
    end else begin
      command_done <= finish;
      command_error <= finish_error;
      if (finish) begin
        command_result <= finish_result;
      end
    end
  end

  // set the weights
  always_ff @(posedge clk) begin
    if (reset) begin
      weights <= 24'h01_01_01;
    end else if (start & ~refuse & (command_op == COMMAND_SET_WEIGHTS)) begin
      weights <= command_weights;
    end
  end

endmodule
