#!/usr/bin/env python3
"""Mutant of the pending queue for the formal miters"""

import sys

# Each mutant replaces one piece of text that must occur exactly once
MUTANTS = {
    "16": [
        ("      freed_part_q <= '0;\n", ""),
        ("      freed_part_q <= freed_part;\n", ""),
        ("  assign available    = free_count - reserved_q;\n",
         "  always_ff @(posedge clk) begin\n    freed_part_q <= freed_part;\n  end\n\n"
         "  assign available    = free_count - reserved_q;\n"),
    ],
    "learn-ready": [
        ("      learn_ready      <= ~issue_valid & ~host_now & ~expiry_any & learn_now;\n",
         "      learn_ready      <= 1'b0;\n"),
    ],
    "94": [
        ("      end else begin\n        present_q <= 1'b0;\n      end\n    end\n",
         "      end else begin\n        present_q <= 1'b0;\n      end\n"
         "      if (e == 1 && !take_sweep && !take_hsh) begin\n        static_q <= rq_static;\n      end\n    end\n"),
    ],
}


# The clock gates become load enables of the registers they clock, in both copies alike. The gate latches its
# enable while the clock is low, and every enable comes from registers and from inputs that change only after a
# rising edge, so a register loads exactly when its enable is high at the edge. This keeps the miter on one clock.
GATES = [
    ("    always_ff @(posedge key_clock) begin\n",
     "    always_ff @(posedge clk) if (take_hsh | take_sweep | scan_mode) begin\n"),
    ("    always_ff @(posedge answer_clock) begin\n",
     "    always_ff @(posedge clk) if (take_hsh | take_sweep | apply_load[e] | overwritten | scan_mode) begin\n"),
]


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"{what}: {count} places match {old!r}")
    return text.replace(old, new)


def main():
    mutant, source, target = sys.argv[1:4]
    text = open(source).read()

    # apply the mutation, and rename the module so that both copies stand in one design
    if mutant != "gold":
        text = replace_once(text, "module fdb_pending #(", "module fdb_pending_mutant #(", f"mutant {mutant}")
        for old, new in MUTANTS[mutant]:
            text = replace_once(text, old, new, f"mutant {mutant}")

    # turn the clock gates into load enables
    for old, new in GATES:
        text = replace_once(text, old, new, "clock gates")
    open(target, "w").write(text)
    print(f"{mutant} copy of {source} written to {target}")


if __name__ == "__main__":
    main()
