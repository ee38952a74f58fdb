.. ======================================================================
.. specification.rst    Gorai-DMS block specification
.. ======================================================================

==========================
Gorai-DMS specification
==========================

1 Design
========

Gorai-DMS converts the raw stream of a 4x4 snapshot-mosaic sensor into
16-band pixels. Each output pixel is computed by a three-layer INT8 network
from the 5x5 mosaic window around it and seven guidance values. Eight copies
of one hardened tile (``dms_tile``) run the network on eight pixels of the same
mosaic phase at once, with weights broadcast from four weight banks. The top
level (``gorai_dms``) receives the mosaic, keeps six lines, builds the windows,
sequences the phases and collects the results. It also carries a 256-bit
pass-through bus across the block in exactly two cycles.

The block is built in ASAP7. ``core_clk`` runs at 1.056 GHz (946.9 ps) at the
SS corner (0.63 V, 100 C). ``cfg_clk`` runs at 100 MHz and is asynchronous to
``core_clk``.

The design throughput is one pixel every 4 core cycles (264 Mpixel/s), which
carries a 2048 x 2048 frame at 60 frames per second with blanking.

The RTL is frozen at commit 0e40247. A later RTL change needs a reason
from a report, a review or a failing test, written in its commit. One such
change followed (commit 2fc4330): the front end holds only bits 8:3 of a
line's last column, for the rtl check of the sign-off.

2 Function
==========

2.1 Frames and the mosaic stream
--------------------------------

A frame is W x H samples. W is a multiple of 32 from 64 to 2048, and H is
from 8 to 2048. The band of pixel (r, c) is ``4 (r mod 4) + (c mod 4)``, and
its mosaic phase is the same number.

A mosaic beat carries columns 4j to 4j+3 of one row, the lowest column in
``mos_data[11:0]``. ``mos_sof`` marks the first beat of a frame (row 0,
column 0) and ``mos_eol`` the last beat of a line. A transfer takes place in
a cycle where ``mos_valid`` and ``mos_ready`` are both high. The source holds
``mos_valid`` and its beat until the beat is taken.

2.2 Front end
-------------

Each 12-bit sample x is converted to an unsigned 8-bit value with the
frame's black level B, gain G (unsigned, 8 bits) and shift S (0 to 15)::

    d   = max(x - B, 0)
    p   = d * G
    v   = min(255, (p + R) >> S)      R = 2^(S-1) for S > 0, else 0

Line faults are repaired as follows, and each sets a sticky bit in
``STATUS``:

* A short line (``mos_eol`` before W samples) is padded to W samples with
  its last converted sample (``SHORT_LINE``).
* Samples beyond W in a line are dropped up to and including the beat with
  ``mos_eol`` (``LONG_LINE``).
* A ``mos_sof`` that arrives before H lines of the current frame have been
  received ends that frame early. The beat with ``mos_sof`` is held, the
  open line is padded as a short line, and every missing line is filled
  with the last converted sample of the frame. The held beat then starts
  the new frame (``EARLY_SOF``).
* Beats that arrive after line H-1 of a frame, or after a core reset,
  without ``mos_sof`` are accepted and discarded until the next
  ``mos_sof`` (``NO_FRAME``).

A line counts as received once it holds W samples. If the beat that
completes it carries no ``mos_eol``, the beats up to and including the next
``mos_eol`` are dropped as ``LONG_LINE``, also after line H-1. A
``mos_sof`` during the tail of line H-1 starts the new frame and sets no
bit. During the tail of an earlier line it is an early ``mos_sof``. A beat
with both ``mos_sof`` and ``mos_eol`` is a short line of four samples.
When an early ``mos_sof`` cuts a line short, that line is padded with its
own last sample and only ``EARLY_SOF`` is set. The fill value of missing
lines is the last sample that entered the frame, converted with the
frame's settings. Samples dropped from a long line do not count.

The front end packs 8 converted samples into one 64-bit line-buffer word,
the lowest column in bits 7:0. Word a of a line holds columns 8a to 8a+7.

2.3 Frame settings
------------------

Only the front end samples the settings registers, in the cycle in which it
accepts a beat with ``mos_sof``. It captures W, H, B, G, S and the network
settings (``NET_SHIFT``) of the frame. The window builder, sequencer, tiles
and collector load the front end's captured copy when the sequencer starts
row 0 of that frame. A settings write therefore changes nothing in a frame
that has started, and takes effect at the next ``mos_sof``.

