#!/bin/sh
# Acceptance of the hand-off views

set -u
self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
views=${1:-${ACCEPT_VIEWS:-build/flow/views}}
layout=${ACCEPT_DEF:-$views/../7_eco_final.def}
work=${ACCEPT_WORK:-$views/../accept}
tolerance=${ACCEPT_TOLERANCE:-8.0}
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME
mkdir -p "$work"
failed=0
results=""

note() {
  echo "accept: $*"
}

record() {
  results="$results$1 $2
"
  note "$1 $2"
  if [ "$1" != PASS ]; then
    failed=1
  fi
}

# Print the warnings and errors of a log that no known cause explains. The
# platform's libraries carry timing groups on output pins (STA-1212), which
# OpenSTA skips.
unexplained() {
  grep -i -E 'warning|error' "$1" |
    grep -v -E "^Warning 1212: $FLOW_HOME/platforms/asap7/lib/NLDM/[^ ]+ line [0-9]+, timing group from output port\.$" |
    grep -v -E '^\[WARNING STA-1212\]' |
    grep -v -E '^(top|flat|lef|sdc): ' || true
}

# Run one session with its log, then judge its exit, its last line and its
# log.
run() {
  name=$1
  expect=$2
  shift 2
  log=$work/$name.log
  note "running $name"
  "$@" > "$log" 2>&1
  status=$?
  grep -E '^(top|flat|lef|sdc): ' "$log" | sed 's/^/  /'
  extra=$(unexplained "$log")
  if [ -n "$extra" ]; then
    echo "$extra" | head -20 | sed 's/^/  unexplained: /'
    return 2
  fi
  if [ $status -ne 0 ] || ! grep -q -E "$expect" "$log"; then
    return 1
  fi
  return 0
}

openroad_session="openroad -no_splash -threads 1 -exit"
sta_session="sta -no_splash -threads 1 -exit"
export ACCEPT_VIEWS="$views" ACCEPT_DEF="$layout" ACCEPT_WORK="$work" ACCEPT_TOLERANCE="$tolerance"

# Check that every view is there.
missing=""
for file in aniso.lef aniso.v aniso.func.sdc aniso.shift.sdc aniso_ss.lib aniso_ff.lib aniso_ss.spef aniso_ff.spef; do
  [ -s "$views/$file" ] || missing="$missing $file"
done
[ -s "$layout" ] || missing="$missing $layout"
if [ -n "$missing" ]; then
  record FAIL "views: missing$missing in $views"
  printf '%s' "$results"
  exit 1
fi
note "views in $views, layout $layout, tolerance $tolerance ps"

# abstract against the layout
if run lef 'abstract matches the layout' $openroad_session scripts/accept_views_lef.tcl; then
  record PASS "lef: size, pins, sides, layers and obstructions match $(basename "$layout")"
else
  record FAIL "lef: see $work/lef.log"
fi

# mode constraints
for mode in func shift; do
  if run sdc_$mode 'check_setup clean' env ACCEPT_MODE=$mode $sta_session scripts/accept_views_sdc.tcl; then
    record PASS "sdc $mode: reads alone and constrains every port"
  else
    record FAIL "sdc $mode: see $work/sdc_$mode.log"
  fi
done

# timing model against the flat block at each corner
for corner in ss ff; do
  if ! run flat_$corner 'wrote the slack of every port' \
      env ACCEPT_CORNER=$corner ACCEPT_OUT="$work/flat_$corner.txt" $sta_session scripts/accept_views_flat.tcl; then
    record FAIL "liberty $corner: the flat session failed, see $work/flat_$corner.log"
    continue
  fi
  if run top_$corner 'every port within' \
      env ACCEPT_CORNER=$corner ACCEPT_LIB="$views/aniso_$corner.lib" $sta_session scripts/accept_views_top.tcl; then
    record PASS "liberty $corner: every port's setup and hold slack within $tolerance ps of the flat block"
  else
    record FAIL "liberty $corner: see $work/top_$corner.log"
  fi
