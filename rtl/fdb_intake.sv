// Request intake and slot sequencer

module fdb_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // requests
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [3:0]  req_src_port,
  input  logic [5:0]  req_fid,
  input  logic [47:0] req_da,
  input  logic [47:0] req_sa,
  input  logic [11:0] req_tag,
  output logic        accept,
  input  logic        init_done,
  input  logic        result_room,
  output logic        intake_want,
  input  logic        intake_grant,

  // host operations
  input  logic        hop_valid,
  output logic        hop_ready,
  input  logic [2:0]  hop_kind,
  input  logic        hop_raw,
  input  logic [53:0] hop_key,
  input  logic        hop_table,
  input  logic [8:0]  hop_bucket,
  input  logic [2:0]  hop_way,
  input  logic [63:0] hop_data,
  input  logic [3:0]  hop_port,
  input  logic        hop_static,
  input  logic        hop_all,
  input  logic        hdone,
  output logic [5:0]  host_target_a,
  output logic [5:0]  host_target_b,
  input  logic [8:0]  sweep_bucket,
  output logic        host_want,
  input  logic        host_reserved,

  // write slot candidates and choice
  input  logic        host_issue_ready,
  input  logic        host_issue_write,
  input  logic        expiry_ready,
  input  logic        learn_ready,
  input  logic [4:0]  cand_index,
  output logic        issue_valid,
  output logic        issue_write,
  output logic        issue_learn,
  output logic        issue_host,
  output logic [4:0]  issue_index,
  input  logic [53:0] issue_key,
  input  logic [8:0]  issue_bucket_a,
  input  logic [8:0]  issue_bucket_b,
  input  logic [5:0]  issue_mask_a,
  input  logic [5:0]  issue_mask_b,
  input  logic [3:0]  issue_port,
  input  logic        issue_static,
  input  logic        issue_zero,
  input  logic        issue_raw,

  // HSH stage
  output logic [53:0] hash_key,
  input  logic [8:0]  hash_a,
  input  logic [8:0]  hash_b,
  output logic [3:0]  hsh_op,
  output logic        hsh_alloc,
  output logic        hsh_host,
  output logic        hsh_group,
  output logic [11:0] hsh_tag,
  output logic [3:0]  hsh_src,
  output logic [53:0] hsh_key,
  output logic [53:0] lookup_key,
  output logic        hsh_check,
  output logic [8:0]  hsh_bucket_a,
  output logic [8:0]  hsh_bucket_b,
  output logic [5:0]  hsh_mask_a,
  output logic [5:0]  hsh_mask_b,
  output logic [4:0]  hsh_index,
  output logic        table_read,
  output logic [5:0]  table_write_a,
  output logic [5:0]  table_write_b,
  output logic [63:0] table_data,

  // host operation register
  output logic [2:0]  host_kind,
  output logic [53:0] host_key,
  output logic        host_table,
  output logic [8:0]  host_bucket,
  output logic [2:0]  host_way,
  output logic [63:0] host_data,
  output logic [3:0]  host_port,
  output logic        host_static,
  output logic        host_all
);

  localparam logic [3:0] OP_NONE   = 4'd0;
  localparam logic [3:0] OP_DA     = 4'd1;
  localparam logic [3:0] OP_SA     = 4'd2;
  localparam logic [3:0] OP_HOST   = 4'd3;
  localparam logic [3:0] OP_HREAD  = 4'd4;
  localparam logic [3:0] OP_HWRITE = 4'd5;
  localparam logic [3:0] OP_EXPIRY = 4'd6;
  localparam logic [3:0] OP_LEARN  = 4'd7;
  localparam logic [3:0] OP_INIT   = 4'd8;

  localparam logic [2:0] HK_INIT   = 3'd0;
  localparam logic [2:0] HK_WRITE  = 3'd2;
  localparam logic [2:0] HK_INSERT = 3'd3;
  localparam logic [2:0] HK_DELETE = 3'd4;
  localparam logic [2:0] HK_LOOKUP = 3'd5;

  function automatic logic [63:0] make_word(input logic [53:0] key, input logic [3:0] port, input logic stat);
    logic [63:0] word;
    word = {4'd0, 1'b1, stat, port, key};
    for (int g = 0; g < 4; g++) begin
      word[60+g] = ^word[15*g +: 15];
    end
    return word;
  endfunction

  // Register the request
  logic [3:0]  in_src;
  logic [5:0]  in_fid;
  logic [47:0] in_da;
  logic [47:0] in_sa;
  logic [11:0] in_tag;
  logic [1:0]  lookup_due;
  logic        slot_free;
  logic        host_raw;
  logic [1:0]  cool_q;

  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      in_src <= req_src_port;
      in_fid <= req_fid;
      in_da  <= req_da;
      in_sa  <= req_sa;
      in_tag <= req_tag;
    end
  end

  // Raise req_ready at most every third cycle, against a reserved entry
  // The free write slot is kept in a register of its own, apart from the lookup
  // flags that steer the key multiplexers, to keep its fanout short.
  assign intake_want = ~req_ready & (cool_q <= 2'd1) & init_done & result_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready  <= 1'b0;
      lookup_due <= 2'b00;
      slot_free  <= 1'b1;
      cool_q     <= 2'd0;
    end else begin
      if (accept) begin
        req_ready <= 1'b0;
      end else if (intake_want && intake_grant) begin
        req_ready <= 1'b1;
      end
      lookup_due <= accept ? 2'b01 : {lookup_due[0], 1'b0};
      slot_free  <= ~accept & ~lookup_due[0];
      if (accept) begin
        cool_q <= 2'd2;
      end else if (cool_q != 2'd0) begin
        cool_q <= cool_q - 2'd1;
      end
    end
  end

  // Choose the operation for the next HSH cycle
  logic host_busy_q;
  logic take_hop;
  logic take_host;
  logic take_expiry;
  logic take_learn;

  assign hop_ready   = slot_free & host_reserved & ~host_busy_q;
  assign take_hop    = hop_valid & hop_ready;
  assign take_host   = slot_free & ~take_hop & host_issue_ready;
  assign take_expiry = slot_free & ~take_hop & ~host_issue_ready & expiry_ready;
  assign take_learn  = slot_free & ~take_hop & ~host_issue_ready & ~expiry_ready & learn_ready;
  assign host_want   = hop_valid;

  assign issue_valid = take_host | take_expiry | take_learn;
  assign issue_write = take_expiry | take_learn | (take_host & host_issue_write);
  assign issue_learn = take_learn;
  assign issue_host  = take_host;
  assign issue_index = cand_index;

  // Decode a raw write when it is taken, and compare its bucket with the swept one
  // in every cycle, so the sweep reads its host target from registers. The target
  // is kept as the written way of each table, to keep the host table and way
  // registers off the sweep's and SEL's paths.
  logic [5:0] hop_way_bit;
  logic [5:0] host_way_bit;

  assign hop_way_bit = 6'd1 << hop_way;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy_q   <= 1'b0;
      host_raw      <= 1'b0;
      host_target_a <= '0;
      host_target_b <= '0;
    end else if (take_hop && hop_kind != HK_INIT) begin
      host_busy_q   <= 1'b1;
      host_raw      <= hop_kind == HK_WRITE;
      host_target_a <= ((hop_kind == HK_WRITE) && (hop_bucket == sweep_bucket) && !hop_table) ? hop_way_bit : 6'd0;
      host_target_b <= ((hop_kind == HK_WRITE) && (hop_bucket == sweep_bucket) && hop_table) ? hop_way_bit : 6'd0;
    end else if (hdone) begin
      host_busy_q   <= 1'b0;
      host_raw      <= 1'b0;
      host_target_a <= '0;
      host_target_b <= '0;
    end else begin
      host_target_a <= (host_raw && (host_bucket == sweep_bucket) && !host_table) ? host_way_bit : 6'd0;
      host_target_b <= (host_raw && (host_bucket == sweep_bucket) && host_table) ? host_way_bit : 6'd0;
    end
  end

  // Hold the host operation
  logic host_clock;

  fdb_clock_gate u_host_gate (
    .clk       (clk),
    .enable    (take_hop),
    .scan_mode (scan_mode),
    .gclk      (host_clock)
  );

  always_ff @(posedge host_clock) begin
    host_way_bit <= hop_way_bit;
    host_kind    <= hop_kind;
    host_key     <= hop_key;
    host_table   <= hop_table;
    host_bucket  <= hop_bucket;
    host_way     <= hop_way;
    host_data    <= hop_data;
    host_port    <= hop_port;
    host_static  <= hop_static;
    host_all     <= hop_all;
  end

  // Register the next lookup's key a cycle ahead, to hash and compare it a cycle before HSH
  // A frame's destination address is taken from the request in the cycle it is accepted. A request is
  // never accepted in the cycle before the source address is due, and a host command is offered only
  // once its copy has settled, so every arm holds the key of the operation that the next HSH cycle takes.
  logic [53:0] next_key_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      next_key_q <= {req_fid, req_da};
    end else if (lookup_due[0]) begin
      next_key_q <= {in_fid, in_sa};
    end else begin
      next_key_q <= hop_raw ? hop_data[53:0] : hop_key;
    end
  end

  assign hash_key = next_key_q;

  // Decide whether the next operation checks its key against the pending entries
  logic hop_data_good;
  logic hop_checks;
  logic next_check;

  always_comb begin
    hop_data_good = hop_data[59];
    for (int g = 0; g < 4; g++) begin
      if (^{hop_data[60+g], hop_data[15*g +: 15]}) begin
        hop_data_good = 1'b0;
      end
    end
  end

  assign hop_checks = (hop_kind == HK_INSERT) | (hop_kind == HK_DELETE) | (hop_kind == HK_LOOKUP)
                    | ((hop_kind == HK_WRITE) & hop_data_good);
  assign lookup_key = next_key_q;
  assign next_check = lookup_due[0] ? ~in_da[40] : lookup_due[1] ? ~in_sa[40] : (take_hop & hop_checks);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hsh_check <= 1'b0;
    end else begin
      hsh_check <= next_check;
    end
  end

  // Load the HSH register
  logic [3:0]  next_op;
  logic [53:0] next_key;
  logic        next_hash;
  logic        next_group;
  logic [8:0]  next_bucket_a;
  logic [8:0]  next_bucket_b;
  logic [5:0]  next_mask_a;
  logic [5:0]  next_mask_b;
  logic [3:0]  next_port;
  logic        next_static;
  logic        next_zero;
  logic        next_raw;
  logic        hop_keyed;

  logic        hs_hash;
  logic [3:0]  hs_port;
  logic        hs_static;
  logic        hs_zero;
  logic        hs_raw;

  assign hop_keyed = (hop_kind == HK_INSERT) | (hop_kind == HK_DELETE) | (hop_kind == HK_LOOKUP);

  always_comb begin
    next_op       = OP_NONE;
    next_key      = issue_key;
    next_hash     = 1'b0;
    next_group    = 1'b0;
    next_bucket_a = issue_bucket_a;
    next_bucket_b = issue_bucket_b;
    next_mask_a   = issue_mask_a;
    next_mask_b   = issue_mask_b;
    next_port     = issue_port;
    next_static   = issue_static;
    next_zero     = issue_zero;
    next_raw      = issue_raw;
    if (lookup_due[0]) begin
      next_op       = OP_DA;
      next_key      = next_key_q;
      next_hash     = 1'b1;
      next_group    = in_da[40];
      next_bucket_a = hash_a;
      next_bucket_b = hash_b;
    end else if (lookup_due[1]) begin
      next_op       = OP_SA;
      next_key      = next_key_q;
      next_hash     = 1'b1;
      next_group    = in_sa[40];
      next_bucket_a = hash_a;
      next_bucket_b = hash_b;
    end else if (take_hop) begin
      next_op       = (hop_kind == HK_INIT) ? OP_INIT : OP_HOST;
      next_key      = next_key_q;
      next_hash     = hop_keyed;
      next_bucket_a = hop_keyed ? hash_a : hop_bucket;
      next_bucket_b = hop_keyed ? hash_b : hop_bucket;
      next_mask_a   = (hop_kind == HK_INIT) ? 6'h3F : 6'd0;
      next_mask_b   = (hop_kind == HK_INIT) ? 6'h3F : 6'd0;
      next_zero     = 1'b1;
      next_raw      = 1'b0;
    end else if (take_host) begin
      next_op = host_issue_write ? OP_HWRITE : OP_HREAD;
    end else if (take_expiry) begin
      next_op = OP_EXPIRY;
    end else if (take_learn) begin
      next_op = OP_LEARN;
    end
  end

  // Decode the queue allocations with the operation, since every entry's enables wait on them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hsh_op    <= OP_NONE;
      hsh_alloc <= 1'b0;
      hsh_host  <= 1'b0;
    end else begin
      hsh_op    <= next_op;
      hsh_alloc <= ((next_op == OP_SA) & ~next_group) | (next_op == OP_HOST);
      hsh_host  <= next_op == OP_HOST;
    end
  end

  always_ff @(posedge clk) begin
    hsh_key     <= next_key;
    hs_hash     <= next_hash;
    hsh_group   <= next_group;
    hsh_tag     <= in_tag;
    hsh_src     <= in_src;
    hsh_index   <= issue_index;
    hsh_mask_a  <= next_mask_a;
    hsh_mask_b  <= next_mask_b;
    hs_port     <= next_port;
    hs_static   <= next_static;
    hs_zero     <= next_zero;
    hs_raw      <= next_raw;
  end

  logic [8:0] hs_bucket_a;
  logic [8:0] hs_bucket_b;

  always_ff @(posedge clk) begin
    hs_bucket_a <= next_bucket_a;
    hs_bucket_b <= next_bucket_b;
  end

  // Drive buckets, table controls and the write word
  logic writes;

  assign hsh_bucket_a = hs_bucket_a;
  assign hsh_bucket_b = hs_bucket_b;
  assign writes       = (hsh_op == OP_HWRITE) | (hsh_op == OP_EXPIRY) | (hsh_op == OP_LEARN) | (hsh_op == OP_INIT);
  assign table_read   = (((hsh_op == OP_DA) | (hsh_op == OP_SA)) & ~hsh_group) | ((hsh_op == OP_HOST) & hs_hash) | (hsh_op == OP_HREAD);
  assign table_write_a = writes ? hsh_mask_a : 6'd0;
  assign table_write_b = writes ? hsh_mask_b : 6'd0;
  assign table_data    = hs_raw ? host_data : (hs_zero ? 64'd0 : make_word(hsh_key, hs_port, hs_static));

endmodule
