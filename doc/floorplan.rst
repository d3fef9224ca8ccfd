=======================================
Covey-DBF Floorplan, Clocks and Power
=======================================

1 Floorplan
===========

The block is a rectangle about 1,700 um wide and 2,400 um tall. A band across
the north edge holds the cascade buffer, the AXI4-Lite slave, the registers,
the sequencer and the final sum. A spine along the east edge, below the band,
holds the clock root, the tile clock gates, the reset synchronizers, the tile
sample registers and pair sums, and the beam-state access bus. The four tiles
are stacked north to south, tile 0 at the north, west of the spine and in the
same orientation.

The data flow sets this arrangement. Elements enter on the west edge beside
their tile, each tile's sum leaves its east edge into the spine, the pair sums
run north up the spine, and the cascade enters at the west end of the band and
crosses it to the final sum at the north-east corner, beside the beam outputs.

The regions are listed in the following table.

===============  ===================================  ===================  ===================================================
Region           Place                                Size (um)            Contents
===============  ===================================  ===================  ===================================================
North band       full width, north edge               1,700 x 193.2        cascade SRAM at the west end, capture and read
                                                                           logic below it, AXI slave, registers and
                                                                           sequencer in the middle, final sum, beam
                                                                           registers and the ``clk_beam`` leaf at the east end
East spine       east edge, below the band            110 x 2,206.8        clock root and tile gates at mid-height, reset
                                                                           synchronizers, tile sample registers, scales and
                                                                           pair sums beside the tiles, access bus
Tiles 0 to 3     west of the spine, north to south    1,560 x 529.2 each   20 um channels between them
===============  ===================================  ===================  ===================================================

The sizes below are derived from the planning estimates of 250,000 um2 of
cell area in each tile and 160,000 um2 at the top, because the first synthesis
figures are not yet known. They will be refined from the first synthesis.

2 Tile outline
==============

2.1 Width
---------

The two SRAMs of a tile lie side by side along its north edge, the 256x64 to
the west and the 256x32 to the east. Their sizes are taken from the kit's LEF
views and given in the following table.

====================================  ========  =========  ===========
Macro                                 Width     Height     Area (um2)
====================================  ========  =========  ===========
``RM_IHPSG13_1P_256x64_c2_bm_bist``   784.48    118.78     93,180.5
``RM_IHPSG13_2P_256x32_c2_bm_bist``   702.83    136.97     96,266.6
Pair                                  1,487.31             189,447.2
====================================  ========  =========  ===========

With a 10 um keep-out at each end and at least 20 um between the macros, the
row needs 1,527.31 um. The tile is made 1,560 um wide (3,250 sites of
0.48 um), which brings the die to the required aspect ratio (Section 3). The
extra 32.7 um widens the gap between the macros to 52.7 um.

2.2 Height
----------

Starting utilization is the area of the cells and the SRAMs over the area of
the outline. At 53 % the tile needs (250,000 + 189,447) / 0.53 = 829,146 um2,
which at 1,560 um wide is 531.5 um. The height is set to 140 rows of 3.78 um,
529.2 um, which gives 53.2 %.

The two SRAMs are placed against the north edge, so the pin edge of the
256x64 lies 118.78 um below it and that of the 256x32 136.97 um below it.
Below the 256x32 and its 10 um keep-out, 382.2 um of rows remain across the
full width, so the cells fill at most 42 % of the area left for logic.

2.3 Macro placement
-------------------

The placement of the macros in tile coordinates is given in the following
table. Both use orientation R0, so their pins face south into the logic.

====================================  ===========  ===========  ===========
Macro                                 x (um)       y (um)       Orientation
====================================  ===========  ===========  ===========
``RM_IHPSG13_1P_256x64_c2_bm_bist``   10.00        410.42       R0
``RM_IHPSG13_2P_256x32_c2_bm_bist``   847.17       392.23       R0
====================================  ===========  ===========  ===========

Elements enter the west edge, the weighted sum is placed at the west, the
delay line and the FIR lie under the 256x32, and the tile sum leaves the east
edge. Read data of each SRAM is registered along the macro's pin edge with no
logic in between.

3 Die
=====

