SIGNOFF ?= signoff
PYTHON ?= python3
COVERAGE_OUT ?= build/coverage

.PHONY: coverage

# CODE COVERAGE
# The verdict is the signoff coverage check over every bench run. The module table that follows is
# read from the same run's data and judges nothing.
coverage:
	$(SIGNOFF) run signoff/mcp.toml --only coverage -v -j $(SIGNOFF_JOBS) --out $(COVERAGE_OUT)/signoff
	$(PYTHON) scripts/coverage_modules.py $(COVERAGE_OUT)/signoff/coverage --work $(COVERAGE_OUT)
