Flat setup over the hierarchy
=============================

The hierarchy report on ``seg_top-eco-06`` (commit ``8ce0125``) read a flat
setup slack of +2.8 ps at SS, where each level alone had +19.5 ps or more.
The worst flat paths were not boundary paths::

   HIER worst setup 2.8 ahb_hready u_ahb_slave.index[2]$_DFFE_PP_/D
   HIER worst setup 11.7 ahb_hready u_ahb_slave.index[3]$_DFFE_PP_/D
   HIER worst setup 17.8 rx5_data[101] u_port5/u_ingress.u_rx_capture.capture_data[101]$_DFF_P_/D

The AHB-Lite input path lies in the top alone, and sign-off's own timing of
the same database gave it +20.3 ps. The difference was the parasitics: the
report read the flow's single ``6_final.spef`` for both corners, while
sign-off extracts its own. Timed on sign-off's extraction of ``eco-06``,
the same report gives +9.9 ps. The hierarchy report now reads sign-off's
extraction of each corner wherever it is newer than the routed netlist, and
says in the skew report which parasitics each corner used (commits
``cc05bfa`` and ``49512f8``).

The boundary paths that come next are the RX line inputs. On
``seg_top-eco-07``, with sign-off's SS extraction, the flat report gives
+15.5 ps, all on RX capture paths, and the path through
``u_port3/rx_data[80]`` reads (SS, ps)::

   961.4  input external delay
    30.6  input1622/Y (BUFx2)           top's input buffer
   203.5  hold51232 .. hold51236        five BUFx4 of hold padding in the top
    98.6  u_port3 input buffer and hold padding
  1295.6  data arrival
  1221.4 + 3.6 + 24.8 (top's BUFx24) + 119.7 (partition's RX tree) - 35.0 - 23.1
  1311.3  data required, slack +15.8

The partition's constraints give its RX inputs the top's window of 961.4 ps
plus 15 ps of top wire (976.4 ps), and the partition alone has +215 ps on
these paths (``seg_port-signoff-02``). The top spends 236 ps on the data
ahead of the partition's pin, most of it the hold padding that shift mode
needs: there the RX inputs count from the RX clock's arrival at the
partition's pin with no hold time outside, while the capture flops are
clocked about 60 ps (FF) after that pin. Its clock side takes 28 ps. So
the top uses about 200 ps of the partition's RX margin, which the
partition's budget does not name but leaves room for.

Setup at SS over the hierarchy is thus bound by the shift-mode hold
padding of the RX inputs, and at +15.5 ps it meets the aim of +15 ps.
Flat hold at FF is read from the same report, and the skew report
(``doc/skew_report.rst``) gives the final figures.
