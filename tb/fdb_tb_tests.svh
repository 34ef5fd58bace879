// FDB testbench runs

  // Common steps

  function automatic int learn(key_t key, logic [3:0] port, longint not_before = 0);
    return send_frame(port, key[53:48], group_mac(), key[47:0], not_before);
  endfunction

  function automatic int probe(key_t key, longint not_before = 0);
    return send_frame(4'd0, key[53:48], key[47:0], group_mac(), not_before);
  endfunction

  function automatic void step(string message);
    $display("%s [cycle %0d]", message, cyc);
  endfunction

  longint init_length = 524;

  task automatic start_resets();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    clocks_run = 1;
    repeat (4) @(posedge clk_ring);
    #1;
    rst_ring_n = 1'b1;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    wait_init();
    init_length = init_ready_cycle - core_release_cycle;
    $display("  init walk done, req_ready rose %0d cycles after core reset release", init_length);
  endtask

  task automatic finish_run();
    bg_stop();
    drain();
    report_end();
    $display("summary %s: %0d requests accepted, %0d results, %0d core resets, %0d errors", test_name,
             total_accepted, total_results, n_core_resets, n_errors + model.errors);
    $display("  %0d ring resets, %0d words ignored while the node was in reset", n_ring_resets, ring_ignored_words);
    if (n_errors == 0 && model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic check_latency(int id, int expected);
    if (!result_cycle.exists(id) || !accept_cycle.exists(id)) begin
      fail($sformatf("frame %0d has no result", id));
      return;
    end
    if (result_cycle[id] - accept_cycle[id] != expected)
      fail($sformatf("frame %0d latency %0d, expected %0d", id, result_cycle[id] - accept_cycle[id], expected));
  endtask

  task automatic check_register(logic [7:0] address, logic [15:0] expected, string name);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // The first access after a ring reset, whose header must reach the node at the third edge after the pin rose
  task automatic check_first_access(logic [7:0] address, logic [15:0] expected, string name);
    logic [15:0] value;
    reg_read(address, value);
    if (ring_last_edge != 3)
      fail($sformatf("bench timing: %s sent at edge %0d after the ring reset, not 3", name, ring_last_edge));
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic check_staged();
    logic [15:0] value;
    for (int address = 8'h04; address <= 8'h13; address++) begin
      if (address >= 8'h0C && address <= 8'h0F) continue;
      if (address == 8'h0A || address == 8'h0B) continue;
      if (!staged_known[address]) continue;
      reg_read(8'(address), value);
      if (value !== staged[address])
        fail($sformatf("staged register %h reads %h, expected %h", address, value, staged[address]));
    end
  endtask

  // Smoke: ring node, registers, each command and the basic frame rules

  task automatic test_smoke();
    logic [15:0] value;
    response_t response;
    key_t x1;
    key_t x2;
    key_t s1;
    key_t k;
    key_t same [$];
    int id;
    int ids [$];
    longint accepted;
    int bucket_a;
    int bucket_b;

    step("smoke: ring node");
    check_register(R_ID, {12'hFDB, NODE}, "ID");
    ring_packet(ring_header_of(4'h2, 1'b0, R_ID), 16'h1234, 1'b0, value);
    if (value !== 16'h1234) fail("packet for another node changed");
    ring_packet({NODE, 1'b1, 1'b1, 2'b00, R_KEY0}, 16'hBEEF, 1'b0, value);
    ring_packet({4'h7, 1'b1, 1'b0, 2'b00, R_KEY0}, 16'hCAFE, 1'b0, value);
    staged_write(R_KEY0, 16'h5A5A, 1);
    check_register(R_KEY0, 16'h5A5A, "KEY0 after packets for other nodes");
    // abandoned packet: header, gap, then a fresh packet
    ring_manual = 1;
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = ring_header_of(NODE, 1'b1, R_KEY0);
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = 16'h0123;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_manual = 0;
    ring_idle(2);
    check_register(R_KEY0, 16'h5A5A, "KEY0 after an abandoned packet");
    reg_write(R_ID, 16'h0000);
    check_register(R_ID, {12'hFDB, NODE}, "ID after a write");

    step("smoke: response registers before any command");
    for (int i = 0; i < 4; i++) check_register(R_DATA0 + 8'(i), 16'h0000, "DATA before any command");
    check_register(R_RESULT, 16'h0000, "RESULT before any command");

    step("smoke: staged registers");
    staged_write(R_KEY0, 16'(rnd()));
    staged_write(R_KEY0 + 1, 16'(rnd()));
    staged_write(R_KEY0 + 2, 16'(rnd()));
    staged_write(R_KEY0 + 3, 16'(rnd() & 16'h3F));
    staged_write(R_INDEX, 16'(rnd() & 16'h1FFF));
    staged_write(R_ENTRY, 16'(rnd() & 16'h3F));
    staged_write(R_LEARN, 16'(rnd() & 16'h3FF));
    staged_write(R_AGE_CTRL, 16'h0001);
    staged_write(R_AGE_PERIOD0, 16'(rnd()));
    staged_write(R_AGE_PERIOD1, 16'(rnd()));
    check_staged();

    step("smoke: settings after reset");
    h_settings_check();

    step("smoke: learn, look up, move, group addresses");
    x1 = {6'd1, rnd_mac()};
    x2 = {6'd1, rnd_mac()};
    void'(learn(x1, 4'd1));
    void'(learn(x2, 4'd2));
    void'(send_frame(4'd3, 6'd1, x1[47:0], rnd_mac()));
    void'(send_frame(4'd3, 6'd1, x2[47:0], rnd_mac()));
    void'(send_frame(4'd3, 6'd1, x1[47:0] | 48'h0100_0000_0000, rnd_mac()));
    void'(send_frame(4'd3, 6'd2, x1[47:0], rnd_mac()));
    void'(send_frame(4'd5, 6'd1, rnd_mac(), x1[47:0]));
    void'(send_frame(4'd3, 6'd1, x1[47:0], x1[47:0] | 48'h0100_0000_0000));
    void'(send_frame(4'd12, 6'd1, rnd_mac(), rnd_mac()));
    void'(send_frame(4'd12, 6'd1, x2[47:0], x2[47:0]));
    void'(send_frame(4'd3, 6'd1, x2[47:0], rnd_mac()));
    void'(send_frame(4'd15, 6'd1, x1[47:0], x1[47:0]));
    void'(send_frame(4'd3, 6'd1, x1[47:0], rnd_mac()));
    k = {6'd1, rnd_mac()};
    void'(send_frame(4'd4, 6'd1, k[47:0], k[47:0]));
    void'(send_frame(4'd4, 6'd1, k[47:0], k[47:0]));
    drain();
    h_counters_check();

    step("smoke: learning disabled on port 4");
    h_settings(10'h3EF, 1'b1, DEFAULT_PERIOD, response);
    if (!response.status[5]) fail("STATUS.core-ready low after a completed command");
    h_settings_check();
    k = {6'd1, rnd_mac()};
    void'(send_frame(4'd4, 6'd1, rnd_mac(), k[47:0]));
    void'(send_frame(4'd4, 6'd1, rnd_mac(), x1[47:0]));
    void'(send_frame(4'd0, 6'd1, k[47:0], rnd_mac()));
    void'(send_frame(4'd0, 6'd1, x1[47:0], rnd_mac()));
    drain();
    h_settings(10'h3FF, 1'b1, DEFAULT_PERIOD, response);

    step("smoke: host commands");
    s1 = {6'd1, rnd_mac()};
    h_insert(s1, 4'd7, 1'b1, response);
    void'(send_frame(4'd0, 6'd1, s1[47:0], rnd_mac()));
    void'(send_frame(4'd3, 6'd1, rnd_mac(), s1[47:0]));
    void'(send_frame(4'd0, 6'd1, s1[47:0], rnd_mac()));
    drain();
    h_lookup(s1, response);
    if (response.data !== make_entry(s1, 4'd7, 1'b1)) fail("LOOKUP of a static entry returned the wrong word");
    h_read(int'(response.result[12]), int'(response.result[8:0]), int'(response.result[11:9]), response);
    h_insert(x2, 4'd9, 1'b0, response);
    void'(probe(x2));
    h_delete(x1, response);
    h_delete(x1, response);
    h_lookup(x1, response);
    void'(probe(x1));
    drain();
    k = {6'd2, rnd_mac()};
    h_write(1, hash_b(k), 3, make_entry(k, 4'd6, 1'b0), response);
    void'(probe(k));
    drain();
    h_read(1, hash_b(k), 3, response);
    h_lookup(k, response);
    h_plain(0, response);
    h_plain(12, response);
    h_lookup(k, response);
    h_lookup(s1, response);
    h_counters_check();

    step("case review-6: result latency from idle in every arrival phase");
    for (int gap = 0; gap < 9; gap++) begin
      id = send_frame(4'd1, 6'd3, rnd_mac(), rnd_mac());
      wait_accepted(id, accepted);
      ids.push_back(id);
      ids.push_back(send_frame(4'd2, 6'd3, rnd_mac(), rnd_mac(), accepted + 3 + gap));
      drain(5);
    end
    foreach (ids[i]) check_latency(ids[i], LATENCY);

    step("smoke: full bucket pair, dropped learn, insert reports full");
    bucket_a = rnd_range(0, 511);
    bucket_b = rnd_range(0, 511);
    for (int i = 0; i < 14; i++) same.push_back(model.key_for(6'd5, bucket_a, bucket_b));
    for (int i = 0; i < 13; i++) void'(learn(same[i], 4'(i % 10), cyc + 20 * i));
    drain();
    audit(same);
    h_insert(same[13], 4'd3, 1'b0, response);
    if (!response.status[3]) fail("INSERT into a full bucket pair did not report full");
    check_bucket(0, bucket_a);
    check_bucket(1, bucket_b);
    h_delete(same[4], response);
    h_insert(same[13], 4'd3, 1'b0, response);
    check_bucket(0, bucket_a);
    check_bucket(1, bucket_b);

    step("smoke: operand lock while a command runs");
    write_entry(4'd9, 1'b0, 1'b0);
    command_port = 4'd9;
    command_all = 0;
    command_op = OP_FLUSH;
    reg_write(R_COMMAND, 16'(OP_FLUSH), 1'b1);
    reg_write(R_KEY0, ~staged[R_KEY0]);
    read_status(value);
    if (!value[0]) fail("STATUS.busy low during a flush");
    if (!value[4]) fail("STATUS.locked-write not set by a write during a command");
    check_register(R_KEY0, staged[R_KEY0], "KEY0 after a locked write");
    for (int polls = 0; polls < 3000; polls++) begin
      read_status(value);
      if (!value[0]) break;
    end
    if (!value[1] || value[0]) fail("flush did not complete");
    if (!value[4]) fail("STATUS.locked-write cleared before the next command");
    check_fixed_response("FLUSH with a locked write", OP_FLUSH, value, 0, '0, 0, '0);
    h_lookup(s1, response);
    h_lookup(x2, response);
    h_counters_check();
  endtask

  // Workload: latency from idle, then one request offered every cycle

  task automatic test_workload();
    int id;
    longint accepted;
    key_t learned [$];
    key_t sa_key;
    key_t da_key;
    int first;
    longint worst;
    longint span;
    response_t response;

    step("workload: isolated requests from idle");
    latency_measure = 1;
    for (int i = 0; i < 30; i++) begin
      sa_key = {6'(i % 4), rnd_mac()};
      da_key = (learned.size() > 0) ? learned[rnd() % learned.size()] : {6'(i % 4), rnd_mac()};
      id = send_frame(4'(i % 10), da_key[53:48], da_key[47:0], {da_key[53:48], sa_key[47:0]} ,
                      (i == 0) ? 0 : accepted + 3 + (i % 7));
      learned.push_back({da_key[53:48], sa_key[47:0]});
      wait_accepted(id, accepted);
    end
    drain();
    latency_measure = 0;
    if (latency_count == 0) fail("no uncontended result was measured");
    $display("FIGURE result_latency_cycles %0d", latency_max);
    $display("  %0d results measured, latency %0d to %0d cycles", latency_count, latency_min, latency_max);

    step("workload: 3300 frames offered every cycle, every frame learning");
    accept_log.delete();
    accept_logging = 1;
    for (int i = 0; i < 3300; i++) begin
      sa_key = {6'(rnd_range(0, 3)), rnd_mac()};
      if (rnd_range(0, 99) < 80 && learned.size() > 0) da_key = learned[rnd() % learned.size()];
      else if (rnd_range(0, 99) < 50) da_key = {sa_key[53:48], group_mac()};
      else da_key = {sa_key[53:48], rnd_mac()};
      void'(send_frame(4'(rnd_range(0, 9)), da_key[53:48], da_key[47:0], sa_key[47:0]));
      learned.push_back({da_key[53:48], sa_key[47:0]});
    end
    drain();
    accept_logging = 0;
    worst = 0;
    for (first = 300; first + 1000 < accept_log.size(); first += 1000) begin
      span = accept_log[first + 1000] - accept_log[first];
      $display("  frames %0d to %0d: %0d cycles", first, first + 1000, span);
      if (span > worst) worst = span;
    end
    $display("FIGURE cycles_per_kframe %0d", worst);
    if (worst > 3000) fail($sformatf("%0d cycles for 1000 frames, more than 3000", worst));
    $display("  longest latency in the run %0d cycles, %0d learns dropped by full buckets", latency_all_max,
             model.m_drops);

    step("workload: audit and counters");
    audit(known[0:499]);
    h_counters_check();
    for (int i = 0; i < 3; i++) begin
      check_bucket(0, rnd_range(0, 511));
      check_bucket(1, rnd_range(0, 511));
    end
  endtask

  // Vectors from the Python model: hashes and a frame trace

  task automatic test_vectors();
    string hash_file;
    string trace_file;
    string line;
    int fd;
    int count;
    int fields;
    logic [63:0] key_value;
    logic [15:0] hash_value_a;
    logic [15:0] hash_value_b;
    logic [15:0] src;
    logic [15:0] fid;
    logic [63:0] da;
    logic [63:0] sa;
    logic [15:0] tag;
    logic [15:0] exp_hit;
    logic [15:0] exp_port;
    allow_t model_allow;
    allow_t file_allow;
    response_t response;
    int mismatches;

    hash_file = "tests/cases/hash_vectors.txt";
    trace_file = "tests/cases/trace_seq.txt";
    void'($value$plusargs("hash_file=%s", hash_file));
    void'($value$plusargs("trace_file=%s", trace_file));

    $display("vectors: hashes from %s", hash_file);
    fd = $fopen(hash_file, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", hash_file));
    end else begin
      count = 0;
      mismatches = 0;
      while ($fgets(line, fd) > 0) begin
        if (line.len() == 0 || line.substr(0, 0) == "#" || line.substr(0, 0) == "\n") continue;
        fields = $sscanf(line, "%h %h %h", key_value, hash_value_a, hash_value_b);
        if (fields != 3) begin
          fail($sformatf("unreadable hash vector line: %s", line));
          continue;
        end
        count++;
        if (hash_a(key_t'(key_value)) != int'(hash_value_a) || hash_b(key_t'(key_value)) != int'(hash_value_b)) begin
          mismatches++;
          fail($sformatf("key %h: bench hashes %03h %03h, vectors %03h %03h", key_value, hash_a(key_t'(key_value)),
                         hash_b(key_t'(key_value)), hash_value_a, hash_value_b));
        end
      end
      $fclose(fd);
      if (count == 0) fail("no hash vectors read");
      $display("  %0d hash vectors compared, %0d mismatches", count, mismatches);
    end

    $display("vectors: trace from %s", trace_file);
    h_settings(10'h3FF, 1'b0, DEFAULT_PERIOD, response);
    fd = $fopen(trace_file, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", trace_file));
      return;
    end
    count = 0;
    mismatches = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line.substr(0, 0) == "#" || line.substr(0, 0) == "\n") continue;
      fields = $sscanf(line, "%h %h %h %h %h %h %h", src, fid, da, sa, tag, exp_hit, exp_port);
      if (fields != 7) begin
        fail($sformatf("unreadable trace line: %s", line));
        continue;
      end
      count++;
      model_allow = model.m_frame(src[3:0], fid[5:0], da[47:0], sa[47:0], cyc);
      if (!sa[40]) note_known({fid[5:0], sa[47:0]});
      file_allow = exp_hit[0] ? allow_hit(exp_port[3:0]) : allow_miss();
      if (model_allow != file_allow) begin
        mismatches++;
        fail($sformatf("trace line %0d: bench model expects %s, trace %s", count, allow_text(model_allow),
                       allow_text(file_allow)));
      end
      void'(send_frame_allow(src[3:0], fid[5:0], da[47:0], sa[47:0], file_allow));
      frame_queue[last_queued].tag = tag[11:0];
      frame_queue[last_queued].tag_given = 1;
    end
    $fclose(fd);
    if (count == 0) fail("no trace lines read");
    drain();
    $display("  %0d trace frames driven, %0d model disagreements", count, mismatches);
    h_counters_check();
  endtask

  // Hazards: back-to-back frames on one key and one bucket (DR-1, DR-2)

  task automatic test_hazards();
    key_t x;
    key_t y;
    key_t keys [$];
    key_t pool [$];
    key_t filler;
    response_t response;
    int bucket_a;
    int bucket_b;
    int id;
    logic [3:0] ports [3];
    key_t movers [$];

    step("case DR-1: a move followed by two frames");
    for (int trial = 0; trial < 12; trial++) begin
      x = {6'(trial % 4), rnd_mac()};
      void'(learn(x, 4'd3));
      drain(4);
      ports[0] = 4'd5;
      ports[1] = 4'(trial % 3 == 0 ? 5 : 6);
      ports[2] = 4'(trial % 2 == 0 ? 3 : 7);
      void'(send_frame(ports[0], x[53:48], rnd_mac(), x[47:0]));
      void'(send_frame(ports[1], x[53:48], rnd_mac(), x[47:0]));
      void'(send_frame(4'd1, x[53:48], x[47:0], rnd_mac()));
      void'(send_frame(ports[2], x[53:48], x[47:0], x[47:0]));
      void'(send_frame(4'd2, x[53:48], x[47:0], x[47:0]));
      void'(send_frame(4'd8, x[53:48], x[47:0], rnd_mac()));
      drain(4);
    end

    step("case DR-1: three frames from one new station");
    for (int trial = 0; trial < 12; trial++) begin
      y = {6'(trial % 4), rnd_mac()};
      for (int i = 0; i < 3; i++)
        void'(send_frame(4'((trial % 2 == 0) ? 2 : 2 + 2 * i), y[53:48], (i == 2) ? y[47:0] : rnd_mac(), y[47:0]));
      void'(probe(y));
      drain(4);
      h_lookup(y, response);
      h_delete(y, response);
      h_lookup(y, response);
      void'(probe(y));
      drain(4);
    end
    h_counters_check();

    step("case DR-2: eight new stations into one bucket pair back to back");
    for (int trial = 0; trial < 4; trial++) begin
      bucket_a = rnd_range(0, 511);
      bucket_b = rnd_range(0, 511);
      keys.delete();
      for (int i = 0; i < 8; i++) keys.push_back(model.key_for(6'(trial), bucket_a, bucket_b));
      for (int i = 0; i < 8; i++)
        void'(send_frame(4'(i), keys[i][53:48], (i > 0) ? keys[i - 1][47:0] : rnd_mac(), keys[i][47:0]));
      drain(4);
      audit(keys);
      check_bucket(0, bucket_a);
      check_bucket(1, bucket_b);
    end

    step("case DR-2: seven new stations into one bucket of table A back to back");
    for (int trial = 0; trial < 2; trial++) begin
      bucket_a = rnd_range(0, 511);
      keys.delete();
      for (int i = 0; i < 7; i++) begin
        bucket_b = rnd_range(0, 511);
        keys.push_back(model.key_for(6'd7, bucket_a, bucket_b));
        for (int w = 0; w < 6; w++) begin
          if (is_live(model.mt[1][bucket_b][w])) continue;
          filler = model.key_for(6'd8, rnd_range(0, 511), bucket_b);
          h_write(1, bucket_b, w, make_entry(filler, 4'd9, 1'b0), response);
        end
      end
      for (int i = 0; i < 7; i++)
        void'(send_frame(4'(i + 1), keys[i][53:48], (i > 0) ? keys[i - 1][47:0] : rnd_mac(), keys[i][47:0]));
      drain(4);
      audit(keys);
      check_bucket(0, bucket_a);
    end
    h_counters_check();

    step("hazards: random back-to-back traffic on a small key pool");
    bucket_a = rnd_range(0, 511);
    bucket_b = rnd_range(0, 511);
    pool.delete();
    for (int i = 0; i < 8; i++) pool.push_back(model.key_for(6'd9, bucket_a, bucket_b));
    for (int i = 0; i < 6; i++) pool.push_back(model.key_for(6'd9, bucket_a, rnd_range(0, 511)));
    for (int i = 0; i < 6; i++) pool.push_back(model.key_for(6'd9, rnd_range(0, 511), bucket_b));
    h_insert(pool[0], 4'd8, 1'b1, response);
    h_insert(pool[8], 4'd8, 1'b1, response);
    h_settings(10'h3EF, 1'b1, DEFAULT_PERIOD, response);
    bg_pool = pool;
    bg_mode = 2;
    bg_rate = 100;
    bg_group_pct = 5;
    for (int round = 0; round < 8; round++) begin
      bg_on = 1;
      core_cycles(450);
      bg_stop();
      drain(4);
      check_bucket(0, bucket_a);
      check_bucket(1, bucket_b);
      for (int i = 0; i < 3; i++) h_delete(pool[rnd_range(1, pool.size() - 1)], response);
      if (round % 3 == 2) h_flush(4'(rnd_range(0, 9)), 1'b0, response);
    end

    step("case deep-queue: four stations moving on every frame at full rate while a flush takes write slots");
    for (int i = 0; i < 4; i++) begin
      movers.push_back({6'd10, rnd_mac()});
      void'(learn(movers[i], 4'd0));
    end
    drain(4);
    mover_run(movers, 0);
    audit(movers);
    check_bucket(0, hash_a(movers[0]));
    check_bucket(1, hash_b(movers[0]));

    step("case deep-queue-reset: core reset with the queue full, then every station is unknown");
    for (int trial = 0; trial < 3; trial++) begin
      mover_run(movers, 600 + 101 * trial);
      audit(movers);
    end

    step("case crowded-queue: deletes and raw writes against a station's moves with the pending queue nearly full");
    crowded_queue_case(64, 16);

    step("case rotation-write: raw writes over a station's way at each step of the rotation of its moves in a full queue");
    rotation_write_case(32);

    bg_mode = 0;
    audit(pool);
    h_settings(10'h3FF, 1'b1, DEFAULT_PERIOD, response);
    h_counters_check();
  endtask

  // Frames that mostly move a few stations, kept at full rate while a flush of port 4 runs. The flush steps
  // take write slots ahead of the moves, so the pending queue stays full. A non-zero reset_after resets the
  // core that many cycles into the flush.
  task automatic mover_run(key_t keys [$], int reset_after);
    logic [3:0] at_port [$];
    logic [3:0] src;
    logic [15:0] status;
    response_t response;
    bit flush_done;
    int k;
    int sent;
    longint start;

    foreach (keys[i]) at_port.push_back(4'd0);
    flush_done = 0;
    sent = 0;
    start = cyc;
    fork
      begin
        if (reset_after == 0) begin
          h_flush(4'd4, 1'b0, response);
        end else begin
          write_entry(4'd4, 1'b0, 1'b0);
          command_model = 0;
          command_op = OP_FLUSH;
          reg_write(R_COMMAND, 16'(OP_FLUSH), 1'b1);
          core_cycles(reset_after);
        end
        flush_done = 1;
      end
      begin
        while (!flush_done) begin
          if (frame_queue.size() < 3) begin
            k = rnd_range(0, keys.size() - 1);
            case (rnd_range(0, 9))
              7, 8: src = at_port[k];
              9: src = 4'd4;
              default: begin
                do src = 4'(rnd_range(0, 9)); while (src == 4'd4 || src == at_port[k]);
                at_port[k] = src;
              end
            endcase
            void'(send_frame(src, keys[k][53:48], keys[rnd() % keys.size()][47:0], keys[k][47:0]));
            sent++;
          end
          @(negedge clk_core);
        end
      end
    join
    $display("  %0d moving frames queued in %0d cycles", sent, cyc - start);
    if (reset_after > 0) begin
      frame_queue.delete();
      core_reset(2);
      for (int polls = 0; polls < 3000; polls++) begin
        read_status(status);
        if (!status[0] && status[1]) break;
      end
      if (status[0] || !status[1]) fail("flush in flight at a core reset never completed");
      check_fixed_response("FLUSH repeated after a core reset", OP_FLUSH, status, 0, '0, 0, '0);
      command_model = 1;
      wait_init();
    end
    drain(4);
  endtask

  // Host commands against a station's moves while the pending queue is nearly full. A flush of an unused port
  // takes write slots until the queue fills. Every frame that follows moves its station, so learns issue only
  // as fast as they arrive and the queue stays nearly full after the flush, and the entries of the queue take
  // turns holding the youngest pending move. Each command waits a random number of cycles, so it meets the
  // queue at a random point of that rotation.
  bit         crowd_on = 0;
  bit         crowd_loose = 0;
  bit         crowd_first_only = 1;
  key_t       crowd_keys [2];
  logic [3:0] crowd_ports [2];
  longint     crowd_times [$];
  int         crowd_sent = 0;

  // Frames of station 0 only (crowd_first_only set), else of station 1 with station 0 at the times queued
  task automatic crowd_frames();
    int k;
    logic [3:0] port;
    allow_t allow;
    while (crowd_on) begin
      if (frame_queue.size() < 2) begin
        k = 1;
        if (crowd_first_only) k = 0;
        if (crowd_times.size() > 0 && crowd_times[0] <= cyc) begin
          k = 0;
          void'(crowd_times.pop_front());
        end
        port = (crowd_ports[k] == 4'(1 + 4 * k)) ? 4'(2 + 4 * k) : 4'(1 + 4 * k);
        allow = allow_hit(crowd_ports[k]);
        if (crowd_loose && k == 0) allow.ok_miss = 1;
        void'(send_frame_allow(port, crowd_keys[k][53:48], crowd_keys[k][47:0], crowd_keys[k][47:0], allow));
        crowd_ports[k] = port;
        crowd_sent++;
      end
      @(negedge clk_core);
    end
  endtask

  // Read a way without the model
  task automatic read_way(int t, int b, int w, output word_t word);
    host_request_t request;
    response_t response;
    request = host_request(OP_READ);
    request.table_id = t;
    request.bucket = b;
    request.way = w;
    request.use_model = 0;
    host_run(request, response);
    word = response.data;
  endtask

  // Station 0 moves between ports 1 and 2, station 1 between ports 5 and 6 in way 4 of its bucket of table B.
  // Deletes of an absent key, with INDEX at station 0's way, must leave every frame a hit. A raw write of an
  // empty word over station 0's way, between one frame of the station and the next few, must stay, and the
  // station must stay stored once.
  task automatic crowded_queue_case(int deletes, int writes);
    key_t absent;
    response_t response;
    host_request_t request;
    int t;
    int b;
    int w;
    int copies;
    int lost;
    word_t word;
    longint start;
    longint at;

    bg_stop();
    drain(4);
    for (int k = 0; k < 2; k++) crowd_keys[k] = model.key_for(6'd12, spare_bucket(), spare_bucket());
    absent = model.key_for(6'd12, spare_bucket(), spare_bucket());
    void'(learn(crowd_keys[0], 4'd1));
    drain(30);
    h_write(1, hash_b(crowd_keys[1]), 4, make_entry(crowd_keys[1], 4'd5, 1'b0), response);
    crowd_ports = '{4'd1, 4'd5};
    crowd_sent = 0;
    crowd_first_only = 1;
    void'(model.m_find(crowd_keys[0], cyc, t, b, w));
    h_read(t, b, w, response);
    // aging off, so no sweep holds entries back and the frames can take every entry the queue lets them
    h_settings(10'h3FF, 1'b0, DEFAULT_PERIOD, response);
    start = cyc;
    lost = 0;
    crowd_on = 1;
    fork
      crowd_frames();
      begin
        h_flush(4'd9, 1'b0, response);
        $display("  flush done after %0d cycles, %0d frames", cyc - start, crowd_sent);

        // deletes of an absent key
        request = host_request(OP_DELETE);
        request.key = absent;
        request.use_model = 0;
        for (int i = 0; i < deletes; i++) begin
          core_cycles(rnd_range(0, 40));
          host_run(request, response);
          if (response.status[2] !== 1'b0) fail("crowded queue: delete found an absent key");
        end
        $display("  %0d deletes done, %0d frames", deletes, crowd_sent);

        // raw writes of an empty word over station 0's way, with station 1 keeping the queue full
        crowd_loose = 1;
        crowd_first_only = 0;
        for (int i = 0; i < writes; i++) begin
          write_index(t, b, w);
          write_data('0);
          core_cycles(rnd_range(0, 40));
          at = cyc;
          crowd_times = '{at, at + 27, at + 33, at + 39};
          request = host_request(OP_WRITE);
          request.table_id = t;
          request.bucket = b;
          request.way = w;
          request.data = '0;
          request.use_model = 0;
          request.target = at + 10;
          host_run(request, response);
          read_way(t, b, w, word);
          if (word !== '0)
            fail($sformatf("crowded queue: way %0d/%0d/%0d holds %h after a raw write of an empty word", t, b, w, word));
          // find the station again; its next frame learns it when it is gone
          while (crowd_times.size() > 0) core_cycles(1);
          core_cycles(60);
          request = host_request(OP_LOOKUP);
          request.key = crowd_keys[0];
          request.use_model = 0;
          host_run(request, response);
          if (response.status[2] === 1'b1) begin
            t = response.result[12];
            b = response.result[8:0];
            w = response.result[11:9];
          end else begin
            lost++;
            crowd_times = '{cyc};
            core_cycles(60);
            host_run(request, response);
            t = response.result[12];
            b = response.result[8:0];
            w = response.result[11:9];
          end
        end
        crowd_on = 0;
      end
    join
    drain(30);
    crowd_loose = 0;
    $display("  %0d frames in %0d cycles, station 0 not learned again after %0d of %0d raw writes", crowd_sent,
             cyc - start, lost, writes);

    // station 0 is stored once in its two buckets, and nothing else is written there
    copies = 0;
    for (int table_id = 0; table_id < 2; table_id++) begin
      b = (table_id == 0) ? hash_a(crowd_keys[0]) : hash_b(crowd_keys[0]);
      for (int way = 0; way < 6; way++) begin
        read_way(table_id, b, way, word);
        if (is_live(word) && word[53:0] == crowd_keys[0]) copies++;
        else if (word !== '0) fail($sformatf("crowded queue: way %0d/%0d/%0d holds %h", table_id, b, way, word));
      end
    end
    if (copies != 1) fail($sformatf("crowded queue: station stored %0d times", copies));

    // clear the stations, whose moves the model did not follow, with a core reset
    core_reset(2);
    wait_init();
  endtask

  // Raw writes of an empty word over a station's way while the station's own frames keep the pending queue at
  // its limit. Every frame moves the station and takes a new entry, and the entries are taken in a fixed
  // rotation. The first frame after a write learns the station again into the other table, because the write
  // still holds its way, so the writes alternate between way 0 of the two buckets. Each data word follows the
  // last by 170 to 245 cycles in steps of a ring cycle, so that the station's youngest entry at the write takes
  // each place of the rotation, the highest entries of a full queue among them. A flush of an unused port fills
  // the queue first, unless expiries already take write slots.
  task automatic rotation_writes(string name, key_t station, int writes, bit fill);
    response_t response;
    host_request_t request;
    word_t word;
    logic [15:0] learns_before;
    logic [15:0] moves_before;
    int learns;
    int moves;
    int b;
    int copies;
    longint start;
    longint last;

    crowd_keys[0] = station;
    crowd_ports = '{4'd1, 4'd5};
    crowd_sent = 0;
    crowd_first_only = 1;
    crowd_loose = 1;
    h_plain(OP_COUNTERS, response);
    learns_before = response.data[15:0];
    moves_before = response.data[31:16];
    start = cyc;
    crowd_on = 1;
    fork
      crowd_frames();
      begin
        // fill the queue
        if (fill) begin
          h_flush(4'd9, 1'b0, response);
          $display("  flush done after %0d cycles, %0d frames", cyc - start, crowd_sent);
        end else begin
          core_cycles(300);
        end

        // write the station's way back to back, alternating between the tables
        last = 0;
        for (int i = 0; i < writes; i++) begin
          request = host_request(OP_WRITE);
          request.table_id = i % 2;
          request.bucket = (i % 2 == 0) ? hash_a(station) : hash_b(station);
          request.way = 0;
          request.data = '0;
          request.use_model = 0;
          if (last > 0) request.target = last + 170 + 5 * (i % 16);
          host_run(request, response);
          last = response.apply_cycle;
        end
        crowd_on = 0;
      end
    join
    drain(30);
    crowd_loose = 0;

    // check that each write learns the station once and that every other frame moves it
    h_plain(OP_COUNTERS, response);
    learns = int'(16'(response.data[15:0] - learns_before));
    moves = int'(16'(response.data[31:16] - moves_before));
    $display("  %0d frames in %0d cycles around %0d raw writes: %0d learns, %0d moves", crowd_sent, cyc - start,
             writes, learns, moves);
    if (learns != writes)
      fail($sformatf("%s: %0d learns after %0d raw writes of the station's way", name, learns, writes));
    if (learns + moves != crowd_sent)
      fail($sformatf("%s: %0d learns and %0d moves from %0d frames", name, learns, moves, crowd_sent));

    // check that the station is stored once, in way 0 of the table the last write left it in
    copies = 0;
    for (int table_id = 0; table_id < 2; table_id++) begin
      b = (table_id == 0) ? hash_a(station) : hash_b(station);
      for (int way = 0; way < 6; way++) begin
        read_way(table_id, b, way, word);
        if (is_live(word) && word[53:0] == station) begin
          copies++;
          if (table_id != writes % 2 || way != 0)
            fail($sformatf("%s: station in way %0d/%0d/%0d, way 0 of table %0d expected", name, table_id, b, way,
                           writes % 2));
        end else if (word !== '0) begin
          fail($sformatf("%s: way %0d/%0d/%0d holds %h", name, table_id, b, way, word));
        end
      end
    end
    if (copies != 1) fail($sformatf("%s: station stored %0d times", name, copies));

    // clear the station, whose moves the model did not follow, with a core reset
    core_reset(2);
    wait_init();
  endtask

  task automatic rotation_write_case(int writes);
    response_t response;
    key_t station;

    bg_stop();
    drain(4);
    station = model.key_for(6'd13, spare_bucket(), spare_bucket());
    void'(learn(station, 4'd1));
    drain(30);
    h_settings(10'h3FF, 1'b0, DEFAULT_PERIOD, response);
    rotation_writes("rotation write", station, writes, 1'b1);
  endtask

  // Host commands racing traffic (DR-4, review cases 2 and 4, DR-8)

  // One race: the frame is accepted just before the command's data word
  task automatic race_trial(int kind, int lead);
    key_t x;
    key_t y;
    key_t replacement;
    response_t response;
    int id;
    int op;
    longint target;
    longint accepted;
    int t;
    int b;
    int w;
    host_request_t request;
    longint at;

    x = {6'(rnd_range(0, 3)), rnd_mac()};
    y = model.key_for(x[53:48], hash_a(x), hash_b(x));
    bg_stop();
    if (kind == 1 || kind == 2 || kind == 5) begin
      void'(learn(x, 4'd1));
      drain(30);
    end
    case (kind)
      0, 2, 4: op = OP_INSERT;
      1, 3: op = OP_DELETE;
      5: op = OP_WRITE;
      default: op = OP_LOOKUP;
    endcase
    request = host_request(op);
    if (kind == 5) begin
      void'(model.m_find(x, cyc, t, b, w));
      replacement = model.key_for(x[53:48], (t == 0) ? b : rnd_range(0, 511), (t == 1) ? b : rnd_range(0, 511));
      guard_key(replacement);
      request.table_id = t;
      request.bucket = b;
      request.way = w;
      request.data = make_entry(replacement, 4'd8, 1'b1);
    end else begin
      request.key = x;
      request.port = (kind == 2) ? 4'd9 : 4'd7;
      request.is_static = kind != 2;
    end
    target = cyc + 800;
    request.target = target;
    // learning frames at full rate keep every write slot busy around the race frame
    for (int i = 0; i < 220; i++) begin
      at = target - lead - 1 - 3 * (200 - i);
      if (i != 200) begin
        void'(filler(x, at));
      end else begin
        case (kind)
          0: id = send_frame(4'd3, x[53:48], rnd_mac(), x[47:0], at);
          3: id = send_frame(4'd2, x[53:48], rnd_mac(), x[47:0], at);
          4: id = send_frame(4'd4, y[53:48], rnd_mac(), y[47:0], at);
          6: id = send_frame(4'd6, x[53:48], rnd_mac(), x[47:0], at);
          default: id = send_frame(4'd5, x[53:48], rnd_mac(), x[47:0], at);
        endcase
      end
    end
    // reads take write slots from the learns, so learns queue up behind them
    wait_cycle(target - 590);
    for (int k = 0; k < 3; k++) h_read(0, hash_a(x), 5, response);
    host_run(request, response);
    wait_accepted(id, accepted);
    if (accepted >= response.apply_cycle)
      fail($sformatf("bench timing: race frame accepted in cycle %0d, command written in %0d", accepted,
                     response.apply_cycle));
    drain(4);
    h_lookup(x, response);
    void'(probe(x));
    if (kind == 4) begin
      h_lookup(y, response);
      void'(probe(y));
    end
    drain(4);
    if (kind == 4 || kind == 5) begin
      check_bucket(0, hash_a(x));
      check_bucket(1, hash_b(x));
    end
  endtask

  // Stations that move between ports 6 and 7, so every filler frame writes the table without filling it
  key_t       filler_keys [$];
  logic [3:0] filler_ports [$];
  int         filler_next = 0;

  task automatic filler_setup();
    for (int i = 0; i < 16; i++) begin
      filler_keys.push_back({6'd3, rnd_mac()});
      filler_ports.push_back(4'd6);
      void'(learn(filler_keys[i], 4'd6));
    end
    drain(4);
  endtask

  // A frame that moves a filler station, away from the buckets of a key under test
  function automatic int filler(key_t avoid, longint at, bit write = 1);
    int index;
    for (int tries = 0; tries < 16; tries++) begin
      index = filler_next;
      filler_next = (filler_next + 1) % filler_keys.size();
      if (hash_a(filler_keys[index]) != hash_a(avoid) && hash_b(filler_keys[index]) != hash_b(avoid)) break;
    end
    if (!write) return send_frame(4'd6, 6'd3, rnd_mac(), group_mac(), at);
    filler_ports[index] = (filler_ports[index] == 4'd6) ? 4'd7 : 4'd6;
    return send_frame(filler_ports[index], 6'd3, rnd_mac(), filler_keys[index][47:0], at);
  endfunction

  // Review case 2: the frame reaches the table after the raw write was taken
  task automatic window_write_trial(int delay);
    key_t x;
    key_t replacement;
    response_t response;
    int id;
    longint target;
    int t;
    int b;
    int w;
    word_t written;
    host_request_t request;
    string outcome;

    x = {6'(rnd_range(0, 3)), rnd_mac()};
    guard_key(x);
    guard_begin();
    void'(learn(x, 4'd1));
    drain(30);
    void'(model.m_find(x, cyc, t, b, w));
    replacement = model.key_for(x[53:48], (t == 0) ? b : rnd_range(0, 511), (t == 1) ? b : rnd_range(0, 511));
    guard_key(replacement);
    written = make_entry(replacement, 4'd8, 1'b1);
    request = host_request(OP_WRITE);
    request.table_id = t;
    request.bucket = b;
    request.way = w;
    request.data = written;
    target = cyc + 150;
    request.target = target;
    id = send_frame_allow(4'd5, x[53:48], {8'h01, 40'h0}, x[47:0], allow_miss(), target + delay);
    host_run(request, response);
    drain(4);
    resync_bucket(0, hash_a(x));
    resync_bucket(1, hash_b(x));
    if (model.mt[t][b][w] !== written)
      fail($sformatf("review case 2 (frame %0d cycles after the write): way holds %h, the raw write gave %h", delay,
                     model.mt[t][b][w], written));
    if (copies_of(x) > 1) fail("review case 2: station stored twice");
    if (copies_of(x) == 1) begin
      model.m_cnt_learn++;
      void'(model.m_find(x, cyc, t, b, w));
      if (model.mt[t][b][w][57:54] != 4'd5 || model.mt[t][b][w][58])
        fail($sformatf("review case 2: station re-learned as %h", model.mt[t][b][w]));
    end else if (model.live_count(0, hash_a(x)) == 6 && model.live_count(1, hash_b(x)) == 6) begin
      model.m_cnt_exact = 0;
    end else begin
      model.m_cnt_move++;
    end
    outcome = (copies_of(x) > 0) ? "learned again on port 5" : "replaced";
    $display("  review case 2, frame accepted %0d cycles after the command write (done %0d later): station %s",
             accept_cycle[id] - response.apply_cycle, response.done_cycle - response.apply_cycle, outcome);
    void'(probe(x));
    void'(probe(replacement));
    drain(4);
    guard_end();
  endtask

  // Counter changes the model could not follow, checked against the allowed pairs and taken over
  task automatic counters_take(string name, int learn_low, int learn_high, int move_low, int move_high,
                               output int learns, output int moves);
    response_t response;
    learns = 0;
    moves = 0;
    if (!model.m_cnt_exact) return;
    h_plain(OP_COUNTERS, response);
    learns = int'(16'(response.data[15:0] - 16'(model.m_cnt_learn)));
    moves = int'(16'(response.data[31:16] - 16'(model.m_cnt_move)));
    if (learns < learn_low || learns > learn_high || moves < move_low || moves > move_high)
      fail($sformatf("%s: counters moved by %0d learns and %0d moves", name, learns, moves));
    model.m_cnt_learn += learns;
    model.m_cnt_move += moves;
  endtask

  // A host command against frames of its key at full rate, the frames placed offset cycles from its data word.
  // kind 0: one frame that moves the station, raw write of a static entry over the station's way.
  // kind 1: a refresh and then a move, back to back, against the same raw write.
  // kind 2: one frame that learns a new station, delete of that station.
  task automatic window_trial(int kind, int offset);
    key_t x;
    key_t replacement;
    word_t written;
    response_t response;
    host_request_t request;
    longint target;
    longint at;
    longint accepted;
    int race_ids [$];
    int t;
    int b;
    int w;
    int learns;
    int moves;
    bit present;
    string name;

    name = (kind == 2) ? "delete ahead of a learn" : (kind == 1) ? "raw write between a refresh and a move"
                                                                  : "raw write against a move";
    bg_stop();
    x = model.key_for(6'd5, spare_bucket_host(), spare_bucket_host());
    guard_key(x);
    if (kind != 2) begin
      void'(learn(x, 4'd1));
      drain(30);
      void'(model.m_find(x, cyc, t, b, w));
      replacement = model.key_for(x[53:48], (t == 0) ? b : spare_bucket_host(), (t == 1) ? b : spare_bucket_host());
      guard_key(replacement);
      written = make_entry(replacement, 4'd8, 1'b1);
      request = host_request(OP_WRITE);
      request.table_id = t;
      request.bucket = b;
      request.way = w;
      request.data = written;
    end else begin
      request = host_request(OP_DELETE);
      request.key = x;
      request.use_model = 0;
    end
    target = cyc + 560;
    request.target = target;
    for (int i = 0; i < 176; i++) begin
      at = target + offset - 3 * (150 - i);
      if (i == 150 || kind == 1 && i == 149) begin
        race_ids.push_back(send_frame_allow((kind == 2) ? 4'd2 : (i == 149) ? 4'd1 : 4'd5, x[53:48], {8'h01, 40'h0},
                                            x[47:0], allow_miss(), at));
      end else begin
        void'(filler(x, at));
      end
    end
    // host reads take write slots, so learns queue up before the race
    wait_cycle(target - 440);
    for (int k = 0; k < 2; k++) h_read(0, hash_a(x), 5, response);
    host_run(request, response);
    drain(4);
    resync_bucket(0, hash_a(x));
    resync_bucket(1, hash_b(x));
    present = copies_of(x) > 0;
    if (copies_of(x) > 1) fail($sformatf("%s, offset %0d: station stored %0d times", name, offset, copies_of(x)));
    wait_accepted(race_ids[0], accepted);
    if (kind != 2) begin
      if (model.mt[t][b][w] !== written)
        fail($sformatf("%s, offset %0d: way %0d/%0d/%0d holds %h, the raw write gave %h", name, offset, t, b, w,
                       model.mt[t][b][w], written));
      if (present) begin
        void'(model.m_find(x, cyc, t, b, w));
        if (model.mt[t][b][w] !== make_entry(x, 4'd5, 1'b0))
          fail($sformatf("%s, offset %0d: station left as %h", name, offset, model.mt[t][b][w]));
      end
      if (accepted < response.apply_cycle && present)
        fail($sformatf("%s, offset %0d: frame accepted before the command, yet the station outlived the raw write",
                       name, offset));
      if (kind == 0) counters_take(name, present, present, !present, !present, learns, moves);
      else if (present) counters_take(name, 1, 1, 0, 1, learns, moves);
      else counters_take(name, 0, 0, 1, 1, learns, moves);
    end else begin
      if (present) begin
        void'(model.m_find(x, cyc, t, b, w));
        if (model.mt[t][b][w] !== make_entry(x, 4'd2, 1'b0))
          fail($sformatf("%s, offset %0d: station left as %h", name, offset, model.mt[t][b][w]));
      end
      if (present == response.status[2])
        fail($sformatf("%s, offset %0d: delete found %b and the station is %s afterwards", name, offset,
                       response.status[2], present ? "present" : "gone"));
      if (accepted < response.apply_cycle && present)
        fail($sformatf("%s, offset %0d: frame accepted before the delete, yet the station is present", name, offset));
      counters_take(name, 1, 1, 0, 0, learns, moves);
    end
    $display("  %s, offset %0d: frame accepted %0d cycles from the data word, station %s", name, offset,
             accepted - response.apply_cycle, present ? "present" : "gone");
    // a later frame from the station must not make a second copy
    void'(send_frame(4'd5, x[53:48], x[47:0], x[47:0]));
    void'(probe(x));
    drain(4);
    guard_end();
  endtask

  // A raw write of a new dynamic station into the way a learn of it would take, with one frame from the
  // station placed offset cycles from the data word. Either order leaves exactly one copy.
  task automatic raw_station_trial(int offset);
    key_t x;
    word_t written;
    word_t found;
    response_t response;
    host_request_t request;
    longint target;
    longint accepted;
    int race_id;
    int t;
    int b;
    int w;
    int learns;
    int moves;

    bg_stop();
    x = model.key_for(6'd5, spare_bucket_host(), spare_bucket_host());
    guard_key(x);
    t = (model.live_count(0, hash_a(x)) <= model.live_count(1, hash_b(x))) ? 0 : 1;
    b = (t == 0) ? hash_a(x) : hash_b(x);
    w = model.free_way(t, b);
    if (w < 0) begin
      fail($sformatf("bench limit: no free way in bucket %0d of table %0d for the raw write trial", b, t));
      guard_end();
      return;
    end
    written = make_entry(x, 4'd8, 1'b0);
    request = host_request(OP_WRITE);
    request.table_id = t;
    request.bucket = b;
    request.way = w;
    request.data = written;
    target = cyc + 560;
    request.target = target;
    for (int i = 0; i < 176; i++) begin
      if (i == 150)
        race_id = send_frame_allow(4'd5, x[53:48], {8'h01, 40'h0}, x[47:0], allow_miss(), target + offset);
      else
        void'(filler(x, target + offset - 3 * (150 - i)));
    end
    wait_cycle(target - 440);
    for (int k = 0; k < 2; k++) h_read(0, hash_a(x), 5, response);
    host_run(request, response);
    drain(4);
    resync_bucket(0, hash_a(x));
    resync_bucket(1, hash_b(x));
    wait_accepted(race_id, accepted);
    if (copies_of(x) != 1)
      fail($sformatf("raw write of a new station, offset %0d: station stored %0d times", offset, copies_of(x)));
    found = model.mt[t][b][w];
    if (found !== written && found !== make_entry(x, 4'd5, 1'b0))
      fail($sformatf("raw write of a new station, offset %0d: way %0d/%0d/%0d holds %h", offset, t, b, w, found));
    counters_take("raw write of a new station", 0, 1, 0, 1, learns, moves);
    $display("  raw write of a new station, offset %0d: frame accepted %0d cycles from the data word, way holds port %0d",
             offset, accepted - response.apply_cycle, found[57:54]);
    void'(send_frame(4'd5, x[53:48], x[47:0], x[47:0]));
    void'(probe(x));
    drain(4);
    guard_end();
  endtask

  // A host command in the write slots of full-rate frames from a known station to itself, so the command and
  // every frame take their answer from the frame just ahead of them.
  // kind 0: lookup of the station, which must find it.
  // kind 1: delete of an absent key, with INDEX left at the station's way from a read.
  task automatic carried_trial(int kind, int offset);
    key_t x;
    key_t absent;
    response_t response;
    host_request_t request;
    longint target;
    int ids [$];
    int t;
    int b;
    int w;
    string name;

    name = (kind == 0) ? "lookup of the station" : "delete of another key";
    bg_stop();
    x = model.key_for(6'd5, spare_bucket_host(), spare_bucket_host());
    guard_key(x);
    void'(learn(x, 4'd4));
    drain(30);
    void'(model.m_find(x, cyc, t, b, w));
    h_read(t, b, w, response);
    if (kind == 0) begin
      request = host_request(OP_LOOKUP);
      request.key = x;
    end else begin
      absent = model.key_for(6'd5, spare_bucket_host(), spare_bucket_host());
      request = host_request(OP_DELETE);
      request.key = absent;
    end
    target = cyc + 320;
    request.target = target;
    for (int i = 0; i < 48; i++)
      ids.push_back(send_frame_allow(4'd4, x[53:48], x[47:0], x[47:0], allow_hit(4'd4), target + offset - 72 + 3 * i));
    host_run(request, response);
    drain(4);
    if (kind == 0 && response.status[2] !== 1'b1)
      fail($sformatf("%s, offset %0d: lookup missed the station", name, offset));
    if (kind == 1 && response.status[2] !== 1'b0)
      fail($sformatf("%s, offset %0d: delete found an absent key", name, offset));
    // check that the frames kept the full rate around the command's data word
    for (int i = 1; i < ids.size(); i++)
      if (accept_cycle.exists(ids[i]) && accept_cycle.exists(ids[i - 1]) && accept_cycle[ids[i]] > target - 40
          && accept_cycle[ids[i]] < target + 40 && accept_cycle[ids[i]] - accept_cycle[ids[i - 1]] != 3)
        fail($sformatf("bench timing: %s, offset %0d: frames %0d cycles apart near the command", name, offset,
                       accept_cycle[ids[i]] - accept_cycle[ids[i - 1]]));
    $display("  %s, offset %0d: found %b", name, offset, response.status[2]);
    void'(probe(x));
    drain(4);
    guard_end();
  endtask

  // A raw write of a static entry of another key over a station's way, in the write slots of full-rate frames
  // from the station to itself. Every frame before the write hits, the first frame after it misses and learns
  // the station again, and every later frame hits. When no frame follows the write the station is gone.
  task automatic carried_write_trial(int t, int offset);
    key_t x;
    key_t y;
    word_t written;
    response_t response;
    host_request_t request;
    allow_t allow;
    longint target;
    longint accepted;
    int ids [$];
    int misses;
    int first_miss;
    int b;
    int w;
    int learns;
    int moves;

    bg_stop();
    x = model.key_for(6'd5, spare_bucket_host(), spare_bucket_host());
    guard_key(x);
    b = (t == 0) ? hash_a(x) : hash_b(x);
    w = model.free_way(t, b);
    if (w < 0) begin
      fail($sformatf("bench limit: no free way in bucket %0d of table %0d for the carried write trial", b, t));
      guard_end();
      return;
    end
    // place the station by index in the table under test
    h_write(t, b, w, make_entry(x, 4'd4, 1'b0), response);
    y = model.key_for(6'd5, (t == 0) ? b : spare_bucket_host(), (t == 1) ? b : spare_bucket_host());
    guard_key(y);
    written = make_entry(y, 4'd8, 1'b1);
    request = host_request(OP_WRITE);
    request.table_id = t;
    request.bucket = b;
    request.way = w;
    request.data = written;
    target = cyc + 320;
    request.target = target;
    allow = allow_hit(4'd4);
    allow.ok_miss = 1'b1;
    for (int i = 0; i < 48; i++)
      ids.push_back(send_frame_allow(4'd4, x[53:48], x[47:0], x[47:0], allow, target + offset - 72 + 3 * i));
    host_run(request, response);
    drain(4);

    // count the misses and find the station again
    misses = 0;
    first_miss = -1;
    foreach (ids[i]) begin
      if (!result_hit.exists(ids[i])) continue;
      if (!result_hit[ids[i]]) begin
        misses++;
        if (first_miss < 0) first_miss = i;
      end
    end
    resync_bucket(0, hash_a(x));
    resync_bucket(1, hash_b(x));
    if (model.mt[t][b][w] !== written)
      fail($sformatf("raw write over a carried station, table %0d, offset %0d: way %0d/%0d/%0d holds %h, the raw write gave %h",
                     t, offset, t, b, w, model.mt[t][b][w], written));
    if (misses > 1)
      fail($sformatf("raw write over a carried station, table %0d, offset %0d: %0d frames missed the station", t,
                     offset, misses));
    if (copies_of(x) != misses)
      fail($sformatf("raw write over a carried station, table %0d, offset %0d: %0d frames missed, station stored %0d times",
                     t, offset, misses, copies_of(x)));
    if (first_miss >= 0) begin
      wait_accepted(ids[first_miss], accepted);
      if (accepted < response.apply_cycle)
        fail($sformatf("raw write over a carried station, table %0d, offset %0d: frame accepted before the command missed",
                       t, offset));
    end
    counters_take("raw write over a carried station", misses, misses, 0, 0, learns, moves);
    $display("  raw write over a carried station, table %0d, offset %0d: %0d frame missed, %0d after the data word", t,
             offset, misses, (first_miss >= 0) ? accepted - response.apply_cycle : 0);
    void'(probe(x));
    void'(probe(y));
    drain(4);
    guard_end();
  endtask

  // Flush of one port and then of all ports, with way 5 of table A holding entries that must stay
  task automatic flush_way5_case();
    key_t kept_static;
    key_t kept_port;
    key_t cleared;
    key_t stations [$];
    response_t response;
    int buckets [3];

    for (int i = 0; i < 3; i++) buckets[i] = spare_bucket_host();
    kept_static = model.key_for(6'd4, buckets[0], spare_bucket_host());
    kept_port = model.key_for(6'd4, buckets[1], spare_bucket_host());
    cleared = model.key_for(6'd4, buckets[2], spare_bucket_host());
    h_write(0, buckets[0], 5, make_entry(kept_static, 4'd3, 1'b1), response);
    h_write(0, buckets[1], 5, make_entry(kept_port, 4'd2, 1'b0), response);
    h_write(0, buckets[2], 5, make_entry(cleared, 4'd3, 1'b0), response);
    stations = '{kept_static, kept_port, cleared};
    h_flush(4'd3, 1'b0, response);
    foreach (buckets[i]) h_read(0, buckets[i], 5, response);
    audit(stations);
    h_flush(4'd0, 1'b1, response);
    foreach (buckets[i]) h_read(0, buckets[i], 5, response);
    audit(stations);
  endtask

  task automatic answer_check(string name, response_t response);
    if (response.status[2] || response.status[3])
      fail($sformatf("%s: found %b full %b, expected 0 and 0", name, response.status[2], response.status[3]));
  endtask

  // READ, WRITE and FLUSH answer found 0 and full 0. Each follows a command that answered found 1 or full 1,
  // so a response left over from that command shows in STATUS.
  task automatic answer_cleared_case();
    key_t keys [$];
    response_t response;
    int bucket_a;
    int bucket_b;
    int spare;

    bucket_a = spare_bucket();
    bucket_b = spare_bucket();
    spare = spare_bucket();
    for (int i = 0; i < 13; i++) keys.push_back(model.key_for(6'd16, bucket_a, bucket_b));
    for (int i = 0; i < 12; i++) h_insert(keys[i], 4'd7, 1'b0, response);

    // WRITE after full and after found
    h_insert(keys[12], 4'd7, 1'b0, response);
    if (!response.status[3]) fail("answer cleared: INSERT into a full bucket pair did not report full");
    h_write(0, spare, 0, '0, response);
    answer_check("answer cleared: WRITE after an INSERT that reported full", response);
    h_lookup(keys[0], response);
    if (!response.status[2]) fail("answer cleared: LOOKUP of an inserted key did not report found");
    h_write(1, spare, 5, '0, response);
    answer_check("answer cleared: WRITE after a LOOKUP that reported found", response);

    // READ after found
    h_lookup(keys[1], response);
    h_read(0, bucket_a, 0, response);
    answer_check("answer cleared: READ after a LOOKUP that reported found", response);

    // FLUSH after full and after found
    h_insert(keys[12], 4'd7, 1'b0, response);
    if (!response.status[3]) fail("answer cleared: second INSERT into a full bucket pair did not report full");
    h_flush(4'd7, 1'b0, response);
    answer_check("answer cleared: FLUSH after an INSERT that reported full", response);
    h_insert(keys[0], 4'd7, 1'b0, response);
    h_lookup(keys[0], response);
    if (!response.status[2]) fail("answer cleared: LOOKUP of a key inserted after the flush did not report found");
    h_flush(4'd7, 1'b0, response);
    answer_check("answer cleared: FLUSH after a LOOKUP that reported found", response);
    audit(keys);
  endtask

  // SETTINGS_WRITE, SETTINGS_READ, COUNTERS and the unused codes 0 and 10 to 15 answer found 0, full 0 and RESULT 0,
  // and SETTINGS_WRITE and the unused codes DATA 0. Each of them follows a LOOKUP that answered found 1, an INSERT
  // that answered full 1 and a READ whose RESULT names table B, way 5 and a bucket other than 0, so a response left
  // over from that command shows in STATUS, RESULT or DATA.
  task automatic answer_zero_check(string name, response_t response, bit data_zero);
    if (response.status[2] || response.status[3] || response.result !== 16'h0000)
      fail($sformatf("%s: found %b full %b RESULT %h, expected 0, 0 and 0000", name, response.status[2],
                     response.status[3], response.result));
    if (data_zero && response.data !== '0)
      fail($sformatf("%s: DATA %h, expected 0", name, response.data));
  endtask

  task automatic answer_zero_run(int op, string after);
    response_t response;
    string name;
    case (op)
      OP_SETTINGS_WRITE: name = "SETTINGS_WRITE";
      OP_SETTINGS_READ: name = "SETTINGS_READ";
      OP_COUNTERS: name = "COUNTERS";
      default: name = $sformatf("code %0d", op);
    endcase
    case (op)
      OP_SETTINGS_WRITE: h_settings(model.m_learn_en, model.m_age_enable, model.m_age_period, response);
      OP_SETTINGS_READ: begin
        h_plain(OP_SETTINGS_READ, response);
        settings_data_check(response);
      end
      OP_COUNTERS: begin
        model.m_purge_all(cyc);
        h_plain(OP_COUNTERS, response);
        counters_data_check(response);
      end
      default: h_plain(op, response);
    endcase
    answer_zero_check($sformatf("answer zero: %s after %s", name, after), response,
                      op == OP_SETTINGS_WRITE || op == 0 || op >= 10);
  endtask

  task automatic answer_zero_case();
    key_t keys [$];
    response_t response;
    int ops [$];
    int bucket_a;
    int bucket_b;

    do bucket_a = spare_bucket(); while (bucket_a == 0);
    do bucket_b = spare_bucket(); while (bucket_b == 0);
    for (int i = 0; i < 13; i++) keys.push_back(model.key_for(6'd17, bucket_a, bucket_b));
    for (int i = 0; i < 12; i++) h_insert(keys[i], 4'd7, 1'b0, response);
    ops = '{OP_SETTINGS_WRITE, OP_SETTINGS_READ, OP_COUNTERS, 0, 10, 11, 12, 13, 14, 15};
    foreach (ops[i]) begin
      h_lookup(keys[i], response);
      if (!response.status[2] || response.result === 16'h0000)
        fail($sformatf("answer zero: LOOKUP of an inserted key answered found %b RESULT %h", response.status[2],
                       response.result));
      answer_zero_run(ops[i], "a LOOKUP that reported found");
      h_insert(keys[12], 4'd7, 1'b0, response);
      if (!response.status[3]) fail("answer zero: INSERT into a full bucket pair did not report full");
      answer_zero_run(ops[i], "an INSERT that reported full");
      h_read(1, bucket_b, 5, response);
      if (response.status[2] || response.status[3] || response.result[8:0] === 9'h000)
        fail($sformatf("answer zero: READ answered found %b full %b RESULT %h", response.status[2],
                       response.status[3], response.result));
      answer_zero_run(ops[i], "a READ whose RESULT is not 0");
    end
    audit(keys);
  endtask

  int host_bucket_next = 40;

  // Buckets 40 to 511 in turn, away from the small indexes the flush trials use
  function automatic int spare_bucket_host();
    host_bucket_next = (host_bucket_next >= 511) ? 40 : host_bucket_next + 1;
    return host_bucket_next;
  endfunction

  // Review case 4: flush while a learn and a move to the flushed port wait in the queue
  task automatic flush_trial(bit flush_all, int lead);
    key_t mover;
    key_t fresh;
    key_t port6 [$];
    key_t checked [$];
    response_t response;
    longint target;
    int ids [$];
    longint accepted;
    host_request_t request;
    longint at;

    bg_stop();
    drain(4);
    mover = model.key_for(6'd2, (lead % 2 == 0) ? 0 : rnd_range(8, 511), (lead % 2 == 0) ? rnd_range(8, 511) : 0);
    fresh = model.key_for(6'd2, (lead % 2 == 1) ? 0 : rnd_range(8, 511), (lead % 2 == 1) ? rnd_range(8, 511) : 0);
    void'(learn(mover, 4'd1));
    for (int i = 0; i < 4; i++) begin
      port6.push_back(model.key_for(6'd2, rnd_range(0, 3), rnd_range(0, 3)));
      void'(learn(port6[i], 4'd6));
    end
    drain(10);
    request = host_request(OP_FLUSH);
    request.port = 4'd3;
    request.flush_all = flush_all;
    target = cyc + 900;
    request.target = target;
    for (int i = 0; i < 290; i++) begin
      at = target - lead - 1 - 3 * (240 - i);
      if (i == 239) ids.push_back(send_frame(4'd3, 6'd2, port6[0][47:0], fresh[47:0], at));
      else if (i == 240) ids.push_back(send_frame(4'd3, 6'd2, port6[1][47:0], mover[47:0], at));
      else if (i < 240) void'(filler(fresh, at, 1'b1));
      else void'(filler(fresh, at, !flush_all));
    end
    wait_cycle(target - 710);
    for (int k = 0; k < 4; k++) h_read(1, hash_b(fresh), 5, response);
    host_run(request, response);
    foreach (ids[i]) begin
      wait_accepted(ids[i], accepted);
      if (accepted >= response.apply_cycle) fail("bench timing: flush race frame accepted after the command write");
    end
    drain(4);
    checked = port6;
    checked.push_back(mover);
    checked.push_back(fresh);
    audit(checked);
  endtask

  // DR-8: learn enables changed while traffic runs
  task automatic settings_trial();
    logic [9:0] old_mask;
    logic [9:0] new_mask;
    key_t racing [$];
    logic [3:0] racing_port [$];
    response_t response;
    int changed [$];
    int t;
    int b;
    int w;
    longint target;
    host_request_t request;
    int flip;

    old_mask = model.m_learn_en;
    new_mask = old_mask;
    for (int i = 0; i < 3; i++) begin
      flip = rnd_range(0, 9);
      new_mask[flip] = ~new_mask[flip];
    end
    if (new_mask == old_mask) new_mask[0] ^= 1'b1;
    for (int p = 0; p < 10; p++) if (new_mask[p] != old_mask[p]) changed.push_back(p);
    g_ports = old_mask ^ new_mask;
    for (int i = 0; i < 4; i++) begin
      racing.push_back({6'(rnd_range(0, 3)), rnd_mac()});
      racing_port.push_back(4'(changed[i % changed.size()]));
      guard_key(racing[i]);
    end
    guard_begin();
    request = host_request(OP_SETTINGS_WRITE);
    request.learn = new_mask;
    request.age_enable = model.m_age_enable;
    request.period = model.m_age_period;
    target = cyc + 150;
    request.target = target;
    foreach (racing[i])
      void'(send_frame_allow(racing_port[i], racing[i][53:48], {8'h01, 40'h0}, racing[i][47:0], allow_miss(),
                             target - 8 + 6 * i));
    host_run(request, response);
    drain(4);
    foreach (racing[i]) begin
      h_lookup_raw(racing[i], response);
      if (response.status[2]) begin
        if (response.data !== make_entry(racing[i], racing_port[i], 1'b0))
          fail($sformatf("DR-8: station learned across a settings change reads %h", response.data));
        if (!model.m_place(racing[i], racing_port[i], 1'b0, cyc, cyc, t, b, w))
          fail("DR-8: station found where the model has no room");
        else if (response.result[12:0] !== place_of(t, b, w))
          fail($sformatf("DR-8: station placed at %h, model %h", response.result[12:0], place_of(t, b, w)));
        model.m_cnt_learn++;
      end
    end
    $display("  learn enables %h -> %h under traffic", old_mask, new_mask);
    guard_end();
    h_settings_check();
  endtask

  task automatic test_host();
    response_t response;
    string names [7];
    int case2_delays [$];

    case2_delays = '{0, 2, 4, 5, 6, 7, 8, 9, 10, 12, 14, 20, 40, 80};
    names = '{"insert racing a learn", "delete racing a move", "insert racing a move", "delete racing a learn",
              "insert racing a learn in its buckets", "raw write racing a move", "lookup racing a learn"};
    step("host: background traffic");
    bg_mode = 0;
    bg_rate = 60;
    bg_learn_pct = 8;
    filler_setup();
    bg_on = 1;
    core_cycles(1500);

    step("case DR-4: host commands racing pending learns and moves");
    for (int kind = 0; kind < 7; kind++) begin
      $display("  %s", names[kind]);
      for (int lead = 0; lead < 6; lead++) race_trial(kind, lead);
    end

    step("case review-2: raw write with a move taken after it");
    foreach (case2_delays[i]) window_write_trial(case2_delays[i]);

    step("case model-raw-write-waits-resolution: move frame just ahead of a raw write of its way, full rate");
    for (int offset = -4; offset <= 6; offset++) window_trial(0, offset);

    step("case model-host-hold-until-freed: move frame just behind a raw write of its way, full rate");
    for (int offset = 7; offset <= 14; offset++) window_trial(0, offset);

    step("case model-host-hold-carried: refresh and move frames around a raw write of their way, full rate");
    for (int offset = 4; offset <= 12; offset++) window_trial(1, offset);

    step("case model-host-delete-ahead-of-learn: delete just behind the learn of its key, full rate");
    for (int offset = -4; offset <= 12; offset += 2) window_trial(2, offset);

    step("case carried-host-answer: lookup of a station and delete of another key between its full-rate frames");
    for (int offset = 0; offset < 2; offset++) begin
      carried_trial(0, offset);
      carried_trial(1, offset);
    end

    step("case carried-raw-write: raw write of a station's way between its full-rate frames to itself, each table");
    for (int offset = 0; offset < 3; offset++) begin
      carried_write_trial(0, offset);
      carried_write_trial(1, offset);
    end

    step("case raw-write-new-station: frame from a new station around the raw write of its way, full rate");
    for (int offset = 4; offset <= 14; offset++) raw_station_trial(offset);

    step("case review-4 and case model-flush-against-unresolved-source: flush with a learn and a move queued");
    for (int lead = 0; lead < 4; lead++) flush_trial(1'b0, lead);
    for (int lead = 0; lead < 2; lead++) flush_trial(1'b1, lead);
    bg_on = 1;

    step("case DR-8: learn enables changed under traffic");
    bg_rate = 100;
    for (int round = 0; round < 6; round++) settings_trial();
    h_settings(10'h3FF, 1'b1, DEFAULT_PERIOD, response);

    step("host: flush of one port under traffic");
    guard_flush(5, 0);
    guard_begin();
    h_flush(4'd5, 1'b0, response);
    guard_end();

    step("host: audit");
    bg_stop();
    drain();
    audit(known[0:499]);
    audit(known[known.size() - 1500:known.size() - 1]);
    h_counters_check();
    for (int i = 0; i < 3; i++) begin
      check_bucket(0, rnd_range(0, 511));
      check_bucket(1, rnd_range(0, 511));
    end

    step("case flush-way-5: static and other-port entries in way 5 of table A survive a flush");
    flush_way5_case();
    h_counters_check();

    step("case answer-cleared: READ, WRITE and FLUSH after commands that reported found or full");
    answer_cleared_case();
    h_counters_check();

    step("case answer-zero: settings, counters and unused codes after found, full or a RESULT other than 0");
    answer_zero_case();
    h_counters_check();
  endtask

  // Aging with a short period (DR-3, DR-5, review case 1, bounds)

  // sweep step and length for the period in use
  longint STEP = 8;
  longint SWEEP = 512 * 8;
  longint sweep_base = 0;
  int     sweep_bucket = 0;

  // First sweep read of a bucket after a cycle, from the calibration
  function automatic longint visit_after(int bucket, longint after);
    longint visit;
    visit = sweep_base + STEP * ((bucket - sweep_bucket + 512) % 512);
    if (visit <= after) visit += ((after - visit) / SWEEP + 1) * SWEEP;
    else visit -= ((visit - after - 1) / SWEEP) * SWEEP;
    return visit;
  endfunction

  longint CASE1_LEARN = 5600;

  function automatic int bucket_at(longint when);
    return int'(((sweep_bucket + (when - sweep_base) / STEP) % 512 + 512) % 512);
  endfunction

  // Core cycle of the data word of a command written at the first ring slot at or after target
  function automatic longint ring_data_cycle(longint target);
    longint slot;
    slot = longint'($ceil((core_period_ns * (target - 1) + core_period_ns / 2.0 - ring_phase_ns) / ring_period_ns));
    if (slot < 1) slot = 1;
    while (cycle_at(ring_phase_ns + ring_period_ns * slot) < target) slot++;
    while (slot > 1 && cycle_at(ring_phase_ns + ring_period_ns * (slot - 1)) >= target) slot--;
    return cycle_at(ring_phase_ns + ring_period_ns * slot);
  endfunction

  // Unused, empty bucket index for trial keys
  bit bucket_taken [512];

  function automatic bit bucket_free(int bucket);
    if (bucket_taken[bucket]) return 0;
    return model.live_count(0, bucket) == 0 && model.live_count(1, bucket) == 0;
  endfunction

  function automatic int spare_bucket();
    int bucket;
    for (int tries = 0; tries < 2000; tries++) begin
      bucket = rnd_range(0, 447);
      if (bucket_free(bucket)) begin
        bucket_taken[bucket] = 1;
        return bucket;
      end
    end
    fail("no spare bucket left");
    return 0;
  endfunction

  // Raw writes of static entries into way 0 of buckets whose station in way 2 expires at the sweep read that the
  // write meets. Only the written way is left out of the expiry, so each station is gone by its bound.
  task automatic swept_other_way_case();
    key_t station [$];
    key_t written [$];
    int buckets [$];
    longint done [$];
    longint visit [$];
    longint target [$];
    int order [$];
    response_t response;
    host_request_t request;
    longint start;
    longint visit1;
    longint achieved;
    int bucket;
    int lead;
    bit planned;

    // plan each bucket so that its first sweep read comes well after the station's write
    // The search may take a whole turn, because buckets 448 to 511 hold the background stations, and it keeps
    // each write 400 cycles from the others, so that a bucket found past the turn does not take another's slot.
    start = cyc;
    bucket = bucket_at(start + 1200);
    for (int i = 0; i < 10; i++) begin
      lead = -20 + 2 * i;
      planned = 0;
      for (int tries = 0; tries < 512 && !planned; tries++) begin
        bucket = (bucket + 1) % 512;
        if (!bucket_free(bucket)) continue;
        visit1 = visit_after(bucket, start + 1200 + 150 * i);
        achieved = ring_data_cycle(visit1 + 2 * SWEEP + lead);
        planned = achieved == visit1 + 2 * SWEEP + lead;
        foreach (target[k]) if (achieved > target[k] - 400 && achieved < target[k] + 400) planned = 0;
      end
      if (!planned) begin
        fail($sformatf("bench plan: no bucket for swept-other-way trial %0d", i));
        continue;
      end
      bucket_taken[bucket] = 1;
      buckets.push_back(bucket);
      visit.push_back(visit1 + 2 * SWEEP);
      target.push_back(achieved);
      station.push_back(model.key_for(6'd2, bucket, spare_bucket()));
      written.push_back(model.key_for(6'd2, bucket, spare_bucket()));
      bucket = (bucket + 36) % 512;
    end
    // write each station into way 2 and expect it gone by its bound
    foreach (buckets[i]) begin
      h_write(0, buckets[i], 2, make_entry(station[i], 4'd5, 1'b0), response);
      done.push_back(response.done_cycle);
      if (visit[i] - 2 * SWEEP - response.done_cycle < 400)
        fail($sformatf("bench plan: swept-other-way trial %0d written %0d cycles before its first sweep read", i,
                       visit[i] - 2 * SWEEP - response.done_cycle));
      void'(send_frame_allow(4'd0, station[i][53:48], station[i][47:0], group_mac(), allow_miss(),
                             response.done_cycle + 3 * SWEEP + 220));
    end

    // write way 0 at each offset from the expiring read, in time order
    foreach (target[i]) order.push_back(i);
    order.sort() with (target[item]);
    foreach (order[k]) begin
      request = host_request(OP_WRITE);
      request.table_id = 0;
      request.bucket = buckets[order[k]];
      request.way = 0;
      request.data = make_entry(written[order[k]], 4'd8, 1'b1);
      request.target = target[order[k]];
      if (cyc > target[order[k]] - 100) begin
        fail($sformatf("bench timing: swept-other-way trial %0d missed its slot", order[k]));
        continue;
      end
      host_run(request, response);
      if (response.apply_cycle != target[order[k]])
        fail($sformatf("bench timing: swept-other-way write in cycle %0d, planned %0d", response.apply_cycle,
                       target[order[k]]));
    end
    wait_cycle(done[done.size() - 1] + 3 * SWEEP + 240);
    drain(4);
    foreach (written[i]) void'(probe(written[i]));
    drain(4);
    $display("  %0d stations gone by their bound, write offsets %0d to %0d from the expiring read", station.size(),
             target[0] - visit[0], target[target.size() - 1] - visit[visit.size() - 1]);
  endtask

  task automatic test_aging();
    key_t sentinel0;
    key_t sentinel1;
    key_t fixed;
    key_t trial_key [$];
    int trial_bucket [$];
    longint trial_hit [$];
    int trial_id [$];
    key_t set_b [$];
    key_t meet_key [3];
    key_t meet_other [3];
    key_t case_old [$];
    key_t case_new [$];
    longint at;
    bit case_insert [$];
    int case_frame [$];
    int lead;
    allow_t any_port;
    key_t churn;
    int case_bucket [$];
    longint case_target [$];
    longint case_visit [$];
    int case_phase [$];
    longint group_learn;
    int j;
    bit planned;
    key_t late [$];
    response_t response;
    int ids [$];
    longint miss_cycle;
    longint miss1;
    longint learn_start;
    longint visit1;
    longint visit3;
    longint hit_at;
    longint achieved;
    longint predicted;
    int bucket;
    int start_bucket;
    int offset;
    int n;
    int t;
    int b;
    int w;
    bit seen_miss;
    int offsets_seen [int];
    host_request_t request;

    for (int i = 0; i < 512; i++) bucket_taken[i] = 0;
    bucket_taken[100] = 1;
    bucket_taken[356] = 1;

    step("aging: sentinels and a static entry");
    sentinel0 = model.key_for(6'd0, 100, spare_bucket());
    sentinel1 = model.key_for(6'd0, 356, spare_bucket());
    fixed = model.key_for(6'd0, spare_bucket(), spare_bucket());
    void'(learn(sentinel0, 4'd1));
    void'(learn(sentinel1, 4'd2));
    drain(4);
    h_insert(fixed, 4'd6, 1'b1, response);

    step("aging: period 12 set under traffic");
    STEP = 12;
    SWEEP = 512 * STEP;
    CASE1_LEARN = SWEEP + 1500;
    guard_key(sentinel0);
    guard_key(sentinel1);
    guard_key(fixed);
    bg_mode = 3;
    bg_rate = 50;
    bg_learn_pct = 100;
    bg_on = 1;
    core_cycles(200);
    h_settings(10'h3FF, 1'b1, STEP, response);
    model.ag_hi = response.done_cycle;
    bg_stop();
    drain(4);
    h_settings_check();
    $display("  aging on between cycles %0d and %0d", model.ag_lo, model.ag_hi);

    step("aging: calibrate the sweep from the sentinel's expiry");
    wait_cycle(model.ag_lo + 2 * SWEEP - 60);
    miss_cycle = -1;
    while (miss_cycle < 0 && cyc < model.ag_hi + 3 * SWEEP + 800) begin
      ids.delete();
      for (int i = 0; i < 24; i++) ids.push_back(probe(sentinel0));
      drain(0);
      seen_miss = 0;
      foreach (ids[i]) begin
        if (!result_hit.exists(ids[i])) continue;
        if (!result_hit[ids[i]] && miss_cycle < 0) miss_cycle = accept_cycle[ids[i]];
        if (!result_hit[ids[i]]) seen_miss = 1;
        else if (seen_miss) fail("sentinel found again after a miss");
      end
    end
    if (miss_cycle < 0) begin
      fail($sformatf("sentinel learned before cycle %0d never expired", model.ag_lo));
      return;
    end
    $display("  sentinel in bucket 100 gone from cycle %0d (%0d cycles after aging started)", miss_cycle,
             miss_cycle - model.ag_lo);
    sweep_base = miss_cycle + 2;
    sweep_bucket = 100;
    void'(model.m_delete(sentinel0, cyc));
    ids.delete();
    ids.push_back(probe(sentinel1));
    drain(0);
    if (result_hit[ids[0]]) begin
      predicted = miss_cycle + 256 * STEP;
      wait_cycle(predicted - 40);
      ids.delete();
      for (int i = 0; i < 27; i++) ids.push_back(probe(sentinel1));
      drain(0);
      miss1 = -1;
      foreach (ids[i]) if (miss1 < 0 && !result_hit[ids[i]]) miss1 = accept_cycle[ids[i]];
      if (miss1 < 0 || miss1 < predicted - 6 || miss1 > predicted + 6)
        fail($sformatf("sentinel in bucket 356 gone from cycle %0d, the sweep order predicts %0d", miss1, predicted));
    end else if (miss_cycle - 256 * STEP < model.ag_lo + 2 * SWEEP - 20) begin
      fail("sentinel in bucket 356 expired before its third visit");
    end
    void'(model.m_delete(sentinel1, cyc));

    step("aging: plan DR-3, DR-5 and review case 1 trials");
    learn_start = cyc + 60;
    start_bucket = (sweep_bucket + int'(((learn_start + 300 - sweep_base) % SWEEP + SWEEP) % SWEEP / STEP) + 1) % 512;
    bucket = start_bucket;
    for (n = 0; n < 36; n++) begin
      while (!bucket_free(bucket)) bucket = (bucket + 1) % 512;
      bucket_taken[bucket] = 1;
      trial_bucket.push_back(bucket);
      trial_key.push_back(model.key_for(6'(n % 4), bucket, spare_bucket()));
      trial_id.push_back(learn(trial_key[n], 4'(1 + n % 8), learn_start + 3 * n));
      bucket = (bucket + 12) % 512;
    end
    for (int i = 0; i < 3; i++) begin
      meet_key[i] = trial_key[33 + i];
      meet_other[i] = model.key_for(6'd3, trial_bucket[33 + i], spare_bucket());
    end
    for (n = 0; n < 36; n++) begin
      visit1 = visit_after(trial_bucket[n], learn_start + 3 * n + 12);
      visit3 = visit1 + 2 * SWEEP;
      if (n < 33) begin
        offset = (n < 11) ? -12 + 2 * n : -12 + (n - 11);
        hit_at = visit3 + offset;
        trial_hit.push_back(hit_at);
        void'(send_frame(4'((n % 2 == 0) ? 1 + n % 8 : 9 - n % 8), trial_key[n][53:48], {8'h01, 40'h0},
                         trial_key[n][47:0], hit_at));
        void'(probe(trial_key[n], hit_at + 30));
        if (n >= 11) begin
          void'(probe(trial_key[n], hit_at + 2 * SWEEP - 30));
          void'(probe(trial_key[n], hit_at + 3 * SWEEP + 230));
        end
      end else begin
        // refresh the bucket at every third cycle across the sweep read, one phase per bucket
        for (int k = 0; k < 31; k++)
          void'(send_frame(4'(1 + n % 8), trial_key[n][53:48], {8'h01, 40'h0}, trial_key[n][47:0],
                           visit1 + SWEEP - 45 + (n - 33) + 3 * k));
        hit_at = visit1 + SWEEP - 45 + (n - 33) + 90;
        trial_hit.push_back(hit_at);
        void'(probe(trial_key[n], hit_at + 2 * SWEEP - 30));
        void'(probe(trial_key[n], hit_at + 3 * SWEEP + 230));
      end
    end

    // review case 1: raw writes of static entries timed around the expiring sweep read, in two groups
    // learned a sweep apart; each offset is tried in each of three phases of the write slots.
    // Two more groups, a sweep later each, insert the expiring station itself as static.
    for (int group = 0; group < 4; group++) begin
      group_learn = learn_start + CASE1_LEARN + group * SWEEP;
      bucket = (bucket_at(group_learn) + 6) % 512;
      for (int k = 0; k < 15; k++) begin
        // insert trials: three offsets of the command, three phases of the write slots, three frame positions
        j = (group < 2) ? 2 * k + group : (group - 2) * 14 + k;
        if (group >= 2 && (k == 14 || j >= 27)) continue;
        planned = 0;
        for (int tries = 0; tries < 150 && !planned; tries++) begin
          bucket = (bucket + 1) % 512;
          if (!bucket_free(bucket)) continue;
          visit1 = visit_after(bucket, group_learn + 3 * k + 12);
          if (visit1 - (group_learn + 3 * k) < 40) continue;
          visit3 = visit1 + 2 * SWEEP;
          lead = (group < 2) ? -8 + j / 3 : -13 + j % 3;
          achieved = ring_data_cycle(visit3 + lead);
          planned = achieved == visit3 + lead;
        end
        if (!planned || (bucket - bucket_at(group_learn) + 512) % 512 > 500)
          fail($sformatf("bench plan: no bucket for review case 1 trial %0d", j));
        bucket_taken[bucket] = 1;
        case_bucket.push_back(bucket);
        case_target.push_back(achieved);
        case_visit.push_back(visit3);
        case_phase.push_back((group < 2) ? j % 3 : (j / 3) % 3);
        case_insert.push_back(group >= 2);
        case_frame.push_back(8 + 3 * (j / 9));
        case_old.push_back(model.key_for(6'd1, bucket, spare_bucket()));
        case_new.push_back(model.key_for(6'd1, bucket, spare_bucket()));
        void'(learn(case_old[case_old.size() - 1], 4'd3, group_learn + 3 * k));
        bucket = (bucket + 20) % 512;
      end
    end

    step("case DR-5: a dynamic entry written beside each station refreshed across the sweep read");
    wait_cycle(learn_start + 3 * 36 + 30);
    for (int i = 0; i < 3; i++) begin
      h_write(0, trial_bucket[33 + i], 1, make_entry(meet_other[i], 4'd4, 1'b0), response);
      void'(probe(meet_other[i], response.apply_cycle + 2 * SWEEP - 40));
      void'(probe(meet_other[i], response.done_cycle + 3 * SWEEP + 260));
    end

    step("case DR-3: one copy after a source hit at each offset from the expiring read");
    wait_cycle(trial_hit[10] + 60);
    for (n = 0; n < 11; n++) begin
      h_delete(trial_key[n], response);
      h_lookup(trial_key[n], response);
    end

    step("case review-1 and case model-expiry-against-host-write: raw writes racing the expiry, full rate");
    any_port = allow_hit(4'd3);
    any_port.ok_mask[4] = 1'b1;
    any_port.ok_mask[8] = 1'b1;
    any_port.ok_miss = 1'b1;
    for (int i = 0; i < case_old.size(); i++) begin
      if (case_insert[i] && (i == 0 || !case_insert[i - 1]))
        step("case model-insert-over-live-expiry: the expiring station inserted as static, its frames at full rate");
      if (case_insert[i]) begin
        request = host_request(OP_INSERT);
        request.key = case_old[i];
        request.port = 4'd8;
        request.is_static = 1'b1;
        request.check = 0;
      end else begin
        void'(model.m_find(case_old[i], cyc, t, b, w));
        request = host_request(OP_WRITE);
        request.table_id = t;
        request.bucket = b;
        request.way = w;
        request.data = make_entry(case_new[i], 4'd8, 1'b1);
      end
      request.target = case_target[i];
      if (cyc > case_target[i] - 100) begin
        fail($sformatf("bench timing: review case 1 trial %0d missed its slot", i));
        continue;
      end
      // learning frames at full rate leave one write slot in three, so the write, the expiry and the learns
      // compete. An insert trial sends one frame of the station itself, just after the insert can issue, because a
      // second frame would carry the first one's entry instead of reading the table.
      for (int k = 0; k < 26; k++) begin
        at = case_target[i] - 30 + case_phase[i] + 3 * k;
        if (case_insert[i] && at >= case_target[i] + case_frame[i] && at < case_target[i] + case_frame[i] + 3) begin
          void'(send_frame_allow(4'd4, 6'd1, case_old[i][47:0], case_old[i][47:0], any_port, at));
        end else begin
          churn = model.key_for(6'd1, rnd_range(448, 511), rnd_range(448, 511));
          void'(send_frame(4'd0, 6'd1, rnd_mac(), churn[47:0], at));
        end
      end
      host_run(request, response);
      if (response.apply_cycle != case_target[i])
        fail($sformatf("bench timing: review case 1 write in cycle %0d, planned %0d", response.apply_cycle,
                       case_target[i]));
      offsets_seen[int'(response.apply_cycle - case_visit[i])]++;
      if (!case_insert[i]) begin
        void'(probe(case_new[i]));
        void'(probe(case_old[i]));
      end
    end
    $write("  write offsets from the expiring read (trials):");
    foreach (offsets_seen[o]) $write(" %0d (%0d)", o, offsets_seen[o]);
    $display("");

    step("aging: bounds after each hit");
    wait_cycle(trial_hit[32] + 3 * SWEEP + 300);
    drain(4);

    step("aging: static entries, raw-written and inserted statics still present");
    audit('{fixed});
    counters_take("insert over a live expiry", 0, 1000, 0, 1000, n, j);
    for (int j = 0; j < case_new.size(); j++) begin
      if (case_insert[j]) begin
        resync_bucket(0, hash_a(case_old[j]));
        resync_bucket(1, hash_b(case_old[j]));
        if (copies_of(case_old[j]) != 1 || !model.m_find(case_old[j], cyc, t, b, w)
            || model.mt[t][b][w] !== make_entry(case_old[j], 4'd8, 1'b1))
          fail($sformatf("insert over a live expiry, trial %0d: %0d copies of the station, way %0d/%0d/%0d holds %h",
                         j, copies_of(case_old[j]), t, b, w, model.mt[t][b][w]));
        $display("  insert trial %0d, data word %0d cycles from the sweep read, frames %0d after it: station in table %s",
                 j, case_target[j] - case_visit[j], case_frame[j], (t == 0) ? "A" : "B");
        void'(probe(case_old[j]));
        continue;
      end
      void'(model.m_find(case_new[j], cyc, t, b, w));
      h_read(t, b, w, response);
      if (response.data !== make_entry(case_new[j], 4'd8, 1'b1))
        fail($sformatf("review case 1: way %0d/%0d/%0d holds %h after the sweep", t, b, w, response.data));
      void'(probe(case_new[j]));
    end
    drain(4);

    step("case swept-other-way: raw write into a bucket while the sweep expires another way of it");
    swept_other_way_case();

    step("aging: turned off under traffic, entries then stay");
    for (int i = 0; i < 8; i++) begin
      late.push_back(model.key_for(6'd2, spare_bucket(), spare_bucket()));
      void'(learn(late[i], 4'd5));
    end
    drain(4);
    wait_cycle(cyc + 2 * SWEEP - 1200);
    bg_on = 1;
    h_settings(10'h3FF, 1'b0, STEP, response);
    model.ag_ohi = response.done_cycle;
    bg_stop();
    foreach (late[i]) void'(probe(late[i], cyc + 2 * SWEEP));
    drain(4);
    h_settings_check();
    h_counters_check();
  endtask

  // Queue full under sustained learning with host and aging writes (DR-6)

  task automatic test_queue();
    key_t old_keys [$];
    key_t burst_keys [$];
    key_t host_keys [$];
    key_t key;
    response_t response;
    longint old_start;
    longint burst_start;
    longint burst_accepted;
    int known_before;
    int kind;
    int bucket;
    int commands;
    int t;
    int b;
    int w;

    step("queue: aging period 8, stations in the lower half of both tables");
    h_settings(10'h3FF, 1'b1, 5, response);
    model.ag_hi = response.done_cycle;
    bg_mode = 4;
    bg_learn_pct = 100;
    bg_group_pct = 0;
    bg_rate = 100;
    known_before = known.size();
    old_start = cyc;
    bg_on = 1;
    core_cycles(3600);
    bg_stop();
    drain(4);
    for (int i = known_before; i < known.size(); i++) old_keys.push_back(known[i]);
    $display("  %0d stations learned from cycle %0d", old_keys.size(), old_start);
    // with half the buckets holding stations, each still ages within the stated bounds
    for (int i = 0; i < old_keys.size(); i += 8) begin
      if (!model.m_find(old_keys[i], cyc, t, b, w)) continue;
      void'(probe(old_keys[i], model.mlo[t][b][w] + 2 * SWEEP - 30));
      void'(probe(old_keys[i], model.mlo[t][b][w] + 3 * SWEEP + 230));
    end

    wait_cycle(old_start + 2 * SWEEP - 400);
    step("case DR-6: full-rate learning in the upper half while the old stations expire, with host writes");
    bg_mode = 1;
    bg_group_pct = 2;
    known_before = known.size();
    burst_start = cyc;
    burst_accepted = total_accepted;
    bg_on = 1;
    commands = 0;
    while (cyc < burst_start + 4500) begin
      kind = rnd_range(0, 5);
      case (kind)
        0: begin
          key = model.key_for(6'd1, rnd_range(0, 255), rnd_range(0, 255));
          guard_key(key);
          guard_begin();
          h_insert(key, 4'(rnd_range(0, 9)), 1'(rnd()), response);
          host_keys.push_back(key);
        end
        1: begin
          // pick a station with no probe waiting, since a probe accepted while the delete runs may find it or not
          do key = old_keys[rnd() % old_keys.size()]; while (frame_pending(key));
          guard_key(key);
          guard_begin();
          h_delete(key, response);
        end
        2: begin
          key = (host_keys.size() > 0 && rnd_range(0, 1)) ? host_keys[rnd() % host_keys.size()]
                                                          : old_keys[rnd() % old_keys.size()];
          guard_key(key);
          guard_begin();
          h_lookup(key, response);
        end
        3: begin
          key = model.key_for(6'd2, rnd_range(0, 255), rnd_range(0, 255));
          bucket = hash_a(key);
          if (!model.bucket_uncertain(0, bucket, cyc) && !g_bucket[0][bucket]
              && !frame_pending(model.mt[0][bucket][5][53:0])) begin
            guard_key(key);
            guard_begin();
            h_write(0, bucket, 5, make_entry(key, 4'd2, 1'b0), response);
            host_keys.push_back(key);
          end
        end
        4: begin
          guard_begin();
          h_read(rnd_range(0, 1), rnd_range(0, 255), rnd_range(0, 5), response);
        end
        default: begin
          h_plain(OP_COUNTERS, response);
        end
      endcase
      guard_end();
      commands++;
    end
    bg_stop();
    drain(4);
    for (int i = known_before; i < known.size(); i++) burst_keys.push_back(known[i]);
    $display("  %0d frames accepted in %0d cycles with %0d host commands (3 cycles a frame at full rate)",
             total_accepted - burst_accepted, cyc - burst_start, commands);

    step("queue: every station learned in the burst is found");
    audit(burst_keys);
    audit(host_keys);
    audit(old_keys[0:199]);
    h_counters_check();
    for (int i = 0; i < 4; i++) check_bucket(rnd_range(0, 1), rnd_range(256, 511));

    step("case expiry-write: raw writes over a station's way in each table while every sweep step expires two ways");
    expiry_write_case(16);
  endtask

  // The raw writes of case rotation-write while the sweep expires a station in each table at every step. Two
  // stations learned into each bucket index but the station's own, one in each table, expire in the third sweep
  // at period 8, so that the expiries take write slots and entries at the top of the queue as the writes run.
  task automatic expiry_write_case(int writes);
    response_t response;
    key_t station;
    int bucket_a;
    int bucket_b;
    longint aging_on;

    core_reset(2);
    wait_init();

    // Draw the station's bucket from index 32 on. The sweep's third visit of the first buckets comes before the
    // first frame refreshes the station, which then expires and is learned again, as aging allows.
    bucket_a = rnd_range(32, 255);
    bucket_b = rnd_range(256, 511);
    station = model.key_for(6'd13, bucket_a, bucket_b);

    // learn the expiring stations, the first of each pair into table A and the second into table B
    for (int i = 0; i < 512; i++) begin
      if (i == bucket_a || i == bucket_b) continue;
      for (int k = 0; k < 2; k++) void'(learn(model.key_for(6'd14, i, i), 4'(2 + k)));
    end
    drain(4);
    void'(learn(station, 4'd1));
    drain(30);
    h_settings(10'h3FF, 1'b1, 8, response);
    model.ag_hi = response.done_cycle;
    aging_on = response.apply_cycle;
    $display("  %0d stations learned, aging at period 8 from cycle %0d", 2 * 510, aging_on);

    // run the writes through the sweep that expires them
    wait_cycle(aging_on + 2 * 512 * 8);
    rotation_writes("expiry write", station, writes, 1'b0);
  endtask

  // Credit stalls and one credit fewer

  task automatic test_credits();
    key_t sa_key;
    key_t da_key;
    longint span;
    response_t response;

    step("credits: queue manager withholds credits under full traffic");
    bg_mode = 0;
    bg_learn_pct = 50;
    bg_rate = 100;
    bg_on = 1;
    for (int round = 0; round < 12; round++) begin
      core_cycles(rnd_range(50, 400));
      qm_hold = 1;
      core_cycles((round == 5) ? 3000 : rnd_range(1, 300));
      qm_hold = 0;
    end
    core_cycles(200);
    bg_stop();
    drain();
    audit(known[0:299]);
    h_counters_check();

    step("credits: one credit kept back by the queue manager");
    qm_keep_back = 1;
    core_reset(3);
    wait_init();
    accept_log.delete();
    accept_logging = 1;
    for (int i = 0; i < 1300; i++) begin
      sa_key = {6'(rnd_range(0, 3)), rnd_mac()};
      da_key = {sa_key[53:48], rnd_mac()};
      void'(send_frame(4'(rnd_range(0, 9)), da_key[53:48], da_key[47:0], sa_key[47:0]));
    end
    drain();
    accept_logging = 0;
    span = accept_log[1200] - accept_log[200];
    $display("FIGURE cycles_per_kframe_one_credit %0d", span);
    if (span <= 3300) fail($sformatf("rate did not fall with one credit: %0d cycles for 1000 frames", span));
    qm_keep_back = 0;
    h_counters_check();
  endtask

  // Parity errors injected by raw host writes

  longint spaced_next = 0;

  function automatic int spaced(logic [3:0] src, key_t da_key, key_t sa_key);
    if (spaced_next < cyc) spaced_next = cyc;
    spaced_next += 16;
    return send_frame(src, da_key[53:48], da_key[47:0], sa_key[47:0], spaced_next);
  endfunction

  // Look up a key without learning: the source comes from a port with learning off
  function automatic int spaced_probe(key_t key);
    return spaced(4'd12, key, {key[53:48], rnd_mac()});
  endfunction

  task automatic corrupt(int t, int b, int w, word_t flip);
    response_t response;
    h_write(t, b, w, model.mt[t][b][w] ^ flip, response);
  endtask

  // COUNTERS against frames whose two lookups each read a bad way and whose source moves

  // learns, moves and parity errors ahead of the next trial's frame
  int whole_base [3];

  // Move the ring edges shift_ns later against clk_core, with the ring idle
  task automatic ring_shift(real shift_ns);
    ring_shift_ns = shift_ns;
    while (ring_shift_ns != 0.0) @(posedge clk_ring);
    @(posedge clk_ring);
  endtask

  // One COUNTERS command whose header is sampled at the ring edge four cycles ahead, and one frame from the station to
  // itself accepted at clk_core edge offset, where edge 0 is the first after that header edge.
  task automatic counters_whole_trial(key_t station, logic [3:0] port, int offset, output bit counted,
                                      output bit split, output real gap_ns);
    host_request_t request;
    response_t response;
    realtime header_time;
    longint header_cycle;
    longint accepted;
    int id;
    int learns;
    int moves;
    int errors;
    string seen;
    string legal;

    // place the header edge and the frame
    @(posedge clk_ring);
    header_time = $realtime + 4 * ring_period_ns;
    header_cycle = cycle_at(header_time);
    gap_ns = header_time - core_period_ns * (header_cycle - 0.5);
    id = send_frame(port, station[53:48], station[47:0], station[47:0], header_cycle + offset);
    request = host_request(OP_COUNTERS);
    request.use_model = 0;
    request.target = cycle_at(header_time + ring_period_ns / 2.0);
    host_run(request, response);
    drain(4);

    // check the timing the trial asked for
    wait_accepted(id, accepted);
    if (response.apply_cycle != request.target)
      fail($sformatf("bench timing: counters-whole-frame, offset %0d: COMMAND data word in cycle %0d, not %0d", offset,
                     response.apply_cycle, request.target));
    if (accepted != header_cycle + offset)
      fail($sformatf("bench timing: counters-whole-frame, offset %0d: frame accepted in cycle %0d, not %0d", offset,
                     accepted, header_cycle + offset));

    // the frame's two errors and its move are all in the response or none of them
    learns = int'(16'(response.data[15:0] - 16'(whole_base[0])));
    moves = int'(16'(response.data[31:16] - 16'(whole_base[1])));
    errors = int'(16'(response.data[63:48] - 16'(whole_base[2])));
    counted = moves == 1 && errors == 2;
    split = learns != 0 || !counted && (moves != 0 || errors != 0);
    if (split) begin
      seen = $sformatf("learns %0d, moves %0d (%h) and parity errors %0d (%h)", response.data[15:0],
                       response.data[31:16], response.data[31:16], response.data[63:48], response.data[63:48]);
      legal = $sformatf("learns %0d with moves %0d and parity errors %0d, or %0d and %0d", 16'(whole_base[0]),
                        16'(whole_base[1] + 1), 16'(whole_base[2] + 2), 16'(whole_base[1]), 16'(whole_base[2]));
      fail($sformatf("counters-whole-frame, edge %0d from the header edge (%.1f ns after clk_core): %s, legal %s",
                     offset, gap_ns, seen, legal));
    end else if (offset < 0 && !counted) begin
      fail($sformatf("counters-whole-frame, frame accepted %0d edges before the header edge is not counted", -offset));
    end else if (accepted > response.done_cycle && counted) begin
      fail($sformatf("counters-whole-frame, frame at edge %0d accepted after STATUS showed done is counted", offset));
    end
    whole_base[1] += 1;
    whole_base[2] += 2;
  endtask

  task automatic counters_whole_case();
    key_t station;
    key_t other;
    response_t response;
    logic [3:0] port;
    int bucket_a;
    int bucket_b;
    int t;
    int b;
    int w;
    bit counted;
    bit split;
    real gap_ns;
    real shift_ns;
    string pattern;

    // bad way 5 in the station's bucket of table A, then learn the station beside it
    bucket_a = spare_bucket();
    bucket_b = spare_bucket();
    other = model.key_for(6'd7, bucket_a, bucket_b);
    h_write(0, bucket_a, 5, make_entry(other, 4'd9, 1'b0) ^ 64'h1000_0000_0000_0000, response);
    station = model.key_for(6'd7, bucket_a, bucket_b);
    void'(learn(station, 4'd1));
    drain(4);
    h_read(0, bucket_a, 5, response);
    if (!model.m_find(station, cyc, t, b, w) || parity_good(model.mt[0][bucket_a][5]))
      fail("bench limit: counters-whole-frame station not learned beside the bad way");
    h_plain(OP_COUNTERS, response);
    whole_base[0] = int'(response.data[15:0]);
    whole_base[1] = int'(response.data[31:16]);
    whole_base[2] = int'(response.data[63:48]);

    // every offset, with the header edge just after and then just before a clk_core edge
    port = 4'd2;
    for (int side = 0; side < 2; side++) begin
      if (side == 1) begin
        shift_ns = core_period_ns - 2.0 * gap_ns;
        if (shift_ns <= 0.0) shift_ns += core_period_ns;
        ring_shift(shift_ns);
      end
      pattern = "";
      for (int offset = -12; offset <= 30; offset++) begin
        counters_whole_trial(station, port, offset, counted, split, gap_ns);
        pattern = {pattern, split ? "x" : counted ? "+" : "-"};
        port = (port == 4'd2) ? 4'd1 : 4'd2;
      end
      $display("  header edge %.1f ns after clk_core, edges -12 to 30 in the response (+), not (-), split (x): %s",
               gap_ns, pattern);
    end

    // all frames counted once the ring is quiet
    h_plain(OP_COUNTERS, response);
    if (response.data[31:16] !== 16'(whole_base[1]) || response.data[63:48] !== 16'(whole_base[2])
        || response.data[15:0] !== 16'(whole_base[0]))
      fail($sformatf("counters-whole-frame after the trials: learns %0d, moves %0d, parity errors %0d, not %0d %0d %0d",
                     response.data[15:0], response.data[31:16], response.data[63:48], 16'(whole_base[0]),
                     16'(whole_base[1]), 16'(whole_base[2])));
    h_counters_check();
  endtask

  task automatic test_parity();
    key_t keys [$];
    key_t pool [$];
    key_t other;
    response_t response;
    int t;
    int b;
    int w;
    int bucket_a;
    int bucket_b;

    step("parity: a bad way is a miss and is learned over");
    for (int i = 0; i < 6; i++) begin
      keys.push_back({6'd1, rnd_mac()});
      void'(spaced(4'(i), {6'd1, rnd_mac()}, keys[i]));
    end
    drain(4);
    void'(model.m_find(keys[0], cyc, t, b, w));
    corrupt(t, b, w, 64'h1000_0000_0000_0000);
    void'(spaced_probe(keys[0]));
    void'(spaced(4'd0, {6'd1, rnd_mac()}, keys[0]));
    void'(spaced_probe(keys[0]));
    drain(4);
    check_bucket(0, hash_a(keys[0]));
    check_bucket(1, hash_b(keys[0]));
    h_counters_check();

    step("parity: a bad empty way beside a good entry");
    void'(model.m_find(keys[1], cyc, t, b, w));
    corrupt(t, b, (w + 1) % 6, 64'h2000_0000_0000_0000);
    void'(spaced_probe(keys[1]));
    void'(spaced(4'd7, keys[1], keys[1]));
    drain(4);
    h_counters_check();

    step("parity: lookup, insert and flush with bad ways");
    void'(model.m_find(keys[2], cyc, t, b, w));
    corrupt(t, b, w, 64'h4000_0000_0000_0000);
    h_lookup(keys[2], response);
    other = model.key_for(6'd1, hash_a(keys[2]), hash_b(keys[2]));
    h_insert(other, 4'd5, 1'b0, response);
    check_bucket(t, b);
    void'(model.m_find(keys[3], cyc, t, b, w));
    corrupt(t, b, w, 64'h0000_0000_0000_0001);
    h_flush(4'd0, 1'b1, response);
    h_read(t, b, w, response);
    void'(spaced_probe(keys[3]));
    void'(spaced_probe(other));
    drain(4);
    h_counters_check();

    step("parity: random corruption in one bucket pair");
    bucket_a = rnd_range(0, 511);
    bucket_b = rnd_range(0, 511);
    for (int i = 0; i < 8; i++) pool.push_back(model.key_for(6'd3, bucket_a, bucket_b));
    for (int i = 0; i < 4; i++) pool.push_back(model.key_for(6'd3, bucket_a, rnd_range(0, 511)));
    for (int round = 0; round < 30; round++) begin
      for (int i = 0; i < 6; i++) begin
        if (rnd_range(0, 2) == 0) void'(spaced_probe(pool[rnd() % pool.size()]));
        else void'(spaced(4'(rnd_range(0, 9)), pool[rnd() % pool.size()], pool[rnd() % pool.size()]));
      end
      drain(4);
      t = rnd_range(0, 1);
      b = (t == 0) ? bucket_a : bucket_b;
      w = rnd_range(0, 5);
      case (rnd_range(0, 3))
        0: corrupt(t, b, w, 64'h1 << rnd_range(0, 63));
        1: h_write(t, b, w, {16'(rnd()), 16'(rnd()), 32'(rnd())}, response);
        2: h_write(t, b, w, fix_parity(model.mt[t][b][w] ^ (64'h1 << rnd_range(54, 57))), response);
        default: h_delete(pool[rnd() % pool.size()], response);
      endcase
      if (round % 6 == 5) begin
        check_bucket(0, bucket_a);
        check_bucket(1, bucket_b);
        h_counters_check();
      end
    end
    audit_spaced(pool);
    h_counters_check();

    step("case aging-period-bit-20: period 2^20 + 8, stations stay for more than three sweeps of period 8");
    h_settings(10'h3FF, 1'b1, 64'h10_0008, response);
    model.ag_hi = response.done_cycle;
    h_settings_check();
    keys.delete();
    for (int i = 0; i < 12; i++) begin
      keys.push_back({6'd2, rnd_mac()});
      void'(spaced(4'(i % 10), {6'd2, rnd_mac()}, keys[i]));
    end
    drain(4);
    // a sweep stepping every 8 cycles would remove them by now
    core_cycles(3 * 512 * 8 + 400);
    audit_spaced(keys);
    h_counters_check();

    step("case counters-whole-frame: COUNTERS around a frame with two parity errors and a move, each edge near the header");
    counters_whole_case();
  endtask

  task automatic audit_spaced(key_t keys [$]);
    foreach (keys[i]) void'(spaced_probe(keys[i]));
    drain(4);
  endtask

  // Resets

  task automatic reset_both(int core_cycles_low, int ring_cycles_low, int ring_delay);
    fork
      core_reset(core_cycles_low);
      begin
        if (ring_delay > 0) core_cycles(ring_delay);
        ring_reset(ring_cycles_low);
      end
    join
  endtask

  task automatic after_reset_traffic(int cycles);
    bg_mode = 0;
    bg_rate = 100;
    bg_learn_pct = 60;
    bg_on = 1;
    core_cycles(cycles);
  endtask

  task automatic test_resets();
    response_t response;
    logic [15:0] value;
    int id;
    longint accepted;
    key_t sample [$];
    longint first_cycle;

    step("resets: random inputs before the first reset");
    random_inputs = 1;
    ring_manual = 1;
    clocks_run = 1;
    for (int i = 0; i < 16; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'(rnd());
      ring_in_data = 16'(rnd());
    end
    random_inputs = 0;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_manual = 0;

    step("case A5-ring-first-read: both resets at their minimum length, request and ring access right after");
    id = send_frame(4'd1, 6'd0, rnd_mac(), rnd_mac());
    reset_both(2, 2, 0);
    check_first_access(R_ID, {12'hFDB, NODE}, "ID in the first ring cycle after reset");
    wait_init();
    wait_accepted(id, accepted);
    if (accepted != init_ready_cycle) fail("request held through reset not taken in the first ready cycle");
    drain(4);
    h_settings_check();
    staged_write(R_KEY0, 16'h1111, 1);
    staged_write(R_INDEX, 16'h0123, 1);
    staged_write(R_ENTRY, 16'h0015, 1);

    step("resets: core reset alone in mid-traffic");
    after_reset_traffic(1500);
    h_settings(10'h2FF, 1'b1, DEFAULT_PERIOD, response);
    core_cycles(300);
    sample = known[0:39];
    fork
      core_reset(2);
      begin
        for (int i = 0; i < 6; i++) check_register(R_ID, {12'hFDB, NODE}, "ID during a core reset");
      end
    join
    check_register(R_ID, {12'hFDB, NODE}, "ID in the first ring cycle after a core reset");
    wait_init();
    core_cycles(100);
    bg_stop();
    drain(4);
    h_settings_check();
    h_counters_check();
    check_staged();
    audit(sample);

    step("case A5-core-first-cycle: request offered in the first cycle after the core reset ends");
    bg_stop();
    drain(4);
    sample = known[0:3];
    core_reset(2);
    first_cycle = cyc + 2;
    id = send_frame(4'd2, sample[0][53:48], sample[0][47:0], {sample[0][53:48] ^ 6'h01, sample[1][47:0]}, first_cycle);
    wait_init();
    wait_accepted(id, accepted);
    if (!present_cycle.exists(id) || present_cycle[id] != core_release_cycle + 2)
      fail("bench timing: request not offered in the first cycle after the core reset ended");
    if (accepted != init_ready_cycle)
      fail($sformatf("first request accepted in cycle %0d, req_ready rose in %0d", accepted, init_ready_cycle));
    void'(probe({sample[0][53:48] ^ 6'h01, sample[1][47:0]}));
    void'(probe(sample[0]));
    drain(4);
    $display("  offered in cycle %0d, accepted in cycle %0d, %0d cycles after the core reset pin rose", first_cycle,
             accepted, accepted - core_release_cycle);

    step("case A5-ring-first-read: STATUS read in the first ring cycle after a ring reset");
    ring_reset(2);
    reg_read(R_STATUS, value);
    if (ring_last_edge != 3) fail($sformatf("bench timing: first STATUS read at edge %0d", ring_last_edge));
    if (value[4:0] !== 5'b00001)
      fail($sformatf("STATUS %h in the first ring cycle after a ring reset, busy alone expected", value));
    reg_read(R_STATUS, value);
    if (value[4:0] !== 5'b00000) fail($sformatf("STATUS %h in the second access after a ring reset", value));
    check_register(R_KEY0, staged[R_KEY0], "KEY0 after words sent before the node ran");

    step("case A5-ring-first-write: write in the first ring cycle after a ring reset is dropped");
    ring_reset(2);
    reg_write(R_KEY0, ~staged[R_KEY0]);
    if (ring_last_edge != 3 || !ring_last_dropped)
      fail($sformatf("bench timing: first write at edge %0d", ring_last_edge));
    read_status(value);
    if (value[4] !== 1'b1 || value[0] !== 1'b0)
      fail($sformatf("STATUS %h after a write in the first ring cycle, locked-write alone expected", value));
    check_register(R_KEY0, staged[R_KEY0], "KEY0 after a write in the first ring cycle");
    ring_reset(3);
    ring_idle(3);
    staged_write(R_KEY0, ~staged[R_KEY0], 1);
    if (ring_last_edge != 4 || ring_last_dropped)
      fail($sformatf("bench timing: second write at edge %0d", ring_last_edge));
    read_status(value);
    if (value[4] !== 1'b0) fail($sformatf("STATUS %h after the first write that the node takes", value));
    check_register(R_KEY0, staged[R_KEY0], "KEY0 written in the second ring cycle");

    step("resets: ring reset alone in mid-traffic");
    after_reset_traffic(600);
    ring_reset(2);
    check_first_access(R_ID, {12'hFDB, NODE}, "ID in the first ring cycle after a ring reset");
    core_cycles(600);
    check_staged();
    h_lookup(known[known.size() - 1], response);
    // reset between the header and the data word of a write
    ring_manual = 1;
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = ring_header_of(NODE, 1'b1, R_KEY0);
    fork
      ring_reset(3);
      begin
        @(negedge clk_ring);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
    join
    ring_manual = 0;
    check_first_access(R_KEY0, staged[R_KEY0], "KEY0 in the first ring cycle after a reset inside a packet");
    bg_stop();
    drain(4);

    step("resets: both together and overlapping in mid-traffic");
    after_reset_traffic(400);
    reset_both(5, 3, 0);
    check_first_access(R_ID, {12'hFDB, NODE}, "ID after both resets");
    wait_init();
    core_cycles(400);
    reset_both(40, 2, 20);
    wait_init();
    core_cycles(300);
    fork
      ring_reset(12);
      begin
        core_cycles(10);
        core_reset(2);
      end
    join
    check_first_access(R_ID, {12'hFDB, NODE}, "ID after overlapping resets");
    wait_init();
    core_cycles(300);
    bg_stop();
    drain(4);
    h_settings_check();
    check_staged();

    step("resets: core reset during the init walk");
    core_reset(2);
    core_cycles(100);
    core_reset(2);
    wait_init();

    step("resets: core reset asserted between clock edges");
    after_reset_traffic(300);
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b0;
    #(core_period_ns * 2.6);
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    wait_init();
    core_cycles(500);
    bg_stop();
    drain(4);
    h_counters_check();
    audit(known[known.size() - 30:known.size() - 1]);
  endtask

  // Ring reset in each phase of the command handshake (DR-7), core reset with a command in flight

  // Ring reset a given time after the edge that takes a command write and raises the request
  task automatic ring_reset_after_request(int delay_ns);
    if (!command_written) @(command_write_seen);
    @(posedge clk_ring);
    #(delay_ns);
    rst_ring_n = 1'b0;
    repeat (2) @(posedge clk_ring);
    #1;
    rst_ring_n = 1'b1;
  endtask

  task automatic test_handshake();
    key_t port3 [$];
    key_t port0 [$];
    key_t key;
    key_t other;
    response_t response;
    logic [15:0] status;
    int hits;
    int outcome [$];
    int delays [$];
    int ids [$];
    key_t late_key;
    allow_t either;
    host_exp_t expected;
    longint released;
    int lag;
    key_t mixed;
    logic [15:0] value;
    word_t data;

    step("handshake: stations on ports 0 and 3");
    for (int i = 0; i < 20; i++) begin
      port3.push_back({6'd4, rnd_mac()});
      port0.push_back({6'd4, rnd_mac()});
      void'(learn(port3[i], 4'd3));
      void'(learn(port0[i], 4'd0));
    end
    drain(4);

    step("case DR-7 and case review-3: ring reset at each phase after an insert is written");
    delays = '{1, 4, 8, 12, 16, 22, 26, 33, 43, 61, 83, 101, 123, 161, 203, 283, 403};
    for (int offset = 0; offset < delays.size(); offset++) begin
      key = {6'd5, rnd_mac()};
      write_key(key);
      write_entry(4'd7, 1'b1, 1'b0);
      command_model = 0;
      command_op = OP_INSERT;
      command_written = 0;
      fork
        reg_write(R_COMMAND, 16'(OP_INSERT), 1'b1);
        ring_reset_after_request(delays[offset]);
      join
      check_first_access(R_ID, {12'hFDB, NODE}, "ID in the first ring cycle after a ring reset");
      wait_host_idle();
      command_model = 1;
      h_lookup_raw(key, response);
      if (response.status[2]) begin
        if (response.data !== make_entry(key, 4'd7, 1'b1))
          fail($sformatf("DR-7: insert cut by a ring reset %0d ns after the request stored %h", delays[offset],
                         response.data));
        expected = model.m_insert(key, 4'd7, 1'b1, cyc);
        if (response.result[12:0] !== expected.place)
          fail($sformatf("DR-7: insert placed at %h, model %h", response.result[12:0], expected.place));
      end
      outcome.push_back(response.status[2]);
      check_staged();
      h_lookup(port0[offset % 20], response);
      h_lookup(port3[offset % 20], response);
    end
    $write("  insert done per reset delay:");
    foreach (outcome[i]) $write(" %0dns:%0d", delays[i], outcome[i]);
    $display("");

    step("case DR-7: ring reset during a flush of port 3");
    either = allow_hit(4'd3);
    either.ok_miss = 1;
    delays = '{2, 10, 18, 30, 61, 203, 1003, 2403, 3603, 4003, 4203, 4403, 4703};
    outcome.delete();
    foreach (delays[k]) begin
      // stage an insert that is written as soon as the ring is back, while the core may still flush
      late_key = {6'd5, rnd_mac()};
      write_key(late_key);
      write_entry(4'd3, 1'b0, 1'b0);
      command_model = 0;
      command_op = OP_FLUSH;
      command_written = 0;
      fork
        reg_write(R_COMMAND, 16'(OP_FLUSH), 1'b1);
        ring_reset_after_request(delays[k]);
      join
      // the insert lands in the first, second or third ring cycle after the reset
      ring_idle(2 + k % 3);
      reg_write(R_COMMAND, 16'(OP_INSERT));
      wait_host_idle();
      read_status(status);
      command_model = 1;
      hits = 0;
      ids.delete();
      foreach (port3[i]) ids.push_back(send_frame_allow(4'd0, port3[i][53:48], port3[i][47:0], {8'h01, 40'h0},
                                                        either));
      drain(4);
      foreach (ids[i]) if (result_hit.exists(ids[i]) && result_hit[ids[i]]) hits++;
      if (hits != 0 && hits != port3.size())
        fail($sformatf("DR-7: flush cut by a ring reset %0d ns after the request left %0d of %0d stations", delays[k], hits,
                       port3.size()));
      if (hits == 0) void'(model.m_flush(4'd3, 1'b0, cyc));
      h_lookup_raw(late_key, response);
      if (status[1] && !response.status[2])
        fail($sformatf("DR-7: insert written just after a ring reset %0d ns into a flush reported done but never ran",
                       delays[k]));
      if (response.status[2]) begin
        if (response.data !== make_entry(late_key, 4'd3, 1'b0))
          fail($sformatf("DR-7: insert after a ring reset stored %h", response.data));
        void'(model.m_insert(late_key, 4'd3, 1'b0, cyc));
      end
      outcome.push_back(hits == 0);
      audit(port0);
      h_lookup(port0[k], response);
      foreach (port3[i]) void'(learn(port3[i], 4'd3));
      drain(4);
    end
    $write("  flush done per reset delay:");
    foreach (outcome[i]) $write(" %0dns:%0d", delays[i], outcome[i]);
    $display("");

    step("case review-5: core reset with an insert in flight, operands staged again meanwhile");
    for (int offset = 0; offset < 8; offset++) begin
      key = {6'd6, rnd_mac()};
      other = {6'd6, rnd_mac()};
      write_key(key);
      write_entry(4'd7, 1'b1, 1'b0);
      command_model = 0;
      command_op = OP_INSERT;
      command_written = 0;
      fork
        begin
          reg_write(R_COMMAND, 16'(OP_INSERT), 1'b1);
          reg_write(R_KEY0, other[15:0]);
          reg_write(R_KEY0 + 1, other[31:16]);
          reg_write(R_KEY0 + 2, other[47:32]);
        end
        begin
          if (!command_written) @(command_write_seen);
          @(posedge clk_ring);
          core_cycles(offset);
          core_reset(2);
        end
      join
      for (int polls = 0; polls < 2000; polls++) begin
        read_status(status);
        if (!status[0] && status[1]) break;
      end
      if (status[0] || !status[1]) fail("insert in flight at a core reset never completed");
      if (!status[4]) fail("STATUS.locked-write not set by operand writes during the command");
      if (!init_done_seen) fail("command completed before the init walk ended");
      void'(model.m_insert(key, 4'd7, 1'b1, cyc));
      command_model = 1;
      check_staged();
      h_lookup(key, response);
      h_lookup(other, response);
    end

    step("handshake: core reset in mid-flush and with a lookup in flight");
    write_entry(4'd0, 1'b0, 1'b1);
    command_model = 0;
    command_op = OP_FLUSH;
    reg_write(R_COMMAND, 16'(OP_FLUSH), 1'b1);
    core_cycles(200);
    core_reset(2);
    for (int polls = 0; polls < 3000; polls++) begin
      read_status(status);
      if (!status[0] && status[1]) break;
    end
    if (status[0] || !status[1]) fail("flush in flight at a core reset never completed");
    check_fixed_response("FLUSH repeated after a core reset", OP_FLUSH, status, 0, '0, 0, '0);
    command_model = 1;
    key = port0[0];
    write_key(key);
    command_model = 0;
    command_written = 0;
    fork
      reg_write(R_COMMAND, 16'(OP_LOOKUP), 1'b1);
      begin
        if (!command_written) @(command_write_seen);
        @(posedge clk_ring);
        core_reset(2);
      end
    join
    for (int polls = 0; polls < 2000; polls++) begin
      read_status(status);
      if (!status[0] && status[1]) break;
    end
    if (status[0] || !status[1] || status[2]) fail($sformatf("lookup repeated after a core reset: STATUS %h", status));
    data = '0;
    for (int i = 0; i < 4; i++) begin
      reg_read(R_DATA0 + 8'(i), value);
      data[16*i +: 16] = value;
    end
    check_fixed_response("LOOKUP repeated after a core reset", OP_LOOKUP, status, 1, data, 0, '0);
    command_model = 1;

    step("case model-ring-reset-during-request: ring reset while the init walk holds an insert request");
    for (int trial = 0; trial < 12; trial++) begin
      key = {6'd6, rnd_mac()};
      // draw a next key that differs from the old one in every written word, so that each mixed key is new
      do other = {6'd6, rnd_mac()};
      while (other[15:0] == key[15:0] || other[31:16] == key[31:16] || other[47:32] == key[47:32]);
      core_reset(2);
      released = cyc;
      write_key(key);
      write_entry(4'd7, 1'b1, 1'b0);
      command_model = 0;
      command_op = OP_INSERT;
      reg_write(R_COMMAND, 16'(OP_INSERT), 1'b1);
      // the init walk ends lag core cycles after the ring reset falls
      lag = 42 - 4 * trial;
      if (cyc > released + init_length - lag - 2) fail("bench timing: request raised too late in the init walk");
      wait_cycle(released + init_length - lag);
      ring_reset(2);
      ring_idle(3);
      for (int i = 0; i < 3; i++) reg_write(R_KEY0 + 8'(i), other[16*i +: 16]);
      wait_init();
      core_cycles(40);
      wait_host_idle();
      read_status(status);
      locked_expected = status[4];
      for (int i = 0; i < 4; i++) begin
        reg_read(R_KEY0 + 8'(i), value);
        staged[R_KEY0 + 8'(i)] = value;
        if (i < 3 && value !== other[16*i +: 16] && !status[4])
          fail($sformatf("KEY%0d write after a ring reset lost without STATUS.locked-write", i));
      end
      command_model = 1;
      h_lookup_raw(key, response);
      outcome.push_back(response.status[2]);
      if (response.status[2]) begin
        if (response.data !== make_entry(key, 4'd7, 1'b1))
          fail($sformatf("ring reset %0d cycles before the init walk ended: insert stored %h", lag, response.data));
        void'(model.m_insert(key, 4'd7, 1'b1, cyc));
      end
      for (int i = 0; i < 3; i++) begin
        mixed = key;
        mixed[16*i +: 16] = other[16*i +: 16];
        h_lookup_raw(mixed, response);
        if (response.status[2])
          fail($sformatf("ring reset %0d cycles before the init walk ended: key %h with a new half inserted", lag, mixed));
      end
      h_lookup_raw(other, response);
      if (response.status[2]) fail("ring reset during a request: the next key was inserted without a command");
    end
    $write("  old insert done per lag:");
    for (int trial = 0; trial < 12; trial++) $write(" %0d:%0d", 42 - 4 * trial, outcome[outcome.size() - 12 + trial]);
    $display("");

    step("case model-core-reset-ack-high and case model-response-no-reset: core reset around a settings read's acknowledge");
    h_settings(10'h2A5, 1'b0, 32'h0001_2345, response);
    outcome.delete();
    for (int delay = 0; delay < 26; delay++) begin
      command_model = 0;
      command_op = OP_SETTINGS_READ;
      command_written = 0;
      fork
        reg_write(R_COMMAND, 16'(OP_SETTINGS_READ), 1'b1);
        begin
          if (!command_written) @(command_write_seen);
          @(posedge clk_ring);
          core_cycles(delay);
          core_reset(2);
        end
      join
      for (int polls = 0; polls < 2000; polls++) begin
        read_status(status);
        if (!status[0] && status[1]) break;
      end
      if (status[0] || !status[1]) fail($sformatf("settings read cut by a core reset after %0d cycles never completed", delay));
      data = '0;
      for (int i = 0; i < 4; i++) begin
        reg_read(R_DATA0 + 8'(i), value);
        data[16*i +: 16] = value;
      end
      reg_read(R_RESULT, value);
      check_fixed_response($sformatf("settings read cut by a core reset after %0d cycles", delay), OP_SETTINGS_READ,
                           status, 1, data, 1, value);
      // the node must stay idle once it has taken the response
      for (int polls = 0; polls < 8; polls++) begin
        read_status(status);
        if (status[0]) fail($sformatf("core reset after %0d cycles: STATUS.busy %h with no command", delay, status));
      end
      if (data[9:0] == 10'h2A5 && data[16] == 1'b0 && data[63:32] == 32'h0001_2345) outcome.push_back(1);
      else if (data[9:0] == 10'h3FF && data[16] == 1'b1 && data[63:32] == 32'(DEFAULT_PERIOD)) outcome.push_back(2);
      else begin
        outcome.push_back(0);
        fail($sformatf("settings read cut by a core reset after %0d cycles returned %h", delay, data));
      end
      wait_init();
      command_model = 1;
      h_settings(10'h2A5, 1'b0, 32'h0001_2345, response);
    end
    $write("  response per core reset delay (1 before the reset, 2 repeated after it):");
    foreach (outcome[i]) $write(" %0d:%0d", i, outcome[i]);
    $display("");
    h_settings(10'h3FF, 1'b1, DEFAULT_PERIOD, response);

    step("handshake: both resets with a command in flight");
    key = {6'd7, rnd_mac()};
    write_key(key);
    write_entry(4'd2, 1'b0, 1'b0);
    command_model = 0;
    command_written = 0;
    fork
      reg_write(R_COMMAND, 16'(OP_INSERT), 1'b1);
      begin
        if (!command_written) @(command_write_seen);
        @(posedge clk_ring);
        reset_both(3, 2, 0);
      end
    join
    wait_init();
    wait_host_idle();
    command_model = 1;
    h_lookup(key, response);
    if (response.status[2]) fail("insert reached the table although both resets cut it before the core took it");
    h_insert(key, 4'd2, 1'b0, response);
    h_lookup(key, response);
    h_counters_check();
  endtask
