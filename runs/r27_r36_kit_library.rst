r27 to r36: closing in the kit's cell Liberty, and release 1.1
===============================================================

The flow repairs with the kit's cell Liberty (revision 0.1.4) and sign-off
times with the flow platform's copy (revision 0.1.3). Release 1.0 passed
sign-off at +0.087 ns (A) and +0.084 ns (B), but in the kit's Liberty A missed
the clock by 0.161 ns and B by 0.143 ns. These runs measured the 1.0
databases, fixed each class of path at its cause, and built the candidate
for release 1.1. All runs are at 8 threads. Each started in a clean clone;
``r34`` to ``r36`` reused ``r32``'s clone, whose stages up to detailed
routing had unchanged inputs, so only A's ECO and what follows ran again.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
   * - ``r27``
     - ``0997c4c`` (1.0)
     - ``make signoff``, stopped after A's final timing; then ``make
       final_timing BLOCK=aml_b`` and ``make path_classes`` on both
     - A: kit -0.161 ns (10 endpoints), platform +0.087 ns, equal to the
       1.0 figures; B: kit -0.143 ns (8 endpoints)
   * - ``r28``
     - ``055cccc``
     - adder mode registers, template score register, chain removal;
       stopped at global routing
     - tree stage: kit -0.070 ns on ``u_edgefit.dividing`` to ``state[2]``
   * - ``r29``
     - ``eb4acbd``
     - first division step in ``ALIGN``; stopped in detailed routing
     - global route: -0.939 ns after the chain removal took a chain's last
       cell
   * - ``r30``
     - ``04632ea``
     - solver's clock gate whole; stopped at global routing
     - the same chain removal as ``r29``
   * - ``r31``
     - ``f17e6f7``
     - chain removal keeps the last cell; stopped in detailed routing
     - global route: -0.457 ns (``for_position`` to ``quotient_fits``),
       -0.221 ns (``u_seq.state`` to ``rx_width``)
   * - ``r32``
     - ``2e26a0d``
     - ``position_step`` on the solver clock, ``aml_pixin`` checks
       reordered; stopped in B's outline change
     - A: kit +0.069 ns setup, +0.047 ns hold; platform +0.221 ns; ECO
       round +0.020 to +0.069 ns setup, -0.065 to +0.042 ns hold; sign-off
       fails ``electrical`` (two fanout buffers at 317 and 308 fF) and
       ``clocks`` (274 ps on two registers that the ECO had moved)
   * - ``r33``
     - ``47f26d2``
     - edge scan's clock gate whole; stopped in detailed routing
     - global route: -0.182 ns (``f_operand[121]`` to
       ``u_corr.product[15][15]``) against ``r32``'s -0.106 ns
   * - ``r34``
     - ``8598dfb``
     - in ``r32``'s clone from its routed database: late port registers
       only onto near nets of low clock slew, design repair to the Liberty
       limits after the round; stopped in the final stage
     - the repair split four nets whose diodes it counted as fanout: setup
       +0.069 to -0.295 ns
   * - ``r35``
     - ``ecbca02``
     - the same, the Liberty limit pass upsizing the driver
     - A: kit +0.069 ns; sign-off ``electrical`` passes, ``clocks`` fails on
       ``u_edgefit.acc[6]`` (178 ps at the typical corner)
   * - ``r36``
     - ``e75d03f``
     - the same, with a clock pin pass after the Liberty limit pass; then
       ``signoff run --record`` on A and B in the working tree, the own
       checks, ``make views_block`` and ``make path_classes``
     - A: kit +0.069 ns, platform +0.188 ns; sign-off fails ``clocks`` on
       ``acc[6]`` (157.36 ps); own port register check at -0.380 ns; B:
       kit +0.068 ns, platform +0.202 ns; sign-off fails ``clocks`` on ``acc[6]`` (157.34 ps); own checks and the pin check pass

Paths of release 1.0
--------------------

``make path_classes`` (``flow/lib/path_classes.tcl``) lists every endpoint
within 0.25 ns of failing on a final database, one session for each cell
library, mode and corner, and ``flow/lib/path_table.py`` sorts them by start
and end unit and by cause. The skew column is the capture register's late
clock arrival less the launch register's, so derates and pessimism removal
are left out. On ``r27``, func mode, slow corner, kit Liberty:

