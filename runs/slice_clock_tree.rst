Slice clock tree
================

Runs ``slice-cts`` on the placed slice (``slice-place``, d576e9e), slow and fast corners loaded,
hold repaired at the fast corner. Figures at SS unless noted, parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - after the tree, before repair
     - after repair
   * - 1
     - stock SDC budgets for ``scan_en``; hold margin 15 ps; SRAM clock pins joined to the nearest leaf
     - setup -163.9 ps (``scan_en`` to clock-gate SE pins), hold -62.9 ps
     - setup -17.3 ps on SE pins, hold repair stopped by RSZ-0060 after 4,622 buffers
   * - 2
     - flow SDC gives ``scan_en`` the whole cycle (no sign-off mode times it); hold margin 3 ps;
       repair may add buffers up to 40% of the instances; SRAM clock pins on the nearest ungated
       leaf (run 1 had put two on a packer stage's gated clock)
     - setup +43.8 ps, hold -62.9 ps
     - setup +43.8 ps, hold +2.9 ps, 4,730 hold buffers; this database is the one routed
   * - 3 (trial)
     - as 2, scan chains ordered by leaf clock net after the tree (commit 7780399)
     - setup +48.2 ps, hold -72.8 ps
     - setup +48.2 ps, hold +3.0 ps, 2,879 hold buffers

Run 2 with placement-estimated parasitics: register clock arrivals 295.0 to 355.0 ps, 5% to 95%
300.8 to 330.9 ps, mean 316.9 ps over 6,283 registers. The builder puts the 97 clock gates on a
tree of their own and balances it against the register tree only roughly, so the spread is about
twice the 17.5 ps window of the skew plan; the flat timing script judges the window on the routed
slice.

The hold misses before repair are shift paths: the flops' QN drives the next SI with no logic
between, and skew between leaves of about 30 ps. Ordering each chain by leaf clock net (run 3)
cut the hold buffers by 39%; the worst remaining misses are ports (``scan_in`` against the mean
arrival) and gated against ungated registers.
