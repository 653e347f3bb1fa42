#!/usr/bin/env tclsh
# Cells, registers and standard-cell area by module, from a cell report of a synthesis that kept the hierarchy.
# Variants of one module (name$1, name__hash) are added up. A module that is instantiated more than once is
# listed once, so the design's own total, which counts every instance, comes last.
# tclsh scripts/unit_counts.tcl REPORT

proc fail {text} {
    puts stderr "unit_counts: $text"
    exit 1
}

if {[llength $argv] != 1} {
    fail "usage: tclsh scripts/unit_counts.tcl REPORT"
}
set path [lindex $argv 0]
if {![file isfile $path]} {
    fail "no such file: $path"
}
set channel [open $path]
set lines [split [read $channel] "\n"]
close $channel

set module ""
set order {}
foreach line $lines {
    if {[regexp {^=== design hierarchy ===$} $line]} {
        set module design
        set design(cells) 0
        set design(registers) 0
        set design(area) 0.0
        continue
    }
    if {$module eq "design"} {
        if {[regexp {^\s+(\d+)\s+[0-9.]+\s+cells$} $line -> count]} {
            set design(cells) $count
        } elseif {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count cell_area cell]} {
            if {[string match fakeram* $cell]} continue
            set design(area) [expr {$design(area) + $cell_area}]
            if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
                incr design(registers) $count
            }
        }
        continue
    }
    if {[regexp {^=== (\S+) ===$} $line -> name]} {
        regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $name {} module
        if {$module ni $order} {
            lappend order $module
            set copies($module) 0
            set cells($module) 0
            set registers($module) 0
            set area($module) 0.0
        }
        incr copies($module)
        continue
    }
    if {$module eq ""} continue
    if {[regexp {^\s+(\d+)\s+[0-9.]+\s+cells$} $line -> count]} {
        incr cells($module) $count
    } elseif {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count cell_area cell]} {
        if {[string match fakeram* $cell]} continue
        set area($module) [expr {$area($module) + $cell_area}]
        if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
            incr registers($module) $count
        }
    }
}
if {[llength $order] == 0} {
    fail "no modules found in $path"
}
if {![info exists design(cells)]} {
    fail "no design hierarchy total in $path"
}

puts [format "%-22s %8s %8s %10s %12s" module variants cells registers "area um2"]
foreach module [lsort -command {apply {{a b} {upvar cells cells; expr {$cells($b) - $cells($a)}}}} $order] {
    puts [format "%-22s %8d %8d %10d %12.1f" $module $copies($module) $cells($module) $registers($module) $area($module)]
}
puts [format "%-22s %8s %8d %10d %12.1f" "design, all instances" "" $design(cells) $design(registers) $design(area)]