.. list-table::
   :header-rows: 1

   * - start, end
     - cause
     - A: paths, failing, worst
     - B: paths, failing, worst
     - worst path (A)
   * - ``u_edgefit``, ``u_edgefit``
     - clock skew
     - 8, 4, -0.161 ns
     - 7, 4, -0.143 ns
     - ``state[2]`` to ``acc[43]``: 36 levels, 5.50 ns of cells, skew
       -0.324 ns
   * - ``u_edgefit``, ``u_edgefit``
     - logic depth
     - 5, 5, -0.131 ns
     - 5, 4, -0.034 ns
     - ``state[2]`` to ``state[2]``: 42 levels through the shared adder,
       5.92 ns
   * - ``u_result``, top
     - clock skew
     - 5, 1, -0.010 ns
     - 2, 0, +0.176 ns
     - ``i2_index[2]`` to ``res_data[28]``: 17 levels, 5.34 ns, skew
       -0.474 ns
   * - top, top
     - clock skew
     - 1, 0, +0.078 ns
     - 1, 0, +0.078 ns
     - ``mark_oy[8]`` to ``res_data[26]``
   * - top, ``u_corr``
     - clock skew
     - 2, 0, +0.211 ns
     - 2, 0, +0.210 ns
     - ``m_rotate_replica[8]`` to ``operand_b[5][4]``
   * - ``u_seq``, top
     - logic depth
     - 1, 0, +0.245 ns
     - 1, 0, +0.245 ns
     - ``state[1]`` to ``rx_height[3]``

No setup path was within 0.25 ns at the typical or fast corner, or in shift
mode. Hold was met everywhere: in the kit's Liberty +0.050 ns at the fast
corner (6,765 endpoints within 0.25 ns in func mode, none failing) and
+0.133 to +0.134 ns at the slow corner, in both modes and both revisions. Placement
distance and wires across macros caused none of the near misses (at most
0.21 ns of wire delay), and every capture flop was ``sg13g2_sdfrbpq_1`` or
``_2``, as everywhere else.

The tree database of ``r27`` showed a cause that the final one hides:
``u_edgefit.state[2]`` to ``acc[19]`` ran through 35 ``rebuffer`` cells
(``sg13g2_buf_1``) in series within a few microns, 3.3 ns of pure delay, which
setup repair after the tree had strung while it worked on ``acc[39]``
(-0.559 ns there). The chains, 30 links, were still in the final database.

Fixes by class
--------------

