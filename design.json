{
  "top": "fdb",
  "files": [
    "rtl/fdb_sync.sv",
    "rtl/fdb_reset_sync.sv",
    "rtl/fdb_clock_gate.sv",
    "rtl/fdb_way_ram.sv",
    "rtl/fdb_age_ram.sv",
    "rtl/fdb_hash.sv",
    "rtl/fdb_intake.sv",
    "rtl/fdb_pending.sv",
    "rtl/fdb_table.sv",
    "rtl/fdb_select.sv",
    "rtl/fdb_aging.sv",
    "rtl/fdb_result.sv",
    "rtl/fdb_host.sv",
    "rtl/fdb_host_cdc.sv",
    "rtl/fdb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "clk_ring", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fdb_tb",
    "files": ["tb/fdb_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/hash_vectors.txt", "tests/cases/trace_seq.txt"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=smoke", "+test=workload", "+test=vectors", "+test=hazards", "+test=host", "+test=aging", "+test=queue", "+test=credits", "+test=parity", "+test=resets", "+test=handshake", "+test=hazards +seed=3"]
  },
  "spec": "doc/plan.rst",
  "model": "model/fdb_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/fdb_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_kframe", "claimed": 3000},
  "lineage": {"kind": "own", "documents": ["Queue and Flow Control Architectures for Interconnection Switches"]}
}