Out-of-range sizes are corrected at capture::

    W = min(2048, max(64, FRAME_W & ~31))
    H = min(2048, max(8, FRAME_H))

2.4 Windows and edges
---------------------

The window of pixel (r, c) is the 5x5 block of converted samples at rows
r-2 to r+2 and columns c-2 to c+2. A position outside the frame takes the
sample four rows or columns inward, which has the same band:

========  ============
outside   sample used
========  ============
row -2    row 2
row -1    row 3
row H     row H-4
row H+1   row H-3
col -2    col 2
col -1    col 3
col W     col W-4
col W+1   col W-3
========  ============

Let ``w[i][j]`` be the window sample at row r-2+i and column c-2+j
(i, j = 0 to 4). The four 4x4 sub-windows each hold one sample of every
band. Their means are unsigned 8-bit values, rounded::

    mTL = (sum w[0..3][0..3] + 8) >> 4
    mTR = (sum w[0..3][1..4] + 8) >> 4
    mBL = (sum w[1..4][0..3] + 8) >> 4
    mBR = (sum w[1..4][1..4] + 8) >> 4

The three differences are signed 8-bit values, with an arithmetic shift and
saturation to -128 to 127::

    dH = sat8(((mTR + mBR) - (mTL + mBL)) >>> 1)
    dV = sat8(((mBL + mBR) - (mTL + mTR)) >>> 1)
    dD = sat8(((mTL + mBR) - (mTR + mBL)) >>> 1)

The 32 network inputs x0 to x31 of a pixel are:

==========  ========================  ========
input       value                     format
==========  ========================  ========
x0 to x24   w[i][j] at index 5i + j   unsigned
x25 to x28  mTL, mTR, mBL, mBR        unsigned
x29 to x31  dH, dV, dD                signed
==========  ========================  ========

2.5 Network
-----------

Every input is taken as a 9-bit signed value (unsigned inputs are
zero-extended, signed ones sign-extended). Weights are signed 8-bit values.
For phase p, layer L and output neuron n (0 to 15), the exact sum is::

    s = sum over i of W[p][L][n][i] * x[i]

with i from 0 to 31 in layer 1 and 0 to 15 in layers 2 and 3, where the
inputs of layer 2 are the outputs h1 of layer 1 and those of layer 3 the
outputs h2 of layer 2. The sum is requantized with the layer's shift
``sh`` (0 to 31), rounded, with an arithmetic shift::

    y = (s + R) >>> sh        R = 2^(sh-1) for sh > 0, else 0

Layers 1 and 2 apply ReLU and saturation, ``h = min(255, max(0, y))``.
Layer 3 adds the guidance residual and saturates to 12 bits::

    res  = (mTL + mTR + mBL + mBR) * RG
    band = min(4095, max(0, y + res))

RG is the residual gain (0 to 7). RG = 4 adds the mean of the four
sub-window means scaled to 12 bits, and RG = 0 turns the residual off.
Band n of the pixel is output neuron n of layer 3.

Note that the difference saturation in section 2.4 never acts. The
sub-windows share 12 samples, so ``|dH|``, ``|dV|`` and ``|dD|`` never
exceed 64. Sums of every layer stay below 2^20 in magnitude, so a shift
of 21 or more always gives 0.

2.6 Output order
----------------

One output beat carries one pixel: ``band_data`` (band b in bits 12b+11 to
12b), ``band_row`` = r and ``band_col`` = c. Rows leave in order. Within a
row, all columns of phase 0 (c mod 4 = 0) come first, then phases 1, 2 and 3,
each in ascending column order. A transfer takes place in a cycle where
``band_valid`` and ``band_ready`` are both high, and ``band_valid`` with its
data stays until it is taken.

3 Processing
============

3.1 Groups and the layer schedule
---------------------------------

A group is eight pixels of one row and one phase: columns q, q+4, ...,
q+28 with q = 32k + p' (p' = c mod 4 of the group). Pixel i of a group
(i = 0 to 7, ascending column) is computed by tile i. A row has W/8 groups,
W/32 for each column phase, taken in the order of section 2.6.

