# Equivalence of a level's netlist with its RTL, by eqcheck (make equiv, make equiv-all)

NETLIST ?= final
EQ_OUT ?= $(BUILD)/equiv
# another netlist of the level, such as an edited copy
EQ_NETLIST ?=
eq_netlist = $(or $(EQ_NETLIST),$(BUILD)/$(LEVEL)/$(NETLIST)/$(LEVEL).v)
EQ_STAGES ?= $(BUILD)/$(LEVEL)/synth/stages
EQ_MEMORY_GB ?= 6
EQCHECK := eqcheck

# what each level is proved against
# SRAMs and partitions are black boxes compared at their pins. Their own RTL or
# model only gives the reference their ports.
EQ_RTL_gje_bank = macros/fakeregfile_128x64.sv macros/fakeram_256x128.sv $(RTL_gje_bank)
EQ_RTL_gje_combine = macros/fakeregfile_64x64.sv $(RTL_gje_combine)
EQ_RTL_gje_top = $(TOP_RTL) rtl/gje_combine.sv rtl/gje_bank.sv
EQ_BOXES_gje_bank = fakeregfile_128x64 fakeram_256x128
EQ_BOXES_gje_combine = fakeregfile_64x64
EQ_BOXES_gje_top = gje_bank gje_combine

# The partitions' scan inputs carry the top's chains through lock-up latches in the
# netlist, so they are scan outputs of the top and are left out on both sides, like
# the top's own scan_out.
EQ_BOX_PINS_gje_top = gje_bank.scan_in gje_combine.scan_in

# A victim queue keeps up to five place indices and reads its head by a three-bit
# pointer, and a slice's store has eleven places under a four-bit index, so the
# reference gives x for pointers of 5 to 7 and indices of 11 to 15, which no reset
# state reaches. That x shows at the victim data after a free power-up, so the slices
# are proved with it as don't care.
EQ_GOLDEN_X_gje_combine = dont_care

EQ_WALL_gje_bank = 300
EQ_WALL_gje_combine = 600
EQ_WALL_gje_top = 600

eq_run_dir = $(EQ_OUT)/$(LEVEL)-$(NETLIST)

.PHONY: equiv equiv-all

# The checker refuses paths through a link, and build/ is one, so every path it
# sees is resolved first. Only exit 0 with an EQUIVALENT verdict passes.
equiv:
	@test -n "$(EQ_RTL_$(LEVEL))" || { echo "equiv: unknown level $(LEVEL)"; exit 1; }
	@test -f "$(eq_netlist)" || { echo "FAIL equiv $(LEVEL) $(NETLIST): no netlist $(eq_netlist)"; exit 1; }
	@test -d "$(EQ_STAGES)" || { echo "FAIL equiv $(LEVEL) $(NETLIST): no stages $(EQ_STAGES)"; exit 1; }
	@mkdir -p $(EQ_OUT)
	@dir=$$(realpath -m $(eq_run_dir)); \
	rm -rf $$dir $$dir.ref && mkdir -p $$dir.ref && \
	$(GATESYN) ref --top $(LEVEL) $(foreach lib,$(call cell_libs,SS),--lib $(lib)) \
	  $(foreach box,$(EQ_BOXES_$(LEVEL)),--blackbox $(box)) --remove-port scan_out --threads $(THREADS) \
	  -o $$dir.ref/ref.v --findings $$dir.ref/ref.findings $(EQ_RTL_$(LEVEL)) > $$dir.ref/ref.log 2>&1 \
	  || { echo "FAIL equiv $(LEVEL) $(NETLIST): no reference, log $$dir.ref/ref.log"; exit 1; }; \
	python3 tools/eq_job.py --top $(LEVEL) --reference $$dir.ref --netlist $(eq_netlist) \
	  --stages $(EQ_STAGES) --out $$dir --remove-port scan_out \
	  $(foreach pin,$(EQ_BOX_PINS_$(LEVEL)),--drop-box-pin $(pin)) --golden-x $(or $(EQ_GOLDEN_X_$(LEVEL)),free) \
	  $(foreach lib,$(call cell_libs,SS),--lib $(lib)) --threads $(THREADS) --wall $(EQ_WALL_$(LEVEL)) \
	  --memory $(EQ_MEMORY_GB) || { echo "FAIL equiv $(LEVEL) $(NETLIST): no job"; exit 1; }; \
	start=$$(date +%s.%N); \
	( cd $$dir && timeout $$(( $(EQ_WALL_$(LEVEL)) + 120 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ); \
	status=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	verdict=$$(grep -o 'Verdict: [A-Z-]*' $$dir/eqcheck.out | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "Verdict: EQUIVALENT" ]; then result=PASS; else result=FAIL; fi; \
	netlist=$$(cut -c1-12 $$dir/netlist.sha256); \
	echo "$$result equiv $(LEVEL) $(NETLIST): exit $$status, $${verdict:-no verdict}, $$seconds s, netlist $$netlist, log $$dir/eqcheck.out" \
	  | tee $$dir/result.txt; \
	test $$result = PASS

# Every run goes ahead after a failure, so that the summary lists all six.
EQ_LEVELS := gje_bank gje_combine gje_top
equiv-all:
	@mkdir -p $(EQ_OUT)
	@status=0; rm -f $(EQ_OUT)/summary.txt; \
	for level in $(EQ_LEVELS); do \
	  for netlist in synth final; do \
	    $(MAKE) --no-print-directory equiv LEVEL=$$level NETLIST=$$netlist EQ_NETLIST= || status=1; \
	    cat $(EQ_OUT)/$$level-$$netlist/result.txt >> $(EQ_OUT)/summary.txt 2>/dev/null \
	      || echo "FAIL equiv $$level $$netlist: no result" >> $(EQ_OUT)/summary.txt; \
	  done; \
	done; \
	echo; cat $(EQ_OUT)/summary.txt; \
	exit $$status
