# Aniso hand-off views as the top owner takes them

ACCEPT_VIEW_FILES := $(addprefix $(BACKEND_VIEWS)/,aniso.lef aniso.func.sdc aniso.shift.sdc aniso_ss.lib aniso_ff.lib)

# The self-test spoils one view of each kind once and shows that its check
# fails.
.PHONY: accept-views
accept-views: $(ACCEPT_VIEW_FILES) $(FLOW_BUILD)/8_metal_final.gds
	env ACCEPT_DEF=$(FLOW_BUILD)/8_metal_final.def ACCEPT_WORK=$(FLOW_BUILD)/accept \
	  scripts/accept_views.sh --self-test $(BACKEND_VIEWS)
