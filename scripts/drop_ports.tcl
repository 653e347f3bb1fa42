#!/usr/bin/env tclsh
# Copy of a flat netlist in which the named output ports of the top become internal wires
# tclsh scripts/drop_ports.tcl IN.v OUT.v TOP PORT..

proc fail {text} {
    puts stderr "drop_ports: $text"
    exit 1
}

if {[llength $argv] < 4} {
    fail "usage: tclsh scripts/drop_ports.tcl IN.v OUT.v TOP PORT.."
}
set ports [lassign $argv in_path out_path top]
if {![file isfile $in_path]} {
    fail "no such file: $in_path"
}
set channel [open $in_path]
set text [read $channel]
close $channel

# Header of the top module
set header_pattern {\mmodule\s+\\?}
append header_pattern [string map {$ \\$} $top] {\s*\(([^)]*)\)\s*;}
if {![regexp -indices $header_pattern $text header list]} {
    fail "no module $top in $in_path"
}
set names [lmap name [split [string range $text {*}$list] ","] { string trim $name }]
foreach port $ports {
    set at [lsearch -exact $names $port]
    if {$at < 0} {
        fail "module $top has no port $port"
    }
    set names [lreplace $names $at $at]
}
set new_header "module $top ([join $names {, }]);"
set text [string replace $text {*}$header $new_header]

# Declarations
foreach port $ports {
    set pattern "(\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;"
    if {[regsub $pattern $text "\\1wire\\2$port;" text] != 1} {
        fail "no single output declaration of $port in $in_path"
    }
}

set channel [open $out_path w]
puts -nonewline $channel $text
close $channel
puts "drop_ports: $out_path: [llength $ports] ports of $top made internal"
