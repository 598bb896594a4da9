# Colemanite-SEG

Colemanite-SEG is the eight-port time-stamping ODU4 segmenter of a 5G transport
OTN switch, built in ASAP7. Each port cuts its framer's 128-bit RX stream into
time-stamped 17-word cells for the switch fabric, and on the way back releases
every cell at a fixed delay, corrects PTP event messages for their residence,
patches their CRC-32 and drives the framer's TX bus. The core runs at 1.0 GHz
and the 16 forwarded-clock line interfaces at 818.7 MHz. The top level
`seg_top` is an L-shaped block holding eight hardened port partitions
(`seg_port`, `u_port0` to `u_port7`) and 24 SRAMs.

![Routed seg_port partition](doc/images/seg_port_routed.png)

The routed and ECO'd port partition, run `seg_port-eco-01` (148.9 x 70.2 um,
RX and TX pins on the west edge, fabric pins on the south edge).

## Status

Figures below come from commit `c69ffe9` and later commits up to the one that
records them in `runs/signoff.csv`; each names its run in `runs/runs.csv`.

- **seg_port**: routed, ECO'd and through a whole sign-off run. Every check
  passes (setup, hold, clocks, electrical, DRC, LVS, IR drop, power, equivalence,
  crossings, bench, coverage, mutants, gate-level simulation) and the figures
  are recorded; the verdict of that run was FAIL only because `record` had no
  row yet, which the run wrote (`runs/seg_port/signoff_01.rst`). The next whole
  run is expected to give SIGNOFF PASS; it has not been run yet, so the
  partition is not declared signed off.
- **seg_top**: synthesized, floorplanned, placed and globally routed with a
  stand-in partition abstract (`runs/seg_top/place_01.rst`); its clock tree and
  routing on the partition's real views are in progress. It has not reached
  GDS or a whole sign-off run, so the design is **not signed off**.
- **RTL**: the bench passes all twelve runs in both simulators. RTL freeze is
  not declared yet, because the top's layout may still call for changes.

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, worst port (`bench_cycles_per_cell`) | 19.6 core cycles per cell | 19.546 | sign-off bench, `seg_port-signoff-01` |
| Partition setup slack, SS, both modes | >= 0 | +47.4 ps | `seg_port-signoff-01` |
| Partition hold slack, SS/TT/FF | >= 0 | +10.0 ps | `seg_port-signoff-01` |
| Core clock skew within the partition | 80 ps (50 ps own share) | 19.4 ps | `seg_port-signoff-01` |
| Core clock insertion in the partition | 595 ps in all (about 295 ps share) | 214 ps | `seg_port-signoff-01` |
| Line clock insertion (rx, tx) | 350 ps | 151 ps, 84 ps | `seg_port-eco-01`, own report |
| RX data-minus-clock spread (SS, FF) | 120 ps | 4.3 ps, 3.0 ps | `seg_port-eco-01`, own report, partition pins |
| TX window slack, setup / hold (SS) | >= 0 within +-90 ps at partition pins | +48.1 / +36.4 ps | `seg_port-eco-01`, own report |
| Partition utilization | 56% | 54.9% | `seg_port-signoff-01` |
| SLVT share (partition) | 32% of cells | 5.3% | `seg_port-eco-01`, `scripts/slvt_share.py` |
| Static IR drop, partition, SS | 1.0% | 0.33% | `seg_port-signoff-01` |
| Partition cells, synthesized | about 24,000 | 24,275 (`CROSS_DEPTH` = 6) | `seg_port-synth-d6` |
| Top cells of its own, synthesized | about 17,000 | 18,523 | top synthesis after the fabric stages |
| Corner-cut global-route overflow | 0 | 11 tracks (stand-in abstract) | `seg_top-place-05` |
| Top setup after placement, SS | within about 5% of 1 ns | -99 ps before the RTL fixes | `seg_top-place-05` |
| Top channels | 12 um | 10.3 um (column), 12 um (SRAM) | `seg_top-place-05` |
| Top IR drop, skew across the hierarchy, flat timing, per-port RX spread and TX skew at the top pins | 2.0%, 100 ps, >= 0, 120 ps, +-100 ps | not measured yet | |

Figures for the SRAMs rest on their typical-only Liberty with a 10% derate and
are estimates.

## Using the repository

The test command, which CI runs:

    make test

It runs the model's unit tests, the project's own checks on their failing
cases and on the design, sign-off's lock, design, bench, coverage and mutant
checks of the partition and lock, design and bench of the top, the partition
through global placement with its equivalence to the RTL, and early sign-off of
both levels. Each step is logged under `build/tests/`, and the last line reads
`N passed, N failed`.

Other targets (per level `L`, `seg_port` or `seg_top`): `synth-L`, `place-L`,
`cts-L`, `route-L`, `finish-L`, `eco-L`, `views-L` (LEF, Liberty at three
corners, netlist, SPEF, DEF, GDS and both modes' constraints under
`build/L/abstract/`), `equiv-L`, `image-L`. A whole sign-off of a level is

    signoff run signoff/seg_port.toml
    signoff run signoff/seg_top.toml

`make signoff`, which is to rebuild every level from a clean checkout and run
both, is not written yet.

## What the project needs

- The sign-off command `signoff`, which is the project's sign-off. Only
  SIGNOFF PASS is signed off; open items stand in `signoff/pending`.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Verilator, Python 3 with pytest.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, which also says which runs each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and crossings, `port/` the partition, `top/` the top |
| `tb/` | self-checking top-level testbench, correct SRAM models in `tb/models/` |
| `model/`, `tests/` | Python reference model of a port, its tests, and generated test cases |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `constraints/` | SDC for the functional and shift modes of both levels |
| `flow/` | floorplan, pins, power grid, scan, clock tree, ECO and report scripts per level |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `scripts/` | the project's own checks and the test suite |
| `runs/` | runs table, sign-off figures and a record of each deciding run |
| `tools/` | tool-specific make include, synthesis script and versions |
