.. Written by scripts/hier_report.py through make check-hierarchy. Edit the
   script, not this file.

==========================
Colemanite-SEG skew report
==========================

This report comes from run ``seg_top-signoff-10``, on commit ``053d2d9``. It
was written by ``scripts/hier_report.py`` (``make check-hierarchy``), which
times the routed ``seg_top`` flat with its eight ``seg_port`` instances at SS
and FF.

An arrival is taken midway between its early and late arrival under the
constraints' 5% derate, and every figure is in ps. The RX spread is the
largest minus the smallest data-minus-clock difference at the capture flops
over the port's 131 inputs, each from the top's input pin. A TX edge is the
rising or falling arrival of an output at its pin minus the falling edge of
``txN_clk_fwd`` at its pin. The insertion of a clock is its latest arrival at
a register clock pin, from the clock's pin.

Parasitics
==========

The top's netlist is ``build/seg_top/results/asap7/seg_top/eco/6_final.v`` and
the partition's ``build/seg_port/abstract/seg_port.v``. Each corner read these
parasitics:

======  ==============================================================  =========================================
Corner  Top                                                             Partitions (each instance)
======  ==============================================================  =========================================
SS      ``build/signoff/seg_top/parasitics/SS.spef``, extracted for SS  ``build/seg_port/abstract/seg_port.spef``
FF      ``build/signoff/seg_top/parasitics/FF.spef``, extracted for FF  ``build/seg_port/abstract/seg_port.spef``
======  ==============================================================  =========================================

The two extractions of the top are identical, so the corners differ in their
Liberty alone. The SRAMs have a typical Liberty only, which both corners read
with a 10% derate, so figures through them are estimates.

Line interfaces
===============

The specification's limits are an RX spread of 120 ps, TX edges within 100 ps
either side of the forwarded clock's falling edge, and a line clock insertion
of 350 ps.

====  ======  ======  ========  =======  ========  =======  =========  =========  =========  =========  =======
Port  RX      RX      TX edge   TX edge  TX edge   TX edge  RX clock   RX clock   TX clock   TX clock   Verdict
      spread  spread  earliest  latest   earliest  latest   insertion  insertion  insertion  insertion
      SS      FF      SS        SS       FF        FF       SS         FF         SS         FF
====  ======  ======  ========  =======  ========  =======  =========  =========  =========  =========  =======
0     14.3    9.4     -49.7     -39.5    -20.5     -14.9    162.1      97.0       102.9      62.3       pass
1     14.7    10.0    -46.5     -3.7     -19.6     -3.0     162.1      97.0       102.8      62.3       pass
2     16.8    10.9    -49.7     -38.5    -20.5     -14.4    162.3      97.0       102.8      62.3       pass
3     16.0    10.1    -49.7     -39.0    -20.5     -14.7    162.1      96.9       102.8      62.3       pass
4     14.4    9.7     -49.0     -39.0    -20.1     -14.7    162.2      97.0       102.9      62.4       pass
5     15.2    9.7     -46.1     -4.2     -19.6     -3.1     162.1      97.0       102.8      62.3       pass
6     14.4    9.3     -49.5     -39.0    -20.4     -14.7    162.1      96.9       102.8      62.3       pass
7     14.3    9.5     -49.4     -39.7    -20.3     -15.1    162.0      96.9       102.8      62.3       pass
====  ======  ======  ========  =======  ========  =======  =========  =========  =========  =========  =======

Core clock
==========

The specification's limits are an insertion of 595 ps, and a skew of 100 ps
across the hierarchy and 80 ps within a partition. The sinks are every
register and SRAM clock pin of the top and of the partitions.

======  ========  =============  =============  ===========  =======
Corner  Earliest  Insertion      Skew across    Skew within  Verdict
        sink      (latest sink)  the hierarchy  a partition
======  ========  =============  =============  ===========  =======
SS      422.5     508.5          86.0           20.0         pass
FF      278.8     351.7          72.9           16.4         pass
======  ========  =============  =============  ===========  =======

The arrivals by group of sinks:

===============  ========  ======  ========  ======
Sinks            Earliest  Latest  Earliest  Latest
                 SS        SS      FF        FF
===============  ========  ======  ========  ======
top registers    438.9     508.5   290.5     351.7
SRAM clock pins  422.5     504.7   278.8     344.2
``u_port0``      467.1     487.1   304.7     321.0
``u_port1``      457.5     477.4   296.5     312.9
``u_port2``      459.3     479.3   297.6     313.9
``u_port3``      460.8     480.7   299.6     316.0
``u_port4``      473.7     493.7   311.0     327.4
``u_port5``      466.4     486.4   305.2     321.5
``u_port6``      475.3     495.3   312.5     328.9
``u_port7``      480.5     500.5   318.0     334.3
===============  ========  ======  ========  ======
