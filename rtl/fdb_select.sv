// Selection stage

module fdb_select #(
  parameter int DEPTH = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // operation at HSH
  input  logic [3:0]            hsh_op,
  input  logic                  hsh_group,
  input  logic [11:0]           hsh_tag,
  input  logic [3:0]            hsh_src,
  input  logic [8:0]            hsh_bucket_a,
  input  logic [8:0]            hsh_bucket_b,
  input  logic [5:0]            hsh_mask_a,
  input  logic [5:0]            hsh_mask_b,
  input  logic [4:0]            hsh_index,
  input  logic [4:0]            alloc_index,
  input  logic                  match_valid,
  input  logic [4:0]            match_index,
  input  logic [DEPTH-1:0]      match_pick,
  input  logic [DEPTH-1:0]      bucket_vec_a,
  input  logic [DEPTH-1:0]      bucket_vec_b,

  // host operation register
  input  logic [5:0]            host_target_a,
  input  logic [5:0]            host_target_b,
  input  logic [2:0]            host_kind,
  input  logic [53:0]           host_key,
  input  logic                  host_table,
  input  logic [8:0]            host_bucket,
  input  logic [2:0]            host_way,
  input  logic [63:0]           host_data,
  input  logic [3:0]            host_port,
  input  logic                  host_static,

  // settings
  input  logic [9:0]            learn_en,

  // compare results
  input  logic [5:0]            cmp_hit_a,
  input  logic [5:0]            cmp_used_a,
  input  logic [5:0]            cmp_flush_a,
  input  logic                  cmp_perr_a,
  input  logic [5:0][3:0]       cmp_port_a,
  input  logic [5:0]            cmp_static_a,
  input  logic [63:0]           cmp_word_a,
  input  logic [5:0]            cmp_hit_b,
  input  logic [5:0]            cmp_used_b,
  input  logic [5:0]            cmp_flush_b,
  input  logic                  cmp_perr_b,
  input  logic [5:0][3:0]       cmp_port_b,
  input  logic [5:0]            cmp_static_b,
  input  logic [63:0]           cmp_word_b,

  // pending entries
  input  logic [DEPTH-1:0]      ent_clear,
  input  logic [DEPTH-1:0]      ent_write,
  input  logic [DEPTH-1:0][8:0] ent_bucket_a,
  input  logic [DEPTH-1:0][8:0] ent_bucket_b,
  input  logic [DEPTH-1:0][5:0] ent_mask_a,
  input  logic [DEPTH-1:0][5:0] ent_mask_b,
  input  logic [DEPTH-1:0]      ent_present,
  input  logic [DEPTH-1:0]      ent_table,
  input  logic [DEPTH-1:0][2:0] ent_way,
  input  logic [DEPTH-1:0][3:0] ent_port,
  input  logic [DEPTH-1:0]      ent_static,
  input  logic [DEPTH-1:0]      stored_present,
  input  logic [DEPTH-1:0]      stored_table,
  input  logic [DEPTH-1:0][2:0] stored_way,
  input  logic [DEPTH-1:0][3:0] stored_port,
  input  logic [DEPTH-1:0]      stored_static,
  input  logic [DEPTH-1:0]      raw_victim,

  // expiry being formed this cycle
  input  logic                  form_valid,
  input  logic                  form_table,
  input  logic [8:0]            form_bucket,
  input  logic [5:0]            form_ways,

  // resolution
  output logic                  res_valid,
  output logic                  res_source,
  output logic [4:0]            res_index,
  output logic                  res_load,
  output logic                  res_present,
  output logic                  res_table,
  output logic [2:0]            res_way,
  output logic [3:0]            res_port,
  output logic                  res_static,
  output logic                  res_write,
  output logic                  res_clear,
  output logic                  res_zero,
  output logic [5:0]            res_mask_a,
  output logic [5:0]            res_mask_b,
  output logic                  res_release,
  output logic                  res_from_entry,
  output logic [4:0]            res_match_index,
  output logic [DEPTH-1:0]      res_match_pick,
  output logic                  res_host_next,
  output logic                  res_host_next_write,

  // frame result
  output logic                  result_push,
  output logic [11:0]           result_tag,
  output logic                  result_hit,
  output logic [3:0]            result_port,

  // age writes on port B
  output logic                  age_write_a,
  output logic [8:0]            age_bucket_a,
  output logic [5:0]            age_mask_a,
  output logic [1:0]            age_code_a,
  output logic                  age_write_b,
  output logic [8:0]            age_bucket_b,
  output logic [5:0]            age_mask_b,
  output logic [1:0]            age_code_b,
  output logic                  age_swept_a,
  output logic                  age_swept_b,

  // host write target seen by the sweep
  output logic [5:0]            target_hit_a,
  output logic [5:0]            target_hit_b,

  // host completion
  output logic                  hdone,
  output logic                  hdone_found,
  output logic                  hdone_full,
  output logic                  hdone_table,
  output logic [8:0]            hdone_bucket,
  output logic [2:0]            hdone_way,
  output logic [63:0]           hdone_data,

  // counter pulses
  output logic                  cnt_learn,
  output logic                  cnt_move,
  output logic [3:0]            cnt_expiry_ways,
  output logic [1:0]            cnt_parity
);

  localparam logic [3:0] OP_DA     = 4'd1;
  localparam logic [3:0] OP_SA     = 4'd2;
  localparam logic [3:0] OP_HOST   = 4'd3;
  localparam logic [3:0] OP_HREAD  = 4'd4;
  localparam logic [3:0] OP_HWRITE = 4'd5;
  localparam logic [3:0] OP_EXPIRY = 4'd6;
  localparam logic [3:0] OP_INIT   = 4'd8;

  localparam logic [2:0] HK_READ   = 3'd1;
  localparam logic [2:0] HK_WRITE  = 3'd2;
  localparam logic [2:0] HK_INSERT = 3'd3;
  localparam logic [2:0] HK_DELETE = 3'd4;
  localparam logic [2:0] HK_LOOKUP = 3'd5;
  localparam logic [2:0] HK_FLUSH  = 3'd6;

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

  function automatic logic [63:0] make_word(input logic [53:0] key, input logic [3:0] port, input logic stat);
    logic [63:0] word;
    word = {4'd0, 1'b1, stat, port, key};
    for (int g = 0; g < 4; g++) begin
      word[60+g] = ^word[15*g +: 15];
    end
    return word;
  endfunction

  function automatic logic [5:0] way_bit(input logic [2:0] way);
    return 6'd1 << way;
  endfunction

  function automatic logic [5:0] first_bit(input logic [5:0] ways);
    logic [5:0] first;
    for (int w = 0; w < 6; w++) begin
      first[w] = ways[w];
      for (int v = 0; v < w; v++) begin
        first[w] = first[w] & ~ways[v];
      end
    end
    return first;
  endfunction

  function automatic logic [2:0] way_index(input logic [5:0] bits);
    logic [2:0] way;
    way = 3'd0;
    for (int w = 0; w < 6; w++) begin
      way = way | (bits[w] ? 3'(w) : 3'd0);
    end
    return way;
  endfunction

  function automatic logic [2:0] count_ways(input logic [5:0] ways);
    logic [2:0] count;
    count = 3'd0;
    for (int w = 0; w < 6; w++) begin
      count = count + {2'd0, ways[w]};
    end
    return count;
  endfunction

  // Carry the operation from HSH to SEL
  // The youngest key match comes from the queue a cycle after HSH.
  logic [4:1][3:0]       op_pipe;
  logic [4:1]            group_pipe;
  logic [4:1][11:0]      tag_pipe;
  logic [4:1][3:0]       src_pipe;
  logic [4:1][8:0]       bucket_a_pipe;
  logic [4:1][8:0]       bucket_b_pipe;
  logic [4:1][5:0]       mask_a_pipe;
  logic [4:1][5:0]       mask_b_pipe;
  logic [4:1][4:0]       index_pipe;
  logic [4:2]            match_valid_pipe;
  logic [4:2][4:0]       match_index_pipe;
  logic [4:2][DEPTH-1:0] match_pick_pipe;
  logic [4:1][DEPTH-1:0] vec_a_pipe;
  logic [4:1][DEPTH-1:0] vec_b_pipe;
  logic [4:0]            hsh_entry;

  assign hsh_entry = ((hsh_op == OP_SA) | (hsh_op == OP_HOST)) ? alloc_index : hsh_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_pipe <= '0;
    end else begin
      op_pipe <= {op_pipe[3:1], hsh_op};
    end
  end

  always_ff @(posedge clk) begin
    group_pipe       <= {group_pipe[3:1], hsh_group};
    tag_pipe         <= {tag_pipe[3:1], hsh_tag};
    src_pipe         <= {src_pipe[3:1], hsh_src};
    bucket_a_pipe    <= {bucket_a_pipe[3:1], hsh_bucket_a};
    bucket_b_pipe    <= {bucket_b_pipe[3:1], hsh_bucket_b};
    mask_a_pipe      <= {mask_a_pipe[3:1], hsh_mask_a};
    mask_b_pipe      <= {mask_b_pipe[3:1], hsh_mask_b};
    index_pipe       <= {index_pipe[3:1], hsh_entry};
    match_valid_pipe <= {match_valid_pipe[3:2], match_valid};
    match_index_pipe <= {match_index_pipe[3:2], match_index};
    match_pick_pipe  <= {match_pick_pipe[3:2], match_pick};
    vec_a_pipe       <= {vec_a_pipe[3:1], bucket_vec_a};
    vec_b_pipe       <= {vec_b_pipe[3:1], bucket_vec_b};
  end

  logic [3:0]       sel_op;
  logic             sel_group;
  logic [3:0]       sel_src;
  logic [8:0]       sel_bucket_a;
  logic [8:0]       sel_bucket_b;
  logic [5:0]       sel_mask_a;
  logic [5:0]       sel_mask_b;
  logic [4:0]       sel_index;
  logic             sel_match_valid;
  logic [4:0]       sel_match_index;
  logic [DEPTH-1:0] sel_vec_a;
  logic [DEPTH-1:0] sel_vec_b;

  assign sel_op          = op_pipe[4];
  assign sel_group       = group_pipe[4];
  assign sel_src         = src_pipe[4];
  assign sel_bucket_a    = bucket_a_pipe[4];
  assign sel_bucket_b    = bucket_b_pipe[4];
  assign sel_mask_a      = mask_a_pipe[4];
  assign sel_mask_b      = mask_b_pipe[4];
  assign sel_index       = index_pipe[4];
  assign sel_match_valid = match_valid_pipe[4];
  assign sel_match_index = match_index_pipe[4];
  assign sel_vec_a       = vec_a_pipe[4];
  assign sel_vec_b       = vec_b_pipe[4];

  // Collect the live clears and the ways held by writes this read did not see, a
  // cycle early at CMP. Only the resolution applied in the SEL cycle and an expiry
  // allocated in it can change them, so those are added at SEL.
  logic [8:0]       cmp_bucket_a;
  logic [8:0]       cmp_bucket_b;
  logic [DEPTH-1:0] cmp_vec_a;
  logic [DEPTH-1:0] cmp_vec_b;
  logic [5:0]       early_clear_a;
  logic [5:0]       early_clear_b;
  logic [5:0]       early_held_a;
  logic [5:0]       early_held_b;

  assign cmp_bucket_a = bucket_a_pipe[3];
  assign cmp_bucket_b = bucket_b_pipe[3];
  assign cmp_vec_a    = vec_a_pipe[3];
  assign cmp_vec_b    = vec_b_pipe[3];

  // Take the expiry of this cycle from the ways the sweep formed, less the ways that this stage's age
  // writes and the host target hold now, as the sweep does for its own mask. The sweep's late mask is
  // formed again here from the same registers, to keep it off the path to the hits.
  logic [5:0] sweep_taken_a;
  logic [5:0] sweep_taken_b;
  logic [5:0] expiry_a;
  logic [5:0] expiry_b;

  assign sweep_taken_a = ((age_write_a & age_swept_a) ? age_mask_a : 6'd0) | target_hit_a;
  assign sweep_taken_b = ((age_write_b & age_swept_b) ? age_mask_b : 6'd0) | target_hit_b;
  assign expiry_a      = form_ways & ~sweep_taken_a;
  assign expiry_b      = form_ways & ~sweep_taken_b;

  always_comb begin
    early_clear_a = '0;
    early_clear_b = '0;
    early_held_a  = '0;
    early_held_b  = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (ent_clear[e] && ent_bucket_a[e] == cmp_bucket_a) begin
        early_clear_a = early_clear_a | ent_mask_a[e];
      end
      if (ent_clear[e] && ent_bucket_b[e] == cmp_bucket_b) begin
        early_clear_b = early_clear_b | ent_mask_b[e];
      end
      if (cmp_vec_a[e] && ent_write[e]) begin
        early_held_a = early_held_a | ent_mask_a[e];
      end
      if (cmp_vec_b[e] && ent_write[e]) begin
        early_held_b = early_held_b | ent_mask_b[e];
      end
    end
    if (form_valid && !form_table && form_bucket == cmp_bucket_a) begin
      early_clear_a = early_clear_a | expiry_a;
    end
    if (form_valid && form_table && form_bucket == cmp_bucket_b) begin
      early_clear_b = early_clear_b | expiry_b;
    end
  end

  // Keep the carried answer of the CMP operation's key match, as the entry will
  // hold it at SEL. The entry's registers are read directly and the resolution
  // applied in this cycle is taken from this stage's own copy, to keep the
  // resolution's fanout off the path. A raw write that resolves now takes the
  // answer away if it lies in the written way.
  logic       fix_load_q;
  logic [4:0] fix_index_q;
  logic       fix_present_q;
  logic       fix_table_q;
  logic [2:0] fix_way_q;
  logic [3:0] fix_port_q;
  logic       fix_static_q;
  logic [4:0] cmp_match_index;
  logic       cmp_applied;
  logic       early_present;
  logic       early_table;
  logic [2:0] early_way;
  logic [3:0] early_port;
  logic       early_static;
  logic [8:0] early_bucket;
  logic       early_victim;

  // Read the matched entry through its one-hot pick
  logic [DEPTH-1:0] cmp_match_pick;
  logic             pick_present;
  logic             pick_table;
  logic [2:0]       pick_way;
  logic [3:0]       pick_port;
  logic             pick_static;
  logic [8:0]       pick_bucket_a;
  logic [8:0]       pick_bucket_b;
  logic             pick_victim;

  assign cmp_match_pick = match_pick_pipe[3];

  always_comb begin
    pick_present  = 1'b0;
    pick_table    = 1'b0;
    pick_way      = '0;
    pick_port     = '0;
    pick_static   = 1'b0;
    pick_bucket_a = '0;
    pick_bucket_b = '0;
    pick_victim   = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (cmp_match_pick[e]) begin
        pick_present  = pick_present | stored_present[e];
        pick_table    = pick_table | stored_table[e];
        pick_way      = pick_way | stored_way[e];
        pick_port     = pick_port | stored_port[e];
        pick_static   = pick_static | stored_static[e];
        pick_bucket_a = pick_bucket_a | ent_bucket_a[e];
        pick_bucket_b = pick_bucket_b | ent_bucket_b[e];
        pick_victim   = pick_victim | raw_victim[e];
      end
    end
  end

  assign cmp_match_index = match_index_pipe[3];
  assign cmp_applied     = fix_load_q & (fix_index_q == cmp_match_index);
  assign early_table     = cmp_applied ? fix_table_q : pick_table;
  assign early_way       = cmp_applied ? fix_way_q : pick_way;
  assign early_port      = cmp_applied ? fix_port_q : pick_port;
  assign early_static    = cmp_applied ? fix_static_q : pick_static;
  assign early_bucket    = early_table ? pick_bucket_b : pick_bucket_a;
  assign early_victim    = pick_victim & (early_table == host_table) & (early_way == host_way)
                         & (early_bucket == host_bucket);
  assign early_present   = (cmp_applied ? fix_present_q : pick_present) & ~early_victim;

  logic [5:0] clear_q_a;
  logic [5:0] clear_q_b;
  logic [5:0] held_q_a;
  logic [5:0] held_q_b;
  logic       carry_present_q;
  logic       carry_table_q;
  logic [2:0] carry_way_q;
  logic [3:0] carry_port_q;
  logic       carry_static_q;
  logic       swept_a_q;
  logic       swept_b_q;

  always_ff @(posedge clk) begin
    clear_q_a       <= early_clear_a;
    clear_q_b       <= early_clear_b;
    held_q_a        <= early_held_a;
    held_q_b        <= early_held_b;
    carry_present_q <= early_present;
    carry_table_q   <= early_table;
    carry_way_q     <= early_way;
    carry_port_q    <= early_port;
    carry_static_q  <= early_static;
    swept_a_q       <= form_bucket == cmp_bucket_a;
    swept_b_q       <= form_bucket == cmp_bucket_b;
  end

  // Register this cycle's resolution as the entries will see it in the next one
  logic       fix_write_q;
  logic       fix_clear_q;
  logic       fix_carry_q;
  logic       fix_vec_a_q;
  logic       fix_vec_b_q;
  logic       fix_same_a_q;
  logic       fix_same_b_q;
  logic [5:0] fix_mask_a_q;
  logic [5:0] fix_mask_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_load_q  <= 1'b0;
      fix_write_q <= 1'b0;
      fix_clear_q <= 1'b0;
    end else begin
      fix_load_q  <= res_valid & res_load;
      fix_write_q <= res_valid & res_write;
      fix_clear_q <= res_valid & res_write & res_clear;
    end
  end

  always_ff @(posedge clk) begin
    fix_index_q   <= sel_index;
    fix_carry_q   <= sel_index == cmp_match_index;
    fix_vec_a_q   <= cmp_vec_a[sel_index];
    fix_vec_b_q   <= cmp_vec_b[sel_index];
    fix_same_a_q  <= sel_bucket_a == cmp_bucket_a;
    fix_same_b_q  <= sel_bucket_b == cmp_bucket_b;
    fix_mask_a_q  <= res_mask_a;
    fix_mask_b_q  <= res_mask_b;
    fix_present_q <= res_present;
    fix_table_q   <= res_table;
    fix_way_q     <= res_way;
    fix_port_q    <= res_port;
    fix_static_q  <= res_static;
  end

  // A lookup already past HSH never saw a clear formed since, so every hit is
  // compared directly with every live expiry and flush clear, and with the expiry
  // the sweep allocates in this cycle.
  logic [5:0] clear_a;
  logic [5:0] clear_b;
  logic [5:0] held_a;
  logic [5:0] held_b;

  assign clear_a = clear_q_a | ((fix_clear_q & fix_same_a_q) ? fix_mask_a_q : 6'd0)
                 | ((form_valid & ~form_table & swept_a_q) ? expiry_a : 6'd0);
  assign clear_b = clear_q_b | ((fix_clear_q & fix_same_b_q) ? fix_mask_b_q : 6'd0)
                 | ((form_valid & form_table & swept_b_q) ? expiry_b : 6'd0);
  assign held_a  = held_q_a | ((fix_write_q & fix_vec_a_q) ? fix_mask_a_q : 6'd0);
  assign held_b  = held_q_b | ((fix_write_q & fix_vec_b_q) ? fix_mask_b_q : 6'd0);

  // Summarize the table answer
  // The first hit way is kept one-hot, and its port and flag are picked with it, so the
  // answer does not wait for a way index to be encoded and decoded again.
  logic [5:0] hit_a;
  logic [5:0] hit_b;
  logic [5:0] table_bit_a;
  logic [5:0] table_bit_b;
  logic       table_found;
  logic       table_side;
  logic [2:0] table_way;
  logic [3:0] table_port;
  logic       table_static;

  assign hit_a        = cmp_hit_a & ~clear_a & ~held_a;
  assign hit_b        = cmp_hit_b & ~clear_b & ~held_b;
  assign table_found  = |hit_a | |hit_b;
  assign table_side   = ~|hit_a;
  assign table_bit_a  = first_bit(hit_a);
  assign table_bit_b  = table_side ? first_bit(hit_b) : 6'd0;
  assign table_way    = way_index(table_bit_a | table_bit_b);

  // Judge every way for a move and for aging before the first hit is known
  logic [5:0] moved_a;
  logic [5:0] moved_b;
  logic       table_dynamic;
  logic       table_move;

  always_comb begin
    for (int w = 0; w < 6; w++) begin
      moved_a[w] = ~cmp_static_a[w] & (cmp_port_a[w] != sel_src);
      moved_b[w] = ~cmp_static_b[w] & (cmp_port_b[w] != sel_src);
    end
  end

  always_comb begin
    table_port    = '0;
    table_static  = 1'b0;
    table_dynamic = 1'b0;
    table_move    = 1'b0;
    for (int w = 0; w < 6; w++) begin
      table_port    = table_port | (table_bit_a[w] ? cmp_port_a[w] : 4'd0) | (table_bit_b[w] ? cmp_port_b[w] : 4'd0);
      table_static  = table_static | (table_bit_a[w] & cmp_static_a[w]) | (table_bit_b[w] & cmp_static_b[w]);
      table_dynamic = table_dynamic | (table_bit_a[w] & ~cmp_static_a[w]) | (table_bit_b[w] & ~cmp_static_b[w]);
      table_move    = table_move | (table_bit_a[w] & moved_a[w]) | (table_bit_b[w] & moved_b[w]);
    end
  end

  // Merge the answer, the youngest pending entry of the key wins
  logic       found;
  logic       found_side;
  logic [2:0] found_way;
  logic [3:0] found_port;
  logic       found_static;
  logic [5:0] found_bit_a;
  logic [5:0] found_bit_b;
  logic       found_dynamic;
  logic       found_move;

  logic       carry_fix;
  logic       carry_present;
  logic       carry_table;
  logic [2:0] carry_way;
  logic [3:0] carry_port;
  logic       carry_static;
  logic [5:0] carry_bit;

  assign carry_fix     = fix_load_q & fix_carry_q;
  assign carry_present = carry_fix ? fix_present_q : carry_present_q;
  assign carry_table   = carry_fix ? fix_table_q : carry_table_q;
  assign carry_way     = carry_fix ? fix_way_q : carry_way_q;
  assign carry_port    = carry_fix ? fix_port_q : carry_port_q;
  assign carry_static  = carry_fix ? fix_static_q : carry_static_q;
  assign carry_bit     = way_bit(carry_way);

  assign found        = sel_match_valid ? carry_present : table_found;
  assign found_side   = sel_match_valid ? carry_table : table_side;
  assign found_way    = sel_match_valid ? carry_way : table_way;
  assign found_port   = sel_match_valid ? carry_port : table_port;
  assign found_static = sel_match_valid ? carry_static : table_static;
  assign found_dynamic = sel_match_valid ? (carry_present & ~carry_static) : table_dynamic;
  assign found_move    = sel_match_valid ? (carry_present & ~carry_static & (carry_port != sel_src)) : table_move;
  assign found_bit_a  = sel_match_valid ? (carry_table ? 6'd0 : carry_bit) : table_bit_a;
  assign found_bit_b  = sel_match_valid ? (carry_table ? carry_bit : 6'd0) : table_bit_b;

  // Place a new entry in the emptier bucket
  logic [5:0] free_a;
  logic [5:0] free_b;
  logic [2:0] free_count_a;
  logic [2:0] free_count_b;
  logic       place_full;
  logic       place_side;
  logic [5:0] place_bit_a;
  logic [5:0] place_bit_b;
  logic [2:0] place_way;

  assign free_a       = ~cmp_used_a & ~held_a;
  assign free_b       = ~cmp_used_b & ~held_b;
  assign free_count_a = count_ways(free_a);
  assign free_count_b = count_ways(free_b);
  assign place_full   = (free_count_a == 3'd0) & (free_count_b == 3'd0);
  assign place_side   = free_count_b > free_count_a;
  assign place_bit_a  = place_side ? 6'd0 : first_bit(free_a);
  assign place_bit_b  = place_side ? first_bit(free_b) : 6'd0;
  assign place_way    = way_index(place_bit_a | place_bit_b);

  // Decide
  logic        learn_enabled;
  logic        age_a;
  logic [8:0]  age_addr_a;
  logic [5:0]  age_ways_a;
  logic [1:0]  age_value;
  logic        age_b;
  logic [8:0]  age_addr_b;
  logic [5:0]  age_ways_b;
  logic        done;
  logic        result_load;
  logic        result_found;
  logic        result_full;
  logic        result_side;
  logic [8:0]  result_bucket;
  logic [2:0]  result_way;
  logic [63:0] result_data;
  logic        target_set;
  logic [8:0]  target_set_bucket_a;
  logic [8:0]  target_set_bucket_b;
  logic [5:0]  target_set_mask_a;
  logic [5:0]  target_set_mask_b;
  logic        learn_pulse;
  logic        move_pulse;
  logic [5:0]  flush_a;
  logic [5:0]  flush_b;
  logic        raw_age;

  logic [15:0] learn_ports;

  assign learn_ports   = {6'd0, learn_en};
  assign learn_enabled = learn_ports[sel_src];
  assign flush_a       = cmp_flush_a & ~held_a;
  assign flush_b       = cmp_flush_b & ~held_b;
  assign raw_age       = host_data[59] & ~host_data[58] & parity_good(host_data);

  always_comb begin
    res_valid           = 1'b0;
    res_index           = sel_index;
    res_load            = 1'b0;
    res_present         = found;
    res_table           = found_side;
    res_way             = found_way;
    res_port            = found_port;
    res_static          = found_static;
    res_write           = 1'b0;
    res_clear           = 1'b0;
    res_zero            = 1'b0;
    res_mask_a          = '0;
    res_mask_b          = '0;
    res_release         = 1'b0;
    res_from_entry      = 1'b0;
    res_match_index     = sel_match_index;
    res_match_pick      = match_pick_pipe[4];
    res_host_next       = 1'b0;
    res_host_next_write = 1'b0;
    result_push         = 1'b0;
    age_a               = 1'b0;
    age_addr_a          = sel_bucket_a;
    age_ways_a          = '0;
    age_value           = 2'b00;
    age_b               = 1'b0;
    age_addr_b          = sel_bucket_b;
    age_ways_b          = '0;
    done                = 1'b0;
    result_load         = 1'b0;
    result_found        = 1'b0;
    result_full         = 1'b0;
    result_side         = host_table;
    result_bucket       = host_bucket;
    result_way          = host_way;
    result_data         = '0;
    target_set          = 1'b0;
    target_set_bucket_a = sel_bucket_a;
    target_set_bucket_b = sel_bucket_b;
    target_set_mask_a   = '0;
    target_set_mask_b   = '0;
    learn_pulse         = 1'b0;
    move_pulse          = 1'b0;

    case (sel_op)
      OP_DA: begin
        result_push = 1'b1;
      end

      OP_SA: begin
        if (!sel_group) begin
          res_valid      = 1'b1;
          res_load       = 1'b1;
          res_from_entry = sel_match_valid;
          if (found) begin
            if (found_move && learn_enabled) begin
              // Move in place
              res_write   = 1'b1;
              res_present = 1'b1;
              res_port    = sel_src;
              res_static  = 1'b0;
              res_mask_a  = found_bit_a;
              res_mask_b  = found_bit_b;
              move_pulse  = 1'b1;
            end else begin
              res_release = 1'b1;
            end
            if (found_dynamic) begin
              age_a      = ~found_side;
              age_b      = found_side;
              age_ways_a = found_bit_a | found_bit_b;
              age_ways_b = found_bit_a | found_bit_b;
              age_value   = 2'b01;
            end
          end else if (learn_enabled && !place_full) begin
            // Learn into the emptier bucket
            res_write   = 1'b1;
            res_present = 1'b1;
            res_table   = place_side;
            res_way     = place_way;
            res_port    = sel_src;
            res_static  = 1'b0;
            res_mask_a  = place_bit_a;
            res_mask_b  = place_bit_b;
            learn_pulse = 1'b1;
            age_a       = ~place_side;
            age_b       = place_side;
            age_ways_a  = place_bit_a | place_bit_b;
            age_ways_b  = place_bit_a | place_bit_b;
            age_value   = 2'b01;
          end else begin
            res_release = 1'b1;
          end
        end
      end

      OP_HOST: begin
        res_valid = 1'b1;
        case (host_kind)
          HK_LOOKUP: begin
            res_release   = 1'b1;
            done          = 1'b1;
            result_load   = 1'b1;
            result_found  = found;
            result_side   = found_side;
            result_bucket = found_side ? sel_bucket_b : sel_bucket_a;
            result_way    = found_way;
            result_data   = found ? make_word(host_key, found_port, found_static) : 64'd0;
          end
          HK_INSERT: begin
            res_load      = 1'b1;
            result_load   = 1'b1;
            result_found  = found;
            res_present   = 1'b1;
            res_port      = host_port;
            res_static    = host_static;
            if (found) begin
              res_write           = 1'b1;
              res_mask_a          = found_bit_a;
              res_mask_b          = found_bit_b;
              res_host_next       = 1'b1;
              res_host_next_write = 1'b1;
              result_side         = found_side;
              result_bucket       = found_side ? sel_bucket_b : sel_bucket_a;
              result_way          = found_way;
            end else if (!place_full) begin
              res_write           = 1'b1;
              res_table           = place_side;
              res_way             = place_way;
              res_mask_a          = place_bit_a;
              res_mask_b          = place_bit_b;
              res_host_next       = 1'b1;
              res_host_next_write = 1'b1;
              result_side         = place_side;
              result_bucket       = place_side ? sel_bucket_b : sel_bucket_a;
              result_way          = place_way;
            end else begin
              res_present = 1'b0;
              res_release = 1'b1;
              result_full = 1'b1;
              done        = 1'b1;
            end
            target_set        = res_write;
            target_set_mask_a = res_mask_a;
            target_set_mask_b = res_mask_b;
          end
          HK_DELETE: begin
            res_load     = 1'b1;
            res_present  = 1'b0;
            result_load  = 1'b1;
            result_found = found;
            if (found) begin
              res_write           = 1'b1;
              res_zero            = 1'b1;
              res_mask_a          = found_bit_a;
              res_mask_b          = found_bit_b;
              res_host_next       = 1'b1;
              res_host_next_write = 1'b1;
              result_side         = found_side;
              result_bucket       = found_side ? sel_bucket_b : sel_bucket_a;
              result_way          = found_way;
            end else begin
              res_release = 1'b1;
              done        = 1'b1;
            end
            target_set        = res_write;
            target_set_mask_a = res_mask_a;
            target_set_mask_b = res_mask_b;
          end
          HK_READ, HK_FLUSH: begin
            res_host_next = 1'b1;
          end
          HK_WRITE: begin
            res_host_next       = 1'b1;
            res_host_next_write = 1'b1;
          end
          default: begin
            res_release = 1'b1;
            done        = 1'b1;
          end
        endcase
      end

      OP_HREAD: begin
        res_valid = 1'b1;
        if (host_kind == HK_FLUSH && (flush_a != 6'd0 || flush_b != 6'd0)) begin
          // Turn the flush into a clear of both buckets
          res_load            = 1'b1;
          res_present         = 1'b0;
          res_write           = 1'b1;
          res_clear           = 1'b1;
          res_zero            = 1'b1;
          res_mask_a          = flush_a;
          res_mask_b          = flush_b;
          res_host_next       = 1'b1;
          res_host_next_write = 1'b1;
          target_set          = 1'b1;
          target_set_mask_a   = flush_a;
          target_set_mask_b   = flush_b;
        end else begin
          res_release = 1'b1;
          done        = 1'b1;
          if (host_kind == HK_READ) begin
            result_load = 1'b1;
            result_data = host_table ? cmp_word_b : cmp_word_a;
          end
        end
      end

      OP_HWRITE: begin
        done        = 1'b1;
        age_a       = sel_mask_a != 6'd0;
        age_b       = sel_mask_b != 6'd0;
        age_ways_a  = sel_mask_a;
        age_ways_b  = sel_mask_b;
        if (host_kind == HK_WRITE) begin
          age_value   = {1'b0, raw_age};
        end else if (host_kind == HK_INSERT) begin
          age_value   = {1'b0, ~host_static};
        end
      end

      OP_EXPIRY: begin
        age_a      = sel_mask_a != 6'd0;
        age_b      = sel_mask_b != 6'd0;
        age_ways_a = sel_mask_a;
        age_ways_b = sel_mask_b;
      end

      OP_INIT: begin
        age_a      = 1'b1;
        age_b      = 1'b1;
        age_ways_a = 6'h3F;
        age_ways_b = 6'h3F;
      end

      default: begin
      end
    endcase
  end

  assign res_source = sel_op == OP_SA;

  // Return the frame result
  assign result_tag  = tag_pipe[4];
  assign result_hit  = ~sel_group & found;
  assign result_port = (~sel_group & found) ? found_port : 4'd0;

  // Register the outputs
  // A frame's destination lookup reaches SEL the cycle before its source lookup. Its parity error is held in
  // perr_da_q and counted with the source lookup's error, learn and move, so that the counters take a frame whole.
  logic target_q;
  logic perr_sel;
  logic perr_da_q;

  assign perr_sel = ((sel_op == OP_DA) | (sel_op == OP_SA)) & ~sel_group & (cmp_perr_a | cmp_perr_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_write_a     <= 1'b0;
      age_write_b     <= 1'b0;
      hdone           <= 1'b0;
      target_q        <= 1'b0;
      cnt_learn       <= 1'b0;
      cnt_move        <= 1'b0;
      cnt_expiry_ways <= '0;
      cnt_parity      <= 2'd0;
      perr_da_q       <= 1'b0;
    end else begin
      age_write_a     <= age_a;
      age_write_b     <= age_b;
      hdone           <= done;
      cnt_learn       <= learn_pulse;
      cnt_move        <= move_pulse;
      cnt_expiry_ways <= (sel_op == OP_EXPIRY) ? {1'b0, count_ways(sel_mask_a | sel_mask_b)} : 4'd0;
      cnt_parity      <= {1'b0, perr_da_q} + {1'b0, perr_sel & (sel_op != OP_DA)};
      perr_da_q       <= perr_sel & (sel_op == OP_DA);
      if (done) begin
        target_q <= 1'b0;
      end else if (target_set) begin
        target_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    age_bucket_a <= age_addr_a;
    age_mask_a   <= age_ways_a;
    age_code_a   <= age_value;
    age_bucket_b <= age_addr_b;
    age_mask_b   <= age_ways_b;
    age_swept_a  <= age_addr_a == form_bucket;
    age_swept_b  <= age_addr_b == form_bucket;
  end

  // Every operation writes one age code to whichever table it ages, so the two tables share one code
  // register. Synthesis merged a second copy into the first, which left the copy without a partner in the
  // comparison of the layout with the RTL.
  assign age_code_b = age_code_a;

  // Hold the host write target. A raw write is known from its acceptance, so the
  // sweep already leaves its way out while the write passes HSH. Each target bucket
  // is compared with the swept bucket in every cycle, so the sweep reads registers.
  logic [8:0] target_bucket_a_q;
  logic [8:0] target_bucket_b_q;
  logic [5:0] target_mask_a_q;
  logic [5:0] target_mask_b_q;
  logic       target_swept_a_q;
  logic       target_swept_b_q;

  always_ff @(posedge clk) begin
    if (target_set) begin
      target_bucket_a_q <= target_set_bucket_a;
      target_bucket_b_q <= target_set_bucket_b;
      target_mask_a_q   <= target_set_mask_a;
      target_mask_b_q   <= target_set_mask_b;
      target_swept_a_q  <= target_set_bucket_a == form_bucket;
      target_swept_b_q  <= target_set_bucket_b == form_bucket;
    end else begin
      target_swept_a_q  <= target_bucket_a_q == form_bucket;
      target_swept_b_q  <= target_bucket_b_q == form_bucket;
    end
  end

  // Give the sweep the target's ways in the swept bucket. A raw write and a held
  // target belong to different host operations, so at most one is live.
  assign target_hit_a = host_target_a | ((target_q & target_swept_a_q) ? target_mask_a_q : 6'd0);
  assign target_hit_b = host_target_b | ((target_q & target_swept_b_q) ? target_mask_b_q : 6'd0);

  // Hold the host result until the next command
  always_ff @(posedge clk) begin
    if (result_load) begin
      hdone_found  <= result_found;
      hdone_full   <= result_full;
      hdone_table  <= result_side;
      hdone_bucket <= result_bucket;
      hdone_way    <= result_way;
      hdone_data   <= result_data;
    end else if ((sel_op == OP_HOST) && (host_kind == HK_WRITE || host_kind == HK_FLUSH)) begin
      hdone_found  <= 1'b0;
      hdone_full   <= 1'b0;
      hdone_table  <= host_table;
      hdone_bucket <= host_bucket;
      hdone_way    <= host_way;
      hdone_data   <= '0;
    end
  end

endmodule
