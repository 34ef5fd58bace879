// FDB testbench reference model

typedef logic [53:0] key_t;
typedef logic [63:0] word_t;

typedef struct {
  bit         ok_miss;
  logic [15:0] ok_mask;
} allow_t;

typedef struct {
  int     found;     // 0, 1, or 2 for either
  int     full;      // 0, 1, or 2 for either
  bit     data_known;
  word_t  data;
  bit     place_known;
  logic [12:0] place;
} host_exp_t;

// Random numbers shared by the model and the bench
class fdb_rng;
  static int unsigned state = 32'h1234_5678;

  static function int unsigned next();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction
endclass

class fdb_model;

  int errors = 0;

  function void model_fail(string message);
    errors++;
    $display("ERROR model: %s", message);
  endfunction


  localparam logic [31:0] POLY_A = 32'h04C1_1DB7;
  localparam logic [31:0] POLY_B = 32'h1EDC_6F41;
  localparam longint DEFAULT_PERIOD = 29_296_875;
  localparam longint HOST_SLACK = 600;

  localparam int AGE_PRESENT = 0;
  localparam int AGE_MAYBE = 1;
  localparam int AGE_GONE = 2;

  // Hashes

  static function logic [31:0] crc_key(key_t key, logic [31:0] poly);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 53; i >= 0; i--) begin
      feedback = crc[31] ^ key[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? poly : 32'h0);
    end
    return crc;
  endfunction

  static function int hash_a(key_t key);
    logic [31:0] crc;
    crc = crc_key(key, POLY_A);
    return int'(crc[8:0]);
  endfunction

  static function int hash_b(key_t key);
    logic [31:0] crc;
    crc = crc_key(key, POLY_B);
    return int'(crc[8:0]);
  endfunction

  static function int bucket_of(key_t key, int table_id);
    return (table_id == 0) ? hash_a(key) : hash_b(key);
  endfunction

  // Key search by hash
  // The hash pair is affine in the key, so a key with any wanted pair of
  // buckets is found by solving for 18 pivot bits of the MAC.

  logic [17:0] solve_vec [18];
  logic [17:0] solve_combo [18];
  bit          solve_have [18];
  int          solve_pos [18];
  int          solve_count;

  static function logic [17:0] hash_pair(key_t key);
    return {9'(hash_b(key)), 9'(hash_a(key))};
  endfunction

  function void solver_init();
    logic [17:0] base;
    logic [17:0] column;
    logic [17:0] combo;
    key_t unit;
    solve_count = 0;
    for (int i = 0; i < 18; i++) begin
      solve_have[i] = 0;
      solve_vec[i] = '0;
      solve_combo[i] = '0;
      solve_pos[i] = 0;
    end
    base = hash_pair('0);
    for (int pos = 0; pos < 48 && solve_count < 18; pos++) begin
      if (pos == 40) continue;
      unit = '0;
      unit[pos] = 1'b1;
      column = hash_pair(unit) ^ base;
      combo = '0;
      combo[solve_count] = 1'b1;
      for (int bit_index = 17; bit_index >= 0; bit_index--) begin
        if (!column[bit_index]) continue;
        if (solve_have[bit_index]) begin
          column = column ^ solve_vec[bit_index];
          combo = combo ^ solve_combo[bit_index];
        end else begin
          solve_have[bit_index] = 1;
          solve_vec[bit_index] = column;
          solve_combo[bit_index] = combo;
          solve_pos[solve_count] = pos;
          solve_count++;
          break;
        end
      end
    end
    if (solve_count != 18) model_fail("key solver found no full rank set of pivot bits");
  endfunction

  // Unicast key of FID fid whose buckets are bucket_a in A and bucket_b in B
  function key_t key_for(logic [5:0] fid, int bucket_a, int bucket_b);
    key_t key;
    logic [17:0] target;
    logic [17:0] combo;
    key = {fid, 8'(fdb_rng::next() & 32'hFE), 8'(fdb_rng::next()), 32'(fdb_rng::next())};
    target = {9'(bucket_b), 9'(bucket_a)} ^ hash_pair(key);
    combo = '0;
    for (int bit_index = 17; bit_index >= 0; bit_index--) begin
      if (target[bit_index]) begin
        target = target ^ solve_vec[bit_index];
        combo = combo ^ solve_combo[bit_index];
      end
    end
    for (int j = 0; j < 18; j++) if (combo[j]) key[solve_pos[j]] = ~key[solve_pos[j]];
    if (hash_a(key) != bucket_a || hash_b(key) != bucket_b || key[40])
      model_fail($sformatf("key solver gave %h for buckets %0d/%0d", key, bucket_a, bucket_b));
    return key;
  endfunction

  // Entries

  static function logic [3:0] parity_of(word_t word);
    logic [3:0] parity;
    for (int i = 0; i < 4; i++) parity[i] = ^word[15*i +: 15];
    return parity;
  endfunction

  static function bit parity_good(word_t word);
    return word[63:60] == parity_of(word);
  endfunction

  static function bit is_live(word_t word);
    return word[59] && parity_good(word);
  endfunction

  static function word_t make_entry(key_t key, logic [3:0] port, bit is_static);
    word_t word;
    word = '0;
    word[53:0] = key;
    word[57:54] = port;
    word[58] = is_static;
    word[59] = 1'b1;
    word[63:60] = parity_of(word);
    return word;
  endfunction

  static function word_t fix_parity(word_t word);
    word[63:60] = parity_of(word);
    return word;
  endfunction

  // Model state

  word_t  mt   [2][512][6];
  longint mlo  [2][512][6];
  longint mhi  [2][512][6];
  bit     mun  [2][512][6];
  bit     minx [2][512];

  logic [9:0] m_learn_en;
  bit     m_age_enable;
  longint m_age_period;

  // aging regime: 0 never steps, 1 on since [ag_lo, ag_hi], 2 also off since [ag_olo, ag_ohi]
  int     ag_state;
  longint ag_p;
  longint ag_lo;
  longint ag_hi;
  longint ag_olo;
  longint ag_ohi;

  int     m_cnt_learn;
  int     m_cnt_move;
  int     m_cnt_parity;
  int     m_cnt_expired;
  bit     m_cnt_exact;
  bit     m_parity_exact;
  int     m_drops;

  logic [3:0] m_ghost [key_t];
  longint     m_ghost_time [key_t];

  // FLUSH repeated after a core reset
  bit         m_repeat_on;
  bit         m_repeat_all;
  logic [3:0] m_repeat_port;
  bit         m_repeat_keys [key_t];
  bit         m_repeat_either;
  int         m_repeat_stations;

  function void m_reset();
    for (int t = 0; t < 2; t++)
      for (int b = 0; b < 512; b++) begin
        minx[t][b] = 0;
        for (int w = 0; w < 6; w++) begin
          mt[t][b][w] = '0;
          mlo[t][b][w] = 0;
          mhi[t][b][w] = 0;
          mun[t][b][w] = 0;
        end
      end
    m_learn_en = 10'h3FF;
    m_age_enable = 1;
    m_age_period = DEFAULT_PERIOD;
    ag_state = 0;
    ag_p = DEFAULT_PERIOD;
    ag_lo = 0;
    ag_hi = 0;
    ag_olo = 0;
    ag_ohi = 0;
    m_cnt_learn = 0;
    m_cnt_move = 0;
    m_cnt_parity = 0;
    m_cnt_expired = 0;
    m_cnt_exact = 1;
    m_parity_exact = 1;
    m_drops = 0;
    m_ghost.delete();
    m_ghost_time.delete();
    m_repeat_on = 0;
    m_repeat_keys.delete();
    m_repeat_either = 0;
    m_repeat_stations = 0;
  endfunction

  // Open the window of a FLUSH that the core runs again after the init walk
  function void m_repeat_begin(logic [3:0] port, bit flush_all);
    m_repeat_on = 1;
    m_repeat_port = port;
    m_repeat_all = flush_all;
  endfunction

  function void m_repeat_end();
    m_repeat_on = 0;
  endfunction

  // A station learned or moved while the repeated FLUSH runs may be stored before or after the flush reaches its
  // bucket (Resets), so when the flush's filter matches it, its way is held as possibly empty.
  function void m_repeat_mark(key_t key, int t, int b, int w);
    if (!m_repeat_on || mt[t][b][w][58]) return;
    if (!m_repeat_all && mt[t][b][w][57:54] != m_repeat_port) return;
    mun[t][b][w] = 1;
    if (!m_repeat_keys.exists(key)) m_repeat_stations++;
    m_repeat_keys[key] = 1;
  endfunction

  // Aging bounds

  static function longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function int age_class(longint lo, longint hi, longint now);
    longint present_until;
    longint gone_after;
    if (ag_state == 0) return AGE_PRESENT;
    present_until = max2(lo, ag_lo) + 2 * 512 * ag_p;
    gone_after = max2(hi, ag_hi) + 3 * 512 * ag_p + 200;
    if (ag_state == 2) begin
      if (present_until >= ag_ohi || now <= present_until) return AGE_PRESENT;
      if (gone_after <= ag_olo && now >= gone_after) return AGE_GONE;
      return AGE_MAYBE;
    end
    if (now <= present_until) return AGE_PRESENT;
    if (now >= gone_after) return AGE_GONE;
    return AGE_MAYBE;
  endfunction

  function int way_age(int t, int b, int w, longint now);
    if (!is_live(mt[t][b][w]) || mt[t][b][w][58]) return AGE_PRESENT;
    return age_class(mlo[t][b][w], mhi[t][b][w], now);
  endfunction

  function void m_purge(int t, int b, longint now);
    if (ag_state == 0) return;
    for (int w = 0; w < 6; w++) begin
      if (is_live(mt[t][b][w]) && !mt[t][b][w][58] && way_age(t, b, w, now) == AGE_GONE) begin
        mt[t][b][w] = '0;
        mun[t][b][w] = 0;
        m_cnt_expired++;
      end
    end
  endfunction

  function void m_purge_all(longint now);
    key_t gone_keys [$];
    for (int t = 0; t < 2; t++)
      for (int b = 0; b < 512; b++) m_purge(t, b, now);
    foreach (m_ghost_time[key])
      if (ag_state != 0 && age_class(m_ghost_time[key], m_ghost_time[key], now) == AGE_GONE)
        gone_keys.push_back(key);
    foreach (gone_keys[i]) begin
      m_ghost.delete(gone_keys[i]);
      m_ghost_time.delete(gone_keys[i]);
    end
  endfunction

  function bit bucket_uncertain(int t, int b, longint now);
    if (minx[t][b]) return 1;
    for (int w = 0; w < 6; w++) begin
      if (mun[t][b][w]) return 1;
      if (way_age(t, b, w, now) == AGE_MAYBE) return 1;
    end
    return 0;
  endfunction

  // Lookup

  function bit m_find(key_t key, longint now, output int t, output int b, output int w);
    int bucket [2];
    bucket[0] = hash_a(key);
    bucket[1] = hash_b(key);
    t = 0;
    b = bucket[0];
    w = 0;
    for (int tt = 0; tt < 2; tt++) begin
      m_purge(tt, bucket[tt], now);
      for (int ww = 0; ww < 6; ww++) begin
        if (is_live(mt[tt][bucket[tt]][ww]) && mt[tt][bucket[tt]][ww][53:0] == key) begin
          t = tt;
          b = bucket[tt];
          w = ww;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // true when the key's state is known exactly
  function bit m_certain(int t, int b, int w, longint now);
    return !mun[t][b][w] && way_age(t, b, w, now) != AGE_MAYBE;
  endfunction

  function int live_count(int t, int b);
    int count;
    count = 0;
    for (int w = 0; w < 6; w++) if (is_live(mt[t][b][w])) count++;
    return count;
  endfunction

  function int free_way(int t, int b);
    for (int w = 0; w < 6; w++) if (!is_live(mt[t][b][w])) return w;
    return -1;
  endfunction

  // Place a new key into the emptier bucket; returns 0 when both are full
  function bit m_place(key_t key, logic [3:0] port, bit is_static, longint now, longint hi,
                                 output int t, output int b, output int w);
    int bucket_a;
    int bucket_b;
    int count_a;
    int count_b;
    bit unsure;
    bucket_a = hash_a(key);
    bucket_b = hash_b(key);
    count_a = live_count(0, bucket_a);
    count_b = live_count(1, bucket_b);
    unsure = bucket_uncertain(0, bucket_a, now) || bucket_uncertain(1, bucket_b, now);
    t = 0;
    b = bucket_a;
    w = 0;
    if (count_a == 6 && count_b == 6) begin
      if (unsure) begin
        m_ghost[key] = port;
        m_ghost_time[key] = hi;
      end
      return 0;
    end
    if (count_a <= count_b) begin
      t = 0;
      b = bucket_a;
    end else begin
      t = 1;
      b = bucket_b;
    end
    w = free_way(t, b);
    mt[t][b][w] = make_entry(key, port, is_static);
    mlo[t][b][w] = now;
    mhi[t][b][w] = hi;
    mun[t][b][w] = unsure && (count_a + count_b >= 10);
    if (unsure) begin
      minx[0][bucket_a] = 1;
      minx[1][bucket_b] = 1;
    end
    if (m_ghost.exists(key)) begin
      m_ghost.delete(key);
      m_ghost_time.delete(key);
    end
    return 1;
  endfunction

  // Parity errors seen by one frame lookup
  function void m_parity_lookup(key_t key, bit group);
    int bucket [2];
    bit bad;
    bucket[0] = hash_a(key);
    bucket[1] = hash_b(key);
    bad = 0;
    for (int t = 0; t < 2; t++)
      for (int w = 0; w < 6; w++)
        if (!parity_good(mt[t][bucket[t]][w])) bad = 1;
    if (!bad) return;
    if (group) m_parity_exact = 0;
    else m_cnt_parity++;
  endfunction


  static function allow_t allow_hit(logic [3:0] port);
    allow_t allow;
    allow.ok_miss = 0;
    allow.ok_mask = 16'h1 << port;
    return allow;
  endfunction

  static function allow_t allow_miss();
    allow_t allow;
    allow.ok_miss = 1;
    allow.ok_mask = '0;
    return allow;
  endfunction

  // Destination lookup of one frame
  function allow_t m_dest(key_t key, bit group, longint now);
    allow_t allow;
    int t;
    int b;
    int w;
    m_repeat_either = 0;
    m_parity_lookup(key, group);
    if (group) return allow_miss();
    if (m_find(key, now, t, b, w)) begin
      allow = allow_hit(mt[t][b][w][57:54]);
      if (!m_certain(t, b, w, now)) allow.ok_miss = 1;
      m_repeat_either = mun[t][b][w] && m_repeat_keys.exists(key);
      return allow;
    end
    if (m_ghost.exists(key)) begin
      allow = allow_miss();
      allow.ok_mask = 16'h1 << m_ghost[key];
      return allow;
    end
    return allow_miss();
  endfunction

  // Source processing of one frame
  function void m_source(logic [3:0] src, key_t key, bit group, longint now);
    bit enabled;
    bit certain;
    int t;
    int b;
    int w;
    word_t entry;
    m_parity_lookup(key, group);
    if (group) return;
    enabled = (src < 10) && m_learn_en[src];
    if (m_find(key, now, t, b, w)) begin
      entry = mt[t][b][w];
      certain = m_certain(t, b, w, now);
      if (entry[58]) return;
      if (!certain) begin
        minx[0][hash_a(key)] = 1;
        minx[1][hash_b(key)] = 1;
        m_cnt_exact = 0;
      end
      mlo[t][b][w] = now;
      mhi[t][b][w] = now;
      if (entry[57:54] != src && enabled) begin
        mt[t][b][w] = make_entry(key, src, 1'b0);
        m_cnt_move++;
      end
      if (!certain) mun[t][b][w] = !enabled;
      m_repeat_mark(key, t, b, w);
      return;
    end
    if (m_ghost.exists(key)) m_cnt_exact = 0;
    if (!enabled) return;
    if (m_place(key, src, 1'b0, now, now, t, b, w)) begin
      m_cnt_learn++;
      m_repeat_mark(key, t, b, w);
    end else begin
      m_drops++;
    end
  endfunction

  function allow_t m_frame(logic [3:0] src, logic [5:0] fid, logic [47:0] da, logic [47:0] sa,
                                     longint now);
    allow_t allow;
    allow = m_dest({fid, da}, da[40], now);
    m_source(src, {fid, sa}, sa[40], now);
    return allow;
  endfunction

  // Host operations


  static function logic [12:0] place_of(int t, int b, int w);
    return {1'(t), 3'(w), 9'(b)};
  endfunction

  static function host_exp_t host_exp_none();
    host_exp_t expect_result;
    expect_result.found = 2;
    expect_result.full = 2;
    expect_result.data_known = 0;
    expect_result.data = '0;
    expect_result.place_known = 0;
    expect_result.place = '0;
    return expect_result;
  endfunction

  function host_exp_t m_lookup(key_t key, longint now);
    host_exp_t expect_result;
    int t;
    int b;
    int w;
    expect_result = host_exp_none();
    expect_result.full = 0;
    if (m_find(key, now, t, b, w)) begin
      expect_result.found = m_certain(t, b, w, now) ? 1 : 2;
      expect_result.data_known = m_certain(t, b, w, now) && !minx[t][b];
      expect_result.data = mt[t][b][w];
      expect_result.place_known = expect_result.data_known;
      expect_result.place = place_of(t, b, w);
    end else begin
      expect_result.found = m_ghost.exists(key) ? 2 : 0;
    end
    return expect_result;
  endfunction

  function host_exp_t m_insert(key_t key, logic [3:0] port, bit is_static, longint now);
    host_exp_t expect_result;
    int t;
    int b;
    int w;
    expect_result = host_exp_none();
    expect_result.full = 0;
    if (m_find(key, now, t, b, w)) begin
      if (!m_certain(t, b, w, now)) begin
        expect_result.found = 2;
        minx[0][hash_a(key)] = 1;
        minx[1][hash_b(key)] = 1;
      end else begin
        expect_result.found = 1;
      end
      mt[t][b][w] = make_entry(key, port, is_static);
      mlo[t][b][w] = now;
      mhi[t][b][w] = now + HOST_SLACK;
      mun[t][b][w] = 0;
      expect_result.place_known = !minx[t][b];
      expect_result.place = place_of(t, b, w);
      return expect_result;
    end
    expect_result.found = m_ghost.exists(key) ? 2 : 0;
    if (m_ghost.exists(key)) begin
      minx[0][hash_a(key)] = 1;
      minx[1][hash_b(key)] = 1;
    end
    if (m_place(key, port, is_static, now, now + HOST_SLACK, t, b, w)) begin
      if (mun[t][b][w]) expect_result.full = 2;
      mun[t][b][w] = 0;
      expect_result.place_known = !minx[t][b];
      expect_result.place = place_of(t, b, w);
    end else begin
      expect_result.full = m_ghost.exists(key) ? 2 : 1;
    end
    return expect_result;
  endfunction

  function host_exp_t m_delete(key_t key, longint now);
    host_exp_t expect_result;
    int t;
    int b;
    int w;
    expect_result = host_exp_none();
    expect_result.full = 0;
    if (m_find(key, now, t, b, w)) begin
      expect_result.found = m_certain(t, b, w, now) ? 1 : 2;
      expect_result.place_known = !minx[t][b] && expect_result.found == 1;
      expect_result.place = place_of(t, b, w);
      mt[t][b][w] = '0;
      mun[t][b][w] = 0;
    end else begin
      expect_result.found = m_ghost.exists(key) ? 2 : 0;
    end
    if (m_ghost.exists(key)) begin
      m_ghost.delete(key);
      m_ghost_time.delete(key);
    end
    return expect_result;
  endfunction

  function host_exp_t m_read(int t, int b, int w, longint now);
    host_exp_t expect_result;
    m_purge(t, b, now);
    expect_result = host_exp_none();
    expect_result.found = 0;
    expect_result.full = 0;
    expect_result.data_known = !bucket_uncertain(t, b, now);
    expect_result.data = mt[t][b][w];
    expect_result.place_known = 1;
    expect_result.place = place_of(t, b, w);
    return expect_result;
  endfunction

  function host_exp_t m_write(int t, int b, int w, word_t data, longint now);
    host_exp_t expect_result;
    expect_result = host_exp_none();
    expect_result.found = 0;
    expect_result.full = 0;
    mt[t][b][w] = data;
    mlo[t][b][w] = now;
    mhi[t][b][w] = now + HOST_SLACK;
    mun[t][b][w] = 0;
    return expect_result;
  endfunction

  function host_exp_t m_flush(logic [3:0] port, bit flush_all, longint now);
    host_exp_t expect_result;
    expect_result = host_exp_none();
    expect_result.found = 0;
    expect_result.full = 0;
    for (int t = 0; t < 2; t++)
      for (int b = 0; b < 512; b++) begin
        m_purge(t, b, now);
        for (int w = 0; w < 6; w++) begin
          if (is_live(mt[t][b][w]) && !mt[t][b][w][58] && (flush_all || mt[t][b][w][57:54] == port)) begin
            mt[t][b][w] = '0;
            mun[t][b][w] = 0;
          end
        end
      end
    begin
      key_t gone_keys [$];
      foreach (m_ghost[key]) if (flush_all || m_ghost[key] == port) gone_keys.push_back(key);
      foreach (gone_keys[i]) begin
        m_ghost.delete(gone_keys[i]);
        m_ghost_time.delete(gone_keys[i]);
      end
    end
    return expect_result;
  endfunction

  // Aging settings take effect somewhere between the command write and its completion
  function void m_settings(logic [9:0] learn_en, bit age_enable, longint period, longint now);
    longint effective;
    effective = (period < 8) ? 8 : period;
    m_learn_en = learn_en;
    if (age_enable && effective < DEFAULT_PERIOD) begin
      if (ag_state == 0) begin
        ag_state = 1;
        ag_p = effective;
        ag_lo = now;
        ag_hi = now + HOST_SLACK;
      end else if (ag_state == 1 && ag_p == effective) begin
        // unchanged
      end else begin
        model_fail("bench limit: the aging model takes one regime per core reset");
      end
    end else if (!age_enable && ag_state == 1) begin
      ag_state = 2;
      ag_olo = now;
      ag_ohi = now + HOST_SLACK;
    end else if (age_enable && ag_state == 2) begin
      model_fail("bench limit: aging turned on twice in one core reset");
    end
    m_age_enable = age_enable;
    m_age_period = period;
  endfunction

  // Every key stored in the model
  function void m_keys(output key_t keys [$]);
    keys.delete();
    for (int t = 0; t < 2; t++)
      for (int b = 0; b < 512; b++)
        for (int w = 0; w < 6; w++)
          if (is_live(mt[t][b][w])) keys.push_back(mt[t][b][w][53:0]);
  endfunction

endclass
