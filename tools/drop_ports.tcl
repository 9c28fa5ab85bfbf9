# Output ports off a netlist copy

if {[llength $argv] < 4} {
    puts stderr "usage: tclsh drop_ports.tcl TOP SOURCE.v TARGET.v PORT..."
    exit 1
}
lassign $argv top source target
set ports [lrange $argv 3 end]

set channel [open $source r]
set text [read $channel]
close $channel

# Find the header of the top module
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text header list]} {
    puts stderr "drop_ports: no module $top in $source"
    exit 1
}
lassign $list first last
set names [string range $text $first $last]

# Take the ports out of the header
set kept {}
set dropped {}
foreach name [split $names ","] {
    set name [string trim $name]
    if {$name in $ports} {
        lappend dropped $name
    } else {
        lappend kept $name
    }
}
foreach port $ports {
    if {$port ni $dropped} {
        puts stderr "drop_ports: $top has no port $port"
        exit 1
    }
}
set text [string replace $text $first $last [join $kept ", "]]

# Turn the declarations into wires
# The outputs keep their drivers and become internal nets that nothing compares.
foreach port $ports {
    set pattern "(\\n\\s*)output(\\s+(\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;"
    if {![regsub $pattern $text "\\1wire\\2$port;" text]} {
        puts stderr "drop_ports: no output declaration of $port"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "drop_ports: $top without [join $ports {, }] in $target"
