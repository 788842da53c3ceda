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

step "base layout: release 1.1 rebuilt from its commit and held to its checksums"
make base

step "metal-only change on the base layout, synthesis of the RTL, GDS"
make final THREADS="$THREADS"

step "base layers of the changed GDS against release 1.1"
make check-metal

step "routed design against the pending list"
make check-flow

step "spare cells: places, ties, open outputs, spares in use and reach"
make check-spares THREADS="$THREADS"

step "hand-off views, read back and held to the design"
make handoff check-views THREADS="$THREADS"

step "own checks: reset X check, scan shift, equivalence, lane gating, lane window proof"
make checks THREADS="$THREADS"

step "floorplan and scan targets"
make check-floorplan THREADS="$THREADS"

step "sign-off: the changed layout held to the base"
signoff run signoff/wobble_detector.toml --only frozen -j "$THREADS" --out build/signoff/ci_frozen

echo
echo "$steps passed, 0 failed"
