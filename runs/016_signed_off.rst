Run 016: both levels signed off, clean run
==========================================

One ``make signoff`` from a clean checkout of commit ``4166c82`` with
``build/`` empty, started at 12:20 and ended at 15:03. Against run 015
(``3f6eeee``) only the testbench, the interface specification, one own test
target and ``signoff/pending`` changed: the bench's ``reset_axi`` run now
checks exactly which write an AXI reset lets through, which catches one more
of sign-off's mutants, and the ``tool:`` row that held the top's mutant bar
open is removed. The RTL, constraints, flow scripts and floorplans are those
of run 015.

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - partition flow, synthesis to GDS (antenna stage 12:44 to 12:54)
     - 12:20
     - 12:54
   * - partition sign-off, beside the top's flow
     - 12:54
     - 13:01
   * - top flow, synthesis to GDS (antenna stage 13:38 to 14:01)
     - 12:54
     - 14:01
   * - top sign-off
     - 14:01
     - 14:38
   * - own checks
     - 14:38
     - 15:03

Sign-off
--------

The partition's verdict, then lines of the top's run::

    SIGNOFF PASS channel_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 420 s
    PASS  drc          3 of 3 items passed, 2204 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS pen_processor: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both levels give SIGNOFF PASS, the die-area goals and the top's check of its
partition's verdict (``levels``) included, and ``signoff/pending`` is empty.
``lock`` is not applicable in the clone, which has no locked limits beside
it; ``signoff lock`` in the working checkout passes.

The routed databases are those of run 015 to the byte: ``final.odb`` and
``final.v`` of both levels and the top's ``final.def`` compare equal, and so
do the worst-path tables, the clock reports and the congestion summaries. The
GDS files differ only in their header's time stamp. Every sign-off figure
equals run 015's but the top's mutant share and the RTL simulation times:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - This run
   * - partition setup / hold
     - +0.223 / +0.096 ns
     - +0.223 / +0.096 ns
   * - partition placed cells, clock-pin slew, IR drop, power
     - 17,015, 117.1 ps, 0.125%, 12.79 mW
     - 17,015, 117.1 ps, 0.125%, 12.79 mW
   * - top setup / hold
     - +0.398 / +0.065 ns
     - +0.398 / +0.065 ns
   * - top placed cells, clock-pin slew, IR drop, power
     - 20,749, 110.1 ps, 0.126%, 79.74 mW
     - 20,749, 110.1 ps, 0.126%, 79.74 mW
   * - partition mutants
     - 27 of 30, 15 of 20 in control
     - 27 of 30, 15 of 20 in control
   * - top mutants
     - 25 of 30, 18 of 20 in control (open, ``tool:`` row)
     - 26 of 30, 18 of 20 in control (pass)

The mutant bar
--------------

Survivor #24 of the top's draw was::

    rtl/pen_processor/reset_control.sv:69: g_link[0].u_link.test_mode stuck at 1 as the condition of
      'test_mode ? axi_aresetn : axi_run', in the logic of u_axi_frontend.axi_rst_sync_n

It resets the AXI front end's request flops straight from ``axi_aresetn``
instead of through their two-flop synchronizer, so they clear at the first
``axi_aclk`` edge after the fall instead of the third. A write that the front
end handed to the core one edge before the fall is then withdrawn before the
core sees it. The interface specification said of such a write only that it
"may or may not be performed", and the bench accepted either outcome, so the
mutant survived. The specification (Resets, ``axi_aresetn``) now states the
rule that the front end follows: a write handed to the core before the reset
falls is performed, any other is dropped, and the front end hands a write
over at the first ``axi_aclk`` edge after both its handshakes. The
``reset_axi`` run records both handshake edges and the edge count at the
fall, and checks ``THRESHOLD`` against the rule in each of its 28 cases of
an AXI reset over a write (14 phases, two offsets in each). A print of those
cases on the RTL, added for this record and not committed, showed the reset
falling before the handshakes in phases 0 and 1, one edge after them in
phases 2 and 3 (write dropped), and two or more edges after them in phases 4
to 13 (write performed), as the rule says. With the mutant, phase 4 fails::

    THRESHOLD reads 00000204 after an AXI reset met its write in phase 4,
      expected 00000777 (handed to the core before the reset)

