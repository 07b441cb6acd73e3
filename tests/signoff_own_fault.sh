#!/bin/bash
# Each own sign-off check must fail on a planted fault
set -u
cd "$(dirname "$0")/.."

placed=${PLACED_ODB:-build/flow/results/ihp-sg13g2/hornshark_fca/base/3_place.odb}
routed=${ROUTED_ODB:-build/flow/results/ihp-sg13g2/hornshark_fca/base/6_final.odb}
work=${FAULT_WORK:-build/checks/fault}
cases=${*:-missing placed tree layout hold capture}
passed=0
failed=0

expect() {
  local log=$1 name=$2 status=$3
  local line
  line=$(grep -m1 "^CHECK $name " "$log")
  if [ "${line:-none}" != "${line/ $status /}" ]; then
    echo "ok   $name $status: $line"
    passed=$((passed + 1))
  else
    echo "BAD  $name expected $status: ${line:-nothing printed}"
    failed=$((failed + 1))
  fi
}

figure() {
  grep -m1 "^CHECK $2 " "$1" | awk '{print $4}'
}

wanted() {
  [[ " $cases " == *" $1 "* ]]
}

for case in $cases; do
  case $case in
    missing|placed|tree|layout|hold|capture) ;;
    *) echo "unknown case $case, expected missing placed tree layout hold capture"; exit 2 ;;
  esac
done
if { wanted placed || wanted tree || wanted layout; } && [ ! -r "$placed" ]; then
  echo "no placed database $placed"
  exit 1
fi
if { wanted hold || wanted capture; } && [ ! -r "$routed" ]; then
  echo "no routed database $routed"
  exit 1
fi
mkdir -p "$work"

