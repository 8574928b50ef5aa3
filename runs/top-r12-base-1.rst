Top, release 1.2's flow on the folded RTL: the root muxes
=========================================================

Stage runs in ``build/npd_top`` from the floorplan to global route with the
stage scripts of b212765 and the RTL of f264dc8, which is release 1.1's
folded into ``rtl/`` without the new clock gates. The lane is release 1.1's
(its routed database and views, copied in). Every stage ran at four threads
(``make grt-top TOP_ROUTE_THREADS=4``), where release 1.0's databases were
built at eight. The run was meant as the baseline for the gates, and it
decided the fix of the clock roots in 509c04e.

Cause
-----

At the tree stage ``clk_adp`` came to 400.9 ps of insertion at SS and
``hclk`` to 246.4 ps, against 318.3 and 195.4 ps in release 1.0's databases
at the same stage. Both clocks lost the time before their first buffer.
``make clock-stages`` on the tree stage's database showed each root mux
35 um west of its pin, at the east end of link b3's box:

.. code-block:: text

   hclk, 4_cts, placement parasitics       this run            release 1.0
   pin to mux (u_hclk_mux/u_mux/A1)        33.7 ps at 642.3 um  3.1 ps at 677.3 um
   mux to the tree's root buffer          113.2 ps             93.2 ps
   latest sink                            246.4 ps            195.4 ps

At four threads global placement put the ``clk_adp`` and ``hclk`` muxes at
x = 623.6 and 602.6 um, under lane b3, and detailed placement made them
members of link b3's fence. The tree stage moves every root mux onto its
pin but left its region as it was, so legalisation pulled both back into
the fence. The engine's gate and the trunk's drive buffer stayed at the
east edge, so ``clk_adp`` ran to the mux and back again.

Fix
---

A root mux and its select inverter leave a region whose box does not hold
the place they are moved to, as the gates and their enable cells already
did (``leave_group`` in ``flow/npd_top/cts.tcl``).

.. image:: images/top_r12_base_roots.png
   :alt: the east end of the tree stage's database, the clk_adp and hclk root muxes at the east edge of link b3's box with rulers of 35.8 and 37.7 um to their pins, and the engine's gate and drive buffer at the east edge

.. list-table::
   :header-rows: 1

   * - Figure, SS, stage summaries
     - Release 1.0 (eight threads)
     - This run
     - top-r12-gates-1, with the fix
   * - ``hclk`` insertion, tree stage
     - 195.4 ps
     - 246.4 ps
     - 196.4 ps
   * - ``hclk`` insertion, global route
     - 202.9 ps
     - 254.6 ps
     - 204.3 ps
   * - ``clk_adp`` insertion, tree stage
     - 318.3 ps
     - 400.9 ps
     - 329.5 ps (new gates)
   * - ``clk_adp`` insertion and spread, global route
     - 371.1, 73.6 ps
     - 457.5, 88.4 ps
     - 382.2, 132.9 ps (new gates)
   * - setup, global route
     - +252.1 ps
     - +152.0 ps
     - +140.1 ps

Not checked
-----------

The first global route of this run overflowed in 36 gcells near the SRAM
cluster's west end (x = 290 to 293 um), where release 1.0's had none. The
incremental route after hold repair wrote no congestion report, so it
ended without overflow. The worst setup path at global route runs from
``u_link_a0/idle`` to ``gate_open`` in ``clk_a`` (+152.0 ps), away from the
east end, and was not followed further. Why four threads place differently
from eight was not looked into. No later stage was run, and no figure here
comes from extracted parasitics.
