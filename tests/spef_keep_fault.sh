#!/bin/bash
# eco/spef_keep.py must leave out the nets to drop, ground a kept net's
# coupling to them (at an internal node and at a pin node), keep its other
# lines, and stop on a net to drop that the SPEF lacks and that is not new
# usage: tests/spef_keep_fault.sh [OUT_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/checks/spef_keep_fault}
rm -rf "$out"
mkdir -p "$out"

cat > "$out/in.spef" <<'SPEF'
*SPEF "ieee 1481-1999"
*DESIGN "t"
*NAME_MAP
*1 gone
*2 kept
*3 u_a
*4 u_b

*D_NET *1 0.1
*CONN
*I *3:Y O
*I *4:A I
*CAP
1 *1:1 0.05
2 *1:1 *2:1 0.01
*RES
1 *3:Y *1:1 1
2 *1:1 *4:A 1
*END

*D_NET *2 0.2
*CONN
*I *3:B I
*CAP
1 *2:1 0.05
2 *2:1 *1:1 0.01
3 *2:2 *4:A 0.02
4 *2:1 *2:2 0.03
*RES
1 *2:1 *3:B 1
2 *2:1 *2:2 1
*END
SPEF

fail() {
  echo "SPEF_KEEP FAULT TEST FAIL: $*"
  exit 1
}

printf 'gone\nnew fresh\n' > "$out/drop.txt"
python3 eco/spef_keep.py --spef "$out/in.spef" --drop "$out/drop.txt" --out "$out/out.spef" \
  > "$out/good.log" 2>&1 || fail "a good input failed: $(cat "$out/good.log")"
grep -q '^\*D_NET \*1 ' "$out/out.spef" && fail "the dropped net is still there"
grep -q '^\*D_NET \*2 ' "$out/out.spef" || fail "the kept net is missing"
grep -qx '2 \*2:1 0.01' "$out/out.spef" || fail "coupling at the dropped net's internal node not grounded"
grep -qx '3 \*2:2 0.02' "$out/out.spef" || fail "coupling at the dropped net's pin node not grounded"
grep -qx '4 \*2:1 \*2:2 0.03' "$out/out.spef" || fail "a coupling line between kept nodes changed"
grep -q '2 coupling capacitors to dropped nets grounded' "$out/good.log" || fail "count not reported"

printf 'gone\nmissing\n' > "$out/bad.txt"
if python3 eco/spef_keep.py --spef "$out/in.spef" --drop "$out/bad.txt" --out "$out/bad.spef" > "$out/bad.log" 2>&1; then
  fail "a net to drop that the SPEF lacks was accepted"
fi
grep -q "not in" "$out/bad.log" || fail "the refusal does not name its cause: $(cat "$out/bad.log")"
echo "SPEF_KEEP FAULT TEST PASS: the good input kept, the bad one refused ($(tail -n 1 "$out/bad.log"))"
