# simulation and netlist commands of the project's own checks, for mk/checks.mk

CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 900

# simulator on top $(1) with files $(2): kit cells and SRAM models, four states, no specify blocks
checks_simulate = timeout $(CHECKS_TIMEOUT) $(POPPY) sim --threads $(CHECKS_THREADS) --timescale 1ns/1ps -nospecify \
	+define+FUNCTIONAL $(SIM_MODELS) --top $(1) $(2)

# Verilog netlist $(2) of the layout database or netlist $(1)
checks_netlist = case "$(1)" in \
	*.odb) LAYOUT_DB="$(1)" NETLIST_OUT="$(2)" $(PNR) -exit tools/write_netlist.tcl > "$(2).log" 2>&1 \
		|| { tail -3 "$(2).log"; echo "$(1): no netlist written"; exit 1; } ;; \
	*.v) cp "$(1)" "$(2)" ;; \
	*) echo "$(1): neither a netlist nor a layout database"; exit 1 ;; \
	esac
