// Fetch planner

module sqf_planner
  import sqf_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             sweep_active,

  // plans from the banks
  input  logic [BANKS-1:0]                 plan_valid,
  input  logic [BANKS-1:0]                 plan_empty,
  input  logic [BANKS-1:0][QID_WIDTH-1:0]  plan_qid,
  input  logic [BANKS-1:0][ADDR_WIDTH-1:0] plan_addr,
  input  logic [BANKS-1:0][LEN_WIDTH-1:0]  plan_len,
  input  logic [BANKS-1:0][FUNC_WIDTH-1:0] plan_func,
  input  logic [BANKS-1:0][TAIL_WIDTH-1:0] plan_head,

  // grant credit
  input  logic                             grant_valid,
  input  logic [1:0]                       grant_bank,
  output logic                             grant_allowed,

  // tags
  input  logic                             tag_available,
  input  logic [TAG_WIDTH-1:0]             tag_next,
  output logic                             tag_take,
  output logic [BUFFER_ROW_WIDTH-1:0]      tag_take_row,
  output logic [LEN_WIDTH-1:0]             tag_take_len,

  // release record
  output logic                             record_write,
  output logic [BUFFER_ROW_WIDTH-1:0]      record_row,
  output logic [QID_WIDTH-1:0]             record_qid,
  output logic [TAIL_WIDTH-1:0]            record_head,
  output logic [LEN_WIDTH-1:0]             record_len,

  // buffer rows and fence counts
  input  logic                             row_release,
  input  logic                             entry_taken,
  output logic [7:0]                       rows_outstanding,
  output logic [3:0]                       planner_count,
  output logic                             planner_issue,

  // host reads
  output logic                             rd_valid,
  input  logic                             rd_ready,
  output logic [ADDR_WIDTH-1:0]            rd_addr,
  output logic [LEN_WIDTH-1:0]             rd_len,
  output logic [TAG_WIDTH-1:0]             rd_tag,
  output logic [FUNC_WIDTH-1:0]            rd_func
);

  localparam int DEPTH = 8;
  localparam int POINTER_WIDTH = 3;

  typedef struct packed {
    logic [QID_WIDTH-1:0]  qid;
    logic [ADDR_WIDTH-1:0] addr;
    logic [LEN_WIDTH-1:0]  len;
    logic [FUNC_WIDTH-1:0] func;
    logic [TAIL_WIDTH-1:0] head;
  } plan_t;

  typedef struct packed {
    logic [ADDR_WIDTH-1:0] addr;
    logic [LEN_WIDTH-1:0]  len;
    logic [TAG_WIDTH-1:0]  tag;
    logic [FUNC_WIDTH-1:0] func;
  } request_t;

  // two entries per bank, and the arrival order of the entries
  // An entry is written only from its own bank, so no entry needs a write multiplexer. The order
  // queue issues plans in arrival order, which keeps planner_count and planner_issue exact.
  plan_t                                 entry [2*BANKS];
  logic [2*BANKS-1:0]                    entry_full;
  logic [DEPTH-1:0][POINTER_WIDTH-1:0]   order;
  logic [POINTER_WIDTH-1:0]              order_head;
  logic [POINTER_WIDTH-1:0]              order_tail;
  logic [POINTER_WIDTH:0]                order_count;
  logic [BANKS-1:0]                      in_flight;

  // gather the arriving plans
  plan_t             arrival [BANKS];
  logic [BANKS-1:0]  arriving;
  logic [BANKS-1:0]  arrival_slot;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      arrival[bank] = {plan_qid[bank], plan_addr[bank], plan_len[bank], plan_func[bank], plan_head[bank]};
      arrival_slot[bank] = entry_full[2*bank];
    end
  end

  assign arriving = plan_valid & ~plan_empty;

  // queue arrivals in bank order
  logic [BANKS-1:0][POINTER_WIDTH-1:0] order_slot;
  logic [2:0]                          arrival_count;

  always_comb begin
    arrival_count = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      order_slot[bank] = order_tail + POINTER_WIDTH'(arrival_count);
      arrival_count = arrival_count + 3'(arriving[bank]);
    end
  end

  // pick the oldest plan, or the first arrival into an empty queue
  logic [POINTER_WIDTH-1:0] head_entry;
  logic [POINTER_WIDTH-1:0] first_arrival_entry;
  logic [POINTER_WIDTH-1:0] candidate_entry;
  plan_t                    head_plan;
  plan_t                    candidate;
  logic                     candidate_valid;

  always_comb begin
    first_arrival_entry = {2'(BANKS - 1), arrival_slot[BANKS-1]};
    for (int bank = BANKS - 2; bank >= 0; bank--) begin
      if (arriving[bank]) begin
        first_arrival_entry = {2'(bank), arrival_slot[bank]};
      end
    end
  end

  assign candidate_entry = (order_count == '0) ? first_arrival_entry : head_entry;
  assign head_plan = entry[head_entry];
  assign candidate = (order_count == '0) ? arrival[first_arrival_entry[2:1]] : head_plan;
  assign candidate_valid = (order_count != '0) || (arriving != '0);

  // check buffer room, tag and skid
  // The free rows are kept in a register, and each plan's fit is found before the candidate is
  // chosen, so that the issue decision is a few gates from registers and the arriving plans.
  logic [7:0]           rows_free;
  logic [BANKS-1:0]     arrival_fits;
  logic                 head_fits;
  logic                 first_arrival_fits;
  logic                 rows_fit;
  logic                 skid_valid;
  logic                 issue;

  function automatic logic fits(logic [7:0] free_rows, logic [LEN_WIDTH-1:0] len);
    return free_rows[7:LEN_WIDTH] != '0 || free_rows[LEN_WIDTH-1:0] > len;
  endfunction

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      arrival_fits[bank] = fits(rows_free, plan_len[bank]);
    end
  end

  assign head_fits = fits(rows_free, head_plan.len);
  assign first_arrival_fits = arrival_fits[first_arrival_entry[2:1]];
  assign rows_fit = (order_count == '0) ? first_arrival_fits : head_fits;
  assign issue = candidate_valid && rows_fit && tag_available && !skid_valid && !sweep_active;

  // order queue
  always_ff @(posedge clk) begin
    if (reset) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      order_head <= order_head + POINTER_WIDTH'(issue);
      order_tail <= order_tail + POINTER_WIDTH'(arrival_count);
      order_count <= order_count + (POINTER_WIDTH + 1)'(arrival_count) - (POINTER_WIDTH + 1)'(issue);
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (arriving[bank]) begin
        order[order_slot[bank]] <= {2'(bank), arrival_slot[bank]};
      end
    end
  end

  // look up the next head entry a cycle early, to keep the order queue out of the issue path
  // The entry is looked up for both outcomes of the issue decision, and issue only picks one.
  logic [POINTER_WIDTH-1:0]      head_entry_next;
  logic [1:0][POINTER_WIDTH-1:0] head_entry_after;

  always_comb begin
    for (int step = 0; step < 2; step++) begin
      logic [POINTER_WIDTH-1:0] position;
      position = order_head + POINTER_WIDTH'(step);
      head_entry_after[step] = order[position];
      for (int bank = 0; bank < BANKS; bank++) begin
        if (arriving[bank] && order_slot[bank] == position) begin
          head_entry_after[step] = {2'(bank), arrival_slot[bank]};
        end
      end
    end
  end

  assign head_entry_next = head_entry_after[issue];

  always_ff @(posedge clk) begin
    head_entry <= head_entry_next;
  end

  // entries: an entry that issues in its arrival cycle is written and freed at once
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_full <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (arriving[bank]) begin
          entry_full[{2'(bank), arrival_slot[bank]}] <= 1'b1;
        end
      end
      if (issue) begin
        entry_full[candidate_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (arriving[bank]) begin
        entry[{2'(bank), arrival_slot[bank]}] <= arrival[bank];
      end
    end
  end

  // grant credit
  // A grant is allowed while every bank has room for one more plan besides the plan it has in
  // flight. The arbiter grants a bank again only after its plan has returned, so a grant loaded in
  // the cycle before grant_allowed falls still finds room.
  logic [BANKS-1:0] in_flight_next;
  logic [BANKS-1:0] bank_room;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      in_flight_next[bank] = (in_flight[bank] && !plan_valid[bank]) || (grant_valid && grant_bank == 2'(bank));
      bank_room[bank] = 3'(entry_full[2*bank]) + 3'(entry_full[2*bank+1]) + 3'(arriving[bank])
                      + 3'(in_flight_next[bank]) <= 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
      grant_allowed <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      grant_allowed <= !sweep_active && bank_room == '1;
    end
  end

  // reserve tag and rows
  logic [BUFFER_ROW_WIDTH-1:0] allocate_row;

  assign tag_take = issue;
  assign tag_take_row = allocate_row;
  assign tag_take_len = candidate.len;

  // count rows with and without this cycle's read, then let issue pick
  // A row returns to the free count when its entry enters the port register, but stays outstanding
  // for the delete fence until the entry is taken at the port.
  logic [7:0] rows_released;
  logic [7:0] rows_returned;

  assign rows_released = rows_outstanding - 8'(entry_taken);
  assign rows_returned = rows_free + 8'(row_release);

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_row <= '0;
      rows_outstanding <= '0;
      rows_free <= 8'(BUFFER_ROWS);
      record_write <= 1'b0;
      planner_count <= '0;
      planner_issue <= 1'b0;
    end else begin
      if (issue) begin
        allocate_row <= allocate_row + BUFFER_ROW_WIDTH'(candidate.len) + 1'b1;
        rows_outstanding <= rows_released + 8'(candidate.len) + 8'd1;
        rows_free <= rows_returned - 8'(candidate.len) - 8'd1;
      end else begin
        rows_outstanding <= rows_released;
        rows_free <= rows_returned;
      end
      record_write <= issue;
      planner_count <= order_count;
      planner_issue <= issue;
    end
  end

  // release record at the first row
  // The record registers follow the candidate and are used only in the cycle after an issue.
  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      record_row <= allocate_row;
      record_qid <= candidate.qid;
      record_head <= candidate.head;
      record_len <= candidate.len;
    end
  end

  // read port with a skid entry
  // rd_ready only selects whether the port register holds or loads. The issue decision sees the
  // skid state, a register, so a request offered in the same cycle as a stall lands in the skid.
  // The skid follows the new request until it holds one, because it is used only after a stall.
  request_t new_request;
  request_t skid;
  logic     port_free;

  assign new_request.addr = candidate.addr;
  assign new_request.len = candidate.len;
  assign new_request.tag = tag_next;
  assign new_request.func = candidate.func;
  assign port_free = !rd_valid || rd_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_free) begin
      rd_valid <= skid_valid || issue;
      skid_valid <= 1'b0;
    end else if (issue) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && skid_valid) begin
      {rd_addr, rd_len, rd_tag, rd_func} <= skid;
    end else if (port_free && issue) begin
      {rd_addr, rd_len, rd_tag, rd_func} <= new_request;
    end
    if (!skid_valid) begin
      skid <= new_request;
    end
  end

endmodule
