// Arbiter row search

module sqf_arbiter_search (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] request,
  input  logic        restart,
  input  logic        advance,
  output logic [4:0]  index,
  output logic        finished
);

  // A pointer of 32 follows a grant on flag 31 and keeps no request above it.
  logic [5:0]  pointer_q;
  logic        advanced_q;
  logic [31:0] upper;
  logic        upper_found;
  logic [4:0]  upper_index;
  logic [4:0]  lowest_index;
  logic        lowest_found;

  // keep requests at or above the pointer
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      upper[i] = request[i] && (6'(i) >= pointer_q);
    end
  end

  // search both vectors in parallel
  sqf_arbiter_first u_upper (
    .bits  (upper),
    .found (upper_found),
    .index (upper_index)
  );

  sqf_arbiter_first u_lowest (
    .bits  (request),
    .found (lowest_found),
    .index (lowest_index)
  );

  assign index = upper_found ? upper_index : lowest_index;

  // The row's turn ends with the grant of its last request. That shows a cycle later as no request
  // at or above the pointer, and the plan of that grant keeps the bank from granting meanwhile.
  assign finished = advanced_q && !upper_found;

  // move past the granted queue
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      pointer_q <= '0;
      advanced_q <= 1'b0;
    end else begin
      advanced_q <= advance;
      if (advance) begin
        pointer_q <= {1'b0, index} + 6'd1;
      end
    end
  end

  // check that a grant comes from a row with a request
  always @(posedge clk) begin
    if (!reset) begin
      assert (!advance || lowest_found);
    end
  end

endmodule
