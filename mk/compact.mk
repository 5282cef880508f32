# compact derivative of revision B at 116 MHz, in a smaller outline with spare cells
# It lays revision B's synthesized netlist out again with the base flow's stages, its own build folder and the
# settings folder flow/sld_decoder_compact, whose files take the place of the design's files of the same name.

COMPACT_NAME := $(DESIGN)_compact
COMPACT_DIR := build/compact
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_SETTINGS := flow/$(COMPACT_NAME)
COMPACT_NETLIST := $(ECO_DIR)/b/synth/$(DESIGN).v
COMPACT_SDC := constraints/$(DESIGN).sdc
COMPACT_THREADS ?= 8

.PHONY: compact compact-place compact-groute compact-ir compact-paths compact-check-floorplan \
	compact-check-routed compact-check-floorplan-bad compact-grid-bad compact-checks-bad compact-layout-png compact-congestion-png checks-compact

# layout stages, each with the base stage's inputs moved to the derivative's netlist and folder, and with the
# derivative's own settings that the stage reads
COMPACT_STAGES := 1_floorplan 2_pdn 3_gplace 4_repair 5_dplace 6_cts 7_groute 8_droute 9_finish
compact_own_1_floorplan := floorplan.tcl
compact_own_2_pdn := pdn.tcl
compact_own_3_gplace := place.tcl anchors.tcl spares.tcl
compact_own_4_repair := place.tcl
compact_own_6_cts := place.tcl clock.tcl
compact_own_7_groute := place.tcl clock.tcl route.tcl
compact_own_8_droute := place.tcl clock.tcl route.tcl
compact_own_9_finish := route.tcl
compact_inputs = $(subst $(FLOW_DIR)/,$(COMPACT_FLOW)/,$(subst $(LAYOUT_NETLIST),$(COMPACT_NETLIST),$(inputs_$(1)))) \
	$(wildcard $(COMPACT_SETTINGS)/setup.tcl $(addprefix $(COMPACT_SETTINGS)/,$(compact_own_$(1))))

$(COMPACT_FLOW)/%.sum: export FLOW_BUILD := $(COMPACT_FLOW)
$(COMPACT_FLOW)/%.sum: export FLOW_NETLIST := $(COMPACT_NETLIST)
$(COMPACT_FLOW)/%.sum: export FLOW_SDC := $(COMPACT_SDC)
$(COMPACT_FLOW)/%.sum: export FLOW_SETTINGS := $(COMPACT_SETTINGS)
$(COMPACT_FLOW)/%.sum: private FLOW_THREADS = $(COMPACT_THREADS)
$(COMPACT_FLOW)/%.sum: FORCE
	$(run_stage)

$(foreach stage,$(COMPACT_STAGES),$(eval $(COMPACT_FLOW)/$(stage).sum: private inputs_$(stage) := \
	$(call compact_inputs,$(stage))))
$(COMPACT_FLOW)/1_floorplan.sum: $(COMPACT_NETLIST)
$(COMPACT_FLOW)/2_pdn.sum: $(COMPACT_FLOW)/1_floorplan.sum
$(COMPACT_FLOW)/3_gplace.sum: $(COMPACT_FLOW)/2_pdn.sum
$(COMPACT_FLOW)/4_repair.sum: $(COMPACT_FLOW)/3_gplace.sum
$(COMPACT_FLOW)/5_dplace.sum: $(COMPACT_FLOW)/4_repair.sum
$(COMPACT_FLOW)/6_cts.sum: $(COMPACT_FLOW)/5_dplace.sum
$(COMPACT_FLOW)/7_groute.sum: $(COMPACT_FLOW)/6_cts.sum
$(COMPACT_FLOW)/8_droute.sum: $(COMPACT_FLOW)/7_groute.sum
$(COMPACT_FLOW)/9_finish.sum: $(COMPACT_FLOW)/8_droute.sum
$(COMPACT_FLOW)/10_gds.sum: $(COMPACT_FLOW)/9_finish.sum

