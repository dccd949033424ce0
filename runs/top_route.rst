Top routing
===========

Global routing of the top after its clock tree (``top-cts``: trunk, padded trees, 11,226 hold
buffers, setup -27.2 ps and hold -10.7 ps at SS after repair with placement estimates).

First run, stock settings (30 congestion rounds): the demand sits at the spine's centre, where
the crossbar gathers the exchange buses of all eight slices. Every horizontal wire of the spine
crosses its centre line on M2, M4 and M6 alone (the slices block M1 to M6 and M7 runs vertical,
M8 and M9 carry the grid), and the eight exchange ports of 140 bits each way come close to that
cut's free tracks. Gcells over capacity by round: 578 (5), 183 (10), 37 (15), 23 (20), 22 (25),
all within x 150 to 300 um, y 100 to 200 um. The run was stopped at round 25 of 30 at two minutes
a round, since it no longer converged.

The first pass therefore routes globally with 5 rounds and ``-allow_congestion`` and gives what
is left to detailed routing, which stops after ``TOP_ROUTE_ITERATIONS`` passes
(``flow/flow.mk``). The cure belongs to the floorplan: a taller spine at its centre, or the
crossbar's output registers spread along the spine next to their slices so that only one copy of
each bus crosses the centre.
