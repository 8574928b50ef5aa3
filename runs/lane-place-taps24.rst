Lane placement at TAPS = 24 (sizing run)
========================================

The first synthesis and placement of ``npd_lane`` with the planned 24 taps, on
the 64.8 um first-cut outline, slow corner, functional mode, ideal clocks and
placement parasitics. Its purpose was to fix TAPS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 18,811 (2,377.9 um2, 1,797 flops)
   * - cells after placement
     - 17,039, without 698 taps and end caps
   * - utilisation in 64.8 x 64.8 um
     - 61.1%
   * - setup WNS / TNS
     - +156.9 ps / 0
   * - worst hold
     - -8.5 ps (no hold repair at this stage)
   * - SLVT share
     - 0%

The placed count is lower than the synthesised one because timing-driven global
placement removed about 1,700 of synthesis's buffers. A scratch run at TAPS = 28
placed 19,340 cells with +104.4 ps, so each tap costs about 575 placed cells.
No TAPS within 16 to 28 reaches the planned 23,000 cells. We set TAPS = 28, the
nearest, and record the shortfall of about 3,700 cells (16%) against the
estimate. Nothing was padded.

Synthesis with ``-noabc`` made the placed lane 53 ps worse in a single
comparison run, so the lane keeps the default ABC script.
