# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# EQUIVALENCE
PROVE = tools/equiv.sh

# PLACE AND ROUTE
LAYOUT = LAYOUT_HOOKS=tools/hooks laypnr -exit

# SIMULATION
SIMULATE = poppy sim
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# VERSIONS
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
