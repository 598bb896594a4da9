.. Written by scripts/hier_report.py through make check-hierarchy. Edit the
   script, not this file.

==========================
Colemanite-SEG skew report
==========================

This report comes from run ``seg_top-signoff-05``, on commit ``4136665 +
uncommitted changes``. It was written by ``scripts/hier_report.py`` (``make
check-hierarchy``), which times the routed ``seg_top`` flat with its eight
``seg_port`` instances at SS and FF.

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
0     12.9    9.5     -24.0     -17.1    -8.4      -4.0     165.6      99.8       103.1      62.3       pass
1     10.7    9.2     -24.3     -17.2    -8.5      -4.1     165.6      99.8       103.0      62.2       pass
2     9.5     8.9     -24.7     -17.2    -8.7      -4.1     165.6      99.7       103.1      62.3       pass
3     11.3    9.2     -24.2     -17.0    -8.5      -3.9     165.6      99.7       103.1      62.3       pass
4     11.0    8.1     -24.4     -17.4    -8.5      -4.2     165.7      99.8       103.2      62.4       pass
5     12.9    8.1     -24.3     -17.0    -8.5      -3.9     165.6      99.7       103.1      62.3       pass
6     12.4    7.7     -24.1     -16.7    -8.5      -3.8     165.5      99.7       103.1      62.3       pass
7     12.8    7.8     -24.5     -17.2    -8.7      -4.1     165.5      99.7       103.0      62.2       pass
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
SS      501.7     551.1          49.4           19.6         pass
FF      326.2     372.9          46.7           16.0         pass
======  ========  =============  =============  ===========  =======

The arrivals by group of sinks:

===============  ========  ======  ========  ======
Sinks            Earliest  Latest  Earliest  Latest
                 SS        SS      FF        FF
===============  ========  ======  ========  ======
top registers    501.7     539.3   329.7     372.4
SRAM clock pins  515.4     551.1   349.7     372.9
``u_port0``      514.1     533.7   330.0     346.0
``u_port1``      511.0     530.6   327.1     343.1
``u_port2``      510.0     529.6   326.2     342.2
``u_port3``      511.7     531.3   327.8     343.8
``u_port4``      513.6     533.2   330.3     346.3
``u_port5``      510.6     530.2   327.6     343.6
``u_port6``      524.7     544.3   340.3     356.3
``u_port7``      529.4     549.0   344.6     360.6
===============  ========  ======  ========  ======