The die is built up from the tiles. Its width and height are given in the
following two tables.

=========================================  ===========
Across, west to east                       Width (um)
=========================================  ===========
Margin for the element connections         10
Tile                                       1,560
Gap between the tiles and the spine        20
East spine                                 110
Total                                      1,700
=========================================  ===========

=========================================  ===========
Up, south to north                         Height (um)
=========================================  ===========
Margin                                     10
Four tiles, 4 x 529.2                      2,116.8
Three channels, 3 x 20                     60
Channel under the band                     20
North band                                 193.2
Total                                      2,400
=========================================  ===========

The aspect ratio is 2,400 / 1,700 = 1.41, taller than wide. The band takes
what remains of the height. It holds the 136.97 um tall cascade SRAM at the
north edge with a 10 um keep-out and 46 um of rows below it for the capture
logic, the 256x2 strobe and lap array and the read side.

The tiles are held at 53 %, and the band and the spine give way. The spine's
width is set by its routing (Section 4) and the band's height by its SRAM, so
the top's 160,000 um2 of cells fill 34 % of the band and spine (474,921 um2
after the cascade SRAM). Over the whole die, cells and SRAMs fill 49 %.

The vertical positions of the tiles are given in the following table, with
their lower-left corners at x = 10 um.

======  ==============  ==============
Tile    South edge      North edge
======  ==============  ==============
0       1,657.6         2,186.8
1       1,108.4         1,637.6
2       559.2           1,088.4
3       10.0            539.2
======  ==============  ==============

4 East spine
============

4.1 Net count
-------------

The tile abstracts block every routing layer over the tiles, so every
north-south top net runs in the spine and every east-west one in the band. The
north-south nets, counted from the ports of the interface, Sections 1 and 2,
are listed in the following table.

================  ======  ==========================================================
Group             Nets    Made up of
================  ======  ==========================================================
Tile sums         128     ``sum_i`` and ``sum_q`` of four tiles
Access command    47      ``acc_op``, ``acc_index``, ``acc_half``, ``acc_wdata``,
                          ``acc_wstrb``, shared by the tiles
Access return     32      ``acc_rdata``, the four tiles combined by OR
Selects           4       ``acc_sel``, one for each tile
Apply             4       ``apply``, one for each tile
Term              4       term_t, one for each tile
Clocks            7       four tile trunks, ``clk_sample`` and ``clk_cfg`` to the
                          band, ``clk_scan``
Resets            6       four tile resets, ``rst_n`` and the top's ``clk_sample``
                          domain reset to the band
Scan              16      ``scan_in`` and ``scan_out`` of the seven chains,
                          ``scan_en``, ``scan_mode``
Total             248
================  ======  ==========================================================

The sums are counted at 32 bits per tile. After the pair sums, at most
2 x 50 bits (T01 and T23) cross any one cut of the spine, so the count holds a
margin of its own.

4.2 Tracks
----------

The north-south nets use the vertical layers Metal2, Metal4 and TopMetal1. The
pitches are those of the kit's technology LEF. Each layer is derated for what
the spine itself uses: half of Metal2 for the pin access and local nets of the
spine's own cells, 30 % of Metal4 for the power grid's via stacks, and half of
TopMetal1 for the top's power straps. The usable tracks in a 110 um spine are
given in the following table.

==========  ==========  ==========  ===============  ===========  ==========
Layer       Direction   Pitch (um)  Tracks (110 um)  Adjustment   Usable
==========  ==========  ==========  ===============  ===========  ==========
Metal2      vertical    0.48        229              0.5          114
Metal4      vertical    0.48        229              0.3          160
TopMetal1   vertical    3.28        33               0.5          16
Total                               491                           290
==========  ==========  ==========  ===============  ===========  ==========

The 248 nets take 86 % of the 290 usable tracks, which leaves 42 spare. The
same derating gives 211 usable tracks at 80 um and 264 at 100 um, so 110 um is
the narrowest width, in steps of 10 um, that leaves more than a tenth of the
usable tracks spare. The east-west nets of the band (the cascade term and the
access and register buses) have Metal3 and Metal5 over its full 193.2 um,
about 900 tracks.

