#!/usr/bin/env bash
# Every run a release needs, from a clean checkout into an empty build folder
# usage: scripts/release.sh BUILD COMMITTED_SEED SEED...
set -uo pipefail

# The release runs in an empty environment, so that no CASES, SEEDS, JOBS or MAKEFLAGS of
# the caller can shorten a run or move its outputs.
if [ -z "${RELEASE_CLEAN_ENVIRONMENT:-}" ]; then
  exec env -i PATH="$PATH" HOME="$HOME" LANG=C.UTF-8 TMPDIR=/tmp RELEASE_CLEAN_ENVIRONMENT=1 \
    bash "$(realpath "$0")" "$@"
fi
cd "$(dirname "$0")/.." || exit 1

build=${1:?usage: scripts/release.sh BUILD COMMITTED_SEED SEED...}
committed=${2:?usage: scripts/release.sh BUILD COMMITTED_SEED SEED...}
shift 2
seeds="$*"

# build folder
# The testbench and model makefiles write to build/ of the checkout whatever BUILD says,
# so the release takes no other folder. Point build/ at a new folder to keep an old one.
if [ "$(realpath -m "$build")" != "$(realpath -m build)" ]; then
  echo "release: the build folder must be build/ of the checkout, not $build"
  exit 1
fi
if [ -n "$(ls -A build/ 2>/dev/null)" ]; then
  echo "release: build/ ($(realpath build)) is not empty; a release starts from an empty build folder"
  exit 1
fi
mkdir -p "$(realpath -m build)" || exit 1
out=build/release
mkdir -p "$out/logs" "$out/steps"
summary=$out/summary.md
started=$(date -u '+%Y-%m-%d %H:%M UTC')
started_seconds=$(date +%s)

# seeds: the committed one and three others
if [ "$(printf '%s\n' $seeds | sort -u | wc -l)" -ne 4 ] || ! printf '%s\n' $seeds | grep -qx "$committed"; then
  echo "release: needs four seeds that include the committed seed $committed, got '$seeds'"
  exit 1
fi

# commit and tree
commit=$(git rev-parse HEAD 2>/dev/null)
changes=$(git status --porcelain --untracked-files=all 2>&1)
if [ -z "$commit" ]; then
  tree="not a git checkout"
elif [ -n "$changes" ]; then
  tree="uncommitted changes"
else
  tree="clean"
fi

# tools
tools=""
for tool in git make python3 g++ cc yosys nextpnr-ecp5 ecppack ecpmulti verilator verilator_coverage \
            iverilog vvp rumur /usr/bin/time; do
  command -v "$tool" > /dev/null || tools="$tools $tool"
done

# steps
# Each step writes its log, and a record of exit status, start, end and the largest
# process's resident size in kilobytes. A failed step is recorded and each lane goes on
# with the steps that do not need its result, so one run shows every miss. Only an
# interrupt or a change to the checkout stops the lanes.
stop() {
  echo "$1" >> "$out/stop"
}

failed() {
  echo "$1" >> "$out/failed"
}

run() {
  local name=$1
  shift
  [ -e "$out/stop" ] && return 1
  echo "$*" > "$out/steps/$name.command"
  local start
  start=$(date +%s)
  echo "$start" > "$out/steps/$name.start"
  echo "$(date '+%H:%M:%S') $name: $*"
  /usr/bin/time -f %M -o "$out/steps/$name.memory" "$@" > "$out/logs/$name.log" 2>&1
  local status=$?
  echo "$status $start $(date +%s) $(tail -1 "$out/steps/$name.memory")" > "$out/steps/$name"
  echo "$(date '+%H:%M:%S') $name: exit $status"
  return $status
}

step() {
  run "$@" || { failed "$1"; return 1; }
}

status_of() {
  [ -s "$out/steps/$1" ] && cut -d' ' -f1 "$out/steps/$1"
}

