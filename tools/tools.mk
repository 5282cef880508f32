# synthesis, equivalence and simulation for the root Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
PNR ?= laypnr
PYTHON ?= python3

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SLOW_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# synthesis
# An empty WINDOW_COLUMNS keeps the RTL default. The width is kept in a file, so that a new one synthesizes again.
SYNTH_DIR := build/synth
SYNTH_THREADS ?= 4
WINDOW_COLUMNS ?=
SWEEP_COLUMNS ?= 16 32 48 64

.PHONY: synth synth-sweep eqcheck eqcheck-layout constraints-check sim sim-gates FORCE

SYNTH_NETLIST := $(SYNTH_DIR)/sld_decoder.v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/window_columns: FORCE
	@mkdir -p $(@D)
	@echo '$(WINDOW_COLUMNS)' | cmp -s - $@ || echo '$(WINDOW_COLUMNS)' > $@

$(SYNTH_NETLIST): tools/synth.tcl constraints/sld_decoder.sdc design.json $(DESIGN_FILES) $(SYNTH_DIR)/window_columns
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_SDC=constraints/sld_decoder.sdc SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) WINDOW_COLUMNS='$(WINDOW_COLUMNS)' SYNTH_FILES='$(DESIGN_FILES)' \
		$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep 'FLOW-040' $(SYNTH_DIR)/synth.log
	$(PYTHON) tools/synth_summary.py $(SYNTH_DIR)

# a revision's patched tree, from the folder that make eco-sources writes (build/eco/a/synth/sld_decoder.v)
# The revision takes the width that the base netlist was synthesized with, and a speed grade sets TREE_SDC to
# its own constraints.
tree_files = $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)
TREE_SDC ?= constraints/sld_decoder.sdc

%/synth/sld_decoder.v: %/sources.sum tools/synth.tcl $(TREE_SDC)
	rm -rf $(@D)/stages $@
	mkdir -p $(@D)
	cat $(SYNTH_DIR)/window_columns > $(@D)/window_columns 2>/dev/null || echo > $(@D)/window_columns
	SYNTH_SDC=$(TREE_SDC) SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) WINDOW_COLUMNS="$$(cat $(@D)/window_columns)" \
		SYNTH_FILES="$$($(call tree_files,$*/design.json))" \
		$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep 'FLOW-040' $(@D)/synth.log
	$(PYTHON) tools/synth_summary.py $(@D)

synth-sweep:
	for columns in $(SWEEP_COLUMNS); do \
		mkdir -p $(SYNTH_DIR)/sweep/w$$columns; rm -rf $(SYNTH_DIR)/sweep/w$$columns/stages; \
		SYNTH_SDC=constraints/sld_decoder.sdc SYNTH_OUT=$(SYNTH_DIR)/sweep/w$$columns SYNTH_THREADS=$(SYNTH_THREADS) WINDOW_COLUMNS=$$columns SYNTH_FILES='$(DESIGN_FILES)' \
			$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/sweep/w$$columns/synth.log 2>&1 || exit 1; \
		echo "WINDOW_COLUMNS=$$columns"; $(PYTHON) tools/synth_summary.py $(SYNTH_DIR)/sweep/w$$columns; \
	done

# timing constraints read against a netlist, both modes
NETLIST ?= $(SYNTH_NETLIST)

constraints-check:
	for mode in sld_decoder sld_decoder_shift; do \
		NETLIST=$(NETLIST) SDC=constraints/$$mode.sdc $(PNR) -exit tools/read_constraints.tcl > $(SYNTH_DIR)/$$mode.constraints.log 2>&1 \
			|| { tail -20 $(SYNTH_DIR)/$$mode.constraints.log; exit 1; }; \
		echo "$$mode:"; grep -E '^(clocks:|Warning|\[WARNING|tns|wns)' $(SYNTH_DIR)/$$mode.constraints.log; \
		! grep -qE '^(Warning|\[WARNING)' $(SYNTH_DIR)/$$mode.constraints.log || exit 1; \
	done

