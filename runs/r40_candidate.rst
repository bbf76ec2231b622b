r40: third candidate of release 1.2
===================================

Run ``r40`` is the third candidate of release 1.2. It takes ``r39``
(``runs/r39_candidate.rst``) with three changes to the ECO: legalization
holds the cells that the repair left as they were, the ECO ends with up to
two setup passes by cell size alone, and the rounds buffer only where the
gcell grid starts on a multiple of its pitch, which B's does not. Both
revisions meet every target in this run, and the sign-off runs of both
were made with ``--record``. All runs are at 8 threads.

How it ran
----------

A clone of ``a64c086`` with the locked files beside it, whose ``build/``
began as a copy of ``r39``'s. ``make`` kept synthesis to detailed routing of
A by content key (their flow files are unchanged since ``r39``), and ran
A's ECO, final stage, final reports and GDS; then B's outline change, ECO,
final stage and GDS (``make -o base_final``, since A's final database was
made). The sign-off of each revision ran as ``make signoff_block
SIGNOFF_ARGS=--record``, with the pending row ``aml*:record`` taken out of
the clone's ``signoff/pending`` (the list was then empty and the file
removed), B's while A's was still running; the pin check ran after both.

Trials before it, each on copies of ``r39``'s databases:

- x12, a clone of ``3b2c67d`` with the cells held during legalization:
  A's ECO changed 285 and 28 cells in its two rounds (827 and 54 in
  ``r39``), routed 536 and 69 nets again (1,136 and 107), and ended at
  -0.052 ns in the kit's Liberty (``r39``: -0.062 ns).
- x13, a clone of ``3b2c67d`` with B's rounds set not to buffer: B's ECO ran
  to its end; its one round resized one cell and left setup at -0.070 ns
  from -0.062 ns, so it was dropped and the passes ran on the routed
  database.
- x14, one script on ``r39`` A's ECO result: a sizing pass resized 4 cells
  and took the kit's setup from -0.062 to +0.061 ns (repair +0.082 ns).

ECO, revision A
---------------

.. list-table::
   :header-rows: 1

   * - step
     - setup, ns
     - hold, ns
     - remaining
   * - routed (``r39``'s database)
     - -0.617
     - +0.016
     - 188 slew or load violations
   * - round 1 (285 cells, 536 nets routed again)
     - -0.107
     - +0.038
     - 123
   * - round 2 (28 cells, 69 nets)
     - -0.052
     - +0.050
     - 57
   * - limits pass 0 (16 cells, 32 nets)
     - -0.052
     - +0.052
     - 3 drivers over the limits
   * - limits pass 1 (3 cells, 6 nets)
     - -0.052
     - +0.052
     - none
   * - sizing pass 1 (4 cells, 8 nets)
     - -0.030
     - +0.052
     -
   * - sizing pass 2 (4 cells, 6 nets)
     - +0.065
     - +0.052
     -

Setup and hold here are the flow's view: the kit's Liberty, the slow and
fast corners, on the extracted wires. Round 1's setup repair resized 6
cells and reached +0.003 ns; the nets that the round's design repair (22
buffers) and the 217 macro pin buffers made were timed without wire while
it did so (EST-0027). The first sizing pass reached +0.075 ns in its repair
and -0.030 ns once its 4 cells had moved 41.6 um in all to free sites and
their nets were routed again; the second reached +0.097 ns and +0.065 ns.
The ECO took 2,178 s.

Revision B
----------

B's gcell grid starts at 147.42 um (the strip of 39 rows), 20.475 gcells of
7.2 um. Its routed database read +0.065 ns of setup and +0.052 ns of hold
with no slew or load violation, so its ECO needed no round (``no timing
ECO needed``), and its passes found nothing to do. Its final reports equal
A's in every mode and corner.

What did not stop RSZ-0074, tried on ``r39``'s B database with the round's
setup repair in a script of its own:

- ``global_route -start_incremental -grid_origin`` with ``{0 144000}`` and
  with ``{0 -3420}``: the same error at the same net; the database's gcell
  grid stayed at 147,420.
