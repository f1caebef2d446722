#!/bin/bash
# Probe of runs/015: the reroute of the metal-only stage on nets that run
# beside clock wires of the tree's rule, once without the rule's blockages
# (the scratch layout written by the stage's hold script before this run,
# taken from git) and once with them. Run from the project's top folder
# after make meco; PROBE_DIR is the work folder, PROBE_BASE the commit whose
# hold script writes blockages neither.
set -euo pipefail
PROBE_DIR=${PROBE_DIR:-build/meco-probe}
PROBE_BASE=${PROBE_BASE:-fc449ec}
FINAL=build/meco/results/6_final.def
set -a; . build/clocks/pdaf/orfs.sh; set +a
rm -rf "$PROBE_DIR" && mkdir -p "$PROBE_DIR/off" "$PROBE_DIR/on"
python3 runs/015-probe-nets.py $FINAL "$TECH_LEF" 40 "$PROBE_DIR/nets.txt"
python3 scripts/meco_hold_nets.py strip --def $FINAL --nets "$PROBE_DIR/nets.txt" --out "$PROBE_DIR/patched.def"
git show "$PROBE_BASE:scripts/meco_hold_nets.py" > "$PROBE_DIR/hold_without_blockages.py"
python3 "$PROBE_DIR/hold_without_blockages.py" hold --def "$PROBE_DIR/patched.def" --nets "$PROBE_DIR/nets.txt" \
    --tech-lef "$TECH_LEF" --out "$PROBE_DIR/off/scratch.def"
for case in off on; do
    make --no-print-directory -f tools/meco_route.mk meco-route MECO_ROUTE_DIR="$PROBE_DIR/$case" \
        MECO_PATCHED_DEF="$PROBE_DIR/patched.def" MECO_ROUTE_NETS="$PROBE_DIR/nets.txt" MECO_ROUTE_THREADS=2 \
        > "$PROBE_DIR/$case/route.log" 2>&1 || { echo "probe: the $case reroute failed"; tail "$PROBE_DIR/$case/route.log"; }
    grep -E '^(meco_route|meco_hold_nets): ' "$PROBE_DIR/$case/route.log" | sed "s/^/probe $case: /" || true
    python3 scripts/check_clock_spacing.py check --def "$PROBE_DIR/$case/final.def" --nets "$PROBE_DIR/nets.txt" \
        --tech-lef "$TECH_LEF" --start $FINAL --report "$PROBE_DIR/$case/spacing.txt" \
        | grep -v ' FIND ' | sed "s/^/probe $case: /" || true
done
