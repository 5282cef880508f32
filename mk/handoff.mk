# views of the routed block for chip integration, one folder for each revision
# Each revision's layout folder holds the final database, DEF, netlist, GDS and extraction under the names that
# the layout flow gives them. The base is built here by the flow; the ECO revisions are built apart, and a missing
# one stops make handoff. The compact derivative's sessions and those of its revision C read its settings folder,
# and the low-power revision's and the derivative on 1,024 x 64 SRAMs read their own, with revision B's constraints.

HANDOFF_DIR := build/handoff
HANDOFF_REVISIONS := base a b g133 compact c lp sram1k
HANDOFF_LAYOUT_base ?= $(FLOW_DIR)
HANDOFF_LAYOUT_a ?= build/eco/a
HANDOFF_LAYOUT_b ?= build/eco/b
HANDOFF_LAYOUT_g133 ?= build/g133/flow
HANDOFF_LAYOUT_compact ?= build/compact/flow
HANDOFF_LAYOUT_c ?= build/eco/c
HANDOFF_LAYOUT_lp ?= build/lp/flow
HANDOFF_LAYOUT_sram1k ?= build/sram1k/flow
settings_compact := flow/$(DESIGN)_compact
settings_c := flow/$(DESIGN)_compact
settings_lp := flow/$(DESIGN)_lp
settings_sram1k := flow/$(DESIGN)_sram1k
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4

# Port slack of the timing view with the hand-off constraints may differ from that of the routed layout by this
# much (ns), after the reconvergence credit that the layout gets against its reference register.
HANDOFF_TOLERANCE ?= 0.020

# the 116 MHz constraints, and the speed grade's functional ones
mode_sdc_func := constraints/$(DESIGN).sdc
mode_sdc_shift := constraints/$(DESIGN)_shift.sdc
mode_sdc_func_g133 := constraints/$(DESIGN)_133.sdc
revision_sdc = $(or $(mode_sdc_$(2)_$(1)),$(mode_sdc_$(2)))
spef_slow := final.slow.spef
spef_typical := final.spef
spef_fast := final.fast.spef
LAYOUT_FILES := final.odb final.def final.v final.gds final.spef final.slow.spef final.fast.spef
HANDOFF_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).pins $(DESIGN).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef \
		$(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode)_$(corner).sdc))

export HANDOFF_DESIGN := $(DESIGN)

.PHONY: handoff handoff-check handoff-check-bad $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision) \
	handoff-check-$(revision))

handoff_session = $(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit -log $(@D)/$*.log $(script_$*) > /dev/null

# A revision's stages. The layout sum is written again only when a layout file changes, and a missing file stops
# the revision.
define revision_views
views_$(1) := $(HANDOFF_DIR)/$(1)
layout_$(1) := $(HANDOFF_LAYOUT_$(1))

$$(views_$(1))/layout.sum: $(if $(filter $(FLOW_DIR),$(HANDOFF_LAYOUT_$(1))),$(FLOW_DIR)/10_gds.sum) FORCE
	@mkdir -p $$(@D)
	@for file in $(LAYOUT_FILES); do \
		[ -f $$(layout_$(1))/$$$$file ] || { echo "revision $(1): no layout, $$(layout_$(1))/$$$$file is missing"; exit 1; }; \
	done
	@cd $$(layout_$(1)) && sha256sum $(LAYOUT_FILES) > $$(CURDIR)/$$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$$(views_$(1))/%.sum: export FLOW_BUILD := $$(layout_$(1))
$$(views_$(1))/%.sum: export HANDOFF_DIR := $$(views_$(1))
$$(views_$(1))/%.sum: export FLOW_SDC := $(call revision_sdc,$(1),func)
$$(views_$(1))/%.sum: export FLOW_SETTINGS := $(or $(settings_$(1)),flow/$(DESIGN))
$$(views_$(1))/%.sum: $$(views_$(1))/layout.sum FORCE
	$$(run_stage)

# copies of the final views, the netlist without fill
$$(views_$(1))/copies.sum: private inputs_copies := $$(views_$(1))/layout.sum
$$(views_$(1))/copies.sum: private outputs_copies := $$(addprefix $$(views_$(1))/,$(DESIGN).gds $(DESIGN).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).spef))
$$(views_$(1))/copies.sum: private command_copies := { cp $$(layout_$(1))/final.gds $$(views_$(1))/$(DESIGN).gds \
	&& cp $$(layout_$(1))/final.v $$(views_$(1))/$(DESIGN).v \
	$(foreach corner,$(HANDOFF_CORNERS),&& cp $$(layout_$(1))/$(spef_$(corner)) $$(views_$(1))/$(DESIGN)_$(corner).spef); } \
	> $$(views_$(1))/copies.log 2>&1

