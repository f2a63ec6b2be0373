#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail
work=${SCAN_SIM_WORK:-build/scan_sim}
odb=${SCAN_SIM_ODB:-build/flow/3_1_chains.odb}

# netlist and chain description, by default those of the stitched database
netlist=${1:-}
chains=${2:-build/flow/reports/scan_chains.txt}
start=$(date +%s)

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

for tool in openroad yosys iverilog vvp awk; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work"

# write the netlist from the database
if [ -z "$netlist" ]; then
  [ -f "$odb" ] || fail "$odb is missing"
  netlist=$work/aniso_netlist.v
  echo "scan_shift: writing $netlist from $odb"
  printf 'read_db %s\nwrite_verilog %s\n' "$odb" "$netlist" > "$work/write_netlist.tcl"
  openroad -no_splash -threads 4 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "write_verilog failed, see $work/write_netlist.log"
fi
[ -f "$netlist" ] || fail "$netlist is missing"
[ -f "$chains" ] || fail "$chains is missing"

# Reduce the chain description to one line a chain: index, clock domain
# (0 for clk, 1 for ring_clk), length and inversions. The flops become a
# task that the testbench calls to check each one in place. Any other line,
# a wrong flop count or a missing chain stops the run.
echo "scan_shift: reading $chains"
awk -v checks="$work/scan_flops.svh" '
  function close_chain() {
    if (chain != "" && flops != length_of[chain]) {
      printf "chain %s lists %d flops but gives length %d\n", chain, flops, length_of[chain] > "/dev/stderr"
      bad = 1
    }
  }
  BEGIN { print "  task automatic check_flops(input int clock, input int step);" > checks }
  /^#/ || /^[ \t]*$/ { next }
  /^chain / {
    close_chain()
    if ($3 != "clock" || $5 != "length" || $7 != "inversions" || ($4 != "clk" && $4 != "ring_clk") || ($2 in length_of)) {
      printf "unparsed line %d: %s\n", NR, $0 > "/dev/stderr"
      bad = 1
    }
    chain = $2
    length_of[chain] = $6
    flops = 0
    printf "%d %d %d %d\n", $2, ($4 == "ring_clk"), $6, $8
    next
  }
  /^  [^ ]+$/ && chain != "" {
    flops++
    name = $1
    gsub(/\\/, "", name)
    printf "    check_flop(clock, step, %d, %d, dut.\\%s .QN, \"%s\");\n", chain, flops, name, name > checks
    next
  }
  { printf "unparsed line %d: %s\n", NR, $0 > "/dev/stderr"; bad = 1 }
  END {
    close_chain()
    print "  endtask" > checks
    for (k = 0; k < 17; k++) {
      if (!(k in length_of)) {
        printf "chain %d is missing\n", k > "/dev/stderr"
        bad = 1
      }
    }
    exit bad
  }
' "$chains" > "$work/chains.dat" || fail "can't use $chains"
while read -r chain clock length inversions; do
  echo "scan_shift: chain $chain on $([ "$clock" = 1 ] && echo ring_clk || echo clk), $length flops, $inversions inversions"
done < "$work/chains.dat"

# models of the cells
scripts/cell_models.sh "$work/cells.v" || fail "no cell models"

# compile the netlist with the testbench
echo "scan_shift: compiling $netlist"
timeout 1200 iverilog -g2012 -I "$work" -o "$work/scan_shift.vvp" -s scan_shift_tb \
  tests/cases/scan_shift_tb.sv "$netlist" "$work/cells.v" tb/models/*.sv > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -n 20 "$work/compile.log"
  fail "iverilog stopped with exit $status, see $work/compile.log"
fi

# shift every chain
echo "scan_shift: simulating"
timeout 3600 vvp -n "$work/scan_shift.vvp" +chains="$work/chains.dat" | tee "$work/scan_shift.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "vvp stopped with exit $status"

seconds=$(( $(date +%s) - start ))
passed=$(grep -c '^PASS chain' "$work/scan_shift.log")
if ! grep -q '^scan_shift: PASS$' "$work/scan_shift.log" || [ "$passed" -ne 17 ]; then
  fail "$passed of 17 chains passed, $seconds s, log $work/scan_shift.log"
fi
echo "scan_shift: PASS, 17 chains shifted in $seconds s"
