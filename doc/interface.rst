===========================
Covey-DBF Interface
===========================

1 Top ports
===========

The ports of ``covey_dbf`` are listed in the following table. Element e
(0 to 15) is ``elem_i[8e+7:8e]`` and ``elem_q[8e+7:8e]``. A chip's beam
interface connects to the next chip's cascade interface, so the two carry the
same signals.

====================  ===  =====  ===================  ===========================  =======================
Port                  Dir  Width  Clock                Edge                         Budget
====================  ===  =====  ===================  ===========================  =======================
``clk_sample``        in   1                           east, mid-height             7.407 ns
``rst_n``             in   1      asynchronous         east, mid-height             none in func mode,
                                  ``clk_scan``                                      half the scan period
                                                                                    in shift mode
``elem_i``            in   128    ``clk_sample``       west, beside each tile       input 2.6 ns
``elem_q``            in   128    ``clk_sample``       west, beside each tile       input 2.6 ns
``clk_casc``          in   1                           west, north band             7.407 ns
``casc_i``            in   16     ``clk_casc``         west, north band             input 3.7 ns at the pin
``casc_q``            in   16     ``clk_casc``         west, north band             input 3.7 ns at the pin
``casc_valid``        in   1      ``clk_casc``         west, north band             input 3.7 ns at the pin
``casc_strobe``       in   1      ``clk_casc``         west, north band             input 3.7 ns at the pin
``clk_beam``          out  1      forwarded sample     east, north end
``beam_i``            out  16     ``clk_beam``         east, north end              output 3.3 ns
``beam_q``            out  16     ``clk_beam``         east, north end              output 3.3 ns
``beam_valid``        out  1      ``clk_beam``         east, north end              output 3.3 ns
``beam_strobe``       out  1      ``clk_beam``         east, north end              output 3.3 ns
``clk_cfg``           out  1      forwarded cfg        north
``axi_awaddr``        in   16     ``clk_cfg``          north                        8.1 ns
``axi_awvalid``       in   1      ``clk_cfg``          north                        8.1 ns
``axi_awready``       out  1      ``clk_cfg``          north                        8.1 ns
``axi_wdata``         in   32     ``clk_cfg``          north                        8.1 ns
``axi_wstrb``         in   4      ``clk_cfg``          north                        8.1 ns
``axi_wvalid``        in   1      ``clk_cfg``          north                        8.1 ns
``axi_wready``        out  1      ``clk_cfg``          north                        8.1 ns
``axi_bresp``         out  2      ``clk_cfg``          north                        8.1 ns
``axi_bvalid``        out  1      ``clk_cfg``          north                        8.1 ns
``axi_bready``        in   1      ``clk_cfg``          north                        8.1 ns
``axi_araddr``        in   16     ``clk_cfg``          north                        8.1 ns
``axi_arvalid``       in   1      ``clk_cfg``          north                        8.1 ns
``axi_arready``       out  1      ``clk_cfg``          north                        8.1 ns
``axi_rdata``         out  32     ``clk_cfg``          north                        8.1 ns
``axi_rresp``         out  2      ``clk_cfg``          north                        8.1 ns
``axi_rvalid``        out  1      ``clk_cfg``          north                        8.1 ns
``axi_rready``        in   1      ``clk_cfg``          north                        8.1 ns
``clk_scan``          in   1                           south-east                   40 ns
``scan_mode``         in   1      static                south-east
``scan_en``           in   1      ``clk_scan``         south-east                   half the scan period
``scan_in``           in   7      ``clk_scan``         south-east                   half the scan period
``scan_out``          out  7      ``clk_scan``         south-east                   half the scan period
====================  ===  =====  ===================  ===========================  =======================

The ``clk_cfg`` output is the configuration clock that the AXI master uses,
so every ``axi_*`` port is timed against it. ``scan_mode`` is 0 in
functional use and 1 throughout test. The scan chains are listed in
Section 5.

2 Tile ports
============

The ports of ``dbf_tile`` are listed in the following table. The element
inputs lie on the west edge. Every other port lies on the east edge, at the
same offset on every copy.

===================  ===  =====  =============================================
Port                 Dir  Width  Meaning
===================  ===  =====  =============================================
``clk_tile``         in   1      the tile's gated branch of ``clk_sample``
``rst_n``            in   1      the tile's reset, released by the top
``elem_i``           in   32     I of elements 0 to 3, 8 bits each
``elem_q``           in   32     Q of elements 0 to 3, 8 bits each
``sum_i``            out  16     tile output O, I
``sum_q``            out  16     tile output O, Q
``acc_sel``          in   1      a command for this tile in this cycle
``acc_op``           in   2      0 read half, 1 write half, 2 load active,
                                 3 load shadow
``acc_index``        in   8      state index
``acc_half``         in   1      0 for bits 31:0, 1 for bits 63:32
``acc_wdata``        in   32     write data
``acc_wstrb``        in   4      byte enables of a write
``acc_rdata``        out  32     read data in cycle c + 4, else 0
``apply``            in   1      copy shadow to active at the end of the next
                                 cycle
``scan_en``          in   1      scan shift enable
``scan_in``          in   1      scan chain input
``scan_out``         out  1      scan chain output
===================  ===  =====  =============================================

Every tile output comes from a register. The access port's timing is given
in the specification, Section 4.3.

3 Registers
===========

3.1 Access
----------

