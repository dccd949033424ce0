Runs
====

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty,
from the flow SDC of each level, clocks ideal and parasitics estimated after placement. Hold is
before any hold repair. Overflow and DRC count need global and detailed routing, which none of
these runs reached. The func view holds ``scan_en`` and ``test_mode`` at 0.

========================  ==================  ====================  ==========  =========  ========  =======  ==============
run                       stage reached       WNS (ps)              TNS (ps)    hold (ps)  overflow  DRC      area (um2)
========================  ==================  ====================  ==========  =========  ========  =======  ==============
slice_window_depth        synthesis           not timed             not timed   not timed  not run   not run  5,593 to 6,026
slice_power_grid          floorplan, grid     not timed             not timed   not timed  not run   not run  6,387
slice_place, core 51.4%   detailed placement  +0.3                  0           -3.4       not run   not run  6,482
slice_place, adder map    detailed placement  -245.1 (func -245.1)  -38,261     -5.7       not run   not run  6,536
slice_place, core 53.0%   detailed placement  -21.2 (func +73.5)    -6,682      -7.1       not run   not run  6,477
top_place, blockages      detailed placement  failed (DPL-0033)     not timed   not timed  not run   not run  not reported
top_place, earlier views  detailed placement  -3,578 (func +54.1)   -1,011,229  +39.7      not run   not run  106,492
top_place                 detailed placement  -3,585 (func -73.4)   -1,275,231  +39.6      not run   not run  106,491
top_place, mask copy      detailed placement  -3,574 (func +71.0)   -1,338,999  +39.7      not run   not run  not recorded
top_power_grid, first     floorplan, grid     not timed             not timed   not timed  not run   not run  not recorded
top_power_grid, widened   floorplan, grid     not timed             not timed   not timed  not run   not run  not recorded
slice_clock_tree, 1       clock tree          -17.3 (SE pins)       -3,472      stopped    not run   not run  not recorded
slice_clock_tree, 2       clock tree          +43.8                 0           +2.9       not run   not run  not recorded
slice_clock_tree, 3       clock tree, trial   +48.2                 0           +3.0       not run   not run  not recorded
slice_signoff             routed, sign-off    +51.3 (extracted)     0           -14.4      0         0        4,276
top_clock_tree, 1, 2      clock tree          stopped               stopped     stopped    not run   not run  not recorded
top_clock_tree, 4         clock tree          -21.4                 -59.1       -13.1      not run   not run  not recorded
top_clock_tree, 5 to 7    clock tree, trials  not repaired          not run     not run    not run   not run  not recorded
top_clock_tree, taken     clock tree          -27.2                 -62.1       -10.7      not run   not run  not recorded
top_route, stock          global route        not timed             not timed   not timed  22 gc     not run  not recorded
top_signoff               global route only   not timed             not timed   not timed  10,401    not run  not recorded
top_clock_tree_north      clock tree          +4.7                  0           +1.6       not run   not run  not recorded
top_floorplan             global route        -183.1 / +42.3        not run     -29.1      0         not run  6,707 (top)
slice_rebuild             detailed route (1)  +6.9                  0           -0.03      0         22,427   8,152
slice_closure, 1st tree   global route        +16.9                 0           +1.8       13        not run  not recorded
slice_closure             detailed route      +15.1 / -33.2         -151.2      -33.3      0         0        not recorded
slice_closure, roots GRT  global route        +10.6                 0           +3.0       0         not run  not recorded
slice_closure, routed     sign-off (no ECO)   -16.9 (extracted)     -58.8       -5.1       0         0        5,934
slice_closure, incr. ECO  detailed route      not timed (stopped)   not timed   not timed  not run   1.2 M    not recorded
slice_closure, cell ECO   sign-off timing     -17.3 (extracted)     -25.1       -28.7      0         0        not recorded
slice_closure, vt ECO     ECO sessions        +14.2 (extracted)     0           +2.0       0         0        not recorded
alloc_loop, alone         detailed placement  +31.5 (loop +40.6)    0           +19.0      not run   not run  2,089
alloc_loop, top           detailed placement  -122.9 (alloc -17.9)  -3,225      +1.7       not run   not run  133,927
top_floorplan3            global route        -57.4 / -158.1        -22,716     -18.3      0         not run  8,055 (top)
top_closure, 1            global route        -43.3 / -110.3        -11,996     -13.3      0         59,336   not recorded
top_closure, 2            global route        -45.0 / -61.1         -901        +1.38      0         not run  not recorded
top_closure, 3 (skew)     clock tree          -32.7                 -728        -2.65      not run   not run  not recorded
top_closure, 4            global route        -20.5 / -65.3         -4,935      -21.7      0         57,220   not recorded
top_closure, 5 tall box   detailed placement  failed (DPL-0036)     not timed   not timed  not run   not run  not recorded
top_closure, 5 split 30%  detailed placement  -166.7                -21,639     +6.89      not run   not run  not recorded
top_closure, 5 box 30%    detailed placement  -117.9                -10,909     +7.73      not run   not run  not recorded
top_closure, 4 hold GRT   global route        -65.3                 -4,976      +0.13      0         57,884   not recorded
top_closure, 5            global route        -4.45 / -64.8         -2,334      -1.52      0         62,100   not recorded
top_closure, 5 scan copy  clock tree          -4.45                 -17.2       -3.69      not run   not run  not recorded
slice_closure, rebuild    sign-off            +14.2 (extracted)     0           +2.0       0         0        5,934
top_closure, 6 TD place   detailed placement  -757.0                -164,349    not timed  not run   not run  not recorded
top_closure, 6 no TD      detailed placement  -441.7                -10,681     not timed  not run   not run  not recorded
top_closure, 6 place      detailed placement  -118.2                -7,091      +8.68      not run   not run  135,558
top_closure, 6            global route        -16.4 / -135.7        -4,731      -27.2      0         46,595   not recorded
top_closure, 6 pad copy   global route        not timed             not timed   not timed  0         not run  not recorded
top_closure, 6 routed     detailed route      not timed             not timed   not timed  0         118      not recorded
top_closure, 7 place      detailed placement  -119.6                -7,313      +8.65      not run   not run  135,558
top_closure, 7            global route        -18.7 / -44.1         -605        -6.6       0         not run  not recorded
top_closure, 6 sign-off   sign-off, partial   -150.3 (extracted)    -8,038      -28.9      0         118      not recorded
top_closure, 7 droute     detailed route (2)  not timed             not timed   not timed  0         12,919   not recorded
top_closure, 7 routed     detailed route (9)  not timed             not timed   not timed  0         0        not recorded
top_closure, 7 sign-off   sign-off, partial   -49.0 (extracted)     -2,006      -15.5      0         0        not recorded
top_closure, 7 vt ECO     sign-off, partial   -49.0 (extracted)     -488        -6.2       0         0        not recorded
top_closure, 8            global route        -30.1                 -215        +0.15      0         not run  not recorded
top_closure, 8 routed     detailed route (9)  not timed             not timed   not timed  0         0        not recorded
top_closure, 8 vt ECO     sign-off, partial   -14.9 (extracted)     -116        -3.8       0         0        not recorded
top_closure, 8 grid ECO   sign-off, partial   -14.9 (extracted)     -117        -5.2       0         0        not recorded
alloc_loop, 7af2a9f       detailed placement  +48.4 (loop)          0           not timed  not run   not run  1,915 (alone)
top_closure, 9 place      detailed placement  -127.4                -7,666      +9.21      not run   not run  132,841
top_closure, 9 tree       clock tree          -34.0                 -1,271      -3.37      not run   not run  not recorded
top_closure, 9            global route        -12.7                 -77         +2.82      0         not run  not recorded
top_closure, 9 routed     detailed route (9)  not timed             not timed   not timed  0         0        not recorded
top_closure, 9 vt ECO     sign-off, partial   -23.9 (extracted)     -137        -25.2      0         0        not recorded
top_closure, 10 trials    detailed placement  -159.9 to -323.2      to -38,877  not timed  not run   not run  not recorded
slice_signoff, c6176f0    sign-off (again)    +14.2 (extracted)     0           +2.0       0         0        5,934
top_closure, 10 place     detailed placement  -159.6                -14,247     +9.40      not run   not run  135,706
top_closure, 10 tree      clock tree          -25.9                 -414        -12.2      not run   not run  not recorded
top_closure, 10           global route        -37.5                 -405        -67.3      0         not run  not recorded
top_closure, 10 routed    detailed route (12) not timed             not timed   not timed  0         0        not recorded
top_closure, 10 vt ECO    sign-off, partial   -37.0 (extracted)     -639        -19.5      0         0        not recorded
slice_signoff, df59b05    sign-off (again)    +14.2 (extracted)     0           +2.0       0         0        5,934
top_closure, 11 place     detailed placement  -166.9                -13,499     +9.57      not run   not run  133,305
top_closure, 11 tree      clock tree          -24.8                 -561        -2.84      not run   not run  not recorded
top_closure, 11 grt       global route        stopped               stopped     stopped    12,435    not run  not recorded
top_closure, 11 grt kept  global route        -27.2                 -683        -1.38      6,036     not run  not recorded
top_closure, 11 droute    detailed route (9)  not timed             not timed   not timed  6,036     1,319    not recorded
top_closure, 11 trial     global route        -211.7 (no repair)    -19,261     not timed  0         not run  136,067
top_closure, 11 trial     clock tree, trial   -222.0 (no repair)    not run     not run    not run   not run  not recorded
top_closure, 12 place     detailed placement  -168.4                -13,646     +9.57      not run   not run  136,067
top_closure, 12 tree      clock tree          -19.3                 -528        -4.83      not run   not run  not recorded
top_closure, 12           global route        -49.8 (repaired)      not timed   -126.5     0         not run  not recorded
top_closure, 12 taps      global route, trial -137.6 (no repair)    -6,638      -149.0     0         not run  not recorded
top_closure, 12 trees     clock tree, trial   -468.5 to -469.6      not timed   -521.8     not run   not run  not recorded
top_closure, 12 layers    global route, trial not timed             not timed   not timed  not read  not run  not recorded
alloc_loop, ca96da0       detailed placement  +39.9 (loop)          0           not timed  not run   not run  not recorded
========================  ==================  ====================  ==========  =========  ========  =======  ==============

