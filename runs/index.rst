Runs
====

One row per run that decided something. Slack is in ns at the slow corner
(setup) and the fast corner (hold), from the flow's own reports, or from
sign-off's run where the stage names one. Before the clock tree the clocks are
ideal and hold is not yet repaired. Overflow is global-route overflow in
gcells, DRC the detailed router's count. Cell area is standard cells without
the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area um2
   * - :doc:`001_first_synthesis`
     - d41a676
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 182,320 (partition, flat)
   * - :doc:`002_partition_margins`
     - 1431d17
     - channel_group
     - global route (trial)
     - -0.25
     - 
     - 
     - 0 (760 to 1,376 at 45 um)
     - 
     - 218,336
   * - :doc:`003_first_placement`
     - 1431d17
     - channel_group
     - detailed placement
     - +0.70
     - 0.00
     - -0.37
     - 
     - 
     - 218,379
   * - :doc:`003_first_placement`
     - 1431d17
     - pen_processor
     - detailed placement
     - -0.073
     - -0.52
     - -0.67
     - 
     - 
     - 242,664 (synthesis)
   * - :doc:`004_partition_route`
     - 54a78bb
     - channel_group
     - routed, GDS, whole sign-off
     - -0.043
     - -0.043
     - +0.012
     - 0
     - 0
     - 242,600
   * - :doc:`005_top_route`
     - 68817e4
     - pen_processor
     - routed, GDS
     - -0.113
     - -0.230
     - +0.018
     - 0
     - 0
     - 
   * - :doc:`006_top_on_new_partition`
     - d1ced86
     - pen_processor
     - routed, GDS
     - -0.274
     - -2.456
     - -0.017
     - 0
     - 0
     - 
   * - :doc:`007_partition_eco`
     - 8bedab6
     - channel_group
     - ECO on the routed database, whole sign-off PASS
     - +0.166
     - 0.000
     - +0.054
     - 0
     - 0
     - 242,669
   * - :doc:`008_top_link_path`
     - 8340e51
     - pen_processor
     - registered pop, ECO, whole sign-off PASS
     - +0.011
     - 0.000
     - +0.033
     - 0
     - 0
     - 406,206
   * - :doc:`009_closure`
     - 458c7b8
     - channel_group
     - ECO hold margin 0.08 ns, whole sign-off PASS
     - +0.202
     - 0.000
     - +0.061
     - 0
     - 0
     - 242,979
   * - :doc:`009_closure`
     - c98cc3e
     - pen_processor
     - partition trunks, slew limit, Metal5 calibration, ECO, whole sign-off OPEN on mutants only
     - +0.409
     - 0.000
     - +0.044
     - 0
     - 0
     - 424,361
   * - :doc:`010_release`
     - 7b6b670
     - channel_group
     - release 1.1, clean checkout, whole sign-off PASS
     - +0.202
     - 0.000
     - +0.061
     - 0
     - 0
     - 242,979
   * - :doc:`010_release`
     - 7b6b670
     - pen_processor
     - release 1.1, clean checkout, whole sign-off OPEN on mutants only
     - +0.409
     - 0.000
     - +0.044
     - 0
     - 0
     - 424,361
   * - :doc:`011_partition_clocks`
     - cc50d4a
     - pen_processor
     - trunks balanced on the partition's port registers, whole sign-off OPEN on mutants only
     - +0.448
     - 0.000
     - +0.056
     - 0
     - 0
     - 420,894
   * - :doc:`013_eco_stored_wires`
     - 3641959
     - both
     - ECO trials on stored wires (run 011's top, this commit's partition), no sign-off; top after one round (flow's extraction, kit views)
     - +0.37
     - 0.000
     - +0.01
     - 0
     - 0
     - 
   * - :doc:`014_clean_run`
     - 1e96d93
     - channel_group
     - clean checkout, input diodes, ECO on stored wires, whole sign-off PASS
     - +0.223
     - 0.000
     - +0.096
     - 0
     - 0
     - 244,363
   * - :doc:`014_clean_run`
     - 1e96d93
     - pen_processor
     - clean checkout, two ECO rounds on stored wires, whole sign-off OPEN on mutants only
     - +0.375
     - 0.000
     - +0.065
     - 0
     - 0
     - 420,692
   * - :doc:`015_antenna_stage`
     - 3f6eeee
     - channel_group
     - clean checkout, antenna stage (one diode), whole sign-off PASS
     - +0.223
     - 0.000
     - +0.096
     - 0
     - 0
     - 244,369
   * - :doc:`015_antenna_stage`
     - 3f6eeee
     - pen_processor
     - clean checkout, antenna stage (one diode), whole sign-off OPEN on mutants only; every own check passes
     - +0.398
     - 0.000
     - +0.065
     - 0
     - 0
     - 420,698
   * - :doc:`016_signed_off`
     - 4166c82
     - channel_group
     - clean checkout, release 1.2, whole sign-off PASS, release run PASS
     - +0.223
     - 0.000
     - +0.096
     - 0
     - 0
     - 244,369
   * - :doc:`016_signed_off`
     - 4166c82
     - pen_processor
     - clean checkout, release 1.2, whole sign-off PASS (mutants 26 of 30), release run PASS; every own check passes
     - +0.398
     - 0.000
     - +0.065
     - 0
     - 0
     - 420,698
   * - :doc:`017_release_1_3`
     - d335ec4
     - channel_group
     - clean checkout, release 1.3, whole sign-off PASS (recorded), release sign-off PASS
     - +0.268
     - 0.000
     - +0.072
     - 0
     - 0
     - 245,260
   * - :doc:`017_release_1_3`
     - d335ec4
     - pen_processor
     - clean checkout, release 1.3, whole sign-off PASS (recorded, mutants 26 of 30), release sign-off PASS; own check view-correlation fails on 4 pins
     - +0.416
     - 0.000
     - +0.074
     - 0
     - 0
     - 421,984
   * - :doc:`018_release_1_3`
     - 78b427f
     - channel_group
     - clean checkout, release 1.3 (replaces run 017), whole sign-off PASS (recorded), release sign-off PASS; layout identical to run 017's
     - +0.268
     - 0.000
     - +0.072
     - 0
     - 0
     - 245,260
   * - :doc:`018_release_1_3`
     - 78b427f
     - pen_processor
     - clean checkout, release 1.3, whole sign-off PASS (recorded, mutants 26 of 30), release sign-off PASS; every own check passes; hand-off sets and hand-off timing pass
     - +0.429
     - 0.000
     - +0.065
     - 0
     - 0
     - 432,310
   * - :doc:`019_rtl_repairs`
     - 1510176
     - channel_group
     - clean clone, release 1.4 (four RTL repairs, restarted once on the kept build), whole sign-off PASS (recorded), release sign-off PASS; layout identical to run 018's
     - +0.268
     - 0.000
     - +0.072
     - 0
     - 0
     - 245,260
   * - :doc:`019_rtl_repairs`
     - 1510176
     - pen_processor
     - clean clone, release 1.4, whole sign-off PASS (recorded, mutants 26 of 30), release sign-off PASS; every own check passes, reset steering included; hand-off sets and hand-off timing pass
     - +0.324
     - 0.000
     - +0.075
     - 0
     - 0
     - 436,920
