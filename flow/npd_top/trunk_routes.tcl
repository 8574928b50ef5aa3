# Global route with the engine trunks on M6 and M7
# The router takes a clock net to the lowest clock layer that has room,
# and in release 1.2 the trunks' wires ran on M4 at 20 ohm/um. It takes no
# layer range for a single net, so the design is routed once with the
# clock layers at M6-M7 and once as the stage asks, and the nets with the
# rule clock_trunk keep their routes from the first. An empty incremental
# round writes the guides of the merged routes.
proc route_with_trunks {args} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  set trunks {}
  foreach net [$block getNets] {
    if {$rule ne "NULL" && [$net getNonDefaultRule] eq $rule} {
      lappend trunks [$net getName]
    }
  }
  if {![llength $trunks]} {
    error "no net has the rule clock_trunk"
  }
  set folder $::env(NPD_TOP_DIR)/objects
  file mkdir $folder

  set_routing_layers -signal M2-M7 -clock M6-M7
  global_route {*}$args
  write_global_route_segments $folder/routes_upper.txt
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route {*}$args
  write_global_route_segments $folder/routes.txt

  # Each net's route is its name, then its segments between ( and ).
  set upper [open $folder/routes_upper.txt]
  set name ""
  set inside 0
  while {[gets $upper line] >= 0} {
    if {$inside} {
      if {$line eq ")"} {
        set inside 0
      } elseif {$name in $trunks} {
        lappend route($name) $line
      }
    } elseif {$line eq "("} {
      set inside 1
    } elseif {$line ne ""} {
      set name $line
    }
  }
  close $upper
  set routes [open $folder/routes.txt]
  set merged [open $folder/routes_merged.txt w]
  set inside 0
  while {[gets $routes line] >= 0} {
    if {$inside} {
      if {$line eq ")"} {
        set inside 0
      } elseif {[info exists route($name)]} {
        continue
      }
    } elseif {$line eq "("} {
      set inside 1
      if {[info exists route($name)]} {
        puts $merged $line
        puts $merged [join $route($name) "\n"]
        continue
      }
    } elseif {$line ne ""} {
      set name $line
    }
    puts $merged $line
  }
  close $routes
  close $merged
  foreach name $trunks {
    if {![info exists route($name)]} {
      error "the router gave the trunk net $name no route"
    }
  }

  read_global_route_segments $folder/routes_merged.txt
  global_route -start_incremental
  global_route -end_incremental -allow_congestion
  foreach file {routes_upper.txt routes.txt routes_merged.txt} {
    file delete $folder/$file
  }

  foreach name $trunks {
    set net [$block findNet $name]
    set lengths {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
    set shown [lmap {layer length} [lsort -stride 2 $lengths] {
      expr {$length > 0 ? "$layer [format %.1f [ord::dbu_to_microns $length]] um" : [continue]}
    }]
    set kept [expr {[$net getNonDefaultRule] eq $rule ? "" : ", rule dropped"}]
    puts "global route: trunk net $name on [join $shown {, }]$kept"
  }
}
