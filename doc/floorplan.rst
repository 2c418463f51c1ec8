.. ===========================================================================
.. floorplan.rst : floorplan, power grid, scan and budgets
.. ===========================================================================

================================
Baalbek-TRF floorplan
================================

1 Tile
======

1.1 Core
--------

``trf_tile`` is hardened once and placed sixteen times, eight tiles a
column on each side of the spine. Its core is 1.5 times as tall as it is
wide and holds standard cells at 72% utilization. The core is sized from
the synthesized netlist at every run, so it follows the RTL: the area of
all cells, with each flop counted as its scan twin (``SDFH``), is divided
by 0.72 and shaped at 1.5:1. The width is rounded up to whole sites
(0.054 um) and the height to pairs of rows (0.54 um), so that both supply
rails close the core. A margin of 1.08 um (four rows) lies between core
and die on every side.

The figures of the first placement of the RTL (run ``tile_rtl_place``) are
below.

.. table:: Tile size at two lanes

   ================================  ==================
   Figure                            Value
   ================================  ==================
   Cell area, scan flops counted     3,158 um2
   Core                              54.108 x 81.540 um
   Die                               56.268 x 83.700 um
   Utilization at the floorplan      71.6%
   Utilization after placement       74.0%
   Rows                              302
   ================================  ==================

1.2 Pins
--------

Every signal pin lies on the east edge, which faces the spine in the west
column (the east column is mirrored), on M4 or M6. Pins form one band per
interface, north to south in the order below, each band in a share of the
edge that follows its pin count. The clock enters between the inputs and
the results, near the middle of the edge.

.. table:: Pin bands, north to south

   ===========  ==========================================  =====
   Band         Ports                                       Pins
   ===========  ==========================================  =====
   Broadcast    ``bc_valid``, ``bc_beat``, ``bc_obj0..3``   104
   Config       ``cfg_we``, ``cfg_addr``, ``cfg_wdata``     39
   Control      ``clk``, ``rst_n``, ``tile_id``             6
   Results      ``ret_*``                                   29
   Scan         ``scan_en``, ``scan_in``, ``scan_out``      7
   ===========  ==========================================  =====

1.3 Routing and power grid
--------------------------

Signals are routed on M1 to M6, and nothing of the tile lies above M6.
The grid has rails on M1 and M2 along every row, vertical straps on M5
and horizontal straps on M6. The M6 straps are the supply pins
(``VDD``, ``VSS``) that the top meets from above.

.. table:: Tile power grid

   =====  ============  ==========  ==========  ===========
   Layer  Direction     Width (um)  Pitch (um)  Offset (um)
   =====  ============  ==========  ==========  ===========
   M1     horizontal    0.018       row         rail
   M2     horizontal    0.018       row         rail
   M5     vertical      0.120       10.8        2.7
   M6     horizontal    0.288       5.4         1.35
   =====  ============  ==========  ==========  ===========

Taps (``TAPCELL_ASAP7_75t_L``) stand at both ends of every row and at most
25 um apart in it.

1.4 Scan
--------

Synthesis maps every flop to a ``DFFHQN``, since the flops without a scan
twin are barred. After the floorplan each one is replaced by the ``SDFH``
of its drive strength, with ``SE`` on ``scan_en``. After a first global
placement the flops are cut into three chains by place: the core is split
into three bands across its height, with equal flop counts, and each band
is walked in rows that turn at the ends. Chain *c* runs from
``scan_in[c]`` to ``scan_out[c]``. ``scan_en`` reaches every ``SE`` pin
and every clock gate's test enable through buffers alone.

2 Tile port budgets
===================

Each port of the tile is registered inside it and meets a spine register
of the top on the other side. A budget is counted from the mean clock
arrival at the tile's registers. Of the 709 ps period, 21 ps go to setup
uncertainty, which leaves 688 ps for each path from a spine register to a
tile register and back.

The top's part of an input path is the spine register's clock-to-output,
about 70 ps at SS, and the wire to the tile's pin. A spine stage serves two
tile rows, so its farthest pin lies about one tile height (84 um with the
channel) along the spine and half the spine's width (23 um) across it,
about 115 um in all, or about 140 ps of buffered wire at SS. With 5% of
derate and 25 ps of skew between the spine tap and the tile's mean arrival,
the top needs about 245 ps. The tile's part is the port buffer, at most the
core's width of wire to the port register, and that register's setup,
about 110 ps in all. Output paths are the same in reverse, with the tile
register's clock-to-output on the tile's side and the spine register's
setup on the top's. A budget of 425 ps on the top's side gives the top
180 ps of margin and the tile 153 ps.

.. table:: Tile port budgets in ``func``

   ====================================  =========  =========  =========
   Ports                                 Kind       Max (ps)   Min (ps)
   ====================================  =========  =========  =========
   ``rst_n``, ``tile_id``, ``bc_*``,     input      425        0
   ``cfg_*``
   ``ret_*``                             output     425        0
   ``scan_en``, ``scan_in``              input      284        0
   ``scan_out``                          output     284        0
   ====================================  =========  =========  =========

The minimum of 0 asks the top only that a spine register change no earlier
than the tile's mean clock edge, and leaves the hold margin of the port
registers to the tile. In ``shift`` every port has 40% of the 5 ns period
(2,000 ps). Each input is driven by ``BUFx4_ASAP7_75t_L`` and each output
drives 10 fF, as at the top's ports.
