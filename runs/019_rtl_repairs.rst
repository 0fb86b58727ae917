Run 019: release 1.4, four RTL repairs at the ports
===================================================

One ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone, with ``build/``
empty at its start, then ``make release`` in the same clone. The run started
at 13:05 from commit ``849eb8f``. A second clone of an earlier commit with
the same RTL and flow (``c8df141``), built beside it to see the top's
sign-off early, showed the top's crossing check failing on the new display
reset copy: ``disp_rst_n (asynchronous) to u_disp_sync.stage1 (disp_clk)``
with no ``[[crossing]]`` entry. The run was stopped at 13:40, in the top's
detailed route, its clone was moved to commit ``1510176`` (the crossing
entry, a sign-off configuration change that no flow stage reads), and ``make
signoff SIGNOFF_FLAGS=--record`` was started again on the kept build: the
partition to GDS and the top to its global route, which every stage's
content stamp found up to date. It ended at 15:14 with ``make signoff: exit
0``. The partition's and the top's synthesized netlists, the partition's
DEF and databases and the top's global route database are byte-identical
between the two clones.

The outlines, floorplans, flow and constraints are those of release 1.3 (run
018). The partition's synthesized netlist is unchanged (its RTL changed only
in an assertion outside synthesis), so its layout is run 018's.

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - partition flow, synthesis to GDS (first start)
     - 13:05
     - 13:24
   * - top flow, synthesis to global route (first start)
     - 13:24
     - 13:35
   * - stopped in the top's detailed route, restarted at ``1510176``
     - 13:40
     - 13:40
   * - partition sign-off, beside the top's flow
     - 13:40
     - 13:47
   * - top flow, detailed route to GDS
     - 13:40
     - 14:23
   * - top sign-off
     - 14:23
     - 14:50
   * - own checks, three at a time
     - 14:50
     - 15:14
   * - ``make release``
     - 15:14
     - 15:31

Faults and repairs
------------------

Four faults at the ports broke rules of the specification or of the
interface document. Each was mended at its cause in the RTL, each has a test
in the bench (or, for the fourth, a structural own check) that failed on
the RTL before the mend and passes after it, and all four reached one
layout, this one.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Fault
     - Cause
     - Repair
     - Test, and its result before the repair
   * - Interpolation moved the position the wrong way
     - The interface document, the reference model and
       ``peak_interpolator.sv`` all took num = 32 (a - c); the parabola's
       vertex gives 32 (c - a)
     - The sign is inverted in all three, and the clamp at 0, which the right
       sign leaves nothing to do, is removed (``cb649d6``)
     - ``interpolation`` in the ``accumulate`` run: ``slot 0: tip x is 1259,
       the parabola through the peak gives 1301``; the 1/8-pitch sweep ran
       backwards (1536, 1528, 1520, ...)
   * - Timeout flag and ``TIMEOUT_COUNT`` on a slot whose samples all came
       before the cut
     - ``slot_sequencer.sv`` decided the timeout at the cut, from done flags
       that arrive behind the partitions' flush and the link register, 13
       cycles (14 with six tones) after the last sample
     - The cut goes out as before; the flag and the count are decided
       ``FLUSH_CYCLES`` + 5 cycles after it, the last cycle in which a
       partition that finished before the cut can report (``fdfd84b``)
     - ``timeout_boundary`` in the ``overrun`` run and in ``make tones6``:
       ``report of slot 0: expected ... 1fff00000000c006, got ...
       1fff00000000c806``; the last sample 1 to 12 cycles before the cut (1
       to 13 with six tones) was flagged
   * - A transfer held behind an untaken response across a core reset was
       served after the reset
     - ``axi_frontend.sv`` looked at the core reset only when a held
       transfer started, and a transfer waiting behind a B or R response
       starts only once that response is taken
     - Each held transfer carries a flag that it was held while the core was
       in reset, and starts as SLVERR; a write is held from its later
       handshake (``80f273b``)
     - ``reset_pending`` in the ``reset_axi`` run: ``write held behind a
       read, rst_n falling 7 cycles after: the write answered 0, expected
       SLVERR``, then ``THRESHOLD ... reads 0000b02c, expected 00000100``;
       the read held behind a write: ``gave 00000080 with response 0``
   * - A display reset could change the D inputs of the unreset strobe word
       flops inside their setup window
     - ``strobe_capture.sv`` cleared its hold counter and pending event
       flags at once with the display reset, and they form ``send``, the
       load enable of the unreset word and toggle
     - Those three flops are cleared on a ``disp_clk`` edge by a copy of
       ``disp_rst_n`` through a two-flop synchronizer (``u_disp_sync``,
       bypassed in test mode); the pixel pipeline and the heartbeat keep the
       immediate clear (``746cb3b``)
     - ``make reset-steering`` (own check, new): at the RTL before the
       repair it failed on six findings, ``hold[1:0]``, ``vsync_pending`` and
       ``hsync_pending`` to ``word[2:0]`` and ``word_toggle``; ``make
       test-reset-steering`` keeps that RTL as its bad input

