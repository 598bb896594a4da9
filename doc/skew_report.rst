.. Written by scripts/hier_report.py through make check-hierarchy. Edit the
   script, not this file.

==========================
Colemanite-SEG skew report
==========================

This report comes from run ``seg_top-signoff-06``, on commit ``1b67f22``. It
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
0     7.4     3.6     -8.5      5.3      -2.8      0.9      165.6      99.7       103.1      62.3       pass
1     8.8     6.2     -8.7      5.4      -3.0      1.0      165.5      99.7       103.1      62.3       pass
2     9.2     7.2     -9.1      5.4      -3.2      0.9      165.5      99.7       103.1      62.3       pass
3     8.0     5.6     -41.0     6.0      -16.8     1.3      165.6      99.8       103.1      62.3       pass
4     8.3     4.2     -41.5     5.0      -17.1     0.7      165.6      99.8       103.2      62.4       pass
5     6.6     3.9     -41.3     5.9      -17.0     1.2      165.6      99.7       103.1      62.3       pass
6     7.5     3.7     -8.2      5.4      -2.7      0.8      165.5      99.7       103.1      62.3       pass
7     7.3     3.7     -9.1      5.1      -3.2      0.7      165.5      99.7       103.1      62.3       pass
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
SS      455.4     544.2          88.8           19.6         pass
FF      296.8     362.4          65.6           16.0         pass
======  ========  =============  =============  ===========  =======

The arrivals by group of sinks:

===============  ========  ======  ========  ======
Sinks            Earliest  Latest  Earliest  Latest
                 SS        SS      FF        FF
===============  ========  ======  ========  ======
top registers    495.8     534.8   327.2     362.4
SRAM clock pins  455.4     542.2   296.8     361.1
``u_port0``      513.7     533.3   334.5     350.5
``u_port1``      500.9     520.5   323.8     339.8
``u_port2``      497.9     517.5   320.6     336.6
``u_port3``      495.9     515.5   319.4     335.4
``u_port4``      510.8     530.4   332.6     348.6
``u_port5``      504.1     523.7   327.1     343.1
``u_port6``      524.6     544.2   345.0     361.0
``u_port7``      524.3     543.9   345.4     361.4
===============  ========  ======  ========  ======
