Closure on the kit's Liberty
============================

Run 008 passed sign-off at both levels, but our flat timing across the
hierarchy on the kit's Liberty (revision 0.1.4) missed setup by 0.148 ns in the
top and hold by 0.015 ns inside the partitions, the partitions' registers were
clocked 0.08 to 0.96 ns after the top's, and the top's ECO lost on its reroute
what its repair had won. This run takes those apart one cause at a time. The
partition was rebuilt from its ECO stage by the flow of commit ``458c7b8`` and
the top from synthesis by the flow of commit ``c98cc3e``, on the RTL of commit
``458c7b8`` (the assertions restored in ``5942baa`` sit outside synthesis and
leave the netlist unchanged). Both levels then had a whole sign-off run,
``signoff run signoff/NAME.toml --record``, and ``make flat-timing`` ran on
sign-off's netlists and parasitics.

Library views
-------------

Every stage from synthesis to the ECO reads the kit's Liberty, as before.
``make flat-timing`` now times the whole hierarchy on both revisions: the
kit's, and the platform's copy that sign-off reads (with that copy's view of
the single-port SRAM). It ran func and shift, slow and fast, eight sessions:

.. list-table::
   :header-rows: 1

   * - Liberty
     - Setup, func, slow
     - Hold, func, fast
     - Hold, shift, fast
   * - kit 0.1.4, run 008
     - -0.148
     - -0.015
     - -0.015
   * - kit 0.1.4, this run
     - +0.094
     - +0.016
     - +0.016
   * - platform 0.1.3, this run
     - +0.202
     - +0.044
     - +0.044

