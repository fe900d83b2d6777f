// Completion write path

module sqf_completion
  import sqf_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        sweep_active,

  // completion port
  input  logic                        cpl_valid,
  input  logic [TAG_WIDTH-1:0]        cpl_tag,
  input  logic [BEAT_WIDTH-1:0]       cpl_beat,
  input  logic [BEAT_DATA_WIDTH-1:0]  cpl_data,

  // tag lookup
  output logic [TAGS-1:0]             beat_select,
  output logic [TAG_WIDTH-1:0]        beat_tag,
  output logic [BEAT_WIDTH-1:0]       beat_index,
  input  logic                        beat_known,
  input  logic [BUFFER_ROW_WIDTH-1:0] beat_row,

  // buffer write
  output logic                        buffer_write,
  output logic [BUFFER_ROW_WIDTH-1:0] buffer_write_row,
  output logic                        buffer_write_high,
  output logic [BEAT_DATA_WIDTH-1:0]  buffer_write_data,

  // row state
  output logic [BUFFER_ROWS-1:0]      row_complete,
  input  logic                        row_release,
  input  logic [BUFFER_ROW_WIDTH-1:0] release_row,

  output logic                        drop_tag
);

  // port registers
  logic                       port_valid;
  logic [TAG_WIDTH-1:0]       port_tag;
  logic [BEAT_WIDTH-1:0]      port_beat;
  logic [BEAT_DATA_WIDTH-1:0] port_data;

  always_ff @(posedge clk) begin
    port_valid <= cpl_valid;
    port_tag <= cpl_tag;
    port_beat <= cpl_beat;
    port_data <= cpl_data;
  end

  // ignore beats sampled during reset or the sweep
  logic accepting;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepting <= 1'b0;
    end else begin
      accepting <= !sweep_active;
    end
  end

  logic beat_valid;

  assign beat_valid = port_valid && accepting;
  assign beat_tag = port_tag;
  assign beat_index = port_beat;

  // decode the tag for the one-hot reads of the tag table
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      beat_select[tag] = beat_valid && port_tag == TAG_WIDTH'(tag);
    end
  end

  // buffer write register
  // A beat that did not lead to a buffer write is counted as dropped one cycle later, so that the
  // counter's input comes from registers and not from the tag lookup.
  logic beat_looked_up;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write <= 1'b0;
      beat_looked_up <= 1'b0;
      drop_tag <= 1'b0;
    end else begin
      buffer_write <= beat_known;
      beat_looked_up <= beat_valid;
      drop_tag <= beat_looked_up && !buffer_write;
    end
  end

  logic data_clk;

  sqf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    buffer_write_row <= beat_row;
    buffer_write_high <= beat_index[0];
    buffer_write_data <= port_data;
  end

  // half-row valid flags, set with the macro write
  logic [BUFFER_ROWS-1:0] low_valid;
  logic [BUFFER_ROWS-1:0] high_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      low_valid <= '0;
      high_valid <= '0;
    end else begin
      for (int row = 0; row < BUFFER_ROWS; row++) begin
        if (row_release && release_row == BUFFER_ROW_WIDTH'(row)) begin
          low_valid[row] <= 1'b0;
          high_valid[row] <= 1'b0;
        end else if (buffer_write && buffer_write_row == BUFFER_ROW_WIDTH'(row)) begin
          if (buffer_write_high) begin
            high_valid[row] <= 1'b1;
          end else begin
            low_valid[row] <= 1'b1;
          end
        end
      end
    end
  end

  assign row_complete = low_valid & high_valid;

endmodule
