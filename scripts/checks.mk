BUILD ?= build/mcp
ENGINES ?= 2
PYTHON ?= python3
CHECKS ?= build/checks
SCAN_NETLIST ?= $(BUILD)/4_place.v
CELL_MIX_DB ?= $(BUILD)/4_place.odb
CLOCK_TREE_DB ?= $(BUILD)/5_cts.odb
CLOCK_PAIRS_DB ?= $(BUILD)/final.odb
# Parasitics from signoff's extraction, when given; the checks estimate them from placement otherwise
CHECK_SPEF ?=
CHECK_JOBS ?= 3

SPEF_OPTION = $(if $(CHECK_SPEF),--spef $(CHECK_SPEF))

.PHONY: checks checks-bad \
	check-four-state check-four-state-bad check-scan-shift check-scan-shift-bad \
	check-clock-tree check-clock-tree-bad check-clock-pairs check-clock-pairs-bad \
	check-cell-mix check-cell-mix-bad

checks: check-four-state check-scan-shift check-clock-tree check-clock-pairs check-cell-mix
checks-bad: check-four-state-bad check-scan-shift-bad check-clock-tree-bad check-clock-pairs-bad check-cell-mix-bad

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
	ENGINES=$(ENGINES) $(PYTHON) scripts/four_state.py --work $(CHECKS)/four_state

check-four-state-bad:
	$(call expect_failure,four_state_bad,ENGINES=$(ENGINES) $(PYTHON) scripts/four_state.py --patch tests/cases/four_state_bad.patch \
		--work $(CHECKS)/four_state_bad,mgmt_in_ready unknown)

# SCAN SHIFT
check-scan-shift: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --work $(CHECKS)/scan_shift

check-scan-shift-bad:
	$(call expect_failure,scan_shift_bad,$(PYTHON) scripts/scan_shift.py tests/cases/scan_shift_bad.v \
		--work $(CHECKS)/scan_shift_bad,chain 1: broken)
	$(call expect_failure,scan_shift_bad_enable,$(PYTHON) scripts/scan_shift.py tests/cases/scan_shift_bad_enable.v \
		--work $(CHECKS)/scan_shift_bad_enable,chain 1: [0-9]+ of [0-9]+ bits wrong)

# CLOCK TREE
check-clock-tree: $(CLOCK_TREE_DB)
	$(PYTHON) scripts/check_clock_tree.py $(CLOCK_TREE_DB) $(SPEF_OPTION) --work $(CHECKS)/clock_tree

check-clock-tree-bad:
	$(call expect_failure,clock_tree_bad,$(PYTHON) scripts/check_clock_tree.py --measured tests/cases/clock_tree_bad \
		--work $(CHECKS)/clock_tree_bad,SS: clk_1g insertion .* over 350 ps)

# CLOCK PAIRS
check-clock-pairs: $(CLOCK_PAIRS_DB)
	$(PYTHON) scripts/check_clock_pairs.py $(CLOCK_PAIRS_DB) $(SPEF_OPTION) --jobs $(CHECK_JOBS) \
		--work $(CHECKS)/clock_pairs

check-clock-pairs-bad:
	$(call expect_failure,clock_pairs_bad,$(PYTHON) scripts/check_clock_pairs.py --measured tests/cases/clock_pairs_bad \
		--work $(CHECKS)/clock_pairs_bad,func FF hold clk_d4 to clk_d4: WNS)

# UTILIZATION AND SLVT SHARE
check-cell-mix: $(CELL_MIX_DB)
	$(PYTHON) scripts/check_cell_mix.py $(CELL_MIX_DB) --report $(CHECKS)/cell_mix/cell_mix.txt

check-cell-mix-bad:
	$(call expect_failure,cell_mix_bad,$(PYTHON) scripts/check_cell_mix.py --measured tests/cases/cell_mix_bad.txt,SLVT share .* over 32%)