# Fixtures
# A tree built here with plain clock_tree_synthesis gives the clock checks
# real latencies before the flow reaches its own tree.
cat >"$work/fixtures.tcl" <<'TCL'
set work $::env(WORK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

proc add_wire {block net points} {
  set layer [[[ord::get_db] getTech] findLayer Metal3]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  foreach {x y} $points {
    $encoder addPoint $x $y
  }
  $encoder end
}

switch $::env(FIXTURE) {
notch {
# A wire that turns around the inner corner of the L is legal.
read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets [$block getNets]
add_wire $block [lindex $nets 100] [list [expr {500 * $dbu}] [expr {1500 * $dbu}] \
  [expr {940 * $dbu}] [expr {1500 * $dbu}] [expr {940 * $dbu}] [expr {940 * $dbu}] \
  [expr {1500 * $dbu}] [expr {940 * $dbu}]]
write_db $work/bent.odb

# One cell moved into the notch and one wire across it
set inst [lindex [$block getInsts] 2000]
$inst setLocation [expr {1400 * $dbu}] [expr {1400 * $dbu}]
add_wire $block [lindex $nets 101] [list [expr {500 * $dbu}] [expr {1000 * $dbu}] \
  [expr {1500 * $dbu}] [expr {1000 * $dbu}]]
write_db $work/notch.odb
}

crowded {
# Extra cells in the hub, about 5% of the cell area
read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_buf_16]
for {set i 0} {$i < 1500} {incr i} {
  set extra [odb::dbInst_create $block $master extra_$i]
  $extra setLocation [expr {(300 + ($i % 30) * 20) * $dbu}] [expr {(400 + ($i / 30) * 4) * $dbu}]
  $extra setPlacementStatus PLACED
}
write_db $work/crowded.odb
}

tree {
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(PLACED)
read_sdc flow/hornshark_fca.sdc
source $platform/setRC.tcl
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 100 -repair_clock_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
detailed_placement
write_db $work/tree.odb
}
}
TCL
start=$SECONDS
rm -f "$work"/*.odb
fixtures=""
wanted layout && fixtures="notch crowded"
wanted tree && fixtures="$fixtures tree"
for fixture in $fixtures; do
  if ! FIXTURE=$fixture WORK=$work PLACED=$placed \
       openroad -threads 4 -no_init -exit "$work/fixtures.tcl" >"$work/$fixture.log" 2>&1 \
     || [ ! -r "$work/$fixture.odb" ]; then
    echo "fixture $fixture failed, see $work/$fixture.log"
    exit 1
  fi
done
[ -n "$fixtures" ] && echo "fixtures built in $((SECONDS - start)) s"

# Missing database
if wanted missing; then
  scripts/signoff_own.sh --odb "$work/none.odb" --out "$work/missing" >"$work/missing.txt"
  [ $? -ne 0 ] && passed=$((passed + 1)) || { echo "BAD  missing database passed"; failed=$((failed + 1)); }
  expect "$work/missing.txt" func.slow.clk_cap.insertion_ns FAIL
  expect "$work/missing.txt" hold_buffers.union_pct FAIL
  expect "$work/missing.txt" layout.notch_objects FAIL
fi

# No clock tree
if wanted placed; then
  scripts/signoff_own.sh --odb "$placed" --out "$work/placed" --only timing >"$work/placed.txt"
  expect "$work/placed.txt" func.slow.clock_tree_built FAIL
  expect "$work/placed.txt" func.slow.clk_cap.insertion_ns FAIL
  expect "$work/placed.txt" hold_buffers.union_pct FAIL
fi

# Insertion delay and skew
if wanted tree; then
  scripts/signoff_own.sh --odb "$work/tree.odb" --out "$work/tree" --only timing >"$work/tree.txt"
  expect "$work/tree.txt" func.slow.clock_tree_built PASS
  expect "$work/tree.txt" func.slow.clk_cap.insertion_ns PASS
  expect "$work/tree.txt" func.slow.clk_cap.skew_ns PASS
  insertion=$(figure "$work/tree.txt" func.slow.clk_cap.insertion_ns)
  skew=$(figure "$work/tree.txt" func.slow.clk_cap.skew_ns)
  tight_insertion=$(awk -v f="$insertion" 'BEGIN { printf "%.3f", f / 2 }')
  tight_skew=$(awk -v f="$skew" 'BEGIN { printf "%.3f", f / 2 }')
  scripts/signoff_own.sh --odb "$work/tree.odb" --out "$work/tight" --only timing \
    --limit insertion_ns="$tight_insertion" --limit skew_ns="$tight_skew" >"$work/tight.txt"
  expect "$work/tight.txt" func.slow.clk_cap.insertion_ns FAIL
  expect "$work/tight.txt" func.slow.clk_cap.skew_ns FAIL
fi

# Utilization
if wanted layout; then
  scripts/signoff_own.sh --odb "$work/bent.odb" --out "$work/bent" --only layout >"$work/bent.txt"
  expect "$work/bent.txt" layout.notch_objects PASS
  utilization=$(figure "$work/bent.txt" layout.utilization_pct)
  loose=$(awk -v f="$utilization" 'BEGIN { printf "%.2f", f + 1 }')
  scripts/signoff_own.sh --odb "$work/bent.odb" --out "$work/loose" --only layout \
    --limit utilization_pct="$loose" >"$work/loose.txt"
  expect "$work/loose.txt" layout.utilization_pct PASS
  scripts/signoff_own.sh --odb "$work/crowded.odb" --out "$work/crowded" --only layout \
    --limit utilization_pct="$loose" >"$work/crowded.txt"
  expect "$work/crowded.txt" layout.utilization_pct FAIL

  # Notch
  scripts/signoff_own.sh --odb "$work/notch.odb" --out "$work/notch" --only layout >"$work/notch.txt"
  expect "$work/notch.txt" layout.notch_objects FAIL
  grep "in the notch" "$work/notch.txt"
  if [ "$(figure "$work/notch.txt" layout.notch_objects)" = 2 ]; then
    passed=$((passed + 1))
  else
    echo "BAD  notch expected one instance and one wire"
    failed=$((failed + 1))
  fi
fi

# Hold buffers
# Every row of the routed database needs some hold buffers, so a limit of
# 0.1% fails, and a limit one point above the union passes.
if wanted hold; then
  scripts/signoff_own.sh --odb "$routed" --out "$work/hold" --only timing \
    --limit hold_buffer_pct=0.1 >"$work/hold.txt"
  expect "$work/hold.txt" func.fast.hold_buffer_pct FAIL
  expect "$work/hold.txt" shift.typ.hold_buffer_pct FAIL
  expect "$work/hold.txt" hold_buffers.union_pct FAIL
  union=$(figure "$work/hold.txt" hold_buffers.union_pct)
  rows=$(grep -cE "^(func|shift) +(slow|typ|fast) +[0-9]+ " "$work/hold/hold_buffers.rpt")
  if [[ $union =~ ^[0-9.]+$ ]] && [ "$rows" = 6 ]; then
    passed=$((passed + 1))
  else
    echo "BAD  hold report expected six rows and a union figure, read $rows rows and '$union'"
    failed=$((failed + 1))
  fi
  loose=$(awk -v f="$union" 'BEGIN { printf "%.2f", f + 1 }')
  scripts/signoff_own.sh --odb "$routed" --out "$work/hold_loose" --only timing \
    --limit hold_buffer_pct="$loose" >"$work/hold_loose.txt"
  expect "$work/hold_loose.txt" hold_buffers.union_pct PASS
fi

# Scan capture
# The capture constraints with a hold uncertainty of 1 ns and a setup
# uncertainty of 39 ns, one ns short of the scan period, fail both checks on
# the routed database; the capture constraints themselves pass there.
if wanted capture; then
  cat >"$work/capture_fault.sdc" <<SDC
source $(pwd)/flow/hornshark_fca_capture.sdc
set_clock_uncertainty -hold 1.0 [all_clocks]
set_clock_uncertainty -setup 39.0 [all_clocks]
SDC
  CAPTURE_SDC=$work/capture_fault.sdc scripts/signoff_own.sh --odb "$routed" --out "$work/capture" \
    --only timing >"$work/capture.txt"
  expect "$work/capture.txt" capture.fast.hold_ns FAIL
  expect "$work/capture.txt" capture.slow.setup_ns FAIL
  expect "$work/capture.txt" func.slow.clock_tree_built PASS
fi

echo "signoff_own_fault: $passed passed, $failed failed, $((SECONDS - start)) s"
[ $failed -eq 0 ]
