#!/usr/bin/env bash
# Patched copy of the sources of release 1.3

# The copy takes rtl/, model/, tb/, tests/, sim/ and constraints/ with the patches of
# eco/header_crc/ applied first (the header CRC) and those of eco/first_beat/ after them (ENABLE
# applied where s_axis takes a first beat, and the bench's stop tests), the cases of the patched
# model and a design.json that points into the copy and runs the stop tests as well. The
# checkout's own sources are never touched.

set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-build/wenc/src}
python=${PYTHON:-python3}
cd "$root"

rm -rf "$out.tmp"
mkdir -p "$out.tmp"
cp -r rtl model tb tests sim constraints "$out.tmp/"
for patch in eco/header_crc/*.patch "$here"/*.patch; do
  echo "apply: $patch"
  patch --batch --forward --no-backup-if-mismatch -p1 -d "$out.tmp" < "$patch"
done
if find "$out.tmp" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "apply: a patch left rejects in $out.tmp" >&2
  exit 1
fi

# bench cases from the patched model
rm -rf "$out.tmp/tests/cases"
"$python" "$out.tmp/model/wenc_model.py" cases --out "$out.tmp/tests/cases"
"$python" "$out.tmp/model/wenc_model.py" check

# design description of the copy, with the stop tests of the bench patch
"$python" - "$out" "$out.tmp/design.json" <<'PY'
import json, sys
out, target = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
def moved(path):
    for folder in ("rtl/", "tb/", "model/", "tests/cases"):
        if path.startswith(folder):
            return f"{out}/{path}"
    return path
design["files"] = [moved(p) for p in design["files"]]
design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
design["bench"]["data"] = [moved(p) for p in design["bench"]["data"]]
design["bench"]["plusargs"] += ["+test=stop"]
design["bench"]["plusargs"] = [f"{p} +cases={out}/tests/cases" for p in design["bench"]["plusargs"]]
design["model"] = moved(design["model"])
with open(target, "w") as sink:
    json.dump(design, sink, indent=2)
    sink.write("\n")
PY

rm -rf "$out"
mv "$out.tmp" "$out"
echo "apply: wrote $out"
