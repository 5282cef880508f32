# low-power revision of revision B
# Its tree is revision B's sources with eco/lp's patches on top, at revision B's period and constraints. Its layout
# takes the base flow's stages with its own netlist and build folder, and its own clock settings.

LP_NAME := $(DESIGN)_lp
LP_DIR := build/lp
LP_FLOW := $(LP_DIR)/flow
LP_SDC := constraints/$(DESIGN).sdc
LP_SETTINGS := flow/$(LP_NAME)
LP_NETLIST := $(LP_DIR)/synth/$(DESIGN).v
LP_THREADS ?= 8
lp_patches := $(eco_patches_b) $(sort $(wildcard eco/lp/*.patch))

.PHONY: lp lp-sources lp-synth lp-place lp-groute lp-ir lp-paths lp-check-floorplan lp-check-floorplan-bad \
	lp-layout-png checks-lp power-breakdown lp-clock-activity lp-clock-activity-bad

# sources
$(LP_DIR)/sources.sum: FORCE
	@mkdir -p $(@D)
	@sum=$$(cat $(ECO_BASE_FILES) $(lp_patches) | sha256sum | cut -c1-32); \
	if [ -f $(@D)/design.json ] && [ "$$(cat $@ 2>/dev/null)" = "$$sum" ]; then \
		echo "low-power revision: sources unchanged"; \
	else \
		rm -rf $(@D)/src $@ && mkdir -p $(@D)/src && cp --parents $(ECO_BASE_FILES) $(@D)/src && \
		for patch in $(lp_patches); do \
			patch --quiet --forward --no-backup-if-mismatch -p1 -d $(@D)/src < $$patch \
				|| { echo "low-power revision: $$patch does not apply"; exit 1; }; \
		done && \
		$(PYTHON) scripts/eco_design.py --tree $(@D)/src --out $(@D)/design.json && \
		echo $$sum > $@ && echo "low-power revision: sources patched with $(lp_patches)"; \
	fi

lp-sources: $(LP_DIR)/sources.sum

lp-synth: $(LP_NETLIST)

# layout stages, each with the base stage's inputs moved to the revision's netlist and folder
LP_STAGES := 1_floorplan 2_pdn 3_gplace 4_repair 5_dplace 6_cts 7_groute 8_droute 9_finish
lp_inputs = $(subst $(FLOW_DIR)/,$(LP_FLOW)/,$(subst $(LAYOUT_NETLIST),$(LP_NETLIST),$(inputs_$(1)))) \
	$(wildcard $(LP_SETTINGS)/*.tcl)

$(LP_FLOW)/%.sum: export FLOW_BUILD := $(LP_FLOW)
$(LP_FLOW)/%.sum: export FLOW_NETLIST := $(LP_NETLIST)
$(LP_FLOW)/%.sum: export FLOW_SDC := $(LP_SDC)
$(LP_FLOW)/%.sum: export FLOW_SETTINGS := $(LP_SETTINGS)
$(LP_FLOW)/%.sum: private FLOW_THREADS = $(LP_THREADS)
$(LP_FLOW)/%.sum: FORCE
	$(run_stage)

$(foreach stage,$(LP_STAGES),$(eval $(LP_FLOW)/$(stage).sum: private inputs_$(stage) := $(call lp_inputs,$(stage))))
$(LP_FLOW)/1_floorplan.sum: $(LP_NETLIST)
$(LP_FLOW)/2_pdn.sum: $(LP_FLOW)/1_floorplan.sum
$(LP_FLOW)/3_gplace.sum: $(LP_FLOW)/2_pdn.sum
$(LP_FLOW)/4_repair.sum: $(LP_FLOW)/3_gplace.sum
$(LP_FLOW)/5_dplace.sum: $(LP_FLOW)/4_repair.sum
$(LP_FLOW)/6_cts.sum: $(LP_FLOW)/5_dplace.sum
$(LP_FLOW)/7_groute.sum: $(LP_FLOW)/6_cts.sum
$(LP_FLOW)/8_droute.sum: $(LP_FLOW)/7_groute.sum
$(LP_FLOW)/9_finish.sum: $(LP_FLOW)/8_droute.sum
$(LP_FLOW)/10_gds.sum: $(LP_FLOW)/9_finish.sum

$(LP_FLOW)/10_gds.sum: private inputs_10_gds := $(LP_FLOW)/9_finish.sum flow/stream_gds.py
$(LP_FLOW)/10_gds.sum: private outputs_10_gds := $(LP_FLOW)/final.gds
$(LP_FLOW)/10_gds.sum: private command_10_gds = $(PYTHON) flow/stream_gds.py --def $(LP_FLOW)/final.def \
	--lef $(GDS_LEFS) --gds $(GDS_CELLS) --map $(PLATFORM_DIR)/sg13g2.map --top $(DESIGN) --out $(LP_FLOW)/final.gds \
	> $(LP_FLOW)/10_gds.log 2>&1

lp-place: $(LP_FLOW)/5_dplace.sum
	@sed -n '1,3p' $(LP_FLOW)/5_dplace.timing.rpt

lp-groute: $(LP_FLOW)/7_groute.sum
	@cat $(LP_FLOW)/7_groute.cells.rpt
	@sed -n '1,5p' $(LP_FLOW)/7_groute.timing.rpt

# static drop of each rail at the typical corner
lp-ir: $(LP_FLOW)/9_finish.sum
	@FLOW_BUILD=$(LP_FLOW) FLOW_SDC=$(LP_SDC) FLOW_SETTINGS=$(LP_SETTINGS) $(PNR) -threads $(LP_THREADS) -no_splash \
		-exit -log $(LP_FLOW)/9_finish.ir.log flow/ir_drop.tcl > /dev/null || { tail -20 $(LP_FLOW)/9_finish.ir.log; exit 1; }
	@grep -E '^(Net|Worstcase IR drop|Percentage drop) ' $(LP_FLOW)/9_finish.ir.log

# worst path of each class, at placement, global route and on the extracted layout
LP_PATH_STAGES ?= 5_dplace 7_groute 9_finish

lp-paths:
	@for stage in $(LP_PATH_STAGES); do \
		FLOW_BUILD=$(LP_FLOW) FLOW_SDC=$(LP_SDC) FLOW_SETTINGS=$(LP_SETTINGS) PATH_STAGE=$$stage \
			PATH_REPORT=$(LP_FLOW)/$$stage.classes.rpt $(PNR) -threads $(LP_THREADS) -no_splash -exit \
			-log $(LP_FLOW)/$$stage.classes.log scripts/path_classes.tcl > /dev/null \
			|| { tail -5 $(LP_FLOW)/$$stage.classes.log; exit 1; }; \
		cat $(LP_FLOW)/$$stage.classes.rpt; \
	done

# the whole revision, from its sources to the GDS and the drop
lp: $(LP_FLOW)/10_gds.sum lp-ir
	@grep -v '^ *$$' $(LP_FLOW)/9_finish.cells.rpt | head -1
	@sed -n '1,5p' $(LP_FLOW)/9_finish.timing.rpt

lp-check-floorplan: $(LP_FLOW)/5_dplace.sum
	FLOORPLAN_DEF=$(LP_FLOW)/1_floorplan.def PLACED_DEF=$(LP_FLOW)/placed.def \
		$(PNR) -no_splash -exit scripts/check_floorplan.tcl

lp-check-floorplan-bad: $(LP_FLOW)/5_dplace.sum
	tests/cases/floorplan_bad.sh $(LP_FLOW) "$(PNR)"

lp-layout-png: $(LP_FLOW)/9_finish.sum
	$(PYTHON) scripts/layout_image.py --def $(LP_FLOW)/final.def --lef $(GDS_LEFS) --out doc/lp_layout.png \
		> $(LP_FLOW)/layout_png.log

# the project's own checks on the revision: scan shift through every chain, reset from an unknown start on its
# sources and final netlist, the testbench's figures on its synthesized, placed and final netlists, and the
# layout targets
lp_rtl = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_DIR)/design.json"))["files"]))')
lp_bench = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_DIR)/design.json"))["bench"]["files"]))')

checks-lp: lp
	@status=0; work=$(CHECKS_DIR)/lp; \
	$(CHECKS_MAKE) scan-check SCAN_LAYOUT=$(LP_FLOW)/final.v SCAN_WORK=$$work/scan || status=1; \
	$(CHECKS_MAKE) reset-x RESET_NETLIST=$(LP_FLOW)/final.v RESET_RTL="$(lp_rtl)" RESET_WORK=$$work/reset_x \
		|| status=1; \
	$(CHECKS_MAKE) netlist-figures FIGURE_NETLISTS="$(LP_NETLIST) $(LP_FLOW)/5_dplace.odb $(LP_FLOW)/final.v" \
		FIGURE_BENCH="$(lp_bench)" FIGURE_LIMITS=signoff/$(LP_NAME).limits.toml FIGURE_DESIGN=$(LP_DIR)/design.json \
		FIGURE_WORK=$$work/figures || status=1; \
	$(CHECKS_MAKE) check-targets TARGETS_DEF=$(LP_FLOW)/final.def TARGETS_FLOORPLAN_DEF=$(LP_FLOW)/1_floorplan.def \
		TARGETS_WORK=$$work/targets || status=1; \
	$(CHECKS_MAKE) lp-clock-activity lp-clock-activity-bad || status=1; \
	exit $$status

# the share of clock edges that each clock gate of the revision passes on the workload run, against its largest
# share (tests/cases/clock_activity/lp.txt), and the two copies with a gate opened too often that must fail it
lp-clock-activity: lp-sources
	@$(CHECKS_MAKE) clock-activity ACTIVITY_LIMITS=tests/cases/clock_activity/lp.txt ACTIVITY_DESIGN=$(LP_DIR)/design.json \
		ACTIVITY_WORK=$(CHECKS_DIR)/lp/clock_activity

lp-clock-activity-bad: lp-sources
	@$(CHECKS_MAKE) clock-activity-bad ACTIVITY_LIMITS=tests/cases/clock_activity/lp.txt ACTIVITY_DESIGN=$(LP_DIR)/design.json \
		ACTIVITY_WORK=$(CHECKS_DIR)/lp/clock_activity

# workload power of a sign-off run by class, by unit and by net
# POWER_RUN is the run's folder and POWER_NETLIST the final netlist that it judged.
POWER_RUN ?= $(SIGNOFF_DIR)/$(LP_NAME)
POWER_NETLIST ?= $(LP_FLOW)/final.v
POWER_SHARES := 'stack writer=writer_clock_gate.gate_cell.GATE' \
	'stack store, decoding=sequencer.row_active$$_DFFE_PP_.Q' \
	'stack store, half 0 capture=store.capture[0]$$_DFF_P_.Q' \
	'stack writer, reference beats=writer.ref_slice_valid$$_SDFF_PP0_.Q' \
	'unwrapper=unwrap.slice_valid$$_DFF_P_.Q' \
	'unwrapper, row buffer access=unwrap.buffer_enable$$_DFF_P_.Q' \
	'phase front=g_band[0].front_clock_gate.gate_cell.GATE' \
	'correspondence=correspondence_clock_gate.gate_cell.GATE' \
	'depth output=depth_valid'

power-breakdown:
	@$(PYTHON) scripts/power_breakdown.py --instances $(POWER_RUN)/power/instances.tsv --netlist $(POWER_NETLIST) \
		--cells $(CELL_VIEWS) --activity $(POWER_RUN)/activity/activity.tcl --share $(POWER_SHARES)
