// Release record file, two records to a row

module sqf_rf_records (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_row,
  input  logic        write_high,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data
);

  logic [63:0] write_mask;

  assign write_mask = write_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_row),
    .wdata_in  ({write_data, write_data}),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_row),
    .rdata_out (read_data)
  );

endmodule
