Cells and power of release 1.0
==============================

Release 1.0 holds 476,232 routed standard cells in the block against the
specification's plan of about 234,000, and the tiles' clock networks draw
close to half of a busy tile's power. We counted where the cells come from on
the layouts of the release's flow, rebuilt from a clean build folder at commit
``e1adce4`` (the release commit ``7f9f34e`` plus documents), which give the
release's counts exactly: 48,800 cells in the tile, 85,840 at the top, and
85,840 - 8 + 8 x 48,800 = 476,232 in the block. ``make cell-account``
(``scripts/cell_account.py``) reads the synthesized netlists and the DEF of
every layout stage and prints the tables below. Its counts of each stage must
add up to the DEF's component count, and a cut or missing line, a missing file
or section ends it with ``FAIL`` and exit 1 (seen on a ``4_cts.def`` with one
line cut short).

By unit, as synthesized
-----------------------

Flops keep their RTL names. Logic cells are anonymous, so each one goes to the
unit of the first registers that its output reaches.

.. table:: Tile, synthesized (38,974 cells)

   =============  ======  =========  ===========  ========
   Unit           Cells   Registers  Clock gates  Area um2
   =============  ======  =========  ===========  ========
   u_origin       14,717      2,043          330   2,306.2
   u_lanes        11,110      2,233          373   1,767.6
   u_output        6,516      1,211          218   1,010.2
   u_desc_queue    5,204      4,158          698   1,413.8
   u_block_queue     868        638          115     224.5
   other             559        318           54     118.6
   =============  ======  =========  ===========  ========

.. table:: Top, synthesized (48,610 cells, tiles and SRAMs counted once each)

   ==============================  ======  =========  ===========
   Unit                            Cells   Registers  Clock gates
   ==============================  ======  =========  ===========
   u_setup                         19,640      2,920          492
   u_walker                        19,540      3,381          578
   u_repeater0 to u_repeater3       2,656      1,468          244
   u_vq_ram, u_pb_ram0, u_pb_ram1   1,534        695          116
   logic feeding tile pins          1,460          0            0
   u_dispatch, u_config, u_regs     2,767        802           54
   other                            1,013        418           52
   ==============================  ======  =========  ===========

By layout stage
---------------

Each column is what stands in that stage's database.

.. table:: Tile, cells by kind and stage

   ====================  ===========  =======  ======  =======  =======  ======
   Kind                  synthesized  3_place  4_cts   5_route  5_shift  6_eco
   ====================  ===========  =======  ======  =======  =======  ======
   logic and flops            37,184   37,030  36,685   36,640   36,640  36,640
   clock gates                 1,788    1,788   1,788    1,788    1,788   1,788
   clock buffers                   0        0   2,298    2,298    2,298   2,298
   scan-enable tree                0      646     645      645      645     645
   timing repair                   0    1,878   3,038    3,103    3,103   3,103
   hold buffers                    0        0   1,971    2,569    3,264   3,936
   ports, ties and slew            2       62     391      390      390     390
   total                      38,974   41,404  46,816   47,433   48,128  48,800
   ====================  ===========  =======  ======  =======  =======  ======

.. table:: Top, cells by kind and stage

   =======================  ===========  =======  ======  =======  =======  ======
   Kind                     synthesized  3_place  4_cts   5_route  5_shift  6_eco
   =======================  ===========  =======  ======  =======  =======  ======
   logic, flops, macros          47,072   46,945  46,700   46,700   46,700  46,700
   clock gates                    1,536    1,536   1,536    1,536    1,536   1,536
   clock buffers                      0        0   2,100    2,100    2,100   2,100
   scan additions                     0      674     674      674      674     674
   stream buffers and ties            2    1,512   1,512    1,512    1,512   1,512
   timing repair                      0    8,333   7,543    7,355    7,355   7,355
   slew and load buffers              0      241     759   16,715   16,715  17,595
   hold buffers                       0        0   5,959    7,518    8,010   8,036
   port buffers                       0        0     332      332      332     332
   total                         48,610   59,241  67,115   84,442   84,934  85,840
   =======================  ===========  =======  ======  =======  =======  ======

The tile gains 25% in layout and the top 77%. Three additions stand out: the
top's slew buffers at the route stage, the clock gates and their buffers, and
the hold buffers of both levels.

Slew buffers at the top's route stage
-------------------------------------

Of the 16,508 ``load_slew`` buffers in the top, 15,920 come at the route stage,
from ``repair_design`` on global-route parasitics. The route log (excerpt in
``tools/``) counts one slew violation and 662 long wires before the repair,
against 16,628 nets that it gives sharper edges, and then 16,578 buffers
inserted on 15,761 nets.

These are the router's noise cures, which give sharper edges to nets in a
level that holds hardened blocks. No sign-off check asks for them: the
command's electrical check reads Liberty's and the SDC's slew, capacitance and
fanout limits, and only one net broke one. The nets are not the long band
nets that placement could have misjudged:

