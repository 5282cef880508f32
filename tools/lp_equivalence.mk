# the low-power revision's synthesized netlist against revision B's sources, for tools/tools.mk
# Each golden is revision B's tree with some of the revision's stage gates added by the patches in
# tests/cases/equivalence. The candidate is always build/lp/synth/sld_decoder.v with its own synthesis stages,
# scan_en is held low, and a library clock gate may stand for the enable of its flip-flops.
LP_EQUIVALENCE_DIR = $(LP_DIR)/eqcheck/revision_b
LP_EQUIVALENCE_BUDGET ?= 1200
LP_STAGE_GATES := select unwrap depth
LP_STAGE_MODE ?= reset

lp_b_files = $(shell $(call tree_files,$(ECO_DIR)/b/design.json))
lp_job_keys := 'constants={scan_en: 0}' 'clock_gates=as_enables'

# paired registers list every point that differs, and free registers start from both resets held for four
# core edges
lp_modes := paired reset reset_chosen settled
lp_keys_paired := 'max_reported_differences=1000'
lp_keys_reset := 'registers=free' 'mode=reset' 'reset={core_rst_n: 0, ctrl_rst_n: 0}' 'reset_cycles=4'
lp_keys_settled := 'registers=free' 'mode=settled' 'settle_ticks=16'
lp_keys_reset_chosen := $(lp_keys_reset) 'unset_registers=chosen_after_reset'

# job $(1) against revision B's sources with the stage gates $(2) added, and keys $(3)
define lp_eqcheck
	rm -rf $(LP_EQUIVALENCE_DIR)/$(1) && mkdir -p $(LP_EQUIVALENCE_DIR)/$(1)/golden
	cp --parents $(lp_b_files) $(LP_EQUIVALENCE_DIR)/$(1)/golden
	for gate in $(2); do \
		patch --quiet --forward --no-backup-if-mismatch -p1 -d $(LP_EQUIVALENCE_DIR)/$(1)/golden/$(ECO_DIR)/b/src \
			< tests/cases/equivalence/lp_$${gate}_gate.patch || exit 1; \
	done
	$(PYTHON) tools/eqcheck/prepare.py --work $(LP_EQUIVALENCE_DIR)/$(1) --netlist $(LP_NETLIST) --stages $(LP_DIR)/synth/stages \
		--liberty $(SLOW_LIBERTY) --sources $(addprefix $(LP_EQUIVALENCE_DIR)/$(1)/golden/,$(lp_b_files)) \
		--window-columns "$$(cat $(LP_DIR)/synth/window_columns)" --threads $(EQCHECK_THREADS) \
		--budget $(LP_EQUIVALENCE_BUDGET) --set $(lp_job_keys) $(3)
	cd "$$(realpath $(LP_EQUIVALENCE_DIR)/$(1))" && start=$$(date +%s) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; } ; \
		echo "eqcheck $(1) exit $$status after $$(( $$(date +%s) - start )) s"; grep 'Verdict' run.log | tail -1; exit $$status
endef

.PHONY: eqcheck-lp-exact eqcheck-lp-whole $(addprefix eqcheck-lp-stage-,$(LP_STAGE_GATES)) equivalence-lp-rtl \
	equivalence-lp-exact equivalence-lp-whole $(addprefix equivalence-lp-stage-,$(LP_STAGE_GATES))

# the nine exact gates: all three stage gates in the golden, registers paired
eqcheck-lp-exact:
	$(call lp_eqcheck,exact,$(LP_STAGE_GATES),$(lp_keys_paired))

# the whole revision against revision B's sources, in mode LP_STAGE_MODE
eqcheck-lp-whole:
	$(if $(filter $(LP_STAGE_MODE),$(lp_modes)),,$(error LP_STAGE_MODE is one of $(lp_modes)))
	$(call lp_eqcheck,whole_$(LP_STAGE_MODE),,$(lp_keys_$(LP_STAGE_MODE)))

# one stage gate, with the other two in the golden
$(addprefix eqcheck-lp-stage-,$(LP_STAGE_GATES)): eqcheck-lp-stage-%:
	$(if $(filter $(LP_STAGE_MODE),$(lp_modes)),,$(error LP_STAGE_MODE is one of $(lp_modes)))
	$(call lp_eqcheck,$*_$(LP_STAGE_MODE),$(filter-out $*,$(LP_STAGE_GATES)),$(lp_keys_$(LP_STAGE_MODE)))

# neutral names for the rest of the project
equivalence-lp-exact: eqcheck-lp-exact
equivalence-lp-whole: eqcheck-lp-whole
$(addprefix equivalence-lp-stage-,$(LP_STAGE_GATES)): equivalence-lp-stage-%: eqcheck-lp-stage-%

equivalence-lp-rtl:
	@status=0; for part in exact whole $(addprefix stage-,$(LP_STAGE_GATES)); do \
		$(MAKE) --no-print-directory eqcheck-lp-$$part || status=1; \
	done; \
	exit $$status
