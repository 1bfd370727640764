SHIFT_SDC ?= constraints/mcp_shift.sdc
VIEWS := $(BUILD)/views
MODELS := $(BUILD)/models
MODEL_SCRIPTS := scripts/views_liberty_sta.tcl scripts/views_liberty_derate.py scripts/check_views_liberty.py

.PHONY: cts grt balance route skew finish views eco

cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/6_grt.odb
balance: $(BUILD)/6_balance.odb
route: $(BUILD)/6_route.odb
finish: $(BUILD)/final.gds
views: $(VIEWS)/mcp.lef $(VIEWS)/mcp_SS.lib $(VIEWS)/mcp_FF.lib $(BUILD)/reports/floorplan_final.json
skew: $(BUILD)/6_skew.odb
eco: $(BUILD)/6_eco.odb

# CONTENT STAMPS
$(STAMPS)/cts.sha256: $(BUILD)/4_place.odb $(FUNC_SDC) flow/mcp/clock.tcl $(FLOW_SETUP) FORCE
	$(stage_stamp)

$(STAMPS)/grt.sha256: $(BUILD)/5_cts.odb $(FUNC_SDC) $(SHIFT_SDC) flow/mcp/grt.tcl flow/mcp/hold.tcl $(FLOW_SETUP) FORCE
	$(stage_stamp)

# ROUTE_END_ITERATION, when set, bounds the router's iterations; the stamp holds its value.
# (A target-specific setting would pass down to every stage before it, so it is named by stamp.)
settings_route.sha256 = $(if $(ROUTE_END_ITERATION),ROUTE_END_ITERATION=$(ROUTE_END_ITERATION))
$(STAMPS)/balance.sha256: $(BUILD)/6_grt.odb $(BUILD)/6_grt.spef $(FUNC_SDC) flow/mcp/balance.tcl $(FLOW_SETUP) FORCE
	$(stage_stamp)

$(STAMPS)/route.sha256: $(BUILD)/6_balance.odb $(FUNC_SDC) flow/mcp/route.tcl $(FLOW_SETUP) FORCE
	$(stage_stamp)

$(STAMPS)/finish.sha256: $(BUILD)/6_eco.odb flow/mcp/finish.tcl $(FLOW_SETUP) FORCE
	$(stage_stamp)

$(STAMPS)/views.sha256: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.v $(FUNC_SDC) $(SHIFT_SDC) flow/mcp/views.tcl \
		$(MODEL_SCRIPTS) $(FLOW_SETUP) FORCE
	$(stage_stamp)

# The skew stage balances the clock trees on the routed database by threshold voltage
# (flow/mcp/skew.tcl), and the ECO then repairs the last hold misses (flow/mcp/eco.tcl). Neither
# changes a wire, so both read the parasitics that the route stage extracted.
$(STAMPS)/skew.sha256: $(BUILD)/6_route.odb $(BUILD)/6_route.spef $(FUNC_SDC) flow/mcp/skew.tcl $(FLOW_SETUP) FORCE
	$(stage_stamp)

$(STAMPS)/eco.sha256: $(BUILD)/6_skew.odb $(BUILD)/6_route.spef $(FUNC_SDC) $(SHIFT_SDC) flow/mcp/eco.tcl \
		$(FLOW_SETUP) FORCE
	$(stage_stamp)

# STAGES
$(BUILD)/5_cts.odb: $(STAMPS)/cts.sha256
	$(call run_stage,flow/mcp/clock.tcl,5_cts)

# Global routing stops at 6_grt_overflow.odb, and fails, when it leaves overflow. Three hold
# sessions follow (flow/mcp/hold.tcl): shift mode, then the functional mode at FF, then at SS.
$(BUILD)/6_grt.odb $(BUILD)/6_grt.spef: export SHIFT_SDC := $(SHIFT_SDC)
$(BUILD)/6_grt.odb $(BUILD)/6_grt.spef &: $(STAMPS)/grt.sha256
	$(call run_stage,flow/mcp/grt.tcl,6_grt)
	$(call run_stage,flow/mcp/hold.tcl,6_grt_shift,HOLD_PASS=shift)
	$(call run_stage,flow/mcp/hold.tcl,6_grt_ff,HOLD_PASS=ff)
	$(call run_stage,flow/mcp/hold.tcl,6_grt_ss,HOLD_PASS=ss)

# The clock trees are balanced on the global routes' parasitics in a session of their own
# (flow/mcp/balance.tcl), which changes no cell's place.
$(BUILD)/6_balance.odb: $(STAMPS)/balance.sha256
	$(call run_stage,flow/mcp/balance.tcl,6_balance)

$(BUILD)/6_route.odb: export ROUTE_END_ITERATION := $(ROUTE_END_ITERATION)
# glibc gives each router thread an arena of its own. With four arenas the router peaked at 20 GB
# in pass_3565eff, against 43.7 GB in clean_97a5b5f without the limit; that run also had twice
# the faults, so the two effects are not separated.
$(BUILD)/6_route.odb: export MALLOC_ARENA_MAX := 4
$(BUILD)/6_route.odb $(BUILD)/6_route.spef &: $(STAMPS)/route.sha256
	$(call run_stage,flow/mcp/route.tcl,6_route)

