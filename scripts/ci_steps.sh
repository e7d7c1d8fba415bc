#!/usr/bin/env bash
# CI steps of Kemi-FRE in four parallel lanes; a step runs even when an
# earlier lane failed, and the last line counts passed and failed steps
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name $((SECONDS - start))" >build/ci/$name.result
  else
    echo "FAIL $name $((SECONDS - start))" >build/ci/$name.result
  fi
}

# function checks of each level with coverage, which joined at RTL freeze;
# the way is tested where it stands
lane_top_function() {
  step function_top signoff run signoff/kemi_fre.toml -j 4 --only lock,design,bench,coverage,mutants \
    -D way_power=signoff/kemi_way_power.no_layout.toml --out build/signoff_ci/kemi_fre
}

lane_way_function() {
  step function_way signoff run signoff/kemi_way.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff_ci/kemi_way
}

# release 1.1 ECO: the patched copy of the sources and its function checks
lane_eco_function() {
  step eco_source make eco-source
  step eco_function signoff run signoff/kemi_fre_eco.toml -j 3 --only lock,design,bench,coverage,mutants \
    -D except_list=signoff/kemi_fre_eco.no_layout.toml -D way_power=signoff/kemi_way_power.no_layout.toml \
    --out build/signoff_ci/kemi_fre_eco
}

# flow through global placement, then the early checks of both levels
lane_flow() {
  step way_place make way-place
  step way_floorplan_check make way-check
  step way_early signoff run signoff/kemi_way.toml --early build/kemi_way/3_place.odb --out build/signoff_ci/kemi_way.early
  step top_place make top-place
  step top_floorplan_check make top-check
  step top_early make top-early
}

lane_top_function &
lane_way_function &
lane_eco_function &
lane_flow &
wait

passed=0
failed=0
for name in function_top function_way eco_source eco_function way_place way_floorplan_check way_early top_place top_floorplan_check top_early; do
  if [ ! -f build/ci/$name.result ]; then
    echo "FAIL $name (no result)"
    failed=$((failed + 1))
    continue
  fi
  read -r verdict _ seconds <build/ci/$name.result
  echo "$verdict $name ($seconds s)"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "  last lines of build/ci/$name.log:"
    tail -n 25 build/ci/$name.log | sed 's/^/  /'
  fi
done

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
