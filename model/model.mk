# ============================================================================
# model.mk : reference model targets (cases, counts, model self-test)
# ============================================================================

PYTHON3     ?= python3
MODEL_DIR   := model
CASES_DIR   := tests/cases

.PHONY: cases counts model-selftest

cases:
	$(PYTHON3) $(MODEL_DIR)/gen_cases.py --out $(CASES_DIR)

counts:
	$(PYTHON3) $(MODEL_DIR)/counts.py

model-selftest:
	$(PYTHON3) $(MODEL_DIR)/obmc_model.py --selftest
