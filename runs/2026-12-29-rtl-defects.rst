Two RTL defects: the colour rule and a core reset at the ring crossing
=====================================================================

Both defects were mended in the RTL at 6a4ce9c, with the tests at 3f654cb
and 1eb6997 and the documents at 81b4405. Both levels are then built again
from RTL (run record "sve_port, rebuilt on the mended RTL").

Green frames beyond Tc
----------------------

In colour-aware mode the update stage let a frame be yellow only when its
input colour was 1, so a frame marked green that overflowed ``Tc`` but
fitted ``Te`` was red. A two-rate, colour-aware profile takes any frame not
marked red into ``Te``. With a profile of CIR 0, EIR 0, CBS 1 and EBS 4,
colour aware, and two green 64-byte frames of one service, the second frame
was red: table 4 read 0 frames and port register 0 (``red_frames``) read 1.
``yellow_allowed`` in ``sve_port_update`` now takes input colours 0 and 1,
and the reference model follows.

Status 2 after a core reset
---------------------------

The ring station and the configuration master judged a core reset apart.
When the station accepted a request while its synchronized view of the core
reset still showed the core running, it raised ``req`` after the master's
first cycle out of reset, so the master did not count the request as stale
and served it after its hold-off, while the station turned the answer into
status 2. A write of ``window_length`` with the core reset 6 to 17 cycles
after the request's last byte was answered with status 2 and yet read back
the written value. The station now abandons a handshake whose ``ack`` it has
not seen as soon as it sees the core reset: ``req`` is dropped (or never
raised) and status 2 is answered at once. The master then finds ``req`` low
when its hold-off ends and serves nothing. The station's ``core_reset_seen``
flag went with it, since every case that it marked now ends in the abort.
``make mutant-proofs`` passes on the mended station.

Tests
-----

Each new test was run on the RTL of 88f6f93 and on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of 88f6f93
     - Mended RTL
   * - model, ``test_color_aware_green_frame_past_the_committed_bucket_is_yellow``
     - fails (``assert 2 == 1``)
     - passes
   * - top bench ``test=metering`` (the two frames on port 3, service 5)
     - fails: "port 3 register 0 reads 1 (status 0), the model gives 0 to 0"
     - passes
   * - partition bench ``sve_port_tb``, ``green_spill``
     - fails: "second frame yellow: table 4 index 5 reads 0000000000000000,
       expected 0000000800000001"
     - passes, seeds 1 and 2
   * - top bench ``test=reset_write``, ``write_after_reset_sweep``
       (``window_length``, ``age_period`` and a profile, reset 0 to 40, 48
       and 56 core cycles after the last byte)
     - fails with 36 errors, at 6 to 17 cycles for all three writes
     - passes
   * - top bench ``test=reset_write``, ``late_refusal_sweep``
     - not run
     - passes: status 2 up to 2.97 ns after ``core_rst_n`` rises, status 0
       from 3.61 ns

The figure of the last row is the one that the interface gives for the
time after a core reset during which a request can still be refused.

Function checks at both levels
------------------------------

``make function-port function-top`` (``signoff run ... --only
lock,design,bench,coverage,mutants -j 3``) on the mended RTL with the new
tests:

.. code-block:: text

   SIGNOFF PARTIAL sve_port (not signed off): 5 passed; not run: ...
   SIGNOFF PARTIAL sve_top (not signed off): 5 passed; not run: ...

The bench passed 15 of 15 items at the partition and 16 of 16 at the top,
coverage 5 of 5 and 7 of 7, mutants 2 of 2 at each level. The RTL change
gave the top a new draw of mutants, in which mutant 5 (``te_ext[26]`` stuck
at 0 in the carry term of the coupled excess test of the refill) survived.

The survivor was taken up with a new segment of ``test=metering`` (175ef77):
on every port a coupled, colour-aware service with CBS and EBS of 512
(caps of 2^27 tokens) is drained by two 8,192-byte frames to 3 * 2^25
tokens in each bucket, so that the next refill spills past the EBS cap
with bit 26 set in ``Tc``, ``Te`` and ``k_e2``; the yellow-marked frames
that follow end with one that is red when ``Te`` is capped and yellow when
it is not. On a copy of the RTL with the mutation made by hand in every
port, ``signoff run signoff/sve_top.toml --only bench`` failed 2 of 16
items (``port 2 register 0 reads 0 (status 0), the model gives 1 to 1``);
on the RTL it passed 16 of 16. The function checks were then run again
(``--only lock,design,bench,coverage,mutants -j 3``):

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants
     - Closing line
   * - sve_port
     - 30 of 30 and 20 of 20 caught, one more in each draw proved
       equivalent by sign-off; control mutants 95.0% by the design's own
       bench alone
     - ``SIGNOFF PARTIAL sve_port (not signed off): 5 passed``
   * - sve_top
     - 30 of 30 and 20 of 20 caught, mutant 5 by ``test=metering``
     - ``SIGNOFF PARTIAL sve_top (not signed off): 5 passed``

Coverage passed at both levels: the partition 617 of 617 lines and 233 of
233 branches, the top 994 of 1,002 lines (99.2%) and 409 of 412 branches
(99.3%). The top's misses include the configuration master's stale answer
(``answer_stale`` in ``sve_cfg_master``, its two branches and their lines),
which the mend leaves unreached at the rated clocks: the station drops
``req`` within a few ring cycles of seeing the core reset, long before the
master's 64-cycle wait ends. The answer is kept, because with a ring clock so
slow that the station sees the core reset only after the master's wait has
ended, it is what stops the master from serving a request that the station
then refuses. No coverage exclusion
was written for it, and a mutant drawn there would survive the bench.

Not run here: a control with the mutant in port 2 alone and the earlier
cases.

