#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 SIMULATOR SOURCE_COPY OUT_DIR PATCH..." >&2
    exit 2
fi
simulator=$1
source_copy=${2%/}
out=${3%/}
shift 3

case "$out" in
    build/?*) ;;
    *) echo "UNIT MUTANTS FAIL: $out is not a folder under build/" >&2; exit 1 ;;
esac
if [ $# -eq 0 ]; then
    echo "UNIT MUTANTS FAIL: no mutant given" >&2
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# The unit test reads these three files only
copy_rtl() {
    local dir=$1
    mkdir -p "$dir/rtl/models"
    cp "$source_copy/rtl/control_regs.sv" "$source_copy/rtl/clock_gate.sv" "$dir/rtl/"
    cp "$source_copy/rtl/models/ICGx1_ASAP7_75t_R.sv" "$dir/rtl/models/"
}

# UNMUTATED COPY
copy_rtl "$out/clean/src"
if ! metal/unit/unit_test.sh "$simulator" "$out/clean/src" "$out/clean/run"; then
    echo "UNIT MUTANTS FAIL: the unit test does not pass on the unmutated copy"
    exit 1
fi

# MUTANTS
# A mutant must apply exactly, as the release patches do, so that it lands
# on the line it was written for.
survivors=()
for patch_file in "$@"; do
    name=$(basename "$patch_file" .patch)
    dir=$out/$name
    copy_rtl "$dir/src"
    if ! output=$(patch -p1 -d "$dir/src" --batch --forward --fuzz=0 --no-backup-if-mismatch \
            --reject-file=- < "$patch_file" 2>&1) \
            || grep -q -E "\(offset -?[0-9]+ lines?\)|with fuzz [0-9]" <<< "$output"; then
        echo "$output"
        echo "UNIT MUTANTS FAIL: $patch_file does not apply exactly"
        exit 1
    fi
    if cmp -s "$dir/src/rtl/control_regs.sv" "$out/clean/src/rtl/control_regs.sv"; then
        echo "UNIT MUTANTS FAIL: $patch_file leaves control_regs unchanged"
        exit 1
    fi

    status=0
    metal/unit/unit_test.sh "$simulator" "$dir/src" "$dir/run" > "$dir.log" 2>&1 || status=$?
    case $status in
        1) echo "$name: caught"
           grep -m 1 "^  ERROR" "$dir.log" || true ;;
        0) echo "$name: SURVIVED, the unit test passed"
           survivors+=("$name") ;;
        *) cat "$dir.log"
           echo "UNIT MUTANTS FAIL: the unit test did not run on $name"
           exit 1 ;;
    esac
done

caught=$(( $# - ${#survivors[@]} ))
echo "$caught caught, ${#survivors[@]} survived"
if [ ${#survivors[@]} -ne 0 ]; then
    echo "UNIT MUTANTS FAIL: ${#survivors[@]} of $# mutants survived: ${survivors[*]}"
    exit 1
fi
echo "UNIT MUTANTS PASS: the unmutated copy passed and all $# mutants were caught"
