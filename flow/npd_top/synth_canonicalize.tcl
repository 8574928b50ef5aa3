# npd_top synthesis hook, run once the sources are read

source [file join [file dirname [info script]] .. common drop_block_parameters.tcl]

# Coefficient store
# The store's memory is mapped to flip-flops here, before synth's memory pass.
# That pass would widen the eight 448-bit rows into two 1,792-bit words, and the
# flops would be named rows[0..1] instead of the RTL's rows[0..7], which breaks
# the register-by-register comparison with the RTL.
memory_collect
memory_map
select -assert-none t:\$mem_v2 t:\$memrd_v2 t:\$memwr_v2
