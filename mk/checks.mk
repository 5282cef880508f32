# the project's own checks beside sign-off

include tools/checks.mk

CHECKS_DIR := build/checks
CHECKS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CELL_VIEWS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
# the final database once routing writes it, else the last stage after scan stitching
LAST_LAYOUT = $(firstword $(wildcard build/flow/final.v build/flow/final.odb) $(lastword $(sort $(wildcard build/flow/[3-9]_*.odb))) \
	build/flow/5_dplace.odb)

.PHONY: checks checks-bad scan-check reset-x netlist-figures check-targets clock-activity clock-activity-bad

checks:
	@status=0; for target in scan-check reset-x netlist-figures check-targets; do \
		start=$$(date +%s); \
		$(CHECKS_MAKE) $$target || status=1; \
		echo "$$target: $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# scan shift through every chain of a stitched netlist
SCAN_LAYOUT ?= $(LAST_LAYOUT)
SCAN_WORK ?= $(CHECKS_DIR)/scan

scan-check:
	@mkdir -p $(SCAN_WORK)
	@$(call checks_netlist,$(SCAN_LAYOUT),$(SCAN_WORK)/netlist.v)
	@echo "scan check of $(SCAN_LAYOUT)"
	@$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_WORK)/netlist.v --cells $(CELL_VIEWS) --work $(SCAN_WORK) \
		--simulate '$(call checks_simulate,scan_shift_tb,tb/scan_shift_tb.sv)'

# no control output unknown after both resets, on the RTL and on the last stitched netlist
RESET_NETLIST ?= $(LAST_LAYOUT)
RESET_RTL ?= $(DESIGN_FILES)
RESET_WORK ?= $(CHECKS_DIR)/reset_x

reset-x:
	@mkdir -p $(RESET_WORK)
	@$(call checks_netlist,$(RESET_NETLIST),$(RESET_WORK)/netlist.v)
	@status=0; for run in rtl netlist; do \
		files="$(RESET_RTL)"; [ $$run = rtl ] || files=$(RESET_WORK)/netlist.v; \
		log=$(RESET_WORK)/$$run.log; start=$$(date +%s); \
		$(call checks_simulate,reset_x_tb,$$files tb/reset_x_tb.sv) > $$log 2>&1; \
		result=$$?; \
		grep -E '^[0-9]+ |unknown in|not answered|reads 0x' $$log | sed "s/^/$$run: /"; \
		if [ $$result -eq 0 ] && grep -qx 'RESET-X PASS' $$log; then verdict=pass; else verdict=FAIL; status=1; fi; \
		echo "reset-x $$run: $$verdict after $$(( $$(date +%s) - start )) s, log $$log"; \
	done; \
	exit $$status

# latency and row figures of the testbench on each netlist, against the sign-off goals
FIGURE_NETLISTS ?= $(SYNTH_NETLIST) build/flow/5_dplace.odb $(filter-out build/flow/5_dplace.odb,$(LAST_LAYOUT))
FIGURE_RUNS ?= +test=workload,+test=stalls +seed=2
FIGURE_BENCH ?= $(BENCH_FILES)
FIGURE_WORK ?= $(CHECKS_DIR)/figures
FIGURE_LIMITS ?= signoff/sld_decoder.limits.toml
FIGURE_DESIGN ?= design.json

netlist-figures:
	@mkdir -p $(FIGURE_WORK)
	@for file in $(FIGURE_NETLISTS); do \
		name=$$(basename $$(dirname $$file))_$$(basename $${file%.*}); \
		$(call checks_netlist,$$file,$(FIGURE_WORK)/$$name.v) || exit 1; \
		netlists="$$netlists $(FIGURE_WORK)/$$name.v"; \
	done; \
	$(PYTHON) scripts/netlist_figures.py $$netlists --runs '$(FIGURE_RUNS)' --limits $(FIGURE_LIMITS) --design $(FIGURE_DESIGN) \
		--work $(FIGURE_WORK) --simulate '$(call checks_simulate,$(BENCH_TOP),$(FIGURE_BENCH))'

# the share of clock edges that each listed clock gate passes on one testbench run, against its largest share,
# on the sources and testbench that a configuration's design file lists
ACTIVITY_LIMITS ?= tests/cases/clock_activity/lp.txt
ACTIVITY_DESIGN ?= build/lp/design.json
ACTIVITY_RUN ?= +test=workload
ACTIVITY_WORK ?= $(CHECKS_DIR)/clock_activity
# a folder that holds copies of the design file's RTL, to be simulated in their place
ACTIVITY_SOURCES ?=
activity_files = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] if sys.argv[2] == "rtl" else d["bench"]["files"]))' $(ACTIVITY_DESIGN)

