#!/bin/bash
# Run 018: the cut run on the RTL and on a copy of the RTL with a one-line
# fault in the sequencer's count of the slots that a cut frame releases
# (row[1:1] in place of row[1:0]). Run from the project's top folder;
# FAULT_DIR is the work folder. The script fails unless the RTL passes and
# the copy with the fault fails.
set -euo pipefail
FAULT_DIR=${FAULT_DIR:-build/run018}
TEST=${TEST:-cut}
rm -rf "$FAULT_DIR" && mkdir -p "$FAULT_DIR/rtl" "$FAULT_DIR/fault"

cp -r rtl tb "$FAULT_DIR/fault/"
sed -i "s/assign cut_quads = claimed_quads - {row\[1:0\], 1'b0};/assign cut_quads = claimed_quads - {row[1:1], 1'b0};/" \
    "$FAULT_DIR/fault/rtl/pdaf_seq.v"
if cmp -s rtl/pdaf_seq.v "$FAULT_DIR/fault/rtl/pdaf_seq.v"; then
    echo "run018: the fault was not applied to pdaf_seq.v"
    exit 1
fi
diff rtl/pdaf_seq.v "$FAULT_DIR/fault/rtl/pdaf_seq.v" | sed 's/^/run018: fault /' || true

build() {
    (cd "$1" && verilator --binary --timing -Wno-fatal -j 4 --top-module pdaf_tb \
        -f tb/pdaf_tb.f --Mdir obj -o sim > build.log 2>&1)
}
cp -r rtl tb "$FAULT_DIR/rtl/"
build "$FAULT_DIR/rtl" & rtl_build=$!
build "$FAULT_DIR/fault" & fault_build=$!
wait $rtl_build || { echo "run018: the RTL bench did not build"; exit 1; }
wait $fault_build || { echo "run018: the bench with the fault did not build"; exit 1; }

status=0
# The bench's last line is BENCH PASS; the simulator's own report follows it
if "$FAULT_DIR/rtl/obj/sim" +test=$TEST +period_ns=0.943 +case_dir=tests/cases > "$FAULT_DIR/rtl/$TEST.log" 2>&1 &&
        grep -qx "BENCH PASS" "$FAULT_DIR/rtl/$TEST.log" && ! grep -q "BENCH FAIL" "$FAULT_DIR/rtl/$TEST.log"; then
    echo "run018: RTL: BENCH PASS"
else
    echo "run018: RTL: the run did not pass"
    status=1
fi

if "$FAULT_DIR/fault/obj/sim" +test=$TEST +period_ns=0.943 +case_dir=tests/cases > "$FAULT_DIR/fault/$TEST.log" 2>&1; then
    echo "run018: fault: the run passed, so the fault survives"
    status=1
elif grep -q "BENCH FAIL" "$FAULT_DIR/fault/$TEST.log"; then
    grep "BENCH FAIL" "$FAULT_DIR/fault/$TEST.log" | sed 's/^ */run018: fault: /'
else
    echo "run018: fault: the run stopped without a BENCH FAIL line"
    tail -n 5 "$FAULT_DIR/fault/$TEST.log"
    status=1
fi
exit $status
