# npd_top synthesis hook, run once the sources are read

source [file join [file dirname [info script]] .. common drop_block_parameters.tcl]

# Memories
# Any memory is mapped to flip-flops here, before synth's memory pass. That
# pass would merge rows into wider words and name the flops after them, which
# breaks the register-by-register comparison with the RTL. The store's words
# are packed vectors, so none is inferred at present.
memory_collect
memory_map
select -assert-none t:\$mem_v2 t:\$memrd_v2 t:\$memwr_v2
