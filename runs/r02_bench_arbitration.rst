Run 02: first bench runs, and the shared word read
==================================================

The first signoff bench run (``signoff run signoff/gcp.toml --only
lock,design,bench``) passed lock and design and failed 10 of the 11 bench
runs, all on the conflict stall count, against cases generated after the
specification began sharing a word's read between lanes::

    fail run/case=workload: ... STALL_COUNT at 4 lanes (003): read 00000ebc, expected 00000000

Every output word matched. The arbiter still granted two lanes per bank
whatever their words, and its counts equalled the earlier model's exactly
(943 stalls per beam in the workload, a beam time of 1,991 cycles).

A first version of the shared read gave a lane the read-write port when a
lane of another word stood ahead of it, even though its own word was already
on the read-only port. The port address was then the OR of two words, and 9
output words in four runs came out wrong::

    output 687 (beam 1 bin 175): expected ... B 3af0 A 0000, seen ... B 3df0 A 0000

The arbiter now picks the first word asked of each bank for the read-only
port and the first different word among the rest for the read-write port,
and serves every lane on either word.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench runs passing
     - 1 of 11
     - 11 of 11
   * - workload beam_cycles
     - 1,991
     - 1,024
   * - workload conflict_stalls
     - 943
     - 0
