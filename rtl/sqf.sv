// Wuppertal-SQF top

module sqf
  import sqf_pkg::*;
#(
  parameter int SLOTS = 32
) (
  // clocks
  input  logic                          clk_a,
  input  logic                          clk_b,
  input  logic                          clk_fab,
  input  logic                          pclk,
  output logic                          clk_core_north,
  output logic                          clk_core_south,

  // resets
  input  logic                          rst_core_n,
  input  logic                          rst_fab_n,
  input  logic                          rst_apb_n,

  // power management
  input  logic                          pm_low_req,
  output logic                          pm_low_ack,

  // doorbells
  input  logic                          db_valid,
  output logic                          db_ready,
  input  logic [QID_WIDTH-1:0]          db_qid,
  input  logic [TAIL_WIDTH-1:0]         db_tail,

  // host reads
  output logic                          rd_valid,
  input  logic                          rd_ready,
  output logic [51:6]                   rd_addr,
  output logic [LEN_WIDTH-1:0]          rd_len,
  output logic [TAG_WIDTH-1:0]          rd_tag,
  output logic [FUNC_WIDTH-1:0]         rd_func,

  // completions
  input  logic                          cpl_valid,
  input  logic [TAG_WIDTH-1:0]          cpl_tag,
  input  logic [BEAT_WIDTH-1:0]         cpl_beat,
  input  logic [BEAT_DATA_WIDTH-1:0]    cpl_data,

  // entries
  output logic                          ent_valid,
  input  logic                          ent_ready,
  output logic [ENTRY_WIDTH-1:0]        ent_data,
  output logic [QID_WIDTH-1:0]          ent_qid,

  // head reports
  output logic                          hd_valid,
  output logic [QID_WIDTH-1:0]          hd_qid,
  output logic [TAIL_WIDTH-1:0]         hd_head,

  // APB
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // buffer fabric
  input  logic [FABRIC_DATA_WIDTH-1:0]  fab_in_data,
  input  logic [FABRIC_CTL_WIDTH-1:0]   fab_in_ctl,
  output logic [FABRIC_DATA_WIDTH-1:0]  fab_out_data,
  output logic [FABRIC_CTL_WIDTH-1:0]   fab_out_ctl,

  // test
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  // clocks and resets
  logic clk_core;
  logic core_reset;
  logic fab_reset;
  logic apb_reset;

  sqf_clock_reset u_clock_reset (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_fab        (clk_fab),
    .pclk           (pclk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .pm_low_req     (pm_low_req),
    .rst_core_n     (rst_core_n),
    .rst_fab_n      (rst_fab_n),
    .rst_apb_n      (rst_apb_n),
    .clk_core       (clk_core),
    .clk_core_north (clk_core_north),
    .clk_core_south (clk_core_south),
    .pm_low_ack     (pm_low_ack),
    .core_reset     (core_reset),
    .fab_reset      (fab_reset),
    .apb_reset      (apb_reset)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // buffer fabric pass-through
  sqf_fabric u_fabric (
    .clk          (clk_fab),
    .reset        (fab_reset),
    .fab_in_data  (fab_in_data),
    .fab_in_ctl   (fab_in_ctl),
    .fab_out_data (fab_out_data),
    .fab_out_ctl  (fab_out_ctl)
  );

  // APB registers and command handshake
  logic                   command_valid;
  logic [2:0]             command_op;
  logic [QID_WIDTH-1:0]   command_qid;
  logic [BASE_WIDTH-1:0]  command_base;
  logic [SIZE_WIDTH-1:0]  command_size;
  logic [FUNC_WIDTH-1:0]  command_func;
  logic [CLASS_WIDTH-1:0] command_class;
  logic [23:0]            command_weights;
  logic                   command_done;
  logic                   command_error;
  logic [63:0]            command_result;

  sqf_apb_registers u_apb_registers (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .command_valid   (command_valid),
    .command_op      (command_op),
    .command_qid     (command_qid),
    .command_base    (command_base),
    .command_size    (command_size),
    .command_func    (command_func),
    .command_class   (command_class),
    .command_weights (command_weights),
    .command_done    (command_done),
    .command_error   (command_error),
    .command_result  (command_result)
  );

  // coalescer
  logic                  drain_valid;
  logic [QID_WIDTH-1:0]  drain_qid;
  logic [TAIL_WIDTH-1:0] drain_tail;
  logic                  drain_accept;
  logic [7:0]            coalescer_count;
  logic                  sweep_active;
  logic [ROW_WIDTH-1:0]  sweep_row;

  sqf_coalescer #(
    .SLOTS (SLOTS)
  ) u_coalescer (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .sweep_active    (sweep_active),
    .db_valid        (db_valid),
    .db_ready        (db_ready),
    .db_qid          (db_qid),
    .db_tail         (db_tail),
    .drain_valid     (drain_valid),
    .drain_qid       (drain_qid),
    .drain_tail      (drain_tail),
    .drain_accept    (drain_accept),
    .coalescer_count (coalescer_count)
  );

  // queue state banks
  logic                                  grant_valid;
  logic [QID_WIDTH-1:0]                  grant_qid;
  logic [BANKS-1:0]                      plan_ready;
  logic                                  config_valid;
  logic [1:0]                            config_op;
  logic [QID_WIDTH-1:0]                  config_qid;
  logic [BASE_WIDTH-1:0]                 config_base;
  logic [SIZE_WIDTH-1:0]                 config_size;
  logic [FUNC_WIDTH-1:0]                 config_func;
  logic [CLASS_WIDTH-1:0]                config_class;
  logic                                  config_ready;
  logic                                  config_done;
  logic [63:0]                           config_ring_word;
  logic [33:0]                           config_state_word;
  logic [BANKS-1:0]                      event_valid;
  logic [BANKS-1:0][QID_WIDTH-1:0]       event_qid;
  logic [BANKS-1:0][CLASS_WIDTH-1:0]     event_class;
  logic [BANKS-1:0]                      event_set;
  logic [BANKS-1:0]                      event_plan_done;
  logic [BANKS-1:0]                      plan_valid;
  logic [BANKS-1:0]                      plan_empty;
  logic [BANKS-1:0][QID_WIDTH-1:0]       plan_qid;
  logic [BANKS-1:0][ADDR_WIDTH-1:0]      plan_addr;
  logic [BANKS-1:0][LEN_WIDTH-1:0]       plan_len;
  logic [BANKS-1:0][FUNC_WIDTH-1:0]      plan_func;
  logic [BANKS-1:0][TAIL_WIDTH-1:0]      plan_head;
  logic [BANKS-1:0]                      drop_doorbell;
  logic [BANKS-1:0]                      drop_bad_tail;
  logic [BANKS-1:0][QID_WIDTH-1:0]       drop_qid;

  sqf_queue_state u_queue_state (
    .clk               (clk_core),
    .reset             (core_reset),
    .sweep_active      (sweep_active),
    .sweep_row         (sweep_row),
    .drain_valid       (drain_valid),
    .drain_qid         (drain_qid),
    .drain_tail        (drain_tail),
    .drain_accept      (drain_accept),
    .grant_valid       (grant_valid),
    .grant_qid         (grant_qid),
    .plan_ready        (plan_ready),
    .config_valid      (config_valid),
    .config_op         (config_op),
    .config_qid        (config_qid),
    .config_base       (config_base),
    .config_size       (config_size),
    .config_func       (config_func),
    .config_class      (config_class),
    .config_ready      (config_ready),
    .config_done       (config_done),
    .config_ring_word  (config_ring_word),
    .config_state_word (config_state_word),
    .event_valid       (event_valid),
    .event_qid         (event_qid),
    .event_class       (event_class),
    .event_set         (event_set),
    .event_plan_done   (event_plan_done),
    .plan_valid        (plan_valid),
    .plan_empty        (plan_empty),
    .plan_qid          (plan_qid),
    .plan_addr         (plan_addr),
    .plan_len          (plan_len),
    .plan_func         (plan_func),
    .plan_head         (plan_head),
    .drop_doorbell     (drop_doorbell),
    .drop_bad_tail     (drop_bad_tail),
    .drop_qid          (drop_qid)
  );

  // arbiter
  logic [23:0] weights;
  logic        grant_allowed;

  sqf_arbiter u_arbiter (
    .clk             (clk_core),
    .reset           (core_reset),
    .sweep_active    (sweep_active),
    .sweep_row       (sweep_row),
    .event_valid     (event_valid),
    .event_qid       (event_qid),
    .event_class     (event_class),
    .event_set       (event_set),
    .event_plan_done (event_plan_done),
    .plan_ready      (plan_ready),
    .grant_allowed   (grant_allowed),
    .weights         (weights),
    .grant_valid     (grant_valid),
    .grant_qid       (grant_qid)
  );

  // fetch planner
  logic                        tag_available;
  logic [TAG_WIDTH-1:0]        tag_next;
  logic                        tag_take;
  logic [BUFFER_ROW_WIDTH-1:0] tag_take_row;
  logic [LEN_WIDTH-1:0]        tag_take_len;
  logic                        record_write;
  logic [BUFFER_ROW_WIDTH-1:0] record_row;
  logic [QID_WIDTH-1:0]        record_qid;
  logic [TAIL_WIDTH-1:0]       record_head;
  logic [LEN_WIDTH-1:0]        record_len;
  logic                        row_release;
  logic                        entry_taken;
  logic [7:0]                  rows_outstanding;
  logic [3:0]                  planner_count;
  logic                        planner_issue;

  sqf_planner u_planner (
    .clk              (clk_core),
    .reset            (core_reset),
    .sweep_active     (sweep_active),
    .plan_valid       (plan_valid),
    .plan_empty       (plan_empty),
    .plan_qid         (plan_qid),
    .plan_addr        (plan_addr),
    .plan_len         (plan_len),
    .plan_func        (plan_func),
    .plan_head        (plan_head),
    .grant_valid      (grant_valid),
    .grant_bank       (grant_qid[1:0]),
    .grant_allowed    (grant_allowed),
    .tag_available    (tag_available),
    .tag_next         (tag_next),
    .tag_take         (tag_take),
    .tag_take_row     (tag_take_row),
    .tag_take_len     (tag_take_len),
    .record_write     (record_write),
    .record_row       (record_row),
    .record_qid       (record_qid),
    .record_head      (record_head),
    .record_len       (record_len),
    .row_release      (row_release),
    .entry_taken      (entry_taken),
    .rows_outstanding (rows_outstanding),
    .planner_count    (planner_count),
    .planner_issue    (planner_issue),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_addr          (rd_addr),
    .rd_len           (rd_len),
    .rd_tag           (rd_tag),
    .rd_func          (rd_func)
  );

  // tags
  logic [TAGS-1:0]             beat_select;
  logic [TAG_WIDTH-1:0]        beat_tag;
  logic [BEAT_WIDTH-1:0]       beat_index;
  logic                        beat_known;
  logic [BUFFER_ROW_WIDTH-1:0] beat_row;

  sqf_tags u_tags (
    .clk           (clk_core),
    .reset         (core_reset),
    .tag_available (tag_available),
    .tag_next      (tag_next),
    .tag_take      (tag_take),
    .tag_take_row  (tag_take_row),
    .tag_take_len  (tag_take_len),
    .beat_select   (beat_select),
    .beat_tag      (beat_tag),
    .beat_index    (beat_index),
    .beat_known    (beat_known),
    .beat_row      (beat_row)
  );

  // completion buffer write side
  logic                        buffer_write;
  logic [BUFFER_ROW_WIDTH-1:0] buffer_write_row;
  logic                        buffer_write_high;
  logic [BEAT_DATA_WIDTH-1:0]  buffer_write_data;
  logic [BUFFER_ROWS-1:0]      row_complete;
  logic [BUFFER_ROW_WIDTH-1:0] release_row;
  logic                        drop_tag;

  sqf_completion u_completion (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .sweep_active      (sweep_active),
    .cpl_valid         (cpl_valid),
    .cpl_tag           (cpl_tag),
    .cpl_beat          (cpl_beat),
    .cpl_data          (cpl_data),
    .beat_select       (beat_select),
    .beat_tag          (beat_tag),
    .beat_index        (beat_index),
    .beat_known        (beat_known),
    .beat_row          (beat_row),
    .buffer_write      (buffer_write),
    .buffer_write_row  (buffer_write_row),
    .buffer_write_high (buffer_write_high),
    .buffer_write_data (buffer_write_data),
    .row_complete      (row_complete),
    .row_release       (row_release),
    .release_row       (release_row),
    .drop_tag          (drop_tag)
  );

  // release records, two to a row
  logic                        record_read;
  logic [5:0]                  record_read_row;
  logic [63:0]                 record_read_word;

  sqf_rf_records u_records (
    .clk        (clk_core),
    .write      (record_write),
    .write_row  (record_row[BUFFER_ROW_WIDTH-1:1]),
    .write_high (record_row[0]),
    .write_data ({3'b000, record_len, record_head, record_qid}),
    .read       (record_read),
    .read_row   (record_read_row),
    .read_data  (record_read_word)
  );

  // completion buffer, 64 bits of each entry in each macro
  logic                        buffer_read;
  logic [BUFFER_ROW_WIDTH-1:0] buffer_read_row;
  logic [ENTRY_WIDTH-1:0]      buffer_read_data;

  for (genvar column = 0; column < 8; column++) begin : g_buffer
    sqf_rf_buffer u_buffer (
      .clk        (clk_core),
      .write      (buffer_write),
      .write_row  (buffer_write_row),
      .write_high (buffer_write_high),
      .write_data (buffer_write_data[32*column +: 32]),
      .read       (buffer_read),
      .read_row   (buffer_read_row),
      .read_data  ({buffer_read_data[256 + 32*column +: 32], buffer_read_data[32*column +: 32]})
    );
  end

  // dispatcher
  sqf_dispatcher u_dispatcher (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .sweep_active     (sweep_active),
    .row_complete     (row_complete),
    .release_row      (release_row),
    .row_release      (row_release),
    .entry_taken      (entry_taken),
    .allocate_valid   (record_write),
    .allocate_len     (record_len),
    .record_read      (record_read),
    .record_read_row  (record_read_row),
    .record_read_word (record_read_word),
    .buffer_read      (buffer_read),
    .buffer_read_row  (buffer_read_row),
    .buffer_read_data (buffer_read_data),
    .ent_valid        (ent_valid),
    .ent_ready        (ent_ready),
    .ent_data         (ent_data),
    .ent_qid          (ent_qid),
    .hd_valid         (hd_valid),
    .hd_qid           (hd_qid),
    .hd_head          (hd_head)
  );

  // commands, counters and the delete fence
  sqf_command u_command (
    .clk               (clk_core),
    .reset             (core_reset),
    .sweep_active      (sweep_active),
    .command_valid     (command_valid),
    .command_op        (command_op),
    .command_qid       (command_qid),
    .command_base      (command_base),
    .command_size      (command_size),
    .command_func      (command_func),
    .command_class     (command_class),
    .command_weights   (command_weights),
    .command_done      (command_done),
    .command_error     (command_error),
    .command_result    (command_result),
    .config_valid      (config_valid),
    .config_op         (config_op),
    .config_qid        (config_qid),
    .config_base       (config_base),
    .config_size       (config_size),
    .config_func       (config_func),
    .config_class      (config_class),
    .config_ready      (config_ready),
    .config_done       (config_done),
    .config_ring_word  (config_ring_word),
    .config_state_word (config_state_word),
    .weights           (weights),
    .drop_doorbell     (drop_doorbell),
    .drop_bad_tail     (drop_bad_tail),
    .drop_qid          (drop_qid),
    .drop_tag          (drop_tag),
    .coalescer_count   (coalescer_count),
    .drain_accept      (drain_accept),
    .planner_count     (planner_count),
    .planner_issue     (planner_issue),
    .rows_outstanding  (rows_outstanding),
    .entry_taken       (entry_taken)
  );

endmodule
