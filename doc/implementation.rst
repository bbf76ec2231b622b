Sadalmelik-AML implementation
=============================

``aml`` is built as one flat level in IHP SG13G2 with 12 SRAM macros and
timed flat. The outline, macro places, pins, power grid and scan follow from
the sizes below. Figures name the run in ``runs/`` that gave them. ``aml``
is the only level, and it is timed flat.

Size and lanes
--------------

We count cells by unit with each unit mapped on its own (the hierarchical
count in ``synth_units.txt``). The first synthesis (run ``r01``) gave 29,184
cells in units against the plan's 21,950 before buffers, so it was 7,234
over. The correlation array, which the lane count sets, was 2,360 under its
estimate. The excess sits in sequential arithmetic of the edge fitter
(+5,470), the peak unit (+2,130) and the address generator (+1,020).

The plan allows 12 lanes only when the first synthesis is over size by more
than the 1,500 instances that 12 lanes save. That holds here, but 12 lanes
would not bring the block back to its planned size. They would still leave
it about 5,700 over, add the area of a 27-pair buffer, and take the mark from
16,720 to about 24,000 of its 26,000-cycle budget. We keep ``LANES`` = 16 and
correct the planned size instead:

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - corrected
   * - cells in units, synthesized
     - 21,950
     - 28,600
   * - cells after placement (scan, ties, port buffers, repair)
     - 26,450 with the tree
     - 44,600
   * - cells after the clock trees and hold repair (estimate)
     - 26,450
     - 50,000

The locked limit is 62,000 cells. Run ``r02`` gives the present count by
unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - ``aml_edgefit``
     - 8,308
     - 3,500
   * - ``aml_corr``
     - 7,340
     - 9,700
   * - ``aml_peak``
     - 3,432
     - 1,300
   * - ``aml_agen``
     - 2,244
     - 1,200
   * - ``aml_gradient``
     - 2,055
     - 2,600
   * - ``aml_regs``
     - 1,259
     - 2,200
   * - ``aml_rotmir`` (two)
     - 1,234
     - 2,800
   * - ``aml_gstore``
     - 970
     - 1,000
   * - ``aml_result``
     - 810
     - 700
   * - ``aml_pixin``
     - 467
     - 400
   * - ``aml_template``
     - 208
     - 300
   * - ``aml_seq``
     - 71
     - 600
   * - ``aml_linebuf``
     - 66
     - 150
   * - total
     - 28,538
     - 21,950

The table comes from ``flow/lib/units.py``. The flat netlist that the flow
places is mapped for delay and holds more cells (35,600 with the macros).

Outline
-------

The outline is 1.4 times wider than tall, and the core holds the cell area
A_cells and the macro area A_macros at 50% utilization. With side margins
m_x = 10.08 um (21 sites) and m_y = 11.34 um (3 rows), the die height h
solves::

    (1.4 h - 2 m_x) (h - 2 m_y) = (A_cells + A_macros) / 0.5

The core height is then rounded to whole 3.78 um rows and the width to whole
0.48 um sites. Before RTL freeze A_cells was the synthesized area, which
scan, repair and the clock trees then grew by more than half (``r16``: 58.2% of the
core after routing). The outline is now fixed by the area measured at RTL
freeze in ``r16``: A_cells = 820,374 um2 (``frozen_cell_area`` in
``flow/aml/setup.tcl``) and A_macros = 1,081,647 um2 give a die of 2333.76 x
1666.98 um and a core of 2313.60 x 1644.30 um (435 rows) at 50.00%.

Revision B cedes the lowest rows of the core::

    strip rows = floor(H (1 - U_A / 0.55) / 3.78)

with H the core height and U_A the utilization of revision A. At U_A = 0.50
this is 39 rows (147.42 um). No macro and no west or east pin lies in
that band, so revision B keeps every macro and side pin where A has it.

Floorplan
---------

The floorplan script (``flow/aml/floorplan.tcl``) finds the macros and pins
by query and places them from the outline.

- Store F is at the west edge and store M at the east edge, four banks each,
  in two pairs. The lower bank of a pair is flipped (MX, pins up) and the
  upper one unrotated (R0, pins down), so both face a 110 um channel that
  holds their bank address and bank output registers, their own copy of the
  write data and mask, and the half of each rotate network that turns their
  bytes. The plan's 70 um channel left global routing with overflow over the
  upper pairs (``runs/r08_r10_channels.rst``). The backs of two pairs
  are 25 um apart and take a hard blockage. The lowest bank stands 20 um
  above the strip band.
