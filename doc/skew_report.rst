.. Written by scripts/hier_report.py through make check-hierarchy. Edit the
   script, not this file.

==========================
Colemanite-SEG skew report
==========================

This report comes from run ``seg_top-signoff-03``, on commit ``6459518 +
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
0     20.0    8.8     -24.1     -17.8    -8.6      -4.3     165.6      99.8       103.1      62.3       pass
1     16.9    8.6     -24.2     -17.7    -8.5      -4.3     165.6      99.7       103.1      62.3       pass
2     13.0    8.6     -24.7     -17.8    -8.6      -4.3     165.5      99.7       103.1      62.3       pass
3     18.5    8.4     -24.5     -17.8    -8.5      -4.3     165.5      99.7       103.1      62.3       pass
4     16.7    8.6     -24.4     -17.8    -8.7      -4.3     165.7      99.8       103.2      62.4       pass
5     20.0    8.4     -24.3     -17.7    -8.5      -4.4     165.6      99.8       103.1      62.3       pass
6     17.1    7.7     -24.2     -17.5    -8.5      -4.2     165.5      99.7       103.0      62.2       pass
7     18.6    8.5     -24.6     -18.1    -8.8      -4.5     165.5      99.7       103.0      62.2       pass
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
SS      468.0     547.5          79.5           19.7         pass
FF      302.2     370.2          68.0           16.0         pass
======  ========  =============  =============  ===========  =======

The arrivals by group of sinks:

===============  ========  ======  ========  ======
Sinks            Earliest  Latest  Earliest  Latest
                 SS        SS      FF        FF
===============  ========  ======  ========  ======
top registers    486.7     529.2   313.8     362.5
SRAM clock pins  497.2     547.5   334.2     370.2
``u_port0``      475.0     494.6   307.8     323.8
``u_port1``      474.4     494.0   307.1     323.1
``u_port2``      476.6     496.2   309.2     325.2
``u_port3``      478.7     498.3   311.1     327.1
``u_port4``      470.3     489.9   304.3     320.3
``u_port5``      468.0     487.6   302.2     318.2
``u_port6``      490.2     509.8   322.2     338.2
``u_port7``      492.7     512.4   324.5     340.5
===============  ========  ======  ========  ======
