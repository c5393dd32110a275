# Copy of a netlist with the buffer or inverter that drives one output port
# swapped for the other, so that the port is inverted
#
# usage: tclsh tools/eqcheck/break_gate.tcl NETLIST COPY PORT

lassign $argv source_file copy_file port
set handle [open $source_file]
set text [read $handle]
close $handle

set pattern "(\\m(BUF|INV)x\\w+_ASAP7_75t_(\\w+))(\\s+\\S+\\s+\\(\\.A\\(\[^)\]*\\),\\s*\\.Y\\($port\\)\\);)"
set found [regexp -all -indices $pattern $text]
if {$found != 1} {
    puts stderr "break_gate: $found buffers or inverters drive $port in $source_file, 1 expected"
    exit 1
}
regexp -indices $pattern $text -> cell_range kind_range flavour_range
set kind [string range $text {*}$kind_range]
set flavour [string range $text {*}$flavour_range]
set old_cell [string range $text {*}$cell_range]
set new_cell [expr {$kind eq "BUF" ? "INVx2" : "BUFx2"}]_ASAP7_75t_$flavour
set text [string replace $text {*}$cell_range $new_cell]
puts "break_gate: the $old_cell that drives $port is now $new_cell"

set handle [open $copy_file w]
puts -nonewline $handle $text
close $handle
