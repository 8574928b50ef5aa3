Top, wake marker ECO on a copy of release 1.0's database
========================================================

Trials of 25 December of the release 1.1 ECO stages (``make wake-final
wake-gds wake-image`` with ``WAKE_BASE`` set to a copy of release 1.0's
``build/npd_top``, the databases of :doc:`top-signoff-8`), in the lead's
build folder, with every OpenROAD session at four threads beside other runs.
The patched copy and its synthesis came from ``make wake-source wake-synth``.
Sign-off ran on the third trial's database with ``-D
released_top=`` that same copy, so the ``[frozen]`` table compares with
release 1.0's final database.

The cones
---------

``flow/npd_top_wake/cones.py`` found four changed modules: ``npd_top`` and
``u_lpi``, which the patch changes, and ``u_regs`` and ``u_engine/u_corr``,
which synthesis mapped to other gates than release 1.0's although their RTL
is the same. Release 1.0's synthesis is repeatable (the whole-run rebuild of
7190526 gave the same cells module for module), so the difference comes from
the patched design as a whole. No cone reaches those two modules. The copy
holds 32 cells: the eight registers (``wake_open``, ``wake_line[1:0]`` and
``wake`` of each port) and 24 gates, which read only ``gate_open_a``,
``gate_open_b`` and the two port resets. Two port buffers bring it to 34.

Three trials
------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Routed in the scratch session
     - Found by sign-off
     - Change that followed
   * - 1
     - the 43 changed nets (34 new, 9 released nets that gain a pin)
     - ``lvs``: 10 shorts, ``routing``: the same shorts on M2 in the LPI
       region
     - held nets whose wires cross a new cell's footprint are routed again
   * - 2
     - 74 nets, 31 of them released nets crossing a new cell
     - ``routing``: 7 corner spacing violations, each between a routed net
       and a held one
     - the router's rule check after each round, and a second round with the
       held partners routed too
   * - 3
     - round 1 as trial 2, round 2 with 81 nets (38 released)
     - only the tool's ``wells`` row, as in release 1.0
     - none

The shorts of the first trial came from placement, not from the route. The
new scan flops have M2 shapes inside the cell, and legalisation put six of
them under M2 wires of held nets that had run over filler there. No router
can clear that while those wires are fixed, so the edit session writes every
new cell's footprint, and ``hold_nets.py`` releases each net whose segments
or vias come within 36 nm of one on M1 or M2. A clock net among them stops
the stage instead; none was.

The second trial's corner spacing violations show that the router keeps
spacing to fixed special shapes but does not check corner spacing against
them. Every violation paired a routed net with a held one, for example::

    Corner Spacing/M3: net1578 and net513 at 210.159 38.208 um

``route.sh`` therefore splices each round's wires into the edited database,
runs the router's rule check (``drt::check_drc``) over the routed nets' box,
and releases the held partner of every violation for the next round.
Violations between held nets alone are left, since release 1.0 has them too.
The third trial's second round left none that touch a routed net::

    route_round: 33 violations in the box, 7 held nets released for the next round
    route_round: 26 violations in the box, 0 held nets released for the next round
    route: clean after round 2, 81 nets routed

Results of the third trial
--------------------------

``signoff run signoff/npd_top_wake.toml -j 6 --record`` gave 29 checks
passed and only ``lvs`` failed, on its ``wells`` item (1,016 n-wells inside
the lanes, the tool's fault of release 1.0, now also in signoff/pending for
this configuration). ``routing`` found no violation, ``drc`` judged 164
windows with no marker outside the rules that stock blocks break, ``equiv``
proved the final netlist equal to the patched copy's synthesis, and
``mutants`` caught 29 of 30 and 18 of 20 as in release 1.0. The 20 figures
went into runs/signoff.csv as ``npd_top_wake`` rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (top-signoff-8)
     - Third trial
   * - cells added, moved, removed, resized
     -
     - 34, 0, 0, 0
   * - nets routed again
     -
     - 81 (34 new, 9 that gain a pin, 38 released)
   * - ``[frozen]`` items
     -
     - 10 of 10, with the named exceptions
   * - setup at SS, func
     - +267.9 ps
     - +267.9 ps
   * - hold, worst (shift SS)
     - +5.5 ps
     - +5.5 ps
   * - ``dec_a_wake``, ``dec_b_wake`` setup at SS
     -
     - +394.0 ps, +421.9 ps (the finish session's extraction)
   * - static IR drop
     - 1.26% / 1.63%
     - 1.63% worst (estimate)
   * - power at the workload
     - 125.4 mW
     - 125.41 mW
   * - clk_a, clk_b, clk_adp, hclk insertion at SS
     - 401.6, 412.6, 338.7, 204.3 ps
     - 401.6, 412.6, 338.7, 204.3 ps (first trial, ``clock-report-wake`` in
       :doc:`top-wake-checks-1`)
   * - idle over full load at TT
     - 2.51%
     - 2.52% (estimate, ``idle-power-wake`` on this database)

.. image:: images/top_wake_eco_1.png
   :width: 400
   :alt: the LPI region and the channel between lanes a3 and b0 after the ECO

The picture shows the LPI region at the left of the band, with the new cells
and nets in light blue and the released nets routed again in purple. The two
marker wires leave the region east along the band over SRAMs a0 to a2 and
turn north at the east side of the channel to the pins.

Not checked here: the ECO from a database that this checkout built (the
copy was release 1.0's run top-signoff-8), and the clock report and the own
checks on the third trial's database except idle power. Run top-wake-checks-1
ran them on the first trial's database, whose logic and clock nets are the
same.