wait_for() {
  while [ -z "$(status_of "$1")" ]; do
    [ -e "$out/stop" ] && return 1
    sleep 15
  done
  [ "$(status_of "$1")" = 0 ]
}

# A release needs every clock met on the committed seed and on at least one of the other
# three, with all four reported, so one other seed failing does not stop it.
seeds_met() {
  local seed others=0
  for seed in $seeds; do
    if [ "$(status_of "pnr-seed-$seed")" = 0 ]; then
      [ "$seed" != "$committed" ] && others=$((others + 1))
    elif [ "$seed" = "$committed" ]; then
      echo "FAIL: the committed seed $committed did not meet every clock"
      return 1
    fi
  done
  if [ $others -eq 0 ]; then
    echo "FAIL: no seed besides $committed met every clock"
    return 1
  fi
  echo "pass: seed $committed and $others of the other three met every clock"
}

device() {
  step synth make synth || return 1

  # nextpnr runs on one core, so the seeds go side by side as make pnr-seeds runs them,
  # and release 1.0 is rebuilt for the golden image beside them
  local seed
  for seed in $seeds; do
    run "pnr-seed-$seed" make pnr SEED="$seed" &
  done
  step golden make golden &
  wait
  [ -e "$out/stop" ] && return 1
  seeds_met > "$out/seeds.txt" || failed "the seed rule"

  # the bars of release 1.2 on all four seeds, and router1's figures beside them
  step closure-bars make closure-bars SEEDS="$seeds"
  step router-figures make router-figures SEEDS="$seeds"

  # both read the routed committed seed, whether or not it met every clock
  step crossings make crossings SEED="$committed"
  step hold-margin make hold-margin SEED="$committed"
  step images make images SEED="$committed"

  # the field update of the update image just packed, page by page at the host unit
  [ -s build/images/update.bit ] || return 1
  step flash-image make -C tb/flash test-full-image UPDATE_IMAGE="$(realpath build/images/update.bit)"
}

simulation() {
  step fourstate make tb-fourstate
  step fourstate-netlist make tb-fourstate-netlist
  step coverage make coverage
  step core-rate make -C tb/core rate
  step core-scan make -C tb/core scan
  step top-long make -C tb/top test-long
}

# The model runs write their records next to the release, not over those in runs/.
models() {
  mkdir -p "$out/model_runs"
  step model make model
  step runs make -C model runs RUNS="$(realpath "$out")/model_runs"
  wait_for synth || return 1
  step unit-sizes make unit-sizes
  step netlist make tb-netlist
}

# A timeout wrapper puts its command in a process group of its own, so a lane is stopped
# by signalling every process below it by id, not by its group.
below() {
  local child
  for child in $(pgrep -P "$1"); do
    below "$child"
  done
  echo "$1"
}

stop_lanes() {
  local lane processes=""
  for lane in "${lanes[@]}"; do
    kill -0 "$lane" 2> /dev/null && processes="$processes $(below "$lane")"
  done
  [ -n "$processes" ] && kill -TERM $processes 2> /dev/null
}

# summary
duration() {
  local seconds=$1
  if [ "$seconds" -ge 3600 ]; then
    printf '%d h %02d min' $((seconds / 3600)) $((seconds % 3600 / 60))
  elif [ "$seconds" -ge 60 ]; then
    printf '%d min %02d s' $((seconds / 60)) $((seconds % 60))
  else
    printf '%d s' "$seconds"
  fi
}

step_row() {
  local name=$1 result status start end memory command
  command=$(cat "$out/steps/$name.command" 2> /dev/null)
  if [ -s "$out/steps/$name" ]; then
    read -r status start end memory < "$out/steps/$name"
    result=pass
    [ "$status" = 0 ] || result="FAIL (exit $status)"
    [[ "$memory" =~ ^[0-9]+$ ]] && memory=$(awk -v kb="$memory" \
      'BEGIN { if (kb >= 1048576) printf "%.1f GB", kb / 1048576; else printf "%d MB", kb / 1024 }')
    echo "| $name | \`$command\` | $result | $(duration $((end - start))) | ${memory:-} |"
  elif [ -e "$out/steps/$name.start" ]; then
    echo "| $name | \`$command\` | stopped | | |"
  else
    echo "| $name | | not run | | |"
  fi
}

