# engineering changes: patched copies of the frozen sources
# Revision A is the base with eco/a's patches, revision B is revision A with eco/b's. The tree of a revision is
# made again only when the sum of the base files and its patches changes.

ECO_DIR := build/eco
ECO_REVISIONS := a b
ECO_BASE_FILES := design.json $(DESIGN_FILES) $(BENCH_FILES) tb/reset_x_tb.sv tb/scan_shift_tb.sv
eco_patches_a := $(sort $(wildcard eco/a/*.patch))
eco_patches_b := $(eco_patches_a) $(sort $(wildcard eco/b/*.patch))

.PHONY: eco-sources

define eco_tree
$(ECO_DIR)/$(1)/sources.sum: FORCE
	@mkdir -p $$(@D)
	@sum=$$$$(cat $(ECO_BASE_FILES) $$(eco_patches_$(1)) | sha256sum | cut -c1-32); \
	if [ -f $$(@D)/design.json ] && [ "$$$$(cat $$@ 2>/dev/null)" = "$$$$sum" ]; then \
		echo "revision $(1): sources unchanged"; \
	else \
		rm -rf $$(@D)/src $$@ && mkdir -p $$(@D)/src && cp --parents $(ECO_BASE_FILES) $$(@D)/src && \
		for patch in $$(eco_patches_$(1)); do \
			patch --quiet --forward --no-backup-if-mismatch -p1 -d $$(@D)/src < $$$$patch \
				|| { echo "revision $(1): $$$$patch does not apply"; exit 1; }; \
		done && \
		$(PYTHON) scripts/eco_design.py --tree $$(@D)/src --out $$(@D)/design.json && \
		echo $$$$sum > $$@ && echo "revision $(1): sources patched with $$(eco_patches_$(1))"; \
	fi
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_tree,$(revision))))

eco-sources: $(foreach revision,$(ECO_REVISIONS),$(ECO_DIR)/$(revision)/sources.sum)
