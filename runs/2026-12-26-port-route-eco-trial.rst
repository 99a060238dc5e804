Buffer ECO after routing on the partition, a trial
==================================================

The repair after routing only swaps flavours, which left 1,071 pins over
the slew limit at SS on the fourth routed partition. A stage that inserts
and sizes buffers on the routed database was tried on a copy of it, timed
against sign-off's own SS and FF parasitics, with 4 threads: repair slew and
capacitance with a margin (15% and 10%), repair setup and hold where they
miss, legalize only the new and resized cells with every other cell locked,
take the wires off the changed nets, route them again and fill.

The repair and the legalization worked: 1,414 slew violations found, 2,389
buffers in 1,400 nets, 54 cells resized (area +1.4%), one setup endpoint
mended (-10.9 to +2.4 ps) and 37 hold buffers; the legalizer moved the
2,481 unlocked cells by 0.2 um on average and 14.4 um at most. By the
estimate one pin stayed over the limit.

Routing the 3,935 changed nets again did not finish. Incremental global
routing in a fresh session was still maze routing after 22 minutes, and
after 8 minutes with 10 congestion iterations; with infinite capacity it
finished in under a minute but put almost every new net on M2 and M3.
Detailed routing then spent 25 minutes on pin access for the whole block
and stopped in its first pass on a pin without an access point on a net
that the repair had not touched::

    [ERROR DRT-1231] Pin u_context/g_service\[18\].fdv_max_q\[26\]$_DFF_P_/D does not have access point

With that net's wires taken off too, the next pass reached 45,918
violations at 90% and stopped on another such pin, and the trial was ended
90 minutes after it started. The repair also did not repeat: from one
database it inserted 2,091 buffers in two runs and 2,389 in two others.

The slew limit is therefore approached before routing instead (run record
"Wire RC of the flow against sign-off's extraction"), and the stage is not
in the flow. Not run: sign-off on any result of the trial.
