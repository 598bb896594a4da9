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

The routed top after its ECO round, run `seg_top-eco-12`: the partitions in
their column on the west edge, the histogram SRAMs beside them and the 16
buffer SRAMs in two rows of bank tiles in the lower arm, with the signal
wires drawn (mostly M7). The picture is `build/seg_top/seg_top_routed_small.png`,
which `make image-route-seg_top` draws and reduces to 32 colours.

## Status

The figures below come from one `make signoff` run on a clean checkout of
commit `1b67f22`, with `build/` linked to an empty folder (9,410 s, runs
`seg_port-signoff-06` and `seg_top-signoff-06`, record
`runs/seg_top/signoff_06.rst`). Later commits change documents, run
records, the recorded figures, the layout picture and the pending list
only. The RTL has not
changed since commit `674c2ab`.

- **seg_port** is signed off: its whole run gave **SIGNOFF PASS**. Its
  layout is that of release 1.0, with the same figures.
- **seg_top** is not signed off in this run: **SIGNOFF FAIL** on one item,
  the RX inputs' budget in the shift mode, and 28 checks passed. The
  shift constraints now state the requirements' 260-ps RX window, which
  the locked limits do not give that mode, so sign-off applies its default
  minimum of 0 against the mean arrival. The item stands in
  `signoff/pending`, where sign-off will report SIGNOFF OPEN until the
  limits state the window (`runs/seg_top/signoff_06.rst`). A second row
  covers the same item in the early run of the test suite. Every other
  check passed, among them setup (+21.2 ps) and hold (+9.2 ps) in both
  modes at every corner, the electrical limits (worst slew 288.0 ps at SS
  against 320 ps), the IR drop (VDD 1.49%, VSS 1.84% against 2.0%), DRC,
  routing, LVS, equivalence, bench, coverage, mutants and gate-level
  simulation. Release 1.0 (below) remains the signed-off top.
- **Hold padding in the top** went from 28,594 hold buffers to 8,837
  in the same run, and its cell area from 8,424 to 6,626 um2
  (`runs/seg_top/hold_01.rst`): the RX buses keep their functional hold
  window in shift mode as a requirement on the chip, each histogram SRAM
  is clocked from its partition's branch of the trunk, the top's repairs
  may use the kit's hold buffers, the global route's repair times the
  clocks on estimates from the extraction rules, and the ECO pads only
  ends that miss its margin.
- **Own checks** all passed in the same run, each after its bad input: flat
  timing (setup +21.0 ps at SS, above the +15 ps aimed at), insertion and
  skew across the hierarchy, RX spread and TX skew
  (`doc/skew_report.rst`), utilisation and channels, SLVT share, scan shift
  and four-state reset. The last line was `26 passed, 1 failed`, the
  failure being the top's sign-off.
- **Hand-off views** of both levels (GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF per corner, SDC of both modes) are built by `make
  views-seg_top` and `make handoff` and were read back in the same run.
- **Releases 1.0 and 1.1** are described below. Main builds the layout of
  1.1, which is not declared. Release 1.0 is commit `a14ae69`, whose
  layout `git checkout a14ae69 && make signoff` rebuilds.

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, worst port (`bench_cycles_per_cell`) | 19.6 core cycles per cell | 19.546 | `seg_top-signoff-06` |
| Partition setup / hold slack, both modes, SS/TT/FF | >= 0 | +47.4 / +6.3 ps | `seg_port-signoff-06` |
| Top setup / hold slack, both modes, SS/TT/FF (sign-off FAIL on `sdc`) | >= 0 | +21.2 / +9.2 ps | `seg_top-signoff-06` |
| Flat setup over the hierarchy, SS | >= 0 | +21.0 ps (aim +15 ps) | `seg_top-signoff-06`, own report |
| Flat hold over the hierarchy, SS / FF | >= 0 | +22.0 / +6.1 ps | `seg_top-signoff-06`, own report |
| Core clock insertion, latest register in the hierarchy, SS | 595 ps | 544.2 ps | `seg_top-signoff-06`, own report |
| Core clock skew across the hierarchy, SS / FF | 100 ps | 88.8 / 65.6 ps | `seg_top-signoff-06`, own report |
| Core clock skew within a partition, SS | 80 ps | 19.6 ps | `seg_top-signoff-06`, own report |
| Line clock insertion, RX / TX, SS | 350 ps | 165.6 / 103.2 ps | `seg_top-signoff-06`, own report |
| RX data-minus-clock spread, worst port, SS / FF | 120 ps | 9.2 / 7.2 ps | `seg_top-signoff-06`, own report, top pins |
| TX edge minus forwarded clock fall, all ports, SS | +-100 ps | -41.5 to +6.0 ps | `seg_top-signoff-06`, own report, top pins |
| TX edge minus forwarded clock fall, all ports, FF | +-100 ps | -17.1 to +1.3 ps | `seg_top-signoff-06`, own report, top pins |
| Partition outline (goal) | 11,070 um2 | 10,963.9 um2 | `seg_port-signoff-06` |
| Top bounding box (goal) | 334,500 um2 | 331,231 um2 | `seg_top-signoff-06` |
| Partition utilisation | 52 to 56% | 54.1% | `seg_top-signoff-06`, `scripts/check_floorplan.py` |
| Top channels | 12 um | 10.26 um between partitions, at most 12 um elsewhere | `seg_top-signoff-06`, `scripts/check_top_floorplan.py` |
| SLVT share, whole hierarchy | 32% of cells | 4.42% of 304,311 cells | `seg_top-signoff-06`, `scripts/slvt_share.py` |
| Static IR drop, partition, SS | 1.0% | 0.33% | `seg_port-signoff-06` |
| Static IR drop, top, SS, VDD / VSS | 2.0% | 1.49% / 1.84% | `seg_top-signoff-06` |
| Mutants caught, whole hierarchy, all / control | 85% / 70% | 96.7% / 95% | `seg_top-signoff-06` |
| Lines / branches covered, top | 90% | 99.6% / 99.1% | `seg_top-signoff-06` |
| Partition cells, synthesized | about 24,000 | 24,394 | `seg_port-signoff-06` |
| Top cells of its own, synthesized | about 17,000 | 18,482 | `seg_top-signoff-06` |
| Router and DRC violations, partition / top | 0 | 0 / 0 | `seg_port-signoff-06` / `seg_top-signoff-06` |
| Hold buffers in the top (`hold*`), routed | 12,000 (release 1.1 goal) | 8,837 (601 um2) | `seg_top-signoff-06`, `scripts/hold_chains.py` |
| Hold buffers in the partition, routed | 4,210 (release 1.1 goal) | 4,210 | `seg_port-signoff-06`, `scripts/hold_chains.py` |
| Pins over the slew limit, top, SS / TT / FF | 0 | 0 / 0 / 0 (worst 288.0 ps at SS) | `seg_top-signoff-06` |

