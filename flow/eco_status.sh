# Aniso ECO status checks, sourced by flow/eco.sh and tests/run_eco_status.sh
#
# A status file is written by the extraction step of flow/eco.tcl, one
# "name value" line each: setup_ss, hold_ss, hold_ff (worst slack in ps or
# INF), slew_over, capacitance_over, port_registers_off and clock_nets_slow
# (counts).

# Check that a status file shows setup at SS and hold at SS and FF met, and
# no pin over its slew or capacitance limit. Every line must be there and
# read as a number (INF for a slack). A second argument raises the setup
# target by that many ps (ECO_SETUP_RAISE), so that a block which meets
# timing can still be given a round. It must be a number and not negative.
met() {
  awk -v raise="${2:-0}" '
       BEGIN { if (raise !~ /^[0-9]+(\.[0-9]+)?$/) bad = 1 }
       $1 == "setup_ss" { n++; if ($2 == "INF" || ($2 ~ /^-?[0-9.]+$/ && $2 + 0 >= raise + 0)) met++ }
       $1 ~ /^(hold_ss|hold_ff)$/ { n++; if ($2 == "INF" || ($2 ~ /^-?[0-9.]+$/ && $2 + 0 >= 0)) met++ }
       $1 ~ /^(slew_over|capacitance_over)$/ { n++; if ($2 ~ /^[0-9]+$/ && $2 == 0) met++ }
       END { exit !(!bad && n == 5 && met == 5) }' "$1"
}

# Check that a status file shows no port register for round 1 to move.
# The clock_nets_slow count is information only: sign-off does not limit
# the slew at the inputs of tree buffers below the libraries' 320 ps, and
# route-7's routed block passed its clock checks with five such nets.
tree_clean() {
  awk '$1 == "port_registers_off" { n++; if ($2 ~ /^[0-9]+$/ && $2 == 0) zero++ }
       END { exit !(n == 1 && zero == 1) }' "$1"
}
