Rhea-RAST plan
==============

Rhea-RAST is the triangle setup and hierarchical edge rasterizer of one of the
two raster engines of a desktop GPU. It takes one triangle every 4 cycles,
sets up its edges, depth plane and bounding box, walks the covered 32x16
windows in ladder order and hands each 8x8 block to one of eight identical
tiles. A tile tests 64 sample positions per cycle and streams one sample plane
per beat to the shader cluster it faces. The target is ASAP7 at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C with 5% OCV, with hold also checked at FF.

What the ports and registers show is in the interface note. This note is the
specification of how the block produces it. The edge sign test and the walk
order follow "An Efficient Rasterization Unit With Ladder Start Tile Traversal
in 3-D Graphics Systems" (Lai and Chung, IEEE Transactions on Magnetics 50(7),
2014), Sections IV-A and IV-B.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Synthesized cells
   * - tile
     - ``rast_tile``
     - 8 times, ``u_tile0`` to ``u_tile7``
     - at most 54,000 (estimate 27,000)
   * - top
     - ``rhea_rast``
     - once, with three SRAMs
     - at most 35,000 (estimate 17,500)

The tile is a hardened partition with its own abstract, timing views and GDS.
The top instantiates it with no parameter override. ``LANES`` in ``rast_tile``
sets the number of coverage lanes, 32 or 64. It is 32, because the first
synthesis gave 41,134 cells a tile at 32 lanes and 46,854 at 64, and 32 is the
nearer to the planned 27,000 (run record ``lanes_choice``).

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Clock
     - Job
   * - input stage
     - ``u_input``
     - ``clk``
     - registers ``tri_data`` at the pin and paces acceptance to one every 4 cycles
   * - vertex queue
     - ``u_vq``, ``u_vq_ram``
     - ``clk``
     - 64 triangles in one 64x256 SRAM, with a bypass and a configuration epoch bit per entry
   * - setup
     - ``u_setup``
     - ``clk``
     - area, culling, clipped box, reciprocal, depth plane; one triangle every 4 cycles
   * - primitive buffer
     - ``u_pb``, ``u_pb_ram0``, ``u_pb_ram1``
     - ``clk``
     - 64 records of 512 bits in two 64x256 SRAMs
   * - walker
     - ``u_walker``
     - ``clk``
     - forms the edges and descriptor, walks 32x16 windows in ladder order
   * - dispatch
     - ``u_dispatch``
     - ``clk``
     - block commands and descriptors to the tiles, with credits
   * - registers
     - ``u_regs``
     - ``reg_clk``
     - AXI4-Lite registers
   * - clocks and resets
     - ``u_clocks``
     - ``clk``
     - divider, clock muxes, reset synchronizers and reset tree
   * - tiles
     - ``u_tile0`` to ``u_tile7``
     - ``clk``
     - origin stage, coverage lanes, depth range, output queue

Arithmetic
----------

The coverage rules are those of the interface note. This section fixes the
widths and the depth computation, which the reference model and the RTL share
bit for bit.

Widths. Coordinates are 24 bits, so ``Ak`` and ``Bk`` fit 25-bit signed. Any
edge value at a point of the screen is below 2^49 in magnitude, and with the
fill-rule or conservative term folded in (below) it fits 51-bit signed.
``area2`` fits 50-bit signed.

Folded constants. The walker forms, for each edge, a constant ``Fk`` such that
a sample at (X, Y) is inside edge k exactly when ``Ak*X + Bk*Y + Fk >= 0``:

* normal mode: ``Fk = Ck - 1 + tk``, where ``tk`` is 1 for a top-left edge;
* conservative mode: ``Fk = Ck + 128*(|Ak| + |Bk|)``, and the sample point is
  the pixel center.

Block values. At the block origin ``(2048*bx, 2048*by)`` the value is
``Gk = Fk + 2048*(Ak*bx + Bk*by)``. Inside a block every sample offset changes
an edge by less than 2^36, so a tile may saturate ``Gk`` to 38-bit signed
before its lanes without changing any sign.

Reciprocal. Setup forms ``a = |area2|``, 1 to 2^50 - 1.

1. ``k`` is the bit length of ``a`` minus one, and ``M = a << (49 - k)`` has
   its top bit at bit 49.
2. ``m = M[49:26]``, 24 bits, 2^23 to 2^24 - 1.
3. ``i = m[22:15]`` indexes a 256-entry table of 16-bit seeds,
   ``T[i] = floor((2^26 / (512 + 2*i + 1) + 1) / 2)``, that is 2^24 / (256 + i
   + 0.5) rounded to nearest.