The final sum is placed at the north-east end of the band, so the cascade does
not run down the spine. The cascade read register CR lies at the SRAM's pin
edge at the west end, the transit register CT near the middle of the band, and
ZS at the east end, so that no hop is longer than about 900 um.

5 Channels
==========

The channels between the tiles and under the band are 20 um wide, below the
specification's limit of 40 um. They are plain: placement blockages keep cells
out of them, and no signal needs them because the spine and the band carry
every top net. The 20 um width keeps the top's rows and rails clear of the tile edges
with room for the spacing rules of every layer. The gap between the tiles and
the spine is also 20 um and carries only the short east-west wires from the
spine to the tile pins.

6 Pins
======

6.1 Top pins
------------

The top's pins are placed by edge as in the following table. Pins on the west
and east edges are on Metal3, and pins on the north edge on Metal2.

======  =====  ======================================  ==============================================
Edge    Pins   Ports                                   Place
======  =====  ======================================  ==============================================
West    256    ``elem_i``, ``elem_q``                  64 beside each tile, each at the height of the
                                                       tile's matching pin
West    35     ``clk_casc``, ``casc_*``                band, beside the cascade capture registers
North   115    ``axi_*``, ``clk_cfg``                  middle of the band, above the AXI slave
East    2      ``clk_sample``, ``rst_n``               mid-height, at the clock root (y = 1,098.4 um)
East    35     ``clk_beam``, ``beam_*``                north end, beside the beam registers
East    17     ``clk_scan``, ``scan_*``                south end of the spine
======  =====  ======================================  ==============================================

Each element pin faces its tile pin across the 10 um margin, so each element
input is a straight wire into the tile's input register.

6.2 Tile pins
-------------

The tile has 64 pins on its west edge (``elem_i``, ``elem_q``) and 118 on its
east edge, all on Metal3. The east pins lie below the macro row, where the
logic is. ``clk_tile`` and ``rst_n`` are placed at the tile's mid-height,
264.6 um above its south edge. Since every copy has the same orientation,
every pin is at the same offset on every tile.

7 Clocks
========

7.1 Clock tree
--------------

``clk_sample`` enters at mid-height on the east edge and passes its test
multiplexer to the root, in the spine at y = 1,098.4 um, the middle of the
channel between tiles 1 and 2. The four tile clock gates sit beside the root.
From them four trunks run up and down the spine to the tile clock pins. The
trunk lengths are given in the following table.

======  ==========================  ==================
Tile    Clock pin height (um)       Trunk length (um)
======  ==========================  ==================
0       1,922.2                     823.8
1       1,373.0                     274.6
2       823.8                       274.6
3       274.6                       823.8
======  ==========================  ==================

A clock pin at the tile's mid-height makes the longest trunk as short as it
can be. The trunks of tiles 1 and 2 are padded with delay to match the other
two, so that the four branches have equal insertion.

The ``clk_cfg`` divider register sits at the root. Its clock passes a gate and
its own test multiplexer and runs north to the AXI slave. The top's own
``clk_sample`` registers are balanced to the tile insertion that the tile's
timing views give. SRAM clock pins are clocked with their registers and
counted in the skew.

``clk_beam`` is taken from a leaf at the east end of the band that is balanced
with the beam registers, so that only the clock-to-output and the port buffer
count against the beam budget. ``clk_casc`` passes its own test multiplexer at
the west end of the band and clocks a small tree there, with the capture
registers beside the pins and the strobe and lap array beside the SRAM. Its
insertion is kept short because the cascade inputs are timed at the pin.

7.2 Budgets
-----------

Skew across ``clk_sample`` and all tile branches must stay within 0.6 ns, and
insertion from the ``clk_sample`` pin to any register or SRAM within 4.6 ns.
These are shared out at the slow corner as in the following table.

=======================================================  ==============  ===========
Segment                                                  Insertion (ns)  Skew (ns)
=======================================================  ==============  ===========
``clk_sample`` pin to the root, test multiplexer         0.4
Root to the tile gates, gates                            0.4
Trunk to the tile clock pin (823.8 um)                   1.0             0.15
Tile tree to the farthest register or SRAM (1,825 um)    2.4             0.30
Top registers balanced to the tile insertion                             0.15
Margin                                                   0.4
Total                                                    4.6             0.6
=======================================================  ==============  ===========

