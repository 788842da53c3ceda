#!/usr/bin/env bash
# Test run of the detector
set -euo pipefail

THREADS=${THREADS:-8}
steps=0

step() {
    echo
    echo "=== $*"
    steps=$((steps + 1))
}

step "sign-off: lock, design, testbench, coverage and mutants"
signoff run signoff/wobble_detector.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/signoff/ci_function

step "sign-off faults: the gating check fails on each of its five planted faults"
signoff run signoff/wobble_detector.toml --only faults -j "$THREADS" --out build/signoff/ci_faults

step "flow at full size through routing and GDS"
make final THREADS="$THREADS"

step "routed design against the pending list"
make check-flow

step "spare cells: places, ties, open outputs and reach"
make check-spares THREADS="$THREADS"

step "hand-off views, read back and held to the design, with each memory's worst read and the grade's path classes"
make handoff check-views memory-reads class-slacks THREADS="$THREADS"

step "own checks: reset X check, scan shift, equivalence, lane and memory pin gating, lane window, stored-valid and round-final proofs"
make checks THREADS="$THREADS"

step "floorplan and scan targets"
make check-floorplan THREADS="$THREADS"

step "early sign-off on the placed design"
signoff run signoff/wobble_detector.toml --early build/flow/place/wobble_detector.def --out build/signoff/ci_early

echo
echo "$steps passed, 0 failed"
