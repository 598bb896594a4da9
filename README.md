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

The routed top of release 1.5, run `seg_top-signoff-12`: the partitions in
their column on the west edge, the histogram SRAMs beside them and the 16
buffer SRAMs in two rows of bank tiles in the lower arm, with the signal
wires drawn (mostly M7). `make image-route-seg_top` draws it and reduces it
to 32 colours.

![Spare clusters of seg_top](doc/images/seg_top_spares.png)
![Spare clusters of seg_port](doc/images/seg_port_spares.png)

The spare clusters of both levels in red over the cells' density, macros
in blue (`scripts/spare_picture.py` on the routed DEFs of the same run).

## Status

Release 1.5 is signed off: one `make signoff` from a clean checkout gave
SIGNOFF PASS at both levels and every project check passed, flat timing
across the hierarchy and the hold-buffer counts among them. It lays out
release 1.4's RTL again with three changes to the top's layout: the ECO
round's routed repair pads only the ends that miss its hold margin, the
ECO round pads the core outputs whose hold is short flat over the
hierarchy, and the last two stages of each RX delay line are LVT. The
figures come from one `make signoff` run on a clean checkout of commit
`57fe952`, placed beside the locked files so that `lock` was judged in the
run, with `build/` linked to an empty folder (5,592 s, runs
`seg_port-signoff-12` and `seg_top-signoff-12`, record
`runs/seg_top/signoff_12.rst`). Later commits change documents, run
records, the recorded figures and pictures.

- **seg_port**: **SIGNOFF PASS** (27 passed), the partition of release 1.4.
- **seg_top**: **SIGNOFF PASS** (30 passed), with the nine ERROR-response
  faults, coverage and mutants.
- **Own checks**: 32 passed, 0 failed, each after its failing case.
- **Open items**: none stands in `signoff/pending`, which this release
  does not need. Release 1.1's estimates stand (see *Targets against
  results*).
- **Spares**: 540 cells in 36 clusters in the partition (73.48 um2) and 705
  in 47 clusters in the top (95.94 um2), within their distance bounds.
- **Hand-off views** of both levels are collected by `make handoff` and
  were read back in the same run.
