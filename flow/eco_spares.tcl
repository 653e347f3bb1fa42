# Spare-cell groups of kvc_slice for later metal-only changes, placed in the free sites of a placed layout

# Mix of a group
#
# The kinds are the gates that a metal-only fix of this block most often needs. Inverters come
# first, since most fixes turn a polarity, and one of the three is an x2 for a longer wire or a
# few loads. The logic gates are x1, the smallest size the flow allows (the xp sizes are on its
# list of cells not to use), which is enough for the few loads near a group and leaks least.
# ASAP7 has no MUX2, so an AO22x1 with one of the group's inverters on its select stands in.
# BUFx2 is the kit's smallest buffer. The flop is a plain DFFHQNx1, so that it joins no scan chain.
#
# Each input is tied to the value at which the master leaks least at SS, from the Liberty's
# state tables: low for the inverters, NAND2, AOI21, OAI21 and the flop, whose clock then stays
# off every tree, and high for NOR2, AO22 and the buffer. The high inputs save about 1.1 nW a
# group at SS, for a TIEHI of 1.1 pW.
set spare_mix {
    inv_a   INVx1_ASAP7_75t_R    0
    inv_b   INVx1_ASAP7_75t_R    0
    inv_x2  INVx2_ASAP7_75t_R    0
    nand2   NAND2x1_ASAP7_75t_R  0
    nor2    NOR2x1_ASAP7_75t_R   1
    aoi21   AOI21x1_ASAP7_75t_R  0
    oai21   OAI21x1_ASAP7_75t_R  0
    mux     AO22x1_ASAP7_75t_R   1
    buf     BUFx2_ASAP7_75t_R    1
    flop    DFFHQNx1_ASAP7_75t_R 0
    tielo   TIELOx1_ASAP7_75t_R  0
    tiehi   TIEHIx1_ASAP7_75t_R  1
}

# Indices of the rows that overlap a span of y
proc spare_rows_in {row_ys rows_at row_height y0 y1} {
    set found {}
    foreach y $row_ys {
        if {$y >= $y1} {
            break
        }
        if {$y + $row_height > $y0} {
            lappend found {*}[dict get $rows_at $y]
        }
    }
    return $found
}

# Marks the sites of a row under a span of x as taken
proc spare_take {rows site_width index x0 x1} {
    upvar taken taken
    lassign [lindex $rows $index] row_x row_y sites
    set first [expr {max(0, int(floor(double($x0 - $row_x) / $site_width)))}]
    set last [expr {min($sites, int(ceil(double($x1 - $row_x) / $site_width)))}]
    if {$first < $last} {
        lappend taken($index) [list $first $last]
    }
}

# The free place for a cell of WIDTH sites whose centre comes nearest (x, y), in ZONE or, for *,
# in any: {row first_site distance}
proc spare_nearest {x y width zone} {
    upvar rows rows free free row_height row_height site_width site_width
    set row_count [llength $rows]
    set best ""
    set best_distance Inf
    set low 0
    set high $row_count
    while {$low < $high} {
        set probe [expr {($low + $high) / 2}]
        if {[lindex $rows $probe 1] + $row_height / 2.0 < $y} {
            set low [expr {$probe + 1}]
        } else {
            set high $probe
        }
    }
    foreach step {-1 1} start [list [expr {$low - 1}] $low] {
        for {set index $start} {$index >= 0 && $index < $row_count} {incr index $step} {
            lassign [lindex $rows $index] row_x row_y
            set dy [expr {abs($row_y + $row_height / 2.0 - $y)}]
            if {$dy >= $best_distance} {
                break
            }
            foreach span $free($index) {
                lassign $span first last span_zone
                if {$last - $first < $width || ($zone ne "*" && $span_zone ne $zone)} {
                    continue
                }
                set site [expr {int(round(($x - $row_x) / double($site_width) - $width / 2.0))}]
                set site [expr {min(max($site, $first), $last - $width)}]
                set distance [expr {abs($row_x + ($site + $width / 2.0) * $site_width - $x) + $dy}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $index $site $distance]
                }
            }
        }
    }
    return $best
}

proc spare_occupy {index site width} {
    upvar free free
    set spans {}
    foreach span $free($index) {
        lassign $span first last zone
        if {$site >= $first && $site + $width <= $last} {
            if {$site > $first} {
                lappend spans [list $first $site $zone]
            }
            if {$site + $width < $last} {
                lappend spans [list [expr {$site + $width}] $last $zone]
            }
        } else {
            lappend spans $span
        }
    }
    set free($index) $spans
}

