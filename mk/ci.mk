# checks run on every landing, and the whole sign-off

CI_DIR := build/ci
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/sld_decoder.toml

.PHONY: ci ci-function ci-early

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early build/flow/placed.def --out $(CI_DIR)/early

# each stage runs even when an earlier one fails, and the last line counts them
CI_STAGES := ci-function ci-place eqcheck-layout ci-early checks

ci:
	@passed=0; failed=0; \
	for stage in $(CI_STAGES); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$stage; then \
			passed=$$((passed + 1)); echo "ci stage $$stage passed in $$(( $$(date +%s) - start )) s"; \
		else \
			failed=$$((failed + 1)); echo "ci stage $$stage FAILED after $$(( $$(date +%s) - start )) s"; \
		fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# whole rebuild and sign-off, outside CI
SIGNOFF_OUT := build/signoff/sld_decoder

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory layout handoff
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