$(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.v &: $(STAMPS)/finish.sha256
	$(call run_stage,flow/mcp/finish.tcl,final)

# Four sessions, one corner each (flow/mcp/skew.tcl): SS trim, FF trim, SS trim, FF report.
$(BUILD)/6_skew.odb: $(STAMPS)/skew.sha256
	$(call run_stage,flow/mcp/skew.tcl,6_skew_ss,SKEW_PASS=ss)
	$(call run_stage,flow/mcp/skew.tcl,6_skew_ff,SKEW_PASS=ff)
	$(call run_stage,flow/mcp/skew.tcl,6_skew,SKEW_PASS=final)
	$(call run_stage,flow/mcp/skew.tcl,6_skew_report,SKEW_PASS=report)

# Four sessions (flow/mcp/eco.tcl): the FF misses' candidate cells, SS, FF, shift mode.
$(BUILD)/6_eco.odb: export SHIFT_SDC := $(SHIFT_SDC)
$(BUILD)/6_eco.odb: $(STAMPS)/eco.sha256
	$(call run_stage,flow/mcp/eco.tcl,6_eco_list,ECO_PASS=list)
	$(call run_stage,flow/mcp/eco.tcl,6_eco_ss,ECO_PASS=ss)
	$(call run_stage,flow/mcp/eco.tcl,6_eco,ECO_PASS=ff)
	$(call run_stage,flow/mcp/eco.tcl,6_eco_shift,ECO_PASS=shift)

# HAND-OFF VIEWS
# One session a view. The abstract session also writes the GDS, both netlists and the SPEF,
# which the timing models read. Each corner's session writes its nominal model and the chip
# owner's constraints of both modes.
$(VIEWS)/mcp.lef: export VIEW := abstract
$(VIEWS)/mcp.lef: $(STAMPS)/views.sha256
	$(call run_stage,flow/mcp/views.tcl,views_abstract)

# The model writer leaves the derates out. Every arc of the nominal model is timed again with and
# without them, as the writer takes it, and the difference goes into the hand-off model.
# $(call derate_model,CORNER)
define derate_model
	@echo "openroad scripts/views_liberty_sta.tcl > $(BUILD)/logs/views_$(1)_derates.log"
	@DB=$(BUILD)/final.odb CORNER=$(1) SPEF=$(VIEWS)/mcp_$(1).spef FUNC_SDC=$(FUNC_SDC) THREADS=$(FLOW_THREADS) \
		REPORT=$(MODELS)/mcp_$(1)_derated.txt NOMINAL_REPORT=$(MODELS)/mcp_$(1)_nominal.txt \
		$(OPENROAD) -no_init -no_splash -exit scripts/views_liberty_sta.tcl > $(BUILD)/logs/views_$(1)_derates.log 2>&1 \
		|| { tail -n 30 $(BUILD)/logs/views_$(1)_derates.log; exit 1; }
	$(PYTHON) scripts/views_liberty_derate.py $(MODELS)/mcp_$(1)_nominal.lib $(MODELS)/mcp_$(1)_derated.txt \
		$(MODELS)/mcp_$(1)_nominal.txt $(VIEWS)/mcp_$(1).lib --corner $(1)
endef

$(VIEWS)/mcp_SS.lib: export VIEW := SS
$(VIEWS)/mcp_SS.lib: export SHIFT_SDC := $(SHIFT_SDC)
$(VIEWS)/mcp_SS.lib: $(VIEWS)/mcp.lef
	$(call run_stage,flow/mcp/views.tcl,views_SS)
	$(call derate_model,SS)

$(VIEWS)/mcp_FF.lib: export VIEW := FF
$(VIEWS)/mcp_FF.lib: export SHIFT_SDC := $(SHIFT_SDC)
$(VIEWS)/mcp_FF.lib: $(VIEWS)/mcp_SS.lib
	$(call run_stage,flow/mcp/views.tcl,views_FF)
	$(call derate_model,FF)

# handoff/ keeps the committed abstract and timing models, which signoff compares with the ones
# just built. A change of the final database needs a new copy.
.PHONY: handoff
handoff: $(VIEWS)/mcp.lef $(VIEWS)/mcp_SS.lib $(VIEWS)/mcp_FF.lib
	@mkdir -p handoff
	cp $^ handoff/

# VIEW CHECKS
# The Liberty models against STA on the final database at the same corner, and the
# abstract's pins against the placed database and the pin sides. VIEWS_PARASITICS names
# signoff's parasitics folder; without it the views' own SPEF is read. The pin report of the
# final database is made with the views, so that make signoff finds it.
VIEWS_PARASITICS ?=
.PHONY: check-views

$(BUILD)/reports/floorplan_final.json: export DB := $(BUILD)/final.odb
$(BUILD)/reports/floorplan_final.json: export REPORT := $(BUILD)/reports/floorplan_final.json
$(BUILD)/reports/floorplan_final.json: $(STAMPS)/views.sha256 scripts/floorplan_report.tcl
	$(call run_stage,scripts/floorplan_report.tcl,floorplan_final)

# make signoff runs the same commands on the final results, without the prerequisites
RUN_VIEWS_ABSTRACT = $(PYTHON) scripts/check_views_abstract.py $(VIEWS)/mcp.lef $(BUILD)/reports/floorplan_final.json
RUN_VIEWS_LIBERTY = $(PYTHON) scripts/check_views_liberty.py $(VIEWS) --database $(BUILD)/final.odb \
	$(if $(VIEWS_PARASITICS),--parasitics $(VIEWS_PARASITICS)) --threads $(FLOW_THREADS) --work $(CHECKS)/views_liberty

check-views: $(VIEWS)/mcp_FF.lib $(BUILD)/reports/floorplan_final.json
	$(RUN_VIEWS_ABSTRACT)
	$(RUN_VIEWS_LIBERTY)
