ECO on stored wires
===================

Both levels' ECO stages repaired on extracted wires and then took the wires
off every signal net and routed the whole level again in detail, because a
detailed route in a new session had stopped on stored wires (DRT-1010, run
009). A whole reroute moves every net, so the timing that the repair saw is
not the timing that comes out, and a second round starts from new wires.
These trials ran on the top's run 011 databases and on the partition of
commit ``3641959``, in the working build, with the flow's settings and four
threads. None of their databases was signed off; they decided the change to
the ECO stages of commit ``7d68714``.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Database
     - Steps
     - Result
   * - 1. Metal-only change
     - top, run 011, ``12_eco.odb``
     - ``global_route -start_incremental``; a diode at each of the four gates
       that ``make antenna-strict`` flagged; only the diodes legalized;
       ``odb::dbWire_destroy`` on their four nets; ``global_route
       -end_incremental``; ``detailed_route``
     - 0 violations after four passes (746, 636, 636, 1, 0); 136 of 20,905
       nets with changed wires; 8 min (pin access 2 min 52 s, routing
       4 min 43 s); ``check_antennas`` clean
   * - 2. Top ECO, incremental global route
     - top, run 011, ``11_detail_route.odb``
     - the ECO stage with ``global_route -start_incremental`` ahead of its
       repairs
     - stopped in the repair: ``[ERROR GRT-0703] No segment was found in the
       routing that connects to the pin position.``, right after
       ``FLW-0132 29 buffers in chains of three or more rebuffer cells
       removed``
   * - 3. Top ECO, stored wires kept
     - top, run 011, ``11_detail_route.odb``
     - the ECO stage as it was (extraction in the session), with wires taken
       off only the 156 nets that the repair changed, and a whole global
       route
     - stopped in the detailed router on 41 nets that the repair had not
       touched, 40 of them on Metal2 at the SRAM pin row (y = 1325.31), the
       die's north pins (y = 1451.1) and the partition pins (y = 37.8)::

           [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(17.565, 1325.31) end=(17.76, 1324.68), layer Metal2 on net net168
           [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2242.56, 1451.1) end=(2243.04, 1450.68), layer Metal2 on net rpt_data[1]
           [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3154.56, 37.8) end=(3155.04, 36), layer Metal2 on net net653

   * - 4. Top ECO, extraction apart
     - top, run 011, ``11_detail_route.odb``
     - as trial 3, with the extraction in a child OpenROAD session that
       writes the SPEF (identical to the in-session one but for its date
       line)
     - 0 violations after four passes (840, 679, 684, 0); 227 of 20,824 nets
       with changed wires (the 156 and 71 neighbours), against 12,889 in run
       011's ECO; 9 min 5 s on four threads, against 13 min 44 s on eight
   * - 5. Partition ECO, extraction apart
     - partition, ``3641959``, ``12_detail_route.odb``
     - the partition's ECO stage with the extraction apart and its
       incremental global route, wires kept on untouched nets
     - 75 instances changed and 150 nets rerouted, as in the clean run's
       whole reroute; 0 violations after four passes (477, 309, 299, 0); no
       antenna diode needed after it (14 after the whole reroute)
   * - 6. A second top round
     - top, the database of trial 4
     - the ECO stage of ``7d68714`` again
     - 35 instances changed (one clock-sink buffer, two hold buffers, the
       rest resized or moved) and 70 nets rerouted; 0 violations after four
       passes (355, 306, 304, 0); no antenna diode; 8 min 18 s

Trial 1 shows that the router takes up stored wires in a new session. Trial
3 failed where trial 1 did not, and the one difference is that trial 3's
session had run ``extract_parasitics`` on the database before routing. The
nets it names end in the short pin-access jogs that the router draws at
pins off its grid; after extraction the router reads those jogs as diagonal
segments. Trial 4 moved the extraction into a session of its own and the
error went.

Timing, on the flow's extraction and the kit's views (setup / hold, ns):

.. list-table::
   :header-rows: 1

   * - Database
     - Before the ECO
     - After the ECO, whole reroute
     - After the ECO, stored wires kept
   * - top, run 011
     - +0.37 / +0.01
     - +0.30 / +0.03 (run 011)
     - +0.37 / +0.01 (trial 4), then +0.37 / +0.04 (trial 6)
   * - partition, ``3641959``
     - -0.19 / -0.03
     - +0.04 / +0.07 (clean run 012)
     - +0.02 / +0.07 (trial 5)

With the wires kept, the top's figures after one round equal those before.
Its hold repair reported all endpoints at the 0.05 ns margin (11 buffers),
but the extraction after it still read +0.006 ns on a scan hop from
``g_link[1].u_link/res_magnitude[7]`` to the ``SCD`` pin of
``u_profile_unit/g_link[1].u_link/entry[23]`` at the fast corner, with the
scan enable free; why the repair did not see it was not found. The whole
reroute's +0.03 ns came from new wires, not from the repair. A second round
on stored wires repaired it to +0.04 ns with about half the changes of the
first, so the top's flow now runs two rounds (``13_eco2``, commit
``1e96d93``). The partition's single round repairs setup from -0.19 ns and
keeps its hold.

Change
------

Commit ``7d68714``: ``flow/scripts/extract.tcl`` extracts a routed database
and writes its SPEF; both ECO stages run it in a child session
(``extract_routed_apart`` in ``flow/scripts/eco.tcl``) and read the SPEF with
the corner scaling as before. ``unroute_all`` is gone, so the nets whose pins
or cells changed lose their wires and every other net keeps its own. The
partition keeps its incremental global route; the top still routes globally
in full, since the incremental router stops in its repair (trial 2), and only
the nets without wires are routed again in detail. The extraction after the
ECO stays in the session, after the database is written.

What was not run
----------------

The trial databases were not signed off, streamed or checked with
``make antenna-strict``. Trial 2 was not tried with the buffer chains removed
outside the incremental session. The clean run of the changed flow, with the second round, is run 014.
