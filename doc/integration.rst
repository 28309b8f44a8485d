Rhea-RAST integration notes
===========================

Rhea-RAST is delivered as one hard block, ``rhea_rast``, that contains eight
copies of the hardened tile ``rast_tile`` and three SRAM macros. These notes
give what the chip team needs to place, clock, constrain and test it. The
ports and their behaviour are in the interface note.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - State
   * - GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC of ``rhea_rast``
     - ``make signoff``
     - not built yet: the layout scripts reach placement
   * - the same views of ``rast_tile``
     - ``make signoff``
     - placed LEF and an ideal-clock Liberty estimate only, for planning the top
   * - SDC by mode
     - ``constraints/``
     - functional and shift constraints of both levels

Clocks
------

``clk`` is the only functional clock port (943 ps). The register clock is made
inside the block by gating ``clk`` every other cycle, so the AXI4-Lite port
runs at 530 MHz on ``clk`` edges. A master on ``clk`` uses ``reg_phase``, which
is high in the ``clk`` cycle that ends on a register clock edge, to launch and
sample on those edges. The block's constraints define the register clock as a
generated clock on the register root, ``u_clocks.u_reg_root.u_cell/Y``.

The plan's clock budget allows 595 ps from ``clk`` to any flop and 714 ps to
any register-clock flop, with 100 ps of skew over all flops. The shader
clusters on the ``blkN_*`` streams are balanced to these figures. The clock
trees are not built yet, so these are budgets, not results.

``scan_clk`` (100 MHz) replaces ``clk`` at the core root when ``scan_mode`` is 1,
and the register root then passes the core clock undivided.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Either may be
asserted alone. Their outcomes, and what an access in the first cycle after
each one sees, are in the interface note. The chip's reset controller must
hold a reset low for at least one ``clk`` cycle. The block stretches a core
reset to at least 8 cycles inside.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay
     - Output delay
   * - ``tri_*``
     - west
     - 470 ps
     - 470 ps
   * - ``s_axil_*`` (on the register clock)
     - west
     - 750 ps
     - 750 ps
   * - ``blk0_*`` to ``blk3_*``
     - north, each above its tile
     - 380 ps
     - 380 ps
   * - ``blk4_*`` to ``blk7_*``
     - south, each below its tile
     - 380 ps
     - 380 ps
   * - ``reg_phase``
     - west
     -
     - 380 ps
   * - ``scan_*`` in shift mode
     - west
     - 2 ns
     - 2 ns

Every port is driven by or loads a register, except ``tri_ready``,
``blkN_valid`` and the AXI4-Lite ready and valid outputs, which also pass a
gate that forces them low while their domain's reset is asserted.

Floorplan and power
-------------------

The die is 598.752 x 268.920 um at the first placement (it follows the tile
outline, see the plan). The tiles stand in two rows against the north and
south edges and the SRAMs in a center band. Layers up to M7 carry the top's
signals, and M7 over the tiles carries power only. M8 and M9 carry power from
bumps on a 40 um pitch over the whole block, VDD and VSS alternating. The IR
limit of 3% per rail at 1.25 times full-load power is shared as 0.8% inside a
tile and 1.6% from the bumps to the tile pins and the band's cells.

Test
----

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]`` through the top's
segment and chain k of tiles 0, 1, 2, 3, 7, 6, 5 and 4, with a lockup latch in
front of each tile. Every flop except the reset synchronizers is on a chain.
The chain tables are written by the placement stage (``scan_chains.txt``).
