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

.PHONY: sram1k-sources sram1k-synth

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
