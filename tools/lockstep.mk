# simulator command line of the lock-step comparison, for mk/lockstep.mk

LOCKSTEP_THREADS ?= 2
LOCKSTEP_TIMEOUT ?= 3600
LOCKSTEP_MODELS := $(SIM_MODELS) -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v

.PHONY: lockstep-simulate

# both tops from the file list LOCKSTEP_FILES, with kit cells and SRAM models, four states and no specify blocks;
# the log goes to LOCKSTEP_LOG and the exit status is the simulator's
lockstep-simulate:
	@timeout $(LOCKSTEP_TIMEOUT) $(POPPY) sim --threads $(LOCKSTEP_THREADS) --timescale 1ns/1ps -nospecify \
		+define+FUNCTIONAL $(LOCKSTEP_MODELS) --top lockstep_tb --seed $(LOCKSTEP_RUN_SEED) -f $(LOCKSTEP_FILES) \
		+seed=$(LOCKSTEP_RUN_SEED) +cycles=$(LOCKSTEP_RUN_CYCLES) $(LOCKSTEP_PLUSARGS) > $(LOCKSTEP_LOG) 2>&1
