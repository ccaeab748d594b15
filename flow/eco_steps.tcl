# Steps that the repair rounds (flow/eco.tcl) and the last repair (flow/eco_fix.tcl) share. Each
# takes the name of an array that maps every instance to its cell and location before the repair.

# STATE BEFORE
proc eco_snapshot {var} {
  upvar $var before
  array unset before
  foreach inst [[ord::get_db_block] getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

proc eco_unchanged {var inst} {
  upvar $var before
  set name [$inst getName]
  return [expr {[info exists before($name)] &&
    [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
    [lindex $before($name) 1] eq [$inst getLocation]}]
}

# LEGALISATION
# Only new and resized cells are legalised. Unlocked, the legaliser moved other cells by up to
# 231 um (run eco-2).
proc eco_legalise {var} {
  upvar $var before
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
}

# NETS TO ROUTE AGAIN
# Nets of new, resized or moved cells lose their wires, so that the router connects them anew.
# So do the trunk's nets with the wide rule: read back with their wires, they came out of the
# router shorter and open at the driver (run route-5). Returns the number of nets.
proc eco_unroute {var extra_nets} {
  upvar $var before
  set block [ord::get_db_block]
  array set touched {}
  foreach inst [$block getInsts] {
    if {[eco_unchanged before $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set touched([$net getName]) $net
      }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      set touched($name) $net
    }
  }
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      set touched([$net getName]) $net
    }
  }
  foreach name [array names touched] {
    set wire [$touched($name) getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [array size touched]
}

# CELLS TOUCHED
proc eco_count {var} {
  upvar $var before
  set added 0
  set resized 0
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    if {![info exists before($name)]} {
      incr added
    } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[lindex $before($name) 1] ne [$inst getLocation]} {
      incr moved
    }
  }
  return "cells added $added, resized $resized, moved $moved"
}

# ROUTING
# Diodes go in with a margin of a fifth: at the limit itself, three rounds of the last repair in
# fix-1 left a rerouted net at 276 against 200 on Metal2.
proc eco_route {drc_report} {
  global_connect
  set route_args [list -output_drc $drc_report -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 20
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas
  if {![design_is_routed]} {
    utl::error FLW 830 "nets left unrouted after the repair"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
