=======================================
Covey-DBF Floorplan, Clocks and Power
=======================================

1 Floorplan
===========

The block is a rectangle 1,708.8 um wide and 2,457.0 um tall. A band across
the north edge holds the cascade buffer, the AXI4-Lite slave, the registers,
the sequencer and the final sum. A spine along the east edge, below the band,
holds the clock root, the tile clock gates, the reset synchronizers, the tile
sample registers and pair sums, and the beam-state access bus. The four tiles
are stacked north to south, tile 0 at the north, west of the spine and in the
same orientation. A narrow column west of the tiles holds the element port
buffers.

The data flow sets this arrangement. Elements enter on the west edge beside
their tile, each tile's sum leaves its east edge into the spine, the pair sums
run north up the spine, and the cascade enters at the west end of the band and
crosses it to the final sum at the north-east corner, beside the beam outputs.

The regions are listed in the following table.

===============  ===================================  ===================  ===================================================
Region           Place                                Size (um)            Contents
===============  ===================================  ===================  ===================================================
North band       full width, north edge               1,689.6 x 238.14     cascade SRAM at the west end, capture and read
                                                                           logic below it, AXI slave, registers and
                                                                           sequencer in the middle, final sum, beam
                                                                           registers and their clock leaves at the east end
East spine       east edge, below the band            110.4 x 2,203.74     clock root and tile gates, reset synchronizers,
                                                                           tile sample registers, scales and pair sums
                                                                           beside the tiles, access bus
West column      west edge, below the band            19.2 x 2,203.74      element port buffers beside each tile's element
                                                                           pins
Tiles 0 to 3     between the column and the spine     1,560 x 536.76 each  18.9 um channels between them
===============  ===================================  ===================  ===================================================

The tile is sized from its first synthesis (Section 2), and the band and the
spine from the cascade SRAM and the routing (Sections 3 and 4). Every edge
and height lies on the grid of 0.48 um sites and 3.78 um rows.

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

With a 9.6 um margin at each end and at least 20 um between the macros, the
row needs 1,526.51 um. The tile is made 1,560 um wide (3,250 sites), which
brings the die to the required aspect ratio (Section 3). The macros sit at
the two north corners of the core, so the gap between them is 53.49 um. The
gap is blocked, since it is too narrow for logic.

2.2 Height
----------

Starting utilization is the area of the cells and the SRAMs over the area of
the core. The first synthesis gave about 224,000 um2 of cells, and 238,100
um2 once the 1,277 flops take their scan twins. With the SRAMs, 138 rows
(521.64 um) in a core 1,540.8 um wide give (238,100 + 189,447) / 803,743 =
53.2 %. A margin of two rows (7.56 um) at the south and the north makes
the tile 536.76 um tall (142 rows).

The two SRAMs are placed against the north edge of the core, so the pin edge
of the 256x64 lies at y = 410.42 um and that of the 256x32 at y = 392.23 um.
Two rows under each SRAM are kept free for pin access. Below that keep-out of
the 256x32, 377.11 um of rows remain across the full width, so the cells fill
about 41 % of the area left for logic.

2.3 Macro placement
-------------------

The placement of the macros in tile coordinates is given in the following
table. Both use orientation R0, so their pins face south into the logic.

====================================  ===========  ===========  ===========
Macro                                 x (um)       y (um)       Orientation
====================================  ===========  ===========  ===========
``RM_IHPSG13_1P_256x64_c2_bm_bist``   9.60         410.42       R0
``RM_IHPSG13_2P_256x32_c2_bm_bist``   847.57       392.23       R0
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
Margin                                     9.6
Column for the element port buffers        19.2
Tile                                       1,560
East spine                                 110.4
Margin                                     9.6
Total                                      1,708.8
=========================================  ===========

=========================================  ===========
Up, south to north                         Height (um)
=========================================  ===========
Margin                                     7.56
Four tiles, 4 x 536.76                     2,147.04
Three channels, 3 x 18.9                   56.7
North band, 63 rows                        238.14
Margin                                     7.56
Total                                      2,457.0
=========================================  ===========

