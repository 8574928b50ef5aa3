The crossing fixes as on main: both levels from main at 5caa1b1
================================================================

This run implements main with the handshake of 9522283 and 5e8a38f (the
release request falls once the engine has acknowledged it, or at once while
the port sees the engine in reset, with the wait after such a withdrawal)
and the status crossing of 611d140. 5caa1b1 changes only documents and
records after 5e8a38f, so the layout is that of 5e8a38f.

The run is ``make signoff`` in a clean clone of 5caa1b1 with the
specification's folder beside it and ``build/`` a link to a new, empty
folder, with the Makefile's defaults (``THREADS`` 4, the top's stages from
the tree on at eight threads), started at 16:16 at ``nice -n 5``. Nothing
from another build is in it. An earlier start of the same run in the
previous session reached the top's tree stage; its folder did not survive
into this session, so this run starts again from synthesis.

Lane
----

Synthesis to GDS and views in 55 minutes (16:16 to 17:11). The lane's final
DEF is byte for byte that of runs top-r13-2 and top-r13-3 (SHA-256
ca9b0d69851c...), as its inputs are unchanged. ``scan-shift-lane``,
``four-state-lane`` and ``lane-utilisation`` passed.

Top
---

Running.
