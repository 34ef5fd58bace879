#!/usr/bin/env python3
# Pre-layout arrival of each endpoint family

import re
import sys

# Families of the sign-off misses of run signoff-f5, by register name in the hierarchical netlist
FAMILIES = [
  ("mirror_index_q", r"u_pending/g_entry\[\d+\]\.mirror_index_q"),
  ("answer_mask_a", r"u_pending/(answer_mask_a|g_entry\[\d+\]\.mask_a_q)"),
  ("key_same_q", r"u_pending/key_same_q"),
  ("cand_pick_q", r"u_pending/cand_pick_q"),
  ("wait_q", r"u_pending/wait_q"),
  ("rq_mask_a/b", r"u_pending/rq_mask_[ab]"),
  ("answer/key gate enables", r"u_pending/g_entry\[\d+\]\.u_(answer|key)_gate"),
  ("age_mask_a/b", r"u_select/age_mask_[ab]"),
  ("rq_port", r"u_pending/rq_port"),
  ("hsh_key/hsh_bucket", r"u_intake/(hsh_key|hsh_bucket|hs_bucket)"),
  ("fix_write_q", r"u_select/fix_write_q"),
  ("clear_q_a", r"u_select/clear_q_[ab]"),
  ("carry_present_q", r"u_select/carry_present_q"),
  ("rq_release", r"u_pending/rq_release"),
  ("rq_write", r"u_pending/rq_write"),
  ("rq_mirror", r"u_pending/rq_mirror\$"),
  ("mirror_q", r"u_pending/g_entry\[\d+\]\.mirror_q"),
  ("matching_q", r"u_pending/g_entry\[\d+\]\.matching_q"),
  ("present_q", r"u_pending/g_entry\[\d+\]\.present_q"),
  ("res_port", r"u_result/res_port"),
  ("hdone_data", r"u_select/hdone_data"),
  ("cnt_move", r"u_select/cnt_move"),
  ("cmp_word_a", r"u_table_a/word"),
  ("age_write_a", r"u_select/age_write_a"),
  ("age_code_a", r"u_select/age_code_a"),
]
if len(sys.argv) != 2:
    sys.exit("usage: prelayout_families.py ENDPOINTS_REPORT")

rows = []
for line in open(sys.argv[1]):
    m = re.match(r"(\S+) \(\S+\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
    if m:
        rows.append((m.group(1), float(m.group(3))))
if not rows:
    sys.exit(f"{sys.argv[1]}: no endpoint lines")
rows.sort(key=lambda r: -r[1])
print(f"endpoints {len(rows)}, worst {rows[0][1]:.2f} ns at {rows[0][0]}, 300th {rows[min(299, len(rows) - 1)][1]:.2f} ns")
for name, pattern in FAMILIES:
    hits = [r for r in rows if re.search(pattern, r[0])]
    if hits:
        print(f"{name:26s} {hits[0][1]:5.2f}  {hits[0][0]}  ({len(hits)} endpoints)")
    else:
        print(f"{name:26s}   -    not among the reported endpoints")
