# checks run on every landing, and the whole sign-off

CI_DIR := build/ci
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/sld_decoder.toml

.PHONY: ci ci-function ci-function-eco ci-early

CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# cores for each sign-off run of a CI stage (its -j); a stage run alone takes all 15. The ci target runs four lanes
# side by side and gives each lane its share (ci_cores_LANE), so that their sign-off runs together ask for the
# machine's 15 cores and no more. With 3 for the main lane and 4 for each side lane, CI on a clean clone at commit
# 8f8e606 took 650 s, the revisions' lane the longest (648 s against the low-power lane's 392 s and the derivative's
# 399 s), so that lane takes one core from the low-power lane: at commit 6d137ad CI took 551 s, the lanes 511, 549,
# 510 and 423 s.
CI_CORES ?= 15
ci_cores_main := 3
ci_cores_eco := 5
ci_cores_lp := 3
ci_cores_sram1k := 4

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function

# the same checks on both revisions' patched sources, so that a change to a patch is tested when it lands
ci-function-eco: eco-sources
	@status=0; for revision in $(ECO_REVISIONS); do \
		$(SIGNOFF) run signoff/$(DESIGN)_eco_$$revision.toml -j $(CI_CORES) --only $(CI_FUNCTION_CHECKS) \
			--out $(CI_DIR)/function_eco_$$revision || status=1; \
	done; \
	exit $$status

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(CI_CORES) --early build/flow/placed.def --out $(CI_DIR)/early

# the 133 MHz grade: its testbench at 7.50 ns, its flow through placement with the floorplan check, the proof of
# its placed netlist and the early sign-off run on the placed DEF
.PHONY: ci-grade-function ci-grade-place ci-grade-early

ci-grade-function: grade-sources
	$(SIGNOFF) run signoff/$(GRADE_NAME).toml -j $(CI_CORES) --only lock,design,bench --out $(CI_DIR)/grade_function

ci-grade-place:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory grade-place grade-check-floorplan && \
	echo "ci-grade-place: $$(( $$(date +%s) - start )) s"

ci-grade-early: grade-place
	$(SIGNOFF) run signoff/$(GRADE_NAME).toml -j $(CI_CORES) --early $(GRADE_FLOW)/placed.def --out $(CI_DIR)/grade_early

# the compact derivative: its lock, design and testbench on revision B's sources, its flow through placement with
# the floorplan check and its bad inputs, the proof of its placed netlist and the early sign-off run on the placed DEF
.PHONY: ci-compact-function ci-compact-place ci-compact-early

ci-compact-function: eco-sources
	$(SIGNOFF) run signoff/$(COMPACT_NAME).toml -j $(CI_CORES) --only lock,design,bench --out $(CI_DIR)/compact_function

ci-compact-place:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory compact-place compact-check-floorplan compact-check-floorplan-bad compact-grid-bad \
		compact-checks-bad && \
	echo "ci-compact-place: $$(( $$(date +%s) - start )) s"

ci-compact-early: compact-place
	$(SIGNOFF) run signoff/$(COMPACT_NAME).toml -j $(CI_CORES) --early $(COMPACT_FLOW)/placed.def --out $(CI_DIR)/compact_early

# revision C of the compact derivative: its lock, design and testbench on its patched sources, and its faults
.PHONY: ci-eco-c-function

ci-eco-c-function: eco-c-sources
	$(SIGNOFF) run signoff/$(COMPACT_NAME)_eco_c.toml -j $(CI_CORES) --only lock,design,bench,faults --out $(CI_DIR)/eco_c_function

# the low-power revision: its lock, design, testbench, coverage, mutants and faults on its patched sources, the clock
# activity of its gates on the workload run with the two copies that must fail it, its flow through placement with
# the floorplan check and its bad inputs, the proof of its placed netlist and the early sign-off run on the placed DEF
.PHONY: ci-lp-function ci-lp-place ci-lp-early

ci-lp-function: lp-sources
	$(SIGNOFF) run signoff/$(LP_NAME).toml -j $(CI_CORES) --only $(CI_FUNCTION_CHECKS),faults --out $(CI_DIR)/lp_function

ci-lp-place:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory lp-place lp-check-floorplan lp-check-floorplan-bad && \
	echo "ci-lp-place: $$(( $$(date +%s) - start )) s"

ci-lp-early: lp-place
	$(SIGNOFF) run signoff/$(LP_NAME).toml -j $(CI_CORES) --early $(LP_FLOW)/placed.def --out $(CI_DIR)/lp_early

