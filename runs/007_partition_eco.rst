Partition ECO and its first passing sign-off
============================================

The routed partition of run 004 missed setup by 0.043 ns on one endpoint, the
accumulator's forward add. We added a scripted ECO stage on the routed database
(``13_eco``, ``flow/scripts/eco.tcl``) and judged the result with a whole
``signoff run signoff/channel_group.toml --record`` at commit ``8bedab6``, with
the partition's RTL of commit ``b8b337d``.

Cause
-----

The flow's repairs timed nominal wire estimates, and sign-off times the
extracted wires with their capacitance scaled for the corner (x1.12 at the
slow corner, x0.88 at the fast one). The ECO extracts the routed wires with the
kit's rules and reads them scaled the same way::

    [INFO FLW-0121] before the ECO, extracted wires
    worst slack max -0.16
    worst slack min -0.01

The flow times with the kit's Liberty (``libs.ref``, revision 0.1.4), and
sign-off reads the platform's copy (revision 0.1.3). On the same database and
sign-off's own SPEF, OpenSTA with the kit's views read -0.156 ns where
sign-off read -0.043 ns, so the flow's setup figures on this design are about
0.11 ns pessimistic against sign-off's. We keep the kit's newer views in the
flow and leave that margin in hand. Hold is not covered by that argument, and
sign-off's own hold figures are the ones recorded.

Fix
---

The ECO repairs setup with a 0.05 ns margin and hold with 0.02 ns on the
extracted wires (2 cells sized up, 4 hold buffers), legalizes only the changed
cells, routes the changed nets globally, and then routes every signal net in
detail again from the global routes. The detailed router could not take up the
stored wires in a new session: it read one of them as a diagonal segment
(``DRT-1010`` on ``res_magnitude[6]``, a net that the ECO had not touched), and
with those nets cleared it routed everything again over the old wires (127,114
violations in its first pass). The full detailed route takes 12 minutes on
6 threads and ends with 0 violations.

The first ECO run saved the database after its closing extraction, and
``extract_parasitics`` drops the router's patch wires. Sign-off then failed
routing and DRC on minimum area (12,329 on Metal2, 1,072 on Metal3, 336 on
Metal4) and on 3 Metal2 spacings (M2.b). The stage now writes the database
before that extraction, and the second run is clean.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 004 database
     - After the ECO
   * - setup, func, slow
     - -0.043 ns
     - +0.166 ns
   * - hold, func, fast
     - +0.012 ns
     - +0.054 ns
   * - cell area
     - 242,600 um2
     - 242,669 um2
   * - power
     - 12.81 mW
     - 12.81 mW
   * - sign-off
     - FAIL (setup)
     - SIGNOFF PASS, 28 checks, figures recorded

After the accumulator's RTL check was changed to wait for the unit's first
reset (commit ``96bc216``, see the top's link path record), the partition's
netlist stayed the same and its whole run passed again on that RTL, with the
same timing and 12.75 mW from that run's activity.

Worst paths
-----------

From the passing run's report, by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, func, slow
     - 0.166
     - ``u_accumulator_even/s2_forward`` to ``s1_forward_word[29]``
   * - setup, func, typ / fast
     - 1.064 / 1.426
     - port ``res_ready`` to ``u_link/ready_q``
   * - setup, shift, all corners
     - 24.6 or more
     - port ``rst_n`` to the CORDIC clock gate
   * - hold, both modes, fast
     - 0.054
     - ``u_accumulator_even/s2_forward_word[12]`` to ``u_acc_even`` ``B_DIN[12]``
   * - hold, both modes, slow
     - 0.097
     - the same path
   * - hold, both modes, typ
     - 0.117
     - ``u_reference/phase[2]`` to ``increment[19]`` (scan input)

Congestion
----------

The global router's own report for this database (stage ``11_global_route``)
shows no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           80901         32483           40.15%             0 /  0 /  0
    Metal3           95433         45197           47.36%             0 /  0 /  0
    Metal4           98853          8639            8.74%             0 /  0 /  0
    Metal5          119861         14193           11.84%             0 /  0 /  0

The map below (``make congestion``) counts, for every gcell, the nets whose
global-route guides span it on each layer, over that layer's tracks less the
router's adjustment, and shows the worst layer. It counts a net in every gcell
that its guide box touches and ignores blockages, so it reads high against the
router (1,351 of 12,376 gcells over 1.0, where the router has no overflow) and
is useful only to show where demand gathers: in the band between the two SRAMs
and in the logic south of ``u_acc_even``.

.. image:: pictures/channel_group_congestion.png
   :width: 45%

.. image:: pictures/channel_group_routed.png
   :width: 45%
