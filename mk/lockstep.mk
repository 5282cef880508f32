# lock-step comparison by simulation of a revision's RTL with the RTL that it must equal at every port
# The reference tree's modules are renamed, so that both tops run side by side in one simulation on the same
# random stimulus, and every output port is compared in every core cycle.

include tools/lockstep.mk

LOCKSTEP_DIR := build/lockstep
LOCKSTEP_BENCH := tests/lockstep/lockstep_tb.sv
LOCKSTEP_CYCLES ?= 2000000
LOCKSTEP_SEED ?= 1
LOCKSTEP_LONG_CYCLES ?= 20000000
LOCKSTEP_LONG_SEED ?= 2
LOCKSTEP_CALM_CYCLES ?= 1500000
LOCKSTEP_PLUSARGS ?=

# pairs: the candidate's and the reference's design files, and the targets that write their trees
LOCKSTEP_PAIRS := sram1k lp
lockstep_candidate_sram1k := $(S1K_DIR)/design.json
lockstep_reference_sram1k := $(LP_DIR)/design.json
lockstep_trees_sram1k := sram1k-sources lp-sources
lockstep_candidate_lp := $(LP_DIR)/design.json
lockstep_reference_lp := $(ECO_DIR)/b/design.json
lockstep_trees_lp := lp-sources eco-sources

# the run that must fail: a planted fault of the candidate, from its patched copy under the run's folder
lockstep_fault_sram1k := tests/cases/lockstep/sram1k_bad.patch
lockstep_fault_lp := tests/cases/lockstep/lp_bad.patch

# the folder of a run, so that seeds can run side by side
lockstep_work = $(LOCKSTEP_DIR)/$(2)/seed_$(4)

lockstep_sources = $(PYTHON) -c 'import json, sys; print("\n".join(sys.argv[2] + f for f in json.load(open(sys.argv[1]))["files"]))'

# pair $(1), run name $(2), cycles $(3), seed $(4), fault patch $(5) or none
define lockstep_prepare
	@rm -rf $(lockstep_work) && mkdir -p $(lockstep_work)
	@$(PYTHON) scripts/lockstep_rename.py --design $(lockstep_reference_$(1)) --prefix reference_ \
		--out $(lockstep_work)/reference --list $(lockstep_work)/reference.f --module sld_decoder
	$(if $(5),@mkdir -p $(lockstep_work)/root && cp -r --parents $(dir $(lockstep_candidate_$(1)))src $(lockstep_work)/root)
	$(if $(5),@patch --quiet --forward --no-backup-if-mismatch -p1 -d $(lockstep_work)/root < $(5) \
		|| { echo "$(2): $(5) does not apply to a copy of $(dir $(lockstep_candidate_$(1)))src"; exit 1; })
	@$(lockstep_sources) $(lockstep_candidate_$(1)) '$(if $(5),$(lockstep_work)/root/)' > $(lockstep_work)/files.f
	@cat $(lockstep_work)/reference.f >> $(lockstep_work)/files.f
	@echo $(LOCKSTEP_BENCH) >> $(lockstep_work)/files.f
endef

define lockstep_simulate
	@echo "$(2): $(lockstep_candidate_$(1)) against $(lockstep_reference_$(1)), $(3) cycles, seed $(4)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory lockstep-simulate LOCKSTEP_FILES=$(lockstep_work)/files.f \
		LOCKSTEP_LOG=$(lockstep_work)/run.log LOCKSTEP_RUN_SEED=$(4) LOCKSTEP_RUN_CYCLES=$(3) \
		LOCKSTEP_PLUSARGS='$(5) $(LOCKSTEP_PLUSARGS)'; \
	echo $$? > $(lockstep_work)/status; \
	echo "$(2): simulation exit $$(cat $(lockstep_work)/status) after $$(( $$(date +%s) - start )) s, log $(lockstep_work)/run.log"
endef

# pair $(1), run name $(2), cycles $(3), seed $(4), plusargs $(5)
define lockstep_pass
	$(call lockstep_prepare,$(1),$(2),$(3),$(4),)
	$(call lockstep_simulate,$(1),$(2),$(3),$(4),$(5))
	@grep -E '^(stacks |AXI4-Lite:|resets:|first cycle |core reset:|control reset:|difference )' $(lockstep_work)/run.log || true
	@if [ "$$(cat $(lockstep_work)/status)" = 0 ] && grep -q '^LOCKSTEP PASS' $(lockstep_work)/run.log; then \
		grep '^LOCKSTEP PASS' $(lockstep_work)/run.log; \
	else \
		grep '^LOCKSTEP FAIL' $(lockstep_work)/run.log || { tail -20 $(lockstep_work)/run.log; echo "LOCKSTEP FAIL: no verdict"; }; \
		echo "reproduce with: make lockstep-$(1) LOCKSTEP_CYCLES=$(3) LOCKSTEP_SEED=$(4) LOCKSTEP_PLUSARGS='$(strip $(5) $(LOCKSTEP_PLUSARGS))'"; \
		exit 1; \
	fi
endef

# the fault must end the run with a difference at a port, not with an error of another kind
define lockstep_fail
	$(call lockstep_prepare,$(1),$(2),$(3),$(4),$(lockstep_fault_$(1)))
	$(call lockstep_simulate,$(1),$(2),$(3),$(4))
	@if [ "$$(cat $(lockstep_work)/status)" != 0 ] && grep -q '^LOCKSTEP FAIL .* port=' $(lockstep_work)/run.log; then \
		echo "$(2): the comparison fails on $(lockstep_fault_$(1)), as it must"; \
		grep '^LOCKSTEP FAIL' $(lockstep_work)/run.log; \
	else \
		tail -5 $(lockstep_work)/run.log; \
		echo "$(2): the comparison does not find $(lockstep_fault_$(1))"; \
		exit 1; \
	fi
endef

.PHONY: lockstep $(foreach pair,$(LOCKSTEP_PAIRS),lockstep-$(pair) lockstep-$(pair)-long lockstep-$(pair)-bad)

define lockstep_targets
lockstep-$(1): $(lockstep_trees_$(1))
	$$(call lockstep_pass,$(1),lockstep-$(1),$$(LOCKSTEP_CYCLES),$$(LOCKSTEP_SEED))

lockstep-$(1)-long: $(lockstep_trees_$(1))
	$$(call lockstep_pass,$(1),lockstep-$(1)-long,$$(LOCKSTEP_LONG_CYCLES),$$(LOCKSTEP_LONG_SEED),+calm_cycles=$$(LOCKSTEP_CALM_CYCLES))

lockstep-$(1)-bad: $(lockstep_trees_$(1))
	$$(call lockstep_fail,$(1),lockstep-$(1)-bad,$$(LOCKSTEP_CYCLES),$$(LOCKSTEP_SEED))
endef
$(foreach pair,$(LOCKSTEP_PAIRS),$(eval $(call lockstep_targets,$(pair))))

lockstep: $(foreach pair,$(LOCKSTEP_PAIRS),lockstep-$(pair) lockstep-$(pair)-bad)
