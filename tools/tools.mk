# Tool commands and their own options, included by the Makefile

# Synthesis of one level; the level and its inputs come in the environment.
SYNTHESIS = gatesyn tools/synth.tcl

# Place and route, one stage script a session
LAYOUT = laypnr -threads $(THREADS) -exit

# The layout tool's own additions to a stage, which every stage's inputs count
LAYOUT_HOOKS := $(wildcard tools/laypnr_*.tcl)

# Netlist of a layout database, for the equivalence check and gate simulation
LAYOUT_NETLIST = laypnr -threads $(THREADS) -exit flow/netlist.tcl

# Equivalence of a netlist with the RTL: LEVEL NETLIST FOLDER
EQUIVALENCE = tools/equivalence.sh

# Four-state simulation, compiled and run at once
FOUR_STATE_SIMULATION = poppy sim

# Versions, for the run records
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# Gate-level simulation of a netlist with the kit's cell models, without their timing
GATE_SIMULATION = poppy sim -nospecify --threads 2

# Flat timing of a hierarchy, one corner and mode a session
FLAT_TIMING = laypnr -threads $(THREADS) -exit
