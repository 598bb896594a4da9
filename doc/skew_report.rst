.. Written by scripts/hier_report.py through make check-hierarchy. Edit the
   script, not this file.

==========================
Colemanite-SEG skew report
==========================

This report comes from run ``seg_top-signoff-12``, on commit ``57fe952``. It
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
0     16.1    8.5     -45.3     -36.6    -19.6     -14.5    162.4      96.8       102.3      61.7       pass
1     16.3    8.3     -45.0     -36.5    -19.4     -14.3    162.3      96.8       102.4      61.7       pass
2     15.9    8.0     -45.0     -36.7    -19.3     -14.4    162.3      96.8       102.4      61.7       pass
3     14.9    7.6     -45.0     -34.7    -19.3     -13.5    162.4      96.8       102.4      61.7       pass
4     15.9    8.0     -44.8     -36.6    -19.3     -14.3    162.2      96.7       102.5      61.8       pass
5     15.0    7.7     -45.1     -37.4    -19.6     -14.8    162.3      96.7       102.3      61.7       pass
6     15.7    7.7     -45.2     -36.6    -19.4     -14.4    162.3      96.8       102.4      61.7       pass
7     17.0    8.1     -44.9     -36.5    -19.2     -14.3    162.2      96.7       102.3      61.7       pass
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
SS      426.8     519.3          92.5           18.4         pass
FF      282.2     363.7          81.5           16.1         pass
======  ========  =============  =============  ===========  =======

The arrivals by group of sinks:

===============  ========  ======  ========  ======
Sinks            Earliest  Latest  Earliest  Latest
                 SS        SS      FF        FF
===============  ========  ======  ========  ======
top registers    466.0     519.3   310.9     363.7
SRAM clock pins  426.8     511.3   282.2     361.3
``u_port0``      473.3     491.7   309.6     325.6
``u_port1``      465.4     483.8   303.0     319.1
``u_port2``      467.0     485.3   303.8     319.8
``u_port3``      467.6     485.9   305.0     321.0
``u_port4``      484.9     503.2   320.2     336.2
``u_port5``      477.7     496.0   314.3     330.3
``u_port6``      493.8     512.1   328.0     344.0
``u_port7``      498.2     516.5   332.6     348.7
===============  ========  ======  ========  ======
