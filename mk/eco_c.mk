# revision C of the compact derivative: ECO C in metal only, from the derivative's spare cells
# Its sources are revision B's with eco/c's patches. Its layout is a script on the derivative's routed database
# that rewires spare cells and routes only the nets that the change touched.

eco_patches_c := $(eco_patches_b) $(sort $(wildcard eco/c/*.patch))
$(eval $(call eco_tree,c))

.PHONY: eco-c-sources

eco-c-sources: $(ECO_DIR)/c/sources.sum

# ECO stages on the derivative's routed database, each run again only when the sum of its inputs changes:
# the change of connections on spares, the routing of the touched nets with every other net held, the routed
# wiring put into the changed layout, the final views and timing, and the GDS
ECO_C_DIR := $(ECO_DIR)/c
ECO_C_STAGES := eco_logic eco_route eco_splice eco_finish gds
ECO_C_SETTINGS := $(COMPACT_SETTINGS)
eco_c_design_settings := flow/$(DESIGN)/place.tcl flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/route.tcl

$(foreach stage,$(ECO_C_STAGES),$(ECO_C_DIR)/$(stage).sum): export FLOW_BUILD := $(ECO_C_DIR)
$(foreach stage,$(ECO_C_STAGES),$(ECO_C_DIR)/$(stage).sum): export FLOW_SETTINGS := $(ECO_C_SETTINGS)
$(foreach stage,$(ECO_C_STAGES),$(ECO_C_DIR)/$(stage).sum): export FLOW_SDC := $(COMPACT_SDC)
$(foreach stage,$(ECO_C_STAGES),$(ECO_C_DIR)/$(stage).sum): export FLOW_NETLIST := $(ECO_C_DIR)/synth/$(DESIGN).v
$(foreach stage,$(ECO_C_STAGES),$(ECO_C_DIR)/$(stage).sum): export ECO_NAME := c
$(foreach stage,$(ECO_C_STAGES),$(ECO_C_DIR)/$(stage).sum): export ECO_START := $(COMPACT_FLOW)/final
$(foreach stage,$(ECO_C_STAGES),$(ECO_C_DIR)/$(stage).sum): private FLOW_THREADS = $(ECO_THREADS)
$(foreach stage,$(ECO_C_STAGES),$(ECO_C_DIR)/$(stage).sum): $(ECO_C_DIR)/%.sum: FORCE
	$(run_stage)

$(ECO_C_DIR)/eco_logic.sum: $(COMPACT_FLOW)/9_finish.sum
$(ECO_C_DIR)/eco_logic.sum: private script_eco_logic := flow/eco_spares.tcl
$(ECO_C_DIR)/eco_logic.sum: private inputs_eco_logic := $(COMPACT_FLOW)/9_finish.sum $(FLOW_COMMON) flow/eco_spares.tcl \
	$(ECO_C_SETTINGS)/setup.tcl $(ECO_C_SETTINGS)/eco_c.tcl $(ECO_C_SETTINGS)/eco_c_patch.tcl $(eco_c_design_settings)

$(ECO_C_DIR)/eco_route.sum: $(ECO_C_DIR)/eco_logic.sum
$(ECO_C_DIR)/eco_route.sum: private script_eco_route := flow/eco_route.tcl
$(ECO_C_DIR)/eco_route.sum: private inputs_eco_route := $(ECO_C_DIR)/eco_logic.sum $(FLOW_COMMON) flow/eco_route.tcl \
	$(ECO_C_SETTINGS)/setup.tcl $(eco_c_design_settings)
$(ECO_C_DIR)/eco_route.sum: private outputs_eco_route := $(ECO_C_DIR)/eco_route.def $(ECO_C_DIR)/eco_route.nets

$(ECO_C_DIR)/eco_splice.sum: $(ECO_C_DIR)/eco_route.sum
$(ECO_C_DIR)/eco_splice.sum: private inputs_eco_splice := $(ECO_C_DIR)/eco_route.sum scripts/eco_splice.py
$(ECO_C_DIR)/eco_splice.sum: private outputs_eco_splice := $(ECO_C_DIR)/final.def
$(ECO_C_DIR)/eco_splice.sum: private command_eco_splice = $(PYTHON) scripts/eco_splice.py \
	--layout $(ECO_C_DIR)/eco_logic.def --routed $(ECO_C_DIR)/eco_route.def --nets $(ECO_C_DIR)/eco_route.nets \
	--out $(ECO_C_DIR)/final.def --report $(ECO_C_DIR)/eco.wiring.rpt > $(ECO_C_DIR)/eco_splice.log 2>&1

$(ECO_C_DIR)/eco_finish.sum: $(ECO_C_DIR)/eco_splice.sum
$(ECO_C_DIR)/eco_finish.sum: private script_eco_finish := flow/eco_spares_finish.tcl
$(ECO_C_DIR)/eco_finish.sum: private inputs_eco_finish := $(ECO_C_DIR)/eco_splice.sum $(FLOW_COMMON) \
	flow/eco_spares_finish.tcl scripts/clock_report.tcl $(ECO_C_SETTINGS)/setup.tcl $(eco_c_design_settings)
$(ECO_C_DIR)/eco_finish.sum: private outputs_eco_finish := $(ECO_C_DIR)/final.odb $(ECO_C_DIR)/final.v

$(ECO_C_DIR)/gds.sum: $(ECO_C_DIR)/eco_finish.sum
$(ECO_C_DIR)/gds.sum: private inputs_gds := $(ECO_C_DIR)/eco_finish.sum flow/stream_gds.py
$(ECO_C_DIR)/gds.sum: private outputs_gds := $(ECO_C_DIR)/final.gds
$(ECO_C_DIR)/gds.sum: private command_gds = $(PYTHON) flow/stream_gds.py --def $(ECO_C_DIR)/final.def \
	--lef $(GDS_LEFS) --gds $(GDS_CELLS) --map $(PLATFORM_DIR)/sg13g2.map --top $(DESIGN) \
	--out $(ECO_C_DIR)/final.gds > $(ECO_C_DIR)/gds.log 2>&1

.PHONY: eco-c eco-c-ir

eco-c: $(ECO_C_DIR)/gds.sum $(ECO_C_DIR)/synth/$(DESIGN).v
	@cat $(ECO_C_DIR)/eco.spares.rpt
	@grep '^nets with' $(ECO_C_DIR)/eco.wiring.rpt
	@sed -n '1,5p' $(ECO_C_DIR)/eco.timing.rpt

# The drop script reads the stage database of the base's last stage, so revision C's database stands in under its
# name.
eco-c-ir: $(ECO_C_DIR)/eco_finish.sum
	@ln -sf final.odb $(ECO_C_DIR)/9_finish.odb
	@FLOW_BUILD=$(ECO_C_DIR) FLOW_SDC=$(COMPACT_SDC) FLOW_SETTINGS=$(ECO_C_SETTINGS) $(PNR) -threads $(ECO_THREADS) \
		-no_splash -exit -log $(ECO_C_DIR)/9_finish.ir.log flow/ir_drop.tcl > /dev/null \
		|| { tail -20 $(ECO_C_DIR)/9_finish.ir.log; exit 1; }
	@grep -E '^(Net|Worstcase IR drop|Percentage drop) ' $(ECO_C_DIR)/9_finish.ir.log

# the project's own checks on revision C: scan shift through every chain, reset from an unknown start on revision
# C's sources and the final netlist, the testbench's figures on the synthesized and final netlists, and the
# derivative's floorplan and scan targets on the routed layout, with the spares held to the change's own report
eco_c_rtl = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_C_DIR)/design.json"))["files"]))')
eco_c_bench = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_C_DIR)/design.json"))["bench"]["files"]))')

.PHONY: checks-eco-c

checks-eco-c: eco-c
	@status=0; work=$(CHECKS_DIR)/eco_c; \
	$(CHECKS_MAKE) scan-check SCAN_LAYOUT=$(ECO_C_DIR)/final.v SCAN_WORK=$$work/scan || status=1; \
	$(CHECKS_MAKE) reset-x RESET_NETLIST=$(ECO_C_DIR)/final.v RESET_RTL="$(eco_c_rtl)" RESET_WORK=$$work/reset_x \
		|| status=1; \
	$(CHECKS_MAKE) netlist-figures FIGURE_NETLISTS="$(ECO_C_DIR)/synth/$(DESIGN).v $(ECO_C_DIR)/final.v" \
		FIGURE_BENCH="$(eco_c_bench)" FIGURE_LIMITS=signoff/$(COMPACT_NAME).limits.toml FIGURE_WORK=$$work/figures \
		|| status=1; \
	$(MAKE) --no-print-directory eco-c-check-routed eco-c-check-floorplan-bad || status=1; \
	exit $$status

# floorplan and scan check of revision C on its routed layout and on copies of the layout and of the spare report
# broken on purpose
# The starting utilization is the derivative's floorplan's, which revision C keeps. The spares that the report
# names are held to be in use, the rest to the spare structure.
ECO_C_CHECK = FLOORPLAN_PLAN=compact FLOORPLAN_DEF=$(COMPACT_FLOW)/1_floorplan.def SPARE_REPORT=$(ECO_C_DIR)/eco.spares.rpt
ECO_C_BAD_DIR ?= $(ECO_C_DIR)/bad

.PHONY: eco-c-check-routed eco-c-check-floorplan-bad

eco-c-check-routed: $(ECO_C_DIR)/eco_finish.sum
	$(ECO_C_CHECK) PLACED_DEF=$(ECO_C_DIR)/final.def PLACED_DB=$(ECO_C_DIR)/final.odb \
		$(PNR) -no_splash -exit scripts/check_floorplan.tcl

eco-c-check-floorplan-bad: $(ECO_C_DIR)/eco_finish.sum
	tests/cases/floorplan_bad_eco_c.sh $(ECO_C_DIR) $(COMPACT_FLOW) "$(PNR)" "$(PYTHON)" $(ECO_C_BAD_DIR)

# picture of the change around the status registers: cells, spares taken and left, the new wiring by layer and
# the wiring kept, with a key and a scale bar
.PHONY: eco-c-png

eco-c-png: $(ECO_C_DIR)/eco_finish.sum
	$(PYTHON) scripts/eco_image.py --def $(ECO_C_DIR)/final.def --routed $(ECO_C_DIR)/eco_route.def --lef $(GDS_LEFS) \
		--nets $(ECO_C_DIR)/eco_route.nets --used $(ECO_C_DIR)/eco_logic.nets.tcl --window 1860 1340 2080 1580 \
		--width 900 --out doc/eco_c_layout.png
