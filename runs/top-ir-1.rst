Top, static drop at the SRAM cluster
====================================

Runs of 25 December on the routed database of :doc:`top-signoff-6`
(``layout/final.odb`` of sign-off's run at ced351f), in a scratch folder,
one OpenROAD thread a session. They chose the pitch of the grid's M8 and M9
straps that 45ad7ea sets in ``flow/npd_top/pdn.tcl``.

What top-signoff-6 read
-----------------------

Sign-off's ``ir`` item read 2.56% on VDD and 2.63% on VSS against the top's
2% share, worst at the supply pins of ``u_ram_a3/u_sram`` (344.5, 18.0 um).
The top is fed over its M9 pins (sign-off's default with no sources given),
so the drop lies below M9. In sign-off's resistances M5 to M9 all have about
0.4 ohm a square, and the eight SRAMs (3 mW each, assumed) stand within
120 um. With M9 straps 43.2 um apart and M8 21.6 um apart for each rail, an
SRAM's current crossed up to 21.6 um of 1.6 um wide M8 to the nearest M9
strap.

How the runs were made
----------------------

Each run read the routed database, took the grid off (``pdngen -ripup``),
built it again with the definitions of ``flow/npd_top/pdn.tcl`` and the
pitches below, and then ran the analysis script that sign-off had written for
top-signoff-6 (its instance powers, its resistances for each layer and via,
its supply voltage of 0.7 V), with the new M9 pins as the feed. Run e0, the
grid as built, gave the same figure as sign-off (2.56% on VDD), so the
harness adds nothing of its own. Signal wires stay as routed; the runs judge
the grid only and say nothing of the routing or DRC of the new straps. These
are estimates for choosing a pitch, not sign-off figures: the whole run after
45ad7ea gives those.

.. list-table::
   :header-rows: 1

   * - Run
     - M7 pitch (um)
     - M8 pitch (um)
     - M9 pitch (um)
     - SRAM M5 pitch (um)
     - VDD drop
     - VSS drop
   * - e0 (as built)
     - 10.8
     - 21.6
     - 43.2
     - 2.16
     - 2.56%
     - not run
   * - e1
     - 10.8
     - 10.8
     - 21.6
     - 2.16
     - 1.26%
     - 1.36%
   * - e2
     - 10.8
     - 21.6
     - 43.2
     - 1.08
     - 2.37%
     - not run
   * - e3
     - 10.8
     - 10.8
     - 21.6
     - 1.08
     - 1.15%
     - not run
   * - e4
     - 5.4
     - 10.8
     - 21.6
     - 1.08
     - 0.72%
     - not run

The worst pin stays at ``u_ram_a3/u_sram`` in every run. Denser M5 over the
SRAMs (e2) gives little: the drop is in M8 and M9. Denser M7 (e4) halves it
again, but M7 carries signals (the top routes on M2 to M7), while no signal
uses M8 or M9. So 45ad7ea takes e1: M8 at 10.8 um and M9 at 21.6 um for each
rail, which leaves 0.64 to 0.74 points of the 2% share, costs no routing
track, and gives the block 31 M9 straps a rail in place of 16.

Drop maps
---------

Worst drop on VDD in each 2 um square, white at none to black at 3%, drawn
by ``checks/ir_map.py`` from the voltage tables of e0 and e1 (grey: no
standard-cell or SRAM pin, as over the lanes, whose own drop is the lane's
1% share).

.. image:: images/top_ir_1_before.png

e0, the grid of top-signoff-6: 2.56%.

.. image:: images/top_ir_1_after.png

e1, M8 at 10.8 um and M9 at 21.6 um: 1.26%.
