Slice size against WINDOW_DEPTH
===============================

The slice was synthesized with the flow's own synthesis script (hierarchical, LVT flops, SLVT
for repair, slow corner, no adder map, ``-noabc``) at three window depths. The depth was passed
as a top-level parameter at synthesis only (``VERILOG_TOP_PARAMS="WINDOW_DEPTH 32"``), so the
committed default stayed in the RTL. Counts are leaf cells from the Yosys statistics of
``twr_slice``, including the four SRAM macros and the clock gates, before scan replacement.

=============  ======  ===========  =========================
WINDOW_DEPTH   cells   area (um2)   distance from 24,000
=============  ======  ===========  =========================
32             17,536  5,593        6,464
64             18,960  5,831        5,040
96             20,054  6,026        3,946
=============  ======  ===========  =========================

The area includes the four macros (2,751 um2 by their Liberty view). An earlier version of the
slice RTL gave 20,881, 22,139 and 23,475 cells at the same three depths, so the counts follow the
RTL. ``make slice-synth`` repeats the count at the committed depth.

Depth 96 comes nearest to 24,000 cells, and no legal depth reaches it. The window grows the
slice by 35 to 45 cells per entry (the entry registers and the match), so the remaining distance
is in the rest of the slice, not in the window. Depth 96 also shortens a slot to four flits
(S = 4), which cuts the largest batch to 12 points and adds a header flit for every 12 points on
the exchange. The committed default stays at 64 until the architecture decides otherwise.

Not checked: timing at depths 32 and 96 (only synthesis was run there).
