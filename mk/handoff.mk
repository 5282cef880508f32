# views of the routed block for chip integration

HANDOFF_DIR := build/handoff
STA ?= sta
HANDOFF_CORNERS := slow typical fast
HANDOFF_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).pins $(DESIGN).v $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef)

export HANDOFF_DIR
export HANDOFF_DESIGN := $(DESIGN)

.PHONY: handoff handoff-check

# copies of the final views, the netlist without fill
inputs_copies := $(FLOW_DIR)/10_gds.sum $(FLOW_DIR)/9_finish.sum constraints/$(DESIGN).sdc constraints/$(DESIGN)_shift.sdc
outputs_copies := $(addprefix $(HANDOFF_DIR)/,$(DESIGN).gds $(DESIGN).v $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).spef))
command_copies := { cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds \
	&& cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN).v \
	&& cp constraints/$(DESIGN).sdc $(HANDOFF_DIR)/$(DESIGN)_func.sdc \
	&& cp constraints/$(DESIGN)_shift.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc \
	&& cp $(FLOW_DIR)/final.slow.spef $(HANDOFF_DIR)/$(DESIGN)_slow.spef \
	&& cp $(FLOW_DIR)/final.spef $(HANDOFF_DIR)/$(DESIGN)_typical.spef \
	&& cp $(FLOW_DIR)/final.fast.spef $(HANDOFF_DIR)/$(DESIGN)_fast.spef; } > $(HANDOFF_DIR)/copies.log 2>&1

# abstract and pin order
inputs_abstract := $(FLOW_DIR)/9_finish.sum $(FLOW_COMMON) flow/handoff/abstract.tcl
outputs_abstract := $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).pins
script_abstract := flow/handoff/abstract.tcl

# One session a corner, because with several corners loaded the fast view takes the slow clock to output.
define timing_view
inputs_timing_$(1) := $(FLOW_DIR)/9_finish.sum $(FLOW_COMMON) flow/handoff/timing_view.tcl $(FLOW_SDC)
outputs_timing_$(1) := $(HANDOFF_DIR)/$(DESIGN)_$(1).lib
script_timing_$(1) := flow/handoff/timing_view.tcl
$(HANDOFF_DIR)/timing_$(1).sum: export VIEW_CORNER := $(1)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_view,$(corner))))

HANDOFF_SUMS := $(addprefix $(HANDOFF_DIR)/,copies.sum abstract.sum $(foreach corner,$(HANDOFF_CORNERS),timing_$(corner).sum))

$(HANDOFF_SUMS): $(FLOW_DIR)/10_gds.sum

$(HANDOFF_DIR)/%.sum: FORCE
	$(run_stage)

handoff: $(HANDOFF_SUMS)
	@cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES) > SHA256SUMS
	@$(MAKE) --no-print-directory handoff-check

# the abstract read back against the netlist and the die, and every timing view against the netlist and the others
handoff-check:
	@TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef FINAL_DEF=$(FLOW_DIR)/final.def \
		$(OPENROAD) -no_splash -exit flow/handoff/check_abstract.tcl > $(HANDOFF_DIR)/check_abstract.log 2>&1; \
		status=$$?; grep -E '^(ok|FAIL)|check:' $(HANDOFF_DIR)/check_abstract.log || tail -5 $(HANDOFF_DIR)/check_abstract.log; \
		[ $$status -eq 0 ] || exit 1
	@$(STA) -no_splash -exit flow/handoff/check_views.tcl > $(HANDOFF_DIR)/check_views.log 2>&1; \
		status=$$?; grep -E '^(ok|FAIL)|check:|^corner|^(slow|typical|fast) ' $(HANDOFF_DIR)/check_views.log \
		|| tail -5 $(HANDOFF_DIR)/check_views.log; \
		[ $$status -eq 0 ] || exit 1
