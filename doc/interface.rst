.. ======================================================================
.. interface.rst    Gorai-DMS ports, registers and port timing
.. ======================================================================

=====================
Gorai-DMS interface
=====================

1 Top-level ports
=================

The following table lists the ports of ``gorai_dms``. Every input is
driven by a BUFx2_ASAP7_75t_R and every output drives 5 fF.

=================  ===  =====  ==========  ============  ===================================
port               dir  width  clock       edge          function
=================  ===  =====  ==========  ============  ===================================
core_clk           in   1                  north         core clock, 946.9 ps
cfg_clk            in   1                  north         register-port clock, 10 ns
core_rst_n         in   1      async       north         core reset, active low
cfg_rst_n          in   1      async       north         register-port reset, active low
mos_valid          in   1      core_clk    west          mosaic beat valid
mos_ready          out  1      core_clk    west          mosaic beat accepted
mos_data           in   48     core_clk    west          four 12-bit samples, lowest column in 11:0
mos_sof            in   1      core_clk    west          first beat of a frame
mos_eol            in   1      core_clk    west          last beat of a line
band_valid         out  1      core_clk    east          pixel valid
band_ready         in   1      core_clk    east          pixel accepted
band_data          out  192    core_clk    east          16 bands, band b in 12b+11 to 12b
band_row           out  11     core_clk    east          row of the pixel
band_col           out  11     core_clk    east          column of the pixel
pt_in_valid        in   1      core_clk    west          pass-through beat valid
pt_in_data         in   256    core_clk    west          pass-through data
pt_out_valid       out  1      core_clk    east          pass-through valid, two cycles later
pt_out_data        out  256    core_clk    east          pass-through data, two cycles later
cfg_req            in   1      cfg_clk     north         register request
cfg_we             in   1      cfg_clk     north         write when high
cfg_addr           in   16     cfg_clk     north         word address
cfg_wdata          in   32     cfg_clk     north         write data
cfg_rdata          out  32     cfg_clk     north         read data
cfg_ack            out  1      cfg_clk     north         acknowledge
scan_en            in   1      both        south         scan shift enable
scan_in            in   21     both        south         chain inputs
scan_out           out  21     both        south         chain outputs
=================  ===  =====  ==========  ============  ===================================

Scan chains 0 to 15 are the tiles' chains (tile i has chains 2i and
2i+1), chains 16 to 19 are the top's ``core_clk`` chains and chain 20 is
its ``cfg_clk`` chain. In the RTL the top's own ``scan_out`` bits are tied
low and the chains are stitched after placement. ``scan_en`` must be low in
functional operation.

2 Tile ports
============

The following table lists the ports of ``dms_tile``. Every input except
``scan_en`` is registered at the tile's edge. Every output comes from a
register through a BUFx4f_ASAP7_75t_L at its pin and is timed at 35 fF,
the largest load that the top put on a tile output (32.6 fF, top run 11).

==============  ===  =====  =========  ================================================
port            dir  width  edge       function
==============  ===  =====  =========  ================================================
core_clk        in   1      spine      clock
rst_n           in   1      spine      synchronous reset from the top's synchronizer
wgt_data        in   256    spine      weight word, lane l in 8l+7 to 8l, one cycle
                                       after its slot's control word
ctl_valid       in   1      spine      slot valid
ctl_layer       in   2      spine      layer 1, 2 or 3
ctl_step        in   4      spine      step within the layer
ctl_first       in   1      spine      first step of the layer
ctl_last        in   1      spine      last step of the layer
win_data        in   16     spine      layer-1 inputs 2k (7:0) and 2k+1 (15:8)
set_shift1      in   5      spine      layer 1 requantization shift
set_shift2      in   5      spine      layer 2 requantization shift
set_shift3      in   5      spine      layer 3 requantization shift
set_res_gain    in   3      spine      residual gain RG
res_data        out  192    east       16 bands of the last completed group
scan_en         in   1      spine      scan shift enable, buffered, not registered
scan_in         in   2      spine      chain inputs
scan_out        out  2      spine      chain outputs
==============  ===  =====  =========  ================================================

3 Registers
===========

Registers are 32 bits wide at word addresses. Bits not listed read as
zero and ignore writes. An address not listed reads as zero, ignores
writes and is acknowledged.

