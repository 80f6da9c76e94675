# SPARE REGIONS
# Shared by the spare placement and its check. A level's spare_regions.tcl sets
# ::rast_spare_regions (region name, instance name prefixes, reach in um, and whether the reach
# counts from the unit's centre or from every register) and may define rast_spare_keepout {x y}.
source [file dirname [file normalize [info script]]]/clock_root.tcl

if {![llength [info procs rast_spare_keepout]]} {
  proc rast_spare_keepout {x y} {
    return 0
  }
}

# A register is a cell with a scan data pin. Its domain is the clock port behind its clock pin.
# Returns the registers' places by region and domain, and the reset nets counted by domain.
proc rast_spare_registers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set regions [dict create]
  set resets [dict create]
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set name [$inst getName]
    foreach region $::rast_spare_regions {
      lassign $region region_name prefixes reach
      set member 0
      foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
          set member 1
        }
      }
      if {!$member} continue
      set domain [rast_clock_root $clock]
      if {$domain eq ""} {
        error "spare regions: $name has no clock port behind it"
      }
      lassign [$inst getLocation] x y
      dict lappend regions [list $region_name $domain $reach] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set reset [$inst findITerm RESET_B]
      if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
        dict incr resets [list $domain [[$reset getNet] getName]]
      }
      break
    }
  }
  foreach region $::rast_spare_regions {
    set found 0
    dict for {key cells} $regions {
      if {[lindex $key 0] eq [lindex $region 0]} {
        set found 1
      }
    }
    if {!$found} {
      error "spare regions: region [lindex $region 0] matches no register"
    }
  }
  return [list $regions $resets]
}

# A unit that runs along a channel is covered at every register. Any other unit is covered at its
# centre, the register nearest the median of its registers' places. Registers in a keep-out are
# not covered.
proc rast_spare_targets {region_name cells} {
  set cells [lsort -real -index 0 [lsort -real -index 1 $cells]]
  set cells [lmap cell $cells {expr {[rast_spare_keepout {*}$cell] ? [continue] : $cell}}]
  if {![llength $cells]} {
    error "spare regions: every register of $region_name lies in a keep-out"
  }
  foreach region $::rast_spare_regions {
    if {[lindex $region 0] eq $region_name && [lindex $region 3] eq "every"} {
      return $cells
    }
  }
  set middle [expr {[llength $cells] / 2}]
  set median_x [lindex [lsort -real [lmap cell $cells {lindex $cell 0}]] $middle]
  set median_y [lindex [lsort -real [lmap cell $cells {lindex $cell 1}]] $middle]
  return [list [rast_spare_nearest $cells $median_x $median_y]]
}

# The first of the places (x y first in each) nearest to x y.
proc rast_spare_nearest {places to_x to_y} {
  set best ""
  set best_distance 1e12
  foreach place $places {
    lassign $place x y
    set distance [expr {hypot($x - $to_x, $y - $to_y)}]
    if {$distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  return $best
}


# How many of the places (x y first in each) lie within reach of x y.
proc rast_spare_within {places x y reach} {
  set count 0
  foreach place $places {
    if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) <= $reach} {
      incr count
    }
  }
  return $count
}

# The places of a domain's entries, each {domain x y ...}.
proc rast_spare_domain_places {entries domain} {
  set places {}
  foreach entry $entries {
    if {[lindex $entry 0] eq $domain} {
      lappend places [lrange $entry 1 2]
    }
  }
  return $places
}
