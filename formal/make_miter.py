#!/usr/bin/env python3
"""Miter of the pending queue and a mutant of it"""

import sys

DEPTH = 19

INPUTS = [
    ("intake_want", 1), ("sweep_want", 1), ("sweep_return", 1), ("host_want", 1), ("hsh_op", 4), ("hsh_alloc", 1),
    ("hsh_host", 1), ("hsh_group", 1), ("hsh_key", 54), ("lookup_key", 54), ("hsh_check", 1), ("hsh_bucket_a", 9),
    ("hsh_bucket_b", 9), ("host_kind", 3), ("host_table", 1), ("host_bucket", 9), ("host_way", 3), ("host_data", 64),
    ("expiry_alloc", 1), ("expiry_table", 1), ("expiry_bucket", 9), ("expiry_mask", 6), ("issue_valid", 1),
    ("issue_write", 1), ("issue_learn", 1), ("issue_host", 1), ("res_valid", 1), ("res_source", 1), ("res_index", 5),
    ("res_load", 1), ("res_present", 1), ("res_table", 1), ("res_way", 3), ("res_port", 4), ("res_static", 1),
    ("res_write", 1), ("res_clear", 1), ("res_zero", 1), ("res_mask_a", 6), ("res_mask_b", 6), ("res_release", 1),
    ("res_from_entry", 1), ("res_match_index", 5), ("res_match_pick", DEPTH), ("res_host_next", 1),
    ("res_host_next_write", 1),
]

OUTPUTS = [
    ("intake_grant", 1), ("sweep_grant", 1), ("host_reserved", 1), ("match_valid", 1), ("match_index", 5),
    ("match_pick", DEPTH), ("bucket_vec_a", DEPTH), ("bucket_vec_b", DEPTH), ("alloc_index", 5),
    ("host_issue_ready", 1), ("host_issue_write", 1), ("expiry_ready", 1), ("learn_ready", 1), ("cand_index", 5),
    ("issue_key", 54), ("issue_bucket_a", 9), ("issue_bucket_b", 9), ("issue_mask_a", 6), ("issue_mask_b", 6),
    ("issue_port", 4), ("issue_static", 1), ("issue_zero", 1), ("issue_raw", 1), ("ent_clear", DEPTH),
    ("ent_write", DEPTH), ("ent_bucket_a", DEPTH * 9), ("ent_bucket_b", DEPTH * 9), ("ent_mask_a", DEPTH * 6),
    ("ent_mask_b", DEPTH * 6), ("ent_present", DEPTH), ("ent_table", DEPTH), ("ent_way", DEPTH * 3),
    ("ent_port", DEPTH * 4), ("ent_static", DEPTH), ("stored_present", DEPTH), ("stored_table", DEPTH),
    ("stored_way", DEPTH * 3), ("stored_port", DEPTH * 4), ("stored_static", DEPTH), ("raw_victim", DEPTH),
]

CHECKS = """
  // Count the rising edges that the reset pin has been low for
  reg       started = 1'b0;
  reg       pin_was = 1'b0;
  reg [1:0] edges_low = 2'd0;

  always @(posedge clk) begin
    started   <= 1'b1;
    pin_was   <= rst_pin_n;
    edges_low <= rst_pin_n ? 2'd0 : (edges_low == 2'd3) ? 2'd3 : edges_low + 2'd1;
  end

  // Hold the reset pin low from the start, and for at least two rising edges each time it falls
  always @* begin
    if (!started) assume (!rst_pin_n);
    if (rst_pin_n && !pin_was) assume (edges_low >= 2'd2);
  end

  // Compare every output in every cycle
  always @* begin
    assert (out_gold == out_mutant);
  end
"""


BASE_CHECKS = """
  // Hold the reset low for the first two rising edges
  reg started = 1'b0;
  reg second = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    second  <= started;
  end

  always @* begin
    if (!second) assume (!rst_n);
  end
"""


def base(target):
    width = sum(w for _, w in INPUTS)
    lines = [
        "// Reset of the equivalence points of the pending queue and a mutant of it, written by formal/make_miter.py",
        "",
        "module base_check (",
        "  input wire clk,",
        "  input wire rst_n,",
        "  input wire scan_mode,",
        f"  input wire [{width - 1}:0] stim",
        ");",
        "",
        "  // Drive the miter of the equivalence points",
    ]
    ports = [".clk(clk)", ".rst_n(rst_n)", ".scan_mode(scan_mode)"]
    low = 0
    for name, bits in INPUTS:
        ports.append(f".{name}(stim[{low + bits - 1}:{low}])")
        low += bits
    lines += ["  wire trigger;", "", "  base_miter u_miter ("]
    lines += [f"    {port}," for port in ports] + ["    .trigger(trigger)", "  );"]
    lines.append(BASE_CHECKS)
    lines.append("endmodule")
    open(target, "w").write("\n".join(lines) + "\n")
    print(f"reset check of the equivalence points written to {target}")


def main():
    if sys.argv[1] == "--base":
        base(sys.argv[2])
        return
    target = sys.argv[1]
    width = sum(w for _, w in INPUTS)
    out_width = sum(w for _, w in OUTPUTS)
    lines = [
        "// Miter of the pending queue and a mutant of it, written by formal/make_miter.py",
        "",
        "module pending_miter (",
        "  input wire clk,",
        "  input wire rst_pin_n,",
        "  input wire scan_mode,",
        f"  input wire [{width - 1}:0] stim",
        ");",
        "",
        "  // Unpack the unit's inputs",
    ]
    low = 0
    for name, bits in INPUTS:
        lines.append(f"  wire [{bits - 1}:0] {name} = stim[{low + bits - 1}:{low}];")
        low += bits

    # release the reset through the block's synchronizer, shared by both copies
    lines += [
        "",
        "  // Release the reset through the block's synchronizer",
        "  wire rst_n;",
        "",
        "  fdb_reset_sync u_reset (.clk(clk), .rst_in_n(rst_pin_n), .scan_mode(scan_mode), .rst_out_n(rst_n));",
    ]

    # both copies on the same inputs
    for tag, module in (("gold", "fdb_pending"), ("mutant", "fdb_pending_mutant")):
        ports = [".clk(clk)", ".rst_n(rst_n)", ".scan_mode(scan_mode)"] + [f".{n}({n})" for n, _ in INPUTS]
        low = 0
        for name, bits in OUTPUTS:
            ports.append(f".{name}(out_{tag}[{low + bits - 1}:{low}])")
            low += bits
        lines += ["", f"  wire [{out_width - 1}:0] out_{tag};", "", f"  {module} u_{tag} ("]
        lines += [f"    {port}," for port in ports[:-1]] + [f"    {ports[-1]}", "  );"]
    lines.append(CHECKS)
    lines.append("endmodule")
    open(target, "w").write("\n".join(lines) + "\n")
    print(f"miter of {width} input bits and {out_width} output bits written to {target}")


if __name__ == "__main__":
    main()
