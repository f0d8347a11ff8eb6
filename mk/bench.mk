# Bench runs and throughput figures at another column count

# The scratch copy under build/columns/ gets the column count and its own cases,
# so the checkout's package and tests/cases stay as they are.
COLUMN_COUNT ?= 4

.PHONY: column-figures
column-figures:
	python3 scripts/column_figures $(COLUMN_COUNT) --out $(BUILD)/columns/$(COLUMN_COUNT) --threads $(THREADS)
