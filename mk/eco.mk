# engineering changes: patched copies of the frozen sources
# Revision A is the base with eco/a's patches, revision B is revision A with eco/b's. The tree of a revision is
# made again only when the sum of the base files and its patches changes.

ECO_DIR := build/eco
ECO_REVISIONS := a b
ECO_BASE_FILES := design.json $(DESIGN_FILES) $(BENCH_FILES) tb/reset_x_tb.sv tb/scan_shift_tb.sv
eco_patches_a := $(sort $(wildcard eco/a/*.patch))
eco_patches_b := $(eco_patches_a) $(sort $(wildcard eco/b/*.patch))

.PHONY: eco-sources

define eco_tree
$(ECO_DIR)/$(1)/sources.sum: FORCE
	@mkdir -p $$(@D)
	@sum=$$$$(cat $(ECO_BASE_FILES) $$(eco_patches_$(1)) | sha256sum | cut -c1-32); \
	if [ -f $$(@D)/design.json ] && [ "$$$$(cat $$@ 2>/dev/null)" = "$$$$sum" ]; then \
		echo "revision $(1): sources unchanged"; \
	else \
		rm -rf $$(@D)/src $$@ && mkdir -p $$(@D)/src && cp --parents $(ECO_BASE_FILES) $$(@D)/src && \
		for patch in $$(eco_patches_$(1)); do \
			patch --quiet --forward --no-backup-if-mismatch -p1 -d $$(@D)/src < $$$$patch \
				|| { echo "revision $(1): $$$$patch does not apply"; exit 1; }; \
		done && \
		$(PYTHON) scripts/eco_design.py --tree $$(@D)/src --out $$(@D)/design.json && \
		echo $$$$sum > $$@ && echo "revision $(1): sources patched with $$(eco_patches_$(1))"; \
	fi
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_tree,$(revision))))

eco-sources: $(foreach revision,$(ECO_REVISIONS),$(ECO_DIR)/$(revision)/sources.sum)

# ECO stage of each revision: the patch's cones from the revision's synthesized netlist, then a script on the
# routed database of the revision before it. Stages run again only when the sum of their inputs changes, as the
# base flow's do.
ECO_THREADS ?= 4
eco_start_a := $(FLOW_DIR)/final
eco_start_sum_a := $(FLOW_DIR)/9_finish.sum
eco_reference_a := $(SYNTH_NETLIST)
eco_start_b := $(ECO_DIR)/a/final
eco_start_sum_b := $(ECO_DIR)/a/eco.sum
eco_reference_b := $(ECO_DIR)/a/synth/sld_decoder.v

.PHONY: eco eco-synth eco-scan-check $(foreach revision,$(ECO_REVISIONS),eco-$(revision) eco-ir-$(revision))

define eco_layout
$(ECO_DIR)/$(1)/patch.tcl: $(ECO_DIR)/$(1)/synth/sld_decoder.v $(eco_reference_$(1)) scripts/eco_cone.tcl \
		flow/$(DESIGN)/eco_$(1).tcl
	tclsh scripts/eco_cone.tcl flow/$(DESIGN)/eco_$(1).tcl $$< $(eco_reference_$(1)) $$@ $(CELL_VIEWS) \
		> $$(@D)/patch.log 2>&1 || { rm -f $$@; cat $$(@D)/patch.log; exit 1; }
	@cat $$(@D)/patch.log

$(ECO_DIR)/$(1)/eco.sum $(ECO_DIR)/$(1)/gds.sum: $(ECO_DIR)/$(1)/%.sum: FORCE
	$$(run_stage)

$(ECO_DIR)/$(1)/eco.sum: $(eco_start_sum_$(1)) $(ECO_DIR)/$(1)/patch.tcl
$(ECO_DIR)/$(1)/eco.sum: private export FLOW_BUILD := $(ECO_DIR)/$(1)
$(ECO_DIR)/$(1)/eco.sum: private export ECO_NAME := $(1)
$(ECO_DIR)/$(1)/eco.sum: private export ECO_START := $(eco_start_$(1))
$(ECO_DIR)/$(1)/eco.sum: private FLOW_THREADS = $(ECO_THREADS)
$(ECO_DIR)/$(1)/eco.sum: private script_eco := flow/eco.tcl
$(ECO_DIR)/$(1)/eco.sum: private inputs_eco := $(eco_start_sum_$(1)) $(ECO_DIR)/$(1)/patch.tcl $(FLOW_COMMON) \
	flow/eco.tcl flow/$(DESIGN)/eco_$(1).tcl flow/$(DESIGN)/place.tcl flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/route.tcl \
	scripts/clock_report.tcl

$(ECO_DIR)/$(1)/gds.sum: $(ECO_DIR)/$(1)/eco.sum
$(ECO_DIR)/$(1)/gds.sum: private inputs_gds := $(ECO_DIR)/$(1)/eco.sum flow/stream_gds.py
$(ECO_DIR)/$(1)/gds.sum: private outputs_gds := $(ECO_DIR)/$(1)/final.gds
$(ECO_DIR)/$(1)/gds.sum: private command_gds = $(PYTHON) flow/stream_gds.py --def $(ECO_DIR)/$(1)/final.def \
	--lef $(GDS_LEFS) --gds $(GDS_CELLS) --map $(PLATFORM_DIR)/sg13g2.map --top $(DESIGN) \
	--out $(ECO_DIR)/$(1)/final.gds > $(ECO_DIR)/$(1)/gds.log 2>&1

eco-$(1): $(ECO_DIR)/$(1)/gds.sum
	@sed -n '1,10p' $(ECO_DIR)/$(1)/eco.changes.rpt
	@sed -n '1,5p' $(ECO_DIR)/$(1)/eco.timing.rpt

# The drop script reads the stage database of the base's last stage, so the ECO database stands in under its name.
eco-ir-$(1): $(ECO_DIR)/$(1)/eco.sum
	@ln -sf eco.odb $(ECO_DIR)/$(1)/9_finish.odb
	@FLOW_BUILD=$(ECO_DIR)/$(1) $(PNR) -threads $(ECO_THREADS) -no_splash -exit -log $(ECO_DIR)/$(1)/9_finish.ir.log \
		flow/ir_drop.tcl > /dev/null || { tail -20 $(ECO_DIR)/$(1)/9_finish.ir.log; exit 1; }
	@grep -E '^(Net|Worstcase IR drop|Percentage drop) ' $(ECO_DIR)/$(1)/9_finish.ir.log
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_layout,$(revision))))

eco-synth: $(foreach revision,$(ECO_REVISIONS),$(ECO_DIR)/$(revision)/synth/sld_decoder.v)

eco: $(foreach revision,$(ECO_REVISIONS),eco-$(revision))

# scan shift through every chain of each revision's final netlist
eco-scan-check: eco
	@status=0; for revision in $(ECO_REVISIONS); do \
		$(MAKE) --no-print-directory scan-check SCAN_LAYOUT=$(ECO_DIR)/$$revision/final.v \
			SCAN_WORK=$(ECO_DIR)/$$revision/scan || status=1; \
	done; \
	exit $$status

# the project's own checks on each revision: scan shift through every chain, reset from an unknown start on the
# patched RTL and the final netlist, the testbench's figures on the synthesized and final netlists, and the
# layout targets
.PHONY: checks-eco

checks-eco: eco
	@status=0; for revision in $(ECO_REVISIONS); do \
		work=$(CHECKS_DIR)/eco_$$revision; \
		rtl=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DIR)/$$revision/design.json); \
		bench=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO_DIR)/$$revision/design.json); \
		echo "revision $$revision"; \
		$(CHECKS_MAKE) scan-check SCAN_LAYOUT=$(ECO_DIR)/$$revision/final.v SCAN_WORK=$$work/scan || status=1; \
		$(CHECKS_MAKE) reset-x RESET_NETLIST=$(ECO_DIR)/$$revision/final.v RESET_RTL="$$rtl" RESET_WORK=$$work/reset_x \
			|| status=1; \
		$(CHECKS_MAKE) netlist-figures FIGURE_NETLISTS="$(ECO_DIR)/$$revision/synth/sld_decoder.v $(ECO_DIR)/$$revision/final.v" \
			FIGURE_BENCH="$$bench" FIGURE_WORK=$$work/figures || status=1; \
		$(CHECKS_MAKE) check-targets TARGETS_DEF=$(ECO_DIR)/$$revision/final.def TARGETS_WORK=$$work/targets || status=1; \
	done; \
	$(CHECKS_MAKE) eco-b-clock-activity || status=1; \
	exit $$status

# the share of clock edges that each clock gate of revision B passes on the workload run, against its largest share
# (tests/cases/clock_activity/revision_b.txt), and the two copies with a gate opened too often that must fail it
.PHONY: eco-b-clock-activity

eco-b-clock-activity: eco-sources
	@$(CHECKS_MAKE) clock-activity clock-activity-bad ACTIVITY_LIMITS=tests/cases/clock_activity/revision_b.txt \
		ACTIVITY_DESIGN=$(ECO_DIR)/b/design.json ACTIVITY_WORK=$(CHECKS_DIR)/eco_b/clock_activity
