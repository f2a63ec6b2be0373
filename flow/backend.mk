# Aniso physical flow from the clock tree to the hand-off views

# Global and detailed routing run on eight threads, every other stage on the
# flow's four.
BACKEND_ROUTE_THREADS := 8
BACKEND_OPENROAD_ROUTE = env FLOW_BUILD=$(FLOW_BUILD) FLOW_MODE=func FLOW_SDC=$(MODE_SDC_func) FLOW_THREADS=$(BACKEND_ROUTE_THREADS) \
  PROBE_LANES=$(PROBE_LANES) openroad -no_splash -threads $(BACKEND_ROUTE_THREADS) -exit
BACKEND_VIEWS := $(FLOW_BUILD)/views

# The tree starts from the stitched chains. Taking the placed database
# when the chains did not exist yet, as an earlier rule did, left a build
# from an empty folder without scan chains.
CTS_SOURCE_ODB = $(FLOW_BUILD)/3_1_chains.odb

# Clock tree and repair at SS and FF. The 950 MHz grade then gives the far
# loads of its slow clock nets repeaters, and buffers the clock ports at
# their pins.
ifeq ($(GRADE),950)
GRADE_CTS_INPUTS := flow/clock_nets.tcl flow/clock_repeat.tcl
GRADE_CTS_STEP = mv $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/4_1_cts.odb && \
  $(FLOW_STAGE) clock_repeat $(FLOW_OPENROAD) flow/clock_repeat.tcl
endif
$(FLOW_BUILD)/keys/cts.key: $(CTS_SOURCE_ODB) FORCE
	$(call flow_key,$(CTS_SOURCE_ODB) $(FLOW_PLANNED) flow/scan_order.tcl flow/cts.tcl flow/corners.tcl $(GRADE_CTS_INPUTS))
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/keys/cts.key
	$(FLOW_STAGE) cts $(FLOW_OPENROAD) flow/cts.tcl
	$(GRADE_CTS_STEP)

# global route, judged before detailed routing starts
$(FLOW_BUILD)/keys/grt.key: $(FLOW_BUILD)/4_cts.odb FORCE
	$(call flow_key,$< $(FLOW_COMMON) flow/route.tcl flow/corners.tcl,threads=$(BACKEND_ROUTE_THREADS))
$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/keys/grt.key
	$(FLOW_STAGE) grt env ROUTE_STEP=global $(BACKEND_OPENROAD_ROUTE) flow/route.tcl

$(FLOW_BUILD)/keys/route.key: $(FLOW_BUILD)/5_1_grt.odb FORCE
	$(call flow_key,$< $(FLOW_COMMON) flow/route.tcl flow/corners.tcl,threads=$(BACKEND_ROUTE_THREADS))
$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/keys/route.key
	$(FLOW_STAGE) route env ROUTE_STEP=detail $(BACKEND_OPENROAD_ROUTE) flow/route.tcl

# fill, final database, DEF and GDS
$(FLOW_BUILD)/keys/final.key: $(FLOW_BUILD)/5_route.odb FORCE
	$(call flow_key,$< flow/common.tcl flow/finish.tcl)
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/keys/final.key
	$(FLOW_STAGE) final $(FLOW_OPENROAD) flow/finish.tcl
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.gds

# Views of the metal revision, each corner in a session of its own. The
# abstract comes from the base, and the netlist step checks that the
# revision's abstract is the same.
BACKEND_VIEWS_OPENROAD = env VIEWS_SOURCE=$(GRADE_FINAL).odb $(FLOW_OPENROAD)
$(FLOW_BUILD)/keys/views.key: $(GRADE_FINAL).odb $(FLOW_BUILD)/7_eco_final.odb FORCE
	$(call flow_key,$(GRADE_FINAL).odb $(filter-out $(GRADE_FINAL).odb,$(FLOW_BUILD)/7_eco_final.odb) $(FLOW_COMMON) $(MODE_SDC_shift) flow/views.tcl)
$(BACKEND_VIEWS)/aniso.lef: $(FLOW_BUILD)/keys/views.key
	$(FLOW_STAGE) views_abstract env VIEW=abstract $(BACKEND_VIEWS_OPENROAD) flow/views.tcl
	$(FLOW_STAGE) views_netlist env VIEW=netlist $(BACKEND_VIEWS_OPENROAD) flow/views.tcl
$(BACKEND_VIEWS)/aniso_%.lib: $(FLOW_BUILD)/keys/views.key
	$(FLOW_STAGE) views_$* env VIEW=$* $(BACKEND_VIEWS_OPENROAD) flow/views.tcl
