#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 1 ]; then
    echo "usage: $0 DEST PATCH..." >&2
    exit 2
fi
dest=${1%/}
shift

# The copy is patched in place, so it must never be a source folder of the project.
case "$dest" in
    build/?*) ;;
    *) echo "ECO COPY FAIL: $dest is not a folder under build/" >&2; exit 1 ;;
esac

sources="rtl tb model scripts tests tools constraints flow eco design.json Makefile"
work=$dest.new
rm -rf "$work"
mkdir -p "$work"

# SOURCES
# shellcheck disable=SC2086
tar -cf - --exclude=__pycache__ --exclude='*.pyc' --exclude=eco/design.json $sources | tar -xf - -C "$work"

# PATCHES
# A patch must apply exactly, with neither fuzz nor offset, so that every
# hunk lands on the release line it was written for.
for patch_file in "$@"; do
    if ! output=$(patch -p1 -d "$work" --batch --forward --fuzz=0 --no-backup-if-mismatch \
            --reject-file=- < "$patch_file" 2>&1); then
        echo "$output" >&2
        echo "ECO COPY FAIL: $patch_file does not apply" >&2
        rm -rf "$work"
        exit 1
    fi
    if grep -q -E "\(offset -?[0-9]+ lines?\)|with fuzz [0-9]" <<< "$output"; then
        echo "$output" >&2
        echo "ECO COPY FAIL: $patch_file applies only with an offset or fuzz" >&2
        rm -rf "$work"
        exit 1
    fi
    echo "applied $patch_file"
done

# NEW COPY IN PLACE
# The copy keeps its own build folder across a new copy, so that its
# content stamps decide what is rebuilt.
if [ -d "$dest/build" ]; then
    mv "$dest/build" "$work/build"
else
    mkdir "$work/build"
fi
rm -rf "$dest"
mv "$work" "$dest"
{
    for patch_file in "$@"; do
        sha256sum "$patch_file"
    done
} > "$dest/patches.txt"
echo "ECO COPY: $dest with $# patches"