# the derivative on 1,024 x 64 SRAMs: its lock, design, testbench, coverage, mutants and faults on its sources, the
# proofs of its unchanged units with the copy that must fail, the lock-step comparison with the low-power revision
# and its planted fault, its flow through placement with the floorplan and grid checks and their bad inputs, the
# proof of its placed netlist and the early sign-off run on the placed DEF
.PHONY: ci-sram1k-function ci-sram1k-place ci-sram1k-early

ci-sram1k-function: sram1k-sources
	$(SIGNOFF) run signoff/$(S1K_NAME).toml -j $(CI_CORES) --only $(CI_FUNCTION_CHECKS),faults --out $(CI_DIR)/sram1k_function

ci-sram1k-place:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory sram1k-place sram1k-check-floorplan sram1k-check-floorplan-bad sram1k-grid-bad && \
	echo "ci-sram1k-place: $$(( $$(date +%s) - start )) s"

ci-sram1k-early: sram1k-place
	$(SIGNOFF) run signoff/$(S1K_NAME).toml -j $(CI_CORES) --early $(S1K_FLOW)/placed.def --out $(CI_DIR)/sram1k_early

# CI runs its stages in lanes side by side, each lane's stages in order, on 15 cores. The stages of the revisions'
# patched sources (mutants and revision C's faults, each a testbench run many times over) and those of the
# low-power revision use nothing that the main lane builds, so each group runs in a lane of its own. A stage runs
# even when an earlier one fails, and the last line counts them over all lanes. On a clean clone with an empty HOME
# at commit cbe9c96 the main lane took 487 s, the revisions' lane 479 s and the low-power lane 299 s, and CI 490 s.
CI_STAGES := ci-function ci-place equivalence-placed ci-early checks ci-grade-function ci-grade-place \
	equivalence-grade-placed ci-grade-early ci-compact-function ci-compact-place equivalence-compact-placed \
	ci-compact-early
CI_SIDE_LANES := eco lp sram1k
ci_lane_main := $(CI_STAGES)
ci_lane_eco := ci-function-eco ci-eco-c-function eco-b-clock-activity
ci_lane_lp := ci-lp-function lp-clock-activity lp-clock-activity-bad ci-lp-place equivalence-lp-placed ci-lp-early \
	lockstep-lp lockstep-lp-bad
ci_lane_sram1k := ci-sram1k-function equivalence-sram1k-units equivalence-sram1k-units-bad lockstep-sram1k \
	lockstep-sram1k-bad sram1k-clock-activity sram1k-clock-activity-bad ci-sram1k-place equivalence-sram1k-placed \
	ci-sram1k-early ctrl-reset-all ctrl-reset-bad

# The patched trees are written once before the lanes start, because two lanes' stages read the same tree and
# two makes writing it at once would clash.
CI_TREES := eco-sources eco-c-sources lp-sources sram1k-sources

.PHONY: ci $(foreach lane,main $(CI_SIDE_LANES),ci-lane-$(lane))

$(foreach lane,main $(CI_SIDE_LANES),ci-lane-$(lane)): ci-lane-%:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for stage in $(ci_lane_$*); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$stage; then \
			passed=$$((passed + 1)); echo "ci stage $$stage passed in $$(( $$(date +%s) - start )) s, lane $*"; \
		else \
			failed=$$((failed + 1)); echo "ci stage $$stage FAILED after $$(( $$(date +%s) - start )) s, lane $*"; \
		fi; \
	done; \
	echo "$$passed $$failed" > $(CI_DIR)/lane_$*.count

ci:
	@mkdir -p $(CI_DIR) && rm -f $(CI_DIR)/lane_*.count; \
	ci_start=$$(date +%s); \
	trees_failed=0; \
	$(MAKE) --no-print-directory $(CI_TREES) || { trees_failed=1; echo "ci: the patched trees could not be written"; }; \
	for lane in $(CI_SIDE_LANES); do \
		$(MAKE) --no-print-directory ci-lane-$$lane CI_CORES=$$(case $$lane in eco) echo $(ci_cores_eco);; \
			lp) echo $(ci_cores_lp);; sram1k) echo $(ci_cores_sram1k);; esac) > $(CI_DIR)/lane_$$lane.log 2>&1 & \
	done; \
	$(MAKE) --no-print-directory ci-lane-main CI_CORES=$(ci_cores_main); \
	wait; \
	passed=0; failed=$$trees_failed; \
	for lane in $(CI_SIDE_LANES); do \
		echo "ci lane $$lane, beside the main lane:"; cat $(CI_DIR)/lane_$$lane.log; \
	done; \
	for lane in main $(CI_SIDE_LANES); do \
		if [ -f $(CI_DIR)/lane_$$lane.count ]; then \
			read lane_passed lane_failed < $(CI_DIR)/lane_$$lane.count; \
			passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
		else \
			failed=$$((failed + 1)); echo "ci lane $$lane ended without its count"; \
		fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed in $$(( $$(date +%s) - ci_start )) s"; \
	[ $$failed -eq 0 ]

