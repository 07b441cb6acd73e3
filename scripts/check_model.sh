#!/bin/bash
# Hand-off Liberty models against the routed block, for each mode and corner
# usage: scripts/check_model.sh VIEWS_DIR ODB [OUT_DIR] [MODEL_LIB]
# With MODEL_LIB, that file stands in for the views' func model at slow.
set -euo pipefail
cd "$(dirname "$0")/.."
source scripts/corner_libs.sh

views=$(realpath "$1")
odb=$(realpath "$2")
out=$(mkdir -p "${3:-build/checks/model}" && realpath "${3:-build/checks/model}")
stand_in=${4:+$(realpath "$4")}

status=0
for mode in func shift; do
  for corner in slow typ fast; do
    model=$views/hornshark_fca_${mode}_$corner.lib
    if [ -n "$stand_in" ]; then
      [ "$mode/$corner" = func/slow ] || continue
      model=$stand_in
    fi
    dir=$out/${mode}_$corner
    mkdir -p "$dir"
    for file in "$model" "$views/hornshark_fca_$corner.spef" "$views/hornshark_fca_$mode.sdc" "$odb"; do
      [ -s "$file" ] || { echo "MODEL CHECK FAIL: $file is missing"; exit 1; }
    done
    libs=$(corner_libs $corner)
    echo "== $mode $corner"
    if ! CHECK_STAGE=block CHECK_OUT=$dir CHECK_LIBS="$libs" CHECK_ODB=$odb \
         CHECK_SPEF=$views/hornshark_fca_$corner.spef CHECK_SDC=$views/hornshark_fca_$mode.sdc \
         CHECK_CELL=hornshark_fca openroad -exit -no_init -threads 4 scripts/check_model.tcl > "$dir/block.log" 2>&1 \
       || [ ! -s "$dir/block.figures" ]; then
      tail -n 20 "$dir/block.log"
      echo "MODEL CHECK FAIL: the block's timing could not be taken for $mode at $corner"
      status=1
      continue
    fi
    if CHECK_STAGE=model CHECK_OUT=$dir CHECK_MODEL=$model CHECK_SDC=$views/hornshark_fca_$mode.sdc \
         sta -no_init -no_splash -exit scripts/check_model.tcl > "$dir/model.log" 2>&1 \
       && grep -q '^MODEL CHECK PASS' "$dir/model.log"; then
      grep -v '^Warning' "$dir/model.log"
    else
      grep -v '^Warning' "$dir/model.log" | tail -n 40
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "MODEL CHECK PASS: every model agrees with the block"
else
  echo "MODEL CHECK FAIL"
fi
exit $status
