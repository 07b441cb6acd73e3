#!/bin/bash
# Own sign-off checks: clock trees, hold buffers, scan capture timing,
# utilization and notch
set -u
cd "$(dirname "$0")/.."

odb=build/flow/results/ihp-sg13g2/hornshark_fca/base/6_final.odb
out=build/checks/signoff_own
only=all
jobs=3
export LIMIT_INSERTION_NS=3.0
export LIMIT_SKEW_NS=0.6
export LIMIT_HOLD_BUFFER_PCT=8
export LIMIT_UTILIZATION_PCT=52

while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --limit)
      name=${2%%=*}
      value=${2#*=}
      case $name in
        insertion_ns) LIMIT_INSERTION_NS=$value ;;
        skew_ns) LIMIT_SKEW_NS=$value ;;
        hold_buffer_pct) LIMIT_HOLD_BUFFER_PCT=$value ;;
        utilization_pct) LIMIT_UTILIZATION_PCT=$value ;;
        *) echo "unknown limit $name" >&2; exit 2 ;;
      esac
      shift 2 ;;
    *) echo "usage: $0 [--odb FILE] [--out DIR] [--only timing|layout] [--jobs N] [--limit NAME=VALUE]..." >&2; exit 2 ;;
  esac
done

mkdir -p "$out"
rm -f "$out"/*.log "$out"/hold_buffers*
export CHECK_ODB=$odb
export TMPDIR=/tmp

# The macro placement script takes its halo from the flow settings.
export MACRO_HALO=${MACRO_HALO:-$(sed -n 's/^export MACRO_HALO *[?:]*= *//p' flow/config.mk)}

declare -A sdc=([func]=flow/hornshark_fca.sdc [shift]=flow/hornshark_fca_shift.sdc)
modes="func shift"
corners="slow typ fast"
capture_sdc=${CAPTURE_SDC:-flow/hornshark_fca_capture.sdc}
capture_corners=$corners
if [ "$only" = layout ]; then
  modes=""
  capture_corners=""
fi
start=$SECONDS

# Timing sessions
# One corner per session, and at most --jobs sessions (three unless told) of
# one thread each at a time.
for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_SDC=${sdc[$mode]} \
      CHECK_HOLD_LIST=$out/hold_buffers_${mode}_$corner.txt \
      openroad -threads 1 -no_init -exit scripts/signoff_own/timing.tcl \
      >"$out/${mode}_$corner.log" 2>&1 &
  done
done
# Scan capture: setup and hold only, the trees being the shift mode's
for corner in $capture_corners; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  CHECK_MODE=capture CHECK_CORNER=$corner CHECK_SDC=$capture_sdc \
    openroad -threads 1 -no_init -exit scripts/signoff_own/capture.tcl \
    >"$out/capture_$corner.log" 2>&1 &
done
wait

if [ "$only" != timing ]; then
  openroad -threads 1 -no_init -exit scripts/signoff_own/layout.tcl >"$out/layout.log" 2>&1
fi

# Results
# A check that printed nothing fails, so a crash or a lost section never
# reads as a pass.
failed=0
report() {
  local log=$1
  shift
  for name in "$@"; do
    line=$(grep -m1 "^CHECK $name " "$log")
    if [ -z "$line" ]; then
      line="CHECK $name FAIL missing -"
    fi
    echo "$line"
    case $line in *" FAIL "*) failed=$((failed + 1)) ;; esac
  done
}

for mode in $modes; do
  for corner in $corners; do
    log=$out/${mode}_$corner.log
    grep -h "^NOTE\|^SLACK" "$log"
    grep -h "^\[ERROR\|^Error" "$log"
    if ! grep -q "^DONE $mode.$corner" "$log"; then
      echo "CHECK $mode.$corner.session FAIL incomplete -"
      failed=$((failed + 1))
    fi
    tag=$mode.$corner
    report "$log" $tag.clock_tree_built \
      $tag.clk_cap.insertion_ns $tag.clk_drn.insertion_ns \
      $tag.clk_cap.skew_ns $tag.clk_drn.skew_ns $tag.clk_ts.skew_ns $tag.clk_reg.skew_ns \
      $tag.clk_cap_clk_drn.skew_ns $tag.clock_slew_ns $tag.hold_buffer_pct
  done
done

for corner in $capture_corners; do
  log=$out/capture_$corner.log
  grep -h "^NOTE" "$log"
  grep -h "^\[ERROR\|^Error" "$log"
  if ! grep -q "^DONE capture.$corner" "$log"; then
    echo "CHECK capture.$corner.session FAIL incomplete -"
    failed=$((failed + 1))
  fi
  report "$log" capture.$corner.setup_ns capture.$corner.hold_ns
done

# Hold buffers by mode and corner
# Each session lists the buffers that its hold checks need. The union of all
# rows is judged against the limit, and a row without a list fails it.
if [ -n "$modes" ]; then
  rows=""
  lists=()
  for mode in $modes; do
    for corner in $corners; do
      rows="$rows ${mode}_$corner"
      [ -r "$out/hold_buffers_${mode}_$corner.txt" ] && lists+=("$out/hold_buffers_${mode}_$corner.txt")
    done
  done
  awk -v rows="$rows" -v limit="$LIMIT_HOLD_BUFFER_PCT" -v database="$odb" \
    -f scripts/signoff_own/hold_buffers.awk /dev/null "${lists[@]}" >"$out/hold_buffers.rpt"
  grep -v "^CHECK" "$out/hold_buffers.rpt"
  report "$out/hold_buffers.rpt" hold_buffers.union_pct
fi

if [ "$only" != timing ]; then
  log=$out/layout.log
  grep -h "^NOTE" "$log"
  grep -h "^\[ERROR\|^Error" "$log"
  if ! grep -q "^DONE layout" "$log"; then
    echo "CHECK layout.session FAIL incomplete -"
    failed=$((failed + 1))
  fi
  report "$log" layout.utilization_pct layout.notch_objects
fi

echo "signoff_own: $failed failed, $((SECONDS - start)) s, logs in $out"
[ $failed -eq 0 ]
