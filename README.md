# Colemanite-SEG

Colemanite-SEG is the eight-port time-stamping ODU4 segmenter of a 5G transport
OTN switch, built in ASAP7. Each port cuts its framer's 128-bit RX stream into
time-stamped 17-word cells for the switch fabric, and on the way back releases
every cell at a fixed delay, corrects PTP event messages for their residence,
patches their CRC-32 and drives the framer's TX bus. The core runs at 1.0 GHz
and the 16 forwarded-clock line interfaces at 818.7 MHz. The top level
`seg_top` is an L-shaped block of 486.4 x 680.9 um holding eight hardened port
partitions (`seg_port`, `u_port0` to `u_port7`) and 24 SRAMs.

![Routed seg_top](doc/images/seg_top_routed.png)

The routed top after its ECO round, run `seg_top-eco-06`: the partitions in
their column on the west edge, the 16 buffer SRAMs in the lower arm and the
histogram SRAMs east of them, with the signal wires drawn (mostly M7). The
picture is `build/seg_top/seg_top_routed_small.png`, which `make
image-route-seg_top` draws and reduces to 32 colours.

## Status

Figures below come from commit `8ce0125` (layout: runs `seg_top-route-06`,
`seg_top-eco-06` and `seg_top-signoff-02`, with the bench of commit
`b0b03f0`) and commit `2a5aa94` (partition: runs `seg_port-eco-02` and
`seg_port-signoff-02`); each names its run in `runs/runs.csv`. The RTL has not
changed since commit `674c2ab`.

- **seg_port**: rebuilt from an empty build folder to GDS with its ECO round
  and views, and signed off: the whole run gave **SIGNOFF PASS**
  (`runs/seg_port/signoff_02.rst`).
- **seg_top**: routed to GDS with no router violation, ECO'd, and through two
  whole sign-off runs. It is **not signed off**. In the second run setup and
  hold pass in both modes at every corner, and so do the clocks, electrical,
  DRC, routing, grid, equivalence, bench, coverage, mutants and gate-level
  checks. Four items stay open in `signoff/pending` with their figures: the
  VSS drop (2.41% against 2.0%), the n-well check inside the partitions (a
  fault of the check), the recorded cell area and wire length, which the
  denser power grid moved by 2% and 5%, and the core clock's insertion at the
  latest partition register (602.6 ps against 595 ps, from the hierarchy
  report). The
  structure and crossing entries that the second run judged against an
  older configuration pass since (`runs/seg_top/signoff_02.rst`).
- **Hierarchy**: flat timing across both levels, the core clock's skew across
  the hierarchy, and every port's RX spread and TX skew at the top pins pass
  at SS and FF (`make check-hierarchy`); the insertion limit is missed as
  above.
- **RTL freeze** is declared below.

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, worst port (`bench_cycles_per_cell`) | 19.6 core cycles per cell | 19.546 | `seg_top-signoff-02` |
| Partition setup / hold slack, both modes, SS/TT/FF | >= 0 | +47.4 / +6.3 ps | `seg_port-signoff-02` |
| Top setup / hold slack, both modes, SS/TT/FF | >= 0 | +19.5 / +10.3 ps | `seg_top-signoff-02` |
| Flat setup over the hierarchy, SS | >= 0 | +2.8 ps | `seg_top-eco-06`, own report |
| Flat hold over the hierarchy, SS / FF | >= 0 | +22.0 / +6.1 ps | `seg_top-eco-06`, own report |
| Core clock insertion, latest register in the hierarchy, SS | 595 ps | **602.6 ps** (open) | `seg_top-eco-06`, own report |
| Core clock skew across the hierarchy, SS / FF | 100 ps | 78.3 / 70.3 ps | `seg_top-eco-06`, own report |
| Core clock skew within a partition, SS | 80 ps | 19.6 ps | `seg_top-eco-06`, own report |
| Line clock insertion, RX / TX, SS | 350 ps | 162.8 / 100.2 ps | `seg_top-eco-06`, own report |
| RX data-minus-clock spread, worst port, SS / FF | 120 ps | 12.5 / 10.6 ps | `seg_top-eco-06`, own report, top pins |
| TX edge minus forwarded clock fall, all ports, SS | +-100 ps | -24.0 to -14.6 ps | `seg_top-eco-06`, own report, top pins |
| TX edge minus forwarded clock fall, all ports, FF | +-100 ps | -8.4 to -2.8 ps | `seg_top-eco-06`, own report, top pins |
| Partition utilization | 56% | 54.5% | `seg_port-signoff-02` |
| Top channels | 12 um | 10.3 um between partitions, at most 12 um elsewhere | `seg_top-eco-06`, `scripts/check_top_floorplan.py` |
| SLVT share, whole hierarchy | 32% of cells | 4.25% of 317,140 cells | `seg_top-eco-06`, `scripts/slvt_share.py` |
| Static IR drop, partition / top, SS | 1.0% / 2.0% | 0.33% / 1.73% VDD, **2.41% VSS** (open) | `seg_port-signoff-02` / `seg_top-signoff-02` |
| Mutants caught, whole hierarchy, all / control | 85% / 70% | 93.3% / 80% | `seg_top-signoff-02` |
| Lines / branches covered, top | 90% | 99.6% / 99.1% | `seg_top-signoff-02` |
| Partition cells, synthesized | about 24,000 | 24,394 | `seg_port-signoff-02` |
| Top cells of its own, synthesized | about 17,000 | 18,684 | `seg_top-route-06` |
| Router violations, partition / top | 0 | 0 / 0 | `seg_port-signoff-02` / `seg_top-signoff-02` |