``make test-axi-reset-write`` builds the bench on the RTL with that bypass
and passes only when the run fails with this message. Sign-off's own draw
catches the mutant in this run: 26 of 30 against the bar of 26. The design
and the draw are unchanged.

Four survivors stay: #8 and #19 (proved to change no output by ``make
mutant-proofs`` on their modules; sign-off's whole-design proof stops
undecided at its 20 s limit), #4 (the search's ring column flag loaded in
the interpolator's busy cycles instead of its done cycle; by our reading of
the code it loads the same value one cycle earlier, which no proof here
shows) and #23 (the partition reset's retiming flop bypassed, which moves
the partitions' reset entry from the eighth ``clk`` edge to the seventh; by
our reading the output gating hides that cycle at every port, and no test
here shows it). The bar is met with no margin.

Worst paths
-----------

Worst paths by mode and corner, from each level's ``report.json`` by ``make
worst-paths``. They equal run 015's, path for path.

Top:

.. Generated by flow/scripts/worst_paths.py from build/signoff/pen_processor/report.json

.. list-table::
   :header-rows: 1

   * - Check
     - Slack, ns
     - Path
   * - setup, func, slow
     - +0.398
     - ``u_profile_unit/u_memory/u_slot_bank1/u_macro/A_DOUT[11]`` to ``u_profile_unit/u_memory/bank1_data[11]``
   * - hold, func, slow
     - +0.180
     - ``u_profile_unit/u_memory/sram_bytes[23]`` to ``u_profile_unit/u_memory/u_slot_bank1/u_macro/A_BM[63]``
   * - output setup, func, slow
     - +1.038
     - ``u_reset_control/u_output_reset_sync/stage2`` to ``rpt_valid``
   * - output hold, func, slow
     - +0.596
     - ``u_profile_unit/u_report/rpt_data[3]`` to ``rpt_data[3]``
   * - setup, func, typ
     - +1.650
     - ``rpt_ready`` to ``u_profile_unit/u_report/rpt_data[7]``
   * - hold, func, typ
     - +0.114
     - ``u_profile_unit/u_memory/sram_bytes[23]`` to ``u_profile_unit/u_memory/u_slot_bank1/u_macro/A_BM[63]``
   * - output setup, func, typ
     - +1.974
     - ``u_reset_control/u_output_reset_sync/stage2`` to ``rpt_valid``
   * - output hold, func, typ
     - +0.352
     - ``u_profile_unit/u_report/rpt_data[3]`` to ``rpt_data[3]``
   * - setup, func, fast
     - +2.276
     - ``rpt_ready`` to ``u_profile_unit/u_report/rpt_data[7]``
   * - hold, func, fast
     - +0.072
     - ``u_profile_unit/g_link[0].u_link/entry[113]`` to ``u_profile_unit/g_link[0].u_link/entry[33]``
   * - output setup, func, fast
     - +2.495
     - ``u_reset_control/u_output_reset_sync/stage2`` to ``rpt_valid``
   * - output hold, func, fast
     - +0.065
     - ``u_axi_frontend/s_axi_rdata[3]`` to ``s_axi_rdata[3]``
   * - setup, shift, slow
     - +22.734
     - ``s_axi_wvalid`` to ``u_axi_frontend/w_data[22]``
   * - hold, shift, slow
     - +0.180
     - ``u_profile_unit/u_memory/sram_bytes[23]`` to ``u_profile_unit/u_memory/u_slot_bank1/u_macro/A_BM[63]``
   * - output setup, shift, slow
     - +24.749
     - ``u_axi_frontend/w_full`` to ``s_axi_wready``
   * - output hold, shift, slow
     - +0.596
     - ``u_profile_unit/u_report/rpt_data[3]`` to ``rpt_data[3]``
   * - setup, shift, typ
     - +24.832
     - ``s_axi_wvalid`` to ``u_axi_frontend/w_data[22]``
   * - hold, shift, typ
     - +0.114
     - ``u_profile_unit/u_memory/sram_bytes[23]`` to ``u_profile_unit/u_memory/u_slot_bank1/u_macro/A_BM[63]``
   * - output setup, shift, typ
     - +26.071
     - ``u_axi_frontend/w_full`` to ``s_axi_wready``
   * - output hold, shift, typ
     - +0.352
     - ``u_profile_unit/u_report/rpt_data[3]`` to ``rpt_data[3]``
   * - setup, shift, fast
     - +25.994
     - ``s_axi_wvalid`` to ``u_axi_frontend/w_data[22]``
   * - hold, shift, fast
     - +0.072
     - ``u_profile_unit/g_link[0].u_link/entry[113]`` to ``u_profile_unit/g_link[0].u_link/entry[33]``
   * - output setup, shift, fast
     - +26.807
     - ``u_axi_frontend/w_full`` to ``s_axi_wready``
   * - output hold, shift, fast
     - +0.065
     - ``u_axi_frontend/s_axi_rdata[3]`` to ``s_axi_rdata[3]``

