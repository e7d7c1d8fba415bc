#!/usr/bin/env bash
# Full sign-off of kemi_way, kemi_fre (release 1.0.1) and the release 1.1
# ECO on kemi_fre's routed database, started by 'make signoff'
#
# The steps run side by side as soon as the steps they read from have
# ended, within a budget of cores (SIGNOFF_CORES, default all of them).
# Each step has a nominal core count: the thread count of its tool, or for
# a sign-off run the mean number of busy jobs (rel7's top sign-off: 13355 s
# of check time in 37 min 41 s, about 6). In the order of the list below,
# the steps that lead to the end of the run start first. The flows keep
# their own pinned thread counts, so their results do not depend on what
# runs beside them. One after the other, the steps took 6 h 40 min (rel7
# and eco7), which is longer than a working session.
set -u
cd "$(dirname "$0")/.."

summary=${SIGNOFF_SUMMARY:-build/signoff_summary}
export SIGNOFF_OUT=${SIGNOFF_OUT:-build/signoff}
budget=${SIGNOFF_CORES:-$(nproc)}

all_steps=(way_flow way_signoff way_views top_flow top_signoff scan four_state flat_timing clock ir targets views
           eco_source eco_flow eco_signoff eco_scan eco_four_state eco_flat_timing eco_clock eco_ir eco_targets
           eco_views)
# The release bars (signoff run --release) of both levels and of the ECO,
# as make release-check runs them, join the run with SIGNOFF_RELEASE=1
release_steps=(way_release top_release eco_release)
if [ $# -eq 0 ]; then
  steps=("${all_steps[@]}")
  if [ -n "${SIGNOFF_RELEASE:-}" ]; then
    steps+=("${release_steps[@]}")
  fi
else
  steps=("$@")
fi
for name in "${steps[@]}"; do
  if [[ " ${all_steps[*]} ${release_steps[*]} " != *" $name "* ]]; then
    echo "unknown step '$name', expected some of: ${all_steps[*]} ${release_steps[*]}" >&2
    exit 2
  fi
done

# What each step reads from other steps. The checks of timing, clock and
# IR read the sign-off runs' netlists, parasitics and power; a level's
# sign-off and release runs read the way's sign-off report (levels). A
# step whose input step failed still runs, and fails on the missing files,
# as the steps did one after the other.
declare -A after=(
  [way_signoff]="way_flow" [way_views]="way_flow" [top_flow]="way_flow way_views"
  [top_signoff]="top_flow way_signoff" [scan]="way_flow top_flow"
  [flat_timing]="way_signoff top_signoff" [clock]="way_signoff top_signoff" [ir]="way_signoff top_signoff"
  [targets]="way_flow top_flow" [views]="way_views top_flow"
  [eco_flow]="way_views top_flow eco_source" [eco_signoff]="way_signoff top_signoff eco_flow"
  [eco_scan]="eco_flow" [eco_four_state]="eco_source" [eco_flat_timing]="eco_signoff"
  [eco_clock]="eco_signoff" [eco_ir]="eco_signoff" [eco_targets]="eco_flow" [eco_views]="views eco_flow"
  [way_release]="way_flow way_signoff" [top_release]="way_signoff top_flow" [eco_release]="way_signoff eco_flow"
)
declare -A cores=(
  [way_flow]=8 [way_signoff]=6 [way_views]=8 [top_flow]=8 [top_signoff]=6 [scan]=4 [four_state]=1
  [flat_timing]=4 [clock]=2 [ir]=2 [targets]=1 [views]=4 [eco_source]=1 [eco_flow]=4 [eco_signoff]=6
  [eco_scan]=4 [eco_four_state]=1 [eco_flat_timing]=4 [eco_clock]=2 [eco_ir]=2 [eco_targets]=1 [eco_views]=4
  [way_release]=6 [top_release]=6 [eco_release]=6
)
# Start order among the steps that are ready: the way to the ECO's checks
# first
priority=(way_flow way_views top_flow eco_source eco_flow top_signoff eco_signoff eco_flat_timing eco_clock
          eco_ir way_signoff scan targets flat_timing clock ir views eco_scan eco_targets eco_views four_state
          eco_four_state way_release top_release eco_release)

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

# The release bars of one configuration, into the folder that make
# release-check uses; only SIGNOFF PASS passes
release_step() {
  local name=$1
  local config=$2
  local out=build/signoff_release/$config
  local start=$SECONDS
  rm -f "$out/report.json"
  signoff run "signoff/$config.toml" --release -j "${SIGNOFF_JOBS:-8}" --out "$out" >"$summary/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$out/report.json" \
    2>/dev/null)
  local state=FAIL
  [ "$status $verdict" = "0 PASS" ] && state=PASS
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

# The top's and the ECO's sign-off and release runs read each way's power
# from the way's sign-off report (make way-power); without it they stop on
# the missing file
way_power() {
  make way-power >"$summary/$1.way_power.log" 2>&1
}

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
      way_power top_signoff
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
      way_power eco_signoff
      signoff_step eco_signoff signoff/kemi_fre_eco.toml "$SIGNOFF_OUT/kemi_fre_eco" eco_flow ;;
    eco_scan | eco_four_state | eco_flat_timing | eco_clock | eco_ir | eco_targets)
      local check=${1#eco_}
      check_step "$1" make "check-${check//_/-}" "${eco_checks[@]}" ;;
    eco_views)
      check_step eco_views make eco-views eco-check-views ;;
    way_release)
      release_step way_release kemi_way ;;
    top_release)
      way_power top_release
      release_step top_release kemi_fre ;;
    eco_release)
      way_power eco_release
      release_step eco_release kemi_fre_eco ;;
  esac
}

selected=" ${steps[*]} "
pending=()
for name in "${priority[@]}"; do
  if [[ $selected == *" $name "* ]]; then
    pending+=("$name")
  fi
done

# A step is ready when every step it reads from that this run has ended
ended=" "
ready() {
  local before
  for before in ${after[$1]:-}; do
    if [[ $selected == *" $before "* && $ended != *" $before "* ]]; then
      return 1
    fi
  done
  return 0
}

declare -A running=()
used=0
trap 'kill "${!running[@]}" 2>/dev/null; exit 130' INT TERM
while [ ${#pending[@]} -gt 0 ] || [ ${#running[@]} -gt 0 ]; do
  waiting=()
  for name in "${pending[@]}"; do
    need=${cores[$name]}
    [ "$need" -le "$budget" ] || need=$budget
    if ready "$name" && [ $((used + need)) -le "$budget" ]; then
      echo "$(date +%H:%M:%S) $name"
      run_step "$name" &
      running[$!]=$name
      used=$((used + need))
    else
      waiting+=("$name")
    fi
  done
  pending=("${waiting[@]+"${waiting[@]}"}")
  if [ ${#running[@]} -eq 0 ]; then
    echo "steps ${pending[*]} can never start" >&2
    exit 2
  fi
  wait -n -p finished "${!running[@]}"
  name=${running[$finished]}
  unset "running[$finished]"
  need=${cores[$name]}
  [ "$need" -le "$budget" ] || need=$budget
  used=$((used - need))
  ended+="$name "
  echo "$(date +%H:%M:%S) $name ended"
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
