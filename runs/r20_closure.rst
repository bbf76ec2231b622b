r20: closure of revision A on its final flow
============================================

``r19`` signed off, but its flow was hard to hand over: clock and ECO
settings were mixed in one file, the routed database needed three ECO rounds
whose slack swung between -1.24 and -0.09 ns, the flow's final report did not
agree with sign-off, and revision B's strip was not as empty as the plan
said. The runs below traced each of these on ``r19``'s databases, fixed it in
the flow, and rebuilt A from a clean clone in ``r20``.

Flow files per block
--------------------

``flow/aml/backend.tcl`` was split into ``flow/aml/clock.tcl`` (read by the
tree stage only) and ``flow/aml/eco.tcl`` (read by the ECO only), with the
routing settings in a ROUTING section of ``flow/aml/setup.tcl``. The port
register clock settings left ``flow/lib/eco.tcl``. Trial ``t1`` ran the tree
and global route stages of the split flow from ``r19``'s scan database at 4
threads: ``cts_corners.txt``, ``cts_summary.txt``,
``global_route_corners.txt`` and ``global_route_summary.txt`` are identical
to ``r19``'s, byte for byte. The later changes below then moved the
figures on purpose.

ECO convergence
---------------

Trial ``eco19`` ran ``r19``'s ECO again on its routed database at 4 threads,
with the worst endpoints written after every round. It repeated ``r19``
exactly:

.. list-table::
   :header-rows: 1

   * - state
     - flow setup WNS ns
     - worst endpoint
     - slew or load pins
   * - routed
     - -0.568
     - ``u_edgefit.base[16]``
     - 956
   * - round 1
     - -1.012
     - ``u_gstore.g_output[1].u_gate.u_cell_clone1/SCE``
     - 474
   * - round 2
     - -1.238
     - the same
     - 315
   * - round 3
     - -0.089
     - ``u_edgefit.acc[30]``
     - 284

The -1.0 ns paths of rounds 1 and 2 run from ``scan_en`` to the test enables
of the ``u_gstore.g_output`` clock gates and their copies, which sit about a
nanosecond up the tree. The flow times ``scan_en`` as a ``clk`` input so that
repair reaches it, but both sign-off modes hold it constant, so no sign-off
mode counts these paths, and repair could not mend them. The flow now bounds
``scan_en`` by the 40 ns shift period.

The 956 pins over the flow's slew or load limit in the routed database
belong to 241 nets:

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - worst excess ns
   * - pins above and below a macro, routed around it
     - 162
     - 1.42
   * - driving SRAM inputs
     - 43
     - 1.64
   * - SRAM outputs
     - 15
     - 0.03
   * - longer than 300 um
     - 7
     - 0.22
   * - other
     - 14
     - 0.30

No vertical signal layer crosses an SRAM, and the repair after the tree
used placement estimates, which do not see the detour, so these nets first
showed up at global route (569 pins over the limit in ``r19``, 8 after the
tree). The global route stage now repairs slew, load, setup and hold on the
global routes, with each corner's layer capacitance scaled by 1.12 and 0.88
as sign-off scales its extraction, and routes the touched nets again. Trial
``t3`` (from ``t1``'s tree) left 32 pins over the limit at global route and
no hold miss.

Flow against sign-off
---------------------

The final stage now times the database in one session for each mode and
corner, with the mode's SDC read after the extracted wires. On ``r19``'s
final database the fast-corner hold of the ``pix_data`` inputs, -0.014 ns in
the old report, reads +0.051 ns. The rest of the gap was the cell Liberty:
the flow reads the kit's revision 0.1.4 and sign-off the flow platform's
revision 0.1.3. Timed with the platform's copy, the flow equals sign-off
within 1 ps in all twelve modes and corners; with the kit's it reads up to
0.232 ns less setup slack. The flow keeps repairing with the kit's Liberty
and reports both.

Clock skew
----------

``r19``'s ``clk`` registers arrive between 1.315 and 2.372 ns. Measured with
``runs/tools/skew_paths.tcl`` on its final database, the 3,804 gated
registers arrive between 1.299 and 2.344 ns (mean 1.989) and the 1,414
ungated ones between 1.515 and 2.351 ns (mean 1.931), so the gates are not
early as a group. The spread lies within both groups. Its cost in ``r19``:
520 hold buffers (8,477 um2), 1,137 clock cells (36,254 um2) and 16.4 mW of
clock power out of 39.1 mW. Only 50 of the 257 setup paths within 1 ns of
failing run between a gated and an ungated register, with a skew between
-0.112 and +0.280 ns, so the spread costs little setup.

The tree stage now ends with a balance step (window 0.4 ns). In trial
``t2`` it cut the spread at the tree stage from 1.129 to 0.651 ns and the
hold buffers inserted there from 460 to 320, and raised the latest register
from 2.647 to 2.888 ns (placement estimates). A window of 0.3 ns (``t4``)
left more hold misses at the fast corner at global route (197 endpoints
against 46), so 0.4 ns was kept.

Strip band
----------

The outline change for revision B stopped on ``r19``: the placer had put 19
``trig_stamp`` input buffers and 4 repeaters in the two lowest rows of the
strip, from global placement on, and the placement check looked only at
macros and side pins. The floorplan now covers the band with a hard
placement blockage, and the check counts its cells (``strip band``, fault
``strip_cell``). On ``r19``'s final database the new check fails with 23
cells. ``r20a`` was stopped at detailed routing for this change.

r20
---

Commit ``4805041`` was built by ``make signoff`` from a clean clone of
``f55ef9c`` at 8 threads; the clone was brought to ``4805041`` while it
placed, which changed no input of A's stages (only revision B's files, the
checks and the sign-off configuration). It reached the GDS and the final
timing in 4,398 s and was stopped in sign-off once the clock check below had
failed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r19``
     - ``r20``
   * - slew or load pins over the flow's limit, global route
     - 569
     - 61
   * - ``clk`` setup WNS at global route (flow, scaled estimate)
     - -0.701 ns, 58 endpoints
     - -0.313 ns, 12 endpoints
   * - routed database, flow's setup / hold (kit Liberty)
     - -0.568 / +0.024 ns
     - -0.062 / -0.008 ns
   * - routed database, setup / fast hold with sign-off's Liberty
     - not measured
     - +0.184 / +0.017 ns
   * - slew or load pins, routed database
     - 956
     - 233
   * - ECO rounds, kept
     - 3, the third
     - 3, the first
   * - final setup / fast hold / slow hold with sign-off's Liberty
     - +0.143 / +0.059 / +0.137 ns
     - +0.185 / +0.036 / +0.138 ns
   * - ``clk`` registers, slow corner (``checks/clock_tree.tcl``)
     - 1.315 to 2.372 ns
     - 2.336 to 3.092 ns
   * - hold buffers
     - 520, 8,477 um2
     - 868, 14,151 um2
   * - clock tree cells
     - 1,137, 36,254 um2
     - 1,268, 38,674 um2
   * - cell area without fill
     - 746,203 um2
     - 760,595 um2

