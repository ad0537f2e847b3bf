#!/usr/bin/env bash
# Integration checks
set -uo pipefail
mkdir -p build/ci
passed=0
failed=0

# Run one check, log it, and count the result
check() {
    local name=$1
    shift
    local started=$SECONDS
    echo "ci: $name ..."
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
        tail -n 15 "build/ci/$name.log" | sed 's/^/    /'
    fi
}

# Sign-off of the sources, coverage included, then the partition's flow and the early checks
SIGNOFF_SOURCES=${SIGNOFF_SOURCES:-lock,design,bench,coverage,mutants}
check model python3 model/test_model.py
check vectors make --no-print-directory vectors_check
check signoff_part signoff run signoff/mcc_part.toml --only "$SIGNOFF_SOURCES" --out build/ci/signoff_part -j 8
check signoff_top signoff run signoff/ammonite_mcc.toml --only "$SIGNOFF_SOURCES" --out build/ci/signoff_top -j 8
check part_flow make --no-print-directory part_place part_check
check part_equivalence make --no-print-directory part_equivalence
check part_views make --no-print-directory part_views
check top_flow make --no-print-directory top_place top_check
check early_part signoff run signoff/mcc_part.toml --early build/mcc_part/place/mcc_part.def --out build/ci/early_part -j 8
check early_top signoff run signoff/ammonite_mcc.toml --early build/ammonite_mcc/place/ammonite_mcc.def --out build/ci/early_top -j 8

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
