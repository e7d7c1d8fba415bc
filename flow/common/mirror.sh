#!/bin/bash
# Cell mirroring (flow/common/mirror.tcl) in a fixed setting.
# Usage: flow/common/mirror.sh FROM.odb TO.odb LOG
#
# optimize_mirroring's result follows the layout of the session's memory,
# which moves with the lengths of the paths and variables that the session
# holds: on one placed way it mirrored 7,399 cells when run from /work/wf4,
# /work/wf5 and /work/wf6, and 7,398 from /work/rel12, and run from folders
# /tmp/mt_aaaaaa, /tmp/mt_bbbbbb and /tmp/mt_c it gave 7,399, from
# /tmp/mt_dddddddddddd 7,398 (record runs/kemi_way/w10_slew_and_mirror.rst).
# So the session runs in a new folder whose name always has the same length,
# from copies of its scripts and database under fixed relative names, with
# an environment of fixed variables only, at one thread.
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "usage: $0 FROM.odb TO.odb LOG" >&2
  exit 2
fi
from=$1 to=$2 log=$3
flow_home=${FLOW_HOME:-/opt/orfs/flow}
if [ "$flow_home" != /opt/orfs/flow ]; then
  echo "mirror.sh: FLOW_HOME is $flow_home, not /opt/orfs/flow; the result would not be the recorded one" >&2
  exit 1
fi
dir=$(mktemp -d /tmp/kemi-mirror.XXXXXX)
trap 'rm -rf "$dir"' EXIT
mkdir -p "$dir/flow/common"
cp flow/common/mirror.tcl flow/common/setup.tcl "$dir/flow/common/"
cp "$from" "$dir/in.odb"
rm -f "$to"
if ! (cd "$dir" && env -i PATH=/usr/bin:/bin FLOW_HOME=/opt/orfs/flow MIRROR_FROM=in.odb MIRROR_TO=out.odb \
      /usr/local/bin/openroad -threads 1 -no_init -no_splash -exit flow/common/mirror.tcl) > "$log" 2>&1; then
  tail -n 40 "$log"
  exit 1
fi
cp "$dir/out.odb" "$to"