- LB0 (R0) over LB1 (MX) are at the north-west corner, facing a 70 um
  channel. TPL is at the north-east corner and FIT below it, across a 70 um
  channel, both R0.
- The north gap between LB0 and TPL is 638 um wide. It takes the north pins
  and the clock roots.
- Rows are cut 4 um around every macro. Soft blockages 60 um wide sit at the
  inner mouth of every channel, so global placement keeps the exits open.
- The lanes, rotate networks, peak and edge fitter fill the middle of the
  core between the stacks.

No macro is rotated by 90 degrees, because that would turn the SRAMs' Metal4
supply bars parallel to the Metal5 straps.

Pins
----

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - layer
   * - west
     - ``pix_*``
     - Metal3
   * - east
     - ``res_*``
     - Metal3
   * - south
     - ``trig_*``
     - Metal2
   * - north
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``apb_*``, ``scan_*``,
       ``test_mode``
     - Metal2

West and east pins lie between the top of the stacks and the lower north
macro, above the strip band. Each group is centred in its span at a pitch of
whole tracks.

Power grid
----------

Metal1 rails (0.44 um) follow the rows and join TopMetal1 straps (4.0 um,
75.6 um pitch, upright) directly. Metal5 straps (2.0 um, 75.6 um pitch) lie
mid-row, clear of the rail vias. Over every SRAM a macro grid adds Metal5
straps at 15.12 um pitch, under the shortest supply bar of any SRAM (the
19 um ``VDDARRAY!`` bar of the 64 x 64 SRAM), and joins them to the
``VDD!``, ``VDDARRAY!`` and ``VSS!`` bars on Metal4 and to TopMetal1. The
block's supply pins are the TopMetal1 straps. The floorplan stage fails if a
supply pin of any instance is on no supply net.

Supply from the chip
~~~~~~~~~~~~~~~~~~~~

TopMetal2 belongs to the chip, and the chip's grid feeds the block only where
its straps cross the block's TopMetal1 straps. We assume, and the chip must
provide, this grid over the block:

- horizontal TopMetal2 straps (the kit's preferred direction), 10.0 um wide,
  at 151.2 um pitch for VDD and the same for VSS;
- the first VDD strap centred 37.8 um below the block's top edge and each
  VSS strap half a pitch below a VDD strap, so revision B, which keeps the
  top edge, meets the same straps;
- a TopVia2 array at every crossing of a TopMetal2 strap with a TopMetal1
  strap of the same net (2 x 5 cuts under a 10 um strap).

The kit allows TopMetal2 down to 2.0 um wide, and wires of 5 um or more need
5.0 um spacing along 50 um. We take 10 um, which carries the block's
33 mA many times over, and a pitch of twice the TopMetal1 pitch, which keeps
the pair at 13% of the layer and leaves room for the chip's own routing.

Sign-off feeds each rail at these crossings. ``signoff/sources.py`` reads the
TopMetal1 straps from a final DEF and writes their crossings with this grid
as ``power.sources``, counting the TopMetal2 positions from the die's top
edge. ``signoff/aml.toml``
includes the result, ``signoff/aml_sources.toml``, written from ``r19``'s DEF
(330 VDD and 341 VSS crossings). The same command on revision B's DEF writes
``signoff/aml_b_sources.toml``, in which the lowest strap of each net falls
off.

Static drops of the block and of the chip's grid add up, so the 3% per rail
is shared out. The block takes 0.5% (6 mV at 1.2 V) up to its TopMetal1
straps, and the chip keeps 2.5% for its TopMetal2 grid, the TopVia2 arrays
and everything above them. Measured on the ``r19`` database at the
workload's 39.1 mW (``signoff run signoff/aml.toml --only ir`` with the
build of ``r19``, other pitches with fragments from ``--pitch``):

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
   * - every TopMetal1 strap along its length (sign-off of ``r19``)
     - 0.058%, 0.698 mV
     - 0.061%, 0.726 mV
   * - crossings, 75.6 um pitch
     - 0.059%, 0.703 mV
     - 0.062%, 0.741 mV
   * - crossings, 151.2 um pitch (assumed grid)
     - 0.058%, 0.701 mV
     - 0.061%, 0.733 mV
   * - crossings, 302.4 um pitch
     - 0.062%, 0.738 mV
     - 0.067%, 0.808 mV

The worst drop lies in the Metal1 rails and the Metal5 straps, so the feed
pitch moves it only by a few microvolts. At 75.6 um the worst cells lie
farther from the nearest crossing than at 151.2 um, and the mean drop
(0.089 against 0.096 mV on VDD) shows the denser feed. The sources are ideal
points on TopMetal1, so the TopVia2 arrays are not in the figures. At 2.2 ohm
a cut and an average of 0.1 mA a crossing, they add about 0.02 mV
(estimate), which is in the chip's share.

