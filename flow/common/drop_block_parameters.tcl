# Hardened blocks are black boxes at the level above, and OpenROAD reads no
# parameter on a cell instance. The lane is built with its one TAPS default,
# so the value is dropped from its instances.
setparam -unset TAPS t:npd_lane
