#!/usr/bin/env bash
# landing checks: function on both levels, the partition flow to global
# placement with its floorplan check, the antenna checker's diode case, the
# strict antenna check's case, and the early sign-off of both levels
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

step lock signoff lock
step function-top signoff run signoff/sdl_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_top -j "${THREADS:-8}"
step function-detector signoff run signoff/sdl_detector.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_detector -j "${THREADS:-8}"
step gpl-detector make gpl-detector
step floorplan-check-fails-on-bad-input make check-floorplan-detector-bad
step early-detector signoff run signoff/sdl_detector.toml --early build/sdl_detector/gpl.odb --out build/signoff/ci_detector_early -j "${THREADS:-8}"
step antenna-diode-case make antenna-diode-case
step antenna-diode-case-fails-on-bad-input make antenna-diode-case-bad
step antenna-strict-case make antenna-strict-case
step antenna-strict-case-fails-on-bad-input make antenna-strict-case-bad
step synth-top make synth-top
step early-top signoff run signoff/sdl_top.toml --early build/sdl_top/synth.v --out build/signoff/ci_top_early -j "${THREADS:-8}"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