$(BACKEND_VIEWS)/aniso.%.sdc: $(FLOW_BUILD)/keys/views.key
	$(FLOW_STAGE) views_$* env VIEW=$* $(BACKEND_VIEWS_OPENROAD) flow/views.tcl

# ECO rounds on the routed block, each timed on its own extraction, then
# fill and GDS. The stage's check times the result in both modes at SS, TT
# and FF on its extraction, and fails when a setup or hold miss remains;
# the databases stay for diagnosis. The 950 MHz grade releases this block,
# so its sign-off waits for the check. The 850 MHz grade releases the metal
# revision, whose own check in both modes gates it, so its metal stage
# starts from the base whatever the base's check finds.
$(FLOW_BUILD)/keys/eco.key: $(FLOW_BUILD)/6_final.odb FORCE
	$(call flow_key,$< $(FLOW_COMMON) flow/eco.sh flow/eco_status.sh flow/eco.tcl flow/access.tcl flow/corners.tcl flow/finish.tcl,threads=$(BACKEND_ROUTE_THREADS))
$(FLOW_BUILD)/7_eco_final.gds: $(FLOW_BUILD)/keys/eco.key
	env FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(GRADE_SDC) FLOW_THREADS=$(BACKEND_ROUTE_THREADS) PROBE_LANES=$(PROBE_LANES) flow/eco.sh
	$(FLOW_STAGE) eco_final env FINISH_SOURCE=$(FLOW_BUILD)/7_eco.odb FINISH_STEM=$(FLOW_BUILD)/7_eco_final \
	  $(FLOW_OPENROAD) flow/finish.tcl

$(FLOW_BUILD)/keys/eco_check.key: $(FLOW_BUILD)/7_eco_final.odb FORCE
	$(call flow_key,$(FLOW_BUILD)/7_eco.odb $(FLOW_BUILD)/7_eco.spef $(FLOW_COMMON) $(MODE_SDC_shift) flow/corners.tcl flow/eco_check.tcl)
$(FLOW_BUILD)/reports/eco_check.txt: $(FLOW_BUILD)/keys/eco_check.key
	@mkdir -p $(@D)
	rm -f $@
	$(FLOW_STAGE) eco_check_func $(call FLOW_OPENROAD_MODE,func) flow/eco_check.tcl & func=$$!; \
	  $(FLOW_STAGE) eco_check_shift $(call FLOW_OPENROAD_MODE,shift) flow/eco_check.tcl; shift=$$?; \
	  wait $$func; func=$$?; \
	  grep -h '^eco_check' $(FLOW_BUILD)/logs/eco_check_func.log $(FLOW_BUILD)/logs/eco_check_shift.log > $@.new; \
	  test $$func -eq 0 -a $$shift -eq 0 && mv $@.new $@

# Metal-only revision of the base's final database: the change list
# connects spare cells and reroutes only what changed. Then the
# revision's extraction, its GDS with the base's fill, and its timing in
# both modes at SS, TT and FF.
METAL_CHANGES := eco/metal_2.txt
$(FLOW_BUILD)/keys/metal.key: $(FLOW_BUILD)/7_eco_final.odb FORCE
	$(call flow_key,$< $(METAL_CHANGES) $(FLOW_COMMON) flow/corners.tcl flow/access.tcl flow/eco_metal.tcl flow/eco.tcl flow/eco_check.tcl flow/finish.tcl $(MODE_SDC_shift),threads=$(BACKEND_ROUTE_THREADS))
$(FLOW_BUILD)/8_metal_final.gds: $(FLOW_BUILD)/keys/metal.key
	$(FLOW_STAGE) metal env METAL_CHANGES=$(METAL_CHANGES) $(BACKEND_OPENROAD_ROUTE) flow/eco_metal.tcl
	$(FLOW_STAGE) metal_extract env ECO_STEP=extract ECO_SOURCE=$(FLOW_BUILD)/8_metal.odb \
	  ECO_SPEF=$(FLOW_BUILD)/8_metal.spef ECO_STATUS=$(FLOW_BUILD)/8_metal.status $(BACKEND_OPENROAD_ROUTE) flow/eco.tcl
	cat $(FLOW_BUILD)/8_metal.status
	$(FLOW_STAGE) metal_final env FINISH_SOURCE=$(FLOW_BUILD)/8_metal.odb FINISH_STEM=$(FLOW_BUILD)/8_metal_final FINISH_FILL=0 \
	  $(FLOW_OPENROAD) flow/finish.tcl
	$(FLOW_STAGE) metal_check_func env ECO_CHECK_SOURCE=$(FLOW_BUILD)/8_metal.odb ECO_CHECK_SPEF=$(FLOW_BUILD)/8_metal.spef \
	  $(call FLOW_OPENROAD_MODE,func) flow/eco_check.tcl & func=$$!; \
	  $(FLOW_STAGE) metal_check_shift env ECO_CHECK_SOURCE=$(FLOW_BUILD)/8_metal.odb ECO_CHECK_SPEF=$(FLOW_BUILD)/8_metal.spef \
	    $(call FLOW_OPENROAD_MODE,shift) flow/eco_check.tcl; shift=$$?; \
	  wait $$func; test $$? -eq 0 -a $$shift -eq 0
