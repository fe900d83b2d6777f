// Fetch arbiter

module sqf_arbiter
  import sqf_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              sweep_active,
  input  logic [ROW_WIDTH-1:0]              sweep_row,
  input  logic [BANKS-1:0]                  event_valid,
  input  logic [BANKS-1:0][QID_WIDTH-1:0]   event_qid,
  input  logic [BANKS-1:0][CLASS_WIDTH-1:0] event_class,
  input  logic [BANKS-1:0]                  event_set,
  input  logic [BANKS-1:0]                  event_plan_done,
  input  logic [BANKS-1:0]                  plan_ready,
  input  logic                              grant_allowed,
  input  logic [23:0]                       weights,
  output logic                              grant_valid,
  output logic [QID_WIDTH-1:0]              grant_qid
);

  // Each working row is addressed as {bank, class} in the vectors below.
  localparam int CLASSES = 4;
  localparam int ROWS = BANKS * CLASSES;

  // events, one per bank
  logic [QID_WIDTH-1:0]          event_queue [BANKS];
  logic [CLASS_WIDTH-1:0]        event_type [BANKS];
  logic [BANKS-1:0]              bank_event_valid;
  logic [BANKS-1:0]              plan_done;

  // admin queue flag
  logic                          admin_flag_q;
  logic                          admin_event;
  logic                          admin_in_flight;
  logic                          admin_ready;

  // plan in flight, one per bank
  logic [BANKS-1:0]              mask_valid_q;
  logic [BANKS-1:0]              mask_admin_q;
  logic [QID_WIDTH-1:0]          mask_qid_q [BANKS];
  logic [CLASS_WIDTH-1:0]        mask_class_q [BANKS];
  logic [FLAG_BITS-1:0]          mask_bits [BANKS];

  // working rows and their searches
  logic [4*FLAG_BITS-1:0]        bank_flags [BANKS];
  logic [11:0]                   bank_lines [BANKS];
  logic [FLAG_BITS-1:0]          request [ROWS];
  logic [4:0]                    index [ROWS];
  logic [ROWS-1:0]               found;
  logic [ROWS-1:0]               restart;
  logic [ROWS-1:0]               swap_wait;
  logic [ROWS-1:0]               mask_apply;
  logic [ROWS-1:0]               advance;
  logic [ROWS-1:0]               rotate;

  // class and bank choice
  logic [BANKS-1:0]              bank_ok;
  logic [ROWS-1:0]               candidate;
  logic [CLASSES-1:0]            class_ready;
  logic [CLASSES-1:0]            class_waiting;
  logic [BANKS-1:0]              class_banks [CLASSES];
  logic [1:0]                    bank_pointer_q [CLASSES];
  logic [1:0]                    bank_pick [CLASSES];
  logic [1:0]                    wrr_class_q;
  logic [7:0]                    wrr_count_q;
  logic [1:0]                    weighted_class;
  logic                          weighted_counted;
  logic [7:0]                    weight [CLASSES];
  logic                          normal_valid;
  logic                          normal_weighted;
  logic [1:0]                    normal_class;
  logic [1:0]                    normal_bank;
  logic [3:0]                    normal_row;

  // grant straight from a set event
  logic [BANKS-1:0]              fast_ready;
  logic                          fast_found;
  logic [1:0]                    fast_bank;

  // next grant
  logic                          grant_next;
  logic [QID_WIDTH-1:0]          grant_qid_next;
  logic [1:0]                    grant_bank;
  logic [CLASS_WIDTH-1:0]        grant_class;
  logic                          grant_admin;
  logic [1:0]                    wrr_class_next;
  logic [7:0]                    wrr_count_next;
  logic [7:0]                    wrr_count_step;

  // unpack the events
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      event_queue[b] = event_qid[b];
      event_type[b] = event_class[b];
      plan_done[b] = event_valid[b] && event_plan_done[b];
    end
  end

  // keep the admin queue apart from the flag macros
  assign admin_event = event_valid[0] && (event_queue[0] == '0);
  assign bank_event_valid = event_valid & {{(BANKS-1){1'b1}}, !admin_event};

  always_ff @(posedge clk) begin
    if (reset) begin
      admin_flag_q <= 1'b0;
    end else if (admin_event) begin
      admin_flag_q <= event_set[0];
    end
  end

  // The queue of a plan in flight is hidden from its row search. The banks register the row
  // test and the found bits with the mask one cycle late. This is safe because the mask only
  // matters in the cycle of the plan_done event, at least four cycles after the grant.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      mask_bits[b] = FLAG_BITS'(1) << mask_qid_q[b][6:2];
      for (int k = 0; k < CLASSES; k++) begin
        request[b*CLASSES+k] = bank_flags[b][k*FLAG_BITS +: FLAG_BITS]
                               & ~(mask_apply[b*CLASSES+k] ? mask_bits[b] : '0);
      end
    end
  end

  // flag banks and row searches
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sqf_arbiter_bank #(
      .BANK (b)
    ) u_bank (
      .clk          (clk),
      .reset        (reset),
      .sweep_active (sweep_active),
      .sweep_row    (sweep_row),
      .event_valid  (bank_event_valid[b]),
      .event_qid    (event_qid[b]),
      .event_class  (event_class[b]),
      .event_set    (event_set[b]),
      .mask_valid   (mask_valid_q[b] && !mask_admin_q[b]),
      .mask_class   (mask_class_q[b]),
      .mask_qid     (mask_qid_q[b]),
      .rotate       (rotate[b*CLASSES +: CLASSES]),
      .flags        (bank_flags[b]),
      .loaded_row   (bank_lines[b]),
      .mask_apply   (mask_apply[b*CLASSES +: CLASSES]),
      .found        (found[b*CLASSES +: CLASSES]),
      .restart      (restart[b*CLASSES +: CLASSES]),
      .swap_wait    (swap_wait[b*CLASSES +: CLASSES])
    );

    for (genvar k = 0; k < CLASSES; k++) begin : g_class
      sqf_arbiter_search u_search (
        .clk      (clk),
        .reset    (reset),
        .request  (request[b*CLASSES+k]),
        .restart  (restart[b*CLASSES+k]),
        .advance  (advance[b*CLASSES+k]),
        .index    (index[b*CLASSES+k]),
        .finished (rotate[b*CLASSES+k])
      );
    end
  end

  // A bank takes a grant when it is ready and its plan in flight reports done in this cycle
  // or earlier. That queue itself stays hidden until its flag is current.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ok[b] = plan_ready[b] && grant_allowed && (!mask_valid_q[b] || plan_done[b]);
    end
    for (int k = 0; k < CLASSES; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        candidate[b*CLASSES+k] = found[b*CLASSES+k] && !swap_wait[b*CLASSES+k] && bank_ok[b];
        class_banks[k][b] = candidate[b*CLASSES+k];
      end
      class_ready[k] = class_banks[k] != '0;
      class_waiting[k] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        class_waiting[k] = class_waiting[k] || (found[b*CLASSES+k] && !swap_wait[b*CLASSES+k]);
      end
    end
  end

  assign admin_in_flight = mask_valid_q[0] && mask_admin_q[0];
  assign admin_ready = admin_flag_q && !admin_in_flight && bank_ok[0];

  // rotate over the banks within each class
  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      bank_pick[k] = next_bank(class_banks[k], bank_pointer_q[k]);
    end
  end

  // weighted round robin over high, medium and low
  always_comb begin
    weight[CLASS_URGENT] = 8'd1;
    weight[CLASS_HIGH] = weights[7:0];
    weight[CLASS_MEDIUM] = weights[15:8];
    weight[CLASS_LOW] = weights[23:16];
  end

  // A class keeps its turn while it has flags that no ready bank can take this cycle, and
  // another class is served meanwhile without being counted.
  always_comb begin
    weighted_class = wrr_class_q;
    if (!class_ready[wrr_class_q]) begin
      if (class_ready[next_class(wrr_class_q)]) begin
        weighted_class = next_class(wrr_class_q);
      end else begin
        weighted_class = next_class(next_class(wrr_class_q));
      end
    end
    weighted_counted = class_ready[wrr_class_q] || !class_waiting[wrr_class_q];
  end

  // admin queue, then urgent, then weighted
  always_comb begin
    normal_valid = admin_ready || (class_ready != '0);
    normal_weighted = !admin_ready && !class_ready[CLASS_URGENT] && (class_ready != '0);
    normal_class = class_ready[CLASS_URGENT] ? CLASS_URGENT : weighted_class;
    normal_bank = bank_pick[normal_class];
    normal_row = {normal_bank, normal_class};
    for (int r = 0; r < ROWS; r++) begin
      advance[r] = !admin_ready && (class_ready != '0) && (normal_row == 4'(r));
    end
  end

  // pick a set event when nothing is waiting: admin queue, then the lowest class
  always_comb begin
    fast_found = 1'b0;
    fast_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      fast_ready[b] = event_valid[b] && event_set[b] && bank_ok[b] && !swap_wait[b*CLASSES + event_type[b]];
    end
    for (int rank = CLASSES; rank >= 0; rank--) begin
      for (int b = BANKS - 1; b >= 0; b--) begin
        if (fast_ready[b] && (fast_rank(event_queue[b], event_type[b]) == 3'(rank))) begin
          fast_found = 1'b1;
          fast_bank = 2'(b);
        end
      end
    end
  end

  // form the grant
  always_comb begin
    grant_next = normal_valid || fast_found;
    grant_admin = 1'b0;
    if (admin_ready) begin
      grant_qid_next = '0;
      grant_bank = '0;
      grant_class = '0;
      grant_admin = 1'b1;
    end else if (normal_valid) begin
      grant_qid_next = {bank_lines[normal_bank][normal_class*3 +: 3], index[normal_row], normal_bank};
      grant_bank = normal_bank;
      grant_class = normal_class;
    end else begin
      grant_qid_next = event_queue[fast_bank];
      grant_bank = fast_bank;
      grant_class = event_type[fast_bank];
      grant_admin = event_queue[fast_bank] == '0;
    end
  end

  // count grants of the current weighted class, a weight of zero counts as one
  always_comb begin
    wrr_class_next = wrr_class_q;
    wrr_count_next = wrr_count_q;
    wrr_count_step = ((normal_class == wrr_class_q) ? wrr_count_q : 8'd0) + 8'd1;
    if (normal_weighted && weighted_counted) begin
      if (wrr_count_step >= weight[normal_class]) begin
        wrr_class_next = next_class(normal_class);
        wrr_count_next = '0;
      end else begin
        wrr_class_next = normal_class;
        wrr_count_next = wrr_count_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_qid <= '0;
      mask_valid_q <= '0;
      mask_admin_q <= '0;
      for (int k = 0; k < CLASSES; k++) begin
        bank_pointer_q[k] <= '0;
      end
      wrr_class_q <= CLASS_HIGH;
      wrr_count_q <= '0;
    end else begin
      grant_valid <= grant_next;
      grant_qid <= grant_qid_next;
      for (int b = 0; b < BANKS; b++) begin
        if (grant_next && (grant_bank == 2'(b))) begin
          mask_valid_q[b] <= 1'b1;
          mask_admin_q[b] <= grant_admin;
        end else if (plan_done[b]) begin
          mask_valid_q[b] <= 1'b0;
        end
      end
      if (!admin_ready && (class_ready != '0)) begin
        bank_pointer_q[normal_class] <= normal_bank + 2'd1;
      end
      wrr_class_q <= wrr_class_next;
      wrr_count_q <= wrr_count_next;
    end
  end

  // remember the queue and class of each plan in flight
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (grant_next && (grant_bank == 2'(b))) begin
        mask_qid_q[b] <= grant_qid_next;
        mask_class_q[b] <= grant_class;
      end
    end
  end

  function automatic logic [1:0] next_class(input logic [1:0] current);
    next_class = (current == CLASS_LOW) ? CLASS_HIGH : current + 2'd1;
  endfunction

  function automatic logic [2:0] fast_rank(input logic [QID_WIDTH-1:0] qid, input logic [1:0] queue_class);
    fast_rank = (qid == '0) ? 3'd0 : {1'b0, queue_class} + 3'd1;
  endfunction

  // first bank at or after the pointer, else the first one
  function automatic logic [1:0] next_bank(input logic [BANKS-1:0] banks, input logic [1:0] pointer);
    logic [BANKS-1:0] upper;
    next_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      upper[b] = banks[b] && (2'(b) >= pointer);
    end
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (banks[b]) begin
        next_bank = 2'(b);
      end
    end
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (upper[b]) begin
        next_bank = 2'(b);
      end
    end
  endfunction

  // check the grant rules
  logic [BANKS-1:0] done_matches;
  logic             grant_flagged;
  logic [ROWS-1:0]  found_matches;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      done_matches[b] = !plan_done[b] || (mask_valid_q[b] && (event_queue[b] == mask_qid_q[b]));
    end
    grant_flagged = !normal_valid || admin_ready || request[normal_row][index[normal_row]];
    for (int r = 0; r < ROWS; r++) begin
      found_matches[r] = !bank_ok[r / CLASSES] || (found[r] == (request[r] != '0));
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (done_matches == '1);
      assert (!(sweep_active && (event_valid != '0)));
      assert (!grant_next || (grant_allowed && plan_ready[grant_bank]));
      assert (!grant_next || !mask_valid_q[grant_bank] || plan_done[grant_bank]);
      assert (!grant_next || (grant_qid_next[1:0] == grant_bank));
      assert (grant_flagged);
      assert (found_matches == '1);
      assert ((rotate & advance) == '0);
      assert (!(sweep_active && grant_next));
      assert (wrr_class_q != CLASS_URGENT);
    end
  end

endmodule
