Rhea-RAST interface
===================

Rhea-RAST takes one triangle per beat on its west edge and returns the covered
8x8 blocks of every triangle, one sample plane per beat, on eight output
streams. Each stream belongs to one tile and leaves the die edge that the tile
faces. This note gives everything that can be seen at the ports and registers,
so that a testbench can be written from it alone.

Ports
-----

All ports except the resets and the scan clock are sampled on or launched from
the rising edge of ``clk``. ``s_axil_*`` are on ``reg_clk``, which is ``clk``
divided by two inside the block (see Clocks).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.06 GHz (943 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register reset, active low, asserted asynchronously
   * - ``tri_valid``
     - in
     - 1
     - ``clk``
     - Triangle beat valid
   * - ``tri_ready``
     - out
     - 1
     - ``clk``
     - Triangle beat accepted when high with ``tri_valid``
   * - ``tri_data``
     - in
     - 256
     - ``clk``
     - Triangle, see Triangle beat
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``, ``s_axil_awprot[2:0]``
     - in/out
     -
     - ``reg_clk``
     - AXI4-Lite write address (``awprot`` is ignored)
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in/out
     -
     - ``reg_clk``
     - AXI4-Lite write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out/in
     -
     - ``reg_clk``
     - AXI4-Lite write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[11:0]``, ``s_axil_arprot[2:0]``
     - in/out
     -
     - ``reg_clk``
     - AXI4-Lite read address (``arprot`` is ignored)
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out/in
     -
     - ``reg_clk``
     - AXI4-Lite read data
   * - ``reg_phase``
     - out
     - 1
     - ``clk``
     - High in the ``clk`` cycle that ends on a ``reg_clk`` rising edge
   * - ``blkN_valid``, N = 0 to 7
     - out
     - 1
     - ``clk``
     - Beat valid on stream N
   * - ``blkN_ready``
     - in
     - 1
     - ``clk``
     - Beat taken when high with ``blkN_valid``
   * - ``blkN_data``
     - out
     - 160
     - ``clk``
     - Beat, see Output beat
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - Selects ``scan_clk`` as the core clock and the undivided core clock as ``reg_clk``, and bypasses the reset synchronizers; 0 in use
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Shift enable; 0 in use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - 8
     - ``scan_clk``
     - Scan chains

Every output is driven from a register, except that ``tri_ready``, ``blkN_valid``
and the AXI4-Lite ``*ready`` and ``*valid`` outputs are also forced low, without
a clock, while the reset of their domain is asserted, and ``reg_phase`` while
both resets are asserted (see Resets).

Triangle beat
-------------

Coordinates are unsigned 16.8 fixed point, so a unit is 1/256 pixel and the
screen is 65,536 pixels square. Pixel (px, py) covers x from ``256*px`` to
``256*px+255`` in these units, with y growing downward.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[23:0]``, ``[47:24]``, ``[79:48]``
     - vertex 0: x, y, depth z (32-bit unsigned)
   * - ``[103:80]``, ``[127:104]``, ``[159:128]``
     - vertex 1: x, y, z
   * - ``[183:160]``, ``[207:184]``, ``[239:208]``
     - vertex 2: x, y, z
   * - ``[255:240]``
     - tag, returned in every beat of the triangle

A beat is accepted in a cycle with ``tri_valid`` and ``tri_ready`` high. After
accepting a triangle the block holds ``tri_ready`` low for at least the next
three cycles, so at most one triangle is taken every 4 cycles. ``tri_ready`` is
also low while the vertex queue is full, while the core domain is in reset, and
while a configuration change waits for a free copy (see Configuration). The
master may hold ``tri_valid`` high and change nothing else until the beat is
taken. The master may also withdraw an offer that has not been taken.

Coverage
--------

Each triangle is rasterized with the configuration that was in force when it
was accepted. All arithmetic below is exact integer arithmetic.

Area and culling. With ``dxk = xk - x0`` and ``dyk = yk - y0``, the doubled area
is ``area2 = dx1*dy2 - dx2*dy1``. A triangle with ``area2 = 0`` is dropped. With
``CULL_NEG`` set a triangle with ``area2 < 0`` is dropped, and with ``CULL_POS``
set one with ``area2 > 0``. Let ``s = +1`` when ``area2 > 0`` and ``s = -1``
otherwise.

Edges. For k = 0, 1, 2 and j = (k + 1) mod 3, edge k runs from vertex k to
vertex j and has

* ``Ak = s*(yk - yj)``
* ``Bk = s*(xj - xk)``
* ``Ck = -Ak*xk - Bk*yk``
* ``Ek(X, Y) = Ak*X + Bk*Y + Ck``

so each ``Ek`` is positive inside the triangle whatever its winding, and
``Ek`` at the opposite vertex equals ``|area2|``.

Top-left rule. Edge k is a top-left edge when ``Ak > 0``, or ``Ak = 0`` and
``Bk > 0``. A point lies inside when, for every edge, ``Ek > 0``, or ``Ek = 0``
and the edge is top-left.

Sample positions. The MSAA mode gives the number of samples per pixel, S = 1, 2
or 4, and the samples are numbered 0 to S-1. Sample s of pixel (px, py) lies at
``X = 256*px + 16*ox[s]`` and ``Y = 256*py + 16*oy[s]``, where ``ox[s]`` and
``oy[s]`` are the 4-bit offsets of register SAMPLE_POS.

Conservative mode. With CONSERVATIVE set, every sample of a pixel is tested at
the pixel center ``(256*px + 128, 256*py + 128)``, and a sample is inside when
``Ek + 128*(|Ak| + |Bk|) >= 0`` for every edge. This is the test that the
closed pixel square meets the closed half-plane of each edge. The top-left rule
does not apply.

Bounding box. The pixel box is ``floor(min(x)/256)`` to ``floor(max(x)/256)``
in x and likewise in y, clipped to the scissor (columns SCISSOR_X.FIRST to
SCISSOR_X.LAST, rows SCISSOR_Y.FIRST to SCISSOR_Y.LAST, inclusive). A triangle
whose clipped box is empty is dropped.

A sample is covered when its pixel lies in the clipped box and its position
passes the test above. Pixels outside the clipped box are never covered, in
either mode.

Blocks and streams
------------------

Block (bx, by) holds pixels ``8*bx`` to ``8*bx+7`` and ``8*by`` to ``8*by+7``,
so bx and by run from 0 to 8191. It is sent on stream ``(bx mod 4) + 4*(by mod
2)``. A block with at least one covered sample gives exactly S beats on its
stream, for samples 0 to S-1 in that order and with no other beat between them.
A block with no covered sample gives no beat. ``blkN_valid`` stays high and
``blkN_data`` unchanged until the beat is taken, unless ``rst_n`` is asserted.

Order. On each stream, every beat of a triangle comes before every beat of a
later triangle. The order of blocks within one triangle is the walk order
described in the plan, and a consumer must not depend on it.

Output beat
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:0]``
     - coverage of the sample in this beat; bit ``8*v + u`` is pixel ``(8*bx + u, 8*by + v)``
   * - ``[76:64]``
     - bx
   * - ``[89:77]``
     - by
   * - ``[91:90]``
     - sample number
   * - ``[107:92]``
     - tag
   * - ``[131:108]``
     - depth minimum, 24 bits
   * - ``[155:132]``
     - depth maximum, 24 bits
   * - ``[159:156]``
     - zero

