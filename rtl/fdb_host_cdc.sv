// Host command crossing and walkers

module fdb_host_cdc (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        host_req,
  input  logic [3:0]  cmd_opcode,
  input  logic [53:0] cmd_key,
  input  logic        cmd_table,
  input  logic [8:0]  cmd_bucket,
  input  logic [2:0]  cmd_way,
  input  logic [63:0] cmd_data,
  input  logic [3:0]  cmd_port,
  input  logic        cmd_static,
  input  logic        cmd_all,
  input  logic [9:0]  cmd_learn_en,
  input  logic        cmd_age_enable,
  input  logic [31:0] cmd_age_period,
  output logic        core_ack,
  output logic        core_busy,
  output logic [63:0] resp_data,
  output logic        resp_found,
  output logic        resp_full,
  output logic        resp_table,
  output logic [8:0]  resp_bucket,
  output logic [2:0]  resp_way,
  output logic        hop_valid,
  input  logic        hop_ready,
  output logic [2:0]  hop_kind,
  output logic        hop_raw,
  output logic [53:0] hop_key,
  output logic        hop_table,
  output logic [8:0]  hop_bucket,
  output logic [2:0]  hop_way,
  output logic [63:0] hop_data,
  output logic [3:0]  hop_port,
  output logic        hop_static,
  output logic        hop_all,
  input  logic        hdone,
  input  logic        hdone_found,
  input  logic        hdone_full,
  input  logic        hdone_table,
  input  logic [8:0]  hdone_bucket,
  input  logic [2:0]  hdone_way,
  input  logic [63:0] hdone_data,
  output logic [9:0]  learn_en,
  output logic        age_enable,
  output logic [31:0] age_period,
  input  logic        cnt_learn,
  input  logic        cnt_move,
  input  logic [3:0]  cnt_expiry_ways,
  input  logic [1:0]  cnt_parity,
  output logic        init_done
);

  localparam logic [3:0] OP_READ           = 4'd1;
  localparam logic [3:0] OP_FLUSH          = 4'd6;
  localparam logic [3:0] OP_SETTINGS_WRITE = 4'd7;
  localparam logic [3:0] OP_SETTINGS_READ  = 4'd8;
  localparam logic [3:0] OP_COUNTERS       = 4'd9;

  localparam logic [2:0] KIND_INIT  = 3'd0;
  localparam logic [2:0] KIND_WRITE = 3'd2;

  localparam logic [9:0]  DEFAULT_LEARN_EN   = 10'h3FF;
  localparam logic [31:0] DEFAULT_AGE_PERIOD = 32'd29_296_875;

  typedef enum logic [2:0] {
    STATE_INIT,
    STATE_SETTLE,
    STATE_IDLE,
    STATE_RUN,
    STATE_WAIT,
    STATE_ACK
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        take;
  logic        op_is_hop;
  logic        op_is_flush;
  logic        last_bucket;
  logic        flush_step;
  logic        complete;
  logic        settings_load;
  logic        init_q;
  logic        run_q;
  logic        fresh_q;
  logic [8:0]  bucket_count;
  logic [63:0] local_word;

  logic [3:0]  op_code;
  logic        op_hop;
  logic        op_write;
  logic        op_unkeyed;
  logic [53:0] op_key;
  logic        op_table;
  logic [8:0]  op_bucket;
  logic [2:0]  op_way;
  logic [63:0] op_data;
  logic [3:0]  op_port;
  logic        op_static;
  logic        op_all;
  logic [9:0]  op_learn_en;
  logic        op_age_enable;
  logic [31:0] op_age_period;

  logic [15:0] count_learn;
  logic [15:0] count_move;
  logic [15:0] count_expiry;
  logic [15:0] count_parity;

  logic        clk_copy;
  logic        clk_settings;
  logic        clk_resp;

  // Synchronize the request
  fdb_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (host_req),
    .q     (req_sync)
  );

  // Decode the copied command
  assign op_is_hop   = (op_code >= OP_READ) & (op_code <= OP_FLUSH);
  assign op_is_flush = op_code == OP_FLUSH;
  assign last_bucket = bucket_count == 9'd511;

  assign take          = (state == STATE_IDLE) & req_sync;
  assign flush_step    = (state == STATE_WAIT) & hdone & op_is_flush & ~last_bucket;
  assign complete      = ((state == STATE_RUN) & ~op_is_hop) | ((state == STATE_WAIT) & hdone & ~flush_step);
  assign settings_load = (state == STATE_RUN) & (op_code == OP_SETTINGS_WRITE);

  // Sequence init, commands and the handshake
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state        <= STATE_INIT;
      bucket_count <= 9'd0;
      init_done    <= 1'b0;
      core_busy    <= 1'b0;
      core_ack     <= 1'b0;
    end else begin
      case (state)
        STATE_INIT: begin
          if (hop_ready) begin
            bucket_count <= bucket_count + 9'd1;
            if (last_bucket) begin
              state <= STATE_SETTLE;
            end
          end
        end
        // Let the last init writes leave the pipeline, counting on the same counter
        STATE_SETTLE: begin
          bucket_count <= bucket_count + 9'd1;
          if (bucket_count == 9'd7) begin
            init_done <= 1'b1;
            state     <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (take) begin
            bucket_count <= 9'd0;
            core_busy    <= 1'b1;
            state        <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (!op_is_hop) begin
            core_ack <= 1'b1;
            state    <= STATE_ACK;
          end else if (hop_valid && hop_ready) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (flush_step) begin
            bucket_count <= bucket_count + 9'd1;
            state        <= STATE_RUN;
          end else if (complete) begin
            core_ack <= 1'b1;
            state    <= STATE_ACK;
          end
        end
        STATE_ACK: begin
          if (!req_sync) begin
            core_ack  <= 1'b0;
            core_busy <= 1'b0;
            state     <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_INIT;
        end
      endcase
    end
  end

  // Keep the offering states in flags of their own
  // The intake's slot choice waits on the offer, so the offer starts from flip-flops rather than from a
  // decode of the state register. A command that hashes or compares a key is offered from its second
  // cycle in STATE_RUN, once its copy has settled, because the intake registers the next key from the
  // copy a cycle ahead. READ, FLUSH and each flush step are offered at once.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      init_q  <= 1'b1;
      run_q   <= 1'b0;
      fresh_q <= 1'b0;
    end else begin
      init_q  <= (state == STATE_INIT) & ~(hop_ready & last_bucket);
      run_q   <= ((state == STATE_RUN) & op_is_hop & ~(hop_valid & hop_ready)) | flush_step;
      fresh_q <= take;
    end
  end

  // Copy the command once, in the cycle the request is first seen
  // The gate also opens during reset, so that the reset takes effect even when the synchronized reset never had a falling edge.
  fdb_clock_gate u_copy_gate (
    .clk       (clk_core),
    .enable    (take | ~rst_core_n),
    .scan_mode (scan_mode),
    .gclk      (clk_copy)
  );

  always_ff @(posedge clk_copy or negedge rst_core_n) begin
    if (!rst_core_n) begin
      op_code       <= 4'h0;
      op_hop        <= 1'b0;
      op_write      <= 1'b0;
      op_unkeyed    <= 1'b0;
      op_key        <= 54'h0;
      op_table      <= 1'b0;
      op_bucket     <= 9'h000;
      op_way        <= 3'h0;
      op_data       <= 64'h0;
      op_port       <= 4'h0;
      op_static     <= 1'b0;
      op_all        <= 1'b0;
      op_learn_en   <= 10'h000;
      op_age_enable <= 1'b0;
      op_age_period <= 32'h0;
    end else begin
      op_code       <= cmd_opcode;
      op_hop        <= (cmd_opcode >= OP_READ) & (cmd_opcode <= OP_FLUSH);
      op_write      <= cmd_opcode[2:0] == KIND_WRITE;
      op_unkeyed    <= (cmd_opcode == OP_READ) | (cmd_opcode == OP_FLUSH);
      op_key        <= cmd_key;
      op_table      <= cmd_table;
      op_bucket     <= cmd_bucket;
      op_way        <= cmd_way;
      op_data       <= cmd_data;
      op_port       <= cmd_port;
      op_static     <= cmd_static;
      op_all        <= cmd_all;
      op_learn_en   <= cmd_learn_en;
      op_age_enable <= cmd_age_enable;
      op_age_period <= cmd_age_period;
    end
  end

  // Offer host operations
  assign hop_valid  = init_q | (run_q & op_hop) | (fresh_q & op_unkeyed);
  assign hop_kind   = (state == STATE_INIT) ? KIND_INIT : op_code[2:0];
  assign hop_raw    = op_write;
  assign hop_bucket = ((state == STATE_INIT) | op_is_flush) ? bucket_count : op_bucket;
  assign hop_key    = op_key;
  assign hop_table  = op_table;
  assign hop_way    = op_way;
  assign hop_data   = op_data;
  assign hop_port   = op_port;
  assign hop_static = op_static;
  assign hop_all    = op_all;

  // Hold the settings
  fdb_clock_gate u_settings_gate (
    .clk       (clk_core),
    .enable    (settings_load | ~rst_core_n),
    .scan_mode (scan_mode),
    .gclk      (clk_settings)
  );

  always_ff @(posedge clk_settings or negedge rst_core_n) begin
    if (!rst_core_n) begin
      learn_en   <= DEFAULT_LEARN_EN;
      age_enable <= 1'b1;
      age_period <= DEFAULT_AGE_PERIOD;
    end else begin
      learn_en   <= op_learn_en;
      age_enable <= op_age_enable;
      age_period <= op_age_period;
    end
  end

  // Count pipeline events
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count_learn  <= 16'h0;
      count_move   <= 16'h0;
      count_expiry <= 16'h0;
      count_parity <= 16'h0;
    end else begin
      count_learn  <= count_learn + {15'h0, cnt_learn};
      count_move   <= count_move + {15'h0, cnt_move};
      count_expiry <= count_expiry + {12'h0, cnt_expiry_ways};
      count_parity <= count_parity + {14'h0, cnt_parity};
    end
  end

  // Build the answer of commands that need no host operation
  always_comb begin
    case (op_code)
      OP_SETTINGS_READ: local_word = {age_period, 15'h0, age_enable, 6'h00, learn_en};
      OP_COUNTERS:      local_word = {count_parity, count_expiry, count_move, count_learn};
      default:          local_word = 64'h0;
    endcase
  end

  // Load the response as the command completes
  // These have no reset on purpose. The ring may sample them while a core reset is asserted, and they must stay whole.
  fdb_clock_gate u_resp_gate (
    .clk       (clk_core),
    .enable    (complete),
    .scan_mode (scan_mode),
    .gclk      (clk_resp)
  );

  always_ff @(posedge clk_resp) begin
    if (op_is_hop) begin
      resp_data   <= hdone_data;
      resp_found  <= hdone_found;
      resp_full   <= hdone_full;
      resp_table  <= hdone_table;
      resp_bucket <= hdone_bucket;
      resp_way    <= hdone_way;
    end else begin
      resp_data   <= local_word;
      resp_found  <= 1'b0;
      resp_full   <= 1'b0;
      resp_table  <= 1'b0;
      resp_bucket <= 9'h000;
      resp_way    <= 3'h0;
    end
  end

endmodule
