# Aniso physical flow through global placement

# Speed grade. The 850 MHz grade's stages through its base keep the inputs
# and keys of its release, so what only the 950 MHz grade takes is added
# below behind GRADE.
GRADE ?= 850
ifeq ($(GRADE),850)
GRADE_NAME := aniso
GRADE_BUILD := build
GRADE_PERIOD_PS := 1176
else ifeq ($(GRADE),950)
GRADE_NAME := aniso_950
GRADE_BUILD := build/aniso_950
GRADE_PERIOD_PS := 1052
else
$(error GRADE must be 850 or 950, not $(GRADE))
endif
GRADE_SDC := constraints/$(GRADE_NAME).func.sdc
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml

FLOW_BUILD := $(GRADE_BUILD)/flow

# The 850 MHz grade releases the metal revision of its base, the 950 MHz
# grade its base.
ifeq ($(GRADE),850)
GRADE_FINAL := $(FLOW_BUILD)/8_metal_final
GRADE_SPEF := $(FLOW_BUILD)/8_metal.spef
else
GRADE_FINAL := $(FLOW_BUILD)/7_eco_final
GRADE_SPEF := $(FLOW_BUILD)/7_eco.spef
endif

# The 950 MHz grade's design description for sign-off: the common one with
# the grade's core clock and constraints.
ifeq ($(GRADE),950)
GRADE_DESIGN := $(GRADE_BUILD)/design.json
$(GRADE_DESIGN): design.json scripts/grade_design.py
	@mkdir -p $(@D)
	scripts/grade_design.py $< $@ $(GRADE_PERIOD_PS) $(GRADE_SDC)
endif
FLOW_THREADS := 4
PROBE_LANES ?= 4
PLACED_ODB := $(FLOW_BUILD)/3_place.odb

# sources, the package first
FLOW_RTL := rtl/aniso_pkg.sv $(filter-out rtl/aniso_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Each stage runs again when the content of its inputs changes. Its key
# file holds their hashes and the stage's settings, and is rewritten only
# when they differ, so file dates alone never start a stage.
define flow_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(notdir $@)) changed"; fi
endef

FLOW_STAGE = env FLOW_BUILD=$(FLOW_BUILD) flow/run_stage.sh

# Each OpenROAD session times one mode. The mode names its constraints, and
# both go on the command line once, in the same place, so that no later
# setting can give a session another mode's file. Stages read the
# functional mode; the timing checks name theirs with FLOW_OPENROAD_MODE.
MODE_SDC_func = $(GRADE_SDC)
MODE_SDC_shift := constraints/aniso.shift.sdc
FLOW_OPENROAD_MODE = env FLOW_BUILD=$(FLOW_BUILD) FLOW_MODE=$(1) FLOW_SDC=$(MODE_SDC_$(1)) FLOW_THREADS=$(FLOW_THREADS) \
  PROBE_LANES=$(PROBE_LANES) openroad -no_splash -threads $(FLOW_THREADS) -exit
FLOW_OPENROAD = $(call FLOW_OPENROAD_MODE,func)

.PHONY: FORCE
FORCE:

.SECONDARY:

# synthesis

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. SLVT is kept out of synthesis and left to timing repair.
FLOW_ORFS_HOME := $(CURDIR)/$(FLOW_BUILD)/orfs
FLOW_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_ORFS_HOME) \
  ANISO_ROOT=$(CURDIR) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" $(GRADE_SYNTH_SETTINGS)
FLOW_LANE_COUNTS := 2 3 4

# The 950 MHz grade maps for its own period and reads its own constraints.
ifeq ($(GRADE),950)
GRADE_SYNTH_SETTINGS := SDC_FILE=$(CURDIR)/$(GRADE_SDC) ABC_CLOCK_PERIOD_IN_PS=$(GRADE_PERIOD_PS)
GRADE_SYNTH_INPUTS := $(GRADE_SDC)
GRADE_SYNTH_KEY := "grade=$(GRADE_SYNTH_SETTINGS)"
endif

$(FLOW_BUILD)/keys/synth_lanes%.key: FORCE
	$(call flow_key,$(FLOW_RTL) flow/config.mk flow/synth.tcl $(GRADE_SYNTH_INPUTS),lanes=$* "dont_use=$(FLOW_SYNTH_DONT_USE)" $(GRADE_SYNTH_KEY))