Depth range. Both values are depths divided by 256 and rounded down, and every
beat of a block carries the same pair. Let ``zmin`` and ``zmax`` be the least
and greatest vertex depth. For every covered sample of the block, its depth
``d`` on the triangle's plane, clamped to ``[zmin, zmax]``, satisfies
``min <= floor(d/256) <= max``, and both values lie in ``[floor(zmin/256),
floor(zmax/256)]``. The values are those of the computation in the plan, which
approximates the plane with one reciprocal per triangle and widens the range by
a bound on that approximation. A checker that does not repeat the computation
can test containment, the clamp, and that ``max - min`` is no larger than the
exact range of the plane over the block's corners, divided by 256, plus
``2^(e+1)/256 + 2`` for the error exponent e of the plan. That width test does
not apply to a steep triangle (plan, Arithmetic), whose blocks all carry
``floor(zmin/256)`` and ``floor(zmax/256)``. The directed cases give exact
values.

Registers
---------

The registers are 32 bits wide at 4-byte aligned addresses, and address bits
[1:0] are ignored. Reads of other addresses return 0 and writes to them or to
read-only registers are ignored.
Every response is OKAY. ``WSTRB`` selects the bytes written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5241_01xx
     - [7:0] number of coverage lanes per tile (``LANES``), [15:8] version 1, [31:16] 0x5241
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_0002
     - [1:0] MSAA (0: 1x, 1: 2x, 2: 4x, 3 acts as 4x), [2] CONSERVATIVE, [3] CULL_NEG, [4] CULL_POS; [31:5] read 0
   * - 0x008
     - SAMPLE_POS
     - RW
     - 0xEAA2_6E26
     - sample s in bits [8s+7:8s]: ``ox[s]`` in [8s+3:8s], ``oy[s]`` in [8s+7:8s+4], in 1/16 pixel
   * - 0x00C
     - SCISSOR_X
     - RW
     - 0xFFFF_0000
     - [15:0] FIRST column, [31:16] LAST column
   * - 0x010
     - SCISSOR_Y
     - RW
     - 0xFFFF_0000
     - [15:0] FIRST row, [31:16] LAST row
   * - 0x014
     - STATUS
     - RO
     - 0x0000_0004 in core reset
     - [0] BUSY, [1] CONFIG_PENDING, [2] CORE_RESET; [31:3] read 0

