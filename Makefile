include tools/tools.mk
include mk/ci.mk

.DEFAULT_GOAL := place

DESIGN ?= sld_decoder
FLOW_DIR := build/flow
FLOW_THREADS ?= 8
FLOW_SDC ?= constraints/$(DESIGN).sdc
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)

export FLOW_DESIGN := $(DESIGN)
export FLOW_BUILD := $(FLOW_DIR)
export FLOW_NETLIST := $(LAYOUT_NETLIST)
export FLOW_SDC

.PHONY: floorplan place cts groute route finish gds ir layout place-report check-floorplan check-routed check-floorplan-bad \
	layout-png ci-place

# layout stages
# A stage runs again only when the sum of its inputs' contents differs from the one kept beside its database,
# so a build folder brought back from another session restarts where the inputs really changed, whatever the
# dates of its files.
FLOW_COMMON := flow/config.tcl flow/common.tcl flow/scan.tcl flow/ties.tcl flow/$(DESIGN)/setup.tcl

script_1_floorplan := flow/floorplan.tcl
script_2_pdn := flow/pdn.tcl
script_3_gplace := flow/global_place.tcl
script_4_repair := flow/repair.tcl
script_5_dplace := flow/detail_place.tcl
script_6_cts := flow/cts.tcl
script_7_groute := flow/global_route.tcl
script_8_droute := flow/detail_route.tcl
script_9_finish := flow/finish.tcl

inputs_1_floorplan := $(LAYOUT_NETLIST) $(FLOW_SDC) $(FLOW_COMMON) $(script_1_floorplan) flow/macro_field.tcl \
	flow/$(DESIGN)/floorplan.tcl
inputs_2_pdn := $(FLOW_DIR)/1_floorplan.sum $(FLOW_COMMON) $(script_2_pdn) flow/$(DESIGN)/pdn.tcl
inputs_3_gplace := $(FLOW_DIR)/2_pdn.sum $(FLOW_COMMON) $(script_3_gplace) flow/$(DESIGN)/place.tcl \
	$(wildcard flow/$(DESIGN)/anchors.tcl)
inputs_4_repair := $(FLOW_DIR)/3_gplace.sum $(FLOW_COMMON) $(script_4_repair) flow/$(DESIGN)/place.tcl
inputs_5_dplace := $(FLOW_DIR)/4_repair.sum $(FLOW_COMMON) $(script_5_dplace)
inputs_6_cts := $(FLOW_DIR)/5_dplace.sum $(FLOW_COMMON) $(script_6_cts) flow/cts_gates.tcl flow/cts_repair.tcl \
	flow/$(DESIGN)/clock.tcl scripts/clock_report.tcl
inputs_7_groute := $(FLOW_DIR)/6_cts.sum $(FLOW_COMMON) $(script_7_groute) flow/$(DESIGN)/route.tcl
inputs_8_droute := $(FLOW_DIR)/7_groute.sum $(FLOW_COMMON) $(script_8_droute) flow/$(DESIGN)/route.tcl
inputs_9_finish := $(FLOW_DIR)/8_droute.sum $(FLOW_COMMON) $(script_9_finish) flow/$(DESIGN)/route.tcl scripts/clock_report.tcl
inputs_10_gds := $(FLOW_DIR)/9_finish.sum flow/stream_gds.py

# The GDS takes the cells' and SRAMs' own layouts in place of their LEF views.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
outputs_10_gds := $(FLOW_DIR)/final.gds
command_10_gds := $(PYTHON) flow/stream_gds.py --def $(FLOW_DIR)/final.def --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	--map $(PLATFORM_DIR)/sg13g2.map --top $(DESIGN) --out $(FLOW_DIR)/final.gds > $(FLOW_DIR)/10_gds.log 2>&1

$(FLOW_DIR)/1_floorplan.sum: $(LAYOUT_NETLIST)
$(FLOW_DIR)/2_pdn.sum: $(FLOW_DIR)/1_floorplan.sum
$(FLOW_DIR)/3_gplace.sum: $(FLOW_DIR)/2_pdn.sum
$(FLOW_DIR)/4_repair.sum: $(FLOW_DIR)/3_gplace.sum
$(FLOW_DIR)/5_dplace.sum: $(FLOW_DIR)/4_repair.sum
$(FLOW_DIR)/6_cts.sum: $(FLOW_DIR)/5_dplace.sum
$(FLOW_DIR)/7_groute.sum: $(FLOW_DIR)/6_cts.sum
$(FLOW_DIR)/8_droute.sum: $(FLOW_DIR)/7_groute.sum
$(FLOW_DIR)/9_finish.sum: $(FLOW_DIR)/8_droute.sum
$(FLOW_DIR)/10_gds.sum: $(FLOW_DIR)/9_finish.sum