# equivalence of a netlist with the RTL
# A netlist with scan flip-flops is compared with scan_en held low and scan_out removed on both sides.
# EQCHECK_SYNTH names the synthesis run whose stages and width go with EQCHECK_SOURCES.
EQCHECK_DIR := build/eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET ?= 3600
EQCHECK_SYNTH ?= $(SYNTH_DIR)
EQCHECK_SOURCES ?= $(DESIGN_FILES)

eqcheck:
	mkdir -p $(EQCHECK_DIR)
	$(PYTHON) tools/eqcheck/prepare.py --work $(EQCHECK_DIR) --netlist $(NETLIST) --stages $(EQCHECK_SYNTH)/stages \
		--liberty $(SLOW_LIBERTY) --sources $(EQCHECK_SOURCES) --window-columns "$$(cat $(EQCHECK_SYNTH)/window_columns)" \
		--threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET)
	cd "$$(realpath $(EQCHECK_DIR))" && start=$$(date +%s) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; } ; \
		echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; grep 'Verdict' run.log | tail -1; exit $$status

# the same for a layout database, through a netlist written from it
LAYOUT_DB ?= build/flow/5_dplace.odb
LAYOUT_NETLIST_OUT := $(EQCHECK_DIR)/layout/sld_decoder.v

eqcheck-layout:
	mkdir -p $(dir $(LAYOUT_NETLIST_OUT))
	LAYOUT_DB=$(LAYOUT_DB) NETLIST_OUT=$(LAYOUT_NETLIST_OUT) $(PNR) -exit tools/write_netlist.tcl > $(dir $(LAYOUT_NETLIST_OUT))write.log 2>&1 \
		|| { tail -5 $(dir $(LAYOUT_NETLIST_OUT))write.log; exit 1; }
	$(MAKE) --no-print-directory eqcheck NETLIST=$(LAYOUT_NETLIST_OUT)

# a revision against its patched RTL: eqcheck-eco-a for its synthesized netlist, eqcheck-eco-a-layout for the
# final netlist of its ECO stage
eqcheck-eco-%-layout:
	$(MAKE) --no-print-directory eqcheck NETLIST=$(ECO_DIR)/$*/final.v EQCHECK_DIR=$(ECO_DIR)/$*/eqcheck/layout \
		EQCHECK_SYNTH=$(ECO_DIR)/$*/synth EQCHECK_SOURCES="$$($(call tree_files,$(ECO_DIR)/$*/design.json))"

eqcheck-eco-%:
	$(MAKE) --no-print-directory eqcheck NETLIST=$(ECO_DIR)/$*/synth/sld_decoder.v EQCHECK_DIR=$(ECO_DIR)/$*/eqcheck/synth \
		EQCHECK_SYNTH=$(ECO_DIR)/$*/synth EQCHECK_SOURCES="$$($(call tree_files,$(ECO_DIR)/$*/design.json))"

# the speed grade against its sources: its synthesized, placed and final netlists
grade_sources = $$($(call tree_files,$(GRADE_DIR)/design.json))

eqcheck-grade:
	$(MAKE) --no-print-directory eqcheck NETLIST=$(GRADE_NETLIST) EQCHECK_DIR=$(GRADE_DIR)/eqcheck/synth \
		EQCHECK_SYNTH=$(GRADE_DIR)/synth EQCHECK_SOURCES="$(grade_sources)"

eqcheck-grade-placed:
	$(MAKE) --no-print-directory eqcheck-layout LAYOUT_DB=$(GRADE_FLOW)/5_dplace.odb EQCHECK_DIR=$(GRADE_DIR)/eqcheck/placed \
		EQCHECK_SYNTH=$(GRADE_DIR)/synth EQCHECK_SOURCES="$(grade_sources)"

