#!/bin/sh
# Each timing session of the ECO and metal stages reads its own mode's
# constraints, in both grades: tests/mode_sdc.py on make's expansion of the
# stages, after its self-test. Nothing is built.
set -e
cd "$(dirname "$0")/.."
tests/mode_sdc.py --self-test
for grade in 850 950; do
  if [ "$grade" = 850 ]; then flow=build/flow; else flow=build/aniso_950/flow; fi
  echo "mode_sdc: grade $grade"
  tests/mode_sdc.py --expect func,shift -- make --no-print-directory -n -B GRADE=$grade \
    $flow/reports/eco_check.txt $flow/8_metal_final.gds
done
