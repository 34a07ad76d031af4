#!/bin/bash
# Landing test steps; each must pass, and the last line counts them
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "   FAILED in $((SECONDS - start)) s"
  fi
  tail -15 "$log" | sed 's/^/   | /'
}

# A sign-off run passes when its verdict is PARTIAL or OPEN (every miss listed); FAIL and ERROR exit non-zero
step model make model-test
step function make signoff-function
step flow make flow
step early make signoff-early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