The default sample positions are (6, 2), (14, 6), (2, 10) and (10, 14) in 1/16
pixel. At 1x and 2x the first one or two are used, so software programs
SAMPLE_POS together with the mode.

STATUS.BUSY is high while a triangle is in the input stage, vertex queue,
setup, primitive buffer, walker or dispatch, or while a tile holds a block
command or descriptor that it has not yet taken through its origin stage. Beats
already formed may still wait in a tile's output queue when BUSY is low.
BUSY is registered, so it falls one cycle after the last unit empties.
Setup works in twelve steps of one cycle. It drops a triangle in its third
step when the area is zero or the triangle is culled, and in its fifth when
the clipped box is empty, and from then on the triangle no longer counts for
BUSY.
CONFIG_PENDING is high while a configuration change waits for a free copy.
CORE_RESET is high while the core domain is in reset.

AXI4-Lite behaviour. Both readies are high while no write is open. The write
address and write data are each taken when valid, and the write acts on the
edge that takes the later of the two. No further write is taken before the
``reg_clk`` edge after the one that accepts its response. One read is
outstanding at a time. A read and a write are independent and may be taken in
the same cycle. When they name the same register, the read returns the value
from before the write. The response to a write of CONTROL, SAMPLE_POS, SCISSOR_X or SCISSOR_Y is given
only once the new configuration is in force for later triangles (see
Configuration), so ``s_axil_bvalid`` is held while the change waits for a free
copy, which lasts as long as the work queued ahead of it.

Configuration
-------------

CONTROL, SAMPLE_POS, SCISSOR_X and SCISSOR_Y form the configuration. A triangle
uses the configuration in force in the cycle it is accepted, for its whole
life. The core keeps two copies, so two configurations can be in use at once.
A change that needs a third copy waits, with CONFIG_PENDING high, until every
triangle of the older copy has passed setup. A change needs a third copy
whenever the older copy still has triangles before setup, even if no triangle
uses the copy in force.