Each fix went into the next run with the report line that justified it in
its commit message. The RTL changes keep the behaviour cycle for cycle: the
locked testbench passes with ``bench_mark_cycles`` 16,720 as in 1.0, and
coverage and the mutant bars pass with the same two survivors.

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - fix
   * - ``u_edgefit`` state to accumulator, clock skew
     - the adder's mode was decoded from the state register on the
       free-running clock, and the accumulator sits under the solver's
       clock gate, 0.32 to 0.57 ns earlier
     - the adder's mode (subtract, dividing, shifting, quotient shift) in
       registers on the solver clock, loaded from the next state
       (``b4d7062``)
   * - ``u_edgefit`` state to state, logic depth
     - the branch out of ``OVERFLOW`` read the sign of the shared 48-bit
       adder, 42 levels from the state back into the state
     - the first division step tried in ``ALIGN`` by an adder of its own into
       ``quotient_fits`` (``eb4acbd``); ``r31`` then showed ``for_position``
       (free-running clock) ahead of that adder at -0.457 ns, and a copy on
       the solver clock selects the datapath (``97f2a37``)
   * - ``rebuffer`` chains
     - setup repair after the tree strung 35 fanout-1 buffers in series
     - after each setup repair, every cell that drives only the next one of
       a chain from within 10 um is removed, the last staying, and setup is
       repaired again without buffering (``644caf5``, ``f17e6f7``); on
       ``r27``'s tree database -0.559 to -0.091 ns
   * - copies of the solver's clock gate
     - five copies by location put the solver's registers 2.529 to 2.837 ns
       apart (``r29``), 0.60 ns under ``dividing`` to ``acc[35]``
     - the solver's gate keeps one subtree (``04632ea``)
   * - ``u_peak`` to the peak score, logic depth
     - the select of B or A of a pair (fanout 26) ahead of the 26-bit
       compare, -0.074 ns on ``r27``'s tree database
     - the template score of the next cycle in its own register
       (``055cccc``)
   * - ``u_seq`` to ``rx_width`` and ``rx_height``, logic depth
     - ``start`` from the sequencer selected both indices ahead of the four
       frame checks, 27 levels, -0.221 ns on ``r31``'s global routes
     - the checks read the held counts and ``start`` selects last
       (``2e26a0d``), proved equivalent by Yosys (415 signals)
   * - ``u_result`` to ``res_data``, clock skew
     - the ECO moves the output gate of the port registers to an earlier
       tap, 0.47 ns before the index registers
     - none of its own; with the fixes above the class left the 0.25 ns
       window in ``r32`` (worst into ``res_data``: ``mark_oy[8]``, +0.096 ns)
   * - sign-off ``clocks`` after the ECO
     - the ECO moved two late port registers of the solver onto an upper net
       of its whole subtree (530 um from its driver, 274 ps), and one leaf
       register sat 100 um from its leaf's other loads (178 ps)
     - a net takes a late register only within 400 um of its driver and at
       most 0.15 ns of slew (``8598dfb``); a clock pin pass moves a register
       over 0.22 ns at the slow corner to a near leaf of its gate
       (``e75d03f``)
   * - sign-off ``electrical`` after the ECO
     - the round's antenna diodes put two ``buf_1`` fanout buffers at 317
       and 308 fF (limit 300)
     - a pass upsizes the driver of every net over the Liberty limits, the
       flow's own slew limit set aside (``ecbca02``)

The ECO round now improves both slacks in the view that it repairs. In
``r32`` and again in ``r36`` it took A from +0.020 to +0.069 ns of setup
slack and from -0.065 to +0.042 ns of hold slack (kit Liberty, both corners
loaded), where 1.0's round had taken setup from -0.131 to -0.166 ns. The
round itself did not change: its loss in 1.0 came from the paths above,
which had no setup margin left for the port register moves and the hold
buffers.

Slew and load pins of the flow's view
-------------------------------------

The flow times the block with ``scan_en`` and ``test_mode`` free and a
slew limit of 0.75 ns, tighter than the Liberty's 2.5074 ns, so that long
nets get repeaters. ``flow/lib/electrical_classes.tcl`` lists the pins that
this view counts after the ECO, times them in each sign-off mode, and counts
the violators against the Liberty limits alone. A of ``r36``, kit Liberty
(``flow/lib/electrical_table.py``)::

    corner class                 pins    flow view         func        shift
    slow   antenna diode           45     1.907 ns     1.907 ns     1.907 ns
    slow   clock gate enable        7     0.979 ns     0.979 ns     0.979 ns
    slow   flop data input          3     0.879 ns     0.879 ns     0.879 ns
    slow   flop output              3     0.879 ns     0.879 ns     0.879 ns
    slow   other cell input        84     1.907 ns     1.907 ns     1.907 ns
    slow   violators: flow view 142 (limit 0.75 ns), free against the Liberty limits 0, func 0, shift 0
    fast   violators: flow view 0 (limit 0.75 ns), free against the Liberty limits 0, func 0, shift 0

