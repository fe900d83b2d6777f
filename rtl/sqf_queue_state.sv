// Queue state engine

module sqf_queue_state
  import sqf_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,

  // sweep after reset
  output logic                              sweep_active,
  output logic [ROW_WIDTH-1:0]              sweep_row,

  // tail updates from the coalescer
  input  logic                              drain_valid,
  input  logic [QID_WIDTH-1:0]              drain_qid,
  input  logic [TAIL_WIDTH-1:0]             drain_tail,
  output logic                              drain_accept,

  // grants from the arbiter
  input  logic                              grant_valid,
  input  logic [QID_WIDTH-1:0]              grant_qid,
  output logic [BANKS-1:0]                  plan_ready,

  // configuration
  input  logic                              config_valid,
  input  logic [1:0]                        config_op,
  input  logic [QID_WIDTH-1:0]              config_qid,
  input  logic [BASE_WIDTH-1:0]             config_base,
  input  logic [SIZE_WIDTH-1:0]             config_size,
  input  logic [FUNC_WIDTH-1:0]             config_func,
  input  logic [CLASS_WIDTH-1:0]            config_class,
  output logic                              config_ready,
  output logic                              config_done,
  output logic [63:0]                       config_ring_word,
  output logic [33:0]                       config_state_word,

  // flag events
  output logic [BANKS-1:0]                  event_valid,
  output logic [BANKS-1:0][QID_WIDTH-1:0]   event_qid,
  output logic [BANKS-1:0][CLASS_WIDTH-1:0] event_class,
  output logic [BANKS-1:0]                  event_set,
  output logic [BANKS-1:0]                  event_plan_done,

  // fetch plans
  output logic [BANKS-1:0]                  plan_valid,
  output logic [BANKS-1:0]                  plan_empty,
  output logic [BANKS-1:0][QID_WIDTH-1:0]   plan_qid,
  output logic [BANKS-1:0][ADDR_WIDTH-1:0]  plan_addr,
  output logic [BANKS-1:0][LEN_WIDTH-1:0]   plan_len,
  output logic [BANKS-1:0][FUNC_WIDTH-1:0]  plan_func,
  output logic [BANKS-1:0][TAIL_WIDTH-1:0]  plan_head,

  // dropped doorbells
  output logic [BANKS-1:0]                  drop_doorbell,
  output logic [BANKS-1:0]                  drop_bad_tail,
  output logic [BANKS-1:0][QID_WIDTH-1:0]   drop_qid
);

  // count the sweep rows
  logic sweep_next;

  assign sweep_next = sweep_active && sweep_row != '1;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_active) begin
      sweep_active <= sweep_next;
      sweep_row <= sweep_row + 1'b1;
    end
  end

  // hold one configuration operation until its bank finishes it
  logic                   config_capture;
  logic [BANKS-1:0]       config_capture_bank;
  logic                   config_busy;
  logic [1:0]             held_op;
  logic [QID_WIDTH-1:0]   held_qid;
  logic [BASE_WIDTH-1:0]  held_base;
  logic [SIZE_WIDTH-1:0]  held_size;
  logic [FUNC_WIDTH-1:0]  held_func;
  logic [CLASS_WIDTH-1:0] held_class;
  logic [BANKS-1:0]       config_finish;

  assign config_capture = config_valid && config_ready;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_config
    assign config_capture_bank[bank] = config_capture && config_qid[1:0] == 2'(bank);
  end

  always_ff @(posedge clk) begin
    if (config_capture) begin
      held_op <= config_op;
      held_qid <= config_qid;
      held_base <= config_base;
      held_size <= config_size;
      held_func <= config_func;
      held_class <= config_class;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_busy <= 1'b0;
      config_ready <= 1'b0;
    end else begin
      config_busy <= config_capture || (config_busy && !config_done);
      config_ready <= !sweep_active && !config_capture && !(config_busy && !config_done);
    end
  end

  // take a drain when its bank is open and no grant to that bank arrives in the same cycle
  logic [1:0]              drain_bank;
  logic [BANKS-1:0]        drain_open;
  logic                    drain_granted;

  assign drain_bank = drain_qid[1:0];
  assign drain_granted = grant_valid && grant_qid[1:0] == drain_bank;
  assign drain_accept = drain_valid && drain_open[drain_bank] && !drain_granted;

  // route each operation to bank qid[1:0]
  logic [BANKS-1:0][63:0]  bank_ring_word;
  logic [BANKS-1:0][33:0]  bank_state_word;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sqf_queue_bank #(
      .BANK (bank)
    ) u_bank (
      .clk               (clk),
      .reset             (reset),
      .sweep_active      (sweep_active),
      .sweep_next        (sweep_next),
      .sweep_row         (sweep_row),
      .drain_row         (drain_qid[QID_WIDTH-1:2]),
      .drain_tail        (drain_tail),
      .drain_take        (drain_accept && drain_bank == 2'(bank)),
      .drain_open        (drain_open[bank]),
      .grant_request     (grant_valid && grant_qid[1:0] == 2'(bank)),
      .grant_row         (grant_qid[QID_WIDTH-1:2]),
      .plan_ready        (plan_ready[bank]),
      .config_capture    (config_capture_bank[bank]),
      .config_row        (held_qid[QID_WIDTH-1:2]),
      .config_op         (held_op),
      .config_base       (held_base),
      .config_size       (held_size),
      .config_func       (held_func),
      .config_class      (held_class),
      .config_finish     (config_finish[bank]),
      .config_ring_word  (bank_ring_word[bank]),
      .config_state_word (bank_state_word[bank]),
      .event_valid       (event_valid[bank]),
      .event_qid         (event_qid[bank]),
      .event_class       (event_class[bank]),
      .event_set         (event_set[bank]),
      .event_plan_done   (event_plan_done[bank]),
      .plan_valid        (plan_valid[bank]),
      .plan_empty        (plan_empty[bank]),
      .plan_qid          (plan_qid[bank]),
      .plan_addr         (plan_addr[bank]),
      .plan_len          (plan_len[bank]),
      .plan_func         (plan_func[bank]),
      .plan_head         (plan_head[bank]),
      .drop_doorbell     (drop_doorbell[bank]),
      .drop_bad_tail     (drop_bad_tail[bank]),
      .drop_qid          (drop_qid[bank])
    );
  end

  // return the words as read, from the held operation's bank
  always_ff @(posedge clk) begin
    if (reset) begin
      config_done <= 1'b0;
    end else begin
      config_done <= |config_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (|config_finish) begin
      config_ring_word <= bank_ring_word[held_qid[1:0]];
      config_state_word <= bank_state_word[held_qid[1:0]];
    end
  end

endmodule
