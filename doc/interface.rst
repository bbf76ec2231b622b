Interface of aml
================

This is what is seen at the ports and registers of ``aml``. It is complete
enough to verify the block from. The function behind it is in
:doc:`specification`.

Ports
-----

Budgets are input and output delays against the clock of the port, taken
from the mean clock arrival at the registers. Minimum delays are 0 ns. Every
input is driven by ``sg13g2_buf_4`` and every output loaded with 10 fF. In
the ``shift`` mode both clocks run at 40 ns and every port has 10 ns in and
out.

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - clock
     - budget, ns
     - use
   * - west
     - ``pix_valid``
     - in
     - 1
     - ``clk``
     - 2.8
     - beat valid, no backpressure
   * - west
     - ``pix_data``
     - in
     - 32
     - ``clk``
     - 2.8
     - four pixels, byte 0 (bits 7..0) leftmost
   * - west
     - ``pix_sof``, ``pix_eol``, ``pix_eof``
     - in
     - 1 each
     - ``clk``
     - 2.8
     - first beat of a frame, last beat of a line, last beat of a frame
   * - east
     - ``res_valid``, ``res_last``
     - out
     - 1 each
     - ``clk``
     - 3.5
     - result word valid, last word of a packet
   * - east
     - ``res_data``
     - out
     - 64
     - ``clk``
     - 3.5
     - result word
   * - east
     - ``res_ready``
     - in
     - 1
     - ``clk``
     - 3.5
     - sink ready
   * - south
     - ``trig_valid``
     - in
     - 1
     - ``clk``
     - 3.2
     - exposure trigger, one cycle
   * - south
     - ``trig_stamp``
     - in
     - 40
     - ``clk``
     - 3.2
     - stage timestamp, valid with ``trig_valid``
   * - north
     - ``clk``, ``pclk``
     - in
     - 1 each
     -
     -
     - 7.0 ns core clock, 20 ns APB clock, asynchronous. The ``clk``
       period must be shorter than the ``pclk`` period.
   * - north
     - ``rst_n``, ``presetn``
     - in
     - 1 each
     - none
     -
     - active-low resets of ``clk`` and ``pclk``, asserted asynchronously
   * - north
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - 8.0
     - APB3
   * - north
     - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - 8.0
     - byte address
   * - north
     - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - 8.0
     -
   * - north
     - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - 9.0
     -
   * - north
     - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - 9.0
     -
   * - north
     - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - none
     -
     - 0 in functional mode; ``scan_en`` 1 and ``test_mode`` 1 in shift
   * - north
     - ``scan_in``
     - in
     - 8
     - ``clk`` (7), ``pclk`` (1)
     - 10.0 in shift
     - chain inputs
   * - north
     - ``scan_out``
     - out
     - 8
     - ``clk`` (7), ``pclk`` (1)
     - 10.0 in shift
     - chain outputs, 0 in the RTL

Pixel stream
------------

A beat is transferred in every ``clk`` cycle with ``pix_valid`` high. The
flags are read only on valid beats. A frame is a beat with ``pix_sof``,
lines of up to 32 beats each ended by ``pix_eol``, and a last beat with
``pix_eof`` (which also ends its line). Beats may come back to back or with
gaps of any length, lines too. Frames start at least 28,000 cycles apart.
Frame acceptance and the error rules are in :doc:`specification`.

Result stream
-------------

A word is transferred in every ``clk`` cycle with ``res_valid`` and
``res_ready`` both high. Once ``res_valid`` is high it stays high, with
``res_data`` and ``res_last`` unchanged, until the word is transferred,
except when ``rst_n`` is asserted. ``res_last`` marks the last word of a
packet. ``res_ready`` may be low for any number of cycles. The block holds a
finished mark result, and one error packet, until the sink takes them;
error packets leave in order before a later mark packet. When ``res_ready``
is high from the cycle in which a packet's first word becomes valid to its
last word, the packet leaves in consecutive cycles, 20 cycles for a mark
packet.

A mark packet has 20 words and an error packet 2.

