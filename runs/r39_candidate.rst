r39: second candidate of release 1.2
====================================

Run ``r39`` is the second candidate of release 1.2. It takes ``r38``
(``runs/r38_power.rst``) with the ECO's buffer beside drivers that have no
larger size, a clock wire estimate fitted to extraction in the tree stage,
a whole global route after the repair on the global routes, and two ECO
rounds. Revision A meets every sign-off bar but two pending rows that
nothing fails under any more, with the ``clk`` spread now within 0.6 ns,
but misses setup in the kit's cell Liberty by 0.062 ns. Revision B's ECO
stopped on a tool error, so B has no figures in this run. No release
commit, no ``--record``. All runs are at 8 threads unless a line says
otherwise.

How it ran
----------

A clone of ``9299b75`` with the locked files beside it built ``make scan``
first. The commits below were then brought in, each before the first stage
that reads the files it changes had run, and ``make`` kept every earlier
stage by its content key. A clone of ``5fc4048`` (the trial x9 below) ran
``make eco`` on copies of the same stage databases and found every stage up
to detailed routing unchanged, so the A databases of ``r39`` are those of
``5fc4048``'s flow.

.. list-table::
   :header-rows: 1

   * - stages
     - flow of commit
   * - synthesis to scan
     - ``9299b75``
   * - clock tree
     - ``8ddffb6`` (clock wire estimate)
   * - global route, detailed route
     - ``78333fa`` (whole global route after the repair); two earlier global
       routes of this run failed or were dropped (below)
   * - ECO, final, sign-off, own checks
     - ``5fc4048`` (two ECO rounds); a first ECO of one round at
       ``8c2b7ea`` was replaced

The clock wire estimate
-----------------------

``r38`` missed the spread target by 13 ps. On its final database of A,
the placement estimate with the platform's clock wire (2.49e-3 kohm/um,
1.45e-4 pF/um) and the slow corner's extracted wires gave these arrivals at
the slow corner:

.. list-table::
   :header-rows: 1

   * - register (gate)
     - estimate, ns
     - extracted, ns
   * - ``taps[50]`` (``u_template.u_output_gate``, east end of the trunk)
     - 2.385
     - 2.083
   * - ``u_agen.network[0][42]`` (``u_agen.u_pipe_gate``)
     - 2.817
     - 2.696
   * - ``u_corr.product[3][0]`` (``u_corr.u_product_gate``)
     - 2.604
     - 2.425

The estimate read the long trunk branches slow, so the balance, which
works on it, saw the template's gate as timely. The routed clock nets of
that database (its DEF) run 5.9, 60.0, 68.8, 10.3 and 8.9 mm on Metal1 to
Metal5; those over 400 um average 1.58e-4 pF/um by the platform's layer
values. With that capacitance, ``checks/clock_tree.tcl`` on the placement
estimate of the same database gave, against 2.083 to 2.696 ns (mean
2.417 ns) extracted:

.. list-table::
   :header-rows: 1

   * - clock wire resistance, kohm/um
     - ``clk`` arrivals, ns
     - mean, ns
   * - 0.6e-3
     - 2.058 to 2.666
     - 2.397
   * - 0.8e-3
     - 2.094 to 2.687
     - 2.425
   * - 1.0e-3
     - 2.130 to 2.708
     - 2.453

The tree stage now estimates clock wires at 0.8e-3 kohm/um and
1.58e-4 pF/um (``clock_wire_estimate`` in ``flow/aml/clock.tcl``). After
the tree of ``r39`` the balance delayed 7 subtrees (rounds of 3, 4 and 0),
and the ``clk`` registers read 2.060 to 2.547 ns (0.487 ns) on that
estimate; ``pclk`` 0.658 to 0.718 ns. Trial x8 set the fitted wire only
after the tree builder (6 threads) and gave the same tree, balance and
arrivals, so the tree builder does not depend on it.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - try
     - flow
     - result
   * - 1
     - as in ``r38``
     - the repair reached +0.039 ns of setup with 177 buffers; hold repair
       found 241 endpoints (-0.256 ns at ``m_address[12]``, shift mode) and
       left -0.052 ns against its margin; the incremental route of the
       second repair pass stopped on overflow (GRT-0116) after 551 s
   * - x8
     - try 1, first incremental route allowed to overflow
     - the next incremental route stopped the same way; a whole global
       route of the database it wrote had no overflow, at 15.40% usage
   * - 2
     - ``ae9799a``: whole global route after the repair
     - no overflow (15.42%); setup -0.389 ns (14 endpoints) on the solver
       path ``acc[47]`` to ``quotient[0]``, a ``nor2b_1`` at 1.009 ns of
       slew on a longer route; hold -0.003 ns at the fast corner
   * - 3
     - ``f1df644``: incremental routes left with their overflow, no whole
       route
     - each incremental route reported Metal5 at 808.81% usage, a total
       overflow of 5,241,740 and 65,523 in one gcell, a count below zero
       read as unsigned; setup -0.331 ns
   * - ``r39``
     - ``78333fa``: try 2's flow
     - equal to try 2; 46,340 cells, 733,293 um2, 47.71%; ``clk`` 2.346 to
       3.149 ns in global routing's estimate

