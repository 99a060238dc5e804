Wire RC of the flow against sign-off's extraction
=================================================

The fourth routed partition (files of b7cbe8e) left no slew miss by the
flow's own repair, and sign-off found 1,071 pins over the 90 ps limit at SS,
most of them 0 to 20 ps over. ``scripts/rc_compare.py`` compares the flow's
wire estimate with sign-off's SS parasitics of that layout, net by net, on
up to 300 nets a layer group (seed 1, nets of at least 5 um). A net belongs
to a layer group when 80% of its routed length lies on that layer. Sign-off's
SS, TT and FF parasitics are identical files, and its via resistances equal
the flow's.

.. list-table:: Extracted over estimated, per layer group (run4 databases)
   :header-rows: 1

   * - Group
     - Nets
     - Flow fF/um
     - Extracted fF/um
     - C ratio
     - R ratio
   * - M2
     - 201
     - 0.1815
     - 0.1754
     - 0.967
     - 0.784
   * - M3
     - 300
     - 0.1574
     - 0.1762
     - 1.120
     - 0.899
   * - M4
     - 300
     - 0.1872
     - 0.1829
     - 0.977
     - 0.919
   * - M5
     - 300
     - 0.1722
     - 0.1882
     - 1.093
     - 0.981
   * - M6
     - 162
     - 0.1763
     - 0.2038
     - 1.156
     - 0.993
   * - Clock nets
     - 300
     - 0.1724
     - 0.1977
     - 1.146
     - 0.918

The fitted factors that raise the kit's values went into the flow's platform
copy (``flow/tech/make_platform.py``): capacitance times 1.13 on M3, 1.10 on
M5, 1.16 on M6 and 1.11 on the placement estimate, resistance times 1.01 on
M6. Factors under 1 (M2, M4, and resistance elsewhere) are held at the kit's
values, since the copy only tightens the kit. The rest of the gap grows with
the via count (about 0.020 fF a via by a fit with a per-cut term), which a
per-layer figure cannot carry.

.. list-table:: Sign-off's 1,071 slew violators, as flagged by each estimate
   :header-rows: 1

   * - Estimate
     - Flagged over 90 ps
     - Median slew
   * - placement, kit RC
     - 52
     - 79.5 ps
   * - placement, scaled RC
     - 234
     - 84.5 ps
   * - global route, kit RC
     - 164
     - 84.6 ps
   * - global route, scaled RC
     - 416
     - 88.5 ps
   * - sign-off's SS parasitics
     - 1,069
     - 94.8 ps

Since the scaled estimate still reads about 10% low at the median, the
partition's repair now works to a slew and capacitance margin of 20%
(``SLEW_MARGIN``, ``CAP_MARGIN``). The script fails when a parasitics net is
missing from the database or a sampled net is not annotated; both were seen
failing on a changed file. Not run: the script's third failure (a sampled
net missing from an earlier stage's estimate), and TT and FF apart from SS.