On the kit's views the worst setup path now lies inside a partition
(``u_group0/u_accumulator_even/s2_forward`` to ``s1_forward_word[29]``, the
accumulator's forward add), and the worst hold path is the top's, from group
1's link flop ``g_link[1].u_link/res_magnitude[7]`` into the profile unit's
receiver queue (``entry[23]``). The partition's SRAM write data, which missed
in run 008, is no longer among the worst.

Partition hold
--------------

The partition's ECO repaired hold to 0.02 ns, and flat timing loses 30 to 35 ps
of it inside a partition, on the SRAM write data (``s2_forward_word`` to
``B_DIN``). The ECO now repairs hold to 0.08 ns (22 hold buffers)::

    [INFO FLW-0121] after the ECO, extracted wires
    worst slack max 0.09
    worst slack min 0.06

.. list-table::
   :header-rows: 1

   * - Partition
     - Run 007
     - This run
   * - ECO hold margin
     - 0.02 ns
     - 0.08 ns
   * - after the ECO, kit views: setup / hold
     - +0.06 / +0.02
     - +0.09 / +0.06
   * - sign-off: setup / hold
     - +0.166 / +0.048
     - +0.202 / +0.061
   * - sign-off verdict
     - PASS, 28 checks
     - PASS, 29 checks (die area goal 649,196 of 656,000 um2)

Clock structure
---------------

The top had hung all four partition clock pins on one tap at the clock port,
with 0.7 to 2.4 mm of unbuffered wire. Each pin now gets a trunk of its own, a
``buf_8`` every 300 um along the band above the partitions (3 to 9 buffers).
The register tree's root gets ``buf_8`` delays until the slowest trunk plus
the partition's insertion delay from its timing view meets the core registers'
mean, which took 11 of them, and each nearer trunk gets delay buffers at its
start (5, 10 and 5). The AXI tree follows with 26 root buffers. From
``make clock-pen_processor``, which now fails over 0.3 ns:

.. list-table::
   :header-rows: 1

   * - Clock arrival
     - Run 008, slow
     - This run, slow
     - This run, fast
   * - core registers, mean
     - 2.419 ns
     - 3.619 ns
     - 1.595 ns
   * - partition registers against the core mean
     - +0.078 to +0.964 ns
     - -0.024 to -0.013 ns
     - -0.050 to -0.027 ns
   * - AXI registers, mean
     - 2.445 ns
     - 3.605 ns
     - 1.619 ns

The figures are placement estimates at the clock tree stage. Sign-off's
``clocks`` check passes on the routed top (22 items). The report adds the
partition view's latest clock-tree path (1.953 ns at slow) to each pin's
arrival. The partition's own sign-off puts its registers' mean at 1.727 ns and
spreads its port registers over 0.51 ns, so on average a partition's registers
see the clock about 0.2 ns before the top's, and single port registers can be
further off than the report's bound. The top's timing counts each port's own
clock path from the views, and the flat run counts every register.

Estimates against extraction
----------------------------

``make correlation`` times the worst 100 setup endpoints (slow) and hold
endpoints (fast) of each level on its global-route estimate and on the
extraction of the same placement. On run 008's databases:

.. list-table::
   :header-rows: 1

   * - Level, check
     - Mean difference
     - Worst difference
   * - partition, setup
     - +0.088
     - -0.254
   * - partition, hold
     - +0.112
     - -0.059
   * - top, setup
     - +0.315
     - -0.397
   * - top, hold
     - +0.041
     - -0.084

Differences are extracted less estimated, in ns. Short nets came out about
30% under their estimate and long nets over it. Fitted per layer, Metal2 to
Metal4 scattered around 1, and Metal5 needed 2.24 (top, setup) and 2.30 (top,
hold): the platform's Metal5 value of 0.086 fF/um is about half of what
extraction finds on the long nets that global route puts there. The top's
estimates now scale Metal5 capacitance by 2.0 on top of the corner factors.
On this run's top the same measurement gives a mean setup difference of
+0.340 ns with every one of the 100 endpoints better extracted (worst
+0.048), a mean hold difference of +0.027 ns and a worst of -0.091 ns, which
the hold margin of 0.1 ns covers. Metal5 now fits at 1.15 (setup) and 1.07
(hold). The partition keeps its nominal estimates, since its databases did
not change.

The top's setup class
---------------------

The first top built with the trunks and margins of 0.3 ns setup and 0.1 ns
hold met its clock targets but read -0.54 ns before its ECO and -0.50 ns
after it, against +0.14 ns at global route. Each of its worst paths, the
writer's round robin to the SRAM addresses, had one ``o21ai_1`` driving 360 to
470 um of wire::

    1    0.122    1.836    1.485    7.233 ^ u_profile_unit/u_writer/_0991_/Y (sg13g2_o21ai_1)
    1    0.087    1.314    1.048    9.975 ^ u_profile_unit/u_memory/_1157_/Y (sg13g2_o21ai_1)

The ECO's repair took that top to -0.031 ns, and its whole reroute lost it
again. Across the top the extracted capacitance per micron matched the
estimate (median 0.16 fF/um at every net length), so the gap lay in such nets
and in Metal5, not in the layer values as a whole. The top's repairs now hold
every net to 0.5 ns of slew, as the partition's do, and the rebuilt top with
that and the Metal5 factor showed at global route one more trap: setup repair
had strung 17 ``rebuffer`` ``buf_1`` cells in series on one writer net, about
2 ns at the slow corner, with 0.93 ns of hold slack through them. The ECO now
removes every chain of three or more single-fanout rebuffer cells first::

    [INFO FLW-0132] 34 buffers in chains of three or more rebuffer cells removed
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 54 endpoints with hold violations.

.. list-table::
   :header-rows: 1

   * - Top, kit views
     - Run 008
     - First top with trunks
     - This run
   * - clock tree stage, after repair
     - -0.01 / +0.04
     - -0.12 / +0.09
     - -0.01 / +0.09
   * - global route, after repair
     - -0.02 / +0.05
     - +0.14 / +0.10
     - -0.14 / +0.10
   * - detailed route, extracted
     - -0.30 / -0.05
     - -0.54 / +0.02
     - +0.39 / +0.03
   * - after the ECO, extracted
     - -0.15 / +0.01
     - -0.50 / +0.02
     - +0.26 / +0.02

Setup / hold in ns, worst over the corners. The global-route figures of this
run are on the calibrated estimate, which now reads pessimistic. The
extracted top before any ECO meets the aim of +0.05 ns setup and +0.02 ns hold
on the kit's views. The worst setup path at sign-off is still the writer's
``last[0]`` to the noise floor SRAM's ``sram_address[3]``, now with +0.409 ns.

ECO
---

The routed database of this top needed no setup repair and 54 hold buffers,
and one ECO round closed it. The round still routes the whole level in
detail: in a new session the detailed router does not take up the stored
wires. On the unchanged partition database, ``detailed_route`` with no edit
read all 124,552 guides and routed all 16,818 nets again (191 violations after
its first pass, 746,211 um of wire, the same length as the stored routing),
and in run 007 it read a stored point as a diagonal segment (``DRT-1010``). So
we keep the pre-route targets tight enough that one round finishes, and the
top's round moved setup from +0.39 to +0.26 ns and kept hold at +0.02 ns.

Reset entry
-----------

The core reset reaches the report stream six ``clk`` edges after ``rst_n``
falls and the partitions eight, and from a random start their outputs could
begin an AFE slot or a report transfer meanwhile. A reset synchronizer on
``clk`` now clears ``output_enable`` as soon as ``rst_n`` falls, and the top
gates the AFE controls and ``rpt_valid`` with it. The interface specification
gives each output's bound, and the bench checks it after every fall of
``rst_n`` and from power-up in every run. Without the gating the new
``reset_entry`` run fails (``make test-reset-entry``)::

    afe0 controls 11011010 in cycle 0 after rst_n fell

The gating changed the top's mutant draw. Mutant 23 (the partition reset's
retiming flop bypassed) had been caught only through the window that the
gating closed, and the top now catches 25 of 30 against a bar of 26. Two of
the survivors change no output (a hold counter that runs 2, 3, 0 in place of
2, 1, 0 and is only compared with 0, and a partial product's bit 0, which can
never carry into the kept bits), but sign-off's proof on the whole design
stops undecided. ``make mutant-proofs`` proves both on their own modules, and
``signoff/pending`` holds the bar as a ``tool:`` row.

