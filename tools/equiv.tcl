# Equivalence of a level's last netlist with its RTL

set level    $::env(DESIGN_NAME)
set results  $::env(RESULTS_DIR)
set netlist  $::env(EQUIV_NETLIST)
set clocks   $::env(EQUIV_CLOCKS)
set wall     $::env(EQUIV_WALL_S)
set threads  $::env(NUM_CORES)
set libs     $::env(LIB_FILES)
set boxes    $::env(BLACKBOXES)
set rtl      $::env(RTL_FILES)

# Scan outputs carry the chains in the netlist and are tied low in the RTL, so both lose them
set removed_ports {scan_out}
set constants {scan_en 0}

# Meaning of each exit code of the checker
set verdicts {
    0 "equivalent"
    1 "NOT equivalent"
    2 "no answer within the budget"
    3 "netlist refused"
    4 "job, library or reference refused"
    5 "checker could not run"
}

proc say {text} {
    puts "equiv: $text"
    flush stdout
}

proc fail {text} {
    say "FAIL: $text"
    exit 1
}

foreach file [concat [list $netlist] $libs $rtl] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
set netlist [file normalize $netlist]
set libs [lmap lib $libs {file normalize $lib}]
set rtl [lmap file $rtl {file normalize $file}]

# Work in the real folder, with every input one folder below it
set work [exec realpath [file dirname $results]]/[file tail $results]/equiv
file delete -force $work
file mkdir $work/in
cd $work
say "working in $work"

# Reference from the RTL, with the blocks as boxes and the scan outputs taken off
set command [list gatesyn ref --top $level -o in/ref.v --findings in/findings.txt]
foreach lib $libs {
    lappend command --lib $lib
}
foreach box $boxes {
    lappend command --blackbox $box
}
foreach port $removed_ports {
    lappend command --remove-port $port
}
foreach file $rtl {
    lappend command $file
}
say "writing the reference of $level"
if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
    fail "the reference was not written: $message"
}
# Show the findings other than the names in use
set in [open in/findings.txt]
foreach line [split [read $in] "\n"] {
    if {$line ne "" && [lindex $line 0] ni {wire memory module file box}} {
        say "reference: $line"
    }
}
close $in

# Copy of the netlist with the same ports taken off, which then become inner wires
set in [open $netlist]
set text [read $in]
close $in
foreach port $removed_ports {
    set declaration [format {(?n)^(\s*)output (\[[0-9]+:[0-9]+\] )?%s;} $port]
    set declarations [regsub -all $declaration $text [format {\1wire \2%s;} $port] text]
    set listed [regsub -all [format {([(,]\s*)%s,\s*} $port] $text {\1} text]
    incr listed [regsub -all [format {,\s*%s\)} $port] $text ")" text]
    if {$declarations != 1 || $listed != 1} {
        fail "port $port of $netlist is not listed once and declared once as an output"
    }
}
set out [open in/netlist.v w]
puts -nonewline $out $text
close $out

# Synthesis stages, as hints
set stages [file join [file dirname $netlist] stages]
set hints {}
if {[file isdirectory $stages]} {
    file copy $stages in/stages
    set hints {'in/stages'}
}

# Job: every clock, the scan enable held off, boxes compared at their pins
set quoted {}
foreach lib $libs {
    lappend quoted '$lib'
}
set clock_list {}
foreach clock $clocks {
    lappend clock_list '$clock'
}
set held {}
foreach {name value} $constants {
    lappend held "$name: $value"
}
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clock_list {, }]\]"
puts $job "control_rule: off"
puts $job "constants: {[join $held {, }]}"
if {$hints ne ""} {
    puts $job "hints: \[$hints\]"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Prove, and pass only on exit 0
say "proving [file tail $netlist] of $level against its RTL, clocks $clocks, at most $wall s"
set start [clock seconds]
set status 0
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
    set code [lindex [dict get $options -errorcode] 0]
    if {$code eq "CHILDSTATUS"} {
        set status [lindex [dict get $options -errorcode] 2]
    } else {
        set status 5
        say $message
    }
}
set seconds [expr {[clock seconds] - $start}]
set verdict [expr {[dict exists $verdicts $status] ? [dict get $verdicts $status] : "unknown exit $status"}]
if {$status != 0} {
    fail "$level: $verdict (exit $status) after $seconds s, log in $work/eqcheck.log"
}
say "PASS: $level: $verdict after $seconds s"
