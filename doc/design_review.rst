Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each fault below was
shown with a failing case and fixed in the plan or in the specification. A
second reading of the plan against the requirements found rows 11 to 15,
a review of revision B's plan (``doc/implementation.rst``, Revision B)
found rows 16 to 25, and a review of the changed clock plan of release 1.2
(``doc/implementation.rst``, Clocks and scan), given only the
specification, the interface and that plan, found rows 26 to 42.
The last column names the testbench run (``+test=NAME``), flow run or check
of this project that covers the row. A row whose cover has not run yet says
so, and it is listed in ``tb/pending`` or ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Line buffers and template store side by side on the north edge need
       2,190 um of a 2,160 um core, and the 103 north signals and the clock
       roots cannot pass the SRAMs, which block Metal1 to Metal4.
     - high
     - LB0 over LB1 at the north-west, template and fit SRAMs at the
       north-east, a north gap of at least 200 um free of macros.
     - ``checks/placement.tcl`` (north corners, north gap of 825.97 um in
       ``r37``), global-route overflow 0 and a clean route, first in
       ``r14`` (``runs/r13_r14_route.rst``) and again in ``r37``
   * - 2
     - Banks rotated by 90 degrees turn their Metal4 supply bars parallel to
       the Metal5 straps, so no via reaches them.
     - high
     - Banks only R0 or MX, in facing pairs stacked two high.
     - floorplan check (orientation), ``check_power_grid`` in the flow, and
       sign-off ``macros`` and ``grid`` on both revisions in ``r37``
   * - 3
     - After a 128 x 64 frame, a 64 x 48 frame with its mark at (24, 24) was
       scored at template positions that read the old frame; border reads of
       refinement and edges saw stale or uninitialized words.
     - high
     - Template positions limited to the frame, every byte outside the frame
       read as 0 in ``aml_rotmir`` for every step, in the model too.
     - ``stale``
   * - 4
     - Going from 50 % to at most 55 % allows a strip of H/11 (about 140 um),
       not the 185 um first planned, which gives 56.7 %.
     - high
     - Strip of floor(H (1 - U_A / 0.55) / 3.78) rows from the measured
       utilization U_A, no macro and no west or east pin in it.
     - ``checks/placement.tcl`` on the final databases of ``r37``:
       band of 39 rows empty on A's frozen outline, 48.5% of A's core and
       53.3% of B's core filled after routing
   * - 5
     - With ``pix_eof`` lost, the next ``pix_sof`` was taken as a frame
       arriving while busy and dropped, and so was every later frame.
     - high
     - A ``pix_sof`` during reception ends the frame as truncated and starts
       the new one.
     - ``truncated``
   * - 6
     - A blank frame gives 0/0 in the parabola and in every line solution; a
       peak on the grid edge gives an offset beyond half a pixel.
     - medium
     - Flags ``no_mark``, ``no_ref_x``, ``no_ref_y`` and ``no_fit`` with
       zero fields, orientation bit per segment.
     - ``flags``
   * - 7
     - A 10 ns ``rst_n`` pulse let a write land while the master got
       ``apb_pslverr`` and left a stale acknowledge for the next access;
       ``presetn`` mid-access cleared held address and data while ``clk`` was
       sampling them.
     - medium
     - Held registers without reset, the ``clk`` side completes what it has
       seen, each side waits for the other's previous phase, ``rst_n``
       reaches ``pclk`` through an asynchronously set flag.
     - ``reset_core``, ``reset_apb``
   * - 8
     - One tree and one accumulator return one score for two template
       positions.
     - low
     - Tree split after its first stage, two accumulators, position A from
       store F and B from store M.
     - ``pairs``
   * - 9
     - The 12-lane fallback needs 64 reads a candidate with 12-byte network
       outputs and saves little.
     - medium
     - Networks always give 16 bytes; 16 lanes unless the first synthesis is
       over size by more than 1,500 instances.
     - cell count by unit of the first synthesis, ``runs/r01_trial_place.rst``;
       decision in ``doc/implementation.rst``
   * - 10
     - SRAM input hold is up to 1.05 ns at slow (1.38 ns on the line
       buffers) and 0.41 ns at fast, so a 0.5 ns early clock does not cover
       it.
     - low
     - About 400 delay cells budgeted at the SRAM inputs; the early tap
       stays for the read path.
     - sign-off hold over all endpoints, the SRAM inputs included:
       +0.053 and +0.129 ns at the fast and slow corners on A and on B in
       ``r37``
   * - 11
     - Saturating the Sobel magnitude to 8 bits stores 255 for every
       gradient across an edge of more than 64 levels, so a box moved by 0.4
       pixel gives the same stored gradients and the refinement cannot
       follow it.
     - high
     - The magnitude \|gx\| + \|gy\| is divided by 8 with rounding before it
       is stored, so it never saturates.
     - model tests ``test_gradient_range_and_step`` and
       ``test_refinement_follows_high_contrast_box`` (a box of 255 on 0
       moved in 0.1 pixel steps is found within 0.15 pixel, and the test
       fails on a saturating model); ``offsets``, ``workload``
   * - 12
     - At an 8-pixel coarse step a thin box outline 4 pixels off a position
       overlaps its template less than at a position 20 pixels away, and the
       candidate grid then cannot reach the mark.
     - high
     - A stored template is the mark's gradient outline widened by 4 pixels
       on every side; marks are tested at every offset modulo 8.
     - ``offsets``; model test ``test_every_offset_modulo_8`` (a 20 x 20 box
       at all 64 offsets, which fails with an outline template that is not
       widened)
   * - 13
     - A clean box centred on a pixel gives two equal candidates, and the
       parabola returns exactly half a pixel, which the plan rejected as
       "no refinement", so the result was half a pixel off in each axis.
     - medium
     - Offsets up to and including half a pixel are valid (field holds
       -128..128); ``no_ref`` only for a larger offset or a denominator that
       is not negative.
     - ``offsets``
   * - 14
     - The asynchronously set reset flag ended a waiting APB access at an
       arbitrary time, so ``apb_pready`` and ``apb_pslverr`` could change
       between ``pclk`` edges and the master could take a lost write as done.
     - medium
     - The flag passes two more ``pclk`` flip-flops without the asynchronous
       set before the slave uses it.
     - ``reset_core``; sign-off ``crossings`` on both revisions in
       ``r37``
   * - 15
     - Settings and template written while a mark is processed mix two
       configurations in one result, and a template load can be overtaken by
       a frame.
     - medium
     - Writes to ``CONFIG``, ``SEGk`` and the template, and template reads,
       end with ``apb_pslverr`` while busy; ``CTRL.enable`` holds off new
       frames while a complete set is loaded.
     - ``apb``
   * - 16
     - B's outline starts 147.42 um up in its own frame. Placed at A's DEF
       point, B's box covers A's strip and a west pin at y = 800.00 lands at
       652.58, while a GDS reference at the same point puts it at 800.00.
     - high
     - B's GDS keeps A's frame and is placed at A's origin; B's LEF starts at
       its own lower-left corner and is placed at A's point plus (0, 147.42)
       um. Stated in the plan and the integration notes.
     - ``checks/pin_compare.py`` on both DEFs, ``checks/views_check.py`` on B's
       LEF against B's pin table (``make views``)
   * - 17
     - The frozen ``pins`` item excepts only ``trig_*``, but the TopMetal1
       supply pins are cut back by 147.42 um, so it either fails on VDD and VSS
       or compares no supply pin.
     - medium
     - Sign-off's frozen pins compare the signal pins (41 changes allowed, all
       ``trig_*``). Both supply pins must exist in both revisions, and the grid
       and IR checks judge their shapes.
     - sign-off ``frozen``, ``grid`` and ``ir`` on B; ``checks/pin_compare.py``
   * - 18
     - At the frozen area B is 54.92% full, 2,729 um2 (about 100 cells) under
       the 55% ceiling, so B's ECO could cross it.
     - medium
     - The ceiling applies to the routed design, whose cells are well below the
       frozen area (53.3% of B's core in ``r37``, where B runs no ECO
       round). The placement check measures B's final database.
     - ``checks/placement.tcl`` (utilization placed) on B's final database
   * - 19
     - 39 rows is an odd count. Rows rebuilt by a new floorplan would start
       unflipped and invert every row against the placed cells and the kept
       rails.
     - medium
     - The outline change deletes the 39 row objects of the strip and keeps the
       others, so B's lowest row is A's row 39, flipped, with VDD on its lower
       edge.
     - ``check_placement`` in the outline change; sign-off ``placement``,
       ``drc`` and ``lvs`` on B
   * - 20
     - With a TopMetal2 pitch of 147.42 um or less one strap of each net falls
       in the strip, so B's lowest TopMetal1 spans are fed from one end only,
       with up to four times the drop of a span fed at both ends, while an
       ideal feed over whole straps passes.
     - medium
     - Sign-off feeds each revision at its own TopMetal1 and TopMetal2
       crossings, placed from the top edge (``signoff/aml_b_sources.toml``),
       and the block's share of the 3% is 0.5%, a goal of both configurations.
     - sign-off ``ir`` on B with its own sources
   * - 21
     - B's limits are given only as A's with B's outline, and a 1.4 ratio or
       50% utilization bound would fail at 1.536 and 54.92%.
     - low
     - ``signoff/aml_b.limits.toml`` holds B's outline goal (3,546,289 um2) and
       no ratio or utilization bar. The placement check judges B's ratio on A's
       outline and B's utilization against 55%.
     - sign-off ``goals`` on B; ``checks/placement.tcl`` on B
   * - 22
     - The die area was stated as 3,546,289 um2; 2333.76 x 1519.56 um is
       3,546,288.3 um2.
     - low
     - Corrected in the plan. The goal's bound stays the locked one.
     - sign-off ``goals`` on B
   * - 23
     - The script picks the south pins by name. If the 41 trigger pins had
       other names, they would stay 147.42 um outside B's die.
     - low
     - The outline change takes the pins on A's south edge and stops unless
       they are exactly the ``trig_*`` pins; the pin check counts 41 south pins
       in both revisions.
     - FLW-0125 in ``flow/aml_b/floorplan.tcl``; ``checks/pin_compare.py``
   * - 24
     - Nothing shows that only the ``trig_*`` nets enter the strip. Other nets
       with wires there would be rerouted into the 18.90 um gap below the
       lowest banks.
     - low
     - The outline change lists every net with a wire point in the strip and
       routes all of them again; the run record names them. A's cells are kept
       out of the strip by a placement blockage.
     - FLW-0129 in the outline change log of B's build
   * - 25
     - 'Cut back to B's south edge' can mean the die edge or the core edge.
     - low
     - The straps end at B's die edge, y = 147.42 um in A's frame. The grid has
       no ring.
     - sign-off ``grid`` and ``routing`` on B
   * - 26
     - The plan said every register lies three to five stages below the port.
       The trunk is the tree builder's H-tree with a buffer every 300 um, so
       the subtree roots sit about eight buffers down, and 2.4 to 2.9 ns over
       five stages would be 0.5 ns a stage.
     - medium
     - The plan states the trunk's depth and its share of the insertion
       delay, and the subtree depth below each root.
     - ``make power_table`` on ``r38`` (clock cells by level)
   * - 27
     - The margin to the 3.0 ns cap rested on ``r37``'s offset between the
       placement estimate and the extracted wires, on another tree.
     - medium
     - The latest register is measured on the extracted wires of the final
       database.
     - ``checks/clock_tree.tcl`` on ``r38`` (both revisions)
   * - 28
     - No arrival or spread was given at the fast corner, where hold is
       signed off, and the gate cell may scale differently from the buffers.
     - medium
     - The final reports give the ``clk`` arrivals at the fast corner beside
       the slow ones.
     - ``final_corners.txt`` and sign-off hold at the fast corner on ``r38``
   * - 29
     - The balance window of 0.45 ns is wider than the port window of 0.3 ns,
       and the plan gave no mean arrival.
     - medium
     - The port registers are judged against the mean of the final tree, and
       the ECO's port register work moves or delays those outside 0.2 ns.
     - port register check of ``checks/clock_tree.tcl`` and sign-off
       ``clocks`` at every corner on ``r38``
   * - 30
     - A gated port register or one at the die edge can be left late with no
       remedy.
     - medium
     - The ECO lists every late port register that no net fits, with the
       reason for each net, in ``reports/eco_port_registers.txt``.
     - the same checks on ``r38``, and the ECO's list
   * - 31
     - A register or gate moved by the port ECO adds wire and load to a tree
       net that was sized before.
     - low
     - A net takes a moved register only with fewer than 8 loads, a driver
       within 400 um and at most 0.15 ns of slew at the slow corner. The
       clock pin pass buffers leaves whose pins are left slow.
     - sign-off ``electrical`` (fanout and slew at every corner) and
       ``clocks`` (clock slew) on ``r38``
   * - 32
     - The plan did not say whether the mean arrival that the port budgets
       count from is taken per corner.
     - low
     - Each SDC computes the mean in the session that reads it, and sign-off
       and the final reports load one corner per session.
     - sign-off port skew at each corner on ``r38``
   * - 33
     - A macro tap's wire of up to 900 um hung on the tree net after the tree
       was balanced. In ``r38``'s second tree three taps of 520 to 894 um on
       one balance buffer delayed its registers by up to 0.16 ns.
     - high
     - Each tap buffer sits beside its source, so the long wire is on the tap
       net.
     - trial on ``r38``'s placement (2.389 to 2.975 ns before, 2.389 to 2.831
       ns after), ``reports/cts_macro_taps.txt``
   * - 34
     - Hold is repaired before the port ECO's buffers and moves and not after
       them.
     - medium
     - The ECO's round repairs hold after its port work. The passes after the
       round change only clock pins and drivers and are checked by the final
       timing.
     - sign-off hold at the fast and slow corners in both modes on ``r38``
   * - 35
     - Chain removal could take hold buffers, balance buffers or the buffers
       of the subtrees, which have the same shape.
     - low
     - Removal takes only cells named ``rebuffer`` by setup repair, and stops
       the stage if it removes any other cell. The plan now says so.
     - FLW-0133 and FLW-0134 in the stage logs of ``r38``
   * - 36
     - The copies of a split gate can put skew under paths between their
       registers, as the solver's did in ``r29``.
     - medium
     - Only the solver's gate passes long paths among its own registers and
       stays whole. Paths between copies are timed as any other.
     - ``make path_classes`` (class clock skew) and sign-off setup and hold
       on ``r38``
   * - 37
     - The flow's 50 ps hold margin and sign-off's 50 ps of uncertainty may
       count the same allowance.
     - low
     - They add up. The flow reads the same SDC with its uncertainty and
       repairs 50 ps beyond it, on estimated wires.
     - final hold at the fast corner against sign-off's on ``r38``
   * - 38
     - Chains are stitched by location before the tree is built, so hops
       cross leaves, subtrees and regions, and take hold cells in shift mode.
     - low
     - Left as it is. Shift runs at 40 ns, and hold repair covers the hops.
     - sign-off hold in ``shift`` at the fast corner on ``r38``
   * - 39
     - ``scan_en`` was described both as a ``clk`` input and as bounded by
       the 40 ns shift period.
     - low
     - The flow times ``scan_en`` from the mean clock arrival with a 40 ns
       maximum delay from its port, because it changes only between shift
       and capture. Sign-off holds it constant in both modes, so no
       launch-off-shift timing is signed off.
     - ``checks/exceptions.tcl`` on ``r38``
   * - 40
     - The statement that B keeps A's clock timing rested only on no cell
       lying in the strip.
     - low
     - B's own checks measure the tree again on B's extracted wires, and
       every net with wire in the strip is listed and routed again.
     - ``checks/clock_tree.tcl`` and sign-off ``clocks`` and ``ir`` on B in
       ``r38``, FLW-0129
   * - 41
     - Registers with no macro above or below them had no region, and the
       plan did not say where ``apb_prdata`` is launched.
     - low
     - Such registers form regions of their own. ``apb_prdata`` leaves from
       ``pclk`` registers.
     - FLW-0068 in the clock stage log, sign-off port skew on ``pclk``
   * - 42
     - Several numbers had no source: the wire capacitance, the star factor,
       the load limits and their slew.
     - low
     - The plan names the platform's clock wire capacitance and the kit's
       Liberty tables for the limits and their slew.
     - the plan (Clocks and scan)
