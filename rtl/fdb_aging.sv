// Age sweep

module fdb_aging (
  input  logic        clk,
  input  logic        rst_n,

  // settings
  input  logic        init_done,
  input  logic        age_enable,
  input  logic [31:0] age_period,

  // reservations
  output logic        sweep_want,
  input  logic        sweep_grant,
  output logic        sweep_return,

  // expiry allocation, also seen by SEL in this cycle
  output logic        expiry_alloc,
  output logic        expiry_table,
  output logic [8:0]  expiry_bucket,
  output logic [5:0]  expiry_mask,
  output logic [5:0]  expiry_ways,

  // age writes from SEL
  input  logic        sel_write_a,
  input  logic [8:0]  sel_bucket_a,
  input  logic [5:0]  sel_mask_a,
  input  logic [1:0]  sel_code_a,
  input  logic        sel_write_b,
  input  logic [8:0]  sel_bucket_b,
  input  logic [5:0]  sel_mask_b,
  input  logic [1:0]  sel_code_b,
  input  logic        sel_swept_a,
  input  logic        sel_swept_b,

  // live host write target
  input  logic [5:0]  target_hit_a,
  input  logic [5:0]  target_hit_b,

  // age memory pins
  output logic        read,
  output logic [8:0]  read_bucket,
  input  logic [15:0] read_data_a,
  input  logic [15:0] read_data_b,
  output logic        write_a,
  output logic [8:0]  write_bucket_a,
  output logic [15:0] write_data_a,
  output logic [15:0] write_mask_a,
  output logic        write_b,
  output logic [8:0]  write_bucket_b,
  output logic [15:0] write_data_b,
  output logic [15:0] write_mask_b
);

  localparam logic [2:0] ST_IDLE    = 3'd0;
  localparam logic [2:0] ST_RESERVE = 3'd1;
  localparam logic [2:0] ST_READ    = 3'd2;
  localparam logic [2:0] ST_ACCESS  = 3'd3;
  localparam logic [2:0] ST_CAPTURE = 3'd4;
  localparam logic [2:0] ST_FORM_A  = 3'd5;
  localparam logic [2:0] ST_FORM_B  = 3'd6;

  function automatic logic [15:0] bit_mask(input logic [5:0] ways);
    logic [15:0] mask;
    mask = '0;
    for (int w = 0; w < 6; w++) begin
      mask[2*w]   = ways[w];
      mask[2*w+1] = ways[w];
    end
    return mask;
  endfunction

  // Time the steps, periods below 8 act as 8
  logic [31:0] period;
  logic [31:0] timer_q;
  logic        tick;
  logic [31:0] last_q;
  logic [1:0]  owed_q;
  logic        start;
  logic        running;

  assign period  = (age_period < 32'd8) ? 32'd8 : age_period;
  assign running = init_done & age_enable;
  assign tick    = timer_q >= last_q;

  // Keep the period's last count in a register
  // The period changes only by a settings write, and the register follows it one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= 32'd7;
    end else begin
      last_q <= period - 32'd1;
    end
  end

  logic [2:0] state_q;
  logic [8:0] bucket_q;
  logic [8:0] next_bucket;

  assign next_bucket = bucket_q + 9'd1;

  // The timer runs free and counts the steps still owed, so a step that starts
  // late never moves the ones after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_q <= '0;
      owed_q  <= '0;
    end else if (!running) begin
      timer_q <= '0;
      owed_q  <= '0;
    end else begin
      timer_q <= tick ? 32'd0 : timer_q + 32'd1;
      if (tick && !start && owed_q != 2'd3) begin
        owed_q <= owed_q + 2'd1;
      end else if (start && !tick) begin
        owed_q <= owed_q - 2'd1;
      end
    end
  end

  // Match port B writes of this cycle against the swept bucket
  logic [5:0] pin_hit_a;
  logic [5:0] pin_hit_b;
  logic [5:0] sel_hit_a;
  logic [5:0] sel_hit_b;
  logic [5:0] host_hit_a;
  logic [5:0] host_hit_b;

  always_comb begin
    for (int w = 0; w < 6; w++) begin
      pin_hit_a[w] = write_a & (write_bucket_a == bucket_q) & write_mask_a[2*w];
      pin_hit_b[w] = write_b & (write_bucket_b == bucket_q) & write_mask_b[2*w];
    end
    sel_hit_a  = sel_write_a && sel_swept_a ? sel_mask_a : 6'd0;
    sel_hit_b  = sel_write_b && sel_swept_b ? sel_mask_b : 6'd0;
    host_hit_a = target_hit_a;
    host_hit_b = target_hit_b;
  end

  // Hold the read while port B would write the bucket in the read cycle
  logic conflict;

  assign conflict = (sel_write_a & (sel_bucket_a == next_bucket)) | (sel_write_b & (sel_bucket_b == next_bucket));

  // Step the codes
  logic [5:0]  written_a_q;
  logic [5:0]  written_b_q;
  logic [11:0] codes_b_q;
  logic [11:0] codes_a;
  logic [11:0] codes_b;
  logic [11:0] later_b;
  logic [5:0]  old_a;
  logic [5:0]  old_b;
  logic [5:0]  step_a;
  logic [5:0]  step_b;
  logic [11:0] stepped_a;
  logic [11:0] stepped_b;
  logic [5:0]  expire_a;
  logic [5:0]  expire_b;

  // Form the table B expiry a cycle after table A, from a saved copy
  assign codes_a = read_data_a[11:0];
  assign codes_b = read_data_b[11:0];
  assign later_b = codes_b_q;

  always_comb begin
    for (int w = 0; w < 6; w++) begin
      old_a[w]  = codes_a[2*w+1] & codes_a[2*w];
      old_b[w]  = later_b[2*w+1] & later_b[2*w];
      step_a[w] = codes_a[2*w+1] ^ codes_a[2*w];
      step_b[w] = codes_b[2*w+1] ^ codes_b[2*w];
      stepped_a[2*w +: 2] = codes_a[2*w +: 2] + 2'd1;
      stepped_b[2*w +: 2] = codes_b[2*w +: 2] + 2'd1;
    end
  end

  // Leave out ways written on port B since the read (accumulated, at the pins now,
  // or queued at SEL for the next cycle) and ways of a live host write.
  assign expire_a = old_a & ~(written_a_q | pin_hit_a | sel_hit_a | host_hit_a);
  assign expire_b = old_b & ~(written_b_q | pin_hit_b | sel_hit_b | host_hit_b);

  // Allocate each expiry a cycle after it is formed, from registers. The ways that
  // port B writes from SEL and the host target take in that cycle are left out of
  // its mask again. Such an expiry can end with no way left, and then issues with
  // an empty mask, which writes nothing.
  logic       form_q;
  logic       form_none_q;
  logic       form_table_q;
  logic [5:0] form_mask_q;
  logic [5:0] late_hit;
  logic [5:0] formed;
  logic       forming;

  assign forming = (state_q == ST_FORM_A) | (state_q == ST_FORM_B);
  assign formed  = (state_q == ST_FORM_B) ? expire_b : expire_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form_q      <= 1'b0;
      form_none_q <= 1'b0;
    end else begin
      form_q      <= forming & (formed != 6'd0);
      form_none_q <= forming & (formed == 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    form_table_q <= state_q == ST_FORM_B;
    form_mask_q  <= formed;
  end

  assign late_hit      = form_table_q ? (sel_hit_b | host_hit_b) : (sel_hit_a | host_hit_a);
  assign expiry_mask   = form_mask_q & ~late_hit;
  assign expiry_ways   = form_mask_q;
  assign expiry_alloc  = form_q;
  assign expiry_table  = form_table_q;
  assign expiry_bucket = bucket_q;
  assign sweep_return  = form_none_q;
  assign sweep_want    = state_q == ST_RESERVE;

  // Write back when port B is free
  logic        back_a_q;
  logic        back_b_q;
  logic [11:0] back_data_a_q;
  logic [11:0] back_data_b_q;
  logic [5:0]  back_ways_a_q;
  logic [5:0]  back_ways_b_q;
  logic        back_go_a;
  logic        back_go_b;
  logic        back_clear;

  assign back_go_a  = back_a_q & ~sel_write_a;
  assign back_go_b  = back_b_q & ~sel_write_b;
  assign back_clear = ~(back_a_q & ~back_go_a) & ~(back_b_q & ~back_go_b);
  assign start      = (owed_q != 2'd0) & ((state_q == ST_IDLE) | (state_q == ST_FORM_B));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= ST_IDLE;
      bucket_q    <= 9'h1FF;
      read        <= 1'b0;
      written_a_q <= '0;
      written_b_q <= '0;
      back_a_q    <= 1'b0;
      back_b_q    <= 1'b0;
    end else begin
      read        <= 1'b0;
      written_a_q <= written_a_q | pin_hit_a;
      written_b_q <= written_b_q | pin_hit_b;
      case (state_q)
        ST_IDLE: begin
          if (start) begin
            state_q <= ST_RESERVE;
          end
        end
        ST_RESERVE: begin
          if (sweep_grant) begin
            state_q <= ST_READ;
          end
        end
        ST_READ: begin
          // Move to the next bucket once the last write-back has left
          if (!conflict && back_clear) begin
            read        <= 1'b1;
            bucket_q    <= next_bucket;
            written_a_q <= '0;
            written_b_q <= '0;
            state_q     <= ST_ACCESS;
          end
        end
        ST_ACCESS: begin
          state_q <= ST_CAPTURE;
        end
        ST_CAPTURE: begin
          state_q <= ST_FORM_A;
        end
        ST_FORM_A: begin
          back_a_q <= step_a != 6'd0;
          back_b_q <= step_b != 6'd0;
          state_q  <= ST_FORM_B;
        end
        default: begin
          state_q <= start ? ST_RESERVE : ST_IDLE;
        end
      endcase
      if (back_go_a) begin
        back_a_q <= 1'b0;
      end
      if (back_go_b) begin
        back_b_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == ST_FORM_A) begin
      codes_b_q     <= codes_b;
      back_data_a_q <= stepped_a;
      back_data_b_q <= stepped_b;
      back_ways_a_q <= step_a;
      back_ways_b_q <= step_b;
    end
  end

  // Drive port B, SEL writes first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
    end else begin
      write_a <= sel_write_a | back_go_a;
      write_b <= sel_write_b | back_go_b;
    end
  end

  always_ff @(posedge clk) begin
    read_bucket <= next_bucket;
    if (sel_write_a) begin
      write_bucket_a <= sel_bucket_a;
      write_data_a   <= {4'd0, {6{sel_code_a}}};
      write_mask_a   <= bit_mask(sel_mask_a);
    end else begin
      write_bucket_a <= bucket_q;
      write_data_a   <= {4'd0, back_data_a_q};
      write_mask_a   <= bit_mask(back_ways_a_q & ~(written_a_q | pin_hit_a));
    end
    if (sel_write_b) begin
      write_bucket_b <= sel_bucket_b;
      write_data_b   <= {4'd0, {6{sel_code_b}}};
      write_mask_b   <= bit_mask(sel_mask_b);
    end else begin
      write_bucket_b <= bucket_q;
      write_data_b   <= {4'd0, back_data_b_q};
      write_mask_b   <= bit_mask(back_ways_b_q & ~(written_b_q | pin_hit_b));
    end
  end

endmodule
