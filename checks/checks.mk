# Gate-level simulations of a netlist: scan shift through every chain and reset from an unknown state.
# NETLIST is Verilog without supply pins; sim_netlist writes one from a database.
SIM_BUILD    ?= build/sim/$(BLOCK)
NETLIST      ?= $(BUILD)/6_final.v
CHAIN_REPORT ?= build/$(or $(BASE_BLOCK),$(BLOCK))/reports/scan_chains.txt
SIM_THREADS  ?= 4

.PHONY: scan_shift reset_x scan_shift_faults reset_x_faults sim_netlist

# SCAN SHIFT
scan_shift:
	OUT_DIR=$(SIM_BUILD)/scan_shift checks/scan_shift.sh $(NETLIST) $(CHAIN_REPORT)

scan_shift_faults:
	OUT_DIR=$(SIM_BUILD)/scan_shift_faults PARALLEL=$(SIM_THREADS) \
	    checks/scan_shift.sh --faults $(NETLIST) $(CHAIN_REPORT)

# FOUR-STATE RESET
reset_x:
	OUT_DIR=$(SIM_BUILD)/reset_x checks/reset_x.sh $(NETLIST)

reset_x_faults:
	OUT_DIR=$(SIM_BUILD)/reset_x_faults checks/reset_x.sh --faults $(NETLIST)

# NETLIST FROM A DATABASE
# make sim_netlist ODB=build/$(BLOCK)/3_scan.odb writes $(SIM_BUILD)/3_scan.v
sim_netlist:
	@test -f "$(ODB)" || { echo "sim_netlist: cannot read ODB='$(ODB)'"; exit 1; }
	mkdir -p $(SIM_BUILD)
	printf 'read_db %s\nwrite_verilog -remove_cells {} %s\n' $(ODB) $(SIM_BUILD)/$(basename $(notdir $(ODB))).v \
	    | openroad -no_init -exit -threads $(SIM_THREADS)
	@test -s $(SIM_BUILD)/$(basename $(notdir $(ODB))).v
