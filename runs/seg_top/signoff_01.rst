First whole sign-off of the top
===============================

Run ``seg_top-signoff-01`` is one whole sign-off run on the ECO database of
``seg_top-eco-05`` (commit ``7e72e55`` for the layout), with the
partition's views of ``seg_port-eco-02``, whose own run
``seg_port-signoff-02`` had passed::

   signoff run signoff/seg_top.toml --record

It took 73 minutes, most of it in ``drc`` (677 of the die's 3,381 windows).
The run wrote the top's figures to ``runs/signoff.csv``. 24 checks passed
and five failed::

   PASS  slack        42 of 42 items passed, 741 s
   PASS  clocks       10 of 10 items passed, 2380 s
   PASS  drc          3 of 3 items passed, 4390 s
   FAIL  structure    4 of 6 items passed, 76 s
   FAIL  crossings    2 of 4 items passed, 263 s
   FAIL  lvs          6 of 7 items passed, 1556 s
   FAIL  mutants      1 of 2 items passed, 2002 s
   FAIL  ir           0 of 2 items passed, 2128 s
   SIGNOFF FAIL seg_top (not signed off): 24 passed; failed: mutants, structure, crossings, ir, lvs

=============================================  ==================  ==========================
Figure                                         Limit               Result
=============================================  ==================  ==========================
setup slack, func SS / shift SS                >= 0                +16.0 ps / +425 ps
hold slack, func FF / shift FF                 >= 0                +12.2 ps / +11.2 ps
core clock skew, the top's own registers       passed ``clocks``   54.5 ps                  
router violations, DRC markers judged          0                   0, 0
mutants caught, all / control                  85% / 70%           80% / 70%
lines / branches covered                       90%                 99.6% / 99.1%
static IR drop, VDD / VSS                      2.0%                6.21% / 8.66%
power, workload at SS                                              268 mW (estimate)
placed cells of the top, logic cells           34,000 planned      64,031, 18,479
=============================================  ==================  ==========================

Misses
------

``structure`` found 34 unread inputs and one constant output, all of the
AHB-Lite interface. The register map decodes ``ahb_haddr[11:2]`` only,
takes every transfer as 32 bits, and ends every transfer OKAY, as the
interface document's AHB-Lite section states. The entries are now listed
under ``[[allow]]`` with that reason.

``crossings`` found 24 scan inputs and 24 resets that end at a partition's
pin with no entry. In functional mode the scan inputs reach no register's
data, and each partition synchronises its own resets, which its own run
verifies. Both now have a ``[[crossing]]`` entry with its reason, ahead of
the top's reset entry.

``lvs`` reported 1,048 n-wells without a tap, 131 in each partition, each at
the partition's mid-width, while it traces the partitions to their pins
alone and does not look inside them. The partition's own run passed the
same check on the same GDS. This is listed as a fault of the check.

``mutants`` caught 24 of 30 in its draw over the whole hierarchy (80%
against 85%). The survivors:

- ``rtl/port/egress_pipeline.sv:349``, ``residence_valid`` reset of port 1
- ``rtl/port/histogram_unit.sv:85``, bit 3 of the out-of-range bin
- ``rtl/port/rx_capture.sv:71``, the lost-entry toggle of port 7
- ``rtl/common/synchronizer.sv:14``, bit 0 of port 0's RX read pointer
  synchroniser stuck at 0
- ``rtl/top/histogram_ram.sv:12``, port 1's histogram SRAM clock stuck at 1
- ``rtl/port/residence_filter.sv:22``, ``shifted_valid`` reset value

``ir`` read 6.21% on VDD and 8.66% on VSS against the top's 2.0%. The cells
of the lower arm sit 30 to 35 mV down on VDD, the SRAMs up to 39 mV, while
the partitions' column stays within 9 mV. The top's straps (M5 0.12 um, M6
0.288 um, M7 0.544 um, each 10.8 um apart) carry the 16 buffer SRAMs' 96 mW
across 43.2 um between feed points.

All five stand in ``signoff/pending``.
