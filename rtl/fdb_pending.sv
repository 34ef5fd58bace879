// Pending-key queue

module fdb_pending #(
  parameter int DEPTH = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

  // reservations
  input  logic                  intake_want,
  output logic                  intake_grant,
  input  logic                  sweep_want,
  output logic                  sweep_grant,
  input  logic                  sweep_return,
  input  logic                  host_want,
  output logic                  host_reserved,

  // operation at HSH
  input  logic [3:0]            hsh_op,
  input  logic                  hsh_alloc,
  input  logic                  hsh_host,
  input  logic                  hsh_group,
  input  logic [53:0]           hsh_key,
  input  logic [53:0]           lookup_key,
  input  logic                  hsh_check,
  input  logic [8:0]            hsh_bucket_a,
  input  logic [8:0]            hsh_bucket_b,
  input  logic [2:0]            host_kind,
  input  logic                  host_table,
  input  logic [8:0]            host_bucket,
  input  logic [2:0]            host_way,
  input  logic [63:0]           host_data,

  // hazard check results at HSH
  output logic                  match_valid,
  output logic [4:0]            match_index,
  output logic [DEPTH-1:0]      match_pick,
  output logic [DEPTH-1:0]      bucket_vec_a,
  output logic [DEPTH-1:0]      bucket_vec_b,
  output logic [4:0]            alloc_index,

  // expiry allocation from the sweep
  input  logic                  expiry_alloc,
  input  logic                  expiry_table,
  input  logic [8:0]            expiry_bucket,
  input  logic [5:0]            expiry_mask,

  // write slot candidates
  output logic                  host_issue_ready,
  output logic                  host_issue_write,
  output logic                  expiry_ready,
  output logic                  learn_ready,
  output logic [4:0]            cand_index,

  // write slot choice
  input  logic                  issue_valid,
  input  logic                  issue_write,
  input  logic                  issue_learn,
  input  logic                  issue_host,
  output logic [53:0]           issue_key,
  output logic [8:0]            issue_bucket_a,
  output logic [8:0]            issue_bucket_b,
  output logic [5:0]            issue_mask_a,
  output logic [5:0]            issue_mask_b,
  output logic [3:0]            issue_port,
  output logic                  issue_static,
  output logic                  issue_zero,
  output logic                  issue_raw,

  // resolution at SEL
  input  logic                  res_valid,
  input  logic                  res_source,
  input  logic [4:0]            res_index,
  input  logic                  res_load,
  input  logic                  res_present,
  input  logic                  res_table,
  input  logic [2:0]            res_way,
  input  logic [3:0]            res_port,
  input  logic                  res_static,
  input  logic                  res_write,
  input  logic                  res_clear,
  input  logic                  res_zero,
  input  logic [5:0]            res_mask_a,
  input  logic [5:0]            res_mask_b,
  input  logic                  res_release,
  input  logic                  res_from_entry,
  input  logic [4:0]            res_match_index,
  input  logic [DEPTH-1:0]      res_match_pick,
  input  logic                  res_host_next,
  input  logic                  res_host_next_write,

  // entry view for SEL
  output logic [DEPTH-1:0]      ent_clear,
  output logic [DEPTH-1:0]      ent_write,
  output logic [DEPTH-1:0][8:0] ent_bucket_a,
  output logic [DEPTH-1:0][8:0] ent_bucket_b,
  output logic [DEPTH-1:0][5:0] ent_mask_a,
  output logic [DEPTH-1:0][5:0] ent_mask_b,
  output logic [DEPTH-1:0]      ent_present,
  output logic [DEPTH-1:0]      ent_table,
  output logic [DEPTH-1:0][2:0] ent_way,
  output logic [DEPTH-1:0][3:0] ent_port,
  output logic [DEPTH-1:0]      ent_static,

  // registered answers, before this cycle's resolution
  output logic [DEPTH-1:0]      stored_present,
  output logic [DEPTH-1:0]      stored_table,
  output logic [DEPTH-1:0][2:0] stored_way,
  output logic [DEPTH-1:0][3:0] stored_port,
  output logic [DEPTH-1:0]      stored_static,
  output logic [DEPTH-1:0]      raw_victim
);

  localparam logic [3:0] OP_DA   = 4'd1;
  localparam logic [3:0] OP_SA   = 4'd2;
  localparam logic [3:0] OP_HOST = 4'd3;

  localparam logic [2:0] HK_READ   = 3'd1;
  localparam logic [2:0] HK_WRITE  = 3'd2;
  localparam logic [2:0] HK_INSERT = 3'd3;
  localparam logic [2:0] HK_DELETE = 3'd4;
  localparam logic [2:0] HK_FLUSH  = 3'd6;

  localparam int GROUPS = (DEPTH + 3) / 4;

  localparam logic [1:0] KIND_SOURCE = 2'd0;
  localparam logic [1:0] KIND_HOST   = 2'd1;
  localparam logic [1:0] KIND_EXPIRY = 2'd2;

  function automatic logic parity_good(input logic [63:0] word);
    logic good;
    good = 1'b1;
    for (int g = 0; g < 4; g++) begin
      if (^{word[60+g], word[15*g +: 15]}) begin
        good = 1'b0;
      end
    end
    return good;
  endfunction

  // entry state
  logic [DEPTH-1:0]       busy;
  logic [DEPTH-1:0]       freeing;
  logic [DEPTH-1:0]       freeing_soon;
  logic [DEPTH-1:0]       allocating;
  logic [DEPTH-1:0]       pend;
  logic [DEPTH-1:0]       matching;
  logic [DEPTH-1:0]       has_write;
  logic [DEPTH-1:0]       is_clear;
  logic [DEPTH-1:0]       mirror;
  logic [DEPTH-1:0][4:0]  mirror_index;
  logic [DEPTH-1:0][1:0]  kind;
  logic [DEPTH-1:0][53:0] key;
  logic [DEPTH-1:0]       zero;
  logic [DEPTH-1:0]       raw;

  // Decode the HSH operation
  logic alloc_source;
  logic alloc_host;
  logic alloc_hsh;
  logic host_write;
  logic data_good;
  logic host_keyed;
  logic check_key;

  assign data_good    = host_data[59] & parity_good(host_data);
  assign alloc_source = hsh_alloc & ~hsh_host;
  assign alloc_host   = hsh_host;
  assign alloc_hsh    = hsh_alloc;
  assign host_write   = alloc_host & (host_kind == HK_WRITE);
  assign host_keyed   = (host_kind == HK_INSERT) | (host_kind == HK_DELETE) | ((host_kind == HK_WRITE) & data_good);
  assign check_key    = hsh_check;

  // Pick free entries
  // A request takes the lowest free entry and an expiry sweep the highest. Each pick is formed one-hot from a
  // prefix of busy bits and the index is encoded from it. With every entry busy both picks are entry 0. The
  // picks are registered, formed from the busy bits that the entries will hold in the next cycle, so that an
  // allocation's entry enables and load multiplexers start from a flip-flop.
  logic [DEPTH-1:0] alloc_pick;
  logic [DEPTH-1:0] sweep_pick;
  logic [DEPTH-1:0] busy_next;
  logic [DEPTH-1:0] alloc_pick_next;
  logic [DEPTH-1:0] sweep_pick_next;
  logic [4:0]       sweep_index;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      busy_next[e] = allocating[e] | (busy[e] & ~freeing[e]);
    end
    for (int e = 0; e < DEPTH; e++) begin
      alloc_pick_next[e] = ~busy_next[e];
      sweep_pick_next[e] = ~busy_next[e];
      for (int f = 0; f < e; f++) begin
        alloc_pick_next[e] = alloc_pick_next[e] & busy_next[f];
      end
      for (int f = e + 1; f < DEPTH; f++) begin
        sweep_pick_next[e] = sweep_pick_next[e] & busy_next[f];
      end
    end
    alloc_pick_next[0] = alloc_pick_next[0] | (&busy_next);
    sweep_pick_next[0] = sweep_pick_next[0] | (&busy_next);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pick <= DEPTH'(1);
      sweep_pick <= {1'b1, (DEPTH-1)'(0)};
    end else begin
      alloc_pick <= alloc_pick_next;
      sweep_pick <= sweep_pick_next;
    end
  end

  always_comb begin
    alloc_index = '0;
    sweep_index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      alloc_index = alloc_index | (alloc_pick[e] ? 5'(e) : 5'd0);
      sweep_index = sweep_index | (sweep_pick[e] ? 5'(e) : 5'd0);
    end
  end

  // Track allocation order, order_q[a][b] (a < b) is set when a is younger than b
  logic [DEPTH-1:0][DEPTH-1:0] order_q;
  logic [DEPTH-1:0][DEPTH-1:0] younger;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_q <= '0;
    end else begin
      for (int a = 0; a < DEPTH; a++) begin
        for (int b = 0; b < DEPTH; b++) begin
          if (a >= b) begin
            order_q[a][b] <= 1'b0;
          end else if (alloc_hsh && alloc_pick[a]) begin
            order_q[a][b] <= 1'b1;
          end else if (alloc_hsh && alloc_pick[b]) begin
            order_q[a][b] <= 1'b0;
          end else if (expiry_alloc && sweep_pick[a]) begin
            order_q[a][b] <= 1'b1;
          end else if (expiry_alloc && sweep_pick[b]) begin
            order_q[a][b] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < DEPTH; a++) begin
      for (int b = 0; b < DEPTH; b++) begin
        if (a < b) begin
          younger[a][b] = order_q[a][b];
        end else if (a > b) begin
          younger[a][b] = ~order_q[b][a];
        end else begin
          younger[a][b] = 1'b0;
        end
      end
    end
  end

  // Register the resolution from SEL and apply it in the next cycle
  // Readers in that cycle see the effective state below, which already holds it.
  logic             rq_valid;
  logic [DEPTH-1:0] rq_pick;
  logic [4:0]       rq_index;
  logic             rq_source;
  logic             rq_load;
  logic             rq_present;
  logic             rq_table;
  logic [2:0]       rq_way;
  logic [3:0]       rq_port;
  logic             rq_static;
  logic             rq_write;
  logic             rq_clear;
  logic             rq_zero;
  logic [5:0]       rq_mask_a;
  logic [5:0]       rq_mask_b;
  logic             rq_release;
  logic             rq_mirror;
  logic [4:0]       rq_mirror_index;
  logic             rq_host_next;
  logic             rq_host_next_write;
  logic             mirror_ok;
  logic [4:0]       mirror_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      rq_pick  <= '0;
    end else begin
      rq_valid <= res_valid;
      for (int e = 0; e < DEPTH; e++) begin
        rq_pick[e] <= res_valid & (res_index == 5'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    rq_index           <= res_index;
    rq_source          <= res_source;
    rq_load            <= res_load;
    rq_present         <= res_present;
    rq_table           <= res_table;
    rq_way             <= res_way;
    rq_port            <= res_port;
    rq_static          <= res_static;
    rq_write           <= res_write;
    rq_clear           <= res_clear;
    rq_zero            <= res_zero;
    rq_mask_a          <= res_mask_a;
    rq_mask_b          <= res_mask_b;
    rq_release         <= res_release;
    rq_mirror          <= mirror_ok;
    rq_mirror_index    <= mirror_target;
    rq_host_next       <= res_host_next;
    rq_host_next_write <= res_host_next_write;
  end

  logic [DEPTH-1:0]      apply;
  logic [DEPTH-1:0]      apply_load;
  logic [DEPTH-1:0]      pend_eff;
  logic [DEPTH-1:0]      matching_eff;
  logic [DEPTH-1:0]      write_eff;
  logic [DEPTH-1:0]      clear_eff;
  logic [DEPTH-1:0]      answer_present;
  logic [DEPTH-1:0]      answer_table;
  logic [DEPTH-1:0][2:0] answer_way;
  logic [DEPTH-1:0][3:0] answer_port;
  logic [DEPTH-1:0]      answer_static;
  logic [DEPTH-1:0][5:0] answer_mask_a;
  logic [DEPTH-1:0][5:0] answer_mask_b;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      apply[e]        = rq_pick[e];
      apply_load[e]   = rq_pick[e] & rq_load;
      pend_eff[e]     = pend[e] & ~(apply[e] & rq_release);
      matching_eff[e] = matching[e] & ~(apply[e] & rq_release & ~rq_mirror);
      write_eff[e]    = has_write[e] | (apply[e] & rq_write);
      clear_eff[e]    = (is_clear[e] | (apply[e] & rq_write & rq_clear)) & busy[e];
      ent_present[e]  = apply_load[e] ? rq_present : answer_present[e];
      ent_table[e]    = apply_load[e] ? rq_table : answer_table[e];
      ent_way[e]      = apply_load[e] ? rq_way : answer_way[e];
      ent_port[e]     = apply_load[e] ? rq_port : answer_port[e];
      ent_static[e]   = apply_load[e] ? rq_static : answer_static[e];
      ent_mask_a[e]   = apply_load[e] ? rq_mask_a : answer_mask_a[e];
      ent_mask_b[e]   = apply_load[e] ? rq_mask_b : answer_mask_b[e];
    end
  end

  // Compare keys a cycle before HSH, with the key each entry will hold then. The
  // result is used only when the next operation checks its key, and then that key
  // is the lookup key.
  logic [DEPTH-1:0] key_same_q;
  logic             next_same;

  assign next_same = hsh_key == lookup_key;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      key_same_q[e] <= allocating[e] ? next_same : (key[e] == lookup_key);
    end
  end

  // Select the youngest match a cycle after HSH
  // The hits are registered at HSH and the youngest is picked from them in the next cycle. Only the entries
  // allocated at HSH change their order then, and they hold no hit.
  logic [DEPTH-1:0] key_hit;
  logic [DEPTH-1:0] hit_q;
  logic [DEPTH-1:0] youngest;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      key_hit[e] = check_key & matching_eff[e] & key_same_q[e];
    end
  end

  always_ff @(posedge clk) begin
    hit_q <= key_hit;
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic newer;
      newer = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        newer = newer | (hit_q[j] & younger[j][i]);
      end
      youngest[i] = hit_q[i] & ~newer;
    end
    match_valid = |hit_q;
    match_pick  = youngest;
    match_index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (youngest[e]) begin
        match_index = match_index | 5'(e);
      end
    end
  end

  // Compare buckets against unwritten entries
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      bucket_vec_a[e] = pend[e] & (ent_bucket_a[e] == hsh_bucket_a);
      bucket_vec_b[e] = pend[e] & (ent_bucket_b[e] == hsh_bucket_b);
    end
  end

  // Keep the host entry and its wait vector
  // The wait vector is formed a cycle after HSH, from the registered hits and bucket matches, and is
  // already masked by the entries still live then. The host entry cannot be ready before SEL.
  logic [DEPTH-1:0] wait_q;
  logic [DEPTH-1:0] wait_live;
  logic [DEPTH-1:0] wait_new;
  logic [DEPTH-1:0] host_vec_a_q;
  logic [DEPTH-1:0] host_vec_b_q;
  logic             host_alloc_q;
  logic [4:0]       host_entry_q;
  logic             host_ready_q;
  logic             host_write_q;

  assign wait_live = wait_q & (pend | matching);

  always_ff @(posedge clk) begin
    host_vec_a_q <= bucket_vec_a;
    host_vec_b_q <= bucket_vec_b;
  end

  always_comb begin
    case (host_kind)
      HK_INSERT, HK_DELETE: wait_new = youngest;
      HK_WRITE:             wait_new = youngest | (host_table ? host_vec_b_q : host_vec_a_q);
      HK_READ:              wait_new = host_table ? host_vec_b_q : host_vec_a_q;
      HK_FLUSH:             wait_new = host_vec_a_q | host_vec_b_q;
      default:              wait_new = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_q       <= '0;
      host_alloc_q <= 1'b0;
      host_entry_q <= '0;
      host_ready_q <= 1'b0;
      host_write_q <= 1'b0;
    end else begin
      host_alloc_q <= alloc_host;
      if (alloc_host) begin
        host_entry_q <= alloc_index;
      end
      if (host_alloc_q) begin
        wait_q <= wait_new & (pend | matching);
      end else begin
        wait_q <= wait_live;
      end
      if (rq_valid && rq_host_next) begin
        host_ready_q <= 1'b1;
        host_write_q <= rq_host_next_write;
      end else if (issue_valid && issue_host) begin
        host_ready_q <= 1'b0;
      end
    end
  end

  assign host_issue_write = host_write_q;

  // Keep the entries of other keys that a later lookup may still carry. When a raw
  // write reaches SEL, each of them whose answer lies in the written way loses that
  // answer, so younger lookups miss instead of refreshing or moving over the new word.
  logic [DEPTH-1:0] other_q;
  logic [3:0]       raw_pipe_q;
  logic             raw_resolve;

  assign raw_resolve = raw_pipe_q[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_pipe_q <= '0;
      other_q    <= '0;
    end else begin
      raw_pipe_q <= {raw_pipe_q[2:0], host_write};
      if (alloc_host) begin
        other_q <= matching_eff & ~key_hit;
      end else begin
        other_q <= other_q & busy;
      end
    end
  end

  // Pick a waiting expiry
  logic [DEPTH-1:0] expiry_waiting;
  logic             expiry_any;
  logic [4:0]       expiry_first;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      expiry_waiting[e] = pend[e] & (kind[e] == KIND_EXPIRY);
    end
    expiry_any   = |expiry_waiting;
    expiry_first = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (expiry_waiting[e]) begin
        expiry_first = 5'(e);
      end
    end
  end

  // Queue learns and moves in resolution order, which is allocation order
  logic [DEPTH-1:0][4:0] write_order;
  logic [4:0]            head_q;
  logic [4:0]            tail_q;
  logic [5:0]            count_q;
  logic                  push;
  logic                  pop;

  assign push = rq_valid & rq_write & rq_source;
  assign pop  = issue_valid & issue_learn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= (tail_q == 5'(DEPTH - 1)) ? 5'd0 : tail_q + 5'd1;
      end
      if (pop) begin
        head_q <= (head_q == 5'(DEPTH - 1)) ? 5'd0 : head_q + 5'd1;
      end
      count_q <= count_q + {5'd0, push} - {5'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      write_order[tail_q] <= rq_index;
    end
  end

  // Keep the entry at the head of the queue in a register of its own
  logic [4:0] head_plus;
  logic [4:0] head_entry_q;

  assign head_plus = (head_q == 5'(DEPTH - 1)) ? 5'd0 : head_q + 5'd1;

  always_ff @(posedge clk) begin
    if (pop) begin
      head_entry_q <= (push && tail_q == head_plus) ? rq_index : write_order[head_plus];
    end else begin
      head_entry_q <= (push && tail_q == head_q) ? rq_index : write_order[head_q];
    end
  end

  // Choose the next write-slot operation a cycle ahead
  // Readiness only ends when the operation issues, so a choice made from this
  // cycle's state still holds in the next one. No choice is made in a cycle
  // that issues, since its state is about to change.
  // The choice is also formed one-hot, from one-hot picks of each kind.
  logic             host_now;
  logic             learn_now;
  logic [4:0]       next_index;
  logic [DEPTH-1:0] next_pick;
  logic [DEPTH-1:0] expiry_pick;
  logic [DEPTH-1:0] cand_pick_q;
  logic [4:0]       cand_index_q;

  assign host_now  = host_ready_q & ~|wait_live;
  assign learn_now = count_q != 6'd0;

  always_comb begin
    if (host_now) begin
      next_index = host_entry_q;
    end else if (expiry_any) begin
      next_index = expiry_first;
    end else begin
      next_index = head_entry_q;
    end
  end

  // Pick the lowest waiting expiry through groups of four, to keep the priority shallow
  logic [GROUPS-1:0] expiry_group;
  logic [GROUPS-1:0] expiry_below;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      expiry_group[g] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (4 * g + k < DEPTH) begin
          expiry_group[g] = expiry_group[g] | expiry_waiting[4*g+k];
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      expiry_below[g] = 1'b0;
      for (int h = 0; h < g; h++) begin
        expiry_below[g] = expiry_below[g] | expiry_group[h];
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      expiry_pick[e] = expiry_waiting[e] & ~expiry_below[e / 4];
      for (int f = 4 * (e / 4); f < e; f++) begin
        expiry_pick[e] = expiry_pick[e] & ~expiry_waiting[f];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (host_now) begin
        next_pick[e] = host_entry_q == 5'(e);
      end else if (expiry_any) begin
        next_pick[e] = expiry_pick[e];
      end else begin
        next_pick[e] = head_entry_q == 5'(e);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_issue_ready <= 1'b0;
      expiry_ready     <= 1'b0;
      learn_ready      <= 1'b0;
      cand_index_q     <= '0;
      cand_pick_q      <= '0;
    end else begin
      host_issue_ready <= ~issue_valid & host_now;
      expiry_ready     <= ~issue_valid & ~host_now & expiry_any;
      learn_ready      <= ~issue_valid & ~host_now & ~expiry_any & learn_now;
      cand_index_q     <= next_index;
      cand_pick_q      <= next_pick;
    end
  end

  assign cand_index = cand_index_q;

  // Read the issuing entry
  always_comb begin
    issue_key      = '0;
    issue_bucket_a = '0;
    issue_bucket_b = '0;
    issue_mask_a   = '0;
    issue_mask_b   = '0;
    issue_port     = '0;
    issue_static   = 1'b0;
    issue_zero     = 1'b0;
    issue_raw      = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (cand_pick_q[e]) begin
        issue_key      = issue_key | key[e];
        issue_bucket_a = issue_bucket_a | ent_bucket_a[e];
        issue_bucket_b = issue_bucket_b | ent_bucket_b[e];
        issue_mask_a   = issue_mask_a | ent_mask_a[e];
        issue_mask_b   = issue_mask_b | ent_mask_b[e];
        issue_port     = issue_port | ent_port[e];
        issue_static   = issue_static | ent_static[e];
        issue_zero     = issue_zero | zero[e];
        issue_raw      = issue_raw | raw[e];
      end
    end
  end

  // A released entry mirrors the pending write its answer came from. The entry it reads either still
  // holds that write (pending) or mirrors it itself, never both, so the target is known from registers and
  // the resolution applied now. Only the test against a write issuing in this very cycle waits for the
  // issue, so no mirror outlives its write.
  logic       issuing;
  logic       mirror_direct;
  logic       mirror_chained;
  logic       mirror_issuing;

  assign issuing        = issue_valid & issue_write;
  logic [4:0] mirror_onward;

  // Read the resolution's entry through its one-hot pick
  always_comb begin
    mirror_onward = '0;
    for (int e = 0; e < DEPTH; e++) begin
      mirror_onward = mirror_onward | (res_match_pick[e] ? mirror_index[e] : 5'd0);
    end
  end

  assign mirror_direct  = |(res_match_pick & pend_eff & write_eff);
  assign mirror_chained = |(res_match_pick & matching_eff & mirror);
  assign mirror_target  = mirror_direct ? res_match_index : mirror_onward;
  assign mirror_issuing = issuing & (cand_index_q == mirror_target);
  assign mirror_ok      = res_from_entry & (mirror_direct | mirror_chained) & ~mirror_issuing;

  // Compare the applied answer's way with a raw write's target once for every entry
  logic applied_way;

  assign applied_way = (rq_table == host_table) & (rq_way == host_way);

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic       take_hsh;
    logic       take_sweep;
    logic       resolve;
    logic       mirror_late;
    logic       overwritten;
    logic       stored_place;
    logic       applied_place;
    logic       place_a_q;
    logic       place_b_q;
    logic       issue;
    logic       mirror_end;
    logic       key_clock;
    logic       answer_clock;
    logic       busy_q;
    logic       pend_q;
    logic       matching_q;
    logic       write_q;
    logic       clear_q;
    logic       mirror_q;
    logic [4:0] mirror_index_q;
    logic       retiring_q;
    logic [1:0] retire_count_q;
    logic [1:0] kind_q;
    logic [53:0] key_q;
    logic [8:0] bucket_a_q;
    logic [8:0] bucket_b_q;
    logic       present_q;
    logic       table_q;
    logic [2:0] way_q;
    logic [3:0] port_q;
    logic       static_q;
    logic [5:0] mask_a_q;
    logic [5:0] mask_b_q;
    logic       zero_q;
    logic       raw_q;

    assign take_hsh    = alloc_hsh & alloc_pick[e];
    assign take_sweep  = expiry_alloc & sweep_pick[e];
    assign resolve     = apply[e];
    assign mirror_late = issuing & (cand_index_q == rq_mirror_index);
    assign issue       = issuing & cand_pick_q[e];
    assign mirror_end  = matching_q & mirror_q & issuing & (mirror_index_q == cand_index_q);
    assign stored_place  = (table_q == host_table) & (way_q == host_way) & (table_q ? place_b_q : place_a_q);
    assign applied_place = applied_way & (rq_table ? place_b_q : place_a_q);
    assign overwritten   = raw_resolve & other_q[e]
                         & (apply_load[e] ? (rq_present & applied_place) : (present_q & stored_place));

    // Update the state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_q         <= 1'b0;
        pend_q         <= 1'b0;
        matching_q     <= 1'b0;
        write_q        <= 1'b0;
        clear_q        <= 1'b0;
        mirror_q       <= 1'b0;
        mirror_index_q <= '0;
        retiring_q     <= 1'b0;
        retire_count_q <= '0;
        kind_q         <= KIND_SOURCE;
      end else if (take_hsh) begin
        busy_q     <= 1'b1;
        pend_q     <= 1'b1;
        matching_q <= alloc_source | host_keyed;
        write_q    <= host_write;
        clear_q    <= 1'b0;
        mirror_q   <= 1'b0;
        retiring_q <= 1'b0;
        kind_q     <= alloc_source ? KIND_SOURCE : KIND_HOST;
      end else if (take_sweep) begin
        busy_q     <= 1'b1;
        pend_q     <= 1'b1;
        matching_q <= 1'b0;
        write_q    <= 1'b1;
        clear_q    <= 1'b1;
        mirror_q   <= 1'b0;
        retiring_q <= 1'b0;
        kind_q     <= KIND_EXPIRY;
      end else if (retiring_q) begin
        // Free the entry four cycles after it stopped matching
        if (retire_count_q == 2'd3) begin
          busy_q     <= 1'b0;
          write_q    <= 1'b0;
          clear_q    <= 1'b0;
          retiring_q <= 1'b0;
        end else begin
          retire_count_q <= retire_count_q + 2'd1;
        end
      end else if (resolve) begin
        if (rq_write) begin
          write_q <= 1'b1;
          clear_q <= rq_clear;
        end
        if (rq_release) begin
          pend_q <= 1'b0;
          // A mirrored write that issues in this cycle ends the mirror at once
          if (rq_mirror && !mirror_late) begin
            mirror_q       <= 1'b1;
            mirror_index_q <= rq_mirror_index;
          end else begin
            matching_q     <= 1'b0;
            retiring_q     <= 1'b1;
            retire_count_q <= '0;
          end
        end
      end else if (issue) begin
        pend_q         <= 1'b0;
        matching_q     <= 1'b0;
        retiring_q     <= 1'b1;
        retire_count_q <= '0;
      end else if (mirror_end) begin
        matching_q     <= 1'b0;
        mirror_q       <= 1'b0;
        retiring_q     <= 1'b1;
        retire_count_q <= '0;
      end
    end

    // Load key and buckets at allocation
    fdb_clock_gate u_key_gate (
      .clk       (clk),
      .enable    (take_hsh | take_sweep),
      .scan_mode (scan_mode),
      .gclk      (key_clock)
    );

    always_ff @(posedge key_clock) begin
      key_q      <= hsh_key;
      bucket_a_q <= take_sweep ? expiry_bucket : hsh_bucket_a;
      bucket_b_q <= take_sweep ? expiry_bucket : hsh_bucket_b;
    end

    // Compare the buckets with a raw write's target a cycle ahead
    // A raw write resolves four cycles after its host registers load, and the entries whose answers it
    // can take away were allocated before it, so neither side of the compare changes in the cycle before.
    always_ff @(posedge clk) begin
      place_a_q <= bucket_a_q == host_bucket;
      place_b_q <= bucket_b_q == host_bucket;
    end

    // Load answer and write target at allocation and resolution
    fdb_clock_gate u_answer_gate (
      .clk       (clk),
      .enable    (take_hsh | take_sweep | apply_load[e] | overwritten),
      .scan_mode (scan_mode),
      .gclk      (answer_clock)
    );

    always_ff @(posedge answer_clock) begin
      if (take_sweep) begin
        present_q <= 1'b0;
        table_q   <= expiry_table;
        way_q     <= '0;
        port_q    <= '0;
        static_q  <= 1'b0;
        mask_a_q  <= expiry_table ? 6'd0 : expiry_mask;
        mask_b_q  <= expiry_table ? expiry_mask : 6'd0;
        zero_q    <= 1'b1;
        raw_q     <= 1'b0;
      end else if (take_hsh) begin
        present_q <= host_write & data_good;
        table_q   <= host_table;
        way_q     <= host_way;
        port_q    <= host_data[57:54];
        static_q  <= host_data[58];
        mask_a_q  <= (host_write & ~host_table) ? (6'd1 << host_way) : 6'd0;
        mask_b_q  <= (host_write & host_table) ? (6'd1 << host_way) : 6'd0;
        zero_q    <= 1'b0;
        raw_q     <= host_write;
      end else if (apply_load[e]) begin
        present_q <= rq_present & ~overwritten;
        table_q   <= rq_table;
        way_q     <= rq_way;
        port_q    <= rq_port;
        static_q  <= rq_static;
        mask_a_q  <= rq_mask_a;
        mask_b_q  <= rq_mask_b;
        zero_q    <= rq_zero;
        raw_q     <= 1'b0;
      end else begin
        present_q <= 1'b0;
      end
    end

    assign raw_victim[e]   = raw_resolve & other_q[e];
    assign freeing[e]      = retiring_q & (retire_count_q == 2'd3);
    assign freeing_soon[e] = retiring_q & (retire_count_q == 2'd1);
    assign allocating[e]   = take_hsh | take_sweep;
    assign busy[e]         = busy_q;
    assign pend[e]         = pend_q;
    assign matching[e]     = matching_q;
    assign has_write[e]    = write_q;
    assign is_clear[e]     = clear_q;
    assign mirror[e]       = mirror_q;
    assign mirror_index[e] = mirror_index_q;
    assign kind[e]         = kind_q;
    assign key[e]          = key_q;
    assign zero[e]         = zero_q;
    assign raw[e]          = raw_q;
    assign ent_bucket_a[e] = bucket_a_q;
    assign ent_bucket_b[e] = bucket_b_q;
    assign answer_present[e] = present_q;
    assign answer_table[e]   = table_q;
    assign answer_way[e]     = way_q;
    assign answer_port[e]    = port_q;
    assign answer_static[e]  = static_q;
    assign answer_mask_a[e]  = mask_a_q;
    assign answer_mask_b[e]  = mask_b_q;
  end

  assign ent_clear     = clear_eff;
  assign stored_present = answer_present;
  assign stored_table   = answer_table;
  assign stored_way     = answer_way;
  assign stored_port    = answer_port;
  assign stored_static  = answer_static;
  assign ent_write = write_eff;

  // Reserve from one free count, keeping three entries for the sweep and the host
  logic [5:0] free_count;
  logic [5:0] freed;
  logic [5:0] reserved_q;
  logic       host_reserved_q;
  logic [5:0] available;
  logic [5:0] after_host;
  logic [5:0] after_sweep;
  logic       grant_host;
  logic [5:0] consumed;
  logic [5:0] returned;
  logic [5:0] granted;

  // Count free entries in a register, from the entries freed and allocated in each cycle
  // A retiring entry frees two cycles after its retire count reaches one, so the entries freed in each cycle
  // are counted two cycles ahead: in groups of four first, then the groups.
  logic [GROUPS-1:0][2:0] freed_part;
  logic [GROUPS-1:0][2:0] freed_part_q;
  logic [5:0]             freed_sum;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      freed_part[g] = '0;
      for (int k = 0; k < 4; k++) begin
        if (4 * g + k < DEPTH) begin
          freed_part[g] = freed_part[g] + {2'd0, freeing_soon[4*g+k]};
        end
      end
    end
    freed_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      freed_sum = freed_sum + {3'd0, freed_part_q[g]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed_part_q <= '0;
      freed        <= '0;
      free_count   <= 6'(DEPTH);
    end else begin
      freed_part_q <= freed_part;
      freed        <= freed_sum;
      free_count   <= free_count + freed - consumed;
    end
  end

  assign available    = free_count - reserved_q;
  assign grant_host   = host_want & ~host_reserved_q & (available >= 6'd1);
  assign after_host   = available - {5'd0, grant_host};
  assign sweep_grant  = sweep_want & (after_host >= 6'd2);
  assign after_sweep  = after_host - (sweep_grant ? 6'd2 : 6'd0);
  assign intake_grant = intake_want & (after_sweep >= 6'd4);
  assign granted      = {5'd0, grant_host} + (sweep_grant ? 6'd2 : 6'd0) + {5'd0, intake_grant};
  assign consumed     = {5'd0, alloc_hsh} + {5'd0, expiry_alloc};
  assign returned     = {5'd0, (hsh_op == OP_SA) & hsh_group} + {5'd0, sweep_return};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q      <= '0;
      host_reserved_q <= 1'b0;
    end else begin
      reserved_q <= reserved_q + granted - consumed - returned;
      if (grant_host) begin
        host_reserved_q <= 1'b1;
      end else if (alloc_host) begin
        host_reserved_q <= 1'b0;
      end
    end
  end

  assign host_reserved = host_reserved_q;

endmodule
