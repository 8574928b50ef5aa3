# ASAP7 standard-cell views for one corner, shared by both levels

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Corner names as the flow uses them, against the kit's file tags
set corner_tags {slow SS typical TT fast FF}

# The kit ships two SIMPLE views at FF, so every family is named by its date
set liberty_families {
    AO     211120 .lib.gz
    INVBUF 220122 .lib.gz
    OA     211120 .lib.gz
    SIMPLE 211120 .lib.gz
    SEQ    220123 .lib
}

proc liberty_files {corner vts} {
    global platform_dir corner_tags liberty_families
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt $vts {
        foreach {family date suffix} $liberty_families {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}${suffix}
        }
    }
    return $files
}

# Reads one corner only. Views written with several corners loaded take the
# slow clock-to-output into the fast view.
proc read_corner_liberty {corner vts {macro_libs {}}} {
    global platform_dir
    source $platform_dir/liberty_suppressions.tcl
    foreach file [concat [liberty_files $corner $vts] $macro_libs] {
        if {![file exists $file]} {
            error "missing Liberty view $file"
        }
        read_liberty $file
    }
}
