#!/bin/bash
# Antenna rules on the GDS, with the metal and gates inside the macros
# The kit's KLayout antenna deck judges a net with a diode anywhere on it
# against the with-diode limit (Ant.e, 20,000), even where the diode joins
# the gate's metal only on a higher layer, and check_antennas in the flow
# reads the SRAMs from their LEF and does not see the metal inside them.
# This check runs a copy of the kit's deck, written at run time into the
# output folder, in which each layer's metal counts towards the cumulative
# ratio only while no diffusion (a driver's or a diode's) is joined to the
# gate through that layer and those below it, and every gate is held to the
# without-diode limit (Ant.b, 200). The check fails on any marker, on a
# failed run, and on a report that lacks a category of the deck.
# usage: scripts/antenna_gds.sh [--odb DATABASE] [--threads N] GDS OUT_DIR
set -euo pipefail
cd "$(dirname "$0")/.."

odb=""
threads=4
top=hornshark_fca
while [ $# -gt 2 ]; do
  case $1 in
    --odb) odb=$(realpath "$2"); shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 2 ]; then
  echo "usage: $0 [--odb DATABASE] [--threads N] [--top CELL] GDS OUT_DIR" >&2
  exit 2
fi
gds=$(realpath "$1")
out=$2
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out"/antenna.lyrdb "$out"/antenna.log "$out"/centres.txt "$out"/places.txt "$out"/nets.txt
if [ ! -r "$gds" ]; then
  echo "ANTENNA FAIL: missing input $gds"
  exit 1
fi

# The strict copy of the deck
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit=$deck_dir/antenna.drc
if [ ! -r "$kit" ]; then
  echo "ANTENNA FAIL: missing kit deck $kit"
  exit 1
fi
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$kit" > "$out/strict.drc"
# each of the four edits must have taken
for text in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  if [ "$(grep -cF "$text" "$out/strict.drc")" -ne 1 ]; then
    echo "ANTENNA FAIL: the strict deck lacks: $text"
    exit 1
  fi
done

start=$SECONDS
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/antenna.log" 2>&1; then
  tail -n 20 "$out/antenna.log"
  echo "ANTENNA FAIL: the deck did not run to its end"
  exit 1
fi
echo "antenna: deck ran in $((SECONDS - start)) s on $threads threads"

status=0
python3 scripts/antenna_gds.py "$out/antenna.lyrdb" --centres "$out/centres.txt" > "$out/markers.txt" || status=$?
if [ $status -eq 2 ]; then
  cat "$out/markers.txt"
  echo "ANTENNA FAIL: the report could not be read"
  exit 1
fi
if [ $status -eq 1 ] && [ -n "$odb" ]; then
  ANTENNA_ODB=$odb ANTENNA_CENTRES=$out/centres.txt ANTENNA_PLACES=$out/places.txt ANTENNA_NETS=$out/nets.txt \
    openroad -no_init -exit -threads 1 scripts/antenna_gds_place.tcl > "$out/places.log" 2>&1 \
    || { tail -n 20 "$out/places.log"; echo "ANTENNA FAIL: the markers could not be placed"; exit 1; }
  python3 scripts/antenna_gds.py "$out/antenna.lyrdb" --places "$out/places.txt" > "$out/markers.txt" || true
fi
cat "$out/markers.txt"
if [ -s "$out/nets.txt" ]; then
  # marked nets, by whether they join an SRAM pin (nets.txt: x y instance net class)
  awk '{ key = $4 " " $5; if (!(key in seen)) { seen[key] = 1; count[$5]++ } }
    END { printf "antenna: marked nets: %d at an SRAM pin, %d between standard cells only, %d not placed\n",
          count["sram"] + 0, count["cell"] + 0, count["none"] + 0 }' "$out/nets.txt"
fi
if [ $status -eq 0 ]; then
  echo "ANTENNA PASS"
else
  echo "ANTENNA FAIL"
fi
exit $status