done

# Show each check failing once on a spoiled view.
if [ $self_test -eq 1 ]; then
  spoiled=$work/spoiled
  mkdir -p "$spoiled"

  # Drop the first setup arc from the SS model.
  awk '
    /^      timing\(\) \{$/ { held = $0 "\n"; holding = 1; next }
    holding { held = held $0 "\n"; if ($0 == "      }") { holding = 0; if (!dropped && held ~ /timing_type : setup_rising;/) { dropped = 1; next } printf "%s", held } ; next }
    { print }
  ' "$views/aniso_ss.lib" > "$spoiled/aniso_ss.lib"
  note "self-test: aniso_ss.lib less one setup arc, $(grep -c 'timing_type : setup_rising' "$views/aniso_ss.lib") arcs before, $(grep -c 'timing_type : setup_rising' "$spoiled/aniso_ss.lib") after"
  run self_test_lib 'every port within' \
    env ACCEPT_CORNER=ss ACCEPT_LIB="$spoiled/aniso_ss.lib" $sta_session scripts/accept_views_top.tcl
  if [ $? -eq 1 ] && grep -q 'missing arc' "$work/self_test_lib.log"; then
    record PASS "self-test liberty: the model less one arc fails"
  else
    record FAIL "self-test liberty: the model less one arc was not caught"
  fi

  # Drop the output delays of req_ready from the functional constraints.
  ln -sf "$(cd "$views" && pwd)/aniso.v" "$spoiled/aniso.v"
  grep -v 'set_output_delay .*\[get_ports {req_ready}\]' "$views/aniso.func.sdc" > "$spoiled/aniso.func.sdc"
  run self_test_sdc 'check_setup clean' \
    env ACCEPT_VIEWS="$spoiled" ACCEPT_MODE=func $sta_session scripts/accept_views_sdc.tcl
  if [ $? -eq 1 ]; then
    record PASS "self-test sdc: the constraints less one output delay fail"
  else
    record FAIL "self-test sdc: the constraints less one output delay were not caught"
  fi

  # Move one spare flop's clock pin off its tie cell onto scan_en.
  spare_spoiled=$work/spoiled_spare
  mkdir -p "$spare_spoiled"
  ln -sf "$(cd "$views" && pwd)/aniso.func.sdc" "$spare_spoiled/aniso.func.sdc"
  sed '0,/\.CLK(spare_c[0-9]*_tie_flop_net)/s//.CLK(scan_en)/' "$views/aniso.v" > "$spare_spoiled/aniso.v"
  note "self-test: aniso.v with $(grep -c '\.CLK(scan_en)' "$spare_spoiled/aniso.v") spare flop clock moved onto scan_en"
  run self_test_spare 'check_setup clean' \
    env ACCEPT_VIEWS="$spare_spoiled" ACCEPT_MODE=func $sta_session scripts/accept_views_sdc.tcl
  if [ $? -eq 1 ] && grep -q 'unclocked register' "$work/self_test_spare.log"; then
    record PASS "self-test sdc: a spare flop whose clock is not tied fails"
  else
    record FAIL "self-test sdc: a spare flop whose clock is not tied was not caught"
  fi

  # Drop the M7 obstruction from the abstract.
  awk '/^    LAYER M7 ;$/ && obs { getline; next } /^  OBS$/ { obs = 1 } { print }' \
    "$views/aniso.lef" > "$spoiled/aniso.lef"
  run self_test_lef 'abstract matches the layout' \
    env ACCEPT_VIEWS="$spoiled" $openroad_session scripts/accept_views_lef.tcl
  if [ $? -eq 1 ]; then
    record PASS "self-test lef: the abstract less its M7 obstruction fails"
  else
    record FAIL "self-test lef: the abstract less its M7 obstruction was not caught"
  fi
fi

echo "accept: summary"
printf '%s' "$results" | sed 's/^/  /'
if [ $failed -ne 0 ]; then
  echo "accept: FAIL"
  exit 1
fi
echo "accept: PASS"
