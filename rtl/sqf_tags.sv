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
  input  logic [TAGS-1:0]             beat_select,
  input  logic [TAG_WIDTH-1:0]        beat_tag,
  input  logic [BEAT_WIDTH-1:0]       beat_index,
  output logic                        beat_known,
  output logic [BUFFER_ROW_WIDTH-1:0] beat_row
);

  localparam int GROUPS = 8;
  localparam int GROUP_SIZE = TAGS / GROUPS;

  logic [TAGS-1:0]                       busy;
  logic [TAGS-1:0][BUFFER_ROW_WIDTH-1:0] first_row;
  logic [TAGS-1:0][LEN_WIDTH-1:0]        length;
  logic [TAGS-1:0][BEAT_WIDTH-1:0]       beats_left;

  // lowest set bit of a tag vector, in groups of eight
  function automatic logic [TAG_WIDTH:0] lowest(logic [TAGS-1:0] vector);
    logic [GROUPS-1:0]      group_any;
    logic [GROUPS-1:0][2:0] group_low;
    logic [2:0]             group;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |vector[GROUP_SIZE*g +: GROUP_SIZE];
      group_low[g] = '0;
      for (int member = GROUP_SIZE - 1; member >= 0; member--) begin
        if (vector[GROUP_SIZE*g + member]) begin
          group_low[g] = 3'(member);
        end
      end
    end
    group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    return {|group_any, group, group_low[group]};
  endfunction

  // read the beat's tag entry
  // beat_select is the one-hot decode of the beat's tag, so every read below is an AND-OR.
  logic [TAGS-1:0]             one_left;
  logic                        selected_busy;
  logic                        selected_last;
  logic [LEN_WIDTH-1:0]        selected_length;
  logic [BUFFER_ROW_WIDTH-1:0] selected_row;
  logic [LEN_WIDTH-1:0]        beat_entry;
  logic                        freeing;
  logic [TAGS-1:0]             beat_hit;
  logic [TAGS-1:0]             beat_last;

  assign beat_entry = beat_index[BEAT_WIDTH-1:1];

  always_comb begin
    selected_length = '0;
    selected_row = '0;
    for (int tag = 0; tag < TAGS; tag++) begin
      one_left[tag] = beats_left[tag] == '0;
      selected_length = selected_length | (beat_select[tag] ? length[tag] : '0);
      selected_row = selected_row | (beat_select[tag] ? first_row[tag] : '0);
    end
  end

  assign selected_busy = (beat_select & busy) != '0;
  assign selected_last = (beat_select & one_left) != '0;
  assign beat_known = selected_busy && beat_entry <= selected_length;
  assign beat_row = selected_row + BUFFER_ROW_WIDTH'(beat_entry);
  assign freeing = beat_known && selected_last;

  // The counters decide their hits on their own, to keep beat_known off their enables.
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      beat_hit[tag] = beat_select[tag] && busy[tag] && beat_entry <= length[tag];
      beat_last[tag] = beat_hit[tag] && one_left[tag];
    end
  end

  // the half is for the buffer write only
  logic unused_beat_half;

  assign unused_beat_half = beat_index[0];

  // free tags, one cycle ahead
  // The search registers the lowest free tag and the lowest but one. A tag freed by this cycle's beat
  // is registered apart, with whether it lies below each of them, and the choice is made after the
  // registers. A take is registered and only chooses between the two candidates, so tag_take reaches
  // no search logic. The tag taken in the previous cycle turns busy at the end of this one, and its
  // table entry is written with it.
  logic                        take_previous;
  logic [TAG_WIDTH-1:0]        taken_tag;
  logic [BUFFER_ROW_WIDTH-1:0] write_row;
  logic [LEN_WIDTH-1:0]        write_len;
  logic                        first_found;
  logic [TAG_WIDTH-1:0]        first_found_tag;
  logic                        second_found;
  logic [TAG_WIDTH-1:0]        second_found_tag;
  logic                        freed;
  logic [TAG_WIDTH-1:0]        freed_tag;
  logic                        freed_first;
  logic                        freed_second;
  logic [TAG_WIDTH-1:0]        first_tag;
  logic [TAG_WIDTH-1:0]        second_tag;

  assign first_tag = freed_first ? freed_tag : first_found_tag;
  assign second_tag = freed_second ? freed_tag : second_found_tag;
  assign tag_available = freed || (take_previous ? second_found : first_found);
  assign tag_next = take_previous ? second_tag : first_tag;

  // search the tags free after this cycle, with and without tag_next
  logic [TAGS-1:0]    taken_select;
  logic [TAGS-1:0]    next_select;
  logic [TAGS-1:0]    free_after;
  logic [TAGS-1:0]    free_other;
  logic [TAG_WIDTH:0] first_search;
  logic [TAG_WIDTH:0] second_search;
  logic [TAGS-1:0]    none_below_first;
  logic [TAGS-1:0]    none_below_second;

  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      taken_select[tag] = take_previous && taken_tag == TAG_WIDTH'(tag);
      next_select[tag] = tag_next == TAG_WIDTH'(tag);
    end
  end

  assign free_after = ~busy & ~taken_select;
  assign free_other = free_after & ~next_select;
  assign first_search = lowest(free_after);
  assign second_search = lowest(free_other);

  // A freed tag wins when no free tag lies below it. The test is made for every tag from registers
  // and read out with the beat's select, so that beat_known comes last.
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      none_below_first[tag] = (free_after & ((TAGS'(1) << tag) - 1'b1)) == '0;
      none_below_second[tag] = (free_other & ((TAGS'(1) << tag) - 1'b1)) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      take_previous <= 1'b0;
      first_found <= 1'b1;
      first_found_tag <= '0;
      second_found <= 1'b1;
      second_found_tag <= TAG_WIDTH'(1);
      freed <= 1'b0;
      freed_first <= 1'b0;
      freed_second <= 1'b0;
    end else begin
      take_previous <= tag_take;
      first_found <= first_search[TAG_WIDTH];
      first_found_tag <= first_search[TAG_WIDTH-1:0];
      second_found <= second_search[TAG_WIDTH];
      second_found_tag <= second_search[TAG_WIDTH-1:0];
      freed <= freeing;
      freed_first <= beat_known && (beat_select & one_left & none_below_first) != '0;
      freed_second <= beat_known && (beat_select & one_left & none_below_second) != '0;
    end
  end

  always_ff @(posedge clk) begin
    taken_tag <= tag_next;
    freed_tag <= beat_tag;
    write_row <= tag_take_row;
    write_len <= tag_take_len;
  end

  // mark a tag busy one cycle after its take, free it with its last beat
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
    end else begin
      busy <= taken_select | (busy & ~beat_last);
    end
  end

  // write the table entry, count the beats still expected less one
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < TAGS; tag++) begin
      if (taken_select[tag]) begin
        first_row[tag] <= write_row;
        length[tag] <= write_len;
        beats_left[tag] <= {write_len, 1'b1};
      end else if (beat_hit[tag]) begin
        beats_left[tag] <= beats_left[tag] - 1'b1;
      end
    end
  end

endmodule
