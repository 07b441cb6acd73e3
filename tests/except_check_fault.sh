#!/bin/bash
# eco/except_check.py must pass an except list that names exactly the removed
# cells, and refuse one that names a cell the build kept or leaves one out
# usage: tests/except_check_fault.sh [OUT_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/checks/except_check_fault}
rm -rf "$out"
mkdir -p "$out"
fail() {
  echo "EXCEPT CHECK FAULT TEST FAIL: $*"
  exit 1
}
printf 'place1\nplace2\n' > "$out/swept.txt"
printf 'FILLER_0_1\n' > "$out/fill.txt"
printf '[frozen]\nexcept = ["place1", "place2", "FILLER_0_1"]\nreason = "test"\n' > "$out/good.toml"
printf '[frozen]\nexcept = ["place1", "place3", "FILLER_0_1"]\nreason = "test"\n' > "$out/bad.toml"
python3 eco/except_check.py --config "$out/good.toml" --list "$out/swept.txt" --list "$out/fill.txt" \
  > "$out/good.log" 2>&1 || fail "the exact list was refused: $(cat "$out/good.log")"
if python3 eco/except_check.py --config "$out/bad.toml" --list "$out/swept.txt" --list "$out/fill.txt" \
  > "$out/bad.log" 2>&1; then
  fail "a list with place3 for place2 was accepted"
fi
grep -q "place3" "$out/bad.log" && grep -q "place2" "$out/bad.log" || fail "the refusal does not name both cells: $(cat "$out/bad.log")"
echo "EXCEPT CHECK FAULT TEST PASS: the exact list passes, a wrong one is refused"
