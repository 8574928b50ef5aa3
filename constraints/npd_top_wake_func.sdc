# npd_top with the wake markers of release 1.1, functional mode (times in ps)

source [file join [file dirname [info script]] npd_top_func.sdc]

# Wake markers, in the decoder's budget
set_output_delay {*}$port_a -max 560 [get_ports dec_a_wake]
set_output_delay {*}$port_a -min 0 [get_ports dec_a_wake]
set_output_delay {*}$port_b -max 560 [get_ports dec_b_wake]
set_output_delay {*}$port_b -min 0 [get_ports dec_b_wake]
