Taps inside the partitions
==========================

Runs ``seg_top-signoff-01`` and ``seg_top-signoff-02`` reported 1,048
n-wells without a tap, 131 in each partition, and the open list held the
item as a fault of the check. A reading of the merged GDS of
``seg_top-eco-06`` (commit ``8ce0125``) showed otherwise.

The partition's first threshold voltage is LVT, so its 1,316 taps and end
caps are ``TAPCELL_ASAP7_75t_L``: six columns of 132 at local x 25.488 to
150.228 um and an end cap on each side of all 262 rows. The merged GDS
keeps them under that name, in a ``seg_port`` cell that matches the
partition's own GDS instance for instance. The top's rows are RVT first,
and its database placed 28,528 ``TAPCELL_ASAP7_75t_R`` and no
``TAPCELL_ASAP7_75t_L``. The check counts a cell as a tap only if the top
places its master, so no well inside a partition reached one:

======================================  ===============  ====================
Layout                                  Taps as ``_R``   Taps as ``_R``, ``_L``
======================================  ===============  ====================
partition GDS, wells without a tap      131              0
u_port0 in the merged top               131              0
whole merged top (6,721 wells)          1,048            -
======================================  ===============  ====================

Each reported point is the centre of a well that spans the partition's
whole width (x = 83.241 um is the origin 6.912 um plus half of 152.658
um), and each such well touches 10 or 13 of the partition's taps.

The top now places the partition's tap master (``TAP_CELL_NAME`` in
``flow/seg_top/config.mk``, commit ``8cb6c9f``), which has the same size
and supply pins. A copy of the ``eco-06`` database with its taps swapped to
``TAPCELL_ASAP7_75t_L``, merged with the flow's own script, passed
sign-off's ``lvs`` check alone in 1,046 s: all seven items, 0 of 6,721
n-wells without a tap, 0 shorts and 0 of 73,940 nets open. DRC was not run
on that copy. The ``tool:`` row was removed from ``signoff/pending``.
