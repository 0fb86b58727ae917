# Glandon-PEN

Glandon-PEN is the active pen processor of a touch-display controller. It takes
samples from four analog front ends of 32 electrodes each, demodulates four pen
tones on every electrode, finds the tip and ring positions to 1/64 of the
electrode pitch and the tilt, decodes the pen's data packets with CRC-16, and
sends 64-bit reports. Software reaches it over AXI4-Lite, and the display's
100-bit pixel bus passes through it. It is built on IHP SG13G2 with the
foundry's approved cell subset at 137.5 MHz, as four hardened `channel_group`
partitions under the `pen_processor` top, with 11 SRAMs.

<img src="runs/pictures/pen_processor_placed.png" width="600" alt="pen_processor after detailed placement">

The top after detailed placement: the four partitions along the south edge,
the three SRAMs along the north edge, the top's logic in the band between.

**Status: not signed off.** Both levels are built at full size through routing
and GDS by `make`. The partition's whole sign-off run fails only on one setup
endpoint (-0.043 ns) and the missing record, and passes DRC, LVS, IR, gate-level
simulation, coverage and mutants. The top, rebuilt on that partition, passes
LVS, routing, antennas, IR and power, and fails setup (-0.274 ns on 18 link
paths), output hold at `scan_out[4]` (-0.017 ns) and clock-pin slew on one pin;
its DRC and function checks were not run on that database. Every open item is
in `signoff/pending`. Figures come from the runs named in each row: the
partition at commit `68817e4`, the top at `d1ced86`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner, routed, sign-off extraction | 7.27 ns, slack >= 0 | partition -0.043 ns (1 endpoint), top -0.274 ns (18 endpoints) | [partition route](runs/004_partition_route.rst), [top rebuilt](runs/006_top_on_new_partition.rst) |
| hold, fast corner, routed | >= 0 | partition +0.012 ns, top -0.017 ns at `scan_out[4]` | same |
| clock-pin slew, typical corner | at most 150 ps | partition pass, top 150.35 ps on 1 of 3,383 pins | same |
| frame time | 64 cycles | 64 cycles (bench `workload`) | sign-off bench |
| partition cells | about 15,000 | 14,310 synthesized | [first synthesis](runs/001_first_synthesis.rst) |
| top cells of its own | about 14,000 | 11,983 synthesized | [first synthesis](runs/001_first_synthesis.rst) |
| partition utilization | 52% | 51.9% (67.0% with SRAMs), at 60 um margins | [first placement](runs/003_first_placement.rst) |
| channels between partitions | at most 40 um | 39.84 um | floorplan check |
| outline | about 2.5:1 | 3,627 x 1,452 um (2.50:1) | [top rebuilt](runs/006_top_on_new_partition.rst) |
| static IR drop | 1.5% a level | partition 0.12%, top pass | sign-off `ir` |
| DRC, LVS, antennas | clean | partition clean; top LVS and antennas clean, DRC not yet run on the rebuilt top | sign-off |
| approved cell list | no instance off the list | both levels pass | `make ci-flow`, sign-off `structure` |

## Using it

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench and mutant checks, the partition flow through
global placement with its constraint and supply checks, `signoff run --early` on
both levels, and the floorplan and scan target check.

`make signoff` rebuilds both levels to GDS and runs the whole sign-off of each,
then our own checks: `make tones6` (the bench at six tones), `make fourstate`
(no control output unknown after reset, in Icarus), `make scan-shift` (a pattern
through every chain of each level), `make flat-timing` (both levels flat in
OpenSTA), and the floorplan check. `make test-checks` shows each of our checks
failing on a bad input.

`make place-channel_group place-pen_processor` builds both levels through
detailed placement under `build/`. Make `build` a link to a folder outside the
checkout first if it should survive a fresh clone. Each stage reruns only when
the content of its inputs changes.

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
| `flow/` | synthesis, floorplan, pins, grid, scan, placement and check scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | [run table](runs/index.rst) and records |
| `tests/cases/` | inputs that the project writes for its own tests |

## Open items

- The setup misses and the top's clock slew, each to be closed by a scripted
  ECO on the routed database (see `signoff/pending`).
- The top's link path (receiver count through the writer's round robin to the
  SRAM enable) misses by 0.274 ns on the wider die and needs a pipeline stage
  or an ECO. The AXI chain's scan output needs a hold buffer.
- No whole run of the rebuilt top yet (DRC, function checks, record), and
  `levels` waits for the partition to pass.
- Flat timing across the hierarchy (`make flat-timing`) has only run on the
  placed netlists, where it failed on -0.073 ns setup and unrepaired hold.
- RTL freeze is not declared.
- Surviving mutants that no short test reaches: four proved equivalent, one
  needs 2,048 packets (a counter's bit 11), and one (the AXI request clear
  without its synchronizer) changes only a write that the specification lets
  go either way at an AXI reset.
- The routed top's floorplan is the 2.5:1 outline set by the four partitions,
  so the band under the SRAMs is about four fifths empty.
- The two levels' setup scripts share about 40 lines that belong in one file.
