# Scan stitch, run on a global placement: chains ordered by location, lockup latches, scan_en tree

namespace eval scan_stitch {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable started [clock milliseconds]

  proc fail {message} {
    error "scan stitch: $message"
  }

  proc master {name} {
    variable db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      fail "the library has no $name"
    }
    return $master
  }

  proc new_net {name} {
    variable block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      fail "net $name exists already"
    }
    return $net
  }

  proc new_inst {cell name x y} {
    variable block
    set inst [odb::dbInst_create $block [master $cell] $name]
    if {$inst eq "NULL"} {
      fail "instance $name exists already"
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
  }

  proc pin {inst name} {
    set term [$inst findITerm $name]
    if {$term eq "NULL"} {
      fail "[$inst getName] has no pin $name"
    }
    return $term
  }

  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Driving port or output pin of a net
  proc driver {net} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set term [$net getFirstOutput]
    if {$term eq "NULL"} {
      return {none {}}
    }
    return [list pin $term]
  }

  # Clock root, inversions and innermost clock gate behind a clock pin's net
  proc clock_of {start} {
    variable clocks
    if {[info exists clocks($start)]} {
      return $clocks($start)
    }
    set net $start
    set inversions 0
    set gate -
    while {1} {
      lassign [driver $net] kind object
      if {$kind eq "port"} {
        set root [$object getName]
        break
      }
      if {$kind eq "none"} {
        fail "clock net [$start getName] has no driver"
      }
      set inst [$object getInst]
      set cell [[$inst getMaster] getName]
      switch -glob $cell {
        ICG* {
          if {$gate eq "-"} {
            set gate [$inst getName]
          }
          set net [[pin $inst CLK] getNet]
        }
        INV* - CKINV* {
          set inversions [expr {!$inversions}]
          set net [[pin $inst A] getNet]
        }
        BUF* - HB* {
          set net [[pin $inst A] getNet]
        }
        default {
          fail "the clock of net [$start getName] passes $cell [$inst getName]"
        }
      }
      if {$net eq "NULL"} {
        fail "the clock of net [$start getName] ends on an open pin of [$inst getName]"
      }
    }
    set clocks($start) [list $root $inversions $gate]
    return $clocks($start)
  }

  # What drives a net through buffers and inverters, and how often it is inverted on the way
  proc source_of {net} {
    set inversions 0
    while {$net ne "NULL"} {
      lassign [driver $net] kind object
      if {$kind eq "port"} {
        return [list port [$object getName] $inversions]
      }
      if {$kind eq "none"} {
        return [list none {} $inversions]
      }
      set inst [$object getInst]
      set cell [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $cell]} {
        return [list inst $inst $inversions]
      }
      if {[string match INV* $cell]} {
        set inversions [expr {!$inversions}]
      }
      set net [[pin $inst A] getNet]
    }
    return [list none {} $inversions]
  }

  # Hilbert curve index on a 1024 x 1024 grid
  proc hilbert {x y} {
    set index 0
    for {set side 512} {$side > 0} {set side [expr {$side / 2}]} {
      set rx [expr {($x & $side) > 0}]
      set ry [expr {($y & $side) > 0}]
      incr index [expr {$side * $side * ((3 * $rx) ^ $ry)}]
      if {!$ry} {
        if {$rx} {
          set x [expr {1023 - $x}]
          set y [expr {1023 - $y}]
        }
        lassign [list $y $x] x y
      }
    }
    return $index
  }

  proc json {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
  }

  proc plain {name} {
    return [string map {\\ {}} $name]
  }
}

