# Scan swap, run on the floorplan: every flop becomes a scan cell with its enable on scan_en

namespace eval scan_swap {
  variable block [ord::get_db_block]
  variable db [ord::get_db]

  proc master {name} {
    variable db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "scan swap: the library has no $name"
    }
    return $master
  }

  proc new_net {name} {
    variable block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      error "scan swap: net $name exists already"
    }
    return $net
  }

  # Put a new instance in the old one's module and place
  proc new_inst {master name {like NULL}} {
    variable block
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "scan swap: instance $name exists already"
    }
    if {$like ne "NULL"} {
      set module [$like getModule]
      if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $inst
      }
      if {[$like isPlaced]} {
        $inst setOrient [$like getOrient]
        $inst setLocation {*}[$like getLocation]
        $inst setPlacementStatus PLACED
      }
    }
    return $inst
  }

  proc pin {inst name} {
    set term [$inst findITerm $name]
    if {$term eq "NULL"} {
      error "scan swap: [$inst getName] has no pin $name"
    }
    return $term
  }

  # Same name, same nets, new master; swapMaster refuses masters with more pins
  proc swap {inst master enable} {
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [[$term getMTerm] getName] $net
      }
    }
    $inst rename "$name.unscanned"
    set twin [new_inst $master $name $inst]
    odb::dbInst_destroy $inst
    foreach {name net} $nets {
      [pin $twin $name] connect $net
    }
    [pin $twin SE] connect $enable
  }
}

set scan_swap::port [$scan_swap::block findBTerm scan_en]
if {$scan_swap::port eq "NULL" || [$scan_swap::port getNet] eq "NULL"} {
  error "scan swap: no scan_en port"
}
set scan_swap::enable [$scan_swap::port getNet]

# Sort the registers
set scan_swap::plain {}
set scan_swap::reset {}
set scan_swap::done 0
set scan_swap::refused {}
foreach inst [$scan_swap::block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $cell -> edge size flavor]} {
    lappend scan_swap::plain $inst "SDF$edge${size}_$flavor"
  } elseif {[regexp {^DFFASRHQNx1_(ASAP7_75t_[A-Z]+)$} $cell -> flavor]} {
    set driver [[[scan_swap::pin $inst D] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getName] eq "[$inst getName].scan_mux"} {
      incr scan_swap::done
    } else {
      lappend scan_swap::reset $inst $flavor
    }
  } elseif {[regexp {^SDF[HL]x} $cell]} {
    incr scan_swap::done
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $cell]} {
    lappend scan_swap::refused "[$inst getName] ($cell)"
  }
}

# Q-output flops and latches have no scan twin: synthesis must not use them
if {[llength $scan_swap::refused] > 0} {
  error "scan swap: no scan twin for [llength $scan_swap::refused] cells, such as [lrange $scan_swap::refused 0 4]"
}

# Plain flops
set scan_swap::count(rise) 0
set scan_swap::count(fall) 0
foreach {inst cell} $scan_swap::plain {
  if {[string match SDFL* $cell]} {
    incr scan_swap::count(fall)
  } else {
    incr scan_swap::count(rise)
  }
  scan_swap::swap $inst [scan_swap::master $cell] $scan_swap::enable
}

# Flops with an asynchronous reset keep their cell and get a mux on D.
# AO22 is the mux, as the kit has no MUX2: Y = SI & scan_en | D & scan_en_n.
if {[llength $scan_swap::reset] > 0} {
  set scan_swap::inverted [$scan_swap::block findNet scan_en_n]
  if {$scan_swap::inverted eq "NULL"} {
    set flavor [lindex $scan_swap::reset 1]
    set scan_swap::inverted [scan_swap::new_net scan_en_n]
    set inverter [scan_swap::new_inst [scan_swap::master INVx2_$flavor] scan_en_inverter]
    [scan_swap::pin $inverter A] connect $scan_swap::enable
    [scan_swap::pin $inverter Y] connect $scan_swap::inverted
  }
  foreach {inst flavor} $scan_swap::reset {
    set name [$inst getName]
    set mux [scan_swap::new_inst [scan_swap::master AO22x1_$flavor] "$name.scan_mux" $inst]
    set data [scan_swap::pin $inst D]
    set functional [$data getNet]
    set muxed [scan_swap::new_net "$name.scan_d"]
    $data disconnect
    $data connect $muxed
    [scan_swap::pin $mux Y] connect $muxed
    [scan_swap::pin $mux B1] connect $functional
    [scan_swap::pin $mux B2] connect $scan_swap::inverted
    [scan_swap::pin $mux A2] connect $scan_swap::enable
  }
}

puts "scan swap: $scan_swap::count(rise) rising and $scan_swap::count(fall) falling flops swapped,\
  [expr {[llength $scan_swap::reset] / 2}] reset flops behind a scan mux, $scan_swap::done already scan cells"
