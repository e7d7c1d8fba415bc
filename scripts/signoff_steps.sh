#!/usr/bin/env bash
# Full sign-off of kemi_way, kemi_fre (release 1.0.1) and the release 1.1
# ECO on kemi_fre's routed database, started by 'make signoff'
set -u
cd "$(dirname "$0")/.."

summary=${SIGNOFF_SUMMARY:-build/signoff_summary}
export SIGNOFF_OUT=${SIGNOFF_OUT:-build/signoff}

all_steps=(way_flow way_signoff way_views top_flow top_signoff scan four_state flat_timing clock ir targets views
           eco_source eco_flow eco_signoff eco_scan eco_four_state eco_flat_timing eco_clock eco_ir eco_targets
           eco_views)
if [ $# -eq 0 ]; then
  steps=("${all_steps[@]}")
else
  steps=("$@")
fi
for name in "${steps[@]}"; do
  if [[ " ${all_steps[*]} " != *" $name "* ]]; then
    echo "unknown step '$name', expected some of: ${all_steps[*]}" >&2
    exit 2
  fi
done

mkdir -p "$summary"
rm -f "$summary"/*.result "$summary"/*.log "$summary"/summary.txt

# Flow and check steps pass on exit status 0
step() {
  local name=$1
  shift
  local start=$SECONDS
  local state=FAIL
  "$@" >"$summary/$name.log" 2>&1 && state=PASS
  echo "$state $name $((SECONDS - start)) $state" >"$summary/$name.result"
}

# A failed check of our own is open when its step name heads a row of
# signoff/pending, as a listed miss of the sign-off command is
check_step() {
  step "$@"
  local seconds
  read -r _ _ seconds _ <"$summary/$1.result"
  if grep -q '^FAIL' "$summary/$1.result" && grep -qE "^$1([[:space:]]|\$)" signoff/pending 2>/dev/null; then
    echo "OPEN $1 $seconds OPEN" >"$summary/$1.result"
  fi
}

# A sign-off run is judged by the verdict in its report.json. The old report
# is removed first, so that a run that dies early cannot leave the last
# run's verdict behind. OPEN is kept apart from PASS and counts as a miss.
# A run records its figures (SIGNOFF_RECORD) only when the level's flow,
# if it is one of this run's steps, passed: in rel2 a top sign-off on a
# missing layout replaced the recorded figures of the top with two rows.
signoff_step() {
  local name=$1
  local config=$2
  local out=$3
  local flow=$4
  local start=$SECONDS
  local record=${SIGNOFF_RECORD:+--record}
  if [ -n "$record" ] && [[ " ${steps[*]} " == *" $flow "* ]] && ! grep -qs '^PASS ' "$summary/$flow.result"; then
    record=
    echo "$flow did not pass in this run: figures not recorded" >"$summary/$name.log"
  fi
  rm -f "$out/report.json"
  signoff run "$config" -j "${SIGNOFF_JOBS:-8}" --out "$out" ${SIGNOFF_ONLY:+--only "$SIGNOFF_ONLY"} \
    $record >>"$summary/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$out/report.json" \
    2>/dev/null)
  local state=FAIL
  case "$status $verdict" in
    "0 PASS") state=PASS ;;
    "0 OPEN") state=OPEN ;;
  esac
  local text="SIGNOFF $verdict"
  [ -n "$verdict" ] || text="no report.json"
  echo "$state $name $((SECONDS - start)) $text" >"$summary/$name.result"
}

# Later steps are told not to remake the way's final data (-o). A failed way
# flow then costs its run time once, and the views and the top stop at the
# missing files. The top's own view rules get the routed way for the same
# reason, instead of writing views of the placed way.
eco_keep="-o build/kemi_fre/6_final.odb -o build/kemi_fre/6_final.gds -o build/kemi_fre/1_synth.v
          -o build/kemi_fre/handoff/kemi_fre_SS.spef -o build/kemi_fre/handoff/kemi_fre_FF.spef
          -o build/kemi_way/6_final.odb -o build/kemi_way/6_final.gds -o build/views/kemi_way.lef"
eco_checks=(CHECKS=build/checks_eco CHECK_TOP_NAME=kemi_fre_eco CHECK_TOP_ODB=build/eco/6_final.odb
            FOUR_STATE_DESIGN=build/eco/kemi_fre_eco.json)

run_step() {
  case $1 in
    way_flow)
      step way_flow make way-final ;;
    way_signoff)
      signoff_step way_signoff signoff/kemi_way.toml "$SIGNOFF_OUT/kemi_way" way_flow ;;
    way_views)
      # The flag target writes the views only when the way's final data or
      # the view scripts are newer than them; 'way-views' always wrote
      # them, so a second 'make signoff' on a finished way rebuilt the top
      # from its floorplan (rel3).
      step way_views make build/views/kemi_way_views.done -o build/kemi_way/6_final.gds \
        -o "$PWD/build/kemi_way/6_final.gds" ;;
    top_flow)
      step top_flow make top-final -o build/kemi_way/6_final.odb -o build/kemi_way/6_final.gds \
        WAY_VIEW_ODB=build/kemi_way/6_final.odb WAY_VIEW_CLOCK=propagated \
        'WAY_VIEW_SPEF=build/kemi_way/handoff/kemi_way_$*.spef' ;;
    top_signoff)
      signoff_step top_signoff signoff/kemi_fre.toml "$SIGNOFF_OUT/kemi_fre" top_flow ;;
    scan)
      check_step scan make check-scan ;;
    four_state)
      check_step four_state make check-four-state ;;
    flat_timing)
      check_step flat_timing make check-flat-timing ;;
    clock)
      check_step clock make check-clock ;;
    ir)
      check_step ir make check-ir ;;
    targets)
      check_step targets make check-targets ;;
    views)
      check_step views make views check-views ;;
    # Release 1.1: the patched copy, the layout ECO on the released top's
    # routed database (which make is told not to remake), its sign-off, our
    # own checks on its layout and the top's hand-off views from it
    eco_source)
      step eco_source make eco-source ;;
    eco_flow)
      step eco_flow make eco-final $eco_keep ;;
    eco_signoff)
      signoff_step eco_signoff signoff/kemi_fre_eco.toml "$SIGNOFF_OUT/kemi_fre_eco" eco_flow ;;
    eco_scan | eco_four_state | eco_flat_timing | eco_clock | eco_ir | eco_targets)
      local check=${1#eco_}
      check_step "$1" make "check-${check//_/-}" "${eco_checks[@]}" ;;
    eco_views)
      check_step eco_views make eco-views eco-check-views ;;
  esac
}

for name in "${steps[@]}"; do
  echo "$(date +%H:%M:%S) $name"
  run_step "$name"
done

# Summary table
duration() {
  printf '%d:%02d:%02d' $(($1 / 3600)) $(($1 % 3600 / 60)) $(($1 % 60))
}

passed=0
open=0
failed=0
{
  printf '%-12s %-16s %8s\n' step verdict time
  for name in "${steps[@]}"; do
    if [ -f "$summary/$name.result" ]; then
      read -r state _ seconds verdict <"$summary/$name.result"
    else
      state=FAIL
      seconds=0
      verdict="no result"
    fi
    printf '%-12s %-16s %8s\n' "$name" "$verdict" "$(duration "$seconds")"
    case $state in
      PASS) passed=$((passed + 1)) ;;
      OPEN) open=$((open + 1)) ;;
      *) failed=$((failed + 1)) ;;
    esac
  done
  echo
  echo "$passed passed, $open open, $failed failed; logs in $summary/STEP.log"
} >"$summary/summary.txt"

echo
cat "$summary/summary.txt"
[ "$open" -eq 0 ] && [ "$failed" -eq 0 ]