Clocks and scan
---------------

Scan replacement runs in the floorplan stage, before the power grid, because
``scan_replace`` fails on this kit once a grid exists. The scan stage
(``flow/lib/scan.tcl``) then stitches eight chains by location from the
placed flops: seven on ``clk`` and one on ``pclk``, which takes every flop
whose clock pin ``pclk`` reaches. A flop behind a clock gate belongs to the
gate's clock, and no chain ends on a synchronizer's first stage. In run
``r11`` the ``clk`` chains hold 749 or 750 flops and the ``pclk`` chain 89.

The clock stage (``flow/lib/cts.tcl``) builds the tree of each clock in two
parts. Below the region roots and the clock gates, the flow builds every
subtree itself. Above them, the tree builder makes only the trunk from the
clock port in the north gap, with ``buf_16`` cells and clusters of at most 8
sinks, because the kit's fanout limit of 8 binds the tree too.

No vertical routing layer crosses an SRAM, so a branch that joins registers
above and below a bank is routed around it. The registers of each clock
that no gate drives are therefore grouped by the macros right above and
below them (registers with no macro above or below, as in the north gap,
form groups of their own), and each group (a region) hangs on a root buffer
placed at its register nearest the die's middle column, the side from which
the trunk reaches it. Each clock gate with more than 100 registers is split into
copies by location within its groups, and every gate and copy gets a buffer
beside it that drives its subtree, because the gate cell's own drive is the
smallest. The gate of the edge-fit solver stays whole
(``clock_gate_whole``), because its registers pass 5.4 ns paths among
themselves and its five copies put up to 0.6 ns of skew under them in
``r29``.

A subtree is built from the bottom. Its registers are cut into leaves of at
most 8, by halving along the longer side of their spread, and a leaf wider
than 160 um (half perimeter) is halved again. Each leaf gets a buffer at its
centre. The leaf buffers are then grouped by 8 in the same way, each group
under a branch buffer, until 8 or fewer remain for the root. Every buffer is
the smallest of ``buf_4``, ``buf_8`` and ``buf_16`` whose load limit (45 fF,
90 fF, none) covers its input pins and its wire. The wire is taken at the
platform's clock wire capacitance of 0.145 fF/um over the larger of the
group's half perimeter and 0.6 of its star length from the buffer, the
share of a star that a Steiner route of eight pins about its centre
usually keeps. The kit's Liberty gives both ``buf_4`` at 45 fF and
``buf_8`` at 90 fF an output slew of about 0.06 ns at the typical corner,
so stages of any size take about the same delay, and most leaves are ``buf_4`` cells, which take half the
internal energy of a ``buf_8`` at every edge. A subtree of 64 registers has
two levels below its root, and the solver's 382 registers have three.

The tree builder's own subtrees were binary H-trees, about eight levels of
16x buffers below a region of a thousand registers, and it padded every
other branch to their depth. In ``r37`` that tree held 490 ``buf_16`` and
965 ``buf_8`` cells, which took 16.7 of the block's 40.7 mW, and its
registers arrived between 1.666 and 2.661 ns at the slow corner. The trunk
now has about 100 sinks. It is still the tree builder's H-tree, with a
buffer every 300 um, so the subtree roots sit about eight buffers below the
port and take about two thirds of the insertion delay. A register then lies
one to four buffers below its root, plus the gate where there is one.

In the bands between the SRAMs the trunk's branch buffers often land across
a macro, so every trunk buffer that lies more than 20 um from the centre of
its loads is moved there when that centre is clear of the macros. A
padding buffer of the tree builder is taken out where its registers would
still arrive no earlier than the earliest register does. A balance step
then gives the highest subtree whose registers all arrive more than 0.45 ns
before the latest register (``clock_balance_window``) a ``buf_4`` at its
top, again each round, and never delays a register past the latest one. The
SRAM clock pins leave the tree while it is built and then hang on a buffer
of their own, fed from the tree net within 900 um whose arrival puts the pin
about 0.5 ns ahead of the mean register arrival, by a route that passes no
macro. The SDC is read again with the tree built, so the port budgets count
from the new mean arrival, and setup and hold are repaired with the slow and
fast corners loaded, hold with a 50 ps margin.