clock-activity:
	@mkdir -p $(ACTIVITY_WORK)
	@$(PYTHON) scripts/clock_activity.py monitor $(ACTIVITY_LIMITS) $(ACTIVITY_WORK)/monitor.sv
	@rtl=$$($(activity_files) rtl) && bench=$$($(activity_files) bench) || exit 1; \
	if [ -n "$(ACTIVITY_SOURCES)" ]; then rtl=$$(for file in $$rtl; do echo $(ACTIVITY_SOURCES)/$$(basename $$file); done); fi; \
	start=$$(date +%s); \
	$(call checks_simulate,$(BENCH_TOP) --top clock_activity_monitor,$$rtl $$bench $(ACTIVITY_WORK)/monitor.sv) \
		$(ACTIVITY_RUN) > $(ACTIVITY_WORK)/run.log 2>&1; \
	result=$$?; \
	echo "clock activity: $(ACTIVITY_RUN) on $$(echo $$rtl | wc -w) files from $${rtl%%/rtl/*}..., exit $$result after $$(( $$(date +%s) - start )) s"; \
	[ $$result -eq 0 ] || { tail -5 $(ACTIVITY_WORK)/run.log; echo "clock activity: FAIL, the run did not end cleanly"; exit 1; }; \
	$(PYTHON) scripts/clock_activity.py judge $(ACTIVITY_LIMITS) $(ACTIVITY_WORK)/run.log

# the two copies with a gate opened too often (tests/cases/clock_activity_bad.sh) must fail it; the logs are named
# after the folder above the work folder
activity_tag = $(notdir $(patsubst %/,%,$(dir $(ACTIVITY_WORK))))
clock-activity-bad:
	@mkdir -p $(BAD_DIR)
	@rtl=$$($(activity_files) rtl) || exit 1; \
	tests/cases/clock_activity_bad.sh $$(dirname $$(echo $$rtl | cut -d' ' -f1)) $(ACTIVITY_WORK)/bad
	@for copy in writer_open front_2_inverted; do \
		gate=$$(echo $$copy | sed 's/_open//; s/_inverted//'); \
		$(call expect_failure,$(activity_tag)_$$copy,$(CHECKS_MAKE) clock-activity ACTIVITY_LIMITS=$(ACTIVITY_LIMITS) \
			ACTIVITY_DESIGN=$(ACTIVITY_DESIGN) ACTIVITY_SOURCES=$(ACTIVITY_WORK)/bad/$$copy \
			ACTIVITY_WORK=$(ACTIVITY_WORK)/bad/$$copy/work,^FAIL $$gate ) || exit 1; \
	done

# outline, utilization, pin sides, layers and cell count of a placed or final layout
TARGETS_DEF ?= $(firstword $(wildcard build/flow/final.def) build/flow/placed.def)
TARGETS_FLOORPLAN_DEF ?= build/flow/1_floorplan.def
PLANNED_CELLS ?= 32000
TARGETS_WORK ?= $(CHECKS_DIR)/targets

check-targets:
	@mkdir -p $(TARGETS_WORK)
	@$(PYTHON) scripts/check_targets.py --def $(TARGETS_DEF) --floorplan-def $(TARGETS_FLOORPLAN_DEF) \
		--planned-cells $(PLANNED_CELLS) --work $(TARGETS_WORK) \
		--floorplan-check '$(PNR) -no_splash -exit scripts/check_floorplan.tcl'

# each check on inputs broken on purpose, where it must fail on the line given
BAD_DIR := $(CHECKS_DIR)/bad
expect_failure = { $(2) > $(BAD_DIR)/$(1).log 2>&1 && { echo "$(1): passed, a failure was wanted"; exit 1; }; \
	grep -q "$(3)" $(BAD_DIR)/$(1).log || { echo "$(1): failed without \"$(3)\", see $(BAD_DIR)/$(1).log"; exit 1; }; \
	echo "$(1): failed as it should"; grep -E '^FAIL|unknown in|^ +[0-9]+ .*FAIL' $(BAD_DIR)/$(1).log; }

checks-bad:
	@mkdir -p $(BAD_DIR)
	@$(call checks_netlist,$(SCAN_LAYOUT),$(BAD_DIR)/scan_good.v)
	@$(PYTHON) tests/cases/scan_bad.py $(BAD_DIR)/scan_good.v $(BAD_DIR) $(CELL_VIEWS)
	@$(call expect_failure,crossed_chains,$(CHECKS_MAKE) scan-check SCAN_LAYOUT=$(BAD_DIR)/crossed_chains.v \
		SCAN_WORK=$(BAD_DIR)/crossed_chains,FAIL chain 0 ends at scan_out)
	@$(call expect_failure,enable_cut,$(CHECKS_MAKE) scan-check SCAN_LAYOUT=$(BAD_DIR)/enable_cut.v \
		SCAN_WORK=$(BAD_DIR)/enable_cut,^ *2 .*pass  FAIL)
	@tests/cases/reset_bad.sh $(BAD_DIR)/reset
	@$(call expect_failure,reset_removed,$(CHECKS_MAKE) reset-x \
		RESET_RTL="$(subst rtl/ctrl_regs.sv,$(BAD_DIR)/reset/ctrl_regs.sv,$(DESIGN_FILES))" RESET_WORK=$(BAD_DIR)/reset,^rtl: s_axil_bvalid unknown)
	@tests/cases/targets_bad.sh $(TARGETS_DEF) $(BAD_DIR)/targets
	@$(call expect_failure,wide_die,$(CHECKS_MAKE) check-targets TARGETS_DEF=$(BAD_DIR)/targets/wide_die.def \
		TARGETS_WORK=$(BAD_DIR)/targets/wide_die,^FAIL outline)
	@$(call expect_failure,no_components,$(CHECKS_MAKE) check-targets TARGETS_DEF=$(BAD_DIR)/targets/no_components.def \
		TARGETS_WORK=$(BAD_DIR)/targets/no_components,^FAIL no placed standard cells)
