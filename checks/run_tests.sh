#!/usr/bin/env bash
# Project test sequence, in sections, with a closing count
set -uo pipefail

cd "$(dirname "$0")/.."
export THREADS="${THREADS:-4}"

passed=0
failed=()

run_section() {
    local title="$1"
    shift
    local start
    start=$(date +%s)
    echo
    echo "======== $title ========"
    if "$@"; then
        passed=$((passed + 1))
        echo "======== $title: passed in $(( $(date +%s) - start )) s"
    else
        failed+=("$title")
        echo "======== $title: FAILED in $(( $(date +%s) - start )) s"
    fi
}

check_documents() {
    local status=0
    local document
    for document in doc/*.rst; do
        if python3 -m docutils --halt=warning "$document" /dev/null; then
            echo "$document: clean"
        else
            echo "$document: warnings or errors"
            status=1
        fi
    done
    return "$status"
}

run_section "model tests" python3 -m pytest -q tests/model
run_section "case check" model/check_cases.sh
run_section "documents" check_documents
run_section "unit benches" make unit
run_section "signoff lock, design, bench, coverage and mutants" \
    signoff run signoff/fansipan_vaa.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci
run_section "flow through global placement" make ci-place
run_section "signoff early on the placed database" \
    signoff run signoff/fansipan_vaa.toml --early build/flow/gpl/fansipan_vaa.odb --out build/signoff/early
run_section "floorplan and scan check" make -k check-floorplan-floorplan check-floorplan-gpl

echo
if [ "${#failed[@]}" -gt 0 ]; then
    for title in "${failed[@]}"; do
        echo "failed: $title"
    done
fi
echo "$passed passed, ${#failed[@]} failed"
[ "${#failed[@]}" -eq 0 ]