Figures for the SRAMs rest on their typical-only Liberty with a 10% derate and
on the requirements' macro power, and are estimates. The top's extraction is
one RC corner, so the hierarchy report's SS and FF figures differ in their
cell Liberty alone.

## Release 1.0

Release 1.0 is commit `a14ae69`, which added this section. Its design, constraints,
flow and sign-off configuration are those of commit `4136665`, from which
the whole run `seg_top-signoff-05` (`make signoff` on a clean checkout,
`build/` an empty link, 8,396 s, record `runs/seg_top/signoff_05.rst`)
gave these verdicts:

| Level | Verdict | Checks |
|---|---|---|
| `seg_port` | SIGNOFF PASS | 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record |
| `seg_top` | SIGNOFF PASS | 29 passed; not applicable: frozen, antenna, rebuilt, faults, record |

`signoff/pending` holds no row. The project's own checks passed in the same
run (last line `25 passed, 0 failed`).

Open, outside sign-off:

- Flat setup over the hierarchy is +12.5 ps at SS, short of the +15 ps
  aimed at (`runs/seg_top/flat_01.rst`).
- The SRAMs have typical-only Liberty (10% derate at SS), and their power is
  the requirements' figure, so paths through them, the power and the IR
  drop are estimates.
- The top's extraction is one RC corner.

Hand-off views, built by `make views-seg_top` and collected by `make
handoff` under `build/handoff/` (22 files, none committed): for each level
the GDS (the top's holds the eight `u_port` instances of `seg_port`), the
LEF abstract, Liberty at SS, TT and FF, the final netlist, sign-off's SPEF
at SS, TT and FF, and the SDC of the functional and scan shift modes. The
skew report is `doc/skew_report.rst` and the chip team's guide is
`doc/integration.rst`.

## Release 1.1 (not declared)

Release 1.1 is not declared: its top is not signed off. Its design,
constraints, flow and sign-off configuration are those of commit `1b67f22`
(with the pending row of commit `4775ea2`), from which the whole run `seg_top-signoff-06` (`make signoff` on a clean checkout,
`build/` an empty link, 9,410 s, record `runs/seg_top/signoff_06.rst`)
gave these verdicts:

| Level | Verdict | Checks |
|---|---|---|
| `seg_port` | SIGNOFF PASS | 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record |
| `seg_top` | SIGNOFF FAIL, on one pending item | 28 passed; failed: sdc (`input_delay/shift`); not applicable: frozen, antenna, rebuilt, faults, record |

The RTL, the outline, the pins and every limit are those of release 1.0.
What changed is the top's hold padding and the layout that follows from it
(`runs/seg_top/hold_01.rst`):

| Figure | 1.0 (`seg_top-signoff-05`) | 1.1 (`seg_top-signoff-06`) |
|---|---|---|
| Hold buffers in the top (`hold*`) | 28,594 (2,406 um2) | 8,837 (601 um2) |
| ending on top flops and gates | 13,713 | 5,563 |
| ending on histogram SRAM inputs | 5,091 | 355 |
| ending on RX inputs of the partitions | 4,793 | 0 |
| ending on buffer SRAM inputs | 3,364 | 831 |
| ending on scan hops | 1,069 | 558 |
| ending on output ports | 345 | 1,528 |
| ending on other partition inputs | 219 | 2 |
| Hold buffers in the partition | 4,210 | 4,210 |
| Instances in the top's routed netlist | 71,894 | 52,480 |
| Placed cells, whole hierarchy (SLVT count) | 323,725 | 304,311 |
| Top cell area | 8,423.8 um2 | 6,626.5 um2 |
| Top power at SS | 269.3 mW | 267.8 mW |
| Top setup / hold, sign-off | +12.8 / +10.4 ps | +21.2 / +9.2 ps |
| Flat setup, SS | +12.5 ps | +21.0 ps |
| Flat hold, SS / FF | +22.0 / +6.1 ps | +22.0 / +6.1 ps |
| Core clock insertion, SS / FF | 551.1 / 372.9 ps | 544.2 / 362.4 ps |
| Skew across the hierarchy, SS / FF | 49.4 / 46.7 ps | 88.8 / 65.6 ps |
| Skew within a partition, SS / FF | 19.6 / 16.0 ps | 19.6 / 16.0 ps |
| IR drop, top, VDD / VSS | 1.49% / 1.79% | 1.49% / 1.84% |
| IR drop, partition, VDD / VSS | 0.33% / 0.24% | 0.33% / 0.24% |

Open, outside sign-off:

- The top's sign-off item `sdc:input_delay/shift` (`signoff/pending`,
  `runs/seg_top/signoff_06.rst`): the limits need a shift-mode budget for
  the RX ports that states the requirements' 260-ps window.