- Releases 1.0 to 1.4 are rebuilt from their own commits, `4136665`,
  `f3e6a42`, `67d5efc` (with its ECO's rules, declared at `48a6f18`),
  `053d2d9` and `a64ee72`, and are described below.

## Targets against results

All figures are from run `seg_top-signoff-12` (`seg_port-signoff-12` for
the partition's own sign-off), release 1.4's in brackets.

| Target | Limit | Result | Check |
|---|---|---|---|
| Throughput, worst port (`bench_cycles_per_cell`) | 19.6 core cycles per cell | 19.546 | sign-off |
| Partition setup / hold slack, both modes, SS/TT/FF | >= 0 | +43.7 / +5.6 ps (the same partition) | sign-off |
| Top setup / hold slack, both modes, SS/TT/FF | >= 0 | +26.8 / +5.1 ps (+10.5 / +9.6) | sign-off |
| Flat setup over the hierarchy, SS | +15 ps | +26.6 ps (+10.3) | own report |
| Flat hold over the hierarchy, SS / FF | >= 0 | +20.1 / +4.9 ps (-3.2 / +7.6) | own report |
| Core clock insertion, latest register in the hierarchy, SS / FF | 595 ps | 519.3 / 363.7 ps (518.9 / 356.7) | own report |
| Core clock skew across the hierarchy, SS / FF | 100 ps | 92.5 / 81.5 ps (89.3 / 72.0) | own report |
| Core clock skew within a partition, SS | 80 ps | 18.4 ps (18.4) | own report |
| Line clock insertion, RX / TX, SS | 350 ps | 162.4 / 102.5 ps | own report |
| RX data-minus-clock spread, worst port, SS | 120 ps | 17.0 ps (18.8) | own report, top pins |
| TX edge minus forwarded clock fall, all ports, SS | +-100 ps | -45.3 to -34.7 ps (-42.7 to +5.8) | own report, top pins |
| Partition utilisation | 52 to 56% | 54.7% | `scripts/check_floorplan.py` |
| Top channels | 12 um | 10.26 um between partitions, at most 12 um elsewhere | `scripts/check_top_floorplan.py` |
| SLVT share, whole hierarchy | 32% of cells | 2.64% of 307,701 cells | `scripts/slvt_share.py` |
| Static IR drop, partition / top, SS | 1.0% / 2.0% | 0.41% / 1.79% (0.41% / 1.78%) | sign-off |
| Mutants caught, partition, all / control | 85% / 70% | 100% / 95% | sign-off |
| Mutants caught, top, all / control | 85% / 70% | 96.7% / 100% | sign-off |
| Lines / branches covered, top | 90% | 99.7% / 99.2% | sign-off |
| Hold buffers, top / partition | 12,000 / 4,420 | 11,048 / 3,889 (13,754 / 3,889) | `scripts/hold_chains.py` |
| Spares, largest register distance, partition / top | 20 / 50 um | 18.9 / 47.4 um | `scripts/spare_report.py` |
| Spares of each top unit (AHB-Lite, time of day, histogram) | 30 logic cells, 2 flops, 2 clusters | at least 143 logic cells, 26 flops, 13 clusters | `scripts/spare_report.py` |
| Spare flops from a clock sink, partition / top | 10 um | 2.4 / 4.4 um | `scripts/spare_report.py` |
| Partition cells, synthesized / placed | about 24,000 | 24,603 / 31,802 (540 spares) | sign-off |
| Top cells of its own, synthesized / placed | about 17,000 | 18,490 / 53,285 (705 spares) | sign-off |
| Partition outline (goal) / top bounding box (goal) | 11,070 / 334,500 um2 | 10,963.9 / 331,231 um2 | sign-off |
| Router and DRC violations, partition / top | 0 | 0 / 0 | sign-off |

Figures for the SRAMs rest on their typical-only Liberty with a 10% derate and
on the requirements' macro power, and are estimates. The top's extraction is
one RC corner, so the hierarchy report's SS and FF figures differ in their
cell Liberty alone.

## Release 1.5

Release 1.5 is the commit that added this section. Its design,
constraints, flow and sign-off configuration are those of commit
`57fe952`. The RTL, the bench, the partition's layout and every limit are
those of release 1.4. The top's layout changed in three places, each
traced to its cause in trials `seg_top-flat-01t` to `05t`
(`runs/seg_top/flat15_01.rst`):

- The second round of the top's ECO pads hold only at the ends that miss
  its margin, as the first round does (`tools/seg_top_eco_routed.tcl`).
  Without that, in release 1.4, it found 7 ends under the margin and
  inserted 3,047 hold buffers, two of them before the AHB-Lite slave's
  `index[4]` register, which left `ahb_htrans[1]` 12.7 ps of flat setup.
- The ECO round times the routed top flat over the hierarchy before its
  repairs, one corner a session, without the common clock path's credit
  (`flow/seg_top/flat_ports.tcl`), and puts BUFx2 stages before each core
  output whose hold there lies under 10 ps (107 buffers in run 12). Flat,
  the core ports' budgets may count from a partition register, whose clock
  path parts from the top's tree at the `core_clk` port; in release 1.4
  eleven fabric 0 outputs met hold by 26.4 ps in sign-off's timing of the
  top and missed it by 3.2 ps flat.
- The last two of the seven BUFx2 stages of each RX delay line are LVT.
  The line's length is set by the shift mode's hold at FF, and an RVT
  stage's delay grows 2.5 times from FF to SS, which the functional setup
  at SS paid.

`scripts/hold_chains.py` now holds each level to its goal (12,000 in the
top, 4,420 in the partition), counts the flat padding as hold buffers and
has a failing case.

| Figure | 1.4 (run 11) | 1.5 (run 12) |
|---|---|---|
| Top setup / hold | +10.5 / +9.6 ps | +26.8 / +5.1 ps |
| Flat setup, SS | +10.3 ps | +26.6 ps |
| Flat hold, SS / FF | -3.2 / +7.6 ps | +20.1 / +4.9 ps |
| Top hold buffers | 13,754 | 11,048 |
| Skew across the hierarchy, SS / FF | 89.3 / 72.0 ps | 92.5 / 81.5 ps |
| Top IR drop, VDD / VSS | 1.49% / 1.78% | 1.49% / 1.79% |
| Top cell area | 7,009.9 um2 | 6,764.4 um2 |
| Top power at SS | 266.79 mW | 266.50 mW |

The top's worst hold in sign-off, +5.1 ps at FF, is the shift mode's hold
of the RX inputs that the LVT stages narrow (10.6 ps in release 1.4), and
a scan hop of the functional mode. The skew across the hierarchy rose by
3.2 ps at SS, the top's latest register coming 5.6 ps later.

Open: release 1.1's estimates stand (the SRAMs' typical-only Liberty and
power, and the single RC corner). The RX delay lines are 7,336 of the
top's 11,048 hold buffers.

`scripts/eco_patch.py`, `flow/seg_top_eco/` and
`tools/seg_top_eco12_repair.tcl` are the stages of release 1.2's
functional ECO. No build or CI step calls them, and they run at commit
`67d5efc`, with that commit's make rules and patch.

## Release 1.4

Release 1.4 is the commit that added this section. Its design,
constraints, flow and sign-off configuration are those of commit
`a64ee72`. The bench is that of commit `3207e20`, and the hierarchy
check's failing case that of commit `6b3716c`.

- A discarded cell's slot and credit wait until the cells released ahead
  of it have been read, so slots are freed in ring order
  (`rtl/port/read_scheduler.sv`, the specification's *Release*). The
  bench's `reset_tx` run stalls ports 1 and 3 twice in a row, a TX reset
  of 1,570 ns and then a second stall while released cells still have
  reads to issue. Release 1.3's egress fails it in every pair on TX words
  of a later cell.
- The partition's ECO round reads its constraints after the parasitics,
  as the top's does.
- A late buffer SRAM of the top is moved to the net within 200 um that
  comes nearest the registers' mean once its seen lateness is counted, and
  the trees' upper nets are routed on M4 to M7 (trials
  `seg_top-slots-01t` to `06t`, `runs/seg_top/slots14_01.rst`).
- Better tests catch the survivors of the partition's mutant draw but one
  that cannot be seen (`tb/README.rst`). Sign-off's design, bench, coverage
  and mutants checks were run again at both levels on the final bench
  (`runs/seg_top/signoff_11.rst`). They passed, the partition's mutants at
  100% / 95% and the top's at 96.7% / 100%.

| Figure | 1.3 (run 10) | 1.4 (run 11) |
|---|---|---|
| Partition setup / hold | +25.3 / +7.3 ps | +43.7 / +5.6 ps |
| Top setup / hold | +14.8 / +5.0 ps | +10.5 / +9.6 ps |
| Flat setup, SS | +14.6 ps | +10.3 ps |
| Flat hold, SS / FF | -2.6 / +5.5 ps | -3.2 / +7.6 ps |
| Skew across the hierarchy, SS / FF | 86.0 / 72.9 ps | 89.3 / 72.0 ps |
| Top IR drop, worst net | 1.97% | 1.78% |
| Top hold buffers | 9,898 | 13,754 |
| Top power at SS | 265.62 mW | 266.79 mW |

Release 1.4 missed flat hold at SS (-3.2 ps), the +15-ps flat setup
(+10.3 ps) and the top's goal of 12,000 hold buffers (13,754). Release 1.5
lays the same RTL out again and meets all three.

## Release 1.3

Release 1.3 is the commit that added this section. Its design,
constraints, flow and sign-off configuration are those of commit
`053d2d9`.

- The ERROR response is in `rtl/top/ahb_slave.sv` and `rtl/top/seg_top.sv`
  (`doc/interface.rst`, *ERROR response*), `tb/` equals the locked bench,
  and `signoff/seg_top.toml` plants the nine ERROR-response mutants of
  `tests/cases/ahb_error_faults/` as faults. Before any layout, `lock`,
  `structure`, `bench` and `faults` passed on the folded tree (run
  `seg_top-fold-01`).
- Spare clusters of 15 RVT cells (11 logic cells, 2 scan flops with every
  input tied, 2 ties) are made after the placement repair and before
  legalization (`flow/spare_cells.tcl`, `flow/spare_plan.py`): on an
  8 x 4 grid in the partition, by unit and distance in the top, each on a
  core-clock register. A metal-only ECO holds M5 and above, and the spare
  report holds each level to its distance bound (20 and 50 um) and each
  top unit to the fix class of release 1.2's fix (the specification,
  *Spare cells*, and rows S1 to S3 of `doc/design_review.rst`).
