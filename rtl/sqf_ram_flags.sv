// Non-empty flag memory, one bank

module sqf_ram_flags (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  row,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [45:0] macro_read_data;

  // bits 45:32 are written zero and never read
  fakeram_32x46 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(row),
    .wd_in  ({14'd0, write_data}),
    .rd_out (macro_read_data)
  );

  assign read_data = macro_read_data[31:0];

endmodule
