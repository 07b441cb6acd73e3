#!/bin/bash
# scripts/compare_views.py must pass two copies of the same views and refuse
# a LEF with one pin moved by one track and a Liberty view that has lost a
# port group's arcs
# usage: tests/compare_views_fault.sh [OUT_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/checks/compare_views_fault}
rm -rf "$out"
mkdir -p "$out/moved" "$out/lost"
fail() {
  echo "COMPARE_VIEWS FAULT TEST FAIL: $*"
  exit 1
}
python3 scripts/compare_views.py --before handoff --after handoff > "$out/same.log" 2>&1 \
  || fail "the same views differ: $(tail -n 2 "$out/same.log")"

cp handoff/hornshark_fca.lef handoff/hornshark_fca_func_slow.lib "$out/moved/"
# clk_cap's first rectangle one Metal3 track (0.42 um) up
python3 - "$out/moved/hornshark_fca.lef" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
start = text.index("PIN clk_cap")
match = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)").search(text, start)
x1, y1, x2, y2 = (float(v) for v in match.groups())
moved = f"RECT  {x1:g} {y1 + 0.42:g} {x2:g} {y2 + 0.42:g}"
open(path, "w").write(text[:match.start()] + moved + text[match.end():])
PY
if python3 scripts/compare_views.py --before handoff --after "$out/moved" > "$out/moved.log" 2>&1; then
  fail "a moved pin was accepted"
fi
grep -q "LEF differs: \['clk_cap'\]" "$out/moved.log" || fail "the refusal does not name clk_cap: $(tail -n 1 "$out/moved.log")"

cp handoff/hornshark_fca.lef "$out/lost/"
# the ts_ pins renamed, so that their group's arcs are gone from the view
python3 - handoff/hornshark_fca_func_slow.lib "$out/lost/hornshark_fca_func_slow.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'pin\("ts_', 'pin("xs_', text)
open(sys.argv[2], "w").write(text)
PY
if python3 scripts/compare_views.py --before handoff --after "$out/lost" > "$out/lost.log" 2>&1; then
  fail "a view without the ts_ group was accepted"
fi
grep -q "ts clk_ts setup_rising only in one release" "$out/lost.log" \
  || fail "the refusal does not name the lost arcs: $(tail -n 1 "$out/lost.log")"
echo "COMPARE_VIEWS FAULT TEST PASS: same views pass, a moved pin and a lost group are refused"