The two top_power_grid rows are grid-only IR runs at the top's floorplan. The first grid failed
the 2.0% limit (VDD 3.234%, VSS 5.181% at virus power); the widened grid reads VDD 1.586% and
VSS 1.175% (Top power grid at floorplan).

Clock tree, routing and sign-off rows: the clock-tree rows are after repair, with placement
estimates at SS (hold at FF); slice_signoff is signoff's own extraction and timing, hold at FF;
top_signoff ran on global routes only (Top routing), so its DRC row is not a routed figure.
Overflow is in units of track demand, or in gcells (gc). Run 11's two global-route rows are the round stopped
at 12,435 units and the one kept with its congestion; its trial rows are the placement with the return-bus port
buffers moved beside their pins (global route before repair) and that placement's tree built again with
``-balance_levels`` (before repair). alloc_loop, ca96da0 is the allocator alone with the pressing matches, the
fourth version in its record.

Each run that decided something has a record: Slice size against WINDOW_DEPTH, Slice power grid
at floorplan, Slice synthesis mapping (the adder map run), Slice placement (the other slice
placements and the floorplan check), Top placement (all three top placements), Slice clock
tree, Top clock tree, Top routing, Slice: first whole sign-off run, Top: first whole sign-off
run and Allocator grant loop.

Rows of this pass: top_clock_tree_north ran on the first floorplan with the clock pin moved
(runs/top_clock_tree_north.rst); top_floorplan is placement and a global route without the
tree (runs/top_floorplan_destination.rst), WNS at placement and at global route;
slice_rebuild is the slice of RTL 02f9eed, whose DRC figure is detailed routing's first pass
before the run was ended for memory (runs/slice_rebuild.rst).
slice_closure is the slice of the committed outline with the tree's balance fixed and M5's
routing adjustment at 10% (runs/slice_closure.rst); its WNS is after the tree with placement
estimates and then from the final stage's report, TNS and hold from that report (hold at FF), and
its DRC figure is the detailed router's own count after its seventh pass. The five rows
after it are the rebuild with the gated roots at default spacing: global route (placement
estimates), sign-off's own run on the routed database before any ECO (cell area from it), the
ECO with new cells and an incremental route (stopped; its DRC figure is the router's count after
its first pass, 1,223,266; a second try with the guides read back had 492,998 by 30% of the die), the ECO with new cells routed again from the start (TNS from the flow's report), and the
threshold-swap ECO as its corner sessions read it with sign-off's SPEF. The row before it is
the first tree on that outline, whose balance pass left registers 55.1 ps from their mean and
whose global route stopped with 13 units of overflow.

The alloc_loop rows are the allocator of f70b1f7 (and of 7af2a9f, with the destination choice by free entries) alone with scan flip-flops in a scratch flow, and the
top of the same RTL with the allocator's region widened to 126 um (runs/allocator_loop.rst). The top's
WNS is the crossbar's, with the allocator's own worst path in parentheses.
top_floorplan3 is the top around the larger slice, with the 63.856 um spine, the registered grant and the
allocator of db0a477 (runs/top_floorplan3.rst). Its WNS is at placement and at global route, TNS and
hold at global route (hold at FF), and its overflow is after global routing with M4 and M6 at 10% adjustment.

The top_closure rows are the top of the current RTL (runs/top_closure.rst): WNS after the tree with placement
estimates, then at global route (run 1 and run 4 without repair, run 2 with it), TNS and hold at the last stage
named, hold at FF from the flow's two-corner session. Their DRC figure is the detailed router's count after its
first pass; neither run finished routing. Run 4's global route is the one with clock nets on M5 to M7, and its
router count is of the same placement with clocks on any layer. Run 5 (allocator in one box, arbiters by row,
d5607ee) repairs hold at global route; its router count after the second pass was 19,975. The three rows before it are
run 5's floorplan trials at placement (allocator boxes over the spine's whole centre height, which left 532
free cells unplaced; the run-4 shape at 30%; one box at 30%), with hold before repair; run 4 hold GRT is run
4's tree routed again globally with hold repair at global route, its router count after the first pass; run 5
scan copy is run 5's placement through the tree with the scan outputs' buffers at their ports (116a419). slice_closure, rebuild is the slice built again
from a clean folder and signed off (cdd5c6e).
Run 5's router was later taken to a third pass, 16,690 violations. The run 6 rows are the 85.744 um spine
(ea9da1f): placement with the timing-driven placer, whose buffers stood outside the allocator's box; without
it, when the nets into the slices had no transition limit; and with the 320 ps limit, the placement that went on
(area from its report); 6 pad copy is that global placement legalized again with the allocator's cells padded and routed globally without the tree, whose guides over the allocator matched the unpadded placement's. Run 6's WNS is after the tree and legalization, then at global route, hold at FF after
hold repair at global route, and its DRC figure the router's count after its first pass (12 threads); after its second it left 14,504, after its third 11,460 and after its fourth 2,276.
The top_closure rows up to run 8 are of the RTL before 7af2a9f. Run 9 is the top of 7af2a9f (destination choice
and status copy) with the flow of f1a20f5, 8 threads: its tree row is after repair and legalization, its global
route row after the clock balance on the global routes and repair, hold at FF. Run 10 is the top of c6176f0 (held slices) with the flow of
2979c2b, 12 threads, whose SDC derates the slices' early arcs by 0.80: its tree and global-route hold figures are
the flow's derated view at FF. The 10 trials row gathers the five syntheses of the held-slice choice that were
not taken (runs/allocator_loop.rst, Timing of the held-slice choice in the top), and the slice_signoff row for
c6176f0 is the signed slice judged again with that RTL's bench (SIGNOFF PASS, e1a0c46).
