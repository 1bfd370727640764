ENGINES ?= 2
THREADS ?= 4
BUILD ?= build/mcp
VT ?= LVT

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

export TMPDIR := /tmp

.PHONY: synth FORCE
synth: $(BUILD)/synth/mcp.v

# CONTENT STAMPS
# A stage runs again when the content of its inputs or its settings changes, not their dates.
# $(call content_stamp,STAMP,FILES,SETTINGS) rewrites STAMP only when the hashes differ, so make
# sees a new date on it only then. Stages list their stamp as the only prerequisite.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# SYNTHESIS
# The RTL list is the design's own, without the macro models, which stay black boxes here.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/macros/")))' 2>/dev/null)
SYNTH_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*) \
             $(wildcard $(PLATFORM_DIR)/lib/NLDM/fake*.lib)

$(BUILD)/synth/inputs.sha256: FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call content_stamp,$@,design.json $(RTL_FILES) flow/synth.tcl $(SYNTH_LIBS),ENGINES=$(ENGINES) VT=$(VT) $(shell yosys -V))

$(BUILD)/synth/mcp.v: $(BUILD)/synth/inputs.sha256
	ENGINES=$(ENGINES) THREADS=$(THREADS) VT="$(VT)" BUILD=$(BUILD) RTL_FILES="$(RTL_FILES)" \
	    yosys -c flow/synth.tcl -l $(BUILD)/synth/synth.log > /dev/null || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -m1 -E " cells$$" $(BUILD)/synth/cells.rpt

-include flow/flow.mk

# MODEL CHECKING (outside CI)
-include murphi/model.mk

# FUNCTION AND CONSTRAINT CHECKS
# Each signoff run gets its own folder, because a run empties the folder it writes to.
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff
FUNCTION_CHECKS ?= lock,design,bench,mutants
SIGNOFF_JOBS ?= 4

.PHONY: function early test

function:
	$(SIGNOFF) run signoff/mcp.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

early: $(BUILD)/4_global.odb
	$(SIGNOFF) run signoff/mcp.toml --early $(BUILD)/4_global.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

# The landing test: the function checks, the flow through global placement with the scan chains
# and port buffers (4_global.odb), the early constraint run on that database, the floorplan and
# scan rules with their failing case, and code coverage. The function checks, coverage and the
# flow share nothing, so CI runs them side by side (make -j) with their cores split between them:
# FLOW_THREADS for the flow and SIGNOFF_JOBS for each signoff run.
# The cells of 4_global.odb are not legalized, so the rule that no cell stands inside a macro
# halo is left to the final placement. The placement stage holds 4_place.odb to every rule,
# that one included, and only make signoff runs that stage.
test: function early check-floorplan check-floorplan-bad coverage

-include flow/backend.mk

-include scripts/checks.mk

# SIGN-OFF
# Every step runs even when one before it failed, so that one run shows every miss. The
# summary then sets the exit status. The failing cases take the final netlist as it stands
# (-o), so that a flow that stopped is not started again. The thread counts are fixed, since
# placement and routing repeat exactly only at one count.
# The router runs to its stock limit: in pass_3565eff it reached 0 faults after seven iterations in
# 40 minutes at 12 threads, with a peak of 20 GB (runs/pass_3565eff.rst).
SIGNOFF_RUN ?= $(SIGNOFF_OUT)/mcp
# SIGNOFF_RECORD=--record makes the run write its figures to runs/signoff.csv, which later runs
# compare against; the record check of that run itself has nothing to compare.
SIGNOFF_RECORD ?=
.PHONY: signoff
signoff: THREADS = 12
signoff: FLOW_THREADS = 12
signoff: CHECKS = $(SIGNOFF_OUT)/checks
signoff: SCAN_NETLIST = $(BUILD)/final.v
signoff: FOUR_STATE_NETLIST = $(BUILD)/final.v
signoff: CELL_MIX_DB = $(BUILD)/final.odb
signoff: CLOCK_TREE_DB = $(BUILD)/final.odb
signoff: CLOCK_PAIRS_DB = $(BUILD)/final.odb
signoff: CHECK_PARASITICS = $(SIGNOFF_RUN)/parasitics
signoff:
	@rm -rf $(SIGNOFF_STEPS) $(SIGNOFF_OUT)/summary.txt
	@$(call signoff_step,flow,$(MAKE) --no-print-directory views THREADS=$(THREADS) FLOW_THREADS=$(FLOW_THREADS))
	@$(call signoff_step,signoff,$(SIGNOFF) run signoff/mcp.toml $(SIGNOFF_RECORD) -j $(THREADS) -D build=$(BUILD) --out $(SIGNOFF_RUN))
	@$(call signoff_step,four_state,$(RUN_FOUR_STATE))
	@$(call signoff_step,four_state_netlist,$(RUN_FOUR_STATE_NETLIST))
	@$(call signoff_step,scan_shift,$(RUN_SCAN_SHIFT))
	@$(call signoff_step,clock_tree,$(RUN_CLOCK_TREE))
	@$(call signoff_step,clock_pairs,$(RUN_CLOCK_PAIRS))
	@$(call signoff_step,clock_drift,$(RUN_CLOCK_DRIFT))
	@$(call signoff_step,cell_mix,$(RUN_CELL_MIX))
	@$(call signoff_step,views_abstract,$(RUN_VIEWS_ABSTRACT))
	@$(call signoff_step,views_liberty,$(RUN_VIEWS_LIBERTY))
	@$(call signoff_step,failing_cases,$(MAKE) --no-print-directory -k checks-bad -o $(BUILD)/final.v \
		CHECKS=$(CHECKS)/failing_cases FOUR_STATE_FAULT_NETLIST=$(BUILD)/final.v)
	$(PYTHON) scripts/signoff_summary.py $(SIGNOFF_STEPS) $(SIGNOFF_OUT)/summary.txt \
		flow signoff four_state four_state_netlist scan_shift clock_tree clock_pairs clock_drift cell_mix views_abstract \
		views_liberty \
		failing_cases

# LAYOUT PICTURE
# doc/mcp_place.png is drawn from the placed database by these two scripts.
.PHONY: picture
picture: $(BUILD)/4_place.odb
	PICTURE_DB=$(BUILD)/4_place.odb PICTURE_DATA=$(BUILD)/reports/picture.txt \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/logs/picture.log 2>&1
	$(PYTHON) scripts/layout_picture.py $(BUILD)/reports/picture.txt doc/mcp_place.png

# doc/mcp_final.png is the final database drawn the same way, with the clock trunks.
.PHONY: picture-final
picture-final: $(BUILD)/final.odb
	PICTURE_DB=$(BUILD)/final.odb PICTURE_DATA=$(BUILD)/reports/picture_final.txt \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/logs/picture_final.log 2>&1
	$(PYTHON) scripts/layout_picture.py $(BUILD)/reports/picture_final.txt doc/mcp_final.png

-include scripts/coverage.mk
