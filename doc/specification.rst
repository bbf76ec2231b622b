Sadalmelik-AML specification
============================

``aml`` locates one alignment mark in a camera image of up to 128 x 64
pixels. It filters the image to 8-bit gradients, finds the mark coarsely by
correlating the gradients with a stored template, scores a 17 x 17 grid of
candidate centres by mirror correlation, refines the best centre to 1/256
pixel and fits lines to up to 16 edge segments around it. The result leaves
as a packet of 64-bit words. The block is one flat level in IHP SG13G2 with
12 SRAM macros, clocked at 7.0 ns.

The ports, registers and the packet are given in :doc:`interface`. The
floorplan, power grid, clock trees and scan are given in
:doc:`implementation`. This document fixes the function exactly, so that the
reference model in ``model/`` and the RTL give the same bits.

Coordinates
-----------

A pixel is addressed by its column x (0 at the left) and its row y (0 at the
top). Positions in the result are in pixel units with 8 fraction bits, where
the centre of pixel (x, y) is at exactly (x, y). W is the frame width in
pixels (4 times the beats of a line) and H the number of lines. Every value
read at a pixel outside 0..W-1 or 0..H-1 is 0, in every step below.

We write R(n, d) for the rational n/d rounded to the nearest integer, with
ties away from zero, for d > 0::

    R(n, d) = sign(n) * floor((2 * |n| + d) / (2 * d))

Frame reception
---------------

A frame starts with an accepted beat that has ``pix_sof`` set. Every valid
beat is appended to the current line, and a beat with ``pix_eol`` or
``pix_eof`` ends the line. A beat with ``pix_eof`` ends the frame. Each
beat is checked as it arrives, and the first fault decides the error flag:

- the frame is truncated when a beat with ``pix_sof`` arrives before
  ``pix_eof``;
- a line is too long when it reaches a 33rd beat;
- there are too many lines when a 65th line starts;
- lines are unequal when a line ends with another beat count than the first
  line;
- the frame is too small when, at ``pix_eof`` and with no fault so far, W or
  H is under 48.

After a fault the rest of the frame is ignored and nothing more is written to
the stores. The frame ends with a two-word error packet. The error packet is
formed at the faulting beat, without waiting for ``pix_eof``, and the frame
is then over. A ``pix_sof`` that truncates a frame also starts the next
frame, so a lost ``pix_eof`` costs one frame and never stalls the block. A
frame stays open, with no time-out, until ``pix_eof``, the next ``pix_sof``
or ``rst_n``.

A frame is accepted only when ``CTRL.enable`` is 1 and the sequencer is idle
or receiving. A ``pix_sof`` that arrives while a mark is processed, while its
result packet is still being sent, or while ``CTRL.enable`` is 0 is ignored
together with every beat up to the next ``pix_sof``, and ``DROPS`` counts it.
An error packet that waits for the sink does not stop a frame from being
accepted. Valid beats outside a frame are ignored.

Gradients
---------

The filter is a 3 x 3 Sobel operator computed four pixels a beat. For an
inner pixel (1 <= x <= W-2, 1 <= y <= H-2)::

    gx = p(x+1,y-1) + 2 p(x+1,y) + p(x+1,y+1) - p(x-1,y-1) - 2 p(x-1,y) - p(x-1,y+1)
    gy = p(x-1,y+1) + 2 p(x,y+1) + p(x+1,y+1) - p(x-1,y-1) - 2 p(x,y-1) - p(x+1,y-1)
    g  = (|gx| + |gy| + 4) >> 3

so g lies in 0..255 and needs no saturation. Border pixels (x = 0, x = W-1,
y = 0, y = H-1) have g = 0. Dividing the magnitude by 8 keeps the shape of a
step edge: a step of 255 levels that covers 70 % of one column gives
gradients of 89, 128 and 39 across it, not three saturated values, so the
refinement follows a sub-pixel move of the mark.

The hardware follows the block processing of "Optimizing Parallel FIR
Filter Architecture for Time-Sensitive Applications" (section 3.1, Parallel
FIR filter architecture), with a block size of four. For each of the six columns
x-1..x+4 around a beat the vertical sums ``s(x) = p(x,y-1) + 2 p(x,y) +
p(x,y+1)`` and ``d(x) = p(x,y+1) - p(x,y-1)`` are formed once, and the four
outputs share them::

    gx(x) = s(x+1) - s(x-1)
    gy(x) = d(x-1) + 2 d(x) + d(x+1)