No simulation shows the fourth fault, so its test is the structure:
``make reset-steering`` reads the RTL of the whole design as synthesis does,
holds the test inputs at their functional values, finds every reset that
asserts asynchronously (``rst_n``, ``axi_aresetn``, ``disp_rst_n``,
``axi_rst_n`` and ``disp_rst_sync_n``) and fails where a flop on the same
clock that such a reset does not clear takes a D, enable or synchronous
reset input through a flop that it clears or through the reset itself. The
other places where such a reset steers flops that it does not clear are in
the AXI front end: the AXI reset's port state steers the grant flops and the
load enables of the held address and data. They are exempted in
``flow/reset_steering.txt`` with their reasons (one grant flop decides, and
a field loaded in part is never read), and the README lists the boundary
that this leaves at the grant edge.

The bench's new display reset program (``reset_strobes``, in the
``display`` run) holds ``disp_rst_n`` low twice for 32 ``disp_clk`` cycles
with a vsync, hsyncs and a fall of de more than two cycles after the fall,
and checks ``LINE``, ``STATUS`` and the slot windows. It was added because
sign-off's mutant draw, moved by the new strobe capture code, drew two
mutants of the new reset copy (``u_disp_sync.stage1`` and
``disp_rst_data_n`` stuck at 1) that no run caught: 24 of 30 caught before
it, 26 of 30 after (``signoff run --only lock,design,bench,mutants``).

The two RTL assertions removed at ``b8e4f09`` (slot start while a partition
is busy, search start while the search is busy) are back at ``2b5a773``,
outside synthesis and enabled once their unit has seen a reset, as the
others are. Neither fired in sign-off's bench runs or in ``make tones6``.

Sign-off
--------

The verdict lines of both levels' runs inside ``make signoff``::

    SIGNOFF PASS channel_group: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pen_processor: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Both levels give SIGNOFF PASS, and ``signoff/pending`` is empty. ``record``
is not applicable in a run that records, and ``lock`` in the clone, which
has no locked limits beside it. In the second clone, whose run did not
record, the top's ``record`` check failed on ``excepted_endpoints: 6912,
recorded as 6906 (within 0.02)``: the display reset's new synchronizer adds
six endpoints under the reset ports' exceptions. This run's record moves the
figure.

Mutants (sign-off): the partition catches 27 of 30 and 16 of 20 in control,
the top 26 of 30 and 18 of 20. The top's survivors are #4, #9, #20 and #24,
the mutants that run 018 numbered #4, #8, #19 and #23 (the new strobe capture
code moved the draw's numbers): ``make mutant-proofs`` proves #4, #9 and
#20 to change no output, and ``make port-trace`` finds every top port under
#24 equal to the RTL's over all twelve runs.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, platform Liberty)
     - Run 018 (release 1.3)
     - Run 019 (release 1.4)
   * - partition setup / hold slack
     - +0.268 / +0.072 ns
     - +0.268 / +0.072 ns
   * - top setup / hold slack
     - +0.429 / +0.065 ns
     - +0.324 / +0.075 ns
   * - top synthesized cells
     - 12,123
     - 12,129
   * - timed endpoints, partition / top
     - 10,841 / 25,403
     - 10,841 / 25,430
   * - excepted endpoints, top
     - 6,906
     - 6,912
   * - cell area, partition / top
     - 245,260 / 432,310 um2
     - 245,260 / 436,920 um2
   * - wire length, partition / top
     - 748,639 / 2,125,510 um
     - 748,640 / 2,142,500 um
   * - power, partition / top (workload, typical)
     - 12.80 / 79.86 mW
     - 12.80 / 81.27 mW

