r38: power recovery, first candidate
====================================

Run ``r38`` is the first candidate of release 1.2. Its clock trees are
built by the flow below the region roots and the clock gates, with buffers
sized by their load, and it cuts the block's power at the bench workload
from 40.67 to 31.62 mW on both revisions. Sign-off fails on one check,
``electrical``, on 15 nets that the ECO's limits pass could not upsize.
The fix for those nets is written and was run once on a copy of A's routed
database (below), but not yet through a whole build. All runs are at 8
threads unless a line says otherwise.

Where the power was
-------------------

``make power_table`` (``flow/lib/power_classes.tcl`` and
``flow/lib/power_table.py``) sorts sign-off's instance power by cell class
and checks the sum against sign-off's figures. In release 1.1 (``r37``) the
clock network took 17.68 of 40.67 mW.

.. list-table:: Power by cell class, typical corner, bench workload, A (mW)
   :header-rows: 1

   * - class
     - ``r37`` cells
     - ``r37`` mW
     - ``r38`` cells
     - ``r38`` mW
   * - clock tree buffers
     - 1,190 (38,200 um2)
     - 16.656
     - 1,057 (19,414 um2)
     - 8.552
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
     - 13.991
   * - hold buffers
     - 921
     - 0.088
     - 723
     - 0.065
   * - other repair buffers
     - 5,715
     - 1.047
     - 5,752
     - 1.041
   * - SRAMs
     - 12
     - 6.305
     - 12
     - 6.304
   * - other logic, port, tie and macro pin buffers
     - 
     - 1.458
     - 
     - 1.460
   * - total (sign-off ``power_mw``)
     - 
     - 40.666
     - 
     - 31.625

In ``r37`` the tree builder grew binary H-trees about eight levels deep
under each clock region with ``buf_16`` cells (490 of them) and leaves of
``buf_8`` (965), and it padded every branch to the deepest one. The last
two levels alone (cells at levels 13 and 14 from the port) took 7.4 mW of
the clock's 17.7. A ``buf_16`` takes 0.08 pJ of internal energy at every
edge in the kit's typical Liberty, a ``buf_8`` 0.04 and a ``buf_4`` 0.02, so
at 285.7 million edges a second a ``buf_16`` costs about 23 uW before it
drives anything. The registers' own clock pins (14.0 mW) and the SRAMs
(6.3 mW) were left alone: both are fixed by the netlist.

What changed
------------

