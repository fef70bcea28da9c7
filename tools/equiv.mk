# Equivalence check

# Prove a netlist against RTL_FILES in a folder of its own, guided by the
# synthesis stages: $(EQUIV_CHECK) NETLIST FOLDER [different]
EQUIV_STAGES = $(FLOW_BUILD)/synth_stages
EQUIV_CHECK = EQUIV_STAGES=$(EQUIV_STAGES) tools/equiv.sh
