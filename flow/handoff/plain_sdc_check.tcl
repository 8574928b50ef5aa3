# Slack table of one hand-off SDC in OpenSTA, with the hand-off netlist, SPEF and Liberty

source flow/handoff/plain_sdc_common.tcl

set level $::env(NPD_LEVEL)
set corner $::env(NPD_CORNER)
set netlist $::env(NPD_NETLIST)
set spef $::env(NPD_SPEF)
set sdc $::env(NPD_PLAIN_SDC)
require_files [list $netlist $spef $sdc]

suppress_msg 1212
foreach file [level_liberty $level $corner] {
  read_liberty $file
}
read_verilog $netlist
link_design $level

read_sdc -echo $sdc
read_spef $spef

# Analysis settings of sign-off's timing sessions, which are no SDC commands
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    error "$sdc leaves [get_full_name $clock] ideal"
  }
}
report_parasitic_annotation
write_slack_table $::env(NPD_TABLE)
puts "wrote $::env(NPD_TABLE)"
