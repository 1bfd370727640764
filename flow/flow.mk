BUILD ?= build/mcp
ENGINES ?= 2
NETLIST ?= $(BUILD)/synth/mcp.v
FUNC_SDC ?= constraints/mcp_func.sdc
FLOW_THREADS ?= 8
OPENROAD ?= openroad
PYTHON ?= python3

# The stages up to placement read no back-end setting, so a change to the clock tree, routing
# or fill settings does not place the block again.
FRONT_SETUP := flow/mcp/setup.tcl $(filter-out flow/lib/backend.tcl,$(sort $(wildcard flow/lib/*.tcl)))
FLOW_SETUP := $(FRONT_SETUP) flow/lib/backend.tcl flow/mcp/backend_setup.tcl
STAMPS := $(BUILD)/stamps
FLOW_ENV := BUILD=$(BUILD) ENGINES=$(ENGINES) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) THREADS=$(FLOW_THREADS)

.PHONY: floorplan pdn global place check-floorplan check-floorplan-bad FORCE

floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global: $(BUILD)/4_global.odb
place: $(BUILD)/4_place.odb

# CONTENT STAMPS
# A stage runs again only when the content of one of its inputs changes. Each stamp holds the
# hashes of the stage's inputs and is rewritten only when they differ, so its date moves with
# the content and not with the files' dates. A stage's own settings, if any, are in
# settings_STAMPFILE and go into its stamp.
define stage_stamp
	@mkdir -p $(@D)
	@set -e; { sha256sum $(filter-out FORCE,$^); echo "ENGINES=$(ENGINES)"; \
		$(if $(settings_$(@F)),echo "$(settings_$(@F))";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run_stage,SCRIPT,LOG[,VARIABLES])
define run_stage
	@mkdir -p $(BUILD)/logs
	@echo "openroad $(1) > $(BUILD)/logs/$(2).log"
	@$(FLOW_ENV) $(3) $(OPENROAD) -no_init -no_splash -exit $(1) > $(BUILD)/logs/$(2).log 2>&1 \
		|| { tail -n 30 $(BUILD)/logs/$(2).log; exit 1; }
endef

$(STAMPS)/floorplan.sha256: $(NETLIST) flow/mcp/floorplan.tcl $(FRONT_SETUP) FORCE
	$(stage_stamp)

$(STAMPS)/pdn.sha256: $(BUILD)/2_floorplan.odb flow/mcp/pdn.tcl $(FRONT_SETUP) FORCE
	$(stage_stamp)

$(STAMPS)/global.sha256: $(BUILD)/3_pdn.odb $(FUNC_SDC) flow/mcp/place_global.tcl $(FRONT_SETUP) FORCE
	$(stage_stamp)

$(STAMPS)/place.sha256: $(BUILD)/4_global.odb $(FUNC_SDC) flow/mcp/place.tcl $(FRONT_SETUP) FORCE
	$(stage_stamp)

$(STAMPS)/floorplan_report.sha256: $(BUILD)/4_global.odb scripts/floorplan_report.tcl $(FLOW_SETUP) FORCE
	$(stage_stamp)

# STAGES
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call run_stage,flow/mcp/floorplan.tcl,2_floorplan)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha256
	$(call run_stage,flow/mcp/pdn.tcl,3_pdn)

$(BUILD)/4_global.odb: $(STAMPS)/global.sha256
	$(call run_stage,flow/mcp/place_global.tcl,4_global)

# The stage holds its legalized result to the floorplan and scan rules, so that make signoff
# checks them on the final placement too. A database that breaks one is moved to
# 4_place_rejected.odb, because make would otherwise take it up again as up to date.
$(BUILD)/4_place.odb: $(STAMPS)/place.sha256
	$(call run_stage,flow/mcp/place.tcl,4_place)
	$(call run_stage,scripts/floorplan_report.tcl,floorplan_place,DB=$@ REPORT=$(BUILD)/reports/floorplan_place.json)
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/reports/floorplan_place.json \
		|| { mv $@ $(BUILD)/4_place_rejected.odb; exit 1; }

# FLOORPLAN AND SCAN RULES
# CI holds the globally placed database to the rules. Its cells are not legalized, so cells
# inside macro halos are counted only on 4_place.odb, in the placement stage above.
$(BUILD)/reports/floorplan.json: export DB := $(BUILD)/4_global.odb
$(BUILD)/reports/floorplan.json: export REPORT := $(BUILD)/reports/floorplan.json
$(BUILD)/reports/floorplan.json: $(STAMPS)/floorplan_report.sha256
	$(call run_stage,scripts/floorplan_report.tcl,floorplan_report)

check-floorplan: $(BUILD)/reports/floorplan.json
	$(PYTHON) scripts/check_floorplan.py --global-placement $<

# The checker must reject the faulty report in tests/cases, with and without legalization:
# this target passes only when it does.
check-floorplan-bad:
	@for option in "" --global-placement; do \
		if $(PYTHON) scripts/check_floorplan.py $$option tests/cases/floorplan_bad.json; then \
			echo "check_floorplan.py$${option:+ $$option} accepted a faulty floorplan"; exit 1; \
		else \
			echo "check_floorplan.py$${option:+ $$option} rejected the faulty floorplan, as it must"; \
		fi; \
	done

FORCE:
