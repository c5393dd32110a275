# Copy of a flat netlist with one output port made an inner wire
#
# usage: tclsh tools/eqcheck/remove_port.tcl NETLIST COPY PORT

lassign $argv source_file copy_file port
set handle [open $source_file]
set text [read $handle]
close $handle

# Port list of the module header
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> list_range]} {
    puts stderr "remove_port: no module header in $source_file"
    exit 1
}
lassign $list_range first last
set ports {}
foreach name [split [string range $text $first $last] ,] {
    set name [string trim $name]
    if {$name ne $port} {
        lappend ports $name
    }
}
if {[llength $ports] != [llength [split [string range $text $first $last] ,]] - 1} {
    puts stderr "remove_port: $port is not in the port list of $source_file"
    exit 1
}
set text [string replace $text $first $last [join $ports ",\n    "]]

# Declaration
# The assignments that drove the port then drive a wire that nothing reads.
set count [regsub -line "^(\\s*)output(\\s+\[^;\]*\\m)[string map {[ \\[ ] \\]} $port];" $text "\\1wire\\2$port;" text]
if {$count != 1} {
    puts stderr "remove_port: found $count output declarations of $port"
    exit 1
}

set handle [open $copy_file w]
puts -nonewline $handle $text
close $handle
