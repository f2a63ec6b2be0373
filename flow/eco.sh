#!/usr/bin/env bash
# Aniso ECO rounds on the routed block

set -euo pipefail
build=${FLOW_BUILD:-build/flow}
threads=${FLOW_THREADS:-8}
rounds=${ECO_ROUNDS:-3}
openroad=(openroad -no_splash -threads "$threads" -exit flow/eco.tcl)

# ECO_SETUP_RAISE (ps) raises the setup target of the rounds above the
# stage's own, both in the decision below and in the round's setup repair,
# so that a round can be run on a block that already meets timing.
raise=${ECO_SETUP_RAISE:-0}
if ! [[ $raise =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "eco: ECO_SETUP_RAISE must be a number of ps, not negative, not '$raise'"
  exit 1
fi
export ECO_SETUP_RAISE=$raise
if [ "$raise" != 0 ]; then
  echo "eco: setup target raised by $raise ps"
fi

# Extract a block in a session of its own and write its timing status.
extract() {
  local odb=$1 stem=$2
  ECO_STEP=extract ECO_SOURCE=$odb ECO_SPEF=$build/$stem.spef ECO_STATUS=$build/$stem.status \
    flow/run_stage.sh "eco_extract_${stem#7_eco_}" "${openroad[@]}"
  cat "$build/$stem.status"
}

# status checks: met and tree_clean
source flow/eco_status.sh

# Repair and route the touched nets again until the extracted block meets
# timing or the rounds run out. The first round also balances the port
# registers and the clock slew on the extracted wires, so it runs unless
# the routed block meets timing and has neither to mend. A round costs 40 to
# 60 minutes, most of it in the detailed router's pin access and passes.
source=$build/6_final.odb
stem=7_eco_0
extract "$source" "$stem"
for round in $(seq 1 "$rounds"); do
  if met "$build/$stem.status" "$raise" && { [ "$round" -gt 1 ] || tree_clean "$build/$stem.status"; }; then
    echo "eco: $stem needs no round $round"
    break
  fi
  ECO_STEP=edit ECO_ROUND=$round ECO_SOURCE=$source ECO_SPEF=$build/$stem.spef \
    ECO_TARGET=$build/7_eco_$round.odb \
    flow/run_stage.sh "eco_round_$round" "${openroad[@]}"
  source=$build/7_eco_$round.odb
  stem=7_eco_$round
  extract "$source" "$stem"
done

cp "$source" "$build/7_eco.odb"
cp "$build/$stem.spef" "$build/7_eco.spef"
echo "eco: $source saved as $build/7_eco.odb"
if ! met "$build/$stem.status" "$raise"; then
  if [ "$raise" = 0 ]; then
    echo "eco: timing is still not met after the last round"
  else
    echo "eco: timing is still not met after the last round, with the setup target raised by $raise ps"
  fi
fi
