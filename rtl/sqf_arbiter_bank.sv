// Arbiter flag bank

module sqf_arbiter_bank
  import sqf_pkg::*;
#(
  parameter int BANK = 0,
  parameter int PENDING = 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         sweep_active,
  input  logic [ROW_WIDTH-1:0]         sweep_row,
  input  logic                         event_valid,
  input  logic [QID_WIDTH-1:0]         event_qid,
  input  logic [CLASS_WIDTH-1:0]       event_class,
  input  logic                         event_set,
  input  logic                         mask_valid,
  input  logic [CLASS_WIDTH-1:0]       mask_class,
  input  logic [QID_WIDTH-1:0]         mask_qid,
  input  logic [3:0]                   rotate,
  output logic [4*FLAG_BITS-1:0]       flags,
  output logic [11:0]                  loaded_row,
  output logic [3:0]                   mask_apply,
  output logic [3:0]                   found,
  output logic [3:0]                   restart,
  output logic [3:0]                   swap_wait
);

  localparam int CLASSES = 4;
  localparam int LINES = 8;
  localparam int SLOT_WIDTH = $clog2(PENDING);

  // working rows, one per class
  logic [FLAG_BITS-1:0]                 flags_q [CLASSES];
  logic [2:0]                           line_q [CLASSES];
  logic [CLASSES-1:0]                   loaded_q;
  logic [CLASSES-1:0]                   loading_q;
  logic [CLASSES-1:0]                   swap_q;
  logic [1:0]                           load_pointer_q;

  // A summary bit of zero means the row holds no flag and its macro word is don't-care.
  // A fresh row has its summary set but its macro word not yet written.
  logic [FLAG_ROWS-1:0]                 summary_q;
  logic [FLAG_ROWS-1:0]                 fresh_q;

  // pending bit updates for rows that are not loaded
  logic [PENDING-1:0]                   pending_valid_q;
  logic [4:0]                           pending_row_q [PENDING];
  logic [4:0]                           pending_bit_q [PENDING];
  logic [PENDING-1:0]                   pending_value_q;
  logic [PENDING-1:0]                   pending_fresh_q;
  logic [SLOT_WIDTH-1:0]                pending_pointer_q;

  // macro port
  logic                                 macro_enable_q;
  logic                                 macro_write_q;
  logic [FLAG_ROW_WIDTH-1:0]            macro_row_q;
  logic [FLAG_BITS-1:0]                 macro_data_q;
  logic [FLAG_BITS-1:0]                 read_data;
  logic [FLAG_BITS-1:0]                 read_data_q;

  // row operation stages: macro read, macro output, merge
  logic                                 access_valid_q;
  logic                                 access_load_q;
  logic [FLAG_ROW_WIDTH-1:0]            access_row_q;
  logic                                 capture_valid_q;
  logic                                 capture_load_q;
  logic [FLAG_ROW_WIDTH-1:0]            capture_row_q;
  logic                                 merge_valid_q;
  logic                                 merge_load_q;
  logic                                 merge_fresh_q;
  logic [FLAG_ROW_WIDTH-1:0]            merge_row_q;

  // event decode
  logic [FLAG_ROW_WIDTH-1:0]            event_row;
  logic [2:0]                           event_line;
  logic [4:0]                           event_bit;
  logic [FLAG_BITS-1:0]                 event_onehot;
  logic                                 event_loaded;
  logic                                 event_merge;
  logic                                 event_summary;
  logic                                 event_fresh;
  logic                                 event_claim;
  logic                                 event_insert;
  logic [CLASSES-1:0]                   class_event;
  logic [CLASSES-1:0]                   class_claim;
  logic [CLASSES-1:0]                   class_empty;
  logic [CLASSES-1:0]                   class_idle;
  logic [CLASSES-1:0]                   plan_in_row;
  logic [FLAG_BITS-1:0]                 mask_onehot;
  logic                                 mask_event;

  // pending lookup
  logic [PENDING-1:0]                   pending_match;
  logic                                 pending_hit;
  logic [SLOT_WIDTH-1:0]                pending_hit_slot;
  logic                                 pending_free_found;
  logic [SLOT_WIDTH-1:0]                pending_free_slot;
  logic [SLOT_WIDTH:0]                  pending_count;

  // merge stage
  logic [FLAG_BITS-1:0]                 merge_base;
  logic [FLAG_BITS-1:0]                 merge_hit;
  logic [FLAG_BITS-1:0]                 merge_value;
  logic [FLAG_BITS-1:0]                 merge_word;
  logic [PENDING-1:0]                   merge_take_q;
  logic [PENDING-1:0]                   merge_take_next;
  logic                                 merge_valid_next;
  logic [FLAG_ROW_WIDTH-1:0]            merge_row_next;
  logic [1:0]                           merge_class;
  logic                                 merge_loaded;
  logic                                 merge_write;

  // operation choice, from registered state
  logic [FLAG_ROWS-1:0]                 busy;
  logic                                 macro_free;
  logic                                 merge_free;
  logic [LINES-1:0]                     load_candidates [CLASSES];
  logic [2:0]                           load_line [CLASSES];
  logic [CLASSES-1:0]                   load_wanted;
  logic [CLASSES-1:0]                   writeback_wanted;
  logic [LINES-1:0]                     elsewhere [CLASSES];
  logic [LINES-1:0]                     others [CLASSES];
  logic [CLASSES-1:0]                   others_found;
  logic [PENDING-1:0]                   pending_busy;
  logic [PENDING-1:0]                   pending_ready;
  logic [PENDING-1:0]                   pending_upper;
  logic                                 pending_found;
  logic [SLOT_WIDTH-1:0]                pending_slot;
  logic                                 pending_first;
  logic [1:0]                           writeback_class;
  logic [1:0]                           load_class;
  logic                                 choose_pending;
  logic                                 choose_writeback;
  logic                                 choose_load;
  logic                                 load_cancel;
  logic                                 issue_load;
  logic                                 issue_read;
  logic                                 issue_direct;
  logic [FLAG_ROW_WIDTH-1:0]            issue_row;

  // next state
  logic [FLAG_BITS-1:0]                 flags_event [CLASSES];
  logic [FLAG_BITS-1:0]                 flags_next [CLASSES];
  logic [2:0]                           line_next [CLASSES];
  logic [CLASSES-1:0]                   loaded_next;
  logic [CLASSES-1:0]                   loading_next;
  logic [CLASSES-1:0]                   swap_next;
  logic [CLASSES-1:0]                   apply_q;
  logic [CLASSES-1:0]                   apply_next;
  logic [CLASSES-1:0]                   found_q;
  logic [CLASSES-1:0]                   found_next;
  logic [CLASSES-1:0]                   found_kept;
  logic [CLASSES-1:0]                   found_other;
  logic [CLASSES-1:0]                   found_event;
  logic                                 found_merge;
  logic [FLAG_ROWS-1:0]                 summary_next;
  logic [FLAG_ROWS-1:0]                 fresh_next;
  logic [PENDING-1:0]                   pending_valid_next;
  logic [4:0]                           pending_row_next [PENDING];
  logic [4:0]                           pending_bit_next [PENDING];
  logic [PENDING-1:0]                   pending_value_next;
  logic [PENDING-1:0]                   pending_fresh_next;
  logic                                 macro_enable_next;
  logic                                 macro_write_next;
  logic [FLAG_ROW_WIDTH-1:0]            macro_row_next;
  logic [FLAG_BITS-1:0]                 macro_data_next;

  // flag macro
  sqf_ram_flags u_flags (
    .clk        (clk),
    .enable     (macro_enable_q),
    .write      (macro_write_q),
    .row        (macro_row_q),
    .write_data (macro_data_q),
    .read_data  (read_data)
  );

  // decode the event
  assign event_row = {event_class, event_qid[9:7]};
  assign event_line = event_qid[9:7];
  assign event_bit = event_qid[6:2];
  assign event_onehot = FLAG_BITS'(1) << event_bit;
  assign event_loaded = event_valid && loaded_q[event_class] && (line_q[event_class] == event_line);
  assign event_merge = event_valid && merge_valid_q && (merge_row_q == event_row);
  assign event_summary = summary_q[event_row];
  assign event_fresh = fresh_q[event_row];

  // locate the plan in flight of this bank
  assign mask_onehot = FLAG_BITS'(1) << mask_qid[6:2];
  assign mask_event = mask_valid && (mask_class == event_class) && (mask_qid[9:2] == event_qid[9:2]);

  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      plan_in_row[k] = mask_valid && (mask_class == 2'(k)) && (line_q[k] == mask_qid[9:7]);
    end
  end

  // A class may take over a new row without a macro access when its working row is empty
  // or absent and no load is in flight for it.
  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      class_empty[k] = flags_q[k] == '0;
      class_idle[k] = !loading_q[k] && (!loaded_q[k] || (class_empty[k] && !plan_in_row[k]));
      class_event[k] = event_class == 2'(k);
    end
  end

  // claim an empty row with a set, queue every other update to a row that is not loaded
  assign event_claim = event_valid && event_set && !event_loaded && !event_summary && class_idle[event_class];
  assign event_insert = event_valid && !event_loaded && !event_merge
                        && (event_summary || (event_set && !event_claim));
  assign class_claim = {CLASSES{event_claim}} & class_event;

  // look up the pending updates
  always_comb begin
    pending_hit = 1'b0;
    pending_hit_slot = '0;
    pending_free_found = 1'b0;
    pending_free_slot = '0;
    pending_count = '0;
    for (int e = 0; e < PENDING; e++) begin
      pending_match[e] = pending_valid_q[e] && (pending_row_q[e] == event_row) && (pending_bit_q[e] == event_bit);
      if (pending_match[e]) begin
        pending_hit = 1'b1;
        pending_hit_slot = SLOT_WIDTH'(e);
      end
      pending_count = pending_count + (SLOT_WIDTH+1)'(pending_valid_q[e]);
    end
    for (int e = PENDING - 1; e >= 0; e--) begin
      if (!pending_valid_q[e]) begin
        pending_free_found = 1'b1;
        pending_free_slot = SLOT_WIDTH'(e);
      end
    end
  end

  // merge the pending updates of the row and the current event into its word
  always_comb begin
    for (int i = 0; i < FLAG_BITS; i++) begin
      merge_hit[i] = 1'b0;
      merge_value[i] = 1'b0;
      for (int e = 0; e < PENDING; e++) begin
        if (merge_take_q[e] && (pending_bit_q[e] == 5'(i))) begin
          merge_hit[i] = 1'b1;
          merge_value[i] = pending_value_q[e];
        end
      end
    end
    merge_base = merge_fresh_q ? '0 : read_data_q;
    merge_word = (merge_base & ~merge_hit) | (merge_value & merge_hit);
    if (event_merge) begin
      merge_word = (merge_word & ~event_onehot) | (event_set ? event_onehot : '0);
    end
  end

  assign merge_class = merge_row_q[4:3];
  assign merge_loaded = merge_valid_q && merge_load_q;
  assign merge_write = merge_valid_q && !merge_load_q;

  // mark rows with an operation in flight
  always_comb begin
    busy = '0;
    if (access_valid_q) begin
      busy[access_row_q] = 1'b1;
    end
    if (capture_valid_q) begin
      busy[capture_row_q] = 1'b1;
    end
    if (merge_valid_q) begin
      busy[merge_row_q] = 1'b1;
    end
    for (int e = 0; e < PENDING; e++) begin
      pending_busy[e] = (access_valid_q && (access_row_q == pending_row_q[e]))
                        || (capture_valid_q && (capture_row_q == pending_row_q[e]))
                        || (merge_valid_q && (merge_row_q == pending_row_q[e]));
    end
  end

  // nothing is pending during the sweep, which follows a reset
  assign macro_free = !merge_write;
  assign merge_free = !capture_valid_q;

  // Loads skip fresh rows: their pending write goes first, so a load never reads a stale word.
  // A row just written back is loaded again only when no other row of its class holds flags, so a
  // load waits for a fresh or busy row rather than pass it over.
  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      elsewhere[k] = summary_q[k*LINES +: LINES] & ~(LINES'(1) << line_q[k]);
      others[k] = (loaded_q[k] || (elsewhere[k] != '0)) ? elsewhere[k] : summary_q[k*LINES +: LINES];
      others_found[k] = others[k] != '0;
      load_candidates[k] = others[k] & ~fresh_q[k*LINES +: LINES] & ~busy[k*LINES +: LINES];
      load_line[k] = next_line(load_candidates[k], line_q[k]);
      load_wanted[k] = class_idle[k] && (load_candidates[k] != '0) && macro_free;
      writeback_wanted[k] = loaded_q[k] && swap_q[k] && !class_empty[k] && !plan_in_row[k] && macro_free;
    end
    for (int e = 0; e < PENDING; e++) begin
      pending_ready[e] = pending_valid_q[e] && !pending_busy[e] && (pending_fresh_q[e] ? merge_free : macro_free);
    end
  end

  // pick one operation: pending updates first once half the slots are taken
  always_comb begin
    writeback_class = '0;
    for (int k = CLASSES - 1; k >= 0; k--) begin
      if (writeback_wanted[k]) begin
        writeback_class = 2'(k);
      end
    end

    load_class = '0;
    for (int offset = CLASSES - 1; offset >= 0; offset--) begin
      if (load_wanted[2'(load_pointer_q + 2'(offset))]) begin
        load_class = 2'(load_pointer_q + 2'(offset));
      end
    end

    for (int e = 0; e < PENDING; e++) begin
      pending_upper[e] = pending_ready[e] && (SLOT_WIDTH'(e) >= pending_pointer_q);
    end
    pending_found = pending_ready != '0;
    pending_slot = (pending_upper != '0) ? first_slot(pending_upper) : first_slot(pending_ready);

    pending_first = pending_count >= (SLOT_WIDTH+1)'(PENDING / 2);
    choose_pending = 1'b0;
    choose_writeback = 1'b0;
    choose_load = 1'b0;
    if (pending_first && pending_found) begin
      choose_pending = 1'b1;
    end else if (writeback_wanted != '0) begin
      choose_writeback = 1'b1;
    end else if (load_wanted != '0) begin
      choose_load = 1'b1;
    end else if (pending_found) begin
      choose_pending = 1'b1;
    end
  end

  // A load is dropped for a cycle when the event touches the working row it would replace.
  assign load_cancel = event_valid && class_event[load_class] && (event_loaded || event_claim);
  assign issue_load = choose_load && !load_cancel;
  assign issue_row = choose_load ? {load_class, load_line[load_class]} : pending_row_q[pending_slot];
  assign issue_direct = choose_pending && pending_fresh_q[pending_slot];
  assign issue_read = issue_load || (choose_pending && !pending_fresh_q[pending_slot]);

  // restart the row search on a newly loaded row
  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      restart[k] = class_claim[k] || (merge_loaded && (merge_class == 2'(k)));
    end
  end

  // update the working rows
  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      line_next[k] = line_q[k];
      loaded_next[k] = loaded_q[k];
      loading_next[k] = loading_q[k];
      flags_event[k] = flags_q[k];
      if (event_loaded && class_event[k]) begin
        flags_event[k] = (flags_q[k] & ~event_onehot) | (event_set ? event_onehot : '0);
      end
      flags_next[k] = flags_event[k];
      if (class_claim[k]) begin
        flags_next[k] = event_onehot;
        line_next[k] = event_line;
        loaded_next[k] = 1'b1;
      end
      if (merge_loaded && (merge_class == 2'(k))) begin
        flags_next[k] = merge_word;
        line_next[k] = merge_row_q[2:0];
        loaded_next[k] = 1'b1;
        loading_next[k] = 1'b0;
      end
      // A load replaces an empty working row, and an event to that row cancels the load, so
      // only the write-back has flags to drop.
      if (choose_writeback && (writeback_class == 2'(k))) begin
        flags_next[k] = '0;
        loaded_next[k] = 1'b0;
      end
      if (issue_load && (load_class == 2'(k))) begin
        loaded_next[k] = 1'b0;
        loading_next[k] = 1'b1;
      end
      swap_next[k] = (swap_q[k] || rotate[k]) && loaded_next[k] && !class_claim[k] && others_found[k];
    end
  end

  // Work out which rows will hold a queue to grant, with the plan in flight hidden. Each term is
  // formed in parallel and picked like the next working row, to keep the event off the OR tree.
  always_comb begin
    found_merge = (merge_word & ~((mask_valid && (mask_class == merge_class) && (mask_qid[9:7] == merge_row_q[2:0]))
                                  ? mask_onehot : '0)) != '0;
    for (int k = 0; k < CLASSES; k++) begin
      apply_next[k] = mask_valid && (mask_class == 2'(k)) && (line_next[k] == mask_qid[9:7]);
      found_kept[k] = (flags_q[k] & ~(plan_in_row[k] ? mask_onehot : '0)) != '0;
      found_other[k] = (flags_q[k] & ~event_onehot & ~(plan_in_row[k] ? mask_onehot : '0)) != '0;
      found_event[k] = found_other[k] || (event_set && !(plan_in_row[k] && (mask_qid[6:2] == event_bit)));
      found_next[k] = (event_loaded && class_event[k]) ? found_event[k] : found_kept[k];
      if (class_claim[k]) begin
        found_next[k] = !mask_event;
      end
      if (merge_loaded && (merge_class == 2'(k))) begin
        found_next[k] = found_merge;
      end
      if (choose_writeback && (writeback_class == 2'(k))) begin
        found_next[k] = 1'b0;
      end
    end
  end

  // update the summaries and fresh rows
  always_comb begin
    summary_next = summary_q;
    fresh_next = fresh_q;
    if (event_insert && !event_summary) begin
      summary_next[event_row] = 1'b1;
      fresh_next[event_row] = 1'b1;
    end
    if (merge_write) begin
      summary_next[merge_row_q] = merge_word != '0;
      fresh_next[merge_row_q] = 1'b0;
    end
    if (choose_writeback) begin
      summary_next[{writeback_class, line_q[writeback_class]}] = 1'b1;
      fresh_next[{writeback_class, line_q[writeback_class]}] = 1'b0;
    end
    // an empty working row leaves its macro word stale, so its summary is cleared
    if (issue_load && loaded_q[load_class]) begin
      summary_next[{load_class, line_q[load_class]}] = 1'b0;
    end
    if (event_claim && loaded_q[event_class]) begin
      summary_next[{event_class, line_q[event_class]}] = 1'b0;
    end
  end

  // retire merged updates and store the new one
  always_comb begin
    pending_valid_next = pending_valid_q & ~merge_take_q;
    for (int e = 0; e < PENDING; e++) begin
      pending_row_next[e] = pending_row_q[e];
      pending_bit_next[e] = pending_bit_q[e];
    end
    pending_value_next = pending_value_q;
    pending_fresh_next = pending_fresh_q;
    if (event_insert) begin
      if (pending_hit) begin
        pending_value_next[pending_hit_slot] = event_set;
      end else begin
        pending_valid_next[pending_free_slot] = 1'b1;
        pending_row_next[pending_free_slot] = event_row;
        pending_bit_next[pending_free_slot] = event_bit;
        pending_value_next[pending_free_slot] = event_set;
        pending_fresh_next[pending_free_slot] = !event_summary || event_fresh;
      end
    end
  end

  // find the pending updates of the row that merges next
  always_comb begin
    merge_valid_next = capture_valid_q || issue_direct;
    merge_row_next = capture_valid_q ? capture_row_q : pending_row_q[pending_slot];
    // the updates merged now belong to another row, and a new update may join this one
    for (int e = 0; e < PENDING; e++) begin
      merge_take_next[e] = merge_valid_next
                           && ((pending_valid_q[e] && (pending_row_q[e] == merge_row_next))
                               || (event_insert && !pending_hit && (pending_free_slot == SLOT_WIDTH'(e))
                                   && (event_row == merge_row_next)));
    end
  end

  // drive the macro: sweep, due write, write-back, then a read
  always_comb begin
    macro_enable_next = 1'b0;
    macro_write_next = 1'b0;
    macro_row_next = issue_row;
    macro_data_next = merge_word;
    if (sweep_active) begin
      macro_enable_next = sweep_row[ROW_WIDTH-1:FLAG_ROW_WIDTH] == '0;
      macro_write_next = 1'b1;
      macro_row_next = sweep_row[FLAG_ROW_WIDTH-1:0];
      macro_data_next = '0;
    end else if (merge_write) begin
      macro_enable_next = 1'b1;
      macro_write_next = 1'b1;
      macro_row_next = merge_row_q;
      macro_data_next = merge_word;
    end else if (choose_writeback) begin
      macro_enable_next = 1'b1;
      macro_write_next = 1'b1;
      macro_row_next = {writeback_class, line_q[writeback_class]};
      macro_data_next = flags_event[writeback_class];
    end else if (issue_read) begin
      macro_enable_next = 1'b1;
      macro_row_next = issue_row;
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < CLASSES; k++) begin
        flags_q[k] <= '0;
        line_q[k] <= '0;
      end
      loaded_q <= '0;
      loading_q <= '0;
      swap_q <= '0;
      load_pointer_q <= '0;
      summary_q <= '0;
      fresh_q <= '0;
      pending_valid_q <= '0;
      pending_pointer_q <= '0;
      macro_enable_q <= 1'b0;
      macro_write_q <= 1'b0;
      access_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
      merge_valid_q <= 1'b0;
      merge_take_q <= '0;
      apply_q <= '0;
      found_q <= '0;
    end else begin
      for (int k = 0; k < CLASSES; k++) begin
        flags_q[k] <= flags_next[k];
        line_q[k] <= line_next[k];
      end
      loaded_q <= loaded_next;
      loading_q <= loading_next;
      swap_q <= swap_next;
      if (issue_load) begin
        load_pointer_q <= load_class + 2'd1;
      end
      summary_q <= summary_next;
      fresh_q <= fresh_next;
      pending_valid_q <= pending_valid_next;
      if (choose_pending) begin
        pending_pointer_q <= pending_slot + SLOT_WIDTH'(1);
      end
      macro_enable_q <= macro_enable_next;
      macro_write_q <= macro_write_next;
      access_valid_q <= issue_read;
      capture_valid_q <= access_valid_q;
      merge_valid_q <= merge_valid_next;
      merge_take_q <= merge_take_next;
      apply_q <= apply_next;
      found_q <= found_next;
    end
  end

  // data registers
  always_ff @(posedge clk) begin
    for (int e = 0; e < PENDING; e++) begin
      pending_row_q[e] <= pending_row_next[e];
      pending_bit_q[e] <= pending_bit_next[e];
    end
    pending_value_q <= pending_value_next;
    pending_fresh_q <= pending_fresh_next;
    macro_row_q <= macro_row_next;
    macro_data_q <= macro_data_next;
    read_data_q <= read_data;
    access_load_q <= issue_load;
    access_row_q <= issue_row;
    capture_load_q <= access_load_q;
    capture_row_q <= access_row_q;
    merge_load_q <= capture_valid_q && capture_load_q;
    merge_fresh_q <= !capture_valid_q;
    merge_row_q <= merge_row_next;
  end

  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      flags[k*FLAG_BITS +: FLAG_BITS] = flags_q[k];
      loaded_row[k*3 +: 3] = line_q[k];
    end
  end

  // A class also waits while a load is in flight or while none of its rows is loaded and some hold
  // flags. A set event of the class then takes no fast grant past the queues of those rows.
  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      swap_wait[k] = swap_q[k] || loading_q[k] || (!loaded_q[k] && (summary_q[k*LINES +: LINES] != '0));
    end
  end

  assign mask_apply = apply_q;
  assign found = found_q;

  // first candidate after the last position, else the first one
  function automatic logic [2:0] next_line(input logic [LINES-1:0] candidates, input logic [2:0] last);
    logic [LINES-1:0] upper;
    for (int i = 0; i < LINES; i++) begin
      upper[i] = candidates[i] && (3'(i) > last);
    end
    next_line = (upper != '0) ? first_line(upper) : first_line(candidates);
  endfunction

  function automatic logic [2:0] first_line(input logic [LINES-1:0] candidates);
    first_line = '0;
    for (int i = LINES - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        first_line = 3'(i);
      end
    end
  endfunction

  function automatic logic [SLOT_WIDTH-1:0] first_slot(input logic [PENDING-1:0] candidates);
    first_slot = '0;
    for (int i = PENDING - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        first_slot = SLOT_WIDTH'(i);
      end
    end
  endfunction

  // check the storage invariants
  logic [PENDING-1:0] pending_unique;
  logic [PENDING-1:0] pending_placed;
  logic [CLASSES-1:0] loading_consistent;
  logic [PENDING-1:0] merge_take_check;
  logic [CLASSES-1:0] found_check;

  always_comb begin
    for (int e = 0; e < PENDING; e++) begin
      pending_unique[e] = 1'b1;
      for (int f = 0; f < PENDING; f++) begin
        if ((f != e) && pending_valid_q[e] && pending_valid_q[f]
            && (pending_row_q[e] == pending_row_q[f]) && (pending_bit_q[e] == pending_bit_q[f])) begin
          pending_unique[e] = 1'b0;
        end
      end
      pending_placed[e] = !pending_valid_q[e]
                          || (summary_q[pending_row_q[e]]
                              && (pending_fresh_q[e] == fresh_q[pending_row_q[e]])
                              && !(loaded_q[pending_row_q[e][4:3]] && (line_q[pending_row_q[e][4:3]] == pending_row_q[e][2:0])));
    end
    for (int k = 0; k < CLASSES; k++) begin
      found_check[k] = found_next[k] == ((flags_next[k] & ~(apply_next[k] ? mask_onehot : '0)) != '0);
    end
    for (int e = 0; e < PENDING; e++) begin
      merge_take_check[e] = merge_valid_q && pending_valid_q[e] && (pending_row_q[e] == merge_row_q);
    end
    for (int k = 0; k < CLASSES; k++) begin
      loading_consistent[k] = loading_q[k] == ((access_valid_q && access_load_q && (access_row_q[4:3] == 2'(k)))
                                               || (capture_valid_q && capture_load_q && (capture_row_q[4:3] == 2'(k)))
                                               || (merge_valid_q && merge_load_q && (merge_row_q[4:3] == 2'(k))));
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(event_insert && !pending_hit && !pending_free_found));
      assert (!event_valid || (event_qid[1:0] == 2'(BANK)));
      assert (!mask_valid || (mask_qid[1:0] == 2'(BANK)));
      assert (!(event_loaded && event_merge));
      assert (!(merge_valid_q && merge_load_q && loaded_q[merge_class]));
      assert (!(merge_valid_q && !summary_q[merge_row_q]));
      assert (!(merge_valid_q && merge_fresh_q && !fresh_q[merge_row_q]));
      assert (!(access_valid_q && (fresh_q[access_row_q] || !summary_q[access_row_q])));
      assert (!(access_valid_q && capture_valid_q && (access_row_q == capture_row_q)));
      assert (!(access_valid_q && merge_valid_q && (access_row_q == merge_row_q)));
      assert (!(capture_valid_q && merge_valid_q && (capture_row_q == merge_row_q)));
      assert (!(sweep_active && (event_valid || access_valid_q || capture_valid_q || merge_valid_q)));
      assert (!(sweep_active && (choose_pending || choose_writeback || choose_load)));
      assert (pending_unique == '1);
      assert (merge_take_q == merge_take_check);
      assert (found_check == '1);
      assert (pending_placed == '1);
      assert (loading_consistent == '1);
      assert ((loading_q & loaded_q) == '0);
      assert (!(issue_load && (flags_event[load_class] != '0)));
      assert (!(event_merge && !event_summary));
    end
  end

endmodule