Setup repair can string fanout-1 ``rebuffer`` cells (the name that setup
repair gives its buffers) in series on a path that
it is not working on: after the tree in the rebuild of release 1.0
(``r27``), 35 ``sg13g2_buf_1`` within a few microns added 3.3 ns to a path
into the edge-fit accumulator. After every setup repair, each such cell that
drives only the next cell of a chain from within 10 um is removed, the last
one staying since it drives the real loads, and setup is repaired again
without buffering. Clock tree, balance and hold buffers have names of their
own and are never taken. Removing whole chains instead, in ``r29``, left a
``nand2_2`` driving 48 loads at 0.95 ns of slew.

In ``r19`` the routed wires, extracted and read with the slow corner's
capacitance scale, put the ``clk`` registers between 1.315 and 2.372 ns, and
the spread lay within both the gated and the ungated registers, from the
padding trim and the region subtrees. With a balance window of 0.4 ns on
that tree, ``r20`` narrowed the spread to 0.76 ns but put the insertion delay
at 3.092 ns, over the 3.0 ns limit, because the early subtrees were padded
up to a late tree. With the subtrees above, the latest register comes
earlier instead. After the tree on ``r37``'s placement, the ``clk``
registers arrived between 2.437 and 2.880 ns at the slow corner on the
placement estimate, which reads about 0.15 ns later than the extracted
wires did in ``r37``, and the ``pclk`` registers between 0.662 and 0.711 ns.

The placement estimate read the trunk's long wires slower than extraction
did, the more so the longer the path: on ``r38``'s final database it put the
registers between 2.385 and 2.817 ns where the extracted wires of the slow
corner gave 2.083 and 2.696 ns, so the balance saw the gates at the far end
of the east trunk as timely and ``r38`` ended with a spread of 0.613 ns. The
tree stage therefore estimates clock wires at 0.8e-3 kohm/um and
1.58e-4 pF/um (``clock_wire_estimate``), against the platform's 2.49e-3 and
1.45e-4: the capacitance is that of the routed clock nets over 400 um, by
layer, and the resistance the value at which the estimate on that database
gave 2.094 to 2.687 ns, mean 2.425 ns, against 2.083 to 2.696 ns, mean
2.417 ns, extracted. Signal wires keep the platform's estimate.

The receiver and the sink are balanced to the mean arrival, so the ECO
works on the port registers of every data port (``port_clock_skip`` lists
the inputs that have none). Each leaf net whose port registers arrive more
than 0.2 ns before the mean gets ``buf_2`` cells in series in their clock
pins, read again after each one, until the earliest of them is within
0.2 ns, at most three (``port_clock_buffers``); in ``r36`` one buffer had
left ``u_pixin.in_sof`` 0.380 ns early, outside the 0.3 ns window. A clock gate
at least half of whose registers are port registers more than 0.2 ns late
moves its clock input to an earlier ungated tree net within 400 um. Every
other late port register moves its clock pin up its own subtree, to the
input net of a tree buffer above it whose arrival takes it closest to the
mean, with fewer than eight loads on that net. The net must be driven by a
tree buffer, never by a clock gate cell: in ``r22`` two registers moved onto
a gate's own output net had a clock slew of 150.83 ps at the typical corner
(limit 150). Global routing estimates these arrivals about 0.6 ns later than
extraction does, so this is done on the routed wires.

Routing
-------

Global routing uses Metal1 to Metal5 and keeps 0.2 of Metal3 and Metal5 and
0.3 of the other layers for the detailed router. No vertical signal layer
crosses an SRAM, so a net with pins above and below one is routed around
it, and the placement estimate misses the detour. Of the 241 nets over the
flow's slew or load limit in ``r19``'s routed database, 162 had pins on both
sides of a macro and 43 more drove SRAM inputs. The stage therefore repairs
slew, load, setup (0.05 ns in hand) and hold (0.05 ns) on the global routes,
with each corner's layer capacitance scaled as the extraction corners are,
and routes the touched nets again. In ``r39`` those incremental routes
reported a total overflow of 5.2 million on Metal5 (808% usage, 65,523 in one
gcell: a count below zero read as unsigned), while a whole global route of
the same database had none at 15.4% usage, so the stage now routes the whole
design again after the repair and gives the detailed router those guides.
Nets then take somewhat different routes than the repair saw: setup went
from +0.039 to -0.389 ns at the slow corner, on a ``nor2b_1`` that the new
route left at 1.01 ns of slew, which the ECO's limits pass repairs on the
extracted wires. Detailed routing places the fill first
and repairs antennas with ``sg13g2_antennanp`` diodes, up to three rounds.