The aspect ratio is 2,457.0 / 1,708.8 = 1.44, taller than wide, and the
area 4,198,522 um2, under the specification's ceiling of 4,200,000 um2. The tiles
abut the spine and the band, so no channel lies beside the spine or under the
band. The band holds the 136.97 um tall cascade SRAM at the north edge of the
core, two free rows below it, and 93.61 um of rows below those for the
capture logic, the 256x2 strobe and lap array and the read side.

The band had 53 rows (200.34 um) up to run 044, which left 55.81 um of
rows under the SRAM. There, after the clock tree stage, the cascade ports,
the capture registers, the delay cells on the cascade inputs, the
``clk_casc`` tree and the SRAM's tie cells overflowed global routing at
every layer reserve above none (design review L15). Moving the SRAM east
instead broke the cascade paths (run 046). Ten more rows give that corner
37.8 um more, and the outline stays under the ceiling.

The tiles are held at 53 %, and the band and the spine give way. The spine's
width is set by its routing (Section 4) and the band's height by its SRAM.
The top's synthesis gives about 226,000 um2 of cells before the scan swap,
which with the cascade SRAM fills about 55 % of the band and spine
(581,788 um2). After placement, the cells and SRAMs of both levels fill
51.1 % of the core (run 015).

The vertical positions of the tiles are given in the following table, with
their lower-left corners at x = 28.8 um.

======  ==============  ==============
Tile    South edge      North edge
======  ==============  ==============
0       1,674.54        2,211.30
1       1,118.88        1,655.64
2       563.22          1,099.98
3       7.56            544.32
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
TopMetal1 for the top's power straps. The usable tracks in the 110.4 um spine
(230 sites) are given in the following table.

==========  ==========  ==========  =================  ===========  ==========
Layer       Direction   Pitch (um)  Tracks (110.4 um)  Adjustment   Usable
==========  ==========  ==========  =================  ===========  ==========
Metal2      vertical    0.48        230                0.5          115
Metal4      vertical    0.48        230                0.3          161
TopMetal1   vertical    2.28        48                 0.5          24
Total                               508                             300
==========  ==========  ==========  =================  ===========  ==========

The 248 nets take 83 % of the 300 usable tracks, which leaves 52 spare. The
same derating gives 216 usable tracks at 80 um and 270 at 100 um, so 110 um is
the narrowest width, in steps of 10 um, that leaves more than a tenth of the
usable tracks spare. The east-west nets of the band (the cascade term and the
access and register buses) have Metal3 and Metal5 over its full 238.14 um,
about 1,130 tracks.

The flow does not reserve tracks layer by layer at the top. Its global route
takes one adjustment of 0.2 on every layer, because the tile's pin-access
reserve (0.65 on Metal2 and 0.5 on Metal3) gave 2,264 overflows at the top.
With 0.2 the spine routed globally with no overflow, on the placed top
(run 006) and on a trial clock tree (run 016).

The final sum is placed at the north-east end of the band, so the cascade does
not run down the spine. The cascade read register CR lies at the SRAM's pin
edge at the west end, the transit register CT near the middle of the band, and
ZS at the east end, so that no hop is longer than about 900 um.

5 Channels
==========

The channels between the tiles are five rows (18.9 um) wide, below the
specification's limit of 40 um. They are plain: placement blockages keep cells
out of them, and no signal needs them because the spine and the band carry
every top net. Five rows keep the top's rails clear of the tile edges with
room for the spacing rules of every layer. The tiles abut the band and the
spine, so the tile pins on the east edge lie on the spine's west edge.

The west column is blocked except within 20 um of each tile's element pins,
so that band logic does not spill down it. Two rows under the cascade SRAM
are kept free for pin access.

6 Pins
======

6.1 Top pins
------------

The top's pins are placed by edge as in the following table. Pins on the west
and east edges are on Metal3, and pins on the north and south edges on
Metal2.