# Lines of a log or report for the summary. A step that passed but left none of its
# figures fails the release.
figures() {
  local name=$1 pattern=$2
  shift 2
  local found
  found=$(grep -h -E "$pattern" "$@" 2> /dev/null)
  echo
  if [ -n "$found" ]; then
    echo '```'
    echo "$found"
    echo '```'
  elif [ "$(status_of "$name")" = 0 ]; then
    echo "FAIL: $name passed but none of its figures were found in $*."
    missing_figures=1
  elif [ -n "$(status_of "$name")" ]; then
    echo "No figures: $name failed."
  elif [ -e "$out/steps/$name.start" ]; then
    echo "No figures: $name was stopped."
  else
    echo "No figures: $name was not run."
  fi
}

write_summary() {
  local result=$1 name seed log
  {
    echo "# Release run"
    echo
    echo "| | |"
    echo "|---|---|"
    echo "| Commit | ${commit:-none} |"
    echo "| Tree | $tree |"
    echo "| Build folder | $(realpath build) |"
    echo "| Started | $started |"
    echo "| Run time | $(duration $(($(date +%s) - started_seconds))) |"
    echo "| Result | $result |"
    echo
    echo '```'
    yosys -V 2>&1 | head -1
    nextpnr-ecp5 --version 2>&1 | head -1
    verilator --version 2>&1 | head -1
    iverilog -V 2>&1 | head -1
    rumur --version 2>&1 | head -1
    echo '```'
    echo
    echo "| Step | Command | Result | Time | Largest process |"
    echo "|---|---|---|---|---|"
    for name in model-library synth $(printf 'pnr-seed-%s ' $seeds) golden closure-bars router-figures crossings hold-margin netlist fourstate fourstate-netlist coverage \
                core-rate core-scan top-long model runs unit-sizes images flash-image; do
      step_row "$name"
    done
    echo
    echo "Steps ran in three lanes side by side: synthesis, the four seeds with release 1.0 rebuilt"
    echo "beside them for the golden image, crossings and images;"
    echo "the four-state run, coverage and the rate runs; the protocol models, model runs, unit"
    echo "sizes and netlist smoke test. Time is wall-clock time, and the largest process is the peak"
    echo "resident size of the biggest single process of the step."
    ls "$out"/steps/*.start > /dev/null 2>&1 || return 0

    echo
    echo "## Synthesis"
    figures synth '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D|EHXPLLL)$' build/synth/stat.txt

    echo
    echo "## Full device"
    echo
    cat "$out/seeds.txt" 2> /dev/null || echo "No seed rule: the seeds did not all finish."
    for seed in $seeds; do
      echo
      echo "Seed $seed:"
      figures "pnr-seed-$seed" '.' "build/pnr/seed$seed/summary.txt"
    done

    echo
    echo "## Bars of release 1.2"
    figures closure-bars '^(\||PASS|FAIL)' "$out/logs/closure-bars.log"

    echo
    echo "## Router figures"
    figures router-figures '^\|' "$out/logs/router-figures.log"

    echo
    echo "## Clock crossings"
    figures crossings '^(FAIL|cross|pins|[0-9]+ crossing paths)' "$out/logs/crossings.log"

    echo
    echo "## Hold margin of the committed seed"
    figures hold-margin '^(\$glbnet\$clk_|clk_|phy[0-3]_rxc|smallest margin|skew|FAIL)' "$out/logs/hold-margin.log"

    echo
    echo "## Netlist smoke test"
    figures netlist '^(PASS|FAIL) netlist_|^netlist: |^tb-netlist: ' "$out/logs/netlist.log"

    echo
    echo "## Four-state run"
    figures fourstate '^(ERROR|PASS|FAIL|domain|[0-9]+ checks)' build/fourstate/run.log

    echo
    echo "## Four-state run of the synthesized netlist"
    figures fourstate-netlist '^(ERROR|PASS|FAIL|ports|frame)' build/fourstate_netlist/run.log

    echo
    echo "## Top-level line coverage"
    figures coverage '^\| |^(pass|FAIL) RTL line coverage|^FAIL |^tb-top: ' "$out/logs/coverage.log"

    echo
    echo "## Rate runs"
    figures core-rate '^(PASS|FAIL|link run|mixed run|flush|verdict latency|budget|[0-9]+ of [0-9]+ cases)' \
      "$out/logs/core-rate.log"
    figures core-scan '^(PASS|FAIL|scan run|walks|[a-z]+ steps|TCP|UDP|at SCAN_GAP)' "$out/logs/core-scan.log"
    figures top-long '^top: ' "$out/logs/top-long.log"
    for log in build/tb_top/top_long_*.log; do
      [ -e "$log" ] || continue
      echo
      echo "$(basename "$log" .log):"
      figures top-long '^rate: |: (PASS|FAIL) with ' "$log"
    done

    echo
    echo "## Protocol models"
    figures model ': (pass|counterexample as expected|FAIL)' "$out/logs/model.log"

    echo
    echo "## Model runs"
    echo
    echo "The records are in $out/model_runs/."
    figures runs '^(The bar|With the core|The result)' "$out/logs/runs.log"

    echo
    echo "## Unit sizes and the quota's growth"
    figures unit-sizes '^\| |^(PASS|FAIL) ' build/unit_sizes/growth.md

    echo
    echo "## Images"
    figures images '.' build/images/images.txt

    echo
    echo "## Update image written at the host unit"
    figures flash-image '^(PASS|FAIL|image|erase|[0-9]+ of [0-9]+ flash cases)' "$out/logs/flash-image.log"

    echo
    echo "## Content keys"
    echo
    echo '```'
    for name in build/stamps/*; do
      [ -f "$name" ] && echo "$(basename "$name") $(cat "$name")"
    done
    echo '```'
  } > "$summary"
}

finish() {
  local result=$1
  missing_figures=0
  write_summary "$result"
  if [ "$missing_figures" -ne 0 ] && [ "$result" = pass ]; then
    result="FAIL, a step left no figures"
    write_summary "$result"
  fi
  echo "release: $result, summary in $summary"
  [ "$result" = pass ]
  exit
}

# start
if [ "$tree" != clean ]; then
  echo "release: a release needs a clean checkout, found $tree"
  [ -n "$changes" ] && echo "$changes" | head -20
  finish "FAIL, checkout: $tree"
fi
if [ -n "$tools" ]; then
  echo "release: missing tools:$tools"
  finish "FAIL, missing tools:$tools"
fi

# The model library is shared by several benches, so it is built once before they start.
step model-library make -C model lib || finish "FAIL at model-library"

lanes=()
trap 'stop "an interrupt"; stop_lanes' INT TERM
device &
lanes+=($!)
simulation &
lanes+=($!)
models &
lanes+=($!)

while [ -n "$(jobs -r)" ]; do
  if [ -e "$out/stop" ]; then
    stop_lanes
    break
  fi
  sleep 10
done
wait

# no step may change the checkout
if [ -n "$(git status --porcelain --untracked-files=all)" ]; then
  git status --porcelain --untracked-files=all | head -20
  tree="changed by a step of the release"
  stop "a change to the checkout"
fi

if [ -e "$out/stop" ]; then
  finish "FAIL, stopped by $(head -1 "$out/stop")"
fi
if [ -e "$out/failed" ]; then
  finish "FAIL at $(paste -sd, "$out/failed" | sed 's/,/, /g')"
fi
finish pass