.. table:: Top, ``load_slew`` buffers by net class (routed length at 6_final; ratio to the HPWL at 3_place)

   ====================  =====  =======  ===========  ============  =====
   Class                 Nets   Buffers  Median HPWL  Routed        Ratio
   ====================  =====  =======  ===========  ============  =====
   band descriptor       1,468    3,976  121.7 um     249,561 um     1.07
   block commands          168      327  82.1 um      14,545 um      1.04
   scan                    174      422  20.1 um      31,622 um      2.68
   configuration copies    130      163  11.1 um      4,441 um       1.22
   clock and reset          18       54  84.9 um      3,083 um       1.61
   stream                    2        2  99.3 um      208 um         1.05
   others                9,324   11,564  4.9 um       237,050 um     1.31
   ====================  =====  =======  ===========  ============  =====

Most sit on short nets inside ``u_setup`` (5,579 buffers) and ``u_walker``
(4,634), 10,518 of them driving a single pin, mostly the input of a full adder
behind a flop. The band descriptor's nets route within 7% of their
half-perimeter, so there are no detours to remove, and the scan class's
ratio comes from ``scan_en``, one net of 11,270 pins with its own tree. We
repeated the stage's global route and ``repair_design`` on the release's
``4_cts`` database in a session of its own. With the noise cures left out,
``repair_design`` added 6 buffers instead of 16,578, and the worst setup slack
on global routes was -91.62 ps against -91.67 ps before the repair.

Clock gates and clock buffers
-----------------------------

Synthesis split every enable into groups of five or six registers, the load
that one ``ICGx1`` drives: 1,788 gates on the tile's 10,601 flops (5.9 a
gate) and 1,536 on the top's 9,684. The tree builder starts the tree behind
each gate with its root buffer, a ``BUFx12f``, so 1,773 of the tile's leaf
gates drive one ``BUFx12f`` each, which drives about six flops. Every leaf
gate's clock pin switches in every cycle, with the tree that feeds the 1,788
pins.

Hold buffers
------------

A buffer is followed to its driver and its loads, and the stage that added it
gives the mode: the clock tree, route and ECO stages repair the functional
mode at SS and FF together, and the shift stage the shift mode at FF.

.. table:: Tile, hold buffers by path class and stage

   =======================  =====  =======  =======  =====  =====
   Class                    4_cts  5_route  5_shift  6_eco  Total
   =======================  =====  =======  =======  =====  =====
   scan hop (a flop's SI)     755      396      615    442  2,208
   tile input pins          1,154      126       20    132  1,432
   between different gates     42       62       59     92    255
   other                       18       16        1      6     41
   =======================  =====  =======  =======  =====  =====

.. table:: Top, hold buffers by path class and stage

   ========================  =====  =======  =======  =====  =====
   Class                     4_cts  5_route  5_shift  6_eco  Total
   ========================  =====  =======  =======  =====  =====
   SRAM inputs               2,882       10        2      0  2,894
   scan hop                  1,150    1,073      306     22  2,551
   input ports               1,315      207       12      0  1,534
   between gates or ungated    551      274      172      4  1,001
   tile pins and other          56        0        0      0     56
   ========================  =====  =======  =======  =====  =====

The scan hops were stitched by location before the tree existed, so
neighbours on a chain hang on different leaves of it. In the tile, 1,593 of
the 2,208 were added in the functional stages, where the SI pins are still
timed. The tile's input pins carry 4.5 buffers each, because the tile's
constraints let every input change at the clock's mean arrival, while the top
drives each of these pins from a band repeater register. At the top's
``6_final`` with the release's tile views, the hold slack at the tile pins was
+34.6 ps or more on ``desc_data``, +28.5 ps on ``cmd_data`` and +26.7 ps on
``cmd_valid``. The SRAM inputs need about 50 ps at every corner, as the
specification's risk list foresees.

Queue depths
------------

A monitor of the queues' state, compiled beside the locked testbench, counted
the occupancy in all twelve bench runs on the RTL of 1.0. The tiles hold at
most 3 descriptors and 1 block command under full load, but in the throughput
run tiles 3 and 7 hold 7 or more descriptors in about two thirds of the cycles.
Shallower queues, each run with the locked bench, lower the throughput figure
below 1.0's 1,502 blocks per kcycle, so 1.1 keeps both depths:

.. table:: Throughput run with shallower tile queues (bench, RTL)

   =======================  =================  ==============
   Descriptor, block queue  blocks per kcycle  latency cycles
   =======================  =================  ==============
   8, 16 (1.0)                          1,502              38
   7, 16                                1,499              38
   6, 16                                1,493              38
   4, 16                                1,460              38
   8, 12                                1,499              38
   8, 8                                 1,487              38
   =======================  =================  ==============

Every variant passed the bench's checks. Dispatch waits for the credits of
every tile that a triangle reaches, so the two busiest tiles stall the walker
for all eight.

Power on the same layouts
-------------------------

``make power-ratios`` on these layouts' own netlists and SPEF files (the flow's
``6_final.v`` and ``6_final.spef``, not the sign-off command's exports) gave
162.904 mW of standard-cell power at full load (top 36.672 mW, eight tiles
126.232 mW), idle 8.67% and quarter load 39.30%. The release's figure of
record, 161.40 mW, was read on the sign-off command's exports, so changes for
1.1 are compared on the flow's files at both ends.