- Every wire taken out in a copy, the whole design routed globally on B's
  gcells (no overflow, 28 s), and those 348,835 guides given to every net
  of the routed database: the same error. The net's guides then lay on
  B's gcells and its driver on the gcell centre y = 1,375.02 um.
- ``est::set_parasitics_src placement`` before the repair: the same error.

The global router's source (``boxToGlobalRouting``, as read) turns a guide
into gcell centres counted from y = 0, and pins into centres counted from
the die's lower edge, which fits every observation above; the source of
the installed build was not read.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - ``r39`` A
     - ``r40`` A
     - ``r40`` B
   * - ``power_mw`` (sign-off, bench workload)
     - at most 36.6
     - 31.59
     - 31.58
     - 31.58
   * - ``clock_power_mw``
     - stated
     - 8.73
     - 8.73
     - 8.73
   * - ``clk`` arrivals, slow corner (``checks/clock_tree.tcl``)
     - within 0.6 ns, latest at most 3.0 ns
     - 2.067 to 2.658 (0.591)
     - 2.061 to 2.658 (0.597)
     - 2.061 to 2.658 (0.597)
   * - ``pclk`` arrivals, slow corner
     - at most 3.0 ns
     - 0.688 to 0.747
     - 0.688 to 0.747
     - 0.688 to 0.747
   * - ``clk`` port registers against the mean
     - within 0.3 ns
     - -0.169
     - -0.166 (``u_pixin.in_data[8]``)
     - -0.166
   * - clock slew, typical corner (sign-off)
     - at most 150 ps
     - 92.92
     - 92.92
     - 92.92
   * - port skew (sign-off)
     - at most 0.5 ns
     - 0.157
     - 0.155
     - 0.155
   * - setup, slow, sign-off (platform Liberty)
     - at least 0
     - +0.057
     - +0.112
     - +0.112
   * - setup, slow, kit Liberty (final reports)
     - at least 0
     - -0.062
     - +0.065
     - +0.065
   * - setup, slow, platform Liberty (final reports)
     - at least 0
     - +0.058
     - +0.112
     - +0.112
   * - hold, fast / slow, sign-off
     - at least 0
     - +0.065 / +0.224
     - +0.062 / +0.215
     - +0.062 / +0.215
   * - hold, fast / slow, kit Liberty, both modes
     - at least 0
     - +0.053 / +0.184
     - +0.052 / +0.175
     - +0.052 / +0.175
   * - pins over 0.75 ns (sign-off ``electrical``)
     - none
     - none
     - none
     - none
   * - cells, cell area, utilization
     - at most 55%
     - 47,002, 739,422 um2, 47.9%
     - 46,996, 739,439 um2, 47.9%
     - 46,996, 739,439 um2, 52.6%
   * - IR drop (sign-off)
     - 0.5%
     - 0.0592%
     - 0.0601%
     - 0.0600%
   * - sign-off verdict
     - SIGNOFF PASS
     - FAIL (unused pending rows; ``record`` open)
     - PASS
     - PASS

Every own check passes on both revisions: placement and floorplan, clock
tree, scan shift through 8 chains and 5,338 flops, reset from an unknown
state, exceptions (16, 2,210 endpoints), supply feed points and, on B, the
outline checks with their faults; the pin check between the revisions
passes. Sign-off's DRC took 1,772 s on A. Both sign-off runs wrote their 14
figures to ``runs/signoff.csv`` (``record``: written, not compared), and
``signoff lock`` passes. Power and IR drop rest on the bench's activity
without cell delays and are estimates.

A's final database holds 973 subtree buffers, 43 trunk buffers, 7 balance
buffers, 4 dummy loads, 771 hold buffers (``r39``: 772), 353 ``wire`` and 174
``rebuffer`` cells and 12 limit buffers, counted by name; B the same.

What is open
------------

- The release run: a clean clone of the commit that holds these figures,
  an empty ``build/``, one ``make signoff SIGNOFF_ARGS=--release`` and
  ``make views``.
- B's rounds do not buffer (above); B needed no round in this run.
- The ``clk`` spread is within its target by 3 ps.

Revision A as routed in ``r40``:

.. image:: r40_route.png
   :width: 600

Revision B:

.. image:: r40_b_route.png
   :width: 600