While a change waits, and from the first cycle in which the core sees it until
it is in force, ``tri_ready`` is low. The core sees a new register value within
four ``clk`` cycles after the ``reg_clk`` edge that takes the write, and it is in
force before ``s_axil_bvalid`` rises. So a triangle accepted before the write
is taken uses the old configuration, one accepted after ``s_axil_bvalid`` rises
uses the new one, and for one accepted in between the order is free. A write
that leaves the value unchanged is in force at once.

Clocks
------

``reg_clk`` is ``clk`` gated every other cycle, so every ``reg_clk`` rising edge
is a ``clk`` rising edge and ``reg_clk`` runs at 530 MHz with a high phase of
one half ``clk`` period. ``reg_phase`` is high in the ``clk`` cycle that ends
on a ``reg_clk`` rising edge, except for the edge that ``reg_clk`` can still
pass after both resets are asserted (Resets). A master on ``clk`` samples the
AXI4-Lite outputs and launches its inputs on those edges. ``reg_clk`` keeps
running through either reset alone and stops only while both resets are
asserted.

Resets
------

Both resets are asserted asynchronously and released through two-flop
synchronizers. While ``rst_n`` is low, ``tri_ready`` and every ``blkN_valid``
are low. While ``reg_rst_n`` is low, every AXI4-Lite ready and valid output is
low. These outputs fall in the same cycle as the reset, even while ``reg_clk``
is stopped.

Core reset alone. Every triangle in flight and every beat not yet taken is
dropped. The registers keep their values, AXI4-Lite accesses continue, and a
held configuration write completes because the core loads the register values
while in reset. ``tri_ready`` first rises no earlier than the 12th ``clk``
rising edge after ``rst_n`` rises and, with the vertex queue empty, no later
than the 20th. A triangle offered in the first cycle after the reset ends is
taken when ``tri_ready`` rises, and is processed with the registers' values.
``blkN_valid`` stays low until a triangle gives a beat.

Register reset alone. The registers return to their reset values. An
AXI4-Lite access whose response has not been given when ``reg_rst_n`` falls
gets no response, so the master must be reset with the registers. Triangles
already accepted finish with the configuration they sampled. The reset values
act on later triangles as a write of them would: if both copies are in use,
``tri_ready`` is low until one is free. The core sees every reset value at
once, from the first ``reg_clk`` rising edge after ``reg_rst_n`` falls (the
second when the fall meets that edge's setup window), and never a mix of reset
and programmed values. After ``reg_rst_n`` rises, the ready outputs rise on the
third ``reg_clk`` rising edge (the fourth when the release falls in the
synchronizer's setup window). An access offered in the first ``reg_clk`` cycle
after the reset ends is taken when the ready rises and behaves as any other.

Both resets. Both behaviours apply, ``reg_phase`` is low, and ``reg_clk``
stops while both resets are asserted. It still rises once, on the first or
second ``clk`` edge after the assertion, or at most twice, up to the third,
when the assertion meets a ``clk`` edge's setup window, with ``reg_phase`` and
every AXI4-Lite output already low. After either is released, the divider's
synchronizer releases on the second ``clk`` edge, ``reg_phase`` first rises on
the third, and ``reg_clk`` next rises with the fourth ``clk`` rising edge. When
a reset is released before the edge that ``reg_clk`` still passes, that edge
is the first ``reg_clk`` edge after the release, although ``reg_phase`` does
not show it, and it counts among the edges of Register reset alone. The
AXI4-Lite outputs are low throughout, so no handshake can complete on the
first ``reg_clk`` edge after the release.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` and ``reg_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk`` at both roots (the register root through the core root), every clock gate open

``scan_mode`` changes only while both resets are asserted. In shift mode,
``scan_in[k]`` enters chain k, which runs through the top's
segment k and then chain k of tiles 0, 1, 2, 3, 7, 6, 5 and 4, and leaves on
``scan_out[k]``. Each chain inverts an odd or even number of times, as the
chain tables of the netlist give. In function mode ``scan_out`` carries no
meaning. Scan ports are tied off in the RTL and
connected when the scan flops are inserted.
