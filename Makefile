# Aniso build

THREADS ?= 4

include flow/flow.mk
include flow/backend.mk
include flow/accept.mk

.PHONY: test test-950 bench lanes eco-status ring-chain spare-clocks scan-sim scan-sim-final xcheck signoff signoff-rtl \
  signoff-early clock-slew slvt-final mode-sdc scan-enable scan-enable-final

# CI test: RTL sign-off checks, the flow through global placement, the early
# sign-off run on the placed database, the floorplan targets, the spares and
# the scan enable's timing, the timing sessions' constraints, then the 950
# MHz grade's own part of it. Give make -j 2, so that the grades place side
# by side.
test: eco-status mode-sdc signoff-rtl place signoff-early flow-check spare-report-placed spare-clocks scan-enable test-950

# The grades share the RTL and the bench, so the 950 MHz grade's RTL checks
# are its lock, design description and bench at its own clock.
test-950:
	$(MAKE) --no-print-directory GRADE=950 SIGNOFF_RTL_CHECKS=lock,design,bench signoff-rtl place signoff-early flow-check \
	  scan-enable

bench:
	tb/run_bench.sh

lanes:
	tb/run_lanes.sh

eco-status:
	tests/run_eco_status.sh
	tests/run_eco_round.sh self-test

# every timing session of the ECO and metal stages reads its own mode's
# constraints, in both grades
mode-sdc:
	tests/run_mode_sdc.sh

# The scan enable reaches every SE pin by a timed path in the shift mode:
# first the self-test with scan_en held at 1, which must fail, then the
# check. On the placed database at SS, and on the released one at SS and FF
# with its extraction.
SCAN_ENABLE = env SCAN_EN_ODB=$(1) SCAN_EN_SPEF=$(2) SCAN_EN_CORNERS="$(3)" SCAN_EN_OUT=$(FLOW_REPORTS)/$(4) \
  $(call FLOW_OPENROAD_MODE,shift) scripts/scan_enable.tcl
define scan_enable_run
	@mkdir -p $(FLOW_REPORTS)
	SCAN_EN_CASE=1 $(call SCAN_ENABLE,$(1),$(2),$(3),$(4)_selftest) > $(FLOW_REPORTS)/$(4)_selftest.txt; status=$$?; \
	  grep '^scan_enable' $(FLOW_REPORTS)/$(4)_selftest.txt | tail -n 3; \
	  if test $$status -eq 0; then echo "scan_enable: self-test FAIL, the check passed with scan_en held at 1"; exit 1; fi; \
	  echo "scan_enable: self-test PASS, the check failed with scan_en held at 1"
	$(call SCAN_ENABLE,$(1),$(2),$(3),$(4)) > $(FLOW_REPORTS)/$(4).txt; status=$$?; \
	  grep '^scan_enable' $(FLOW_REPORTS)/$(4).txt; test $$status -eq 0
endef
scan-enable: $(PLACED_ODB) scripts/scan_enable.tcl
	$(call scan_enable_run,$(PLACED_ODB),placement,ss,scan_enable_placed)
scan-enable-final: $(GRADE_FINAL).odb scripts/scan_enable.tcl
	$(call scan_enable_run,$(GRADE_FINAL).odb,$(GRADE_SPEF),ss ff,scan_enable_final)

ring-chain:
	tests/run_ring_chain.sh

spare-clocks: place
	env TEST_ODB=$(PLACED_ODB) FLOW_BUILD=build/spare_clocks openroad -no_splash -exit tests/spare_clocks.tcl

# scan shift through every chain of the stitched database
scan-sim: $(FLOW_BUILD)/3_1_chains.odb
	scripts/scan_shift_sim.sh

# four-state check that no control output is unknown after reset
xcheck: $(FLOW_BUILD)/synth/aniso.v
	XCHECK_WORK=$(GRADE_BUILD)/xcheck scripts/xcheck_sim.sh $<

# scan shift through every chain of the metal revision, in the order that
# the tree stage gave the chains on its leaves
scan-sim-final: $(GRADE_FINAL).odb
	SCAN_SIM_ODB=$(GRADE_FINAL).odb SCAN_SIM_WORK=$(GRADE_BUILD)/scan_sim_final \
	  scripts/scan_shift_sim.sh "" $(FLOW_BUILD)/reports/scan_chains_tree.txt

# whole sign-off: the command on the released layout, the project's own
# scan shift and four-state simulations, the scan enable's timing, the
# floorplan check, the hand-off views with their acceptance, the spare
# report, the SLVT share, the pictures and the test of an all-layer ECO
# round on a copy of the routed base; the 950 MHz grade, which releases its
# base, also needs the base's check in both modes and holds its clock nets
# to their slew limit.
# The command compares the committed LEF and Liberty views with the ones
# just built ([[rebuilt]] in the grade's configuration), so it starts once
# the views are written; with make -j 2 it then runs beside their
# acceptance and the simulations. Give make -k, so that a failed target
# leaves the rest made.
ifeq ($(GRADE),850)
GRADE_SIGNOFF := doc/images/aniso_routed.png doc/images/aniso_spares.png
else
GRADE_SIGNOFF := $(FLOW_BUILD)/reports/eco_check.txt clock-slew doc/images/aniso_950_routed.png doc/images/aniso_950_spares.png
endif
signoff: signoff-full scan-sim-final scan-enable-final xcheck flow-check views accept-views spare-report slvt-final eco-round-test \
  $(GRADE_SIGNOFF)

SIGNOFF_RTL_CHECKS ?= lock,design,bench,coverage,mutants
signoff-rtl: $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_RTL_CHECKS) -j $(THREADS) --out $(GRADE_BUILD)/signoff/rtl

signoff-early: place $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out $(GRADE_BUILD)/signoff/early

# clock nets of the released layout against the 85 ps limit at SS, and the
# port registers' clock arrivals by edge
clock-slew: $(GRADE_FINAL).odb scripts/clock_slew.tcl
	env SLEW_ODB=$(GRADE_FINAL).odb SLEW_SPEF=$(GRADE_SPEF) SLEW_OUT=$(FLOW_BUILD)/reports/clock_slew \
	  $(FLOW_OPENROAD) scripts/clock_slew.tcl

# SLVT share of the released layout
slvt-final: $(GRADE_FINAL).odb scripts/slvt_share.tcl
	env FLOW_ODB=$(GRADE_FINAL).odb $(FLOW_OPENROAD) scripts/slvt_share.tcl > $(FLOW_BUILD)/reports/slvt_share_final.txt; \
	  status=$$?; tail -n 1 $(FLOW_BUILD)/reports/slvt_share_final.txt; test $$status -eq 0

# README pictures, made from the flow's placement and routed images
doc/images/aniso_placed.png: $(FLOW_BUILD)/place.png
	convert $< -resize 800x -colors 64 $@
doc/images/$(GRADE_NAME)_routed.png: $(FLOW_BUILD)/routed.png
	convert $< -resize 800x -colors 64 $@

# spare clusters of the released layout, those in use larger
doc/images/$(GRADE_NAME)_spares.png: $(GRADE_FINAL).odb scripts/spare_picture.py
	openroad -python -no_splash scripts/spare_picture.py $< $@