proc spare_zone_of {index site} {
    upvar free free
    foreach span $free($index) {
        lassign $span first last zone
        if {$site >= $first && $site < $last} {
            return $zone
        }
    }
    return ""
}

# Reach on one row's middle line
#
# The reach of a group from a point is its distance to the group's farthest cell centre, so
# that every kind lies within it. Along a line of constant y that is |x - v| + c, a cone. The
# lowest cone at each x gives the reach of the nearest group, and its maxima lie at the ends of
# a row piece or where two neighbouring cones meet, so the worst point of a line is exact.
proc spare_cones {cells_of y} {
    set cones {}
    foreach centres $cells_of {
        set low -Inf
        set high -Inf
        foreach {cx cy} $centres {
            set low [expr {max($low, abs($y - $cy) - $cx)}]
            set high [expr {max($high, abs($y - $cy) + $cx)}]
        }
        lappend cones [list [expr {($high - $low) / 2.0}] [expr {($high + $low) / 2.0}]]
    }
    set kept {}
    set left Inf
    foreach cone [lsort -real -index 0 $cones] {
        lassign $cone vertex height
        if {$height - $vertex < $left} {
            lappend kept $cone
        }
        set left [expr {min($left, $height - $vertex)}]
    }
    set result {}
    set right Inf
    foreach cone [lreverse $kept] {
        lassign $cone vertex height
        if {$height + $vertex <= $right} {
            lappend result $cone
        }
        set right [expr {min($right, $height + $vertex)}]
    }
    lreverse $result
}

proc spare_reach_at {cones x} {
    set reach Inf
    foreach cone $cones {
        set reach [expr {min($reach, abs($x - [lindex $cone 0]) + [lindex $cone 1])}]
    }
    return $reach
}