Partition:

.. Generated by flow/scripts/worst_paths.py from build/signoff/channel_group/report.json

.. list-table::
   :header-rows: 1

   * - Check
     - Slack, ns
     - Path
   * - setup, func, slow
     - +0.223
     - ``u_accumulator_even/s2_forward`` to ``u_accumulator_even/s1_forward_word[29]``
   * - hold, func, slow
     - +0.182
     - ``u_mixer/mix_channel[0]`` to ``u_acc_even/u_macro/A_ADDR[0]``
   * - output setup, func, slow
     - +0.463
     - ``u_link/res_phase[2]`` to ``res_phase[2]``
   * - output hold, func, slow
     - +0.540
     - ``u_link/res_tone[1]`` to ``res_tone[1]``
   * - setup, func, typ
     - +1.052
     - ``res_ready`` to ``u_link/ready_q``
   * - hold, func, typ
     - +0.122
     - ``u_mixer/mix_channel[0]`` to ``u_acc_even/u_macro/A_ADDR[0]``
   * - output setup, func, typ
     - +1.087
     - ``u_link/res_phase[2]`` to ``res_phase[2]``
   * - output hold, func, typ
     - +0.306
     - ``u_link/res_tone[1]`` to ``res_tone[1]``
   * - setup, func, fast
     - +1.411
     - ``res_ready`` to ``u_link/ready_q``
   * - hold, func, fast
     - +0.096
     - ``u_accumulator_even/s2_first`` to ``u_acc_even/u_macro/B_DIN[14]``
   * - output setup, func, fast
     - +1.431
     - ``u_link/res_phase[2]`` to ``res_phase[2]``
   * - output hold, func, fast
     - +0.182
     - ``u_link/res_tone[1]`` to ``res_tone[1]``
   * - setup, shift, slow
     - +24.383
     - ``rst_n`` to ``u_cordic_even/u_engine_gate/u_cell/GATE``
   * - hold, shift, slow
     - +0.182
     - ``u_mixer/mix_channel[0]`` to ``u_acc_even/u_macro/A_ADDR[0]``
   * - output setup, shift, slow
     - +27.213
     - ``u_link/res_phase[2]`` to ``res_phase[2]``
   * - output hold, shift, slow
     - +0.540
     - ``u_link/res_tone[1]`` to ``res_tone[1]``
   * - setup, shift, typ
     - +26.130
     - ``rst_n`` to ``u_cordic_even/u_engine_gate/u_cell/GATE``
   * - hold, shift, typ
     - +0.122
     - ``u_mixer/mix_channel[0]`` to ``u_acc_even/u_macro/A_ADDR[0]``
   * - output setup, shift, typ
     - +27.837
     - ``u_link/res_phase[2]`` to ``res_phase[2]``
   * - output hold, shift, typ
     - +0.306
     - ``u_link/res_tone[1]`` to ``res_tone[1]``
   * - setup, shift, fast
     - +27.115
     - ``rst_n`` to ``u_cordic_even/u_engine_gate/u_cell/GATE``
   * - hold, shift, fast
     - +0.096
     - ``u_accumulator_even/s2_first`` to ``u_acc_even/u_macro/B_DIN[14]``
   * - output setup, shift, fast
     - +28.181
     - ``u_link/res_phase[2]`` to ``res_phase[2]``
   * - output hold, shift, fast
     - +0.182
     - ``u_link/res_tone[1]`` to ``res_tone[1]``

Clock report
------------

