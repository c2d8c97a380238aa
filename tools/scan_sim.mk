# Netlist simulation commands

SIM_BUILD    ?= build/netlist_sim
SIM_THREADS  ?= 2
SIM_SEED     ?= 1
SIM_DIR      ?= $(SIM_BUILD)/verilator
CELL_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: netlist-cells netlist-sim netlist-verilate

# Cell models from the Liberty functions, whose flops are race-free behind a clock tree. The
# clock gate has no function there, so the file lists add its model from tb/cells/.
$(SIM_BUILD)/cells.v: $(CELL_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@.new'
	@mv $@.new $@

netlist-cells: $(SIM_BUILD)/cells.v

# Four-state simulation of SIM_TOP on the list SIM_FILES, with the plusargs in SIM_ARGS
netlist-sim:
	poppy sim -f $(SIM_FILES) --top $(SIM_TOP) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
		--seed $(SIM_SEED) $(SIM_ARGS)

# Two-state simulation of the same, from a random start
netlist-verilate:
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --top-module $(SIM_TOP) \
		-f $(SIM_FILES) -Mdir $(SIM_DIR) -o $(SIM_TOP) > $(SIM_DIR)/build.log 2>&1 \
		|| { grep -E '^%Error' $(SIM_DIR)/build.log | head -20; exit 1; }
	$(SIM_DIR)/$(SIM_TOP) +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) $(SIM_ARGS)
