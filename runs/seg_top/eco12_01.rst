Release 1.2 ECO trials (``seg_top-eco12-01t`` to ``03t``)
==========================================================

The AHB-Lite ERROR response of release 1.2 was brought into release 1.1's
routed top as a functional ECO. Every trial started from the routed
database of run ``seg_top-signoff-08`` (commit ``f3e6a42``), rebuilt in the
working tree, and synthesized the patched RTL with the base's script. The
base netlist came out identical to run ``seg_top-signoff-08``'s, so the
synthesis is repeatable and the register names of both netlists match.

Netlist patch
-------------

The router's own netlist update (``update_netlist``) was tried first on a
copy of the database. Given the patched RTL's netlist, it took every scan
flop back to a plain flop (8,203 cells changed) and removed 1,176 cells,
among them scan hops and hold buffers, so it cannot serve a database with
scan and a built tree. ``scripts/eco_patch.py`` was written instead.

Its first reading compared endpoint values alone and missed the clock gate
enable of ``TOD_HIGH``, whose new term is one in about 8,000 random
patterns, and it took the tree's clone clock gates and the renamed flop
kinds of changed registers for changes. With the gates' clones paired,
registers paired by their RTL names and the dependence sets compared too,
it found the expected endpoints::

   eco_patch: 14 changed endpoints, 4 new ones on 2 new registers, 0 registers removed
   eco_patch: 25 logic cells and 2 registers to add, 27 new nets, 26 nets of the start reused

The changed endpoints are ``ahb_hresp``, the D inputs of ``hreadyout``,
``waiting`` and ``reg_req[7:0]``, and the enables of the request, read data
and ``TOD_HIGH`` clock gates (with their 22 clones of the tree). The new
registers are ``error_phase`` and ``hresp``. The edit swept 22 cells of the
old logic, and sign-off's ``equiv`` and ``rtl`` proved the result equal to
the patched netlist and RTL in the first trial.

Trials
------

``seg_top-eco12-01t`` (commit ``d03aea3``). The edit, legalization and
routing of 67 nets took 22 s with 0 router violations. The router's
extraction of the routed edit read -163.7 ps of setup, on the new request
enable, which a weak AND3 drove into 15 clock gate clones (576 ps of slew).
The routed repair resized 6 new cells and added 4 buffers, and left setup at
+23.4 ps and hold at +5.2 ps on its own extraction. Sign-off passed
``equiv``, ``rtl``, ``slack``, ``electrical``, ``lvs``, ``sdc`` and the
rest that it reached, and failed two items::

   FAIL  frozen       5 of 6 items passed
           fail listed: 1 frozen.except names that match no change: eco12_*
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 60.345 ps (at most 60), u_ahb_slave.error_phase$_SDFF_PP0_/CLK; 2 of 8217 pins over

Added cells are no change to ``placement``, so only the removed cells and
the clock tree's two new sinks stay in the exceptions. The script had hung
both new registers on the leaf of the first start register on their clock,
a time-distribution register about 100 um away. The run's ``ir``, ``drc``
and ``routing`` checks were lost, because the next run emptied the same
folder. The own flat timing on sign-off's extraction read +11.8 ps of setup
at SS on the new path from ``hresp`` to ``ahb_hresp``, short of the +15 ps
aimed at, with flat hold at +16.8 ps (SS) and +5.1 ps (FF). The output buffer
lay 70 um from the pin and the inverter before it 70 um further.

``seg_top-eco12-02t`` (commit ``17fb51b`` for the repair). The output buffer
is placed at its pin, as the flow places its output buffers, and the routed
repair aims setup at the flow's 20 ps margin in a hook of its own. The
repair swapped one cell's threshold on the path. Flat setup, on the flow's
extraction, read +23.1 ps at SS with the ECO's path no longer among the
worst.

``seg_top-eco12-03t`` (commit ``cea3523``). Each new register takes the
leaf of the nearest start register on its clock, ``clknet_leaf_90_core_clk``
of ``u_ahb_slave.index[3]`` and ``index[2]``, 3.5 and 5.4 um away. The
database's figures are those of 02t (setup +23.4 ps, hold +5.2 ps on the
router's extraction). Sign-off's ``frozen`` passed here with no cell moved or
resized, 36 added, 22 removed and 184 nets rerouted, which set the ECO's
goals. Its bench passed, but its coverage build failed in the simulator's
compiler (a fork's join variable left out of a split function), which the
bench then avoided by having no fork in the test process.

Mutants of the changed logic
----------------------------

Nine mutants of the slave's new logic are sign-off faults of the ECO
(``tests/cases/eco_faults``). With the first version of the new bench
cases, eight were caught (``--only faults``, 1,782 s) and one survived::

   fail refuse_low_size_bits: no item of bench went from pass to fail

It checks ``ahb_hsize[1:0]`` alone, so a 512-bit transfer (3'b110) would be
served as a word. The bench presented byte, halfword, 64-bit and 1024-bit
sizes only. It now also presents the 128-, 256- and 512-bit sizes, with a
word read-back of each register.

Figures
-------

======================================  ===============  ===============  ==============
Figure                                  01t              02t              03t
======================================  ===============  ===============  ==============
Cells added / removed                   36 / 22          36 / 22          36 / 22
Cells resized / moved                   0 / 0            0 / 0            0 / 0
Nets rerouted                           184              not measured     184
Setup / hold, router's extraction       +23.4 / +5.2 ps  +23.4 / +5.2 ps  +23.4 / +5.2 ps
Flat setup SS (own check)               +11.8 ps         +23.1 ps (flow)  whole run
Clock slew on new registers, TT         60.3 ps          not measured     whole run
======================================  ===============  ===============  ==============