# abstract and pin order
$$(views_$(1))/abstract.sum: private inputs_abstract := $$(views_$(1))/layout.sum $(FLOW_COMMON) flow/handoff/abstract.tcl
$$(views_$(1))/abstract.sum: private outputs_abstract := $$(views_$(1))/$(DESIGN).lef $$(views_$(1))/$(DESIGN).pins
$$(views_$(1))/abstract.sum: private script_abstract := flow/handoff/abstract.tcl
$$(views_$(1))/abstract.sum: private command_abstract = $$(handoff_session)

# One session a corner, because with several corners loaded the fast view takes the slow clock to output.
$(foreach corner,$(HANDOFF_CORNERS),
$$(views_$(1))/timing_$(corner).sum: private export VIEW_CORNER := $(corner)
$$(views_$(1))/timing_$(corner).sum: private inputs_timing_$(corner) := $$(views_$(1))/layout.sum $(FLOW_COMMON) \
	flow/handoff/timing_view.tcl $(call revision_sdc,$(1),func)
$$(views_$(1))/timing_$(corner).sum: private outputs_timing_$(corner) := $$(views_$(1))/$(DESIGN)_$(corner).lib
$$(views_$(1))/timing_$(corner).sum: private script_timing_$(corner) := flow/handoff/timing_view.tcl
$$(views_$(1))/timing_$(corner).sum: private command_timing_$(corner) = $$(handoff_session))

# constraints of each mode with the port budgets as figures, one file a corner
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),
$$(views_$(1))/sdc_$(mode)_$(corner).sum: private export VIEW_CORNER := $(corner)
$$(views_$(1))/sdc_$(mode)_$(corner).sum: private export VIEW_MODE := $(mode)
$$(views_$(1))/sdc_$(mode)_$(corner).sum: private export MODE_SDC := $(call revision_sdc,$(1),$(mode))
$$(views_$(1))/sdc_$(mode)_$(corner).sum: private inputs_sdc_$(mode)_$(corner) := $$(views_$(1))/layout.sum $(FLOW_COMMON) \
	flow/handoff/plain_sdc.tcl $(call revision_sdc,$(1),$(mode))
$$(views_$(1))/sdc_$(mode)_$(corner).sum: private outputs_sdc_$(mode)_$(corner) := $$(views_$(1))/$(DESIGN)_$(mode)_$(corner).sdc
$$(views_$(1))/sdc_$(mode)_$(corner).sum: private script_sdc_$(mode)_$(corner) := flow/handoff/plain_sdc.tcl
$$(views_$(1))/sdc_$(mode)_$(corner).sum: private command_sdc_$(mode)_$(corner) = $$(handoff_session)))

sums_$(1) := $$(addprefix $$(views_$(1))/,copies.sum abstract.sum $(foreach corner,$(HANDOFF_CORNERS),timing_$(corner).sum \
	$(foreach mode,$(HANDOFF_MODES),sdc_$(mode)_$(corner).sum)))

handoff-$(1): $$(sums_$(1))
	@cd $$(views_$(1)) && sha256sum $(HANDOFF_FILES) > SHA256SUMS
	@$(MAKE) --no-print-directory handoff-check-$(1)

handoff-check-$(1): private export FLOW_BUILD := $$(layout_$(1))
handoff-check-$(1): private export HANDOFF_DIR := $$(views_$(1))
handoff-check-$(1): private export FLOW_SDC := $(call revision_sdc,$(1),func)
handoff-check-$(1): private export FLOW_SETTINGS := $(or $(settings_$(1)),flow/$(DESIGN))
handoff-check-$(1):
	@echo "revision $(1): views of $$(layout_$(1)) in $$(views_$(1))"
	@$$(call handoff_checks,$$(views_$(1)),$(call revision_sdc,$(1),func),$(call revision_sdc,$(1),shift))
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call revision_views,$(revision))))

