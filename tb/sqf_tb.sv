// Wuppertal-SQF top-level testbench

module sqf_tb;
  import sqf_pkg::*;
  import sqf_reference_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COMMAND = 12'h004;
  localparam logic [11:0] REG_QID = 12'h008;
  localparam logic [11:0] REG_BASE_LOW = 12'h00C;
  localparam logic [11:0] REG_BASE_HIGH = 12'h010;
  localparam logic [11:0] REG_SIZE = 12'h014;
  localparam logic [11:0] REG_FUNC_CLASS = 12'h018;
  localparam logic [11:0] REG_WEIGHTS = 12'h01C;
  localparam logic [11:0] REG_RESULT0 = 12'h020;
  localparam logic [11:0] REG_RESULT1 = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h5351_4601;

  // clock source rules for clk_core_north
  localparam int SOURCE_ANY = 0;
  localparam int SOURCE_A = 1;
  localparam int SOURCE_B = 2;

  // clocks
  logic    clk_a = 0;
  logic    clk_b = 0;
  logic    clk_fab = 0;
  logic    pclk = 0;
  bit      clk_a_run = 1;
  bit      clk_a_stopped = 0;
  realtime clk_a_high = 0.556;
  realtime clk_a_low = 0.555;
  realtime clk_a_rise_time = -1.0;
  realtime clk_a_fall_time = -1.0;
  realtime clk_a_next_toggle = -1.0;
  realtime clk_b_rise_time = -1.0;
  realtime clk_b_fall_time = -1.0;
  realtime clk_b_next_toggle = -1.0;
  real     clk_b_period_ns = 2.222;
  real     clk_b_start_ns = 0.7;
  int      clk_b_ppm = 300;
  bit      clk_b_set = 0;
  longint  clk_a_cycles = 0;

  // resets and power management
  logic rst_core_n = 0;
  logic rst_apb_n = 0;
  logic rst_fab_n;
  logic pm_low_req = 0;
  logic pm_low_ack;
  logic test_mode = 0;

  // block ports
  logic                         clk_core_north;
  logic                         clk_core_south;
  logic                         db_valid;
  logic                         db_ready;
  logic [QID_WIDTH-1:0]         db_qid;
  logic [TAIL_WIDTH-1:0]        db_tail;
  logic                         rd_valid;
  logic                         rd_ready;
  logic [51:6]                  rd_addr;
  logic [LEN_WIDTH-1:0]         rd_len;
  logic [TAG_WIDTH-1:0]         rd_tag;
  logic [FUNC_WIDTH-1:0]        rd_func;
  logic                         cpl_valid;
  logic [TAG_WIDTH-1:0]         cpl_tag;
  logic [BEAT_WIDTH-1:0]        cpl_beat;
  logic [BEAT_DATA_WIDTH-1:0]   cpl_data;
  logic                         ent_valid;
  logic                         ent_ready;
  logic [ENTRY_WIDTH-1:0]       ent_data;
  logic [QID_WIDTH-1:0]         ent_qid;
  logic                         hd_valid;
  logic [QID_WIDTH-1:0]         hd_qid;
  logic [TAIL_WIDTH-1:0]        hd_head;
  logic                         apb_psel;
  logic                         apb_penable;
  logic                         apb_pwrite;
  logic [11:0]                  apb_paddr;
  logic [31:0]                  apb_pwdata;
  logic [31:0]                  apb_prdata;
  logic                         apb_pready;
  logic                         apb_pslverr;
  logic [FABRIC_DATA_WIDTH-1:0] fab_in_data;
  logic [FABRIC_CTL_WIDTH-1:0]  fab_in_ctl;
  logic [FABRIC_DATA_WIDTH-1:0] fab_out_data;
  logic [FABRIC_CTL_WIDTH-1:0]  fab_out_ctl;
  logic [SCAN_CHAINS-1:0]       scan_out;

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
    .pm_low_req     (pm_low_req),
    .pm_low_ack     (pm_low_ack),
    .db_valid       (db_valid),
    .db_ready       (db_ready),
    .db_qid         (db_qid),
    .db_tail        (db_tail),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_addr        (rd_addr),
    .rd_len         (rd_len),
    .rd_tag         (rd_tag),
    .rd_func        (rd_func),
    .cpl_valid      (cpl_valid),
    .cpl_tag        (cpl_tag),
    .cpl_beat       (cpl_beat),
    .cpl_data       (cpl_data),
    .ent_valid      (ent_valid),
    .ent_ready      (ent_ready),
    .ent_data       (ent_data),
    .ent_qid        (ent_qid),
    .hd_valid       (hd_valid),
    .hd_qid         (hd_qid),
    .hd_head        (hd_head),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .fab_in_data    (fab_in_data),
    .fab_in_ctl     (fab_in_ctl),
    .fab_out_data   (fab_out_data),
    .fab_out_ctl    (fab_out_ctl),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // neighbours on the north edge
  sqf_host u_host (
    .clk       (clk_core_north),
    .db_valid  (db_valid),
    .db_ready  (db_ready),
    .db_qid    (db_qid),
    .db_tail   (db_tail),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_addr   (rd_addr),
    .rd_len    (rd_len),
    .rd_tag    (rd_tag),
    .rd_func   (rd_func),
    .cpl_valid (cpl_valid),
    .cpl_tag   (cpl_tag),
    .cpl_beat  (cpl_beat),
    .cpl_data  (cpl_data)
  );

  // neighbours on the south edge
  sqf_command_processor u_processor (
    .clk       (clk_core_south),
    .ent_valid (ent_valid),
    .ent_ready (ent_ready),
    .ent_data  (ent_data),
    .ent_qid   (ent_qid),
    .hd_valid  (hd_valid),
    .hd_qid    (hd_qid),
    .hd_head   (hd_head)
  );

  sqf_apb_master u_apb (
    .pclk        (pclk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // buffer fabric on the west and east edges
  sqf_fabric_monitor u_fabric (
    .clk          (clk_fab),
    .rst_n        (rst_fab_n),
    .fab_in_data  (fab_in_data),
    .fab_in_ctl   (fab_in_ctl),
    .fab_out_data (fab_out_data),
    .fab_out_ctl  (fab_out_ctl)
  );

  // clk_a, the core PLL; it stops only after a whole low phase
  initial begin
    #0.3ns;
    forever begin
      if (!clk_a_run) begin
        clk_a_stopped = 1;
        clk_a_next_toggle = -1.0;
        wait (clk_a_run);
        clk_a_stopped = 0;

        // restart at a random phase, as a PLL that locks again has no relation to its stop
        clk_a_next_toggle = $realtime + real'($urandom_range(1, 1111)) / 1000.0;
        #(clk_a_next_toggle - $realtime);
      end
      clk_a_rise_time = $realtime;
      clk_a = 1;
      clk_a_cycles++;
      clk_a_next_toggle = $realtime + clk_a_high;
      #(clk_a_high);
      clk_a_fall_time = $realtime;
      clk_a = 0;
      clk_a_next_toggle = $realtime + clk_a_low;
      #(clk_a_low);
    end
  end

  // clk_b, the always-on PLL, free-running at a small frequency offset from half of clk_a. Edges are
  // placed on an ideal grid and rounded to the picosecond, so the offset does not vanish in rounding.
  initial begin
    real next_edge;
    wait (clk_b_set);
    next_edge = clk_b_start_ns;
    forever begin
      clk_b_next_toggle = next_edge;
      #(next_edge - $realtime);
      clk_b_rise_time = $realtime;
      clk_b = 1;
      next_edge += clk_b_period_ns / 2.0;
      clk_b_next_toggle = next_edge;
      #(next_edge - $realtime);
      clk_b_fall_time = $realtime;
      clk_b = 0;
      next_edge += clk_b_period_ns / 2.0;
    end
  end

  initial begin
    #0.21ns;
    forever begin
      clk_fab = 1;
      #0.5ns;
      clk_fab = 0;
      #0.5ns;
    end
  end

  initial begin
    #1.7ns;
    forever begin
      pclk = 1;
      #5ns;
      pclk = 0;
      #5ns;
    end
  end

  // forwarded clocks: phases, source and cycle count
  bit      phase_watch = 0;
  bit      source_watch = 0;
  int      source_rule = SOURCE_A;
  int      core_phase_min = 1000000;
  int      phase_limit = 555;
  int      short_phases = 0;
  realtime north_edge_time = -1.0;
  realtime south_edge_time = -1.0;
  bit      core_from_a = 0;
  bit      core_from_b = 0;
  int      core_high_source = SOURCE_ANY;
  realtime core_rise_time = -1.0;
  int      legs_overlapped = 0;
  bit      ack_at_last_edge = 0;

  // source changes: the new leg may start only after the old leg's enable has passed the new
  // leg's two-stage synchronizer, its enable register and its clock gate, so clk_core stays low
  // for at least three periods of the new source
  bit      gap_watch = 0;
  bit      withdraw_watch = 0;
  int      last_rise_source = SOURCE_ANY;
  realtime last_rise_time = -1.0;
  int      switch_gap_min_ps = 1000000;
  int      switches_seen = 0;
  int      withdraw_changes = 0;

  // check every high and low phase of a forwarded clock
  function automatic void phase_check(string name, logic level, ref realtime last);
    int    phase;
    string kind;
    if (phase_watch && last >= 0.0) begin
      phase = $rtoi(($realtime - last) * 1000.0 + 0.5);
      if (phase < core_phase_min) begin
        core_phase_min = phase;
      end
      if (phase < phase_limit) begin
        short_phases++;
        kind = (level === 1'b1) ? "low" : "high";
        fail($sformatf("%s %s phase of %0d ps from %.3f to %.3f ns, shorter than clk_a's %0d ps", name, kind,
                       phase, last, $realtime, phase_limit));
      end
    end
    last = $realtime;
  endfunction

  always @(clk_core_south) begin
    phase_check("clk_core_south", clk_core_south, south_edge_time);
  end

  always @(clk_core_north) begin
    realtime now;
    int      source;
    int      gap;
    int      gap_limit;
    bit      fall_a;
    bit      fall_b;
    string   fall_source;
    now = $realtime;
    phase_check("clk_core_north", clk_core_north, north_edge_time);
    if (clk_core_north === 1'b1) begin
      cycle++;
      core_from_a = (now == clk_a_rise_time);
      core_from_b = (now == clk_b_rise_time);
      core_high_source = (core_from_a == core_from_b) ? SOURCE_ANY : core_from_a ? SOURCE_A : SOURCE_B;
      core_rise_time = now;
      if (source_watch) begin
        if (!core_from_a && !core_from_b) begin
          fail("clk_core_north rises with neither clk_a nor clk_b");
        end else if (source_rule == SOURCE_A && !core_from_a) begin
          fail("clk_core_north follows clk_b where clk_a is the source");
        end else if (source_rule == SOURCE_B && !core_from_b) begin
          fail("clk_core_north follows clk_a where clk_b is the source");
        end
        if (ack_at_last_edge && pm_low_ack === 1'b1 && !core_from_b) begin
          fail("pm_low_ack is high while clk_b does not drive clk_core");
        end
      end
      if (core_from_a != core_from_b) begin
        source = core_from_a ? SOURCE_A : SOURCE_B;
        if (gap_watch && last_rise_source != SOURCE_ANY && source != last_rise_source) begin
          gap = $rtoi((now - last_rise_time) * 1000.0 + 0.5);
          gap_limit = $rtoi(3000.0 * ((source == SOURCE_A) ? clk_a_high + clk_a_low : clk_b_period_ns));
          if (withdraw_watch) begin
            withdraw_changes++;
          end else begin
            switches_seen++;
          end
          if (gap < switch_gap_min_ps) begin
            switch_gap_min_ps = gap;
          end
          if (gap < gap_limit) begin
            fail($sformatf("clk_core_north changes to clk_%s only %0d ps after its last clk_%s edge, less than %0d ps",
                           (source == SOURCE_A) ? "a" : "b", gap, (source == SOURCE_A) ? "b" : "a", gap_limit));
          end
        end
        last_rise_source = source;
        last_rise_time = now;
      end
      ack_at_last_edge = (pm_low_ack === 1'b1);
    end else if (source_watch && core_high_source != SOURCE_ANY) begin

      // A high phase that ends on the other clock's edge was held up by the other leg.
      fall_a = (now == clk_a_fall_time);
      fall_b = (now == clk_b_fall_time);
      if ((core_high_source == SOURCE_A && !fall_a) || (core_high_source == SOURCE_B && !fall_b)) begin
        legs_overlapped++;
        fall_source = fall_a ? "clk_a" : fall_b ? "clk_b" : "neither clock";
        fail($sformatf("clk_core_north rises with clk_%s at %.3f ns and falls with %s at %.3f ns, both clock legs on",
                       (core_high_source == SOURCE_A) ? "a" : "b", core_rise_time, fall_source, now));
      end
    end
  end

  // pm_low_ack must stay low while nothing asks for LOW
  bit ack_watch = 0;
  bit ack_low_rule = 1;

  always @(posedge clk_b) begin
    if (ack_watch && ack_low_rule && pm_low_ack !== 1'b0) begin
      fail("pm_low_ack is high although pm_low_req is low");
    end
  end

  // Once risen, pm_low_ack stays high until pm_low_req falls. The block sees the request through a
  // two-flop synchronizer on clk_b, so a fall of the acknowledge counts as an answer to a fall of the
  // request up to three clk_b periods earlier. A rise after the request has fallen is counted.
  realtime request_rise_time = -1.0;
  realtime ack_rise_time = -1.0;
  int      acks_after_withdrawal = 0;

  always @(posedge pm_low_req) begin
    request_rise_time = $realtime;
  end

  always @(posedge pm_low_ack) begin
    ack_rise_time = $realtime;
    if (ack_watch && pm_low_req !== 1'b1) begin
      acks_after_withdrawal++;
    end
  end

  always @(negedge pm_low_ack) begin
    if (ack_watch && pm_low_req === 1'b1 && request_rise_time < ack_rise_time
        && $realtime - request_rise_time > 3.0 * clk_b_period_ns) begin
      fail($sformatf("pm_low_ack rose at %.3f ns and fell at %.3f ns while pm_low_req stayed high from %.3f ns",
                     ack_rise_time, $realtime, request_rise_time));
    end
  end

  // outputs stay quiet from a core reset until the sweep ends
  bit     quiet_watch = 0;
  int     quiet_skip = 0;
  bit     reset_released = 0;
  bit     ready_fell = 0;
  bit     sweep_upper_check = 1;
  longint release_cycle = 0;
  longint sweep_cycles = -1;

  initial begin
    forever begin
      @(posedge clk_core_north);
      #50ps;
      quiet_step();
    end
  end

  function automatic void quiet_step();
    if (!quiet_watch) begin
      return;
    end
    if (quiet_skip > 0) begin
      quiet_skip--;
      return;
    end
    if (!db_ready) begin
      ready_fell = 1;
    end else if (reset_released && ready_fell) begin
      quiet_watch = 0;
      ports_open = 1;
      sweep_cycles = cycle - release_cycle;
      note($sformatf("sweep over, db_ready high %0d cycles after rst_core_n rose", sweep_cycles));
      if (sweep_cycles < 256) begin
        fail($sformatf("db_ready high %0d cycles after the core reset, before a 256-cycle sweep", sweep_cycles));
      end
      if (sweep_upper_check && sweep_cycles > 320) begin
        fail($sformatf("db_ready high only %0d cycles after the core reset", sweep_cycles));
      end
      return;
    end else begin
      fail("db_ready high during a core reset");
      ready_fell = 1;
    end
    if (rd_valid !== 1'b0 || ent_valid !== 1'b0 || hd_valid !== 1'b0) begin
      fail($sformatf("valid output during a core reset or sweep (rd %b ent %b hd %b)", rd_valid, ent_valid, hd_valid));
    end
  endfunction

  // run settings
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 1.111;
  longint watchdog_ns = 200000;
  longint next_page = 40'h9C_3A50_0000;

  // reads by which a queue may miss an equal share in the arbiter_rows test
  localparam int ARBITER_SHARE_TOLERANCE = 3;

  // length of the flag flood
  localparam int FLOOD_CYCLES = 1500;
  bit     test_start = 0;

  // watchdog
  initial begin
    #1ns;
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    finish_test();
  end

  initial begin
    forever begin
      #1us;
      if (errors > 20) begin
        finish_test();
      end
    end
  end

  task automatic finish_test();
    $display("FIGURE core_phase_ps %0d", core_phase_min);
    if (switches_seen > 0) begin
      $display("clock source changes %0d, shortest gap %0d ps", switches_seen, switch_gap_min_ps);
    end
    $display("entries %0d, reads %0d, head reports %0d, doorbells %0d, beats %0d, tags in flight at most %0d",
             entries_delivered, reads_issued, heads_reported, u_host.doorbells_accepted, u_host.beats_sent, tags_busy_peak);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core_north);
  endtask

  task automatic wait_entries(longint count, longint timeout_cycles);
    longint start;
    start = cycle;
    while (entries_delivered < count) begin
      wait_core(16);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("only %0d of %0d entries delivered after %0d cycles", entries_delivered, count, timeout_cycles));
        report_outstanding();
        finish_test();
      end
    end
  endtask

  // wait for the sweep that follows a core reset
  task automatic wait_sweep(int timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (quiet_watch && $realtime < limit) begin
      #10ns;
    end
    if (quiet_watch) begin
      fail("db_ready never rose after the core reset");
      finish_test();
    end
  endtask

  // stop new traffic and wait until every rung entry has been read, delivered and reported
  task automatic drain(longint timeout_cycles);
    longint start;
    u_host.traffic = 0;
    start = cycle;
    while (!(u_host.idle() && quiet())) begin
      wait_core(16);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("traffic did not drain in %0d cycles", timeout_cycles));
        report_outstanding();
        finish_test();
      end
    end
  endtask

  // stop grants: hold rd_ready low and let a long queue fill the planner behind the held read
  task automatic hold_grants(int filler_qid, int filler_entries);
    u_host.read_ready_percent = 0;
    u_host.ring(filler_qid, filler_entries);
    wait_core(60);
    if (rd_valid !== 1'b1) begin
      fail("no read request waits while rd_ready is held low");
    end
  endtask

  // APB registers, with a copy of what was written
  logic [31:0] shadow [16];
  bit          shadow_valid [16];

  task automatic forget_shadow();
    for (int index = 0; index < 16; index++) begin
      shadow_valid[index] = 0;
    end
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    bit error;
    u_apb.write(address, data, error);
    if (error) begin
      fail($sformatf("APB write of %h to %h answered with an error", data, address));
    end
    shadow[address[5:2]] = data;
    shadow_valid[address[5:2]] = 1;
  endtask

  task automatic register_set(logic [11:0] address, logic [31:0] data);
    if (!(shadow_valid[address[5:2]] && shadow[address[5:2]] == data)) begin
      register_write(address, data);
    end
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    u_apb.read(address, data, error);
    if (error) begin
      fail($sformatf("APB read of %h answered with an error", address));
    end
  endtask

  task automatic register_expect(logic [11:0] address, logic [31:0] expected_value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (expected_value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected_value, mask));
    end
  endtask

  // the error bit of the last command; busy may still show the handshake returning to idle
  task automatic command_status_expect(bit error);
    register_expect(REG_COMMAND, {30'd0, error, 1'b0}, 32'hFFFF_FFFE);
  endtask

  task automatic command(logic [2:0] op, output bit error);
    u_apb.write(REG_COMMAND, {29'd0, op}, error);
  endtask

  task automatic command_expect(logic [2:0] op, bit expect_error, string what);
    bit error;
    command(op, error);
    if (error !== expect_error) begin
      fail($sformatf("%s: apb_pslverr %b, expected %b", what, error, expect_error));
    end
  endtask

  // load the queue registers for a CREATE and return the ring's page
  task automatic queue_registers(int qid, int size, int func, int class_code, output longint base_page);
    logic [11:0] addresses [5];
    logic [31:0] values [5];
    base_page = next_page;
    next_page += (size + PAGE_ENTRIES - 1) / PAGE_ENTRIES + 1;
    addresses = '{REG_QID, REG_BASE_LOW, REG_BASE_HIGH, REG_SIZE, REG_FUNC_CLASS};
    values = '{32'(qid), base_page[31:0], {24'd0, base_page[39:32]}, 32'(size - 1), {22'd0, class_code[1:0], func[7:0]}};
    for (int index = 0; index < 5; index++) begin
      register_set(addresses[index], values[index]);
    end
  endtask

  task automatic queue_create(int qid, int size, int func, int class_code, bit expect_error = 0);
    longint base_page;
    bit     error;
    queue_registers(qid, size, func, class_code, base_page);
    command(COMMAND_CREATE, error);
    if (error !== expect_error) begin
      fail($sformatf("CREATE of queue %0d: apb_pslverr %b, expected %b", qid, error, expect_error));
    end
    if (!error) begin
      void'(ring_create(qid, base_page, size, func, class_code));
    end
  endtask

  task automatic queue_delete(int qid, bit expect_error = 0);
    bit error;
    register_set(REG_QID, qid);
    command(COMMAND_DELETE, error);
    if (error !== expect_error) begin
      fail($sformatf("DELETE of queue %0d: apb_pslverr %b, expected %b", qid, error, expect_error));
    end
    if (!error) begin
      ring_delete(qid);
    end
  endtask

  task automatic results_read(output logic [31:0] result0, output logic [31:0] result1);
    logic [31:0] results [2];
    for (int index = 0; index < 2; index++) begin
      register_read(REG_RESULT0 + 12'(4 * index), results[index]);
    end
    result0 = results[0];
    result1 = results[1];
  endtask

  task automatic queue_read(int qid, output logic [31:0] result0, output logic [31:0] result1);
    register_set(REG_QID, qid);
    command_expect(COMMAND_READ_QUEUE, 0, $sformatf("READ_QUEUE of queue %0d", qid));
    results_read(result0, result1);
  endtask

  // READ_QUEUE against the model, once the queue is quiet
  task automatic queue_expect(int qid);
    logic [31:0] result0;
    logic [31:0] result1;
    logic [31:0] expect0;
    logic [31:0] expect1;
    int          id;
    queue_read(qid, result0, result1);
    id = queue_ring[qid];
    if (id < 0) begin
      return;
    end
    if (rings[id].live) begin
      expect0 = {rings[id].rung_tail[15:0], rings[id].fetch_head[15:0]};
      expect1 = {6'd0, rings[id].class_code[1:0], rings[id].func[7:0], 16'(rings[id].size - 1)};
      if (result0 !== expect0 || result1 !== expect1) begin
        fail($sformatf("READ_QUEUE of queue %0d gives %h %h, expected %h %h", qid, result1, result0, expect1, expect0));
      end
    end else if (result1[15:0] !== 16'd0) begin
      fail($sformatf("READ_QUEUE of deleted or stopped queue %0d gives size %0d", qid, result1[15:0]));
    end
  endtask

  task automatic status_read(output logic [31:0] result0, output logic [31:0] result1);
    command_expect(COMMAND_READ_STATUS, 0, "READ_STATUS");
    results_read(result0, result1);
  endtask

  // READ_STATUS against the model's counters
  task automatic status_expect();
    logic [31:0] result0;
    logic [31:0] result1;
    status_read(result0, result1);
    if (result0 !== {16'(expected_drop_tag), 16'(expected_drop_doorbell)}) begin
      fail($sformatf("READ_STATUS drops: tag %0d doorbell %0d, expected %0d and %0d",
                     result0[31:16], result0[15:0], expected_drop_tag, expected_drop_doorbell));
    end
    if (result1[31] !== expected_stopped || result1[30:10] !== '0
        || (expected_stopped && result1[9:0] !== 10'(expected_stopped_qid))) begin
      fail($sformatf("READ_STATUS stopped %b queue %0d, expected %b queue %0d",
                     result1[31], result1[9:0], expected_stopped, expected_stopped_qid));
    end
  endtask

  task automatic weights_set(int weight_high, int weight_medium, int weight_low);
    register_set(REG_WEIGHTS, {8'd0, weight_low[7:0], weight_medium[7:0], weight_high[7:0]});
    command_expect(COMMAND_SET_WEIGHTS, 0, "SET_WEIGHTS");
  endtask

  // distinct random queue numbers, apart from the admin queue and those a test keeps for itself
  bit reserved [QUEUES];

  task automatic pick_queues(int count, int bank, ref int qids [$]);
    int qid;
    bit taken [QUEUES];
    foreach (qids[index]) begin
      taken[qids[index]] = 1;
    end
    while (count > 0) begin
      qid = $urandom_range(QUEUES - 1);
      if (bank >= 0) begin
        qid = {qid[9:2], bank[1:0]};
      end
      if (!taken[qid] && !reserved[qid] && qid != 0) begin
        taken[qid] = 1;
        qids.push_back(qid);
        count--;
      end
    end
  endtask

  // create queues for traffic, with mixed sizes, classes and depths
  task automatic traffic_queues(int qids [$], int depth_max);
    int sizes [6] = '{32, 48, 64, 100, 128, 256};
    foreach (qids[index]) begin
      queue_create(qids[index], sizes[$urandom_range(5)], $urandom_range(255), $urandom_range(3));
      u_host.traffic_queues.push_back(qids[index]);
      u_host.depth[qids[index]] = 1 + $urandom_range(depth_max - 1);
    end
  endtask

  // power-up: every reset asserted, then released in turn
  task automatic power_on(bit low_start);
    ports_open = 0;
    core_reset();
    model_start();
    forget_shadow();
    for (int qid = 0; qid < QUEUES; qid++) begin
      reserved[qid] = 0;
    end
    pm_low_req = low_start;
    clk_a_run = !low_start;
    rst_core_n = 0;
    rst_apb_n = 0;
    quiet_watch = 1;
    quiet_skip = 4;
    reset_released = 0;
    ready_fell = 0;
    source_rule = low_start ? SOURCE_ANY : SOURCE_A;
    ack_low_rule = !low_start;
    gap_watch = 0;
    last_rise_source = SOURCE_ANY;
    #15ns;
    phase_watch = 1;
    source_watch = 1;
    ack_watch = 1;
    #5ns;
    u_fabric.reset_request = 0;
    #10ns;
    rst_core_n = 1;
    reset_released = 1;
    release_cycle = cycle;
    #30ns;
    rst_apb_n = 1;
    if (!low_start) begin
      wait_sweep(2000);
    end
  endtask

  // a core reset in mid-traffic, with a doorbell and a queue command in the first cycle after it
  // hold_ns: how long rst_core_n is held. stop_clk_a_ps: if not negative, the core PLL stops that long
  // after rst_core_n falls, during the reset or after its release.
  task automatic core_reset_in_traffic(int doorbell_qid, int create_qid, int hold_ns = 20,
                                       longint stop_clk_a_ps = -1);
    longint base_page;
    bit     error;

    // prepare a CREATE that the sweep must refuse
    queue_registers(create_qid, 64, 8'h3C, CLASS_HIGH, base_page);

    // assert in mid-traffic; the PCIe controller drops its reads
    @(posedge clk_a);
    #0.3ns;
    note("rst_core_n asserted");
    u_host.stop_doorbells();
    u_host.serve = 0;
    u_host.drop_reads();
    u_host.hold_check = 0;
    u_processor.hold_check = 0;
    quiet_watch = 1;
    quiet_skip = 4;
    reset_released = 0;
    ready_fell = 0;
    rst_core_n = 0;
    if (stop_clk_a_ps >= 0) begin
      fork
        begin
          #(stop_clk_a_ps * 1ps);
          clk_a_run = 0;
          note($sformatf("core PLL stopped %0d ps after rst_core_n fell", stop_clk_a_ps));
        end
      join_none
    end
    #(hold_ns * 1ns);

    // release, with a doorbell and beats waiting at the ports
    core_reset();
    u_processor.forget_held();
    u_host.ring_tail(doorbell_qid, 5);
    u_host.junk_beats = 1;
    rst_core_n = 1;
    reset_released = 1;
    release_cycle = cycle;
    note("rst_core_n released");
    fork
      begin
        command(COMMAND_CREATE, error);
        if (!error) begin
          fail("CREATE during the sweep was accepted");
        end
      end
      begin
        wait_core(200);
        u_host.junk_beats = 0;
      end
    join
    wait_sweep(3000);

    // first command after the sweep
    command(COMMAND_CREATE, error);
    if (error) begin
      fail("CREATE right after the sweep answered with an error");
    end else begin
      void'(ring_create(create_qid, base_page, 64, 8'h3C, CLASS_HIGH));
    end
    wait_core(32);
    if (u_host.doorbells.size() != 0 || db_valid) begin
      fail("doorbell waiting since the core reset was not taken after the sweep");
    end
    u_host.serve = 1;
    u_host.hold_check = 1;
    u_processor.hold_check = 1;
    status_expect();
  endtask

  // true in a time step in which clk_a or clk_b has an edge
  function automatic bit clock_edge_now();
    longint now_ps;
    realtime toggles [4];
    now_ps = longint'($rtoi($realtime * 1000.0 + 0.5));
    toggles = '{clk_a_rise_time > clk_a_fall_time ? clk_a_rise_time : clk_a_fall_time, clk_a_next_toggle,
                clk_b_rise_time > clk_b_fall_time ? clk_b_rise_time : clk_b_fall_time, clk_b_next_toggle};
    foreach (toggles[index]) begin
      if (toggles[index] >= 0.0 && longint'($rtoi(toggles[index] * 1000.0 + 0.5)) == now_ps) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // change pm_low_req after a delay, moved off any clock edge by a picosecond at a time
  task automatic request_change(logic value, int delay_ps);
    #(delay_ps * 1ps);
    while (clock_edge_now()) begin
      #1ps;
    end
    pm_low_req = value;
  endtask

  // FULL to LOW: ask, wait for the acknowledge, then stop the core PLL
  task automatic go_low();
    realtime limit;
    gap_watch = 1;
    source_rule = SOURCE_ANY;
    ack_low_rule = 0;
    request_change(1, $urandom_range(1, 2222));
    limit = $realtime + 2000.0;
    while (pm_low_ack !== 1'b1 && $realtime < limit) begin
      #1ns;
    end
    if (pm_low_ack !== 1'b1) begin
      fail("pm_low_ack did not rise within 2 us of pm_low_req");
      finish_test();
    end
    source_rule = SOURCE_B;
    repeat ($urandom_range(10)) @(posedge clk_a);
    clk_a_run = 0;
    wait (clk_a_stopped);
  endtask

  // back on clk_a once pm_low_ack has fallen
  task automatic wait_full();
    realtime limit;
    int      edges;
    limit = $realtime + 2000.0;
    while (pm_low_ack !== 1'b0 && $realtime < limit) begin
      #1ns;
    end
    if (pm_low_ack !== 1'b0) begin
      fail("pm_low_ack did not fall within 2 us of pm_low_req falling");
      finish_test();
    end
    edges = 0;
    while (!core_from_a && edges < 64) begin
      @(posedge clk_core_north);
      edges++;
    end
    if (!core_from_a) begin
      fail("clk_core does not follow clk_a again after LOW");
    end
    source_rule = SOURCE_A;
    ack_low_rule = 1;
  endtask

  // LOW to FULL: start the core PLL, let it run, then withdraw the request
  task automatic go_full();
    clk_a_run = 1;
    repeat (16 + $urandom_range(24)) @(posedge clk_a);
    gap_watch = 1;
    source_rule = SOURCE_ANY;
    request_change(0, $urandom_range(1, 1111));
    wait_full();
  endtask

  // Requests for LOW with clk_a running, each lowered 0.5 to 14 ns after it rose, or 0.5 to 5 ns
  // after its acknowledge. Those lowered before the acknowledge meet leg B at any point of its turn-on.
  int withdrawn_requests = 0;
  int quick_returns = 0;

  task automatic withdraw_requests(int count);
    realtime limit;
    gap_watch = 1;
    withdraw_watch = 1;
    source_rule = SOURCE_ANY;
    ack_low_rule = 0;
    for (int index = 1; index <= count; index++) begin
      request_change(1, $urandom_range(1000, 20000));
      if ($urandom_range(3) == 0) begin
        limit = $realtime + 2000.0;
        while (pm_low_ack !== 1'b1 && $realtime < limit) begin
          #10ps;
        end
        request_change(0, $urandom_range(500, 5000));
      end else begin
        request_change(0, $urandom_range(500, 14000));
      end
      if (pm_low_ack === 1'b1) begin
        quick_returns++;
      end else begin
        withdrawn_requests++;
      end
      if (index % 500 == 0) begin
        note($sformatf("withdrawn requests %0d, returns after the acknowledge %0d, clock legs overlapped %0d, short phases %0d",
                       withdrawn_requests, quick_returns, legs_overlapped, short_phases));
      end
    end

    // let a handover still under way end before the rules of FULL apply again
    #100ns;
    wait_full();
    withdraw_watch = 0;
  endtask

  // test: sustained traffic at 120-cycle read latency
  task automatic test_workload();
    int  qids [$];
    real rate;
    power_on(0);
    weights_set(4, 2, 1);
    queue_create(0, 64, 8'h00, CLASS_URGENT);
    u_host.traffic_queues.push_back(0);
    u_host.depth[0] = 2;
    pick_queues(47, -1, qids);
    traffic_queues(qids, 8);
    u_host.latency = 120;
    u_host.interleave = 2;
    u_host.traffic = 1;
    note("workload: 48 queues, 120-cycle reads");
    wait_entries(1500, 20000);
    u_processor.start_measure();
    wait_entries(1500 + 6000, 40000);
    rate = u_processor.cycles_per_entry();
    u_processor.measure = 0;
    note($sformatf("steady state: %0d entries, %.4f cycles per entry", u_processor.measured, rate));
    drain(20000);
    for (int index = 0; index < 8; index++) begin
      queue_expect(qids[index]);
    end
    queue_expect(0);
    status_expect();
    $display("reads by class: urgent %0d, high %0d, medium %0d, low %0d",
             reads_by_class[0], reads_by_class[1], reads_by_class[2], reads_by_class[3]);
    $display("FIGURE cycles_per_entry %.2f", rate);
  endtask

  // test: doorbell to first read on an idle block
  task automatic test_latency();
    int qids [8] = '{0, 5, 10, 15, 300, 812, 644, 1023};
    int classes [8] = '{0, CLASS_URGENT, CLASS_HIGH, CLASS_MEDIUM, CLASS_LOW, CLASS_LOW, CLASS_HIGH, CLASS_LOW};
    int worst;
    int latency;
    power_on(0);
    for (int index = 0; index < 8; index++) begin
      queue_create(qids[index], 64, index + 1, classes[index]);
    end
    worst = 0;
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 8; index++) begin
        drain(2000);
        wait_core(40);
        u_host.ring(qids[index], 1 + round);
        wait_core(40);
        if (u_host.first_read_cycle < 0 || u_host.last_doorbell_qid != qids[index]) begin
          fail($sformatf("no read within 40 cycles of a doorbell to idle queue %0d", qids[index]));
          continue;
        end
        latency = int'(u_host.first_read_cycle - u_host.doorbell_cycle);
        note($sformatf("queue %0d: doorbell to read %0d cycles", qids[index], latency));
        if (latency > worst) begin
          worst = latency;
        end
      end
    end
    drain(2000);
    if (worst > 12) begin
      fail($sformatf("doorbell to first read takes %0d cycles, more than 12", worst));
    end
    $display("FIGURE doorbell_to_read_cycles %0d", worst);
  endtask

  // test: ten FULL to LOW switches and back under sustained traffic, with withdrawn requests in FULL
  int withdraw_count = 400;

  task automatic test_switch();
    int qids [$];
    power_on(0);
    pick_queues(24, -1, qids);
    traffic_queues(qids, 8);
    u_host.traffic = 1;
    u_host.read_ready_percent = 90;
    u_processor.ready_percent = 95;
    wait_core(1000);
    for (int round = 1; round <= 10; round++) begin
      wait_core(200 + $urandom_range(200));
      withdraw_requests(withdraw_count / 10);
      note($sformatf("switch %0d: %0d requests withdrawn, %0d returns right after the acknowledge",
                     round, withdrawn_requests, quick_returns));
      wait_core(200 + $urandom_range(200));
      go_low();
      note($sformatf("switch %0d: LOW", round));
      wait_core(200 + $urandom_range(200));
      go_full();
      note($sformatf("switch %0d: FULL", round));
    end
    wait_core(300);
    drain(20000);
    status_expect();
    $display("withdrawn requests %0d, returns right after the acknowledge %0d, acknowledges after the request fell %0d",
             withdrawn_requests, quick_returns, acks_after_withdrawal);
    $display("clock source changes during withdrawn requests %0d, clock legs overlapped %0d, short phases %0d",
             withdraw_changes, legs_overlapped, short_phases);
  endtask

  // db_ready low for 200 clk_core cycles in a row outside a watched core reset means a core reset
  // that rst_core_n did not ask for: a full coalescer frees its slots far sooner.
  bit unasked_reset_watch = 0;
  int ready_low_cycles = 0;

  always @(posedge clk_core_north) begin
    #50ps;
    if (!unasked_reset_watch || quiet_watch || rst_core_n !== 1'b1 || db_ready) begin
      ready_low_cycles = 0;
    end else begin
      ready_low_cycles++;
      if (ready_low_cycles == 200) begin
        fail("db_ready low for 200 clk_core cycles with rst_core_n high: a core reset that rst_core_n did not ask for");
      end
    end
  end

  // LOW traffic, then the return to FULL: the core PLL starts, and pm_low_req falls 1 ps to 9 ns after
  // clk_a's first edge. Traffic must go on through the switch, with no core reset.
  task automatic low_traffic_return(ref int qids [$]);
    u_host.traffic = 1;
    wait_core(500 + $urandom_range(1500));
    unasked_reset_watch = 1;
    clk_a_run = 1;
    @(posedge clk_a);
    note("core PLL started");
    gap_watch = 1;
    source_rule = SOURCE_ANY;
    request_change(0, $urandom_range(1, 9000));
    wait_full();
    wait_core(1000);
    drain(20000);
    unasked_reset_watch = 0;
    queue_expect(qids[0]);
    status_expect();
  endtask

  // test: a core reset in LOW whose end leg A does not see, as the core PLL stops during it or just
  // after it, and a quick return to FULL later
  task automatic test_low_reset();
    int      qids [$];
    int      hold_ns;
    longint  stop_ps;
    realtime limit;
    power_on(0);
    pick_queues(24, -1, qids);
    traffic_queues(qids, 8);
    u_host.traffic = 1;
    u_host.read_ready_percent = 85;
    u_processor.ready_percent = 90;
    wait_core(800);

    // LOW, with the core PLL still running
    gap_watch = 1;
    source_rule = SOURCE_ANY;
    ack_low_rule = 0;
    request_change(1, $urandom_range(1, 2222));
    limit = $realtime + 2000.0;
    while (pm_low_ack !== 1'b1 && $realtime < limit) begin
      #1ns;
    end
    if (pm_low_ack !== 1'b1) begin
      fail("pm_low_ack did not rise within 2 us of pm_low_req");
      finish_test();
    end
    source_rule = SOURCE_B;
    wait_core(100 + $urandom_range(200));

    // rst_core_n held 20 to 60 ns; the core PLL stops during the reset or up to 1 ns after its
    // release, so clk_a gives at most one rising edge after the release
    hold_ns = 20 + $urandom_range(40);
    if ($urandom_range(1) == 0) begin
      stop_ps = longint'($urandom_range(2000, hold_ns * 1000 - 1000));
    end else begin
      stop_ps = longint'(hold_ns) * 1000 + longint'($urandom_range(1000));
    end
    core_reset_in_traffic(qids[0], qids[1], hold_ns, stop_ps);
    u_host.traffic_queues.delete();
    u_host.traffic_queues.push_back(qids[1]);
    qids.delete(0);
    qids.delete(0);
    traffic_queues(qids, 8);
    low_traffic_return(qids);
  endtask

  // test: power-up in LOW with the core PLL running through the reset and stopped up to 1 ns after
  // rst_core_n rises, then LOW traffic and a quick return to FULL
  task automatic test_powerup_return();
    int qids [$];
    fork
      power_on(1);
      begin
        #1ns;
        clk_a_run = 1;
        wait (reset_released);
        #($urandom_range(1000) * 1ps);
        clk_a_run = 0;
        note("core PLL stopped after rst_core_n rose");
      end
    join
    powerup_on_clk_b();
    wait_sweep(5000);
    if (pm_low_ack !== 1'b1) begin
      fail("core out of reset in LOW, but pm_low_ack is low");
    end
    pick_queues(16, -1, qids);
    traffic_queues(qids, 8);
    low_traffic_return(qids);
  endtask

  // test: core reset alone, in mid-traffic
  task automatic test_reset_core();
    int qids [$];
    power_on(0);
    pick_queues(24, -1, qids);
    traffic_queues(qids, 8);
    u_host.traffic = 1;
    u_host.read_ready_percent = 85;
    u_host.beat_idle_percent = 10;
    u_processor.ready_percent = 80;
    wait_core(2500);
    core_reset_in_traffic(qids[0], qids[1]);
    u_host.traffic_queues.delete();
    u_host.traffic_queues.push_back(qids[1]);
    qids.delete(0);
    qids.delete(0);
    traffic_queues(qids, 8);
    u_host.traffic = 1;
    wait_core(2000);
    drain(20000);
    queue_expect(qids[0]);
    status_expect();
  endtask

  // test: fabric reset alone, in mid-traffic
  task automatic test_reset_fab();
    int     qids [$];
    longint zero_before;
    power_on(0);
    pick_queues(16, -1, qids);
    traffic_queues(qids, 8);
    u_host.traffic = 1;
    u_host.read_ready_percent = 90;
    u_processor.ready_percent = 85;
    u_fabric.all_words = 1;
    for (int round = 0; round < 3; round++) begin
      wait_core(300 + $urandom_range(500));
      zero_before = u_fabric.zero_checked;
      u_fabric.reset_request = 1;
      repeat (4 + $urandom_range(6)) @(posedge clk_fab);
      u_fabric.reset_request = 0;
      repeat (8) @(posedge clk_fab);
      note($sformatf("fabric reset %0d done", round));
      if (u_fabric.zero_checked == zero_before) begin
        fail("fabric reset not observed");
      end
    end

    // hold ent_ready low until the 128 buffer rows are full
    foreach (qids[index]) begin
      u_host.depth[qids[index]] = 31;
    end
    u_processor.ready_percent = 0;
    wait_core(1200);
    note($sformatf("entry port held off: %0d entries read and not delivered", entries_owed));
    if (entries_owed < 120) begin
      fail($sformatf("only %0d entries read while the entry port was held off", entries_owed));
    end
    u_processor.ready_percent = 85;
    wait_core(500);

    // hold rd_ready low: requests wait unchanged and the planner fills
    u_host.read_ready_percent = 0;
    wait_core(400);
    u_host.read_ready_percent = 90;
    wait_core(500);
    drain(20000);
    status_expect();
  endtask

  // test: APB reset alone, in mid-traffic and in the middle of a command
  task automatic test_reset_apb();
    int          qids [$];
    int          pending_qid;
    longint      base_page;
    bit          error;
    logic [31:0] data;
    logic [31:0] result0;
    logic [31:0] result1;
    power_on(0);
    reserved[6] = 1;
    pick_queues(17, -1, qids);
    pending_qid = qids.pop_back();
    traffic_queues(qids, 8);
    u_host.traffic = 1;
    u_processor.ready_percent = 85;
    wait_core(800);

    // reset while a CREATE waits for clk_core
    queue_registers(pending_qid, 32, 8'hA7, CLASS_MEDIUM, base_page);
    fork
      begin
        command(COMMAND_CREATE, error);
      end
      begin
        wait (apb_penable && apb_paddr == REG_COMMAND);
        @(posedge pclk);
        #50ps;
        note("rst_apb_n asserted during a CREATE");
        u_apb.abort = 1;
        rst_apb_n = 0;
      end
    join
    if (u_apb.completed) begin
      note("the CREATE finished before the reset");
    end
    repeat (5) @(posedge pclk);
    #50ps;
    u_apb.abort = 0;
    rst_apb_n = 1;
    u_apb.mark_aligned();

    // a read in the first cycle after the reset must wait out the synchronizer
    u_apb.read(REG_ID, data, error);
    if (error || data !== ID_VALUE) begin
      fail($sformatf("first APB read after the reset gives %h, error %b", data, error));
    end
    if (u_apb.waits < 1) begin
      fail("APB read completed while the APB logic was still in reset");
    end
    forget_shadow();

    // the command parameters keep their contents through the reset
    register_expect(REG_QID, pending_qid);
    register_expect(REG_SIZE, 32'd31);

    // the CREATE taken by clk_core before the reset has completed there
    queue_read(pending_qid, result0, result1);
    if (result1 !== {6'd0, CLASS_MEDIUM, 8'hA7, 16'd31} || result0 !== 32'd0) begin
      fail($sformatf("queue %0d after the interrupted CREATE reads %h %h", pending_qid, result1, result0));
    end else begin
      void'(ring_create(pending_qid, base_page, 32, 8'hA7, CLASS_MEDIUM));
      u_host.traffic_queues.push_back(pending_qid);
    end

    // second reset, held over a read that starts while the reset is asserted
    wait_core(500);
    @(posedge pclk);
    #50ps;
    rst_apb_n = 0;
    repeat (3) @(posedge pclk);
    #50ps;
    u_apb.mark_aligned();
    fork
      begin
        u_apb.read(REG_ID, data, error);
      end
      begin
        repeat (3) @(posedge pclk);
        #50ps;
        rst_apb_n = 1;
      end
    join
    if (error || data !== ID_VALUE) begin
      fail($sformatf("APB read held over the reset gives %h, error %b", data, error));
    end
    if (u_apb.waits < 4) begin
      fail($sformatf("APB read held over the reset waited %0d cycles, less than the reset and its synchronizer", u_apb.waits));
    end
    forget_shadow();
    wait_core(1000);
    drain(20000);
    queue_expect(pending_qid);
    status_expect();

    // third reset, while a DELETE waits for its entries
    command_busy_check(6);
    status_expect();
  endtask

  // test: single-entry doorbells in one class, completions out of order
  task automatic test_single_entry();
    longint start_entries;
    real    rate;
    power_on(0);
    for (int qid = 128; qid < 256; qid++) begin
      queue_create(qid, 2, qid & 255, CLASS_MEDIUM);
      u_host.traffic_queues.push_back(qid);
      u_host.depth[qid] = 1;
    end
    for (int qid = 1; qid <= 8; qid++) begin
      queue_create(qid, 16, qid, CLASS_MEDIUM);
      u_host.traffic_queues.push_back(qid);
      u_host.depth[qid] = 3;
    end
    u_host.batch_max = 1;
    u_host.latency = 116;
    u_host.latency_jitter = 8;
    u_host.interleave = 64;
    u_processor.ready_percent = 95;
    u_host.traffic = 1;
    wait_entries(500, 20000);
    start_entries = entries_delivered;
    tags_busy_peak = tags_busy;
    u_processor.start_measure();
    wait_entries(start_entries + 2500, 40000);
    rate = u_processor.cycles_per_entry();
    u_processor.measure = 0;
    if (tags_busy_peak != TAGS) begin
      fail($sformatf("at most %0d tags in flight at once in the steady state, with one-entry reads at 120-cycle latency",
                     tags_busy_peak));
    end
    drain(20000);
    for (int qid = 128; qid < 256; qid += 37) begin
      queue_expect(qid);
    end
    status_expect();
    $display("tags reissued within two cycles of taking their last beat: %0d, shortest gap %0d cycles",
             tag_reuse_quick, tag_reuse_min);
    if (tag_reuse_quick == 0) begin
      fail("no tag was issued again within two cycles of taking its last beat");
    end
    $display("FIGURE single_entry_cycles_per_entry %.2f", rate);
  endtask

  // Single-entry reads to count two-entry queues of bank 1, on flags 1 onward of its flag rows
  // (31 fill row 0), from a power-up and with ent_ready always high. Returns the steady-state rate.
  task automatic one_bank_rate(int count, output real rate);
    int     qid;
    longint start_entries;
    power_on(0);
    u_host.traffic_queues.delete();
    for (int index = 1; index <= count; index++) begin
      qid = 4 * index + 1;
      queue_create(qid, 2, index & 255, CLASS_MEDIUM);
      u_host.traffic_queues.push_back(qid);
      u_host.depth[qid] = 1;
    end
    u_host.batch_max = 1;
    u_host.latency = 116;
    u_host.latency_jitter = 8;
    u_host.interleave = 64;
    u_host.beats_in_order = 0;
    u_host.beat_idle_percent = 0;
    u_host.read_ready_percent = 100;
    u_host.doorbell_percent = 100;
    u_processor.ready_percent = 100;
    u_host.traffic = 1;

    // skip the first 500 entries, then fit the rate over 2,500
    start_entries = entries_delivered;
    wait_entries(start_entries + 500, 20000);
    start_entries = entries_delivered;
    u_processor.start_measure();
    wait_entries(start_entries + 2500, 40000);
    rate = u_processor.cycles_per_entry();
    u_processor.measure = 0;

    // check the rings and counters once the traffic has drained
    drain(20000);
    for (int index = 1; index <= count; index += 9) begin
      queue_expect(4 * index + 1);
    end
    status_expect();
    u_host.traffic_queues.delete();
  endtask

  // test: the rate of single-entry reads confined to one bank, in one flag row and over five
  task automatic test_one_bank();
    real one_row;
    real five_rows;
    one_bank_rate(31, one_row);
    $display("one bank: 31 queues in 1 flag row, %.2f cycles an entry", one_row);
    one_bank_rate(128, five_rows);
    $display("one bank: 128 queues in 5 flag rows, %.2f cycles an entry", five_rows);
    if (one_row < 5.0 || one_row > 5.5) begin
      fail($sformatf("one bank, one flag row: %.2f cycles an entry, outside 5.0 to 5.5", one_row));
    end
    if (five_rows < 5.2 || five_rows > 5.6) begin
      fail($sformatf("one bank, five flag rows: %.2f cycles an entry, outside 5.2 to 5.6", five_rows));
    end
    if (five_rows <= one_row) begin
      fail("one bank: five flag rows are no slower than one, though the class must change its loaded row");
    end
  endtask

  // test: bad tails, disabled queues and unknown tags
  task automatic test_bad_doorbell();
    int qids [$];
    int flood [$];
    int burst [$];
    int ring_a;
    int ring_c;
    int ring_d;
    int pending_bits [4] = '{3, 9, 17, 26};
    int row_queue [4][4];
    logic [31:0] result0;
    logic [31:0] result1;
    power_on(0);
    queue_create(20, 16, 8'h21, CLASS_HIGH);
    queue_create(21, 16, 8'h22, CLASS_HIGH);
    queue_create(22, 32, 8'h23, CLASS_LOW);
    queue_create(23, 16, 8'h24, CLASS_MEDIUM);
    for (int index = 0; index < 60; index++) begin
      flood.push_back(27 + 4 * index);
      queue_create(27 + 4 * index, 64, 8'h40, CLASS_LOW);
    end
    reserved[20] = 1;
    reserved[700] = 1;
    for (int bank = 0; bank < 4; bank++) begin
      for (int line = 4; line < 8; line++) begin
        reserved[128 * line + 4 * pending_bits[line - 4] + bank] = 1;
      end
    end
    pick_queues(8, 0, qids);
    traffic_queues(qids, 6);
    u_host.doorbell_percent = 30;
    u_host.read_ready_percent = 80;
    u_host.traffic = 1;

    // good traffic first
    u_host.ring(20, 5);
    u_host.ring(22, 3);
    wait_core(400);

    // tail equal to the ring size stops the queue
    u_host.ring_tail(20, 16);
    wait_core(100);
    status_expect();
    queue_expect(20);

    // tail above the ring size
    u_host.ring_tail(21, 200);
    wait_core(100);
    status_expect();

    // never created, and stopped
    u_host.ring_tail(700, 3);
    wait_core(60);
    u_host.ring_tail(20, 2);
    wait_core(60);

    // the same tail again fetches nothing
    u_host.ring_tail(22, rings[queue_ring[22]].rung_tail);
    wait_core(100);
    status_expect();

    // set, clear and set events of one bank and class, each into a flag row that is not loaded,
    // in consecutive cycles while grants are held off; rows 4 to 7 of the medium class in every bank
    for (int bank = 0; bank < 4; bank++) begin
      for (int line = 4; line < 8; line++) begin
        row_queue[bank][line - 4] = 128 * line + 4 * pending_bits[line - 4] + bank;
        queue_create(row_queue[bank][line - 4], 64, 8'h50 + line, CLASS_MEDIUM);
      end
    end
    drain(20000);
    hold_grants(flood[0], 40);
    for (int bank = 0; bank < 4; bank++) begin
      u_host.ring(row_queue[bank][0], 3);
    end
    wait_core(20);
    for (int bank = 0; bank < 4; bank++) begin
      for (int line = 1; line < 4; line++) begin
        u_host.ring(row_queue[bank][line], 4);
      end
    end
    wait_core(60);
    for (int bank = 0; bank < 4; bank++) begin
      u_host.ring(row_queue[bank][1], 2);
      u_host.ring_tail(row_queue[bank][2], 64 + bank);
      u_host.ring(row_queue[bank][3], 2);
    end
    wait_core(60);

    // delete queues whose rows are not loaded; their fences finish once the reads flow again
    fork
      begin
        for (int bank = 2; bank < 4; bank++) begin
          queue_delete(row_queue[bank][1]);
        end
      end
      begin
        wait_core(80);
        note("flag rows updated behind the loaded row with grants held; releasing the reads");
        u_host.read_ready_percent = 80;
      end
    join
    drain(20000);
    status_expect();
    u_host.traffic = 1;

    // a bad tail right behind a good one, behind a full coalescer
    foreach (flood[index]) begin
      u_host.ring(flood[index], 1);
    end
    u_host.ring(23, 5);
    u_host.ring_tail(23, 17);
    drain(20000);
    note($sformatf("queue 23: %0d of 5 entries read before the stop", rings[queue_ring[23]].fetch_head));
    status_expect();

    // unknown tags while no read is in flight: every tag once
    wait_core(50);
    note($sformatf("up to %0d tags were in flight; a beat for each tag now", tags_busy_peak));
    for (int tag = 0; tag < TAGS; tag++) begin
      u_host.raw_beats.push_back('{tag: tag, beat: tag % 2});
    end
    expected_drop_tag += TAGS;
    wait_core(100);
    status_expect();

    // re-creating a stopped queue clears the stopped flag
    queue_create(23, 16, 8'h25, CLASS_MEDIUM);
    status_expect();
    queue_create(20, 16, 8'h26, CLASS_HIGH);
    u_host.ring(23, 6);
    u_host.ring(20, 9);
    u_host.traffic = 1;
    wait_core(600);
    drain(20000);
    queue_expect(20);
    queue_expect(23);
    status_expect();

    // eight low-class queues in each of the eight flag rows of bank 1, none of them loaded
    for (int position = 0; position < 8; position++) begin
      for (int line = 0; line < 8; line++) begin
        burst.push_back(128 * line + 4 * (4 * position + 2 + line % 2) + 1);
        queue_create(burst[$], 64, 8'h60 + line, CLASS_LOW);
      end
    end

    // ring them back to back with grants held, the rows taking turns, then with the reads flowing
    for (int round = 0; round < 3; round++) begin
      drain(20000);
      hold_grants(flood[0], 40);
      foreach (burst[index]) begin
        u_host.ring(burst[index], 1 + round);
      end
      wait_core(2 * burst.size() + 100);
      note($sformatf("flag burst %0d: %0d doorbells into bank 1 with grants held; releasing the reads", round, burst.size()));
      u_host.read_ready_percent = 100;
    end
    foreach (burst[index]) begin
      u_host.ring(burst[index], 2);
    end
    drain(20000);
    for (int index = 0; index < burst.size(); index += 9) begin
      queue_expect(burst[index]);
    end
    status_expect();
  endtask

  // a core reset while the block is quiet; every queue must be created again after it
  task automatic core_reset_quiet();
    note("rst_core_n asserted while the block is quiet");
    quiet_watch = 1;
    quiet_skip = 4;
    reset_released = 0;
    ready_fell = 0;
    rst_core_n = 0;
    #20ns;
    core_reset();
    u_processor.forget_held();
    rst_core_n = 1;
    reset_released = 1;
    release_cycle = cycle;
    wait_sweep(3000);
  endtask

  // high-class queues of one bank for the flag flood: two deep ones in rows 1 and 5, so that each
  // grant swaps the class's row, and one in each other row
  function automatic void flood_queues(int bank, ref int service [$], ref int flood [$]);
    int flood_lines [6] = '{0, 2, 3, 4, 6, 7};
    service.delete();
    flood.delete();
    service.push_back(128 * 1 + 4 * 3 + bank);
    service.push_back(128 * 5 + 4 * 28 + bank);
    foreach (flood_lines[index]) begin
      flood.push_back(128 * flood_lines[index] + 4 * (9 + 2 * flood_lines[index]) + bank);
    end
  endfunction

  // one flood into a quiet bank; returns the reads it caused, as cycles from its start and queues
  task automatic flood_phase(int bank, ref longint read_cycles [$], ref int read_queues [$]);
    int     service [$];
    int     flood [$];
    int     next;
    int     first;
    longint start;
    flood_queues(bank, service, flood);

    // write every flood row once and let the block go quiet
    foreach (flood[index]) begin
      u_host.ring(flood[index], 1);
    end
    drain(5000);
    wait_core(50);

    // start the deep queues, then ring the flood queues in turn with a doorbell always waiting
    note($sformatf("flood of flag sets into bank %0d begins", bank));
    first = reads.size();
    start = cycle;
    foreach (service[index]) begin
      u_host.ring(service[index], 250);
    end
    wait_core(100);
    next = 0;
    while (cycle < start + 100 + FLOOD_CYCLES) begin
      while (u_host.doorbells.size() < 2) begin
        u_host.ring(flood[next], 1);
        next = (next + 1) % flood.size();
      end
      wait_core(1);
    end
    drain(20000);
    read_cycles.delete();
    read_queues.delete();
    for (int index = first; index < reads.size(); index++) begin
      read_cycles.push_back(reads[index].issue_cycle - start);
      read_queues.push_back(reads[index].qid);
    end
    note($sformatf("flood into bank %0d over: %0d reads", bank, read_cycles.size()));
  endtask

  // a flood of flag sets into the unloaded high-class rows of one bank while the class swaps its row
  // after every grant, first in bank 0 and then in bank 2, which must read the same
  task automatic flag_flood();
    int     service [$];
    int     flood [$];
    longint cycles_first [$];
    longint cycles_second [$];
    int     queues_first [$];
    int     queues_second [$];
    int     mismatches;
    int     filler;
    int     next;
    int     seen;
    longint flood_end;
    longint service_reads;
    bit     serviced [QUEUES];
    u_host.interleave = 1;
    u_host.beats_in_order = 1;

    // the banks are alike, so the same flood into each, each after a core reset, gives the same reads
    // at the same cycles
    for (int bank = 0; bank < 4; bank += 2) begin
      if (bank > 0) begin
        core_reset_quiet();
      end
      weights_set(4, 2, 1);
      flood_queues(bank, service, flood);
      foreach (service[index]) begin
        queue_create(service[index], 256, 8'hB0 + index, CLASS_HIGH);
      end
      foreach (flood[index]) begin
        queue_create(flood[index], 256, 8'hC0 + index, CLASS_HIGH);
      end
      if (bank == 0) begin
        flood_phase(bank, cycles_first, queues_first);
      end else begin
        flood_phase(bank, cycles_second, queues_second);
      end
    end
    mismatches = 0;
    for (int index = 0; index < cycles_first.size() || index < cycles_second.size(); index++) begin
      if (index >= cycles_first.size() || index >= cycles_second.size()
          || cycles_first[index] != cycles_second[index] || queues_first[index] + 2 != queues_second[index]) begin
        if (mismatches == 0) begin
          fail($sformatf("flood read %0d: bank 0 reads queue %0d at cycle %0d, bank 2 queue %0d at cycle %0d", index,
                         (index < queues_first.size()) ? queues_first[index] : -1,
                         (index < cycles_first.size()) ? cycles_first[index] : -1,
                         (index < queues_second.size()) ? queues_second[index] : -1,
                         (index < cycles_second.size()) ? cycles_second[index] : -1));
        end
        mismatches++;
      end
    end
    note($sformatf("floods into banks 0 and 2: %0d and %0d reads, %0d differ", cycles_first.size(),
                   cycles_second.size(), mismatches));
    if (cycles_first.size() < 100) begin
      fail($sformatf("only %0d reads during the flood into bank 0", cycles_first.size()));
    end

    // with the reads held, flood bank 2 again, then let the reads go while the flood goes on; row 1
    // empties with its first grant, so the class needs a row load in the middle of the flood
    filler = 4 * 50 + 3;
    queue_create(filler, 64, 8'hE0, CLASS_LOW);
    flood_queues(2, service, flood);
    foreach (service[index]) begin
      serviced[service[index]] = 1;
    end
    foreach (flood[index]) begin
      serviced[flood[index]] = 1;
    end
    hold_grants(filler, 40);
    u_host.ring(service[0], 3);
    u_host.ring(service[1], 200);
    wait_core(40);
    next = 0;
    flood_end = cycle + 200;
    while (cycle < flood_end) begin
      while (u_host.doorbells.size() < 2) begin
        u_host.ring(flood[next], 1);
        next = (next + 1) % flood.size();
      end
      wait_core(1);
    end
    u_host.read_ready_percent = 100;
    seen = reads.size();
    service_reads = 0;
    flood_end = cycle + 600;
    while (cycle < flood_end) begin
      while (u_host.doorbells.size() < 2) begin
        u_host.ring(flood[next], 1);
        next = (next + 1) % flood.size();
      end
      wait_core(1);
      while (seen < reads.size()) begin
        service_reads += serviced[reads[seen].qid];
        seen++;
      end
    end
    note($sformatf("reads released in a flood: %0d high-class reads of bank 2 in 600 cycles", service_reads));
    if (service_reads < 10) begin
      fail($sformatf("only %0d reads of the high class of bank 2 in the 600 cycles after the reads were released", service_reads));
    end
    drain(20000);
    foreach (service[index]) begin
      queue_expect(service[index]);
    end
    status_expect();
  endtask

  // test: registers, commands, errors and arbitration weights
  task automatic test_apb();
    int          spread [8] = '{1, 2, 255, 256, 511, 512, 1022, 1023};
    int          order_lines [5] = '{2, 2, 2, 5, 5};
    int          order_bits [5] = '{1, 14, 27, 6, 20};
    int          order_queues [$];
    int          classes [$];
    int          start_count [4];
    int          counts [4];
    int          total;
    logic [31:0] masks [6] = '{32'h3FF, 32'hFFFF_FFFF, 32'hFF, 32'hFFFF, 32'h3FF, 32'hFF_FFFF};
    logic [11:0] writable [6] = '{REG_QID, REG_BASE_LOW, REG_BASE_HIGH, REG_SIZE, REG_FUNC_CLASS, REG_WEIGHTS};
    logic [31:0] pattern;
    logic [31:0] data;
    bit          error;
    real         share;
    real         goal;
    power_on(0);

    // identity and reset values
    register_expect(REG_ID, ID_VALUE);
    register_expect(REG_COMMAND, 32'd0);
    register_expect(REG_RESULT0, 32'd0);
    register_expect(REG_RESULT1, 32'd0);

    // read-write fields and their widths
    for (int index = 0; index < 6; index++) begin
      register_write(writable[index], 32'hFFFF_FFFF);
      register_expect(writable[index], masks[index]);
      pattern = $urandom;
      register_write(writable[index], pattern);
      register_expect(writable[index], pattern & masks[index]);
      register_write(writable[index], 32'd0);
      register_expect(writable[index], 32'd0);
    end

    // read-only and unused addresses
    register_write(REG_ID, 32'd0);
    register_expect(REG_ID, ID_VALUE);
    register_write(REG_RESULT0, 32'hFFFF_FFFF);
    register_expect(REG_RESULT0, 32'd0);
    u_apb.read(12'h028, data, error);
    if (!error) begin
      fail("read of unlisted address 028 completed without apb_pslverr");
    end
    u_apb.write(12'hFFC, 32'hFFFF_FFFF, error);
    if (!error) begin
      fail("write to unlisted address FFC completed without apb_pslverr");
    end
    register_expect(REG_QID, 32'd0);
    forget_shadow();

    // commands and their errors
    command_expect(COMMAND_NONE, 1, "command code 0");
    command_status_expect(1);
    command_expect(3'd6, 1, "command code 6");
    command_expect(3'd7, 1, "command code 7");
    queue_create(3, 8, 8'h5A, CLASS_HIGH);
    command_status_expect(0);
    queue_expect(3);
    queue_create(3, 16, 8'h11, CLASS_LOW, 1);
    command_status_expect(1);
    queue_expect(3);
    queue_create(4, 1, 8'h11, CLASS_LOW, 1);
    queue_delete(9, 1);
    queue_delete(3);
    command_status_expect(0);
    queue_expect(3);
    queue_delete(3, 1);
    queue_create(3, 40, 8'hC3, CLASS_URGENT);
    queue_expect(3);

    // every bank and row keeps its own queue
    foreach (spread[index]) begin
      queue_create(spread[index], 16 + 8 * index, 8'h80 + index, index % 4);
    end
    foreach (spread[index]) begin
      queue_expect(spread[index]);
    end
    u_host.ring(3, 39);
    foreach (spread[index]) begin
      u_host.ring(spread[index], 5 + index);
    end
    drain(5000);
    queue_expect(3);
    foreach (spread[index]) begin
      queue_expect(spread[index]);
    end
    status_expect();

    // round robin within a bank and class: three queues in flag row 2 and two in row 5 of the high
    // class in every bank, all rung while grants are held, then read with the buffer mostly full
    for (int bank = 0; bank < 4; bank++) begin
      foreach (order_lines[index]) begin
        int qid;
        qid = 128 * order_lines[index] + 4 * order_bits[index] + bank;
        queue_create(qid, 64, 8'hA0 + bank, CLASS_HIGH);
        order_member[qid] = 1;
        order_queues.push_back(qid);
      end
    end
    hold_grants(3, 30);
    foreach (order_queues[index]) begin
      u_host.ring(order_queues[index], 48);
    end
    wait_core(100);
    order_start();
    u_host.read_ready_percent = 70;
    drain(20000);
    order_watch = 0;
    u_host.read_ready_percent = 100;
    note($sformatf("row order: %0d reads followed their predecessor in the row, longest wait %0d reads",
                   order_checked, order_wait_peak));
    if (order_checked < 60) begin
      fail($sformatf("only %0d reads checked for their order within a flag row", order_checked));
    end

    // weighted round robin: high, medium and low queues in every bank, all kept busy
    for (int class_code = CLASS_HIGH; class_code <= CLASS_LOW; class_code++) begin
      for (int index = 0; index < 8; index++) begin
        int qid;
        qid = 64 + 32 * class_code + index;
        queue_create(qid, 16, 8'h90, class_code);
        u_host.traffic_queues.push_back(qid);
        u_host.depth[qid] = 15;
      end
    end
    weights_set(4, 2, 1);
    register_expect(REG_WEIGHTS, 32'h0001_0204);
    u_host.latency = 24;
    u_host.traffic = 1;
    wait_core(600);
    for (int class_code = 0; class_code < 4; class_code++) begin
      start_count[class_code] = reads_by_class[class_code];
    end
    wait_core(2000);
    total = 0;
    for (int class_code = 0; class_code < 4; class_code++) begin
      counts[class_code] = reads_by_class[class_code] - start_count[class_code];
      total += counts[class_code];
    end
    note($sformatf("reads with weights 4, 2, 1: high %0d, medium %0d, low %0d", counts[1], counts[2], counts[3]));
    for (int class_code = CLASS_HIGH; class_code <= CLASS_LOW; class_code++) begin
      goal = (class_code == CLASS_HIGH) ? 4.0 / 7.0 : (class_code == CLASS_MEDIUM) ? 2.0 / 7.0 : 1.0 / 7.0;
      share = (total > 0) ? real'(counts[class_code]) / real'(total) : 0.0;
      if (share < 0.75 * goal || share > 1.25 * goal) begin
        fail($sformatf("class %0d has %.3f of the reads, expected %.3f for weights 4, 2, 1", class_code, share, goal));
      end
    end

    // a weight of zero counts as one
    weights_set(1, 0, 3);
    wait_core(600);
    for (int class_code = 0; class_code < 4; class_code++) begin
      start_count[class_code] = reads_by_class[class_code];
    end
    wait_core(2000);
    total = 0;
    for (int class_code = 0; class_code < 4; class_code++) begin
      counts[class_code] = reads_by_class[class_code] - start_count[class_code];
      total += counts[class_code];
    end
    note($sformatf("reads with weights 1, 0, 3: high %0d, medium %0d, low %0d", counts[1], counts[2], counts[3]));
    for (int class_code = CLASS_HIGH; class_code <= CLASS_LOW; class_code++) begin
      goal = (class_code == CLASS_LOW) ? 3.0 / 5.0 : 1.0 / 5.0;
      share = (total > 0) ? real'(counts[class_code]) / real'(total) : 0.0;
      if (share < 0.75 * goal || share > 1.25 * goal) begin
        fail($sformatf("class %0d has %.3f of the reads, expected %.3f for weights 1, 0, 3", class_code, share, goal));
      end
    end

    // an urgent queue in every bank, deep enough to fill the buffer, takes nearly every grant
    for (int index = 0; index < 4; index++) begin
      queue_create(40 + index, 256, 8'h91, CLASS_URGENT);
      u_host.traffic_queues.push_back(40 + index);
      u_host.depth[40 + index] = 255;
    end
    wait_core(600);
    for (int class_code = 0; class_code < 4; class_code++) begin
      start_count[class_code] = reads_by_class[class_code];
    end
    wait_core(1500);
    total = 0;
    for (int class_code = 0; class_code < 4; class_code++) begin
      counts[class_code] = reads_by_class[class_code] - start_count[class_code];
      total += counts[class_code];
    end
    note($sformatf("reads with urgent queues busy: urgent %0d of %0d", counts[0], total));
    if (total == 0 || real'(counts[0]) / real'(total) < 0.75) begin
      fail($sformatf("urgent queues took only %0d of %0d reads", counts[0], total));
    end
    drain(20000);
    status_expect();
  endtask

  // test: the fabric's two-cycle pass-through and its reset, then the flag flood
  task automatic test_fabric();
    power_on(0);
    u_fabric.all_words = 1;
    repeat (600) @(posedge clk_fab);
    u_fabric.reset_request = 1;
    repeat (4) @(posedge clk_fab);
    u_fabric.reset_request = 0;
    repeat (300) @(posedge clk_fab);
    u_fabric.reset_request = 1;
    repeat (9) @(posedge clk_fab);
    u_fabric.reset_request = 0;
    repeat (300) @(posedge clk_fab);
    note($sformatf("fabric: %0d cycles compared, %0d in reset", u_fabric.checked, u_fabric.zero_checked));
    if (u_fabric.checked < 1000 || u_fabric.zero_checked < 8) begin
      fail("fabric checker compared too few cycles");
    end

    // test_mode keeps clk_core on clk_a even when LOW is asked for
    test_mode = 1;
    wait_core(20);
    pm_low_req = 1;
    repeat (300) @(posedge clk_a);
    if (pm_low_ack !== 1'b0) begin
      fail("pm_low_ack rose while test_mode holds clk_core on clk_a");
    end
    pm_low_req = 0;
    repeat (50) @(posedge clk_a);
    test_mode = 0;
    wait_core(50);

    // compare a flag flood into bank 2 with the same flood into bank 0
    flag_flood();
  endtask

  // test: delete and re-create a queue with reads in flight and a doorbell in a slot
  task automatic test_delete();
    int          qids [$];
    int          flood [$];
    int          target;
    int          slot_doorbells;
    bit          error;
    logic [31:0] result0;
    logic [31:0] result1;
    power_on(0);
    target = 9;
    queue_create(target, 64, 8'h09, CLASS_HIGH);
    for (int index = 0; index < 60; index++) begin
      flood.push_back(13 + 4 * index);
      queue_create(13 + 4 * index, 64, 8'h41, CLASS_LOW);
    end
    for (int bank = 0; bank < 4; bank += 2) begin
      pick_queues(4, bank, qids);
    end
    traffic_queues(qids, 6);
    u_host.latency = 400;
    u_host.interleave = 4;
    u_host.read_ready_percent = 85;
    u_host.beat_idle_percent = 10;
    u_processor.ready_percent = 80;
    u_host.traffic = 1;
    wait_core(600);

    // reads of the target in flight
    u_host.ring(target, 20);
    wait_core(30);
    if (head_order[target].size() == 0) begin
      fail("no read of the target queue in flight before the delete");
    end

    // a full coalescer with the target's doorbell at its end, and DELETE on its way
    foreach (flood[index]) begin
      u_host.ring(flood[index], 1);
    end
    u_host.ring(target, 5);
    register_set(REG_QID, target);
    while (u_host.doorbells.size() > 20) begin
      wait_core(1);
    end
    note("DELETE with reads in flight and a doorbell in a slot");
    command(COMMAND_DELETE, error);
    if (error) begin
      fail("DELETE answered with an error");
    end
    if (expected[target].size() != 0 || head_order[target].size() != 0) begin
      fail($sformatf("DELETE finished with %0d entries and %0d head reports of the queue still owed",
                     expected[target].size(), head_order[target].size()));
    end
    ring_delete(target);

    // the doorbell in the slot is dropped if it drained after the delete
    status_read(result0, result1);
    if (result0[15:0] == 16'(expected_drop_doorbell + 1)) begin
      note("the doorbell waiting in a slot was dropped by the delete");
      expected_drop_doorbell++;
    end else begin
      note("the doorbell in a slot drained before the delete reached its bank");
    end
    status_expect();
    queue_expect(target);

    // the new queue starts empty and reads only its own ring
    queue_create(target, 32, 8'h99, CLASS_URGENT);
    queue_expect(target);
    u_host.ring(target, 10);
    wait_core(300);

    // delete with reads in flight and re-create at once
    u_host.ring(target, 12);
    wait_core(30);
    queue_delete(target);
    if (expected[target].size() != 0 || head_order[target].size() != 0) begin
      fail("second DELETE finished with entries of the queue still owed");
    end
    queue_create(target, 16, 8'h77, CLASS_MEDIUM);
    u_host.ring(target, 7);
    u_host.traffic_queues.push_back(target);
    wait_core(1500);
    drain(20000);
    queue_expect(target);
    status_expect();

    // entries held at the port, then stopped queues created again
    delete_fence_rounds(5, 4);
    create_stopped_rounds(7, 4);
  endtask

  // the last entry of a k-entry read held at the port while firmware deletes its queue
  task automatic delete_fence_rounds(int qid, int rounds);
    int     count;
    int     hold;
    bit     error;
    longint release_cycle;
    longint done_cycle;
    reserved[qid] = 1;
    u_host.read_ready_percent = 100;
    u_processor.ready_percent = 100;
    for (int round = 0; round < rounds; round++) begin
      count = 1 + $urandom_range(7);
      hold = 300 + $urandom_range(1700);
      queue_create(qid, 64, 8'h31, CLASS_HIGH);

      // take count - 1 entries and hold ent_ready low at the last
      u_processor.take_limit = u_processor.taken + count - 1;
      u_host.ring(qid, count);
      for (int wait_cycles = 0; !(ent_valid && u_processor.taken == u_processor.take_limit); wait_cycles++) begin
        if (wait_cycles > 2000) begin
          fail($sformatf("delete fence round %0d: the last of %0d entries never reached the port", round, count));
          finish_test();
        end
        wait_core(1);
      end
      note($sformatf("DELETE of queue %0d with the last of %0d entries held at the port for %0d cycles", qid, count, hold));

      // delete while the entry waits, then let it go
      release_cycle = -1;
      fork
        begin
          register_write(REG_QID, qid);
          command(COMMAND_DELETE, error);
          done_cycle = cycle;
          if (error) begin
            fail($sformatf("delete fence round %0d: DELETE answered with an error", round));
          end
          if (expected[qid].size() != 0 || head_order[qid].size() != 0) begin
            fail($sformatf("delete fence round %0d: DELETE completed with %0d entries and %0d head reports of queue %0d still owed",
                           round, expected[qid].size(), head_order[qid].size(), qid));
          end
          ring_delete(qid);
        end
        begin
          wait_core(hold);
          release_cycle = cycle;
          u_processor.take_limit = -1;
        end
      join
      if (done_cycle < release_cycle) begin
        fail($sformatf("delete fence round %0d: DELETE completed %0d cycles before ent_ready rose",
                       round, release_cycle - done_cycle));
      end
      drain(5000);
      queue_expect(qid);
    end
    status_expect();
  endtask

  // a queue stopped by a tail beyond its ring with reads held, then created again
  task automatic create_stopped_rounds(int qid, int rounds);
    int     size;
    int     old_ring;
    int     hold;
    longint release_cycle;
    string  held;
    reserved[qid] = 1;
    u_host.latency = 120;
    for (int round = 0; round < rounds; round++) begin
      u_host.read_ready_percent = 100;
      u_processor.ready_percent = 100;
      size = 21 + $urandom_range(280);
      queue_create(qid, size, 8'h5A, CLASS_LOW);
      old_ring = queue_ring[qid];

      // hold the read port in even rounds and the entry port in odd ones
      if (round % 2 == 0) begin
        u_host.read_ready_percent = 0;
        held = "reads";
      end else begin
        u_processor.ready_percent = 0;
        held = "entries";
      end
      u_host.ring(qid, 9 + $urandom_range(7));
      wait_core(80);
      u_host.ring_tail(qid, size + $urandom_range(200));
      wait_core(40);
      note($sformatf("queue %0d of %0d entries stopped with its %s held", qid, size, held));
      status_expect();

      // create again, ring the new ring, and let the held port go
      hold = 200 + $urandom_range(300);
      release_cycle = -1;
      fork
        begin
          queue_create(qid, 8 + $urandom_range(56), 8'h5B, CLASS_LOW);
          rings[old_ring].closed = 1;
          if (expected[qid].size() != 0 || head_order[qid].size() != 0) begin
            fail($sformatf("create stopped round %0d: CREATE completed with %0d entries and %0d head reports of the old ring still owed",
                           round, expected[qid].size(), head_order[qid].size()));
          end
          u_host.ring(qid, 3);
        end
        begin
          wait_core(hold);
          release_cycle = cycle;
          u_host.read_ready_percent = 100;
          u_processor.ready_percent = 100;
        end
      join
      drain(5000);
      queue_expect(qid);
      queue_delete(qid);
    end
    status_expect();
  endtask

  // COMMAND reads busy while a DELETE taken before an APB reset still waits in its fence
  task automatic command_busy_check(int qid);
    bit          error;
    logic [31:0] data;
    int          polls;
    reserved[qid] = 1;
    queue_create(qid, 64, 8'h3C, CLASS_URGENT);
    u_processor.ready_percent = 0;
    u_host.ring(qid, 8);
    for (int wait_cycles = 0; !ent_valid; wait_cycles++) begin
      if (wait_cycles > 2000) begin
        fail("no entry reached the port before the DELETE");
        finish_test();
      end
      wait_core(1);
    end
    register_set(REG_QID, qid);
    fork
      begin
        command(COMMAND_DELETE, error);
      end
      begin
        wait (apb_penable && apb_paddr == REG_COMMAND);
        repeat (8) @(posedge pclk);
        #50ps;
        note("rst_apb_n asserted while a DELETE waits for its entries");
        u_apb.abort = 1;
        rst_apb_n = 0;
      end
    join
    repeat (4) @(posedge pclk);
    #50ps;
    u_apb.abort = 0;
    rst_apb_n = 1;
    u_apb.mark_aligned();
    forget_shadow();

    // busy until the entries are taken and the DELETE completes in clk_core
    register_read(REG_COMMAND, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("COMMAND reads %h after the APB reset while the DELETE still waits", data));
    end
    wait_core(200);
    register_read(REG_COMMAND, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("COMMAND reads %h 200 cycles after the APB reset, with the DELETE still waiting", data));
    end
    u_processor.ready_percent = 100;
    polls = 0;
    do begin
      register_read(REG_COMMAND, data);
      polls++;
      if (data[0] === 1'b0 && (expected[qid].size() != 0 || head_order[qid].size() != 0)) begin
        fail($sformatf("COMMAND not busy with %0d entries of the deleted queue still owed", expected[qid].size()));
      end
    end while (data[0] === 1'b1 && polls < 300);
    if (data[0] !== 1'b0) begin
      fail("COMMAND still busy 300 reads after the entries were let go");
    end
    note($sformatf("COMMAND busy for %0d reads after ent_ready rose", polls - 1));
    ring_delete(qid);
    queue_expect(qid);
  endtask

  // With pm_low_req high from power-up, clk_b drives clk_core through the power-up reset whatever
  // clk_a does, so pm_low_ack is high by the time power_on has released the resets.
  task automatic powerup_on_clk_b();
    if (pm_low_ack !== 1'b1) begin
      fail("pm_low_req high from power-up, but pm_low_ack is low once the resets are released: clk_b does not drive clk_core");
    end
  endtask

  // test: power-up in LOW with clk_a stopped, then clk_a starts
  task automatic test_powerup();
    int      qids [$];
    realtime limit;
    int      edges;
    sweep_upper_check = 0;
    power_on(1);
    powerup_on_clk_b();
    #800ns;

    // a core that left reset on clk_b alone runs in LOW, and says so
    if (!quiet_watch && pm_low_ack !== 1'b1) begin
      fail("core out of reset on clk_b with pm_low_req high, but pm_low_ack is low");
    end
    note("clk_a starts");
    clk_a_run = 1;
    repeat (40) @(posedge clk_a);
    gap_watch = 1;
    pm_low_req = 0;
    limit = $realtime + 2000.0;
    while (pm_low_ack !== 1'b0 && $realtime < limit) begin
      #1ns;
    end
    if (pm_low_ack !== 1'b0) begin
      fail("pm_low_ack still high 2 us after pm_low_req fell");
    end
    edges = 0;
    while (!core_from_a && edges < 400) begin
      @(posedge clk_core_north);
      edges++;
    end
    if (!core_from_a) begin
      fail("clk_core does not follow clk_a after power-up");
      finish_test();
    end
    source_rule = SOURCE_A;
    ack_low_rule = 1;
    wait_sweep(5000);
    pick_queues(16, -1, qids);
    traffic_queues(qids, 8);
    u_host.traffic = 1;
    wait_core(2000);
    drain(20000);
    queue_expect(qids[0]);
    status_expect();
  endtask

  // port transfers around a core reset
  bit                   port_watch = 0;
  bit                   port_released = 0;
  bit                   port_ready_fell = 0;
  int                   port_edges = 0;
  int                   port_edges_released = 0;
  int                   port_early_transfers = 0;
  int                   port_resets = 0;
  realtime              port_fall_time = 0.0;
  realtime              port_rise_time = 0.0;
  realtime              core_rise_last = -1.0;
  logic                 port_db_ready = 0;
  logic                 port_rd_valid = 0;
  logic                 port_ent_valid = 0;
  logic                 port_hd_valid = 0;
  logic [TAG_WIDTH-1:0] port_rd_tag = '0;
  logic [QID_WIDTH-1:0] port_ent_qid = '0;
  logic [QID_WIDTH-1:0] port_hd_qid = '0;

  // Judge each edge from the outputs sampled 100 ps after the previous one and the inputs as they
  // stand. A process woken by clk_core_north may see the registers before or after the edge.
  always @(posedge clk_core_north) begin
    if (port_watch) begin
      port_edge();
    end
    core_rise_last = $realtime;
    #0.1ns;
    port_db_ready = db_ready;
    port_rd_valid = rd_valid;
    port_ent_valid = ent_valid;
    port_hd_valid = hd_valid;
    port_rd_tag = rd_tag;
    port_ent_qid = ent_qid;
    port_hd_qid = hd_qid;
  end

  function automatic void port_edge();
    string taken;
    port_edges++;

    // name the transfers at this edge
    taken = "";
    if (db_valid && port_db_ready) begin
      taken = {taken, $sformatf(", doorbell of queue %0d", db_qid)};
    end
    if (port_rd_valid && rd_ready) begin
      taken = {taken, $sformatf(", read request tag %0d", port_rd_tag)};
    end
    if (port_ent_valid && ent_ready) begin
      taken = {taken, $sformatf(", entry of queue %0d", port_ent_qid)};
    end
    if (port_hd_valid) begin
      taken = {taken, $sformatf(", head report of queue %0d", port_hd_qid)};
    end

    // end at the sweep, and allow no transfer after the rise before it
    if (port_released) begin
      port_edges_released++;
      if (port_db_ready && port_ready_fell) begin
        port_watch = 0;
        return;
      end
      if (!port_db_ready) begin
        port_ready_fell = 1;
      end
      if (taken != "") begin
        fail($sformatf("transfer at clk_core edge %0d after rst_core_n rose (%.3f ns after the rise, edge %0d after the fall): %s",
                       port_edges_released, $realtime - port_rise_time, port_edges, taken.substr(2, taken.len() - 1)));
      end
    end else if (taken != "") begin
      port_early_transfers++;
    end

    // require low outputs from the fifth edge after the fall
    if (port_edges > 4 && (port_db_ready || port_rd_valid || port_ent_valid || port_hd_valid)) begin
      fail($sformatf("clk_core edge %0d after rst_core_n fell (%.3f ns, rst_core_n %b): db_ready %b rd_valid %b ent_valid %b hd_valid %b",
                     port_edges, $realtime - port_fall_time, rst_core_n, port_db_ready, port_rd_valid, port_ent_valid,
                     port_hd_valid));
    end
  endfunction

  // assert rst_core_n for hold_ns, and clear the model once the four edges that may still carry a
  // transfer have passed, or at the release if clk_core gives fewer
  task automatic core_reset_pulse(real hold_ns);
    realtime release_time;
    u_host.stop_doorbells();
    u_host.serve = 0;
    u_host.drop_reads();
    u_host.hold_check = 0;
    u_processor.hold_check = 0;
    quiet_watch = 1;
    quiet_skip = 4;
    reset_released = 0;
    ready_fell = 0;
    port_edges = 0;
    port_edges_released = 0;
    port_released = 0;
    port_ready_fell = 0;
    port_fall_time = $realtime;
    port_resets++;
    port_watch = 1;
    rst_core_n = 0;
    release_time = $realtime + hold_ns;
    while (port_edges < 4 && $realtime < release_time) begin
      #0.05ns;
    end
    core_reset();
    u_processor.forget_held();
    if ($realtime < release_time) begin
      #(release_time - $realtime);
    end
    rst_core_n = 1;
    port_released = 1;
    port_rise_time = $realtime;
    reset_released = 1;
    release_cycle = cycle;
    note($sformatf("rst_core_n held %.3f ns, %0d clk_core edges while low", port_rise_time - port_fall_time, port_edges));
  endtask

  // create new queues and start their traffic
  task automatic reset_traffic_start(ref int qids [$]);
    qids.delete();
    pick_queues(12, -1, qids);
    u_host.traffic_queues.delete();
    traffic_queues(qids, 8);
    u_host.traffic = 1;
  endtask

  // wait out the sweep, then start again with new queues
  task automatic reset_traffic_restart(ref int qids [$]);
    wait_sweep(3000);
    wait_core(2);
    if (port_watch) begin
      fail("the port monitor did not see db_ready rise after the sweep");
      port_watch = 0;
    end
    u_host.serve = 1;
    u_host.hold_check = 1;
    u_processor.hold_check = 1;
    reset_traffic_start(qids);
  endtask

  // a core reset that falls just after pm_low_req changes, or once clk_core has paused for the switch
  task automatic reset_in_switch(bit to_low, bit in_pause, ref int qids [$]);
    realtime changed;
    realtime pause_gap;
    fork
      begin
        if (to_low) begin
          go_low();
        end else begin
          go_full();
        end
      end
      begin
        wait (pm_low_req === to_low);
        changed = $realtime;
        if (in_pause) begin
          // Take a gap of 1.25 periods of the old leg as the start of the pause.
          pause_gap = to_low ? 1.4 : 2.8;
          while ($realtime - core_rise_last < pause_gap && $realtime - changed < 40.0) begin
            #0.05ns;
          end
          #(real'($urandom_range(1000)) / 1000.0);
        end else begin
          #(real'($urandom_range(200, 2000)) / 1000.0);
        end
        note($sformatf("rst_core_n asserted %.3f ns after pm_low_req %0s, %.3f ns after the last clk_core edge",
                       $realtime - changed, to_low ? "rose" : "fell", $realtime - core_rise_last));
        core_reset_pulse(real'($urandom_range(20000, 30000)) / 1000.0);
      end
    join
    if (to_low) begin
      note("switch to LOW done");
    end else begin
      note("switch to FULL done");
    end
    reset_traffic_restart(qids);
  endtask

  // test: core resets in FULL with traffic and both readies high, then during switches
  task automatic test_reset_traffic();
    int  qids [$];
    real hold_ns;
    int  period_ps;
    power_on(0);
    u_host.read_ready_percent = 100;
    u_processor.ready_percent = 100;
    reset_traffic_start(qids);

    // resets at random points of a clk_core cycle
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    for (int round = 1; round <= 6; round++) begin
      wait_core(300 + $urandom_range(500));
      @(posedge clk_core_north);
      #(real'($urandom_range(20, period_ps - 20)) / 1000.0);
      hold_ns = (round == 1) ? 20.0 : real'($urandom_range(20000, 600000)) / 1000.0;
      note($sformatf("reset %0d: rst_core_n asserted %.3f ns after a clk_core edge, in mid-traffic",
                     round, $realtime - core_rise_last));
      core_reset_pulse(hold_ns);
      reset_traffic_restart(qids);
    end

    // resets in switches, three times just after pm_low_req changes and once in the pause
    for (int round = 0; round < 4; round++) begin
      wait_core(300 + $urandom_range(300));
      reset_in_switch(1, round == 3, qids);
      wait_core(300 + $urandom_range(300));
      reset_in_switch(0, round == 3, qids);
    end
    wait_core(500);
    drain(20000);
    status_expect();
    note($sformatf("%0d core resets, %0d transfers in the first four clk_core edges after a fall",
                   port_resets, port_early_transfers));
  endtask

  // keep queues of one class in one bank backlogged with reads of eight entries, which the completion
  // port paces at one every 16 cycles, and count the reads of each queue over a window
  task automatic arbiter_shares(string label, int qids [$], int class_code, int window);
    int     counts [$];
    int     first;
    int     total;
    longint limit;
    string  line;

    // create the queues and fill each ring
    foreach (qids[index]) begin
      queue_create(qids[index], 256, 8'h70 + index, class_code);
      u_host.depth[qids[index]] = 64;
      u_host.ring(qids[index], 64);
    end
    u_host.traffic_queues = qids;
    u_host.traffic = 1;

    // skip the first reads, then count a window of reads
    note($sformatf("%s: %0d backlogged queues", label, qids.size()));
    limit = cycle + 4000 + 40 * window;
    first = reads.size();
    while (reads.size() < first + 2 * qids.size() && cycle < limit) begin
      wait_core(16);
    end
    first = reads.size();
    while (reads.size() < first + window && cycle < limit) begin
      wait_core(16);
    end
    if (reads.size() < first + window) begin
      fail($sformatf("%s: only %0d of %0d reads issued", label, reads.size() - first, window));
      finish_test();
    end
    foreach (qids[index]) begin
      counts.push_back(0);
    end
    for (int read = first; read < first + window; read++) begin
      foreach (qids[index]) begin
        if (reads[read].qid == qids[index]) begin
          counts[index]++;
        end
      end
    end
    note($sformatf("%s: %0d reads in %0d cycles", label, window, reads[first + window - 1].issue_cycle - reads[first].issue_cycle));

    // check that every read went to these queues
    total = 0;
    foreach (counts[index]) begin
      total += counts[index];
    end
    if (total != window) begin
      fail($sformatf("%s: %0d of %0d reads went to other queues", label, window - total, window));
    end
    line = "";
    foreach (qids[index]) begin
      line = {line, $sformatf(" %0d:%0d", qids[index], counts[index])};
    end
    note($sformatf("%s: reads by queue%s", label, line));

    // A window of whole rounds gives every queue the same count, and its ends can move one read.
    foreach (qids[index]) begin
      if (counts[index] * qids.size() < window - ARBITER_SHARE_TOLERANCE * qids.size()
          || counts[index] * qids.size() > window + ARBITER_SHARE_TOLERANCE * qids.size()) begin
        fail($sformatf("%s: queue %0d has %0d of %0d reads, expected %0d within %0d", label, qids[index],
                       counts[index], window, window / qids.size(), ARBITER_SHARE_TOLERANCE));
      end
    end
    drain(20000);
    u_host.traffic_queues.delete();
  endtask

  // test: equal shares for the queues of one class, whatever their banks, flag rows and bits
  task automatic test_arbiter_rows();
    int flags_one [5] = '{4, 12, 20, 31, 9};
    int lines_one [5] = '{3, 3, 3, 3, 6};
    int flags_two [9] = '{2, 10, 25, 0, 17, 30, 5, 6, 29};
    int lines_two [9] = '{1, 1, 1, 4, 4, 4, 6, 6, 6};
    int classes [4] = '{CLASS_URGENT, CLASS_HIGH, CLASS_MEDIUM, CLASS_LOW};
    int flags_lower [4] = '{7, 14, 21, 3};
    int flags_other [4] = '{16, 23, 8, 1};
    int qids [$];
    power_on(0);
    u_host.latency = 120;
    u_host.latency_jitter = 0;
    u_host.interleave = 2;
    u_host.beat_idle_percent = 0;
    u_host.read_ready_percent = 100;
    u_host.doorbell_percent = 100;
    u_host.batch_max = 8;
    u_processor.ready_percent = 100;

    // four queues in one row of bank 1, one of them on flag 31, and one in another row
    foreach (flags_one[index]) begin
      qids.push_back(128 * lines_one[index] + 4 * flags_one[index] + 1);
    end
    arbiter_shares("flag 31 and another row", qids, CLASS_HIGH, 300);

    // three queues in each of three rows of bank 2
    qids.delete();
    foreach (flags_two[index]) begin
      qids.push_back(128 * lines_two[index] + 4 * flags_two[index] + 2);
    end
    arbiter_shares("three rows of three", qids, CLASS_MEDIUM, 360);

    // in every bank, flag 31 and a lower flag of one row, and a flag of another row, each class in turn
    foreach (classes[class_index]) begin
      qids.delete();
      for (int bank = 0; bank < 4; bank++) begin
        qids.push_back(128 * (2 * class_index) + 4 * 31 + bank);
        qids.push_back(128 * (2 * class_index) + 4 * flags_lower[class_index] + bank);
        qids.push_back(128 * (2 * class_index + 1) + 4 * flags_other[class_index] + bank);
      end
      arbiter_shares($sformatf("flag 31 of class %0d in every bank", classes[class_index]), qids,
                     classes[class_index], 144);
    end
    status_expect();
  endtask

  // run settings from the plusargs, then the tests, which a run may list with commas
  string test_list [$];

  initial begin
    int low_ps;
    int period_ps;
    int from;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    low_ps = period_ps / 2;
    phase_limit = low_ps;
    clk_a_low = real'(low_ps) / 1000.0;
    clk_a_high = real'(period_ps - low_ps) / 1000.0;

    // set clk_b a few hundred ppm away from half of clk_a, either way, and at a random phase
    clk_b_ppm = $urandom_range(1) ? 300 : -300;
    void'($value$plusargs("clk_b_ppm=%d", clk_b_ppm));
    void'($value$plusargs("withdraw=%d", withdraw_count));
    clk_b_period_ns = 2.0 * real'(period_ps) / 1000.0 * (1.0 + real'(clk_b_ppm) / 1.0e6);
    clk_b_start_ns = 0.1 + real'($urandom_range(2222)) / 1000.0;
    clk_b_set = 1;
    from = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        test_list.push_back(test_name.substr(from, index - 1));
        from = index + 1;
      end
    end
    watchdog_ns = 0;
    foreach (test_list[index]) begin
      case (test_list[index])
        "workload":     watchdog_ns += 80000;
        "single_entry": watchdog_ns += 80000;
        "one_bank":     watchdog_ns += 100000;
        "arbiter_rows": watchdog_ns += 120000;
        "switch":       watchdog_ns += 80000 + 60 * withdraw_count;
        "reset_traffic": watchdog_ns += 80000;
        default:        watchdog_ns += 60000;
      endcase
    end
    $display("test %s, seed %0d, clk_a phases %0d and %0d ps, clk_b period %.3f ps (%0d ppm)", test_name, seed,
             period_ps - low_ps, low_ps, 1000.0 * clk_b_period_ns, clk_b_ppm);
    test_start = 1;
  end

  // run the listed tests in turn, each from its own power-up
  initial begin
    wait (test_start);
    foreach (test_list[index]) begin
      $display("test %s begins", test_list[index]);
      case (test_list[index])
        "workload":     test_workload();
        "latency":      test_latency();
        "switch":       test_switch();
        "reset_core":   test_reset_core();
        "reset_fab":    test_reset_fab();
        "reset_apb":    test_reset_apb();
        "single_entry": test_single_entry();
        "one_bank":     test_one_bank();
        "bad_doorbell": test_bad_doorbell();
        "apb":          test_apb();
        "fabric":       test_fabric();
        "delete":       test_delete();
        "powerup":      test_powerup();
        "powerup_return": test_powerup_return();
        "low_reset":    test_low_reset();
        "arbiter_rows": test_arbiter_rows();
        "reset_traffic": test_reset_traffic();
        "delete_fence": begin
          power_on(0);
          delete_fence_rounds(5, 4);
        end
        "create_stopped": begin
          power_on(0);
          create_stopped_rounds(7, 4);
        end
        "command_busy": begin
          power_on(0);
          command_busy_check(6);
        end
        default:        fail($sformatf("unknown test %s", test_list[index]));
      endcase
    end
    finish_test();
  end

endmodule
