SHIFT_SDC ?= constraints/mcp_shift.sdc
VIEWS := $(BUILD)/views

.PHONY: cts grt route finish views eco

cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/6_grt.odb
route: $(BUILD)/6_route.odb
finish: $(BUILD)/final.gds
views: $(VIEWS)/mcp.lef $(VIEWS)/mcp_SS.lib $(VIEWS)/mcp_FF.lib
eco: $(BUILD)/7_eco.odb

# CONTENT STAMPS
$(STAMPS)/cts.sha256: $(BUILD)/4_place.odb $(FUNC_SDC) flow/mcp/clock.tcl $(FLOW_SETUP) FORCE
	$(stage_stamp)

$(STAMPS)/grt.sha256: $(BUILD)/5_cts.odb $(FUNC_SDC) flow/mcp/grt.tcl $(FLOW_SETUP) FORCE
	$(stage_stamp)

# ROUTE_END_ITERATION, when set, bounds the router's iterations; the stamp holds its value.
# (A target-specific setting would pass down to every stage before it, so it is named by stamp.)
settings_route.sha256 = $(if $(ROUTE_END_ITERATION),ROUTE_END_ITERATION=$(ROUTE_END_ITERATION))
$(STAMPS)/route.sha256: $(BUILD)/6_grt.odb $(FUNC_SDC) flow/mcp/route.tcl $(FLOW_SETUP) FORCE
	$(stage_stamp)

$(STAMPS)/finish.sha256: $(BUILD)/6_route.odb flow/mcp/finish.tcl $(FLOW_SETUP) FORCE
	$(stage_stamp)

$(STAMPS)/views.sha256: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.v $(FUNC_SDC) $(SHIFT_SDC) flow/mcp/views.tcl $(FLOW_SETUP) FORCE
	$(stage_stamp)

# The ECO reads the parasitics that signoff extracted from final.odb, so it runs after a
# signoff run and again whenever those change. signoff writes them to parasitics/CORNER.spef
# in its run folder.
SIGNOFF_RUN ?= $(SIGNOFF_OUT)/mcp
ECO_SPEF ?= $(SIGNOFF_RUN)/parasitics
$(STAMPS)/eco.sha256: $(BUILD)/final.odb $(ECO_SPEF)/SS.spef $(ECO_SPEF)/FF.spef $(FUNC_SDC) \
		flow/mcp/eco.tcl $(FLOW_SETUP) FORCE
	$(stage_stamp)

$(ECO_SPEF)/%.spef:
	@echo "$@ is missing: run signoff on $(BUILD)/final.odb first"; exit 1

# STAGES
$(BUILD)/5_cts.odb: $(STAMPS)/cts.sha256
	$(call run_stage,flow/mcp/clock.tcl,5_cts)

# Global routing stops at 6_grt_overflow.odb, and fails, when it leaves overflow.
$(BUILD)/6_grt.odb: $(STAMPS)/grt.sha256
	$(call run_stage,flow/mcp/grt.tcl,6_grt)

$(BUILD)/6_route.odb: export ROUTE_END_ITERATION := $(ROUTE_END_ITERATION)
# glibc gives each router thread an arena of its own. With four arenas the router peaked at 20 GB
# in pass_3565eff, against 43.7 GB in clean_97a5b5f without the limit; that run also had twice
# the faults, so the two effects are not separated.
$(BUILD)/6_route.odb: export MALLOC_ARENA_MAX := 4
$(BUILD)/6_route.odb: $(STAMPS)/route.sha256
	$(call run_stage,flow/mcp/route.tcl,6_route)

$(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.v &: $(STAMPS)/finish.sha256
	$(call run_stage,flow/mcp/finish.tcl,final)

$(BUILD)/7_eco.odb: export ECO_SPEF := $(ECO_SPEF)
$(BUILD)/7_eco.odb: $(STAMPS)/eco.sha256
	$(call run_stage,flow/mcp/eco.tcl,7_eco)

# HAND-OFF VIEWS
# One session a view. The abstract session also writes the GDS, both netlists and the SPEF,
# which the timing models read. Each corner's session writes its Liberty and the chip owner's
# constraints of both modes.
$(VIEWS)/mcp.lef: export VIEW := abstract
$(VIEWS)/mcp.lef: $(STAMPS)/views.sha256
	$(call run_stage,flow/mcp/views.tcl,views_abstract)

$(VIEWS)/mcp_SS.lib: export VIEW := SS
$(VIEWS)/mcp_SS.lib: export SHIFT_SDC := $(SHIFT_SDC)
$(VIEWS)/mcp_SS.lib: $(VIEWS)/mcp.lef
	$(call run_stage,flow/mcp/views.tcl,views_SS)

$(VIEWS)/mcp_FF.lib: export VIEW := FF
$(VIEWS)/mcp_FF.lib: export SHIFT_SDC := $(SHIFT_SDC)
$(VIEWS)/mcp_FF.lib: $(VIEWS)/mcp_SS.lib
	$(call run_stage,flow/mcp/views.tcl,views_FF)

# VIEW CHECKS
# The Liberty models against STA on the final database at the same corner, and the
# abstract's pins against the placed database and the pin sides. VIEWS_PARASITICS names
# signoff's parasitics folder; without it the views' own SPEF is read.
VIEWS_PARASITICS ?=
.PHONY: check-views check-views-bad

$(BUILD)/reports/floorplan_final.json: export DB := $(BUILD)/final.odb
$(BUILD)/reports/floorplan_final.json: export REPORT := $(BUILD)/reports/floorplan_final.json
$(BUILD)/reports/floorplan_final.json: $(STAMPS)/views.sha256 scripts/floorplan_report.tcl
	$(call run_stage,scripts/floorplan_report.tcl,floorplan_final)

check-views: $(VIEWS)/mcp_FF.lib $(BUILD)/reports/floorplan_final.json
	$(PYTHON) scripts/check_views_abstract.py $(VIEWS)/mcp.lef $(BUILD)/reports/floorplan_final.json
	$(PYTHON) scripts/check_views_liberty.py $(VIEWS) --database $(BUILD)/final.odb \
		$(if $(VIEWS_PARASITICS),--parasitics $(VIEWS_PARASITICS)) --work $(BUILD)/checks/views_liberty

check-views-bad:
	$(call expect_failure,views_liberty_bad,$(PYTHON) scripts/check_views_liberty.py tests/cases/views_liberty_bad \
		--measured tests/cases/views_liberty_bad --corners SS --work $(CHECKS)/views_liberty_bad,SS div_sync rise setup: model)
	$(call expect_failure,views_abstract_bad,$(PYTHON) scripts/check_views_abstract.py tests/cases/views_abstract_bad/mcp.lef \
		tests/cases/views_abstract_bad/floorplan.json,mgmt_out_valid on the west edge, expected east)
