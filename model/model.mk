# ===========================================================================
# model.mk : reference model targets
# ===========================================================================

PYTHON      ?= python3
MODEL_DIR   := model
MODEL_BUILD := build/model
CASES_DIR   := tests/cases

.PHONY: model-check cases accuracy

model-check:
	$(PYTHON) $(MODEL_DIR)/selfcheck.py

cases:
	$(PYTHON) $(MODEL_DIR)/generate_cases.py --output $(CASES_DIR)

# report kept in the build folder, printed after the script succeeds
accuracy:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) $(MODEL_DIR)/accuracy.py > $(MODEL_BUILD)/accuracy.txt
	cat $(MODEL_BUILD)/accuracy.txt
