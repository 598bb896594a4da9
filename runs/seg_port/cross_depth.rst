RX crossing depth from the first synthesis
==========================================

Runs ``seg_port-synth-d4``, ``seg_port-synth-d6`` and ``seg_port-synth-d8``
synthesized the partition from the RTL of commit ``cceb822``, with the RX
crossing FIFO at 4, 6 and 8 entries (``CROSS_DEPTH``) and nothing else
changed: the project's synthesis script at high effort, the slow corner in
all three thresholds, registers kept, 2 threads. The counts are the
synthesized netlist's, before scan and repair.

=============  ========  =========  ==============  ===================
CROSS_DEPTH    cells     registers  area (um2)      from 24,000 cells
=============  ========  =========  ==============  ===================
4              23,468    9,419      4,246           -532 (-2.2%)
6              24,275    9,953      4,438           +275 (+1.1%)
8              24,950    10,477     4,627           +950 (+4.0%)
=============  ========  =========  ==============  ===================

Each pair of entries adds 262 x 2 flops and their read multiplexer, about
700 cells. Six entries bring the partition nearest the planned 24,000
cells, so ``CROSS_DEPTH`` stays at 6, which is also the plan's value and
leaves the RX loop (5.5 words, 2.8 entries) the most margin of the three.

Note that the register count is well above the plan's 5,900, because the
FIFOs, the egress pipeline and the prefetch queue are wide. The cell count
still lands near the plan because most of the remaining logic is narrow.
Placement adds scan flops, repair buffers and taps (run
``seg_port-place-06`` placed 25,695 cells from 23,468 synthesized).
