# Tool commands for the Makefile, which names the tools only through these

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Versions go into the stage hashes, so a new tool rebuilds what it made
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) --version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1)

# Threshold voltages for synthesis, first flavour first
SYNTH_VT ?= LVT RVT

# Synthesis of the top into folder $(1)
synthesize = SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_RTL="$(RTL)" \
	SYNTH_PARAMETERS="EXPANSION_ENTRIES=$(EXPANSION_ENTRIES)" SYNTH_SDC=$(SDC) \
	SYNTH_VT="$(SYNTH_VT)" PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl

# The layout program's own options, which the flow's settings read
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# A layout stage script $(1), from the repository root
layout_stage = $(PNR) -threads $(THREADS) -exit $(1)

# The gate checks of the CI flow on database $(1), with the run record $(2)
flow_checks = FLOW_CHECK_DB=$(1) SDC_FILE=$(SDC) $(PNR) -threads $(THREADS) --run-record $(2) --no-guess -exit tools/flow_checks.tcl

# Equivalence of the placed netlist in database $(1) with the RTL, in folder $(2)
equivalence = TOP=$(TOP) RTL="$(RTL)" EXPANSION_ENTRIES=$(EXPANSION_ENTRIES) THREADS=$(THREADS) \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_DIR=$(BUILD)/synth bash tools/eqcheck/run.sh $(1) $(2)

# CI asks for every tool that the build calls before it starts
tools-check:
	@for command in $(SYNTH) $(PNR) $(SIM) $(EQUIV) signoff tclsh klayout openroad sta; do \
		command -v $$command > /dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done

# Own checks
# Check script $(1) in the layout tool, on the database or DEF $(2)
layout_check = CHECK_LAYOUT=$(2) $(PNR) -threads $(THREADS) -exit $(1)

# Netlist $(2) written from the layout $(1)
layout_netlist = CHECK_LAYOUT=$(1) CHECK_NETLIST=$(2) $(PNR) -threads $(THREADS) -exit checks/write_netlist.tcl

# Four-state simulation of top $(1) over the files $(2) with plusargs $(3), and the same
# for gate netlists, whose cell models run without their specify blocks
simulate = $(SIM) sim --top $(1) --threads $(THREADS) $(2) $(3)
simulate_gates = $(SIM) sim -nospecify --top $(1) --threads $(THREADS) $(2) $(3)
