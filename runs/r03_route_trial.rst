.. ----------------------------------------------------------------------
.. r03_route_trial.rst   Clock trees, global route overflow, trial route
.. ----------------------------------------------------------------------

===================================================
R04 to R07 Clock trees, route overflow, trial route
===================================================

R04 to R07 ran the RTL of commit a1cc6f2, the last RTL change before the
protocol RTL of R08. The layout flow was first committed in d0acd02, and
whether these runs used it exactly as committed is not recorded. This record
was written at commit b635ac6, which holds that RTL and flow.

The clock-tree stage (R04) built six trees with the memory clock pins taken off
before the tree and hung on copies of the nearest register leaf buffer after
it. The tree builder gave core_clk 288 to 319 ps of insertion and 30.7 ps of
skew. The project's clock report on the same database read the figures below.

.. table:: Clock report on the clock-tree database

   ========== ============== ============= ============== =============
   Clock      SS skew (ps)   SS insertion  FF skew (ps)   FF insertion
   ========== ============== ============= ============== =============
   core_clk   45.9           334.2         31.7           196.2
   rx_clk0..3 19.8 at most   96.0 at most  n/a            n/a
   tx_clk     1.2            143.9         n/a            n/a
   ========== ============== ============= ============== =============

Global routing (R05) stopped on 96 overflowing gcell edges. Every edge was one
track over the capacity that the layer adjustments leave, 52 of 71 of them (in
a later run) around the sequence memory at the north edge and the ``cell_in``
pin field, mostly on M6, and the rest at the mouths of the payload channels.
Moving the sequence memory 12 um lower took one run from 23 to 19 edges, and
an M2 to M6 adjustment of 0.20 in place of 0.25 took it to 8.

To see the later stages, a trial copy of the route stage accepted the overflow
(R06). It left 36 router violations, none from signal routing itself: 25
spacing markers between the VDD and VSS straps on M8 and M9, 10 at pins where
stacked payload and header memories touch, and one between the two counter
register files. Its setup slack was +14.7 ps and its fast-corner hold -4.3 ps,
which the ECO stage (R07) mended with 19 hold buffers.

The fixes that follow are a halo and blockage around the sequence memory, a
gap between stacked memories, and a strap pitch on M8 and M9 that keeps the
two supplies apart.
