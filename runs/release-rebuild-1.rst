Release rebuild check: the first stage of releases 1.0 and 1.1 from their own commits
=====================================================================================

Main no longer builds release 1.1's ECO, so each release is rebuilt from its
own commit. We cloned the repository twice into empty folders on
26 December, checked out 227ac9c (release 1.0) and 5376641 (release 1.1),
and ran the first stages with the tools installed that day, four threads
each, with an empty ``build/``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commands
     - Result
     - Time
   * - 1.0 (227ac9c)
     - ``make synth-lane``
     - 21,685 cells, 2,726.15 um2; exit 0
     - 61 s
   * - 1.1 (5376641)
     - ``make synth-lane wake-source wake-synth``
     - lane as 1.0; both patches applied; patched top 33,234 cells,
       6,660.40 um2; exit 0
     - 143 s

The lane's netlist is byte for byte the one of release 1.1's release run
(top-signoff-wake-1), at both commits. The patched top's netlist differs
from that run's only in the source-path attributes (``src``), because that
run's build folder was reached through another path. With those lines
removed the two files are equal.

Not run: the stages after synthesis, sign-off and the hand-off of either
release. Their scripts and inputs are those of the commits, and the
installed tools were not changed since the release runs.
