# Zero-delay simulation models of the ASAP7 cells at TT, written from the Liberty views
# Run by yosys -c. The output is generated, so it stays in the build folder.

yosys -import
set out_file $::env(NPD_CELLS)
source flow/common/libraries.tcl

# Yosys builds a module from each cell's function, ff and latch groups.
set liberty [liberty_files typical {LVT RVT SLVT}]
foreach file $liberty {
    if {![file exists $file]} {
        error "missing Liberty view $file"
    }
    read_liberty -ignore_miss_func $file
}

# Integrated clock gates have only a state table, which read_liberty skips, so
# they get a model of their own: an enable latch open while CLK is low, then an
# AND.
set gates {}
foreach file $liberty {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {cell \(([A-Za-z0-9_]+)\)\s*\{[^\}]*?clock_gating_integrated_cell\s*:\s*latch_posedge[a-z_]*\s*;} $text] {
        lappend gates $name
    }
}
if {[llength $gates] == 0} {
    error "no integrated clock gate found in the Liberty views"
}
write_verilog -noattr $out_file

set channel [open $out_file a]
foreach name $gates {
    puts $channel "module $name (GCLK, ENA, SE, CLK);"
    puts $channel "  output GCLK;"
    puts $channel "  input ENA, SE, CLK;"
    puts $channel "  reg enable;"
    puts $channel "  always_latch if (!CLK) enable = ENA | SE;"
    puts $channel "  assign GCLK = CLK & enable;"
    puts $channel "endmodule"
}
close $channel
puts "Wrote $out_file: models of [llength $liberty] Liberty views, [llength $gates] clock gates"
