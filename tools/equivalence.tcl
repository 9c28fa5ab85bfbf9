# Equivalence of a netlist with its RTL

set top $::env(EQ_TOP)
set netlist $::env(EQ_NETLIST)
set hints $::env(EQ_HINTS)
set clocks $::env(EQ_CLOCKS)

# Start from an empty folder
# The checker refuses paths through links and inputs beside its job, so it runs in the
# resolved folder with every input one level below.
file delete -force $::env(EQ_DIR)
file mkdir $::env(EQ_DIR)/in
set work [file normalize $::env(EQ_DIR)]
puts "equivalence: $netlist against the RTL of $top in $work"
foreach input [list $netlist $hints/hints.lec] {
    if {![file exists $input]} {
        puts stderr "equivalence: $input is missing"
        exit 5
    }
}

# Write the reference from the RTL
# The scan outputs are left out on both sides, because the chains exist only in the layout.
set libraries [lmap library $::env(EQ_LIBS) { list --lib $library }]
set boxes [lmap box $::env(EQ_BLACKBOXES) { list --blackbox $box }]
puts "equivalence: writing the reference"
exec $::env(SYNTH) ref --top $top {*}[concat {*}$libraries] {*}[concat {*}$boxes] \
    --remove-port scan_out --threads $::env(EQ_THREADS) \
    --findings $work/in/findings.txt -o $work/in/ref.v {*}$::env(EQ_FILES) 2>@stderr

# Copy the netlist without its scan outputs
exec tclsh [file dirname [info script]]/drop_ports.tcl $top $netlist $work/in/net.v scan_out >@stdout
file copy $hints $work/in/hints

# Take x in the reference as free where the RTL leaves values open
set golden_x free
set findings [open $work/in/findings.txt r]
foreach line [split [read $findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $findings

# Take the keys that the hints ask for
set needed {}
set channel [open $hints/hints.lec r]
foreach line [split [read $channel] \n] {
    if {[regexp {^# the job needs (\w+): (\w+)} $line -> key value]} {
        lappend needed "$key: $value"
    }
}
close $channel

# Write the job
set quoted [lmap library $::env(EQ_LIBS) { string cat ' $library ' }]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks { string cat ' $clock ' }] {, }]\]"
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/hints'\]"
foreach line $needed {
    puts $job $line
}
puts $job "budget_wall_s: $::env(EQ_WALL_S)"
puts $job "threads: $::env(EQ_THREADS)"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Run the check
# Only exit 0 is a proof; 2 means no answer, which fails like a difference.
puts "equivalence: running the check (golden_x $golden_x, clocks $clocks)"
set start [clock seconds]
cd $work
set status [catch {exec $::env(EQUIV) --config job.yaml >@stdout 2>@stderr} result options]
set code 0
if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    if {$code eq ""} {
        set code 5
    }
}
puts "equivalence: $top exit $code after [expr {[clock seconds] - $start}] s"
exit $code
