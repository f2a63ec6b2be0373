#!/usr/bin/env bash
# Spare report self-test

# The report must fail on the database with one cluster taken out, on the
# distance rule.
set -uo pipefail
cd "$(dirname "$0")/.."
odb=${1:-build/flow/7_eco_final.odb}
[ -f "$odb" ] || { echo "spare report test: $odb is missing"; exit 1; }
log=$(mktemp)
trap 'rm -f "$log"' EXIT

echo "spare report test: one cluster taken out of $odb"
env SPARE_ODB="$odb" SPARE_REMOVE=1 openroad -no_splash -exit scripts/spare_report.tcl > "$log" 2>&1
status=$?
grep '^spare_report:' "$log"
if [ $status -eq 0 ]; then
  echo "spare report test: FAIL, the report passed a database with a cluster taken out"
  exit 1
fi
if ! grep -q '^spare_report: bad input, cluster' "$log" || ! grep -q 'from its nearest cluster, over' "$log"; then
  echo "spare report test: FAIL, the report stopped (exit $status) without the distance fault"
  exit 1
fi
echo "spare report test: PASS, the report failed on the distance rule as it should"
