# Aniso build

SIGNOFF_CONFIG := signoff/aniso.toml
THREADS ?= 4

include flow/flow.mk
include flow/backend.mk
include flow/accept.mk

.PHONY: test bench lanes eco-status ring-chain spare-clocks scan-sim scan-sim-final xcheck signoff signoff-rtl signoff-early

# CI test: RTL sign-off checks, the flow through global placement, the early
# sign-off run on the placed database, the floorplan targets and the spares
test: eco-status signoff-rtl place signoff-early flow-check spare-report-placed spare-clocks

bench:
	tb/run_bench.sh

lanes:
	tb/run_lanes.sh

eco-status:
	tests/run_eco_status.sh
	tests/run_eco_round.sh self-test

ring-chain:
	tests/run_ring_chain.sh

spare-clocks: place
	env TEST_ODB=$(PLACED_ODB) FLOW_BUILD=build/spare_clocks openroad -no_splash -exit tests/spare_clocks.tcl

# scan shift through every chain of the stitched database
scan-sim: $(FLOW_BUILD)/3_1_chains.odb
	scripts/scan_shift_sim.sh

# four-state check that no control output is unknown after reset
xcheck: $(FLOW_BUILD)/synth/aniso.v
	scripts/xcheck_sim.sh

# scan shift through every chain of the metal revision, in the order that
# the tree stage gave the chains on its leaves
scan-sim-final: $(FLOW_BUILD)/8_metal_final.odb
	SCAN_SIM_ODB=$(FLOW_BUILD)/8_metal_final.odb SCAN_SIM_WORK=build/scan_sim_final \
	  scripts/scan_shift_sim.sh "" $(FLOW_BUILD)/reports/scan_chains_tree.txt

# whole sign-off: the command on the metal revision, the project's own scan
# shift and four-state simulations, the floorplan check, the hand-off views
# with their acceptance, the spare report, the pictures and the test of an
# all-layer ECO round on a copy of the routed base. The command compares the committed
# LEF and Liberty views with the ones just built ([[rebuilt]] in
# signoff/aniso.toml), so it starts once the views are written; with make -j 2
# it then runs beside their acceptance and the simulations. Give make -k, so
# that a failed target leaves the rest made.
signoff: signoff-full scan-sim-final xcheck flow-check views accept-views spare-report doc/images/aniso_routed.png \
  doc/images/aniso_spares.png eco-round-test

signoff-rtl:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/rtl

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/signoff/early

# README pictures, made from the flow's placement and routed images
doc/images/aniso_placed.png: $(FLOW_BUILD)/place.png
	convert $< -resize 800x -colors 64 $@
doc/images/aniso_routed.png: $(FLOW_BUILD)/routed.png
	convert $< -resize 800x -colors 64 $@

# spare clusters of the metal revision, those in use larger
doc/images/aniso_spares.png: $(FLOW_BUILD)/8_metal_final.odb scripts/spare_picture.py
	openroad -python -no_splash scripts/spare_picture.py $< $@
