# Activity windows of the quiet and workload runs, from the bench's own figures
# Run by tclsh on the logs of the RTL runs.

set quiet_log [lindex $argv 0]
set workload_log [lindex $argv 1]
set out_file [lindex $argv 2]
set quiet_shift [lindex $argv 3]

proc figures {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL} $text]} {
        error "$file: the run did not pass"
    }
    set values [dict create]
    foreach {match name value} [regexp -all -inline -line {^FIGURE (\w+) ([-0-9.]+)$} $text] {
        dict set values $name $value
    }
    if {[regexp -line {INFO\.TAPS = (\d+)} $text -> taps]} {
        dict set values taps $taps
    }
    return $values
}

proc need {values names file} {
    foreach name $names {
        if {![dict exists $values $name]} {
            error "$file: no $name"
        }
    }
}

set quiet [figures $quiet_log]
need $quiet {idle_start_ns idle_end_ns} $quiet_log
set workload [figures $workload_log]
need $workload {power_start_ns power_end_ns taps} $workload_log

# The quiet window is the bench's own, taken after both ports have stopped.
# A shift moves it earlier, and is used only to make a bad input.
set quiet_from [expr {[dict get $quiet idle_start_ns] - $quiet_shift}]
set quiet_to [expr {[dict get $quiet idle_end_ns] - $quiet_shift}]

# The workload window is one engine slot (64 x TAPS cycles and the fill of at
# most 16, at 2.5 ns) from the start of the bench's steady window. Every slot
# repeats the same correlation, update and transfer, so one slot stands for the
# round, and the whole window would make a dump of many gigabytes.
set slot_ns [expr {(64 * [dict get $workload taps] + 16) * 2.5}]
set workload_from [dict get $workload power_start_ns]
set workload_to [expr {$workload_from + $slot_ns}]
if {$workload_to > [dict get $workload power_end_ns]} {
    error "the bench's steady window is shorter than one slot"
}

set channel [open $out_file w]
puts $channel [list quiet $quiet_from $quiet_to]
puts $channel [list workload $workload_from $workload_to]
close $channel
puts [format "quiet %.1f to %.1f ns, workload %.1f to %.1f ns" $quiet_from $quiet_to $workload_from $workload_to]
