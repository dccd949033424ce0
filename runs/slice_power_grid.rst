Slice power grid at floorplan
=============================

The slice grid was sized by ``make ir-estimate`` on the floorplan database, before any cell was
placed. The run spreads the standard cells evenly over the rows, gives each an equal share of the
logic power, gives each SRAM 4 mW, and analyses VDD and VSS with the grid fed over its M6
supply pins, as the top feeds it. The logic power is the timer's figure with every input
toggling each cycle (36.3 mW for 18,951 cells on the present netlist), so the total is 52.3 mW.
It has no wire load and no placement, so it is an estimate. The target is 0.4% of 0.63 V at virus power (0.5% at
1.25 times).

The first sweep ran on the first floorplan (core 114.48 x 108.54 um, 36.6 mW of logic). The
first grid copied the platform's (M5 and M6 straps at 5.4 um). Its drop was spread over the
whole slice, with a median of 2 mV and a worst of 8.7 mV at the top corners, where the last M6
strap lies 4 um below the core edge. Most of the drop was in the M1 and M2 rails between M5
straps, so the M5 pitch was cut first, then the M6 pitch. Two further faults showed in the maps.
An M5 strap that straddled a macro edge got no via to the macro bars (110 PDN-0110 warnings),
and the rails that end at the halo of bank 1 were fed from a strap 1.8 um away, because the
nearest strap overlapped the rail end by 10 nm. The M5 offset of 1.12 um puts a strap pair just
inside both rail ends next to the macro columns and none across a macro edge.

==============================================  ===========  ===========
M5 pitch, offset / M6 pitch, offset (um)        VDD drop     VSS drop
==============================================  ===========  ===========
5.4, 0.3 / 5.4, 0.513 (platform)                1.384%       1.068%
2.7, 2.0 / 5.4, 0.513                           0.654%       0.564%
1.8, 2.0 / 5.4, 0.513                           0.492%       0.337%
1.8, 2.0 / 5.4, 2.6                             0.454%       0.342%
2.7, 2.0 / 2.7, 1.3                             0.501%       0.450%
1.8, 2.0 / 2.7, 1.3                             0.407%       0.263%
1.8, 1.12 / 5.4, 2.6                            0.412%       0.401%
1.8, 1.12 / 2.7, 1.3                            0.323%       0.317%
==============================================  ===========  ===========

Percentages are of 0.63 V at virus power. In this first sweep the worst nodes of every grid lay
at row ends, and some of them belonged to cells that the spreading had left hanging over the end
of a row, off the rail. The estimate now moves such a cell to the next row. The sweep was
repeated with the corrected estimate on the 53% floorplan for the grids that decide the choice:

==============================================  ===========  ===========  ===============
M5 pitch, offset / M6 pitch, offset (um)        VDD drop     VSS drop     at 1.25 times
==============================================  ===========  ===========  ===============
5.4, 0.3 / 5.4, 0.513 (platform)                1.375%       1.310%       1.719%
2.7, 1.12 / 5.4, 2.6                            0.551%       0.547%       0.689%
1.8, 1.12 / 5.4, 2.6                            0.314%       0.325%       0.406%
1.8, 1.12 / 2.7, 1.3 (chosen)                   0.254%       0.265%       0.332%
==============================================  ===========  ===========  ===============

The grid with M6 at 5.4 um meets 0.4% at virus power but sits on the 0.5% share at 1.25 times
with cells spread evenly. Placed cells cluster (the port registers along the spine edge, the
window next to the banks), so the M6 pitch of 2.7 um was kept for its margin. The chosen grid
has 0.12 um M5 straps in pairs at 1.8 um and 0.288 um M6 straps in pairs at 2.7 um. It takes
about a fifth of the M5 tracks and a quarter of the M6 tracks. The return bus keeps two M6 tracks
per bit between the straps (the floorplan script stops with FLW-902 otherwise).

Not checked: the drop with placed cells and the bench's activity, which sign-off measures, and
electromigration.