A tile has 32 MAC lanes. Lanes l and l+16 serve output neuron l mod 16. At
step k of a layer, lane l < 16 takes input 2k and lane l+16 takes input
2k+1, and the two accumulators are added when the layer ends. Layer 1 takes
16 steps and layers 2 and 3 take 8 steps each.

The sequencer runs a period of 32 valid slots for each group n:

==========  =====================
slots       work
==========  =====================
0 to 15     layer 1 of group n
16 to 23    layer 3 of group n-1
24 to 31    layer 2 of group n
==========  =====================

Layer 3 slots are empty in the first period of a frame. After a frame's
last group the sequencer runs one flush period, in which only the layer-3
slots are valid, so that a frame completes without input from the next
one. Slots may be separated by empty slots (``ctl_valid`` low), which
change no state in a tile. The sequencer issues empty slots when the next
group's window is not ready, when the collector has no room for the
results that the period completes, and for one cycle when the register
port reads a weight bank or writes quarter 3 of a bank word. A write to
quarters 0 to 2 takes no slot. With input ahead of processing and
``band_ready`` high, no empty slot is issued inside a frame, at phase or
row changes included.

3.2 Weight layout
-----------------

A phase holds 32 words of 256 bits, one weight per lane (lane l in bits
8l+7 to 8l). Word w serves layer 1 step w (w = 0 to 15), layer 2 step
w-16 (w = 16 to 23) and layer 3 step w-24 (w = 24 to 31). Weight
W[p][L][n][i] is therefore held in phase p, word ``base(L) + i div 2``,
lane ``n + 16 (i mod 2)``, with base 0, 16 and 24.

Banks 0 and 1 hold phases 0 to 7 and banks 2 and 3 phases 8 to 15. The
even bank of a pair holds lanes 0 to 15 and the odd bank lanes 16 to 31,
at address ``32 (p mod 8) + w``. Rows with r mod 4 in {0, 1} read only
banks 0 and 1.

The sequencer reads words in slot order: 0 to 15 of phase p(n), 24 to 31
of phase p(n-1) and 16 to 23 of phase p(n). The parity of the word read
therefore equals the parity of the slot.

3.3 Line buffers
----------------

Six line buffers of 256 x 64 bits form a ring. The front end writes the line
that it receives into a free buffer. Row r is processed once the rows up to
min(H-1, max(r+2, 3)) are stored. A buffer is released once the window
builder has read the last window of the last row that reads it, counting
reflected rows: row k is last read by row min(k+2, H-1), except row H-4,
which is last read by row H-1. The front end queues up to two beats, so
``mos_ready`` can take the first two beats of a line for which no buffer
is free. It is then low until a buffer is free.

Six buffers cannot follow the input at the pixel rate at a frame's edges.
With Tp = 4W cycles (one row processed) and Tin the time to receive one
line (W/4 cycles at one beat a cycle), the longest ``mos_ready`` stall is:

* at the top of a frame that follows an idle block: at most
  3 Tp - 2 Tin + 128 cycles,
* at the top of a frame whose ``mos_sof`` follows the previous frame's last
  line within two row times: at most 5 Tp - 2 Tin + 128 cycles, with Tp
  of the larger of the two frames and Tin of the narrower.

The receiver must buffer at least one line. With a sensor that delivers
one sample every four cycles, one line is enough for frames of 32 rows or
more with 5% line blanking or with two lines of frame blanking. Shorter
frames sent back to back need more.

3.4 Tile interface timing
-------------------------

Every tile input except ``scan_en`` is registered at the tile's edge, and
every output comes from a register. The control word (``ctl_*``) and the
window stream (``win_data``) of one slot are presented to the tile in the
same cycle, and the weight word (``wgt_data``) of that slot one cycle later.
All eight tiles receive the same slot in the same cycle. The tile selects
and registers each lane's operand in the cycle in which the weight word
arrives, so that the multiplier stage starts from two registers.

``ctl_layer`` is 1, 2 or 3. ``ctl_step`` is the step within the layer,
``ctl_first`` marks step 0 and ``ctl_last`` the layer's last step. In a
layer-1 slot of step k, ``win_data[7:0]`` carries input 2k and
``win_data[15:8]`` input 2k+1, as 8-bit values (x29 to x31 in two's
complement). ``win_data`` is not read in other slots.

