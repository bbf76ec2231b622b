Integration notes
=================

``aml`` is delivered in two revisions that differ only in their outline.
Revision A is the block as floorplanned, and revision B (``aml_b``) cedes a
strip of 147.42 um at the south edge to the stage-position block below. Both
are the same cell, ``aml``, with the same ports, netlist function, clocks and
constraints, and the chip uses exactly one of them. ``make views`` builds the
hand-off views of a revision into ``build/views/BLOCK``.

Outlines and placement
----------------------

.. list-table::
   :header-rows: 1

   * - revision
     - die in the GDS frame (um)
     - size (um)
     - core (um)
     - rows
   * - A (``aml``)
     - (0, 0) to (2333.76, 1666.98)
     - 2333.76 x 1666.98
     - (10.08, 11.34) to (2323.68, 1655.64)
     - 435
   * - B (``aml_b``)
     - (0, 147.42) to (2333.76, 1666.98)
     - 2333.76 x 1519.56
     - (10.08, 158.76) to (2323.68, 1655.64)
     - 396

B's GDS keeps A's frame, so its cell is placed at the same origin as A's.
Its LEF starts at its own lower-left corner, so in the chip's DEF B is placed
at A's placement point plus (0, 147.42) um, in R0, the orientation in which
the views were checked. With either placement every west, north and east pin
of B lies exactly where A's does, and the 41 south pins keep their order, x,
layer and width on B's south edge.

The 11.34 um margin between the core and the die holds no cell. The
block uses Metal1 to Metal5 for signals and TopMetal1 for its grid, and the
chip may route on TopMetal2 between its own supply straps.

Pins
----

The ports, their clocks and budgets are listed in ``doc/interface.rst``. The
pin order table of each revision (pin, side, layer, x and y in the GDS
frame, order along the edge) is ``views/aml_pins.csv`` for A and
``views/aml_b_pins.csv`` for B, generated from the final DEF by
``flow/lib/pin_table.py`` and compared with the built table by
``make views``.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - count
     - layer
   * - west
     - ``pix_*``
     - 36
     - Metal3
   * - east
     - ``res_*``
     - 67
     - Metal3
   * - south
     - ``trig_*``
     - 41
     - Metal2
   * - north
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``apb_*``, ``scan_*``,
       ``test_mode``
     - 103
     - Metal2

Supply
------

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps:
4.0 um wide, upright, one pair every 75.6 um. The chip must give:

- horizontal TopMetal2 straps of at least 10 um, one ``VDD`` and one ``VSS``
  strap every 151.2 um, the first ``VDD`` strap centred 37.8 um below the
  block's top edge and each ``VSS`` strap 75.6 um below a ``VDD`` strap;
- ``TopVia2`` arrays at every crossing with a strap of the same net.

Both revisions keep the top edge, so they meet the same straps, except that
the lowest strap of each net falls in B's strip. The static drop inside the
block, fed at those crossings, is at most 0.5% of the supply in both
revisions (sign-off goal), which leaves 2.5% of the 3% to the chip's grid.

Clocks
------

``clk`` (7.0 ns) and ``pclk`` (20 ns) are asynchronous, the ``clk`` period
shorter than the ``pclk`` period (:doc:`interface`, Ports), and each port is
timed against the clock of its interface. Every port budget counts from the
mean clock arrival at the block's registers, so the receiver, the result
sink and the APB master must be clocked at that arrival:

.. list-table::
   :header-rows: 1

   * - clock
     - register arrival, slow corner (``r41``)
     - mean
   * - ``clk``
     - 2.061 to 2.658 ns
     - 2.332 ns
   * - ``pclk``
     - 0.688 to 0.747 ns
     - 0.723 ns

These are revision A's, measured by ``checks/clock_tree.tcl`` with 1.12
times the extracted capacitance and the kit's Liberty. B keeps A's trees.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - func mode
     - shift mode
   * - ``pix_*`` in
     - 2.8 ns of 7.0 after the ``clk`` edge at the mean arrival, min 0
     - 10 ns of 40
   * - ``res_ready`` in, ``res_*`` out
     - 3.5 ns of 7.0, min 0
     - 10 ns of 40
   * - ``trig_*`` in
     - 3.2 ns of 7.0, min 0
     - 10 ns of 40
   * - ``apb_*`` in / out
     - 8.0 / 9.0 ns of 20, min 0
     - 10 ns of 40
   * - ``scan_in*`` / ``scan_out*``
     - 3.5 ns (no traffic)
     - 10 ns of 40
   * - ``rst_n``, ``presetn``
     - at most 3.0 ns from the port to the synchronizers, no hold
     - at most 10 ns to every flop, no hold

Inputs are driven by ``sg13g2_buf_4`` and outputs load 10 fF in sign-off.
The timing views are written without a driving cell, so the chip's own
drivers and loads apply.

