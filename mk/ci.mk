# checks run on every landing

CI_DIR := build/ci
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/sld_decoder.toml

.PHONY: ci ci-function ci-early

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early build/flow/placed.def --out $(CI_DIR)/early

ci: ci-function ci-place eqcheck-layout ci-early
