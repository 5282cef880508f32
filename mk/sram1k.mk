# derivative of the low-power revision with its stack store on six 1,024 x 64 SRAMs
# Its tree is the low-power revision's patched sources with the units of eco/sram1k in place of theirs, at revision
# B's period and constraints. Its layout takes the base flow's stages with its own netlist, folder and settings.

S1K_NAME := $(DESIGN)_sram1k
S1K_DIR := build/sram1k
S1K_FLOW := $(S1K_DIR)/flow
S1K_SDC := constraints/$(DESIGN).sdc
S1K_SETTINGS := flow/$(S1K_NAME)
S1K_NETLIST := $(S1K_DIR)/synth/$(DESIGN).v
S1K_THREADS ?= 8
S1K_UNITS := $(sort $(wildcard eco/sram1k/*.sv))
S1K_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

.PHONY: sram1k sram1k-sources sram1k-synth sram1k-place sram1k-groute sram1k-ir sram1k-paths sram1k-check-floorplan \
	sram1k-check-routed sram1k-check-floorplan-bad sram1k-grid-bad sram1k-layout-png sram1k-congestion-png checks-sram1k \
	sram1k-clock-activity sram1k-clock-activity-bad

# sources
$(S1K_DIR)/sources.sum: FORCE
	@mkdir -p $(@D)
	@sum=$$(cat $(ECO_BASE_FILES) $(lp_patches) $(S1K_UNITS) | sha256sum | cut -c1-32); \
	if [ -f $(@D)/design.json ] && [ "$$(cat $@ 2>/dev/null)" = "$$sum" ]; then \
		echo "sram1k derivative: sources unchanged"; \
	else \
		rm -rf $(@D)/src $@ && mkdir -p $(@D)/src && cp --parents $(ECO_BASE_FILES) $(@D)/src && \
		for patch in $(lp_patches); do \
			patch --quiet --forward --no-backup-if-mismatch -p1 -d $(@D)/src < $$patch \
				|| { echo "sram1k derivative: $$patch does not apply"; exit 1; }; \
		done && \
		cp $(S1K_UNITS) $(@D)/src/rtl/ && \
		$(PYTHON) scripts/eco_design.py --tree $(@D)/src --out $(@D)/design.json --add-file rtl/sram_1024x64.sv \
			--macros $(S1K_MACROS) && \
		echo $$sum > $@ && echo "sram1k derivative: low-power sources with $(notdir $(S1K_UNITS))"; \
	fi

sram1k-sources: $(S1K_DIR)/sources.sum

$(S1K_NETLIST): export SYNTH_MACROS := $(S1K_MACROS)

sram1k-synth: $(S1K_NETLIST)

# layout stages, each with the base stage's inputs moved to the derivative's netlist and folder, and with its own
# settings
S1K_STAGES := 1_floorplan 2_pdn 3_gplace 4_repair 5_dplace 6_cts 7_groute 8_droute 9_finish
s1k_inputs = $(subst $(FLOW_DIR)/,$(S1K_FLOW)/,$(subst $(LAYOUT_NETLIST),$(S1K_NETLIST),$(inputs_$(1)))) \
	$(wildcard $(S1K_SETTINGS)/*.tcl)

$(S1K_FLOW)/%.sum: export FLOW_BUILD := $(S1K_FLOW)
$(S1K_FLOW)/%.sum: export FLOW_NETLIST := $(S1K_NETLIST)
$(S1K_FLOW)/%.sum: export FLOW_SDC := $(S1K_SDC)
$(S1K_FLOW)/%.sum: export FLOW_SETTINGS := $(S1K_SETTINGS)
$(S1K_FLOW)/%.sum: private FLOW_THREADS = $(S1K_THREADS)
$(S1K_FLOW)/%.sum: FORCE
	$(run_stage)

$(foreach stage,$(S1K_STAGES),$(eval $(S1K_FLOW)/$(stage).sum: private inputs_$(stage) := $(call s1k_inputs,$(stage))))
$(S1K_FLOW)/1_floorplan.sum: $(S1K_NETLIST)
$(S1K_FLOW)/2_pdn.sum: $(S1K_FLOW)/1_floorplan.sum
$(S1K_FLOW)/3_gplace.sum: $(S1K_FLOW)/2_pdn.sum
$(S1K_FLOW)/4_repair.sum: $(S1K_FLOW)/3_gplace.sum
$(S1K_FLOW)/5_dplace.sum: $(S1K_FLOW)/4_repair.sum
$(S1K_FLOW)/6_cts.sum: $(S1K_FLOW)/5_dplace.sum
$(S1K_FLOW)/7_groute.sum: $(S1K_FLOW)/6_cts.sum
$(S1K_FLOW)/8_droute.sum: $(S1K_FLOW)/7_groute.sum
$(S1K_FLOW)/9_finish.sum: $(S1K_FLOW)/8_droute.sum
$(S1K_FLOW)/10_gds.sum: $(S1K_FLOW)/9_finish.sum

# The GDS and the picture take the derivative's own SRAMs, where the Makefile's lists name the released ones.
S1K_GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(S1K_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
S1K_GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(S1K_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)

$(S1K_FLOW)/10_gds.sum: private inputs_10_gds := $(S1K_FLOW)/9_finish.sum flow/stream_gds.py
$(S1K_FLOW)/10_gds.sum: private outputs_10_gds := $(S1K_FLOW)/final.gds
$(S1K_FLOW)/10_gds.sum: private command_10_gds = $(PYTHON) flow/stream_gds.py --def $(S1K_FLOW)/final.def \
	--lef $(S1K_GDS_LEFS) --gds $(S1K_GDS_CELLS) --map $(PLATFORM_DIR)/sg13g2.map --top $(DESIGN) \
	--out $(S1K_FLOW)/final.gds > $(S1K_FLOW)/10_gds.log 2>&1

sram1k-place: $(S1K_FLOW)/5_dplace.sum
	@cat $(S1K_FLOW)/1_floorplan.size.rpt
	@cat $(S1K_FLOW)/5_dplace.cells.rpt
	@sed -n '1,3p' $(S1K_FLOW)/5_dplace.timing.rpt

sram1k-groute: $(S1K_FLOW)/7_groute.sum
	@cat $(S1K_FLOW)/7_groute.cells.rpt
	@grep 'GRT-9011' $(S1K_FLOW)/7_groute.log
	@sed -n '1,5p' $(S1K_FLOW)/7_groute.timing.rpt

# worst path of each class, at placement, global route and on the extracted layout
S1K_PATH_STAGES ?= 5_dplace 7_groute 9_finish

sram1k-paths:
	@for stage in $(S1K_PATH_STAGES); do \
		FLOW_BUILD=$(S1K_FLOW) FLOW_SDC=$(S1K_SDC) FLOW_SETTINGS=$(S1K_SETTINGS) PATH_STAGE=$$stage \
			PATH_REPORT=$(S1K_FLOW)/$$stage.classes.rpt $(PNR) -threads $(S1K_THREADS) -no_splash -exit \
			-log $(S1K_FLOW)/$$stage.classes.log scripts/path_classes.tcl > /dev/null \
			|| { tail -5 $(S1K_FLOW)/$$stage.classes.log; exit 1; }; \
		cat $(S1K_FLOW)/$$stage.classes.rpt; \
	done

# the derivative's clock tree: the stack SRAMs on a branch of their own
$(S1K_FLOW)/6_cts.sum: private script_6_cts := $(S1K_SETTINGS)/cts.tcl

# static drop of each rail at the typical corner
sram1k-ir: $(S1K_FLOW)/9_finish.sum
	@FLOW_BUILD=$(S1K_FLOW) FLOW_SDC=$(S1K_SDC) FLOW_SETTINGS=$(S1K_SETTINGS) $(PNR) -threads $(S1K_THREADS) -no_splash \
		-exit -log $(S1K_FLOW)/9_finish.ir.log flow/ir_drop.tcl > /dev/null || { tail -20 $(S1K_FLOW)/9_finish.ir.log; exit 1; }
	@grep -E '^(Net|Worstcase IR drop|Percentage drop) ' $(S1K_FLOW)/9_finish.ir.log

# the whole derivative, from its sources to the GDS and the drop
sram1k: $(S1K_FLOW)/10_gds.sum sram1k-ir
	@grep -v '^ *$$' $(S1K_FLOW)/9_finish.cells.rpt | head -1
	@sed -n '1,5p' $(S1K_FLOW)/9_finish.timing.rpt

# floorplan and scan check of the derivative's own plan, on the placed and the routed layout, on copies of the
# placed layout broken on purpose, and the grid stage on settings that leave the stack SRAMs out of the SRAM grid
S1K_CHECK = FLOORPLAN_PLAN=sram1k FLOORPLAN_DEF=$(S1K_FLOW)/1_floorplan.def

sram1k-check-floorplan: $(S1K_FLOW)/5_dplace.sum
	$(S1K_CHECK) PLACED_DEF=$(S1K_FLOW)/placed.def $(PNR) -no_splash -exit scripts/check_floorplan.tcl

sram1k-check-routed: $(S1K_FLOW)/9_finish.sum
	$(S1K_CHECK) PLACED_DEF=$(S1K_FLOW)/final.def $(PNR) -no_splash -exit scripts/check_floorplan.tcl

sram1k-check-floorplan-bad: $(S1K_FLOW)/5_dplace.sum
	tests/cases/floorplan_bad_sram1k.sh $(S1K_FLOW) "$(PNR)" "$(PYTHON)"

sram1k-grid-bad: $(S1K_FLOW)/1_floorplan.sum
	@FLOW_SDC=$(S1K_SDC) tests/cases/grid_bad_sram1k.sh $(S1K_FLOW) $(S1K_SETTINGS) "$(PNR)"

# pictures: the routed layout, and the global route's usage of each signal layer after the clock tree
sram1k-layout-png: $(S1K_FLOW)/9_finish.sum
	$(PYTHON) scripts/layout_image.py --def $(S1K_FLOW)/final.def --lef $(S1K_GDS_LEFS) --out doc/sram1k_layout.png \
		> $(S1K_FLOW)/layout_png.log

S1K_CONGESTION_STAGE ?= 6_cts

sram1k-congestion-png: $(S1K_FLOW)/$(S1K_CONGESTION_STAGE).sum
	@FLOW_BUILD=$(S1K_FLOW) FLOW_SDC=$(S1K_SDC) FLOW_SETTINGS=$(S1K_SETTINGS) CONGESTION_STAGE=$(S1K_CONGESTION_STAGE) \
		CONGESTION_OUT=$(S1K_FLOW)/$(S1K_CONGESTION_STAGE).congestion.map $(PNR) -threads $(S1K_THREADS) -no_splash -exit \
		-log $(S1K_FLOW)/$(S1K_CONGESTION_STAGE).congestion.log scripts/congestion_map.tcl > /dev/null \
		|| { tail -5 $(S1K_FLOW)/$(S1K_CONGESTION_STAGE).congestion.log; exit 1; }
	$(PYTHON) scripts/congestion_image.py --map $(S1K_FLOW)/$(S1K_CONGESTION_STAGE).congestion.map \
		--out $(S1K_FLOW)/$(S1K_CONGESTION_STAGE).congestion.png | tee $(S1K_FLOW)/$(S1K_CONGESTION_STAGE).congestion.rpt

# the project's own checks on the derivative: scan shift through every chain, reset from an unknown start on its
# sources and final netlist, the testbench's figures on its synthesized, placed and final netlists, and the
# layout targets, all with the derivative's SRAMs in place of the released ones
S1K_CHECKS_MAKE = $(CHECKS_MAKE) MACROS="$(S1K_MACROS)"
s1k_rtl = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(S1K_DIR)/design.json"))["files"]))')
s1k_bench = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(S1K_DIR)/design.json"))["bench"]["files"]))')

checks-sram1k: sram1k
	@status=0; work=$(CHECKS_DIR)/sram1k; \
	$(S1K_CHECKS_MAKE) scan-check SCAN_LAYOUT=$(S1K_FLOW)/final.v SCAN_WORK=$$work/scan || status=1; \
	$(S1K_CHECKS_MAKE) reset-x RESET_NETLIST=$(S1K_FLOW)/final.v RESET_RTL="$(s1k_rtl)" RESET_WORK=$$work/reset_x \
		|| status=1; \
	$(S1K_CHECKS_MAKE) netlist-figures FIGURE_NETLISTS="$(S1K_NETLIST) $(S1K_FLOW)/5_dplace.odb $(S1K_FLOW)/final.v" \
		FIGURE_BENCH="$(s1k_bench)" FIGURE_LIMITS=signoff/$(S1K_NAME).limits.toml FIGURE_DESIGN=$(S1K_DIR)/design.json \
		FIGURE_WORK=$$work/figures || status=1; \
	FLOORPLAN_PLAN=sram1k $(S1K_CHECKS_MAKE) check-targets TARGETS_DEF=$(S1K_FLOW)/final.def \
		TARGETS_FLOORPLAN_DEF=$(S1K_FLOW)/1_floorplan.def TARGETS_WORK=$$work/targets || status=1; \
	$(MAKE) --no-print-directory sram1k-check-routed sram1k-check-floorplan-bad sram1k-grid-bad || status=1; \
	$(MAKE) --no-print-directory sram1k-clock-activity sram1k-clock-activity-bad || status=1; \
	exit $$status

# the share of clock edges that each clock gate of the derivative passes on the workload run, against its largest
# share (tests/cases/clock_activity/sram1k.txt), and the two copies with a gate opened too often that must fail it
sram1k-clock-activity: sram1k-sources
	@$(S1K_CHECKS_MAKE) clock-activity ACTIVITY_LIMITS=tests/cases/clock_activity/sram1k.txt \
		ACTIVITY_DESIGN=$(S1K_DIR)/design.json ACTIVITY_WORK=$(CHECKS_DIR)/sram1k/clock_activity

sram1k-clock-activity-bad: sram1k-sources
	@$(S1K_CHECKS_MAKE) clock-activity-bad ACTIVITY_LIMITS=tests/cases/clock_activity/sram1k.txt \
		ACTIVITY_DESIGN=$(S1K_DIR)/design.json ACTIVITY_WORK=$(CHECKS_DIR)/sram1k/clock_activity
