// FDB testbench
`timescale 1ns/1ps

`include "fdb_tb_model.svh"

module fdb_tb;

  `include "fdb_tb_drive.svh"
  `include "fdb_tb_tests.svh"

  fdb dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_src_port  (req_src_port),
    .req_fid       (req_fid),
    .req_da        (req_da),
    .req_sa        (req_sa),
    .req_tag       (req_tag),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_hit       (res_hit),
    .res_port      (res_port),
    .res_credit    (res_credit),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int run_id = 0;
  event run_start;

  initial begin
    string name;
    int seed;
    real value;

    if ($value$plusargs("test=%s", name)) test_name = name;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    fdb_rng::state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    if (fdb_rng::state == 0) fdb_rng::state = 1;
    // max_errors lets a run go on past many errors, to see every case that a broken design fails
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("period_ns=%f", value)) core_period_ns = value;
    if ($value$plusargs("ring_ns=%f", value)) ring_period_ns = value;
    for (int address = 8'h04; address <= 8'h13; address++) begin
      staged[address] = '0;
      staged_known[address] = 0;
    end
    model.solver_init();
    model.m_reset();
    $display("run %s, seed %0d, clk_core %.2f ns, clk_ring %.2f ns", test_name, seed, core_period_ns,
             ring_period_ns);

    case (test_name)
      "smoke": run_id = 1;
      "workload": run_id = 2;
      "vectors": run_id = 3;
      "hazards": run_id = 4;
      "host": run_id = 5;
      "aging": run_id = 6;
      "queue": run_id = 7;
      "credits": run_id = 8;
      "parity": run_id = 9;
      "resets": run_id = 10;
      "handshake": run_id = 11;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    #0;
    -> run_start;
  end

  // Each run is its own process

  initial begin
    @(run_start);
    if (run_id == 1) begin
      watchdog_cycles = 60000;
      start_resets();
      test_smoke();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (run_id == 2) begin
      watchdog_cycles = 60000;
      start_resets();
      test_workload();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (run_id == 3) begin
      watchdog_cycles = 60000;
      start_resets();
      test_vectors();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (run_id == 4) begin
      watchdog_cycles = 200000;
      start_resets();
      test_hazards();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (run_id == 5) begin
      watchdog_cycles = 900000;
      start_resets();
      test_host();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (run_id == 6) begin
      watchdog_cycles = 300000;
      start_resets();
      test_aging();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (run_id == 7) begin
      watchdog_cycles = 100000;
      start_resets();
      test_queue();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (run_id == 8) begin
      watchdog_cycles = 100000;
      start_resets();
      test_credits();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (run_id == 9) begin
      watchdog_cycles = 100000;
      start_resets();
      test_parity();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (run_id == 10) begin
      watchdog_cycles = 100000;
      test_resets();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (run_id == 11) begin
      watchdog_cycles = 400000;
      start_resets();
      test_handshake();
      finish_run();
    end
  end

endmodule