Every class meets the Liberty limits in both sign-off modes, the worst at
1.907 ns against 2.5074 ns, and no pin is over a Liberty limit even when
``scan_en`` and ``test_mode`` are timed free. On the rebuild of 1.0 the same
view counted 135 pins (33 of them on the ``scan_en`` tree, worst 1.826 ns),
also none over the Liberty limits. The pins are not fixed: the flow's own
limit is there to make repair add repeaters, not to meet a limit of the
kit. The two pins that ``r32``'s sign-off did find over a Liberty limit
(capacitance, from antenna diodes) led to the Liberty limit pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (``r27``), A / B
     - ``r36``, A / B
   * - setup, kit Liberty, slow corner (flow's final reports)
     - -0.161 / -0.143 ns (10 / 8 endpoints)
     - +0.069 / +0.068 ns
   * - hold, kit Liberty, fast / slow corner, both modes
     - +0.050 / +0.134 ns (A)
     - +0.048 / +0.111 ns (A), +0.049 / +0.123 ns (B)
   * - setup, sign-off (platform Liberty)
     - +0.087 / +0.084 ns
     - +0.188 / +0.202 ns
   * - hold, sign-off, fast / slow corner
     - +0.060 / +0.150 ns (A)
     - +0.055 / +0.129 ns (A), +0.058 / +0.139 ns (B)
   * - ECO round in the flow's view, A: setup, hold
     - -0.131 to -0.166 ns, +0.005 to +0.050 ns
     - +0.020 to +0.069 ns, -0.065 to +0.042 ns
   * - sign-off verdict
     - PASS / PASS
     - FAIL / FAIL on ``clocks`` (one clock pin at 157 ps)
   * - own checks
     - all pass
     - A: port registers of ``clk`` at -0.380 ns against a 0.3 ns window;
       the rest pass. B: all pass, the port registers at -0.280 ns.

Paths after, A of ``r36``, func mode, slow corner (``make path_classes``)::

    library  start      end        cause         paths failing  worst  levels
    kit      top        u_corr     clock skew        5       0  +0.069     16
    kit      u_edgefit  u_edgefit  logic depth       4       0  +0.088     22
    kit      top        top        clock skew        1       0  +0.094     22
    kit      top        u_result   other             3       0  +0.146     11
    kit      u_pixin    u_pixin    other             1       0  +0.225      4
    kit      u_template top        other             1       0  +0.243      2
    platform u_edgefit  u_edgefit  logic depth       1       0  +0.188     22
    platform top        u_corr     clock skew        1       0  +0.221     16
    platform top        top        clock skew        1       0  +0.246     22

The worst path in the kit's Liberty is now ``m_rotate_replica[8]`` to
``u_corr.operand_b[4][1]`` (16 levels, 5.30 ns of cells, 0.29 ns of skew
against it), which 1.0 had at +0.211 ns. ``u_edgefit``'s worst is
``position_step`` to ``quotient_fits`` through the overflow adder, +0.088 ns.
No path of ``u_seq``, ``u_peak`` or ``u_result`` is within 0.1 ns.

Two items stay open, and release 1.1 is not made:

- Sign-off ``clocks``: ``u_edgefit.acc[6]`` is at 157.36 ps of clock slew at
  the typical corner (limit 150) on A and B. It sits 100 um from the other
  loads of its leaf in the solver's whole subtree; the clock pin pass moved
  it from 178 ps to 157 ps, onto the nearest leaf that fits, which is not
  near enough. A leaf buffer beside it, or the register moved to its leaf,
  is the next step. Listed in ``signoff/pending``.
- The own check of the ``clk`` port registers: ``u_pixin.in_sof`` arrives
  0.380 ns before the mean (window 0.3 ns). The ECO's early port register
  pass delays a register by one buffer on its leaf net, which was not enough
  on this tree.

What did not work, and what was not checked
-------------------------------------------

- Removing whole ``rebuffer`` chains (``r29``, ``r30``): the last cell of a
  chain drives the real loads, and without it ``u_edgefit``'s adder mode net
  (48 XOR loads) hung on a ``nand2_2`` at 0.194 pF and 0.951 ns of slew. The
  flow's slack on the global routes went from +0.033 to -0.939 ns, and repair
  without buffering could not mend it.
- Delaying every copy of every clock gate to its family's latest copy, tried
  in a scratch session on ``r29``'s tree database: 21 copies took buffers and
  the flow's setup slack fell to -0.503 ns before repair. Only the two
  ``u_edgefit`` gates are kept whole instead.
- Synthesis with a tighter ABC delay target (5.0 and 5.5 ns against 7.0) gave
  the same netlist: ABC's own estimate of the critical path is 50 ns, from
  unbuffered high-fanout nets under its wire load model, so the target does
  not bind.
- ``r28`` to ``r31`` were stopped before the end, each once a later commit
  held a fix that its reports had shown, so none of them is a full attempt.