The ECO stage (``flow/lib/eco.tcl``) then reads the routed wires extracted
in a session of its own, because extraction drops the router's patches from
the database it works on. Each of two rounds (``eco_rounds``) takes out the fill,
makes the port register moves above, buffers every SRAM pin over 70% of its
slew or load limit (``macro_pin_margin``), repairs design rules, setup
(0.05 ns in hand) and hold (0.05 ns), legalizes, destroys the wires of every
net whose cells or pins changed, and routes those nets again with the same
antenna repair. The ECO and the final reports read each corner with
sign-off's capacitance scale (1.12 at the slow corner, 0.88 at the fast one).
A round can leave timing worse, since the nets it routes again take new
paths, so each round's database is kept and the best one, by slack misses
first and slew or load violations second, becomes the result; in ``r20``
the first round was the best of three. In ``r39`` A's first round left
-0.082 ns and its second -0.049 ns, both in the kit's Liberty, each losing
0.09 to 0.12 ns of its repair when its nets were routed again. A round that makes worse the worst
slack of the check it repairs (hold where hold fails and setup is met,
setup otherwise) is dropped, and the database before it is kept, the routed
one for the first round, whether or not port register work is left. In
``r37`` B's round took setup from +0.067 to -0.329 ns through a fanout
buffer that design repair placed on the net from ``gw_valid``, and on that
routed database the rule now drops the round. Late port registers that no
net fits are listed in ``reports/eco_port_registers.txt`` with the reason
for each net, and they no longer start a round. The passes below then run
on the database that is kept, in a session of their own when that is not
the one in memory. The router can also lengthen a net
that the round did not touch: in ``r23`` the wire of an SRAM data pin that
had been at 62% of its slew limit grew from 0.06 to 0.13 pF, and the pin
reached 0.5955 ns against 0.5952. A last pass therefore measures every
SRAM pin again and buffers those over 90% of their limits
(``macro_pin_final_margin``), routing again only the nets that this changes
(2 pins, 7 nets in ``r25``).

