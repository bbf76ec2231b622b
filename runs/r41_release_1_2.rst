r41: release 1.2, the power recovery
=====================================

Run ``r41`` is release 1.2: ``make signoff SIGNOFF_ARGS=--release`` in a
clean clone of ``ab4bad6``, the commit that recorded ``r40``'s figures in
``runs/signoff.csv``, with the locked files beside it (``rsync`` of the
lock, which left the clone equal to the commit) and ``build/`` a link to an
empty folder. It ran from synthesis to the pin check in one go, from
19:02 to 20:56 (1 h 54 min: detailed routing 1,783 s, A's ECO 2,048 s, B's stages 409 s), with no commit brought in, at 8 threads, and ``make
views`` ran on its databases after it. ``make ci`` passed from a clean
clone of ``ab4bad6`` with an empty ``HOME`` in 377 s, beside it.

The job in runs
---------------

.. list-table::
   :header-rows: 1

   * - run
     - what it added
     - record
   * - ``r38``
     - power breakdown of release 1.1; the flow's own clock subtrees under
       the regions and gates, sized by load; the SDCs' 0.75 ns transition
       limit; one ECO rule for both revisions
     - ``r38_power.rst``
   * - ``r39``
     - a clock wire estimate fitted to extraction for the balance; a whole
       global route after the repair; a buffer beside drivers with no
       larger size; two ECO rounds
     - ``r39_candidate.rst``
   * - ``r40``
     - cells held during the ECO's legalization, closing sizing passes,
       buffering by gcell grid; both revisions signed off and recorded
     - ``r40_candidate.rst``
   * - ``r41``
     - the release run of ``ab4bad6``
     - this file

Where the power went
--------------------

``make power_table BLOCK=aml`` on ``r41``'s A, against release 1.1
(``r37``, from ``runs/r38_power.rst``). Typical corner, bench workload, mW;
estimates, since the activity comes from a run without cell delays. B's
sign-off figures equal A's.

.. list-table::
   :header-rows: 1

   * - class
     - ``r37`` cells
     - ``r37`` mW
     - ``r41`` cells
     - ``r41`` mW
   * - clock tree buffers
     - 1,190 (38,200 um2)
     - 16.656
     - 1,055 (19,380 um2)
     - 8.517
   * - clock tree dummy loads
     - 171
     - 0.797
     - 4
     - 0.005
   * - clock gates
     - 71
     - 0.228
     - 71
     - 0.205
   * - registers
     - 5,338
     - 14.087
     - 5,338
     - 13.994
   * - hold buffers
     - 921
     - 0.088
     - 771
     - 0.063
   * - repair buffers
     - 5,715
     - 1.047
     - 5,726
     - 1.030
   * - SRAMs
     - 12
     - 6.305
     - 12
     - 6.304
   * - other logic, port, tie, macro pin buffers
     -
     - 1.458
     -
     - 1.462
   * - total (sign-off ``power_mw``)
     -
     - 40.666
     -
     - 31.580