The AXI4-Lite slave runs on ``clk_cfg`` and serves one transaction at a time.
A write needs both the address and the data: ``axi_awready`` and
``axi_wready`` rise together, for one cycle, once both valids are high. When
a write and a read are both waiting on the same edge, the write is served
first, so a read waits, with no bound, for as long as a write is waiting
each time the slave is free. The ready signals come from registers, so a
handshake takes place in the second ``clk_cfg`` cycle after the valid signals
rise at the earliest. For a register access, ``axi_bvalid`` or ``axi_rvalid``
rises on the first ``clk_cfg`` edge after the handshake edge, and a written
register changes on that edge. A window access completes within 16
``clk_cfg`` cycles after it is accepted, a prefetch or a restart load
included. ``axi_wstrb`` selects the bytes written, in registers and in windows
alike. Address bits 1:0 are ignored, and an access is served at the word that
contains its address. An access outside the map below, or a write to a
read-only register, completes with SLVERR. Every read that completes with
SLVERR returns 0, window reads included.

3.2 Address map
---------------

The address map is given in the following table. Every register is 32 bits
wide, and unused bits read 0.

=================  =============  ======  ==================================================
Address            Name           Access  Contents
=================  =============  ======  ==================================================
0x0000             ID             RO      0x0DBF0100
0x0004             CTRL           WO      bit 0 COMMIT, bit 1 STROBE, bit 2 CASC_RESET,
                                          each acting on a write of 1; reads 0
0x0008             TILE_RUN       RW      bits 3:0, one per tile; reset 0
0x000C             TILE_RESET     WO      bits 3:0, acting on a write of 1; reads 0
0x0010             TILE_STATUS    RO      bits 3:0 running (clock gate open and reset
                                          released), 7:4 in the sum (term_t),
                                          11:8 busy (stop, restart or commit in progress),
                                          bit 12 committed since reset
0x0014             CASC_ALIGN     RW      bits 7:0, alignment A; a written field is held
                                          to 3 to 251, and bits 31:8 are ignored; reset 3
0x0018             CASC_STATUS    RW1C    bit 0 link up (RO), bit 1 LOST (sticky, write 1
                                          to clear), bit 2 UNSAFE (sticky, write 1 to
                                          clear), bit 3 PHASE, the measured phase (RO),
                                          bits 16:8 distance c - r at link-up (RO);
                                          reset 0
0x001C             SWITCH_DELAY   RW      bits 7:0; reset 0
0x0020             SEQ_LEN        RW      bits 4:0; a written field is held to 1 to 16,
                                          and bits 31:5 are ignored; reset 1
0x0024             SEQ_POS        RO      bits 3:0, the current table position
0x0028             SEQ_STATUS     RW1C    bits 15:0 switch count (RO, wraps), bit 16
                                          OVERRUN (sticky, write 1 to clear)
0x002C             CASC_PHASE     RW      bit 0 SAMPLER, the phase setting S: 0 rising-edge
                                          sampler, 1 falling-edge sampler; reset 0, kept
                                          through link loss and ``CTRL.CASC_RESET``
0x0030 to 0x003C   TILE_SCALE0-3  RW      bits 7:0, scale_t; reset 128
0x0040 to 0x007C   SEQ_TABLE0-15  RW      bits 7:0, a state index each; reset 0
0x8000 to 0x9FFF   STATE0-3       RW      tile t at 0x8000 + 0x800 t; state index in
                                          address bits 10:3, half in bit 2
=================  =============  ======  ==================================================

A write of 1 to a sticky bit of ``CASC_STATUS`` or ``SEQ_STATUS`` clears it in
the cycle R in which the write takes effect (specification, Section 8.1). A
loss (specification, Section 5.3) or a crossing that sets UNSAFE
(specification, Section 5.5) in cycle R - 1 or R, or an overrun in cycle R,
leaves the bit set.

4 Ordering
==========

Where requests can meet on one address or resource, the outcome is given in
the following table.

======================================================  =======================================================
Case                                                    Outcome
======================================================  =======================================================
AXI access and sequencer prefetch on one tile's SRAM    the prefetch goes first, the access waits (spec 7.3)
AXI write to the state in a tile's shadow               every running tile's shadow is loaded again after
                                                        the write (spec 7.2)
AXI write to the next table entry or ``SEQ_LEN``        every running tile's shadow is loaded again
AXI access to a stopped or restarting tile              SLVERR, within 16 ``clk_cfg`` cycles
Stop or reset request and an access in flight           the access completes with OKAY and its data first,
                                                        and the clock stops after it
Stop or reset request and an access on the same edge    the write is served first, and the access that
                                                        follows it completes with SLVERR after a stop
                                                        request, and after a reset request with SLVERR until
                                                        the tile's loads have completed, then with OKAY
Two strobes closer than one pending switch              the second is ignored and sets OVERRUN
First access after the ``clk_cfg`` domain's reset       accepted in the first cycle after release, and served
                                                        as any other
First access after a tile's reset (Section 6.5)         SLVERR until the tile's loads have completed, then
                                                        OKAY
First cascade word after a cascade reset                not used until 256 steps of the count (spec 5.2)
``CASC_PHASE`` or ``CASC_ALIGN`` written, link up       used from the next link-up (spec 5.2 and 5.5)
======================================================  =======================================================

5 Scan
======

``scan_mode`` selects ``clk_scan`` for every clock through the test
multiplexers, forces every clock gate on, and takes every reset straight from
``rst_n``. In test, the tester must drive ``rst_n`` in step with ``clk_scan``,
like ``scan_in``: it may change only within the first half of the scan
period after a rising edge of ``clk_scan``, so that its release meets the
recovery and removal times of every register. The chains are listed in the
following table. Each stays within one clock tree, so no lockup latch is
needed.

=======  ===========================================
Chain    Registers
=======  ===========================================
0        top ``clk_sample`` logic
1 to 4   tile 0 to tile 3, from ``scan_in`` through
         the tile and then the tile's reset
         synchronizer at the top to ``scan_out``
5        ``clk_cfg`` logic
6        cascade (``clk_casc``) logic
=======  ===========================================
