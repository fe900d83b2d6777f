// Queue state memory, one bank

module sqf_ram_state (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  fakeram7_256x34 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(row),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