4. One Newton step: ``p = m * T[i]``, ``d = 2^39 - p`` (signed),
   ``R = (T[i] << 8) + ((T[i] * d) >>> 31)``, with ``>>>`` an arithmetic shift
   that rounds toward minus infinity.

``R`` approximates ``2^47 / m`` with a relative error below 2^-17 over every
``m``, which the reference model checks exhaustively, and ``1/a`` is
approximately ``R * 2^(-24-k)``.

Depth plane. With ``dzk = zk - z0`` (33-bit signed):

* ``Nx = dz1*dy2 - dz2*dy1`` and ``Ny = dz2*dx1 - dz1*dx2``, 59-bit signed
* ``Gx = (s * Nx * R) >>> (8 + k)`` and likewise ``Gy``, the gradients in units
  of 2^-8 depth per pixel
* steep, when ``|Gx| >= 2^36`` or ``|Gy| >= 2^36``; a steep triangle carries
  ``Gx = Gy = ZO = 0`` and error exponent 0
* ``ZO = ((z0 << 16) - Gx*x0 - Gy*y0) >>> 16``, the plane at the screen
  origin in whole depth units, 47-bit signed

Error bound. The computed plane differs from the exact one, at any point of a
block that meets the box, by less than ``2^e`` depth units, where
``e = 3 + max(gx + wx - 24, gy + wy - 24, wx - 8, wy - 8, 0)``, ``gx`` and
``gy`` are the bit lengths of ``|Gx|`` and ``|Gy|``, and ``wx`` and ``wy`` are the
bit lengths of ``pxmax - pxmin + 16`` and ``pymax - pymin + 16`` for the
unclipped pixel box. The four terms bound the gradient error and the rounding
of each gradient over the distance from vertex 0, and the last unit covers the
rounding of ``ZO``. ``e`` is at most 33.

Tile depth range. In units of 2^-8 depth, for block (bx, by):

* ``zb = (ZO << 8) + 8*(Gx*bx + Gy*by)``
* ``lo = zb + min(0, 8*Gx) + min(0, 8*Gy) - 2^(e+8)``
* ``hi = zb + max(0, 8*Gx) + max(0, 8*Gy) + 2^(e+8)``
* ``min = clamp(lo >>> 16)`` and ``max = clamp(hi >>> 16)``, where ``clamp``
  limits to ``[zmin >> 8, zmax >> 8]``

For a steep triangle ``min = zmin >> 8`` and ``max = zmax >> 8``. The plane
values at the block's four corners bound it over the block, so every covered
sample's depth lies in the range. ``zb`` fits 57-bit signed.

Primitive buffer record
-----------------------

Setup writes one 512-bit record a triangle. Bit 0 of the record is bit 0 of
``u_pb_ram0``; bits 256 to 511 are in ``u_pb_ram1``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[143:0]``
     - x0, y0, x1, y1, x2, y2, 24 bits each in that order
   * - ``[144]``
     - orientation, 1 when ``area2 < 0``
   * - ``[208:145]``
     - clipped pixel box: x first, x last, y first, y last, 16 bits each
   * - ``[224:209]``
     - tag
   * - ``[226:225]``
     - MSAA mode (3 stored as 2)
   * - ``[227]``
     - conservative
   * - ``[259:228]``
     - SAMPLE_POS
   * - ``[306:260]``
     - ``ZO``, 47-bit signed
   * - ``[343:307]``
     - ``Gx``, 37-bit signed
   * - ``[380:344]``
     - ``Gy``, 37-bit signed
   * - ``[386:381]``
     - error exponent ``e``
   * - ``[387]``
     - steep
   * - ``[411:388]``
     - ``zmin >> 8``
   * - ``[435:412]``
     - ``zmax >> 8``
   * - ``[511:436]``
     - zero

Descriptor
----------