- The floorplan checks and the scan shift script tell a spare flop by its
  structure, and `scripts/spare_report.py` reports the spares, each with
  failing cases in `tests/cases`.
- The top's ECO round reads its constraints after sign-off's parasitics
  and pads the core inputs' hold as the outputs', two clock gates whose
  registers lie 250 um apart are split, and a buffer SRAM far from an
  ungated net is hung on the nearest-arriving one
  (`runs/seg_top/spares13_01.rst`, trials `seg_top-spares-01t` to `08t`).

Open:

- Flat hold at SS misses by 2.6 ps on four outputs of fabric 1's second
  stage, which carry the 10-ps output margin. One layout had it (trial
  08t, repeated by run 10), and no attempt to mend it was made.
- Flat setup at SS is +14.6 ps, 0.4 ps short of the +15 ps aim, on RX
  inputs into the partitions. The partition was rebuilt with spares and a
  layout without the top's spares read +12.1 ps too (trial 05t); the cause
  in the partition was not traced.
- The top's IR drop is 1.97%, within 2.0%, and higher than release 1.2's
  1.78% with the same grid; not traced.
- The spare report counts Manhattan distance with an L-shaped route
  round the macros, not a routed path on M2 to M4, and the next release's
  metal-only ECO is the test of the bounds.