$(COMPACT_FLOW)/10_gds.sum: private inputs_10_gds := $(COMPACT_FLOW)/9_finish.sum flow/stream_gds.py
$(COMPACT_FLOW)/10_gds.sum: private outputs_10_gds := $(COMPACT_FLOW)/final.gds
$(COMPACT_FLOW)/10_gds.sum: private command_10_gds = $(PYTHON) flow/stream_gds.py --def $(COMPACT_FLOW)/final.def \
	--lef $(GDS_LEFS) --gds $(GDS_CELLS) --map $(PLATFORM_DIR)/sg13g2.map --top $(DESIGN) \
	--out $(COMPACT_FLOW)/final.gds > $(COMPACT_FLOW)/10_gds.log 2>&1

compact-place: $(COMPACT_FLOW)/5_dplace.sum
	@cat $(COMPACT_FLOW)/1_floorplan.size.rpt
	@sed -n '1,3p' $(COMPACT_FLOW)/5_dplace.timing.rpt

compact-groute: $(COMPACT_FLOW)/7_groute.sum
	@cat $(COMPACT_FLOW)/7_groute.cells.rpt
	@grep 'GRT-9011' $(COMPACT_FLOW)/7_groute.log
	@sed -n '1,5p' $(COMPACT_FLOW)/7_groute.timing.rpt

# static drop of each rail at the typical corner
compact-ir: $(COMPACT_FLOW)/9_finish.sum
	@FLOW_BUILD=$(COMPACT_FLOW) FLOW_SDC=$(COMPACT_SDC) FLOW_SETTINGS=$(COMPACT_SETTINGS) $(PNR) -threads $(COMPACT_THREADS) \
		-no_splash -exit -log $(COMPACT_FLOW)/9_finish.ir.log flow/ir_drop.tcl > /dev/null \
		|| { tail -20 $(COMPACT_FLOW)/9_finish.ir.log; exit 1; }
	@grep -E '^(Net|Worstcase IR drop|Percentage drop) ' $(COMPACT_FLOW)/9_finish.ir.log

# worst path of each class, at placement, global route and on the extracted layout
COMPACT_PATH_STAGES ?= 5_dplace 7_groute 9_finish

compact-paths:
	@for stage in $(COMPACT_PATH_STAGES); do \
		FLOW_BUILD=$(COMPACT_FLOW) FLOW_SDC=$(COMPACT_SDC) FLOW_SETTINGS=$(COMPACT_SETTINGS) PATH_STAGE=$$stage \
			PATH_REPORT=$(COMPACT_FLOW)/$$stage.classes.rpt $(PNR) -threads $(COMPACT_THREADS) -no_splash -exit \
			-log $(COMPACT_FLOW)/$$stage.classes.log scripts/path_classes.tcl > /dev/null \
			|| { tail -5 $(COMPACT_FLOW)/$$stage.classes.log; exit 1; }; \
		cat $(COMPACT_FLOW)/$$stage.classes.rpt; \
	done

# the grid stage's own check on a copy of the settings that leaves one turned SRAM out of its grid
compact-grid-bad: $(COMPACT_FLOW)/1_floorplan.sum
	@FLOW_SDC=$(COMPACT_SDC) tests/cases/grid_bad.sh $(COMPACT_FLOW) $(COMPACT_SETTINGS) "$(PNR)"

# pictures: the routed layout, and the first global route's usage of each signal layer after the clock tree
compact-layout-png: $(COMPACT_FLOW)/9_finish.sum
	$(PYTHON) scripts/layout_image.py --def $(COMPACT_FLOW)/final.def --lef $(GDS_LEFS) --out doc/compact_layout.png \
		> $(COMPACT_FLOW)/layout_png.log

compact-congestion-png: $(COMPACT_FLOW)/6_cts.sum
	@FLOW_BUILD=$(COMPACT_FLOW) FLOW_SDC=$(COMPACT_SDC) FLOW_SETTINGS=$(COMPACT_SETTINGS) CONGESTION_STAGE=6_cts \
		CONGESTION_OUT=$(COMPACT_FLOW)/6_cts.congestion.map $(PNR) -threads $(COMPACT_THREADS) -no_splash -exit \
		-log $(COMPACT_FLOW)/6_cts.congestion.log scripts/congestion_map.tcl > /dev/null \
		|| { tail -5 $(COMPACT_FLOW)/6_cts.congestion.log; exit 1; }
	$(PYTHON) scripts/congestion_image.py --map $(COMPACT_FLOW)/6_cts.congestion.map --out doc/compact_congestion.png \
		| tee $(COMPACT_FLOW)/6_cts.congestion.rpt