Cells and congestion
--------------------

``make cell-breakdown`` on this run's top (20,992 placed cells against 12,123
synthesized, from sign-off's ``size`` check; on run 008's netlist 622 of the
synthesized cells were buffers that the flow removes when it reads the
netlist):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area um2
   * - synthesized logic
     - 8,059
     - 71,114
   * - flops
     - 3,393
     - 216,273
   * - electrical repair
     - 5,235
     - 72,816
   * - hold buffers
     - 1,539
     - 25,117
   * - clock tree
     - 978
     - 22,691
   * - antenna diodes
     - 607
     - 3,304
   * - tie cells
     - 578
     - 4,195
   * - port buffers
     - 511
     - 7,426
   * - timing repair and clock gates
     - 92
     - 1,426

Electrical repair is the largest share that the flow adds. On run 008's top
(4,436 such cells) we traced them: the detailed placement stage's
``repair_design`` with a 500 um wire limit inserted 4,392 buffers on 1,161
nets, of which 1,234 sit on four global nets (``scan_en`` 629, the core reset
549, the display and AXI resets 56) under the library's fanout limit of 8, and
2,157 are repeaters every 500 um. The 0.5 ns slew limit added about 800 more
in this run, and the 0.1 ns hold margin 371 hold buffers. Building the scan
enable and the resets as trees of their own, and a wire limit nearer 1,000 um
with the slew limit doing the rest, would reduce the share; neither was tried.

``make congestion`` now draws each level from the global router's own
capacity and usage per gcell and layer. No gcell is over capacity on either
level (the router reports no overflow); 6,128 of the top's 101,103 gcells are
over 90%, most of them along the partitions' pin edges.

.. image:: pictures/pen_processor_congestion.png
   :width: 90%

.. image:: pictures/channel_group_congestion.png
   :width: 60%

.. image:: pictures/pen_processor_routed.png
   :width: 90%

Sign-off
--------