In sign-off's view ``r20``'s routed database met timing before the ECO, and
its one kept round only improved it. ECO rounds 2 and 3 ended at -0.084 and
-0.075 ns in the flow's view, so the ECO now runs one round. The balance
step missed its aim: the spread fell from 1.06 to 0.76 ns, not to 0.5 ns,
the latest register passed the 3.0 ns cap, and the hold buffers grew by two
thirds, part of them from the new hold repair at global route (150). The
balance is off again (window 0), so the tree is ``r19``'s.

The 14 sign-off checks that ran before the stop passed, ``ir`` among them
with the TopMetal2 feed: 0.07% on ``VDD`` (0.80 mV).

r21 and r22
-----------

``r21`` ran ``make signoff`` from a clean clone of ``2b2f4c9`` (tree as
built, one ECO round) for both revisions. A's routed database read +0.101 ns
setup and +0.014 ns fast hold with sign-off's Liberty, and its one ECO round
ended at +0.093 ns and +0.058 ns, so the round gained hold and lost 8 ps of
setup. Sign-off failed A on two template SRAM data pins (0.610 ns against
0.5952) and on port skew (two scan chain ends 0.531 ns from the mean), and
``checks/clock_tree.tcl`` found the 64 ``res_data`` registers 0.50 ns late
behind ``u_result.u_out_gate``. The outline change ran on A's final database
in 416 s: 1 blockage removed, 41 south pins moved, 7,305 grid shapes
removed below the core and 61 straps cut, and only the 41 ``trig_*`` nets
rerouted.

``r22`` is ``make signoff`` of ``6e18ec1`` in the same clone, which reran
A's ECO and every later stage and then B. The ECO moved
``u_result.u_out_gate`` to an earlier tree net, raised 17 late port
registers, delayed 84 early ones and buffered 261 SRAM pins. ``signoff run
--record`` then wrote ``runs/signoff.csv`` for both revisions.

.. list-table::
   :header-rows: 1

   * - figure
     - A (``aml``)
     - B (``aml_b``)
   * - verdict (``--record`` run)
     - OPEN, 27 passed, ``clocks`` pending
     - OPEN, 28 passed, ``clocks`` pending
   * - setup, slow corner
     - +0.053 ns
     - +0.144 ns
   * - hold, fast / slow corner
     - +0.055 / +0.154 ns
     - +0.060 / +0.155 ns
   * - ``clk`` registers, slow corner
     - 1.440 to 2.780 ns
     - 1.440 to 2.780 ns
   * - cell area, cells
     - 760,674 um2, 47,449
     - 761,105 um2, 47,490
   * - utilization
     - 48.4%
     - 53.2%
   * - IR drop (TopMetal2 crossings)
     - 0.099%, 1.19 mV
     - 0.099%, 1.19 mV
   * - power, clock
     - 40.0 mW, 17.2 mW (estimates)
     - 40.0 mW, 17.2 mW (estimates)
   * - hold buffers, clock cells
     - 843, 1,190
     - not counted
   * - B against A (``frozen``)
     - n/a
     - 25 cells added, 16 resized, 24 moved, 258 nets rerouted

Both revisions fail one item of ``clocks``: two clock pins reach 150.83 ps
of slew at the typical corner (limit 150), ``u_edgefit.add_b[6]`` among
them, on the branch net that the ECO moved a late scan chain end onto
without checking its slew. It stands in ``signoff/pending``. Every own check
passed on both revisions (placement, clock tree, scan shift, four-state
reset, exceptions, supply sources, B's outline faults) and the pin check
passed and failed on both of its faults. ``make signoff`` took 4,630 s for
``r22``.

Not done: the slew fix, and a ``make signoff`` from a clean clone that
passes both revisions, which release 1.0 needs.
