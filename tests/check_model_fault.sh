#!/bin/bash
# The model check must pass on the built func model at slow and fail on a
# copy whose drn_ready setup is 0.5 ns longer
# usage: tests/check_model_fault.sh VIEWS_DIR ODB [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

views=$1
odb=$2
out=${3:-build/checks/model_fault}
model=$views/hornshark_fca_func_slow.lib
mkdir -p "$out"

awk '
  /pin\("drn_ready"\)/ { port = 1 }
  port && /timing_type : setup_rising/ { setup = 1 }
  port && setup && !done && match($0, /values\("[-0-9.]+"\)/) {
    value = substr($0, RSTART + 8, RLENGTH - 10)
    sub(/values\("[-0-9.]+"\)/, sprintf("values(\"%.5f\")", value + 0.5))
    done = 1
  }
  { print }
' "$model" > "$out/planted.lib"
if cmp -s "$model" "$out/planted.lib"; then
  echo "MODEL FAULT TEST FAIL: no drn_ready setup arc to change"
  exit 1
fi

status=0
if bash scripts/check_model.sh "$views" "$odb" "$out/clean" "$model" > "$out/clean.log" 2>&1; then
  echo "built model: check passed as expected"
else
  tail -n 20 "$out/clean.log"
  echo "built model: check failed, expected to pass"
  status=1
fi

if bash scripts/check_model.sh "$views" "$odb" "$out/planted" "$out/planted.lib" > "$out/planted.log" 2>&1; then
  echo "planted model: check passed, expected to fail"
  status=1
else
  grep '^FAIL' "$out/planted.log" || true
  if ! grep -q '^FAIL: drn_ready setup' "$out/planted.log"; then
    echo "planted model: the drn_ready setup was not reported"
    status=1
  fi
  echo "planted model: check failed as expected"
fi

if [ $status -eq 0 ]; then
  echo "MODEL FAULT TEST PASS"
else
  echo "MODEL FAULT TEST FAIL"
fi
exit $status
