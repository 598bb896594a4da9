Whole sign-off of release 1.2
=============================

``make signoff SIGNOFF_FLAGS=--record HIER_RUN=seg_top-signoff-09`` ran on a
fresh clone of commit ``67d5efc`` placed beside the locked files, so that
sign-off's ``lock`` check judged every configuration, with ``build/``
linked to an empty folder. It rebuilt both levels of release 1.1 from the
committed files, made the release 1.2 ECO on the routed top, ran the three
whole sign-offs with ``--record`` and then the project's own checks, in
7,670 s on 15 cores. The last line was ``37 passed, 0 failed``.

Sign-off's verdicts::

   SIGNOFF PASS seg_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS seg_top_eco: 31 passed; not applicable: antenna, rebuilt, record

``record`` reads not applicable because the run wrote the figures
(``runs/signoff.csv``). Release 1.1's figures came out equal to run
``seg_top-signoff-08``'s, so its build repeats exactly.

The ECO
-------

The netlist patch found the same 14 changed endpoints and 2 new registers
as trial ``seg_top-eco12-03t`` (``runs/seg_top/eco12_01.rst``). The edit
swept 22 cells, buffered four newly used inputs (``ahb_hsize[1]`` drives an
inverter, which serves as in release 1.1), routed 67 nets with no router
violation, and the routed repair added 4 buffers. The ECO's sign-off
passed ``frozen``, ``goals``, ``equiv``, ``rtl``, ``bench``, ``coverage``,
``mutants`` and all nine ``faults`` (mutants of the changed slave logic),
among the rest::

   PASS  frozen       6 of 6 items passed, 267 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       9 of 9 items passed, 571 s

Before and after
----------------

=========================================  ======================  ======================
Figure                                     1.1 (``seg_top``)        1.2 (``seg_top_eco``)
=========================================  ======================  ======================
Cells added / removed / resized / moved    -                       36 / 22 / 0 / 0
Nets rerouted                              -                       191 (goal at most 250)
Synthesized cells of the top               18,482                  18,511
Placed cells of the top                    54,794                  54,808
Top cell area                              6,855.1 um2             6,856.6 um2
Setup / hold, sign-off, worst mode         +24.1 / +5.1 ps         +24.1 / +5.2 ps
Flat setup, SS                             +23.9 ps                +23.9 ps
Flat hold, SS / FF                         +16.8 / +3.3 ps         +16.8 / +2.9 ps
Core clock insertion, SS / FF              547.8 / 370.1 ps        547.8 / 370.1 ps
Skew across the hierarchy, SS / FF         87.1 / 67.5 ps          87.0 / 67.4 ps
Power at SS                                268.47 mW               268.48 mW
Static IR drop, worst net                  1.78%                   1.78%
Hold buffers in the top                    11,127                  11,127
Mutants caught, all / control              96.7 / 95%              96.7 / 95%
Lines / branches covered                   99.6 / 99.1%            99.6 / 99.1%
=========================================  ======================  ======================

The worst flat hold at FF, before and after, is on the fabric ingress
outputs (``fab2_ingress_data[8]`` after the ECO), which the ECO does not
touch. Its 0.4 ps loss comes from rerouted neighbours. RX spread, TX skew,
SLVT share (4.39%), scan shift (chain 6 two flops longer), four-state reset
on the patched RTL and the floorplan checks passed on the ECO.

Not run in this record: a second whole run. Two trial sign-offs of the ECO
were killed by the machine's memory limit (47 GB) when they overlapped
other runs, and their remaining checks were not read.
