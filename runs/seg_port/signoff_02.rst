Partition rebuilt from a clean build folder and signed off
===========================================================

Run ``seg_port-eco-02`` rebuilt the partition with ``make views-seg_port``
from an empty build folder at commit ``2a5aa94``: synthesis, floorplan,
placement, clock tree, routing, the ECO round and the views took 4.6
minutes on four threads. No sign-off run of the base database stood beside
it, so the ECO round extracted its own parasitics instead of reading
sign-off's. Its closing report read setup +47.8 ps and hold +10.0 ps.

Run ``seg_port-signoff-02`` is one whole sign-off run on that database::

   signoff run signoff/seg_port.toml

It took 23 minutes, and every check passed::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS seg_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

==================================  ========  =======================  =======================
Figure                              Limit     ``seg_port-signoff-01``  ``seg_port-signoff-02``
==================================  ========  =======================  =======================
setup slack, worst mode and corner  >= 0      +47.4 ps                 +47.4 ps
hold slack, worst mode and corner   >= 0      +10.0 ps                 +6.3 ps (func, FF)
core clock skew                     50 ps     19.4 ps                  19.3 ps
core clock arrival, SS                        214 ps                   214 ps
utilisation                         56%       54.9%                    54.5%
IR drop, VDD                        1%        0.33%                    0.33%
mutants caught, all and control     85%, 70%  90%, 90%                 90%, 90%
lines and branches covered          90%       99.6%, 99.0%             99.6%, 99.0%
==================================  ========  =======================  =======================

Hold came out 3.7 ps tighter than in run 01, whose ECO round repaired on
sign-off's parasitics. The least hold is a scan shift path inside the
register block (``g_counter[6]`` to ``g_counter[7]``), which the flat
timing of the hierarchy also reads as the partition's least. The margin
is small for a top whose flat timing reads hold 4 to 6 ps worse inside a
block than the block alone, so ``make signoff`` keeps the partition's ECO
round on its own extraction and the hierarchy report is the judge of it.