A tile takes its layer-2 inputs from the outputs of the most recent
layer 1, its layer-3 inputs from the outputs of the most recent layer 2,
and its residual from the means streamed in the layer 1 that preceded that
layer 2. The settings ports (``set_shift1``, ``set_shift2``,
``set_shift3``, ``set_res_gain``) are read when each layer's sum is
requantized, and change only when the sequencer starts row 0 of a frame.

A slot is taken when ``rst_n`` and ``ctl_valid`` are both high at the
same edge. ``ctl_layer`` = 0 in a valid slot is not used by the
sequencer. Between layers the tile then changes no output, but inside a
layer (after its first step and before its last) the slot's products are
added to the accumulators like those of a step. A layer reads the outputs
of the layer before it, which are complete six edges after that layer's
last slot, so a layer of a group must start at least six cycles after the
last slot of the layer it reads. The sequencer's empty slots give this
spacing. The four means must
arrive in valid layer-1 slots of steps 12 to 14. The settings ports are
read up to three edges after a layer's last slot, so they must hold for
three cycles after the last layer-3 slot of a frame. The flush period's
empty slots 24 to 31 cover this.

The tile's data registers (``res_data``, the hidden outputs and the
pipeline) have no reset. A core reset clears only its control state, so
``res_data`` keeps its old value through a reset and is unknown after
power-up until the first group's layer 3 completes.

``res_data`` changes exactly six rising edges of ``core_clk`` after the
edge that samples the last layer-3 slot at the tile's inputs, and holds its
value until the next group's layer 3 completes. Band b is in bits 12b+11 to
12b.

3.5 Pass-through bus
--------------------

``pt_in_valid`` and ``pt_in_data`` are registered in stage 1 in every cycle,
and stage 2 drives ``pt_out_valid`` and ``pt_out_data``. ``pt_out_valid``
equals ``pt_in_valid`` of two cycles earlier in every cycle, and
``pt_out_data`` is the data of that beat when ``pt_out_valid`` is high. The
data registers load only with a valid beat and hold otherwise. There is no
ready and no reset, so no beat is dropped during a core reset.

4 Memories
==========

The line buffers are ``fakeram_256x64`` macros and the weight banks
``fakeram_256x128`` macros, each behind its wrapper (``dms_sram_256x64``,
``dms_sram_256x128``). All ten are single-port and register their read
data, and read data is used only in the cycle after the read. Their
contents are not reset. Their Liberty view is typical-only, so timing
figures that rest on it are estimates.

Weights are written through the register port. Writes to quarters 0 to 2
of a bank word fill a 128-bit staging register (quarter q is bits 32q+31
to 32q). A write to quarter 3 commits the staging register, with quarter 3
taken from that write, to the addressed word. A commit leaves the staging
register unchanged. A read returns quarter q of the addressed word, read
from the bank. A read or a quarter-3 write takes one empty slot from the
sequencer and waits for it, at most 40 core cycles. A write to quarters 0
to 2 takes none. A write to the bank pair in use changes the results of
the frame in flight: slots that read the word after the write see the new
value.

5 Clocks, resets and modes
==========================

5.1 Clocks and modes
--------------------

The following table gives the clocks in each mode.

========  ===========  ========================  =========================
mode      core_clk     cfg_clk                   held by case analysis
========  ===========  ========================  =========================
func      946.9 ps     10 ns, asynchronous       ``scan_en`` = 0
shift     10 ns        10 ns                     none
========  ===========  ========================  =========================

In shift mode ``scan_en`` is an input with 40% of the shift period, timed
into the SE pin of every scan flip-flop and the test enable of every
clock gate, in the tiles too.

The only clock-domain crossing is the register port bridge. Every
flip-flop is a scan flip-flop except the first stage of each synchronizer.
Clock gates (``dms_clock_gate``) have ``scan_en`` as their test enable.
Scan chains never mix clock domains.

5.2 Resets
----------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and each is
synchronized in its own domain by ``dms_reset_sync`` (two flip-flops that
sample the pin). Every internal reset is synchronous, because the scan
flip-flops have no asynchronous reset. A port therefore follows its
synchronized reset, not the pin, and a reset needs its clock running.

