// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 13;
  localparam int MARGIN = 128;
  localparam realtime PERIOD = 10.0;

  // ports
  logic        clk = 1'b0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;
  wire         clk_core_north;
  wire         clk_core_south;
  wire         pm_low_ack;
  wire         db_ready;
  wire         rd_valid;
  wire [51:6]  rd_addr;
  wire [2:0]   rd_len;
  wire [5:0]   rd_tag;
  wire [7:0]   rd_func;
  wire         ent_valid;
  wire [511:0] ent_data;
  wire [9:0]   ent_qid;
  wire         hd_valid;
  wire [9:0]   hd_qid;
  wire [15:0]  hd_head;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [511:0] fab_out_data;
  wire [39:0]  fab_out_ctl;

  // Functional inputs stay unknown, so that the shift cannot depend on them. Every clock port runs
  // the 100 MHz shift clock in phase, and the resets stay asserted: no flip-flop has an
  // asynchronous reset, and each synchronous reset acts on the functional input that scan_en
  // deselects.
  sqf dut (
    .clk_a          (clk),
    .clk_b          (clk),
    .clk_fab        (clk),
    .pclk           (clk),
    .clk_core_north (clk_core_north),
    .clk_core_south (clk_core_south),
    .rst_core_n     (1'b0),
    .rst_fab_n      (1'b0),
    .rst_apb_n      (1'b0),
    .pm_low_req     (1'b0),
    .pm_low_ack     (pm_low_ack),
    .db_valid       (1'bx),
    .db_ready       (db_ready),
    .db_qid         ('x),
    .db_tail        ('x),
    .rd_valid       (rd_valid),
    .rd_ready       (1'bx),
    .rd_addr        (rd_addr),
    .rd_len         (rd_len),
    .rd_tag         (rd_tag),
    .rd_func        (rd_func),
    .cpl_valid      (1'bx),
    .cpl_tag        ('x),
    .cpl_beat       ('x),
    .cpl_data       ('x),
    .ent_valid      (ent_valid),
    .ent_ready      (1'bx),
    .ent_data       (ent_data),
    .ent_qid        (ent_qid),
    .hd_valid       (hd_valid),
    .hd_qid         (hd_qid),
    .hd_head        (hd_head),
    .apb_psel       (1'bx),
    .apb_penable    (1'bx),
    .apb_pwrite     (1'bx),
    .apb_paddr      ('x),
    .apb_pwdata     ('x),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .fab_in_data    ('x),
    .fab_in_ctl     ('x),
    .fab_out_data   (fab_out_data),
    .fab_out_ctl    (fab_out_ctl),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // chain table from the database
  int length [CHAINS];
  bit inverted [CHAINS];
  string first [CHAINS];
  string last [CHAINS];

  // Read one row for each chain: index, length, 1 when inverting, first and last flip-flop.
  task automatic read_chains(string path);
    string line;
    int file;
    int rows;
    int index;
    int chain_length;
    int chain_inverted;
    string chain_first;
    string chain_last;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "Scan: cannot open %s", path);
    end
    rows = 0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d %s %s", index, chain_length, chain_inverted, chain_first, chain_last) != 5) begin
        $fatal(1, "Scan: unreadable line in %s: %s", path, line);
      end
      if (index < 0 || index >= CHAINS || chain_length < 1) begin
        $fatal(1, "Scan: bad row in %s: %s", path, line);
      end
      length[index] = chain_length;
      inverted[index] = chain_inverted[0];
      first[index] = chain_first;
      last[index] = chain_last;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $fatal(1, "Scan: %s has %0d chains, not %0d", path, rows, CHAINS);
    end
  endtask

  // shift and compare
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_error [CHAINS];

  // Find the length and polarity that explain a chain's output, trying lengths that leave at least
  // half of MARGIN bits to compare.
  function automatic string measure(int chain, int cycles);
    string found;
    int fitting;
    found = "";
    fitting = 0;
    for (int trial = 1; trial <= cycles - MARGIN / 2; trial++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits;
        int start;
        fits = 1'b1;
        start = trial > length[chain] ? trial : length[chain];
        for (int cycle = start; cycle < cycles && fits; cycle++) begin
          logic [CHAINS-1:0] word;
          logic [CHAINS-1:0] out;
          word = sent[cycle - trial];
          out = seen[cycle];
          if (out[chain] !== (word[chain] ^ polarity[0])) fits = 1'b0;
        end
        if (fits) begin
          found = {found, $sformatf(", length %0d ", trial), polarity ? "inverting" : "non-inverting"};
          fitting++;
        end
      end
    end
    if (fitting == 0) return "no length and polarity";
    return found.substr(2, found.len() - 1);
  endfunction

  initial begin
    string path;
    int unsigned seed;
    int unsigned state;
    int cycles;
    int longest;
    int failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "Scan: no +chains=FILE");
    end
    read_chains(path);
    if (!$value$plusargs("seed=%d", seed) || seed == 0) begin
      seed = 1;
    end
    state = seed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
    end
    cycles = longest + MARGIN;
    $display("Scan: shifting %0d cycles through %0d chains, seed %0d", cycles, CHAINS, seed);

    // start at a falling edge
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // drive a new bit into every chain after the falling edge
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      sent.push_back(state[CHAINS-1:0]);
      scan_in = state[CHAINS-1:0];

      // Sample just before the rising edge. After `cycle` rising edges the last stage of a chain of
      // length L holds the bit driven L cycles ago.
      #(PERIOD / 2 - 1.0);
      seen.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic [CHAINS-1:0] word;
          logic expected;
          word = sent[cycle - length[chain]];
          expected = word[chain] ^ inverted[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
      end
      @(negedge clk);
      if (cycle % 256 == 255) begin
        $display("Scan: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // report
    failed = 0;
    $display("Scan: chain  length  polarity       checked  mismatches  unknown  first error  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      string error_text;
      pass = checked[chain] > 0 && mismatches[chain] == 0 && unknowns[chain] == 0;
      error_text = "-";
      if (first_error[chain] >= 0) error_text = $sformatf("cycle %0d", first_error[chain]);
      $display("Scan: %5d  %6d  %-13s  %7d  %10d  %7d  %11s  %s", chain, length[chain],
               inverted[chain] ? "inverting" : "non-inverting", checked[chain], mismatches[chain],
               unknowns[chain], error_text, pass ? "pass" : "FAIL");
      if (!pass) begin
        $display("Scan:        chain %0d runs from %s to %s", chain, first[chain], last[chain]);
        $display("Scan:        chain %0d behaves as %s", chain, measure(chain, cycles));
        failed++;
      end
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