======  =====  ======================================  ==============================================
Edge    Pins   Ports                                   Place
======  =====  ======================================  ==============================================
West    256    ``elem_i``, ``elem_q``                  64 beside each tile, within 20 um of the span of
                                                       the tile's own element pins
West    35     ``clk_casc``, ``casc_*``                band, below the cascade SRAM, beside the capture
                                                       registers
North   115    ``axi_*``, ``clk_cfg``                  30 % to 80 % of the width, above the AXI slave
East    2      ``clk_sample``, ``rst_n``               mid-height, at the clock root (y = 1,208.8 um)
East    35     ``clk_beam``, ``beam_*``                band, beside the beam registers
South   17     ``clk_scan``, ``scan_*``                below the spine
======  =====  ======================================  ==============================================

Each element pin faces its tile pin across the margin and the west column,
28.8 um in all. The column holds the element port buffers, so each element
input is a short, almost straight wire into the tile's input register.

6.2 Tile pins
-------------

The tile has 64 pins on its west edge (``elem_i``, ``elem_q``) and 118 on its
east edge, all on Metal3. The east pins lie below the macro row, where the
logic is, from 27.56 um to 372.23 um above the south edge. ``clk_tile`` and
``rst_n`` are placed in the middle of that span, 239.4 um and 240.24 um above
the south edge. Since every copy has the same orientation, every pin is at the
same offset on every tile.

7 Clocks
========

7.1 Clock tree
--------------

``clk_sample`` enters at mid-height on the east edge and passes its test
multiplexer to the root, in the spine beside the pin at y = 1,208.8 um. The
four tile clock gates sit beside the root, and four trunks run from
them up and down the spine to the tile clock pins. The trunk lengths, taken
from the height of the ``clk_sample`` pin, are given in the following table.

======  ==========================  ==================
Tile    Clock pin height (um)       Trunk length (um)
======  ==========================  ==================
0       1,913.94                    705.1
1       1,358.28                    149.5
2       802.62                      406.1
3       246.96                      961.8
======  ==========================  ==================

The root cluster is placed by script before global placement and stays
fixed: the test multiplexer, the four tile gates, the ``clk_cfg`` divider
with its gate and multiplexer, and the reset synchronizers of ``clk_sample``
and the tiles, packed westwards from the east edge in the three rows nearest
the pin. Each tile gate drives a trunk of ``sg13g2_buf_8`` stages spread evenly between the gate and the spine
beside the tile's clock pin. The shorter trunks take more stages (6, 7, 6
and 5 from tile 0 to tile 3), so that the four branches reach their pins
within about 0.1 ns of each other (run 029). The synchronizer beside the
gate is clocked through a chain of 13 ``sg13g2_buf_2`` stages, which puts
it with the tile's own registers. Clocked straight from the gate, it ran
2.5 ns ahead of them (run 032), and the 24 stages of run 033, sized at
0.105 ns a stage, put it 1.5 ns after them once extracted (0.155 ns a
stage). The tree builder is not given the tile branches.

Both stages of every synchronizer are placed side by side in one row and
clocked from one leaf, and the net between them is kept from repair, so
that nothing but wire lies between the stages. The flow places each second
stage beside its first after global placement and, where the tree builder
split a pair, moves the second stage onto the first stage's leaf.

In shift mode the ``clk_cfg`` multiplexer takes ``clk_scan`` past the
divider and its gate, which put the ``clk_cfg`` registers 1.85 ns ahead of
the ``clk_sample`` registers in run 033. A chain of 12 ``sg13g2_buf_2``
stages on the multiplexer's test input stands in for the divider and the
gate, so that both trees are clocked together in both modes. The
``clk_scan`` port buffer is an ``sg13g2_buf_16``, because it drives the four
test multiplexers across the die.

The ``clk_casc`` tree is the shallowest of the top, so in shift mode, where
its multiplexer also passes ``clk_scan``, the cascade registers were clocked
1.67 ns (slow) and 0.82 ns (fast) ahead of the ``clk_sample`` synchronizers
that take their count (run 036). A chain of 10 ``sg13g2_buf_2`` stages on
that multiplexer's test input closes most of it at both corners.

