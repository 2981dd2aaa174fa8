# NETLIST SIMULATION
# Gate-level runs start from X with the kit's cell models, without their
# timing, so -nospecify is given.
# $(call simulate_netlist,FILE_LIST,TOP,LOG)
simulate_netlist = poppy sim -nospecify -f $(1) --top $(2) --seed 1 > $(3) 2>&1