# Scan ports
set scan_stitch::chains 0
while {[$scan_stitch::block findBTerm "scan_in\[$scan_stitch::chains\]"] ne "NULL"} {
  incr scan_stitch::chains
}
if {$scan_stitch::chains == 0} {
  scan_stitch::fail "no scan_in ports"
}
if {[info exists ::env(SCAN_CHAIN_COUNT)] && $::env(SCAN_CHAIN_COUNT) != $scan_stitch::chains} {
  scan_stitch::fail "$scan_stitch::chains scan_in ports for SCAN_CHAIN_COUNT = $::env(SCAN_CHAIN_COUNT)"
}
for {set chain 0} {$chain < $scan_stitch::chains} {incr chain} {
  foreach side {in out} {
    set bterm [$scan_stitch::block findBTerm "scan_$side\[$chain\]"]
    if {$bterm eq "NULL"} {
      scan_stitch::fail "no port scan_$side\[$chain\]"
    }
    set scan_stitch::port($side,$chain) $bterm
  }
}
set scan_stitch::enable [$scan_stitch::block findNet scan_en]
if {$scan_stitch::enable eq "NULL" || [$scan_stitch::block findBTerm scan_en] eq "NULL"} {
  scan_stitch::fail "no scan_en port"
}
set scan_stitch::test_mode [$scan_stitch::block findNet test_mode]
if {$scan_stitch::test_mode eq "NULL" || [$scan_stitch::block findBTerm test_mode] eq "NULL"} {
  scan_stitch::fail "no test_mode port"
}

# Scan cells: the swapped flops, and reset flops behind their AO22 mux
set scan_stitch::count 0
set scan_stitch::unplaced 0
set scan_stitch::flavors {}
foreach inst [$scan_stitch::block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^SDF([HL])x[0-9]+_ASAP7_75t_([A-Z]+)$} $cell -> edge flavor]} {
    set si [scan_stitch::pin $inst SI]
    set data [[scan_stitch::pin $inst D] getNet]
  } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_([A-Z]+)$} $cell -> flavor]} {
    set edge H
    lassign [scan_stitch::source_of [[scan_stitch::pin $inst D] getNet]] kind mux
    if {$kind ne "inst" || ![string match AO22x1_* [[$mux getMaster] getName]]
        || [scan_stitch::source_of [[scan_stitch::pin $mux A2] getNet]] ne {port scan_en 0}
        || [scan_stitch::source_of [[scan_stitch::pin $mux B2] getNet]] ne {port scan_en 1}} {
      scan_stitch::fail "reset flop [$inst getName] has no scan mux: run the scan swap first"
    }
    set si [scan_stitch::pin $mux A1]
    set data [[scan_stitch::pin $mux B1] getNet]
  } elseif {[regexp {^(DFF|DHL|DLL)} $cell]} {
    scan_stitch::fail "[$inst getName] ($cell) is no scan cell: run the scan swap first"
  } else {
    continue
  }
  if {[$si getNet] ne "NULL"} {
    scan_stitch::fail "[$inst getName] is stitched already"
  }
  if {![$inst isPlaced]} {
    incr scan_stitch::unplaced
  }
  set index $scan_stitch::count
  incr scan_stitch::count
  set scan_stitch::inst($index) $inst
  set scan_stitch::index([$inst getName]) $index
  set scan_stitch::si($index) $si
  set scan_stitch::data($index) $data
  set scan_stitch::clock($index) [[scan_stitch::pin $inst CLK] getNet]
  lassign [scan_stitch::clock_of $scan_stitch::clock($index)] root inversions gate
  set scan_stitch::root($index) $root
  set scan_stitch::gate($index) $gate
  set scan_stitch::edge($index) [expr {($edge eq "L") != $inversions ? "fall" : "rise"}]
  lassign [scan_stitch::center $inst] scan_stitch::x($index) scan_stitch::y($index)
  dict incr scan_stitch::flavors $flavor
}
if {$scan_stitch::count < $scan_stitch::chains} {
  scan_stitch::fail "$scan_stitch::count scan cells for $scan_stitch::chains chains"
}
if {$scan_stitch::unplaced > 0} {
  scan_stitch::fail "$scan_stitch::unplaced scan cells are not placed: run a global placement first"
}
set scan_stitch::flavor [lindex [lsort -stride 2 -index 1 -integer -decreasing $scan_stitch::flavors] 0]