- Release 1.1's open items stand where this release does not change them:
  the RX delay lines, the SRAM estimates and the single RC corner.

## Release 1.2

Release 1.2 was declared at commit `48a6f18`. Its design, ECO,
constraints, flow and sign-off configuration are those of commit
`67d5efc`, from which the whole run `seg_top-signoff-09` gave SIGNOFF PASS
for `seg_port`, `seg_top` (release 1.1, rebuilt) and `seg_top_eco` (31
passed). It added the two-cycle AHB-Lite ERROR response for every
transfer that is not a word access on a word address, as a functional ECO
on release 1.1's routed top: 36 cells added, 22 removed, none resized or
moved, 191 nets rerouted, with `frozen` passing on pins, pin order,
outline, placement and clock tree. Its patch (`eco/ahb_error.patch`), the
ECO's sign-off configuration, design description, make rules and checks
are in that commit, and its skew report is `doc/skew_report_eco.rst`
there. Release 1.3 holds the ERROR response in the RTL, so release 1.1's
top, the ECO's start, no longer builds from the current RTL.

| Figure | 1.1 (`seg_top-signoff-09`) | 1.2 (`seg_top_eco-signoff-09`) |
|---|---|---|
| Setup / hold, sign-off | +24.1 / +5.1 ps | +24.1 / +5.2 ps |
| Flat setup, SS | +23.9 ps | +23.9 ps |
| Flat hold, SS / FF | +16.8 / +3.3 ps | +16.8 / +2.9 ps |
| Power at SS | 268.47 mW | 268.48 mW |
| IR drop, worst net | 1.78% | 1.78% |
| Top cell area | 6,855.1 um2 | 6,856.6 um2 |

Trials and their misses are in `runs/seg_top/eco12_01.rst`, and the run in
`runs/seg_top/signoff_09.rst`.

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