Figures from each level's ``figures:`` line. The top's worst setup path is
an input budget path, ``rpt_ready`` to the report stream's data register, as
in run 018 at typical and fast; its slack fell by 0.105 ns with the new
placement. The top's workload power rose by 1.4 mW: the bench's workload
run is the same, and the cause was not looked at further.

Worst paths
-----------

Worst paths by mode and corner, from each level's ``report.json`` by ``make
worst-paths``, with the shift mode's paths from ``scan_en``, the capture
paths and the shift paths apart.

Top:

.. Generated by flow/scripts/worst_paths.py from build/signoff/pen_processor/report.json

.. list-table::
   :header-rows: 1

   * - Check
     - Slack, ns
     - Path
   * - setup, func, slow
     - +0.324
     - ``rpt_ready`` to ``u_profile_unit/u_report/rpt_data[26]``
   * - hold, func, slow
     - +0.198
     - ``u_profile_unit/u_memory/sram_bytes[19]`` to ``u_profile_unit/u_memory/u_slot_bank1/u_macro/A_BM[24]``
   * - output setup, func, slow
     - +0.628
     - ``u_reset_control/u_output_reset_sync/stage2`` to ``rpt_valid``
   * - output hold, func, slow
     - +0.589
     - ``u_profile_unit/u_report/rpt_data[5]`` to ``rpt_data[5]``
   * - setup, func, typ
     - +1.506
     - ``rpt_ready`` to ``u_profile_unit/u_report/rpt_data[26]``
   * - hold, func, typ
     - +0.122
     - ``u_profile_unit/u_memory/sram_bytes[19]`` to ``u_profile_unit/u_memory/u_slot_bank1/u_macro/A_BM[24]``
   * - output setup, func, typ
     - +1.758
     - ``u_reset_control/u_output_reset_sync/stage2`` to ``rpt_valid``
   * - output hold, func, typ
     - +0.342
     - ``u_profile_unit/u_report/rpt_data[5]`` to ``rpt_data[5]``
   * - setup, func, fast
     - +2.190
     - ``rpt_ready`` to ``u_profile_unit/u_report/rpt_data[26]``
   * - hold, func, fast
     - +0.075
     - ``u_profile_unit/u_memory/sram_bytes[19]`` to ``u_profile_unit/u_memory/u_slot_bank1/u_macro/A_BM[24]``
   * - output setup, func, fast
     - +2.392
     - ``u_reset_control/u_output_reset_sync/stage2`` to ``rpt_valid``
   * - output hold, func, fast
     - +0.116
     - ``u_axi_frontend/core_in_reset`` to ``s_axi_arready``
   * - setup, shift, slow
     - +22.446
     - ``scan_en`` to ``u_group3/scan_en``
   * - hold, shift, slow
     - +0.198
     - ``u_profile_unit/u_memory/sram_bytes[19]`` to ``u_profile_unit/u_memory/u_slot_bank1/u_macro/A_BM[24]``
   * - output setup, shift, slow
     - +24.790
     - ``u_axi_frontend/w_full`` to ``s_axi_wready``
   * - output hold, shift, slow
     - +0.589
     - ``u_profile_unit/u_report/rpt_data[5]`` to ``rpt_data[5]``
   * - setup, shift, typ
     - +24.714
     - ``s_axi_wvalid`` to ``u_axi_frontend/w_data[20]``
   * - hold, shift, typ
     - +0.122
     - ``u_profile_unit/u_memory/sram_bytes[19]`` to ``u_profile_unit/u_memory/u_slot_bank1/u_macro/A_BM[24]``
   * - output setup, shift, typ
     - +26.093
     - ``u_axi_frontend/w_full`` to ``s_axi_wready``
   * - output hold, shift, typ
     - +0.342
     - ``u_profile_unit/u_report/rpt_data[5]`` to ``rpt_data[5]``
   * - setup, shift, fast
     - +25.931
     - ``s_axi_wvalid`` to ``u_axi_frontend/w_data[20]``
   * - hold, shift, fast
     - +0.075
     - ``u_profile_unit/u_memory/sram_bytes[19]`` to ``u_profile_unit/u_memory/u_slot_bank1/u_macro/A_BM[24]``
   * - output setup, shift, fast
     - +26.818
     - ``u_axi_frontend/w_full`` to ``s_axi_wready``
   * - output hold, shift, fast
     - +0.116
     - ``u_axi_frontend/core_in_reset`` to ``s_axi_arready``