# a stage of the folder of its sum: inputs_STAGE, script_STAGE or command_STAGE, and outputs_STAGE unless it
# writes STAGE.odb and STAGE.def
define run_stage
	@mkdir -p $(@D)
	@sum=$$(cat $(inputs_$*) | sha256sum | cut -c1-32); \
	outputs="$(or $(outputs_$*),$(@D)/$*.odb $(@D)/$*.def)"; \
	if ls $$outputs > /dev/null 2>&1 && [ "$$(cat $@ 2>/dev/null)" = "$$sum" ]; then \
		echo "$*: inputs unchanged"; \
	else \
		rm -f $@; \
		start=$$(date +%s); \
		$(or $(command_$*),$(PNR) -threads $(FLOW_THREADS) -no_splash -exit -log $(@D)/$*.log $(script_$*) > /dev/null) \
			|| { tail -20 $(@D)/$*.log; echo "$*: failed, see $(@D)/$*.log"; exit 1; }; \
		echo "$* $$(( $$(date +%s) - start )) s" | tee -a $(@D)/times.txt; \
		echo $$sum > $@; \
	fi
endef

$(FLOW_DIR)/%.sum: FORCE
	$(run_stage)

floorplan: $(FLOW_DIR)/2_pdn.sum

place: $(FLOW_DIR)/5_dplace.sum

cts: $(FLOW_DIR)/6_cts.sum
	@cat $(FLOW_DIR)/6_cts.cells.rpt
	@sed -n '1,5p' $(FLOW_DIR)/6_cts.timing.rpt

groute: $(FLOW_DIR)/7_groute.sum
	@cat $(FLOW_DIR)/7_groute.cells.rpt
	@sed -n '1,5p' $(FLOW_DIR)/7_groute.timing.rpt

route: $(FLOW_DIR)/8_droute.sum

finish: $(FLOW_DIR)/9_finish.sum
	@cat $(FLOW_DIR)/9_finish.cells.rpt
	@sed -n '1,5p' $(FLOW_DIR)/9_finish.timing.rpt

gds: $(FLOW_DIR)/10_gds.sum
	@cat $(FLOW_DIR)/10_gds.log

# static drop of each rail at the typical corner, on the routed design
ir: finish
	@$(PNR) -threads $(FLOW_THREADS) -no_splash -exit -log $(FLOW_DIR)/9_finish.ir.log flow/ir_drop.tcl > /dev/null \
		|| { tail -20 $(FLOW_DIR)/9_finish.ir.log; exit 1; }
	@grep -E '^(Net|Worstcase IR drop|Percentage drop) ' $(FLOW_DIR)/9_finish.ir.log

# the whole flow, from the synthesized netlist to the GDS and the drop
layout: gds ir
	@grep -v '^ *$$' $(FLOW_DIR)/9_finish.cells.rpt | head -1
	@sed -n '1,5p' $(FLOW_DIR)/9_finish.timing.rpt

place-report: place
	@cat $(FLOW_DIR)/1_floorplan.size.rpt
	@sed -n '1,3p' $(FLOW_DIR)/5_dplace.timing.rpt

# floorplan and scan check, and the same check on a layout broken on purpose
CHECK_DEFS = FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def PLACED_DEF=$(FLOW_DIR)/placed.def

check-floorplan: place
	$(CHECK_DEFS) $(PNR) -no_splash -exit scripts/check_floorplan.tcl

check-routed: finish
	FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def PLACED_DEF=$(FLOW_DIR)/final.def \
		$(PNR) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-bad: place
	tests/cases/floorplan_bad.sh $(FLOW_DIR) "$(PNR)"

# picture of the routed design
layout-png: finish
	$(PYTHON) scripts/layout_image.py --def $(FLOW_DIR)/final.def --lef $(GDS_LEFS) --out doc/layout.png \
		> $(FLOW_DIR)/layout_png.log

# synthesis to a checked placement, for CI
ci-place:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory synth && \
	$(MAKE) --no-print-directory place check-floorplan check-floorplan-bad && \
	echo "ci-place: $$(( $$(date +%s) - start )) s"
include mk/checks.mk
include mk/handoff.mk
include mk/eco.mk
include mk/grade.mk
include mk/compact.mk
include mk/eco_c.mk
include mk/lp.mk
include mk/sram1k.mk
include mk/lockstep.mk
include mk/ctrl_reset.mk