Two more passes follow, each routing again only the nets it changes. The
diodes of a round's antenna repair count as load, and in ``r32`` they put
two ``buf_1`` fanout buffers over the Liberty's 300 fF. Routed nets also
detour around the SRAMs further than their global routes: ``r37`` left 142
pins over the SDC's 0.75 ns after its ECO, up to 1.907 ns on a ``buf_1``
fanout buffer with 1,328 um of wire for 311 um of span. So the driver of
every net with a pin over the SDC's slew or load limits takes the next
larger size, up to three times (``limit_passes``), and a driver that has
no larger size gets a ``buf_4`` beside it that takes over its loads (in
``r38``, 15 such drivers were ``nand2_2``, ``o21ai_1`` and hold delay
cells). Design repair there split nets whose diodes it counted as fanout
and cost 0.36 ns of setup in ``r34``. Then a clock pin pass looks for register clock pins over 0.18 ns
of slew at the slow corner (sign-off's limit is 150 ps at the typical
corner, and the pins read 1.35 to 1.68 times their typical slew at the slow
corner in ``r36``, the least where the wire dominates). On each such leaf
net, the register farthest from the driver and every load within 40 um of
it move to a ``buf_16`` beside the driver, so that the leaf's own loads no
longer see the long wire; the pass repeats once if pins are left. In
``r36`` the pass instead moved ``acc[6]`` to the nearest leaf of its gate,
178 to 157 ps at the typical corner, which was not enough. In the first
trial of the buffer (``r37``'s) the wires to the far registers measured
0.11 to 0.18 pF, and a ``buf_4`` left ``acc[6]`` at 0.329 ns at the slow
corner and a path from the delayed ``u_edgefit.shifting`` at -0.159 ns;
a ``buf_16`` in its place in the same database gave 0.148 ns and
+0.069 ns (``runs/r37_release_1_1.rst``).
A late port register moves up its subtree only onto a net whose driver lies
within 400 um and whose pins have at most 0.15 ns of slew at the slow
corner, since in ``r32`` two registers moved onto an upper net of the
solver's whole subtree reached 274 ps.

Every legalization in the ECO holds the cells that the repair left as they
were (placement status ``LOCKED``), so that only new and resized cells move
and only their nets are routed again: on ``r39``'s routed database the two
rounds then changed 285 and 28 cells, where they had changed 827 and 54,
and the ECO ended 0.010 ns better. A round still loses its setup repair
once its nets are routed: in round 1 of ``r40`` the setup repair resized 6
cells and reached +0.003 ns, and the routed round read -0.107 ns, since the
nets that the round's design repair and macro pin buffers make are timed
without wire (EST-0027) while setup is repaired. The ECO therefore ends
with up to two sizing passes (``sizing_passes``): setup repair by cell size
alone, which makes no net, so the repair reads every other wire extracted;
a pass that leaves setup worse, or a failing hold worse, gives the cells
their sizes back. The resized cells still move to free sites and their nets
are routed again: in ``r40`` A the first pass resized 4 cells on the solver
path, moved them 41.6 um in all and went from -0.052 to -0.030 ns against
the repair's +0.075 ns; the second resized 4 more and reached +0.065 ns,
in the kit's Liberty.

The resizer buffers a net along its global route, and the global router
maps a route guide to gcells counted from y = 0 while it puts pins on gcells
counted from the die's lower edge. The two agree where that edge lies on the
gcell grid, as A's does; B's lies 20.475 gcells of 7.2 um up, and in ``r39``
its first buffering stopped with RSZ-0074 (the route of net ``_21536_``
found 1 of its 5 pins), also with guides routed again on B's own gcells.
Where the gcell grid does not start on a multiple of its pitch, the rounds
therefore repair setup by sizing, pin swaps and cloning, with no design
repair; the slew and load passes still upsize drivers or buffer them.

The final stage times the database once for each mode and corner, each in a
session of its own in which the mode's SDC is read after the extracted wires,
since the port delays count from the clock arrival that the wires decide.
Each is timed twice: with the kit's cell Liberty (revision 0.1.4), which the
flow repairs with, and with the flow platform's copy (revision 0.1.3), which
sign-off reads. On ``r19`` the platform figures equal sign-off's within 1 ps
in all twelve cases, and the kit's read 0.232 ns less setup slack at the slow
corner, so the flow repairs with that much in hand.

Constraints
-----------

``sdc/aml_func.sdc`` and ``sdc/aml_shift.sdc`` hold the two modes, arranged by
clock and interface. Port budgets count from the mean clock arrival at the
registers. Functional mode holds ``scan_en`` and ``test_mode`` at 0, and
shift mode holds both at 1 with both clocks at 40 ns. The reset ports are
bounded at 3.0 ns from the clock edge itself (10 ns in shift mode), so the
bound does not shrink by the insertion delay. In functional mode the scan
ports take half a period of their chain's clock only so that every port has
a budget. Both modes set a maximum transition of 0.75 ns on the design,
well under the 2.5 ns of the cell Liberty, so that long nets get
repeaters. The flow takes its slew limit (``flow_max_slew``) from the
functional SDC, and sign-off requires the limit in every mode
(``max_slew_ns``) and holds every pin to it at every corner. The flow reads
the functional SDC with ``scan_en`` and ``test_mode`` free and timed as
``clk`` inputs from the mean clock arrival,
so that port buffering and repair reach the clock gates' test inputs, the
reset bypass and the shift paths. Timed from the clock edge, hold repair
delayed ``scan_en`` by 1.8 ns in ``r13`` and broke its setup. Both sign-off
modes hold ``scan_en`` constant, and it changes only between shift and
capture, so the flow bounds its paths by the 40 ns shift period. Under the
7 ns period its paths to the test enables of two clock gate copies, which sit
about a nanosecond up the tree, failed by 1.01 and 1.24 ns after ``r19``'s
first two ECO rounds, a figure that no sign-off mode counts.

Timing exceptions
~~~~~~~~~~~~~~~~~

Each mode has six path exceptions, all on the resets or between the two
asynchronous clocks, and two constants that set the mode. An exception
covers an endpoint when a setup or hold path that matches its ``-from`` and
``-to`` ends there. The counts come from ``checks/exceptions.tcl`` on the
final database of ``r19``, with the flow's slow Liberty and each mode's own
SDC, read with the clock tree built and stopping on any warning:

.. list-table::
   :header-rows: 1

   * - mode
     - exception
     - reason
     - endpoints in ``r19``
   * - func
     - ``set_max_delay 3.0 -ignore_clock_latency`` from ``rst_n``, ``presetn``
     - asserted asynchronously and released through a synchronizer, so only
       the wire to the synchronizers is bounded
     - 6
   * - func
     - ``set_false_path -hold`` from ``rst_n``, ``presetn``
     - hold against an outside clock has no meaning for an asynchronous reset
     - 6
   * - func, shift
     - ``set_max_delay 7.0 -ignore_clock_latency`` from ``pclk`` to ``clk``
     - the request crosses through a two-stage synchronizer, and the held
       address, write flag and data are sampled only once it is seen
     - 45 each
   * - func, shift
     - ``set_false_path -hold`` from ``pclk`` to ``clk``
     - as above
     - 45 each
   * - func, shift
     - ``set_max_delay 7.0 -ignore_clock_latency`` from ``clk`` to ``pclk``
     - the acknowledge crosses through a two-stage synchronizer, and the held
       read data and error are stable while ``pclk`` samples them
     - 37 each
   * - func, shift
     - ``set_false_path -hold`` from ``clk`` to ``pclk``
     - as above
     - 37 each
   * - shift
     - ``set_max_delay 10.0 -ignore_clock_latency`` from ``rst_n``, ``presetn``
     - test mode takes the reset ports straight to the flops, which stay
       released while the chains shift
     - 920
   * - shift
     - ``set_false_path -hold`` from ``rst_n``, ``presetn``
     - as above
     - 920

The 2,180 endpoints add up to sign-off's ``excepted_endpoints`` of ``r19``,
which counts an endpoint once for each exception. Distinct endpoints are 88
in ``func`` and 1,000 in ``shift``. In ``func`` the reset exceptions reach
the four reset pins of the two synchronizers and the two reset bypass
multiplexers, where ``test_mode`` = 0 ends the path. The constants
(``set_case_analysis`` on ``scan_en`` and ``test_mode``, 0 in ``func`` and 1
in ``shift``) are counted among sign-off's 16 exceptions but cover no
endpoint.
Released, their ports would reach 5,438 and 916 endpoints.

No functional path is under an exception. ``checks/exceptions.tcl`` fails
when an exception matches a register-to-register path inside one clock,
when the counts do not add up to the report's figure, or when the timer
bounds, cuts or leaves unconstrained an endpoint that no exception covers.
``checks/exceptions_faults.sh`` shows it failing on copies of the SDC made at
run time:

- a false path to ``taps[59]`` from the template SRAM (2 register paths
  inside one clock, 2,181 endpoints against 2,180);
- a hold false path to the same register inside an ``if`` block, which the
  count does not read (1 endpoint with no hold path and no exception);
- a shift SDC without the hold false path from ``pclk`` to ``clk`` (2,135).

Flow
----

``make`` runs the stages through ``flow/lib/stage.sh``, which keeps a key of
the inputs' content beside each database and reruns a stage only when that
key changes. Every stage runs at 8 threads. The scripts in ``flow/lib`` are
the same for every block, and each block has four files of its own in
``flow/BLOCK``: ``setup.tcl`` (kit, outline, placement, scan, corners and
routing settings, read by every stage), ``floorplan.tcl``, ``clock.tcl``
(tree, gate subtrees, balance and macro taps, read by the tree stage) and
``eco.tcl`` (rounds, margins, macro pin buffers and port register clocks,
read by the ECO).

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
   * - synthesis
     - ``flow/lib/synth.tcl`` (Yosys)
     - ``1_synth.v``
   * - floorplan, scan replacement, power grid
     - ``flow/lib/floorplan.tcl``
     - ``2_floorplan.odb``
   * - global placement
     - ``flow/lib/global_place.tcl``
     - ``3_1_global_place.odb``
   * - repair and detailed placement
     - ``flow/lib/detail_place.tcl``
     - ``3_place.odb``
   * - scan stitching
     - ``flow/lib/scan.tcl``
     - ``3_scan.odb``
   * - clock trees and repair at both corners
     - ``flow/lib/cts.tcl``
     - ``4_cts.odb``
   * - global route
     - ``flow/lib/global_route.tcl``
     - ``5_1_global_route.odb``
   * - fill, detailed route, antenna repair
     - ``flow/lib/detail_route.tcl``
     - ``5_route.odb``
   * - timing ECO on the routed wires
     - ``flow/lib/eco.tcl``
     - ``5_2_eco.odb``
   * - final database, DEF, netlist, SPEF, reports
     - ``flow/lib/final.tcl``
     - ``6_final.odb``
   * - final timing, one session for each mode and corner
     - ``flow/lib/timing_report.tcl``
     - ``reports/final_corners.txt``
   * - GDS (KLayout)
     - ``flow/lib/gds.py``
     - ``6_final.gds``

The stages stop on any warning while an SDC is read, on an unconstrained
endpoint other than a scan input that waits for stitching, on a macro that is
not fixed, inside the core, on the grid and clear of the others, and on an
unconnected supply pin.

Revision B
----------

Revision B (``aml_b``) cedes a strip at the south edge to the stage-position
block below and keeps everything else. It is built from A's final database
with no RTL change, and both revisions ship until the chip floorplan change
is approved.

Outline and strip
~~~~~~~~~~~~~~~~~

The strip is floor(H (1 - U_A / 0.55) / 3.78) rows of A's core, with the core
height H = 1644.30 um and U_A = 0.50 at the frozen area: 39 rows, 147.42 um.
B's die is 2333.76 x 1519.56 um (3,546,288 um2) and its core 2313.60 x
1496.88 um (396 rows). At the frozen areas (820,374 um2 of cells and
1,081,647 um2 of macros) B's core is 54.92% full, under the 55% ceiling. The margin at the frozen area is small
(2,729 um2, about 100 cells), but the routed cell area is well below the
frozen one (746,203 um2 in ``r19``, 52.8% of B's core), and the placement
check measures B's final database against the ceiling.

A leaves the strip empty. A hard placement blockage covers it, so no cell
lies below y = 158.76 um in A's frame, and neither does any macro or west or
east pin. The lowest banks stand 18.90 um (five rows) above that line. Only
the south pins (``trig_*``), their wires and the grid reach into the strip.
Up to ``r19`` the placer put the south port buffers and their repeaters in
the strip's two lowest rows (23 cells), which the placement check now
catches.

Coordinate frame
~~~~~~~~~~~~~~~~

B keeps A's frame. Its DEF and GDS put the die at (0, 147.42) to
(2333.76, 1666.98) um and the core at (10.08, 158.76) to (2323.68,
1655.64) um, so the upper edge, every macro, every cell and every west, north
and east pin keep A's coordinates exactly. The ``trig_*`` pins keep their
order, x position, layer (Metal2) and shape, and move up by 147.42 um onto
B's south edge. B leaves the lower 147.42 um of A's footprint to the block
below.

The GDS cell of B keeps A's frame, so the chip places it at A's origin. B's
LEF abstract starts at its own lower-left corner (size 2333.76 x 1519.56 um),
so the chip's DEF places B at A's placement point plus (0, 147.42) um, in
R0. Both give every kept pin A's chip coordinates. The pin check compares
the DEFs of the two revisions in A's frame, and the views check compares
B's LEF with B's pin table.

How the database is made
~~~~~~~~~~~~~~~~~~~~~~~~

A script on A's final database (``flow/aml_b/floorplan.tcl``, run by
``flow/lib/outline_change.tcl``) stops if any instance other than fill lies
in the strip. It removes the fill, the strip blockage and the 39 row objects
there, and keeps every other row, so B's lowest row is A's row 39 with its
orientation (flipped, VDD rail on its lower edge). It then sets the new die
and core and moves the pins on A's south edge, which must be exactly the 41
``trig_*`` pins. It cuts the grid and lists every net with a wire point in
the strip, destroys those wires and routes the nets again, with the same
antenna repair as A. B's ECO and final stages then run as A's,
with B's own settings in ``flow/aml_b/``, whose ECO settings are A's. B's
routed database carries A's repairs, clock pin buffers and port clock
buffers, and its ECO runs the same rounds and passes as A's, so a round
that makes B's timing worse is dropped by the rule of the ECO stage.

Clock tree and grid in the shorter core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock trees are A's. No sink lies in the strip, so insertion delay, skew
and the balance of the port registers stay as in A, and B's own checks
measure them again on B's extracted wires.

The Metal5 straps and the Metal1 rails of the strip rows go, and the rail on
the core's lower edge stays. The TopMetal1 straps, which are the supply pins,
are cut back to B's south die edge (y = 147.42 um). There is no ring. The chip's TopMetal2 straps are placed from
the block's top edge (see Supply from the chip), so B meets the same straps
as A except the lowest one of each net, which falls in the strip. The lowest
TopMetal1 spans of B are then fed from above only, so sign-off's IR check
runs on B with B's own crossings (``signoff/aml_b_sources.toml``).

Sign-off of B
~~~~~~~~~~~~~

``signoff/aml_b.toml`` includes B's locked limits, which are A's with B's
outline. ``files.synth`` is A's final netlist, so ``equiv`` proves B
equivalent to it, and ``[frozen]`` compares B with A's final database:
``logic`` and ``pin_order`` are kept, and ``pins`` with only the ``trig_*``
pins excepted, since they move with the south edge. The supply pins are the
cut straps; the pin check requires both in each revision, and the grid and
IR checks judge them. B runs every own check
that A runs, with the strip check replaced by the new outline, and a pin
check compares the two revisions' DEFs: west, north and east pins at
identical coordinates, south pins in the same order at the same x on B's
south edge.
