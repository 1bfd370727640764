BUILD ?= build/mcp
ENGINES ?= 2
PYTHON ?= python3
CHECKS ?= build/checks
SCAN_NETLIST ?= $(BUILD)/4_place.v
FOUR_STATE_NETLIST ?= $(BUILD)/4_place.v
FOUR_STATE_FAULT_NETLIST ?= $(FOUR_STATE_NETLIST)
CELL_MIX_DB ?= $(BUILD)/4_place.odb
CLOCK_TREE_DB ?= $(BUILD)/5_cts.odb
CLOCK_PAIRS_DB ?= $(BUILD)/final.odb
# signoff's parasitics folder (SS.spef and FF.spef). Without it the checks extract the
# parasitics from the routing or estimate them from placement.
CHECK_PARASITICS ?=
CHECK_JOBS ?= 3

PARASITICS_OPTION = $(if $(CHECK_PARASITICS),--parasitics $(CHECK_PARASITICS))

.PHONY: checks checks-bad \
	check-four-state check-four-state-bad check-four-state-netlist check-four-state-netlist-bad \
	check-scan-shift check-scan-shift-bad check-clock-tree check-clock-tree-bad \
	check-clock-pairs check-clock-pairs-bad check-cell-mix check-cell-mix-bad check-views-bad

checks: check-four-state check-four-state-netlist check-scan-shift check-clock-tree check-clock-pairs check-cell-mix
checks-bad: check-four-state-bad check-four-state-netlist-bad check-scan-shift-bad check-clock-tree-bad \
	check-clock-pairs-bad check-cell-mix-bad check-views-bad check-clock-drift-bad

# CHECK COMMANDS
# make signoff runs the same commands on the final results, without the prerequisites.
RUN_FOUR_STATE = ENGINES=$(ENGINES) $(PYTHON) scripts/four_state.py --work $(CHECKS)/four_state
RUN_FOUR_STATE_NETLIST = $(PYTHON) scripts/four_state.py --netlist $(FOUR_STATE_NETLIST) \
	--work $(CHECKS)/four_state_netlist
RUN_SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --work $(CHECKS)/scan_shift
RUN_CLOCK_TREE = $(PYTHON) scripts/check_clock_tree.py $(CLOCK_TREE_DB) $(PARASITICS_OPTION) --work $(CHECKS)/clock_tree
RUN_CLOCK_PAIRS = $(PYTHON) scripts/check_clock_pairs.py $(CLOCK_PAIRS_DB) $(PARASITICS_OPTION) --jobs $(CHECK_JOBS) \
	--work $(CHECKS)/clock_pairs
RUN_CLOCK_DRIFT = $(PYTHON) scripts/clock_drift.py $(BUILD)/reports --out $(CHECKS)/clock_drift.txt
RUN_CELL_MIX = $(PYTHON) scripts/check_cell_mix.py $(CELL_MIX_DB) --report $(CHECKS)/cell_mix/cell_mix.txt

