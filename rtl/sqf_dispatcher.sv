// Entry dispatcher

module sqf_dispatcher
  import sqf_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        sweep_active,

  // buffer rows
  input  logic [BUFFER_ROWS-1:0]      row_complete,
  output logic [BUFFER_ROW_WIDTH-1:0] release_row,
  output logic                        row_release,
  output logic                        entry_taken,

  // rows allocated by the planner
  input  logic                        allocate_valid,
  input  logic [LEN_WIDTH-1:0]        allocate_len,

  // release records
  output logic                        record_read,
  output logic [5:0]                  record_read_row,
  input  logic [63:0]                 record_read_word,

  // buffer read
  output logic                        buffer_read,
  output logic [BUFFER_ROW_WIDTH-1:0] buffer_read_row,
  input  logic [ENTRY_WIDTH-1:0]      buffer_read_data,

  // entries
  output logic                        ent_valid,
  input  logic                        ent_ready,
  output logic [ENTRY_WIDTH-1:0]      ent_data,
  output logic [QID_WIDTH-1:0]        ent_qid,

  // head reports
  output logic                        hd_valid,
  output logic [QID_WIDTH-1:0]        hd_qid,
  output logic [TAIL_WIDTH-1:0]       hd_head
);

  localparam int PAIR_WIDTH = BUFFER_ROW_WIDTH - 1;
  localparam int DESCRIPTORS = 4;
  localparam int POINTER_WIDTH = 3;
  localparam int WINDOW = 3;
  localparam int RECORD_SLOTS = 4;
  localparam int SLOT_WIDTH = 2;

  // one half of a record word
  typedef struct packed {
    logic [LEN_WIDTH-1:0]  len;
    logic [TAIL_WIDTH-1:0] head;
    logic [QID_WIDTH-1:0]  qid;
  } record_t;

  typedef struct packed {
    logic [BUFFER_ROW_WIDTH-1:0] row;
    logic [QID_WIDTH-1:0]        qid;
    logic [TAIL_WIDTH-1:0]       head;
    logic                        last;
  } entry_t;

  // walk state: next row to describe and the rest of its read
  logic [BUFFER_ROW_WIDTH-1:0] walk_row;
  logic [LEN_WIDTH-1:0]        walk_left;
  logic [QID_WIDTH-1:0]        walk_qid;
  logic [TAIL_WIDTH-1:0]       walk_head;
  logic [7:0]                  allocated_ahead;

  // record words of the walk's pair and the two after it, slot = pair modulo 4
  logic [RECORD_SLOTS-1:0]    record_valid;
  logic [RECORD_SLOTS-1:0]    record_high_ok;
  record_t [RECORD_SLOTS-1:0] record_low;
  record_t [RECORD_SLOTS-1:0] record_high;

  // record fetch pipeline
  logic                  fetch_high_ok;
  logic                  arrive_valid;
  logic [PAIR_WIDTH-1:0] arrive_pair;
  logic                  arrive_high_ok;

  // descriptor ring
  entry_t [DESCRIPTORS-1:0] descriptor;
  logic [POINTER_WIDTH-1:0] descriptor_tail;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] capture_pointer;

  // window of three pairs from the walk row
  logic [PAIR_WIDTH-1:0] pair_now;
  logic [SLOT_WIDTH-1:0] slot_now;
  logic                  odd;

  assign pair_now = walk_row[BUFFER_ROW_WIDTH-1:1];
  assign slot_now = pair_now[SLOT_WIDTH-1:0];
  assign odd = walk_row[0];

  // find a pair whose word is neither held nor on its way
  // Row 2 * step - odd of the window is the low half of pair step, counted from the walk row. A pair
  // is wanted only if the next first row can lie in it.
  function automatic logic covers(logic valid, logic [PAIR_WIDTH-1:0] pair, logic high_ok,
                                  logic [PAIR_WIDTH-1:0] wanted, logic need_high);
    return valid && pair == wanted && (high_ok || !need_high);
  endfunction

  logic [PAIR_WIDTH-1:0]             window_pair [WINDOW];
  logic [WINDOW-1:0]                 low_allocated;
  logic [WINDOW-1:0]                 high_allocated;
  logic [WINDOW-1:0]                 wanted;
  logic [WINDOW-1:0]                 have;
  logic [WINDOW-1:0]                 need;

  always_comb begin
    for (int step = 0; step < WINDOW; step++) begin
      window_pair[step] = pair_now + PAIR_WIDTH'(step);
      low_allocated[step] = (step == 0 && odd) || allocated_ahead > 8'(2 * step) - 8'(odd);
      high_allocated[step] = allocated_ahead > 8'(2 * step + 1) - 8'(odd);
      wanted[step] = walk_left <= LEN_WIDTH'(2 * step + 1) - LEN_WIDTH'(odd);
      have[step] = (record_valid[window_pair[step][SLOT_WIDTH-1:0]]
                    && (record_high_ok[window_pair[step][SLOT_WIDTH-1:0]] || !high_allocated[step]))
                || covers(record_read, record_read_row, fetch_high_ok, window_pair[step], high_allocated[step])
                || covers(arrive_valid, arrive_pair, arrive_high_ok, window_pair[step], high_allocated[step]);
      need[step] = wanted[step] && low_allocated[step] && !have[step];
    end
  end

  logic                  fetch;
  logic [PAIR_WIDTH-1:0] fetch_pair;
  logic                  fetch_high;

  always_comb begin
    fetch_pair = window_pair[WINDOW-1];
    fetch_high = high_allocated[WINDOW-1];
    for (int step = WINDOW - 2; step >= 0; step--) begin
      if (need[step]) begin
        fetch_pair = window_pair[step];
        fetch_high = high_allocated[step];
      end
    end
  end

  assign fetch = !sweep_active && need != '0;

  // read the record file
  // A pair is read once its even row is allocated. It is read again when its odd row is allocated
  // later, because the odd row's record is written only then.
  always_ff @(posedge clk) begin
    if (reset) begin
      record_read <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      record_read <= fetch;
      arrive_valid <= record_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      record_read_row <= fetch_pair;
      fetch_high_ok <= fetch_high;
    end
    if (record_read) begin
      arrive_pair <= record_read_row;
      arrive_high_ok <= fetch_high_ok;
    end
  end

  // describe the next row
  logic [POINTER_WIDTH-1:0] descriptor_count;
  logic                     walk_first;
  logic                     record_ready;
  record_t                  record;
  entry_t                   described;
  logic                     describe;
  logic                     leave;

  // A slot freed by row_release is written again in the same cycle. No read can use it then,
  // because a re-read after a miss never coincides with a release.
  assign descriptor_count = descriptor_tail - capture_pointer - POINTER_WIDTH'(row_release);
  assign walk_first = walk_left == '0;
  assign record_ready = record_valid[slot_now] && (!odd || record_high_ok[slot_now]);
  assign record = odd ? record_high[slot_now] : record_low[slot_now];
  assign describe = !sweep_active && descriptor_count != POINTER_WIDTH'(DESCRIPTORS) && allocated_ahead != '0
                 && (!walk_first || record_ready);
  assign leave = describe && odd;

  assign described.row = walk_row;
  assign described.qid = walk_first ? record.qid : walk_qid;
  assign described.head = walk_first ? record.head : walk_head;
  assign described.last = walk_first ? record.len == '0 : walk_left == 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_row <= '0;
      walk_left <= '0;
      allocated_ahead <= '0;
      descriptor_tail <= '0;
    end else begin
      if (describe) begin
        walk_row <= walk_row + 1'b1;
        walk_left <= walk_first ? record.len : walk_left - 1'b1;
        descriptor_tail <= descriptor_tail + 1'b1;
      end
      allocated_ahead <= allocated_ahead + (allocate_valid ? 8'(allocate_len) + 8'd1 : 8'd0) - 8'(describe);
    end
  end

  always_ff @(posedge clk) begin
    if (describe && walk_first) begin
      walk_qid <= record.qid;
      walk_head <= record.head;
    end
    if (describe) begin
      descriptor[descriptor_tail[1:0]] <= described;
    end
  end

  // the padding above each record is never read
  logic unused_record_padding;

  assign unused_record_padding = ^{record_read_word[63:61], record_read_word[31:29]};

  // keep only words of the window
  // A word that arrives after the walk has left its pair is dropped, so a held word always
  // belongs to the current lap of the buffer.
  logic [PAIR_WIDTH-1:0] arrive_offset;
  logic [SLOT_WIDTH-1:0] arrive_slot;
  logic                  accept;

  assign arrive_offset = arrive_pair - pair_now;
  assign arrive_slot = arrive_pair[SLOT_WIDTH-1:0];
  assign accept = arrive_valid && arrive_offset < PAIR_WIDTH'(WINDOW) && !(arrive_offset == '0 && leave);

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= '0;
    end else begin
      if (leave) begin
        record_valid[slot_now] <= 1'b0;
      end
      if (accept) begin
        record_valid[arrive_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      record_high_ok[arrive_slot] <= arrive_high_ok;
      record_low[arrive_slot] <= record_read_word[28:0];
      record_high[arrive_slot] <= record_read_word[60:32];
    end
  end

  // buffer reads run ahead of the entry register
  // A read whose data finds the entry register still occupied is a miss. The read behind it is
  // dropped as well and both rows are read again, so no 512-bit skid register is needed.
  logic                     read_arrive;
  logic                     missed;
  logic                     ent_ready_sampled;
  logic                     ent_last;
  logic [TAIL_WIDTH-1:0]    ent_head;
  entry_t                   read_stage1;
  entry_t                   read_stage2;
  logic [POINTER_WIDTH-1:0] read_from;
  entry_t                   read_entry;
  logic                     start_read;
  logic                     capture;
  logic                     miss;

  assign read_from = missed ? capture_pointer : read_pointer;
  assign read_entry = descriptor[read_from[1:0]];
  assign start_read = !sweep_active && read_from != descriptor_tail && row_complete[read_entry.row]
                   && (!ent_valid || ent_ready_sampled);

  always_ff @(posedge clk) begin
    ent_ready_sampled <= ent_ready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_read <= 1'b0;
      read_arrive <= 1'b0;
      read_pointer <= '0;
      capture_pointer <= '0;
    end else begin
      buffer_read <= start_read;
      read_arrive <= buffer_read && !missed;
      read_pointer <= read_from + POINTER_WIDTH'(start_read);
      capture_pointer <= capture_pointer + POINTER_WIDTH'(row_release);
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      buffer_read_row <= read_entry.row;
      read_stage1 <= read_entry;
    end
    if (buffer_read) begin
      read_stage2 <= read_stage1;
    end
    if (read_arrive) begin
      release_row <= read_stage2.row;
    end
  end

  // take the arriving entry when the port register is free or being emptied
  assign capture = read_arrive && !missed && (!ent_valid || ent_ready);
  assign miss = read_arrive && !missed && ent_valid && !ent_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ent_valid <= 1'b0;
      row_release <= 1'b0;
      missed <= 1'b0;
      entry_taken <= 1'b0;
      hd_valid <= 1'b0;
    end else begin
      ent_valid <= capture || (ent_valid && !ent_ready);
      row_release <= capture;
      missed <= miss;
      entry_taken <= ent_valid && ent_ready;
      hd_valid <= ent_valid && ent_ready && ent_last;
    end
  end

  logic entry_clk;

  sqf_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    ent_data <= buffer_read_data;
    ent_qid <= read_stage2.qid;
    ent_last <= read_stage2.last;
    ent_head <= read_stage2.head;
  end

  // head report after the read's last entry is taken
  always_ff @(posedge clk) begin
    if (ent_valid && ent_last) begin
      hd_qid <= ent_qid;
      hd_head <= ent_head;
    end
  end

endmodule
