#!/bin/bash
# Steps of the landing test (ci) or of the full sign-off (signoff); each must pass, and the last line counts them
cd "$(dirname "$0")/.."
suite=${1:-ci}
case $suite in
  ci | signoff) ;;
  *) echo "usage: $0 [ci|signoff]"; exit 2 ;;
esac
logs=build/$suite
mkdir -p "$logs"
passed=0
failed=0
open=0
skipped=0

# A failed own check whose key (the step's name) stands in signoff/pending counts as open, as a listed miss
# does in a sign-off run. A listed check that passes fails the step, so that its row is removed.
pending_row() {
  grep -E "^$1([[:space:]]|$)" signoff/pending 2> /dev/null | head -1
}

step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  local row
  row=$(pending_row "$name")
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    if [ -n "$row" ]; then
      failed=$((failed + 1))
      echo "   passed in $((SECONDS - start)) s, but signoff/pending still lists it: remove the row"
    else
      passed=$((passed + 1))
      echo "   passed in $((SECONDS - start)) s"
    fi
  elif [ -n "$row" ]; then
    open=$((open + 1))
    echo "   open in $((SECONDS - start)) s (signoff/pending: $row)"
  else
    failed=$((failed + 1))
    echo "   FAILED in $((SECONDS - start)) s"
  fi
  tail -15 "$log" | sed 's/^/   | /'
}

# A step whose input the flow does not make yet is reported and left out.
skip() {
  skipped=$((skipped + 1))
  echo "== $1: left out, $2"
}

layout() {
  make -s --no-print-directory "print-$1" 2> /dev/null
}

# A sign-off run passes when its verdict is PARTIAL or OPEN (every miss listed); FAIL and ERROR exit non-zero
if [ "$suite" = ci ]; then
  step model make model-test
  step function make signoff-function
  step flow make flow
  step early make signoff-early
  step eco_sources make eco-sources
  step eco_margin_bench signoff run signoff/wpe_margin.toml --only lock,design,bench --out build/eco/margin/signoff
  step eco_b0_bench signoff run signoff/wpe_b0.toml --only lock,design,bench --out build/eco/b0/signoff
  step eco_a1_bench signoff run signoff/wpe_a1.toml --only lock,design,bench --out build/eco/a1/signoff
  step eco_a1_mutants make eco-mutants-a1
  step eco_a1_ahb_unit make eco-ahb-unit-a1
else
  step flow make flow gds
  step signoff signoff run signoff/wpe.toml --record
fi

# Own checks on the flow's last layout and the RTL
step ahb_unit make ahb-unit
step equiv make equiv
step xcheck_rtl make xcheck-rtl
step xcheck_netlist make xcheck-netlist
step slvt_share make slvt-share
if [ -n "$(layout ROUTED_DEF)" ]; then
  step keepout make keepout
else
  skip keepout "the flow does not route yet"
fi
if [ -n "$(layout SCAN_DEF)" ]; then
  step scan_shift make scan-shift
else
  skip scan_shift "the flow stitches no scan chains yet"
fi
if [ -n "$(layout TREE_DEF)" ]; then
  step port_spread make port-spread
else
  skip port_spread "the flow builds no clock tree yet"
fi

# Revisions after the ECOs: each is made from the one before it (A1 from the base), signed off under its own
# configuration and judged by the own checks against its patched RTL; then the hand-off views of the base, B0
# and A1
if [ "$suite" = signoff ]; then
  step eco_sources make eco-sources
  step eco_a1_ahb_unit make eco-ahb-unit-a1
  for revision in margin b0 a1; do
    step "eco_${revision}_layout" make "eco-layout-$revision"
    step "eco_${revision}_signoff" signoff run "signoff/wpe_$revision.toml" --record --out "build/eco/$revision/signoff"
    step "eco_${revision}_checks" make "eco-checks-$revision"
  done
  step views make views
fi

echo "open (listed in signoff/pending): $open, left out: $skipped"
echo "$passed passed, $failed failed, $((open + skipped)) skipped"
[ "$failed" -eq 0 ]
