# checks run on every landing, and the whole sign-off

CI_DIR := build/ci
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/sld_decoder.toml

.PHONY: ci ci-function ci-early

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early build/flow/placed.def --out $(CI_DIR)/early

ci: ci-function ci-place eqcheck-layout ci-early checks

# whole rebuild and sign-off, outside CI
SIGNOFF_OUT := build/signoff/sld_decoder

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory layout handoff
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