# The work runs in a proc, so that the calling stage's variables stay as they are
proc add_spare_groups {mix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    # A layout that carries its spares already only gets their dont_touch back, which a DEF
    # does not keep
    set spare_cells [get_cells -quiet spare_*]
    if {[llength $spare_cells]} {
        set_dont_touch $spare_cells
        set_dont_touch [get_nets -quiet spare_*]
        puts "eco_spares: [llength $spare_cells] spare cells there already, dont_touch set again"
        return
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            error "eco_spares: the layout still has fill ([$inst getName]), run remove_fillers first"
        }
    }
    set kinds {}
    foreach {kind name value} $mix {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "eco_spares: no master $name for $kind"
        }
        lappend kinds [list $kind $master $value [$master getWidth]]
    }

    # Rows
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set rows {}
    foreach row [$block getRows] {
        if {[$row getSite] ne $site} {
            error "eco_spares: row [$row getName] has another site"
        }
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$row getSiteCount] [$row getOrient]]
    }
    set rows [lsort -integer -index 1 $rows]
    set rows_at [dict create]
    for {set index 0} {$index < [llength $rows]} {incr index} {
        dict lappend rows_at [lindex $rows $index 1] $index
        set taken($index) {}
        set inside($index) {}
    }
    set row_ys [lsort -integer [dict keys $rows_at]]

    # Obstacles: macros with their halos and hard placement blockages
    set obstacles {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # The detailed placer keeps every cell outside a group out of every region, inclusive ones
    # too, so a spare group that stands in a collar channel joins that channel's group. The
    # exclusive fences of the pass-through stages are left to their flops.
    set fences {}
    set zones {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$region getRegionType] eq "EXCLUSIVE"} {
                lappend fences $outline
            } else {
                lappend zones [list [$region getName] {*}$outline]
            }
        }
    }

    # Taken sites
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[dict exists $rows_at [$box yMin]] && [$box dy] == $row_height} {
            set overlapped [dict get $rows_at [$box yMin]]
        } else {
            set overlapped [spare_rows_in $row_ys $rows_at $row_height [$box yMin] [$box yMax]]
        }
        foreach index $overlapped {
            spare_take $rows $site_width $index [$box xMin] [$box xMax]
        }
    }
    foreach obstacle [concat $obstacles $fences] {
        lassign $obstacle x0 y0 x1 y1
        foreach index [spare_rows_in $row_ys $rows_at $row_height $y0 $y1] {
            spare_take $rows $site_width $index $x0 $x1
        }
    }

    # Sites wholly inside a region belong to it. Those it covers only in part are left alone.
    foreach zone $zones {
        lassign $zone name x0 y0 x1 y1
        foreach index [spare_rows_in $row_ys $rows_at $row_height $y0 $y1] {
            lassign [lindex $rows $index] row_x row_y sites
            set outer_first [expr {max(0, int(floor(double($x0 - $row_x) / $site_width)))}]
            set outer_last [expr {min($sites, int(ceil(double($x1 - $row_x) / $site_width)))}]
            set inner_first [expr {max(0, int(ceil(double($x0 - $row_x) / $site_width)))}]
            set inner_last [expr {min($sites, int(floor(double($x1 - $row_x) / $site_width)))}]
            if {$outer_first >= $outer_last} {
                continue
            }
            if {$row_y < $y0 || $row_y + $row_height > $y1 || $inner_first >= $inner_last} {
                lappend taken($index) [list $outer_first $outer_last]
                continue
            }
            foreach {first last} [list $outer_first $inner_first $inner_last $outer_last] {
                if {$first < $last} {
                    lappend taken($index) [list $first $last]
                }
            }
            lappend inside($index) [list $inner_first $inner_last $name]
        }
    }

    # Free spans of each row, {first last zone}, with an empty zone outside every region
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set sites [lindex $rows $index 2]
        set spans {}
        set next 0
        foreach span [concat [lsort -integer -index 0 $taken($index)] [list [list $sites $sites]]] {
            lassign $span first last
            if {$first > $next} {
                set piece_first $next
                foreach zone [lsort -integer -index 0 $inside($index)] {
                    lassign $zone zone_first zone_last name
                    if {$zone_first >= $first || $zone_last <= $piece_first} {
                        continue
                    }
                    if {$piece_first < $zone_first} {
                        lappend spans [list $piece_first $zone_first ""]
                    }
                    set piece_last [expr {min($zone_last, $first)}]
                    lappend spans [list [expr {max($zone_first, $piece_first)}] $piece_last $name]
                    set piece_first $piece_last
                }
                if {$piece_first < $first} {
                    lappend spans [list $piece_first $first ""]
                }
            }
            set next [expr {max($next, $last)}]
        }
        set free($index) $spans
    }

    # Lattice
    #
    # Groups stand at the centres of an even lattice over the core. The point of the core
    # farthest from every lattice point is a corner of a lattice cell, half a pitch away in x and
    # in y, so that sum is kept within SPARE_REACH less SPARE_SPREAD, the room a group's cells
    # take around its point. The lattice with the fewest points is taken.
    setting SPARE_REACH  30.0
    setting SPARE_SPREAD 4.0
    set core [$block getCoreArea]
    set core_width [expr {double([$core dx]) / $dbu}]
    set core_height [expr {double([$core dy]) / $dbu}]
    set budget [expr {$::env(SPARE_REACH) - $::env(SPARE_SPREAD)}]
    set columns 0
    for {set count 1} {$count <= 100} {incr count} {
        set rest [expr {$budget - $core_width / (2.0 * $count)}]
        if {$rest <= 0} {
            continue
        }
        set count_y [expr {int(ceil($core_height / (2.0 * $rest) - 1e-9))}]
        if {$columns == 0 || $count * $count_y < $columns * $lattice_rows} {
            set columns $count
            set lattice_rows $count_y
        }
    }
    if {$columns == 0} {
        error "eco_spares: no lattice keeps a reach of $::env(SPARE_REACH) um"
    }
    set pitch_x [expr {$core_width / $columns}]
    set pitch_y [expr {$core_height / $lattice_rows}]
    puts [format "eco_spares: lattice of %d columns by %d rows, pitch %.2f x %.2f um, %d groups" \
        $columns $lattice_rows $pitch_x $pitch_y [expr {$columns * $lattice_rows}]]

    # Groups
    #
    # A group's point that falls on a macro, its halo, a fence or outside the rows moves to the
    # nearest free site, and the group's cells take the free sites nearest that point, in its
    # zone. Large cells go first, so that the flop stands closest.
    set kinds [lsort -integer -decreasing -index 3 $kinds]
    set moved 0
    set groups {}
    for {set row 0} {$row < $lattice_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x * $dbu}]
            set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y * $dbu}]
            set on_rows 0
            foreach index [spare_rows_in $row_ys $rows_at $row_height $y [expr {$y + 1}]] {
                lassign [lindex $rows $index] row_x row_y sites
                if {$x >= $row_x && $x < $row_x + $sites * $site_width} {
                    set on_rows 1
                }
            }
            foreach obstacle [concat $obstacles $fences] {
                lassign $obstacle x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    set on_rows 0
                }
            }
            incr moved [expr {!$on_rows}]
            set anchor [spare_nearest $x $y 1 *]
            if {$anchor eq ""} {
                error "eco_spares: no free site left for group $column $row"
            }
            lassign $anchor index first
            set zone [spare_zone_of $index $first]
            set x [expr {[lindex $rows $index 0] + ($first + 0.5) * $site_width}]
            set y [expr {[lindex $rows $index 1] + $row_height / 2.0}]

            set prefix spare_${column}_${row}
            set nets(0) [odb::dbNet_create $block ${prefix}_tie0]
            set nets(1) [odb::dbNet_create $block ${prefix}_tie1]
            set centres {}
            foreach entry $kinds {
                lassign $entry kind master value width
                set width_sites [expr {$width / $site_width}]
                set place [spare_nearest $x $y $width_sites $zone]
                if {$place eq ""} {
                    error "eco_spares: no free site for ${prefix}_$kind"
                }
                lassign $place index first
                spare_occupy $index $first $width_sites
                lassign [lindex $rows $index] row_x row_y sites orient
                set inst [odb::dbInst_create $block $master ${prefix}_$kind]
                $inst setOrient $orient
                $inst setLocation [expr {$row_x + $first * $site_width}] $row_y
                $inst setPlacementStatus PLACED
                if {$zone ne ""} {
                    [lindex [[$block findRegion $zone] getGroups] 0] addInst $inst
                }

                # Every input of a spare on its tie net, and the tie cell's output with them
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ni {POWER GROUND} &&
                        ([$mterm getIoType] eq "INPUT" || [string match tie* $kind])} {
                        $iterm connect $nets($value)
                    }
                }
                set box [$inst getBBox]
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
            lappend groups $centres
        }
    }

    # The ECO stage builds no clock tree, so dont_touch on the spare flops stops nothing there.
    # A stage that runs the tree builder must take it off them first (ODB-0370).
    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets spare_*]

    # Reach over the rows less the macros and halos, on each row's middle line. Points between
    # the lines are at most half a row height further, which is added.
    set worst 0.0
    set worst_at {}
    set half_row [expr {$row_height / 2.0 / $dbu}]
    foreach line_y $row_ys {
        set y [expr {double($line_y) / $dbu + $half_row}]
        set cones [spare_cones $groups $y]
        set peaks {}
        foreach left [lrange $cones 0 end-1] right [lrange $cones 1 end] {
            lappend peaks [expr {([lindex $left 0] + [lindex $right 0] + [lindex $right 1] - [lindex $left 1]) / 2.0}]
        }
        foreach index [dict get $rows_at $line_y] {
            lassign [lindex $rows $index] row_x row_y sites
            set pieces [list [list $row_x [expr {$row_x + $sites * $site_width}]]]
            foreach obstacle $obstacles {
                lassign $obstacle x0 y0 x1 y1
                if {$y0 >= $row_y + $row_height || $y1 <= $row_y} {
                    continue
                }
                set cut {}
                foreach piece $pieces {
                    lassign $piece a b
                    if {$x1 <= $a || $x0 >= $b} {
                        lappend cut $piece
                        continue
                    }
                    if {$x0 > $a} {
                        lappend cut [list $a $x0]
                    }
                    if {$x1 < $b} {
                        lappend cut [list $x1 $b]
                    }
                }
                set pieces $cut
            }
            foreach piece $pieces {
                set a [expr {double([lindex $piece 0]) / $dbu}]
                set b [expr {double([lindex $piece 1]) / $dbu}]
                foreach x [concat $a $b $peaks] {
                    if {$x < $a || $x > $b} {
                        continue
                    }
                    set reach [spare_reach_at $cones $x]
                    if {$reach > $worst} {
                        set worst $reach
                        set worst_at [list $x $y]
                    }
                }
            }
        }
    }
    set worst [expr {$worst + $half_row}]
    puts [format "eco_spares: %d groups of %d cells (%d cells), %d moved off a macro or outside the rows" \
        [llength $groups] [llength $kinds] [expr {[llength $groups] * [llength $kinds]}] $moved]
    puts [format "eco_spares: worst reach %.2f um at (%.2f, %.2f), limit %.1f um" $worst {*}$worst_at $::env(SPARE_REACH)]
    if {$worst > $::env(SPARE_REACH)} {
        error [format "eco_spares: the point (%.2f, %.2f) is %.2f um from every group" {*}$worst_at $worst]
    }
}

add_spare_groups $spare_mix
