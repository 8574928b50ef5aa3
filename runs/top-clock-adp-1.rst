Top, where clk_adp's insertion goes
===================================

``make clock-stages`` (``checks/clock_stages.tcl``) on the routed top of
:doc:`top-signoff-5` (commit 3c916c5, its ``6_final.odb`` and
``6_final.spef``, the lane's SS view, the func SDC), read on 25 December.
It follows the latest and the earliest ``clk_adp`` sink back to the pin and
prints each stage's arrival at SS. Arrivals carry the SDC's derate, and the
SRAM's view is typical-only, so these are estimates. A stage runs from a
driver's clock input to its load's pin, so it holds the cell and its wire.
The net length is that of the whole net, every branch included.

Latest sink: an engine flop in the east column
----------------------------------------------

.. code-block:: text

   latest sink u_engine/u_store/rows[4][311]$_DFF_P_/CLK: 594.5 ps
   driver                              cell                 in_ps  load_ps stage_ps net_um
   clk_adp                             port                   0.0      2.4      2.4    1.6
   u_clock_root/u_clk_adp_mux/u_mux    AO22x2_ASAP7_75t_R     2.4     57.8     55.4   15.4
   u_engine_gate/u_icg                 ICGx1_ASAP7_75t_R     57.8    105.6     47.8    6.8
   clk_adp_drive                       BUFx16f_ASAP7_75t_L  105.6    153.3     47.7  116.1
   clk_adp_engine_delay_0 .. _8        9 x BUFx2_ASAP7_75t_L 153.3    341.0    187.7    6.8
   clk_adp_engine                      BUFx12f_ASAP7_75t_L  341.0    364.0     23.0   20.2
   clkbuf_0_clk_adp_engine_net         BUFx12f_ASAP7_75t_L  364.0    393.8     29.8   70.7
   clkbuf_1_1_0_clk_adp_engine_net     BUFx12f_ASAP7_75t_L  393.8    431.4     37.6   79.5
   clkbuf_4_9_0_clk_adp_engine_net     BUFx12f_ASAP7_75t_L  431.4    478.7     47.3  100.0
   clkbuf_5_18__f_clk_adp_engine_net   BUFx12f_ASAP7_75t_L  478.7    555.2     76.5  123.2
   clkbuf_leaf_258_clk_adp_engine_net  BUFx12f_ASAP7_75t_L  555.2    594.5     39.3   11.4

Earliest sink: the read clock of SRAM a3
----------------------------------------

.. code-block:: text

   earliest sink u_ram_a3/u_sram/rclk: 433.8 ps
   clk_adp                             port                   0.0      2.4      2.4    1.6
   u_clock_root/u_clk_adp_mux/u_mux    AO22x2_ASAP7_75t_R     2.4     57.8     55.4   15.4
   u_engine_gate/u_icg                 ICGx1_ASAP7_75t_R     57.8    105.6     47.8    6.8
   clk_adp_drive                       BUFx16f_ASAP7_75t_L  105.6    156.8     51.2  116.1
   clk_adp_trunk_3                     BUFx16f_ASAP7_75t_L  156.8    252.0     95.2  212.9
   clk_adp_trunk_2                     BUFx16f_ASAP7_75t_L  252.0    327.1     75.1  183.3
   clk_adp_trunk_1                     BUFx16f_ASAP7_75t_L  327.1    368.8     41.7  197.9
   u_ram_a3_u_sram_rclk_feed           BUFx12f_ASAP7_75t_L  368.8    398.3     29.5   50.7
   u_ram_a3_u_sram_rclk                BUFx16f_ASAP7_75t_L  398.3    433.8     35.5    2.6

What it shows
-------------

The root mux, the gate and the drive buffer take 153 ps before the trunk
starts, 44% of the 350 ps cap, because the mux is RVT and the gate is the
one-drive ICG. Each trunk hop of about 163 um on a BUFx16f costs 75 to 95 ps,
about 0.5 ps/um. SRAM a3's read clock sits three hops west, and the far
SRAM a0 a fourth. The engine's own tree then had to be held back by nine
delay buffers (188 ps) to come near the far taps, and below its branch
buffer it took five more levels (230 ps), because its one tap served every
engine flop east of lane b3's slot. So the insertion is the far SRAM's trunk
plus a deep tree on a branch delayed to meet it, and the skew (160.7 ps)
is the difference of the two.

The reach that 350 ps allows follows from these stages. With the root mux,
gate and drive as they are (153 ps) and a tap and leaf of about 65 ps (the
SRAM's feed and pin buffers), about 130 ps is left for the trunk, which is
about 260 um at 0.5 ps/um. A register tree of three levels below a tap
takes about 110 ps, which leaves about 85 ps, or 170 um. SLVT clock cells
and a two-drive gate shorten the fixed part. The plan's Clock plan gives the
budget that the new floorplan takes from this.

Not run: the same trace at FF, and on the flat top (the lanes do not carry
``clk_adp``).