- Clock tree (``flow/lib/cts.tcl``, settings in ``flow/aml/clock.tcl``).
  Every clock region and every clock gate gets a subtree built by the flow:
  leaves of at most 8 registers within 160 um, then branch levels of 8,
  no level joining pins on either side of an SRAM, and each buffer the
  smallest of ``buf_4``, ``buf_8`` and ``buf_16`` whose load limit (45 and
  90 fF) covers its pins and wire. The tree builder makes only the trunk
  from the port to the roots and the gates. A gate that stays whole (the
  solver's) moves to the centre of its registers. The balance step is on,
  with a window of 0.45 ns. Each SRAM's tap buffer sits beside its source.
- Design repair runs again on the global routes of the nets that its own
  buffers made (``route_repair_passes``).
- Both mode SDCs set a maximum transition of 0.75 ns, sign-off's
  configuration requires it (``max_slew_ns``), the flow takes it from the
  SDC, and the hand-off SDC files carry it (``checks/views_check.py``
  fails one without it).
- ECO: a round that makes worse the worst slack of the check it repairs is
  dropped and the database before it kept, port work or not. Both
  revisions run the same settings. The limits pass works to the SDC's
  limits in up to three passes.

How the tree came about
-----------------------

Each trial below rebuilt the tree on ``r37``'s or ``r38``'s placement
(equal, since nothing before the tree changed) and was judged after the tree
or at global route. Arrivals are at the slow corner with the placement
estimate after the tree, or with the global routes where the row says so.
The power figures of the trials are estimates: OpenSTA with sign-off's
activity file on the placement wires.

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - ``clk`` arrivals, ns
     - result
   * - ``r37``
     - tree builder's H-trees under the regions
     - 1.817 to 2.809
     - 40.2 mW estimated at this stage
   * - x1
     - own subtrees, ``buf_4`` leaves, ``buf_8`` branches and trunk, leaves
       within 120 um
     - 1.919 to 2.974
     - 30.3 mW estimated; 1,102 subtree buffers, spread 1.06 ns
   * - x2
     - buffers sized by load (60 and 120 fF), leaves within 160 um
     - 1.925 to 3.041
     - the solver's subtree latest, over 3.0 ns
   * - x3
     - limits 45 and 90 fF, ``buf_16`` trunk, balance window 0.45 ns
     - 2.437 to 2.880
     - 31.0 mW estimated; at global route (``r38`` first tree) setup
       -0.452 ns from a solver leaf across the fit SRAM's corner
       (0.17 pF of wire, 0.47 ns of skew)
   * - x4
     - leaves never across an SRAM
     - 2.389 to 2.975
     - three SRAM taps of 520 to 894 um on one balance buffer delayed its
       registers after the balance; setup -0.064 ns at global route
   * - x5
     - tap buffers beside their sources
     - 2.389 to 2.831
     - setup -0.006 ns at global route, but the solver 0.35 ns later than
       the rest there (3.305 ns): its gate sat 700 um from most of its
       registers, and a branch across the fit SRAM took 0.44 ns of wire
   * - ``r38``
     - no level across an SRAM, whole gates at the centre of their registers
     - 2.347 to 2.818; 2.497 to 3.173 at global route
     - setup -0.049 ns at global route, no overflow; routed

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - ``r37`` A
     - ``r38`` A
     - ``r38`` B
   * - ``power_mw`` (sign-off, bench workload)
     - at most 36.6
     - 40.67
     - 31.62
     - 31.62
   * - ``clock_power_mw``
     - stated
     - 17.68
     - 8.76
     - 8.76
   * - ``clk`` arrivals, slow corner (``checks/clock_tree.tcl``)
     - within 0.6 ns, latest at most 3.0 ns
     - 1.666 to 2.661 (0.995)
     - 2.083 to 2.696 (0.613)
     - 2.083 to 2.696 (0.613)
   * - ``pclk`` arrivals, slow corner
     - at most 3.0 ns
     - 0.878 to 0.909
     - 0.682 to 0.747
     - 0.682 to 0.747
   * - ``clk`` port registers against the mean
     - within 0.3 ns
     - -0.184
     - -0.182
     - -0.182
   * - clock slew, typical corner (sign-off)
     - at most 150 ps
     - 99.75
     - 95.05
     - 95.05
   * - setup, slow, sign-off (platform Liberty)
     - at least 0
     - +0.221
     - +0.060
     - +0.060
   * - setup, slow, kit Liberty (final reports)
     - at least 0
     - +0.067
     - +0.044
     - +0.044
   * - hold, fast / slow, sign-off
     - at least 0
     - +0.053 / +0.129
     - +0.036 / +0.110
     - +0.036 / +0.110
   * - hold, fast / slow, kit Liberty
     - at least 0
     - +0.045 / +0.111
     - +0.026 / +0.079
     - +0.026 / +0.079
   * - pins over 0.75 ns (sign-off ``electrical``)
     - none
     - 133 (the SDC had no limit then)
     - 43 at the slow corner, 4 typical, 2 fast
     - 43, 4, 2
   * - clock cells and hold buffers
     - counted
     - 1,190 and 921
     - 1,057 and 723
     - the same
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS
     - FAIL (``electrical``; ``record`` differs from 1.1's figures)
     - FAIL (``electrical``; ``record``)

B is cut from A's final database, and its figures equal A's except
utilization (52.6% placed). Every own check of both revisions passes, and
the pin check between them passes.

The ``clk`` spread misses its target by 13 ps. The balance window of
0.45 ns was set on the placement estimate, and the extracted spread came
out 0.16 ns wider than the window. The latest register sits in the solver's
subtree.

ECO
---

On A the routed database read -0.401 ns of setup and -0.063 ns of hold in
the flow's view with 243 slew or load violations; the round took it to
-0.098 / +0.025 ns and was kept, and the limits pass to +0.044 / +0.026 ns
with 15 drivers left. On B, cut from that, the round took setup from
+0.044 to +0.114 ns but left 63 violations against 45, so the routed
database was kept by the rule of the best round.

The 15 drivers left have no larger size: ``nand2_2`` and ``o21ai_1`` gates
on the ``gw_data`` and ``gw_word`` nets around the ``u_gstore`` banks, a
``a221oi_1``, three hold delay cells (``hold15926`` drives 356 fF against the
Liberty's 300) and a ``sdfrbpq_2``. The limits pass now gives such a driver a
``buf_4`` beside it that takes over its loads. On a copy of A's routed
database of ``r38`` (6 threads), the ECO with that pass ended with
``after limit pass 1: worst setup slack 0.044 ns, worst hold slack
0.036 ns, 0 drivers still over the slew or load limits``. That database was
not taken through final and sign-off.

What did not work, and what went wrong
--------------------------------------

- A ``buf_8`` trunk (x1, x2) was slower by about 0.2 ns for 0.45 mW less.
- Leaves split only by count and span (x1 to x3) joined registers around an
  SRAM corner, and the placement estimate did not show the detour.
- The balance window of 0.45 ns on the placement estimate leaves the
  extracted spread at 0.613 ns.
- After A's sign-off and own checks, a ``make`` of the table target with
  ``THREADS=4`` in the candidate's folder ran A's stages up to scan again at
  4 threads before it was stopped, and overwrote their databases. A's final
  database, its sign-off and its own checks were done before that, and B is
  cut from the final database, so no figure here comes from those stages.
  The folder cannot be built further by ``make``, and the release run
  rebuilds from an empty folder anyway.
- Not done: resizing on paths with slack, clock gates for rarely loaded
  registers, and held operands in the RTL. The clock change met the power
  target without them, and the registers (14.0 mW) are now the largest
  share.

Revision A as routed in ``r38``:

.. image:: r38_route.png
   :width: 600

Revision B as routed in ``r38`` (``runs/r38_b_route.png``) keeps A's
routing outside the strip.

.. image:: r38_b_route.png
   :width: 600
