# 133 MHz speed grade of revision B, built apart from release 1.0
# Its tree is revision B's sources with the grade's own patches on top, and its design description gives the
# grade's clock period, so that the testbench and the sign-off command run at it. Its layout takes the base flow's
# stages with the grade's netlist, constraints and build folder, and its own scripts where a stage differs.

GRADE := 133
GRADE_NAME := $(DESIGN)_$(GRADE)
GRADE_DIR := build/g$(GRADE)
GRADE_FLOW := $(GRADE_DIR)/flow
GRADE_SDC := constraints/$(GRADE_NAME).sdc
GRADE_SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
GRADE_SETTINGS := flow/$(GRADE_NAME)
GRADE_NETLIST := $(GRADE_DIR)/synth/$(DESIGN).v
GRADE_PERIOD := core_clk=7.50
GRADE_THREADS ?= 8
grade_patches := $(eco_patches_b) $(sort $(wildcard grade/$(GRADE)/*.patch))

.PHONY: grade grade-sources grade-synth grade-place grade-groute grade-ir grade-paths grade-check-floorplan \
	checks-grade

# sources
$(GRADE_DIR)/sources.sum: FORCE
	@mkdir -p $(@D)
	@sum=$$({ cat $(ECO_BASE_FILES) $(grade_patches); echo $(GRADE_PERIOD) $(GRADE_SDC); } | sha256sum | cut -c1-32); \
	if [ -f $(@D)/design.json ] && [ "$$(cat $@ 2>/dev/null)" = "$$sum" ]; then \
		echo "grade $(GRADE): sources unchanged"; \
	else \
		rm -rf $(@D)/src $@ && mkdir -p $(@D)/src && cp --parents $(ECO_BASE_FILES) $(@D)/src && \
		for patch in $(grade_patches); do \
			patch --quiet --forward --no-backup-if-mismatch -p1 -d $(@D)/src < $$patch \
				|| { echo "grade $(GRADE): $$patch does not apply"; exit 1; }; \
		done && \
		$(PYTHON) scripts/eco_design.py --tree $(@D)/src --out $(@D)/design.json --period $(GRADE_PERIOD) \
			--sdc $(GRADE_SDC) && \
		echo $$sum > $@ && echo "grade $(GRADE): sources patched with $(grade_patches)"; \
	fi

grade-sources: $(GRADE_DIR)/sources.sum

# synthesis at the grade's period
$(GRADE_NETLIST): $(GRADE_SDC)
$(GRADE_NETLIST): TREE_SDC := $(GRADE_SDC)

grade-synth: $(GRADE_NETLIST)

# layout stages, each with the base stage's inputs moved to the grade's netlist, constraints and folder
GRADE_STAGES := 1_floorplan 2_pdn 3_gplace 4_repair 5_dplace 6_cts 7_groute 8_droute 9_finish
grade_inputs = $(subst $(FLOW_DIR)/,$(GRADE_FLOW)/,$(subst $(LAYOUT_NETLIST),$(GRADE_NETLIST),$(subst \
	$(FLOW_SDC),$(GRADE_SDC),$(inputs_$(1)))))

$(GRADE_FLOW)/%.sum: export FLOW_BUILD := $(GRADE_FLOW)
$(GRADE_FLOW)/%.sum: export FLOW_NETLIST := $(GRADE_NETLIST)
$(GRADE_FLOW)/%.sum: export FLOW_SDC := $(GRADE_SDC)
$(GRADE_FLOW)/%.sum: private FLOW_THREADS = $(GRADE_THREADS)
$(GRADE_FLOW)/%.sum: FORCE
	$(run_stage)

$(foreach stage,$(GRADE_STAGES),$(eval $(GRADE_FLOW)/$(stage).sum: private inputs_$(stage) := $(call grade_inputs,$(stage))))
$(GRADE_FLOW)/1_floorplan.sum: $(GRADE_NETLIST)
$(GRADE_FLOW)/2_pdn.sum: $(GRADE_FLOW)/1_floorplan.sum
$(GRADE_FLOW)/3_gplace.sum: $(GRADE_FLOW)/2_pdn.sum
$(GRADE_FLOW)/4_repair.sum: $(GRADE_FLOW)/3_gplace.sum
$(GRADE_FLOW)/5_dplace.sum: $(GRADE_FLOW)/4_repair.sum
$(GRADE_FLOW)/6_cts.sum: $(GRADE_FLOW)/5_dplace.sum
$(GRADE_FLOW)/7_groute.sum: $(GRADE_FLOW)/6_cts.sum
$(GRADE_FLOW)/8_droute.sum: $(GRADE_FLOW)/7_groute.sum
$(GRADE_FLOW)/9_finish.sum: $(GRADE_FLOW)/8_droute.sum
$(GRADE_FLOW)/10_gds.sum: $(GRADE_FLOW)/9_finish.sum

# the grade's clock tree: SRAM branches off the root
$(GRADE_FLOW)/6_cts.sum: private script_6_cts := $(GRADE_SETTINGS)/cts.tcl
$(GRADE_FLOW)/6_cts.sum: private inputs_6_cts := $(GRADE_FLOW)/5_dplace.sum $(FLOW_COMMON) $(GRADE_SETTINGS)/cts.tcl \
	flow/cts_gates.tcl flow/cts_repair.tcl flow/$(DESIGN)/place.tcl flow/$(DESIGN)/clock.tcl $(GRADE_SETTINGS)/clock.tcl \
	scripts/clock_report.tcl

$(GRADE_FLOW)/10_gds.sum: private inputs_10_gds := $(GRADE_FLOW)/9_finish.sum flow/stream_gds.py
$(GRADE_FLOW)/10_gds.sum: private outputs_10_gds := $(GRADE_FLOW)/final.gds
$(GRADE_FLOW)/10_gds.sum: private command_10_gds = $(PYTHON) flow/stream_gds.py --def $(GRADE_FLOW)/final.def \
	--lef $(GDS_LEFS) --gds $(GDS_CELLS) --map $(PLATFORM_DIR)/sg13g2.map --top $(DESIGN) --out $(GRADE_FLOW)/final.gds \
	> $(GRADE_FLOW)/10_gds.log 2>&1

grade-place: $(GRADE_FLOW)/5_dplace.sum
	@sed -n '1,3p' $(GRADE_FLOW)/5_dplace.timing.rpt

grade-groute: $(GRADE_FLOW)/7_groute.sum
	@cat $(GRADE_FLOW)/7_groute.cells.rpt
	@sed -n '1,5p' $(GRADE_FLOW)/7_groute.timing.rpt

# static drop of each rail at the typical corner
grade-ir: $(GRADE_FLOW)/9_finish.sum
	@FLOW_BUILD=$(GRADE_FLOW) FLOW_SDC=$(GRADE_SDC) $(PNR) -threads $(GRADE_THREADS) -no_splash -exit \
		-log $(GRADE_FLOW)/9_finish.ir.log flow/ir_drop.tcl > /dev/null || { tail -20 $(GRADE_FLOW)/9_finish.ir.log; exit 1; }
	@grep -E '^(Net|Worstcase IR drop|Percentage drop) ' $(GRADE_FLOW)/9_finish.ir.log

# worst path of each class, at placement, global route and on the extracted layout
GRADE_PATH_STAGES ?= 5_dplace 7_groute 9_finish

grade-paths:
	@for stage in $(GRADE_PATH_STAGES); do \
		FLOW_BUILD=$(GRADE_FLOW) FLOW_SDC=$(GRADE_SDC) PATH_STAGE=$$stage PATH_REPORT=$(GRADE_FLOW)/$$stage.classes.rpt \
			$(PNR) -threads $(GRADE_THREADS) -no_splash -exit -log $(GRADE_FLOW)/$$stage.classes.log scripts/path_classes.tcl \
			> /dev/null || { tail -5 $(GRADE_FLOW)/$$stage.classes.log; exit 1; }; \
		cat $(GRADE_FLOW)/$$stage.classes.rpt; \
	done

# the whole grade, from its sources to the GDS and the drop
grade: $(GRADE_FLOW)/10_gds.sum grade-ir
	@grep -v '^ *$$' $(GRADE_FLOW)/9_finish.cells.rpt | head -1
	@sed -n '1,5p' $(GRADE_FLOW)/9_finish.timing.rpt

grade-check-floorplan: $(GRADE_FLOW)/5_dplace.sum
	FLOORPLAN_DEF=$(GRADE_FLOW)/1_floorplan.def PLACED_DEF=$(GRADE_FLOW)/placed.def \
		$(PNR) -no_splash -exit scripts/check_floorplan.tcl

# the project's own checks on the grade: scan shift through every chain, reset from an unknown start on its
# sources and final netlist, the testbench's figures at 7.50 ns on its synthesized, placed and final netlists, and
# the layout targets
grade_rtl = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_DIR)/design.json"))["files"]))')
grade_bench = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_DIR)/design.json"))["bench"]["files"]))')

checks-grade: grade
	@status=0; work=$(CHECKS_DIR)/grade_$(GRADE); \
	$(CHECKS_MAKE) scan-check SCAN_LAYOUT=$(GRADE_FLOW)/final.v SCAN_WORK=$$work/scan || status=1; \
	$(CHECKS_MAKE) reset-x RESET_NETLIST=$(GRADE_FLOW)/final.v RESET_RTL="$(grade_rtl)" RESET_WORK=$$work/reset_x \
		|| status=1; \
	$(CHECKS_MAKE) netlist-figures FIGURE_NETLISTS="$(GRADE_NETLIST) $(GRADE_FLOW)/5_dplace.odb $(GRADE_FLOW)/final.v" \
		FIGURE_BENCH="$(grade_bench)" FIGURE_LIMITS=signoff/$(GRADE_NAME).limits.toml FIGURE_DESIGN=$(GRADE_DIR)/design.json \
		FIGURE_WORK=$$work/figures || status=1; \
	$(CHECKS_MAKE) check-targets TARGETS_DEF=$(GRADE_FLOW)/final.def TARGETS_FLOORPLAN_DEF=$(GRADE_FLOW)/1_floorplan.def \
		TARGETS_WORK=$$work/targets || status=1; \
	exit $$status