# whole rebuild and sign-off of the base, both revisions, the 133 MHz grade, the compact derivative and its
# revision C, the low-power revision and its derivative on 1,024 x 64 SRAMs, outside CI. The project's own checks
# run, with the lock-step comparisons at their release length, and the eight configurations
# are judged side by side, each then again by a release run with the release bars, which take every check.
SIGNOFF_CONFIGS = $(DESIGN) $(foreach revision,$(ECO_REVISIONS),$(DESIGN)_eco_$(revision)) $(GRADE_NAME) $(COMPACT_NAME) \
	$(COMPACT_NAME)_eco_c $(LP_NAME) $(S1K_NAME)
SIGNOFF_DIR := build/signoff
RELEASE_DIR := build/release

# signoff_all(flags, folder): every configuration, each with its own folder and log, then its verdict
# At most SIGNOFF_JOBS run side by side. A whole run of the low-power revision on the layout of commit 6289817 took
# 34 minutes and peaked at 15.7 GB in LVS and DRC, as resident memory summed over its own processes every 5 s, and
# stayed above 13 GB for 16 minutes. Four runs would need about 63 GB of the machine's 48 GB, so three stay the
# limit. Four whole runs at once did run out of memory in DRC once, and two of them were killed.
SIGNOFF_JOBS ?= 3
# Each run takes the machine's 15 cores divided among the runs side by side (its -j). A run left at its default takes
# all 15, so three side by side kept 45 tool processes on 15 cores, and the mutants check's reachability proofs, each
# held to a fixed time on the processor, ran slower: on the derivative's redundant select-gate term (mutant 29) the
# proof ended undecided in every run made beside others that way, while three mutants runs of the derivative at
# -j 5 side by side on an idle machine each proved it (runs/release-1.5.rst).
SIGNOFF_CORES ?= $(shell echo $$(( 15 / $(SIGNOFF_JOBS) )))
# The derivative on 1,024 x 64 SRAMs has its first and release runs after the others, with no run beside them. Its
# mutants check proves mutant 29 equivalent in about 9 to 11 s of the 12 s that the check allows the proof on the
# processor, and how long depends on what else runs: in release 1.5's run at commit 6899d51 its first run proved
# it in 9.96 s beside two other runs, its release run, beside two others in DRC and LVS, left it undecided, and the
# same release run repeated alone proved it in 8.69 s (runs/release-1.5.rst).
SIGNOFF_ALONE ?= $(S1K_NAME)

define signoff_all
	@mkdir -p $(2); \
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_JOBS) -I CONFIG \
		sh -c '$(SIGNOFF) run signoff/CONFIG.toml -j $(SIGNOFF_CORES) $(1) --out $(2)/CONFIG > $(2)/CONFIG.log 2>&1'; \
	status=$$?; \
	for config in $(SIGNOFF_CONFIGS); do echo "$$config: $$(tail -1 $(2)/$$config.log)"; done; \
	[ $$status -eq 0 ]
endef

.PHONY: signoff signoff-runs release release-figures

signoff-runs:
	$(call signoff_all,$(SIGNOFF_FLAGS),$(SIGNOFF_DIR))

release:
	$(call signoff_all,--release,$(RELEASE_DIR))

# The project's own checks take a few minutes, so they run first. The first and release runs then share one
# queue, so that a configuration's release run starts as soon as its first run has ended and a slot is free,
# instead of waiting for the last first run.
signoff:
	$(MAKE) --no-print-directory layout eco grade compact eco-c lp sram1k handoff
	@status=0; \
	$(MAKE) --no-print-directory checks checks-eco equivalence-eco checks-grade equivalence-grade checks-compact \
		equivalence-compact checks-eco-c checks-lp equivalence-lp checks-sram1k equivalence-sram1k \
		equivalence-sram1k-units lockstep-lp-long lockstep-sram1k-long ctrl-reset-all ctrl-reset-bad \
		ctrl-reset-netlists || status=1; \
	SIGNOFF_ALONE="$(SIGNOFF_ALONE)" scripts/signoff_runs.sh $(SIGNOFF) $(SIGNOFF_JOBS) $(SIGNOFF_CORES) "$(SIGNOFF_FLAGS)" $(SIGNOFF_DIR) $(RELEASE_DIR) \
		$(SIGNOFF_CONFIGS) || status=1; \
	$(MAKE) --no-print-directory release-figures || status=1; \
	exit $$status

# the main figures of each configuration's first run, side by side
release-figures:
	@$(PYTHON) scripts/release_figures.py $(foreach config,$(SIGNOFF_CONFIGS),$(config)=$(SIGNOFF_DIR)/$(config))