The walker's load stage forms ``Ak``, ``Bk`` and ``Fk`` from the record and
sends the descriptor to the tiles in two beats of 280 bits.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - ``[100:0]``
     - edge 0: A (25), B (25), F (51), from bit 0 up
   * - 0
     - ``[201:101]``
     - edge 1
   * - 0
     - ``[217:202]``
     - tag
   * - 0
     - ``[219:218]``
     - MSAA mode
   * - 0
     - ``[220]``
     - conservative
   * - 0
     - ``[252:221]``
     - SAMPLE_POS
   * - 0
     - ``[276:253]``
     - ``zmin >> 8``
   * - 1
     - ``[100:0]``
     - edge 2
   * - 1
     - ``[147:101]``
     - ``ZO``
   * - 1
     - ``[184:148]``
     - ``Gx``
   * - 1
     - ``[221:185]``
     - ``Gy``
   * - 1
     - ``[227:222]``
     - ``e``
   * - 1
     - ``[228]``
     - steep
   * - 1
     - ``[252:229]``
     - ``zmax >> 8``

Unlisted bits are zero.

Block command
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[0]``
     - kind: 0 block, 1 triangle end
   * - ``[13:1]``
     - bx
   * - ``[26:14]``
     - by
   * - ``[29:27]``
     - first column of the block inside the clipped box
   * - ``[32:30]``
     - last column
   * - ``[35:33]``
     - first row
   * - ``[38:36]``
     - last row

A triangle end carries zeros in the other fields.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock from the top's tree
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset tree, registered at the tile input
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - 1, 8, 8
     - scan
   * - ``desc_valid``, ``desc_beat``, ``desc_data[279:0]``
     - in
     - 1, 1, 280
     - descriptor beat, beat 0 then beat 1 in the next cycle
   * - ``desc_credit``
     - out
     - 1
     - one descriptor entry freed
   * - ``cmd_valid``, ``cmd_data[38:0]``
     - in
     - 1, 39
     - block command
   * - ``cmd_credit``
     - out
     - 1
     - one block queue entry freed
   * - ``out_valid``, ``out_ready``, ``out_data[159:0]``
     - out, in, out
     - 1, 1, 160
     - output stream, registered at the pins

Every tile input except ``out_ready`` is registered at the pin, and every
output comes from a register. ``out_ready`` goes straight to the output
register's load, because a ready seen a cycle late could not give both one
beat a cycle and a held beat without a skid buffer. The top wires
``blkN_ready`` to it directly. Dispatch drives the band repeaters directly, and the repeater stage
is the first register of each link, so a command reaches the tile's input
register two cycles after dispatch decides it. The top holds 8 descriptor
credits and 16 command credits for each tile. The tile returns a command credit when a command leaves its block queue,
and a descriptor credit when a triangle end leaves its origin stage.

Walker
------

The walker takes a record in the cycle it is offered and forms the edges in
three passes of six 25x13-bit multipliers: ``xk*yj``, then ``-xj*yk``, giving
``Ck``, then the start-window terms. It can load one triangle every 3 cycles,
and it holds the next triangle's descriptor while the current one walks.

Windows are 32x16 pixels, each made of four 16x8 regions. Region (i, j) of
window (wx, wy) covers the closed square from ``(4096*(2*wx+i), 2048*(2*wy+j))``
to 4096 units right and 2048 down, which holds every sample position and pixel
center of its two blocks. A region is rejected when some edge is negative at
its highest corner. For each edge the walker keeps ``floor(E/2048)`` at that
corner, 40 bits wide. Every window and region corner lies on the 2048-unit
grid, so these values and their steps (4A and 2B) are exact, and a region is
rejected only when it lies outside.

A window is a right stop when it lies wholly outside an edge with ``A <= 0``,
and a left stop when it lies wholly outside an edge with ``A >= 0``. Nothing
beyond a stop in that direction can meet the triangle. In each row of the box:

* the walk goes right from the start window s to the window before the first
  right stop or the box's last column;
* it then jumps to s-1 and goes left to the window after the first left stop
  or the box's first column;
* windows that are rejected but are not stops are crossed at one cycle each.

The next row starts below the left end of the visited span if that window is
not wholly outside an edge, else below the right end if that one is not. When
both are outside, it starts below the right end when the left end is not a
right stop and the right end is a left stop, and below the left end otherwise.
The first row starts at the window of the topmost vertex, clamped into the
box. The triangle ends after the box's last row, and the next triangle starts
in the same cycle.

Every accepted window in each row of the box is visited exactly once whatever
the start column, because the right walk covers everything up to the first
right stop and the left walk everything back to the first left stop. The start
choice affects only the cycle count. Each edge keeps registered values for
the four windows that can come next (the next in the walking direction, the
window left of the row start, and the windows below the two ends of the span),
so the step choice reads only sign bits.

