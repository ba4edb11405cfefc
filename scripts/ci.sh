#!/usr/bin/env bash
# landing checks; each step runs even when an earlier one failed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/   | /'
  fi
}

step sources make release-source
step function-top signoff run signoff/vpa_top.toml --only lock,design,bench,coverage,mutants --out build/ci/function_top
step function-tile signoff run signoff/vpa_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/function_tile
step bench-probes make bench-probes bench-probes-r1.3 bench-probes-fails
step flow-tile make ci-flow
step equivalence-tile make equiv-tile
step early-tile make early-tile
step early-top make early-top

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
