Release 1.1 from a clean checkout
=================================

Release 1.0 was cut from databases that the stamped flow had built over
several sessions. This run rebuilds the same design from nothing: a clone of
commit ``7b6b670`` into a new folder with ``build/`` empty, then
``make -j4 signoff`` and ``make release`` (both levels' ``signoff run
--release`` side by side, then ``make handoff``). The design, the flow and
the constraints are those of release 1.0; the commits between the two changed
documents, checks and the Makefile only, so this is release 1.1 with the same
layouts.

``make signoff`` started at 22:36 and ran in three passes:

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - partition flow, synthesis to GDS
     - 22:36
     - 23:18
   * - top flow, synthesis to GDS, beside the partition's sign-off
     - 23:18
     - 00:13
   * - partition sign-off
     - 23:18
     - 00:17
   * - top sign-off
     - 00:17
     - 01:25
   * - own checks
     - 01:25
     - 01:48

The flow is deterministic at its pinned thread counts: the rebuilt partition's
abstract views are byte-identical to the ones that the working build made
from run 009's database, and both levels' sign-off figures equal run 009's to
the last digit (the ``record`` check passed at both levels against
``runs/signoff.csv`` of run 009)::

    SIGNOFF PASS channel_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    OPEN  mutants      1 of 2 items passed, 2167 s
    SIGNOFF OPEN pen_processor (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clone outside the project's tree, where there
are no locked files to compare; the working tree's lock check passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``channel_group``
     - ``pen_processor``
   * - setup, worst mode and corner
     - +0.202 ns
     - +0.409 ns
   * - hold, worst mode and corner
     - +0.061 ns
     - +0.044 ns
   * - DRC, LVS, antennas (sign-off)
     - clean, clean, clean
     - clean, clean, clean
   * - IR drop, static
     - 0.089%
     - 0.131%
   * - power, workload, typical
     - 12.77 mW
     - 79.76 mW with the partitions
   * - clock-pin slew, typical
     - 132.3 ps
     - 107.3 ps
   * - cells synthesized / placed
     - 14,310 / 16,891
     - 12,123 / 20,992
   * - die area (goal)
     - 649,196 um2 (656,000)
     - 5,265,186 um2 (5,320,000)
   * - mutants, all / control
     - 27 of 30 / 15 of 20
     - 25 of 30 / 18 of 20
   * - coverage, lines / branches
     - 100% / 98.3%
     - 99.7% / 97.5%

Worst paths by mode and corner, in ns:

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
     - ``u_accumulator_even/s2_forward_word[16]`` to ``u_acc_even/u_macro/B_DIN[18]``
   * - setup, func, typ
     - +1.062
     - ``res_ready`` to ``u_link/ready_q``
   * - hold, func, typ
     - +0.155
     - ``u_mixer/mix_channel[4]`` to ``u_acc_even/u_macro/A_ADDR[4]``
   * - setup, func, fast
     - +1.427
     - ``res_ready`` to ``u_link/ready_q``
   * - hold, func, fast
     - +0.093
     - ``u_accumulator_even/read_word[12]`` to ``u_acc_even/u_macro/B_DIN[12]``
   * - setup, shift, slow
     - +24.548
     - ``rst_n`` to ``u_cordic_even/u_engine_gate/u_cell/GATE``
   * - hold, shift, slow
     - +0.185
     - ``u_accumulator_even/s2_forward_word[16]`` to ``u_acc_even/u_macro/B_DIN[18]``
   * - setup, shift, typ
     - +26.208
     - ``rst_n`` to ``u_cordic_even/u_engine_gate/u_cell/GATE``
   * - hold, shift, typ
     - +0.156
     - ``u_mixer/mix_channel[4]`` to ``u_acc_even/u_macro/A_ADDR[4]``
   * - setup, shift, fast
     - +27.156
     - ``rst_n`` to ``u_cordic_even/u_engine_gate/u_cell/GATE``
   * - hold, shift, fast
     - +0.093
     - ``u_accumulator_even/read_word[12]`` to ``u_acc_even/u_macro/B_DIN[12]``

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


Own checks
----------

The third pass of ``make signoff`` ran the own checks of ``7b6b670`` on the
clean build, and every one passed: the two mutant proofs, the bench at six
tones, the four-state simulation, a pattern through every scan chain of both
levels, flat timing on both Liberty revisions in both modes at slow and fast
(kit setup +0.094 / hold +0.016 ns, platform +0.202 / +0.044 ns), the top's
clock report, the floorplan and routed-layer checks, and the approved-cell
check (36,240 and 20,999 instances)::

    PASS build/checks/scan_pen_processor/run.log: SCAN PASS
    PASS pen_processor: 0 misses
    PASS every instance is on the approved list

Two checks that came after ``7b6b670`` were run on this build's results
from ``main``. ``make antenna-strict`` found no marker on either GDS. Flat
timing's new clock measurement failed at the slow corner in both modes and on
both revisions, and passed at fast::

    core registers: 3009, clock at 3.266 to 3.814 ns, mean 3.511 ns
    u_group0 port registers: 131, clock at 2.785 to 3.113 ns, mean 2.989 ns, -0.522 ns from the core's mean
    u_group2 port registers: 131, clock at 2.960 to 3.288 ns, mean 3.163 ns, -0.348 ns from the core's mean
    FAIL the port registers of u_group0, u_group1, u_group2, u_group3 are clocked more than 0.30 ns off the core's mean

The top's clock report, on placement estimates and the partition view's
latest register, had put the same partitions -0.024 to -0.012 ns off. Run 011
has the cause and the fix.


Release runs and hand-off
-------------------------

``make release`` ran from 01:26 to 02:24. The two release sign-offs ran side by
side, and the top's failed on the mutant bar alone, since a release allows no
open item::

    SIGNOFF PASS channel_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 2325 s
    SIGNOFF FAIL pen_processor (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

``make handoff`` then wrote both levels' sets under ``build/handoff/``, 13
files a level with a manifest, and each of its checks passed::

    PASS build/handoff/channel_group/channel_group.lef matches build/channel_group/final.odb: SIZE 863.040 BY 752.220, 145 pins with 167 shapes, names, directions and layers equal, supply pins on TopMetal1,TopMetal2, obstructions on Metal1,Metal2,Metal3,Metal4,Metal5
    PASS build/handoff/pen_processor/pen_processor.lef matches build/pen_processor/final.odb: SIZE 3627.360 BY 1451.520, 518 pins with 564 shapes, names, directions and layers equal, supply pins on TopMetal1,TopMetal2, obstructions on Metal1,Metal2,Metal3,Metal4,Metal5
    PASS build/handoff/pen_processor/pen_processor_func.sdc stands alone: clocks axi_aclk, clk, disp_clk, 3 create_clock, ...
    PASS display pin order in build/handoff/pen_processor/pins.csv: disp_pixel_in[0..99], disp_vsync, disp_hsync, disp_de south to north on the west edge, disp_pixel_out[i] at the height of disp_pixel_in[i] on the east edge
    wrote build/handoff/channel_group/manifest.tsv: 13 files, commit 7b6b670edceb, build/signoff/channel_group/report.json PASS, signoff 1.6d, 2026-12-26 00:09 UTC, sha256 7fb58843b12e3d5e
    wrote build/handoff/pen_processor/manifest.tsv: 13 files, commit 7b6b670edceb, build/signoff/pen_processor/report.json OPEN, signoff 1.6d, 2026-12-26 01:16 UTC, sha256 e0df9b467c02bd35

The pin table that the hand-off wrote equals the committed
``doc/pen_processor_pins.csv`` line for line, header included, and the header
carries the checksum of the top's routed database (``3e6983712f1f3c6a``): the
clean build's top database is byte-identical to the one that the table was
generated from. ``make release`` returned an error, as it must while the top's
release run fails. The hand-off views are not committed.


What failed or went unchecked
-----------------------------

- The top's mutant bar: 25 of 30 against 26, the ``tool:`` row of
  ``signoff/pending``. The new tool version gave the same draw and the same
  undecided proofs, so the row was tried again and stands.
- The partitions' port registers are clocked 0.35 to 0.52 ns ahead of the
  top's core registers at slow, over the 0.3 ns bound (flat, above). Timing
  passes with it, and run 011 fixes it in the flow after this release.
- Not run: sign-off on the hand-off views themselves, and a timing run that
  reads the hand-off SDC back with the hand-off netlist and SPEF.