An incremental route with no change on the routed stage's database left no
overflow, so the fault comes with the repair's changes. Repeated at 6
threads (trial x8, 808.81% again), the database written after the first
incremental route held no net with an unusual Metal5 guide (966 nets, the
longest 1,951 um), so the count does not come from routes; its cause was
not found. Global routing's estimate reads the trunk slow, as the platform's
clock wire did, so its view of the balanced tree has a spread of 0.80 ns,
and its hold repair works on skews that extraction does not show; those
buffers are counted below.

ECO
---

The routed database of A read -0.617 ns of setup and +0.016 ns of hold in
the flow's view (kit Liberty, slow and fast corners), with 188 slew or load
violations.

.. list-table::
   :header-rows: 1

   * - step
     - setup, ns
     - hold, ns
     - remaining
   * - round 1 (827 cells, 1,136 nets routed again)
     - -0.082
     - +0.017
     - 123 slew or load violations
   * - round 2 (54 cells, 107 nets)
     - -0.049
     - +0.054
     - 59
   * - limits pass 0 (36 cells, 66 nets)
     - -0.050
     - +0.054
     - 4 drivers over the limits
   * - limits pass 1 (9 cells, 16 nets)
     - -0.062
     - +0.053
     - 0 drivers over the limits

Round 2's setup repair reached +0.067 ns before its nets were routed again,
and -0.049 ns after; one cell moved 134 um in its legalization. With one
round (``8c2b7ea``) the ECO ended at -0.080 ns. The limits pass gave two
``nand2_2`` drivers (``_43824_``, ``_43890_``) a ``limit_buffer`` each.