# the project's own checks on the derivative: scan shift through every chain, reset from an unknown start on
# revision B's sources and the final netlist, the testbench's figures on the placed and final netlists, and the
# floorplan and spare targets on the routed layout
compact_rtl = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/b/design.json"))["files"]))')
compact_bench = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/b/design.json"))["bench"]["files"]))')

checks-compact: compact
	@status=0; work=$(CHECKS_DIR)/compact; \
	$(CHECKS_MAKE) scan-check SCAN_LAYOUT=$(COMPACT_FLOW)/final.v SCAN_WORK=$$work/scan || status=1; \
	$(CHECKS_MAKE) reset-x RESET_NETLIST=$(COMPACT_FLOW)/final.v RESET_RTL="$(compact_rtl)" RESET_WORK=$$work/reset_x \
		|| status=1; \
	$(CHECKS_MAKE) netlist-figures FIGURE_NETLISTS="$(COMPACT_FLOW)/5_dplace.odb $(COMPACT_FLOW)/final.v" \
		FIGURE_BENCH="$(compact_bench)" FIGURE_LIMITS=signoff/$(COMPACT_NAME).limits.toml FIGURE_WORK=$$work/figures \
		|| status=1; \
	$(MAKE) --no-print-directory compact-check-routed compact-checks-bad || status=1; \
	exit $$status

# the scan check on a copy of the placed netlist whose first spare flip-flop is clocked by the register tree
compact-checks-bad: $(COMPACT_FLOW)/5_dplace.sum
	@mkdir -p $(BAD_DIR)
	@$(call checks_netlist,$(COMPACT_FLOW)/5_dplace.odb,$(BAD_DIR)/compact_placed.v)
	@$(PYTHON) tests/cases/scan_bad_spare.py $(BAD_DIR)/compact_placed.v $(BAD_DIR)/clocked_spare.v
	@$(call expect_failure,clocked_spare,$(CHECKS_MAKE) scan-check SCAN_LAYOUT=$(BAD_DIR)/clocked_spare.v \
		SCAN_WORK=$(BAD_DIR)/clocked_spare,FAIL 1 scan flip-flops in no chain)

# the whole derivative, from revision B's netlist to the GDS and the drop
compact: $(COMPACT_FLOW)/10_gds.sum compact-ir
	@grep -v '^ *$$' $(COMPACT_FLOW)/9_finish.cells.rpt | head -1
	@sed -n '1,5p' $(COMPACT_FLOW)/9_finish.timing.rpt

# floorplan and scan check of the derivative, on the placed and the routed layout, and on copies broken on purpose
# The spares' dont_touch is read from the database, since the DEF does not carry it.
COMPACT_CHECK = FLOORPLAN_PLAN=compact FLOORPLAN_DEF=$(COMPACT_FLOW)/1_floorplan.def
COMPACT_BAD_DIR ?= $(COMPACT_FLOW)/bad

compact-check-floorplan: $(COMPACT_FLOW)/5_dplace.sum
	$(COMPACT_CHECK) PLACED_DEF=$(COMPACT_FLOW)/placed.def PLACED_DB=$(COMPACT_FLOW)/5_dplace.odb \
		$(PNR) -no_splash -exit scripts/check_floorplan.tcl

compact-check-routed: $(COMPACT_FLOW)/9_finish.sum
	$(COMPACT_CHECK) PLACED_DEF=$(COMPACT_FLOW)/final.def PLACED_DB=$(COMPACT_FLOW)/final.odb \
		$(PNR) -no_splash -exit scripts/check_floorplan.tcl

compact-check-floorplan-bad: $(COMPACT_FLOW)/5_dplace.sum
	tests/cases/floorplan_bad_compact.sh $(COMPACT_FLOW) "$(PNR)" "$(PYTHON)" $(COMPACT_BAD_DIR)
