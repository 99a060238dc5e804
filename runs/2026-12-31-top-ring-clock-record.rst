sve_top from a clean checkout: the ring clock pin and the record
================================================================

``make signoff`` from a clean checkout of 2514376
-------------------------------------------------

``make signoff`` was run from a clean checkout of 2514376 on two other
machines, not in this build folder. Their build folders and reports are
not in this repository. What was read of them is the list of items that
failed outside the pending list, the same on both machines:

.. list-table::
   :header-rows: 1

   * - Item
     - Measured
     - Bar
   * - ``sve_top:electrical:slew/func/SS``
     - 1 pin over: ``clkbuf_0_ring_clk/A``, 92.42 ps
     - at most 90 ps
   * - ``sve_top:electrical:slew/shift/SS``
     - the same pin, 92.42 ps
     - at most 90 ps
   * - ``sve_top:record:cell_area_um2``
     - 8,095 um2
     - 7,655.8 um2 in ``runs/signoff.csv``, within 153
   * - ``sve_top:record:power_mw``
     - 623.06 mW
     - 13.082 mW in ``runs/signoff.csv``, within 0.262

Every other failing item of those runs was on the pending list. Their
other figures (the top's slack, clocks, drops, routing and drc) were not
read here, and are not stated in this record or in the README.

The 90 ps bar of the two slew items is that of sign-off's electrical
check, which holds every pin to the data limit. ``clkbuf_0_ring_clk/A`` is
a load of the ``ring_clk`` port's own net, a clock net, so the limit of
clock paths, 60 ps at SS, applies there, and the pin is 32.4 ps over it.
The project's ``clock-slew`` check holds clock-tree pins to 60 ps, and its
pending row now names this pin. Its report from those runs was not read
here.

The four items are now on the pending list, each with its figure. No limit
was changed and no check was taken out.

The record
----------

The top's rows of ``runs/signoff.csv`` were written by the whole run with
``--record`` on the ECO'd tenth top, on the RTL before the mend of 6a4ce9c
(run record "Whole sign-off runs of the current builds"). That run found no
run of the partition on its GDS, so its power is the top's own cells
alone, 13.08 mW at TT. A run that finds the partition's run counts each of
the eight copies with that run's power, as sign-off's help on levels says,
and the top built from the checkout measured 623.06 mW. The partition's
recorded power is 76.2082 mW at TT on the workload, 609.67 mW for eight
copies; the partition power that the runs above used was not read here.

The recorded cell area, 7,655.8 um2, is the tenth top's own cells after its
south window ECO; the top built from the checkout measured 8,095 um2 of its
own cells. Its clock-tree stage on the earlier build from the checkout
gave 7,802 um2 (run record "Both levels built again from the checkout").

Both figures move with the build, so the record is renewed by ``signoff
run signoff/sve_top.toml --record`` on a top built from the checkout, after
the partition's whole run on the same views. That was not run here: the
build folder was empty, and the partition's build alone took 4 h 17 min at
8 threads (same record), before the top's flow, its ECO stage and the two
whole runs.

The ring clock's port net
-------------------------

Read in the flow's files:

- The flow's SDC leaves the clock ports undriven (``constraints/sve_top.sdc``,
  Drivers and loads), since ``write_timing_model`` would add the driver's
  delay to every arc of the views. Sign-off puts a BUFx4_ASAP7_75t_R at
  each clock port, so the slew of a port's net is seen at sign-off only.
- ``ring_clk`` is handed to the tree builder as a root of its own
  (``SVE_OTHER_CLOCK_PORTS``, ``flow/scripts/top_trunk.tcl``), with
  ``-repair_clock_nets``. The step that puts the root buffer back at its
  clock pin and repeats the wire from the pin (``flow/scripts/post_cts.tcl``
  with ``SVE_ROOT_BUFFER`` and ``SVE_ROOT_WIRE``) runs where
  ``SVE_ROOT_BUFFER`` is set, at the partition only.
- The floorplan generator places the west pins in order of their names
  (``flow/floorplan.py``), so ``ring_clk`` takes the lowest slot of the
  west edge.
- The top's ECO stage buffers output ports over the slew limit, not clock
  nets.

Trial: ``make FLOW_BUILD=build/trial FLOW_THREADS=8
TOP_VIEWS=port-views-placed top-cts`` at 2514376, in an empty folder,
21:59 to 23:06: the top on the placed
partition's views, which carry ideal clocks, through its clock-tree stage.
The flow's stage report: 62,022 cells, 8,743 um2 of cells, WNS -89 ps and
hold -493 ps on the placed views. Those timing figures are not the routed
top's.

``openroad -python -exit scripts/clock_port_net.py DB ring_clk`` on the
bare tree (``4_0_tree.odb``) and on the stage's database (``4_cts.odb``)
gave the same figures in both (excerpt
``runs/excerpts/sve_top_ring_clock_port_net.txt``):

- the ``ring_clk`` pin at (0.08, 21.20) um on the west edge;
- 172 sinks of the ring clock, buffers aside, in the west column between
  y = 55.9 and 205.7 um;
- the port's net has two loads: ``clkbuf_0_ring_clk``, the root of the
  tree that the builder made, at (9.83, 143.78) um, 132.3 um from the pin;
  and ``delaybuf_0_``, the first of the builder's delay buffers ahead of
  the register tree, 21.6 um from the pin.

The port's net thus crosses 122 um of the west column, from the pin below
the ring clock's sinks to the root buffer in their middle, with no buffer
on it. Picture of the west column with that net's flylines:
``runs/pictures/sve_top_ring_clock_west_4_cts.png``, made by
``scripts/clock_port_picture.tcl`` from ``4_cts.odb``. The trial's
database is not the routed top of the runs above, and the place of
``clkbuf_0_ring_clk`` in that top was not read; the trial shows where the
flow puts the pin and the root buffer before routing.

A place estimate of the slew on the trial's database was read and not
used: with the flow's placement parasitics, that session gave the
``core_clk`` trunk over 1.5 ns of slew, which the routed tops' sign-off
runs never showed, so its figures are not comparable with sign-off's.

Open
----

- The slew pin: not tried on a build. Each of these changes the top's
  layout and needs the top built again from the partition's views and its
  whole run: the root buffer of ``ring_clk`` put back at its pin and the
  wire from the pin repeated, as the partition does; the ``ring_clk`` pin
  placed on the west edge beside the middle of the ring clock's sinks.
- The record: renewed only by a whole run with ``--record`` on a top built
  from the checkout.
