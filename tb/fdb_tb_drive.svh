// FDB testbench drivers and monitors

  localparam logic [3:0] NODE = 4'h1;
  localparam int CREDITS = 2;
  localparam int OUTQ_DEPTH = 4;
  localparam int LATENCY = 7;
  localparam longint DEFAULT_PERIOD = 29_296_875;

  fdb_model model = new;

  // Pure functions of the model

  function automatic int hash_a(key_t key);
    return fdb_model::hash_a(key);
  endfunction

  function automatic int hash_b(key_t key);
    return fdb_model::hash_b(key);
  endfunction

  function automatic bit is_live(word_t word);
    return fdb_model::is_live(word);
  endfunction

  function automatic bit parity_good(word_t word);
    return fdb_model::parity_good(word);
  endfunction

  function automatic word_t make_entry(key_t key, logic [3:0] port, bit is_static);
    return fdb_model::make_entry(key, port, is_static);
  endfunction

  function automatic word_t fix_parity(word_t word);
    return fdb_model::fix_parity(word);
  endfunction

  function automatic allow_t allow_hit(logic [3:0] port);
    return fdb_model::allow_hit(port);
  endfunction

  function automatic allow_t allow_miss();
    return fdb_model::allow_miss();
  endfunction

  function automatic logic [12:0] place_of(int t, int b, int w);
    return fdb_model::place_of(t, b, w);
  endfunction

  function automatic host_exp_t host_exp_none();
    return fdb_model::host_exp_none();
  endfunction

  localparam logic [7:0] R_ID = 8'h00;
  localparam logic [7:0] R_COMMAND = 8'h01;
  localparam logic [7:0] R_STATUS = 8'h02;
  localparam logic [7:0] R_KEY0 = 8'h04;
  localparam logic [7:0] R_INDEX = 8'h08;
  localparam logic [7:0] R_ENTRY = 8'h09;
  localparam logic [7:0] R_DATA0 = 8'h0C;
  localparam logic [7:0] R_LEARN = 8'h10;
  localparam logic [7:0] R_AGE_CTRL = 8'h11;
  localparam logic [7:0] R_AGE_PERIOD0 = 8'h12;
  localparam logic [7:0] R_AGE_PERIOD1 = 8'h13;
  localparam logic [7:0] R_RESULT = 8'h14;

  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_INSERT = 3;
  localparam int OP_DELETE = 4;
  localparam int OP_LOOKUP = 5;
  localparam int OP_FLUSH = 6;
  localparam int OP_SETTINGS_WRITE = 7;
  localparam int OP_SETTINGS_READ = 8;
  localparam int OP_COUNTERS = 9;

  // Errors and random numbers

  int n_errors = 0;
  int max_errors = 25;
  bit random_inputs = 0;
  longint watchdog_cycles = 400000;
  string test_name = "smoke";

  function automatic void fail(string message);
    n_errors++;
    $display("ERROR [core cycle %0d] %s: %s", cyc, test_name, message);
    if (n_errors >= max_errors) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int unsigned rnd();
    return fdb_rng::next();
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic logic [47:0] rnd_mac();
    logic [47:0] mac;
    mac = {16'(rnd()), 32'(rnd())};
    mac[40] = 1'b0;
    return mac;
  endfunction

  function automatic logic [47:0] group_mac();
    logic [47:0] mac;
    mac = {16'(rnd()), 32'(rnd())};
    mac[40] = 1'b1;
    return mac;
  endfunction

  // Ports

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [3:0]  req_src_port = '0;
  logic [5:0]  req_fid = '0;
  logic [47:0] req_da = '0;
  logic [47:0] req_sa = '0;
  logic [11:0] req_tag = '0;
  logic        res_valid;
  logic [11:0] res_tag;
  logic        res_hit;
  logic [3:0]  res_port;
  logic        res_credit = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_ring_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Clocks

  real core_period_ns = 8.0;
  real ring_period_ns = 40.0;
  real ring_phase_ns = 1.3;
  real ring_shift_ns = 0.0;
  bit  clocks_run = 1'b0;

  initial begin
    wait (clocks_run);
    forever begin
      #(core_period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    wait (clocks_run);
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
      // stretch one low half when a run moves the ring edges against clk_core
      if (!clk_ring && ring_shift_ns != 0.0) begin
        #(ring_shift_ns);
        ring_phase_ns += ring_shift_ns;
        ring_shift_ns = 0.0;
      end
    end
  end

  longint cyc = 0;
  longint rcyc = 0;

  always @(posedge clk_core) cyc <= cyc + 1;
  always @(posedge clk_ring) rcyc <= rcyc + 1;

  // Frames and expected results

  typedef struct {
    logic [3:0]  src;
    logic [5:0]  fid;
    logic [47:0] da;
    logic [47:0] sa;
    logic [11:0] tag;
    bit          tag_given;
    longint      not_before;
    bit          override;
    allow_t      allow;
    int          id;
    int          epoch;
    bit          background;
  } frame_t;

  typedef struct {
    logic [11:0] tag;
    longint      accepted;
    allow_t      allow;
    int          id;
    bit          uncontended;
    bit          background;
    key_t        da_key;
    bit          either;
  } expect_t;

  frame_t  frame_queue [$];
  frame_t  presented;
  bit      presenting = 0;
  longint  presented_since = 0;
  expect_t expect_queue [$];
  longint  accept_cycle [int];
  longint  present_cycle [int];
  longint  result_cycle [int];
  bit      result_hit [int];
  logic [3:0] result_port [int];
  int      next_id = 1;
  logic [11:0] next_tag = 12'h000;

  // driver counters since the last core reset
  longint  n_accepted = 0;
  longint  n_results = 0;
  longint  last_accept = -100;
  longint  last_progress = 0;
  longint  total_accepted = 0;
  longint  total_results = 0;

  // core reset and init tracking
  bit      core_reset_seen = 0;
  bit      core_in_reset = 0;
  longint  core_release_cycle = 0;
  bit      init_done_seen = 0;
  longint  init_ready_cycle = 0;
  int      n_core_resets = 0;
  longint  ready_low_after_accept [2];

  // command written and not yet seen done, which a core reset makes the core run again
  int      flight_op = 0;
  logic [15:0] flight_entry = '0;
  bit      repeat_open = 0;
  int      repeat_flushes = 0;
  int      repeat_stations = 0;
  int      repeat_hits = 0;
  int      repeat_misses = 0;

  // credit model and queue manager
  int      credit_count = CREDITS;
  bit      credit_prev1 = 0;
  bit      credit_prev2 = 0;
  longint  qm_due [$];
  bit      qm_hold = 0;
  bit      qm_keep_back = 0;
  bit      qm_kept = 0;

  // latency figures
  bit      latency_measure = 0;
  int      latency_max = 0;
  int      latency_min = 1000;
  int      latency_count = 0;
  int      latency_all_max = 0;

  // acceptance log for rate figures
  longint  accept_log [$];
  bit      accept_logging = 0;

  // background traffic
  bit      bg_on = 0;
  int      bg_rate = 100;
  int      bg_learn_pct = 50;
  int      bg_group_pct = 5;
  int      bg_mode = 0;
  logic [9:0] bg_ports = 10'h3FF;
  int      bg_fid_max = 3;
  key_t    bg_pool [$];
  key_t    known [$];
  bit      known_set [key_t];

  // guard for host commands racing background traffic
  int      g_epoch = 0;
  bit      g_key [key_t];
  bit      g_bucket [2][512];
  int      g_port = -1;
  bit      g_all = 0;
  logic [9:0] g_ports = '0;

  function automatic void note_known(key_t key);
    if (key[40]) return;
    if (known_set.exists(key)) return;
    known_set[key] = 1;
    known.push_back(key);
  endfunction

  function automatic int send_frame(logic [3:0] src, logic [5:0] fid, logic [47:0] da, logic [47:0] sa,
                                    longint not_before = 0);
    frame_t frame;
    frame.src = src;
    frame.fid = fid;
    frame.da = da;
    frame.sa = sa;
    frame.tag = '0;
    frame.tag_given = 0;
    frame.not_before = not_before;
    frame.override = 0;
    frame.allow = allow_miss();
    frame.id = next_id++;
    frame.epoch = g_epoch;
    frame.background = 0;
    queue_frame(frame);
    return frame.id;
  endfunction

  // Keep the frame queue in time order; a frame with no time goes behind every ready frame
  int last_queued = -1;

  function automatic void queue_frame(frame_t frame);
    int position;
    if (frame.not_before < cyc) frame.not_before = cyc;
    position = frame_queue.size();
    while (position > 0 && frame_queue[position - 1].not_before > frame.not_before) position--;
    frame_queue.insert(position, frame);
    last_queued = position;
  endfunction

  // Frame whose result is given by the test instead of the model
  function automatic int send_frame_allow(logic [3:0] src, logic [5:0] fid, logic [47:0] da, logic [47:0] sa,
                                          allow_t allow, longint not_before = 0);
    int id;
    id = send_frame(src, fid, da, sa, not_before);
    frame_queue[last_queued].override = 1;
    frame_queue[last_queued].allow = allow;
    return id;
  endfunction

  function automatic bit guard_hit_key(key_t key);
    int t;
    int b;
    int w;
    if (g_key.exists(key)) return 1;
    if (g_port >= 0 || g_all) begin
      if (model.m_find(key, cyc, t, b, w) && !model.mt[t][b][w][58] && (g_all || model.mt[t][b][w][57:54] == g_port)) return 1;
    end
    return 0;
  endfunction

  function automatic bit guard_hit_buckets(key_t key);
    int bucket [2];
    bucket[0] = hash_a(key);
    bucket[1] = hash_b(key);
    for (int t = 0; t < 2; t++) begin
      if (g_bucket[t][bucket[t]]) return 1;
      if (g_port >= 0) begin
        for (int w = 0; w < 6; w++)
          if (is_live(model.mt[t][bucket[t]][w]) && !model.mt[t][bucket[t]][w][58] && model.mt[t][bucket[t]][w][57:54] == g_port)
            return 1;
      end
    end
    return 0;
  endfunction

  function automatic key_t bg_new_key(logic [5:0] fid);
    case (bg_mode)
      1: return model.key_for(fid, rnd_range(256, 511), rnd_range(256, 511));
      3: return model.key_for(fid, rnd_range(448, 511), rnd_range(448, 511));
      4: return model.key_for(fid, rnd_range(0, 255), rnd_range(0, 255));
      2: return bg_pool[rnd() % bg_pool.size()];
      default: return {fid, rnd_mac()};
    endcase
  endfunction

  function automatic bit bg_make(output frame_t frame);
    logic [3:0] src;
    logic [5:0] fid;
    key_t da_key;
    key_t sa_key;
    bit ok;
    frame.tag = '0;
    frame.tag_given = 0;
    frame.not_before = 0;
    frame.override = 0;
    frame.allow = allow_miss();
    frame.id = next_id++;
    frame.epoch = g_epoch;
    frame.background = 1;
    // source port
    ok = 0;
    src = 0;
    for (int tries = 0; tries < 16 && !ok; tries++) begin
      src = 4'(rnd_range(0, 11));
      ok = (src >= 10) ? (g_ports == '0 || bg_mode == 2) : (bg_ports[src] && !g_ports[src]);
      if (g_port >= 0 && src == g_port) ok = 0;
      if (src >= 10 && bg_mode != 2) ok = 0;
    end
    if (!ok) return 0;
    fid = (bg_mode == 2) ? bg_pool[0][53:48] : 6'(rnd_range(0, bg_fid_max));
    // destination, whose FID the frame takes
    if (rnd_range(0, 99) < bg_group_pct) begin
      da_key = {fid, group_mac()};
    end else if (bg_mode == 2) begin
      da_key = bg_pool[rnd() % bg_pool.size()];
    end else if (known.size() > 0 && rnd_range(0, 99) < 85) begin
      da_key = known[rnd() % known.size()];
    end else begin
      da_key = {fid, rnd_mac()};
    end
    if (guard_hit_key(da_key)) da_key = {da_key[53:48], rnd_mac()};
    fid = da_key[53:48];
    // source
    sa_key = {fid, group_mac()};
    if (!g_all) begin
      for (int tries = 0; tries < 8; tries++) begin
        if (bg_mode == 2) begin
          sa_key = bg_pool[rnd() % bg_pool.size()];
        end else if (rnd_range(0, 99) < bg_learn_pct || known.size() == 0) begin
          sa_key = bg_new_key(fid);
        end else begin
          sa_key = known[rnd() % known.size()];
          for (int pick = 0; pick < 6 && sa_key[53:48] != fid; pick++) sa_key = known[rnd() % known.size()];
          if (sa_key[53:48] != fid) sa_key = {fid, group_mac()};
        end
        if (rnd_range(0, 99) < bg_group_pct) sa_key = {fid, group_mac()};
        if (sa_key[40]) break;
        if (!guard_hit_key(sa_key) && !guard_hit_buckets(sa_key)) break;
        sa_key = {fid, group_mac()};
      end
    end
    frame.src = src;
    frame.fid = fid;
    frame.da = da_key[47:0];
    frame.sa = sa_key[47:0];
    return 1;
  endfunction

  // Core-side driver, result checker and queue manager, once per clk_core cycle

  task automatic core_step();
    longint c;
    bit credit_now;
    expect_t head;
    allow_t allow;
    frame_t frame;
    c = cyc;

    // reset
    if (!rst_core_n) begin
      if (!core_in_reset) n_core_resets++;
      core_reset_seen = 1;
      core_in_reset = 1;
      if (req_ready !== 1'b0) fail("req_ready not low during core reset");
      if (res_valid !== 1'b0) fail("res_valid not low during core reset");
      expect_queue.delete();
      qm_due.delete();
      qm_kept = 0;
      credit_count = CREDITS;
      credit_prev1 = 0;
      credit_prev2 = 0;
      n_accepted = 0;
      n_results = 0;
      init_done_seen = 0;
      last_progress = c;
      res_credit = 1'b0;
      model.m_reset();
      if (flight_op == OP_FLUSH) begin
        if (!repeat_open) repeat_flushes++;
        repeat_open = 1;
        model.m_repeat_begin(flight_entry[3:0], flight_entry[5]);
      end
      if (!presenting && frame_queue.size() > 0 && frame_queue[0].not_before <= c) begin
        presented = frame_queue.pop_front();
        presenting = 1;
        presented_since = c;
        present_cycle[presented.id] = c;
        if (!presented.tag_given) begin
          presented.tag = next_tag;
          next_tag = next_tag + 12'(rnd_range(1, 7));
        end
      end
      req_valid = presenting;
      if (presenting) begin
        req_src_port = presented.src;
        req_fid = presented.fid;
        req_da = presented.da;
        req_sa = presented.sa;
        req_tag = presented.tag;
      end
      return;
    end
    if (!core_reset_seen) begin
      if (random_inputs) begin
        req_valid = 1'(rnd());
        req_src_port = 4'(rnd());
        req_fid = 6'(rnd());
        req_da = {16'(rnd()), 32'(rnd())};
        req_sa = {16'(rnd()), 32'(rnd())};
        req_tag = 12'(rnd());
        res_credit = 1'(rnd());
      end
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      core_release_cycle = c;
    end

    // init walk; the core's reset synchronizer releases two edges after the pin rose
    if (c == core_release_cycle + 2 && req_ready !== 1'b0) fail("req_ready high in the first cycle after a core reset");
    if (!init_done_seen) begin
      if (res_valid !== 1'b0) fail("res_valid during init walk");
      if (req_ready === 1'b1) begin
        init_done_seen = 1;
        init_ready_cycle = c;
        if (c - core_release_cycle < 512)
          fail($sformatf("req_ready rose %0d cycles after core reset release (init walk needs 512)",
                         c - core_release_cycle));
      end else begin
        last_progress = c;
      end
    end

    if ($isunknown(req_ready) || $isunknown(res_valid)) fail("req_ready or res_valid unknown");

    // credits returned two cycles ago are usable now
    if (credit_prev2) credit_count++;
    credit_prev2 = credit_prev1;

    // a result that meets no contention must leave in cycle 7
    if (expect_queue.size() > 0 && expect_queue[0].accepted + LATENCY == c) begin
      expect_queue[0].uncontended = credit_count > 0;
      if (credit_count > 0 && res_valid !== 1'b1)
        fail($sformatf("no result in cycle 7 for tag %h accepted in cycle %0d, credit held and no older result",
                       expect_queue[0].tag, expect_queue[0].accepted));
    end

    // results
    if (res_valid === 1'b1) begin
      if (credit_count <= 0) fail("result sent without a credit");
      credit_count--;
      if (expect_queue.size() == 0) begin
        fail($sformatf("result tag %h with no request outstanding", res_tag));
      end else begin
        head = expect_queue.pop_front();
        if (res_tag !== head.tag)
          fail($sformatf("result tag %h, expected %h (accepted cycle %0d)", res_tag, head.tag, head.accepted));
        if ($isunknown({res_hit, res_port}))
          fail($sformatf("tag %h: res_hit/res_port unknown", head.tag));
        else if (res_hit === 1'b0 && res_port !== 4'd0)
          fail($sformatf("tag %h: res_port %0d with res_hit low", head.tag, res_port));
        else if (res_hit === 1'b1 && !head.allow.ok_mask[res_port])
          fail($sformatf("tag %h (accepted cycle %0d, destination %h): hit port %0d, expected %s", head.tag,
                         head.accepted, head.da_key, res_port, allow_text(head.allow)));
        else if (res_hit === 1'b0 && !head.allow.ok_miss)
          fail($sformatf("tag %h (accepted cycle %0d, destination %h): miss, expected %s", head.tag,
                         head.accepted, head.da_key, allow_text(head.allow)));
        if (head.either) begin
          if (res_hit === 1'b1) repeat_hits++;
          else repeat_misses++;
        end
        result_hit[head.id] = res_hit;
        result_cycle[head.id] = c;
        result_port[head.id] = res_port;
        if (c - head.accepted < LATENCY)
          fail($sformatf("tag %h: result after %0d cycles, earlier than the pipeline allows", head.tag,
                         c - head.accepted));
        if (int'(c - head.accepted) > latency_all_max) latency_all_max = int'(c - head.accepted);
        if (latency_measure && head.uncontended) begin
          if (int'(c - head.accepted) > latency_max) latency_max = int'(c - head.accepted);
          if (int'(c - head.accepted) < latency_min) latency_min = int'(c - head.accepted);
          latency_count++;
        end
      end
      n_results++;
      total_results++;
      last_progress = c;
      if (qm_keep_back && !qm_kept) qm_kept = 1;
      else qm_due.push_back(c + 4);
    end
    if (expect_queue.size() == 0) last_progress = c;

    // queue manager returns credits
    credit_now = 0;
    if (!qm_hold && qm_due.size() > 0 && qm_due[0] <= c) begin
      void'(qm_due.pop_front());
      credit_now = 1;
    end
    res_credit = credit_now;
    credit_prev1 = credit_now;

    // req_ready stays low two cycles after an acceptance
    if (c == last_accept + 1 || c == last_accept + 2)
      if (req_ready !== 1'b0) fail($sformatf("req_ready high %0d cycles after an acceptance", c - last_accept));

    // present a request
    if (!presenting) begin
      if (frame_queue.size() > 0 && frame_queue[0].not_before <= c) begin
        presented = frame_queue.pop_front();
        presenting = 1;
        presented_since = c;
        present_cycle[presented.id] = c;
      end else if (bg_on && rnd_range(0, 99) < bg_rate) begin
        if (bg_make(frame)) begin
          presented = frame;
          presenting = 1;
          presented_since = c;
        end
      end
      if (presenting && !presented.tag_given) begin
        presented.tag = next_tag;
        next_tag = next_tag + 12'(rnd_range(1, 7));
      end
    end
    req_valid = presenting;
    req_src_port = presenting ? presented.src : 4'(rnd());
    req_fid = presenting ? presented.fid : 6'(rnd());
    req_da = presenting ? presented.da : {16'(rnd()), 32'(rnd())};
    req_sa = presenting ? presented.sa : {16'(rnd()), 32'(rnd())};
    req_tag = presenting ? presented.tag : 12'(rnd());

    // acceptance
    if (presenting && req_ready === 1'b1) begin
      if (!init_done_seen) fail("request accepted during init walk");
      if (c - last_accept < 3) fail($sformatf("acceptances %0d cycles apart", c - last_accept));
      if (n_accepted - n_results > OUTQ_DEPTH)
        fail($sformatf("request accepted with %0d results unsent", n_accepted - n_results));
      if (presented.override) begin
        allow = presented.allow;
        if (!presented.sa[40]) note_known({presented.fid, presented.sa});
      end else begin
        allow = model.m_frame(presented.src, presented.fid, presented.da, presented.sa, c);
        if (!presented.sa[40]) note_known({presented.fid, presented.sa});
      end
      head.tag = presented.tag;
      head.accepted = c;
      head.allow = allow;
      head.id = presented.id;
      head.uncontended = 0;
      head.background = presented.background;
      head.da_key = {presented.fid, presented.da};
      head.either = !presented.override && model.m_repeat_either;
      expect_queue.push_back(head);
      accept_cycle[presented.id] = c;
      if (accept_logging) accept_log.push_back(c);
      last_accept = c;
      n_accepted++;
      total_accepted++;
      presenting = 0;
    end

    // watchdogs
    if (expect_queue.size() > 0 && !qm_hold && c - last_progress > 4000) begin
      fail($sformatf("no result for 4000 cycles with %0d outstanding", expect_queue.size()));
      last_progress = c;
    end
    if (presenting && init_done_seen && c - presented_since > 20000) begin
      fail("request not accepted for 20000 cycles");
      presented_since = c;
    end
    if (c > watchdog_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string allow_text(allow_t allow);
    string text;
    text = allow.ok_miss ? "miss" : "";
    for (int p = 0; p < 16; p++)
      if (allow.ok_mask[p]) text = {text, (text.len() > 0) ? " or " : "", $sformatf("hit %0d", p)};
    return text;
  endfunction

  initial begin
    forever begin
      @(negedge clk_core);
      core_step();
    end
  end

  // Core-side tasks for the runs

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_cycle(longint target);
    while (cyc < target) @(negedge clk_core);
  endtask

  task automatic wait_accepted(int id, output longint cycle);
    longint start;
    start = cyc;
    while (!accept_cycle.exists(id)) begin
      @(negedge clk_core);
      if (cyc - start > 50000) begin
        fail($sformatf("frame %0d never accepted", id));
        cycle = -1;
        return;
      end
    end
    cycle = accept_cycle[id];
  endtask

  function automatic bit explicit_busy();
    if (frame_queue.size() > 0) return 1;
    if (presenting && (!presented.background || !bg_on)) return 1;
    foreach (expect_queue[i]) if (!expect_queue[i].background || !bg_on) return 1;
    return 0;
  endfunction

  // Wait until every test frame has its result
  task automatic drain(int extra = 20);
    longint start;
    start = cyc;
    while (explicit_busy()) begin
      @(negedge clk_core);
      if (cyc - start > 60000) begin
        fail($sformatf("drain timed out, %0d frames queued, %0d results outstanding", frame_queue.size(),
                       expect_queue.size()));
        return;
      end
    end
    core_cycles(extra);
  endtask

  task automatic wait_init();
    longint start;
    start = cyc;
    while (!init_done_seen) begin
      @(negedge clk_core);
      if (cyc - start > 5000) begin
        fail("req_ready never rose after core reset");
        return;
      end
    end
  endtask

  task automatic bg_stop();
    bg_on = 0;
    while (presenting && presented.background) @(negedge clk_core);
  endtask

  // Ring monitor: forwarding with one cycle of latency and the served flag

  // The node runs from the third rising clk_ring edge after the pin rises, when its reset synchronizer has
  // released; ring_edges counts the edges with the pin high and is 3 or more at an edge the node serves.
  int ring_edges = 0;
  int ring_last_edge = 0;
  bit ring_last_dropped = 0;
  bit locked_expected = 0;
  int n_ring_resets = 0;
  bit ring_framing_data = 0;
  logic [15:0] ring_header = '0;
  int ring_foreign_checked = 0;
  int ring_ignored_words = 0;

  initial begin
    bit in_valid;
    logic [15:0] in_data;
    bit active;
    bit expect_valid;
    logic [15:0] expect_data;
    bit expect_any;
    bit started;
    started = 0;
    forever begin
      @(posedge clk_ring);
      in_valid = ring_in_valid;
      in_data = ring_in_data;
      if (!rst_ring_n) begin
        if (ring_edges > 0 || !started) n_ring_resets++;
        ring_edges = 0;
        started = 1;
      end else if (ring_edges < 1000) begin
        ring_edges++;
      end
      active = started && ring_edges >= 3;
      @(negedge clk_ring);
      if (!started) continue;
      if (!rst_ring_n) active = 0;
      expect_any = 0;
      expect_valid = 0;
      expect_data = '0;
      if (!active) begin
        ring_framing_data = 0;
        if (in_valid && rst_ring_n) ring_ignored_words++;
      end else if (!in_valid) begin
        ring_framing_data = 0;
      end else if (!ring_framing_data) begin
        expect_valid = 1;
        expect_data = (in_data[15:12] == NODE && !in_data[10]) ? (in_data | 16'h0400) : in_data;
        ring_header = in_data;
        ring_framing_data = 1;
      end else begin
        expect_valid = 1;
        expect_data = in_data;
        expect_any = ring_header[15:12] == NODE && !ring_header[10] && !ring_header[11];
        if (ring_header[15:12] != NODE || ring_header[10]) ring_foreign_checked++;
        ring_framing_data = 0;
      end
      if (ring_out_valid !== expect_valid)
        fail($sformatf("ring cycle %0d (edge %0d after the ring reset pin rose): ring_out_valid %b, expected %b",
                       rcyc, ring_edges, ring_out_valid, expect_valid));
      else if (!expect_any && ring_out_data !== expect_data)
        fail($sformatf("ring cycle %0d (edge %0d after the ring reset pin rose): ring_out_data %h, expected %h",
                       rcyc, ring_edges, ring_out_data, expect_data));
      else if (expect_any && $isunknown(ring_out_data))
        fail($sformatf("ring cycle %0d: read data unknown", rcyc));
    end
  end

  // Ring packets, driven by one process from a queue of requests

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    bit          apply;
    int          ticket;
  } ring_request_t;

  ring_request_t ring_requests [$];
  logic [15:0]   ring_results [int];
  int            ring_header_edge [int];
  bit            ring_dropped [int];
  int            ring_issued = 0;
  int            ring_completed = 0;
  bit            ring_manual = 0;
  int            ring_junk_pattern = 0;
  event          ring_done;

  // Words before the node runs: random during the reset, then a write packet or a lone header for this node
  task automatic ring_junk();
    logic [15:0] header;
    header = {NODE, 1'b1, 1'b0, 2'b00, R_KEY0};
    if (!rst_ring_n) begin
      ring_in_valid = 1'(rnd());
      ring_in_data = 16'(rnd());
    end else if (ring_junk_pattern % 2 == 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = (ring_edges == 0) ? header : 16'(rnd());
    end else begin
      ring_in_valid = ring_edges == 1;
      ring_in_data = (ring_edges == 1) ? header : 16'h0000;
    end
  endtask

  initial begin
    int phase;
    bit was_reset;
    ring_request_t current;
    phase = 0;
    was_reset = 0;
    forever begin
      @(negedge clk_ring);
      if (ring_manual) begin
        if (phase != 0) begin
          ring_results[current.ticket] = 'x;
          ring_completed++;
          -> ring_done;
        end
        phase = 0;
        continue;
      end
      if (phase == 2) begin
        ring_results[current.ticket] = rst_ring_n ? ring_out_data : 'x;
        ring_completed++;
        -> ring_done;
        phase = 0;
      end
      if (!rst_ring_n || ring_edges < 2) begin
        // a reset cuts the packet in flight
        if (phase == 1) begin
          ring_results[current.ticket] = 'x;
          ring_dropped[current.ticket] = 1;
          ring_completed++;
          -> ring_done;
          phase = 0;
        end
        if (!rst_ring_n) begin
          locked_expected = 0;
          was_reset = 1;
          flight_op = 0;
        end
        if (was_reset) ring_junk();
        else begin
          ring_in_valid = 1'b0;
          ring_in_data = '0;
        end
        continue;
      end
      if (was_reset && ring_edges >= 2) begin
        was_reset = 0;
        ring_junk_pattern++;
      end
      if (phase == 1) begin
        ring_in_data = current.data;
        // staged and command writes are dropped until the node has seen the core's busy level low
        if (current.header[11] && ring_edges + 1 < 5) begin
          ring_dropped[current.ticket] = 1;
          if (current.header[7:0] == R_COMMAND || current.header[7:0] inside {[8'h04:8'h09], [8'h0C:8'h13]})
            locked_expected = 1;
        end else begin
          // note the command that a core reset would make the core run again
          if (current.header == ring_header_of(NODE, 1'b1, R_COMMAND)) begin
            flight_op = int'(current.data);
            flight_entry = staged[R_ENTRY];
          end
          if (current.apply) command_apply();
        end
        phase = 2;
      end else if (ring_requests.size() > 0) begin
        current = ring_requests.pop_front();
        ring_in_valid = 1'b1;
        ring_in_data = current.header;
        ring_header_edge[current.ticket] = ring_edges + 1;
        ring_dropped[current.ticket] = 0;
        phase = 1;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
    end
  end

  task automatic ring_packet(logic [15:0] header, logic [15:0] data, bit apply, output logic [15:0] read_data);
    ring_request_t request;
    request.header = header;
    request.data = data;
    request.apply = apply;
    request.ticket = ring_issued++;
    ring_requests.push_back(request);
    while (ring_completed <= request.ticket) @(ring_done);
    read_data = ring_results[request.ticket];
    ring_last_edge = ring_header_edge[request.ticket];
    ring_last_dropped = ring_dropped[request.ticket];
    ring_results.delete(request.ticket);
    ring_header_edge.delete(request.ticket);
    ring_dropped.delete(request.ticket);
  endtask

  function automatic logic [15:0] ring_header_of(logic [3:0] node, bit write, logic [7:0] address);
    return {node, write, 1'b0, 2'b00, address};
  endfunction

  task automatic reg_write(logic [7:0] address, logic [15:0] data, bit apply = 0);
    logic [15:0] ignored;
    ring_packet(ring_header_of(NODE, 1'b1, address), data, apply, ignored);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [15:0] data);
    ring_packet(ring_header_of(NODE, 1'b0, address), 16'(rnd()), 1'b0, data);
    if (address == R_STATUS && data[0] === 1'b0 && data[1] === 1'b1) command_seen_done();
  endtask

  task automatic ring_idle(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // Staged operand registers as last written

  logic [15:0] staged [8'h04:8'h13];
  bit          staged_known [8'h04:8'h13];

  task automatic staged_write(logic [7:0] address, logic [15:0] data, bit force_write = 0);
    if (!force_write && staged_known[address] && staged[address] == data) return;
    reg_write(address, data);
    if (ring_last_dropped) return;
    staged[address] = data;
    staged_known[address] = 1;
  endtask

  task automatic write_key(key_t key);
    staged_write(R_KEY0, key[15:0]);
    staged_write(R_KEY0 + 1, key[31:16]);
    staged_write(R_KEY0 + 2, key[47:32]);
    staged_write(R_KEY0 + 3, {10'h0, key[53:48]});
  endtask

  task automatic write_index(int t, int b, int w);
    staged_write(R_INDEX, {3'b000, 1'(t), 3'(w), 9'(b)});
  endtask

  task automatic write_entry(logic [3:0] port, bit is_static, bit flush_all);
    staged_write(R_ENTRY, {10'h0, flush_all, is_static, port});
  endtask

  task automatic write_data(word_t data);
    for (int i = 0; i < 4; i++) staged_write(R_DATA0 + 8'(i), data[16*i +: 16]);
  endtask

  // Host commands

  int        command_op = 0;
  host_exp_t command_expect;
  longint    command_apply_cycle = 0;
  bit        command_model = 1;
  key_t      command_key;
  logic [3:0] command_port;
  bit        command_static;
  bit        command_all;
  int        command_table;
  int        command_bucket;
  int        command_way;
  word_t     command_data;
  logic [9:0] command_learn;
  bit        command_age_enable;
  longint    command_period;
  int        command_timeout_polls = 6000;

  typedef struct {
    logic [15:0] status;
    word_t       data;
    logic [15:0] result;
    longint      apply_cycle;
    longint      done_cycle;
    bit          ok;
  } response_t;

  bit command_written = 0;
  event command_write_seen;

  function automatic void command_apply();
    longint now;
    now = cyc;
    command_written = 1;
    -> command_write_seen;
    command_apply_cycle = now;
    locked_expected = 0;
    command_expect = host_exp_none();
    if (!command_model) return;
    case (command_op)
      OP_READ: command_expect = model.m_read(command_table, command_bucket, command_way, now);
      OP_WRITE: command_expect = model.m_write(command_table, command_bucket, command_way, command_data, now);
      OP_INSERT: command_expect = model.m_insert(command_key, command_port, command_static, now);
      OP_DELETE: command_expect = model.m_delete(command_key, now);
      OP_LOOKUP: command_expect = model.m_lookup(command_key, now);
      OP_FLUSH: command_expect = model.m_flush(command_port, command_all, now);
      OP_SETTINGS_WRITE: model.m_settings(command_learn, command_age_enable, command_period, now);
      default: ;
    endcase
    if (command_op == OP_INSERT && command_expect.found != 1 && command_expect.full != 1)
      note_known(command_key);
  endfunction

  // Close the window of a repeated FLUSH once STATUS shows its completion
  function automatic void command_seen_done();
    string filter;
    flight_op = 0;
    if (!repeat_open) return;
    repeat_open = 0;
    repeat_stations += model.m_repeat_stations;
    filter = model.m_repeat_all ? "every port" : $sformatf("port %0d", model.m_repeat_port);
    $display("  FLUSH of %s repeated after a core reset, done by cycle %0d, stations learned on %s while it ran: %0d",
             filter, cyc, filter, model.m_repeat_stations);
    model.m_repeat_end();
  endfunction

  function automatic void report_end();
    $display("  run ended in core cycle %0d", cyc);
    if (repeat_flushes == 0) return;
    $display("  FLUSH repeats after core resets %0d, stations accepted stored or cleared %0d (%0d hits, %0d misses)",
             repeat_flushes, repeat_stations, repeat_hits, repeat_misses);
  endfunction

  task automatic wait_host_idle();
    logic [15:0] status;
    for (int polls = 0; polls < command_timeout_polls; polls++) begin
      reg_read(R_STATUS, status);
      if (!status[0]) return;
    end
    fail("ring node stays busy");
  endtask

  task automatic read_status(output logic [15:0] status);
    reg_read(R_STATUS, status);
  endtask

  // Response fields by command, from the interface (Commands). DATA is defined for every command but WRITE, INSERT,
  // DELETE and FLUSH, and RESULT for every command but WRITE and FLUSH.
  function automatic bit data_defined(int op);
    return !(op inside {OP_WRITE, OP_INSERT, OP_DELETE, OP_FLUSH});
  endfunction

  function automatic bit result_defined(int op);
    return !(op inside {OP_WRITE, OP_FLUSH});
  endfunction

  // The response fields that the interface fixes whatever the table holds, checked after every completed command:
  // found only from INSERT, DELETE and LOOKUP; full only from INSERT; found, full and RESULT 0 after SETTINGS_WRITE,
  // SETTINGS_READ, COUNTERS and the unused codes 0 and 10 to 15; DATA 0 after SETTINGS_WRITE, the unused codes and a
  // LOOKUP that did not find its key; the bits of a SETTINGS_READ word that hold no setting 0; and RESULT of a READ
  // of ways 0 to 5 the place read. have_data and have_result say which of DATA and RESULT were read.
  function automatic void check_fixed_response(string name, int op, logic [15:0] status, bit have_data, word_t data,
                                               bit have_result, logic [15:0] result, int t = 0, int b = 0,
                                               int w = 0);
    bit local_op;
    bit no_data;
    local_op = op inside {OP_SETTINGS_WRITE, OP_SETTINGS_READ, OP_COUNTERS} || op == 0 || op >= 10;
    no_data = op == OP_SETTINGS_WRITE || op == 0 || op >= 10;
    if (status[1] !== 1'b1) return;
    if (!(op inside {OP_INSERT, OP_DELETE, OP_LOOKUP}) && status[2] !== 1'b0)
      fail($sformatf("%s: found %b, expected 0", name, status[2]));
    if (op != OP_INSERT && status[3] !== 1'b0)
      fail($sformatf("%s: full %b, expected 0", name, status[3]));
    if (have_result && local_op && result !== 16'h0000)
      fail($sformatf("%s: RESULT %h, expected 0000", name, result));
    if (have_result && op == OP_READ && w < 6 && result !== {3'b0, place_of(t, b, w)})
      fail($sformatf("%s: RESULT %h of a READ of table %0d bucket %0d way %0d, expected %h", name, result, t, b, w,
                     {3'b0, place_of(t, b, w)}));
    if (have_data && (no_data || op == OP_LOOKUP && status[2] === 1'b0) && data !== '0)
      fail($sformatf("%s: DATA %h, expected 0", name, data));
    if (have_data && op == OP_SETTINGS_READ && (data[15:10] !== '0 || data[31:17] !== '0))
      fail($sformatf("%s: SETTINGS_READ %h, bits 15:10 and 31:17 expected 0", name, data));
  endfunction

  // Issue a command whose operands are written; poll for completion
  task automatic host_command(int op, output response_t response, input bit check = 1);
    logic [15:0] status;
    logic [15:0] word;
    bit done;
    command_op = op;
    response.ok = 0;
    response.data = '0;
    response.result = '0;
    reg_write(R_COMMAND, 16'(op), 1'b1);
    response.apply_cycle = command_apply_cycle;
    reg_read(R_STATUS, status);
    if (!status[0]) fail($sformatf("command %0d: STATUS.busy low right after the command write", op));
    if (status[1]) fail($sformatf("command %0d: STATUS.done not cleared by the command write", op));
    done = 0;
    for (int polls = 0; polls < command_timeout_polls && !done; polls++) begin
      reg_read(R_STATUS, status);
      done = !status[0] && status[1];
    end
    response.status = status;
    response.done_cycle = cyc;
    if (!done) begin
      fail($sformatf("command %0d did not complete (STATUS %h)", op, status));
      return;
    end
    if (data_defined(op)) begin
      for (int i = 0; i < 4; i++) begin
        reg_read(R_DATA0 + 8'(i), word);
        response.data[16*i +: 16] = word;
      end
    end
    if (result_defined(op)) reg_read(R_RESULT, response.result);
    response.ok = 1;
    check_fixed_response($sformatf("command %0d", op), op, status, data_defined(op), response.data,
                         result_defined(op), response.result, command_table, command_bucket, command_way);
    if (!check || !command_model) return;
    if (status[4] !== locked_expected)
      fail($sformatf("command %0d: STATUS.locked-write %b, expected %b", op, status[4], locked_expected));
    if (command_expect.found != 2 && status[2] !== command_expect.found[0])
      fail($sformatf("command %0d key %h: found %b, expected %0d", op, command_key, status[2],
                     command_expect.found));
    if (command_expect.full != 2 && status[3] !== command_expect.full[0])
      fail($sformatf("command %0d key %h: full %b, expected %0d", op, command_key, status[3], command_expect.full));
    if ((op == OP_READ || op == OP_LOOKUP) && command_expect.data_known && (op == OP_READ || status[2])
        && response.data !== command_expect.data)
      fail($sformatf("command %0d: DATA %h, expected %h", op, response.data, command_expect.data));
    if ((op == OP_READ || op == OP_LOOKUP || op == OP_INSERT || op == OP_DELETE) && command_expect.place_known
        && (op == OP_READ || status[2] || op == OP_INSERT && !status[3])
        && response.result[12:0] !== command_expect.place)
      fail($sformatf("command %0d: RESULT %h, expected %h", op, response.result, {3'b0, command_expect.place}));
  endtask

  // Host command service: one process writes operands, waits for a slot and runs the command

  typedef struct {
    int          op;
    key_t        key;
    logic [3:0]  port;
    bit          is_static;
    bit          flush_all;
    int          table_id;
    int          bucket;
    int          way;
    word_t       data;
    logic [9:0]  learn;
    bit          age_enable;
    longint      period;
    longint      target;
    bit          use_model;
    bit          check;
    int          ticket;
  } host_request_t;

  host_request_t host_queue [$];
  response_t     host_results [int];
  int            host_issued = 0;
  int            host_completed = 0;
  event          host_posted;
  event          host_done;

  function automatic host_request_t host_request(int op);
    host_request_t request;
    request = '{default: 0};
    request.op = op;
    request.use_model = 1;
    request.check = 1;
    return request;
  endfunction

  function automatic longint cycle_at(realtime when);
    return longint'($floor((when - core_period_ns / 2.0) / core_period_ns)) + 1;
  endfunction

  // Wait so that the data word of the next register write lands at or just after target
  task automatic wait_ring_slot(longint target);
    forever begin
      @(posedge clk_ring);
      if (cycle_at($realtime + 1.5 * ring_period_ns) >= target) break;
    end
  endtask

  initial begin
    host_request_t request;
    response_t response;
    forever begin
      while (host_queue.size() == 0) @(host_posted);
      request = host_queue.pop_front();
      case (request.op)
        OP_READ: write_index(request.table_id, request.bucket, request.way);
        OP_WRITE: begin
          write_index(request.table_id, request.bucket, request.way);
          write_data(request.data);
        end
        OP_INSERT: begin
          write_key(request.key);
          write_entry(request.port, request.is_static, 1'b0);
        end
        OP_DELETE, OP_LOOKUP: write_key(request.key);
        OP_FLUSH: write_entry(request.port, 1'b0, request.flush_all);
        OP_SETTINGS_WRITE: begin
          staged_write(R_LEARN, {6'h0, request.learn});
          staged_write(R_AGE_CTRL, {15'h0, request.age_enable});
          staged_write(R_AGE_PERIOD0, request.period[15:0]);
          staged_write(R_AGE_PERIOD1, request.period[31:16]);
        end
        default: ;
      endcase
      command_key = request.key;
      command_port = request.port;
      command_static = request.is_static;
      command_all = request.flush_all;
      command_table = request.table_id;
      command_bucket = request.bucket;
      command_way = request.way;
      command_data = request.data;
      command_learn = request.learn;
      command_age_enable = request.age_enable;
      command_period = request.period;
      command_model = request.use_model;
      if (request.target > 0) begin
        if (cyc + 8 > request.target)
          fail($sformatf("bench timing: command %0d operands written after its slot %0d", request.op,
                         request.target));
        wait_ring_slot(request.target);
      end
      host_command(request.op, response, request.check);
      command_model = 1;
      host_results[request.ticket] = response;
      host_completed++;
      -> host_done;
    end
  end

  task automatic host_run(host_request_t request, output response_t response);
    request.ticket = host_issued++;
    host_queue.push_back(request);
    -> host_posted;
    while (host_completed <= request.ticket) @(host_done);
    response = host_results[request.ticket];
    host_results.delete(request.ticket);
  endtask

  task automatic h_read(int t, int b, int w, output response_t response);
    host_request_t request;
    request = host_request(OP_READ);
    request.table_id = t;
    request.bucket = b;
    request.way = w;
    host_run(request, response);
  endtask

  task automatic h_write(int t, int b, int w, word_t data, output response_t response);
    host_request_t request;
    request = host_request(OP_WRITE);
    request.table_id = t;
    request.bucket = b;
    request.way = w;
    request.data = data;
    host_run(request, response);
  endtask

  task automatic h_insert(key_t key, logic [3:0] port, bit is_static, output response_t response);
    host_request_t request;
    request = host_request(OP_INSERT);
    request.key = key;
    request.port = port;
    request.is_static = is_static;
    host_run(request, response);
  endtask

  task automatic h_delete(key_t key, output response_t response);
    host_request_t request;
    request = host_request(OP_DELETE);
    request.key = key;
    host_run(request, response);
  endtask

  task automatic h_lookup(key_t key, output response_t response);
    host_request_t request;
    request = host_request(OP_LOOKUP);
    request.key = key;
    host_run(request, response);
  endtask

  task automatic h_flush(logic [3:0] port, bit flush_all, output response_t response);
    host_request_t request;
    request = host_request(OP_FLUSH);
    request.port = port;
    request.flush_all = flush_all;
    host_run(request, response);
  endtask

  task automatic h_settings(logic [9:0] learn, bit age_enable, longint period, output response_t response);
    host_request_t request;
    request = host_request(OP_SETTINGS_WRITE);
    request.learn = learn;
    request.age_enable = age_enable;
    request.period = period;
    host_run(request, response);
  endtask

  task automatic h_lookup_raw(key_t key, output response_t response);
    host_request_t request;
    request = host_request(OP_LOOKUP);
    request.key = key;
    request.use_model = 0;
    host_run(request, response);
  endtask

  task automatic h_plain(int op, output response_t response);
    host_request_t request;
    request = host_request(op);
    request.use_model = 0;
    host_run(request, response);
  endtask

  task automatic h_settings_check();
    response_t response;
    h_plain(OP_SETTINGS_READ, response);
    settings_data_check(response);
  endtask

  // DATA of a SETTINGS_READ against the model's settings
  function automatic void settings_data_check(response_t response);
    if (response.data[9:0] !== model.m_learn_en || response.data[16] !== model.m_age_enable)
      fail($sformatf("SETTINGS_READ %h: learn %h aging %b, expected %h %b", response.data, response.data[9:0],
                     response.data[16], model.m_learn_en, model.m_age_enable));
    if (response.data[63:32] !== 32'(model.m_age_period) && !(model.m_age_period < 8 && response.data[63:32] == 32'd8))
      fail($sformatf("SETTINGS_READ period %0d, expected %0d", response.data[63:32], model.m_age_period));
  endfunction

  task automatic h_counters_check();
    response_t response;
    model.m_purge_all(cyc);
    h_plain(OP_COUNTERS, response);
    counters_data_check(response);
  endtask

  // DATA of a COUNTERS response against the model's counts, with the model purged before the command
  function automatic void counters_data_check(response_t response);
    $display("  counters: learns %0d moves %0d expiries %0d parity %0d (model %0d %0d >=%0d %0d%s)",
             response.data[15:0], response.data[31:16], response.data[47:32], response.data[63:48],
             model.m_cnt_learn & 16'hFFFF, model.m_cnt_move & 16'hFFFF, model.m_cnt_expired & 16'hFFFF,
             model.m_cnt_parity & 16'hFFFF, model.m_cnt_exact ? "" : ", inexact");
    if (model.m_cnt_exact) begin
      if (response.data[15:0] !== 16'(model.m_cnt_learn))
        fail($sformatf("COUNTERS learns %0d, expected %0d", response.data[15:0], 16'(model.m_cnt_learn)));
      if (response.data[31:16] !== 16'(model.m_cnt_move))
        fail($sformatf("COUNTERS moves %0d, expected %0d", response.data[31:16], 16'(model.m_cnt_move)));
    end
    if (model.ag_state == 0 && response.data[47:32] !== 16'd0)
      fail($sformatf("COUNTERS expiries %0d with no aging step", response.data[47:32]));
    if (model.ag_state != 0 && model.m_cnt_expired < 65536 && response.data[47:32] < 16'(model.m_cnt_expired))
      fail($sformatf("COUNTERS expiries %0d, at least %0d expected", response.data[47:32], model.m_cnt_expired));
    if (model.m_parity_exact && response.data[63:48] !== 16'(model.m_cnt_parity))
      fail($sformatf("COUNTERS parity %0d, expected %0d", response.data[63:48], 16'(model.m_cnt_parity)));
  endfunction

  // Compare one bucket with the model
  task automatic check_bucket(int t, int b);
    response_t response;
    for (int w = 0; w < 6; w++) h_read(t, b, w, response);
  endtask

  // Read a bucket into the model after a race
  task automatic resync_bucket(int t, int b);
    response_t response;
    host_request_t request;
    for (int w = 0; w < 6; w++) begin
      request = host_request(OP_READ);
      request.table_id = t;
      request.bucket = b;
      request.way = w;
      request.use_model = 0;
      host_run(request, response);
      model.mt[t][b][w] = response.data;
      model.mlo[t][b][w] = cyc;
      model.mhi[t][b][w] = cyc;
      model.mun[t][b][w] = 0;
    end
    model.minx[t][b] = 0;
  endtask

  // Number of live copies of a key in its two buckets, from the model after a resync
  function automatic int copies_of(key_t key);
    int count;
    int bucket [2];
    bucket[0] = hash_a(key);
    bucket[1] = hash_b(key);
    count = 0;
    for (int t = 0; t < 2; t++)
      for (int w = 0; w < 6; w++)
        if (is_live(model.mt[t][bucket[t]][w]) && model.mt[t][bucket[t]][w][53:0] == key) count++;
    return count;
  endfunction

  // Guard background traffic against a racing host command

  task automatic guard_begin();
    g_epoch++;
    while (presenting && presented.background && presented.epoch != g_epoch) @(negedge clk_core);
    core_cycles(16);
  endtask

  task automatic guard_end();
    g_key.delete();
    for (int t = 0; t < 2; t++)
      for (int b = 0; b < 512; b++) g_bucket[t][b] = 0;
    g_port = -1;
    g_all = 0;
    g_ports = '0;
  endtask

  // Guard every dynamic station a flush may clear, as the model holds them before the flush
  function automatic void guard_flush(int port, bit flush_all);
    key_t keys [$];
    int t;
    int b;
    int w;
    model.m_keys(keys);
    foreach (keys[i]) begin
      void'(model.m_find(keys[i], cyc, t, b, w));
      if (!model.mt[t][b][w][58] && (flush_all || model.mt[t][b][w][57:54] == port)) guard_key(keys[i]);
    end
    if (flush_all) g_all = 1;
    else g_port = port;
  endfunction

  // Find a test frame not yet accepted that names the key, as destination or source
  function automatic bit frame_names(frame_t frame, key_t key);
    return {frame.fid, frame.da} == key || {frame.fid, frame.sa} == key;
  endfunction

  function automatic bit frame_pending(key_t key);
    if (presenting && !presented.background && frame_names(presented, key)) return 1;
    foreach (frame_queue[i]) if (frame_names(frame_queue[i], key)) return 1;
    return 0;
  endfunction

  function automatic void guard_key(key_t key);
    g_key[key] = 1;
    g_bucket[0][hash_a(key)] = 1;
    g_bucket[1][hash_b(key)] = 1;
  endfunction

  // Resets

  task automatic core_reset(int cycles);
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(posedge clk_ring);
    #1;
    rst_ring_n = 1'b0;
    repeat (cycles) @(posedge clk_ring);
    #1;
    rst_ring_n = 1'b1;
  endtask

  // Audit: look up each key by a frame and compare with the model
  task automatic audit(key_t keys [$]);
    foreach (keys[i]) void'(send_frame(4'd0, keys[i][53:48], keys[i][47:0], {keys[i][47:41], 1'b1, 40'h0}));
    drain();
  endtask