# Synchronizer first stages: named so, or with data from an asynchronous input, from another
# clock's scan cell, or a reset synchronizer's constant behind a reset from an asynchronous input.
# In the names * is the only wildcard.
set scan_stitch::async_ports {rst_n trst_n}
if {[info exists ::env(SCAN_ASYNC_INPUTS)]} {
  set scan_stitch::async_ports $::env(SCAN_ASYNC_INPUTS)
}
set scan_stitch::first_names {*.first_stage*}
if {[info exists ::env(SCAN_FIRST_STAGES)]} {
  set scan_stitch::first_names $::env(SCAN_FIRST_STAGES)
}
proc scan_stitch::first_stage {i} {
  variable inst
  variable index
  variable root
  variable data
  variable async_ports
  variable first_names
  foreach pattern $first_names {
    if {[string match [string map {\[ \\[ \] \\] ? \\? \\ \\\\} $pattern] [plain [$inst($i) getName]]]} {
      return 1
    }
  }
  lassign [source_of $data($i)] kind object
  if {$kind eq "port"} {
    return [expr {$object in $async_ports}]
  }
  if {$kind ne "inst"} {
    return 0
  }
  if {[info exists index([$object getName])]} {
    return [expr {$root($index([$object getName])) ne $root($i)}]
  }
  if {[string match TIE* [[$object getMaster] getName]]} {
    foreach name {RESETN SETN} {
      set term [$inst($i) findITerm $name]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        lassign [source_of [$term getNet]] kind object
        if {$kind eq "port" && $object in $async_ports} {
          return 1
        }
      }
    }
  }
  return 0
}
set scan_stitch::first_stages 0
for {set i 0} {$i < $scan_stitch::count} {incr i} {
  set scan_stitch::first($i) [scan_stitch::first_stage $i]
  incr scan_stitch::first_stages $scan_stitch::first($i)
}

# Position along a Hilbert curve over the die
set scan_stitch::die [$scan_stitch::block getDieArea]
set scan_stitch::step [expr {max([$scan_stitch::die dx], [$scan_stitch::die dy]) / 1023.0}]
proc scan_stitch::along {x y} {
  variable die
  variable step
  return [hilbert [expr {int(($x - [$die xMin]) / $step)}] [expr {int(($y - [$die yMin]) / $step)}]]
}

# Clock classes, each in curve order
set scan_stitch::class_keys {}
for {set i 0} {$i < $scan_stitch::count} {incr i} {
  set key [list $scan_stitch::edge($i) $scan_stitch::root($i) $scan_stitch::gate($i)]
  if {![info exists scan_stitch::class($key)]} {
    lappend scan_stitch::class_keys $key
  }
  lappend scan_stitch::class($key) [list [scan_stitch::along $scan_stitch::x($i) $scan_stitch::y($i)] $i]
}

