Run 04: mutants and their survivors
===================================

The first mutant run (``signoff run signoff/gcp.toml --only mutants``) caught
26 of 30 mutants over all modules and 20 of 20 in control logic, the bar
exactly. Four survived::

    survivor 1: rtl/gcp_ring.sv:147: 'busy && ack_seen' stuck at 0 in 'read_answered || (busy && ack_seen)'
    survivor 8: rtl/gcp_clock_gate.sv:9: ... clk inverted at pin CLK of gen_lane[1].u_lane.gen_backscatter[18].u_gate.u_icg
    survivor 12: rtl/gcp_sync.sv:13: u_ring.u_request_sync.meta is never reset
    survivor 24: rtl/gcp_ring.sv:285: 'request_command == COMMAND_REPORT' stuck at 0 in ... u_regs.ring_drop_set

Two got better tests. The reset_core run now asserts the core reset while a
ring write is crossing and checks that ``ring_drop`` is set after the release
and stays clear after a reset that cut nothing (survivor 24). A twelfth run
takes the configuration case at an 18.5 ns core_clk, where every read's
answer reaches the node in its exit cycle, the only timing in which the
``busy && ack_seen`` term delivers a read (survivor 1). At 12.8 ns the answer
always lands 76.8 to 89.6 ns after the read starts, before that cycle.

Two cannot be seen at the ports with legal inputs, so they stay listed here.
The inverted clock of one backscatter entry's gate writes the same value half
a cycle early, and no sample reads the table then, because table writes land
only while the block is idle. The unreset first stage of the request
synchroniser differs only when the request toggle is still high at the last
edge of a core reset, which the ring end clears within 150 ns of the reset's
assertion, against a 300 ns minimum reset.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 26 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - bench runs
     - 11
     - 12
