Release 1.1's power by unit and group
=====================================

Release 1.1 reads 125.4 mW at TT over the top bench's workload, and the lane
8.05 mW over its own. This run splits both figures by unit and by group, as
the baseline for the clock gating of release 1.2. Nothing was simulated or
signed off again. We read the power tables of the release run
:doc:`top-signoff-wake-1` (5376641) with ``checks/power_units.py`` at
52612e4, and ran the idle power check's power step once more for each of its
two windows to get its figures per instance. ``build/release-1.1`` below is a
link to that run's build folder, which was only read.

Methods
-------

Sign-off's figures come from its ``power`` check: sta at TT in mode
``func`` on the final netlist and SPEF, with the activity of a zero-delay
simulation of the whole ``test=workload`` run (299.6 us at the top). The top
counts each lane macro with the lane's own run, 8.0501 mW, which is the
lane's sign-off in top-signoff-wake-1 (SIGNOFF PASS, 28 passed, on the lane
bench's workload of 15.1 us). It also adds the limits' ``power.macro_mw``
of 3.0 mW to each SRAM on top of what the SRAM's Liberty view gives.

The idle power check's figures come from the gate-level simulation of both
levels' netlists in the top bench, over one engine slot of the workload run
(130,505.9 to 135,025.9 ns) and over the quiet window with both ports in LPI
(5,933.4 to 9,933.4 ns). Its lanes are their own cells under the top, so its
lane figures are the top bench's activity and not the lane bench's. Every
SRAM figure rests on the kit's typical-only SRAM view, so it is an estimate,
and so is every total that holds one.

The check reports only group totals, so its power step ran again, at four
threads, through ``checks/power_instances.tcl``, which sources the check's
``power.tcl`` and then writes every leaf instance in the columns of
sign-off's table::

    make power-instances CHECK_THREADS=4 POWER_INSTANCES_WINDOW=workload \
        POWER_INSTANCES_IDLE=build/release-1.1/checks/wake/idle-power \
        CHECK_LANE_SPEF=build/release-1.1/npd_lane/6_final.spef \
        CHECK_TOP_SPEF=build/release-1.1/npd_top_wake/6_final.spef \
        POWER_INSTANCES_DIR=build/checks/power-instances
    (the same with POWER_INSTANCES_WINDOW=quiet)

    workload: Standard-cell power 70.5293 mW, macros 26.8524 mW, 712609 of 713633 pins annotated
              Instances: 201522 written to build/checks/power-instances/workload.tsv
    quiet:    Standard-cell power 1.7792 mW, macros 2.1583 mW, 712609 of 713633 pins annotated

The runs took 3 min 9 s and 1 min 53 s. Both result files equal the check's
of top-signoff-wake-1 line for line but for the file paths, and the SPEF
hashes equal the check's stamps. The step read main's ``npd_top_func.sdc``,
which differs from 5376641's only in the output delays of ``dec_a_wake`` and
``dec_b_wake``. The tables were then summed::

    python3 checks/power_units.py build/release-1.1/signoff/npd_lane/power/instances.tsv --level lane \
        --report build/release-1.1/signoff/npd_lane/report.json
    python3 checks/power_units.py build/release-1.1/signoff/npd_top_wake/power/instances.tsv --level top \
        --block npd_lane=build/release-1.1/signoff/npd_lane/report.json --limits signoff/npd_top.limits.toml \
        --report build/release-1.1/signoff/npd_top_wake/report.json
    python3 checks/power_units.py build/checks/power-instances/WINDOW.tsv --level top \
        --result build/checks/power-instances/WINDOW.power
    python3 checks/power_units.py build/checks/power-instances/WINDOW.tsv --level lane --under 'u_lane_*'

    power-units PASS: .../npd_lane/power/instances.tsv: 88731 instances, 8.0501 mW, 0 placed in no unit
    power-units PASS: .../npd_top_wake/power/instances.tsv: 706731 instances, 125.4103 mW, 0 placed in no unit
    power-units PASS: build/checks/power-instances/workload.tsv: 201522 instances, 97.3801 mW, 0 placed in no unit
    power-units PASS: build/checks/power-instances/quiet.tsv: 201522 instances, 3.9375 mW, 0 placed in no unit