# One sequence of all cells, class by class: falling-edge classes first, the others by the
# curve position of their centre. Every other class runs backwards, so that it starts near
# where the one before it ended.
set ranked {}
foreach key $scan_stitch::class_keys {
  set scan_stitch::class($key) [lsort -integer -index 0 $scan_stitch::class($key)]
  set sum_x 0
  set sum_y 0
  foreach entry $scan_stitch::class($key) {
    set i [lindex $entry 1]
    set sum_x [expr {$sum_x + $scan_stitch::x($i)}]
    set sum_y [expr {$sum_y + $scan_stitch::y($i)}]
  }
  set size [llength $scan_stitch::class($key)]
  set centre [scan_stitch::along [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
  lappend ranked [list [expr {[lindex $key 0] eq "fall" ? 0 : 1}] $centre $key]
}
set ranked [lsort -integer -index 0 [lsort -integer -index 1 $ranked]]
set sequence {}
set backwards 0
foreach entry $ranked {
  set members $scan_stitch::class([lindex $entry 2])
  if {$backwards} {
    set members [lreverse $members]
  }
  foreach member $members {
    lappend sequence [lindex $member 1]
  }
  set backwards [expr {!$backwards}]
}

# A synchronizer's first stage may feed nothing but its second stage, so the sequence goes
# straight from each first stage to the stage it feeds
for {set j 0} {$j < $scan_stitch::count} {incr j} {
  lassign [scan_stitch::source_of $scan_stitch::data($j)] kind object
  if {$kind eq "inst" && [info exists scan_stitch::index([$object getName])]} {
    set feeder $scan_stitch::index([$object getName])
    if {$scan_stitch::first($feeder) && $feeder != $j} {
      set scan_stitch::second($feeder) $j
      set scan_stitch::follows($j) $feeder
    }
  }
}
set paired {}
foreach i $sequence {
  if {[info exists scan_stitch::follows($i)]} {
    continue
  }
  lappend paired $i
  if {[info exists scan_stitch::second($i)]} {
    lappend paired $scan_stitch::second($i)
  }
}
if {[llength $paired] != $scan_stitch::count} {
  scan_stitch::fail "pairing the synchronizer stages lost cells: [llength $paired] of $scan_stitch::count"
}
set sequence $paired

# Equal pieces of the sequence. A piece that would end on a first stage ends one cell earlier,
# so the first stage leads the next piece, followed by its second stage.
set start 0
for {set piece 0} {$piece < $scan_stitch::chains} {incr piece} {
  set end [expr {($piece + 1) * $scan_stitch::count / $scan_stitch::chains}]
  if {$piece < $scan_stitch::chains - 1 && $scan_stitch::first([lindex $sequence [expr {$end - 1}]])} {
    incr end -1
  }
  set cells [lrange $sequence $start [expr {$end - 1}]]
  if {$scan_stitch::first([lindex $cells end])} {
    scan_stitch::fail "piece $piece can only end on the synchronizer stage [$scan_stitch::inst([lindex $cells end]) getName]"
  }
  set start $end
  set scan_stitch::piece($piece) $cells
}

# Pieces go to the chains whose placed pins lie nearest, else in order
set pairs {}
for {set piece 0} {$piece < $scan_stitch::chains} {incr piece} {
  set sum_x 0
  set sum_y 0
  foreach i $scan_stitch::piece($piece) {
    set sum_x [expr {$sum_x + $scan_stitch::x($i)}]
    set sum_y [expr {$sum_y + $scan_stitch::y($i)}]
  }
  set size [llength $scan_stitch::piece($piece)]
  set centre_x [expr {$sum_x / $size}]
  set centre_y [expr {$sum_y / $size}]
  for {set chain 0} {$chain < $scan_stitch::chains} {incr chain} {
    set distance [expr {$piece == $chain ? 0 : 1}]
    set points {}
    foreach side {in out} {
      foreach bpin [$scan_stitch::port($side,$chain) getBPins] {
        if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
          set box [$bpin getBBox]
          lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $points] > 0} {
      set distance 0
      foreach {x y} $points {
        set distance [expr {$distance + abs($x - $centre_x) + abs($y - $centre_y)}]
      }
    }
    lappend pairs [list $distance $piece $chain]
  }
}
array unset taken
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance piece chain
  if {![info exists taken(piece,$piece)] && ![info exists taken(chain,$chain)]} {
    set scan_stitch::sequence($chain) $scan_stitch::piece($piece)
    set taken(piece,$piece) 1
    set taken(chain,$chain) 1
  }
}

# Stitch: QN to SI, a lockup latch where the clock or its gate changes.
# The latch opens in the launching clock's second phase: DLL after a rising flop, DHL after a falling one.
set scan_stitch::latches 0
set scan_stitch::wire 0
for {set chain 0} {$chain < $scan_stitch::chains} {incr chain} {
  set net [$scan_stitch::port(in,$chain) getNet]
  if {$net eq "NULL"} {
    set net [scan_stitch::new_net "scan_in\[$chain\]"]
    $scan_stitch::port(in,$chain) connect $net
  }
  set previous -1
  set position 0
  set entries {}
  set chain_latches 0
  foreach i $scan_stitch::sequence($chain) {
    if {$previous >= 0} {
      set same_clock [expr {$scan_stitch::root($previous) eq $scan_stitch::root($i) && $scan_stitch::gate($previous) eq $scan_stitch::gate($i)}]
      if {$scan_stitch::edge($previous) eq "rise" && $scan_stitch::edge($i) eq "fall"} {
        scan_stitch::fail "chain $chain puts falling-edge [$scan_stitch::inst($i) getName] behind a rising edge"
      }
      if {!$same_clock && $scan_stitch::edge($previous) eq $scan_stitch::edge($i)} {
        set cell [expr {$scan_stitch::edge($previous) eq "rise" ? "DLLx1" : "DHLx1"}]_ASAP7_75t_$scan_stitch::flavor
        set name "scan_lockup_${chain}_$chain_latches"
        set latch [scan_stitch::new_inst $cell $name $scan_stitch::x($previous) $scan_stitch::y($previous)]
        [scan_stitch::pin $latch D] connect $net
        [scan_stitch::pin $latch CLK] connect $scan_stitch::clock($previous)
        set net [scan_stitch::new_net "$name.q"]
        [scan_stitch::pin $latch Q] connect $net
        lappend entries [list lockup $name $cell $scan_stitch::root($previous) $scan_stitch::gate($previous) $scan_stitch::edge($previous)]
        incr chain_latches
      }
      set scan_stitch::wire [expr {$scan_stitch::wire + abs($scan_stitch::x($i) - $scan_stitch::x($previous)) + abs($scan_stitch::y($i) - $scan_stitch::y($previous))}]
    }
    $scan_stitch::si($i) connect $net
    set output [scan_stitch::pin $scan_stitch::inst($i) QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [scan_stitch::new_net "[$scan_stitch::inst($i) getName].scan_q"]
      $output connect $net
    }
    incr position
    lappend entries [list cell [$scan_stitch::inst($i) getName] $i $position]
    set previous $i
  }

  # scan_out: the tie cell makes way for a gate from the last cell
  # The gate holds scan_out low outside test mode, as the RTL does, so the functional
  # outputs stay known after reset and match the RTL.
  set bterm $scan_stitch::port(out,$chain)
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [llength [$port_net getBTerms]] > 1} {
    if {$port_net ne "NULL"} {
      $bterm disconnect
    }
    set port_net [scan_stitch::new_net "scan_out_$chain"]
    $bterm connect $port_net
  }
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} {
      set tie [$term getInst]
      $term disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set gate [scan_stitch::new_inst AND2x2_ASAP7_75t_$scan_stitch::flavor "scan_out_gate_$chain" $scan_stitch::x($previous) $scan_stitch::y($previous)]
  [scan_stitch::pin $gate A] connect $net
  [scan_stitch::pin $gate B] connect $scan_stitch::test_mode
  set gated [scan_stitch::new_net "scan_out_gated_$chain"]
  [scan_stitch::pin $gate Y] connect $gated

  # Every switching port gets a buffer of its own, so the gate drives no port directly
  set buffer [scan_stitch::new_inst BUFx4_ASAP7_75t_$scan_stitch::flavor "scan_out_buffer_$chain" $scan_stitch::x($previous) $scan_stitch::y($previous)]
  [scan_stitch::pin $buffer A] connect $gated
  [scan_stitch::pin $buffer Y] connect $port_net
  set scan_stitch::entries($chain) $entries
  set scan_stitch::chain_latches($chain) $chain_latches
  set scan_stitch::length($chain) $position
  incr scan_stitch::latches $chain_latches
}