.. list-table::
   :header-rows: 1

   * - Triangle
     - Windows visited
   * - the 8-block triangle (108.5, 66.75), (128.5, 66.75), (108.5, 86.75)
     - 3
   * - random 8-block right triangles
     - 3.23 on average
   * - (2, 2), (638, 2), (320, 20)
     - 33, of which 7 crossed

These counts come from the walker's unit simulation, which is not part of the
repository. The testbench covers the same triangles at the ports.

Dispatch
--------

Block (bx, by) goes to tile ``(bx mod 4) + 4*(by mod 2)``, so a window holds
one block of each tile. Blocks of an accepted region that lie outside the
clipped box are dropped, and each other block becomes a command carrying its
first and last covered column and row of the clipped box. Before the first
block of a triangle, the descriptor goes to each tile whose blocks the box can
reach, and after the last block a triangle end goes to each of them. A window
whose tiles lack credits is sent in parts, tile by tile.

Tile
----

The tile keeps a block queue of 16 commands and a descriptor queue of 8
entries. The origin stage forms ``Gk`` and the depth range of the block,
applies the clipped-box rows and columns, and rejects each 4x4 quarter in which
some edge is negative at all four corners of the quarter's square. The lanes
then take one quarter per cycle at all four samples (``LANES`` = 64) or two
samples (``LANES`` = 32), skipping rejected quarters. When the block is done,
the output queue emits S beats if any sample is covered. A block with no
accepted quarter costs one origin cycle.

Throughput and latency
----------------------

At 4x MSAA a 64-lane tile finishes a fully covered block in 4 lane cycles and
emits 4 beats in 4 cycles, so 8 tiles give 2 blocks per cycle, and an edge
block with rejected quarters takes fewer lane cycles. With 32 lanes a fully
covered block takes 8 lane cycles and the rate halves, and skipped quarters
count for twice as much. The throughput run gives 1502 blocks per kcycle at 32
lanes. A 64-lane build is limited by the streams, which carry at most 2000
blocks per kcycle at 4x. The walker offers up to 8 blocks a cycle. The bench
prints ``FIGURE blocks_per_kcycle`` and ``FIGURE lanes`` in the throughput run
only.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - input stage
     - 1
   * - vertex queue bypass
     - 0
   * - setup
     - 13
   * - primitive buffer write, read and registered read data
     - 3
   * - walker take and load
     - 6
   * - first window
     - 1
   * - band repeater, tile input
     - 2
   * - tile: queue 1, origin 2, lanes 2 for each accepted quarter, coverage
       write and output 2
     - 7 to 13
   * - total, of 40 allowed
     - 33 to 39

At 4x with 32 lanes every accepted quarter takes two lane cycles, and the first
beat waits for the last of them, so the tile step is 5 cycles plus 2 for each
accepted quarter of the first block. The worst figure is 39 cycles, for a
first block with all four quarters accepted. The triangle (40, 40), (46, 41),
(41, 46) pixels in 4x conservative mode, alone on an idle block, gives 39: the
conservative bias accepts its fourth quarter, which covers no pixel. The
testbench's latency run measures 38, its worst triangle having three quarters
accepted in the second window. The figure holds when the first window walked
holds a covered block, and grows with every window walked before one that
does.

Clocks and resets
-----------------

``clk`` is the core clock. In function ``reg_clk`` runs from the core root
through a clock gate (``rast_clock_gate``), whose enable is a toggle
register, and the register root's functional input. It is defined as a
generated clock (edges 1, 2 and 5 of ``clk``) on the register root's output.
The toggle is reset only while both resets are asserted, through its own
synchronizer on ``clk``. ``scan_mode`` selects ``scan_clk`` at the core root
(``rast_clock_mux``), and the register root then takes the undivided core
clock from the leaf of the core tree that feeds the divider gate, so that both
trees branch from one point in both modes. Only the gate's delay (about 15 ps
at FF) then sets shift mode apart from function, and the shift-mode hold
repair covers it. ``scan_en`` opens every gate through its test enable.

Each reset is asserted asynchronously and released through a two-flop
synchronizer (``rast_reset_sync``), which ``scan_mode`` bypasses through a
fixed inverter and AO22 cell that synthesis cannot merge into the logic
behind it. Every other
register has a synchronous reset. That output falls between clock edges, so it
only forces ports low and clears the stream synchronizers. The registers of the
core, the register block and the divider take their reset from a clocked copy
in the same wrapper: a second chain whose first stage is cleared by the reset
and whose last stage has no clear, so that the copy falls on one clock edge for
every register and releases on the same edge as the synchronizer. Taken from
the unclocked output, a fall close to a ``reg_clk`` edge could reach some
configuration registers before it and others after it, and the core could load
a configuration that was never written. The synchronized core reset is
stretched to at least 8 cycles and reaches the top's logic and the tiles
through the same two register stages, so the top and every tile leave reset in
the same cycle. Every clock gate's enable includes its domain's reset.