``make clock-pen_processor`` (after the clock tree stage, placement
parasitics), equal to run 015's::

    clk      slow    3009 registers  latency min 2.897 mean 3.113 max 3.349  skew 0.451 ns
    axi_aclk slow     162 registers  latency min 3.107 mean 3.117 max 3.130  skew 0.023 ns
    disp_clk slow     222 registers  latency min 1.006 mean 1.015 max 1.023  skew 0.016 ns
    u_group0/clk                   pin 1.646 + port registers 1.470 = 3.116 ns, +0.002 ns from the core registers' mean
    u_group1/clk                   pin 1.629 + port registers 1.470 = 3.099 ns, -0.015 ns from the core registers' mean
    u_group2/clk                   pin 1.639 + port registers 1.470 = 3.109 ns, -0.005 ns from the core registers' mean
    u_group3/clk                   pin 1.653 + port registers 1.470 = 3.123 ns, +0.010 ns from the core registers' mean
    u_profile_unit/u_memory/u_noise_floor/u_macro clock 3.056 ns, ahead of its earliest DOUT flop 3.234 ns
    u_profile_unit/u_memory/u_slot_bank0/u_macro  clock 2.929 ns, ahead of its earliest DOUT flop 3.153 ns
    u_profile_unit/u_memory/u_slot_bank1/u_macro  clock 3.091 ns, ahead of its earliest DOUT flop 3.256 ns
    hold clk to axi_aclk with axi_aclk 0.0 ns late: worst slack 2.005 ns (slow)
    hold axi_aclk to clk with axi_aclk 0.0 ns late: worst slack 0.289 ns (slow)
    hold clk to axi_aclk with axi_aclk 0.6 ns late: worst slack 1.405 ns (slow)
    hold axi_aclk to clk with axi_aclk 0.6 ns late: worst slack 0.889 ns (slow)

    clk      fast    3009 registers  latency min 1.281 mean 1.375 max 1.557  skew 0.276 ns
    axi_aclk fast     162 registers  latency min 1.403 mean 1.408 max 1.417  skew 0.014 ns
    disp_clk fast     222 registers  latency min 0.478 mean 0.484 max 0.488  skew 0.010 ns
    u_group0/clk                   pin 0.727 + port registers 0.653 = 1.380 ns, +0.004 ns from the core registers' mean
    u_group1/clk                   pin 0.709 + port registers 0.653 = 1.362 ns, -0.014 ns from the core registers' mean
    u_group2/clk                   pin 0.703 + port registers 0.653 = 1.356 ns, -0.019 ns from the core registers' mean
    u_group3/clk                   pin 0.719 + port registers 0.653 = 1.372 ns, -0.004 ns from the core registers' mean
    u_profile_unit/u_memory/u_noise_floor/u_macro clock 1.369 ns, ahead of its earliest DOUT flop 1.433 ns
    u_profile_unit/u_memory/u_slot_bank0/u_macro  clock 1.301 ns, ahead of its earliest DOUT flop 1.389 ns
    u_profile_unit/u_memory/u_slot_bank1/u_macro  clock 1.393 ns, ahead of its earliest DOUT flop 1.474 ns
    hold clk to axi_aclk with axi_aclk 0.0 ns late: worst slack 0.744 ns (fast)
    hold axi_aclk to clk with axi_aclk 0.0 ns late: worst slack 0.09 ns (fast)
    hold clk to axi_aclk with axi_aclk 0.6 ns late: worst slack 0.144 ns (fast)
    hold axi_aclk to clk with axi_aclk 0.6 ns late: worst slack 0.69 ns (fast)

Congestion
----------

``make congestion`` from the global router's own capacity and usage, both
levels, equal to run 015's summaries (0 gcells over capacity)::

    channel_group
        gcells 12376
        overflow 0
        max_ratio 1.000
        gcells_over_90pct 1318
        gcells_over_100pct 0
    pen_processor
        gcells 101103
        overflow 0
        max_ratio 1.000
        gcells_over_90pct 6124
        gcells_over_100pct 0

The maps that ``make congestion`` drew in this run are byte for byte run
014's committed pictures:

.. image:: pictures/pen_processor_congestion_014.png

.. image:: pictures/channel_group_congestion_014.png

Routed layouts
--------------

.. image:: pictures/pen_processor_routed_016.png

.. image:: pictures/channel_group_routed_016.png

Drawn from each level's ``final.gds`` by ``flow/scripts/layout_picture.py``.

Own checks
----------