The root net drives only the tile gates, the divider and a trunk of eight
``sg13g2_buf_8`` stages, and the top's other ``clk_sample`` sinks hang on a
tree that the tree builder grows below that trunk. The ``clk_cfg`` gate is
driven straight from the divider register, and its multiplexer feeds a
trunk of four stages, below which the builder grows the ``clk_cfg`` tree.
The builder also grows a tree below ``clk_casc``'s multiplexer, and
nowhere else. The top's registers have no inferred clock gates, unlike the
tile's. The trunks delay
the top's registers by about the tile's own insertion, so that top and tile
registers are clocked together. SRAM clock pins are clocked with their
registers and counted in the skew.

``clk_beam``, and ``clk_cfg`` at its port, are each taken from the clock
tree of the registers behind their data ports (``beam_*``, and the
``axi_*`` outputs): from the earliest of those registers' leaves that has
room for the port buffer under the fanout limit of eight, or, where no leaf
has room, from the net one clock stage above the earliest leaf. The
clock-to-output, the port buffer and, where the buffer hangs one stage up,
that stage count against those ports' setup budgets; where the buffer
hangs on a leaf that is not the earliest, the registers of earlier leaves
are clocked before the forwarded clock by the difference, which counts
against their hold budgets.

``clk_casc`` passes its own test multiplexer at the west end of the band and
clocks the capture registers beside the pins and the strobe and lap array
beside the SRAM. The multiplexer is placed by script beside the
``clk_casc`` pin before global placement and stays fixed. Left to the
placer it went to x = 812 um, pulled by the ``clk_scan`` chain on its test
input, so the clock ran 800 um east and its tree 800 um back, 1.1 ns of
insertion at the fast corner (run 044). Placed at the pin, the capture
registers are clocked 0.76 ns after the pin at the fast corner (the clock
tree stage of run 047, one corner loaded). The cascade inputs are timed at
the pin, so their hold is closed by delay on the inputs. Each delay cell,
buffer or register on those paths whose input net spans 50 um or more gets
an antenna diode beside its input before global routing, where
``TOP_CASCADE_DIODES`` is 1.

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

The trunk share was set for a longest trunk of 823.8 um, and the pins as
placed give 961.8 um, which the margin has to cover. The tile's own tree came
out at 1.54 ns from ``clk_tile`` at the slow corner (run 031), and the hand-built
trunks put the tile clock pins at 1.46 ns to 1.57 ns (run 030). The
``clk_cfg`` divider is clocked at the root, about 2.7 ns ahead of the
balanced registers, because ``clk_cfg`` has to reach its own registers with
them after the divider, its gate and its multiplexer. The divider therefore
lies outside the 0.6 ns, and the skew figures of flat timing, which take
every register on ``clk_sample`` and the tile branches, include it.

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

The synchronizer's clock passes a chain of buffers beside the gate, so
L_sync is close to L_reg, and the reset tree needs no more delay than its
own wire and buffers. It is kept within one period at the slow corner. The 5 % OCV derates apply to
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
Top    Metal5      horizontal  2.0         12.0         over the cascade SRAM, across its Metal4 supply pins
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
Tile    Metal2 to Metal5     Metal1, Metal5, TopMetal1
Top     Metal2 to TopMetal1  Metal1, Metal5 over the cascade SRAM,
                             TopMetal1, TopMetal2 (power only)
======  ===================  ===========================================

Tracks of Metal1 to Metal5 are laid on the cell grid, 0.48 um across and
0.42 um up, because the platform's own tracks miss it. Global routing in the
tile keeps 0.65 of Metal2 and 0.5 of Metal3 for pin access and 0.15 of every
layer above, and the top uses 0.2 on every layer (Section 4.2).

The tile abstract blocks Metal1 to TopMetal1 over the whole outline, apart
from its pins, so the top crosses a tile only on TopMetal2, with its supply.
