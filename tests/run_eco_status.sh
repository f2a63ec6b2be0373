#!/usr/bin/env bash
# Test of the ECO status checks in flow/eco_status.sh on good and bad status
# files: a negative slack, a setup slack under a raised target, a missing
# line, an unparsed value and a nonzero count must each fail the check that
# reads them.
set -uo pipefail
cd "$(dirname "$0")/.."
source flow/eco_status.sh
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0
expect() {
  local want=$1 check=$2 text=$3 name=$4
  shift 4
  printf '%b' "$text" > "$work/status"
  if $check "$work/status" "$@"; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "eco status: $name: $check gives $got as expected"
  else
    echo "eco status: $name: $check gives $got, expected $want"
    failures=$((failures + 1))
  fi
}
good='setup_ss 11.6\nhold_ss 25.8\nhold_ff 9.6\nslew_over 0\ncapacitance_over 0\nport_registers_off 0\nclock_nets_slow 0\n'
expect pass met "$good" "met block"
expect pass tree_clean "$good" "clean tree"
expect pass met 'setup_ss INF\nhold_ss 0.0\nhold_ff 3\nslew_over 0\ncapacitance_over 0\n' "INF and zero slack"
expect fail met 'setup_ss 11.6\nhold_ss 25.8\nhold_ff -0.1\nslew_over 0\ncapacitance_over 0\n' "hold miss at FF"
expect fail met 'setup_ss 11.6\nhold_ss 25.8\nslew_over 0\ncapacitance_over 0\n' "missing hold_ff line"
expect fail met 'setup_ss 11.6\nhold_ss nan\nhold_ff 3\nslew_over 0\ncapacitance_over 0\n' "unparsed slack"
expect fail met 'setup_ss 12.9\nhold_ss 15.0\nhold_ff 3\nslew_over 1\ncapacitance_over 0\n' "one pin over its slew limit"
expect fail met 'setup_ss 12.9\nhold_ss 15.0\nhold_ff 3\nslew_over 0\n' "missing capacitance_over line"
expect fail met 'setup_ss 12.9\nhold_ss 15.0\nhold_ff 3\nslew_over 0\ncapacitance_over 0.5\n' "unparsed count"
expect pass met "$good" "met block, setup target raised by 0 ps" 0
expect fail met "$good" "setup under a target raised by 30 ps" 30
expect pass met 'setup_ss 31.2\nhold_ss 25.8\nhold_ff 9.6\nslew_over 0\ncapacitance_over 0\n' "setup over a target raised by 30 ps" 30
expect pass met 'setup_ss 30\nhold_ss 25.8\nhold_ff 9.6\nslew_over 0\ncapacitance_over 0\n' "setup exactly at a target raised by 30 ps" 30
expect fail met "$good" "negative raise" -5
expect fail met "$good" "unparsed raise" 30ps
expect fail met 'setup_ss 31.2\nhold_ss 25.8\nhold_ff -0.1\nslew_over 0\ncapacitance_over 0\n' "hold miss under a raised target" 30
expect fail tree_clean 'port_registers_off 1\nclock_nets_slow 0\n' "one port register off"
expect fail tree_clean 'clock_nets_slow 0\n' "missing port_registers_off line"
expect pass tree_clean 'port_registers_off 0\nclock_nets_slow 5\n' "slow trunk nets alone"
expect fail tree_clean 'port_registers_off x\nclock_nets_slow 0\n' "unparsed count"
if [ "$failures" -ne 0 ]; then
  echo "eco status: FAIL ($failures cases)"
  exit 1
fi
echo "eco status: PASS"
