# Testbench runs in Poppy (four-state) and Verilator, outside sign-off
#
#   make sim TEST=workload [PLUSARGS='+ready=random +seed=3']   one run in Poppy
#   make sim-all                                               every run of designs/gje_top.json in Poppy
#   make verilate-all                                          the same runs in Verilator
#   make cases                                                 regenerate tests/cases and show any change
#   make bench-trace SIM_ROOT=DIR TRACE_OUT=DIR                traced runs for scripts/compare_streams
#
# BENCH_RUN_LIST=FILE (one run's plus-arguments a line) replaces the design's run
# list in sim-all, verilate-all and bench-trace.
#
# SIM_ROOT is the checkout whose RTL is simulated (default: this one). SIM_RTL_FILES
# overrides the file list that its designs/gje_top.json gives. The cases always come
# from this checkout, and so does the testbench unless SIM_BENCH names a patched copy.

SIM_ROOT ?= $(CURDIR)
SIM_OUT ?= $(BUILD)/sim
SIM_THREADS ?= 3
TEST ?= workload
PLUSARGS ?=
SEED ?= 1
SIM_EMPTY :=
SIM_SPACE := $(SIM_EMPTY) $(SIM_EMPTY)
run_name = $(subst $(SIM_SPACE),,$(subst +,_,$(subst =,-,$(1))))

design_files = $(shell python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))[sys.argv[2]]))" $(1) $(2))
BENCH_RUN_LIST ?=
design_runs = $(if $(BENCH_RUN_LIST),cat $(BENCH_RUN_LIST),python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" designs/gje_top.json)

SIM_RTL_FILES ?= $(addprefix $(SIM_ROOT)/,$(call design_files,$(SIM_ROOT)/designs/gje_top.json,files))
SIM_MODELS := $(wildcard $(SIM_ROOT)/macros/*.sv) tb/icg_model.sv
SIM_BENCH := tb/gje_tb.sv
SIM_SOURCES = $(SIM_RTL_FILES) $(SIM_MODELS) $(SIM_BENCH)

POPPY := poppy
VERILATOR := verilator
VERILATOR_DIR = $(SIM_OUT)/verilator-$(subst /,_,$(subst $(CURDIR),here,$(SIM_ROOT)))
VERILATOR_BIN = $(VERILATOR_DIR)/gje_tb

# A run's last bench line decides it, as in sign-off.
define judge_run
	line=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -n 1); \
	if [ "$$line" = "BENCH PASS" ] && ! grep -q -E '%Error|ERROR:|Assertion failed' $(1); then \
		echo "PASS $(2)"; \
	else \
		echo "FAIL $(2): $${line:-no verdict} (log $(1))"; false; \
	fi
endef

# poppy
# The random-start run gets random registers here too, since its Verilator
# plus-arguments mean nothing to Poppy.
poppy_init = $(if $(findstring verilator+rand+reset+2,$(1)),-initreg random:$(SEED),)

.PHONY: sim sim-all
sim:
	@mkdir -p $(SIM_OUT)/poppy
	@log=$(SIM_OUT)/poppy/$(TEST)$(call run_name,$(PLUSARGS)).log; \
	$(POPPY) sim $(SIM_SOURCES) --top gje_tb --threads 1 --build-threads $(SIM_THREADS) \
		--cache $(SIM_OUT)/poppy/cache --seed $(SEED) $(call poppy_init,$(PLUSARGS)) \
		+test=$(TEST) $(PLUSARGS) +period_ns=0.833 > $$log 2>&1; \
	$(call judge_run,$$log,$(TEST) $(PLUSARGS))

sim-all:
	@mkdir -p $(SIM_OUT)/poppy; $(design_runs) | { failed=0; number=0; \
	while read -r run; do \
		number=$$((number + 1)); log=$(SIM_OUT)/poppy/run$$number.log; \
		$(POPPY) sim $(SIM_SOURCES) --top gje_tb --threads 1 --build-threads $(SIM_THREADS) \
			--cache $(SIM_OUT)/poppy/cache --seed $(SEED) \
			$$(case "$$run" in *verilator+rand+reset+2*) echo "-initreg random:$(SEED)";; esac) \
			$$run +period_ns=0.833 > $$log 2>&1; \
		$(call judge_run,$$log,$$run) || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $$number runs failed"; test $$number -gt 0 && test $$failed -eq 0; }

# verilator
$(VERILATOR_BIN): $(SIM_SOURCES)
	@mkdir -p $(VERILATOR_DIR)
	$(VERILATOR) --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module gje_tb -Mdir $(VERILATOR_DIR) -o gje_tb $(SIM_SOURCES) > $(VERILATOR_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(VERILATOR_DIR)/build.log; false; }

.PHONY: verilate verilate-run verilate-all
verilate: $(VERILATOR_BIN)

verilate-run: $(VERILATOR_BIN)
	@log=$(VERILATOR_DIR)/$(TEST)$(call run_name,$(PLUSARGS)).log; \
	$(VERILATOR_BIN) +test=$(TEST) $(PLUSARGS) +period_ns=0.833 > $$log 2>&1; \
	$(call judge_run,$$log,$(TEST) $(PLUSARGS))

verilate-all: $(VERILATOR_BIN)
	@$(design_runs) | { failed=0; number=0; start=$$(date +%s); \
	while read -r run; do \
		number=$$((number + 1)); log=$(VERILATOR_DIR)/run$$number.log; \
		$(VERILATOR_BIN) $$run +period_ns=0.833 > $$log 2>&1; \
		$(call judge_run,$$log,$$run) || failed=$$((failed + 1)); \
	done; \
	echo "$$number runs in $$(( $$(date +%s) - start )) s, $$failed failed"; test $$number -gt 0 && test $$failed -eq 0; }

# traces for the cycle-exact comparison
TRACE_OUT ?= $(SIM_OUT)/trace

.PHONY: bench-trace
bench-trace: $(VERILATOR_BIN)
	@mkdir -p $(TRACE_OUT); $(design_runs) | { number=0; \
	while read -r run; do \
		number=$$((number + 1)); \
		$(VERILATOR_BIN) $$run +period_ns=0.833 +trace > $(TRACE_OUT)/run$$number.log 2>&1; \
		echo "$$run" > $(TRACE_OUT)/run$$number.args; \
	done; \
	echo "$$number traced runs in $(TRACE_OUT)"; test $$number -gt 0; }

# cases
.PHONY: cases
cases:
	python3 model/gen_cases.py
	git status --short tests/cases