- The skew across the hierarchy rose to 88.8 ps at SS, inside its 100 ps,
  because the histogram SRAMs are clocked 40 ps ahead of the mean on
  purpose.
- Fabric ports still take most of the top's padding: the first egress
  stage behind its clock gates is clocked up to 50 ps after the mean that
  the inputs count from, and the ingress data outputs (594 ends, 1,528
  buffers) were not analysed.
- The global route's hold repair inserted 5,436 buffers where 280 ends
  missed by at most 4.1 ps, and no hold margin changed that
  (`runs/seg_top/hold_01.rst`). Its cause was not found.
- Besides the 8,837 hold buffers, the repairs resized 3,168 port buffers
  to the kit's hold cells.
- The histogram SRAMs' new clocking has had no design review of its own.
- The SRAMs have typical-only Liberty (10% derate at SS), and their power is
  the requirements' figure, so paths through them, the power and the IR
  drop are estimates. The top's extraction is one RC corner.
- The documents were reread in part only: the README, the integration
  notes' constraint and open-item sections, the plan's clock section and
  utilisation, the tool notes and the run records of this release.

## RTL freeze

The RTL is frozen at commit `674c2ab`. The runs of this status took both
levels to GDS on it, and none of them called for an RTL change. The
synthesized netlists have 24,394 cells (`seg_port`) and 18,482 cells of
the top's own (`seg_top`). With every flop counted as its scan twin, the
partition's cells take 5,175.1 um2 (floorplan log of run `seg_port-eco-03`),
48.3% of its core.

The partition's outline is fixed at the numbers that this netlist gave at
freeze (152.658 x 71.820 um), and the top's box (486.432 x 680.940 um,
notch 246.834 x 402.570 um) follows from the partition column's height
through `flow/seg_top/outline.tcl`. `doc/plan.rst` derives both. A later RTL change needs a reason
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
runs `signoff run` whole on each, builds and reads back the top's views,
collects the hand-off views, and then runs the project's own checks on the
routed layouts, each after its failing case (`scripts/README.rst`). It took
8,396 s from an empty build folder (run `seg_top-signoff-05`). `SIGNOFF_FLAGS=--record` records the
figures after a deliberate change, and `HIER_RUN` names the run in the skew
report.

Link `build/` to a folder outside the checkout before the first build, for
example `mkdir -p /var/cache/colemanite/build && ln -s
/var/cache/colemanite/build build`, and never commit it. The Makefile dates
every unchanged committed file from its last commit
(`scripts/restore_dates.py`), so a kept build folder is redone only where
its inputs changed, and a new checkout does not start every stage again.

Other targets (per level `L`, `seg_port` or `seg_top`): `synth-L`, `place-L`,
`cts-L`, `route-L`, `finish-L`, `eco-L`, `views-L` (LEF, Liberty at three
corners, netlist, SPEF, DEF, GDS and both modes' constraints under
`build/L/abstract/`), `handoff` (both levels' views under `build/handoff/`),
`equiv-L`, `image-L`, `image-route-L`, `tree-report-seg_top`, and the checks
`check-hierarchy` (which also writes `doc/skew_report.rst`),
`check-views-L`, `check-scan-shift`, `check-scan-shift-top` and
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
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, skew report (generated) |
| `constraints/` | SDC for the functional and shift modes of both levels |
| `flow/` | floorplan, pins, power grid, scan, clock tree, ECO and report scripts per level |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `scripts/` | the project's own checks, the test suite and the whole sign-off |
| `runs/` | runs table, sign-off figures and a record of each deciding run |
| `tools/` | tool-specific make include, synthesis script, settings and versions |
