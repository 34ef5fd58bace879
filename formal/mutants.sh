#!/bin/bash
# Formal runs on the pending queue's mutants

set -u
out=$1
pin=${PIN:-}
mkdir -p "$out"
failed=0

# write the miters and the copies, the mutation applied at run time
python3 formal/make_miter.py "$out/pending_miter.sv" || exit 1
python3 formal/make_miter.py --base "$out/base_check.sv" || exit 1
for copy in gold 16 94 learn-ready; do
  python3 formal/mutate.py "$copy" rtl/fdb_pending.sv "$out/fdb_pending_$copy.sv" || exit 1
done

# run one task of formal/mutants.sby and print its verdict
sby_task() {
  (cd formal && $pin sby -f -d "../$out/$1" mutants.sby "$1" > "../$out/$1.log" 2>&1)
  verdict=$(cut -d' ' -f1 "$out/$1/status" 2>/dev/null)
  echo "${verdict:-ERROR}"
}

# check the miter on the stuck mutant, which must fail, and on mutant 94
for task in stuck m94; do
  verdict=$(sby_task "$task")
  echo "FORMAL miter $task $verdict"
  case "$task:$verdict" in
    stuck:FAIL|m94:PASS|m94:FAIL) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

# prove mutant 16 by induction and from reset, then see both steps on the stuck mutant, which must fail one
for copy in 16 learn-ready; do
  cp "$out/fdb_pending_$copy.sv" "$out/fdb_pending_equiv.sv"
  if $pin yosys -q -l "$out/induction_$copy.log" formal/equiv.ys > /dev/null 2>&1; then induction=PASS; else induction=FAIL; fi
  grep -A1 "Found .* \$equiv cells in equiv" "$out/induction_$copy.log" | tail -1 | sed "s/^ */FORMAL induction $copy: /"
  base=$(sby_task base)
  mv "$out/base" "$out/base_$copy"
  mv "$out/base.log" "$out/base_$copy.log"
  echo "FORMAL induction $copy $induction, from reset $base"
  case "$copy:$induction:$base" in
    16:PASS:PASS) ;;
    learn-ready:FAIL:*|learn-ready:*:FAIL) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "FORMAL $failed unexpected verdicts"
test $failed -eq 0
