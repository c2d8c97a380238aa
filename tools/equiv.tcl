# Equivalence of a level's last netlist with its RTL

set level    $::env(DESIGN_NAME)
set results  $::env(RESULTS_DIR)
set synth    $::env(EQUIV_SYNTH)
set netlist  $::env(EQUIV_NETLIST)
set clocks   $::env(EQUIV_CLOCKS)
set wall     $::env(EQUIV_WALL_S)
set threads  $::env(NUM_CORES)
set libs     $::env(LIB_FILES)
set boxes    $::env(BLACKBOXES)
set rtl      $::env(RTL_FILES)

# Scan outputs carry the chains in the netlist and are tied low in the RTL, so every design loses them
set removed_ports {scan_out}
set constants {scan_en 0}

# Findings of the reference that make an x of the RTL free to take any value in the netlist
set x_findings {x undriven full_case parallel_case}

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

foreach file [concat [list $synth $netlist] $libs $rtl] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
set synth [file normalize $synth]
set netlist [file normalize $netlist]
set libs [lmap lib $libs {file normalize $lib}]
set rtl [lmap file $rtl {file normalize $file}]
set stages [file join [file dirname $synth] stages]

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
lappend command {*}$rtl
say "writing the reference of $level"
if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
    fail "the reference was not written: $message"
}

# Show the findings other than the names in use, and note those that hold an x
set golden_x free
set in [open in/findings.txt]
foreach line [split [read $in] "\n"] {
    if {$line eq "" || [lindex $line 0] in {wire memory module file box}} {
        continue
    }
    say "reference: $line"
    if {[lindex $line 0] in $x_findings} {
        set golden_x dont_care
    }
}
close $in
if {$golden_x eq "dont_care"} {
    say "the RTL holds x, so an x of the reference may take any value in the netlist"
}

# Copy a netlist with the same ports taken off, which then become inner wires
proc strip_ports {source target} {
    global removed_ports
    set in [open $source]
    set text [read $in]
    close $in
    foreach port $removed_ports {
        set declaration [format {(?n)^(\s*)output (\[[0-9]+:[0-9]+\] )?%s;} $port]
        set declarations [regsub -all $declaration $text [format {\1wire \2%s;} $port] text]
        set listed [regsub -all [format {([(,]\s*)%s,\s*} $port] $text {\1} text]
        incr listed [regsub -all [format {,\s*%s\)} $port] $text ")" text]
        if {$declarations != 1 || $listed != 1} {
            fail "port $port of $source is not listed once and declared once as an output"
        }
    }
    set out [open $target w]
    puts -nonewline $out $text
    close $out
}
strip_ports $synth in/synth.v
strip_ports $netlist in/layout.v
if {[file isdirectory $stages]} {
    file copy $stages in/stages
}

# Write one job and run it; only exit 0 passes
proc prove {name golden candidate extra} {
    global level libs clocks constants threads wall verdicts
    set quoted [lmap lib $libs {string cat ' $lib '}]
    set held {}
    foreach {port value} $constants {
        lappend held "$port: $value"
    }
    set job [open job_$name.yaml w]
    puts $job "input_paths:"
    puts $job "  - \[[join [lmap file $golden {string cat ' $file '}] {, }]\]"
    puts $job "  - \[[join [lmap file $candidate {string cat ' $file '}] {, }]\]"
    puts $job "verilog_design1_top: '$level'"
    puts $job "verilog_design2_top: '$level'"
    puts $job "liberty_files: \[[join $quoted {, }]\]"
    puts $job "mode: replace"
    puts $job "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
    puts $job "control_rule: off"
    puts $job "constants: {[join $held {, }]}"
    foreach line $extra {
        puts $job $line
    }
    puts $job "threads: $threads"
    puts $job "budget_wall_s: $wall"
    puts $job "report_json: report_$name.json"
    puts $job "log_file: eqcheck_$name.log"
    close $job

    say "proving $name: [lindex $candidate 0] against [lindex $golden 0], clocks $clocks, at most $wall s"
    set start [clock seconds]
    set status 0
    if {[catch {exec eqcheck --config job_$name.yaml >@ stdout 2>@ stderr} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS"} {
            set status [lindex $code 2]
        } else {
            set status 5
            say $message
        }
    }
    set seconds [expr {[clock seconds] - $start}]
    set verdict [expr {[dict exists $verdicts $status] ? [dict get $verdicts $status] : "unknown exit $status"}]
    if {$status != 0} {
        fail "$level $name: $verdict (exit $status) after $seconds s, log in [pwd]/eqcheck_$name.log"
    }
    say "$level $name: $verdict after $seconds s"
}

# Prove the synthesized netlist against the RTL, then the layout netlist against the synthesized one
set extra [list "golden_x: $golden_x" "coarse_cells: true"]
if {[file isdirectory in/stages]} {
    lappend extra "hints: \['in/stages'\]"
}
prove synthesis {in/ref.v in/ref.v.boxes} {in/synth.v in/ref.v.boxes} $extra
prove layout {in/synth.v} {in/layout.v} {}
say "PASS: the layout netlist of $level ([file tail $netlist]) equals its RTL"
