#!/usr/bin/env tclsh
# Threshold-voltage mix of the standard cells in a netlist (.v) or a placed design (.def).
# Fill, decap and tap cells are not logic and are left out. Exits 1 when SLVT is over the limit.
# tclsh scripts/vt_mix.tcl FILE [LIMIT_PCT]

proc fail {text} {
    puts stderr "vt_mix: $text"
    exit 1
}

if {[llength $argv] < 1 || [llength $argv] > 2} {
    fail "usage: tclsh scripts/vt_mix.tcl FILE \[LIMIT_PCT\]"
}
lassign $argv path limit
if {$limit eq ""} {
    set limit 25.0
}
if {![string is double -strict $limit]} {
    fail "limit '$limit' is not a number"
}
if {![file isfile $path]} {
    fail "no such file: $path"
}

# Masters of every instance
set masters {}
switch -glob -- $path {
    *.def {
        # One line at a time: a placed design's DEF runs to tens of megabytes
        set channel [open $path]
        set declared ""
        set inside 0
        set statement ""
        while {[gets $channel line] >= 0} {
            if {!$inside} {
                if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
                    set inside 1
                }
                continue
            }
            if {[regexp {^END COMPONENTS} $line]} {
                set inside 2
                break
            }
            append statement " " $line
            if {[string first ";" $line] < 0} continue
            if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]} {
                close $channel
                fail "unparsed component: [string range [string trim $statement] 0 80]"
            }
            lappend masters $master
            set statement ""
        }
        close $channel
        if {$declared eq "" || $inside != 2} {
            fail "$path has no complete COMPONENTS section"
        }
        if {[llength $masters] != $declared} {
            fail "$path declares $declared components and lists [llength $masters]"
        }
    }
    *.v {
        set channel [open $path]
        set text [read $channel]
        close $channel
        regsub -all {/\*.*?\*/} $text {} text
        regsub -all {//[^\n]*} $text {} text
        regsub -all {\(\*.*?\*\)} $text {} text
        set modules {}
        foreach {-> name} [regexp -all -inline {\mmodule\s+(\S+?)\s*[(;]} $text] {
            lappend modules $name
        }
        regsub -all {\mendmodule\M} $text {;} text
        foreach statement [split $text ";"] {
            set statement [string trim $statement]
            if {$statement eq ""} continue
            set first [lindex [regexp -inline {^\S+} $statement] 0]
            if {$first in {module input output inout wire assign supply0 supply1 tri}} continue
            if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[[^\]]*\]\s*)?\(} $statement -> master name]} {
                fail "unparsed statement: [string range $statement 0 80]"
            }
            if {$master in $modules} continue
            lappend masters $master
        }
    }
    default {
        fail "$path is neither .v nor .def"
    }
}

# Count by flavour
array set count {R 0 L 0 SL 0 SRAM 0}
set others 0
foreach master $masters {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} {
        incr count($flavour)
    } else {
        incr others
    }
}
set cells [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
if {$cells == 0} {
    fail "no standard cells found in $path"
}
set share [expr {100.0 * $count(SL) / $cells}]
puts [format "vt_mix: %s: %d standard cells, RVT %d, LVT %d, SLVT %d (%.1f%%), SRAM %d; %d other instances" \
    $path $cells $count(R) $count(L) $count(SL) $share $count(SRAM) $others]
if {$share > $limit} {
    puts [format "vt_mix: FAIL SLVT %.1f%% is over %.1f%%" $share $limit]
    exit 1
}
puts [format "vt_mix: PASS SLVT %.1f%% is within %.1f%%" $share $limit]
