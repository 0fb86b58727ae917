Top link path: ECO, receiver placement and a registered pop
===========================================================

The rebuilt top of run 006 missed setup by 0.274 ns on 18 endpoints, all on
one loop: a link receiver's count, the profile writer's round robin and take
decision, then the noise floor SRAM's enable and the pops to all four
receivers. Four changes were tried on it, in this order.

Scaled extraction and an ECO
----------------------------

The flow had timed that loop at -0.01 ns on its global-route estimates. The
new ECO stage (``12_eco``) extracts the routed wires and scales their
capacitance by corner as sign-off does, and then reads the loop at -0.42 ns
with the kit's Liberty (sign-off reads the platform's older copy, which is
about 0.14 ns faster here). Its worst nets were long wires on weak gates::

    1  0.080  1.216  1.016  6.221 ^ u_profile_unit/u_writer/_913_/Y (sg13g2_o21ai_1)
    1  0.134  0.435  0.422  8.744 ^ u_profile_unit/u_memory/_1184_/Y (sg13g2_nand2_2)

With the receiver's ``head_valid`` moved into a flop of its own (commit
``6dd1baa``) and the flow's estimates scaled by corner (commit ``e40fcb6``),
the rebuilt top came out of detailed routing at -0.61 ns on the same loop, now
ending at the other receivers' counts. The ECO's repair took it to -0.53 ns,
and removing repair's chains of 1x rebuffer cells first made it -0.77 ns. The
incremental global router also stopped inside the ECO's repair (``GRT-0703``),
so the ECO now routes globally in full after repair.

Receivers beside the writer
---------------------------

The four receivers had followed their partitions, from x = 1,119 um to
3,229 um, with the writer at 1,853 um. A placement fence for them made the
global placer diverge (``GPL-0305``), because it counted the three SRAMs as
fixed area inside the fence. Moving each receiver whole to a slot beside the
writer after global placement spread the writer's cells in legalization
(average displacement 9.4 um, HPWL +8%), the clock tree stage ended at
-2.09 ns with 1,022 hold buffers, and global route became congested. We
stopped that run.

Registered pop
--------------

The loop then left the RTL (commit ``b41dc4a``). The writer's pop leaves from
a flop, a receiver advances its queue the cycle after the take, and the link
just taken sits out that cycle of the round robin. The top's bench, coverage
and mutants pass on it. The same flow, receivers placed freely, then gave
these figures on the flow's own timing (kit Liberty, scaled wires):

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup
     - Worst hold
   * - clock tree, after repair and legalization
     - -0.01 ns
     - +0.04 ns
   * - global route, after repair and diodes
     - -0.02 ns
     - +0.05 ns
   * - detailed route, extracted (ECO's first report)
     - -0.30 ns
     - -0.05 ns
   * - ECO repair on the extraction
     - +0.063 ns
     - +0.020 ns
   * - after the ECO's routing, extracted
     - -0.15 ns
     - +0.01 ns

The ECO gave four clock sinks that hung 477 to 721 um from their drivers a
buffer of their own, sized 7 cells up, added 64 hold buffers and routed the
whole top again with 0 violations.

Sign-off
--------

The first whole run on this database failed gate-level simulation on every
final-netlist run at 18 ns, on the partition model's own check::

    %Error: iq_accumulator.sv:73: Assertion failed in pen_tb.dut.u_u_group1.u_accumulator_odd:
      iq_accumulator: drain read while the accumulation is still running

The top takes the core reset as data and releases the partitions' reset some
cycles after power-up, and until then the partition model runs from its
arbitrary start state. The check now waits for the unit's first reset (commit
``96bc216``), which leaves the partition's netlist unchanged. The partition's
whole run passed again on that RTL, and the top's whole run
(``signoff run signoff/pen_processor.toml --record``) gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 006 top
     - This top
   * - sign-off
     - FAIL (setup, output hold, clock slew)
     - SIGNOFF PASS, 30 checks, figures recorded
   * - setup, func, slow
     - -0.274 ns, 18 endpoints
     - +0.011 ns
   * - hold, worst of all modes and corners
     - -0.017 ns at ``scan_out[4]``
     - +0.033 ns
   * - clock-pin slew, typical
     - 150.35 ps
     - 79.2 ps
   * - IR drop
     - pass
     - 0.14%
   * - power, workload, typical
     -
     - 80.17 mW with the partitions
   * - DRC
     - not run
     - clean, 2,431 s
   * - cell area (top's own cells)
     -
     - 406,206 um2, 19,780 placed cells

Worst paths from that run, by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, func, slow
     - 0.011
     - ``u_profile_unit/u_writer/last[0]`` to ``u_memory/sram_address[2]``
   * - setup, func, typ / fast
     - 1.565 / 2.233
     - port ``rpt_ready`` to ``u_report/rpt_data[3]``
   * - setup, shift, all corners
     - 23.3 or more
     - port ``s_axi_wvalid`` to ``u_axi_frontend/w_strobe[0]``
   * - hold, both modes, fast
     - 0.038
     - ``g_link[2].u_link/res_tone[0]`` to ``u_profile_unit/g_link[2].u_link/entry[152]``
   * - hold, both modes, typ
     - 0.047
     - ``u_axi_frontend/req_wdata[26]`` to ``u_register_file/mem_wdata[26]``
   * - hold, both modes, slow
     - 0.062
     - ``u_axi_frontend/req_write`` to ``u_register_file/cfg_write``

Flat timing
-----------

``make flat-timing`` times the top's and the partitions' routed netlists as one
design with sign-off's extracted parasitics, and with the kit's Liberty
(revision 0.1.4), as the flow uses. It fails::

    flat timing, func mode, slow_1p08V_125C
    worst setup slack -0.148 ns, worst hold slack 0.012 ns
    flat timing, func mode, fast_1p32V_m40C
    worst setup slack 2.197 ns, worst hold slack -0.015 ns

The setup miss is the top's own worst path above, and the hold miss lies
inside the partitions (``u_accumulator_even/s2_forward_word[12]`` to the
SRAM's ``B_DIN[12]``). The same run with the platform's Liberty, the copy that
sign-off reads, gave +0.011 ns setup and +0.019 ns hold. The hierarchy
therefore costs about 35 ps of hold inside a partition against the
partition's own run (+0.054 ns), and the rest of the gap is the Liberty
revision. That comparison is a diagnosis, and the check itself stays on the
kit's views.

Congestion
----------

The global router ended without overflow on the top (it stops with
``GRT-0116`` otherwise). The guide-demand map below reads high for the
reasons given in the partition's record, and shows the demand gathered in the
middle of the band, between the link receivers and the writer and search
logic.

.. image:: pictures/pen_processor_congestion.png
   :width: 90%

.. image:: pictures/pen_processor_routed.png
   :width: 90%