.. list-table::
   :header-rows: 1

   * - Check, shift mode
     - Slack, ns
     - Path
   * - scan enable setup, slow
     - +22.446
     - ``scan_en`` to ``u_group3/scan_en``
   * - scan enable setup, typ
     - +24.826
     - ``scan_en`` to ``u_group3/scan_en``
   * - scan enable setup, fast
     - +26.154
     - ``scan_en`` to ``u_group3/scan_en``
   * - scan enable hold, slow
     - +1.325
     - ``scan_en`` to ``u_axi_frontend/req_wdata[18]$_SDFFE_PN0P_/SCE``
   * - scan enable hold, typ
     - +0.577
     - ``scan_en`` to ``u_axi_frontend/req_wdata[18]$_SDFFE_PN0P_/SCE``
   * - scan enable hold, fast
     - +0.132
     - ``scan_en`` to ``u_axi_frontend/req_wdata[18]$_SDFFE_PN0P_/SCE``
   * - capture setup, slow
     - +22.480
     - ``s_axi_wvalid`` to ``u_axi_frontend/w_data[20]$_SDFFE_PN0P_/D``
   * - capture setup, typ
     - +24.714
     - ``s_axi_wvalid`` to ``u_axi_frontend/w_data[20]$_SDFFE_PN0P_/D``
   * - capture setup, fast
     - +25.931
     - ``s_axi_wvalid`` to ``u_axi_frontend/w_data[20]$_SDFFE_PN0P_/D``
   * - capture hold, slow
     - +0.198
     - ``u_profile_unit/u_memory/sram_bytes[19]`` to ``u_profile_unit/u_memory/u_slot_bank1/u_macro/A_BM[24]``
   * - capture hold, typ
     - +0.122
     - ``u_profile_unit/u_memory/sram_bytes[19]`` to ``u_profile_unit/u_memory/u_slot_bank1/u_macro/A_BM[24]``
   * - capture hold, fast
     - +0.075
     - ``u_profile_unit/u_memory/sram_bytes[19]`` to ``u_profile_unit/u_memory/u_slot_bank1/u_macro/A_BM[24]``
   * - shift setup, slow
     - +24.953
     - ``scan_in[4]`` to ``u_axi_frontend/w_data[23]$_SDFFE_PN0P_/SCD``
   * - shift setup, typ
     - +26.211
     - ``scan_in[4]`` to ``u_axi_frontend/w_data[23]$_SDFFE_PN0P_/SCD``
   * - shift setup, fast
     - +26.886
     - ``scan_in[4]`` to ``u_axi_frontend/w_data[23]$_SDFFE_PN0P_/SCD``
   * - shift hold, slow
     - +0.205
     - ``g_link[1].u_link/res_magnitude[11]`` to ``u_profile_unit/g_link[1].u_link/entry[147]$_DFF_PN0_/SCD``
   * - shift hold, typ
     - +0.122
     - ``g_link[1].u_link/res_magnitude[11]`` to ``u_profile_unit/g_link[1].u_link/entry[147]$_DFF_PN0_/SCD``
   * - shift hold, fast
     - +0.076
     - ``g_link[1].u_link/res_magnitude[11]`` to ``u_profile_unit/g_link[1].u_link/entry[147]$_DFF_PN0_/SCD``