Trial x9 (a clone of ``5fc4048`` with ``setup_margin`` 0.15 ns in place of
0.05, on copies of ``r39``'s A databases): round 1 -0.047 ns, round 2
-0.099 ns and dropped by the rule, the limits passes -0.048 ns with no
driver over the limits. Not committed: it does not meet the target.

The loss grows with the repair. The setup repair of each round reached, and
the round then measured on its routed and extracted wires:

.. list-table::
   :header-rows: 1

   * - ECO
     - repair reached, ns
     - after routing, ns
     - lost, ns
   * - ``r39``, round 1 (margin 0.05)
     - +0.003
     - -0.082
     - 0.085
   * - ``r39``, round 2
     - +0.067
     - -0.049
     - 0.116
   * - x9, round 1 (margin 0.15)
     - +0.124
     - -0.047
     - 0.171
   * - x9, round 2
     - +0.135
     - -0.099
     - 0.234

During the repair the ECO session has the extracted wires of the nets it
had, and none for the nets that the repair makes or changes: OpenSTA warns
``EST-0027 no estimated parasitics. Using wire load models.`` and times
those nets without wire. A larger margin therefore buys more changes that
the repair reads too fast, and no margin closes it. Two trials gave the
changed nets an estimate (``est::set_parasitics_src``, the unchanged nets
keeping their extracted wires), each on copies of ``r39``'s A databases
and not committed:

- x10, the placement estimate: round 1 ended at -0.158 ns. Its setup
  repair took out three buffers that had been placed for long routes, and
  the placement estimate, which knows no detour around an SRAM, read the
  joined nets short (+0.119 ns before routing).
- x11, the global-route estimate: the ECO stopped with a floating point
  exception in ``dpl::Opendp::pointOffMacro``, called from
  ``rsz::Resizer::insertBufferPostProcess``, as round 1 inserted its first
  buffers.

Results, revision A
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - ``r38`` A
     - ``r39`` A
   * - ``power_mw`` (sign-off, bench workload)
     - at most 36.6
     - 31.62
     - 31.59
   * - ``clock_power_mw``
     - stated
     - 8.76
     - 8.73
   * - ``clk`` arrivals, slow corner (``checks/clock_tree.tcl``)
     - within 0.6 ns, latest at most 3.0 ns
     - 2.083 to 2.696 (0.613)
     - 2.067 to 2.658 (0.591)
   * - ``pclk`` arrivals, slow corner
     - at most 3.0 ns
     - 0.682 to 0.747
     - 0.688 to 0.747
   * - ``clk`` port registers against the mean
     - within 0.3 ns
     - -0.182
     - -0.169 (``u_pixin.in_data[8]``)
   * - clock slew, typical corner (sign-off)
     - at most 150 ps
     - 95.05
     - 92.92
   * - port skew (sign-off)
     - at most 0.5 ns
     - 0.169
     - 0.157
   * - setup, slow, sign-off (platform Liberty)
     - at least 0
     - +0.060
     - +0.057
   * - setup, slow, kit Liberty (final reports)
     - at least 0
     - +0.044
     - **-0.062** (1 endpoint, ``u_edgefit.acc[28]``)
   * - hold, fast / slow, sign-off
     - at least 0
     - +0.036 / +0.110
     - +0.065 / +0.224
   * - hold, fast / slow, kit Liberty, both modes
     - at least 0
     - +0.026 / +0.079
     - +0.053 / +0.184
   * - pins over 0.75 ns (sign-off ``electrical``)
     - none
     - 43 at the slow corner, 4 typical, 2 fast
     - none; the two pending rows for them now fail as unused
   * - cells, cell area, utilization
     - at most 55%
     - 738,635 um2, 47.8%
     - 47,002 cells, 739,422 um2, 47.9%
   * - IR drop (sign-off)
     - 0.5%
     - 0.0565%
     - 0.0592%
   * - sign-off verdict
     - SIGNOFF PASS
     - FAIL (``electrical``; ``record`` open)
     - FAIL (``electrical``: the unused pending rows; ``record`` open)

Every own check of A passes: placement and floorplan, clock tree, scan
shift through 8 chains and 5,338 flops, reset from an unknown state,
exceptions (16, 2,210 endpoints) and supply feed points. Sign-off's DRC
took 1,851 s. Power and IR drop rest on the bench's activity without cell
delays and are estimates.

A's final database holds 973 subtree buffers, 43 trunk buffers, 7 balance
buffers, 4 dummy loads, 772 hold buffers (``r38``: 723), 353 ``wire`` and
174 ``rebuffer`` cells and 12 limit buffers, counted by name.

Revision B
----------

B's outline change ran on A's final database. Its ECO stopped 76 s into
round 1: setup repair (-0.062 ns at ``u_edgefit.acc[28]``) tried to buffer
the net ``_21536_`` from ``_52476_/Y`` and the resizer could not build its
tree from the global routes (RSZ-0074, ``found route to 1 pins, expected
5``). B has no sign-off in this run, and the pin check did not run.

Two attempts on it, each taken out again:

- B's gcells start at its die edge, 147.42 um (20.475 gcells of 7.2 um)
  above A's, so the guides that B keeps from A lie across B's gcells
  (checked on ``_21536_``). With each of the 345,545 such guides widened to
  the B gcells it overlaps (``866efba``, 9 s), the ECO stopped at the same
  net 82 s in.
- With the setup repair run again without buffering after RSZ-0074
  (``270618d``, B's ECO only, with A's ECO database unchanged), round 1
  finished at -0.056 ns (from -0.062 ns), and design repair in round 2
  stopped on RSZ-0074 at the net ``_24497_`` (``found route to 1 pins,
  expected 3``).

A's ECO rounds met the same kind of net only as warnings (RSZ-0075,
``makeBufferedNet failed``). In ``r38`` B's round ran, from a setup slack
of +0.044 ns.

What is open
------------

- Setup in the kit's Liberty, -0.062 ns on the edge fitter's solver
  paths. The solver path runs 5.4 ns through about 30 cells; each ECO round
  loses 0.09 to 0.12 ns of what its repair gained when its nets are routed
  again. ``r38`` met it at +0.044 ns with global-route guides from the
  incremental routes, which ``r39`` had to replace.
- B's ECO (RSZ-0074), in setup and in design repair; its cause is not
  found.
- The incremental global route fault after the repair (Metal5 count).
- Hold buffers rose from 723 to 772, some of them for skews that only
  global routing's estimate shows.

Revision A as routed in ``r39``:

.. image:: r39_route.png
   :width: 600
