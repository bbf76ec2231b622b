r37: release 1.1
================

Run ``r37`` closes the two items that ``r36`` left open and is the release
run of 1.1. The classes of path, their fixes and what did not work on the
way are in ``runs/r27_r36_kit_library.rst``; this record covers the last two
fixes and the release figures. All runs are at 8 threads.

What ``r36`` left open
----------------------

- Sign-off ``clocks``: ``u_edgefit.acc[6]`` at 157.36 ps of clock slew at
  the typical corner (limit 150 ps), A and B. The register sits about 90 um
  south of the other loads of its leaf in the solver's whole subtree, and
  the wire to it is long and loaded; the clock pin pass of ``r36`` moved it
  to the nearest leaf of its gate that fitted (178 to 157 ps), which was
  not enough.
- The own check of the ``clk`` port registers on A: ``u_pixin.in_sof``
  0.380 ns before the mean arrival (window 0.3 ns). The ECO gave each early
  leaf net one ``buf_2``; this leaf, on region 6's early tree, needed more.

Fixes
-----

Both are in the ECO stage (``flow/lib/eco.tcl``, settings in
``flow/aml/eco.tcl``); nothing before it changed, so the stages up to
detailed routing of ``r37`` equal ``r36``'s (the routed slack, +0.020 ns
setup and -0.065 ns hold in the flow's view, is the same to the
picosecond).

- Early port registers: buffers in series on the leaf net, the arrivals read
  again after each one, until the earliest port register is within 0.2 ns
  of the mean (at most three). ``r37`` A: 10 buffers on the 8 early leaf
  nets of 37 port registers (``r36``: 8 buffers).
- Clock pin pass: on each leaf net with a register clock pin over 0.18 ns
  of slew at the slow corner, the register farthest from the driver and the
  loads within 40 um of it (antenna diodes on that wire too) move to a
  ``buf_16`` beside the driver. The threshold comes from ``r36``'s own
  figures: clock pins read 1.35 to 1.68 times their typical slew at the
  slow corner, and the least ratio is where the wire dominates
  (``acc[6]``: 0.214 ns slow, 0.158 ns typical), so 0.18 ns at the slow
  corner keeps a pin under about 0.133 ns at the typical corner.