$(FLOW_BUILD)/8_metal_final.odb: $(FLOW_BUILD)/8_metal_final.gds

# spare cells of the base and of the metal revision, and the report's
# self-test on the base with one cluster taken out
$(FLOW_BUILD)/reports/spares_base.txt: $(FLOW_BUILD)/7_eco_final.odb scripts/spare_report.tcl
	env SPARE_ODB=$< openroad -no_splash -exit scripts/spare_report.tcl > $@.new; status=$$?; grep '^spare_report' $@.new; \
	  test $$status -eq 0 && mv $@.new $@
$(FLOW_BUILD)/reports/spares_metal.txt: $(FLOW_BUILD)/8_metal_final.odb scripts/spare_report.tcl
	env SPARE_ODB=$< openroad -no_splash -exit scripts/spare_report.tcl > $@.new; status=$$?; grep '^spare_report' $@.new; \
	  test $$status -eq 0 && mv $@.new $@
ifeq ($(GRADE),850)
spare-report: $(FLOW_BUILD)/reports/spares_base.txt $(FLOW_BUILD)/reports/spares_metal.txt
else
spare-report: $(FLOW_BUILD)/reports/spares_base.txt
endif
	tests/run_spare_report.sh $(FLOW_BUILD)/7_eco_final.odb

# All-layer ECO round on a copy of the routed base with the setup target
# raised by 30 ps, so that it changes cells: the router must finish at its
# first attempt.
eco-round-test: $(FLOW_BUILD)/6_final.odb
	ECO_ROUND_BASE=$(FLOW_BUILD)/6_final.odb ECO_ROUND_WORK=$(GRADE_BUILD)/eco_round FLOW_SDC=$(GRADE_SDC) \
	  FLOW_THREADS=$(BACKEND_ROUTE_THREADS) tests/run_eco_round.sh

.PHONY: cts grt route final views eco metal spare-report eco-round-test signoff-full signoff-release
cts: $(FLOW_BUILD)/4_cts.odb
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_route.odb
final: $(FLOW_BUILD)/6_final.gds
views: $(BACKEND_VIEWS)/aniso.lef $(BACKEND_VIEWS)/aniso.func.sdc $(BACKEND_VIEWS)/aniso.shift.sdc \
  $(BACKEND_VIEWS)/aniso_ss.lib $(BACKEND_VIEWS)/aniso_ff.lib
eco: $(FLOW_BUILD)/7_eco_final.gds $(FLOW_BUILD)/reports/eco_check.txt
metal: $(FLOW_BUILD)/8_metal_final.gds
$(FLOW_BUILD)/7_eco_final.odb: $(FLOW_BUILD)/7_eco_final.gds
# Full sign-off on the database after the ECO round, which
# signoff/aniso.toml names, and on the views that [[rebuilt]] compares with
# the committed ones in views/. Give SIGNOFF_FLAGS=--record to renew
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
BACKEND_REBUILT := $(addprefix $(BACKEND_VIEWS)/,aniso.lef aniso_ss.lib aniso_ff.lib)
signoff-full: $(GRADE_FINAL).gds $(FLOW_BUILD)/7_eco_final.gds $(FLOW_BUILD)/synth/aniso.v $(BACKEND_REBUILT) $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(GRADE_BUILD)/signoff/full

# The release bars on a finished build: nothing may be open. Run it after a
# whole 'make signoff' from an empty build.
signoff-release: $(GRADE_FINAL).gds $(FLOW_BUILD)/7_eco_final.gds $(FLOW_BUILD)/synth/aniso.v $(BACKEND_REBUILT) $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j 8 --release --out $(GRADE_BUILD)/signoff/release

# picture of the routed block
$(FLOW_BUILD)/routed.png: $(GRADE_FINAL).odb flow/image.tcl
	$(FLOW_STAGE) image_routed env QT_QPA_PLATFORM=offscreen IMAGE_SOURCE=$(GRADE_FINAL).odb \
	  IMAGE_FILE=$(FLOW_BUILD)/routed.png $(FLOW_OPENROAD) flow/image.tcl
