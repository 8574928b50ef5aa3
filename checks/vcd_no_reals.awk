# Takes the real variables out of an activity dump
#
# Verilator traces the whole bench, whatever scope $dumpvars names, so the
# dump holds the bench's real variables (times and periods) beside the
# design's nets. OpenSTA's read_vcd reads no real value change ("r<value>
# <id>"): it takes the identifier that follows for a time stamp, and stops
# with "Error: stoll" where that identifier begins with '#', as in the quiet
# run of top-signoff-6. The design has no real variables, so every real
# declaration and every real value change is left out, and the counts go to
# stderr. A dump without a header's end, or with a real change whose variable
# was not declared real, stops the filter.

/^[ \t]*\$var[ \t]+real[ \t]/ {
    real[$4] = 1
    declarations++
    next
}
/^\$enddefinitions/ {
    header_done = 1
}
/^r/ {
    if (!header_done || !($2 in real)) {
        printf "vcd_no_reals: line %d changes a real that was not declared: %s\n", NR, $0 > "/dev/stderr"
        failed = 1
        exit 1
    }
    changes++
    next
}
{
    print
}
END {
    if (failed) {
        exit 1
    }
    if (!header_done) {
        print "vcd_no_reals: the dump has no $enddefinitions" > "/dev/stderr"
        exit 1
    }
    printf "vcd_no_reals: %d real variables and %d of their value changes left out\n", declarations, changes > "/dev/stderr"
}