Figures for the SRAMs rest on their typical-only Liberty with a 10% derate and
on the requirements' macro power, and are estimates.

## RTL freeze

The RTL is frozen at commit `674c2ab`. The runs of this status took both
levels to GDS on it, and none of them called for an RTL change. The scan
netlist (the synthesized netlist with its flops swapped for scan flops, at
the floorplan, runs `seg_port-eco-02` and `seg_top-route-05`) has:

| Level | Cells | Cell area |
|---|---|---|
| `seg_port` | 24,433 | 5,184.5 um2 |
| `seg_top`, own cells | 18,482 | 3,639.6 um2 |

The top's outline (486.432 x 680.940 um, notch 246.8 x 402.6 um) follows from
these through `flow/seg_top/outline.tcl`. A later RTL change needs a reason
from a report, a review or a failing test.

## Using the repository

The test command, which CI runs:

    make test

It runs the model's unit tests, the project's own checks on their failing
cases and on the design, sign-off's lock, design, bench, coverage and mutant
checks of the partition and lock, design, bench and coverage of the top, the
partition through global placement with its equivalence to the RTL, and early
sign-off of both levels. Each step is logged under `build/tests/`, and the
last line reads `N passed, N failed`.

The whole sign-off, outside CI:

    make signoff

It builds both levels from the committed files to GDS with their ECO rounds,
runs `signoff run` whole on each, and then the project's own checks on the
routed layouts, each after its failing case (`scripts/README.rst`).

Other targets (per level `L`, `seg_port` or `seg_top`): `synth-L`, `place-L`,
`cts-L`, `route-L`, `finish-L`, `eco-L`, `views-L` (LEF, Liberty at three
corners, netlist, SPEF, DEF, GDS and both modes' constraints under
`build/L/abstract/`), `equiv-L`, `image-L`, `image-route-L`, and the checks
`check-hierarchy`, `check-scan-shift`, `check-scan-shift-top` and
`check-reset-x`. `tools/README.rst` lists them with the tool that runs each.

## What the project needs

- The sign-off command `signoff`, which is the project's sign-off. Only
  SIGNOFF PASS is signed off; open items stand in `signoff/pending`.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Verilator, KLayout, Python 3 with pytest.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, which also says which runs each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and crossings, `port/` the partition, `top/` the top |
| `tb/` | self-checking top-level testbench, correct SRAM models in `tb/models/` |
| `model/`, `tests/` | Python reference model of a port, its tests, and test cases |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `constraints/` | SDC for the functional and shift modes of both levels |
| `flow/` | floorplan, pins, power grid, scan, clock tree, ECO and report scripts per level |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `scripts/` | the project's own checks, the test suite and the whole sign-off |
| `runs/` | runs table, sign-off figures and a record of each deciding run |
| `tools/` | tool-specific make include, synthesis script, settings and versions |