Two line buffers keep the two rows above the incoming one. When row y
arrives, gradient row y-1 is formed. Row 0 and row H-1 are written as zeros.

Gradient stores
---------------

The gradients are written into two identical stores, F and M. Each store is
four banks of 256 x 64 bits. Gradient (x, y) is byte x mod 8 (bits 8(x mod 8)
+ 7 down to 8(x mod 8)) of word w = 16 y + floor(x / 8), which lies in bank
w mod 4 at address floor(w / 4). A row always takes 16 words, whatever W is.

Any four consecutive words lie in four different banks, so one read of each
bank gives a circular span of 32 pixels indexed by x mod 32. Rotating that
span by the start column gives any 16 consecutive pixels of a row, and
reversing it gives them in mirrored order. The bytes of a span that lie
outside the frame are zeroed after the rotation. The stores are never
cleared, so this rule keeps an earlier, larger frame or an uninitialized
SRAM out of every result.

Template step
-------------

The template store holds two 32 x 32 templates of 8-bit weights. Weight
t(i, j) of template s (``CONFIG.template``: 0 box, 1 grating) is byte i mod 8
of template word 128 s + 4 j + floor(i / 8). A template position (px, py) is
scored as::

    T(px, py) = sum over i, j in 0..31 of t(i, j) * g(px - 16 + i, py - 16 + j)

which needs 26 bits. The positions are px = 16, 24, ... up to W-16 and py =
16, 24, ... up to H-16, taken in raster order (py outer). There are 65
positions at 128 x 64 and 9 at 48 x 48. The template peak (PX, PY) is the
first position with the largest score.

Two positions are scored in each pass: position 2k from store F into one half
of the adder tree and position 2k+1 from store M into the other half, each
half with its own accumulator. A pass reads one template word and one word of
each store a cycle, 128 cycles for 1,024 taps. An odd last pass scores one
position.

The coarse step is 8 pixels, so a template must still overlap the mark well
when the mark lies up to 4 pixels from a position. A stored template is
therefore the gradient outline of the mark widened by 4 pixels on every side
(a box whose edges are 2 pixels wide becomes a frame of edges 10 pixels
wide). The test cases follow this rule, and the testbench places marks at
every offset modulo 8.

Candidate step
--------------

A candidate centre (cx, cy) stands for the point midway between pixels cx-1
and cx and between rows cy-1 and cy. Its window is columns cx-16..cx+15 and
rows cy-16..cy+15, and pixel (cx+dx, cy+dy) pairs with its mirror image
(cx-1-dx, cy-1-dy). Every pixel of the window has exactly one partner, so
each of the 512 pair products is formed once. This is the folding of
symmetric coefficients in "Optimizing Parallel FIR Filter Architecture for
Time-Sensitive Applications" (section 4.1 and its Table 3), where a
symmetric filter needs half the multipliers::

    S(cx, cy) = sum over dx in -16..-1, dy in -16..15 of
                g(cx + dx, cy + dy) * g(cx - 1 - dx, cy - 1 - dy)

S needs 25 bits. For each dy, store F reads row cy+dy at columns cx-16..cx-1
and store M reads row cy-1-dy at columns cx..cx+15, reversed, so a candidate
takes 32 reads of 16 pairs.

The grid is 17 x 17 centres around the template peak, moved inward so that
every window lies inside the frame::

    GX = min(max(PX, 24), W - 24)      cx = GX - 8 .. GX + 8
    GY = min(max(PY, 24), H - 24)      cy = GY - 8 .. GY + 8

Candidates are scored in raster order (cy outer), and the best (BX, BY) with
score C is the first with the largest score.

Refinement
----------

The four neighbours of the best centre are scored again by the same rule,
with g = 0 outside the frame: L = S(BX-1, BY), Rt = S(BX+1, BY), U = S(BX,
BY-1) and D = S(BX, BY+1). A parabola through three scores gives the offset
along each axis::

    nx = Rt - L        dx = 2 C - L - Rt
    ny = D - U         dy = 2 C - U - D

