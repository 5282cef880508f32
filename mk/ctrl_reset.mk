# directed test of the AXI4-Lite slave across a control reset, on one source set or on every shipping one

CTRL_RESET_BENCH := tests/ctrl_reset/ctrl_reset_tb.sv
CTRL_RESET_DESIGN ?= design.json
CTRL_RESET_WORK ?= $(CHECKS_DIR)/ctrl_reset
CTRL_RESET_THREADS ?= 2
# files to simulate in place of the design file's RTL, or a netlist or layout database to write one from
CTRL_RESET_FILES ?=
CTRL_RESET_NETLIST ?=

ctrl_reset_field = $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2)

.PHONY: ctrl-reset ctrl-reset-all ctrl-reset-bad ctrl-reset-netlists

ctrl-reset: CHECKS_THREADS = $(CTRL_RESET_THREADS)
ctrl-reset:
	@mkdir -p $(CTRL_RESET_WORK)
	$(if $(CTRL_RESET_NETLIST),@$(call checks_netlist,$(CTRL_RESET_NETLIST),$(CTRL_RESET_WORK)/netlist.v))
	@files="$(if $(CTRL_RESET_NETLIST),$(CTRL_RESET_WORK)/netlist.v,$(CTRL_RESET_FILES))"; \
	[ -n "$$files" ] || files=$$($(call ctrl_reset_field,$(CTRL_RESET_DESIGN),files)) || exit 1; \
	log=$(CTRL_RESET_WORK)/run.log; start=$$(date +%s); \
	$(call checks_simulate,ctrl_reset_tb,$$files $(CTRL_RESET_BENCH)) > $$log 2>&1; \
	result=$$?; \
	grep -E '^(FAIL |.*: (pass|[0-9]+ failures)$$)' $$log; \
	if [ $$result -eq 0 ] && grep -qx 'CTRL-RESET PASS' $$log; then verdict=pass; else verdict=FAIL; fi; \
	echo "ctrl-reset on $(or $(CTRL_RESET_NETLIST),$(if $(CTRL_RESET_FILES),given files,$(CTRL_RESET_DESIGN))):" \
		"$$verdict, exit $$result after $$(( $$(date +%s) - start )) s, log $$log"; \
	[ $$verdict = pass ]

# every shipping source set, each in its own folder and with its own SRAM models
CTRL_RESET_SETS = base:design.json eco_a:$(ECO_DIR)/a/design.json eco_b:$(ECO_DIR)/b/design.json \
	eco_c:$(ECO_DIR)/c/design.json lp:$(LP_DIR)/design.json sram1k:$(S1K_DIR)/design.json

ctrl-reset-all: eco-sources eco-c-sources lp-sources sram1k-sources
	@status=0; for set in $(CTRL_RESET_SETS); do \
		name=$${set%%:*}; design=$${set#*:}; \
		macros=$$($(call ctrl_reset_field,$$design,macros)) || { status=1; continue; }; \
		$(CHECKS_MAKE) ctrl-reset CTRL_RESET_DESIGN=$$design CTRL_RESET_WORK=$(CTRL_RESET_WORK)/$$name \
			MACROS="$$macros" || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "ctrl-reset-all: pass" || echo "ctrl-reset-all: FAIL"; \
	exit $$status

# the base RTL with the response valids cleared one control edge late must fail on one of them
CTRL_RESET_BAD := $(CTRL_RESET_WORK)/bad

ctrl-reset-bad:
	@rm -rf $(CTRL_RESET_BAD) && mkdir -p $(CTRL_RESET_BAD) $(BAD_DIR)
	@cp --parents $(DESIGN_FILES) $(CTRL_RESET_BAD)
	@patch --quiet --forward --no-backup-if-mismatch -p1 -d $(CTRL_RESET_BAD) < tests/cases/ctrl_reset_bad.patch \
		|| { echo "ctrl-reset-bad: tests/cases/ctrl_reset_bad.patch does not apply to a copy of the RTL"; exit 1; }
	@$(call expect_failure,ctrl_reset_bad,$(CHECKS_MAKE) ctrl-reset CTRL_RESET_FILES="$(addprefix $(CTRL_RESET_BAD)/,$(DESIGN_FILES))" \
		CTRL_RESET_WORK=$(CTRL_RESET_BAD)/work,^FAIL .*s_axil_[br]valid)

# the final netlist of every configuration, each with the SRAM models of its source set
CTRL_RESET_LAYOUTS = base:$(FLOW_DIR):design.json eco_a:$(ECO_DIR)/a:$(ECO_DIR)/a/design.json \
	eco_b:$(ECO_DIR)/b:$(ECO_DIR)/b/design.json g133:build/g133/flow:$(ECO_DIR)/b/design.json \
	compact:build/compact/flow:$(ECO_DIR)/b/design.json eco_c:$(ECO_DIR)/c:$(ECO_DIR)/c/design.json \
	lp:$(LP_DIR)/flow:$(LP_DIR)/design.json sram1k:$(S1K_DIR)/flow:$(S1K_DIR)/design.json

ctrl-reset-netlists: eco-sources eco-c-sources lp-sources sram1k-sources
	@status=0; for set in $(CTRL_RESET_LAYOUTS); do \
		name=$${set%%:*}; rest=$${set#*:}; layout=$${rest%%:*}; design=$${rest#*:}; \
		macros=$$($(call ctrl_reset_field,$$design,macros)) || { status=1; continue; }; \
		$(CHECKS_MAKE) ctrl-reset CTRL_RESET_NETLIST=$$layout/final.v CTRL_RESET_WORK=$(CTRL_RESET_WORK)/netlist_$$name \
			MACROS="$$macros" || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "ctrl-reset-netlists: pass" || echo "ctrl-reset-netlists: FAIL"; \
	exit $$status
