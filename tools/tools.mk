# ============================================================================
# tools.mk
# Command lines of synthesis, layout, simulation and equivalence
# ============================================================================

# Every run is pinned to this many threads.
THREADS ?= 8

# synthesis: level, output folder, threads, then the RTL files
SYNTH_RUN     = gatesyn tools/synth.tcl


# layout: one stage script, run from the project's root
LAYOUT_RUN    = laypnr -threads $(THREADS) -no_splash -exit

# equivalence: work folder, top, netlist, stages, clock, constants, RTL files
EQUIVALENCE_RUN = THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) tools/equivalence.sh

# simulation of a file list
SIM_RUN       = poppy sim

# versions, printed into the logs
TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version; poppy --version
