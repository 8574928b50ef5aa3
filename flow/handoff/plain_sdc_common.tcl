# Views and slack table shared by the plain SDC writer and its check

source flow/common/libraries.tcl

proc require_files {files} {
  foreach file $files {
    if {![file exists $file] || [file size $file] == 0} {
      error "missing input $file"
    }
  }
}

# Kit views of one corner as sign-off reads them, then the top's macros. The
# sequential views come from NPD_SEQ_DIR, because sign-off reads the clock
# gates without the when condition on their CLK to GCLK arcs. Since release
# 1.2 the lane has clock gates of its own: read with the kit's views, its
# shift sessions passed no edge through them and left their flops untimed
# (worst shift hold 37.21 ps at SS against sign-off's 26.79).
proc level_liberty {level corner} {
  global platform_dir
  set vts [dict get {npd_lane {RVT LVT} npd_top {RVT LVT SLVT}} $level]
  set files {}
  foreach file [liberty_files $corner $vts] {
    if {[string match *_SEQ_* [file tail $file]]} {
      set file $::env(NPD_SEQ_DIR)/[file tail $file]
    }
    lappend files $file
  }
  if {$level eq "npd_top"} {
    set view [dict get {slow slow typical typ fast fast} $corner]
    lappend files $platform_dir/lib/NLDM/fakeregfile_128x64.lib $::env(NPD_LANE_VIEWS)/npd_lane_$view.lib
  }
  require_files $files
  return $files
}

proc picoseconds {seconds} {
  if {abs($seconds) > 1e-3} {
    return none
  }
  format %.4f [expr {$seconds * 1e12}]
}

proc table_ports {} {
  set ports {}
  set pins [[sta::top_instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] in {input output tristate bidirect}} {
      lappend ports $pin
    }
  }
  $pins finish
  return $ports
}

# Worst setup and hold, each endpoint's worst slack and each port's worst
# slack through it, in ps
proc write_slack_table {file} {
  set out [open $file w]
  foreach {side check} {max setup min hold} {
    puts $out "worst\t$check\t[picoseconds [sta::worst_slack_cmd $side]]"

    set ends {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
      set name [get_full_name [$end pin]]
      set slack [$end slack]
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
    dict for {name slack} $ends {
      puts $out "end\t$check\t$name\t[picoseconds $slack]"
    }

    foreach pin [table_ports] {
      set slack [get_property $pin slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e9} {
        set slack none
      }
      puts $out "port\t$check\t[get_full_name $pin]\t$slack"
    }
  }
  puts $out "end_of_table"
  close $out
}
