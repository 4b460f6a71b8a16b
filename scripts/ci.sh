#!/usr/bin/env bash
# The project's test command (make ci). Each step runs whatever the others
# did, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
        tail -25 "$logs/$name.log" | sed 's/^/   | /'
    fi
}

# A sign-off run exits non-zero on FAIL and ERROR, and zero on PARTIAL and
# OPEN, whose misses are all listed in signoff/pending.
signoff_step() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" --out "$out" "$@"
}

# reference model and generated cases
step model python3 -m pytest -q tests/model

# SRAM views without the placeholder clock energy, read by synthesis, the
# layout and sign-off
step sram-views make sram-views

# testbench, coverage and mutants on the RTL
step signoff-dematch-rtl signoff_step signoff/dematch.toml build/signoff/ci-dematch-rtl \
    --only lock,design,bench,coverage,mutants
step signoff-palatka-rtl signoff_step signoff/palatka.toml build/signoff/ci-palatka-rtl \
    --only lock,design,bench,coverage,mutants

# the error counters' unit benches, which must fail on bad counters, and
# the proof of the dealer's registered full flags. The proof's mutant test
# runs with the own checks, because one mutant's verdict changes from run
# to run.
step count-benches make count-units test-count-mutants
step count-flag-proof make count-flag-proof

# own unit and four-state checks, and the testbench in the four-state simulator
step units make units
step bench-four-state make bench-sim

# the partition through global placement, its constraints, macros and supplies
step layout-dematch make NUM_THREADS="$threads" ci-layout

# the floorplan check must fail on its bad input
step check-floorplan-bad make test-check-floorplan

# scan chains stitched by location after global placement, and repair
step chains-dematch make NUM_THREADS="$threads" build/dematch/repair.def build/dematch/repair.v

# own checks on the placed partition: chains flushed in four states, and
# the layout checks' bad inputs. The shift IR needs the clock tree, so only
# its bad input runs here.
step scan-dematch make SCAN_STAGE=repair SCAN_CHAINS_dematch=build/dematch/stitched_chains.txt scan-dematch xscan-dematch
step checks-bad make test-checks test-sram-views test-ir-shift test-breakdown test-power-classes test-clock-gate-test-enable test-long-nets test-crosstalk IR_SHIFT_STAGE_dematch=repair

# the placed partition's last netlist against the RTL
step equivalence-dematch make NUM_THREADS="$threads" eq-dematch EQ_NETLIST_dematch=build/dematch/repair.v

# constraints and taps before routing, at every level
step early-dematch signoff_step signoff/dematch.toml build/signoff/ci-dematch-early --early build/dematch/repair.def
step views-dematch make NUM_THREADS="$threads" ABSTRACT_STAGE=repair abstract
step synth-palatka make NUM_THREADS="$threads" synth-palatka
step early-palatka signoff_step signoff/palatka.toml build/signoff/ci-palatka-early --early build/palatka/synth/palatka.v

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
