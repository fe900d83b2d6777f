// Queue state bank

module sqf_queue_bank
  import sqf_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                   clk,
  input  logic                   reset,

  // sweep
  input  logic                   sweep_active,
  input  logic [ROW_WIDTH-1:0]   sweep_row,

  // tail updates
  input  logic                   drain_request,
  input  logic [ROW_WIDTH-1:0]   drain_row,
  input  logic [TAIL_WIDTH-1:0]  drain_tail,
  output logic                   drain_take,

  // grants
  input  logic                   grant_request,
  input  logic [ROW_WIDTH-1:0]   grant_row,
  output logic                   plan_ready,

  // configuration
  input  logic                   config_pending,
  input  logic                   config_request,
  input  logic [ROW_WIDTH-1:0]   config_row,
  input  logic [1:0]             config_op,
  input  logic [BASE_WIDTH-1:0]  config_base,
  input  logic [SIZE_WIDTH-1:0]  config_size,
  input  logic [FUNC_WIDTH-1:0]  config_func,
  input  logic [CLASS_WIDTH-1:0] config_class,
  output logic                   config_take,
  output logic                   config_finish,
  output logic [63:0]            config_ring_word,
  output logic [33:0]            config_state_word,

  // flag events
  output logic                   event_valid,
  output logic [QID_WIDTH-1:0]   event_qid,
  output logic [CLASS_WIDTH-1:0] event_class,
  output logic                   event_set,
  output logic                   event_plan_done,

  // fetch plans
  output logic                   plan_valid,
  output logic                   plan_empty,
  output logic [QID_WIDTH-1:0]   plan_qid,
  output logic [ADDR_WIDTH-1:0]  plan_addr,
  output logic [LEN_WIDTH-1:0]   plan_len,
  output logic [FUNC_WIDTH-1:0]  plan_func,
  output logic [TAIL_WIDTH-1:0]  plan_head,

  // dropped doorbells
  output logic                   drop_doorbell,
  output logic                   drop_bad_tail,
  output logic [QID_WIDTH-1:0]   drop_qid
);

  localparam logic [1:0] BANK_INDEX = 2'(BANK);

  localparam logic [1:0] OPERATION_TAIL = 2'd0;
  localparam logic [1:0] OPERATION_PLAN = 2'd1;
  localparam logic [1:0] OPERATION_CONFIG = 2'd2;

  // macro input register
  logic                  ring_enable;
  logic                  ring_write;
  logic                  state_enable;
  logic                  state_write;
  logic [ROW_WIDTH-1:0]  macro_row;
  logic [63:0]           ring_write_data;
  logic [33:0]           state_write_data;
  logic [63:0]           ring_read_data;
  logic [33:0]           state_read_data;

  // read stage
  logic                  read_valid;
  logic [1:0]            read_operation;
  logic [ROW_WIDTH-1:0]  read_row;
  logic [TAIL_WIDTH-1:0] read_tail;

  // data register stage
  logic                  data_valid;
  logic [1:0]            data_operation;
  logic [ROW_WIDTH-1:0]  data_row;
  logic [TAIL_WIDTH-1:0] data_tail;

  // compute stage
  logic                  compute_valid;
  logic [1:0]            compute_operation;
  logic [ROW_WIDTH-1:0]  compute_row;
  logic [TAIL_WIDTH-1:0] compute_tail;
  logic [63:0]           ring_read;
  logic [33:0]           state_read;
  logic                  forward_newer;
  logic                  forward_older;
  logic                  forward_none;

  // words of the last two computed operations, the newer in the macro input register
  logic                  write_words_valid;
  logic [63:0]           older_ring;
  logic [33:0]           older_state;

  // select stage
  logic                  write_due;
  logic                  take_sweep;
  logic                  take_config;
  logic                  take_grant;
  logic                  take_drain;
  logic                  take_read;
  logic [ROW_WIDTH-1:0]  select_row;
  logic [1:0]            select_operation;

  // compute results
  logic [63:0]           result_ring;
  logic [33:0]           result_state;
  logic                  result_write_ring;
  logic                  result_write_state;
  logic                  result_event;
  logic                  result_set;
  logic                  result_drop;
  logic                  result_bad_tail;

  // pick one operation, a due write first
  assign write_due = compute_valid;
  assign take_sweep = !write_due && sweep_active;
  assign take_config = !write_due && !sweep_active && config_request;
  assign take_grant = !write_due && !sweep_active && !config_request && grant_request;
  assign take_drain = !write_due && !sweep_active && !config_request && !grant_request && drain_request;
  assign take_read = take_config || take_grant || take_drain;

  assign drain_take = take_drain;
  assign config_take = take_config;

  always_comb begin
    if (write_due) begin
      select_row = compute_row;
    end else if (sweep_active) begin
      select_row = sweep_row;
    end else if (config_request) begin
      select_row = config_row;
    end else if (grant_request) begin
      select_row = grant_row;
    end else begin
      select_row = drain_row;
    end
  end

  always_comb begin
    if (config_request) begin
      select_operation = OPERATION_CONFIG;
    end else if (grant_request) begin
      select_operation = OPERATION_PLAN;
    end else begin
      select_operation = OPERATION_TAIL;
    end
  end

  // load the macro input register
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_enable <= 1'b0;
      ring_write <= 1'b0;
      state_enable <= 1'b0;
      state_write <= 1'b0;
    end else if (write_due) begin
      ring_enable <= result_write_ring;
      ring_write <= result_write_ring;
      state_enable <= result_write_state;
      state_write <= result_write_state;
    end else begin
      ring_enable <= take_sweep || take_read;
      ring_write <= take_sweep;
      state_enable <= take_sweep || take_read;
      state_write <= take_sweep;
    end
  end

  always_ff @(posedge clk) begin
    macro_row <= select_row;
  end

  // load the write words, or zero during the sweep
  always_ff @(posedge clk) begin
    if (sweep_active) begin
      ring_write_data <= '0;
      state_write_data <= '0;
    end else begin
      ring_write_data <= result_ring;
      state_write_data <= result_state;
    end
  end

  sqf_ram_ring u_ring (
    .clk        (clk),
    .enable     (ring_enable),
    .write      (ring_write),
    .row        (macro_row),
    .write_data (ring_write_data),
    .read_data  (ring_read_data)
  );

  sqf_ram_state u_state (
    .clk        (clk),
    .enable     (state_enable),
    .write      (state_write),
    .row        (macro_row),
    .write_data (state_write_data),
    .read_data  (state_read_data)
  );

  // advance the pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      compute_valid <= 1'b0;
    end else begin
      read_valid <= take_read;
      data_valid <= read_valid;
      compute_valid <= data_valid;
    end
  end

  // the valid bits qualify every stage register, so these load without an enable
  always_ff @(posedge clk) begin
    read_operation <= select_operation;
    read_row <= select_row;
    read_tail <= drain_tail;
    data_operation <= read_operation;
    data_row <= read_row;
    data_tail <= read_tail;
  end

  // capture the read words and decide forwarding one stage early, as one-hot selects
  // An operation one or two cycles ahead writes its row only after this read, so its words replace
  // the read words. Every computed operation leaves its words in the macro input register, written or
  // not, and they move on to the older register a cycle later. The newest match wins.
  logic newer_match;
  logic older_match;

  assign newer_match = compute_valid && compute_row == data_row;
  assign older_match = write_words_valid && macro_row == data_row;

  always_ff @(posedge clk) begin
    compute_operation <= data_operation;
    compute_row <= data_row;
    compute_tail <= data_tail;
    ring_read <= ring_read_data;
    state_read <= state_read_data;
    forward_newer <= newer_match;
    forward_older <= !newer_match && older_match;
    forward_none <= !newer_match && !older_match;
  end

  // move the words in the macro input register on to the older register
  always_ff @(posedge clk) begin
    if (reset) begin
      write_words_valid <= 1'b0;
    end else begin
      write_words_valid <= compute_valid;
    end
  end

  always_ff @(posedge clk) begin
    older_ring <= ring_write_data;
    older_state <= state_write_data;
  end

  // forward pending writes, newest first
  logic [63:0] ring_now;
  logic [33:0] state_now;

  assign ring_now = ({64{forward_newer}} & ring_write_data) | ({64{forward_older}} & older_ring) | ({64{forward_none}} & ring_read);
  assign state_now = ({34{forward_newer}} & state_write_data) | ({34{forward_older}} & older_state) | ({34{forward_none}} & state_read);

  logic [BASE_WIDTH-1:0]  base;
  logic [SIZE_WIDTH-1:0]  size;
  logic [FUNC_WIDTH-1:0]  func;
  logic [CLASS_WIDTH-1:0] queue_class;
  logic [TAIL_WIDTH-1:0]  tail;
  logic [TAIL_WIDTH-1:0]  head;

  assign base = ring_now[63:24];
  assign size = ring_now[23:8];
  assign func = ring_now[7:0];
  assign queue_class = state_now[33:32];
  assign tail = state_now[31:16];
  assign head = state_now[15:0];

  // check the doorbell against the ring
  logic disabled;
  logic tail_beyond;

  assign disabled = size == '0;
  assign tail_beyond = compute_tail > size;

  // count entries to the tail, the ring end and the 4 KiB page end
  logic [16:0] gap;
  logic [16:0] gap_wrapped;
  logic [16:0] to_wrap;
  logic [6:0]  to_page;

  assign gap = {1'b0, tail} - {1'b0, head};
  assign gap_wrapped = {1'b0, tail} + {1'b0, size} + 17'd1 - {1'b0, head};
  assign to_wrap = {1'b0, size} + 17'd1 - {1'b0, head};
  assign to_page = 7'd64 - {1'b0, head[5:0]};

  // cap each count at 15 so that the minimum is taken on four bits
  logic [3:0] gap_cap;
  logic [3:0] gap_wrapped_cap;
  logic [3:0] available_cap;
  logic [3:0] wrap_cap;
  logic [3:0] page_cap;

  assign gap_cap = |gap[15:4] ? 4'd15 : gap[3:0];
  assign gap_wrapped_cap = |gap_wrapped[16:4] ? 4'd15 : gap_wrapped[3:0];
  assign available_cap = gap[16] ? gap_wrapped_cap : gap_cap;
  assign wrap_cap = |to_wrap[16:4] ? 4'd15 : to_wrap[3:0];
  assign page_cap = |to_page[6:4] ? 4'd15 : to_page[3:0];

  // limit the read by eight entries, the ring end and the page end
  logic [3:0] limit;
  logic       limit_at_wrap;
  logic       limit_at_page;

  always_comb begin
    limit = 4'd8;
    if (wrap_cap < limit) begin
      limit = wrap_cap;
    end
    if (page_cap < limit) begin
      limit = page_cap;
    end
  end

  assign limit_at_wrap = limit == wrap_cap;
  assign limit_at_page = limit == page_cap;

  // stop at the tail when fewer entries are available than the limit
  logic [3:0] count;
  logic       short_of_limit;
  logic       more_left;
  logic       fetch_empty;

  assign short_of_limit = available_cap < limit;
  assign count = short_of_limit ? available_cap : limit;
  assign more_left = available_cap > limit;
  assign fetch_empty = disabled || tail == head;

  // select the new head without adding the count: a short read ends at the tail, and a full one
  // ends at the ring end, the page end or eight entries on
  logic [TAIL_WIDTH-1:0] page_end;
  logic [TAIL_WIDTH-1:0] head_eight;
  logic [TAIL_WIDTH-1:0] new_head;

  assign page_end = {head[15:6] + 10'd1, 6'd0};
  assign head_eight = head + 16'd8;

  always_comb begin
    if (short_of_limit) begin
      new_head = tail;
    end else if (limit_at_wrap) begin
      new_head = '0;
    end else if (limit_at_page) begin
      new_head = page_end;
    end else begin
      new_head = head_eight;
    end
  end

  // form the read address, bits 51:6
  logic [ADDR_WIDTH-1:0] address;

  assign address = {base + BASE_WIDTH'(head[15:6]), head[5:0]};

  // compute the new words and the event
  always_comb begin
    result_ring = ring_now;
    result_state = state_now;
    result_write_ring = 1'b0;
    result_write_state = 1'b0;
    result_event = 1'b0;
    result_set = 1'b0;
    result_drop = 1'b0;
    result_bad_tail = 1'b0;
    case (compute_operation)
      OPERATION_TAIL: begin
        if (disabled) begin
          result_drop = 1'b1;
        end else if (tail_beyond) begin
          result_ring[23:8] = '0;
          result_write_ring = 1'b1;
          result_event = 1'b1;
          result_drop = 1'b1;
          result_bad_tail = 1'b1;
        end else begin
          result_state[31:16] = compute_tail;
          result_write_state = 1'b1;
          result_event = compute_tail != head;
          result_set = 1'b1;
        end
      end
      OPERATION_PLAN: begin
        result_event = 1'b1;
        if (!fetch_empty) begin
          result_state[15:0] = new_head;
          result_write_state = 1'b1;
          result_set = more_left;
        end
      end
      OPERATION_CONFIG: begin
        case (config_op)
          CONFIG_CREATE: begin
            result_ring = {config_base, config_size, config_func};
            result_state = {config_class, 16'd0, 16'd0};
            result_write_ring = 1'b1;
            result_write_state = 1'b1;
          end
          CONFIG_DELETE: begin
            result_ring[23:8] = '0;
            result_write_ring = 1'b1;
            result_event = 1'b1;
          end
          default: begin
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  // register events, plans and drops
  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
      plan_valid <= 1'b0;
      drop_doorbell <= 1'b0;
      drop_bad_tail <= 1'b0;
    end else begin
      event_valid <= compute_valid && result_event;
      plan_valid <= compute_valid && compute_operation == OPERATION_PLAN;
      drop_doorbell <= compute_valid && result_drop;
      drop_bad_tail <= compute_valid && result_bad_tail;
    end
  end

  logic [QID_WIDTH-1:0] operation_qid;

  always_ff @(posedge clk) begin
    if (compute_valid) begin
      operation_qid <= {compute_row, BANK_INDEX};
      event_class <= queue_class;
      event_set <= result_set;
      event_plan_done <= compute_operation == OPERATION_PLAN;
      plan_empty <= fetch_empty;
      plan_addr <= address;
      plan_len <= LEN_WIDTH'(count - 4'd1);
      plan_func <= func;
      plan_head <= new_head;
    end
  end

  assign event_qid = operation_qid;
  assign plan_qid = operation_qid;
  assign drop_qid = operation_qid;

  // hand the words as read to the configuration result register of the unit
  assign config_finish = compute_valid && compute_operation == OPERATION_CONFIG;
  assign config_ring_word = ring_now;
  assign config_state_word = state_now;

  // promise a grant slot two cycles ahead, when no write or configuration can take it
  // The arbiter registers its grant one cycle after plan_ready, and the select stage must take it in the
  // next cycle, which is when the write of a read issued now falls due.
  always_ff @(posedge clk) begin
    if (reset) begin
      plan_ready <= 1'b0;
    end else begin
      plan_ready <= !sweep_active && !read_valid && !grant_request && !config_pending;
    end
  end

endmodule
