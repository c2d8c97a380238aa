# Flat timing across both levels

# Timer for flow/flat_timing.tcl, which scripts/flat_timing.sh runs once per mode and corner
FLAT_TIMING_TIMER = laypnr -exit
