# ==========================================================================
# model.mk : reference model targets, included from the top Makefile
# ==========================================================================

PYTHON      ?= python3
MODEL_DIR   := model
CASES_DIR   := tests/cases

.PHONY: model model-check

model:
	$(PYTHON) -B $(MODEL_DIR)/make_cases.py --out $(CASES_DIR)

model-check:
	$(PYTHON) -B $(MODEL_DIR)/check_model.py --cases $(CASES_DIR)
