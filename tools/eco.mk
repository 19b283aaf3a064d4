# Tools of the ECO stages, kept apart from flow.mk so that the 1.0 stages keep their keys

# synthesis of an ECO's gates: $(SYNTH_GATES) NETLIST TOP SOURCE
SYNTH_GATES = THREADS=$(THREADS) gatesyn tools/synth_gates.tcl