Floorplan
---------

The full derivations, with the figures of each run, are in the layout flow
note (sections Tile floorplan, Top floorplan and Power grid). The main sizes:

* Tile outline: 3:2, with its core holding the synthesized cells at 58% after
  the scan swap (each flop grows by its scan twin's extra area, 0.073 um2 for
  SDFHx1). Release 1.0's netlist of 38,974 cells gave 142.992 x 95.310 um.
  Release 1.1's tile of 36,629 cells and 10,601 flops (6,392.9 um2 and
  772.8 um2 for the swap) gives 138.672 x 92.610 um at 58.03%. The floorplan
  check reports the utilization of each netlist in it. The width is a
  multiple of 0.432 um so that tile pins stay on the top's tracks in every
  placement.
* Tile pins: ``desc_*``, ``cmd_*``, ``clk``, ``rst_n`` and scan on the band
  edge, ``out_*`` on the die edge. The south row is mirrored, so every tile
  turns its band edge to the band.
* Stream ports: each ``blkN_*`` port has its own buffer, or its own tie cell
  for the four zero bits of the beat, which the top ties itself, in a strip of
  five rows between the tile row and the die edge.
* Top: tiles 2.7 um inside the north and south edges with 4.32 um channels,
  so the die is ``2 x 2.592 + 4 x tile width + 3 x 4.32`` wide and
  ``2 x 2.7 + 2 x tile height + band`` tall: 572.832 x 272.700 um in release
  1.1 (590.112 x 278.100 um in 1.0).
* Rows: through the band, through the edge strips and up every channel
  between tiles, so that they leave no gap in y. The channel rows carry a
  soft blockage, which keeps the placer's logic out and lets repairs in.
* Band: its height comes from the horizontal tracks at the cut past an
  upright SRAM, filled to at most 56%. The cut past ``u_pb_ram0`` carries
  1,310 nets (the record into the shared channel, the west half of the
  descriptor, the commands of four tiles and scan), which gives 82.08 um.
  Global route confirmed it: 70.2 um gave 79 tracks of overflow, 78.84 um
  gave 8 and 82.08 um gave 1 (top runs, record ``top_placed_timing``).
* SRAMs stand upright in the band, ``u_vq_ram`` in the west with its pins
  east, and ``u_pb_ram0`` and ``u_pb_ram1`` facing each other across one
  channel. Setup sits in a 110 um gap between the vertex queue and the
  buffers, which its area at placement density needs. Each SRAM keeps a soft
  strip along its pin edge for about five hold buffers an input.

Power grid and IR
-----------------

The requirement is 3% per rail at 1.25 times full-load power. The drops of the
two levels add and scale with power, so at full load, where the sign-off
command judges each level, we allow 0.8% from the tile's pins to its cells and
1.6% from the bumps to the tile pins and the band's cells, which come to 1.0%
and 2.0% at 1.25 times full load. The grid is M1 and M2
rails, M5 and M6 straps in both levels, M7 straps over the whole die landing
on the tiles' M6 pins, an M8 mesh and wide M9 under the bumps, which stand on
a 40 um grid, VDD and VSS alternating. Hand estimates at the busy tile's
current density (3.6 uA/um2) give 0.41% in the tile and 0.9% (tile pins) to
1.3% (band cells) at the top. The placed tile's grid analysis gave 0.52%.
These figures rest on the placed design only.

Clock tree budget
-----------------

Figures at SS. The core clock may take at most 595 ps from ``clk`` to any flop:
260 ps of top trunk from the west pin to the band's middle and out to the
eight tile clock pins, 290 ps from a tile's pin to its flops through the root
gate and one leaf gate, and 45 ps kept. The top's own flops are delayed to the
tiles' arrival. The register clock may take 714 ps: the same trunk to the
divider gate near ``u_regs``, then a local tree delayed to arrive with the
core flops, so that skew over both clocks stays within 100 ps and the
crossings need no hold padding. The tile has two gating levels and no more.
The SRAMs' clock pins hang on leaves of the core clock's ungated tree, so that
they arrive with the flops that feed and read them, and the 100 ps skew limit
covers them as it covers the flops. From release 1.1 a tile's leaf gate takes
up to 20 registers (555 gates on 10,601 flops, against 1,788 in 1.0), and
the buffer behind each is sized by its load.

