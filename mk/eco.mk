# Patched copy of the RTL and testbench for the null-skipping revision (build/eco)

ECO_TREE ?= $(BUILD)/eco
ECO_RTL_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_BENCH_PATCHES ?= $(sort $(wildcard eco/tb/*.patch))

.PHONY: eco-tree

# The copy is patched afresh and synced by content, so that an unchanged patch
# leaves every file and its date as it was.
eco-tree:
	@test -n "$(ECO_RTL_PATCHES)" || { echo "eco: no RTL patch in eco/"; false; }
	@test -n "$(ECO_BENCH_PATCHES)" || { echo "eco: no testbench patch in eco/tb/"; false; }
	@rm -rf $(ECO_TREE)/new && mkdir -p $(ECO_TREE)/new
	@cp -rp rtl tb $(ECO_TREE)/new/
	@for file in $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES); do \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_TREE)/new < $$file \
			> $(ECO_TREE)/patch.log 2>&1 || { echo "eco: $$file does not apply"; cat $(ECO_TREE)/patch.log; exit 1; }; \
	done
	@if find $(ECO_TREE)/new -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco: rejected hunks"; false; fi
	@for folder in rtl tb; do rsync -rc --delete $(ECO_TREE)/new/$$folder/ $(ECO_TREE)/$$folder/ || exit 1; done
	@rm -rf $(ECO_TREE)/new

# supply wiring of the combining partition's ECO against its base
.PHONY: eco-grid-check
eco-grid-check:
	python3 scripts/eco_grid_check $(BUILD)/gje_combine/final/gje_combine.def \
	  $(BUILD)/gje_combine_eco/final/gje_combine.def

# The null-skipping revision's GDS against the base's, at the partition and at the
# top: every cell is the same, and the combining partition differs only on M1 to M9
# and their vias, so that both revisions share one set of base masks
.PHONY: eco-top-check
eco-top-check:
	$(PYTHON) scripts/compare_gds_cells $(BUILD)/gje_combine/final/gje_combine.gds \
	  $(BUILD)/gje_combine_eco/final/gje_combine.gds --metal-only gje_combine
	$(PYTHON) scripts/compare_gds_cells $(BUILD)/gje_top/final/gje_top.gds \
	  $(BUILD)/gje_top_eco/final/gje_top.gds --metal-only gje_combine
