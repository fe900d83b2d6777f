// Wuppertal-SQF reference model

package sqf_reference_pkg;

  // sizes
  localparam int QUEUES = 1024;
  localparam int TAGS = 64;
  localparam int PAGE_ENTRIES = 64;
  localparam int MAX_READ = 8;
  localparam int HEAD_REPORT_CYCLES = 32;

  // 128 buffer rows, plus the released entries that wait in the entry port's output and skid registers
  localparam int BUFFER_LIMIT = 132;

  // run state
  int     errors = 0;
  longint cycle = 0;

  // the neighbours judge the block's outputs only once its first reset has acted
  bit     ports_open = 0;

  // one ring in host memory for each life of a queue
  typedef struct {
    int     qid;
    longint base;
    int     size;
    int     func;
    int     class_code;
    int     written_tail;
    int     rung_tail;
    int     fetch_head;
    int     reported_head;
    bit     live;
    bit     stopped;
    bit     closed;
  } ring_t;

  // an entry that a read has fetched and the entry port still owes
  typedef struct {
    int           ring;
    int           index;
    int           read;
    logic [511:0] data;
  } entry_t;

  // one host read
  typedef struct {
    int     ring;
    int     qid;
    int     tag;
    longint address;
    int     start;
    int     count;
    int     end_head;
    longint issue_cycle;
    int     beats_left;
    longint last_beat_cycle;
    int     entries_left;
    longint last_entry_cycle;
    bit     reported;
  } read_t;

  ring_t        rings [$];
  read_t        reads [$];
  int           page_ring [longint];
  bit           tail_rung [longint];
  logic [511:0] host_memory [longint];
  int           queue_ring [QUEUES];
  entry_t       expected [QUEUES][$];
  entry_t       issue_order [$];
  int           head_order [QUEUES][$];
  int           tag_read [TAGS];
  longint       tag_free_cycle [TAGS];
  int           awaiting_head [$];
  longint       sequence_number = 0;

  // status that the block must show over APB
  int expected_drop_doorbell = 0;
  int expected_drop_tag = 0;
  bit expected_stopped = 0;
  int expected_stopped_qid = 0;

  // statistics
  longint entries_delivered = 0;
  int     entries_owed = 0;
  longint reads_issued = 0;
  longint heads_reported = 0;
  longint tag_reuse_min = 1000000;
  longint tag_reuse_quick = 0;
  longint reads_by_class [4];
  int     tags_busy = 0;
  int     tags_busy_peak = 0;

  // arbitration order within one bank and class, for the queues that a test marks
  bit     order_watch = 0;
  bit     order_member [QUEUES];
  int     order_wait [QUEUES];
  int     order_limit [4][4];
  int     order_last [4][4];
  longint order_checked = 0;
  int     order_wait_peak = 0;

  // report a mismatch
  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR cycle %0d time %0t: %s", cycle, $time, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  function automatic longint ring_key(int ring, int index);
    return (longint'(ring) << 20) | longint'(index);
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // clear the model, as at power-up
  function automatic void model_start();
    for (int qid = 0; qid < QUEUES; qid++) begin
      queue_ring[qid] = -1;
      order_member[qid] = 0;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_read[tag] = -1;
      tag_free_cycle[tag] = -1000;
    end
    for (int class_code = 0; class_code < 4; class_code++) begin
      reads_by_class[class_code] = 0;
    end
  endfunction

  // fill an entry with its identity and random payload
  function automatic logic [511:0] make_entry(int qid, int ring, int index);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = $urandom;
    end
    sequence_number++;
    data[31:0] = sequence_number[31:0];
    data[47:32] = ring[15:0];
    data[63:48] = index[15:0];
    data[73:64] = qid[9:0];
    return data;
  endfunction

  function automatic string describe_entry(logic [511:0] data);
    return $sformatf("entry %0d (queue %0d ring %0d index %0d)",
                     data[31:0], data[73:64], data[47:32], data[63:48]);
  endfunction

  // a queue created by CREATE with its ring at base_page (address bits 51:12)
  function automatic int ring_create(int qid, longint base_page, int size, int func, int class_code);
    ring_t ring;
    int    id;
    id = rings.size();
    ring.qid = qid;
    ring.base = base_page * PAGE_ENTRIES;
    ring.size = size;
    ring.func = func;
    ring.class_code = class_code;
    ring.written_tail = 0;
    ring.rung_tail = 0;
    ring.fetch_head = 0;
    ring.reported_head = 0;
    ring.live = 1;
    ring.stopped = 0;
    ring.closed = 0;
    rings.push_back(ring);
    for (int page = 0; page < (size + PAGE_ENTRIES - 1) / PAGE_ENTRIES; page++) begin
      page_ring[base_page + page] = id;
    end
    queue_ring[qid] = id;
    if (expected_stopped && expected_stopped_qid == qid) begin
      expected_stopped = 0;
    end
    return id;
  endfunction

  // a queue deleted by DELETE: no read may start from its ring any more
  function automatic void ring_delete(int qid);
    int id;
    id = queue_ring[qid];
    if (id >= 0) begin
      rings[id].live = 0;
      rings[id].closed = 1;
    end
  endfunction

  function automatic bit queue_live(int qid);
    int id;
    id = queue_ring[qid];
    return (id >= 0) && rings[id].live;
  endfunction

  // entries that the host may still write without overrunning the last head report
  function automatic int ring_room(int id);
    int outstanding;
    outstanding = (rings[id].written_tail - rings[id].reported_head + rings[id].size) % rings[id].size;
    return rings[id].size - 1 - outstanding;
  endfunction

  function automatic int ring_outstanding(int id);
    return (rings[id].written_tail - rings[id].reported_head + rings[id].size) % rings[id].size;
  endfunction

  // write count new entries behind the host's tail and return the new tail
  function automatic int ring_write(int id, int count);
    int index;
    for (int entry = 0; entry < count; entry++) begin
      index = rings[id].written_tail;
      host_memory[rings[id].base + index] = make_entry(rings[id].qid, id, index);
      rings[id].written_tail = (index + 1) % rings[id].size;
    end
    return rings[id].written_tail;
  endfunction

  // a doorbell taken by the block
  function automatic void doorbell_accepted(int qid, int tail);
    int id;
    id = queue_ring[qid];
    if (id < 0 || !rings[id].live) begin
      expected_drop_doorbell++;
      return;
    end
    if (tail >= rings[id].size) begin
      expected_drop_doorbell++;
      rings[id].live = 0;
      rings[id].stopped = 1;
      expected_stopped = 1;
      expected_stopped_qid = qid;
      return;
    end
    rings[id].rung_tail = tail;
    tail_rung[ring_key(id, tail)] = 1;
  endfunction

  function automatic bit has_entries(int qid);
    int id;
    id = queue_ring[qid];
    return (id >= 0) && rings[id].live && rings[id].fetch_head != rings[id].rung_tail;
  endfunction

  // start the order check once every marked queue has its entries rung and its flag set
  // A queue of a bank and class waits at most one read of every other queue of them.
  function automatic void order_start();
    for (int bank = 0; bank < 4; bank++) begin
      for (int class_code = 0; class_code < 4; class_code++) begin
        order_limit[bank][class_code] = -1;
        order_last[bank][class_code] = -1;
      end
    end
    for (int qid = 0; qid < QUEUES; qid++) begin
      order_wait[qid] = 0;
      if (order_member[qid] && has_entries(qid)) begin
        order_limit[qid % 4][rings[queue_ring[qid]].class_code]++;
      end
    end
    order_checked = 0;
    order_wait_peak = 0;
    order_watch = 1;
  endfunction

  // a read of a marked queue, before it moves the fetch head
  function automatic void order_read(int qid);
    int bank;
    int class_code;
    int line;
    int last;
    int expected_qid;
    int member;
    bank = qid % 4;
    class_code = rings[queue_ring[qid]].class_code;
    line = qid / 128;
    last = order_last[bank][class_code];

    // within a flag row the search goes on after the last queue granted
    if (last >= 0 && last / 128 == line) begin
      expected_qid = -1;
      for (int step = 1; step <= 32 && expected_qid < 0; step++) begin
        member = line * 128 + (((last / 4) % 32 + step) % 32) * 4 + bank;
        if (order_member[member] && has_entries(member) && rings[queue_ring[member]].class_code == class_code) begin
          expected_qid = member;
        end
      end
      if (expected_qid != qid) begin
        fail($sformatf("bank %0d class %0d: queue %0d read after queue %0d of the same flag row, expected queue %0d",
                       bank, class_code, qid, last, expected_qid));
      end
      order_checked++;
    end
    order_last[bank][class_code] = qid;

    // no queue of the bank and class waits longer than one round
    for (int index = 0; index < 256; index++) begin
      member = index * 4 + bank;
      if (member != qid && order_member[member] && has_entries(member)
          && rings[queue_ring[member]].class_code == class_code) begin
        order_wait[member]++;
        if (order_wait[member] > order_wait_peak) begin
          order_wait_peak = order_wait[member];
        end
        if (order_wait[member] > order_limit[bank][class_code]) begin
          fail($sformatf("bank %0d class %0d: queue %0d passed over by %0d reads of its bank and class, more than %0d",
                         bank, class_code, member, order_wait[member], order_limit[bank][class_code]));
          order_wait[member] = 0;
        end
      end
    end
    order_wait[qid] = 0;
  endfunction

  // a read request taken by the host; returns the read or -1
  function automatic int read_issued(longint address, int length, int tag, int func);
    read_t  read;
    entry_t entry;
    longint page;
    int     id;
    int     index;
    int     count;
    int     available;
    int     limit;
    int     end_head;
    int     read_id;

    page = address / PAGE_ENTRIES;
    if (!page_ring.exists(page)) begin
      fail($sformatf("read of address %h (entry units) outside every ring", address));
      return -1;
    end
    id = page_ring[page];
    index = int'(address - rings[id].base);
    count = length + 1;
    if (rings[id].closed) begin
      fail($sformatf("read of index %0d of queue %0d after the queue was deleted", index, rings[id].qid));
    end
    if (index >= rings[id].size) begin
      fail($sformatf("read of index %0d beyond the %0d-entry ring of queue %0d", index, rings[id].size, rings[id].qid));
      return -1;
    end
    if (index != rings[id].fetch_head) begin
      fail($sformatf("queue %0d: read starts at index %0d, expected %0d", rings[id].qid, index, rings[id].fetch_head));
    end
    if (func != rings[id].func) begin
      fail($sformatf("queue %0d: read function %0d, expected %0d", rings[id].qid, func, rings[id].func));
    end
    if (index + count > rings[id].size) begin
      fail($sformatf("queue %0d: read of %0d entries at %0d crosses the ring end", rings[id].qid, count, index));
    end
    if ((index % PAGE_ENTRIES) + count > PAGE_ENTRIES) begin
      fail($sformatf("queue %0d: read of %0d entries at %0d crosses a 4 KiB boundary", rings[id].qid, count, index));
    end
    available = (rings[id].rung_tail - index + rings[id].size) % rings[id].size;
    if (count > available) begin
      fail($sformatf("queue %0d: read of %0d entries at %0d passes the rung tail %0d",
                     rings[id].qid, count, index, rings[id].rung_tail));
    end
    limit = minimum(MAX_READ, minimum(rings[id].size - index, PAGE_ENTRIES - index % PAGE_ENTRIES));
    end_head = (index + count) % rings[id].size;
    if (count < limit && !tail_rung.exists(ring_key(id, end_head))) begin
      fail($sformatf("queue %0d: read of %0d entries at %0d stops short of every rung tail", rings[id].qid, count, index));
    end
    if (tag_read[tag] >= 0) begin
      fail($sformatf("tag %0d issued again while its read is in flight", tag));
    end
    if (cycle - tag_free_cycle[tag] < tag_reuse_min) begin
      tag_reuse_min = cycle - tag_free_cycle[tag];
    end
    if (cycle - tag_free_cycle[tag] <= 3) begin
      tag_reuse_quick++;
    end

    read_id = reads.size();
    read.ring = id;
    read.qid = rings[id].qid;
    read.tag = tag;
    read.address = address;
    read.start = index;
    read.count = count;
    read.end_head = end_head;
    read.issue_cycle = cycle;
    read.beats_left = 2 * count;
    read.last_beat_cycle = -1;
    read.entries_left = count;
    read.last_entry_cycle = -1;
    read.reported = 0;
    reads.push_back(read);
    for (int offset = 0; offset < count; offset++) begin
      entry.ring = id;
      entry.index = (index + offset) % rings[id].size;
      entry.read = read_id;
      entry.data = host_memory[address + offset];
      expected[rings[id].qid].push_back(entry);
      issue_order.push_back(entry);
    end
    head_order[rings[id].qid].push_back(read_id);
    tag_read[tag] = read_id;
    tags_busy++;
    if (tags_busy > tags_busy_peak) begin
      tags_busy_peak = tags_busy;
    end
    entries_owed += count;
    if (entries_owed > BUFFER_LIMIT) begin
      fail($sformatf("%0d entries read and not delivered, more than the 128 buffer rows hold", entries_owed));
    end
    if (order_watch && order_member[rings[id].qid]) begin
      order_read(rings[id].qid);
    end
    rings[id].fetch_head = end_head;
    reads_issued++;
    reads_by_class[rings[id].class_code]++;
    return read_id;
  endfunction

  // one completion beat sent by the host
  function automatic void beat_sent(int tag);
    int read_id;
    read_id = tag_read[tag];
    if (read_id < 0) begin
      return;
    end
    reads[read_id].beats_left--;
    if (reads[read_id].beats_left == 0) begin
      reads[read_id].last_beat_cycle = cycle;
      tag_read[tag] = -1;
      tag_free_cycle[tag] = cycle;
      tags_busy--;
    end
  endfunction

  // one entry taken by the command processor
  function automatic void entry_delivered(int qid, logic [511:0] data);
    entry_t entry;
    if (expected[qid].size() == 0) begin
      fail($sformatf("queue %0d: %s delivered, but no entry of that queue is owed", qid, describe_entry(data)));
      return;
    end
    entry = expected[qid].pop_front();
    if (data !== entry.data) begin
      fail($sformatf("queue %0d: delivered %s, expected %s", qid, describe_entry(data), describe_entry(entry.data)));
    end

    // across queues, entries leave in the order in which their reads issued
    if (issue_order.size() > 0 && issue_order[0].data !== entry.data) begin
      fail($sformatf("%s delivered ahead of %s, which was read earlier",
                     describe_entry(entry.data), describe_entry(issue_order[0].data)));
    end
    for (int index = 0; index < issue_order.size(); index++) begin
      if (issue_order[index].data === entry.data) begin
        issue_order.delete(index);
        break;
      end
    end
    entries_owed--;
    reads[entry.read].entries_left--;
    if (reads[entry.read].entries_left == 0) begin
      reads[entry.read].last_entry_cycle = cycle;
      awaiting_head.push_back(entry.read);
    end
    entries_delivered++;
  endfunction

  // one head report
  function automatic void head_reported(int qid, int head);
    int read_id;
    if (head_order[qid].size() == 0) begin
      fail($sformatf("queue %0d: head report %0d without a read to report", qid, head));
      return;
    end
    read_id = head_order[qid].pop_front();
    if (head != reads[read_id].end_head) begin
      fail($sformatf("queue %0d: head report %0d, expected %0d", qid, head, reads[read_id].end_head));
    end
    if (reads[read_id].entries_left != 0 || reads[read_id].last_entry_cycle >= cycle) begin
      fail($sformatf("queue %0d: head report %0d before the read's last entry was taken", qid, head));
    end
    reads[read_id].reported = 1;
    rings[reads[read_id].ring].reported_head = reads[read_id].end_head;
    heads_reported++;
  endfunction

  // a read whose last entry has left must be reported soon after
  function automatic void check_head_reports();
    while (awaiting_head.size() > 0) begin
      int read_id;
      read_id = awaiting_head[0];
      if (reads[read_id].reported) begin
        void'(awaiting_head.pop_front());
      end else begin
        if (cycle - reads[read_id].last_entry_cycle > HEAD_REPORT_CYCLES) begin
          fail($sformatf("queue %0d: no head report %0d cycles after the last entry of the read ending at %0d",
                         reads[read_id].qid, HEAD_REPORT_CYCLES, reads[read_id].end_head));
          void'(awaiting_head.pop_front());
        end
        break;
      end
    end
  endfunction

  // a core reset deletes every queue and ends every read
  function automatic void core_reset();
    for (int id = 0; id < rings.size(); id++) begin
      rings[id].live = 0;
      rings[id].closed = 1;
    end
    for (int qid = 0; qid < QUEUES; qid++) begin
      expected[qid].delete();
      head_order[qid].delete();
      queue_ring[qid] = -1;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_read[tag] = -1;
      tag_free_cycle[tag] = -1000;
    end
    awaiting_head.delete();
    issue_order.delete();
    entries_owed = 0;
    tags_busy = 0;
    order_watch = 0;
    expected_drop_doorbell = 0;
    expected_drop_tag = 0;
    expected_stopped = 0;
    expected_stopped_qid = 0;
  endfunction

  function automatic bit tags_free();
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_read[tag] >= 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // nothing rung is left unread, undelivered or unreported
  function automatic bit quiet();
    for (int id = 0; id < rings.size(); id++) begin
      if (rings[id].live && rings[id].fetch_head != rings[id].rung_tail) begin
        return 0;
      end
    end
    for (int qid = 0; qid < QUEUES; qid++) begin
      if (expected[qid].size() != 0 || head_order[qid].size() != 0) begin
        return 0;
      end
    end
    return tags_free();
  endfunction

  // name what is still outstanding
  function automatic void report_outstanding();
    int shown;
    shown = 0;
    for (int id = 0; id < rings.size() && shown < 8; id++) begin
      if (rings[id].live && rings[id].fetch_head != rings[id].rung_tail) begin
        fail($sformatf("queue %0d: entries %0d to %0d were rung but never read",
                       rings[id].qid, rings[id].fetch_head, rings[id].rung_tail));
        shown++;
      end
    end
    for (int qid = 0; qid < QUEUES && shown < 8; qid++) begin
      if (expected[qid].size() != 0) begin
        fail($sformatf("queue %0d: %0d entries read but never delivered, first %s",
                       qid, expected[qid].size(), describe_entry(expected[qid][0].data)));
        shown++;
      end
      if (head_order[qid].size() != 0) begin
        fail($sformatf("queue %0d: %0d reads without a head report", qid, head_order[qid].size()));
        shown++;
      end
    end
    for (int tag = 0; tag < TAGS && shown < 8; tag++) begin
      if (tag_read[tag] >= 0) begin
        fail($sformatf("tag %0d still has beats to come", tag));
        shown++;
      end
    end
  endfunction

endpackage