The clock (sign-off's ``clock_power_mw``) went from 17.68 to 8.73 mW. What
saved it, by class:

- Clock tree buffers, 16.66 to 8.52 mW: the tree builder's H-trees of
  ``buf_16`` and ``buf_8`` under each region (``r37``) became the flow's
  own subtrees under the regions and the 71 gates, leaves of at most 8
  registers within 160 um, each buffer the smallest of ``buf_4``, ``buf_8``
  and ``buf_16`` whose load limit covers it; 973 of the 1,055 are subtree
  buffers, 825 of them at levels 12 and 13, 691 of those ``buf_4`` (``r38``).
- Dummy loads, 0.80 to 0.005 mW: the balance no longer pads every branch to
  the deepest; 7 balance buffers in the whole tree, on a clock wire estimate
  fitted to extraction (``r39``).
- Hold buffers, 921 to 771: the narrower spread (0.995 to 0.597 ns).
- Registers (13.99 mW) and SRAMs (6.30 mW) are fixed by the netlist and
  were left alone; no RTL changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - ``r41`` A
     - ``r41`` B
     - 1.1 (``r37``), A and B
   * - ``power_mw``, sign-off, bench workload (estimate)
     - at most 36.6 mW
     - 31.58
     - 31.58
     - 40.67
   * - ``clock_power_mw``
     - stated
     - 8.73
     - 8.73
     - 17.68
   * - ``clk`` arrivals, slow corner (``checks/clock_tree.tcl``)
     - within 0.6 ns, latest at most 3.0 ns
     - 2.061 to 2.658 (0.597)
     - 2.061 to 2.658 (0.597)
     - 1.666 to 2.661 (0.995)
   * - ``pclk`` arrivals, slow corner
     - at most 3.0 ns
     - 0.688 to 0.747
     - 0.688 to 0.747
     - 0.878 to 0.909
   * - ``clk`` port registers against the mean
     - within 0.3 ns
     - -0.166 (``u_pixin.in_data[8]``)
     - -0.166
     - -0.184
   * - clock slew, typical corner (sign-off)
     - at most 150 ps
     - 92.92
     - 92.92
     - 99.75
   * - pins over 0.75 ns, both modes, every corner (sign-off ``electrical``)
     - none
     - none (worst 0.744 ns, slow)
     - none
     - 133 (no SDC limit then)
   * - setup, slow, sign-off (platform Liberty 0.1.3)
     - at least 0
     - +0.112
     - +0.112
     - +0.221
   * - setup, slow, kit Liberty 0.1.4 (final reports)
     - at least 0
     - +0.065
     - +0.065
     - +0.067
   * - hold, fast / slow, sign-off, both modes
     - at least 0
     - +0.062 / +0.215
     - +0.062 / +0.215
     - +0.053 / +0.129
   * - hold, fast / slow, kit Liberty, both modes
     - at least 0
     - +0.052 / +0.175
     - +0.052 / +0.175
     - +0.045 / +0.111
   * - clock cells (tree buffers and dummy loads) and hold buffers
     - counted
     - 1,059 and 771
     - 1,059 and 771
     - 1,361 and 921
   * - ECO
     - improves its view or not needed
     - -0.617 to +0.065 ns (kit, setup)
     - not needed (+0.065 ns routed)
     - 
   * - sign-off
     - SIGNOFF PASS, release bars
     - PASS (``record`` 16 of 16)
     - PASS (``record`` 16 of 16)
     - PASS

Every own check of both revisions passed (placement and floorplan, clock
tree, scan shift through 8 chains and 5,338 flops, reset from an unknown
state, exceptions with 16 exceptions and 2,210 endpoints, supply feed
points, and B's outline checks with their faults), and the pin check
between them. Cells 46,996 on each, 739,439 um2, utilization 47.9% (A) and
52.6% (B); static IR drop 0.060%. Sign-off's DRC took 560 s on A and noted
that the kit's extra rules were not run (a release of over 10,000 cells),
that density was not checked and that the SRAMs are black boxes; the record
runs of ``r40`` ran the extra rules (1,772 s) and passed. ``make views``
passed on both revisions: every stage made and all 15 checks of
``checks/views_check.py`` on each, and the pin tables equal the committed
ones.

A's final DEF and its final reports equal ``r40``'s byte for byte, and the
clock tree stage's summary equals ``r39``'s, so the stages repeat at 8
threads.

What did not work
-----------------

- A ``buf_8`` trunk, leaves split by count and span only, and a balance
  window set on the placement estimate (``r38``: spread 0.613 ns).
- Incremental global routes after the repair on global routes: a wrapped
  Metal5 overflow count (``r39``), so the stage routes the whole design
  again and the ECO starts from -0.617 ns.
- A larger setup margin in the ECO (trial x9), and estimates for the nets
  that a round makes: placement (x10, -0.158 ns) and global routes (x11,
  a crash in the legalizer), all in ``r39``.
- For B's RSZ-0074: guides widened to B's gcells, a retry without
  buffering after the error (``r39``), a grid origin, guides routed again
  on B's gcells and the placement estimate (``r40``).
- Not done: resizing on paths with slack, clock gates for rarely loaded
  registers and held operands in the RTL; the clock change met the power
  target without them, and the registers' clock pins (14.0 mW) are now the
  largest share.

Revision A as routed in ``r41`` (its final DEF equals ``r40``'s, so the
picture is ``r40``'s); B is ``runs/r40_b_route.png``.

.. image:: r40_route.png
   :width: 600
