.. Written by scripts/hier_report.py through make check-hierarchy. Edit the
   script, not this file.

==========================
Colemanite-SEG skew report
==========================

This report comes from run ``seg_top-signoff-11``, on commit ``a64ee72``. It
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
0     16.6    10.2    -42.0     5.8      -18.1     0.7      162.2      96.7       102.3      61.7       pass
1     15.4    11.0    -42.3     5.3      -18.1     0.3      162.3      96.8       102.4      61.7       pass
2     18.8    10.5    -42.3     4.9      -18.2     0.1      162.3      96.7       102.4      61.7       pass
3     15.7    9.5     -42.2     5.2      -18.1     0.5      162.4      96.8       102.4      61.7       pass
4     16.5    10.8    -42.3     4.8      -18.1     0.0      162.3      96.7       102.5      61.8       pass
5     18.1    10.2    -42.3     5.3      -18.1     0.4      162.3      96.7       102.3      61.7       pass
6     15.7    10.1    -42.7     5.1      -18.0     0.3      162.3      96.8       102.5      61.7       pass
7     17.6    10.5    -42.3     5.3      -18.0     0.2      162.2      96.7       102.3      61.7       pass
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
SS      429.6     518.9          89.3           18.4         pass
FF      284.7     356.7          72.0           16.1         pass
======  ========  =============  =============  ===========  =======

The arrivals by group of sinks:

===============  ========  ======  ========  ======
Sinks            Earliest  Latest  Earliest  Latest
                 SS        SS      FF        FF
===============  ========  ======  ========  ======
top registers    462.5     513.7   309.0     356.7
SRAM clock pins  429.6     505.6   284.7     352.3
``u_port0``      477.2     495.5   312.8     328.8
``u_port1``      468.5     486.9   305.7     321.7
``u_port2``      470.2     488.6   306.7     322.7
``u_port3``      471.3     489.7   308.3     324.3
``u_port4``      495.3     513.7   329.2     345.2
``u_port5``      485.0     503.3   320.2     336.3
``u_port6``      494.2     512.5   327.8     343.8
``u_port7``      500.6     518.9   334.4     350.4
===============  ========  ======  ========  ======
