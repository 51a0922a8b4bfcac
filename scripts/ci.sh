#!/usr/bin/env bash
# Run the continuous-integration steps and count them

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
names=()

# Run one step, keep its log, and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    names+=("$name")
    tail -n 30 "$log"
    echo "FAIL $name ($((SECONDS - start)) s), log in $log"
  fi
}

for target in "$@"; do
  step "$target" make --no-print-directory "$target"
done

if [ $failed -gt 0 ]; then
  echo "failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