# checks of one revision's views, each in a session of its own
# The abstract is read back against the netlist and the die, every timing view against the netlist and the others,
# and each port group's slack is taken from the layout with the project's constraints, from the layout with the
# hand-off constraints and from the timing view with the hand-off constraints.
define handoff_checks
[ -f $(1)/SHA256SUMS ] || { echo "no views in $(1)"; exit 1; }; \
(cd $(1) && sha256sum --quiet -c SHA256SUMS) || { echo "$(1): the views differ from SHA256SUMS"; exit 1; }; \
echo "ok   $$(wc -l < $(1)/SHA256SUMS) files as in SHA256SUMS"; \
mkdir -p $(1)/work; \
TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef FINAL_DEF=$$FLOW_BUILD/final.def \
	$(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff/check_abstract.tcl > $(1)/check_abstract.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL)|check:' $(1)/check_abstract.log || tail -5 $(1)/check_abstract.log; \
	[ $$status -eq 0 ] || exit 1; \
$(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff/check_views.tcl > $(1)/check_views.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL)|check:|^corner|^(slow|typical|fast) ' $(1)/check_views.log \
	|| tail -5 $(1)/check_views.log; \
	[ $$status -eq 0 ] || exit 1; \
rm -f $(1)/work/ports_*.txt; \
for corner in $(HANDOFF_CORNERS); do \
	for run in database:func plain:func abstract:func database:shift plain:shift; do \
		view=$${run%%:*}; mode=$${run#*:}; log=$(1)/work/ports_$${view}_$${mode}_$$corner.log; \
		[ $$mode = func ] && sdc=$(2) || sdc=$(3); \
		PORT_VIEW=$$view VIEW_MODE=$$mode VIEW_CORNER=$$corner MODE_SDC=$$sdc \
			$(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff/port_slack.tcl > $$log 2>&1 \
			|| { tail -5 $$log; echo "port slack: $$view $$mode $$corner failed, see $$log"; exit 1; }; \
	done; \
done; \
$(PYTHON) flow/handoff/compare_ports.py --work $(1)/work --corners $(HANDOFF_CORNERS) --tolerance $(HANDOFF_TOLERANCE) \
	> $(1)/check_ports.log 2>&1; \
	status=$$?; cat $(1)/check_ports.log; [ $$status -eq 0 ]
endef

handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

handoff-check: $(foreach revision,$(HANDOFF_REVISIONS),handoff-check-$(revision))

# the port check on hand-off constraints that count from the mean arrival, where it must fail
HANDOFF_BAD_DIR := $(HANDOFF_DIR)/bad

handoff-check-bad: private export FLOW_BUILD := $(layout_base)
handoff-check-bad: private export HANDOFF_DIR := $(HANDOFF_BAD_DIR)
handoff-check-bad: $(sums_base)
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)/work
	@ln -s $(CURDIR)/$(views_base)/$(DESIGN).v $(CURDIR)/$(views_base)/$(DESIGN)_slow.lib $(HANDOFF_BAD_DIR)/
	@$(PYTHON) tests/cases/handoff_bad_sdc.py $(views_base)/$(DESIGN)_func_slow.sdc $(HANDOFF_BAD_DIR)/$(DESIGN)_func_slow.sdc
	@for view in database plain abstract; do \
		log=$(HANDOFF_BAD_DIR)/work/ports_$${view}_func_slow.log; \
		PORT_VIEW=$$view VIEW_MODE=func VIEW_CORNER=slow MODE_SDC=$(mode_sdc_func) \
			$(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff/port_slack.tcl > $$log 2>&1 \
			|| { tail -5 $$log; echo "port slack: $$view failed, see $$log"; exit 1; }; \
	done
	@$(PYTHON) flow/handoff/compare_ports.py --work $(HANDOFF_BAD_DIR)/work --corners slow --modes func \
		--tolerance $(HANDOFF_TOLERANCE) > $(HANDOFF_BAD_DIR)/check_ports.log 2>&1 \
		&& { echo "mean arrival: the port check passed, a failure was wanted"; exit 1; }; \
	grep -q '^FAIL slow func stack_inputs setup' $(HANDOFF_BAD_DIR)/check_ports.log \
		|| { echo "mean arrival: the port check failed without a stack input miss, see $(HANDOFF_BAD_DIR)/check_ports.log"; exit 1; }; \
	echo "mean arrival: port check failed as it should"; grep '^FAIL' $(HANDOFF_BAD_DIR)/check_ports.log
