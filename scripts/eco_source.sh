#!/usr/bin/env bash
# Patched source tree of the ECO

set -euo pipefail
cd "$(dirname "$0")/.."
folder=${1:-build/eco/source}
patch_file=eco/steer_hold.patch

# Copy the base sources
echo "eco source: copying rtl, model, tb, tests, constraints, design.json and doc into $folder"
rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl model tb tests constraints design.json doc "$folder"/

# Apply the change
# A hunk that does not apply stops the script with an error, so a base that moved under the patch never
# passes unnoticed.
echo "eco source: applying $patch_file"
patch -p1 --batch --forward --no-backup-if-mismatch -d "$folder" < "$patch_file"

# Compare the cases with a fresh generation
echo "eco source: regenerating the cases from the patched model"
(cd "$folder" && python3 model/make_cases.py --check)
# Name the copy's files from the project's root
# Sign-off runs from the root, so the ECO's design file, beside the copy, names each source and bench file
# by its path in the copy, and every bench run reads its cases from the copy.
design=$(dirname "$folder")/design.json
python3 - "$folder" "$design" <<'PYTHON'
import json
import sys

folder, output = sys.argv[1:3]
design = json.load(open(f"{folder}/design.json"))
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["inc"] = [f"{folder}/{name}" for name in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [f"{folder}/{name}" for name in design["bench"][key]]
design["bench"]["plusargs"] = [f"{entry} +cases={folder}/tests/cases" for entry in design["bench"]["plusargs"]]
for key in ("spec", "model"):
    design[key] = f"{folder}/{design[key]}"
json.dump(design, open(output, "w"), indent=2)
PYTHON
echo "eco source: wrote $design"
echo "eco source: $folder is ready"
