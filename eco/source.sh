#!/bin/bash
# Patched copy of the frozen sources for an ECO: rtl, bench, model and cases
# with the ECO's patches (eco/NAME_*.patch) applied, the model's cases written
# again, and a design file whose paths lead into the copy.
#   eco/source.sh NAME [FOLDER] [--skip PATCH]
set -euo pipefail
cd "$(dirname "$0")/.."

name=${1:?usage: eco/source.sh NAME [FOLDER] [--skip PATCH]}
copy=${2:-build/$name/src}
skip=""
[ "${3:-}" = "--skip" ] && skip=${4:?--skip needs a patch name}
case $copy in
  /*) echo "eco/source.sh: give the folder relative to the project" >&2; exit 1 ;;
esac

patches=$(ls eco/"$name"_*.patch 2>/dev/null || true)
[ -n "$patches" ] || { echo "eco/source.sh: no patch for $name" >&2; exit 1; }

rm -rf "$copy"
mkdir -p "$copy/tests"
cp -r rtl tb model design.json "$copy/"
cp -r tests/cases "$copy/tests/"

for patch in $patches; do
  if [ -n "$skip" ] && [ "$(basename "$patch" .patch)" = "$skip" ]; then
    echo "leaving out $patch"
    continue
  fi
  echo "applying $patch"
  patch -p1 --no-backup-if-mismatch -s -d "$copy" < "$patch"
done

(cd "$copy" && python3 model/fca_ref.py --write tests/cases > /dev/null)

# The bench runs from the project root, so each run is told where its cases are.
python3 - "$copy" <<'PY'
import json, sys
copy = sys.argv[1]
with open(f"{copy}/design.json") as handle:
    design = json.load(handle)

def moved(path):
    return f"{copy}/{path}" if path.split("/")[0] in ("rtl", "tb", "model", "tests") else path

design["files"] = [moved(p) for p in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(p) for p in bench["files"]]
bench["data"] = [moved(p) for p in bench["data"]]
bench["plusargs"] = [f"{p} +cases={copy}/tests/cases" for p in bench["plusargs"]]
with open(f"{copy}/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PY
echo "wrote $copy/design.json"
