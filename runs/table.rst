Runs
====

Setup is ``clk`` setup at the slow corner (``slow_1p08V_125C``) and hold is
``clk`` hold at the fast corner, at the last stage each run reached. Up to
``r10`` that is detailed placement with ideal clocks and wires estimated from
placement (hold then at the slow corner). From ``r11`` the clocks are
propagated, and the wires are estimated from global routing or, for a final
database, extracted. Overflow is global-route overflow, and DRC the router's
markers. Cell area is without fill.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - ``clk`` WNS ns
     - TNS ns
     - hold WNS ns
     - overflow
     - DRC
     - cell area um2
     - record
   * - r01
     - detailed placement
     - -0.503
     - -8.43
     - not recorded
     - n/a
     - n/a
     - 531,000 (synthesized)
     - ``r01_trial_place.rst``
   * - r02
     - detailed placement
     - -0.096
     - -0.428
     - -0.632
     - n/a
     - n/a
     - 671,010
     - ``r02_place.rst``
   * - r03
     - detailed placement
     - -1.033
     - -18.33
     - -0.617
     - n/a
     - n/a
     - 673,355
     - ``r03_r05_repair.rst``
   * - r04
     - detailed placement
     - -0.528
     - -2.53
     - -0.641
     - n/a
     - n/a
     - 673,941
     - ``r03_r05_repair.rst``
   * - r05
     - detailed placement
     - +0.156
     - 0
     - -0.658
     - n/a
     - n/a
     - 681,641
     - ``r03_r05_repair.rst``
   * - r06
     - detailed placement
     - +0.193
     - 0
     - not recorded
     - n/a
     - n/a
     - 641,245
     - ``r06_r07_ties.rst``
   * - r07
     - detailed placement
     - -0.063
     - -0.063
     - -0.546
     - n/a
     - n/a
     - 654,035
     - ``r06_r07_ties.rst``
   * - r08
     - global route (placement only)
     - +0.060
     - not recorded
     - not recorded
     - 1,408
     - n/a
     - not recorded
     - ``r08_r10_channels.rst``
   * - r09
     - global route (placement only)
     - +0.211
     - not recorded
     - not recorded
     - 1,251
     - n/a
     - not recorded
     - ``r08_r10_channels.rst``
   * - r10
     - global route (placement only)
     - -0.012
     - not recorded
     - not recorded
     - 0
     - n/a
     - not recorded
     - ``r08_r10_channels.rst``
   * - r11
     - global route, stopped (GRT-0232)
     - +0.092 (tree stage)
     - not recorded
     - +0.048 (tree stage)
     - 173
     - n/a
     - 807,161
     - ``r11_r12_first_route.rst``
   * - r12
     - detailed route, lost with the machine
     - -0.793 (global route)
     - not recorded
     - -1.778 (global route)
     - 173
     - about 75 (iteration 53)
     - 807,161
     - ``r11_r12_first_route.rst``
   * - r13
     - sign-off (trial)
     - -0.245 (sign-off)
     - -0.41 (5 endpoints)
     - +0.042 (sign-off)
     - 0
     - 0
     - 812,744
     - ``r13_r14_route.rst``
   * - r14
     - sign-off
     - -0.177 (sign-off)
     - -0.44 (5 endpoints)
     - +0.049 (sign-off)
     - 0
     - 0
     - 812,677
     - ``r13_r14_route.rst``
   * - r15
     - sign-off
     - -0.142 (sign-off)
     - -0.19 (2 endpoints)
     - +0.063 (sign-off)
     - 0
     - 0
     - 822,876
     - ``r15_r16_signoff.rst``
   * - r16
     - sign-off
     - -0.076 (sign-off)
     - -0.08 (1 endpoint)
     - +0.041 (sign-off)
     - 0
     - 0
     - 820,374
     - ``r15_r16_signoff.rst``
   * - r17
     - sign-off
     - +0.014 (sign-off)
     - 0 (sign-off)
     - +0.058 (sign-off)
     - 0
     - 0
     - 754,395
     - ``r17_gated_trees.rst``
   * - r18
     - sign-off
     - +0.138 (sign-off)
     - 0 (sign-off)
     - +0.059 (sign-off)
     - 0
     - 0
     - 746,054
     - ``r18_r19_signoff.rst``
   * - r19
     - sign-off
     - +0.143 (sign-off)
     - 0 (sign-off)
     - +0.059 (sign-off)
     - 0
     - 0
     - 746,203
     - ``r18_r19_signoff.rst``
   * - t1
     - global route (trial)
     - -0.701
     - -15.694
     - -0.251
     - 0
     - n/a
     - 739,372
     - ``r20_closure.rst``
   * - t2
     - global route (trial)
     - -0.701
     - -15.791
     - -0.145
     - 0
     - n/a
     - 738,033
     - ``r20_closure.rst``
   * - t3
     - global route (trial)
     - -0.858 (scaled)
     - -12.786
     - +0.009
     - 0
     - n/a
     - 748,997
     - ``r20_closure.rst``
   * - t4
     - global route (trial)
     - -0.701
     - -17.821
     - -0.268
     - 0
     - n/a
     - 740,865
     - ``r20_closure.rst``
   * - r20a
     - global route, stopped
     - -0.275 (scaled)
     - -0.879
     - -0.039
     - 0
     - n/a
     - 745,962
     - ``r20_closure.rst``
   * - r20
     - final timing, sign-off stopped
     - +0.185 (sign-off Liberty)
     - 0
     - +0.036
     - 0
     - 0
     - 760,595
     - ``r20_closure.rst``
   * - r21
     - sign-off, A and B
     - +0.093 (sign-off)
     - 0 (sign-off)
     - +0.058 (sign-off)
     - 0
     - 0
     - 758,904
     - ``r20_closure.rst``
   * - r22
     - sign-off, A and B
     - +0.053 (sign-off)
     - 0 (sign-off)
     - +0.055 (sign-off)
     - 0
     - 0
     - 760,674
     - ``r20_closure.rst``
   * - r23
     - sign-off of A, B stopped in its ECO
     - +0.082 (sign-off)
     - 0 (sign-off)
     - +0.060 (sign-off)
     - 0
     - 0
     - 760,658
     - ``r23_r26_release.rst``
   * - r24
     - clean clone, stopped in A's ECO
     - -0.131 (routed, flow)
     - n/a
     - +0.005 (routed, flow)
     - 0
     - 0
     - n/a
     - ``r23_r26_release.rst``
   * - r25
     - sign-off, A and B
     - +0.087 / +0.084 (sign-off)
     - 0 (sign-off)
     - +0.060 / +0.060 (sign-off)
     - 0
     - 0
     - 760,687 / 761,079
     - ``r23_r26_release.rst``
   * - r26
     - sign-off, A and B, clean clone
     - +0.087 / +0.084 (sign-off)
     - 0 (sign-off)
     - +0.060 / +0.060 (sign-off)
     - 0
     - 0
     - 760,687 / 761,079
     - ``r23_r26_release.rst``
   * - r27
     - final timing, A and B, clean clone of 1.0
     - -0.161 / -0.143 (final, kit)
     - -0.890 / -0.349 (kit)
     - +0.050 / +0.050 (final, kit)
     - n/a
     - n/a
     - n/a
     - ``r27_r36_kit_library.rst``
   * - r28
     - tree
     - -0.070 (tree, flow)
     - -0.070
     - not recorded
     - n/a
     - n/a
     - n/a
     - ``r27_r36_kit_library.rst``
   * - r29
     - global route, stopped in detailed routing
     - -0.964 (global route, flow)
     - -11.961
     - not recorded
     - 0
     - n/a
     - 756,886
     - ``r27_r36_kit_library.rst``
   * - r30
     - tree, stopped in global routing
     - +0.022 (tree, flow)
     - 0
     - not recorded
     - n/a
     - n/a
     - n/a
     - ``r27_r36_kit_library.rst``
   * - r31
     - global route, stopped in detailed routing
     - -0.457 (global route, flow)
     - -3.124
     - not recorded
     - 0
     - n/a
     - 755,493
     - ``r27_r36_kit_library.rst``
   * - r32
     - A signed off, B stopped
     - +0.069 (final, kit); +0.221 (platform)
     - 0
     - +0.047 (final, kit)
     - n/a
     - n/a
     - n/a
     - ``r27_r36_kit_library.rst``
   * - r33
     - global route, stopped in detailed routing
     - -0.182 (global route, flow)
     - -1.493
     - not recorded
     - 0
     - n/a
     - 755,068
     - ``r27_r36_kit_library.rst``
   * - r34
     - A's ECO, stopped in the final stage
     - -0.295 (routed, flow)
     - n/a
     - +0.042 (routed, flow)
     - 0
     - n/a
     - n/a
     - ``r27_r36_kit_library.rst``
   * - r35
     - A signed off, B stopped
     - +0.069 (final, kit); +0.221 (platform)
     - 0
     - +0.048 (final, kit)
     - n/a
     - n/a
     - n/a
     - ``r27_r36_kit_library.rst``
   * - r36
     - sign-off, A and B
     - +0.069 / +0.068 (final, kit); +0.188 / +0.202 (sign-off)
     - 0
     - +0.048 / +0.049 (final, kit)
     - 0
     - 0
     - 762,707 / 763,403
     - ``r27_r36_kit_library.rst``
   * - r37
     - release 1.1, A and B
     - +0.067 / +0.067 (final, kit); +0.221 / +0.221 (sign-off)
     - 0
     - +0.045 / +0.045 (final, kit)
     - 0
     - 0
     - 762,955 / 762,961
     - ``r37_release_1_1.rst``
   * - r38
     - candidate of release 1.2, A and B
     - +0.044 / +0.044 (final, kit); +0.060 / +0.060 (sign-off)
     - 0
     - +0.026 / +0.026 (final, kit)
     - 0
     - 0
     - 738,635 / 738,635
     - ``r38_power.rst``
   * - r39
     - candidate of release 1.2, A (B's ECO stopped, RSZ-0074)
     - -0.062 (final, kit); +0.057 (sign-off)
     - -0.062 (final, kit)
     - +0.053 (final, kit)
     - 0
     - 0
     - 739,422
     - ``r39_candidate.rst``
   * - r40
     - candidate of release 1.2, A and B signed off with ``--record``
     - +0.065 (final, kit); +0.112 (sign-off)
     - 0
     - +0.052 (final, kit); +0.062 (sign-off)
     - 0
     - 0
     - 739,439 / 739,439
     - ``r40_candidate.rst``
   * - r41
     - release 1.2: ``make signoff SIGNOFF_ARGS=--release`` of ``ab4bad6``, clean clone, A and B
     - +0.065 (final, kit); +0.112 (sign-off)
     - 0
     - +0.052 (final, kit); +0.062 (sign-off)
     - 0
     - 0
     - 739,439 / 739,439
     - ``r41_release_1_2.rst``
