#!/usr/bin/env bash
# ===========================================================================
# run_ci.sh : landing checks, bench and flow to placement
# ===========================================================================
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "CI step $1: PASS"
    else
        failed=$((failed + 1))
        failures="$failures $1"
        echo "CI step $1: FAIL (log build/ci/$1.log)"
        tail -n 40 "build/ci/$1.log"
    fi
}

# Model and committed cases
make model-test > build/ci/model.log 2>&1
record model $?
make vectors-check > build/ci/vectors.log 2>&1
record vectors $?

# Bench, coverage and mutants beside the flow
signoff run signoff/sas_beamformer.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff_ci > build/ci/bench.log 2>&1 &
bench_job=$!

# Clamp revision: the patched copy and its bench
make eco-src > build/ci/eco_src.log 2>&1
record eco_src $?
signoff run signoff/sas_beamformer_eco.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff_ci_eco > build/ci/bench_eco.log 2>&1 &
eco_bench_job=$!

make place > build/ci/place.log 2>&1
record place $?

wait "$bench_job"
record bench $?
grep -E "^(PASS|FAIL|OPEN|SIGNOFF)|figures:" build/ci/bench.log

wait "$eco_bench_job"
record bench_eco $?
grep -E "^(PASS|FAIL|OPEN|SIGNOFF)|figures:" build/ci/bench_eco.log

# Constraints, taps and floorplan on the placed database
if [ -f build/flow/3_place.odb ]; then
    signoff run signoff/sas_beamformer.toml --early build/flow/3_place.odb > build/ci/early.log 2>&1
    record early $?
    grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" build/ci/early.log
    make check-floorplan > build/ci/floorplan.log 2>&1
    record floorplan $?
else
    echo "CI: no placed database, early and floorplan checks cannot run"
    record early 1
    record floorplan 1
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