$(FLOW_BUILD)/synth/lanes%.v: $(FLOW_BUILD)/keys/synth_lanes%.key
	@mkdir -p $(@D)
	rm -rf $(FLOW_ORFS_HOME)/*/asap7/aniso/lanes$*
	$(FLOW_STAGE) synth_lanes$* $(FLOW_ORFS) FLOW_VARIANT=lanes$* PROBE_LANES=$* \
	  ANISO_SOURCES="$(addprefix $(CURDIR)/,$(FLOW_RTL))" \
	  $(FLOW_ORFS_HOME)/results/asap7/aniso/lanes$*/1_2_yosys.v
	cp $(FLOW_ORFS_HOME)/reports/asap7/aniso/lanes$*/synth_units.txt $(@D)/lanes$*_units.txt
	cp $(FLOW_ORFS_HOME)/reports/asap7/aniso/lanes$*/synth_stat.txt $(@D)/lanes$*_stat.txt
	cp $(FLOW_ORFS_HOME)/results/asap7/aniso/lanes$*/1_2_yosys.v $@

# the netlist at the planned lane count, under the name that sign-off reads
$(FLOW_BUILD)/synth/aniso.v: $(FLOW_BUILD)/synth/lanes$(PROBE_LANES).v
	ln -sf lanes$(PROBE_LANES).v $@

$(FLOW_BUILD)/synth/cell_counts.txt: $(foreach lanes,$(FLOW_LANE_COUNTS),$(FLOW_BUILD)/synth/lanes$(lanes).v) scripts/cell_counts.sh
	scripts/cell_counts.sh $(foreach lanes,$(FLOW_LANE_COUNTS),$(FLOW_BUILD)/synth/lanes$(lanes)_stat.txt) > $@

# OpenROAD stages, each reading the database of the one before
# Only the functional constraints are read by the stages.
FLOW_COMMON := flow/common.tcl $(GRADE_SDC)
FLOW_PLANNED := $(FLOW_COMMON) flow/plan.tcl

$(FLOW_BUILD)/keys/scan.key: $(FLOW_BUILD)/synth/lanes$(PROBE_LANES).v FORCE
	$(call flow_key,$< $(FLOW_COMMON) flow/scan.tcl,lanes=$(PROBE_LANES))
$(FLOW_BUILD)/2_1_scan.odb: $(FLOW_BUILD)/keys/scan.key
	$(FLOW_STAGE) scan $(FLOW_OPENROAD) flow/scan.tcl

$(FLOW_BUILD)/keys/floorplan.key: $(FLOW_BUILD)/2_1_scan.odb FORCE
	$(call flow_key,$< $(FLOW_COMMON) flow/floorplan.tcl)
$(FLOW_BUILD)/2_2_floorplan.odb: $(FLOW_BUILD)/keys/floorplan.key
	$(FLOW_STAGE) floorplan $(FLOW_OPENROAD) flow/floorplan.tcl

$(FLOW_BUILD)/keys/macros.key: $(FLOW_BUILD)/2_2_floorplan.odb FORCE
	$(call flow_key,$< $(FLOW_PLANNED) flow/macros.tcl)
$(FLOW_BUILD)/2_3_macros.odb: $(FLOW_BUILD)/keys/macros.key
	$(FLOW_STAGE) macros $(FLOW_OPENROAD) flow/macros.tcl

$(FLOW_BUILD)/keys/pins.key: $(FLOW_BUILD)/2_3_macros.odb FORCE
	$(call flow_key,$< $(FLOW_PLANNED) flow/pins.tcl)
$(FLOW_BUILD)/2_4_pins.odb: $(FLOW_BUILD)/keys/pins.key
	$(FLOW_STAGE) pins $(FLOW_OPENROAD) flow/pins.tcl

$(FLOW_BUILD)/keys/pdn.key: $(FLOW_BUILD)/2_4_pins.odb FORCE
	$(call flow_key,$< $(FLOW_PLANNED) flow/pdn.tcl)
$(FLOW_BUILD)/2_5_pdn.odb: $(FLOW_BUILD)/keys/pdn.key
	$(FLOW_STAGE) pdn $(FLOW_OPENROAD) flow/pdn.tcl

# The key holds the thread count, because mirroring orients a few cells
# differently at another count. The 950 MHz grade then pulls the registers
# that miss by a long wire into their D pins toward their logic.
ifeq ($(GRADE),950)
GRADE_PLACE_INPUTS := flow/register_pull.tcl
GRADE_PLACE_STEP = mv $(PLACED_ODB) $(FLOW_BUILD)/3_0_place.odb && \
  $(FLOW_STAGE) register_pull $(FLOW_OPENROAD) flow/register_pull.tcl
endif
$(FLOW_BUILD)/keys/place.key: $(FLOW_BUILD)/2_5_pdn.odb FORCE
	$(call flow_key,$< $(FLOW_PLANNED) flow/spares.tcl flow/place.tcl $(GRADE_PLACE_INPUTS),threads=$(FLOW_THREADS))
