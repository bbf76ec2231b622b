r23 to r26: the clock slew miss, a macro pin pass, and release 1.0
==================================================================

``r22`` left both revisions SIGNOFF OPEN on one item of ``clocks``: two
clock pins at 150.83 ps against 150 ps at the typical corner. The runs below
traced it, met a second miss that the fix uncovered, and built both
revisions from a clean clone for the release. All runs are at 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - ``r23``
     - ``make signoff`` of ``618f907`` in ``r21``'s clone (A's stages to
       detailed routing kept), stopped in B's ECO
     - A: SIGNOFF FAIL: clock slew met (91 ps), the pending row unused, one
       SRAM pin at 0.5955 ns against 0.5952
   * - ``r24``
     - ``make signoff`` of ``618f907`` in a clean clone, stopped in A's ECO
     - ``1_synth.v``, ``4_cts.odb``, ``5_1_global_route.odb`` and
       ``5_route.odb`` equal to ``r21``'s byte for byte
   * - ``r25``
     - ``make signoff`` of ``b411b5b`` in ``r24``'s clone (A's stages to
       detailed routing kept), then ``signoff run --record`` on each revision
       in the working tree, and ``make views``
     - A and B SIGNOFF PASS; own checks, pin check and views checks pass;
       4,536 s
   * - ``r26``
     - ``make signoff`` of ``b6bab0d`` (the flow of ``b411b5b``) in a clean
       clone
     - A and B SIGNOFF PASS; own checks and pin check pass; 7,412 s; final
       files equal to ``r25``'s

Clock slew
----------

The two pins were ``u_edgefit.add_b[5]`` and ``add_b[6]``, two of the 17
late port registers that ``r22``'s ECO moved up their subtree. The move
walks from a register's leaf net up through the tree buffers, and it had
taken the input net of the gate subtree's first buffer, which is the output
net of the clock gate ``u_edgefit.u_solver_gate.u_cell_clone1``
(``sg13g2_slgcp_1``, the smallest drive). Timed on ``r22``'s final database with the kit's typical Liberty and
sign-off's typical parasitics, that net had 4 pins and 157 ps of slew at
both registers; every other clock pin was under 94 ps. The move now takes a
net only if a tree buffer drives it (``618f907``), and logs each move
(FLW-0092). In ``r23`` both registers went to ``gatetree_439_net`` instead,
the clock slew was 91.34 ps at worst (``u_pixin.in_data[1]``), and sign-off
asked for the pending row to go, since nothing failed under it.

SRAM pin after the round
------------------------

``r23`` then failed ``electrical`` at the slow corner on
``u_template.u_tpl_sram.u_macro/A_DIN[42]``: 0.5955 ns against 0.5952.
In ``r22`` the same pin was at 0.5487 ns. Its net ``net12866`` (driver
``place12866``, ``sg13g2_buf_2``, also loading ``A_DIN[10]`` 430 um away) has
the same pins and cells in ``5_route.odb`` and in the final database, but
the ECO's incremental routing had rerouted it: extracted from
``5_route.odb`` its wire was 0.06 pF and the pin's slew 0.371 ns, 62% of the
limit, under the 70% at which the round buffers a pin; after the round the
wire was 0.13 pF. The ECO now measures every SRAM pin again after its last
round and buffers those over 90% of their limits, then routes again only
the nets that this changes (``2d2ab61``).

From ``r25``'s ECO log (the flow's setup slack is read with the kit's
Liberty 0.1.4, which sign-off's 0.1.3 reads about 0.23 ns better):

.. code-block:: text

   [INFO FLW-0080] routed: worst setup slack -0.131 ns, worst hold slack 0.005 ns, 218 slew or load violations
   [INFO FLW-0085] 84 port registers on 22 clock nets delayed
   [INFO FLW-0087] u_result.u_out_gate.u_cell (port registers 0.498 ns late) moved to clkbuf_leaf_9_clk at 1.278 ns, from 1.940 ns
   [INFO FLW-0089] 17 late port registers moved up their subtree
   [INFO FLW-0083] 261 macro pins buffered
   [INFO FLW-0081] ECO round 1: 1093 cells added, moved or resized, 1585 nets rerouted
   [INFO FLW-0080] after ECO round 1: worst setup slack -0.166 ns, worst hold slack 0.050 ns, 136 slew or load violations
   [INFO FLW-0083] 2 macro pins buffered
   [INFO FLW-0081] macro pin pass: 5 cells added, moved or resized, 7 nets rerouted
   [INFO FLW-0080] after the macro pin pass: worst setup slack -0.161 ns, worst hold slack 0.050 ns, 135 slew or load violations

B's ECO on the cut database (``r25``) delayed 4 port registers on 3 nets,
found no net up the subtree for ``add_b[5]`` and ``add_b[6]`` (0.308 ns
late in the flow's view; sign-off puts ``add_b[6]`` 0.289 ns after the mean,
within its 0.5 ns), buffered 14 SRAM pins, changed 70 cells, rerouted 132
nets, and needed no macro pin pass (FLW-0094).

The 135 slew or load violations that the flow still counts are its own
view: it times ``scan_en`` and ``test_mode`` free, so that repair reaches
the clock gates' test inputs, and it keeps a slew limit of 0.75 ns. Sign-off
holds both ports per mode and finds no pin over a limit on either revision.