As built (flat clock check of sign-off run S5, SS with 5% derates): the
top's tree reaches the tile pins at 247 to 282 ps, the tiles' own trees take
263 to 283 ps from there, and the latest flop, in a tile, is clocked at
565.7 ps against the 595 ps limit. The top's flops arrive at 483 to 526 ps,
the register flops at 502 to 511 ps and the SRAM clock pins at 519 to 521 ps,
and the skew over all 94,492 flops and the SRAM pins is 82.3 ps. The trunk
would reach the tile pins at about 300 ps if they hung on leaves of their own,
and the tree would then delay the top's flops to meet the tiles' flops, so
each tile's pin sits on the net that fed its leaf buffer (record
``closure``). In release 1.1 (flat clock check on the exports of sign-off
runs S8 and S9), the latest flop, one of the top's, is clocked at 531.4 ps,
the register flops at up to 506.2 ps, and the skew over all flops and the
SRAM pins is 62.9 ps.

Scan
----

Every flop except the reset synchronizers is swapped for its scan twin after
the floorplan and stitched by location after a first global placement, into
eight chains of equal length a tile. Once the clock tree stands, each chain
is stitched again with the same flops, so that neighbours share a clock leaf
and their hop needs no hold buffer. The top's chain k runs through its own
segment and then chain k of tiles 0, 1, 2, 3, 7, 6, 5 and 4, with a lockup
latch in front of each tile and a gate that holds the tile's scan input low
while ``scan_en`` is low, as the RTL ties it. ``scan_en`` reaches every scan
enable, those gates and every clock gate's test enable through a buffer tree.

Power targets
-------------

Full load is a dense stream of small triangles at 4x MSAA, one every 4
cycles, each reaching all eight tiles with one block of at most two accepted
quarters a tile, so that every tile is at least 95% busy. It is the
highest-power such stream that we measured (testbench notes, Runs), and the
throughput run keeps triangles of eight blocks or more. Quarter load is
two-block triangles at the same rate whose blocks land on tiles 0 and 1 only. Idle is the clock running with no triangles. A tile is
busy in a cycle in which it owes a beat, and each of these testbench runs
prints every tile's busy fraction and its output valid fraction. Idle and
quarter-load standard-cell power must stay within 15% and 45% of full load,
at SS. RVT is the default threshold, LVT is allowed where timing needs it, and
SLVT is kept under 28% of cells.

RTL freeze
----------

The RTL is frozen at commit ``185bee6``, the last change that a layout run
called for (the register clock root's scan input, from the shift-mode hold
report of run V6, reviewed as C1 to C3). Coverage at both levels is 100% of
lines and branches at that commit. A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, named in its commit.

Changes after the freeze, each from a report of sign-off run S3 of the top, or
from a review finding of the first full pass or of release 1.1:

.. list-table::
   :header-rows: 1

   * - Change
     - Report
   * - the reset synchronizer's scan bypass is built from fixed cells
     - crossings: synthesis had merged the register reset's bypass into the
       logic behind it, and the search saw ``reg_rst_n`` reach 128 register
       inputs unsynchronized
   * - the top ties the four zero bits of every beat itself
     - constrained: the 32 ports came from tile pins without a timing arc
   * - the tiles' scan inputs and ``scan_out`` are tied in the RTL
     - equiv and rtl: the tiles' scan inputs differed between the netlists at
       64 macro pins; the stitched chains now hold them low outside shift
   * - the ID register's lane count comes from the tile's lane parameter
       (``rtl/rast_tile_config.vh``)
     - review: the count stood twice, and the bench caught a mismatch in one
       direction only; both levels synthesize to byte-equal netlists
   * - every register of the top takes its reset from a clocked copy of its
       domain's reset, the core sees the reset configuration from the edge on
       which that copy falls, and ``reg_phase`` is forced low while both
       resets are asserted
     - reading of the reset tree after release 1.1: the register reset's unclocked fall reached
       the configuration registers' data and enable logic, and a test that
       takes CONTROL's reset one ``reg_clk`` edge late
       (``tb/reg_reset_arrival_tb.sv``) fails without the change