8 Resets
========

Each tile's reset synchronizer lies in the spine beside that tile's clock
gate, on the gated branch. Its output reaches the tile's ``rst_n`` pin and
then every tile register in one cycle. The reset tree of a tile is built to
lie between the two bounds of the following table, where d is the delay from
the synchronizer's clock pin to a tile register's reset pin, L_reg the clock
insertion of that register, and L_sync that of the synchronizer.

==========  ======  =================================================================
Check       Corner  Bound on d
==========  ======  =================================================================
Removal     fast    d >= L_reg - L_sync + removal time + 0.05 ns
Recovery    slow    d <= 7.407 ns + L_reg - L_sync - recovery time - 0.22 ns
==========  ======  =================================================================

Since the synchronizer sits near the root, L_sync is small. The tree must
therefore be slower than the tile's clock insertion at the fast corner, and
it is kept within one period at the slow corner. The 5 % OCV derates apply to
both. The other domains' synchronizers sit with their own logic, the
``clk_sample`` one at the root, the ``clk_cfg`` one in the band and the
cascade one at the west end of the band.

9 Power
=======

9.1 Grid
--------

The grid has one level in each tile and one at the top. Its layers are given
in the following table. The widths and pitches are starting values, which the
static IR-drop check confirms.

=====  ==========  ==========  ==========  ===========  ====================================================
Level  Layer       Direction   Width (um)  Pitch (um)   Use
=====  ==========  ==========  ==========  ===========  ====================================================
Tile   Metal1      horizontal  0.44        7.56         rails along every row
Tile   Metal5      horizontal  2.0         12.0         over the SRAM row, across the SRAMs' Metal4 supply
                                                        pins
Tile   TopMetal1   vertical    2.2         75.6         across the tile, joined to Metal1 and Metal5, the
                                                        tile's supply pins
Top    Metal1      horizontal  0.44        7.56         rails in the band and spine
Top    TopMetal1   vertical    2.2         75.6         in the band and spine
Top    TopMetal2   horizontal  2.2         75.6         across the die, joined to the tiles' TopMetal1
                                                        pins and the top's own TopMetal1
=====  ==========  ==========  ==========  ===========  ====================================================

The pitch is that of one supply net, with VDD and VSS straps alternating.
The SRAM supply pins are Metal4 bars over the lower part of each macro
(``VDD!``) and over the rest of it (``VDDARRAY!``), with ``VSS!`` along its
full height. Metal5 is free over the macros, so the Metal5 straps cross every
bar. ``VDD!`` and ``VDDARRAY!`` are both connected to VDD, and ``VSS!`` to
VSS.

9.2 IR drop
-----------

The static drop of the two levels adds, so the specification's 3 % per rail
is shared out as in the following table.

=======  ======  ===============
Level    Share   Drop at 1.2 V
=======  ======  ===============
Tile     1.5 %   18 mV
Top      1.5 %   18 mV
Total    3 %     36 mV
=======  ======  ===============

A Metal1 rail of 0.44 um at 0.135 ohm per square has 0.307 ohm/um. Fed from
both ends by TopMetal1 straps 75.6 um apart, it drops i x 0.307 x 75.6² / 8,
or 219 ohm um times the rail's current per um. Each rail serves two rows,
7.56 um of height, so a third of the tile's share, 6 mV, would need 27 uA/um
of rail, about 4.3 W/mm2 at 1.2 V. The rails are
therefore not the limit, and the via stacks and the straps are what the IR
check judges.

10 Layers
=========

The routing and supply layers of each level are given in the following
table.

======  ===================  ===========================================
Level   Signal routing       Supply
======  ===================  ===========================================
Tile    Metal1 to Metal5     Metal1, Metal5, TopMetal1
Top     Metal2 to TopMetal1  Metal1, TopMetal1, TopMetal2 (power only)
======  ===================  ===========================================

The tile abstract blocks Metal1 to TopMetal1 over the whole outline, apart
from its pins, so the top crosses a tile only on TopMetal2, with its supply.
