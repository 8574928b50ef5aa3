# Wires of the scratch route, written into the database net by net

package require json

# Each path of a net is the DEF's: a layer, then points, vias and patches.
# A '*' repeats the previous point's coordinate.
proc splice_routes {block routes_file} {
  set tech [ord::get_db_tech]
  set handle [open $routes_file]
  set routes [json::json2dict [read $handle]]
  close $handle
  set spliced 0
  dict for {name entry} $routes {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "splice: net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      error "splice: net $name already has wires"
    }
    set paths [dict get $entry paths]
    if {[llength $paths] == 0} {
      continue
    }
    set rule_name [dict get $entry rule]
    set rule NULL
    if {$rule_name ne "null"} {
      set rule [$block findNonDefaultRule $rule_name]
      if {$rule eq "NULL"} {
        error "splice: $name uses rule $rule_name, which the database lacks"
      }
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
      set tokens $path
      set layer [$tech findLayer [lindex $tokens 0]]
      if {$layer eq "NULL"} {
        error "splice: $name has a path on [lindex $tokens 0]"
      }
      set index 1
      set layer_rule NULL
      if {[lindex $tokens 1] eq "TAPER"} {
        set index 2
      } elseif {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
      }
      if {$layer_rule eq "NULL"} {
        $encoder newPath $layer ROUTED
      } else {
        $encoder newPath $layer ROUTED $layer_rule
      }
      set x {}
      set y {}
      while {$index < [llength $tokens]} {
        set token [lindex $tokens $index]
        if {$token eq "("} {
          set end [lsearch -start $index $tokens ")"]
          set values [lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
          if {[lindex $values 0] ne "*"} {
            set x [lindex $values 0]
          }
          if {[lindex $values 1] ne "*"} {
            set y [lindex $values 1]
          }
          if {[llength $values] > 2} {
            $encoder addPoint $x $y [lindex $values 2]
          } else {
            $encoder addPoint $x $y
          }
          set index [expr {$end + 1}]
        } elseif {$token eq "RECT"} {
          lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] dx1 dy1 dx2 dy2
          $encoder addRect $dx1 $dy1 $dx2 $dy2
          set index [expr {$index + 7}]
        } else {
          set tech_via [$tech findVia $token]
          if {$tech_via ne "NULL"} {
            $encoder addTechVia $tech_via
          } else {
            set via [$block findVia $token]
            if {$via eq "NULL"} {
              error "splice: $name uses via $token, which the database lacks"
            }
            $encoder addVia $via
          }
          incr index
        }
      }
    }
    $encoder end
    incr spliced
  }
  return $spliced
}