The x offset is OX = R(128 nx, dx) in 1/256 pixel when dx > 0 and |nx| <= dx,
so OX lies in -128..128 and half a pixel is a valid answer. Otherwise
``no_ref_x`` is set and OX = 0; this happens for a flat peak or for a peak on
the edge of the grid whose outer neighbour scores higher. The y axis is the
same with ny, dy, OY and ``no_ref_y``. The mark position is::

    MX = 256 BX - 128 + OX        MY = 256 BY - 128 + OY

For a clean box centred on a pixel, the candidates on either side of the
true centre score the same, the first is kept, and the parabola returns
exactly +128, so the position is exact.

``no_mark`` is set when C is under ``CONFIG.threshold``. Every step still
runs, and every field is reported with its own flags.

Edge fitting
------------

Each of the 16 entries ``SEG0`` to ``SEG15`` places a window relative to the
best centre: x0 = BX + DX and y0 = BY + DY, with DX and DY signed. An upright
edge (``orient`` 0) has a window of 16 columns by 32 rows, and the fit gives
x as a function of y. A level edge (``orient`` 1) has a window of 32 columns
by 16 rows, and the fit gives y as a function of x. For a window pixel at
column x0 + a and row y0 + b, the fitted coordinate is u and the free one v::

    orient 0:  u = a (0..15),  v = b (0..31)
    orient 1:  u = b (0..15),  v = a (0..31)

The weight of a pixel is its gradient w = g (0 outside the frame). The scan
forms, over the 512 pixels::

    N = count of w > 0         S0 = sum w
    Su = sum w u               Sv = sum w v
    Suv = sum w u v            Svv = sum w v v

The line u = a + b v that minimizes the weighted squared error is solved
from these sums::

    det = S0 Svv - Sv Sv
    nb  = S0 Suv - Sv Su
    np  = Svv Su - Sv Suv + 16 nb

``no_fit`` is set when det = 0, which covers fewer than two weighted points
and points that all share one v. Otherwise::

    SLOPE = R(256 nb, det)                     (du/dv, 8 fraction bits)
    POS   = 256 * (x0 or y0) + R(256 np, det)  (u at v = 16, in frame units)

where POS takes x0 for orient 0 and y0 for orient 1. ``no_fit`` is also set
when |SLOPE| > 32767. When ``no_fit`` is set, SLOPE and POS are 0. A
disabled entry takes no scan cycles and reports an all-zero word.

The scan reads 16 pixels a cycle from store F, 32 reads a segment: for
orient 0, read r is row y0 + r at columns x0..x0+15; for orient 1, read r is
row y0 + floor(r / 2) at columns x0 + 16 (r mod 2) onwards. The sums of all
segments are kept in the 64 x 64 fit SRAM. The line solutions then run on a
shared sequential multiplier and divider.

Sequence and cycle budget
-------------------------

After ``pix_eof`` of a good frame the sequencer runs the steps in order and
then sends the packet. The figures are for a 128 x 64 frame and 16 enabled
segments.

.. list-table::
   :header-rows: 1

   * - step
     - work
     - cycles, planned
   * - flush
     - last gradient row written, pipeline drained
     - 64
   * - template
     - 33 passes of 128 reads
     - 4,240
   * - candidates
     - 289 candidates of 32 reads
     - 9,260
   * - refinement
     - four neighbours of 32 reads, two divisions
     - 170
   * - edge scan
     - 16 segments of 32 reads
     - 560
   * - line solution
     - six products and two divisions a segment
     - 3,000
   * - result
     - 20 words with the sink ready
     - 20

The requirement is that the last result word is transferred within 26,000
cycles of the frame's last pixel beat, with the sink ready. The testbench
measures the largest such figure over a sustained workload.

With the sink ready, the last result word is transferred at most 16,978
cycles after the frame's last beat. That is the figure of a 128 x 64 frame
whose 16 enabled segments all fit: a smaller frame has fewer template
positions, a disabled segment takes no cycles, and the line solution of a
segment without a fit ends early. The bench's workload takes at most 16,720
cycles, in frames with two segments outside the frame, whose line solutions
end 129 cycles early each. A ``pix_sof`` is accepted again from the cycle in
which that word is transferred (:doc:`interface`, Meeting on one resource),
so at the minimum spacing of 28,000 cycles every frame is accepted whose
beats end at least 16,978 cycles before the next ``pix_sof``, that is within
11,022 cycles of its own ``pix_sof``. A 128 x 64 frame at full rate ends
2,047 cycles after its ``pix_sof``.

