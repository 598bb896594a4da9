.. Written by scripts/hier_report.py through make check-hierarchy. Edit the
   script, not this file.

==========================
Colemanite-SEG skew report
==========================

This report comes from run ``seg_top-signoff-09``, on commit ``67d5efc``. It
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

The top's netlist is
``build/seg_top/results/asap7/seg_top/ahb_error/6_final.v`` and the
partition's ``build/seg_port/abstract/seg_port.v``. Each corner read these
parasitics:

======  ==================================================================  =========================================
Corner  Top                                                                 Partitions (each instance)
======  ==================================================================  =========================================
SS      ``build/signoff/seg_top_eco/parasitics/SS.spef``, extracted for SS  ``build/seg_port/abstract/seg_port.spef``
FF      ``build/signoff/seg_top_eco/parasitics/FF.spef``, extracted for FF  ``build/seg_port/abstract/seg_port.spef``
======  ==================================================================  =========================================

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
0     9.7     4.8     -46.6     -37.8    -19.8     -14.7    165.5      99.7       103.1      62.3       pass
1     10.0    5.1     -46.6     -39.4    -19.8     -15.3    165.5      99.7       103.1      62.3       pass
2     10.3    5.6     -47.0     -17.6    -20.1     -7.2     165.5      99.7       103.1      62.3       pass
3     8.9     5.2     -46.8     -38.1    -20.0     -14.9    165.6      99.7       103.1      62.3       pass
4     11.2    5.2     -46.4     -16.3    -19.8     -6.6     165.6      99.8       103.2      62.4       pass
5     10.2    5.1     -46.9     -40.1    -19.9     -15.6    165.5      99.7       103.1      62.3       pass
6     9.5     5.3     -46.3     -38.8    -19.8     -15.2    165.5      99.7       103.1      62.3       pass
7     10.9    5.8     -47.3     -40.6    -20.3     -15.9    165.5      99.7       103.1      62.3       pass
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
SS      460.8     547.8          87.0           19.6         pass
FF      302.7     370.1          67.4           16.0         pass
======  ========  =============  =============  ===========  =======

The arrivals by group of sinks:

===============  ========  ======  ========  ======
Sinks            Earliest  Latest  Earliest  Latest
                 SS        SS      FF        FF
===============  ========  ======  ========  ======
top registers    493.8     547.8   325.6     370.1
SRAM clock pins  460.8     534.5   302.7     358.3
``u_port0``      509.3     528.9   331.6     347.6
``u_port1``      502.2     521.8   325.5     341.5
``u_port2``      506.3     525.9   328.8     344.8
``u_port3``      504.6     524.2   327.9     343.9
``u_port4``      505.1     524.7   327.8     343.8
``u_port5``      498.6     518.2   322.5     338.5
``u_port6``      510.8     530.4   333.1     349.1
``u_port7``      510.4     530.0   333.3     349.3
===============  ========  ======  ========  ======