Both whole runs used ``signoff run signoff/NAME.toml --record``. The partition
gave SIGNOFF PASS with 29 checks, and its release run (``--release``) passed
with 30. The top gave::

    OPEN  mutants      1 of 2 items passed, 2026 s
    PASS  gatesim      24 of 24 items passed, 2612 s
    PASS  drc          3 of 3 items passed, 3271 s
    SIGNOFF OPEN pen_processor (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Every other check of the top passed: equivalence, crossings, slack in both
modes at all three corners, clocks (clock-pin slew 107.3 ps at typical), LVS,
routing, antennas, IR drop (0.131%), power (79.76 mW with the partitions,
workload, typical), the levels check against the partition, and both die-area
goals (5,265,186 of 5,320,000 um2). Worst paths by mode and corner, in ns:

Partition:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, func, slow
     - +0.202
     - ``u_accumulator_even/s2_forward`` to ``u_accumulator_even/s1_forward_word[29]``
   * - hold, func, slow
     - +0.185
     - ``u_accumulator_even/s2_forward_word[16]`` to ``u_acc_even/u_macro``
   * - setup, func, typ
     - +1.062
     - ``res_ready`` to ``u_link/ready_q``
   * - hold, func, typ
     - +0.155
     - ``u_mixer/mix_channel[4]`` to ``u_acc_even/u_macro``
   * - setup, func, fast
     - +1.427
     - ``res_ready`` to ``u_link/ready_q``
   * - hold, func, fast
     - +0.093
     - ``u_accumulator_even/read_word[12]`` to ``u_acc_even/u_macro``
   * - setup, shift, slow
     - +24.213
     - ``rst_n`` to ``u_accumulator_even/s1_forward_word[23]``
   * - hold, shift, slow
     - +0.185
     - ``u_accumulator_even/s2_forward_word[16]`` to ``u_acc_even/u_macro``
   * - setup, shift, typ
     - +26.030
     - ``rst_n`` to ``u_accumulator_even/s1_forward_word[23]``
   * - hold, shift, typ
     - +0.137
     - ``rst_n`` to ``u_reference/increment[6]``
   * - setup, shift, fast
     - +27.078
     - ``rst_n`` to ``u_accumulator_even/s1_forward_word[23]``
   * - hold, shift, fast
     - +0.061
     - ``rst_n`` to ``u_reference/increment[6]``

Top:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, func, slow
     - +0.409
     - ``u_profile_unit/u_writer/last[0]`` to ``u_profile_unit/u_memory/sram_address[3]``
   * - hold, func, slow
     - +0.128
     - ``g_link[1].u_link/res_channel[0]`` to ``u_profile_unit/g_link[1].u_link/entry[35]``
   * - setup, func, typ
     - +1.645
     - ``rpt_ready`` to ``u_profile_unit/u_report/rpt_data[14]``
   * - hold, func, typ
     - +0.079
     - ``g_link[1].u_link/res_channel[0]`` to ``u_profile_unit/g_link[1].u_link/entry[35]``
   * - setup, func, fast
     - +2.268
     - ``rpt_ready`` to ``u_profile_unit/u_report/rpt_data[14]``
   * - hold, func, fast
     - +0.044
     - ``g_link[1].u_link/res_magnitude[7]`` to ``u_profile_unit/g_link[1].u_link/entry[23]``
   * - setup, shift, slow
     - +22.697
     - ``s_axi_wvalid`` to ``u_axi_frontend/w_data[22]``
   * - hold, shift, slow
     - +0.128
     - ``g_link[1].u_link/res_channel[0]`` to ``u_profile_unit/g_link[1].u_link/entry[35]``
   * - setup, shift, typ
     - +24.808
     - ``s_axi_wvalid`` to ``u_axi_frontend/w_data[22]``
   * - hold, shift, typ
     - +0.079
     - ``g_link[1].u_link/res_channel[0]`` to ``u_profile_unit/g_link[1].u_link/entry[35]``
   * - setup, shift, fast
     - +25.977
     - ``s_axi_wvalid`` to ``u_axi_frontend/w_data[22]``
   * - hold, shift, fast
     - +0.044
     - ``g_link[1].u_link/res_magnitude[7]`` to ``u_profile_unit/g_link[1].u_link/entry[23]``


The release runs (``signoff run signoff/NAME.toml --release``, own output
folders) on the same databases gave ``SIGNOFF PASS channel_group: 30 passed``
and ``SIGNOFF FAIL pen_processor (not signed off): 30 passed; failed:
mutants``, since a release run allows nothing open.

Our own checks on this layout: ``make flat-timing`` (eight sessions, above),
``make scan-shift`` at both levels (six top chains of 2,252, 2,248, 2,248,
2,247, 162 and 222 flops with the partitions' inside, and the partition's four
chains, every pattern out intact), ``make fourstate``, ``make
clock-pen_processor``, ``make mutant-proofs``, the floorplan checks of both
levels, the approved list on both final netlists and ``make tones6`` (the
bench at six tones, 96 cycles a frame) all passed, and ``make test-checks``
showed each of our checks failing on its bad input.
``make handoff`` wrote both levels' hand-off sets from these databases at
commit ``46d9f77``, 13 files a level with their manifest::

    wrote build/handoff/channel_group/manifest.tsv: 13 files, commit 46d9f77c16c9, build/signoff/channel_group/report.json PASS, signoff 1.6d
    wrote build/handoff/pen_processor/manifest.tsv: 13 files, commit 46d9f77c16c9, build/signoff/pen_processor/report.json OPEN, signoff 1.6d

Not run or open
---------------

- ``make long-packets`` (2,050 packets, 82,001 slots, 34 minutes here) passed
  and ``make test-long-packets`` failed as it should with PACKET_COUNT bit 11
  dropped, which answers the control mutant on that bit. Both stay outside
  ``make signoff`` and CI for their length, so sign-off's mutant count does
  not see them.
- The top's mutant bar is met only with two mutants proved equivalent by our
  own check (``tool:`` row above). Mutants 4, 23 and 24 survive with no test:
  4 inverts the search's ring column flag on every interpolation, which
  toggles it back before it is read; 23 and 24 each bypass a reset retiming
  or synchronizing stage, and with the output gating no port shows the cycle
  that they change.
- The clock report's figures are placement estimates; sign-off's ``clocks``
  check times the routed tree.
- The flow's repairs still aim 0.3 ns over setup, which the calibrated
  estimate no longer needs; it was left as it was for this run.
- No full ``make signoff`` from a clean checkout was run this session. The
  databases come from the stamped stages named above, each rebuilt only where
  its inputs' content changed.