eqcheck-grade-layout:
	$(MAKE) --no-print-directory eqcheck NETLIST=$(GRADE_FLOW)/final.v EQCHECK_DIR=$(GRADE_DIR)/eqcheck/layout \
		EQCHECK_SYNTH=$(GRADE_DIR)/synth EQCHECK_SOURCES="$(grade_sources)"

# the compact derivative against revision B's sources: its placed and final netlists
compact_sources = $$($(call tree_files,$(ECO_DIR)/b/design.json))

eqcheck-compact-placed:
	$(MAKE) --no-print-directory eqcheck-layout LAYOUT_DB=$(COMPACT_FLOW)/5_dplace.odb EQCHECK_DIR=$(COMPACT_DIR)/eqcheck/placed \
		EQCHECK_SYNTH=$(ECO_DIR)/b/synth EQCHECK_SOURCES="$(compact_sources)"

eqcheck-compact-layout:
	$(MAKE) --no-print-directory eqcheck NETLIST=$(COMPACT_FLOW)/final.v EQCHECK_DIR=$(COMPACT_DIR)/eqcheck/layout \
		EQCHECK_SYNTH=$(ECO_DIR)/b/synth EQCHECK_SOURCES="$(compact_sources)"

# the low-power revision against its own sources: its placed and final netlists
lp_sources = $$($(call tree_files,$(LP_DIR)/design.json))

eqcheck-lp-placed:
	$(MAKE) --no-print-directory eqcheck-layout LAYOUT_DB=$(LP_FLOW)/5_dplace.odb EQCHECK_DIR=$(LP_DIR)/eqcheck/placed \
		EQCHECK_SYNTH=$(LP_DIR)/synth EQCHECK_SOURCES="$(lp_sources)"

eqcheck-lp-layout:
	$(MAKE) --no-print-directory eqcheck NETLIST=$(LP_FLOW)/final.v EQCHECK_DIR=$(LP_DIR)/eqcheck/layout \
		EQCHECK_SYNTH=$(LP_DIR)/synth EQCHECK_SOURCES="$(lp_sources)"

# simulation
# The macros and the clock gate run on the kit's models.
SIM := $(POPPY) sim
SIM_THREADS ?= 4
SIM_MODELS := -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(foreach macro,$(MACROS),-v $(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
	-v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
TEST ?= workload
SEED ?= 1

sim:
	$(SIM) --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify $(SIM_MODELS) $(DESIGN_FILES) $(BENCH_FILES) \
		--top $(BENCH_TOP) --seed $(SEED) +test=$(TEST)

sim-gates:
	$(SIM) --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify $(SIM_MODELS) $(NETLIST) $(BENCH_FILES) \
		--top $(BENCH_TOP) --seed $(SEED) +test=$(TEST)

# the four team tools must be on PATH
TEAM_TOOLS := gatesyn laypnr poppy eqcheck

.PHONY: tool-check
tool-check:
	@for tool in $(TEAM_TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# neutral names that the rest of the project calls
.PHONY: equivalence equivalence-placed equivalence-eco equivalence-grade equivalence-grade-placed \
	equivalence-compact equivalence-compact-placed equivalence-lp equivalence-lp-placed
equivalence: eqcheck
equivalence-placed: eqcheck-layout
equivalence-grade-placed: eqcheck-grade-placed
equivalence-grade:
	@status=0; $(MAKE) --no-print-directory eqcheck-grade || status=1; \
	$(MAKE) --no-print-directory eqcheck-grade-layout || status=1; \
	exit $$status
equivalence-compact-placed: eqcheck-compact-placed
equivalence-compact: eqcheck-compact-layout
equivalence-lp-placed: eqcheck-lp-placed
equivalence-lp: eqcheck-lp-layout
equivalence-eco:
	@status=0; for revision in $(ECO_REVISIONS); do \
		$(MAKE) --no-print-directory eqcheck-eco-$$revision eqcheck-eco-$$revision-layout || status=1; \
	done; \
	exit $$status
include tools/lp_equivalence.mk
include tools/sram1k_equivalence.mk