Partition (its layout is run 018's):

.. Generated by flow/scripts/worst_paths.py from build/signoff/channel_group/report.json

.. list-table::
   :header-rows: 1

   * - Check
     - Slack, ns
     - Path
   * - setup, func, slow
     - +0.268
     - ``u_accumulator_even/s2_forward`` to ``u_accumulator_even/s1_forward_word[0]``
   * - hold, func, slow
     - +0.319
     - ``scan_in[2]`` to ``u_mixer/mix_q_odd[1]``
   * - output setup, func, slow
     - +0.880
     - ``u_link/res_channel[0]`` to ``res_channel[0]``
   * - output hold, func, slow
     - +0.444
     - ``u_control/stat_cfg_rdata[6]`` to ``stat_cfg_rdata[6]``
   * - setup, func, typ
     - +1.024
     - ``res_ready`` to ``u_link/ready_q``
   * - hold, func, typ
     - +0.165
     - ``scan_in[2]`` to ``u_mixer/mix_q_odd[1]``
   * - output setup, func, typ
     - +1.349
     - ``u_link/res_channel[0]`` to ``res_channel[0]``
   * - output hold, func, typ
     - +0.263
     - ``u_control/stat_cfg_rdata[6]`` to ``stat_cfg_rdata[6]``
   * - setup, func, fast
     - +1.401
     - ``res_ready`` to ``u_link/ready_q``
   * - hold, func, fast
     - +0.072
     - ``scan_in[2]`` to ``u_mixer/mix_q_odd[1]``
   * - output setup, func, fast
     - +1.612
     - ``u_link/res_channel[0]`` to ``res_channel[0]``
   * - output hold, func, fast
     - +0.164
     - ``u_control/stat_cfg_rdata[10]`` to ``stat_cfg_rdata[10]``
   * - setup, shift, slow
     - +24.375
     - ``rst_n`` to ``u_cordic_even/u_engine_gate/u_cell/GATE``
   * - hold, shift, slow
     - +0.319
     - ``u_control/cfg_data[9]`` to ``u_reference/increment[0]``
   * - output setup, shift, slow
     - +27.458
     - ``u_cordic_odd/work_word[1]`` to ``scan_out[0]``
   * - output hold, shift, slow
     - +0.444
     - ``u_control/stat_cfg_rdata[6]`` to ``stat_cfg_rdata[6]``
   * - setup, shift, typ
     - +26.099
     - ``rst_n`` to ``u_cordic_even/u_engine_gate/u_cell/GATE``
   * - hold, shift, typ
     - +0.165
     - ``scan_in[2]`` to ``u_mixer/mix_q_odd[1]``
   * - output setup, shift, typ
     - +27.993
     - ``u_cordic_odd/work_word[1]`` to ``scan_out[0]``
   * - output hold, shift, typ
     - +0.263
     - ``u_control/stat_cfg_rdata[6]`` to ``stat_cfg_rdata[6]``
   * - setup, shift, fast
     - +27.090
     - ``rst_n`` to ``u_cordic_even/u_engine_gate/u_cell/GATE``
   * - hold, shift, fast
     - +0.072
     - ``scan_in[2]`` to ``u_mixer/mix_q_odd[1]``
   * - output setup, shift, fast
     - +28.294
     - ``u_cordic_odd/work_word[1]`` to ``scan_out[0]``
   * - output hold, shift, fast
     - +0.164
     - ``u_control/stat_cfg_rdata[10]`` to ``stat_cfg_rdata[10]``

.. list-table::
   :header-rows: 1

   * - Check, shift mode
     - Slack, ns
     - Path
   * - scan enable setup, slow
     - +25.698
     - ``scan_en`` to ``u_intake/u_gain_gate/u_cell/SCE``
   * - scan enable setup, typ
     - +26.845
     - ``scan_en`` to ``u_intake/u_gain_gate/u_cell/SCE``
   * - scan enable setup, fast
     - +27.489
     - ``scan_en`` to ``u_intake/u_gain_gate/u_cell/SCE``
   * - scan enable hold, slow
     - +0.682
     - ``scan_en`` to ``u_reference/increment[11]$_DFFE_PN0P_/SCE``
   * - scan enable hold, typ
     - +0.402
     - ``scan_en`` to ``u_accumulator_odd/sram_wr_enable$_DFF_PN0_/SCE``
   * - scan enable hold, fast
     - +0.229
     - ``scan_en`` to ``u_accumulator_odd/sram_wr_enable$_DFF_PN0_/SCE``
   * - capture setup, slow
     - +24.375
     - ``rst_n`` to ``u_cordic_even/u_engine_gate/u_cell/GATE``
   * - capture setup, typ
     - +26.099
     - ``rst_n`` to ``u_cordic_even/u_engine_gate/u_cell/GATE``
   * - capture setup, fast
     - +27.090
     - ``rst_n`` to ``u_cordic_even/u_engine_gate/u_cell/GATE``
   * - capture hold, slow
     - +0.334
     - ``u_mixer/mix_pair[0]`` to ``u_acc_even/u_macro/A_ADDR[5]``
   * - capture hold, typ
     - +0.212
     - ``u_mixer/mix_pair[0]`` to ``u_acc_even/u_macro/A_ADDR[5]``
   * - capture hold, fast
     - +0.109
     - ``seq_afe_ctrl[0]`` to ``u_control/afe_ctrl_q[0]$_DFF_PN0_/D``
   * - shift setup, slow
     - +27.302
     - ``scan_in[3]`` to ``u_mixer/partial_low[56]$_DFF_PN0_/SCD``
   * - shift setup, typ
     - +27.890
     - ``scan_in[3]`` to ``u_mixer/partial_low[56]$_DFF_PN0_/SCD``
   * - shift setup, fast
     - +28.214
     - ``scan_in[3]`` to ``u_mixer/partial_low[56]$_DFF_PN0_/SCD``
   * - shift hold, slow
     - +0.319
     - ``u_control/cfg_data[9]`` to ``u_reference/increment[0]$_DFFE_PN0P_/SCD``
   * - shift hold, typ
     - +0.165
     - ``scan_in[2]`` to ``u_mixer/mix_q_odd[1]$_DFF_PN0_/SCD``
   * - shift hold, fast
     - +0.072
     - ``scan_in[2]`` to ``u_mixer/mix_q_odd[1]$_DFF_PN0_/SCD``

View correlation
----------------

``make view-correlation`` (own check), at every data pin of the four
partitions, the partition's views against flat timing on sign-off's
extraction (``build/checks/view_correlation/summary.md``)::

    | Corner | Check | Pin direction | Path ends | Pins | View minus flat, min / mean / max (ns) | Pins over the limit | Worst flat slack (ns) |
    |---|---|---|---|---|---|---|---|
    | slow_1p08V_125C | setup | input | port | 84 | -0.017 / -0.016 / -0.014 | 0 | +2.070 (u_group0/afe_channel[2]) |
    | slow_1p08V_125C | setup | input | register | 168 | -0.022 / -0.016 / -0.013 | 0 | +3.305 (u_group0/cfg_addr[5]) |
    | slow_1p08V_125C | setup | output | port | 32 | -0.017 / -0.015 / -0.014 | 0 | +2.049 (u_group2/afe_ctrl_slot) |
    | slow_1p08V_125C | setup | output | register | 240 | -0.021 / -0.015 / -0.011 | 0 | +4.464 (u_group3/res_magnitude[12]) |
    | slow_1p08V_125C | hold | input | port | 84 | -0.015 / -0.014 / -0.013 | 0 | +0.582 (u_group2/afe_channel[3]) |
    | slow_1p08V_125C | hold | input | register | 168 | -0.017 / -0.015 / -0.011 | 0 | +0.827 (u_group2/seq_afe_ctrl[0]) |
    | slow_1p08V_125C | hold | output | port | 32 | -0.043 / -0.032 / -0.025 | 0 | +0.795 (u_group0/afe_ctrl_gain[1]) |
    | slow_1p08V_125C | hold | output | register | 240 | -0.256 / -0.094 / -0.023 | 0 | +0.625 (u_group0/res_magnitude[5]) |
    | fast_1p32V_m40C | setup | input | port | 84 | -0.010 / -0.009 / -0.008 | 0 | +3.067 (u_group0/afe_channel[2]) |
    | fast_1p32V_m40C | setup | input | register | 168 | -0.011 / -0.009 / -0.008 | 0 | +5.562 (u_group0/cfg_addr[5]) |
    | fast_1p32V_m40C | setup | output | port | 32 | -0.010 / -0.009 / -0.008 | 0 | +3.092 (u_group2/afe_ctrl_slot) |
    | fast_1p32V_m40C | setup | output | register | 240 | -0.012 / -0.009 / -0.008 | 0 | +6.034 (u_group3/stat_overrun) |
    | fast_1p32V_m40C | hold | input | port | 84 | -0.009 / -0.009 / -0.008 | 0 | +0.167 (u_group2/afe_channel[3]) |
    | fast_1p32V_m40C | hold | input | register | 168 | -0.010 / -0.009 / -0.007 | 0 | +0.235 (u_group2/seq_afe_ctrl[0]) |
    | fast_1p32V_m40C | hold | output | port | 32 | -0.017 / -0.015 / -0.013 | 0 | +0.281 (u_group0/afe_ctrl_gain[1]) |
    | fast_1p32V_m40C | hold | output | register | 240 | -0.076 / -0.033 / -0.012 | 0 | +0.195 (u_group0/res_magnitude[5]) |
    
    Largest pessimism: the view reads 255.8 ps less slack than flat (slow_1p08V_125C hold, u_group0/res_phase[14]).
    PASS no pin reads more than 10 ps more slack on the view than flat

Top view against flat timing
----------------------------

``make topview-correlation`` (own check, after ``make
handoff-pen_processor`` inside ``make signoff``)
(``build/checks/topview_correlation/summary.md``)::

    | Corner | Check | Direction | Ports | View minus flat, min / mean / max (ns) | Over 10 ps optimistic | Most pessimistic | Most optimistic |
    |---|---|---|---|---|---|---|---|
    | slow_1p08V_125C | setup | input | 266 | -10.498 / -0.095 / +0.005 | 0 | axi_aresetn (-10.498) | scan_in[5] (+0.005) |
    | slow_1p08V_125C | setup | output | 243 | -0.068 / -0.036 / -0.026 | 0 | afe2_ctrl_run (-0.068) | s_axi_rvalid (-0.026) |
    | slow_1p08V_125C | hold | input | 263 | -0.049 / -0.029 / -0.024 | 0 | rpt_ready (-0.049) | scan_in[4] (-0.024) |
    | slow_1p08V_125C | hold | output | 243 | -1.477 / -0.156 / -0.001 | 0 | afe1_ctrl_slot (-1.477) | disp_pixel_out[59] (-0.001) |
    | fast_1p32V_m40C | setup | input | 266 | -8.564 / -0.072 / +0.004 | 0 | axi_aresetn (-8.564) | scan_in[5] (+0.004) |
    | fast_1p32V_m40C | setup | output | 243 | -0.043 / -0.022 / -0.014 | 0 | afe0_ctrl_slot (-0.043) | s_axi_rvalid (-0.014) |
    | fast_1p32V_m40C | hold | input | 263 | -0.027 / -0.018 / -0.014 | 0 | rpt_ready (-0.027) | scan_in[4] (-0.014) |
    | fast_1p32V_m40C | hold | output | 243 | -0.661 / -0.076 / +0.000 | 0 | afe3_ctrl_run (-0.661) | disp_pixel_out[20] (+0.000) |
    PASS no port reads more than 10 ps more slack in the view than flat

As in run 018, no port reads more than 10 ps more slack on the view (the
most optimistic are the scan inputs at setup, +5 ps), and the largest
pessimisms, ``axi_aresetn`` at setup and the AFE control outputs at slow
hold, were not examined.

Clock window
------------

``make clock-window`` (own check), the lag of ``axi_aclk`` behind ``clk`` at
the ports at which the first path fails on each side
(``build/checks/clock_window/window.tsv``, the limiting paths left out)::

    # lag of axi_aclk behind clk at the ports, required 0.000 to 0.600 ns, build/signoff/pen_processor/layout/final.v with build/signoff/channel_group/layout/final.v
    liberty  mode   corner           earliest_lag_ns  latest_lag_ns
    kit      func   slow_1p08V_125C  -0.175           1.187
    kit      func   fast_1p32V_m40C  -0.050           0.742
    kit      shift  slow_1p08V_125C  -0.175           1.924
    kit      shift  fast_1p32V_m40C  -0.050           0.728
    platform func   slow_1p08V_125C  -0.235           1.350
    platform func   fast_1p32V_m40C  -0.080           0.784
    platform shift  slow_1p08V_125C  -0.235           1.985
    platform shift  fast_1p32V_m40C  -0.080           0.764

Every run tolerates the required 0 to 0.6 ns. The narrowest is the kit's
Liberty at fast in shift mode, -0.050 to +0.728 ns (run 018: -0.045 to
+0.699 ns, kit, fast, functional mode).

Test signal trees
-----------------

``make check-test-trees`` (own check)::

    scan_en: 1501 loads; 1 other buffers, 215 planned
    test_mode: 2 loads; 
    PASS the test signal trees of build/channel_group/final.odb stay as planned
    scan_en: 3424 loads; 2 hold, 597 planned
    test_mode: 24 loads; 46 planned
    PASS the test signal trees of build/pen_processor/final.odb stay as planned

Routed layouts
--------------

.. image:: pictures/pen_processor_routed_019.png

.. image:: pictures/channel_group_routed_019.png

Drawn from each level's ``final.gds`` by ``flow/scripts/layout_picture.py``.

Own checks
----------

From the third pass of ``make signoff`` (``make -k -j3 own-checks``), 14:50
to 15:14.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make tones6`` (workload and timeout boundary at six tones)
     - BENCH PASS
   * - ``make fourstate``
     - FOURSTATE PASS
   * - ``make flat-timing``, kit and platform Liberty, both modes, slow and fast
     - 8 of 8 PASS; kit setup +0.121 ns, hold +0.050 ns; platform setup +0.258 ns, hold +0.075 ns
   * - ``make view-correlation``
     - PASS, no pin optimistic; largest pessimism 255.8 ps
   * - ``make topview-correlation`` with ``make handoff-pen_processor``
     - PASS, no port over 10 ps optimistic (most optimistic +5 ps)
   * - ``make clock-window``
     - PASS, every run tolerates 0 to 0.6 ns (narrowest -0.050 to +0.728 ns)
   * - ``make mutant-proofs``
     - 3 of 3 proved (#9, #20, #4)
   * - ``make port-trace``
     - PASS, every port equal in all 12 runs (mutant #24)
   * - ``make reset-steering`` (new)
     - PASS, 5 resets, 9,506 flops, 24 findings, all 24 exempt with reasons
   * - ``make antenna-strict``
     - 0 markers at both levels (each level's antenna stage put 1 diode)
   * - ``make scan-shift``, both levels
     - SCAN PASS
   * - ``make check-test-trees``
     - PASS at both levels
   * - floorplan, route and clock checks, both levels
     - PASS
   * - approved cell list
     - PASS

``make signoff`` ended with exit 0.

Release
-------

``make release`` ran as one target in the same clone, 15:14 to 15:31, and
ended with ``make release: exit 0``. Its release sign-off runs, side by
side::

    SIGNOFF PASS channel_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS pen_processor: 30 passed; not applicable: lock, frozen, rebuilt, faults

Then ``make handoff`` wrote and checked both hand-off sets (the LEFs against
the routed databases, the SDCs standing alone, the display pin order), and
``make handoff-timing`` timed each level from its hand-off set alone with
the kit's Liberty::

    channel_group func slow: worst setup slack 0.121 ns, worst hold slack 0.281 ns
    channel_group func typ: worst setup slack 0.993 ns, worst hold slack 0.141 ns
    channel_group func fast: worst setup slack 1.377 ns, worst hold slack 0.054 ns
    pen_processor func slow: worst setup slack 0.240 ns, worst hold slack 0.160 ns
    pen_processor func typ: worst setup slack 1.447 ns, worst hold slack 0.088 ns
    pen_processor func fast: worst setup slack 2.141 ns, worst hold slack 0.050 ns

Shift mode passes at every corner with the same hold slacks. The clone is
dirty in the manifests, because ``--record`` rewrote ``runs/signoff.csv`` in
it; that file is committed as it was written. ``make run-figures RUN=019
RELEASE=1.4`` and ``make notes-clocks NOTES_RUN="run 019"`` were run in the
clone afterwards.

Not run or not checked
----------------------

* ``make -k test-checks`` ran in the second clone, on the same layouts, from
  14:50 to 15:23: 25 of its 26 targets passed, each negative test failing on
  its bad input as it should, ``test-reset-steering`` among them.
  ``test-notes-clocks`` could not run there, since that clone's top
  sign-off had failed on the crossing entry and its top hand-off Liberty was
  not written; it passed in this run's clone after ``make release``.
* ``make long-packets``, ``make congestion``, ``make correlation`` and
  ``make cell-breakdown`` were not run on these layouts.
* CI (``.ci/run``) ran on clean clones with an empty ``HOME``: 7 of 7
  steps at ``9d82ad7`` in 264 s, beside this run, and at ``c4f31d9``, with
  this record, in 202 s.
* The rise of the top's workload power (79.86 to 81.27 mW) and the top's
  clock pin slew at typical (62.5 ps in run 018, 80.4 ps here) were not
  looked at.
* The bench's display model was not checked against the interface
  document's line rule for a word that carries both an event and the fall
  of de that starts a window; the README lists this with the other
  weaknesses of the bench.
