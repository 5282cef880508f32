# the derivative's unchanged units against the low-power revision's, one unit at a time
# Each unit is synthesized from the derivative's tree with registers kept, and proved equal to the same unit of
# the low-power revision's RTL, registers paired, with the unit's synthesis stages as hints.
S1K_UNIT_DIR = $(S1K_DIR)/eqcheck/units
S1K_UNCHANGED := stack_writer phase_front phase_unwrap correspondence depth_output status_counters ctrl_regs \
	sram_512x64 sram_256x64 clock_gate
s1k_unit_files = $(addprefix $(1)/rtl/,clock_gate.sv sram_512x64.sv sram_256x64.sv $(2).sv)
S1K_UNIT_TREE ?= $(S1K_DIR)/src
S1K_UNIT_SAME ?= yes

.PHONY: equivalence-sram1k-units equivalence-sram1k-units-bad $(addprefix eqcheck-sram1k-unit-,$(S1K_UNCHANGED))

$(addprefix eqcheck-sram1k-unit-,$(S1K_UNCHANGED)): eqcheck-sram1k-unit-%: sram1k-sources lp-sources
	@[ "$(S1K_UNIT_SAME)" != yes ] || cmp -s $(S1K_UNIT_TREE)/rtl/$*.sv $(LP_DIR)/src/rtl/$*.sv \
		|| { echo "$*: the derivative's unit differs from the low-power revision's"; exit 1; }
	@rm -rf $(S1K_UNIT_DIR)/$* && mkdir -p $(S1K_UNIT_DIR)/$*/in
	@SYNTH_OUT=$(S1K_UNIT_DIR)/$*/in SYNTH_THREADS=$(EQCHECK_THREADS) SYNTH_TOP=$* SYNTH_MACROS="$(MACROS)" \
		SYNTH_FILES="$(call s1k_unit_files,$(S1K_UNIT_TREE),$*)" $(GATESYN) tools/unit_synth.tcl \
		> $(S1K_UNIT_DIR)/$*/synth.log 2>&1 || { tail -20 $(S1K_UNIT_DIR)/$*/synth.log; exit 1; }
	@$(GATESYN) ref --top $* $(addprefix --lib ,$(SLOW_LIBERTY)) -o $(S1K_UNIT_DIR)/$*/in/reference.v \
		$(call s1k_unit_files,$(LP_DIR)/src,$*) > $(S1K_UNIT_DIR)/$*/ref.log 2>&1 || { tail -20 $(S1K_UNIT_DIR)/$*/ref.log; exit 1; }
	@work=$$(realpath $(S1K_UNIT_DIR)/$*); { \
		echo "input_paths:"; \
		echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
		echo "  - ['in/$*.v', 'in/reference.v.boxes']"; \
		echo "verilog_design1_top: '$*'"; \
		echo "verilog_design2_top: '$*'"; \
		echo "liberty_files: [$$(for lib in $(SLOW_LIBERTY); do printf "'%s', " "$$(realpath $$lib)"; done | sed 's/, $$//')]"; \
		echo "mode: strict"; \
		echo "registers: paired"; \
		echo "coarse_cells: true"; \
		echo "clock: ['clk']"; \
		echo "hints: ['in/stages']"; \
		echo "threads: $(EQCHECK_THREADS)"; \
		echo "budget_wall_s: 600"; \
		echo "report_json: 'report.json'"; \
		echo "log_file: 'eqcheck.log'"; \
	} > $$work/job.yaml; \
	cd $$work && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; }; \
	echo "$*: eqcheck exit $$status, $$(grep -o 'Verdict: [A-Z-]*' run.log | tail -1)"; exit $$status

equivalence-sram1k-units:
	@status=0; for unit in $(S1K_UNCHANGED); do \
		$(MAKE) --no-print-directory eqcheck-sram1k-unit-$$unit || status=1; \
	done; \
	exit $$status

# a copy of the writer with its band gates crossed must fail the proof
S1K_UNIT_BAD := $(S1K_DIR)/eqcheck/units_bad

equivalence-sram1k-units-bad: sram1k-sources
	@rm -rf $(S1K_UNIT_BAD) && mkdir -p $(S1K_UNIT_BAD)/tree/$(S1K_DIR)
	@cp -r $(S1K_DIR)/src $(S1K_UNIT_BAD)/tree/$(S1K_DIR)/src
	@patch --quiet -p1 -d $(S1K_UNIT_BAD)/tree < tests/cases/equivalence/sram1k_unit_bad.patch
	@if $(MAKE) --no-print-directory eqcheck-sram1k-unit-stack_writer S1K_UNIT_TREE=$(S1K_UNIT_BAD)/tree/$(S1K_DIR)/src \
		S1K_UNIT_SAME=no S1K_UNIT_DIR=$(S1K_UNIT_BAD); then \
		echo "equivalence-sram1k-units-bad: the crossed writer passed the proof"; exit 1; \
	elif grep -q 'Verdict: NOT-EQUIVALENT' $(S1K_UNIT_BAD)/stack_writer/run.log; then \
		echo "equivalence-sram1k-units-bad: the crossed writer is not equivalent, as it must be"; \
	else \
		echo "equivalence-sram1k-units-bad: the proof of the crossed writer ended without a verdict"; exit 1; \
	fi

# the derivative against its own sources: its placed and final netlists
s1k_sources = $$($(call tree_files,$(S1K_DIR)/design.json))

.PHONY: eqcheck-sram1k-placed eqcheck-sram1k-layout equivalence-sram1k-placed equivalence-sram1k

eqcheck-sram1k-placed:
	$(MAKE) --no-print-directory eqcheck-layout LAYOUT_DB=$(S1K_FLOW)/5_dplace.odb EQCHECK_DIR=$(S1K_DIR)/eqcheck/placed \
		EQCHECK_SYNTH=$(S1K_DIR)/synth EQCHECK_SOURCES="$(s1k_sources)" MACROS="$(S1K_MACROS)"

eqcheck-sram1k-layout:
	$(MAKE) --no-print-directory eqcheck NETLIST=$(S1K_FLOW)/final.v EQCHECK_DIR=$(S1K_DIR)/eqcheck/layout \
		EQCHECK_SYNTH=$(S1K_DIR)/synth EQCHECK_SOURCES="$(s1k_sources)" MACROS="$(S1K_MACROS)"

equivalence-sram1k-placed: eqcheck-sram1k-placed
equivalence-sram1k: eqcheck-sram1k-layout
