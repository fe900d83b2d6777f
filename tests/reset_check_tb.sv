// Four-state reset check
`timescale 1ns / 1ps

module reset_check_tb;

  // FULL clocks
  localparam realtime CLK_A_PERIOD = 1.111;
  localparam realtime CLK_B_PERIOD = 2.222;
  localparam realtime CLK_FAB_PERIOD = 1.0;
  localparam realtime PCLK_PERIOD = 10.0;

  // Resets are held 200 ns, at least four cycles of every clock. After a reset rises, each domain
  // gets a bounded number of its own cycles before its outputs must be known: two synchronizer
  // stages, and for clk_core also the leg enable, the gate, a second synchronizer, the 8-cycle hold
  // count and the register that drives core_reset, each rounded up.
  localparam realtime RESET_TIME = 200.3;
  localparam int CORE_SETTLE = 64;
  localparam int FAB_SETTLE = 16;
  localparam int APB_SETTLE = 8;
  localparam int LEG_B_SETTLE = 16;

  // The core sweep ends 256 to 320 clk_core cycles after rst_core_n rises; the check runs well past it.
  localparam int CORE_RUN = 640;

  // ports
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_fab = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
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
  wire [12:0]  scan_out;

  // Every input other than the clocks, resets and the APB select is held at zero.
  sqf dut (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_fab        (clk_fab),
    .pclk           (pclk),
    .clk_core_north (clk_core_north),
    .clk_core_south (clk_core_south),
    .rst_core_n     (rst_core_n),
    .rst_fab_n      (rst_fab_n),
    .rst_apb_n      (rst_apb_n),
    .pm_low_req     (1'b0),
    .pm_low_ack     (pm_low_ack),
    .db_valid       (1'b0),
    .db_ready       (db_ready),
    .db_qid         ('0),
    .db_tail        ('0),
    .rd_valid       (rd_valid),
    .rd_ready       (1'b0),
    .rd_addr        (rd_addr),
    .rd_len         (rd_len),
    .rd_tag         (rd_tag),
    .rd_func        (rd_func),
    .cpl_valid      (1'b0),
    .cpl_tag        ('0),
    .cpl_beat       ('0),
    .cpl_data       ('0),
    .ent_valid      (ent_valid),
    .ent_ready      (1'b0),
    .ent_data       (ent_data),
    .ent_qid        (ent_qid),
    .hd_valid       (hd_valid),
    .hd_qid         (hd_qid),
    .hd_head        (hd_head),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     ('0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .fab_in_data    ('0),
    .fab_in_ctl     ('0),
    .fab_out_data   (fab_out_data),
    .fab_out_ctl    (fab_out_ctl),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // clocks, unrelated phases
  initial begin
    #0.137;
    forever #(CLK_A_PERIOD / 2) clk_a = ~clk_a;
  end
  initial begin
    #0.421;
    forever #(CLK_B_PERIOD / 2) clk_b = ~clk_b;
  end
  initial begin
    #0.289;
    forever #(CLK_FAB_PERIOD / 2) clk_fab = ~clk_fab;
  end
  initial begin
    #1.733;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Control outputs must be known in every sample; data outputs only while their valid is high.
  localparam int CONTROLS = 23;
  string names [$] = {
    "db_ready", "rd_valid", "ent_valid", "hd_valid", "clk_core_north", "clk_core_south",
    "apb_pready", "apb_pslverr", "pm_low_ack", "fab_out_ctl",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
    "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]",
    "scan_out[12]",
    "rd_addr, rd_len, rd_tag, rd_func while rd_valid", "ent_data, ent_qid while ent_valid",
    "hd_qid, hd_head while hd_valid", "apb_prdata while apb_pready"
  };
  int samples [$];
  int unknowns [$];
  realtime first_unknown [$];

  // Record one sample of an output.
  function automatic void sample(string name, bit unknown);
    int slot;
    slot = -1;
    foreach (names[index]) begin
      if (names[index] == name) slot = index;
    end
    if (slot < 0) $fatal(1, "Reset: no output named %s", name);
    samples[slot]++;
    if (unknown) begin
      if (unknowns[slot] == 0) first_unknown[slot] = $realtime;
      unknowns[slot]++;
    end
  endfunction

  // checking windows, one for each clock
  bit in_reset = 1'b1;
  bit core_checked = 1'b0;
  bit fab_checked = 1'b0;
  bit apb_checked = 1'b0;
  bit leg_b_checked = 1'b0;

  // clk_core runs from clk_a in FULL, so clk_core ports are sampled at the falling edge of clk_a.
  always @(negedge clk_a) begin
    if (core_checked) begin
      sample("db_ready", $isunknown(db_ready));
      sample("rd_valid", $isunknown(rd_valid));
      sample("ent_valid", $isunknown(ent_valid));
      sample("hd_valid", $isunknown(hd_valid));
      for (int chain = 0; chain < 8; chain++) begin
        sample($sformatf("scan_out[%0d]", chain), $isunknown(scan_out[chain]));
      end
      sample("scan_out[11]", $isunknown(scan_out[11]));
      if (rd_valid === 1'b1) begin
        sample("rd_addr, rd_len, rd_tag, rd_func while rd_valid", $isunknown({rd_addr, rd_len, rd_tag, rd_func}));
      end
      if (ent_valid === 1'b1) begin
        sample("ent_data, ent_qid while ent_valid", $isunknown({ent_data, ent_qid}));
      end
      if (hd_valid === 1'b1) begin
        sample("hd_qid, hd_head while hd_valid", $isunknown({hd_qid, hd_head}));
      end
    end
  end

  // forwarded clocks in both phases of clk_a
  always @(clk_a) begin
    #0.2;
    if (core_checked) begin
      sample("clk_core_north", $isunknown(clk_core_north));
      sample("clk_core_south", $isunknown(clk_core_south));
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      sample("apb_pready", $isunknown(apb_pready));
      sample("apb_pslverr", $isunknown(apb_pslverr));
      sample("scan_out[10]", $isunknown(scan_out[10]));
      if (apb_pready === 1'b1) begin
        sample("apb_prdata while apb_pready", $isunknown(apb_prdata));
      end
    end
  end

  always @(negedge clk_fab) begin
    if (fab_checked) begin
      sample("fab_out_ctl", $isunknown(fab_out_ctl));
      sample("scan_out[8]", $isunknown(scan_out[8]));
      sample("scan_out[9]", $isunknown(scan_out[9]));
    end
  end

  always @(negedge clk_b) begin
    if (leg_b_checked) begin
      sample("pm_low_ack", $isunknown(pm_low_ack));
      sample("scan_out[12]", $isunknown(scan_out[12]));
    end
  end

  // signs of life
  int core_cycles = 0;
  int db_ready_rise = -1;
  int north_edges = 0;

  always @(posedge clk_a) begin
    if (!in_reset) begin
      core_cycles++;
      if (db_ready === 1'b1 && db_ready_rise < 0) db_ready_rise = core_cycles;
    end
  end

  always @(posedge clk_core_north) begin
    if (core_checked) north_edges++;
  end

  // sequence
  initial begin
    string label;
    int failed;
    logic [31:0] id;
    bit id_read;

    if (!$value$plusargs("label=%s", label)) label = "design";
    foreach (names[index]) begin
      samples.push_back(0);
      unknowns.push_back(0);
      first_unknown.push_back(0.0);
    end
    $display("Reset: %s, resets asserted for %0.1f ns", label, RESET_TIME);
    #RESET_TIME;

    // release the resets
    rst_apb_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_core_n = 1'b1;
    in_reset = 1'b0;
    $display("Reset: resets released at %0.1f ns", $realtime);

    // open each domain's window after its bound
    fork
      begin
        repeat (CORE_SETTLE) @(posedge clk_a);
        core_checked = 1'b1;
        $display("Reset: clk_core ports checked from %0.1f ns", $realtime);
      end
      begin
        repeat (FAB_SETTLE) @(posedge clk_fab);
        fab_checked = 1'b1;
      end
      begin
        repeat (APB_SETTLE) @(posedge pclk);
        apb_checked = 1'b1;
      end
      begin
        repeat (LEG_B_SETTLE) @(posedge clk_b);
        leg_b_checked = 1'b1;
      end
    join
    repeat (CORE_RUN - CORE_SETTLE) @(posedge clk_a);

    // read the ID register once, so that the pclk side is seen answering
    id_read = 1'b0;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_paddr = 12'h000;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 8; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        id = apb_prdata;
        id_read = 1'b1;
        break;
      end
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge pclk);

    // report
    failed = 0;
    $display("Reset: %-48s  %7s  %7s  %13s  %s", "output", "samples", "unknown", "first unknown", "result");
    foreach (names[index]) begin
      string first_text;
      first_text = "-";
      if (unknowns[index]) first_text = $sformatf("%0.3f ns", first_unknown[index]);
      $display("Reset: %-48s  %7d  %7d  %13s  %s", names[index], samples[index], unknowns[index],
               first_text, unknowns[index] ? "FAIL" : "pass");
      if (unknowns[index]) failed++;
      if (index < CONTROLS && samples[index] == 0) begin
        $display("Reset: %s was never sampled", names[index]);
        failed++;
      end
    end
    if (db_ready_rise < 0) begin
      $display("Reset: db_ready never rose within %0d clk_a cycles of the reset", CORE_RUN);
      failed++;
    end else begin
      $display("Reset: db_ready rose %0d clk_a cycles after rst_core_n rose", db_ready_rise);
    end
    if (north_edges == 0) begin
      $display("Reset: clk_core_north never toggled in the window");
      failed++;
    end
    if (!id_read || id !== 32'h5351_4601) begin
      $display("Reset: the ID read returned %h (answered %0d)", id, id_read);
      failed++;
    end else begin
      $display("Reset: the ID read returned %h", id);
    end
    if (failed) begin
      $display("RESET CHECK FAIL: %s, %0d findings", label, failed);
      $fatal(1);
    end
    $display("RESET CHECK PASS: %s", label);
    $finish;
  end

endmodule