# scan_en tree: loads in groups along the curve, a buffer at each group's centre
set scan_stitch::fanout 24
set loads {}
foreach term [$scan_stitch::enable getITerms] {
  if {[$term isInputSignal]} {
    lappend loads $term
  }
}
set level 0
set scan_stitch::buffers 0
while {[llength $loads] > $scan_stitch::fanout} {
  set keys {}
  foreach term $loads {
    lassign [scan_stitch::center [$term getInst]] x y
    lappend keys [list [scan_stitch::along $x $y] $term $x $y]
  }
  set keys [lsort -integer -index 0 $keys]
  set groups [expr {([llength $keys] + $scan_stitch::fanout - 1) / $scan_stitch::fanout}]
  set next {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $keys [expr {$group * [llength $keys] / $groups}] [expr {($group + 1) * [llength $keys] / $groups - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      set sum_x [expr {$sum_x + [lindex $entry 2]}]
      set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    set name "scan_en_buffer_${level}_$group"
    set buffer [scan_stitch::new_inst BUFx4_ASAP7_75t_$scan_stitch::flavor $name \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set net [scan_stitch::new_net "scan_en_${level}_$group"]
    [scan_stitch::pin $buffer Y] connect $net
    foreach entry $members {
      set term [lindex $entry 1]
      $term disconnect
      $term connect $net
    }
    [scan_stitch::pin $buffer A] connect $scan_stitch::enable
    lappend next [scan_stitch::pin $buffer A]
    incr scan_stitch::buffers
  }
  set loads $next
  incr level
}

# Chain description for test engineers and checks. Every scan cell's QN holds the bit shifted in
# at scan_in, inverted when load_inverted is set; scan_out shows that QN inverted when unload_inverted is set.
if {[info exists ::env(SCAN_CHAINS)]} {
  set scan_stitch::path $::env(SCAN_CHAINS)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set scan_stitch::path [file join $::env(RESULTS_DIR) chains.json]
} else {
  scan_stitch::fail "set SCAN_CHAINS or RESULTS_DIR for the chain description"
}
set dbu [$scan_stitch::block getDbUnitsPerMicron]
set file [open $scan_stitch::path w]
puts $file "\{"
puts $file "  \"design\": [scan_stitch::json [$scan_stitch::block getName]],"
puts $file "  \"scan_enable\": \"scan_en\","
puts $file "  \"conventions\": \{"
puts $file "    \"shift\": \"test_mode and scan_en high, clk and tck in phase; scan_in changes while the clocks are low and scan_out is read after the falling edge\","
puts $file "    \"position\": \"cell k of a chain holds the bit applied at scan_in in the k-th last shift cycle; 1 is next to scan_in, and falling-edge cells come first\","
puts $file "    \"load_inverted\": \"the cell's QN holds the complement of that bit\","
puts $file "    \"unload_inverted\": \"scan_out shows the complement of the cell's QN as it is shifted out\","
puts $file "    \"lockup\": \"a latch between two cells on the clock of the cell before it; it adds no shift cycle\""
puts $file "  \},"
puts $file "  \"chains\": \["
for {set chain 0} {$chain < $scan_stitch::chains} {incr chain} {
  set length $scan_stitch::length($chain)
  puts $file "    \{"
  puts $file "      \"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\","
  puts $file "      \"length\": $length, \"lockups\": $scan_stitch::chain_latches($chain),"
  puts $file "      \"cells\": \["
  set lines {}
  foreach entry $scan_stitch::entries($chain) {
    if {[lindex $entry 0] eq "lockup"} {
      lassign $entry kind name cell root gate edge
      lappend lines "        \{\"lockup\": [scan_stitch::json $name], \"cell\": \"$cell\", \"clock\": [scan_stitch::json $root], \"gate\": [scan_stitch::json [scan_stitch::plain $gate]], \"opens_after\": \"$edge\"\}"
    } else {
      lassign $entry kind name i position
      set load [expr {$position % 2 ? "true" : "false"}]
      set unload [expr {($length - $position) % 2 ? "true" : "false"}]
      lappend lines [format "        \{\"position\": %d, \"instance\": %s, \"cell\": \"%s\", \"clock\": %s, \"edge\": \"%s\", \"gate\": %s, \"load_inverted\": %s, \"unload_inverted\": %s, \"first_stage\": %s, \"x\": %.3f, \"y\": %.3f\}" \
        $position [scan_stitch::json [scan_stitch::plain $name]] [[$scan_stitch::inst($i) getMaster] getName] \
        [scan_stitch::json $scan_stitch::root($i)] $scan_stitch::edge($i) [scan_stitch::json [scan_stitch::plain $scan_stitch::gate($i)]] \
        $load $unload [expr {$scan_stitch::first($i) ? "true" : "false"}] \
        [expr {double($scan_stitch::x($i)) / $dbu}] [expr {double($scan_stitch::y($i)) / $dbu}]]
    }
  }
  puts $file [join $lines ",\n"]
  puts $file "      \]"
  puts $file "    \}[expr {$chain < $scan_stitch::chains - 1 ? "," : ""}]"
}
puts $file "  \]"
puts $file "\}"
close $file

# Summary
set lengths {}
for {set chain 0} {$chain < $scan_stitch::chains} {incr chain} {
  lappend lengths $scan_stitch::length($chain)
  puts [format "scan stitch: chain %2d  %5d cells  %2d lockups" $chain $scan_stitch::length($chain) $scan_stitch::chain_latches($chain)]
}
set lengths [lsort -integer $lengths]
puts [format "scan stitch: %d cells in %d chains of %d to %d, %d lockups, %d synchronizer first stages,\
  %.0f um of chain, %d scan_en buffers, %.1f s; description in %s" \
  $scan_stitch::count $scan_stitch::chains [lindex $lengths 0] [lindex $lengths end] $scan_stitch::latches \
  $scan_stitch::first_stages [expr {double($scan_stitch::wire) / $dbu}] $scan_stitch::buffers \
  [expr {([clock milliseconds] - $scan_stitch::started) / 1000.0}] $scan_stitch::path]