===============  ===========  ====  ===========  ============================================
address          name         type  reset        fields
===============  ===========  ====  ===========  ============================================
0x0000           ID           RO    0x474D0100   identification
0x0001           FRAME_W      RW    0x00000800   11:0 frame width W
0x0002           FRAME_H      RW    0x00000800   11:0 frame height H
0x0003           BLACK        RW    0x00000000   11:0 black level B
0x0004           FRONT        RW    0x00000401   7:0 gain G, 11:8 shift S
0x0005           NET_SHIFT    RW    0x04060808   4:0 shift 1, 12:8 shift 2, 20:16 shift 3,
                                                 26:24 residual gain RG
0x0006           STATUS       W1C   0x00000000   0 SHORT_LINE, 1 LONG_LINE, 2 EARLY_SOF,
                                                 3 NO_FRAME
0x8000 - 0x8FFF  WEIGHT       RW    none         bank (11:10), word (9:2), quarter (1:0)
===============  ===========  ====  ===========  ============================================

``STATUS`` bits are sticky. Writing 1 to a bit clears it. When an event
and a clear of the same bit fall in one cycle, the event wins and the bit
stays set. A bit is set two ``core_clk`` cycles after the front end takes
the beat that raises it from its input queue. A beat leaves the queue at
the latest before the second beat after it is transferred.

A weight address is ``0x8000 + 1024 bank + 4 word + quarter``. The
staging register and the commit rule are given in the specification,
section 4. The staging register is cleared by a core reset and kept by a
cfg reset.

4 Register-port timing
======================

``cfg_req``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are registered on
``cfg_clk``. The request crosses into ``core_clk`` through a two-flop
synchronizer, and address, data and write enable are captured on
``core_clk`` as qualified data while the request is held. The acknowledge
returns through a two-flop synchronizer, and ``cfg_ack`` and ``cfg_rdata``
come from ``cfg_clk`` registers. ``cfg_rdata`` holds until the next
read completes, so after a write it keeps the data of the last read. A
cfg reset can change ``cfg_rdata``. With both clocks running and no reset,
``cfg_ack`` rises at most 6 ``cfg_clk`` cycles after ``cfg_req`` is
sampled high for every access outside the weight page, and at most 8 for
a weight access.
``cfg_ack`` falls at most 4 ``cfg_clk`` cycles after ``cfg_req`` is
sampled low.

5 Resets at the ports
=====================

The following table gives the latency of each port to a reset, in rising
edges of the port's own clock counted from the pin's change. The first
edge counted is the first one after the change. A port is closed at the
latest from the edge given, and open again at the latest from the edge
given. The cfg port samples ``cfg_req`` again from edge 3 after
``cfg_rst_n`` rises and holds such a request until the core half of the
bridge leaves its reset, one ``cfg_clk`` cycle and two to three
``core_clk`` cycles later.

===================  ==========  ====================  ========================
port                 reset       closed from edge      open again from edge
===================  ==========  ====================  ========================
mos_ready            core_rst_n  4                     5 (after the rise)
band_valid           core_rst_n  4                     not before 3
pass-through         none        never closed          never closed
cfg_req, cfg_ack     cfg_rst_n   4                     4 (after the rise)
cfg_req during       core_rst_n  not closed            accepted; acknowledged
core reset                                             after the core reset ends
===================  ==========  ====================  ========================

"Closed" means that the port neither accepts nor presents a transfer.
Both resets must be held low for at least 40 ns (four ``cfg_clk``
cycles).

6 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on
one register, memory or handshake.

=========================================  ================================================
case                                       outcome
=========================================  ================================================
weight access against the sequencer        a read or a quarter-3 write takes one empty
                                           slot, a write to quarters 0 to 2 takes none;
                                           slots after a commit read the new word
settings write during a frame              no effect on frames that have started; the next
                                           ``mos_sof`` takes the new value
settings write in the cycle of a           the write counts for the new frame only if it
``mos_sof`` transfer                       was performed at an earlier edge
status event and clear in one cycle        the event wins
request pending when a core reset starts   performed again after the core reset ends, then
                                           acknowledged; the staging register is cleared
write acknowledged before a core reset     a settings write is cleared by the reset like
                                           every setting; a committed weight word stays.
                                           A ``core_rst_n`` fall up to 29 ns before
                                           ``cfg_ack`` rises can clear the acknowledged
                                           write; an earlier fall holds the write until
                                           the reset ends
request pending when a cfg reset starts    dropped without acknowledge, though the core
                                           half may already have performed it; the
                                           master must raise it again after the reset
=========================================  ================================================