Every name found a unit. The sign-off sums give the reports' total,
internal, switching, leakage and macro figures to 0.0001 mW, and the groups
found from the names give the reports' sequential, combinational and clock
figures to 0.0002 mW. The idle check's instance sums come 0.0016 mW below
its own design total at full load (97.3801 against 97.3816 mW, most of it in
sequential internal power) and equal it in the quiet window.
``make power-units-fails`` failed the script on each of its three copies of
both sign-off tables::

    columns: power-units FAIL: .../columns.tsv: no column leakage_w in the header [...]
    cut: power-units FAIL: .../cut.tsv:318876: line cut short: 'FILLER_97_3114\tFILLER_ASAP7_75t_R\t0.0\t0.0\t0.0'
    lines: power-units FAIL: .../lines.tsv: 124.3896 mW, 4 figures differ from .../npd_top_wake/report.json
    power-units-fails PASS: the script failed on all three bad inputs

The lane
--------

The predictor takes 57% of the lane and the clock tree 21%. The
coefficient sets are third, at 1.26 mW, nearly all of it the internal power
of their 1,199 flops. The lane bench and the top bench's engine slot differ
by 0.54 mW a lane, 0.46 mW of it in the predictor.

.. list-table:: Lane by unit at TT in mW, sign-off from the lane's run in top-signoff-wake-1, the idle check as the mean of the eight copies
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Sign-off, lane workload
     - Share
     - Idle check, engine slot
     - Idle check, quiet
   * - input
     - 22
     - 11
     - 0.0445
     - 0.6%
     - 0.0405
     - 0.0018
   * - predictor
     - 13,269
     - 634
     - 4.5849
     - 57.0%
     - 4.1229
     - 0.0091
   * - slicer
     - 895
     - 43
     - 0.2777
     - 3.4%
     - 0.2809
     - 0.0006
   * - coefficient sets (``u_coef_shadow``)
     - 5,098
     - 1,199
     - 1.2574
     - 15.6%
     - 1.2267
     - 0.0041
   * - snapshot writer
     - 429
     - 86
     - 0.1245
     - 1.5%
     - 0.0927
     - 0.0005
   * - output
     - 28
     - 14
     - 0.0266
     - 0.3%
     - 0.0267
     - 0.0001
   * - clock tree (``clkbuf_*``)
     - 294
     - 0
     - 1.6513
     - 20.5%
     - 1.6625
     - 0.0014
   * - port, hold and repair buffers
     - 372
     - 0
     - 0.0833
     - 1.0%
     - 0.0590
     - 0.0094
   * - fill, tap and end cap cells
     - 68,324
     - 0
     - 0.0000
     - 0.0%
     - not in the check's netlist
     -
   * - other
     - 0
     - 0
     - 0.0000
     - 0.0%
     - 0.0000
     - 0.0000
   * - lane
     - 88,731
     - 1,987
     - 8.0501
     - 100%
     - 7.5119
     - 0.0269

.. list-table:: Lane by group at TT in mW, from the same runs
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Sign-off
     - Idle check, engine slot
     - Idle check, quiet
   * - sequential
     - 2.1727
     - 0.1954
     - 0.0051
     - 2.3733
     - 2.4586
     - 0.0075
   * - combinational
     - 2.0593
     - 1.9613
     - 0.0049
     - 4.0255
     - 3.3907
     - 0.0179
   * - clock
     - 0.9624
     - 0.6882
     - 0.0007
     - 1.6513
     - 1.6625
     - 0.0014
   * - lane
     - 5.1944
     - 2.8449
     - 0.0108
     - 8.0501
     - 7.5119
     - 0.0269

The top
-------