## Release 1.1

Release 1.1 is the commit that added this section. Its design,
constraints, flow and sign-off configuration are those of commit
`f3e6a42` (a later commit changed one comment in `flow/seg_top/eco.tcl`),
from which the whole run `seg_top-signoff-08` (`make signoff` on a clean
checkout, `build/` an empty link, 4,050 s, record
`runs/seg_top/signoff_08.rst`) gave these verdicts:

| Level | Verdict | Checks |
|---|---|---|
| `seg_port` | SIGNOFF PASS | 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record |
| `seg_top` | SIGNOFF PASS | 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record |

`lock` read not applicable because the run's clone lay outside the
project's folder; run alone in the project's folder it passed at both
levels. `signoff/pending` holds no row. The project's own checks passed in
the same run (last line `27 passed, 0 failed`).

The RTL, the outline, the pins and every limit are those of release 1.0.
What changed is the top's hold padding and the layout that follows from it
(`runs/seg_top/hold_01.rst`, `runs/seg_top/hold_02.rst`,
`runs/seg_top/signoff_07.rst`):

- Each histogram SRAM is clocked from its partition's branch of the trunk,
  40 ps ahead of the registers' mean at SS.
- The top's repairs may use the kit's hold cells (HB1xp67 to HB4xp67).
- The global route's estimates come from the extraction rules, and its hold
  repair pads only ends that miss its margin.
- The RX inputs keep the specification's shift-mode budget (no change
  before the clock's edge at the pin), and each RX input pin of the
  partitions gets a fixed line of seven BUFx2, because the kit's hold cells
  spread too much between corners for the functional setup.
- The repairs aim at +20 ps of setup, and the ECO round pads hold to 5 ps
  at the ends that miss it, 15 ps at the core outputs.

Run `seg_top-signoff-06` (commit `1b67f22`) had timed the RX inputs in
shift mode against a 260-ps window required of the chip instead. It held
8,837 hold buffers, and its top failed sign-off's `sdc` check on that
budget, which the specification's limits do not give.

| Figure | 1.0 (`seg_top-signoff-05`) | 1.1 (`seg_top-signoff-08`) |
|---|---|---|
| Hold buffers in the top | 28,594 (2,406 um2) | 11,127 (818 um2) |
| ending on top flops and gates | 13,713 | 2,418 |
| ending on RX inputs of the partitions | 4,793 | 7,336 (delay lines) |
| ending on histogram SRAM inputs | 5,091 | 0 |
| ending on buffer SRAM inputs | 3,364 | 709 |
| ending on scan hops | 1,069 | 340 |
| ending on output ports | 345 | 322 |
| ending on other partition inputs | 219 | 2 |
| Hold buffers in the partition | 4,210 | 4,210 |
| Instances in the top's routed netlist | 71,894 | 54,826 |
| Placed cells, whole hierarchy (SLVT count) | 323,725 | 306,658 |
| Top cell area | 8,423.8 um2 | 6,855.1 um2 |
| Top power at SS | 269.3 mW | 268.5 mW |
| Top setup / hold, sign-off | +12.8 / +10.4 ps | +24.1 / +5.1 ps |
| Flat setup, SS | +12.5 ps | +23.9 ps |
| Flat hold, SS / FF | +22.0 / +6.1 ps | +16.8 / +3.3 ps |
| Core clock insertion, SS / FF | 551.1 / 372.9 ps | 547.8 / 370.1 ps |
| Skew across the hierarchy, SS / FF | 49.4 / 46.7 ps | 87.1 / 67.5 ps |
| Skew within a partition, SS / FF | 19.6 / 16.0 ps | 19.6 / 16.0 ps |
| IR drop, top, VDD / VSS | 1.49% / 1.79% | 1.54% / 1.78% |
| IR drop, partition, VDD / VSS | 0.33% / 0.24% | 0.33% / 0.24% |

Open, outside sign-off:

