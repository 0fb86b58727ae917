# Glandon-PEN

Glandon-PEN is the active pen processor of a touch-display controller. It takes
samples from four analog front ends of 32 electrodes each, demodulates four pen
tones on every electrode, finds the tip and ring positions to 1/64 of the
electrode pitch and the tilt, decodes the pen's data packets with CRC-16, and
sends 64-bit reports. Software reaches it over AXI4-Lite, and the display's
100-bit pixel bus passes through it. It is built on IHP SG13G2 with the
foundry's approved cell subset at 137.5 MHz, as four hardened `channel_group`
partitions under the `pen_processor` top, with 11 SRAMs.

<img src="runs/pictures/pen_processor_routed.png" width="700" alt="pen_processor after routing">

The routed top: the four partitions along the south edge, the three SRAMs along
the north edge, the top's logic in the band between.

**Status: not signed off.** Both levels give SIGNOFF PASS in whole sign-off
runs, the partition with 28 checks and the top with 30, DRC, LVS, gate-level
simulation, coverage and mutants included, and both runs are recorded in
`runs/signoff.csv`. The block is not signed off, because our own flat timing
across the hierarchy fails. It times both levels with the kit's Liberty
(revision 0.1.4) and misses setup by 0.148 ns at the slow corner in the top
and hold by 0.015 ns at the fast corner inside the partitions. Sign-off reads
the platform's older copy of the same views (revision 0.1.3), and with that
copy the flat run gives +0.011 ns and +0.019 ns. The other own checks pass.
Every open item is in `signoff/pending`. The figures below come from the runs
named in each row, on the RTL of commit `96bc216`, with the partition's
database built by the flow of commit `8bedab6` and the top's by `8340e51`.

RTL freeze: commit `96bc216`. From here an RTL change needs a reason from a
report, a review or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner, sign-off | 7.27 ns, slack >= 0 | partition +0.166 ns, top +0.011 ns | [partition ECO](runs/007_partition_eco.rst), [top link path](runs/008_top_link_path.rst) |
| hold, worst mode and corner, sign-off | >= 0 | partition +0.048 ns, top +0.033 ns | same |
| flat timing, kit Liberty 0.1.4 (own check) | >= 0 | setup -0.148 ns, hold -0.015 ns | [top link path](runs/008_top_link_path.rst) |
| clock-pin slew, typical corner | at most 150 ps | partition 131.7 ps, top 79.2 ps | sign-off `clocks` |
| frame time | 64 cycles | 64 cycles (bench `workload`) | sign-off bench |
| partition cells | about 15,000 | 14,310 synthesized, 16,870 placed | sign-off `size` |
| top cells of its own | about 14,000 | 12,046 synthesized, 19,780 placed | sign-off `size` |
| partition utilization | 52% | 51.7% after placement (cells over the core less the SRAMs), 57.5% routed | floorplan check |
| channels between partitions | at most 40 um | 39.84 um | floorplan check |
| outline | about 2.5:1 | 3,627 x 1,452 um (2.50:1), 5.27 mm2 | floorplan check |
| static IR drop | 1.5% a level | partition 0.089%, top 0.14% | sign-off `ir` |
| power, workload, typical | | partition 12.75 mW, top 80.17 mW with its partitions | sign-off `power` |
| DRC, LVS, antennas | clean | partition clean, top clean (DRC 40 minutes) | sign-off |
| approved cell list | no instance off the list | both levels pass | `make ci-flow`, sign-off `structure` |

## Using it

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench, mutant and coverage checks, the partition flow
through global placement with its constraint and supply checks,
`signoff run --early` on both levels, and the floorplan and scan target check.
It took about 4 minutes here.

`make signoff` rebuilds both levels to GDS, ECOs included, and runs the whole
sign-off of each, then our own checks: `make tones6` (the bench at six tones),
`make fourstate` (no control output unknown after reset, in Icarus),
`make scan-shift` (a pattern through every chain of each level),
`make flat-timing` (both levels flat in OpenSTA), and the floorplan check.
`make test-checks` shows each of our checks failing on a bad input, and
`make congestion` draws each level's routing demand map.

`make route-channel_group gds-channel_group` and
`make route-pen_processor gds-pen_processor` build each level under `build/`.
Make `build` a link to a folder outside the checkout first if it should survive
a fresh clone. Each stage reruns only when the content of its inputs changes.

Tools needed, all installed on the build machine: `signoff` (the project's
sign-off command, which judges every result; only its SIGNOFF PASS signs the
block off), yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT` with
OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

## Contents

| Folder | What |
|---|---|
| `doc/` | [specification](doc/specification.rst) (the plan), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst) |
| `rtl/` | SystemVerilog: `common` wrappers and package, `channel_group`, `pen_processor` |
| `model/` | bit-exact reference model package |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, pins, grid, scan, placement, clock tree, routing, ECO and check scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | [run table](runs/index.rst) and records |
| `tests/cases/` | inputs that the project writes for its own tests |

## Open items

- Flat timing with the kit's Liberty fails (figures above). The flow times
  with the kit's views and sign-off with the platform's older copy, which is
  about 0.14 ns faster on the top's worst path. Closing it needs another ECO
  round on each level with the kit's views as the target.
- The top's worst setup path at sign-off, the profile writer's round robin to
  the noise floor SRAM's address, has 11 ps to spare.
- At power-up the partitions run from arbitrary state for a few cycles before
  the top's delayed reset reaches them, because the top takes the core reset
  as data. Nothing is kept from that time, but the accumulator's RTL check
  had to wait for the first reset to stop firing on it in gate-level runs.
- Surviving mutants that no short test reaches: four proved equivalent, one
  needs 2,048 packets (a counter's bit 11), and one (the AXI request clear
  without its synchronizer) changes only a write that the specification lets
  go either way at an AXI reset.
- The routed top's floorplan is the 2.5:1 outline set by the four partitions,
  so the band under the SRAMs is about four fifths empty. The partitions'
  registers are clocked 0.08 to 0.96 ns after the top's core registers at the
  slow corner (`make clock-pen_processor`), because the earliest tap on the
  top's tree is that far from their clock pins. Timing passes with it, but the
  result links lose that much of their cycle.
- The congestion map counts guide demand per gcell and reads high against the
  global router, which reports no overflow on either level.
- The two levels' setup scripts share about 40 lines that belong in one file,
  and the top's ECO repeats the steps of the shared ECO round with a full
  global route in place of the incremental one. Folding them together changes
  the partition's ECO stage, and with it every later stage of both levels.
