.. ------------------------------------------------------------------
.. r5_r6_tree_and_global_route.rst    clock tree and first global route
.. ------------------------------------------------------------------

================================================
R5 and R6. Clock tree and the first global route
================================================

R5 built the clk_core and clk_ring trees on the one-lane placement (R4
with the synchronizer pairs kept together in the chains). The clk_core
trunk runs from the north pin down the channel of the north row, with
leaf clusters of at most eight sinks, the Liberty fanout limit. After the
tree the SDC was read again with ``clock_tree_built`` set, and setup and
hold were repaired at the slow and fast corners. The stage's own report,
with parasitics estimated from placement::

    check  corner     wns ns       tns ns
    setup  slow        0.515        0.000
    hold   slow       -0.014       -0.014
    setup  fast        3.912        0.000
    hold   fast        0.001        0.000
    hold buffer share              1.28 %

The project's clock check (``make clock-check`` on that database, late
arrivals with the 5% derate) measured the targets of Table 1.

.. list-table:: Table 1. Clock figures of R5 at the slow corner
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - clk_core insertion delay
     - 2.7 ns
     - 2.400 ns
   * - clk_core skew over every register and SRAM clock pin
     - 0.6 ns
     - 0.570 ns
   * - clk_ring insertion delay
     - 2.7 ns
     - 1.600 ns
   * - Spread of the port registers (tag stages 1 and 4, chain ends)
     - 0.1 ns
     - 0.079 ns
   * - Hold buffers
     - 8 % of cell area
     - 1.28 %

The skew is set by the SRAM clock pins, which the tree reaches about
0.3 ns before the latest registers of the gated FFT branch, so it has only
30 ps of margin. The insertion delay has 0.3 ns.

R6 routed R5 globally. Before repair the overflow was 59, but setup read
-3.374 ns at the slow corner::

    before repair
    global route overflow            59
    setup  slow       -3.374      -33.752
    after repair
    global route overflow          1810
    setup  slow       -3.002      -49.431

Two kinds of path failed. The worst ran from the ring node's held address
(``u_ring/cross_address``) through the register file's read multiplexer to
``u_regs/cross_rdata``, under a crossing bound of one clk_core period.
The core uses that address only in the cycle after the request has passed
both synchronizer flops, at least two periods after the ring side launched
it, so the bound in ``constraints/tsync_func.sdc`` is now two periods, with
that reason written beside it (commit 920a1c4). The early sign-off run
passes with it, and a new placement with it met setup at +0.49 ns.

The second kind runs from the loader's word register
(``u_fft/u_xbar/load_word``) through the bank hash to the write-data
registers of all four FFT banks, which lie far apart, with slews above 2 ns
on the global-route wires. The repair after global routing did not reach
these paths, and its buffers and moves raised the overflow to 1,810, so
the route stage stopped before detailed routing, as its gate requires.
Hold at the scan inputs of the gated FFT branch (-0.515 ns) was not
repaired either (RSZ-0064).

Not done: detailed routing, antenna repair, fill, GDS, extraction and the
whole sign-off run. The next runs are to place one write-data register set
beside each bank (the loader's data fanned out before the pins), keep the
crossing bound of commit 920a1c4, and judge again at global route.
