#!/bin/bash
# Writes an ECO's patch from an edited checkout.
# usage: scripts/eco_patch.sh EDITED_CHECKOUT PATCH [COPY_FOLDER]
#
# The patch takes the frozen sources (design.json, rtl, tb, model, tests, doc) to the edited
# ones. make applies it to a copy in COPY_FOLDER (build/eco/src), so the copy's design
# description and the bench's case folder are moved there first; the copy then runs from the
# project's root like the frozen design.
set -euo pipefail

edited=$(realpath "$1")
patch=$2
copy=${3:-build/eco/src}
sources="design.json rtl tb model tests doc"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir "$work/a" "$work/b"
cp -r $sources "$work/a/"
(cd "$edited" && cp -r $sources "$work/b/")

# Paths of the copy
python3 - "$work/b/design.json" "$copy" <<'PY'
import json
import sys

path, copy = sys.argv[1], sys.argv[2]
with open(path) as handle:
    design = json.load(handle)


def move(name):
    return f"{copy}/{name}"


design["files"] = [move(name) for name in design["files"]]
design["bench"]["files"] = [move(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [move(name) for name in design["bench"]["data"]]
design["spec"] = move(design["spec"])
design["model"] = move(design["model"])
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PY
grep -q '"tests/cases/"' "$work/b/tb/rdc_tb.sv"
sed -i "s|\"tests/cases/\"|\"$copy/tests/cases/\"|" "$work/b/tb/rdc_tb.sv"

{
    echo "ECO patch for the copy in $copy, written by scripts/eco_patch.sh from an edited checkout."
    echo "Apply with: patch -p1 -d $copy < $patch"
    echo
    (cd "$work" && git diff --no-index --no-prefix --binary a b || test $? -eq 1)
} > "$patch"
