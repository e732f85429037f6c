# ===========================================================================
# bench.mk : top-level testbench runs
# ===========================================================================

# ---------------------------------------------------------------------------
# Sources and settings
# ---------------------------------------------------------------------------

BENCH_BUILD     ?= build/tb
BENCH_TOP       := kamacite_dnr_tb
BENCH_FILES     := tb/kamacite_dnr_protocol.sv tb/kamacite_dnr_tb.sv tb/kamacite_dnr_forwarding.sv
BENCH_RTL       := $(sort $(wildcard rtl/*.sv))
BENCH_DESIGN    ?= $(filter %_pkg.sv,$(BENCH_RTL)) $(filter-out %_pkg.sv,$(BENCH_RTL)) \
                   $(sort $(wildcard macros/*.v)) tb/cells/ICGx1_ASAP7_75t_L.v
BENCH_CASES     ?= tests/cases
BENCH_PERIOD    ?= 1.0
BENCH_SEED      ?= 1
BENCH_THREADS   ?= 4
BENCH_DEFINES   ?=
VERILATOR       ?= verilator

BENCH_BINARY    := $(BENCH_BUILD)/obj/$(BENCH_TOP)
BENCH_RANDOM    := +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED)

BENCH_RUNS      := sustained dense overflow stripes frame illegal backpressure config \
                   stall reset_core reset_ring reset_both

# ---------------------------------------------------------------------------
# Plusargs of each run
# ---------------------------------------------------------------------------

BENCH_ARGS_sustained    := +test=sustained
BENCH_ARGS_dense        := +test=dense +forwarding
BENCH_ARGS_overflow     := +test=overflow
BENCH_ARGS_stripes      := +test=stripes
BENCH_ARGS_frame        := +test=frame
BENCH_ARGS_illegal      := +test=illegal
BENCH_ARGS_backpressure := +test=backpressure +seed=$(BENCH_SEED)
BENCH_ARGS_config       := +test=config
BENCH_ARGS_stall        := +test=stall
BENCH_ARGS_reset_core   := +test=reset_core +seed=$(BENCH_SEED)
BENCH_ARGS_reset_ring   := +test=reset_ring +seed=$(BENCH_SEED)
BENCH_ARGS_reset_both   := +test=reset_both +seed=$(BENCH_SEED)

# Four-state runs are cut short: one stripe, and two points of the reset sweep.
BENCH_XSTATE_RUNS       ?= dense reset_both
BENCH_XSTATE_ARGS_dense      := +test=dense +stripes=1 +forwarding
BENCH_XSTATE_ARGS_reset_both := +test=reset_both +sweep=2

# ---------------------------------------------------------------------------
# Verdict of one log: no failure line, and BENCH PASS last
# ---------------------------------------------------------------------------

define bench_verdict
	if grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' $(1); then \
	  echo "$(2): FAIL, see $(1)"; grep -m 3 -e 'ERROR' -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(1); exit 1; \
	fi; \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $(if $(SIM_LOG_NOTES),-e '$(SIM_LOG_NOTES)') $(1) | tail -n 1); \
	if [ "$$last" != "BENCH PASS" ]; then \
	  echo "$(2): FAIL, last line '$$last', see $(1)"; exit 1; \
	fi
endef

# ---------------------------------------------------------------------------
# Verilator build and runs
# ---------------------------------------------------------------------------

.PHONY: bench bench-xstate bench-fault-forwarding \
        $(addprefix bench-,$(BENCH_RUNS)) $(addprefix bench-xstate-,$(BENCH_XSTATE_RUNS))

bench: $(addprefix bench-,$(BENCH_RUNS))

# $(call bench_verilate,BUILD,DESIGN) builds BUILD/obj/$(BENCH_TOP)
define bench_verilate
	mkdir -p $(1)/obj
	$(VERILATOR) --binary --timing --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  --top-module $(BENCH_TOP) -Mdir $(1)/obj -o $(BENCH_TOP) -j $(BENCH_THREADS) \
	  $(BENCH_DEFINES) $(2) $(BENCH_FILES) > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; exit 1; }
endef

$(BENCH_BINARY): $(BENCH_DESIGN) $(BENCH_FILES) tb/bench.mk
	$(call bench_verilate,$(BENCH_BUILD),$(BENCH_DESIGN))

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	@start=$$(date +%s.%N); \
	code=0; \
	$(BENCH_BINARY) $(BENCH_ARGS_$*) $(BENCH_RANDOM) +case_dir=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_BUILD)/$*.log 2>&1 || code=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f", end - start }'); \
	$(call bench_verdict,$(BENCH_BUILD)/$*.log,bench-$*); \
	if [ $$code -ne 0 ]; then echo "bench-$*: FAIL, exit code $$code"; exit 1; fi; \
	echo "bench-$*: PASS in $$seconds s, $$(grep '^FIGURE cycles' $(BENCH_BUILD)/$*.log | cut -d' ' -f3) cycles"

# ---------------------------------------------------------------------------
# Four-state runs
# ---------------------------------------------------------------------------

bench-xstate: $(addprefix bench-xstate-,$(BENCH_XSTATE_RUNS))

$(addprefix bench-xstate-,$(BENCH_XSTATE_RUNS)): bench-xstate-%: $(BENCH_DESIGN) $(BENCH_FILES)
	@if [ -z '$(strip $(call SIM_RUN,top,files,args))' ]; then \
	  echo "bench-xstate-$*: FAIL, SIM_RUN is not defined (tools/tools.mk)"; exit 1; \
	fi
	@mkdir -p $(BENCH_BUILD)
	@code=0; \
	$(call SIM_RUN,$(BENCH_TOP),$(BENCH_DEFINES) $(BENCH_DESIGN) $(BENCH_FILES),$(BENCH_XSTATE_ARGS_$*) \
	  +case_dir=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD)) > $(BENCH_BUILD)/xstate_$*.log 2>&1 || code=$$?; \
	$(call bench_verdict,$(BENCH_BUILD)/xstate_$*.log,bench-xstate-$*); \
	if [ $$code -ne 0 ]; then echo "bench-xstate-$*: FAIL, exit code $$code"; exit 1; fi; \
	echo "bench-xstate-$*: PASS"

# ---------------------------------------------------------------------------
# Forwarding counts on a planted fault
# ---------------------------------------------------------------------------

# The patched banks never compare a request with the add stage, so the
# dense run must end with a zero count of adder sums taken.
BENCH_FAULT_BUILD := $(BENCH_BUILD)/fault
BENCH_FAULT_PATCH := tests/faults/bank_adder_compare.patch

bench-fault-forwarding: $(BENCH_DESIGN) $(BENCH_FILES) $(BENCH_FAULT_PATCH)
	rm -rf $(BENCH_FAULT_BUILD)
	mkdir -p $(BENCH_FAULT_BUILD)
	cp -r rtl $(BENCH_FAULT_BUILD)/
	patch -p1 -d $(BENCH_FAULT_BUILD) < $(BENCH_FAULT_PATCH)
	$(call bench_verilate,$(BENCH_FAULT_BUILD),$(patsubst rtl/%,$(BENCH_FAULT_BUILD)/rtl/%,$(BENCH_DESIGN)))
	sh tests/checks/expect_failure.sh forwarding "case 'adder sum, 1 cycle' never taken" \
	  $(BENCH_FAULT_BUILD)/dense.log $(BENCH_FAULT_BUILD)/obj/$(BENCH_TOP) $(BENCH_ARGS_dense) \
	  $(BENCH_RANDOM) +case_dir=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD)
