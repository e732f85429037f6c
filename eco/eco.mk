# ===========================================================================
# eco.mk : ECO 1, legal-range output, on the release 1.1 layout
# ===========================================================================

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------

# The release's sources stay as they are. The patches apply, in name order,
# to a copy of the folders that they touch, and the cases of the change join
# the release's cases in that copy.
ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_CASES    := $(sort $(wildcard eco/cases/*))
ECO_FOLDERS  := rtl model tb tests/cases
ECO_COPIED   := $(shell find $(ECO_FOLDERS) -type f -not -name "*.pyc" | sort)
ECO_RTL      := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SYNTH_SOURCES))

.PHONY: eco-src eco-src-inputs

eco-src: $(ECO_SRC)/applied.sha256

$(ECO_DIR)/src-inputs.sha256: eco-src-inputs
	@mkdir -p $(@D)
	@sha256sum $(ECO_COPIED) $(ECO_PATCHES) $(ECO_CASES) eco/eco.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied.sha256: $(ECO_DIR)/src-inputs.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(if $(ECO_CASES),cp $(ECO_CASES) $(ECO_SRC)/tests/cases/)
	cp $< $@

$(ECO_RTL): $(ECO_SRC)/applied.sha256

# ---------------------------------------------------------------------------
# Testbench on the patched copy
# ---------------------------------------------------------------------------

# The bench's own rules run on the copy's bench, RTL and cases, in a build
# folder of their own, for example make eco-bench-config.
ECO_BENCH_BUILD  := $(ECO_DIR)/tb
ECO_BENCH_FILES  := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(BENCH_FILES))
ECO_BENCH_DESIGN := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(filter-out tb/%,$(BENCH_DESIGN))) \
                    $(ECO_SRC)/tb/cells/ICGx1_ASAP7_75t_L.v
ECO_BENCH_VARS    = BENCH_BUILD=$(ECO_BENCH_BUILD) BENCH_FILES="$(ECO_BENCH_FILES)" \
                    BENCH_DESIGN="$(ECO_BENCH_DESIGN)" BENCH_CASES=$(ECO_SRC)/tests/cases

.PHONY: eco-bench eco-bench-xstate $(addprefix eco-bench-,$(BENCH_RUNS))

eco-bench: eco-src
	$(MAKE) --no-print-directory bench $(ECO_BENCH_VARS)

eco-bench-xstate: eco-src
	$(MAKE) --no-print-directory bench-xstate $(ECO_BENCH_VARS)

$(addprefix eco-bench-,$(BENCH_RUNS)): eco-bench-%: eco-src
	$(MAKE) --no-print-directory bench-$* $(ECO_BENCH_VARS)