$(PLACED_ODB): $(FLOW_BUILD)/keys/place.key
	$(FLOW_STAGE) place $(FLOW_OPENROAD) flow/place.tcl
	$(GRADE_PLACE_STEP)
	mkdir -p $(FLOW_BUILD)/place
	ln -sf ../3_place.odb $(FLOW_BUILD)/place/aniso.odb

# scan chains stitched by placement
$(FLOW_BUILD)/keys/chains.key: $(PLACED_ODB) FORCE
	$(call flow_key,$< $(FLOW_COMMON) flow/scan_order.tcl flow/chains.tcl)
$(FLOW_BUILD)/3_1_chains.odb: $(FLOW_BUILD)/keys/chains.key
	$(FLOW_STAGE) chains $(FLOW_OPENROAD) flow/chains.tcl

# reports after placement
FLOW_REPORTS := $(FLOW_BUILD)/reports
$(FLOW_BUILD)/keys/reports.key: $(PLACED_ODB) FORCE
	$(call flow_key,$< $(FLOW_PLANNED) flow/reports.tcl flow/image.tcl scripts/band_utilization.tcl scripts/slvt_share.tcl)
$(FLOW_REPORTS)/place_timing.txt: $(FLOW_BUILD)/keys/reports.key
	$(FLOW_STAGE) reports $(FLOW_OPENROAD) flow/reports.tcl
	$(FLOW_STAGE) band_utilization env FLOW_ODB=$(PLACED_ODB) $(FLOW_OPENROAD) scripts/band_utilization.tcl
	cp $(FLOW_BUILD)/logs/band_utilization.log $(FLOW_REPORTS)/band_utilization.txt
	$(FLOW_STAGE) slvt_share env FLOW_ODB=$(PLACED_ODB) $(FLOW_OPENROAD) scripts/slvt_share.tcl
	cp $(FLOW_BUILD)/logs/slvt_share.log $(FLOW_REPORTS)/slvt_share.txt
	$(FLOW_STAGE) image env QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/image.tcl

# floorplan and scan targets
$(FLOW_BUILD)/keys/flow_check.key: $(PLACED_ODB) FORCE
	$(call flow_key,$< $(FLOW_BUILD)/2_3_macros.odb $(FLOW_PLANNED) scripts/flow_check.tcl)
$(FLOW_REPORTS)/flow_check.txt: $(FLOW_BUILD)/keys/flow_check.key
	$(FLOW_STAGE) flow_check env FLOW_ODB=$(PLACED_ODB) FLOW_START_ODB=$(FLOW_BUILD)/2_3_macros.odb $(FLOW_OPENROAD) scripts/flow_check.tcl
	cp $(FLOW_BUILD)/logs/flow_check.log $@

# spare cells of the placed database
$(FLOW_REPORTS)/spares_placed.txt: $(PLACED_ODB) scripts/spare_report.tcl
	env SPARE_ODB=$< openroad -no_splash -exit scripts/spare_report.tcl > $@.new; status=$$?; grep '^spare_report' $@.new; \
	  test $$status -eq 0 && mv $@.new $@

.PHONY: synth synth-lanes scan floorplan macros pins pdn place chains flow-reports flow-check spare-report-placed flow flow-times flow-clean
synth: $(FLOW_BUILD)/synth/aniso.v
synth-lanes: $(FLOW_BUILD)/synth/cell_counts.txt
	@cat $<
scan: $(FLOW_BUILD)/2_1_scan.odb
floorplan: $(FLOW_BUILD)/2_2_floorplan.odb
macros: $(FLOW_BUILD)/2_3_macros.odb
pins: $(FLOW_BUILD)/2_4_pins.odb
pdn: $(FLOW_BUILD)/2_5_pdn.odb
place: $(PLACED_ODB)
chains: $(FLOW_BUILD)/3_1_chains.odb
flow-reports: $(FLOW_REPORTS)/place_timing.txt
	@cat $(FLOW_REPORTS)/place_timing.txt
flow-check: $(FLOW_REPORTS)/flow_check.txt flow-reports
spare-report-placed: $(FLOW_REPORTS)/spares_placed.txt
flow: flow-check synth-lanes

flow-times:
	@awk '{time[$$1] = $$2; status[$$1] = $$3} END {for (stage in time) printf "%-18s %6d s  exit %d\n", stage, time[stage], status[stage]}' $(FLOW_BUILD)/logs/times.txt | sort

flow-clean:
	rm -rf $(FLOW_BUILD)/keys $(FLOW_BUILD)/synth $(FLOW_BUILD)/orfs $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/place.png
