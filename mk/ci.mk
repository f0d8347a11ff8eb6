# The integration test (make ci), which CI runs on a clean clone
#
# The RTL steps run once and the layout steps at each grade (GRADE=5600 in
# build/5600), each as soon as the steps that write its inputs have ended:
# - RTL: per level the lock, the design, the bench, coverage and mutants (sign-off
#   command), the four-state reset simulation of the RTL, the null-skipping
#   revision's bench runs, the victim-burst probes and the testbench at
#   COLUMNS = 2;
# - layout: each level at full size through detailed routing with its final
#   netlist, parasitics and GDS, the top after both partitions because it reads
#   their views; a level's early sign-off, and a partition's floorplan check, once
#   the level is placed; equivalence, scan shift, sign-off slack and the top's
#   floorplan check after the level's flow; the null-skipping ECO with its own
#   proof after the combining partition; the routed netlists' reset simulation and
#   flat timing after the top; the spare cells of both revisions after the top and
#   the ECO.
# A step runs even when one that it waits for has failed, and judges what it finds.
# A step fails on a router marker (the routing stage stops), on negative slack that
# signoff/pending doesn't list, and on a failed or undecided equivalence proof.

CI_START ?= $(shell date +%s)
CI_OUT := $(BUILD)/ci
CI_VIEWS_SOURCE ?= fix

CI_STEPS_rtl := \
	bench-gje_bank bench-gje_combine bench-gje_top reset-xcheck-rtl nullskip probes probes-columns
CI_STEPS_layout := \
	flow-gje_bank flow-gje_combine flow-gje_top \
	equiv-gje_bank equiv-gje_combine equiv-gje_top eco scan-inputs \
	scan-gje_bank scan-gje_combine scan-gje_top reset-xcheck-netlist flat-timing \
	early-gje_bank early-gje_combine early-gje_top \
	floorplan-gje_bank floorplan-gje_combine floorplan-gje_top \
	slack-gje_bank slack-gje_combine slack-gje_top spares

# what each layout step waits for
# FLOW.placed is the flow step up to its place stage.
CI_NEEDS_flow-gje_bank := flow-gje_bank.placed
CI_NEEDS_flow-gje_combine := flow-gje_combine.placed
CI_NEEDS_flow-gje_top := flow-gje_top.placed
CI_NEEDS_flow-gje_top.placed := flow-gje_bank flow-gje_combine
CI_NEEDS_eco := flow-gje_combine
CI_NEEDS_scan-inputs := flow-gje_bank eco
CI_NEEDS_reset-xcheck-netlist := flow-gje_top
CI_NEEDS_flat-timing := flow-gje_top
CI_NEEDS_spares := flow-gje_top eco
$(foreach level,$(LEVELS),\
  $(eval CI_NEEDS_equiv-$(level) := flow-$(level))\
  $(eval CI_NEEDS_scan-$(level) := flow-$(level))\
  $(eval CI_NEEDS_slack-$(level) := flow-$(level))\
  $(eval CI_NEEDS_early-$(level) := flow-$(level).placed)\
  $(eval CI_NEEDS_floorplan-$(level) := flow-$(level).placed))
# The top's floorplan check first brings the placed top up to date, which hashes
# the same stage files as the top's flow, so it waits for the whole flow.
CI_NEEDS_floorplan-gje_top := flow-gje_top

# Steps other than the layouts and the top's slack run at a lower priority, so that
# the longest chain (combining partition, top, top's slack) keeps its cores.
CI_FIRST := flow-gje_bank flow-gje_combine flow-gje_top eco slack-gje_top

# The top's slack ends CI, so its six timing sessions (two modes at three corners)
# run at once.
CI_TOP_SLACK_JOBS := 6

ci_file = $(BUILD_$(1))/ci/$(2)$(if $(filter %.placed,$(2)),,.verdict)
CI_VERDICTS := $(foreach step,$(CI_STEPS_rtl) $(CI_STEPS_layout),$(call ci_file,4800,$(step))) \
  $(foreach step,$(CI_STEPS_layout),$(call ci_file,5600,$(step)))

