#!/bin/bash
# Writes an ECO's patch from an edited checkout or copy.
# usage: scripts/eco_patch.sh EDITED PATCH [COPY_FOLDER [EARLIER_PATCH ...]]
#
# The first patch takes the frozen sources (design.json, rtl, tb, model, tests, doc) to the
# edited checkout. make applies it to a copy in COPY_FOLDER (build/eco/src), so the copy's design
# description and the bench's case folder are moved there first; the copy then runs from the
# project's root like the frozen design.
#
# A later patch is written against the copy that the earlier patches make in its own folder, each
# applied with its folder replaced by COPY_FOLDER, as make does. EDITED is then such a copy after
# editing, which already names COPY_FOLDER, and the patch holds none of the earlier hunks.
set -euo pipefail

edited=$(realpath "$1")
patch=$2
copy=${3:-build/eco/src}
earlier=("${@:4}")
sources="design.json rtl tb model tests doc"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir "$work/a" "$work/b"
cp -r $sources "$work/a/"
(cd "$edited" && cp -r $sources "$work/b/")
# Python caches, and the backups and rejects that a patch run leaves in an edited copy, are no
# part of the sources; the ones left out are named
find "$work" -name __pycache__ -prune -exec rm -rf {} +
find "$work" -type f \( -name '*.orig' -o -name '*.rej' \) -printf 'left out: %P\n' -delete >&2

# Earlier patches, moved to this copy's folder
applied=()
for base in "${earlier[@]}"; do
    folder=$(sed -n '1s/^ECO patch for the copy in \([^,]*\),.*/\1/p' "$base")
    test -n "$folder"
    sed "s|$folder|$copy|g" "$base" | patch -p1 -s -f --no-backup-if-mismatch -d "$work/a"
    applied+=("$base with $folder replaced by $copy")
done

# Paths of the copy
if [ ${#earlier[@]} -eq 0 ]; then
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
else
    grep -q "\"$copy/tests/cases/\"" "$work/b/tb/rdc_tb.sv"
fi

{
    if [ ${#earlier[@]} -eq 0 ]; then
        echo "ECO patch for the copy in $copy, written by scripts/eco_patch.sh from an edited checkout."
        echo "Apply with: patch -p1 -d $copy < $patch"
    else
        echo "ECO patch for the copy in $copy, written by scripts/eco_patch.sh from an edited copy."
        printf 'It is taken against the frozen sources after %s.\n' "$(IFS=,; echo "${applied[*]}" | sed 's/,/, then /g')"
        echo "Apply with: patch -p1 -d $copy < $patch, after those."
    fi
    echo
    (cd "$work" && git diff --no-index --no-prefix --binary a b || test $? -eq 1)
} > "$patch"
