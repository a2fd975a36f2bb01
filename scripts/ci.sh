#!/usr/bin/env bash
# ==============================================================================
#  ci.sh  Steps of continuous integration, with a pass count
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
passed=0
failed=0
failures=()

# Tools the steps need
for tool in signoff make openroad verilator python3; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    failed=$((failed + 1))
    failures+=("tool $tool")
  fi
done

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "    passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -30 "$log" | sed 's/^/    /'
  fi
}

mkdir -p build/ci


# Sign-off of the sources: lock, design, bench and mutants
step signoff-function bash -c "signoff run signoff/rca.toml --only lock,design,bench,coverage,mutants -j $THREADS --out build/ci/signoff-function | tee build/ci/signoff-function.out; grep -q '^SIGNOFF \\(PASS\\|PARTIAL\\|OPEN\\)' build/ci/signoff-function.out"

# Layout through placement, floorplan check, equivalence and early sign-off
step flow make ci-flow THREADS="$THREADS"

# The six-lane derivative: its copy, synthesis and source sign-off, then its
# layout through placement with the floorplan check
step rca6-sources bash -c "make derivative-copy derivative-synth THREADS=$THREADS && signoff run signoff/rca6.toml --only lock,design,bench -j $THREADS --out build/ci/signoff-rca6 | tee build/ci/signoff-rca6.out; grep -q '^SIGNOFF \\(PASS\\|PARTIAL\\)' build/ci/signoff-rca6.out && ! grep -q '^FAIL' build/ci/signoff-rca6.out"
step rca6-flow make LEVEL=rca6 place check-floorplan

# Four-state reset, scan shift and SLVT share, each with its bad input
step own-checks make checks
step own-check-cases make check-cases

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
