# Tool commands of the flow

# synthesis
SYNTH = gatesyn tools/synth.tcl

# placement and routing, which reads OpenROAD's commands
PNR = laypnr -exit

# open tools
OPENROAD = openroad -exit

# equivalence of the last layout netlist to the RTL
EQUIVALENCE = tools/equivalence.sh

# top-level bench in the simulator, from random start states
BENCH_SIM = tools/bench_poppy.sh