A trial of the clock pin pass of commit ``1b1cd4e`` on ``r36``'s routed
database (in ``r32``'s clone) used a ``buf_4``. It
found six register clock pins over 0.18 ns on three leaf nets of the
solver's whole subtree: ``acc[6]`` (0.257 ns, 119 um from its driver),
``acc[11]`` (0.192 ns, 113 um) and ``dividing``, ``quotient_fits`` and
``shifting`` (0.194 ns, 94 to 109 um); each lies about 90 um south of the
rest of its leaf. With the far loads off them, the three leaf nets fell to
0.047 to 0.071 ns. But the wire to the far registers measured 0.11 to
0.18 pF, so the ``buf_4`` left ``acc[6]`` at 0.329 ns and ``dividing`` at
0.299 ns at the slow corner, and the path from the delayed ``shifting`` to
``quotient[0]`` at -0.159 ns in the flow's view. The same database with the
three cells swapped to ``buf_16`` and timed with its own parasitics read
0.148 and 0.135 ns, and +0.069 ns on that path, so the pass uses
``buf_16`` (commit ``3621ca8``). The version before it (``4f1e515``) gave a
buffer to every slow pin of a net, which put all eight loads of ``acc[6]``'s
leaf behind one weaker buffer; that trial was stopped in its routing, and
``1b1cd4e`` takes only the far registers.

Revision B
----------

B's routed database is A's final one with the south strip cut away and the
south pins' nets routed again, so it carries A's clock pin buffers. Its ECO
round, as in every run before, took design repair to the flow's own 0.75 ns
slew limit, and this time design repair put a ``buf_1`` fanout buffer with
eight loads on the net from ``gw_valid`` to ``u_gstore``, which came out of
routing at 0.233 pF and 1.47 ns of slew: the round took B's setup from
+0.067 to -0.329 ns. The routed database could not be kept instead, since
two late port registers that no net fitted (``u_edgefit.numer[7]`` and
``det[8]``, 0.235 ns late, inside the 0.3 ns window) count as port work
left undone. B now runs no ECO round (``flow/aml_b/eco.tcl``, commit
``f7a33a5``): its routed database met setup and hold in the flow's view
(+0.067 and +0.032 ns), and its slew pins are A's.

How the release run was made
----------------------------

A clean clone of ``1b1cd4e`` ran ``make signoff SIGNOFF_ARGS="--release
--record"`` with the locked files beside it. While it routed A, the clone
was brought forward to ``3275e54`` (the ``buf_16`` setting and the pending
list removed), before the ECO stage read either. The sign-off command
refuses ``--release`` and ``--record`` in one run (``SIGNOFF ERROR``), so
that make ran no sign-off; it built A and B to GDS and ran the own checks,
with B's ECO round at -0.329 ns. The clone was brought forward to
``f7a33a5`` (B's ECO settings), which left every A stage in place (their
inputs and command lines are unchanged, checked against the stage keys)
and ran B's ECO and what follows again. ``signoff run --record`` then ran on A and on B, the
figures were committed, and the clone was brought forward to that commit
for ``make signoff SIGNOFF_ARGS=--release``, whose stages all kept their
databases. Every stage of the release commit therefore ran from that
commit's own inputs in one clone, at 8 threads, but in three sittings.

The release make took 1,840 s: ``SIGNOFF PASS aml`` (30 checks, ``lock``
and ``record`` among them) and ``SIGNOFF PASS aml_b`` (31, with ``frozen``),
every own check and the pin check passing. Its sign-off figures equal the
record runs' in every figure. Under the release bars the DRC ran 590 rules
and noted that the kit's extra rules were left out for a release of over
10,000 cells; the record runs ran 862 rules, the extra ones included, and
passed. Density was not checked in either. ``make views`` on the same
databases passed 14 checks on each revision, and ``make ci`` passed from a
clean clone of ``8ead72b`` with an empty ``HOME`` in 511 s.

Results
-------

Figures of ``r37`` (sign-off from the release run, which equalled the
record runs; the flow's figures from ``final_corners.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (``r27``), A / B
     - ``r36``, A / B
     - ``r37``, A / B
   * - setup, kit Liberty, slow corner (flow's final reports)
     - -0.161 / -0.143 ns
     - +0.069 / +0.068 ns
     - +0.067 / +0.067 ns
   * - hold, kit Liberty, fast / slow corner, both modes
     - +0.050 / +0.134 ns (A)
     - +0.048 / +0.111 ns (A), +0.049 / +0.123 ns (B)
     - +0.045 / +0.111 ns (A and B)
   * - setup, sign-off (platform Liberty)
     - +0.087 / +0.084 ns
     - +0.188 / +0.202 ns
     - +0.221 / +0.221 ns
   * - hold, sign-off, fast / slow corner
     - +0.060 / +0.150 ns (A)
     - +0.055 / +0.129 ns (A), +0.058 / +0.139 ns (B)
     - +0.053 / +0.129 ns (A and B)
   * - clock slew, typical corner (limit 150 ps)
     - 91.3 / 91.6 ps
     - 157.36 / 157.34 ps
     - 99.75 / 99.75 ps
   * - ``clk`` port registers, own check (window 0.3 ns)
     - -0.199 ns (A)
     - -0.380 / -0.280 ns
     - -0.184 / -0.184 ns
   * - ECO in the flow's view, A: setup, hold
     - -0.131 to -0.166 ns, +0.005 to +0.050 ns
     - +0.020 to +0.069 ns, -0.065 to +0.042 ns
     - +0.020 to +0.067 ns, -0.065 to +0.039 ns
   * - sign-off verdict
     - PASS / PASS
     - FAIL / FAIL on ``clocks``
     - PASS / PASS, with ``--release``

A's ECO, step by step in the flow's view (kit Liberty, worst of both
corners): routed +0.020 ns setup, -0.065 ns hold, 229 pins over the flow's
slew limit; 10 port clock buffers on 8 leaf nets of 37 early port
registers, one gate and 16 late registers moved; the round +0.069 /
+0.039 ns, 144 pins; the Liberty limit pass upsized two fanout buffers;
the clock pin pass put three ``buf_16`` on the far loads of three leaf
nets (14 cells placed or moved, 26 nets routed again), +0.067 / +0.039 ns,
no clock pin over 0.18 ns left. B's ECO: routed +0.067 / +0.032 ns, no
round.

The worst clock slew is now ``u_pixin.in_data[0]`` at 99.75 ps; the
registers that the pass buffered no longer lead. The pass costs 2 ps of
setup: ``u_edgefit.shifting`` launches 0.23 ns later than
``quotient[0]`` captures, and that path became the kit Liberty's worst at
+0.067 ns (platform +0.245 ns). Paths within 0.25 ns, A, func mode, slow
corner (``make path_classes``; B's table is the same to the picosecond)::

    library  start      end        cause        paths failing   worst levels
    kit      u_edgefit  u_edgefit  clock skew       3       0  +0.067     30
    kit      top        u_corr     clock skew       5       0  +0.069     16
    kit      top        top        clock skew       1       0  +0.095     22
    kit      top        u_result   other            3       0  +0.147     11
    kit      u_edgefit  u_edgefit  logic depth      3       0  +0.159     22
    kit      u_pixin    u_pixin    other            1       0  +0.225      4
    kit      u_template top        other            1       0  +0.244      2
    platform top        u_corr     clock skew       1       0  +0.221     16
    platform u_edgefit  u_edgefit  clock skew       1       0  +0.245     30
    platform top        top        clock skew       1       0  +0.245     22

The 142 pins over the flow's own 0.75 ns slew limit are the same classes as
in ``r36`` on both revisions (antenna diodes 45, clock gate enables 7, flop
data inputs 3, flop outputs 3, other cell inputs 84), at most 1.907 ns at
the slow corner in both sign-off modes, under the Liberty's 2.5074 ns, none
over any Liberty limit and none at the fast corner.

What did not work, and what was not checked
-------------------------------------------

- A ``buf_4`` for the far registers of a leaf net (trial above): 0.329 ns of
  clock slew at the slow corner and -0.159 ns of setup.
- A buffer for every slow pin of a net (``4f1e515``): it would have put a
  whole leaf behind a weaker buffer; stopped in its routing.
- B's ECO round (``r37``'s first B build): -0.329 ns, see above. Design
  repair's fanout buffers are sized on estimated wires, and nothing in the
  ECO checks them after routing; A's round did not meet the same case.
- The ECO's rule that a round with port clock work to do cannot fall back
  to the routed database also holds where that work could not be done. It
  is left as it is; B turns its round off instead.
- The threshold of the clock pin pass rests on the ratio of slow to typical
  slew that ``r36`` showed. The ECO does not time the typical corner, so a
  pin with a lower ratio could pass the pass and fail sign-off; sign-off's
  ``clocks`` check is what stands for it.