- The RX delay lines are two thirds of the top's hold padding. A delay
  that spreads less between the corners, such as a longer wire, was not
  tried.
- Flat hold at FF has 3.3 ps in hand, on the fabric outputs, whose extra
  margin in the ECO round is a fixed 10 ps, not derived from the flat
  reference register (`runs/seg_top/signoff_07.rst`).
- The skew across the hierarchy is 87.1 ps at SS, inside its 100 ps,
  because the histogram SRAMs are clocked 40 ps ahead of the mean on
  purpose.
- The first fabric egress stage behind its clock gates is clocked up to
  50 ps after the mean that the fabric inputs count from, which the repair
  pads. It was not changed.
- About 1,050 of the top's port buffers are hold cells, sized so by the
  repairs.
- The SRAMs have typical-only Liberty (10% derate at SS), and their power is
  the requirements' figure, so paths through them, the power and the IR
  drop are estimates. The top's extraction is one RC corner.

## RTL freeze

The RTL was frozen at commit `674c2ab`. Release 1.3 changed
`rtl/top/ahb_slave.sv` and `rtl/top/seg_top.sv` to hold the AHB-Lite ERROR
response that release 1.2 specified (commit `d1d7674`). Release 1.4
changed the partition's egress to free buffer slots in ring order
(`rtl/port/read_scheduler.sv`, `buffer_writer.sv`, `link_control.sv` and
`port_egress.sv`, commit `8f15b74`), and `tb/seg_tb.sv` and
`tb/README.rst`, which are no longer among the locked files, took its
test. The synthesized netlists have 24,603 cells (`seg_port`, 24,394
before the change) and 18,490 cells of the top's own (`seg_top`). With every flop counted as its scan twin, the partition's cells
take 5,175.1 um2 (floorplan log of run `seg_port-eco-03`), 48.3% of its
core.

The partition's outline is fixed at the numbers that this netlist gave at
freeze (152.658 x 71.820 um), and the top's box (486.432 x 680.940 um,
notch 246.834 x 402.570 um) follows from the partition column's height
through `flow/seg_top/outline.tcl`. `doc/plan.rst` derives both. A later
RTL change needs a reason from a report, a review or a failing test.

## Using the repository

The test command, which CI runs:

    make test

It runs the model's unit tests, the project's own checks on their failing
cases and on the design (the spare cells' checks among them), sign-off's
lock, design, bench, coverage and mutant checks of the partition and lock,
design, bench and coverage of the top, the partition through global
placement with its equivalence to the RTL and its spare report, and early
sign-off of both levels. Each step is logged under `build/tests/`, and the
last line reads `N passed, N failed`.

The whole sign-off, outside CI:

    make signoff

It builds both levels from the committed files to GDS with their spare
cells and ECO rounds, runs `signoff run` whole on each, builds and reads
back the views of both levels, collects the hand-off views, and runs the
project's own checks on the routed layouts, each after its failing case
(`scripts/README.rst`). `SIGNOFF_FLAGS=--record` records the figures after
a deliberate change, and `HIER_RUN` names the run in the skew report.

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
`check-reset-x`, and `check-spares-L`, the spare report of a level's placed
DEF (or of `SPARE_PORT_DEF` or `SPARE_TOP_DEF`). `tools/README.rst` lists
them with the tool that runs each. `scripts/spare_picture.py` draws a
level's spare clusters.

## What the project needs

- The sign-off command `signoff`, which is the project's sign-off. Only
  SIGNOFF PASS is signed off, and the design only when the project's own
  checks pass too. Open items would stand in `signoff/pending`, which
  release 1.5 does not need.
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
| `flow/` | floorplan, pins, power grid, scan, spare cells, clock tree, ECO and report scripts per level, and the stages of a functional ECO in `flow/seg_top_eco/` |
| `designs/` | design description of the partition |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `scripts/` | the project's own checks, the test suite and the whole sign-off |
| `runs/` | runs table, sign-off figures and a record of each deciding run |
| `tools/` | tool-specific make include, synthesis script, settings and versions |
