r17: frozen outline, own subtrees under the clock gates
=======================================================

``r16`` left four misses that the flow could act on: setup at the slow
corner (-0.076 ns on ``m_rotate[3]`` to ``u_corr.operand_b[0][61]``), the
latest ``clk`` register at 3.233 ns against the 3.0 ns limit, 58.2% of the
core filled after routing against the 55% ceiling of revision B, and the
``rtl`` check. ``r17`` addresses the first three.

Cause
-----

In ``r16`` the clock gates fed binary H-trees of five levels for 64
registers, and the tree builder then padded every other branch to match
them. The latest register's path held eight padding buffers (about 1.0 ns)
and five levels under its gate::

    clkbuf_4_2_0_u_edgefit.scan_clk_clone3/X   sg13g2_buf_16   3.230  fanout 6
    ...
    clkbuf_0_u_edgefit.scan_clk_clone3/X       sg13g2_buf_16   2.755  fanout 3
    u_edgefit.u_scan_gate.u_cell_clone3/GCLK   sg13g2_slgcp_1  2.565
    clkbuf_leaf_10_clk/X                       sg13g2_buf_8    2.283
    delaybuf_163_clk/X ... delaybuf_171_clk/X  8 x sg13g2_buf_16

The setup miss was a select net: ``m_rotate[3]`` drives 256 multiplexers of
the mirrored rotate network in two halves beside different bank channels,
through a chain of ``sg13g2_buf_1`` fanout buffers. The flow read +0.071 ns
there with nominal extraction.

Fixes
-----

- The flow takes the outline from the cell area at RTL freeze (820,374 um2):
  die 2333.76 x 1666.98 um, 435 rows, strip of 39 rows (commit ``4e7cf66``).
- Each clock gate gets its own subtree before the tree builder runs: a
  ``sg13g2_buf_16`` beside the gate, a branch level where there are more
  than 8 leaves, and a ``sg13g2_buf_8`` for every 8 registers, grouped by
  halving along the longer side. The tree builder gets only the ungated nets
  (``-clk_nets``).
- The rotate amount is registered twice in ``aml_agen``, one copy for each
  half of a network, kept from merging by its ``_replica`` name. This is
  the RTL change that the ``r16`` sign-off line above calls for.
- The ECO and the final reports read each corner with sign-off's
  capacitance scale (1.12 slow, 0.88 fast) instead of nominal wires, and
  the ECO's setup margin drops from 0.15 to 0.05 ns.

Trials at global route
----------------------

Each trial ran the clock tree and global routing at 4 threads from the same
scan-stitched database on the frozen outline (``build/trial.sh``). Arrivals
are global-route estimates at the slow corner.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - latest ``clk`` arrival ns
     - mean ns
     - setup WNS ns
     - fast hold WNS ns
   * - fo0
     - ``r16`` tree settings
     - 3.620
     - 3.249
     - -0.684
     - -0.083
   * - gt1
     - own gated subtrees
     - 2.982
     - 2.359
     - -0.483
     - -0.125
   * - gt2
     - gt1, a root buffer at each clock pin, gates at the centre of their
       registers
     - 3.085
     - 2.519
     - -0.972
     - -0.183
   * - gt3
     - gt1, gates at the centre of their registers
     - 3.032
     - 2.472
     - not read
     - not read

A root buffer at the pin made ``pclk`` later too (0.94 against 0.88 ns
after the tree), and moving the gates lengthened their enable paths, so
only gt1's change was kept. A trial that barred ``sg13g2_buf_1`` from
placement repair read -0.525 ns at global route against -0.544 ns without,
so it was dropped, and ``repair_design -buffer_gain`` stops with EST-0104
in this OpenROAD.

r17
---

Commit ``b249525`` built by ``make signoff`` in a clean clone at 8 threads:
4,597 s (77 min), of which detailed routing took 24 minutes, the ECO 23 and
sign-off's ``drc`` 23. Global routing had no overflow, and the router
and the ECO left no DRC marker and no antenna violation.

The ECO rounds, as the flow reads them with the scaled capacitance::

    routed: worst setup slack -0.460 ns, worst hold slack -0.051 ns, 743 slew or load violations
    after ECO round 1: worst setup slack -0.075 ns, worst hold slack 0.032 ns, 330 slew or load violations
    after ECO round 2: worst setup slack 0.013 ns, worst hold slack 0.047 ns, 268 slew or load violations
    after ECO round 3: worst setup slack -0.146 ns, worst hold slack 0.050 ns, 249 slew or load violations

The third round ran for slew alone and left setup worse, so the ECO now
keeps the database of its best round (commit ``fea1edc``). Sign-off read the
same database as better than the flow does (+0.014 ns), so the flow's scaled
reading is the more pessimistic one.

Sign-off::

    PASS  electrical   19 of 19 items passed
    FAIL  slack        39 of 40 items passed
      fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
    OPEN  rtl          4 of 6 items passed
      fail registers: 411 of 5330 registers' next states differ from the RTL
      fail macros: 82 of 3432 macro inputs differ from the RTL
    PASS  drc          3 of 3 items passed, 1408 s
    FAIL  record       10 of 16 items passed
    SIGNOFF FAIL aml (not signed off): 26 passed; failed: slack, record; open: rtl
    figures: ... cell_area_um2=7.5439e+05 power_mw=40.489 setup_slack_ns=0.013501 hold_slack_ns=0.058375

``slack`` fails only on its stale pending row, and ``record`` on figures
that the new outline and tree moved. The own checks, with the slow corner's
capacitance::

    PASS  clk insertion             1.294 to 2.358 ns, mean 1.980 ns, at most 3.0 ns
    PASS  clk port registers        103 registers, worst -0.284 ns from the mean at u_pixin.in_valid$_DFF_PN0_/CLK
    PASS  pclk insertion            0.734 to 0.775 ns, mean 0.745 ns, at most 3.0 ns
    PASS  utilization placed        0.4826 with 46993 cells (754395 um2) and 12 macros
    PASS  strip band                39 rows (147.42 um, up to y = 158.76)

The placement check of commit ``b249525`` still judged the outline by the
synthesized area and failed three items on the new outline. It was changed
to the area at freeze in commit ``8f85faa``, and the figures above are from
that check on ``r17``'s final database. Scan shift passed on all 8 chains and
the four-state reset check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r16``
     - ``r17``
   * - setup, slow corner (sign-off)
     - -0.076 ns
     - +0.014 ns
   * - hold, fast corner (sign-off)
     - +0.041 ns
     - +0.058 ns
   * - latest ``clk`` register, slow corner
     - 3.233 ns (nominal wires)
     - 2.358 ns (1.12 times the capacitance)
   * - ``clk`` register spread
     - 0.647 ns
     - 1.064 ns
   * - cell area after routing
     - 820,374 um2
     - 754,395 um2
   * - core filled after routing
     - 58.2%
     - 48.3%
   * - power, bench workload (estimate)
     - 49.8 mW
     - 40.5 mW

The clock buffers alone account for most of the area and power saved: the
tree builder placed 2,207 buffers in ``r16``, and 516 beside the 622 own
subtree buffers in ``r17``. The gated registers now arrive up to about 1 ns
before the ungated ones, and hold repair and the ECO absorbed that skew.