# FAILING CASES
# A -bad target passes only when its check rejects the faulty input with exit status 1 (a
# failure of the design, not a check that could not run) and names the broken rule.
# $(call expect_failure,NAME,COMMAND,PATTERN)
define expect_failure
	@mkdir -p $(CHECKS)
	@$(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; cat $(CHECKS)/$(1).log; \
	if [ $$status -ne 1 ]; then echo "$(1): exit status $$status, expected 1"; exit 1; fi; \
	if ! grep -q -E '$(3)' $(CHECKS)/$(1).log; then echo "$(1): no line matches '$(3)'"; exit 1; fi; \
	echo "$(1): the check rejected its faulty input, as it must"
endef

# FOUR-STATE RUN
check-four-state:
	$(RUN_FOUR_STATE)

check-four-state-bad:
	$(call expect_failure,four_state_bad,ENGINES=$(ENGINES) $(PYTHON) scripts/four_state.py --patch tests/cases/four_state_bad.patch \
		--work $(CHECKS)/four_state_bad,mgmt_in_ready unknown)

check-four-state-netlist: $(FOUR_STATE_NETLIST)
	$(RUN_FOUR_STATE_NETLIST)

# The faulty netlist is a copy whose rst_n port drives nothing, so that no register is reset.
check-four-state-netlist-bad: $(FOUR_STATE_FAULT_NETLIST)
	@mkdir -p $(CHECKS)
	sed 's/(rst_n)/(rst_n_cut)/' $(FOUR_STATE_FAULT_NETLIST) > $(CHECKS)/four_state_no_reset.v
	@grep -q '(rst_n_cut)' $(CHECKS)/four_state_no_reset.v || { echo "no rst_n connection to cut"; exit 1; }
	$(call expect_failure,four_state_netlist_bad,$(PYTHON) scripts/four_state.py --netlist $(CHECKS)/four_state_no_reset.v \
		--work $(CHECKS)/four_state_netlist_bad,mgmt_in_ready unknown)

# SCAN SHIFT
check-scan-shift: $(SCAN_NETLIST)
	$(RUN_SCAN_SHIFT)

check-scan-shift-bad:
	$(call expect_failure,scan_shift_bad,$(PYTHON) scripts/scan_shift.py tests/cases/scan_shift_bad.v \
		--work $(CHECKS)/scan_shift_bad,chain 1: broken)
	$(call expect_failure,scan_shift_bad_enable,$(PYTHON) scripts/scan_shift.py tests/cases/scan_shift_bad_enable.v \
		--work $(CHECKS)/scan_shift_bad_enable,chain 1: [0-9]+ of [0-9]+ bits wrong)

# CLOCK TREE
check-clock-tree: $(CLOCK_TREE_DB)
	$(RUN_CLOCK_TREE)

check-clock-tree-bad:
	$(call expect_failure,clock_tree_bad,$(PYTHON) scripts/check_clock_tree.py --measured tests/cases/clock_tree_bad \
		--work $(CHECKS)/clock_tree_bad,SS: clk_1g insertion .* over 350 ps)

# CLOCK DRIFT BY STAGE
# The case has a tap line of the routed stage that can't be read.
check-clock-drift-bad:
	$(call expect_failure,clock_drift_bad,$(PYTHON) scripts/clock_drift.py tests/cases/clock_drift_bad,unparsed tap line)

# CLOCK PAIRS
check-clock-pairs: $(CLOCK_PAIRS_DB)
	$(RUN_CLOCK_PAIRS)

check-clock-pairs-bad:
	$(call expect_failure,clock_pairs_bad,$(PYTHON) scripts/check_clock_pairs.py --measured tests/cases/clock_pairs_bad \
		--work $(CHECKS)/clock_pairs_bad,func FF hold clk_d4 to clk_d4: WNS)

# UTILIZATION AND SLVT SHARE
check-cell-mix: $(CELL_MIX_DB)
	$(RUN_CELL_MIX)

check-cell-mix-bad:
	$(call expect_failure,cell_mix_bad,$(PYTHON) scripts/check_cell_mix.py --measured tests/cases/cell_mix_bad.txt,SLVT share .* over 32%)

# HAND-OFF VIEWS
# The Liberty case is an SS model whose div_sync setup is 25 ps over STA's figure, and the
# abstract case has mgmt_out_valid on the west edge.
check-views-bad:
	$(call expect_failure,views_liberty_bad,$(PYTHON) scripts/check_views_liberty.py tests/cases/views_liberty_bad \
		--measured tests/cases/views_liberty_bad --corners SS --work $(CHECKS)/views_liberty_bad,SS div_sync rise setup: model)
	$(call expect_failure,views_abstract_bad,$(PYTHON) scripts/check_views_abstract.py tests/cases/views_abstract_bad/mcp.lef \
		tests/cases/views_abstract_bad/floorplan.json,mgmt_out_valid on the west edge, expected east)

# SIGN-OFF STEPS
# $(call signoff_step,NAME,COMMAND) shows and keeps the output of COMMAND and records its exit
# status for the summary. It never fails itself, so that one failure hides none of the others.
# Under make -n it gives the bare command, because make runs a line that calls make even then.
SIGNOFF_STEPS = $(SIGNOFF_OUT)/steps
signoff_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))
signoff_step = $(if $(signoff_dry_run),$(2),mkdir -p $(SIGNOFF_STEPS); echo "== $(1): $(2)"; \
	{ $(2); echo $$? > $(SIGNOFF_STEPS)/$(1).status; } 2>&1 | tee $(SIGNOFF_STEPS)/$(1).log)