$(foreach grade,4800 5600,$(foreach step,$(CI_STEPS_layout) flow-gje_top.placed,\
  $(eval $(call ci_file,$(grade),$(step)): $(foreach need,$(CI_NEEDS_$(step)),$(call ci_file,$(grade),$(need))))))

# A step's own make runs one job at a time, because goals such as eco and then
# equiv-eco rely on their order.
ci_make = $(if $(filter $(CI_FIRST),$(2)),,nice -n 10 )$(MAKE) -j1 --no-print-directory GRADE=$(1) CI_START=$(CI_START)
ci_label = $(2)$(if $(filter 5600,$(1)), (5600))

# $(call ci_place,GRADE,FLOW): the flow step up to its place stage, with its start
# and status
ci_place = dir=$(BUILD_$(1))/ci; begin=$$(date +%s); \
  if $(call ci_make,$(1),$(2)) ci-place-$(2:flow-%=%) > $$dir/$(2).log 2>&1; then status=0; else status=1; fi; \
  echo "$$begin $$status" > $$dir/$(2).placed

# $(call ci_step,GRADE,STEP): the step's verdict line, and its log's tail after a
# failure; a flow step goes on from its place stage unless that failed
ci_step = dir=$(BUILD_$(1))/ci; log=$$dir/$(2).log; \
  $(if $(filter flow-%,$(2)),read begin status < $$dir/$(2).placed,begin=$$(date +%s); status=0; : > $$log); \
  if [ "$$status" = 0 ] && $(call ci_make,$(1),$(2)) ci-$(2) >> $$log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  { echo "$$verdict $(call ci_label,$(1),$(2)) ($$(( $$(date +%s) - begin )) s, ends at minute $$(( ($$(date +%s) - $(CI_START)) / 60 )), log $$log)"; \
    if [ $$verdict = FAIL ]; then tail -n 25 $$log | sed 's/^/    /'; fi; } > $$dir/$(2).verdict.new; \
  mv $$dir/$(2).verdict.new $$dir/$(2).verdict

$(BUILD_4800)/ci/%.placed: ; @$(call ci_place,4800,$*)
$(BUILD_5600)/ci/%.placed: ; @$(call ci_place,5600,$*)
$(BUILD_4800)/ci/%.verdict: ; @$(call ci_step,4800,$*)
$(BUILD_5600)/ci/%.verdict: ; @$(call ci_step,5600,$*)

