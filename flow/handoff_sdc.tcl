# Plain hand-off SDC of one level, mode and corner

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc    $::env(HANDOFF_SDC)
set_thread_count $::env(NUM_CORES)

# Read the kit's views of this corner and the blocks' views
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# Read the wires before the constraints, so that the budgets count from the clock arrival of
# this corner's extracted tree, as a session that reads the committed constraints does
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)

# Write every command with its objects and reference pins resolved
file mkdir [file dirname $sdc]
write_sdc -no_timestamp $sdc

# Refuse a file that still reads another
set in [open $sdc]
set text [read $in]
close $in
if {[regexp -line {^\s*source\s} $text]} {
    puts "FAIL $sdc still sources a file"
    exit 1
}
set budgets [regexp -all -line {^set_(input|output)_delay } $text]
if {!$budgets} {
    puts "FAIL $sdc holds no port budget"
    exit 1
}
puts "handoff sdc: $level $mode $corner written to $sdc with $budgets port delays"
