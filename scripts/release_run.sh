#!/bin/bash
# Release run: sign-off record, release checks, views and tables of one commit.
#
# usage: scripts/release_run.sh COMMIT NAME [REPOSITORY]
#
# The commit is cloned at depth 1 into $RELEASE_ROOT/NAME, built in an
# empty folder $RELEASE_CACHE/NAME_build with an empty HOME, and its logs go
# to $RELEASE_CACHE/NAME_logs. A run refuses to start while a process of an
# earlier run is alive: each run keeps its process group in
# $RELEASE_CACHE/runs/NAME.pgid until it ends.
set -u

# The run reads a copy of this script, which a later checkout cannot change
# under it, and leads a process group of its own, so that a later run can
# find it.
if [ -z "${RELEASE_RUN_COPY:-}" ]; then
  copy=$(mktemp)
  cp "$0" "$copy"
  RELEASE_RUN_COPY=$copy exec setsid bash "$copy" "$@"
fi

COMMIT=$1
NAME=$2
REPOSITORY=${3:-$(git rev-parse --show-toplevel)}
RELEASE_ROOT=${RELEASE_ROOT:-/work/release}
RELEASE_CACHE=${RELEASE_CACHE:-/var/cache/release}
CLONE=$RELEASE_ROOT/$NAME
BUILD=$RELEASE_CACHE/${NAME}_build
LOGS=$RELEASE_CACHE/${NAME}_logs
RUNS=$RELEASE_CACHE/runs
SUMMARY=$LOGS/summary.log

# EARLIER RUNS
mkdir -p "$RUNS"
for record in "$RUNS"/*.pgid; do
  [ -e "$record" ] || continue
  pgid=$(cat "$record")
  if [ -n "$pgid" ] && pgrep -g "$pgid" > /dev/null; then
    echo "release run: $(basename "$record" .pgid) is still running (process group $pgid):"
    pgrep -a -g "$pgid"
    exit 1
  fi
  rm -f "$record"
done
if pgrep -a -f "signoff run" > /dev/null; then
  echo "release run: a sign-off run is alive:"
  pgrep -a -f "signoff run"
  exit 1
fi

# CLONE AND EMPTY FOLDERS
for folder in "$CLONE" "$BUILD" "$LOGS"; do
  if [ -e "$folder" ]; then echo "release run: $folder exists, give the run a new name"; exit 1; fi
done
mkdir -p "$RELEASE_ROOT" "$BUILD" "$LOGS"
home=$(mktemp -d)
pgid=$(ps -o pgid= $$ | tr -d ' ')
echo "$pgid" > "$RUNS/$NAME.pgid"
trap 'rm -f "$RUNS/$NAME.pgid" "$RELEASE_RUN_COPY"' EXIT

git init -q "$CLONE"
git -C "$CLONE" fetch -q --depth 1 "$REPOSITORY" "$COMMIT"
git -C "$CLONE" checkout -q FETCH_HEAD
if [ "$(git -C "$CLONE" rev-parse HEAD)" != "$COMMIT" ]; then
  echo "release run: $COMMIT is not a full commit hash of $REPOSITORY"
  exit 1
fi
ln -s "$BUILD" "$CLONE/build"
cd "$CLONE"
echo "$NAME: $(git log --oneline -1), process group $pgid" > "$SUMMARY"

RUN="env -i PATH=$PATH HOME=$home PDK_ROOT=${PDK_ROOT:-/opt/pdk} FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}"
RUN="$RUN PYTHON_EXE=${PYTHON_EXE:-python3}"
status=0
step() {
  local label=$1 log=$2
  shift 2
  local start=$(date +%s)
  if $RUN "$@" > "$LOGS/$log" 2>&1; then result=0; else result=$?; status=1; fi
  echo "$label: exit $result, $(( $(date +%s) - start )) s" >> "$SUMMARY"
}

# SIGN-OFF RECORD
step "make signoff --record" signoff.log make signoff SIGNOFF_ARGS=--record

# RELEASE CHECKS
# The three configurations read the same layouts, each into a folder of its own.
step "signoff --release sar_checker_150" release_150.log \
  signoff run signoff/sar_checker_150.toml --release --out build/signoff_release_150 &
step "signoff --release sar_checker" release.log \
  signoff run signoff/sar_checker.toml --release --out build/signoff_release &
step "signoff --release sar_checker_m6" release_m6.log \
  signoff run signoff/sar_checker_m6.toml --release --out build/signoff_release_m6 &
wait
grep -q "exit [1-9]" "$SUMMARY" && status=1

# VIEWS, ECO AND ABSTRACT
# Written after the sign-off runs, since the views step rewrites the GDS.
step "views-check sar_checker" views.log make views-check
step "views-check sar_checker_m6" views_m6.log make views-check LEVEL=sar_checker_m6
for level in sar_checker sar_checker_m6; do
  step "abstract-check $level" abstract_$level.log make abstract-check LEVEL=$level
done

# FEED, POWER, ROUTING MARGIN, ESTIMATE AND PICTURES
step "ir-feed sar_checker 150" irfeed_150.log make -j4 ir-feed GRADE=150
step "ir-feed sar_checker 137.5" irfeed.log make -j4 ir-feed GRADE=137.5
step "ir-feed sar_checker_m6" irfeed_m6.log make -j4 ir-feed LEVEL=sar_checker_m6
step "power-table sar_checker_150" power_150.log make power-table POWER_RUN=$NAME SIGNOFF_OUT=build/signoff/sar_checker_150 \
  POWER_DIR=build/power_150
step "power-table sar_checker" power.log make power-table POWER_RUN=$NAME SIGNOFF_OUT=build/signoff/sar_checker
step "power-table sar_checker_m6" power_m6.log make power-table LEVEL=sar_checker_m6 POWER_RUN=$NAME
step "route-margin sar_checker" margin.log make route-margin
step "grt-correlation sar_checker 150" correlation_150.log make grt-correlation GRADE=150
step "route-pictures sar_checker" pictures.log make -f Makefile.flow route-pictures
echo "done: status $status" >> "$SUMMARY"
exit $status