.PHONY: ci ci-steps
# The SRAM views that sign-off reads are made first, for both grades.
ci: sram-views
	@$(MAKE) --no-print-directory sram-views GRADE=5600
	@for dir in $(BUILD_4800)/ci $(BUILD_5600)/ci; do mkdir -p $$dir; rm -f $$dir/*.verdict $$dir/*.placed; done
	@$(MAKE) -j -k --no-print-directory ci-steps CI_START=$(CI_START) || true
	@for file in $(CI_VERDICTS); do \
		if [ -s $$file ]; then cat $$file; \
		else step=$$(basename $$file .verdict); \
			case $$file in $(BUILD_5600)/*) step="$$step (5600)";; esac; \
			echo "FAIL $$step (no verdict)"; fi; \
	done > $(CI_OUT)/verdicts.txt; \
	cat $(CI_OUT)/verdicts.txt; \
	passed=$$(grep -c '^PASS ' $(CI_OUT)/verdicts.txt); \
	failed=$$(grep -c '^FAIL ' $(CI_OUT)/verdicts.txt); \
	steps=$(words $(CI_VERDICTS)); \
	echo "CI took $$(( ($$(date +%s) - $(CI_START)) / 60 )) minutes"; \
	echo "$$passed passed, $$failed failed, of $$steps steps"; \
	test $$failed -eq 0 && test $$passed -eq $$steps

ci-steps: $(CI_VERDICTS)

# lock, design, bench, coverage and mutants on the RTL
.PHONY: ci-bench-% ci-reset-xcheck-rtl ci-reset-xcheck-netlist
ci-bench-%:
	signoff run signoff/$*$(GRADE_SUFFIX).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/signoff/$*-bench

ci-reset-xcheck-rtl:
	$(MAKE) --no-print-directory reset-xcheck-rtl THREADS=$(THREADS)

ci-reset-xcheck-netlist:
	$(MAKE) --no-print-directory reset-xcheck-netlist THREADS=$(THREADS)

# the null-skipping revision: its bench runs on the patched RTL, the comparison
# with the base where no null-skipping code is used, and the ECO on the routed
# combining partition with its equivalence proof and supply wiring check
.PHONY: ci-nullskip ci-eco
ci-nullskip:
	$(MAKE) --no-print-directory nullskip-base nullskip-eco nullskip-compare

# the victim-burst probes held to their figures (with the check seen failing on
# broken logs), and the testbench at COLUMNS = 2 with the top's port widths checked
.PHONY: ci-probes ci-probes-columns
ci-probes:
	$(MAKE) --no-print-directory probes probes-broken

ci-probes-columns:
	$(MAKE) --no-print-directory probes-columns

# scan inputs of the partitions reach only SI pins under scan_en (the top's false path)
.PHONY: ci-scan-inputs
ci-scan-inputs:
	$(MAKE) --no-print-directory own-scan-inputs

ci-eco:
	$(MAKE) --no-print-directory eco equiv-eco eco-grid-check THREADS=$(THREADS)

# flows at full size through detailed routing, with the final files
# The place stage comes first on its own, so that the checks of the placed design
# can start; the flow then goes on from it.
.PHONY: ci-place-gje_bank ci-place-gje_combine ci-place-gje_top
.PHONY: ci-flow-gje_bank ci-flow-gje_combine ci-flow-gje_top
ci-place-gje_bank ci-place-gje_combine:
	$(MAKE) --no-print-directory synth floorplan place \
	  LEVEL=$(patsubst ci-place-%,%,$@) THREADS=$(THREADS) VIEWS_SOURCE=$(CI_VIEWS_SOURCE)

ci-flow-gje_bank ci-flow-gje_combine:
	$(MAKE) --no-print-directory synth floorplan place cts groute route fix final gds views \
	  LEVEL=$(patsubst ci-flow-%,%,$@) THREADS=$(THREADS) VIEWS_SOURCE=$(CI_VIEWS_SOURCE)

ci-place-gje_top:
	$(MAKE) --no-print-directory top-place THREADS=$(THREADS)

ci-flow-gje_top:
	$(MAKE) --no-print-directory top-route top-final top-gds THREADS=$(THREADS)

# equivalence of each level's final netlist with the RTL
.PHONY: ci-equiv-%
ci-equiv-%:
	$(MAKE) --no-print-directory equiv LEVEL=$* NETLIST=final THREADS=$(THREADS)

# scan shift through every chain, and flat timing across the levels
.PHONY: ci-scan-% ci-flat-timing
ci-scan-%:
	$(MAKE) --no-print-directory scan-shift LEVEL=$* THREADS=$(THREADS)

# spare cells of every level, both revisions
.PHONY: ci-spares
ci-spares:
	$(MAKE) --no-print-directory own-spares

ci-flat-timing:
	$(MAKE) --no-print-directory flat-timing THREADS=$(THREADS)

# constraints and taps on each placed design
.PHONY: ci-early-%
ci-early-%:
	test -f $(BUILD)/$*/place.def
	signoff run signoff/$*$(GRADE_SUFFIX).toml --early $(BUILD)/$*/place.def -j $(THREADS) --out $(CI_OUT)/signoff/$*-early

# slack on each routed level
.PHONY: ci-slack-%
ci-slack-%:
	signoff run signoff/$*$(GRADE_SUFFIX).toml --only slack -j $(if $(filter gje_top,$*),$(CI_TOP_SLACK_JOBS),$(THREADS)) \
	  --out $(CI_OUT)/signoff/$*-slack

# floorplan and scan targets on each placed design
.PHONY: ci-floorplan-% ci-floorplan-gje_top
ci-floorplan-%:
	$(MAKE) --no-print-directory check-floorplan LEVEL=$*

ci-floorplan-gje_top:
	$(MAKE) --no-print-directory top-check-floorplan
