# Tool commands

# Synthesis, from the script in this folder
SYNTH        = gatesyn tools/synth.tcl

# Place and route, on the layout scripts in flow/
PNR          = laypnr -exit

# Pictures, from a DEF, since the place-and-route tool draws none
VIEWER       = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Equivalence of the last netlist with the RTL
EQUIV        = tclsh tools/equiv.tcl

# Registers behind the write pins of the bridged memories, from a level's netlist
MEMORY_WRITES = gatesyn tools/memory_writes.tcl

# Constraints that match nothing, from a stage's log
CHECK_LOG    = tools/check_log.sh

# Four-state simulation of the bench and of the control-output check, on the lists that
# tb/run_bench.sh writes
SIM          = poppy sim
SIM_BENCH    = $(SIM) -f build/tb/bench.f --top sigchk_tb
SIM_XCHECK   = $(SIM) -f build/tb/xcheck.f --top sigchk_xcheck_tb

# Versions, for the run records
TOOL_VERSIONS = gatesyn --version; laypnr -version; openroad -version
