# Spare cells of every level
#
#   make own-spares        both revisions of the grade's final layouts (scripts/check_spares)
#   make spares-broken     passes only when the check fails on each broken copy
#   make spares-pictures   doc/images/LEVEL_spares.png from each level's final DEF

SPARES_LEFS = $(CELL_LEFS) $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,\
  $(PLATFORM_DIR)/lef/$(macro).lef) $(PARTITION_LEFS)
spares_check = scripts/check_spares --build $(1) $(foreach lef,$(SPARES_LEFS),--lef $(lef))

.PHONY: own-spares spares-broken spares-pictures
own-spares:
	@failed=0; for revision in base eco; do \
	  $(call spares_check,$(BUILD)) --revision $$revision || failed=$$((failed + 1)); done; \
	test $$failed -eq 0

# Each copy of the bank's final DEF and netlist carries one fault, and must fail on
# its own row of the table: an open spare input, a cluster removed after placement
# and a spare flop taken off its chain.
SPARES_BROKEN ?= $(BUILD)/spares-broken
SPARES_BROKEN_LEVEL ?= gje_bank
spares-broken:
	@failed=0; for case in untied:tied no-cluster:clusters off-chain:chains; do \
	  kind=$${case%%:*}; row=$${case##*:}; out=$(SPARES_BROKEN)/$$kind; \
	  scripts/break_spares --kind $$kind --source $(BUILD) --level $(SPARES_BROKEN_LEVEL) \
	    --out $$out || { failed=$$((failed + 1)); continue; }; \
	  $(call spares_check,$$out) --revision base --only $(SPARES_BROKEN_LEVEL) > $$out/check.log; status=$$?; \
	  grep -E "^  $$row +FAIL" -A 3 $$out/check.log; tail -n 1 $$out/check.log; \
	  if [ $$status -eq 1 ] && grep -q -E "^  $$row +FAIL" $$out/check.log; then \
	    echo "spares-broken: $$kind caught on the $$row row (log $$out/check.log)"; \
	  else echo "spares-broken: $$kind not caught (exit $$status, log $$out/check.log)"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

# pictures for the documents (committed, written by this target and scripts/spares_picture)
spares_picture = $(PYTHON) scripts/spares_picture --def $(1) $(foreach lef,$(2),--lef $(lef)) --out $(3) --width $(4)
spares-pictures:
	$(call spares_picture,$(BUILD)/gje_bank/final/gje_bank.def,$(CELL_LEFS) \
	  $(foreach macro,fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef),doc/images/gje_bank_spares.png,900)
	$(call spares_picture,$(BUILD)/gje_combine/final/gje_combine.def,$(CELL_LEFS) \
	  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef,doc/images/gje_combine_spares.png,900)
	$(call spares_picture,$(BUILD)/gje_top/final/gje_top.def,$(CELL_LEFS) $(PARTITION_LEFS),\
	  doc/images/gje_top_spares.png,1400)

# every spare of both revisions' levels with function, master and place, for the
# run record (committed there, written by this target and scripts/list_spares)
SPARES_LIST ?= $(BUILD)/spares.csv
.PHONY: spares-list
spares-list:
	python3 scripts/list_spares gje_bank=$(BUILD)/gje_bank/final/gje_bank.def \
	  gje_combine=$(BUILD)/gje_combine/final/gje_combine.def \
	  gje_combine_eco=$(BUILD)/gje_combine_eco/final/gje_combine.def \
	  gje_top=$(BUILD)/gje_top/final/gje_top.def > $(SPARES_LIST)
