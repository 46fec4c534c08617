#!/usr/bin/env bash
set -uo pipefail

# Exit 0 when the test passed, 1 when it reported failed checks, 2 when it
# did not run to its verdict.
if [ $# -ne 3 ]; then
    echo "usage: $0 SIMULATOR SOURCE_COPY OUT_DIR" >&2
    exit 2
fi
simulator=$1
source_copy=${2%/}
out=${3%/}
timeout_s=${UNIT_TIMEOUT_S:-120}

case "$out" in
    build/?*) ;;
    *) echo "UNIT TEST ERROR: $out is not a folder under build/" >&2; exit 2 ;;
esac
rm -rf "$out"
mkdir -p "$out"

# FILE LIST
for file in rtl/models/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv rtl/control_regs.sv; do
    if [ ! -f "$source_copy/$file" ]; then
        echo "UNIT TEST ERROR: $source_copy/$file is missing" >&2
        exit 2
    fi
    echo "$source_copy/$file"
done > "$out/files.f"
echo metal/unit/control_regs_tb.sv >> "$out/files.f"

# RUN
start=$SECONDS
timeout "$timeout_s" $simulator "$out/files.f" control_regs_tb "$out/sim.log"
status=$?
seconds=$((SECONDS - start))
last_line=$(grep -v -E '^[[:space:]]*$' "$out/sim.log" 2>/dev/null | tail -n 1)

# VERDICT
# Only the testbench's own last line decides. A build error, a crash or a
# time-out leaves some other line last and is never taken for a verdict.
if [ "$status" -eq 0 ] && [ "$last_line" = "CONTROL_REGS UNIT PASS" ]; then
    echo "unit test passed on $source_copy ($seconds s)"
    exit 0
fi
if [[ "$last_line" == "CONTROL_REGS UNIT FAIL"* ]]; then
    echo "unit test failed on $source_copy ($seconds s): ${last_line#CONTROL_REGS UNIT FAIL: }"
    grep -m 3 "^ERROR at" "$out/sim.log" | sed 's/^/  /'
    exit 1
fi
echo "UNIT TEST ERROR: no verdict on $source_copy, simulator exit $status ($seconds s), last line: $last_line" >&2
tail -n 20 "$out/sim.log" >&2 2>/dev/null
exit 2
