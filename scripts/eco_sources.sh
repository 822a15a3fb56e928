#!/bin/bash
# the ECO's sources: a copy of rtl/, tb/ and design.json with the patches applied in the order given,
# and the copy's design.json with its paths under the copy, so that signoff reads it from the project's root
set -euo pipefail
copy=$1
shift
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl tb design.json "$copy"/
for patch in "$@"; do
  patch -d "$copy" -p1 --forward --no-backup-if-mismatch --reject-file=- < "$patch" > "$copy/$(basename "$patch").log" \
    || { cat "$copy/$(basename "$patch").log"; echo "eco sources: $patch does not apply" >&2; exit 1; }
done
python3 - "$copy" <<'PYTHON'
import json, sys
copy = sys.argv[1]
design = json.load(open(f"{copy}/design.json"))
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"
json.dump(design, open(f"{copy}/design.json", "w"), indent=2)
PYTHON
echo "eco sources: $copy with $# patches"