From the third pass of ``make signoff`` (``make -k own-checks``), 14:38 to
15:03:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``, kit Liberty, func, slow / fast
     - setup +0.117 ns, hold +0.047 ns (all four runs pass)
   * - ``make flat-timing``, platform Liberty, func, slow / fast
     - setup +0.223 ns, hold +0.065 ns (all four runs pass)
   * - partitions' port registers against the core registers, flat, slow
     - -0.032, +0.059, +0.149, +0.065 ns (u_group0 to 3; bound 0.3 ns)
   * - ``make clock-pen_processor`` (placement estimates)
     - partitions -0.015 to +0.010 ns at slow, -0.019 to +0.004 ns at fast
   * - ``make tones6``, ``make fourstate``, ``make mutant-proofs``
     - pass (six-tone frame 96 cycles; 43 control bits known after reset; both proofs)
   * - ``make scan-shift``, both levels
     - pass (4 chains in the partition, 6 in the top)
   * - floorplan checks, routed top, approved cell list
     - pass, 0 misses (36,254 and 20,756 instances on the list)
   * - ``make antenna-strict``, both levels' whole GDS
     - pass, 0 markers at each level

``make signoff`` ended with ``make signoff: exit 0`` after 2 hours 43
minutes.

Release and hand-off
--------------------

``make release`` ran in the same clone from 14:46 to 14:57, beside the own
checks, and ended with exit 0. In the top's release run the DRC check
noted "the kit's extra rules were not run: this is a release of over 10,000
cells" (574 s); the whole run of ``make signoff`` gave no such note (2,204
s). The two release runs::

    SIGNOFF PASS channel_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS pen_processor: 30 passed; not applicable: lock, frozen, rebuilt, faults

``make handoff`` then wrote both levels' 13-file sets with their manifests
(commit ``4166c827f9e5``, each naming its level's ``report.json`` with
verdict PASS). Every hand-off check passed: both LEF abstracts against their
routed databases (863.040 x 752.220 um with 145 pins; 3,627.360 x 1,451.520
um with 518 pins), the stand-alone SDC of each mode, the Liberty views and
the display pin order. The pin table that it wrote equals the committed
``doc/pen_processor_pins.csv`` line for line, its database hash included.
The hand-off views are not committed.

``make handoff-timing`` (added after this run, and run in its clone with
``flow/handoff.mk`` and ``flow/scripts/handoff_timing.tcl`` as committed
afterwards) timed each level from its hand-off set alone, with the kit's
Liberty; all 12 cases pass::

    channel_group func slow: worst setup slack 0.117 ns, worst hold slack 0.152 ns
    channel_group func typ: worst setup slack 1.029 ns, worst hold slack 0.099 ns
    channel_group func fast: worst setup slack 1.394 ns, worst hold slack 0.068 ns
    channel_group shift slow: worst setup slack 24.077 ns, worst hold slack 0.152 ns
    channel_group shift typ: worst setup slack 25.915 ns, worst hold slack 0.099 ns
    channel_group shift fast: worst setup slack 26.975 ns, worst hold slack 0.068 ns
    pen_processor func slow: worst setup slack 0.287 ns, worst hold slack 0.155 ns
    pen_processor func typ: worst setup slack 1.588 ns, worst hold slack 0.081 ns
    pen_processor func fast: worst setup slack 2.228 ns, worst hold slack 0.047 ns
    pen_processor shift slow: worst setup slack 22.627 ns, worst hold slack 0.155 ns
    pen_processor shift typ: worst setup slack 24.755 ns, worst hold slack 0.081 ns
    pen_processor shift fast: worst setup slack 25.935 ns, worst hold slack 0.047 ns

Every driver with a load was annotated from the hand-off SPEF (the physical
netlist is read, since the SPEF holds the antenna diodes' pins). ``make
test-handoff-timing`` times the top with the core clock's period halved and
fails as it should (setup -3.348 ns at slow). OpenSTA's
``find_timing_paths`` crashed on these designs after the annotation report,
so the script reads ``worst_slack`` instead.

The figures of ``runs/signoff.csv`` come from ``signoff run --only
bench,size,placement,routing,power,slack,exceptions,constrained,sdc,clocks
--record`` on the same databases, and equal run 015's. ``make -k test-checks`` in the clone afterwards:
all 18 bad inputs of its 16 targets failed as they should, the new
``test-axi-reset-write`` among them.

``make long-packets`` ran in the clone after the release, on this bench and
RTL: 2,050 good packets, BENCH PASS, in 33 minutes.

Not run on this layout: ``make view-correlation`` (run 015 ran it on the
same databases), ``make test-long-packets``, and sign-off on the hand-off
views themselves.
