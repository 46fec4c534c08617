#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 SOURCE_COPY OUT_DIR PATCH..." >&2
    exit 2
fi
source_copy=${1%/}
out=${2%/}
shift 2
targets="model sim lanes xcheck"

case "$out" in
    build/?*) ;;
    *) echo "ECO BENCH TEST FAIL: $out is not a folder under build/" >&2; exit 1 ;;
esac
rm -rf "$out"
mkdir -p "$out"

# A copy of the sources without their build folder, broken by one patch or
# left as it is, with every bench target run to its end.
run_copy() {
    local dir=$out/$1
    local patch_file=${2:-}
    mkdir -p "$dir/build"
    tar -cf - -C "$source_copy" --exclude=./build --exclude=./patches.txt . | tar -xf - -C "$dir"
    if [ -n "$patch_file" ] && ! patch -p1 -d "$dir" --batch --forward --fuzz=0 --no-backup-if-mismatch \
            --reject-file=- < "$patch_file" > "$dir.patch.log" 2>&1; then
        cat "$dir.patch.log" >&2
        echo "ECO BENCH TEST FAIL: $patch_file does not apply" >&2
        exit 1
    fi
    make -k -C "$dir" $targets > "$dir.log" 2>&1
}

# Every bench run again with the RTL assertions off, as in the gate-level
# runs, so that a copy counts as caught only where the bench itself fails.
run_without_assertions() {
    local dir=$out/$1
    local status=0
    local plusargs=()
    local run
    while IFS= read -r run; do
        plusargs+=(--plusargs "$run +verilator+noassert")
    done < <(python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["bench"]["plusargs"]))' \
             < "$dir/design.json")
    (
        cd "$dir"
        python3 scripts/run_bench.py --binary build/sim/obj/bench --logs build/noassert/runs "${plusargs[@]}"
        for lanes in 2 3; do
            python3 scripts/run_bench.py --binary "build/sim/lanes_$lanes/bench" --logs "build/noassert/lanes_$lanes" \
                --plusargs "+seed=1 +verilator+noassert"
        done
    ) > "$dir.noassert.log" 2>&1 || status=1
    return $status
}

# The first error of each failed run, so that a copy that fails only to
# build, or only on an RTL assertion, is not taken as caught.
failed_checks() {
    local dir=$out/$1
    local log
    grep -h -E "^FAIL test_" "$dir.log" | sed 's/^/  model: /' || true
    for log in "$dir"/build/noassert/*/*.log; do
        [ -f "$log" ] || continue
        if grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
            echo "  $(basename "$(dirname "$log")")/$(basename "$log" .log): $(grep -m 1 -E "^ERROR|BENCH FAIL|%Error|Assertion failed" "$log")"
        fi
    done
    log=$dir/build/sim/xcheck.log
    if [ -f "$log" ] && tail -n 1 "$log" | grep -q "^XCHECK FAIL"; then
        echo "  xcheck: $(grep -m 1 -i "error" "$log")"
    fi
}

# The logs stay, the simulator builds go.
drop_builds() {
    local dir=$out/$1
    rm -rf "$dir/build/sim/obj"
    find "$dir"/build/sim/lanes_* -type f ! -name '*.log' -delete 2>/dev/null || true
}

start=$SECONDS
if ! run_copy clean || ! run_without_assertions clean; then
    tail -n 30 "$out/clean.log" "$out/clean.noassert.log" >&2
    echo "ECO BENCH TEST FAIL: the bench fails on the unbroken copy" >&2
    exit 1
fi
echo "clean: passed ($((SECONDS - start)) s)"
drop_builds clean

missed=0
for patch_file in "$@"; do
    name=$(basename "$patch_file" .patch)
    start=$SECONDS
    run_copy "$name" "$patch_file" || true
    run_without_assertions "$name" || true
    checks=$(failed_checks "$name")
    if [ -z "$checks" ]; then
        if grep -q -E "^[0-9]+ passed, 0 failed" "$out/$name.log" \
                && [ "$(grep -c -E "^[0-9]+ runs in .*, 0 failed" "$out/$name.noassert.log")" -eq 3 ] \
                && tail -n 1 "$out/$name/build/sim/xcheck.log" | grep -q "^XCHECK PASS"; then
            echo "$name: MISSED, every bench target passed ($((SECONDS - start)) s)"
            missed=$((missed + 1))
            drop_builds "$name"
            continue
        fi
        tail -n 30 "$out/$name.log" "$out/$name.noassert.log" >&2
        echo "ECO BENCH TEST FAIL: $name stopped a build or a run, and no check failed" >&2
        exit 1
    fi
    echo "$name: caught ($((SECONDS - start)) s)"
    echo "$checks"
    drop_builds "$name"
done

if [ "$missed" -ne 0 ]; then
    echo "ECO BENCH TEST FAIL: $missed of $# broken copies passed the bench"
    exit 1
fi
echo "ECO BENCH TEST PASS: the unbroken copy passed and all $# broken copies failed"