A core reset alone clears the control state of the data path, the sequencer, the line-buffer
roles, the status bits and the settings registers to their reset values,
and keeps memory contents. During it ``mos_ready`` and ``band_valid`` are
low. The pass-through has no reset. The core half of the register-port
bridge is not reset by ``core_rst_n``: it holds a request that arrives
during a core reset, performs it after the reset ends and only then
acknowledges it.

A cfg reset alone clears both halves of the bridge and changes no
setting. The core half is reset from a ``cfg_clk`` flip-flop one cycle
behind the cfg half's synchronized reset, resynchronized into
``core_clk``, so that the cfg half closes its port first and opens it
first.

Both resets have a minimum length of 40 ns (four ``cfg_clk`` cycles).
Both resets are applied at power-up.

6 Register port
===============

The register port is a four-phase request/acknowledge handshake on
``cfg_clk`` with word addresses. The master raises ``cfg_req`` with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, the block raises
``cfg_ack`` when the access is done (with ``cfg_rdata`` valid for a read),
the master lowers ``cfg_req``, and the block lowers ``cfg_ack``. The master
holds the request stable until it sees ``cfg_ack`` and starts the next one
only after ``cfg_ack`` has fallen. ``doc/interface.rst`` gives the
registers, latencies, the holding of ``cfg_rdata`` and the order
of requests that meet on one resource.

7 Power grid
============

The static drop limit is 3% per rail at 1.25 times the peak-workload
power, which is 2.4% at the workload's power. The levels' drops add, so the
tile is given 0.4% and the top 2.0%.

The top feeds each tile's M5 straps only through its M8 via stacks. The
tile's own analysis therefore takes its sources at the M8 stack positions
of the copy whose straps are worst aligned with the top's M8 straps, so
that the drop along M5 between two stacks is inside the tile's 0.4%. The
top's M8 pitch over the tiles is derived from that figure.

8 Floorplan
===========

8.1 Sizes from the first synthesis
----------------------------------

The plan's first-cut sizes assumed 26,500 tile cells and 17,000 cells of
the top's own logic. The following table gives the figures of the first
syntheses (tile run 4, top run 2 in ``runs/``), which replace them as the
size estimate. No logic was added or removed to approach the old figures.

===========================  ==================  ==================
item                         plan                first synthesis
===========================  ==================  ==================
tile cells                   26,500              38,088
tile cell area               2,900 um2           4,724 um2
tile flip-flops              not given           2,853
top own cells                17,000              25,861
top own cell area            2,000 um2           4,096 um2
top own flip-flops           not given           5,684
===========================  ==================  ==================

8.2 Tile
--------

The tile outline holds its cells, with scan flip-flops, at 58%:
4,724 um2 / 0.58 = 8,145 um2 of core. Its height is 138.24 um (512 rows,
a multiple of the M4 pitch), which gives a width of 63.07 um. The height is
chosen so that the top keeps an outline of about 1.3:1:

* width: hub 93 um + 4 x 63.07 um + 3 x 4.1 um channels + collector column
  15 um = 372.6 um,
* height: 2 x 138.24 um + 10.2 um spine = 286.7 um,
* aspect 1.30.

Every input and the scan pins are on the tile's north edge, which faces
the spine (the north row is placed MX), and ``res_data`` leaves east. The
tile routes on M1 to M5. Its grid has M1 and M2 follow-pin rails and M5
straps of 0.216 um at a 5.76 um pitch, which are its power pins.

8.3 Top
-------

The hub on the west side holds two SRAM pair columns of 44.44 um
(2 x 16.72 um, a 7 um pin channel and 2 um halos), the fenced hub-logic
region and the pass-through stage-1 strip at the west edge. Two rows of
four tiles fill the middle with 4.1 um channels and a 10.2 um spine. The
collector and pass-through stage 2 stand in the east column, fenced as
twelve equal stripes spread over the whole height of the die. The 8 x 192
result bits leave the tiles' east edges over the full height of both rows
and cross the tiles east on M6, so a collector packed around the spine
would draw them onto the rows' spine-side tracks, where the first global
route with the real tile overflowed (top run 4). The east pins span the
stripes: pass-through bits 0 to 127 in the north third, the band output in
the middle third and bits 128 to 255 in the south third. The top's own logic is placed only in fenced regions sized at 54%
and in repeater strips in the channels, and placement blockages cover the
rest of the free area.
