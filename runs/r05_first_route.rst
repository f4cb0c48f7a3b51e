Run 05: first pass through the clock tree and global route
==========================================================

The flow ran from synthesis through global routing on the trial outline
(4216 x 1406 um core) at eight threads: ``make global-route THREADS=8``.
The floorplan put each macro's top edge 0.8 um above a line of the router's
6.9 um grid, and the SRAM LEFs were run-time copies with a gate area on every
input. The clock stage built the trees with the tool's defaults and repaired
setup and hold on placement parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - time
   * - placement
     - -0.071
     - -0.071
     - 0.096
     - 10 min
   * - clock tree, before repair
     - -0.608
     - -3.984
     - -0.301
     - 1 min
   * - clock tree, after repair
     - -0.003
     - -0.003
     - 0.095
     - 2 min
   * - global route, before repair
     - -1.111
     - -34.701
     - -0.222
     - 19 min

Global routing ended with overflow, and the incremental route after repair
stopped the stage (GRT-0232)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            647028        180297           27.87%             2 /  0 /  4
    met2            690383        166582           24.13%             0 /  3 / 22
    met3            720504        137289           19.05%             3 /  0 / 36
    met4            485450         40435            8.33%             1 /  1 /  7
    Total          2543365        524603           20.63%             6 /  4 / 69

Usage is low overall, and the 25 congested regions lie in two places. Sixteen
are the grid cells along the top edge of bank 2 (y 538.2 to 545.1 um), which
the macro edge cuts 0.8 um above their lower side, each with a horizontal
capacity of 0 to 2 tracks where its port-0 pins are. The other nine are a
column below bank 0's port-0 pins (x 1456 to 1463 um), where the crossbar
logic sits packed against the pin row. The fix for the next run puts each
macro's centre-channel edge on a grid line, and holds cells to half density
in a 40 um strip beyond the halo along the banks' port-0 pins.

The clock tree is the other finding. The core_clk port drove the root nets
across the block itself (1.66 ns, 2.25 ns slew at ss, 0.3 pF), and the
latency ran from 1.5 to 6.5 ns, with the SRAM clock pins up to 1 ns ahead of
the registers that feed them. The worst path at global route was c1_valid to
bank 1's addr0 (-1.111 ns), where the SRAM was clocked 1 ns earlier than the
register. The next run buffers each clock port with a buf_16 beside the pin
(a clkbuf there makes the tree builder skip the net, CTS-0105), builds the
tree without macro insertion delay, and then gives each SRAM clock pin delay
cells until it arrives within 0.3 ns of the mean register arrival. A trial of
the first two on the placed database gave -0.118 ns before repair, against
-0.608 ns.

Utilisation after the clock stage was 48.0%, above the 46% target, so the
cell growth that sizes the outline goes from 1.25 to 1.60 times the
synthesised area. Not run: detailed routing, antenna repair, fill, GDS and
sign-off.
