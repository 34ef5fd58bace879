// MAC learning and forwarding table

module fdb #(
  parameter int       PENDING_DEPTH  = 19,
  parameter int       RESULT_CREDITS = 2,
  parameter bit [3:0] NODE_ID        = 4'h1
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [3:0]  req_src_port,
  input  logic [5:0]  req_fid,
  input  logic [47:0] req_da,
  input  logic [47:0] req_sa,
  input  logic [11:0] req_tag,
  output logic        res_valid,
  output logic [11:0] res_tag,
  output logic        res_hit,
  output logic [3:0]  res_port,
  input  logic        res_credit,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Tie scan outputs, the flow stitches the chains
  assign scan_out = 8'd0;

  // Synchronize the resets
  logic core_rst_n;
  logic ring_rst_n;

  fdb_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  fdb_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_n)
  );

  // Connect the ring node and the command crossing
  logic        host_req;
  logic [3:0]  cmd_opcode;
  logic [53:0] cmd_key;
  logic        cmd_table;
  logic [8:0]  cmd_bucket;
  logic [2:0]  cmd_way;
  logic [63:0] cmd_data;
  logic [3:0]  cmd_port;
  logic        cmd_static;
  logic        cmd_all;
  logic [9:0]  cmd_learn_en;
  logic        cmd_age_enable;
  logic [31:0] cmd_age_period;
  logic        core_ack;
  logic        core_busy;
  logic [63:0] resp_data;
  logic        resp_found;
  logic        resp_full;
  logic        resp_table;
  logic [8:0]  resp_bucket;
  logic [2:0]  resp_way;

  fdb_host #(
    .NODE_ID (NODE_ID)
  ) u_host (
    .clk_ring       (clk_ring),
    .rst_ring_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_mode      (scan_mode),
    .host_req       (host_req),
    .cmd_opcode     (cmd_opcode),
    .cmd_key        (cmd_key),
    .cmd_table      (cmd_table),
    .cmd_bucket     (cmd_bucket),
    .cmd_way        (cmd_way),
    .cmd_data       (cmd_data),
    .cmd_port       (cmd_port),
    .cmd_static     (cmd_static),
    .cmd_all        (cmd_all),
    .cmd_learn_en   (cmd_learn_en),
    .cmd_age_enable (cmd_age_enable),
    .cmd_age_period (cmd_age_period),
    .core_ack       (core_ack),
    .core_busy      (core_busy),
    .resp_data      (resp_data),
    .resp_found     (resp_found),
    .resp_full      (resp_full),
    .resp_table     (resp_table),
    .resp_bucket    (resp_bucket),
    .resp_way       (resp_way)
  );

  logic        hop_valid;
  logic        hop_ready;
  logic [2:0]  hop_kind;
  logic        hop_raw;
  logic [53:0] hop_key;
  logic        hop_table;
  logic [8:0]  hop_bucket;
  logic [2:0]  hop_way;
  logic [63:0] hop_data;
  logic [3:0]  hop_port;
  logic        hop_static;
  logic        hop_all;
  logic        hdone;
  logic        hdone_found;
  logic        hdone_full;
  logic        hdone_table;
  logic [8:0]  hdone_bucket;
  logic [2:0]  hdone_way;
  logic [63:0] hdone_data;
  logic [9:0]  learn_en;
  logic        age_enable;
  logic [31:0] age_period;
  logic        cnt_learn;
  logic        cnt_move;
  logic [3:0]  cnt_expiry_ways;
  logic [1:0]  cnt_parity;
  logic        init_done;

  fdb_host_cdc u_host_cdc (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .host_req        (host_req),
    .cmd_opcode      (cmd_opcode),
    .cmd_key         (cmd_key),
    .cmd_table       (cmd_table),
    .cmd_bucket      (cmd_bucket),
    .cmd_way         (cmd_way),
    .cmd_data        (cmd_data),
    .cmd_port        (cmd_port),
    .cmd_static      (cmd_static),
    .cmd_all         (cmd_all),
    .cmd_learn_en    (cmd_learn_en),
    .cmd_age_enable  (cmd_age_enable),
    .cmd_age_period  (cmd_age_period),
    .core_ack        (core_ack),
    .core_busy       (core_busy),
    .resp_data       (resp_data),
    .resp_found      (resp_found),
    .resp_full       (resp_full),
    .resp_table      (resp_table),
    .resp_bucket     (resp_bucket),
    .resp_way        (resp_way),
    .hop_valid       (hop_valid),
    .hop_ready       (hop_ready),
    .hop_kind        (hop_kind),
    .hop_raw         (hop_raw),
    .hop_key         (hop_key),
    .hop_table       (hop_table),
    .hop_bucket      (hop_bucket),
    .hop_way         (hop_way),
    .hop_data        (hop_data),
    .hop_port        (hop_port),
    .hop_static      (hop_static),
    .hop_all         (hop_all),
    .hdone           (hdone),
    .hdone_found     (hdone_found),
    .hdone_full      (hdone_full),
    .hdone_table     (hdone_table),
    .hdone_bucket    (hdone_bucket),
    .hdone_way       (hdone_way),
    .hdone_data      (hdone_data),
    .learn_en        (learn_en),
    .age_enable      (age_enable),
    .age_period      (age_period),
    .cnt_learn       (cnt_learn),
    .cnt_move        (cnt_move),
    .cnt_expiry_ways (cnt_expiry_ways),
    .cnt_parity      (cnt_parity),
    .init_done       (init_done)
  );

  // Take requests
  logic        accept;
  logic        result_room;
  logic        intake_want;
  logic        intake_grant;
  logic [5:0]  host_target_a;
  logic [5:0]  host_target_b;
  logic [8:0]  expiry_bucket;
  logic [53:0] hash_key;
  logic        host_want;
  logic        host_reserved;
  logic        host_issue_ready;
  logic        host_issue_write;
  logic        expiry_ready;
  logic        learn_ready;
  logic [4:0]  cand_index;
  logic        issue_valid;
  logic        issue_write;
  logic        issue_learn;
  logic        issue_host;
  logic [4:0]  issue_index;
  logic [53:0] issue_key;
  logic [8:0]  issue_bucket_a;
  logic [8:0]  issue_bucket_b;
  logic [5:0]  issue_mask_a;
  logic [5:0]  issue_mask_b;
  logic [3:0]  issue_port;
  logic        issue_static;
  logic        issue_zero;
  logic        issue_raw;
  logic [8:0]  hash_a;
  logic [8:0]  hash_b;
  logic [3:0]  hsh_op;
  logic        hsh_alloc;
  logic        hsh_host;
  logic        hsh_group;
  logic [11:0] hsh_tag;
  logic [3:0]  hsh_src;
  logic [53:0] hsh_key;
  logic [53:0] lookup_key;
  logic        hsh_check;
  logic [8:0]  hsh_bucket_a;
  logic [8:0]  hsh_bucket_b;
  logic [5:0]  hsh_mask_a;
  logic [5:0]  hsh_mask_b;
  logic [4:0]  hsh_index;
  logic        table_read;
  logic [5:0]  table_write_a;
  logic [5:0]  table_write_b;
  logic [63:0] table_data;
  logic [2:0]  host_kind;
  logic [53:0] host_key;
  logic        host_table;
  logic [8:0]  host_bucket;
  logic [2:0]  host_way;
  logic [63:0] host_data;
  logic [3:0]  host_port;
  logic        host_static;
  logic        host_all;

  fdb_intake u_intake (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_src_port     (req_src_port),
    .req_fid          (req_fid),
    .req_da           (req_da),
    .req_sa           (req_sa),
    .req_tag          (req_tag),
    .accept           (accept),
    .init_done        (init_done),
    .result_room      (result_room),
    .intake_want      (intake_want),
    .intake_grant     (intake_grant),
    .hop_valid        (hop_valid),
    .hop_ready        (hop_ready),
    .hop_kind         (hop_kind),
    .hop_raw          (hop_raw),
    .hop_key          (hop_key),
    .hop_table        (hop_table),
    .hop_bucket       (hop_bucket),
    .hop_way          (hop_way),
    .hop_data         (hop_data),
    .hop_port         (hop_port),
    .hop_static       (hop_static),
    .hop_all          (hop_all),
    .hdone            (hdone),
    .host_target_a    (host_target_a),
    .host_target_b    (host_target_b),
    .sweep_bucket     (expiry_bucket),
    .host_want        (host_want),
    .host_reserved    (host_reserved),
    .host_issue_ready (host_issue_ready),
    .host_issue_write (host_issue_write),
    .expiry_ready     (expiry_ready),
    .learn_ready      (learn_ready),
    .cand_index       (cand_index),
    .issue_valid      (issue_valid),
    .issue_write      (issue_write),
    .issue_learn      (issue_learn),
    .issue_host       (issue_host),
    .issue_index      (issue_index),
    .issue_key        (issue_key),
    .issue_bucket_a   (issue_bucket_a),
    .issue_bucket_b   (issue_bucket_b),
    .issue_mask_a     (issue_mask_a),
    .issue_mask_b     (issue_mask_b),
    .issue_port       (issue_port),
    .issue_static     (issue_static),
    .issue_zero       (issue_zero),
    .issue_raw        (issue_raw),
    .hash_key         (hash_key),
    .hash_a           (hash_a),
    .hash_b           (hash_b),
    .hsh_op           (hsh_op),
    .hsh_alloc        (hsh_alloc),
    .hsh_host         (hsh_host),
    .hsh_group        (hsh_group),
    .hsh_tag          (hsh_tag),
    .hsh_src          (hsh_src),
    .hsh_key          (hsh_key),
    .lookup_key       (lookup_key),
    .hsh_check        (hsh_check),
    .hsh_bucket_a     (hsh_bucket_a),
    .hsh_bucket_b     (hsh_bucket_b),
    .hsh_mask_a       (hsh_mask_a),
    .hsh_mask_b       (hsh_mask_b),
    .hsh_index        (hsh_index),
    .table_read       (table_read),
    .table_write_a    (table_write_a),
    .table_write_b    (table_write_b),
    .table_data       (table_data),
    .host_kind        (host_kind),
    .host_key         (host_key),
    .host_table       (host_table),
    .host_bucket      (host_bucket),
    .host_way         (host_way),
    .host_data        (host_data),
    .host_port        (host_port),
    .host_static      (host_static),
    .host_all         (host_all)
  );

  fdb_hash u_hash (
    .key    (hash_key),
    .hash_a (hash_a),
    .hash_b (hash_b)
  );

  // Check hazards in the pending-key queue
  logic                          match_valid;
  logic [4:0]                    match_index;
  logic [PENDING_DEPTH-1:0]      match_pick;
  logic [PENDING_DEPTH-1:0]      bucket_vec_a;
  logic [PENDING_DEPTH-1:0]      bucket_vec_b;
  logic [4:0]                    alloc_index;
  logic                          sweep_want;
  logic                          sweep_grant;
  logic                          sweep_return;
  logic                          expiry_alloc;
  logic                          expiry_table;
  logic [5:0]                    expiry_mask;
  logic [5:0]                    expiry_ways;
  logic                          res_valid_sel;
  logic                          res_source;
  logic [4:0]                    res_index;
  logic                          res_load;
  logic                          res_present;
  logic                          res_table;
  logic [2:0]                    res_way;
  logic [3:0]                    res_port_sel;
  logic                          res_static;
  logic                          res_write;
  logic                          res_clear;
  logic                          res_zero;
  logic [5:0]                    res_mask_a;
  logic [5:0]                    res_mask_b;
  logic                          res_release;
  logic                          res_from_entry;
  logic [4:0]                    res_match_index;
  logic [PENDING_DEPTH-1:0]      res_match_pick;
  logic                          res_host_next;
  logic                          res_host_next_write;
  logic [PENDING_DEPTH-1:0]      ent_clear;
  logic [PENDING_DEPTH-1:0]      ent_write;
  logic [PENDING_DEPTH-1:0][8:0] ent_bucket_a;
  logic [PENDING_DEPTH-1:0][8:0] ent_bucket_b;
  logic [PENDING_DEPTH-1:0][5:0] ent_mask_a;
  logic [PENDING_DEPTH-1:0][5:0] ent_mask_b;
  logic [PENDING_DEPTH-1:0]      ent_present;
  logic [PENDING_DEPTH-1:0]      ent_table;
  logic [PENDING_DEPTH-1:0][2:0] ent_way;
  logic [PENDING_DEPTH-1:0][3:0] ent_port;
  logic [PENDING_DEPTH-1:0]      ent_static;
  logic [PENDING_DEPTH-1:0]      stored_present;
  logic [PENDING_DEPTH-1:0]      stored_table;
  logic [PENDING_DEPTH-1:0][2:0] stored_way;
  logic [PENDING_DEPTH-1:0][3:0] stored_port;
  logic [PENDING_DEPTH-1:0]      stored_static;
  logic [PENDING_DEPTH-1:0]      raw_victim;

  fdb_pending #(
    .DEPTH (PENDING_DEPTH)
  ) u_pending (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_mode           (scan_mode),
    .intake_want         (intake_want),
    .intake_grant        (intake_grant),
    .sweep_want          (sweep_want),
    .sweep_grant         (sweep_grant),
    .sweep_return        (sweep_return),
    .host_want           (host_want),
    .host_reserved       (host_reserved),
    .hsh_op              (hsh_op),
    .hsh_alloc           (hsh_alloc),
    .hsh_host            (hsh_host),
    .hsh_group           (hsh_group),
    .hsh_key             (hsh_key),
    .lookup_key          (lookup_key),
    .hsh_check           (hsh_check),
    .hsh_bucket_a        (hsh_bucket_a),
    .hsh_bucket_b        (hsh_bucket_b),
    .host_kind           (host_kind),
    .host_table          (host_table),
    .host_bucket         (host_bucket),
    .host_way            (host_way),
    .host_data           (host_data),
    .match_valid         (match_valid),
    .match_index         (match_index),
    .match_pick          (match_pick),
    .bucket_vec_a        (bucket_vec_a),
    .bucket_vec_b        (bucket_vec_b),
    .alloc_index         (alloc_index),
    .expiry_alloc        (expiry_alloc),
    .expiry_table        (expiry_table),
    .expiry_bucket       (expiry_bucket),
    .expiry_mask         (expiry_mask),
    .host_issue_ready    (host_issue_ready),
    .host_issue_write    (host_issue_write),
    .expiry_ready        (expiry_ready),
    .learn_ready         (learn_ready),
    .cand_index          (cand_index),
    .issue_valid         (issue_valid),
    .issue_write         (issue_write),
    .issue_learn         (issue_learn),
    .issue_host          (issue_host),
    .issue_key           (issue_key),
    .issue_bucket_a      (issue_bucket_a),
    .issue_bucket_b      (issue_bucket_b),
    .issue_mask_a        (issue_mask_a),
    .issue_mask_b        (issue_mask_b),
    .issue_port          (issue_port),
    .issue_static        (issue_static),
    .issue_zero          (issue_zero),
    .issue_raw           (issue_raw),
    .res_valid           (res_valid_sel),
    .res_source          (res_source),
    .res_index           (res_index),
    .res_load            (res_load),
    .res_present         (res_present),
    .res_table           (res_table),
    .res_way             (res_way),
    .res_port            (res_port_sel),
    .res_static          (res_static),
    .res_write           (res_write),
    .res_clear           (res_clear),
    .res_zero            (res_zero),
    .res_mask_a          (res_mask_a),
    .res_mask_b          (res_mask_b),
    .res_release         (res_release),
    .res_from_entry      (res_from_entry),
    .res_match_index     (res_match_index),
    .res_match_pick      (res_match_pick),
    .res_host_next       (res_host_next),
    .res_host_next_write (res_host_next_write),
    .ent_clear           (ent_clear),
    .ent_write           (ent_write),
    .ent_bucket_a        (ent_bucket_a),
    .ent_bucket_b        (ent_bucket_b),
    .ent_mask_a          (ent_mask_a),
    .ent_mask_b          (ent_mask_b),
    .ent_present         (ent_present),
    .ent_table           (ent_table),
    .ent_way             (ent_way),
    .ent_port            (ent_port),
    .ent_static          (ent_static),
    .stored_present      (stored_present),
    .stored_table        (stored_table),
    .stored_way          (stored_way),
    .stored_port         (stored_port),
    .stored_static       (stored_static),
    .raw_victim          (raw_victim)
  );

  // Look up both tables
  logic [5:0]      cmp_hit_a;
  logic [5:0]      cmp_used_a;
  logic [5:0]      cmp_flush_a;
  logic            cmp_perr_a;
  logic [5:0][3:0] cmp_port_a;
  logic [5:0]      cmp_static_a;
  logic [63:0]     cmp_word_a;
  logic [5:0]      cmp_hit_b;
  logic [5:0]      cmp_used_b;
  logic [5:0]      cmp_flush_b;
  logic            cmp_perr_b;
  logic [5:0][3:0] cmp_port_b;
  logic [5:0]      cmp_static_b;
  logic [63:0]     cmp_word_b;

  fdb_table u_table_a (
    .clk        (clk_core),
    .scan_mode  (scan_mode),
    .read       (table_read),
    .write_ways (table_write_a),
    .bucket     (hsh_bucket_a),
    .write_data (table_data),
    .key        (hsh_key),
    .flush_port (host_port),
    .flush_all  (host_all),
    .read_way   (host_way),
    .hit        (cmp_hit_a),
    .used       (cmp_used_a),
    .flush      (cmp_flush_a),
    .perr       (cmp_perr_a),
    .port       (cmp_port_a),
    .stat       (cmp_static_a),
    .word       (cmp_word_a)
  );

  fdb_table u_table_b (
    .clk        (clk_core),
    .scan_mode  (scan_mode),
    .read       (table_read),
    .write_ways (table_write_b),
    .bucket     (hsh_bucket_b),
    .write_data (table_data),
    .key        (hsh_key),
    .flush_port (host_port),
    .flush_all  (host_all),
    .read_way   (host_way),
    .hit        (cmp_hit_b),
    .used       (cmp_used_b),
    .flush      (cmp_flush_b),
    .perr       (cmp_perr_b),
    .port       (cmp_port_b),
    .stat       (cmp_static_b),
    .word       (cmp_word_b)
  );

  // Select
  logic        result_push;
  logic [11:0] result_tag;
  logic        result_hit;
  logic [3:0]  result_port;
  logic        age_write_a;
  logic [8:0]  age_bucket_a;
  logic [5:0]  age_mask_a;
  logic [1:0]  age_code_a;
  logic        age_write_b;
  logic [8:0]  age_bucket_b;
  logic [5:0]  age_mask_b;
  logic [1:0]  age_code_b;
  logic        age_swept_a;
  logic        age_swept_b;
  logic [5:0]  target_hit_a;
  logic [5:0]  target_hit_b;

  fdb_select #(
    .DEPTH (PENDING_DEPTH)
  ) u_select (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .hsh_op              (hsh_op),
    .hsh_group           (hsh_group),
    .hsh_tag             (hsh_tag),
    .hsh_src             (hsh_src),
    .hsh_bucket_a        (hsh_bucket_a),
    .hsh_bucket_b        (hsh_bucket_b),
    .hsh_mask_a          (hsh_mask_a),
    .hsh_mask_b          (hsh_mask_b),
    .hsh_index           (hsh_index),
    .alloc_index         (alloc_index),
    .match_valid         (match_valid),
    .match_index         (match_index),
    .match_pick          (match_pick),
    .bucket_vec_a        (bucket_vec_a),
    .bucket_vec_b        (bucket_vec_b),
    .host_target_a       (host_target_a),
    .host_target_b       (host_target_b),
    .host_kind           (host_kind),
    .host_key            (host_key),
    .host_table          (host_table),
    .host_bucket         (host_bucket),
    .host_way            (host_way),
    .host_data           (host_data),
    .host_port           (host_port),
    .host_static         (host_static),
    .learn_en            (learn_en),
    .cmp_hit_a           (cmp_hit_a),
    .cmp_used_a          (cmp_used_a),
    .cmp_flush_a         (cmp_flush_a),
    .cmp_perr_a          (cmp_perr_a),
    .cmp_port_a          (cmp_port_a),
    .cmp_static_a        (cmp_static_a),
    .cmp_word_a          (cmp_word_a),
    .cmp_hit_b           (cmp_hit_b),
    .cmp_used_b          (cmp_used_b),
    .cmp_flush_b         (cmp_flush_b),
    .cmp_perr_b          (cmp_perr_b),
    .cmp_port_b          (cmp_port_b),
    .cmp_static_b        (cmp_static_b),
    .cmp_word_b          (cmp_word_b),
    .ent_clear           (ent_clear),
    .ent_write           (ent_write),
    .ent_bucket_a        (ent_bucket_a),
    .ent_bucket_b        (ent_bucket_b),
    .ent_mask_a          (ent_mask_a),
    .ent_mask_b          (ent_mask_b),
    .ent_present         (ent_present),
    .ent_table           (ent_table),
    .ent_way             (ent_way),
    .ent_port            (ent_port),
    .ent_static          (ent_static),
    .stored_present      (stored_present),
    .stored_table        (stored_table),
    .stored_way          (stored_way),
    .stored_port         (stored_port),
    .stored_static       (stored_static),
    .raw_victim          (raw_victim),
    .form_valid          (expiry_alloc),
    .form_table          (expiry_table),
    .form_bucket         (expiry_bucket),
    .form_ways           (expiry_ways),
    .res_valid           (res_valid_sel),
    .res_source          (res_source),
    .res_index           (res_index),
    .res_load            (res_load),
    .res_present         (res_present),
    .res_table           (res_table),
    .res_way             (res_way),
    .res_port            (res_port_sel),
    .res_static          (res_static),
    .res_write           (res_write),
    .res_clear           (res_clear),
    .res_zero            (res_zero),
    .res_mask_a          (res_mask_a),
    .res_mask_b          (res_mask_b),
    .res_release         (res_release),
    .res_from_entry      (res_from_entry),
    .res_match_index     (res_match_index),
    .res_match_pick      (res_match_pick),
    .res_host_next       (res_host_next),
    .res_host_next_write (res_host_next_write),
    .result_push         (result_push),
    .result_tag          (result_tag),
    .result_hit          (result_hit),
    .result_port         (result_port),
    .age_write_a         (age_write_a),
    .age_bucket_a        (age_bucket_a),
    .age_mask_a          (age_mask_a),
    .age_code_a          (age_code_a),
    .age_write_b         (age_write_b),
    .age_bucket_b        (age_bucket_b),
    .age_mask_b          (age_mask_b),
    .age_code_b          (age_code_b),
    .age_swept_a         (age_swept_a),
    .age_swept_b         (age_swept_b),
    .target_hit_a        (target_hit_a),
    .target_hit_b        (target_hit_b),
    .hdone               (hdone),
    .hdone_found         (hdone_found),
    .hdone_full          (hdone_full),
    .hdone_table         (hdone_table),
    .hdone_bucket        (hdone_bucket),
    .hdone_way           (hdone_way),
    .hdone_data          (hdone_data),
    .cnt_learn           (cnt_learn),
    .cnt_move            (cnt_move),
    .cnt_expiry_ways     (cnt_expiry_ways),
    .cnt_parity          (cnt_parity)
  );

  // Sweep the ages
  logic        age_read;
  logic [8:0]  age_read_bucket;
  logic [15:0] age_read_data_a;
  logic [15:0] age_read_data_b;
  logic        age_pin_write_a;
  logic [8:0]  age_pin_bucket_a;
  logic [15:0] age_pin_data_a;
  logic [15:0] age_pin_mask_a;
  logic        age_pin_write_b;
  logic [8:0]  age_pin_bucket_b;
  logic [15:0] age_pin_data_b;
  logic [15:0] age_pin_mask_b;

  fdb_aging u_aging (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .init_done       (init_done),
    .age_enable      (age_enable),
    .age_period      (age_period),
    .sweep_want      (sweep_want),
    .sweep_grant     (sweep_grant),
    .sweep_return    (sweep_return),
    .expiry_alloc    (expiry_alloc),
    .expiry_table    (expiry_table),
    .expiry_bucket   (expiry_bucket),
    .expiry_mask     (expiry_mask),
    .expiry_ways     (expiry_ways),
    .sel_write_a     (age_write_a),
    .sel_bucket_a    (age_bucket_a),
    .sel_mask_a      (age_mask_a),
    .sel_code_a      (age_code_a),
    .sel_write_b     (age_write_b),
    .sel_bucket_b    (age_bucket_b),
    .sel_mask_b      (age_mask_b),
    .sel_code_b      (age_code_b),
    .sel_swept_a     (age_swept_a),
    .sel_swept_b     (age_swept_b),
    .target_hit_a    (target_hit_a),
    .target_hit_b    (target_hit_b),
    .read            (age_read),
    .read_bucket     (age_read_bucket),
    .read_data_a     (age_read_data_a),
    .read_data_b     (age_read_data_b),
    .write_a         (age_pin_write_a),
    .write_bucket_a  (age_pin_bucket_a),
    .write_data_a    (age_pin_data_a),
    .write_mask_a    (age_pin_mask_a),
    .write_b         (age_pin_write_b),
    .write_bucket_b  (age_pin_bucket_b),
    .write_data_b    (age_pin_data_b),
    .write_mask_b    (age_pin_mask_b)
  );

  fdb_age_ram u_age_a (
    .clk           (clk_core),
    .scan_mode     (scan_mode),
    .read          (age_read),
    .read_address  (age_read_bucket),
    .write         (age_pin_write_a),
    .write_address (age_pin_bucket_a),
    .write_data    (age_pin_data_a),
    .write_mask    (age_pin_mask_a),
    .read_data     (age_read_data_a)
  );

  fdb_age_ram u_age_b (
    .clk           (clk_core),
    .scan_mode     (scan_mode),
    .read          (age_read),
    .read_address  (age_read_bucket),
    .write         (age_pin_write_b),
    .write_address (age_pin_bucket_b),
    .write_data    (age_pin_data_b),
    .write_mask    (age_pin_mask_b),
    .read_data     (age_read_data_b)
  );

  // Return results
  fdb_result #(
    .RESULT_CREDITS (RESULT_CREDITS)
  ) u_result (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .push       (result_push),
    .push_tag   (result_tag),
    .push_hit   (result_hit),
    .push_port  (result_port),
    .accept     (accept),
    .room       (result_room),
    .res_credit (res_credit),
    .res_valid  (res_valid),
    .res_tag    (res_tag),
    .res_hit    (res_hit),
    .res_port   (res_port)
  );

endmodule
