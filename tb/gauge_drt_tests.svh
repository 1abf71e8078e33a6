// Test sequences of gauge_drt_tb, one per run (+test=NAME)

  bit test_started = 1'b0;
  bit test_finished = 1'b0;
  bit background_running = 1'b0;
  bit background_stop = 1'b0;
  bit background_pause = 1'b0;
  bit traffic_running = 1'b0;
  bit traffic_stop = 1'b0;
  int presetn_low_edges = 0;

  // apb_pready stays low while the APB side is in reset
  always @(negedge pclk) begin
    if (!presetn) presetn_low_edges++;
    else presetn_low_edges = 0;
    if (presetn_low_edges >= 4 && apb_pready) fail("apb_pready high while presetn is low");
  end

  task automatic step(int count);
    repeat (count) @(step_done);
  endtask

  // Transfers on wb and rls, by region and by probe identifier, for the tests that name them
  int          writeback_log [logic [33:0]];
  bit          release_log [logic [7:0]];

  always @(posedge clk) begin
    if (wb_valid && wb_ready && !writeback_log.exists(wb_addr[39:6])) writeback_log[wb_addr[39:6]] = 0;
    if (wb_valid && wb_ready) writeback_log[wb_addr[39:6]]++;
    if (rls_valid && rls_ready) release_log[rls_id] = 1'b1;
  end

  // A read whose prediction the test states
  task automatic expect_read(logic [33:0] region, int line, bit clean, string what);
    logic [11:0] tag;
    tag = 12'(next_tag);
    prediction_log.delete(tag);
    push_request(OP_READ, region, line, 1, 0);
    wait_requests();
    if (!prediction_log.exists(tag)) fail($sformatf("%s: no prediction", what));
    else if (prediction_log[tag] != clean) fail($sformatf("%s: predicted %s, expected %s", what,
                                                          prediction_log[tag] ? "clean" : "not clean", clean ? "clean" : "not clean"));
  endtask

  function automatic void push_request(logic [1:0] op, logic [33:0] region, int line, int socket, int gap,
                                       int at_edge = 0, bit mark = 1'b0);
    request_t item;
    item.op = op;
    item.addr = {region, 6'(line), 6'(random_word())};
    item.socket = 4'(socket);
    item.tag = 12'(next_tag);
    next_tag++;
    item.gap = gap;
    item.at_edge = at_edge;
    item.mark = mark;
    request_queue.push_back(item);
  endfunction

  function automatic void push_probe(logic [33:0] region, int gap, int at_edge = 0);
    probe_item_t item;
    item.region = region;
    item.id = 8'(next_probe_id);
    next_probe_id++;
    item.gap = gap;
    item.at_edge = at_edge;
    probe_queue.push_back(item);
  endfunction

  function automatic logic [33:0] random_region();
    return {2'(random_word()), 32'(random_word())};
  endfunction

  // Every request offered has transferred and its prediction is out
  task automatic wait_requests();
    while (request_queue.size() > 0 || request_holding) @(step_done);
    step(8);
  endtask

  task automatic wait_probes();
    while (probe_queue.size() > 0 || probe_holding || held_probes.size() > 0 || release_valid) @(step_done);
  endtask

  task automatic wait_queue_empty();
    while (live_entries.size() > 0 || port_valid) @(step_done);
    step(2);
  endtask

  task automatic wait_core_ready();
    while (reset_state != 0) @(step_done);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    apb_access(1'b1, address, data, 1'b0, read_data, error, aborted);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    apb_access(1'b0, address, '0, 1'b0, value, error, aborted);
  endtask

  task automatic apb_read_all();
    logic [31:0] value;
    for (int index = 0; index <= 12; index++) apb_read(12'(index * 4), value);
  endtask

  // Core reset alone: rst_n low for some cycles, asynchronous to clk
  task automatic core_reset(int low_cycles, bit offer_after, bit apb_after, bit at_once = 1'b0);
    if (!at_once) @(step_done);
    #0.2;
    rst_n = 1'b0;
    reset_fall_cycle.push_back(cyc);
    reset_first_edge = cyc + 1;
    reset_state = 1;
    reset_delay = -1;
    trace($sformatf("%0d RST core 1", cyc));
    repeat (low_cycles) @(step_done);
    if (reset_state != 2) fail("bench: the core reset was released before it acted");
    if (apb_after) begin
      background_pause = 1'b1;
      while (apb_busy) @(step_done);
    end
    #0.2;
    rst_n = 1'b1;
    reset_rise_cycle.push_back(cyc);
    reset_rise_edge = cyc + 1;
    reset_state = 3;
    resets_done++;
    trace($sformatf("%0d RST core 0", cyc));
    if (offer_after) begin
      push_request(OP_READ, random_region(), random_range(0, 63), random_range(0, 15), 0);
      push_probe(random_region(), 0);
    end
    if (apb_after) begin
      fork
        begin
          logic [31:0] value;
          bit          error;
          bit          aborted;
          apb_access(1'b1, REG_WATERMARK, 32'h000E_000C, 1'b1, value, error, aborted);
          apb_read(REG_WATERMARK, value);
          apb_write(REG_WATERMARK, watermark_reset_value());
          background_pause = 1'b0;
        end
      join_none
    end
  endtask

  // APB reset alone: presetn low for some pclk cycles
  task automatic apb_reset(int low_cycles);
    @(negedge pclk);
    #1;
    presetn = 1'b0;
    trace($sformatf("%0d RST apb 1", cyc));
    repeat (low_cycles) @(negedge pclk);
    #1;
    presetn = 1'b1;
    trace($sformatf("%0d RST apb 0", cyc));
  endtask

  // Random register traffic while requests run
  task automatic background_apb();
    logic [31:0] value;
    int          choice;
    background_running = 1'b1;
    while (!background_stop) begin
      step(random_range(0, 24));
      if (background_pause || background_stop) continue;
      choice = random_range(0, 99);
      if (choice < 68) apb_read(12'(random_range(0, 12) * 4), value);
      else if (choice < 72) apb_read(12'(random_range(13, 1023) * 4), value);
      else if (choice < 74) apb_write(12'(random_range(13, 1023) * 4), random_word());
      else if (choice < 81) apb_write(12'(random_range(4, 12) * 4), random_word());
      else if (choice < 90) apb_write(REG_CTRL, {29'(random_word()), 1'b0, !model_clean_en || chance(85), chance(85)});
      else if (choice < 95) apb_write(REG_STATUS, random_word());
      else if (model_locked) apb_write(REG_SEED, random_word());
    end
    background_running = 1'b0;
  endtask

  task automatic stop_background();
    background_stop = 1'b1;
    while (background_running) @(step_done);
    background_stop = 1'b0;
  endtask

  // Random requests over a pool of regions crowded into a few sets
  logic [33:0] pool [$];

  task automatic build_pool(int hot_sets, int per_set, int cold);
    int set;
    pool.delete();
    for (int h = 0; h < hot_sets; h++) begin
      set = random_range(0, 255);
      for (int t = 0; t < per_set; t++) pool.push_back(region_in_set(set, 26'(random_word())));
    end
    for (int c = 0; c < cold; c++) pool.push_back(random_region());
  endtask

  function automatic void push_random_request();
    int          choice;
    logic [1:0]  op;
    logic [33:0] region;
    int          line;
    int          socket;
    int          gap;
    choice = random_range(0, 99);
    op = choice < 55 ? OP_READ : choice < 95 ? OP_WRITE : chance(50) ? OP_RESERVED_A : OP_RESERVED_B;
    region = chance(90) ? pool[random_range(0, pool.size() - 1)] : random_region();
    line = chance(70) ? random_range(0, 7) : random_range(0, 63);
    socket = chance(70) ? random_range(0, 3) : random_range(0, 15);
    choice = random_range(0, 99);
    gap = choice < 70 ? 0 : choice < 90 ? 1 : random_range(2, 4);
    push_request(op, region, line, socket, gap);
  endfunction

  function automatic void push_random_probe();
    logic [33:0] region;
    if (live_entries.size() > 0 && chance(60)) region = entry_region[slot_of(live_entries[random_range(0, live_entries.size() - 1)])];
    else if (chance(70)) region = pool[random_range(0, pool.size() - 1)];
    else region = random_region();
    push_probe(region, random_range(0, 3));
  endfunction

  task automatic random_traffic(int cycles, int probe_percent, bit stalls);
    int stop_at;
    int phase_end;
    stop_at = cyc + cycles;
    phase_end = cyc;
    traffic_running = 1'b1;
    while (cyc < stop_at && !traffic_stop) begin
      @(step_done);
      if (stalls && cyc >= phase_end) begin
        case (random_range(0, 5))
          0: begin wb_percent = 0; phase_end = cyc + random_range(60, 200); end
          1: begin wb_percent = 30; phase_end = cyc + random_range(200, 500); end
          2, 3: begin wb_percent = 80; phase_end = cyc + random_range(200, 500); end
          default: begin wb_percent = 100; phase_end = cyc + random_range(200, 500); end
        endcase
        rls_percent = chance(30) ? 25 : chance(50) ? 70 : 100;
      end
      while (request_queue.size() < 2) push_random_request();
      if (probe_queue.size() == 0 && chance(probe_percent)) push_random_probe();
    end
    traffic_running = 1'b0;
  endtask

  // Drain, compare every counter, and give the verdict
  task automatic finish_run();
    logic [31:0] value;
    stop_background();
    apb_write(REG_CTRL, 32'h3);
    wb_percent = 100;
    rls_percent = 100;
    wait_requests();
    wait_probes();
    wait_queue_empty();
    step(30);
    apb_read_all();
    if (latency_max > 5) fail($sformatf("prediction latency %0d", latency_max));
    $display("SUMMARY test %s: %0d requests, %0d predictions, %0d entries, %0d probes, %0d releases, %0d APB accesses, %0d core resets",
             test_name, accepted_requests, predictions_seen, next_entry, probes_accepted, releases_seen, apb_accesses, resets_done);
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // Eight regions of one set, allocated in way order by the given sockets
  task automatic fill_set(int set, logic [25:0] first_tag, int sockets [8], output logic [33:0] regions [8]);
    for (int w = 0; w < 8; w++) begin
      regions[w] = region_in_set(set, first_tag + 26'(w));
      push_request(OP_WRITE, regions[w], w + 40, sockets[w], 0);
    end
    wait_requests();
  endtask

  // A set in which no way is valid or has a parity error
  function automatic bit set_empty(int set);
    for (int w = 0; w < WAYS; w++)
      if (way_valid[set][w] || way_bad[set][w]) return 1'b0;
    return 1'b1;
  endfunction

  // Sustained mixed traffic; also the power workload
  task automatic test_workload();
    watchdog_cycles = 30000;
    wait_core_ready();
    apb_write(REG_CTRL, 32'h3);
    build_pool(6, 11, 24);
    fork
      background_apb();
    join_none
    random_traffic(16000, 14, 1'b1);
  endtask

  // Read and new-bit write streams at full rate
  task automatic test_throughput();
    logic [33:0] regions [8];
    real         read_interval;
    real         write_interval;
    watchdog_cycles = 8000;
    wait_core_ready();
    apb_write(REG_CTRL, 32'h3);
    for (int i = 0; i < 8; i++) begin
      regions[i] = region_in_set(i * 29 + 3, 26'h155 + 26'(i));
      push_request(OP_WRITE, regions[i], 0, i, 0);
    end
    wait_requests();

    marked_edges.delete();
    for (int n = 0; n < 400; n++) begin
      if (chance(60)) push_request(OP_READ, regions[random_range(0, 7)], random_range(0, 40), random_range(0, 15), 0, 0, 1'b1);
      else push_request(OP_READ, random_region(), random_range(0, 63), random_range(0, 15), 0, 0, 1'b1);
    end
    wait_requests();
    read_interval = real'(marked_edges[marked_edges.size() - 1] - marked_edges[0]) / real'(marked_edges.size() - 1);

    marked_edges.delete();
    for (int n = 0; n < 301; n++)
      push_request(OP_WRITE, regions[n % 8], 1 + n / 8, random_range(0, 15), 0, 0, 1'b1);
    wait_requests();
    write_interval = real'(marked_edges[marked_edges.size() - 1] - marked_edges[0]) / real'(marked_edges.size() - 1);

    // reads and writes mixed at full rate
    for (int n = 0; n < 300; n++) begin
      if (chance(50)) push_request(OP_WRITE, regions[random_range(0, 7)], random_range(0, 63), random_range(0, 15), 0);
      else push_request(OP_READ, regions[random_range(0, 7)], random_range(0, 63), random_range(0, 15), 0);
    end
    wait_requests();

    $display("FIGURE read_interval_cycles %0.3f", read_interval);
    $display("FIGURE newbit_write_interval_cycles %0.3f", write_interval);
    $display("FIGURE pred_latency_max_cycles %0d", latency_max);
  endtask

  // Back-to-back evictions into a stalled queue, then the watermark hold
  task automatic test_overflow();
    logic [33:0] set_a [8];
    logic [33:0] set_b [8];
    int          sockets [8];
    int          writes_before;
    int          idle;
    int          last_count;
    logic [31:0] value;
    int          absorbed;
    watchdog_cycles = 20000;
    wait_core_ready();
    apb_write(REG_CTRL, 32'h3);
    sockets = '{1, 1, 1, 1, 1, 1, 1, 1};
    fill_set(8'h5A, 26'h2A000, sockets, set_a);
    fill_set(8'h5B, 26'h2A000, sockets, set_b);
    for (int w = 0; w < 8; w++) begin
      push_request(OP_WRITE, set_a[w], w, 1, 0);
      push_request(OP_WRITE, set_b[w], w + 20, 1, 0);
    end
    wait_requests();

    // Evictions from one set, then from its row partner, with wb_ready held low
    wb_percent = 0;
    step(4);
    writes_before = accepted_writes;
    for (int u = 0; u < 8; u++) push_request(OP_WRITE, region_in_set(8'h5A, 26'h2B000 + 26'(u)), 3, 1, 0);
    for (int u = 0; u < 8; u++) push_request(OP_WRITE, region_in_set(8'h5B, 26'h2B000 + 26'(u)), 3, 1, 0);
    for (int u = 8; u < cq_depth - 4; u++) push_request(OP_WRITE, region_in_set(8'h5A, 26'h2B000 + 26'(u)), 3, 1, 0);
    push_request(OP_READ, set_a[0], 0, 2, 0);
    idle = 0;
    last_count = accepted_writes;
    while (idle < 40) begin
      @(step_done);
      if (accepted_writes != last_count) idle = 0;
      else idle++;
      last_count = accepted_writes;
    end
    absorbed = accepted_writes - writes_before;
    apb_read(REG_STATUS, value);
    $display("FIGURE overflows_absorbed %0d", absorbed);
    $display("FIGURE clean_queue_depth %0d", value[12:8]);
    if (absorbed != cq_depth) fail($sformatf("%0d evicting writes absorbed, expected %0d", absorbed, cq_depth));
    if (!value[1]) fail("STATUS.HOLD clear with a full queue");
    wb_percent = 100;
    wait_requests();
    wait_queue_empty();

    // Watermark hold: set at HIGH, cleared at LOW
    apb_write(REG_WATERMARK, 32'h0006_0002);
    apb_read(REG_WATERMARK, value);
    wb_percent = 0;
    for (int u = 0; u < 10; u++) begin
      push_request(OP_WRITE, region_in_set(u % 2 == 0 ? 8'h5A : 8'h5B, 26'h2C000 + 26'(u)), 5, 1, 0);
      push_request(OP_READ, set_a[u % 8], u, 2, 0);
    end
    step(80);
    apb_read(REG_STATUS, value);
    if (!value[1]) fail("STATUS.HOLD clear at the watermark");
    wb_percent = 20;
    wait_requests();
    wait_queue_empty();
    apb_write(REG_WATERMARK, watermark_reset_value());

    // Hold with reads only waiting
    apb_write(REG_WATERMARK, 32'h0003_0001);
    wb_percent = 0;
    for (int u = 0; u < 4; u++) push_request(OP_WRITE, region_in_set(8'h5A, 26'h2D000 + 26'(u)), 9, 1, 0);
    for (int u = 0; u < 20; u++) push_request(OP_READ, set_b[u % 8], u, 2, 0);
    step(60);
    wb_percent = 10;
    wait_requests();
    wb_percent = 100;
    wait_queue_empty();
    apb_write(REG_WATERMARK, watermark_reset_value());

    // Row order: sets s and s^1 with one history make row partners of their victims,
    // evicted in a shuffled order into a stalled queue
    for (int pair = 0; pair < 8; pair++) begin
      for (int w = 0; w < 8; w++) begin
        push_request(OP_WRITE, region_in_set(8'hE0 + pair * 2, 26'h2E000 + 26'(w)), w, 1, 0);
        push_request(OP_WRITE, region_in_set(8'hE1 + pair * 2, 26'h2E000 + 26'(w)), w + 8, 1, 0);
      end
    end
    wait_requests();
    for (int round = 0; round < 8; round++) begin
      int order [16];
      int other;
      int swap;
      for (int i = 0; i < 16; i++) order[i] = i;
      for (int i = 15; i > 0; i--) begin
        other = random_range(0, i);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
      wb_percent = round % 2 == 0 ? 0 : 15;
      for (int i = 0; i < 16; i++)
        push_request(OP_WRITE, region_in_set(8'hE0 + order[i], 26'h2F000 + 26'(round)), round, 1, 0);
      wait_requests();
      wb_percent = round % 3 == 0 ? 100 : 60;
      wait_queue_empty();
    end

    // Churn: evictions keep the queue deep while it drains, so entries free out of order and their
    // places are taken again
    for (int i = 0; i < 320; i++) begin
      if (i % 40 == 0) wb_percent = random_range(25, 75);
      push_request(OP_WRITE, region_in_set(8'hE0 + random_range(0, 15), 26'h30000 + 26'(i / 2)), random_range(0, 63), 1, 0);
      if (request_queue.size() > 4) step(4);
    end
    wb_percent = 100;
    wait_requests();
    wait_queue_empty();
    row_churn(8'hC6, 1800);
  endtask

  // Row churn over the two sets of a row pair, whose regions of one tag are row partners. In phases of nine
  // tags, nine rows share sixteen ways, so a row often has several entries queued; in phases of more tags,
  // rows rarely meet. Most writes go to a region that is not tracked, so each evicts. A throttled wb_ready
  // keeps the queue nearly full, so entries leave out of age order and their slots are taken again in a
  // shuffled order.
  task automatic row_churn(int set, int writes);
    logic [25:0] base;
    logic [33:0] region;
    logic [33:0] untracked [$];
    logic [33:0] tracked [$];
    int          side;
    int          tags;
    base = 26'(random_word());
    for (int i = 0; i < writes; i++) begin
      if (i % 40 == 0) begin
        wb_percent = random_range(10, 45);
        tags = chance(50) ? 9 : random_range(12, 30);
      end
      side = random_range(0, 1);
      untracked.delete();
      tracked.delete();
      for (int t = 0; t < tags; t++) begin
        region = region_in_set(set ^ side, base + 26'(t));
        if (tracked_way(region) < 0) untracked.push_back(region);
        else tracked.push_back(region);
      end
      if (untracked.size() > 0 && (tracked.size() == 0 || chance(85))) region = untracked[random_range(0, untracked.size() - 1)];
      else region = tracked[random_range(0, tracked.size() - 1)];
      push_request(OP_WRITE, region, random_range(0, 3), 1, 0);
      while (request_queue.size() > 0 || request_holding) @(step_done);
    end
    wb_percent = 100;
    wait_requests();
    wait_queue_empty();
  endtask

  // One pair of requests at a given distance; returns the distance seen
  task automatic request_pair(logic [1:0] first_op, logic [33:0] first_region, int first_line,
                              logic [1:0] second_op, logic [33:0] second_region, int second_line,
                              int distance, int socket);
    int expected;
    marked_edges.delete();
    push_request(first_op, first_region, first_line, socket, 0, 0, 1'b1);
    push_request(second_op, second_region, second_line, socket, distance - 1, 0, 1'b1);
    wait_requests();
    expected = (first_op == OP_WRITE && distance == 3) ? 4 : distance;
    if (marked_edges.size() != 2 || marked_edges[1] - marked_edges[0] != expected)
      fail($sformatf("pair accepted %0d edges apart, expected %0d", marked_edges[1] - marked_edges[0], expected));
  endtask

  int line_cursor [logic [33:0]];

  // A line of a region whose dirty bit is still 0
  function automatic int fresh_line(logic [33:0] region);
    int way;
    int set;
    int line;
    set = int'(set_index(region, model_seed));
    way = tracked_way(region);
    line = line_cursor.exists(region) ? line_cursor[region] : 0;
    while (line < 64 && way >= 0 && way_vector[set][way][line]) line++;
    if (line >= 64) fail("bench: out of fresh lines");
    line_cursor[region] = line + 1;
    return line;
  endfunction

  // DR-4: the victim word corrected from the two writes before
  task automatic victim_correction(int set, bit allocation, int distance, logic [25:0] tag_base, logic [33:0] other);
    logic [33:0] regions [8];
    int          sockets [8];
    logic [33:0] victim;
    logic [33:0] newcomer;
    int          first_entry;
    bit          evicted;
    sockets = '{8, 9, 10, 11, 12, 13, 14, 2};
    if (allocation) begin
      for (int w = 0; w < 7; w++) begin
        regions[w] = region_in_set(set, tag_base + 26'(w));
        push_request(OP_WRITE, regions[w], w, 8 + w, 0);
      end
    end else begin
      fill_set(set, tag_base, sockets, regions);
    end
    wait_requests();
    while (socket_count[2] < 3'd4) begin
      push_request(OP_READ, other, 0, 2, 0);
      wait_requests();
    end
    victim = allocation ? region_in_set(set, tag_base + 26'h40) : regions[7];
    newcomer = region_in_set(set, tag_base + 26'h80);
    first_entry = next_entry;
    if (allocation) push_request(OP_WRITE, victim, 9, 2, 0);
    else push_request(OP_WRITE, victim, 5, 5, 0);
    if (distance == 2) push_request(OP_WRITE, other, 30 + random_range(0, 30), 6, 0);
    push_request(OP_WRITE, newcomer, 1, 2, 0);
    if (distance == 1) push_request(OP_WRITE, other, 30 + random_range(0, 30), 6, 0);
    wait_requests();
    evicted = 1'b0;
    for (int id = first_entry; id < next_entry; id++)
      if (entry_region[slot_of(id)] == victim) evicted = 1'b1;
    if (!evicted) fail("bench: the victim-correction case did not evict its region");
    wait_queue_empty();
  endtask

  // The socket-equal flag of the request two slots ahead. A write allocates a region of set Y for socket 5, a read of
  // another set follows, and a second write to set Y comes two edges after the first, so that only the merge stage's
  // correction from the second slot shows the first write's way and owner. Socket 5's counter has its top bit set.
  // Same socket (5): way w is socket 5's only way, so the second write evicts the region that the first allocated.
  // Other socket (4, whose counter also has its top bit set and which owns no way of set Y): the second write takes
  // the pseudo-LRU way among all eight, not way w, which the first write made the most recent. Once per way for each.
  task automatic second_slot_owner(logic [33:0] other);
    logic [33:0] residents [8];
    int          owners [8];
    logic [33:0] allocated;
    int          set;
    int          first_entry;
    bit          evicted;
    logic [3:0]  second_socket;
    set = 8'h60;
    for (int same = 1; same >= 0; same--)
      for (int w = 0; w < 8; w++) begin
        second_socket = same ? 4'd5 : 4'd4;
        while (!set_empty(set)) set++;
        for (int i = 0; i < 8; i++) owners[i] = i == w ? 5 : 8 + i;
        fill_set(set, 26'h3E00, owners, residents);
        while (socket_count[5] < 3'd4) begin
          push_request(OP_READ, residents[w], 0, 5, 0);
          wait_requests();
        end
        while (socket_count[4] < 3'd4) begin
          push_request(OP_READ, other, 0, 4, 0);
          wait_requests();
        end
        if (victim_region(set, 4'd5) != residents[w]) fail("bench: socket 5 does not choose its own way");
        allocated = region_in_set(set, 26'h3E20);
        first_entry = next_entry;
        marked_edges.delete();
        push_request(OP_WRITE, allocated, 3, 5, 0, 0, 1'b1);
        push_request(OP_READ, other, 1, 1, 0, 0, 1'b1);
        push_request(OP_WRITE, region_in_set(set, 26'h3E21), 4, second_socket, 0, 0, 1'b1);
        wait_requests();
        if (marked_edges.size() != 3 || marked_edges[1] != marked_edges[0] + 1 || marked_edges[2] != marked_edges[0] + 2)
          fail("bench: the write, read and write were not accepted back to back");
        evicted = 1'b0;
        for (int id = first_entry; id < next_entry; id++)
          if (entry_region[slot_of(id)] == allocated) evicted = 1'b1;
        if (evicted != same)
          fail($sformatf("bench: the second write of socket %0d %s the region that the first allocated", second_socket,
                         same ? "did not evict" : "evicted"));
        wait_queue_empty();
        set++;
      end
  endtask

  // DR-1 and DR-4: requests that meet in the pipeline
  task automatic test_hazards();
    logic [33:0] a [4];
    logic [33:0] c;
    logic [33:0] fresh;
    logic [33:0] victim;
    logic [33:0] space [$];
    int          first_line;
    int          second_line;
    int          pick;
    logic [1:0]  ops [2];
    logic [33:0] second_region;
    logic [1:0]  op;
    int          burst;
    watchdog_cycles = 16000;
    idle_copies = 1'b1;
    wait_core_ready();
    apb_write(REG_CTRL, 32'h3);
    ops[0] = OP_READ;
    ops[1] = OP_WRITE;
    for (int j = 0; j < 4; j++) begin
      a[j] = region_in_set(8'h21, 26'h3000 + 26'(j));
      push_request(OP_WRITE, a[j], 63, 6, 0);
    end
    c = region_in_set(8'h84, 26'h3100);
    push_request(OP_WRITE, c, 63, 6, 0);
    wait_requests();

    // every mix of two requests at distances 1 to 4
    for (int first = 0; first < 2; first++)
      for (int second = 0; second < 2; second++)
        for (int distance = 1; distance <= 4; distance++)
          for (int relation = 0; relation < 4; relation++) begin
            pick = random_range(0, 3);
            first_line = fresh_line(a[pick]);
            case (relation)
              0: begin second_region = a[pick]; second_line = first_line; end
              1: begin second_region = a[pick]; second_line = fresh_line(a[pick]); end
              2: begin second_region = a[(pick + 1) % 4]; second_line = fresh_line(a[(pick + 1) % 4]); end
              default: begin second_region = c; second_line = fresh_line(c); end
            endcase
            request_pair(ops[first], a[pick], first_line, ops[second], second_region, second_line, distance, random_range(0, 3));
          end

    // an allocation, then a request to the new region; sets fill and start to evict
    for (int round = 0; round < 2; round++)
      for (int second = 0; second < 2; second++)
        for (int distance = 1; distance <= 4; distance++) begin
          fresh = region_in_set(8'h90, 26'h3200 + 26'(round * 16 + second * 8 + distance));
          request_pair(OP_WRITE, fresh, 5, ops[second], fresh, second == 0 ? 5 : 6, distance, 7);
        end

    // an allocation that evicts V, then a request to V
    wb_percent = 50;
    for (int second = 0; second < 2; second++)
      for (int distance = 1; distance <= 4; distance++) begin
        victim = victim_region(8'h90, 4'd7);
        if (victim == '1) fail("bench: set 0x90 has no victim");
        fresh = region_in_set(8'h90, 26'h3300 + 26'(second * 8 + distance));
        request_pair(OP_WRITE, fresh, 2, ops[second], victim, 5, distance, 7);
      end
    wb_percent = 100;
    wait_queue_empty();

    // a write then a read of its line at longer distances
    for (int distance = 5; distance <= 9; distance++) begin
      first_line = fresh_line(c);
      request_pair(OP_WRITE, c, first_line, OP_READ, c, first_line, distance, 1);
    end

    // random bursts over a crowded set and its neighbours
    for (int t = 0; t < 10; t++) space.push_back(region_in_set(8'h4C, 26'h3400 + 26'(t)));
    for (int t = 0; t < 3; t++) space.push_back(region_in_set(8'h4D, 26'h3400 + 26'(t)));
    for (int t = 0; t < 3; t++) space.push_back(region_in_set(8'hC4, 26'h3500 + 26'(t)));
    for (burst = 0; burst < 220; burst++) begin
      wb_percent = chance(30) ? 0 : 70;
      for (int n = random_range(2, 4); n > 0; n--) begin
        op = chance(50) ? OP_READ : chance(92) ? OP_WRITE : OP_RESERVED_A;
        push_request(op, space[random_range(0, space.size() - 1)], random_range(0, 3), random_range(0, 3),
                     chance(60) ? 0 : random_range(1, 3));
      end
      if (chance(30)) wait_requests();
      else step(random_range(0, 6));
      if (live_entries.size() > 10) begin
        wb_percent = 100;
        step(20);
      end
    end
    wb_percent = 100;
    wait_requests();
    wait_queue_empty();

    // Socket counters moved by requests close together, read back through victim choices
    begin
      logic [33:0] owned [$];
      int          owners [8];
      int          set;
      logic [3:0]  socket;
      owners = '{2, 3, 2, 3, 8, 9, 10, 11};
      for (int i = 0; i < 4; i++)
        for (int w = 0; w < 8; w++) begin
          owned.push_back(region_in_set(8'hB0 + i, 26'h3A00 + 26'(w)));
          push_request(OP_WRITE, owned[owned.size() - 1], w, owners[w], 0);
        end
      wait_requests();
      for (int t = 0; t < 160; t++) begin
        for (int n = random_range(2, 4); n > 0; n--) begin
          socket = chance(50) ? 4'd2 : 4'd3;
          push_request(chance(50) ? OP_READ : OP_WRITE, owned[random_range(0, owned.size() - 1)], random_range(0, 63), socket,
                       chance(70) ? 0 : 1);
        end
        if (chance(45)) begin
          set = random_range(0, 3);
          push_request(OP_WRITE, region_in_set(8'hB0 + set, 26'h3B00 + 26'(t)), 7, chance(50) ? 2 : 3, chance(60) ? 0 : 1);
        end
        step(random_range(0, 5));
        if (t % 8 == 7) begin
          wait_requests();
          owned.delete();
          for (int i = 0; i < 4; i++)
            for (int w = 0; w < 8; w++)
              if (way_valid[8'hB0 + i][w]) owned.push_back({way_tag[8'hB0 + i][w], 8'(8'hB0 + i) ^ set_index({way_tag[8'hB0 + i][w], 8'h00}, model_seed)});
        end
      end
      wait_requests();
      wait_queue_empty();
    end

    // Every line of every way dirty, then each way evicted
    for (int w = 0; w < 8; w++)
      for (int line = 0; line < 64; line++) push_request(OP_WRITE, region_in_set(8'hD0, 26'h3C00 + 26'(w)), line, 1, 0);
    wait_requests();
    for (int w = 0; w < 8; w++) push_request(OP_WRITE, region_in_set(8'hD0, 26'h3C10 + 26'(w)), 0, 1, 0);
    wait_requests();
    wait_queue_empty();

    // A write allocates region A into way w, the next write allocates over way w and evicts A, and a read of a
    // line of A that was never written comes at once: its SRAM read precedes A's tag write and its queue search
    // precedes A's entry, so only the two writes before it show A in the queue (predicted not clean). Socket 5
    // owns way w alone and its counter's top bit is set, so both writes choose way w. Once per way.
    begin
      logic [33:0] residents [8];
      int          owners [8];
      logic [33:0] allocated;
      int          first_entry;
      bit          evicted;
      for (int w = 0; w < 8; w++) begin
        for (int i = 0; i < 8; i++) owners[i] = i == w ? 5 : 8 + i;
        fill_set(8'hF0 + w, 26'h3D00, owners, residents);
        while (socket_count[5] < 3'd4) begin
          push_request(OP_READ, residents[w], 0, 5, 0);
          wait_requests();
        end
        if (victim_region(8'hF0 + w, 4'd5) != residents[w]) fail("bench: socket 5 does not choose its own way");
        allocated = region_in_set(8'hF0 + w, 26'h3D20);
        first_entry = next_entry;
        marked_edges.delete();
        push_request(OP_WRITE, allocated, 3, 5, 0, 0, 1'b1);
        push_request(OP_WRITE, region_in_set(8'hF0 + w, 26'h3D21), 4, 5, 0, 0, 1'b1);
        push_request(OP_READ, allocated, 9, 1, 0, 0, 1'b1);
        wait_requests();
        if (marked_edges.size() != 3 || marked_edges[1] != marked_edges[0] + 1 || marked_edges[2] != marked_edges[0] + 2)
          fail("bench: the write, write and read were not accepted back to back");
        evicted = 1'b0;
        for (int id = first_entry; id < next_entry; id++)
          if (entry_region[slot_of(id)] == allocated) evicted = 1'b1;
        if (!evicted) fail("bench: the second write did not evict the region that the first allocated");
        wait_queue_empty();
      end
    end

    // DR-4: W hits V, X writes another set, A evicts V; and W allocating V into the victim way
    victim_correction(8'hA1, 1'b0, 2, 26'h3600, c);
    victim_correction(8'hA3, 1'b0, 1, 26'h3700, c);
    victim_correction(8'hA5, 1'b1, 2, 26'h3800, c);
    victim_correction(8'hA7, 1'b1, 1, 26'h3900, c);

    // The second slot's socket-equal flag, last, so that the parts above keep their random draws
    second_slot_owner(c);
  endtask

  // wb_ready high at one edge alone, low before and after it
  task automatic wb_ready_at(int ready_edge);
    while (cyc + 2 < ready_edge) @(step_done);
    if (cyc + 2 != ready_edge) fail($sformatf("bench: edge %0d for wb_ready has passed", ready_edge));
    wb_percent = 100;
    @(step_done);
    wb_percent = 0;
  endtask

  // The edge at which the next queue entry is chosen (doc/interface.rst, cleaning queue). In each round, the line
  // on wb is the last line of an entry FIRST, an entry OTHER of another row is chosen next, and the row partner of
  // FIRST enters later, so OTHER must go first. Round 0: FIRST's line is loaded while OTHER waits, and the partner
  // enters at that very edge. Round 1: as round 0, but the partner enters while FIRST's line still waits on wb.
  // Round 2: nothing waits when FIRST's line is loaded; OTHER enters and then the partner, while that line waits.
  task automatic choice_edges();
    logic [33:0] regions [8];
    logic [33:0] first;
    logic [33:0] other;
    logic [33:0] partner;
    int          sockets [8];
    int          row_set;
    int          other_set;
    int          n;
    int          entries_before;
    sockets = '{4, 5, 6, 7, 10, 11, 12, 13};
    for (int round = 0; round < 3; round++) begin
      row_set = 8'h3C + 2 * round;
      other_set = 8'hC8 + round;
      $display("NOTE cycle %0d: choice of the next queue entry, round %0d", cyc, round);
      fill_set(row_set, 26'h4A00 + 26'(round * 32), sockets, regions);
      fill_set(row_set + 1, 26'h4A00 + 26'(round * 32), sockets, regions);
      fill_set(other_set, 26'h4B00 + 26'(round * 32), sockets, regions);
      wait_queue_empty();
      wb_percent = 0;
      entries_before = next_entry;
      // rounds 0 and 1: an entry ahead of FIRST holds wb, so that FIRST's line is loaded when the bench lets it
      if (round < 2) begin
        push_request(OP_WRITE, region_in_set(other_set, 26'h4C00 + 26'(round * 32)), 0, 3, 0);
        wait_requests();
      end
      first = victim_region(row_set, 4'd3);
      partner = victim_region(row_set + 1, 4'd3);
      if (first[33:1] != partner[33:1] || first == partner) fail("bench: the choice-edge victims are not row partners");
      push_request(OP_WRITE, region_in_set(row_set, 26'h4C08 + 26'(round * 32)), 0, 3, 0);
      wait_requests();
      other = victim_region(other_set, 4'd3);
      push_request(OP_WRITE, region_in_set(other_set, 26'h4C01 + 26'(round * 32)), 0, 3, 0);
      wait_requests();
      if (round == 0) begin
        @(step_done);
        n = cyc + 4;
        marked_edges.delete();
        push_request(OP_WRITE, region_in_set(row_set + 1, 26'h4C08 + 26'(round * 32)), 0, 3, 0, n, 1'b1);
        wb_ready_at(n + 5);
        step(2);
        if (marked_edges.size() != 1 || marked_edges[0] != n) fail("bench: the partner's write was not accepted at its edge");
        if (choice_edge != n + 5) fail($sformatf("bench: the last line of FIRST was loaded at %0d, not at %0d", choice_edge, n + 5));
      end else begin
        if (round == 1) wb_ready_at(cyc + 4);
        step(3);
        push_request(OP_WRITE, region_in_set(row_set + 1, 26'h4C08 + 26'(round * 32)), 0, 3, 0);
        wait_requests();
      end
      step(6);
      if (next_entry - entries_before != (round < 2 ? 4 : 3) || live_entries_of(other) != 1 || live_entries_of(partner) != 1)
        fail("bench: the choice-edge entries are not queued");
      wb_percent = 100;
      wait_queue_empty();
    end
  endtask

  // Entries whose dirty lines end in a pair of neighbouring lines b-1 and b, for every b: alone, which the line
  // count of a new entry must see as two lines, and after line b-2, which the count of the lines left after a
  // load must see as two. The first write of each region allocates and evicts an older one.
  task automatic line_pairs();
    logic [33:0] region;
    logic [33:0] patterns [$];
    int          first_entry;
    int          found;
    wb_percent = 100;
    first_entry = next_entry;
    $display("NOTE cycle %0d: entries ending in each pair of neighbouring lines", cyc);
    for (int b = 1; b < 64; b++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 1 && b < 2) continue;
        region = region_in_set(8'hE4, 26'h4D00 + 26'(b * 2 + kind));
        patterns.push_back(region);
        if (kind == 1) push_request(OP_WRITE, region, b - 2, 1, 0);
        push_request(OP_WRITE, region, b - 1, 1, 0);
        push_request(OP_WRITE, region, b, 1, 0);
      end
      if (b % 8 == 0) wait_requests();
    end
    for (int t = 0; t < 8; t++) push_request(OP_WRITE, region_in_set(8'hE4, 26'h4E00 + 26'(t)), 0, 1, 0);
    wait_requests();
    wait_queue_empty();
    found = 0;
    foreach (patterns[i])
      for (int id = first_entry; id < next_entry; id++)
        if (entry_region[slot_of(id)] == patterns[i]) begin
          found++;
          break;
        end
    if (found != patterns.size()) fail($sformatf("bench: %0d of %0d line-pair regions were evicted", found, patterns.size()));
  endtask

  // DR-2, DR-3, probe masks, releases, the probe buffer, CLEAN_EN
  task automatic test_queue();
    logic [33:0] regions [8];
    logic [33:0] victim;
    logic [33:0] evicted [3];
    int          sockets [8];
    int          n;
    logic [31:0] value;
    watchdog_cycles = 22000;
    wait_core_ready();
    apb_write(REG_CTRL, 32'h3);
    rls_percent = 100;

    // DR-2: a region evicted, allocated again and evicted again, then probed
    sockets = '{4, 5, 6, 7, 10, 11, 12, 13};
    fill_set(8'h66, 26'h4000, sockets, regions);
    wb_percent = 0;
    victim = victim_region(8'h66, 4'd3);
    push_request(OP_WRITE, region_in_set(8'h66, 26'h4100), 1, 3, 0);
    wait_requests();
    push_request(OP_WRITE, victim, 7, 9, 0);
    wait_requests();
    while (socket_count[9] < 3'd4) begin
      push_request(OP_READ, victim, 7, 9, 0);
      wait_requests();
    end
    if (victim_region(8'h66, 4'd9) != victim) fail("bench: DR-2 setup does not choose the region again");
    push_request(OP_WRITE, region_in_set(8'h66, 26'h4101), 2, 9, 0);
    wait_requests();
    if (live_entries_of(victim) != 2) fail("bench: DR-2 region not twice in the queue");
    push_probe(victim, 0);
    push_request(OP_READ, victim, 7, 1, 0);
    step(12);
    wb_percent = 100;
    wait_probes();
    wait_queue_empty();

    // DR-3: last line held at the port, then reads and probes around its transfer
    sockets = '{4, 5, 6, 7, 10, 11, 12, 13};
    regions[0] = region_in_set(8'h77, 26'h4200);
    push_request(OP_WRITE, regions[0], 3, 4, 0);
    push_request(OP_WRITE, regions[0], 9, 4, 0);
    for (int w = 1; w < 8; w++) begin
      regions[w] = region_in_set(8'h77, 26'h4200 + 26'(w));
      push_request(OP_WRITE, regions[w], 1, sockets[w], 0);
    end
    wait_requests();
    victim = victim_region(8'h77, 4'd3);
    if (victim != regions[0]) fail("bench: DR-3 setup victim");
    wb_percent = 0;
    push_request(OP_WRITE, region_in_set(8'h77, 26'h4300), 4, 3, 0);
    wait_requests();
    while (!(port_valid && port_last && entry_region[slot_of(port_entry)] == victim)) begin
      if (port_valid && !port_last && !port_transferred) begin
        wb_percent = 100;
        @(step_done);
        wb_percent = 0;
      end
      @(step_done);
    end
    push_request(OP_READ, victim, 9, 1, 0);
    push_request(OP_READ, victim, 20, 1, 0);
    push_probe(victim, 0);
    wait_requests();
    step(10);
    push_request(OP_READ, victim, 9, 1, 0, cyc + 2);
    push_request(OP_READ, victim, 9, 1, 0, cyc + 3);
    push_probe(victim, 0, cyc + 3);
    step(2);
    wb_percent = 100;
    step(1);
    wait_requests();
    wait_probes();
    push_request(OP_READ, victim, 9, 1, 0);
    wait_requests();

    // A victim entering the queue against lookups and probes around that cycle
    sockets = '{4, 5, 6, 7, 10, 11, 12, 13};
    fill_set(8'h88, 26'h4400, sockets, regions);
    wb_percent = 0;
    victim = victim_region(8'h88, 4'd3);
    @(step_done);
    n = cyc + 2;
    push_request(OP_WRITE, region_in_set(8'h88, 26'h4500), 4, 3, 0, n);
    push_request(OP_READ, victim, 40, 1, 0, n + 1);
    push_request(OP_READ, victim, 41, 1, 0, n + 2);
    push_request(OP_READ, victim, 42, 1, 0, n + 4);
    push_request(OP_READ, victim, 43, 1, 0, n + 5);
    push_probe(victim, 0, n + 3);
    push_probe(victim, 0, n + 4);
    push_probe(victim, 0, n + 5);
    wait_requests();
    step(10);
    wb_percent = 100;
    wait_probes();
    wait_queue_empty();

    // Probe buffer full, releases in the order probes become ready
    sockets = '{4, 5, 6, 7, 10, 11, 12, 13};
    fill_set(8'h99, 26'h4600, sockets, regions);
    for (int w = 0; w < 8; w++)
      for (int line = 10; line < 14 + w * 3; line++) push_request(OP_WRITE, regions[w], line, sockets[w], 0);
    wait_requests();
    wb_percent = 0;
    for (int i = 0; i < 3; i++) begin
      evicted[i] = victim_region(8'h99, 4'd3);
      push_request(OP_WRITE, region_in_set(8'h99, 26'h4700 + 26'(i)), 0, 3, 0);
      wait_requests();
    end
    push_probe(evicted[2], 0);
    push_probe(evicted[0], 0);
    push_probe(evicted[1], 0);
    push_probe(evicted[2], 0);
    push_probe(random_region(), 0);
    push_probe(evicted[0], 0);
    step(30);
    rls_percent = 40;
    wb_percent = 60;
    wait_probes();
    wait_queue_empty();
    rls_percent = 100;
    wb_percent = 100;

    // Probes with no match while releases stall
    rls_percent = 0;
    for (int i = 0; i < 6; i++) push_probe(random_region(), 0);
    step(30);
    rls_percent = 50;
    wait_probes();
    rls_percent = 100;

    // CLEAN_EN: no new line is loaded while it is 0
    wb_percent = 0;
    for (int i = 0; i < 3; i++) begin
      push_request(OP_WRITE, region_in_set(8'h99, 26'h4800 + 26'(i)), 0, 3, 0);
      wait_requests();
    end
    wb_percent = 100;
    apb_write(REG_CTRL, 32'h1);
    step(60);
    if (live_entries.size() == 0) fail("bench: the queue drained before CLEAN_EN took effect");
    apb_read(REG_STATUS, value);
    push_request(OP_READ, regions[0], 10, 1, 0);
    wait_requests();
    apb_write(REG_CTRL, 32'h3);
    wait_queue_empty();
    choice_edges();
    line_pairs();
    row_churn(8'h2C, 1200);

    // Mixed probes over queued regions with random stalls
    build_pool(3, 12, 4);
    fork
      background_apb();
    join_none
    random_traffic(2500, 35, 1'b1);
  endtask

  // Register map, seed lock, reserved opcodes, an injected parity error
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] seed_a;
    logic [31:0] seed_b;
    logic [33:0] regions [8];
    logic [33:0] bad_region;
    logic [33:0] quiet;
    logic [33:0] counted;
    logic [33:0] evicted;
    int          sockets [8];
    int          case_set;
    int          count_set;
    int          victim;
    int          lines;
    int          writebacks_before;
    bit          error;
    bit          aborted;
    watchdog_cycles = 12000;
    wait_core_ready();

    // reset values, unmapped addresses, unused bits
    apb_read_all();
    for (int i = 0; i < 4; i++) begin
      apb_read(12'(random_range(13, 1023) * 4 + random_range(0, 3)), value);
      apb_write(12'(random_range(13, 1023) * 4), random_word());
    end
    apb_read(12'h00B, value);
    apb_read(12'h001, value);
    apb_write(REG_CTRL, 32'hFFFF_FFF8);
    apb_read(REG_CTRL, value);
    apb_write(REG_WATERMARK, 32'hFFEF_FFEF);
    apb_read(REG_WATERMARK, value);
    apb_write(REG_WATERMARK, watermark_reset_value());
    apb_write(REG_STATUS, 32'hFFFF_FFFB);
    apb_read_all();

    // HASH_SEED before and after the first write
    seed_a = 32'h5A3C_9E17;
    apb_write(REG_SEED, seed_a);
    apb_read(REG_SEED, value);
    for (int i = 0; i < 8; i++) push_request(OP_READ, random_region(), i, i, 0);
    wait_requests();
    apb_read(REG_STATUS, value);
    apb_write(REG_CTRL, 32'h3);
    sockets = '{1, 1, 2, 2, 3, 3, 4, 4};
    fill_set(8'h31, 26'h5000, sockets, regions);
    apb_read(REG_STATUS, value);
    apb_write(REG_SEED, 32'h1234_5678);
    apb_read(REG_SEED, value);
    for (int i = 0; i < 4; i++) push_request(OP_WRITE, region_in_set(8'h31, 26'h5100 + 26'(i)), i, 9, 0);
    wait_requests();
    wait_queue_empty();

    // reserved opcodes: predicted not clean, counted as reads, nothing else
    quiet = region_in_set(8'h32, 26'h5200);
    for (int i = 0; i < 6; i++) begin
      push_request(OP_RESERVED_A, regions[2], 40, 2, 0);
      push_request(OP_RESERVED_B, quiet, i, 2, 0);
      push_request(OP_READ, quiet, i, 2, 0);
    end
    wait_requests();
    push_request(OP_WRITE, region_in_set(8'h31, 26'h5104), 9, 2, 0);
    wait_requests();
    wait_queue_empty();

    // CTRL.INJECT corrupts the next allocation's tag word
    apb_write(REG_CTRL, 32'h7);
    apb_read(REG_CTRL, value);
    bad_region = region_in_set(8'h41, 26'h5300);
    push_request(OP_WRITE, bad_region, 6, 5, 0);
    push_request(OP_READ, region_in_set(8'h41, 26'h5301), 6, 5, 0);
    push_request(OP_READ, bad_region, 6, 5, 0);
    wait_requests();
    apb_read(REG_CTRL, value);
    apb_read(REG_STATUS, value);
    apb_read(REG_READS + 12'h20, value);
    push_request(OP_READ, region_in_set(8'h42, 26'h5302), 6, 5, 0);
    push_request(OP_READ, region_in_set(8'h41, 26'h5303), 6, 5, 0);
    wait_requests();
    apb_write(REG_STATUS, 32'h4);
    apb_read(REG_STATUS, value);
    push_request(OP_WRITE, bad_region, 7, 5, 0);
    wait_requests();
    apb_read(REG_STATUS, value);
    wb_percent = 60;
    for (int i = 0; i < 14; i++) push_request(OP_WRITE, region_in_set(8'h41, 26'h5400 + 26'(i)), i, i % 4, 0);
    for (int i = 0; i < 8; i++) push_request(OP_READ, region_in_set(8'h41, 26'h5400 + 26'(i)), i, 1, 0);
    wait_requests();
    wb_percent = 100;
    wait_queue_empty();
    apb_read_all();

    // CTRL.INJECT into each way in turn, with reads right behind the corrupted allocation
    for (int way = 0; way < 8; way++) begin
      for (int w = 0; w < way; w++) push_request(OP_WRITE, region_in_set(8'h60 + way, 26'h5500 + 26'(w)), w, 6, 0);
      wait_requests();
      apb_write(REG_CTRL, 32'h7);
      push_request(OP_WRITE, region_in_set(8'h60 + way, 26'h5580), 20, 6, 0);
      push_request(way % 2 == 0 ? OP_READ : OP_WRITE, region_in_set(8'h60 + way, 26'h5581), 21, 6, 0);
      push_request(OP_READ, region_in_set(8'h60 + way, 26'h5580), 20, 6, 0);
      push_request(OP_READ, region_in_set(8'h70 + way, 26'h5582), 22, 6, 0);
      wait_requests();
      apb_read(REG_STATUS, value);
      if (way % 3 == 0) apb_write(REG_STATUS, 32'h4);
      push_request(OP_READ, region_in_set(8'h60 + way, 26'h5583), 23, 6, 0);
      wait_requests();
    end
    apb_read_all();

    // counters cleared while they count
    for (int i = 0; i < 40; i++) push_request(chance(50) ? OP_READ : OP_WRITE, regions[random_range(0, 7)], random_range(0, 63), 1, 0);
    for (int c = 4; c <= 12; c++) apb_write(12'(c * 4), random_word());
    wait_requests();
    wait_queue_empty();
    apb_read_all();

    // after a core reset the seed unlocks; a seed write against the first write request
    core_reset(8, 1'b0, 1'b0);
    wait_core_ready();
    apb_read(REG_STATUS, value);
    seed_b = 32'h3C3C_0000 | {16'h0, 8'h11, 8'h11};
    fork
      apb_access(1'b1, REG_SEED, seed_b, 1'b0, value, error, aborted);
    join_none
    step(random_range(2, 20));
    push_request(OP_WRITE, random_region(), 3, 1, 0);
    wait_requests();
    while (apb_busy) @(step_done);
    apb_read(REG_SEED, value);
    apb_read(REG_STATUS, value);

    // CTRL.INJECT into a way of the writing socket, last, so that the parts above keep their random draws. Socket 10
    // allocates way 2 of an empty set with a parity error, the other seven ways belong to other sockets, and read hits
    // in another set raise socket 10's counter to 4 or more. A way with a parity error is none of the socket's own
    // ways, so its write miss takes the pseudo-LRU way among all eight (way 0 after the allocations in way order), a
    // valid region with correct parity, which is evicted with its writebacks. CLEAN_EN is 0 over that write, so the
    // entry waits in the queue while STATUS.OCCUPANCY is read.
    case_set = 8'h4C;
    while (!set_empty(case_set)) case_set++;
    count_set = case_set + 1;
    while (!set_empty(count_set)) count_set++;
    wait_queue_empty();
    sockets = '{12, 13, 10, 14, 15, 12, 13, 14};
    for (int w = 0; w < 2; w++) push_request(OP_WRITE, region_in_set(case_set, 26'h5700 + 26'(w)), 40 + w, sockets[w], 0);
    wait_requests();
    apb_write(REG_CTRL, 32'h7);
    push_request(OP_WRITE, region_in_set(case_set, 26'h5702), 42, sockets[2], 0);
    wait_requests();
    for (int w = 3; w < 8; w++) push_request(OP_WRITE, region_in_set(case_set, 26'h5700 + 26'(w)), 40 + w, sockets[w], 0);
    counted = region_in_set(count_set, 26'h5710);
    push_request(OP_WRITE, counted, 1, 12, 0);
    wait_requests();
    for (int i = 0; i < 4; i++) push_request(OP_READ, counted, 1, 10, 0);
    wait_requests();
    if (!(way_valid[case_set][2] && way_bad[case_set][2] && way_owner[case_set][2] == 4'd10))
      fail($sformatf("bench: way 2 of set %0h is not a valid way of socket 10 with a parity error", case_set));
    if (!socket_count[10][2]) fail("bench: socket 10 counter below 4");
    victim = choose_victim(case_set, 4'd10);
    evicted = victim_region(case_set, 4'd10);
    if (victim == 2 || evicted == '1)
      fail($sformatf("bench: the pseudo-LRU way of set %0h is way 2, so the victim choices do not differ", case_set));
    lines = $countones(way_vector[case_set][victim]);
    writebacks_before = writeback_log.exists(evicted) ? writeback_log[evicted] : 0;
    apb_write(REG_CTRL, 32'h1);
    push_request(OP_WRITE, region_in_set(case_set, 26'h5780), 30, 10, 0);
    wait_requests();
    apb_read(REG_STATUS, value);
    if (value[12:8] != 5'(occupancy))
      fail({$sformatf("victim choice of socket 10 with a parity error in its way 2: STATUS.OCCUPANCY %0d after the write miss, ",
                      value[12:8]),
            $sformatf("expected %0d with region %0h of way %0d, the pseudo-LRU way among all eight, in the queue; ",
                      occupancy, evicted, victim),
            "a way with a parity error is none of the socket's own ways"});
    apb_write(REG_CTRL, 32'h3);
    wait_queue_empty();
    if (!writeback_log.exists(evicted) || writeback_log[evicted] - writebacks_before != lines)
      fail($sformatf("victim choice of socket 10 with a parity error in its way 2: region %0h of way %0d wrote back %0d lines, expected %0d",
                     evicted, victim, writeback_log.exists(evicted) ? writeback_log[evicted] - writebacks_before : 0, lines));

    // Each word address bit from 4 to 9 alone on the addresses of CTRL and STATUS: every access is unmapped and
    // fails with PSLVERR, a read returns 0, and the write leaves CTRL as it was. At the end of the test, so that
    // the random draws before it stay as they were.
    for (int address_bit = 4; address_bit < 10; address_bit++) begin
      apb_write(12'((1 << address_bit) * 4) | REG_CTRL, 32'h0);
      apb_read(12'((1 << address_bit) * 4) | REG_STATUS, value);
      apb_read(REG_CTRL, value);
    end
  endtask

  // DR-5: a reset of one domain while an APB write crosses
  task automatic test_dr5();
    logic [31:0] value;
    logic [31:0] ctrl_value;
    watchdog_cycles = 16000;
    wait_core_ready();
    build_pool(2, 10, 8);

    // core reset alone while a CTRL write is in flight, then an access in the first pclk cycle after
    for (int position = 0; position < 6; position++) begin
      fork
        apb_write(REG_CTRL, 32'h3);
      join_none
      step(1 + position * 4);
      core_reset(40 + position * 3, 1'b1, 1'b1);
      wait_core_ready();
      while (background_pause) @(step_done);
      apb_read(REG_CTRL, value);
      if (value != 32'h2) fail($sformatf("CTRL %0h after a core reset, expected 2", value));
      wait_requests();
      wait_probes();
    end

    // Short core resets that the write's request meets while crossing, so the core finds it pending
    for (int position = 0; position < 10; position++) begin
      fork
        apb_write(REG_CTRL, 32'h3);
      join_none
      while (!apb_inflight) @(step_done);
      step(position);
      core_reset(5 + position % 3, 1'b0, 1'b0);
      while (apb_busy) @(step_done);
      wait_core_ready();
      apb_read(REG_CTRL, value);
      if (value != 32'h2) fail($sformatf("CTRL %0h after a core reset, expected 2", value));
    end

    // APB reset alone while a write is in flight; core traffic goes on
    apb_write(REG_CTRL, 32'h3);
    fork
      random_traffic(100000, 10, 1'b0);
    join_none
    for (int position = 0; position < 8; position++) begin
      ctrl_value = position % 2 == 0 ? 32'h1 : 32'h3;
      fork
        if (position == 7) apb_write(REG_WATERMARK, 32'h000D_0007);
        else apb_write(REG_CTRL, ctrl_value);
      join_none
      #(1.0 + position * 2.7);
      apb_reset(5);
      apb_read_first_cycle(position == 7 ? REG_WATERMARK : REG_CTRL);
      apb_write(REG_CTRL, 32'h3);
      apb_read(REG_CTRL, value);
      step(60);
      apb_read(REG_CTRL, value);
      apb_read(REG_WATERMARK, value);
    end
    apb_write(REG_WATERMARK, watermark_reset_value());
    traffic_stop = 1'b1;
    while (traffic_running) @(step_done);
    traffic_stop = 1'b0;
  endtask

  task automatic apb_read_first_cycle(logic [11:0] address);
    logic [31:0] value;
    bit          error;
    bit          aborted;
    apb_access(1'b0, address, '0, 1'b1, value, error, aborted);
    if (error || aborted) fail("APB access in the first cycle after presetn rose did not complete normally");
  endtask

  // DR-6: each reset asserted while req_valid and prb_valid are high
  task automatic test_dr6();
    watchdog_cycles = 9000;
    wait_core_ready();
    apb_write(REG_CTRL, 32'h3);
    build_pool(3, 10, 6);
    fork
      random_traffic(100000, 0, 1'b0);
    join_none
    fork
      begin
        while (!traffic_stop) begin
          if (probe_queue.size() < 2) begin
            push_probe(chance(50) && live_entries.size() > 0 ? entry_region[slot_of(live_entries[0])] : pool[random_range(0, pool.size() - 1)], 0);
          end
          @(step_done);
        end
      end
    join_none
    for (int i = 0; i < 5; i++) begin
      step(random_range(120, 260));
      @(step_done);
      while (!(req_valid && prb_valid && held_probes.size() < PROBE_SLOTS)) @(step_done);
      core_reset(5 + i, 1'b0, 1'b0, 1'b1);
      wait_core_ready();
    end
    for (int i = 0; i < 2; i++) begin
      step(random_range(50, 100));
      while (!(req_valid && prb_valid)) @(step_done);
      apb_reset(4 + i);
    end
    step(200);
    traffic_stop = 1'b1;
    while (traffic_running) @(step_done);
    traffic_stop = 1'b0;
  endtask

  // DR-7: core reset in mid-traffic with a full queue and counting counters
  task automatic test_dr7();
    logic [33:0] set_a [8];
    logic [33:0] set_b [8];
    logic [33:0] regions [8];
    int          sockets [8];
    logic [31:0] value;
    logic [25:0] base;
    watchdog_cycles = 30000;
    wait_core_ready();
    apb_write(REG_CTRL, 32'h3);
    sockets = '{1, 1, 1, 1, 1, 1, 1, 1};
    fill_set(8'h12, 26'h6000, sockets, set_a);
    fill_set(8'h13, 26'h6000, sockets, set_b);
    for (int set = 8'h14; set < 8'h12 + (cq_depth + 7) / 8; set++) fill_set(set, 26'h6000, sockets, regions);
    for (int i = 0; i < 6; i++) push_request(OP_READ, set_a[i], 40 + i, 3, 0);
    wait_requests();
    if (socket_count[3] != 3'd7) fail("bench: socket 3 counter not at 7");

    // one eviction per queue entry
    wb_percent = 0;
    for (int u = 0; u < cq_depth; u++) push_request(OP_WRITE, region_in_set(8'h12 + u / 8, 26'h6100 + 26'(u % 8)), u % 8, 1, 0);
    step(60);
    push_probe(set_a[0], 0);
    push_probe(set_b[1], 0);
    for (int u = 0; u < 30; u++) push_request(u % 3 == 0 ? OP_WRITE : OP_READ, set_a[u % 8], u, 8 + u % 4, 0);
    step(50);
    if (live_entries.size() != cq_depth) fail($sformatf("bench: queue holds %0d entries before the reset", live_entries.size()));
    wb_percent = 100;
    step(1);
    core_reset(7, 1'b1, 1'b0);
    wait_core_ready();
    apb_read_all();
    wait_requests();
    apb_read_all();

    // socket counters and pseudo-LRU trees after the reset, through the victim choice
    apb_write(REG_CTRL, 32'h3);
    sockets = '{5, 5, 6, 6, 3, 3, 7, 7};
    fill_set(8'h55, 26'h6200, sockets, regions);
    if (socket_count[3] != 3'd3) fail("bench: socket counter model not reset");
    if (victim_region(8'h55, 4'd3) == regions[4]) fail("bench: DR-7 victim does not tell the counters apart");
    push_request(OP_WRITE, region_in_set(8'h55, 26'h6300), 0, 3, 0);
    wait_requests();
    push_request(OP_READ, regions[5], 40, 3, 0);
    wait_requests();
    push_request(OP_WRITE, region_in_set(8'h55, 26'h6301), 0, 3, 0);
    wait_requests();
    wait_queue_empty();
    apb_read_all();
    set_isolation(8'h9C);

    // Poison bits after a core reset: every set poisoned, then a read that misses in each set after the reset.
    // The tree bits cannot be checked this way: no victim is chosen by the tree before all eight ways have
    // been allocated, and those allocations write every bit.
    base = 26'(random_word());
    for (int set = 0; set < SETS; set++) begin
      apb_write(REG_CTRL, 32'h7);
      push_request(OP_WRITE, region_in_set(set, base), 1, 4, 0);
      push_request(OP_READ, region_in_set(set, base + 26'd1), 1, 4, 0);
      while (request_queue.size() > 0 || request_holding) @(step_done);
    end
    wait_requests();
    core_reset(6, 1'b0, 1'b0);
    wait_core_ready();
    apb_write(REG_CTRL, 32'h3);
    for (int set = 0; set < SETS; set++) push_request(OP_READ, region_in_set(set, base + 26'd2), 1, 4, 0);
    wait_requests();
  endtask

  // Each set keeps its own pseudo-LRU tree and poison bit: after one set is poisoned, a read that misses in
  // any other set is still predicted clean
  task automatic set_isolation(int set);
    logic [25:0] base;
    apb_write(REG_CTRL, 32'h7);
    push_request(OP_WRITE, region_in_set(set, 26'h6400), 2, 4, 0);
    wait_requests();
    push_request(OP_READ, region_in_set(set, 26'h6401), 2, 4, 0);
    base = 26'(random_word());
    for (int other = 0; other < SETS; other++) begin
      if (other == set) continue;
      push_request(OP_READ, region_in_set(set, 26'h6401), 2, 4, 0);
      push_request(OP_READ, region_in_set(other, base), 0, 4, 0);
    end
    wait_requests();
  endtask

  // A core reset alone and an APB reset alone in mid-traffic, each followed by an access in its first cycle
  task automatic test_resets();
    logic [31:0] value;
    bit          error;
    bit          aborted;
    watchdog_cycles = 12000;
    wait_core_ready();
    apb_write(REG_CTRL, 32'h3);
    build_pool(4, 11, 10);
    fork
      background_apb();
    join_none
    fork
      random_traffic(100000, 15, 1'b1);
    join_none
    step(1500);
    core_reset(9, 1'b1, 1'b1);
    wait_core_ready();
    while (background_pause) @(step_done);
    apb_write(REG_CTRL, 32'h3);
    step(1200);

    background_pause = 1'b1;
    while (apb_busy) @(step_done);
    fork
      apb_access(1'b0, REG_STATUS, '0, 1'b0, value, error, aborted);
    join_none
    step(random_range(3, 12));
    apb_reset(6);
    apb_read_first_cycle(REG_READS);
    background_pause = 1'b0;
    step(1200);
    traffic_stop = 1'b1;
    while (traffic_running) @(step_done);
    traffic_stop = 1'b0;
  endtask

  // DR-10: a core reset alone forgets tracked regions, queued writebacks and held probes, while the
  // DRAM cache keeps its dirty lines
  task automatic test_core_reset_loss();
    logic [33:0] regions [8];
    int          sockets [8];
    logic [33:0] tracked;
    logic [33:0] queued;
    int          queued_line;
    logic [7:0]  lost_probe;
    logic [7:0]  reissued_probe;
    logic [31:0] value;
    watchdog_cycles = 5000;
    wait_core_ready();
    apb_write(REG_CTRL, 32'h3);

    // Line 5 of one region dirty and tracked; another region in the queue with wb_ready low and a probe held on it
    tracked = region_in_set(8'h3E, 26'h7000);
    push_request(OP_WRITE, tracked, 5, 2, 0);
    sockets = '{1, 1, 1, 1, 1, 1, 1, 1};
    fill_set(8'h3F, 26'h7100, sockets, regions);
    wb_percent = 0;
    queued = victim_region(8'h3F, 4'd1);
    queued_line = -1;
    for (int w = 0; w < 8; w++)
      if (regions[w] == queued) queued_line = w + 40;
    push_request(OP_WRITE, region_in_set(8'h3F, 26'h7200), 9, 1, 0);
    wait_requests();
    if (queued_line < 0 || live_entries_of(queued) != 1) fail("bench: the region is not in the queue");
    lost_probe = 8'(next_probe_id);
    push_probe(queued, 0);
    step(8);
    if (held_probes.size() != 1 || ready_probes.size() != 0) fail("bench: the probe is not held");
    expect_read(tracked, 5, 1'b0, "dirty line of a tracked region before the reset");
    expect_read(queued, queued_line, 1'b0, "dirty line of a queued region before the reset");

    // wb_ready and rls_ready rise once the reset has acted
    fork
      begin
        while (reset_state != 2) @(step_done);
        wb_percent = 100;
        rls_percent = 100;
      end
    join_none
    core_reset(8, 1'b0, 1'b0);
    wait_core_ready();
    step(20);
    if (writeback_log.exists(queued)) fail("a writeback queued before the core reset was issued after it");
    if (release_log.exists(lost_probe)) fail("a probe held before the core reset was released after it");
    apb_read(REG_STATUS, value);
    if (value[12:8] != 5'd0) fail($sformatf("STATUS.OCCUPANCY %0d after the core reset", value[12:8]));

    // PREDICT_EN is 0 after the reset, so neither line is predicted clean
    expect_read(tracked, 5, 1'b0, "dirty line after the reset with PREDICT_EN 0");
    expect_read(queued, queued_line, 1'b0, "line of a region queued before the reset, PREDICT_EN 0");

    // Software sets PREDICT_EN without cleaning the DRAM cache: both lines, still dirty there, are now
    // predicted clean. The interface forbids software to do this.
    apb_write(REG_CTRL, 32'h3);
    expect_read(tracked, 5, 1'b1, "dirty line after PREDICT_EN without cleaning");
    expect_read(queued, queued_line, 1'b1, "line of a region queued before the reset, after PREDICT_EN");

    // The home agent reissues the probe that got no release; the queue is empty, so it is released at once
    reissued_probe = 8'(next_probe_id);
    push_probe(queued, 0);
    wait_probes();
    step(2);
    if (!release_log.exists(reissued_probe)) fail("the reissued probe was not released");
    if (release_log.exists(lost_probe)) fail("a probe held before the core reset was released after it");
  endtask

  // DR-12: one CTRL write (PREDICT_EN 1) against a core reset. t0 is the pclk edge at which the write's
  // request rises; rst_n is low from t0 + start for length. Once the core is out of reset and its init sweep is
  // done, CTRL is read back: PSLVERR must come exactly when the write has no effect. A write that the core
  // performed before the reset completes without PSLVERR and is undone by the reset; that can only happen when
  // the reset began after the request rose.
  realtime     sweep_response = 0.0;
  bit          sweep_reset_done = 1'b0;

  // CTRL writes that the core performed since the point began. A top that reaches into the design counts them
  // (tb/gauge_drt_crossing_tb.sv); -1 means not known, and the point is judged by the read-back alone.
  int          core_ctrl_writes = -1;

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pready) sweep_response = $realtime;
  end

  // A time for an rst_n edge, kept off the clk edges so that the bench's bookkeeping sees one order
  function automatic real off_clk_edges(real at);
    real phase;
    phase = at - period_ns * $floor(at / period_ns);
    if (phase < 0.05 || phase > period_ns - 0.05 || (phase > clk_low_ns - 0.05 && phase < clk_low_ns + 0.05))
      return at + 0.1;
    return at;
  endfunction

  task automatic core_reset_at(real fall_at, real rise_at);
    #(off_clk_edges(fall_at) - $realtime);
    rst_n = 1'b0;
    reset_fall_cycle.push_back(cyc);
    reset_first_edge = cyc + 1;
    reset_state = 1;
    reset_delay = -1;
    trace($sformatf("%0d RST core 1", cyc));
    #(off_clk_edges(rise_at) - $realtime);
    if (reset_state != 2) fail("bench: the core reset was released before it acted");
    rst_n = 1'b1;
    reset_rise_cycle.push_back(cyc);
    reset_rise_edge = cyc + 1;
    reset_state = 3;
    resets_done++;
    trace($sformatf("%0d RST core 0", cyc));
    sweep_reset_done = 1'b1;
  endtask

  task automatic apb_reset_point(real start_ns, real length_ns, bit show, inout int outcomes [4]);
    real         t0;
    real         response_ns;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    @(negedge pclk);
    t0 = $realtime + PCLK_LOW_NS + PCLK_HIGH_NS + PCLK_LOW_NS;
    sweep_reset_done = 1'b0;
    if (core_ctrl_writes >= 0) core_ctrl_writes = 0;
    fork
      core_reset_at(t0 + start_ns, t0 + start_ns + length_ns);
    join_none
    @(negedge pclk);
    apb_access(1'b1, REG_CTRL, 32'h3, 1'b1, value, error, aborted);
    response_ns = sweep_response - t0;
    wait (sweep_reset_done);
    wait_core_ready();
    ctrl_unknown = 1'b1;
    ctrl_unknown_value = 3'b011;
    apb_read(REG_CTRL, value);
    if (show)
      $display("NOTE cycle %0d: request at t0 = %0.3f ns, pclk edges at t0 + 10.013, 20.026, 30.039; rst_n low from t0 + %0.2f to t0 + %0.2f; response at t0 + %0.3f, PSLVERR %0d; PREDICT_EN %0d after the init sweep",
               cyc, t0, start_ns, start_ns + length_ns, response_ns, error, value[0]);
    if (aborted) fail($sformatf("reset at t0 + %0.2f for %0.2f ns: the write was cut by an APB reset", start_ns, length_ns));
    else if (error && value[0]) fail($sformatf("reset at t0 + %0.2f for %0.2f ns: PSLVERR, yet the write took effect", start_ns, length_ns));
    else if (!error && !value[0] && start_ns < 0.0)
      fail($sformatf("reset at t0 + %0.2f for %0.2f ns: no PSLVERR and no effect, though the reset began before the request", start_ns, length_ns));
    else if (error) outcomes[0]++;
    else if (value[0]) outcomes[1]++;
    else outcomes[2]++;
    // Exact judgement, when the count of performed writes is known
    if (core_ctrl_writes >= 0 && !aborted) begin
      if (error && core_ctrl_writes > 0)
        fail($sformatf("reset at t0 + %0.2f for %0.2f ns: PSLVERR, yet the core performed the write", start_ns, length_ns));
      if (!error && core_ctrl_writes == 0)
        fail($sformatf("reset at t0 + %0.2f for %0.2f ns: no PSLVERR, yet the core did not perform the write", start_ns, length_ns));
      if (core_ctrl_writes > 1)
        fail($sformatf("reset at t0 + %0.2f for %0.2f ns: the core performed the write %0d times", start_ns, length_ns, core_ctrl_writes));
      if (core_ctrl_writes > 0 && !value[0]) outcomes[3]++;
    end
  endtask

  function automatic void apb_reset_summary(int points, int outcomes [4]);
    $display("NOTE cycle %0d: %0d reset points: %0d refused with PSLVERR, %0d performed after the reset, %0d performed before it and undone",
             cyc, points, outcomes[0], outcomes[1], outcomes[2]);
    if (core_ctrl_writes >= 0)
      $display("NOTE cycle %0d: the core performed the write and the reset then undid it at %0d points", cyc, outcomes[3]);
  endfunction

  // Reset start from t0 - 10.25 to t0 + 14.75 ns and length from 5 to 27 ns, both in 0.5 ns steps. Each start
  // is run with four lengths spread over the range, so that every length is run too; +sweep=full runs all pairs.
  task automatic test_apb_reset_sweep();
    int outcomes [4];
    int points;
    bit full;
    full = $test$plusargs("sweep=full");
    watchdog_cycles = full ? 1200000 : 110000;
    wait_core_ready();
    outcomes = '{0, 0, 0, 0};
    apb_reset_point(0.0, 25.0, 1'b1, outcomes);
    points = 1;
    for (int start = 0; start <= 50; start++) begin
      for (int length = 0; length <= 44; length++) begin
        if (!full && length != (start * 7) % 45 && length != (start * 7 + 11) % 45 && length != (start * 7 + 22) % 45
            && length != (start * 7 + 33) % 45)
          continue;
        apb_reset_point(-10.25 + 0.5 * start, 5.0 + 0.5 * length, 1'b0, outcomes);
        points++;
      end
    end
    apb_reset_summary(points, outcomes);
    if (outcomes[0] == 0 || outcomes[1] == 0) fail("bench: the sweep did not reach both sides of the reset");
  endtask

  // DR-12 near the crossing windows, for tb/run_crossing_delays.sh, which delays the three crossing paths. Part
  // one moves the end of the reset: rst_n rises from t0 - 4.5 to t0 - 1.5 clk periods, so that the core's logic
  // leaves reset within one clk period before the request rises. Part two moves the start of the reset: rst_n
  // falls from t0 - 0.5 to t0 + 3.5 clk periods, so that the core's logic enters reset at the edge of the write.
  // Both move in 0.05 ns steps, in four passes; pclk drifts against clk from one point to the next, so each pass
  // meets other phases. Part one needs rst_n to fall after the point begins, at t0 - 15.02 ns, so it is left out
  // for a clk period above 1.58 ns. Part two reaches the acknowledge window only with such a slow clk: at 1.111 ns
  // the write comes at least 4.4 ns before the next pclk edge, and the acknowledge crosses before it.
  task automatic test_apb_reset_fine();
    int  outcomes [4];
    int  points;
    int  end_steps;
    int  start_steps;
    real rise_ns;
    bit  part_one;
    part_one = 9.5 * period_ns < PCLK_LOW_NS + PCLK_HIGH_NS + PCLK_LOW_NS;
    end_steps = part_one ? int'($floor(3.0 * period_ns / 0.05)) : -1;
    start_steps = int'($floor(4.0 * period_ns / 0.05));
    watchdog_cycles = 500 * 4 * (end_steps + start_steps + 2) + 5000;
    if (!part_one) $display("NOTE clk period %0.3f ns: part one (the reset ending before the request) is left out", period_ns);
    wait_core_ready();
    outcomes = '{0, 0, 0, 0};
    points = 0;
    for (int pass = 0; pass < 4; pass++) begin
      for (int k = 0; k <= end_steps; k++) begin
        rise_ns = -4.5 * period_ns + 0.05 * k;
        apb_reset_point(rise_ns - 5.0 * period_ns, 5.0 * period_ns, 1'b0, outcomes);
        points++;
      end
      for (int k = 0; k <= start_steps; k++) begin
        apb_reset_point(-0.5 * period_ns + 0.05 * k, 8.0 * period_ns, 1'b0, outcomes);
        points++;
      end
    end
    apb_reset_summary(points, outcomes);
    if (outcomes[0] == 0 || outcomes[2] == 0 || (part_one && outcomes[1] == 0))
      fail("bench: the sweep did not reach every side of the reset");
  endtask

  // DR-11: one dirty bit cleared inside a vector macro, so that an evicted region has no dirty line.
  // tb/gauge_drt_upset_tb.sv instantiates this bench and makes the upset; this run needs it.
  bit          upset_pending = 1'b0;
  bit          upset_done = 1'b0;
  int          upset_set = 0;
  int          upset_line = 0;

  task automatic vector_upset(int set, int line);
    upset_set = set;
    upset_line = line;
    upset_done = 1'b0;
    upset_pending = 1'b1;
    step(2);
    upset_pending = 1'b0;
    if (!upset_done) begin
      $display("BENCH FAIL the vector upset was not made: +test=vector_upset runs under tb/gauge_drt_upset_tb.sv");
      $finish;
    end
    way_vector[set][0][line] = 1'b0;
    vector_upset_seen = 1'b1;
    trace($sformatf("%0d UPSET %0h 0 %0h", cyc, set, line));
  endtask

  task automatic test_vector_upset();
    logic [33:0] upset_region;
    logic [33:0] first_queued;
    logic [33:0] last_queued;
    logic [33:0] regions [8];
    int          sockets [8];
    logic [7:0]  probe;
    logic [11:0] tags [4];
    logic [31:0] value;
    int          n;
    int          writes_before;
    int          idle;
    int          last_count;
    watchdog_cycles = 8000;
    wait_core_ready();
    apb_write(REG_CTRL, 32'h3);
    sockets = '{1, 1, 1, 1, 1, 1, 1, 1};

    // Region A with only line 5 dirty, in way 0 of an empty set; the upset clears that bit. The flip is not
    // detected, so line 5 is then predicted clean.
    upset_region = region_in_set(8'h52, 26'h7400);
    push_request(OP_WRITE, upset_region, 5, 1, 0);
    wait_requests();
    if (tracked_way(upset_region) != 0) fail("bench: region A is not in way 0");
    vector_upset(8'h52, 5);
    expect_read(upset_region, 5, 1'b1, "line 5 after its bit was cleared");

    // A evicted with the queue empty: its entry frees two edges after it entered, with no writeback
    for (int w = 1; w < 8; w++) push_request(OP_WRITE, region_in_set(8'h52, 26'h7400 + 26'(w)), w, 1, 0);
    wait_requests();
    if (victim_region(8'h52, 4'd1) != upset_region) fail("bench: region A is not the next victim");
    apb_write(REG_READS + 12'h14, 32'h0);
    apb_write(REG_READS + 12'h18, 32'h0);
    apb_write(REG_READS + 12'h1C, 32'h0);
    @(step_done);
    n = cyc + 2;
    for (int i = 0; i < 4; i++) tags[i] = 12'(next_tag + 1 + i);
    push_request(OP_WRITE, region_in_set(8'h52, 26'h7480), 0, 1, 0, n);
    push_request(OP_READ, upset_region, 5, 1, 0, n + 1);
    push_request(OP_READ, upset_region, 5, 1, 0, n + 4);
    push_request(OP_READ, upset_region, 5, 1, 0, n + 5);
    push_request(OP_READ, upset_region, 5, 1, 0, n + 6);
    probe = 8'(next_probe_id);
    push_probe(upset_region, 0, n + 4);
    wait_requests();
    wait_probes();
    step(2);
    if (prediction_log[tags[0]] || prediction_log[tags[1]] || prediction_log[tags[2]] || !prediction_log[tags[3]])
      fail("reads around the empty entry do not see it in the queue from E(k+5) to E(k+7)");
    if (!release_log.exists(probe)) fail("the probe to the region of the empty entry was not released");
    if (writeback_log.exists(upset_region)) fail("a writeback was issued for the empty entry");
    step(10);
    apb_read(REG_STATUS, value);
    if (value[12:8] != 5'd0) fail($sformatf("STATUS.OCCUPANCY %0d after the empty entry", value[12:8]));
    apb_read(REG_READS + 12'h14, value);
    if (value != 32'd1) fail($sformatf("EVICTIONS %0d, expected 1 for the empty entry", value));
    apb_read(REG_READS + 12'h18, value);
    if (value != 32'd0) fail($sformatf("WRITEBACKS %0d, expected 0 for the empty entry", value));
    apb_read(REG_READS + 12'h1C, value);
    if (value != 32'd1) fail($sformatf("PROBES_HELD %0d, expected 1 for the probe on the empty entry", value));

    // An empty entry between two entries with lines, wb_ready low: cleaning goes on past it
    upset_region = region_in_set(8'h53, 26'h7500);
    push_request(OP_WRITE, upset_region, 7, 1, 0);
    for (int w = 1; w < 8; w++) push_request(OP_WRITE, region_in_set(8'h53, 26'h7500 + 26'(w)), w, 1, 0);
    fill_set(8'h54, 26'h7600, sockets, regions);
    for (int w = 0; w < 8; w++)
      for (int line = 1; line < 4; line++) push_request(OP_WRITE, regions[w], line, 1, 0);
    wait_requests();
    vector_upset(8'h53, 7);
    if (victim_region(8'h53, 4'd1) != upset_region) fail("bench: region B is not the next victim");
    wb_percent = 0;
    first_queued = victim_region(8'h54, 4'd1);
    push_request(OP_WRITE, region_in_set(8'h54, 26'h7680), 0, 1, 0);
    push_request(OP_WRITE, region_in_set(8'h53, 26'h7580), 0, 1, 0);
    wait_requests();
    last_queued = victim_region(8'h54, 4'd1);
    push_request(OP_WRITE, region_in_set(8'h54, 26'h7681), 0, 1, 0);
    wait_requests();
    if (live_entries_of(first_queued) != 1 || live_entries_of(upset_region) != 1 || live_entries_of(last_queued) != 1)
      fail("bench: the three entries are not queued");
    // The empty entry is taken when the last line before it is loaded, stays taken while that line waits, and
    // frees at the edge after it transfers; a probe on it is released from that edge
    probe = 8'(next_probe_id);
    push_probe(upset_region, 0);
    step(10);
    wb_percent = 100;
    wait_queue_empty();
    wait_probes();
    if (!release_log.exists(probe)) fail("the probe to the empty entry between two others was not released");
    if (!writeback_log.exists(first_queued) || writeback_log[first_queued] != 4) fail("the entry before the empty one was not written back");
    if (!writeback_log.exists(last_queued) || writeback_log[last_queued] != 4) fail("the entry after the empty one was not written back");
    if (writeback_log.exists(upset_region)) fail("a writeback was issued for the empty entry");

    // Every credit is back: CQ_DEPTH evicting writes are absorbed with wb_ready low
    fill_set(8'h55, 26'h7700, sockets, regions);
    fill_set(8'h56, 26'h7700, sockets, regions);
    wb_percent = 0;
    step(4);
    writes_before = accepted_writes;
    for (int u = 0; u < cq_depth; u++) push_request(OP_WRITE, region_in_set(u % 2 == 0 ? 8'h55 : 8'h56, 26'h7800 + 26'(u)), 2, 1, 0);
    idle = 0;
    last_count = accepted_writes;
    while (idle < 40) begin
      @(step_done);
      if (accepted_writes != last_count) idle = 0;
      else idle++;
      last_count = accepted_writes;
    end
    if (accepted_writes - writes_before != cq_depth)
      fail($sformatf("%0d evicting writes absorbed after the empty entries, expected %0d", accepted_writes - writes_before, cq_depth));
    wb_percent = 100;
    wait_requests();
    wait_queue_empty();
  endtask

  initial begin
    int          seed;
    logic [31:0] depth_value;
    void'($value$plusargs("test=%s", test_name));
    trace_on = $test$plusargs("trace");
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int i = 0; i < 16; i++) write_edge_ring[i] = -100;
    for (int i = 0; i < STATUS_RING; i++) status_ring[i] = '0;
    for (int i = 0; i < ENTRY_RING; i++) begin
      entry_number[i] = -1;
      entry_dead[i] = 1'b1;
    end
    reset_tracker();
    reset_registers();
    reset_fall_cycle.push_back(0);
    trace("0 RST core 1");
    trace("0 RST apb 1");
    fork
      begin
        #62;
        presetn = 1'b1;
        trace($sformatf("%0d RST apb 0", cyc));
      end
    join_none
    repeat (50) @(step_done);
    #0.2;
    rst_n = 1'b1;
    reset_rise_cycle.push_back(cyc);
    reset_rise_edge = cyc + 1;
    reset_state = 3;
    trace($sformatf("%0d RST core 0", cyc));

    // queue depth from the WATERMARK reset value
    wait_core_ready();
    apb_read(REG_WATERMARK, depth_value);
    if (cq_depth == 0) begin
      $display("BENCH FAIL the queue depth could not be read");
      $finish;
    end

    test_started = 1'b1;
  end

  // Each test stands in a process of its own, which keeps the simulator's code small
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "throughput") begin
      test_throughput();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "overflow") begin
      test_overflow();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "hazards") begin
      test_hazards();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "queue") begin
      test_queue();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "dr5") begin
      test_dr5();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "dr6") begin
      test_dr6();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "dr7") begin
      test_dr7();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset_loss") begin
      test_core_reset_loss();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "apb_reset_sweep") begin
      test_apb_reset_sweep();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "apb_reset_fine") begin
      test_apb_reset_fine();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "vector_upset") begin
      test_vector_upset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (!(test_name inside {"workload", "throughput", "overflow", "hazards", "queue", "registers", "dr5", "dr6", "dr7", "resets",
                         "core_reset_loss", "apb_reset_sweep", "apb_reset_fine", "vector_upset"})) begin
      $display("ERROR: unknown test %s", test_name);
      $display("BENCH FAIL unknown test");
      $finish;
    end
    wait (test_finished);
    finish_run();
  end
