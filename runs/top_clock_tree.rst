Top clock tree
==============

Runs ``top-cts`` on the placed top, slow and fast corners loaded. Figures at SS before repair,
parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - run
     - slice views, tree
     - result
   * - 1
     - views from the placed slice (no tree: ``clk`` pin capacitance 845.7 fF, shortest clock path
       0 ps); stock builder
     - the builder padded the slices' pins with a chain of about 90 delay buffers (over 2 ns);
       stopped
   * - 2
     - views from the globally routed slice (insertion 222 to 297 ps); stock builder
     - slices and the 66 clock gates on one tree, the registers padded by 317 ps on another:
       clock-gate enables miss by 252.6 ps, worst setup -195.9 ps, hold -152.3 ps; stopped
   * - 3
     - as 2; slices off the tree while it is built, then an equal-tap trunk (root, two
       branches, four taps in the spine, each tap feeding one column's two pins); the top tree
       padded at its root to the slices' mean register arrival (``top_trunk.tcl``)
     - slice pins within 0.9 ps of each other (465.7 to 466.6 ps); setup -192.6 ps, hold
       -130.3 ps before repair, the gated tree about 290 ps ahead of the register tree in places
   * - 4
     - as 3, and the clock-gate tree padded at its root until the gated registers reach the
       ungated registers' mean
     - setup -127.7 ps, hold -115.8 ps before repair; after repair setup -21.4 ps, hold
       -13.1 ps, with 13,541 hold buffers
   * - 5 to 7
     - as 4, builder settings compared before repair (arrivals over all 9,061 registers, pclk's
       644 included at the low end)
     - stock: 95% 807.1 ps, max 819.2 ps; leaf clusters of 10 within 25 um: 810.9 / 825.2 ps;
       BUFx12 and BUFx16f with balanced levels: 794.0 / 803.0 ps, taken for the flow
   * - taken
     - as 4 with the settings of run 7, hold margin 3 ps (commit 590efe3)
     - setup -157.4 ps, hold -120.4 ps before repair; after repair setup -27.2 ps (TNS -62.1 ps),
       hold -10.7 ps, with 11,226 hold buffers; this database went on to global routing

Top register arrivals on the clk tree in run 4 spread from 677 to 858 ps (5% to 95%: 688 to
822 ps); one leaf buffer of the register tree took 194 ps. The skew window of the plan (17.5 ps
around the target) is far off: the builder's tree over a spine of 500 by 60 um between the
slices, with its buffers kept off the slices, is the cause to work on next.
