# Scan shift simulation of the routed netlists
#
#   make scan-shift LEVEL=gje_bank         chains traced and shifted in build/scan/LEVEL
#   make scan-shift-all                    the three levels
#   make scan-shift-broken LEVEL=gje_bank  passes only when the check fails on broken copies
#
# SCAN_SIM picks the simulator: poppy (four-state, default) or verilator. The top reads
# the partitions' final netlists too.

SCAN_OUT := $(BUILD)/scan
SCAN_SIM ?= poppy
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 900
SCAN_BREAK ?=
SCAN_TABLE ?= own
SCAN_LIBS = $(call cell_libs,TT)

SCAN_NETLISTS_gje_bank := $(BUILD)/gje_bank/final/gje_bank.v
SCAN_NETLISTS_gje_combine := $(BUILD)/gje_combine/final/gje_combine.v
SCAN_NETLISTS_gje_top := $(BUILD)/gje_top/final/gje_top.v $(SCAN_NETLISTS_gje_bank) $(SCAN_NETLISTS_gje_combine)
SCAN_ORDER_gje_top := u_combine,u_bank0,u_bank1,u_bank2,u_bank3
SCAN_MACROS_gje_bank := macros/fakeram_256x128.sv macros/fakeregfile_128x64.sv
SCAN_MACROS_gje_combine := macros/fakeregfile_64x64.sv
SCAN_MACROS_gje_top := $(SCAN_MACROS_gje_bank) $(SCAN_MACROS_gje_combine)

SCAN_DIR = $(SCAN_OUT)/$(LEVEL)$(if $(SCAN_BREAK),-$(SCAN_BREAK)-$(SCAN_TABLE))
SCAN_NETLISTS = $(SCAN_NETLISTS_$(LEVEL))
SCAN_LEVEL_NETLIST = $(firstword $(SCAN_NETLISTS))
SCAN_SIM_NETLISTS = $(if $(SCAN_BREAK),$(SCAN_DIR)/broken.v $(wordlist 2,9,$(SCAN_NETLISTS)),$(SCAN_NETLISTS))
SCAN_TRACE_NETLISTS = $(if $(filter intact,$(SCAN_TABLE)),$(SCAN_NETLISTS),$(SCAN_SIM_NETLISTS))
SCAN_SOURCES = tb/scan/scan_tb.sv $(SCAN_DIR)/cells.v $(SCAN_SIM_NETLISTS) $(SCAN_MACROS_$(LEVEL))

# $(call scan_judge,LOG,STATUS): the bench's last SCAN line decides, and a crash, a
# time-out or an error message fails the run whatever that line says.
define scan_judge
	line=$$(grep -E '^SCAN (PASS|FAIL)' $(1) | tail -n 1); \
	if [ $(2) -eq 124 ]; then line="time-out after $(SCAN_TIMEOUT) s"; fi; \
	case "$$line" in "SCAN PASS"*) ;; *) false;; esac && [ $(2) -eq 0 ] \
	  && ! grep -q -E '%Error|%Fatal|error:|Assertion failed|Segmentation' $(1) \
	  && echo "PASS scan-shift $(LEVEL): $$line" \
	  || { grep -E '^SCAN (MISMATCH|chain|capture)' $(1) | head -n 20; \
	       echo "FAIL scan-shift $(LEVEL): $${line:-no verdict, exit $(2)} (log $(1))"; false; }
endef

.PHONY: scan-shift scan-shift-all scan-shift-broken
scan-shift:
	@case " $(LEVELS) " in *" $(LEVEL) "*) ;; *) echo "FAIL scan-shift: unknown LEVEL $(LEVEL)"; exit 1;; esac
	@for netlist in $(SCAN_NETLISTS); do \
	  test -s $$netlist || { echo "FAIL scan-shift $(LEVEL): no netlist $$netlist"; exit 1; }; done
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(if $(SCAN_BREAK),@python3 scripts/scan_chains break --kind $(SCAN_BREAK) $(SCAN_LEVEL_NETLIST) $(SCAN_DIR)/broken.v)
	@echo "scan-shift $(LEVEL): chains of $(SCAN_TRACE_NETLISTS)"
	@timeout 300 python3 scripts/scan_chains trace --level $(LEVEL) \
	  $(foreach netlist,$(SCAN_TRACE_NETLISTS),--netlist $(netlist)) \
	  $(foreach lib,$(SCAN_LIBS),--liberty $(lib)) --partition-order "$(SCAN_ORDER_$(LEVEL))" \
	  --json $(SCAN_DIR)/chains.json \
	  --bench $(SCAN_DIR)/scan_level.svh --models $(SCAN_DIR)/cells.v > $(SCAN_DIR)/chains.log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/chains.log; \
	  [ $$status -eq 0 ] || { echo "FAIL scan-shift $(LEVEL): chains do not trace (exit $$status)"; exit 1; }
	@echo "scan-shift $(LEVEL): $(SCAN_SIM) on $(SCAN_SIM_NETLISTS)"
ifeq ($(SCAN_SIM),poppy)
	@timeout $(SCAN_TIMEOUT) poppy sim -I$(SCAN_DIR) $(SCAN_SOURCES) --top scan_tb --threads 1 \
	  --build-threads $(SCAN_THREADS) --cache $(SCAN_DIR)/poppy --seed $(SCAN_SEED) \
	  > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	  $(call scan_judge,$(SCAN_DIR)/sim.log,$$status)
else ifeq ($(SCAN_SIM),verilator)
	@timeout $(SCAN_TIMEOUT) verilator --binary --timing -j $(SCAN_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module scan_tb -I$(SCAN_DIR) -Mdir $(SCAN_DIR)/verilator \
	  -o scan_tb $(SCAN_SOURCES) > $(SCAN_DIR)/build.log 2>&1; status=$$?; \
	  [ $$status -eq 0 ] || { tail -n 20 $(SCAN_DIR)/build.log; \
	    echo "FAIL scan-shift $(LEVEL): simulator build failed (exit $$status)"; exit 1; }
	@timeout $(SCAN_TIMEOUT) $(SCAN_DIR)/verilator/scan_tb +verilator+rand+reset+2 \
	  +verilator+seed+$(SCAN_SEED) > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	  $(call scan_judge,$(SCAN_DIR)/sim.log,$$status)
else
	@echo "FAIL scan-shift $(LEVEL): unknown SCAN_SIM $(SCAN_SIM)"; exit 1
endif

scan-shift-all:
	@failed=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory scan-shift LEVEL=$$level || failed=$$((failed + 1)); done; \
	echo "scan-shift: $$failed of 3 levels failed"; test $$failed -eq 0

# Each broken copy must fail: SI tied low at the tracer, the same copy against the intact
# netlist's chain table in simulation, and a scan flop's clock tied low in simulation.
scan-shift-broken:
	@failed=0; for case in "si-low own" "si-low intact" "clock-low own"; do \
	  set -- $$case; \
	  if $(MAKE) --no-print-directory scan-shift LEVEL=$(LEVEL) SCAN_BREAK=$$1 SCAN_TABLE=$$2; then \
	    echo "scan-shift-broken $(LEVEL): $$1 with the $$2 table was not caught"; failed=$$((failed + 1)); \
	  else echo "scan-shift-broken $(LEVEL): $$1 with the $$2 table caught"; fi; done; \
	test $$failed -eq 0
