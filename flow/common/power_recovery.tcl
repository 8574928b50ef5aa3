# Power recovery steps that both levels share

# Figures of the loaded design
# Slack is in ps at SS and FF. Power is OpenSTA's estimate at TT on its
# default input activity, propagated through the logic without simulation.
# It lies far above sign-off's figure from the workload and serves only to
# compare the design before and after recovery.
proc recovery_figures {} {
    set figures [dict create]
    foreach corner {slow fast} {
        dict set figures setup_$corner [sta::worst_slack -corner $corner -max]
        dict set figures hold_$corner [sta::worst_slack -corner $corner -min]
    }
    dict set figures slew_pins [sta::max_slew_violation_count]
    dict set figures cap_pins [sta::max_capacitance_violation_count]
    set power [sta::design_power [sta::find_scene typical]]
    foreach {name index} {internal 0 switching 1 leakage 2 total 3 sequential 7 combinational 11 clock 15} {
        dict set figures power_${name}_mw [expr {1e3 * [lindex $power $index]}]
    }
    return $figures
}

proc cell_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [$inst getMaster]
    }
    return $masters
}

# A master's outline and pin shapes. Two masters with the same footprint
# swap on a routed layout without touching a wire, as the flavours of one
# cell do.
proc footprint {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

# Cells changed since a list of masters, by kind: a swap keeps the
# footprint, a resize does not, and added cells are new.
proc recovery_changes {block masters} {
    set changes [dict create swapped {} resized {} added {}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            dict lappend changes added $inst
            continue
        }
        set before [dict get $masters $name]
        set after [$inst getMaster]
        if {[$before getName] eq [$after getName]} {
            continue
        }
        if {[footprint $before] eq [footprint $after]} {
            dict lappend changes swapped $inst
        } else {
            dict lappend changes resized $inst
        }
    }
    return $changes
}

# Changes that break the margin or a slew limit
# The resizer's power recovery can leave a path below the setup margin
# that it is given, and it ignores slew limits: on the lane it took an
# inverter with 24 loads from x3 to x1 and left 47 ps against 65, and it
# took a buffer with 105 loads from BUFx6f to BUFx2, which gave 279 pins
# 447 ps of slew against the kit's 320. So every changed cell on a pin with
# less setup slack than the margin, or driving a net with a pin over the
# slew limit, takes its old master back, again until none is left. Slack
# and slew at a pin cover every corner loaded.
proc breaks_bounds {inst margin slew_limit} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $margin} {
            return 1
        }
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach load [$net getITerms] {
            set load_pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            if {[get_property $load_pin slew_max] > $slew_limit} {
                return 1
            }
        }
    }
    return 0
}

proc revert_below {block masters margin slew_limit} {
    set reverted 0
    while {1} {
        set changes [recovery_changes $block $masters]
        set below {}
        foreach inst [concat [dict get $changes swapped] [dict get $changes resized]] {
            if {[breaks_bounds $inst $margin $slew_limit]} {
                lappend below $inst
            }
        }
        if {[llength $below] == 0} {
            return $reverted
        }
        foreach inst $below {
            $inst swapMaster [dict get $masters [$inst getName]]
            incr reverted
        }
    }
}

# Changes by old and new master name, most frequent first
proc change_counts {changes masters} {
    set counts [dict create]
    foreach kind {swapped resized} {
        foreach inst [dict get $changes $kind] {
            set before [[dict get $masters [$inst getName]] getName]
            dict incr counts "$before -> [[$inst getMaster] getName]"
        }
    }
    return [lsort -stride 2 -index 1 -integer -decreasing $counts]
}

# Signal nets on any pin of the given cells
proc nets_of {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

# The stage's bounds
# Recovery may spend setup slack down to the margin, and neither setup nor
# hold may end below the lower of its value before the stage and its bound.
proc recovery_bounds_kept {before after setup_margin hold_margin} {
    set misses {}
    foreach corner {slow fast} {
        foreach {kind bound} [list setup $setup_margin hold $hold_margin] {
            set floor [expr {min([dict get $before ${kind}_$corner], $bound)}]
            if {[dict get $after ${kind}_$corner] < $floor - 0.05} {
                lappend misses [format "%s at %s %.1f ps, below %.1f ps" $kind $corner \
                    [dict get $after ${kind}_$corner] $floor]
            }
        }
    }
    foreach {name label} {slew_pins slew cap_pins capacitance} {
        if {[dict get $after $name] > [dict get $before $name]} {
            lappend misses "[dict get $after $name] pins over their $label limit against [dict get $before $name]"
        }
    }
    return $misses
}

# Summary file and log: figures before and after, and the changes
proc write_recovery_report {file title before after changes masters notes} {
    set channel [open $file w]
    puts $channel $title
    puts $channel ""
    puts $channel [format "%-30s %12s %12s" "" before after]
    foreach {label name unit} {
        "setup WNS at SS" setup_slow ps
        "hold WNS at SS" hold_slow ps
        "setup WNS at FF" setup_fast ps
        "hold WNS at FF" hold_fast ps
        "pins over the slew limit" slew_pins pins
        "pins over the capacitance limit" cap_pins pins
        "power at TT, total" power_total_mw mW
        "  internal" power_internal_mw mW
        "  switching" power_switching_mw mW
        "  leakage" power_leakage_mw mW
        "  sequential" power_sequential_mw mW
        "  combinational" power_combinational_mw mW
        "  clock" power_clock_mw mW
    } {
        set digits [dict get {ps 1 mW 4 pins 0} $unit]
        puts $channel [format "%-30s %12.*f %12.*f  %s" $label $digits [dict get $before $name] \
            $digits [dict get $after $name] $unit]
    }
    puts $channel ""
    foreach kind {swapped resized added} {
        puts $channel [format "cells_%s %d" $kind [llength [dict get $changes $kind]]]
    }
    foreach {name value} $notes {
        puts $channel "$name $value"
    }
    puts $channel ""
    puts $channel "Changes by master"
    foreach {change count} [change_counts $changes $masters] {
        puts $channel [format "%6d  %s" $count $change]
    }
    close $channel
    puts [exec cat $file]
}
