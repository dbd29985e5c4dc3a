#!/bin/bash
# The checks of continuous integration, in order; each counts once, and a check that can't run fails.
# Misses that signoff/pending lists are shown and do not fail.
set -u
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
pending=signoff/pending

result() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS  $1  $3"
  else
    failed=$((failed + 1))
    echo "FAIL  $1  $3"
  fi
}

# a pending row whose key starts with this name and check covers the miss
listed() {
  [ -f "$pending" ] && grep -v '^#' "$pending" | awk -v key="$1" '
    { k = $1; gsub(/\*/, "", k) } index(k, key) == 1 || index(key, k) == 1 { found = 1 } END { exit !found }'
}

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    result "$name" pass "$(( $(date +%s) - start )) s"
    return 0
  fi
  result "$name" fail "$(( $(date +%s) - start )) s, see $log: $(grep -E 'FAIL|rror' "$log" | head -3 | tr '\n' ' ' | cut -c1-300)"
  return 1
}

# sign-off's groups that need only the sources, each level in its own folder, beside the layout flow
quick="lock,design,bench,coverage,mutants"
signoff run signoff/mrc_part.toml --only $quick --out "$out/signoff_part" > "$out/signoff_part.log" 2>&1 &
quick_part=$!
signoff run signoff/mrc_top.toml --only $quick --out "$out/signoff_top" > "$out/signoff_top.log" 2>&1 &
quick_top=$!
quick_start=$(date +%s)

# the layout flow at full size, each level as far as it goes; a level that does not route yet
# passes only where signoff/pending lists its routing
flow() {
  local level=$1 suffix=$2 stage reached=""
  for stage in synth floorplan place cts route eco final; do
    local log="$out/flow_${level}_$stage.log" start=$(date +%s)
    if make --no-print-directory "$stage-$suffix" > "$log" 2>&1; then
      result "flow_${level}_$stage" pass "$(( $(date +%s) - start )) s"
      reached=$stage
    elif [ "$stage" = route ] || [ "$stage" = eco ] || [ "$stage" = final ]; then
      if listed "$level:routing"; then
        result "flow_${level}_$stage" pass "stopped, listed in $pending, see $log"
      else
        result "flow_${level}_$stage" fail "stopped, see $log"
      fi
      break
    else
      result "flow_${level}_$stage" fail "stopped, see $log"
      break
    fi
  done
  echo "$level reached: ${reached:-nothing}"
}
flow mrc_part part
step abstract_part make --no-print-directory abstract-part
flow mrc_top top

# the source groups' verdicts, which end in SIGNOFF OPEN where signoff/pending lists the misses
for level in part top; do
  pid=quick_$level
  if wait "${!pid}"; then
    result "signoff_$level" pass "$(( $(date +%s) - quick_start )) s, $(tail -1 "$out/signoff_$level.log" | cut -c1-200)"
  else
    result "signoff_$level" fail "see $out/signoff_$level.log: $(grep -E '^FAIL' "$out/signoff_$level.log" | tr '\n' ' ' | cut -c1-300)"
  fi
done

# flow checks on the last step of each level
flow_checks() {
  local level=$1 target=$2
  local log="$out/checks_$level.log"
  if ! make --no-print-directory "$target" > "$log" 2>&1; then
    result "checks_$level" fail "the checks did not run, see $log"
    return
  fi
  while read -r word check value; do
    local key ok
    case $check in
      unconstrained_endpoints) key=constrained ;;
      unmatched_constraints) key=sdc ;;
      illegal_macros) key=macros ;;
      unconnected_supplies) key=grid ;;
      unrouted_nets) key=routing ;;
      router_drc) key=routing ;;
      setup_slack) key=slack:setup ;;
      hold_slack) key=slack:hold ;;
      *) key=$check ;;
    esac
    case $check in
      setup_slack|hold_slack) ok=$(awk -v v="$value" 'BEGIN { print (v >= 0) ? "yes" : "no" }') ;;
      *) ok=$([ "$value" = 0 ] && echo yes || echo no) ;;
    esac
    if [ "$ok" = yes ]; then
      result "$level:$check" pass "$value"
    elif listed "$level:$key"; then
      result "$level:$check" pass "$value, listed in $pending"
    else
      result "$level:$check" fail "$value"
    fi
  done < <(grep '^CHECK ' "$log")
  grep -q '^CHECK ' "$log" || result "checks_$level" fail "no figures in $log"
}
flow_checks mrc_part checks-part
flow_checks mrc_top checks-top

# the directed unit benches
step unit make --no-print-directory unit

# the last netlists against the RTL
step equiv_part make --no-print-directory equiv-part
step equiv_top make --no-print-directory equiv-top

# scan_en in scan shift on the finished layouts, and the check's own failing inputs
step scan_enable make --no-print-directory scan-enable
step scan_enable_bad make --no-print-directory scan-enable-bad CHECK_FLAT_INPUTS=

# early sign-off on the placed design, or on the synthesized netlist
step early_part make --no-print-directory early-part
step early_top make --no-print-directory early-top

# the floorplan and scan targets, and the check's own failing input
if make --no-print-directory check-floorplan-top > "$out/floorplan_top.log" 2>&1; then
  result floorplan_top pass "$(grep '^floorplan check' "$out/floorplan_top.log")"
elif listed check_floorplan && grep -q '^floorplan check' "$out/floorplan_top.log"; then
  result floorplan_top pass "$(grep '^FAIL' "$out/floorplan_top.log" | tr -s ' ' | tr '\n' ' ')listed in $pending"
else
  result floorplan_top fail "see $out/floorplan_top.log"
fi
step floorplan_bad make --no-print-directory check-floorplan-bad

# the strict antenna check's failing inputs; the check itself runs with make signoff
step antenna_bad make --no-print-directory antenna-strict-bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
