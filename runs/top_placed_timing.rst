Top placed timing and band wiring
=================================

Runs U0 to U20 took the top from -109.3 ps and 591 tracks of global-route
overflow to -7.9 ps and 1 track, at placement (SS, 5% OCV, 28 ps uncertainty,
ideal clocks). The tile was an abstract of 141.696 x 94.500 um built from the
tile RTL before its own timing work, so the die of these runs is 2 to 3 um
smaller than that of the committed tile.

U0 missed in three places::

    u_setup ... magnitude_held        (area magnitude into the reciprocal)   -109 ps
    u_clocks core synchronizer -> blk7_valid                                 -99 ps
    unit busy flags -> status register                                       -109 ps

and overflowed 591 tracks (M2 102, M4 157, M6 332), mostly past ``u_pb_ram0``
and ``u_pb_ram1``. The picture showed setup, about 5,700 um2 at placement
density, squeezed into 33 um of rows between the vertex queue and the buffers,
and spilling across both buffer columns.

Causes and fixes:

* The stream valids were gated by one synchronizer at the west pins, so the
  gate's release crossed the die. Each stream now has its own synchronizer near
  its pins, fed from the core synchronizer. Assertion stays asynchronous, and
  release comes two edges later, well inside the reset stretch.
* The placer modelled the wire from a tile's ``out_valid`` to its port as
  crossing the tile, so it spread the gates along the tile's edge (``blk5_valid``
  -130 ps). The valid ports are fixed at the tile end nearest that pin, and the
  gates fixed in the band row there.
* The reset tree has a copy of each stage per group of units, each placed near
  its loads, with the same two stages as before.
* Unit busy flags are registered beside their units.
* Dispatch drives the band repeaters directly, which makes the repeater the
  first register of each link. This removes a cycle of latency and about 600
  flops.
* Setup: the area's sign is applied to the digits at the multiplier, the zero
  test is carry-free, the steep test moved one step later, the reciprocal is
  Booth-encoded on its own, and the gradient bit length is formed in log depth.
* Walker: the region tests moved off the step loop onto the registered window
  corner, each as one signed sum.
* The gap east of ``u_vq_ram`` grew from 38.88 to 110.16 um, which setup needs
  at placement density. The band grew from 70.2 to 82.08 um: the cut past
  ``u_pb_ram0`` carries 1,310 nets against the 1,000 first estimated, and the
  same 56% fill then gives 82.08 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ps)
     - TNS (ps)
     - Overflow (M2/M4/M6)
     - Cells
   * - U0
     - baseline, band 70.2 um
     - -109.3
     - -594.7
     - 591 (102/157/332)
     - 50,246
   * - U2
     - setup gap 110.16 um
     - -83.8
     - -314.8
     - 355 (75/151/129)
     - 50,246
   * - U5
     - stream synchronizers, dispatch and setup fixes, valid ports
     - -46.7
     - -132.7
     - 472 (120/193/159)
     - 47,884
   * - U6
     - band 82.08 um
     - -0.8
     - -0.8
     - 1 (0/0/1)
     - 48,123
   * - U10
     - walker region tests on the registered corner
     - +11.6
     - 0
     - 3 (0/0/3)
     - 46,841
   * - U11 to U13
     - U10 netlist with bands of 70.2, 75.6 and 78.84 um
     - -4.7, +9.1, -16.5
     -
     - 79, 66, 8
     - 46,841
   * - U16
     - setup writing the SRAMs directly (reverted)
     - -48.8
     - -230.4
     - 2
     - 46,916
   * - U17
     - direct write reverted
     - +4.2
     - 0
     - 1
     - 48,240
   * - U20
     - final, stream synchronizers fed from the core synchronizer
     - -7.9
     - -7.9
     - 1 (0/0/1)
     - 48,487

U20 is committed (``250485e``). Its worst path is ``u_setup.mac_held`` through
the 96-bit ``mac_total`` adder to ``mac_multiplicand[23]``, where an AO21x1
drives 17.6 fF, with a few more paths within 30 ps. Placed slack moves by about
30 ps between runs, because the placement stage repairs only slew and load.
Setup writing the record straight into the primitive-buffer SRAMs reached 37
cycles of latency and saved about 870 cells, but the depth-plane sum into the
SRAM data pins then missed by 30 to 49 ps, so the record register stayed.

With the final RTL the testbench's twelve runs pass, latency is 38 cycles and
throughput 1502 blocks per kcycle at 32 lanes.

Not run: clock tree, hold, routing, the top's IR analysis.
