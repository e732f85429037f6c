# ===========================================================================
# eco.mk : synthesis and equivalence rules of the ECO's patched sources
# ===========================================================================

# Included after eco/eco.mk, whose patched copy these rules read. The
# release's own synthesis script runs on the copy, as for the release.

ECO_SYNTH_SIZE    := $(ECO_SYNTH_DIR)/kamacite_dnr.size.txt

.PHONY: eco-synth eco-synth-inputs eqcheck-eco-synth equiv-eco-synth

eco-synth: $(ECO_SYNTH_NETLIST) $(ECO_SYNTH_SIZE)

$(ECO_SYNTH_DIR)/inputs.sha256: eco-synth-inputs $(ECO_SRC)/applied.sha256
	@mkdir -p $(@D)
	@{ gatesyn --version; sha256sum $(ECO_RTL) $(filter-out $(SYNTH_SOURCES),$(SYNTH_INPUTS)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages $@
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" \
	  gatesyn --run-record $(ECO_SYNTH_DIR)/synth.run.json \
	  tools/synth.tcl $(ECO_SYNTH_DIR) $(SYNTH_SDC) $(ECO_RTL) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/kamacite_dnr.units.txt

$(ECO_SYNTH_SIZE): $(ECO_SYNTH_NETLIST) scripts/cell_count.py
	python3 scripts/cell_count.py $(ECO_SYNTH_NETLIST) --liberty $(SYNTH_LIBERTY) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

eqcheck-eco-synth: $(ECO_SYNTH_NETLIST)
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" \
	  tools/eqcheck.sh synth $(ECO_SYNTH_NETLIST) $(EQCHECK_DIR)/eco_synth $(ECO_SYNTH_DIR)/stages $(ECO_RTL)

equiv-eco-synth: eqcheck-eco-synth
