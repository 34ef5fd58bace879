#!/usr/bin/env bash
# Stage output sums
# Usage: stage_md5.sh BUILD ECO_BUILD
# Prints the MD5 of each stage's output and of each revision's hand-off files, one line each, and fails when a
# file is missing. The SPEF writer puts the date into the file's header, so each SPEF also gets a sum of its text
# without the *DATE line, which is the one that repeats from build to build.

set -u
build=${1:?usage: stage_md5.sh BUILD ECO_BUILD}
eco_build=${2:?usage: stage_md5.sh BUILD ECO_BUILD}
design=${DESIGN:-fdb}
missing=0

# Print one file's sum
print_sum() {
  local stage=$1 file=$2
  if [ ! -f "$file" ]; then
    echo "MD5 missing                          $stage $file"
    missing=$((missing + 1))
    return
  fi
  echo "MD5 $(md5sum < "$file" | cut -d' ' -f1) $stage $file"
  case "$file" in
    *.spef)
      echo "MD5 $(grep -v '^\*DATE' "$file" | md5sum | cut -d' ' -f1) $stage $file (without *DATE)"
      ;;
  esac
}

# Revision A's stages
print_sum synth "$build/synth/${design}_synth.v"
for stage in floorplan pdn; do
  print_sum "$stage" "$build/$stage/${design}_$stage.odb"
done
print_sum place "$build/place/${design}_global.odb"
print_sum place "$build/place/${design}_placed.odb"
print_sum scan "$build/scan/${design}_scan.odb"
print_sum cts "$build/cts/${design}_cts.odb"
for name in groute groute_repaired route; do
  print_sum route "$build/route/${design}_$name.odb"
done
print_sum fix "$build/fix/${design}_fix.odb"
print_sum sram_clocks "$build/sram_clocks/${design}_clocks.odb"

# Revision A's hand-off
final=$build/finish/${design}_final
for suffix in .odb .gds .v .spef _slow.spef _fast.spef; do
  print_sum finish "$final$suffix"
done

# Revision B's hand-off
eco_final=$eco_build/eco/${design}_revb_final
for suffix in .odb .gds .v .spef _slow.spef _fast.spef; do
  print_sum eco "$eco_final$suffix"
done

if [ "$missing" -gt 0 ]; then
  echo "MD5 FAIL: $missing files missing"
  exit 1
fi
echo "MD5 PASS"