The hand-off constraints are one SDC file for each mode and corner
(``aml_func_slow.sdc`` to ``aml_shift_fast.sdc``), written from the final
database by ``flow/lib/views_sdc.tcl``, and a timer reads each of them with
nothing else. The repository's SDC files count each budget from the clock
arrival at the register nearest the mean, through sign-off's SDC script
(``at_mean_arrival``). In the hand-off files each budget is a plain number
from the ideal clock edge: the budget above plus that register's late arrival
for ``-max`` and its early arrival for ``-min`` (input delays), or less them
(output delays). The clocks are propagated. Every file sets a maximum
transition of 0.75 ns on the design, as the repository's SDC does, and
``make views`` fails a file without it. ``make views`` also times the view
netlist and parasitics with each hand-off file and with the repository's SDC
and requires the same slack on every port, path group and in all, within
0.025 ns. The arrivals in the files of run ``r41`` (release 1.2), from its
final database with the kit's Liberty and each corner's own parasitics,
are:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` mean, late, early (ns)
     - ``pclk`` mean, late, early (ns)
   * - slow
     - 2.201, 2.332, 2.070
     - 0.683, 0.721, 0.640
   * - typical
     - 1.380, 1.464, 1.296
     - 0.415, 0.440, 0.389
   * - fast
     - 0.921, 0.979, 0.862
     - 0.264, 0.281, 0.247

These are revision A's; B's files hold the same figures but ``clk`` at the
slow corner, whose register nearest the mean reads 2.330 late and 2.072
early.

Resets
------

``rst_n`` resets the ``clk`` domain alone: every ``clk`` register returns to
its reset value, the frame or mark in progress is dropped without a packet, a
packet being sent is cut off (``res_valid`` falls at once), and the SRAM
contents, templates included, are kept. While it is asserted, and until its
release has reached ``pclk``, APB accesses end as the conflicts table of
:doc:`interface` gives. ``presetn`` resets the APB slave alone: the access in
progress ends without a response and ``apb_pready`` stays low until the
release, and no ``clk`` register is touched. Each reset is asserted
asynchronously and released through a two-stage synchronizer of its own
domain, so it may be released at any time.

Scan
----

Eight chains are stitched by location: ``scan_in[6:0]`` to ``scan_out[6:0]``
on ``clk`` and ``scan_in[7]`` to ``scan_out[7]`` on ``pclk``, 5,338 flops in
all (749 or 750 on each ``clk`` chain and 89 on the ``pclk`` chain in
``r41``). ``scan_en`` = 1 shifts, and ``test_mode`` = 1 routes
both resets around their synchronizers and lets ``scan_en`` open every clock
gate. Sign-off's shift mode holds both at 1 with both clocks at 40 ns, and
functional mode holds both at 0.

Cell libraries
--------------

The flow repairs the block with the kit's cell Liberty (revision 0.1.4), and
``make views`` writes the timing models (``aml_*.lib``) from it. Sign-off
times the block with the flow platform's copy (revision 0.1.3), which reads
the slowest paths faster at the slow corner (worst setup slack 0.047 ns
larger in ``r41``, 0.12 to 0.13 ns in ``r37``). The block
meets setup and hold in both. From the final databases of run ``r41``
(release 1.2), the worst of func and shift mode: the kit's from the flow's
final reports (``build/BLOCK/reports/final_corners.txt``), the platform's
from sign-off:

.. list-table::
   :header-rows: 1

   * - revision, cell Liberty
     - setup, slow corner
     - hold, fast corner
     - hold, slow corner
   * - A, kit 0.1.4 (models)
     - +0.065 ns
     - +0.052 ns
     - +0.175 ns
   * - A, platform 0.1.3 (sign-off)
     - +0.112 ns
     - +0.062 ns
     - +0.215 ns
   * - B, kit 0.1.4 (models)
     - +0.065 ns
     - +0.052 ns
     - +0.175 ns
   * - B, platform 0.1.3 (sign-off)
     - +0.112 ns
     - +0.062 ns
     - +0.215 ns

A chip team that times the netlist and SPEF with either revision of the cell
library, or reads the models beside it, sees the block meet its clocks.
Sign-off of ``r41`` passes on both revisions under the release bars. B's
figures equal A's here, since B keeps A's routing outside the strip.

SRAM views
----------

The twelve SRAMs are the kit's RM_IHPSG13 macros. Their fast Liberty exists
only at 1.32 V and -55 C, so the fast corner times them at -55 C against cells
at -40 C. Their LEF abstracts state no antenna values, and every SRAM pin
net is protected by the flow's antenna repair only as far as the LEF shows
it. The power figure of the block rests on the SRAM Liberty's power tables at
the typical corner and is an estimate.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views/BLOCK``
     - use
   * - layout
     - ``aml.gds``
     - merge into the chip's GDS
   * - abstract
     - ``aml.lef``
     - chip floorplan, placement and routing
   * - timing models
     - ``aml_slow_1p08V_125C.lib``, ``aml_typ_1p20V_25C.lib``,
       ``aml_fast_1p32V_m40C.lib``
     - top-level timing, each written with its own corner alone
   * - netlist
     - ``aml.v``
     - flat timing, equivalence and gate-level simulation
   * - parasitics
     - ``aml_slow.spef``, ``aml_typ.spef``, ``aml_fast.spef``
     - flat timing with the netlist
   * - constraints
     - ``aml_func_slow.sdc``, ``aml_func_typ.sdc``, ``aml_func_fast.sdc``,
       ``aml_shift_slow.sdc``, ``aml_shift_typ.sdc``, ``aml_shift_fast.sdc``
     - the block's modes at each corner, standing alone
   * - pin order
     - ``aml_pins.csv``
     - pin placement of the chip and its checks