Sign-off's 125.41 mW is 64.40 mW of lanes at their own run, 50.54 mW of
SRAMs (of which 24.00 mW is the limits' assumed power), and 10.47 mW of the
top's own cells. Of these the clock tree takes 3.90 mW, the engine store
2.81 mW and the correlation 1.92 mW. In the quiet window the SRAMs
(2.16 mW) and the top's clock tree (0.83 mW) are most of the 3.94 mW.

.. list-table:: Top by unit at TT in mW, sign-off from top-signoff-wake-1, the idle check from its windows on that run's databases
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Sign-off, top workload
     - Of it added
     - Share
     - Idle check, engine slot
     - Idle check, quiet
   * - clock tree
     - 869
     - 0
     - 3.9042
     -
     - 3.1%
     - 3.7451
     - 0.8349
   * - lanes
     - 8 macros
     -
     - 64.4007
     - 64.4007 (8 x 8.0501, the lane's run)
     - 51.4%
     - 60.0951 (163,256 cells, 15,896 registers)
     - 0.2152
   * - SRAMs (estimate)
     - 8 macros, 847 cells
     - 0
     - 50.5373
     - 24.0000 (8 x 3.0, ``power.macro_mw``)
     - 40.3%
     - 26.9581
     - 2.1602
   * - engine store
     - 7,840
     - 3,589
     - 2.8102
     -
     - 2.2%
     - 2.9648
     - 0.2515
   * - correlation
     - 13,828
     - 1,221
     - 1.9158
     -
     - 1.5%
     - 1.7741
     - 0.0947
   * - update
     - 6,136
     - 732
     - 0.5060
     -
     - 0.4%
     - 0.4514
     - 0.0553
   * - transfer
     - 335
     - 23
     - 0.0242
     -
     - 0.0%
     - 0.0235
     - 0.0020
   * - sender
     - 256
     - 46
     - 0.0235
     -
     - 0.0%
     - 0.0251
     - 0.0034
   * - engine control (``u_engine`` outside its units)
     - 1,708
     - 240
     - 0.1435
     -
     - 0.1%
     - 0.1558
     - 0.0180
   * - links
     - 936
     - 248
     - 0.2441
     -
     - 0.2%
     - 0.2531
     - 0.0335
   * - register file
     - 1,018
     - 232
     - 0.0596
     -
     - 0.0%
     - 0.0603
     - 0.0602
   * - AHB slave
     - 220
     - 16
     - 0.0072
     -
     - 0.0%
     - 0.0116
     - 0.0042
   * - LPI control
     - 298
     - 64
     - 0.0572
     -
     - 0.0%
     - 0.0577
     - 0.0576
   * - read bus
     - 970
     - 268
     - 0.2531
     -
     - 0.2%
     - 0.2189
     - 0.0199
   * - reset synchronisers
     - 14
     - 6
     - 0.0022
     -
     - 0.0%
     - 0.0023
     - 0.0023
   * - port, hold and repair buffers
     - 2,983
     - 0
     - 0.5215
     -
     - 0.4%
     - 0.5832
     - 0.1246
   * - fill, tap and end cap cells
     - 668,457
     - 0
     - 0.0000
     -
     - 0.0%
     - not in the check's netlist
     -
   * - other
     - 0
     - 0
     - 0.0000
     -
     - 0.0%
     - 0.0000
     - 0.0000
   * - top (estimate)
     - 706,731
     - 6,685
     - 125.4103
     - 88.4007
     - 100%
     - 97.3801
     - 3.9375

The clock tree holds every buffer that the tree stages name (``clkbuf_*``,
``clk_a_*``, ``clk_b_*``, ``clk_adp_*``, ``scan_clk_*`` and the SRAM clock
feeds), the clock root's muxes, the engine gate and the eight link gates.
Engine control, the AHB slave and the reset synchronisers are units of their
own, because the names place them exactly.

.. list-table:: Top by group at TT in mW, from the same runs, where the idle check's groups hold the lanes' cells and sign-off's macro group the lanes
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Added
     - Sign-off
     - Idle check, engine slot
     - Idle check, quiet
   * - sequential
     - 4.0260
     - 0.3491
     - 0.0174
     -
     - 4.3926
     - 24.2587
     - 0.6446
   * - combinational
     - 0.9375
     - 1.2740
     - 0.0100
     -
     - 2.2215
     - 29.2237
     - 0.2882
   * - clock
     - 2.2237
     - 1.6556
     - 0.0250
     -
     - 3.9042
     - 17.0453
     - 0.8464
   * - macro (estimate)
     - 25.4544
     - 0.0057
     - 1.0312
     - 88.4007
     - 114.8920
     - 26.8524
     - 2.1583
   * - top (estimate)
     - 32.6416
     - 3.2844
     - 1.0836
     - 88.4007
     - 125.4103
     - 97.3801
     - 3.9375

The SRAMs, the engine store and the coefficient sets
----------------------------------------------------

The power work of release 1.2 starts from three estimates. Each SRAM draws
1.345 pJ on every ``wclk`` and ``rclk`` edge whether it is accessed or not,
about 3.2 mW. The engine store's 3,584 flops reload on every ``clk_adp``
cycle. Each lane's coefficient sets hold about 1,200 flops that are clocked
on every symbol.

The SRAM view does charge 1.345 pJ for every rise and every fall of ``wclk``
and ``rclk``, with no regard to access. Over sign-off's workload ``wclk``
makes 1.600e9 transitions a second and ``rclk`` 0.766e9 (95.7% of
``clk_adp``'s rate), so each SRAM draws 3.182 mW of internal power, and
3.311 mW with its leakage. The eight differ by less than 0.001 mW, although
one pair at a time is written. That agrees with the estimate. Sign-off's sum
does not, because sign-off adds the limits' 3.0 mW to each SRAM on top of the
view's figure. The top's 125.41 mW therefore counts 6.31 mW for each SRAM
and 50.49 mW for the eight, and the 24.00 mW added does not depend on the
design's activity, so no clock gating can recover it.

The engine store holds 3,589 registers, the 3,584 of its eight rows of 28
words of 16 bits and its 5-bit phase counter. The rows move one word on
every ``clk_adp`` cycle, so every flop is clocked and loads its neighbour's
word on every cycle, as estimated. Its flops draw 2.58 mW, 0.72 uW each,
against 0.47 uW for a flop of the update unit on the same clock. The unit's
2.81 mW is 27% of the top's own cells but 2.2% of the top's figure.

Each lane's coefficient sets hold 1,199 registers, and every one is clocked
on every symbol: they draw 0.96 uW each at 800 MHz, twice the engine's flops
at 400 MHz, with 0.085 mW of switching power in the whole unit, so their
data almost never changes. This agrees with the estimate. The unit is
1.26 mW of each lane and 10.06 mW of the top's figure.

With these figures the targets of release 1.2 look like this. The lane must
lose 0.85 mW, less than the coefficient sets' flops draw. At the top, eight
lanes at 7.2 mW would still leave 118.6 mW, of which the 24.00 mW added for
the SRAMs can't move, so 18.6 mW must come from the 37.0 mW of the top's own
cells and the SRAMs' view, and only the SRAMs' clocks (25.45 mW of internal
power) are that large.

Not run and weaknesses
----------------------

- No simulation, sign-off or layout step ran again. The idle check's
  windows, dumps and netlists are those of top-signoff-wake-1, and only its
  sta step ran again.
- Release 1.0's tables were not split.
- The groups are found from cell and instance names, and sta finds its
  clock group from the clock network. They differ by 0.0002 mW here, in
  cells that sit on a clock path but are not named as clock cells, or the
  other way round. The totals are judged and the groups only compared.
- The idle check's instance sums come 0.0016 mW under its design total at
  full load, in sequential internal power. That 0.002% was not traced.
- 1,024 of the 713,633 pins took no activity from the dump (the 512 SRAM
  pins and 512 pins of AO22 and AO221 cells), as in the check, so those
  figures are estimates. Glitch power is left out at both levels.
- ``make power-units-fails`` needs a sign-off table, which CI does not
  build, so it is not part of ``make ci``.
