// Doorbell coalescer

module sqf_coalescer
  import sqf_pkg::*;
#(
  parameter int SLOTS = 64
) (
  input  logic                  clk,
  input  logic                  reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  sweep_active,

  // doorbells
  input  logic                  db_valid,
  output logic                  db_ready,
  input  logic [QID_WIDTH-1:0]  db_qid,
  input  logic [TAIL_WIDTH-1:0] db_tail,

  // drain to the queue state
  output logic                  drain_valid,
  output logic [QID_WIDTH-1:0]  drain_qid,
  output logic [TAIL_WIDTH-1:0] drain_tail,
  input  logic                  drain_accept,

  output logic [7:0]            coalescer_count
);

  // doorbell input register
  logic                  input_valid;
  logic [QID_WIDTH-1:0]  input_qid;
  logic [TAIL_WIDTH-1:0] input_tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= db_valid & db_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_qid <= db_qid;
    input_tail <= db_tail;
  end

  // slots in arrival order
  // The slots form a ring with one-hot pointers. At most one valid slot holds
  // a given qid, which keeps the merge free of any priority. A doorbell that
  // meets its slot as that slot drains takes a new slot, and the invariant
  // still holds after the cycle because the old slot leaves.
  logic [SLOTS-1:0]                 slot_valid;
  logic [SLOTS-1:0][QID_WIDTH-1:0]  slot_qid;
  logic [SLOTS-1:0][TAIL_WIDTH-1:0] slot_tail;
  logic [SLOTS-1:0]                 write_pointer;
  logic [SLOTS-1:0]                 read_pointer;
  logic [SLOTS-1:0]                 next_pointer;
  logic [7:0]                       count;

  assign next_pointer = {read_pointer[SLOTS-2:0], read_pointer[SLOTS-1]};

  // compare the doorbell against every slot
  logic [SLOTS-1:0] hit;
  logic             other_hit;
  logic             head_hit;
  logic             pop;
  logic             merge_any;
  logic             append;
  logic [SLOTS-1:0] slot_load;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      hit[i] = slot_valid[i] & (slot_qid[i] == input_qid);
    end
  end

  // Take the head's hit from the drain register, so the late drain_accept
  // meets only the last gate before the merge decision.
  assign other_hit = |(hit & ~read_pointer);
  assign head_hit = drain_valid & (drain_qid == input_qid);
  assign pop = drain_valid & drain_accept;
  assign merge_any = other_hit | (head_hit & ~pop);
  assign append = input_valid & ~merge_any;

  // Load every doorbell into the free slot at write_pointer as well, and let
  // only append mark it valid, so the load enables stay off the wide OR. A
  // load into the head in its pop cycle is harmless because the head leaves.
  assign slot_load = {SLOTS{input_valid}} & (write_pointer | hit);

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_load[i]) begin
        slot_qid[i] <= input_qid;
        slot_tail[i] <= input_tail;
      end
    end
  end

  // mark slots, move the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      write_pointer <= SLOTS'(1);
      read_pointer <= SLOTS'(1);
    end else begin
      slot_valid <= (slot_valid & ~(read_pointer & {SLOTS{pop}})) | (write_pointer & {SLOTS{append}});
      if (append) begin
        write_pointer <= {write_pointer[SLOTS-2:0], write_pointer[SLOTS-1]};
      end
      if (pop) begin
        read_pointer <= next_pointer;
      end
    end
  end

  // count occupied slots
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (append & ~pop) begin
      count <= count + 8'd1;
    end else if (pop & ~append) begin
      count <= count - 8'd1;
    end
  end

  assign coalescer_count = count;

  // select the slot behind the head
  logic [QID_WIDTH-1:0]  next_qid;
  logic [TAIL_WIDTH-1:0] next_tail;
  logic                  next_valid;
  logic                  next_written;

  always_comb begin
    next_qid = '0;
    next_tail = '0;
    for (int i = 0; i < SLOTS; i++) begin
      next_qid = next_qid | (slot_qid[i] & {QID_WIDTH{next_pointer[i]}});
      next_tail = next_tail | (slot_tail[i] & {TAIL_WIDTH{next_pointer[i]}});
    end
  end

  // With the head as the only valid slot, write_pointer sits right behind it
  // and a doorbell in the pop cycle always appends there.
  assign next_valid = |(slot_valid & next_pointer) | (input_valid & |(write_pointer & next_pointer));
  assign next_written = input_valid & |((write_pointer | hit) & next_pointer);

  // load the head copy
  logic                  drain_load_input;
  logic [QID_WIDTH-1:0]  drain_qid_next;
  logic [TAIL_WIDTH-1:0] drain_tail_next;

  assign drain_load_input = pop ? next_written : (input_valid & (head_hit | ~drain_valid));

  always_comb begin
    if (drain_load_input) begin
      drain_qid_next = input_qid;
      drain_tail_next = input_tail;
    end else if (pop) begin
      drain_qid_next = next_qid;
      drain_tail_next = next_tail;
    end else begin
      drain_qid_next = drain_qid;
      drain_tail_next = drain_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
    end else if (pop) begin
      drain_valid <= next_valid;
    end else begin
      drain_valid <= drain_valid | input_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_qid <= drain_qid_next;
    drain_tail <= drain_tail_next;
  end

  // raise db_ready with two slots to spare
  // The bound counts the doorbell in the input register as a new slot. The
  // ready_hold flop keeps db_ready low in the first cycle after reset, before
  // sweep_active may have risen.
  logic space;
  logic ready_hold;

  always_comb begin
    case ({input_valid, pop})
      2'b10: space = count <= 8'(SLOTS - 3);
      2'b01: space = count <= 8'(SLOTS - 1);
      default: space = count <= 8'(SLOTS - 2);
    endcase
  end

  always_ff @(posedge clk) begin
    ready_hold <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      db_ready <= 1'b0;
    end else begin
      db_ready <= space & ~sweep_active & ~ready_hold;
    end
  end

endmodule