.. list-table:: Word 0, header
   :header-rows: 1

   * - bits
     - field
   * - 15..0
     - frame number, the value of ``FRAMES`` after this frame was accepted
   * - 23..16
     - W in pixels; 0 in an error packet
   * - 31..24
     - H in lines; 0 in an error packet
   * - 32
     - ``no_mark``: best candidate score under ``CONFIG.threshold``
   * - 33
     - ``no_ref_x``
   * - 34
     - ``no_ref_y``
   * - 35
     - truncated: ``pix_sof`` before ``pix_eof``
   * - 36
     - line longer than 32 beats
   * - 37
     - more than 64 lines
   * - 38
     - unequal lines
   * - 39
     - frame under 48 x 48 pixels
   * - 47..40
     - words in the packet (20 or 2)
   * - 63..48
     - 0

An error packet has exactly one of bits 35 to 39 set and bits 32 to 34
clear.

.. list-table:: Word 1, trigger
   :header-rows: 1

   * - bits
     - field
   * - 39..0
     - ``trig_stamp`` of the last trigger before this frame's ``pix_sof``
       (0 if none since ``rst_n``)
   * - 40
     - fresh: a trigger arrived after the previous accepted ``pix_sof``, or
       after reset for the first frame
   * - 63..41
     - 0

A trigger in the same cycle as an accepted ``pix_sof`` belongs to the next
frame.

.. list-table:: Word 2, position
   :header-rows: 1

   * - bits
     - field
   * - 15..0
     - MX, mark x with 8 fraction bits
   * - 31..16
     - MY, mark y with 8 fraction bits
   * - 40..32
     - OX, signed, 1/256 pixel
   * - 49..41
     - OY, signed, 1/256 pixel
   * - 56..50
     - PX, template peak column
   * - 62..57
     - PY, template peak row
   * - 63
     - 0

.. list-table:: Word 3, scores
   :header-rows: 1

   * - bits
     - field
   * - 24..0
     - C, best candidate score
   * - 31..25
     - 0
   * - 57..32
     - T(PX, PY), template peak score
   * - 63..58
     - 0

.. list-table:: Words 4 to 19, segments 0 to 15
   :header-rows: 1

   * - bits
     - field
   * - 23..0
     - POS, signed, 8 fraction bits
   * - 39..24
     - SLOPE, signed, 8 fraction bits
   * - 49..40
     - N, weighted points
   * - 50
     - ``no_fit``
   * - 51
     - orient
   * - 52
     - enabled
   * - 63..53
     - 0

A disabled segment gives an all-zero word. With ``no_fit`` set, POS and
SLOPE are 0 and N, orient and enabled are reported.

Registers
---------

The APB slave is APB3 on ``pclk``. Addresses are byte addresses, every
register is 32 bits wide and ``apb_paddr[1:0]`` is ignored. An access that
reaches the core has wait states (``apb_pready`` low); their number is not
fixed, and is usually 4 to 8 ``pclk`` cycles. An access during a core reset
ends as the conflicts table below gives. ``apb_pslverr`` and ``apb_prdata``
are valid in the cycle with ``apb_pready`` high, and ``apb_prdata`` is 0 when
``apb_pslverr`` is set. ``apb_pslverr`` is low in every cycle with
``apb_pready`` low. The master must keep the setup phase (``apb_psel`` high,
``apb_penable`` low) to one cycle, as APB3 requires, and the response to a
longer setup phase is not defined. Unused bits read as 0 and are ignored on
writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - R
     - 0x414D4C01
     - block identity
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable``: frames are accepted
   * - 0x008
     - ``STATUS``
     - R
     - 0
     - bit 0 receiving (from an accepted ``pix_sof`` until the frame ends
       or faults), bit 1 processing, bit 2 sending (a mark or error packet
       is held or being sent), bit 3 busy (any of the three, or an error
       packet waiting)
   * - 0x00C
     - ``CONFIG``
     - RW, locked
     - 0
     - bits 24..0 ``threshold``, bit 31 ``template`` (0 box, 1 grating)
   * - 0x010
     - ``FRAMES``
     - R
     - 0
     - bits 15..0: frames accepted since ``rst_n``, wrapping
   * - 0x014
     - ``DROPS``
     - R, write clears
     - 0
     - bits 15..0: frames ignored, saturating at 0xFFFF
   * - 0x040 + 4 k
     - ``SEG0`` .. ``SEG15``
     - RW, locked
     - 0
     - bits 7..0 DX and 15..8 DY (signed), bit 16 orient, bit 17 enable
   * - 0x800 + 4 k
     - ``TEMPLATE``
     - RW, locked
     - none (SRAM)
     - template word floor(k / 2), bits 31..0 for even k and 63..32 for odd
       k, k = 0..511

