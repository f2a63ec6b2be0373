# Aniso ECO status checks, sourced by flow/eco.sh and tests/run_eco_status.sh
#
# A status file is written by the extraction step of flow/eco.tcl, one
# "name value" line each: setup_ss, hold_ss, hold_ff (worst slack in ps or
# INF), port_registers_off and clock_nets_slow (counts).

# Check that a status file shows setup at SS and hold at SS and FF met.
# Every line must be there and read as a number or INF.
met() {
  awk '$1 ~ /^(setup_ss|hold_ss|hold_ff)$/ { n++; if ($2 == "INF" || ($2 ~ /^-?[0-9.]+$/ && $2 + 0 >= 0)) met++ }
       END { exit !(n == 3 && met == 3) }' "$1"
}

# Check that a status file shows no port register and no clock net for
# round 1 to move or strengthen.
tree_clean() {
  awk '$1 ~ /^(port_registers_off|clock_nets_slow)$/ { n++; if ($2 ~ /^[0-9]+$/ && $2 == 0) zero++ }
       END { exit !(n == 2 && zero == 2) }' "$1"
}