Sign-off of ``r25``
-------------------

.. code-block:: text

   SIGNOFF PASS aml: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: bench_mark_cycles=16720 synth_cells=36032 die_area_um2=3.8903e+06 core_area_um2=3.8043e+06 cell_area_um2=7.6069e+05 wire_length_um=2.9531e+06 power_mw=39.978 period_ns=7 setup_slack_ns=0.086935 hold_slack_ns=0.060195 timed_endpoints=26286 exceptions=16 excepted_endpoints=2180 max_delays_ns=20
   SIGNOFF PASS aml_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: bench_mark_cycles=16720 synth_cells=47118 die_area_um2=3.5463e+06 core_area_um2=3.4632e+06 cell_area_um2=7.6108e+05 wire_length_um=2.9478e+06 power_mw=39.986 period_ns=7 setup_slack_ns=0.083524 hold_slack_ns=0.060156 timed_endpoints=26286 exceptions=16 excepted_endpoints=2180 max_delays_ns=20

``lock`` does not apply in the clone. The record runs in the working tree,
beside the locked limits, passed ``lock`` too (below). Worst items of the
checks that were closest:

.. code-block:: text

   A  setup/func/slow_1p08V_125C   0.086935 ns, u_edgefit.state[2]$_DFFE_PN0P_/Q to u_edgefit.acc[43]$_DFFE_PP_/D
   A  hold/func/fast_1p32V_m40C    0.060195 ns, u_gstore.g_pair[1].data_replica[54]$_DFFE_PP_/Q to u_gstore.u_bank_f3.u_macro/A_DIN[54]
   A  port_skew/func/slow/clk      0.28943 ns (at most 0.5), u_edgefit.add_b[6]$_DFFE_PP_/CLK at 2.23, mean 1.941
   A  slew/func/typ (clocks)       91.34 ps (at most 150), u_pixin.in_data[1]$_DFFE_PP_/CLK
   A  slew/func/slow (electrical)  u_gstore.u_bank_m1.u_macro/A_DIN[34] 0.4317 ns (at most 0.5952)
   B  setup/func/slow_1p08V_125C   0.083524 ns, u_edgefit.state[0]$_DFFE_PN0P_/Q to u_edgefit.acc[43]$_DFFE_PP_/D
   B  hold/func/fast_1p32V_m40C    0.060156 ns
   B  frozen                       logic, pin_order, pins: 0 changes

Own checks of ``r25`` (from ``make signoff``):

.. code-block:: text

   A  PASS  clk insertion             1.439 to 2.653 ns, mean 2.061 ns, at most 3.0 ns
   A  PASS  clk port registers        103 registers, worst -0.199 ns from the mean, window 0.300 ns
   A  PASS  pclk insertion            0.840 to 0.866 ns, mean 0.851 ns, at most 3.0 ns
   A  scan shift passed: 8 chains, 5307 of 5307 scan flops, every latency equal to the traced length
   B  PASS  clk insertion             1.440 to 2.652 ns, mean 2.061 ns, at most 3.0 ns
   B  PASS  utilization placed        0.5321 with 47484 cells (761079 um2) and 12 macros (1081647 um2), at most 0.55
   pin_compare passed: 247 signal pins (36 west, 103 north and 67 east identical, 41 south in order with the same x, layer and size on the south edge 147.420 um higher), 2 supply pins present in both

``make views`` on ``r25``'s build first failed at its last step, since
``views/aml_b_pins.csv`` had never been committed; the table built from
B's final DEF is now committed (``383331e``), and ``make views`` then
passed for both revisions, with all 12 checks of ``checks/views_check.py``
on each.

Pictures: ``runs/r25_route.png`` (A) and ``runs/r25_b_route.png`` (B).

Record and release
------------------

In the working tree, with ``build`` pointing at ``r25``'s build and the
locked limits beside it, ``signoff run --record`` on each revision passed
and wrote ``runs/signoff.csv`` (``45bb7e7``):

.. code-block:: text

   SIGNOFF PASS aml: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS aml_b: 30 passed; not applicable: rebuilt, levels, faults, record

Then ``signoff run --release`` on each, on the same build, at 4 cores each:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 775 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS aml: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 325 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS aml_b: 31 passed; not applicable: rebuilt, levels, faults

Clean rebuild
-------------

``r26`` cloned commit ``b6bab0d`` into an empty folder and ran ``make
signoff`` once, at 8 threads, with the release runs above beside it for part
of the time. It passed in 7,412 s (``rc=0``):

.. code-block:: text

   SIGNOFF PASS aml: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS aml_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   pin compare faults passed: both faulty copies fail

Its ``1_synth.v``, ``5_route.odb``, ``5_2_eco.odb``, ``6_final.odb``,
``6_final.def`` and ``6_final.v`` of both revisions equal ``r25``'s byte for
byte; ``6_final.spef`` differs only in its ``*DATE`` line and ``6_final.gds``
only in the time stamps of its library and structure records. The release
runs on ``r25``'s build therefore judged the same files. After pulling
``45bb7e7`` (the committed pin table of B; no flow change), ``make views`` in
the same clone passed for both revisions in 76 s.