Locked means that a write while ``STATUS.busy`` is 1 ends with
``apb_pslverr`` and changes nothing. ``STATUS.busy`` is 1 from an accepted
``pix_sof`` until the last word of that frame's packet has been transferred,
or until its fault when its error packet is lost, and while an error packet
waits. A ``TEMPLATE`` read while busy also ends
with ``apb_pslverr``, because the template store is being read by the
datapath. Reads of every other register are served at any time. An access
to an unmapped address, and a write to ``ID``, ``STATUS`` or ``FRAMES``,
ends with ``apb_pslverr`` and changes nothing.

To load a new set of settings, the host clears ``CTRL.enable``, waits for
``STATUS.busy`` to be 0, writes ``CONFIG``, the segments and the template,
and sets ``CTRL.enable`` again. A mark is therefore always processed with
one complete set of settings.

Meeting on one resource
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - template access during any step, or from ``pix_sof`` to the last
       result word
     - ends with ``apb_pslverr``, no effect
   * - write to ``CONFIG`` or ``SEGk`` while busy
     - ends with ``apb_pslverr``, no effect
   * - write to ``CTRL`` while busy
     - served; clearing ``enable`` affects only later frames
   * - ``pix_sof`` while a mark is processed or its packet is being sent
     - frame ignored whole, ``DROPS`` counts it
   * - ``pix_sof`` in the cycle in which the last word of a mark packet is
       transferred
     - the frame is accepted if ``CTRL.enable`` is 1; in the cycle before,
       it is ignored whole and ``DROPS`` counts it
   * - ``pix_sof`` while ``CTRL.enable`` is 0
     - frame ignored whole, ``DROPS`` counts it
   * - ``pix_sof`` while a frame is received
     - current frame ends with an error packet (truncated), the new frame
       is accepted if ``CTRL.enable`` is 1
   * - frame error while an earlier error packet still waits
     - the new error packet is lost and ``DROPS`` counts it when its
       faulting beat comes two or more cycles (three or more when the frame
       faults on its own ``pix_sof`` beat) before the cycle in which the
       waiting packet's last word is transferred, and kept when it comes
       later
   * - ``DROPS`` write in the cycle a drop is counted
     - the order is free: the counter is 0 or 1 afterwards
   * - ``trig_valid`` in the cycle of the accepted ``pix_sof``
     - the stamp belongs to the next frame
   * - ``rst_n`` asserted during an APB access
     - the access ends with ``apb_pslverr``, except that one ending on the
       first, second or third ``pclk`` edge after the assertion (up to the
       fourth where the flag's first flip-flop resolves late) may end
       normally, because the ``clk`` side completed it before the reset: a
       read returns the value from before the reset, a register write is
       then undone by the reset, and a template write has taken effect. A
       template write that ends with ``apb_pslverr`` may or may not have
       taken effect, and every register is at its reset value
   * - APB access whose setup phase comes after ``rst_n`` is asserted,
       until the release has reached ``pclk`` (up to 8 ``pclk`` cycles
       after the release)
     - ends with ``apb_pslverr`` and no effect: in its first access cycle
       when its setup phase is on the third ``pclk`` edge after the
       assertion or later, and after up to two wait states before that
       (the fourth edge and three wait states where the flag's first
       flip-flop resolves late)
   * - ``rst_n`` asserted during a packet
     - ``res_valid`` falls at once, and the packet is not sent again
   * - ``presetn`` asserted during an APB access
     - no response; if the ``clk`` side has seen the access it completes
       there
   * - APB access in the first cycle after ``presetn`` is released
     - served normally, possibly with more wait states; while the ``rst_n``
       row above applies, it ends with ``apb_pslverr``, possibly after wait
       states
   * - pixel beats and triggers while ``rst_n`` is asserted and in the two
       ``clk`` cycles after its release
     - ignored