Read pipeline
-------------

Every step reads the stores through one pipeline, whose stages the floorplan
depends on:

1. the address generator registers the read request;
2. the bank address register, placed beside each macro, loads;
3. the SRAM reads; clock to ``A_DOUT`` is 5.15 to 5.45 ns at the slow corner;
4. the bank output register, within about 100 um of the macro pins, loads;
5. the rotate and mirror network forms 16 bytes, which the operand register
   at the lanes loads.

From the request register to the operand register is four cycles, and from
the bank output register to the operand register is one. The products are
registered, the adder tree takes two stages and the accumulators a third.
The SRAM clock pins are driven from an earlier tap of the clock tree, so the
read gains about 0.5 ns.

Clocks and resets
-----------------

``clk`` (7.0 ns) runs the whole datapath, the registers and the template
port. ``pclk`` (20 ns) runs only the APB slave, and the two are
asynchronous, with the ``clk`` period shorter than the ``pclk`` period.
``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a two-stage reset
synchronizer of its own domain. In test mode (``test_mode`` = 1) the
synchronizers pass the reset ports straight through, and the clock gates
(``sg13g2_slgcp_1``) take ``scan_en`` on their test input.

An APB access is passed to ``clk`` by a four-phase request and acknowledge
pair through two-stage synchronizers. The address, write flag and write data
are held in ``pclk`` registers without reset, and the read data and error in
``clk`` registers without reset, each written only while the other side is
not sampling them. The ``clk`` side captures the access when it sees the
request rise, completes every access that it has seen, and takes a new one
only after it has seen the request low. After its own reset the ``clk`` side
first waits for the request to be low. The ``pclk`` side starts a new
request only after it has seen the acknowledge low.

A reset of ``rst_n`` alone sets every register of ``clk`` to its reset value,
abandons the frame or mark in progress without a packet, cuts off a packet
being sent (``res_valid`` falls at once) and holds ``res_valid`` low and the
pixel port idle until the release. The SRAM contents, templates included,
are kept. A flag in the ``pclk`` domain is set asynchronously by ``rst_n``
and cleared on a ``pclk`` edge once the release has been synchronized into
``pclk``. The flag itself is passed through two more ``pclk`` flip-flops
without that set before the slave uses it, so ``apb_pready`` and
``apb_pslverr`` only ever change on a ``pclk`` edge. While the delayed flag
is set, every APB access ends in its first access cycle with ``apb_pslverr``
and changes nothing, and an access that was waiting for its acknowledge when
the flag rose ends with ``apb_pslverr``. The conflicts table of
:doc:`interface` gives the outcome in ``pclk`` edges from the assertion.

A reset of ``presetn`` alone ends the access in progress without a response
and holds the APB port idle (``apb_pready`` low) until the release. An access
that the ``clk`` side has already seen completes there, and its response is
dropped. The registers of ``clk`` are not touched.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``aml_pixin``
     - frame and line checks, column and line counters, line buffer writes
   * - ``aml_linebuf``
     - two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` line buffers
   * - ``aml_gradient``
     - four-pixel Sobel magnitude, packing into store words
   * - ``aml_gstore``
     - stores F and M, eight ``RM_IHPSG13_1P_256x64_c2_bm_bist`` banks, bank
       address and bank output registers
   * - ``aml_agen``
     - read requests, rotate amounts, mirror flags and frame limits for every
       step
   * - ``aml_rotmir``
     - two copies: 32 bytes in, 16 out, rotate, optional reversal, zeroing
       outside the frame
   * - ``aml_corr``
     - ``LANES`` (16) lanes of 8 x 8 multiply, adder tree in two halves, two
       accumulators
   * - ``aml_template``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist`` template store and its APB port
   * - ``aml_peak``
     - best template position and candidate, neighbour scores, sub-pixel
       division
   * - ``aml_edgefit``
     - segment sums in ``RM_IHPSG13_1P_64x64_c2_bm_bist``, line solutions
   * - ``aml_seq``
     - frame acceptance, steps, drops
   * - ``aml_regs``
     - APB3 slave, crossing to ``clk``, registers and segment table
   * - ``aml_result``
     - result packet, error packet slot, output skid buffer, trigger stamp
