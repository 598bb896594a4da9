First whole sign-off of the partition
=====================================

Run ``seg_port-signoff-01`` is one whole sign-off run on the database of
``seg_port-eco-01`` (ECO round of commit ``e291af0``), from the synthesized
netlist of ``seg_port-cts-02`` onwards::

   signoff run signoff/seg_port.toml --out build/signoff/seg_port

It took 32 minutes. Every check passed but ``record``, and seven had
nothing to judge (no frozen database, rebuilt view, macro, antenna rule,
hardened block, bounded goal or listed fault). The closing lines were::

   PASS  slack        36 of 36 items passed, 487 s
   PASS  routing      6 of 6 items passed, 905 s
   PASS  drc          3 of 3 items passed, 1324 s
           note: 13983 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1902 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for seg_port: run once with --record, and commit it
   SIGNOFF FAIL seg_port (not signed off): 26 passed; failed: record; ...

The only miss is the missing row of recorded figures, which a run with
``--record`` writes. It stands in ``signoff/pending`` until the next whole
run records them.

Figures against the targets
---------------------------

====================================  ==================  =====================
Target                                limit               sign-off 01
====================================  ==================  =====================
setup slack, both modes, SS/TT/FF     at least 0          +47.4 ps
hold slack, both modes, SS/TT/FF      at least 0          +10.0 ps
core clock insertion (SS, mean)       about 295 ps        214 ps
clock skew at registers               50 ps               19.4 ps
port registers off the mean           30 ps               10.5 ps
clock-pin slew (TT)                   60 ps               28.1 ps
static IR drop, SS                    1.0%                0.33% (2.1 mV)
utilization                           56%                 54.9%
router violations, DRC                none                0, passed
====================================  ==================  =====================

The line windows, the tree latencies at each corner and the SLVT share are
not measured by sign-off. The project's own reading of the same database
(``clock_report.tcl`` on the flow's extraction, ``scripts/slvt_share.py``
and the scan shift check) gave:

====================================  ==================  =====================
Target                                limit               ECO 01
====================================  ==================  =====================
RX data minus clock spread (SS, FF)   120 ps              4.3 ps, 3.0 ps
TX window slack, setup (SS, FF)       at least 0          48.1 ps, 47.0 ps
TX window slack, hold (SS, FF)        at least 0          36.4 ps, 60.7 ps
``rx_clk`` insertion (SS)             350 ps              151 ps
``tx_clk`` insertion (SS)             350 ps              84 ps
SLVT share of 31,924 cells            32%                 5.3%
scan chains shifted                   all flops           7,944, 1,856 and 151
====================================  ==================  =====================

The partition holds 31,924 placed cells in 5,843 um2 and draws 8.1 mW in
the workload. The routed layout is shown in ``eco_01.png`` (wires over the
cells, the power grid and fill left out).

Note that the bench ran through the top's RTL as it stood during the run.
Three changes to the top's RTL landed while it ran. None touched the
partition's RTL, so its netlist and layout stand.
