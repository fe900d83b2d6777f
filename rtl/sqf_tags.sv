// Read tag table

module sqf_tags
  import sqf_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // free list
  output logic                        tag_available,
  output logic [TAG_WIDTH-1:0]        tag_next,
  input  logic                        tag_take,
  input  logic [BUFFER_ROW_WIDTH-1:0] tag_take_row,
  input  logic [LEN_WIDTH-1:0]        tag_take_len,

  // beat lookup
  input  logic                        beat_valid,
  input  logic [TAG_WIDTH-1:0]        beat_tag,
  input  logic [BEAT_WIDTH-1:0]       beat_index,
  output logic                        beat_known,
  output logic [BUFFER_ROW_WIDTH-1:0] beat_row
);

  logic [TAGS-1:0]                       busy;
  logic [TAGS-1:0][BUFFER_ROW_WIDTH-1:0] first_row;
  logic [TAGS-1:0][LEN_WIDTH-1:0]        length;
  logic [TAGS-1:0][BEAT_WIDTH-1:0]       beats_left;

  // find the lowest free tag
  logic [TAGS-1:0] free;
  logic [TAGS-1:0] free_at_or_below;
  logic [TAGS-1:0] take_select;

  assign free = ~busy;

  always_comb begin
    free_at_or_below = free;
    for (int level = 0; level < TAG_WIDTH; level++) begin
      free_at_or_below = free_at_or_below | (free_at_or_below << (1 << level));
    end
  end

  assign take_select = free & ~(free_at_or_below << 1);
  assign tag_available = free_at_or_below[TAGS-1];

  always_comb begin
    tag_next = '0;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (take_select[tag]) begin
        tag_next = tag_next | TAG_WIDTH'(tag);
      end
    end
  end

  // match a beat against the tags in flight
  logic [LEN_WIDTH-1:0] beat_entry;
  logic [TAGS-1:0]      beat_hit;

  assign beat_entry = beat_index[BEAT_WIDTH-1:1];

  // the half is for the buffer write only
  logic unused_beat_half;

  assign unused_beat_half = beat_index[0];

  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      beat_hit[tag] = beat_valid && beat_tag == TAG_WIDTH'(tag) && busy[tag] && beat_entry <= length[tag];
    end
  end

  assign beat_known = |beat_hit;
  assign beat_row = first_row[beat_tag] + BUFFER_ROW_WIDTH'(beat_entry);

  // take a tag at issue, free it with its last beat
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
    end else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (tag_take && take_select[tag]) begin
          busy[tag] <= 1'b1;
        end else if (beat_hit[tag] && beats_left[tag] == '0) begin
          busy[tag] <= 1'b0;
        end
      end
    end
  end

  // count the beats still expected, less one
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_take && take_select[tag]) begin
        first_row[tag] <= tag_take_row;
        length[tag] <= tag_take_len;
        beats_left[tag] <= {tag_take_len, 1'b1};
      end else if (beat_hit[tag]) begin
        beats_left[tag] <= beats_left[tag] - 1'b1;
      end
    end
  end

endmodule
