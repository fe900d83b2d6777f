// Lowest set bit of 32

module sqf_arbiter_first (
  input  logic [31:0] bits,
  output logic        found,
  output logic [4:0]  index
);

  logic [15:0]      found_2;
  logic [15:0]      index_2;
  logic [7:0]       found_4;
  logic [7:0][1:0]  index_4;
  logic [3:0]       found_8;
  logic [3:0][2:0]  index_8;
  logic [1:0]       found_16;
  logic [1:0][3:0]  index_16;

  // combine halves level by level, the lower half wins
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      found_2[n] = bits[2*n] || bits[2*n+1];
      index_2[n] = !bits[2*n];
    end

    for (int n = 0; n < 8; n++) begin
      found_4[n] = found_2[2*n] || found_2[2*n+1];
      index_4[n] = found_2[2*n] ? {1'b0, index_2[2*n]} : {1'b1, index_2[2*n+1]};
    end

    for (int n = 0; n < 4; n++) begin
      found_8[n] = found_4[2*n] || found_4[2*n+1];
      index_8[n] = found_4[2*n] ? {1'b0, index_4[2*n]} : {1'b1, index_4[2*n+1]};
    end

    for (int n = 0; n < 2; n++) begin
      found_16[n] = found_8[2*n] || found_8[2*n+1];
      index_16[n] = found_8[2*n] ? {1'b0, index_8[2*n]} : {1'b1, index_8[2*n+1]};
    end

    found = found_16[0] || found_16[1];
    index = found_16[0] ? {1'b0, index_16[0]} : {1'b1, index_16[1]};
  end

endmodule
