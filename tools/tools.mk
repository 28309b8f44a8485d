# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# EQUIVALENCE
PROVE = tools/equiv.sh

# PLACE AND ROUTE
LAYOUT = LAYOUT_HOOKS=tools/hooks laypnr -exit

# SIMULATION
SIMULATE = poppy sim
# The kit's cell models give every path a zero delay. Their zero-limit timing checks only slow a
# shift through the whole block (past 2 h on the routed top, 160 s without them on 8 threads).
SIMULATE_SCAN = poppy sim -nospecify --threads $(THREADS)
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# VERSIONS
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# GATE-LEVEL ACTIVITY
# The power script fills in the SAIF file, its scope and the start of its window.
SIMULATE_SAIF = poppy sim -nospecify -initreg random:1 --threads $(THREADS) --activity {saif} --activity-scope {scope} --activity-from {from_ps}
