Top closure
===========

The top of the current RTL (allocator of f70b1f7) was rebuilt around the signed-off slice (views and GDS of
the threshold-swap ECO's final stage, written one corner a session) and taken through placement, the clock
tree and global routing, with ``make top-synth top-floorplan top-place top-cts top-grt`` (FLOW_CORES=8).
Timing is at SS for setup and FF for hold, from the flow's two-corner session. Every figure names its run.

Floorplan and placement (run 1, 29e01a5)
----------------------------------------

Global routing of the previous floorplan (Top floorplan for the larger slice, run 5) failed setup on three
single-cycle paths that spanned the spine::

  u_slice7/scan_in[2] (twr_slice)      1308.5 1466.6 -158.1 (VIOLATED)
  u_xbar/g_input[7].g_entry[1].u_entry_gate/u_icg/ENA (ICGx1_ASAP7_75t_L) 1311.1 1450.2 -139.1 (VIOLATED)
  u_xbar/g_output[7].above_q[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1451.4 1585.1 -133.6 (VIOLATED)

The first is slice 7's shift input, from its port on the west edge across the die (the last wire carried a
335 ps slew into the slice pin). The other two are the crossbar's request and grant: a request runs from its
input queue, beside the source slice, to the arbiter of its output, and the registered grant runs back to the
queue's pop logic and entry clock gates, each in one cycle. With each arbiter beside its destination both
paths could span the spine, from slice 4's queue to output 7's arbiter and from output 4's grant to queue 7.

Two changes to the floorplan script, none to the RTL:

- The scan ports of slices 2, 3, 6 and 7 move to the spine band of the east edge (32 pins; 127 stay on the
  west edge), so that each slice's chains leave at the nearer end of the spine.
- The eight arbiters (request masking, rotating priority, grant, select and priority registers) form one
  placement region at the spine's centre, between two halves of the allocator. A gate joins the arbiters
  when an arbiter's fan-in cone contains it and no single queue's does. Requests and grants then run at most
  half the spine; the select registers drive their multiplexers, still beside the destinations, across the
  other half with a whole cycle for it::

    [INFO FLW-0944] spine pins: 127 on the west edge, 32 on the east edge
    [INFO FLW-0940] fence output_0: 934 cells, 153 um2 in (73.71 123.12) (121.66 129.60), 49%
    [INFO FLW-0940] fence arbiter: 1637 cells, 203 um2 in (282.26 138.24) (295.27 169.56), 50%
    [INFO FLW-0940] fence allocator: 16223 cells, 2104 um2 in (198.29 138.24) (282.26 169.56) (295.27 138.24) (379.24 169.56), 40%

Placement reads WNS -41.8 ps and TNS -2,067.7 ps with ideal clocks. All 113 failing endpoints are in the
allocator; no crossbar endpoint and no scan input fails::

  u_token_alloc/g_source[0].place_q[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  858.4  900.3  -41.8 (VIOLATED)

Clock tree and global route, tree 1 (run 1)
-------------------------------------------

The tree put the slice pins at 275.6 ps (FF 195.3) and the top's 8,837 registers at 573.3 to 603.6 ps
against a target of 583.0 ps (FF 365.1 to 389.8 against 378.0). Before repair, setup read -121.1 ps and hold
-87.7 ps; repair took 23 minutes and inserted 489 hold buffers (1,661 in the previous floorplan's run)::

  after repair
  worst slack max -43.29
  worst slack min 1.30
  tns max -2290.16

Global routing ended without overflow (1,476,262 um of wire; M4 41.4%, M6 42.1% of their resources), and
timing on its routes read setup -110.3 ps, TNS -11,995.6 ps, hold -13.3 ps. Every one of the worst endpoints
was an allocator register::

  u_token_alloc/g_source[5].place_q[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1469.7 1580.1 -110.3 (VIOLATED)

Placement estimates of the tree's database, read again in a session of their own, give the cause. Every
failing endpoint is in the allocator (worst -40.0 ps), and the worst path launches on leaf cluster 1 and
captures on leaf cluster 6::

  598.1 ^ u_token_alloc/g_source[0].moved_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
  ...
  1425.6 ^ u_token_alloc/g_source[3].place_q[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   -27.0 1398.6   clock uncertainty
    16.0 1414.6   clock reconvergence pessimism

The allocator stands between columns 1 and 2, and the leaf clusters were drawn by nearest column, so its
registers hung on four leaf drivers in the two halves of the H-tree. Its loop paths then ran from one branch
below the root to the other. The SDC's 5% clock derates act on the two branches apart, and reconvergence
recovers them only above the root (16.0 ps): the capture clock arrives 81.5 ps before the launch clock here,
although both registers lie within 24 ps of the target late. The global routes then add about 70 ps to these
paths, which the tree's repair, working on placement estimates, did not see.

Fix (run 2): the allocator's registers and the arbiters' registers form a leaf cluster of their own at the
centre (clk_leaf8, 912 registers and 32 clock gates), driven from column 1's buffer, so that their paths share
the clock down to that leaf driver. Repair at global route is switched on (``TOP_GRT_REPAIR``, default 1), so
that setup and hold are repaired on the global routes' parasitics.

Run 1's routed database was kept as a back-end trial in a folder of its own: detailed routing, fill and the
final stage of that database test the spine's routability and the merge of the slice GDS, while run 2 builds
the tree again.

Clock tree and global route, tree 2 (run 2, 54c1e6d)
----------------------------------------------------

With the allocator and the arbiters on leaf cluster 8 (912 registers and 32 clock gates at the centre),
setup before repair read -98.1 ps and hold -89.0 ps; repair inserted 636 hold buffers and left::

  after repair
  worst slack max -45.02
  worst slack min -0.58
  tns max -901

The worst path is now the allocator's place loop itself, not the tree: from next_seq_q through a chain of
OR3 gates to the candidate place and its shift, about 880 ps of logic, with 57.4 ps of reconvergence
recovered (16.0 ps in run 1). Global routing with repair on its routes (tree and global route together 59
minutes) ended without overflow and read setup -61.1 ps and hold +1.38 ps. Its worst endpoints are of a
new class, the slices' cluster-link handshakes through the top's ports (u_slice7, u_slice6 and u_slice3
clin_valid at -61 ps, clout_ready at -47 ps), then the allocator (source 3 at -50.6 ps).

The allocator's place registers 1 to 7 had 100 to 230 ps of slack on the paths that leave them (place
register 0 had none), so a useful-skew step was written for them (flow/scripts/top_useful_skew.tcl, run 3).

Detailed routing trials (runs 1 and 2)
--------------------------------------

Run 1's database (a copy) went to detailed routing with 6 threads on a loaded machine. The router's count
fell slowly::

  [INFO DRT-0199]   Number of violations = 59336.   (pass 1, 39 min 50 s)
  [INFO DRT-0199]   Number of violations = 20782.   (pass 2, 40 min 28 s)
  [INFO DRT-0199]   Number of violations = 17190.   (pass 3, 29 min 43 s)

Run 2's detailed routing started with 8 threads beside it. Both runs, and run 3's trial of the useful-skew
step, ended with their machine before they finished; their databases and logs were lost, and no figure
beyond those above was read.

Rebuild with the useful-skew step (run 3, 735f726)
--------------------------------------------------

The top was rebuilt from synthesis on a new machine while the slice was rebuilt beside it (the slice's
detailed router repeated its earlier counts pass for pass, 16,726 to 0, and its threshold-swap ECO the same
97 swaps and figures). So that the top did not wait for the routed slice, it was placed on slice views from
the slice's placement and built its tree on views from the slice's tree stage (``make slice-abstract
SLICE_VIEW_STAGE=3_place``, then ``4_cts``; mean register arrival 312.2 ps slow, 194.3 ps fast). The top's
final stages and sign-off take the views of the routed slice.

Placement (FLOW_CORES=6, slice views from placement) read WNS -116.1 ps and TNS -7,896.9 ps, all in the
allocator (run 1: -41.8 ps on the routed slice's views with 8 threads), the worst from a source's moved
register through the run logic to next_seq_q::

  u_token_alloc/next_seq_q[4]$_SDFFE_PP0P_/D  858.7 974.9 -116.1 (VIOLATED)

The tree put the slice pins at 271.8 ps (fast 192.2 ps), target 574.7 ps (380.6 ps), and the leaf clusters
within 12.4 ps of the target (clock_balance.txt). Before repair, setup read -137.6 ps and hold -81.6 ps; every
failing class but the cluster-link inputs is in the allocator (next_seq_q -137.6, place_q -116.6, taken_q
-114.0, count_q -111.0, gnt_token -100.7 ps; u_slice*/clin_valid -11.5 to -25.1 ps). The useful-skew step
then delayed 97 allocator registers with 115 clock buffers in six rounds; repair took 59 minutes::

  useful skew: 115 clock buffers, 97 registers delayed
  [INFO RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 1030 hold buffers.
  after repair
  worst slack max -32.68
  worst slack min -2.65
  tns max -727.71

Against run 2 (no skew, routed slice's views): setup -32.7 ps for -45.0 ps and TNS -728 ps for -901 ps, at a
cost of 1,030 hold buffers for 636. The hold repair started at -118.2 ps on the scan inputs of delayed
registers (u_token_alloc/gnt_token[6] SI), whose launching neighbours in the chain are not delayed.

The skew was then measured on the tree's database in a slow-corner session (placement estimates): the 97
delayed registers arrive at 632.7 to 815.9 ps (mean 691.8 ps), against a mean of 617.8 ps over the
allocator's 1,271 other registers. One clock buffer moved a register by about 60 ps, far beyond the top
registers' 17.5 ps window, and the latest lies 198 ps after the allocator's mean, beyond the 100 ps skew
limit of the requirements. The step is therefore off (``TWR_SKEW_PATTERN`` empty in the top's
configuration); a buffer small enough to stay inside the window would gain no more than the window itself.
Run 3's database is kept as a back-end trial (detailed routing, fill, GDS merge) while run 4 repairs the same
tree without skew (``make top-cts-repair``).

Repair without skew (run 4, 1a92041)
------------------------------------

Run 3's tree, restarted from its database before repair (``make top-cts-repair``) with the step off and the
routed slice's views (mean register arrival 316.9 ps slow, 188.4 ps fast, against 312.2 and 194.3 ps from the
slice's tree stage), repaired in 48 minutes to::

  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 668 hold buffers.
  after repair
  worst slack max -20.52
  worst slack min -2.65
  tns max -246.79

===========================  ===============  ===============  ===============
after the tree and repair    run 2            run 3 (skew)     run 4
===========================  ===============  ===============  ===============
setup (SS)                   -45.0 ps         -32.7 ps         -20.5 ps
TNS                          -901 ps          -728 ps          -247 ps
hold (FF)                    -0.58 ps         -2.65 ps         -2.65 ps
hold buffers                 636              1,030            668
===========================  ===============  ===============  ===============

Run 4 goes on to global and detailed routing.

Global routing of run 4 ended without overflow (1,453,255 um of wire; M2 38.6%, M4 41.1%, M6 38.6% of their
resources). On its routes 270 endpoints failed setup; repair at global route on the worst fifth of them (54)
stayed at the first worst slack, a class that repair cannot reach::

      55* |       0 |      30 |       22 |      0 |     5 |    +0.0% |  -26.092 |   -36110.4 |    -1511.5 |    270 | u_slice7/clin_valid
     180* |       1 |     115 |       53 |      2 |    16 |    +0.0% |  -26.092 |   -35673.7 |     -793.9 |    270 | u_slice7/clin_valid

After 35 minutes it was stopped, and global routing ran again without repair, so that detailed routing could
start. The cluster-link inputs are a budget split: the top's ports and the slice's pins both take 400 ps
outside, so the top's input buffer (about 21 ps) and the 5% derates on the top's 270 ps of trunk above the
slice pin come out of the slice's own slack at that pin. At the tree's placement estimates the path read -0.3
ps (u_slice4/clin_valid: launch at the registers' late mean of 630.0 ps plus 400 ps, capture at the slice pin's
early 255.6 ps plus the view's 80.7 ps setup).

Without repair, the flow's report on the global routes read setup -55.7 ps (allocator, next_seq_q), hold -81.5 ps
and TNS -3,806.8 ps. The hold misses are gated allocator registers, whose clock came out far later than the
tree had built it. At FF::

     2   35.9   24.7  136.0  213.0 ^ clk_branch0/Y (BUFx16f_ASAP7_75t_L)
     3   43.5   24.0   42.0  254.9 ^ clk_tap1/Y (BUFx16f_ASAP7_75t_L)
     6   41.0   18.7   43.3  298.2 ^ clk_column1/Y (BUFx12_ASAP7_75t_L)
    32  133.3   43.6   69.9  368.1 ^ clk_gate8/Y (BUFx12_ASAP7_75t_L)
     1    4.3   30.4  140.2  508.3 ^ u_token_alloc/g_source[6].g_entry[0].u_entry_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
                 9.8    1.7  542.7 ^ u_token_alloc/g_source[6].g_entry[0].entry_q[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            -81.5   slack (VIOLATED)

The register sits 160 ps after the fast target (380.6 ps). The other branch arm took 77.7 ps to 136.0 here, and
the wire from the cluster's gate driver to the 32 clock gates, spread over the allocator, 140 ps. The tree and
its balance assume M5's resistance for clock wires (``set_wire_rc -clock -layer M5``), but global routing put
clock nets on any layer from M2. Fix: clock nets are routed on M5 to M7 only (``set_routing_layers -clock
M5-M7`` before global routing). Global routing of the same database then ended without overflow (1,453,828 um)
and read:

==========================  ====================  ====================
global route, no repair     any layer             clocks on M5 to M7
==========================  ====================  ====================
setup (SS)                  -55.7 ps              -65.3 ps
TNS                         -3,806.8 ps           -4,935.4 ps
hold (FF)                   -81.5 ps              -21.7 ps
==========================  ====================  ====================

The remaining hold misses are again entry registers of the allocator (u_token_alloc/g_source[7].g_entry[*]
entry_q[18], -21.7 ps). The database with clocks on any layer was already in detailed routing (12 threads) and
was left running to measure the router's convergence on the spine::

  [INFO DRT-0199]   Number of violations = 57220.
  [INFO DRT-0267] cpu time = 07:19:02, elapsed time = 00:40:47, memory = 17712.29 (MB), peak = 21495.56 (MB)
  [INFO DRT-0199]   Number of violations = 18692.
  [INFO DRT-0267] cpu time = 07:41:05, elapsed time = 00:45:17, memory = 18683.80 (MB), peak = 22844.84 (MB)

The second pass left 18,692 (20,782 in run 1's trial). Its report (``5_route_drc.rpt-1.rpt``), counted by 50 x 20
um window, puts the violations at the spine's centre, inside the allocator's two boxes and the arbiter region
(x 198 to 379 um, y 120 to 180 um): the six worst windows hold 9,376 of them, and they are end-of-line keep-out,
spacing and shorts on M2 to M4 (M3 spacing 3,114, M2 and M4 end-of-line 2,790 and 2,661, M4 shorts 1,684), with
few on M5 to M7. The long source buses along the spine are not the cause; the local wiring of the allocator's
16,223 cells, packed into 2,104 um2 at 40% before the tree, repair and hold buffers, is. The next floorplan
should give the allocator a larger region or a lower density there. The run ended with the session in its third
pass, so no routed database, DRC, LVS or extracted timing of the top exists yet.

Allocator floorplan (run 5)
---------------------------

Run 4's global routes were measured by layer over the allocator (route guides counted per 0.57 um cell against
its tracks; the counts include pin access, so they read high, but compare like with like). The same count of
the slice, whose detailed routing ends clean, is given for reference::

  region                        M2     M3     M4     M5     M6     M7
  allocator, west box           68%    56%    70%    45%    57%    22%
  arbiters (between the boxes)  76%    64%    74%    34%    58%     7%
  allocator, east box           72%    51%    67%    21%    57%     6%
  spine west of the allocator   44%    26%    50%    19%    33%     4%
  spine east of the allocator   49%    22%    49%    13%    18%     4%
  slice (twr_slice, routed)     35%    36%    39%    25%    31%     0%

At placement the allocator's cells stood at 37% of their boxes on average, and up to 59% next to the arbiters
(4.32 um bins of 3_place), so the load over the allocator is its own wiring on top of the spine's through
traffic. Three floorplans were tried from the same synthesized netlist:

- Allocator at 30% in boxes that take the whole height of the spine's centre, where there are no bands
  between output 1 and input 2 (and 5 and 6), and grow east and west into what the bands leave. Detailed
  placement failed: 532 cells could not be placed (``DPL-0036``), all of them free cells (repair buffers of
  the allocator and the crossbar, the source buses' wire buffers) that global placement had put in the
  centre, x 240 to 350 um, y 125 to 150 um, where no row was left outside a fence. With 4.32 um channels
  instead of 2.16 um, 23 cells failed the region check (``DPL-0008``) where the region's boxes abut.
- The run-4 shape at 30% (allocator 167.56 to 279.50 and 298.08 to 410.02 um, arbiters at 35% between them):
  placed, but WNS -166.7 ps (run 4: -116.1 ps). Before legalization the same database read +11.3 ps. Global
  placement had put the allocator's run logic (``u_token_alloc/u_run``) in the middle, inside the arbiters'
  box, and legalization moved it to both sides of that box: ``u_run/_257_`` from x 288.9 to 298.1 um,
  ``u_run/_271_`` from 288.2 to 278.9 um, and the place loop through them went from 797.5 to 1,022.7 ps.
  The arbiters' box between the halves was also the worst window of run 4's detailed routing (1,713 of the
  first pass's violations in 8.64 um).
- The allocator in one box at the centre and the arbiters apart from it, those of outputs 0 to 3 in the gap
  between the lower row's bands at the centre and those of outputs 4 to 7 in the upper row's (35% fill).
  Tried at 30% and at 35% allocator fill.

==========================================  =============  ==============  ==============
placement (3_place, slow corner, ideal)     run 4 (40%)    one box, 30%    one box, 35%
==========================================  =============  ==============  ==============
WNS                                         -116.1 ps      -117.9 ps       -63.2 ps
TNS                                         -7,896.9 ps    -10,909.1 ps    -2,898.7 ps
worst endpoint                              next_seq_q     gnt_token[7]    taken_q[18]
==========================================  =============  ==============  ==============

Each placement was then routed globally in a query session (clock nets left out, M4 and M6 at 10%), and the
guides counted as above, as mean and 95th percentile of each layer's tracks::

  region (x, y in um)                      run 4 (40%)              one box, 35%
  allocator, 200-380 x 138-170             M2 64/130 M3 51/95       M2 62/137 M3 51/95
                                           M4 65/84  M6 55/90       M4 65/84  M6 55/90
  spine centre below it, 267-309 x 123-138 M2 40/68  M4 67/76       M2 51/109 M4 67/84
  spine, 60-160 x 123-185                  M2 41/82  M4 46/76       M2 40/82  M4 46/76

The allocator's fill does not move these figures: at the spine's centre M4 and M6 carry two thirds and more
than half of their tracks with or without allocator cells below them (the centre below the allocator, free in
run 4, reads the same), so their load is the source buses' traffic across the centre, not the allocator's own
wiring. The one-box floorplan at 35% is kept for its timing (``allocator_fill`` 0.35 in
``flow/scripts/top_floorplan.tcl``); it is not expected to route with fewer violations than run 4 for the
reason of density, but its arbiters no longer sit between the allocator's halves, the worst window of run 4's
router. Run 5 goes on from this placement to the tree (``make top-cts``).

Run 5's tree (c8bdca3, ``make top-cts``, 27 minutes) put the slice pins at 275.7 ps slow (195.3 ps fast) against a
target of 583.1 ps (378.1 ps), the slices in the second column (1 and 2) 16 ps after the others, and the top's
8,837 clk registers at -6.7 to +21.3 ps from the target (clock_balance.txt). Before repair setup read -157.3 ps
(``taken_q[18]``) and hold -78.7 ps. Setup repair (243 endpoints, 64 buffers, 102 cells resized, 9 minutes)
ended at -2.0 ps, only the cluster-link inputs left (``u_slice6/clin_valid``, 6 endpoints, -4.5 ps in all), and
hold repair inserted 690 buffers (run 4: 668). Legalization then took setup back to -33.2 ps and TNS -1,453.7
ps, every class in the allocator::

  CLASS   10    -33.2 u_token_alloc/... -> u_token_alloc/next_seq_q[*]$_SDFFE_PP0P_/D
  CLASS   14    -27.5 u_token_alloc/... -> u_token_alloc/taken_q[*]$_SDFF_PP0_/D
  CLASS   18    -26.2 u_token_alloc/... -> u_token_alloc/g_source[*].count_q[*]$_SDFF_PP0_/D
  CLASS   60    -21.4 u_token_alloc/... -> u_token_alloc/g_source[*].place_q[*]$_SDFF_PP0_/D
  CLASS    6     -3.7 clin_valid[*] -> u_slice*/clin_valid

Cause: the cells that repair adds belong to no placement group, and legalization keeps a cell of no group out of
every exclusive region. 1,276 buffers in the allocator's hierarchy and the 690 hold buffers were free cells, so
each buffer that repair had put on an allocator net inside the allocator's box was moved out of it. Fix:
``flow/scripts/join_fences.tcl``, before every legalization after placement (placement's own, after the tree's
repair, and inside global routing's repair), adds a free cell to a group when everything that it drives is in
that group and it stands within 20 um of the group's region; repeaters along the long buses stay free. On run
5's tree database it joined 1,338 cells to the allocator, 11 and 6 to the arbiters and 36 to 105 to each band
and the west group. The repair after the tree was run again from the database before repair (``make
top-cts-repair``).

With the fix (``make top-cts-repair``, 28 minutes), repair ended at -2.0 ps before legalization as before, the
join added 1,253 cells to the allocator and 6 to 105 to each other group, and legalization kept the result::

  [INFO RSZ-0032] Inserted 526 hold buffers.
  [INFO FLW-0950] free cells joined to their fences: ... allocator 1253 ...
  after repair
  worst slack max -4.45
  worst slack min -3.46
  tns max -17.19

==========================  ===============  ==========================  ==========================
after the tree and repair   run 4            run 5, before the join      run 5, with the join
==========================  ===============  ==========================  ==========================
setup (SS)                  -20.5 ps         -33.2 ps                    -4.45 ps
TNS                         -247 ps          -1,453.7 ps                 -17.2 ps
hold (FF)                   -2.65 ps         -3.00 ps                    -3.46 ps
hold buffers                668              690                         526
==========================  ===============  ==========================  ==========================

The only failing setup class is the cluster-link inputs (``clin_valid[*] -> u_slice*/clin_valid``, 6 endpoints,
-4.4 ps); every allocator path passes. The cluster-link path was read in full (u_slice6/clin_valid): the
port's input delay is taken from the register nearest the mean arrival (``u_xbar/g_output[6].spine_payload_q
[118]``, 630.3 ps late) and the slice pin captures at 252.2 ps early. Their clock paths share the top's trunk
down to ``clk_tap2`` (278.2 ps late, 243.2 ps early), but the report credits no clock reconvergence pessimism
(0.0 ps) to a path whose launch is an input delay with a reference pin, so the derates on that shared trunk
(35.0 ps) stay in the path, with the port's input buffer (20.7 ps) and the slice's view setup (80.7 ps at the
pin). Register-to-register paths over the same trunk are credited (57.2 ps on the trunk in run 4's reports).
The paths the other way, from the slices into the top, keep +21.3 ps (``xeg_valid`` into the arbiters) and
+46.6 ps (``tok_req_*`` into the allocator) at placement estimates, so moving the slices' clock against the top's
registers would trade one for the other.

Global routing of run 5 (``make top-grt``, hold repair only, 31 minutes) ended without overflow: 1,483,996 um of
wire; M2 34.6%, M4 41.5%, M6 42.5% of their resources. Repair design fixed 18 slew and 1 capacitance violations
(28 buffers), and hold repair started from 1,501 failing endpoints and inserted 349 buffers in 15 minutes. The
flow's report, and the same database read in a two-corner query session with ``scan_en`` at 0::

  worst slack max -64.82
  worst slack min -1.52
  tns max -2334.18

  CLASS    1    -64.8 u_token_alloc/... -> scan_out[*]
  CLASS   39    -44.8 u_token_alloc/... -> u_token_alloc/g_source[*].place_q[*]$_SDFF_PP0_/D
  CLASS   37    -43.2 u_xbar/... -> u_xbar/g_output[*].above_q[*]$_SDFFE_PP0P_/D
  CLASS    6    -40.4 u_token_alloc/... -> u_token_alloc/gnt_token[*]$_SDFF_PP0_/D
  CLASS    9    -23.8 u_xbar/... -> u_xbar/g_output[*].select_q[*]$_SDFFE_PP0P_/D
  CLASS    4    -23.6 u_xbar/... -> u_xbar/g_input[*].g_entry[*].u_entry_gate/u_icg/ENA
  ...
  CLASS    4    -11.8 clin_valid[*] -> u_slice*/clin_valid
  CLASS    3     -8.3 u_slice*/xeg_valid -> u_xbar/g_output[*].above_q[*]$_SDFFE_PP0P_/D
  CLASS    3     -4.3 clout_ready[*] -> u_slice*/clout_ready

Three causes were read from the paths:

- ``scan_out[33]``: after the tree the scan reorder ended chain 33 on an allocator register
  (``g_source[4].place_q[2]``), and the scan output's buffer was put beside that register, 290 um from the
  port on the west edge. It drove the wire at a slew of 1,022 ps (340 ps of wire delay), and repair design at
  global route did not buffer the port's net. Fix (``TWR_SCAN_OUT_AT_PORT`` in the top's configuration,
  ``flow/scripts/scan_restitch.tcl``): a buffer beside the last register keeps the wire off its functional
  net, the port's buffer stands at the port, and repair buffers the wire between them. It is in the flow for
  the next tree; run 5's database, already in detailed routing, has the old buffer.
- Clock latency at global route: the registers' late arrivals (slow corner, derated) spread from 620-648 ps
  at placement estimates to 626-695 ps on the global routes (allocator 650-695 ps, arbiters 657-668 ps, input
  queues 626-682 ps), and the slice pins from 288-305 ps to 285-320 ps. The tree was balanced on M5's
  resistance and the clock nets are routed on M5 to M7, each sink through a via stack from M1.
- On-chip variation between clusters: each leaf cluster carries its own chain of delay buffers from its tap
  (``clk_tap2`` -> ``clk_pad3`` ... ``clk_pad26``, ``clk_pad176`` -> ``clk_leaf6`` on the cluster-link path
  above), so two clusters share only the root and the first branch. On ``u_xbar/g_input[7].count_q[1]`` ->
  ``u_xbar/g_output[4].above_q[4]`` (-43.2 ps) the launch reads 653.3 ps late and the capture 573.3 ps early,
  with 16.0 ps of reconvergence credit: the 5% derates on some 600 ps of unshared latency cost about 45 ps on
  every path between clusters. The request wires from queue 7 to the arbiters at the centre run at slews of
  120 to 147 ps, and setup repair has not run on the global routes.

The fix for the last cause is in the tree's structure, not in repair: the delay that brings the top's registers
to the slices' latency should be shared, one chain from the root at the spine's centre before the top's
clusters branch off, so that paths between the top's clusters are credited for most of their latency. It has
not been built. Run 5's global route went on to detailed routing (12 threads) to measure the router on the new
floorplan.

The scan-output fix was tried on a copy of run 5's placement through the whole tree stage (``make top-cts``
with ``TWR_SCAN_OUT_AT_PORT=1``): chain 33 again ends on ``u_token_alloc/g_source[4].place_q[2]``, its near
buffer stands beside it (x 269.1 um) and the port's buffer at the west edge (x 3.1 um, sized by repair to
BUFx4f); scan_out[32] and [34] alike. After the tree and repair that copy reads setup -4.45 ps, TNS -17.2 ps,
hold -3.69 ps, as run 5. It has not been routed.

Detailed routing of run 5 (12 threads, ``make top-droute``)::

  [INFO DRT-0199]   Number of violations = 62100.
  [INFO DRT-0267] cpu time = 07:50:40, elapsed time = 00:44:15, memory = 18662.96 (MB), peak = 22051.93 (MB)
  [INFO DRT-0199]   Number of violations = 19975.
  [INFO DRT-0267] cpu time = 08:10:10, elapsed time = 00:48:36, memory = 19218.72 (MB), peak = 23562.93 (MB)

Run 4's database, globally routed again with clocks on M5 to M7 and hold repaired there, was routed beside it
for its first pass (10 threads) and left 57,884. Run 5's second pass, counted by 50 x 20 um window
(``5_route_drc.rpt-1.rpt``), again puts the violations at the spine's centre, x 200 to 350 um over its whole
height (the six worst windows 1,100 to 1,766 each), on M2 to M4: end-of-line keep-out 7,433 (M2 2,955, M4
2,879), spacing 5,185 (M3 3,248), shorts 3,621 (M4 1,850). The new floorplan changed neither the count nor the
place, which agrees with the guide counts above: the load at the centre is the source buses' traffic across
it on M4 and M6 with the allocator's and the arbiters' local wiring under it, and it does not depend on the
allocator's fill or on where the arbiters stand. The next step is in the spine's cross-section at the
centre, not in the allocator's box: the spine height's derivation (specification, Spine height) counts 1,626
wires across the centre against 32.34 tracks per um after a 25% adjustment, while global routing was allowed
90% of M4 and M6 there. The run was stopped in its third pass when the session ended; no routed top database
exists yet.

Run 6: the spine at the height of the allocator's cut
-----------------------------------------------------

Runs 4 and 5 route globally only with M4 and M6 at a 10% adjustment, and both leave about 20,000 violations at
the spine's centre after the router's second pass. The specification's derivation of the spine height counts
2,218 wires across the worst cut through the allocator, which need 85.74 um at the platform's 25% adjustment
and 80% use, and the spine had been held at 63.856 um, the height for the cut between columns 0 and 1. Run 6
takes the spine to 85.744 um (die 577.584 x 329.888 um) and global routing back to the platform's 25% on every
layer (``TWR_SPINE_ADJUSTMENT``). The bands and arbiters keep their boxes at the slice edges; the allocator's
box takes the height between the bands, 232.31-345.28 x 138.24-191.43 um (53.19 um high, 35%).

Timing-driven global placement, as in every earlier run, came out at -757.0 ps after placement::

  u_token_alloc/_18503_ (OA31x2, x 309.4 um)
    -> wire47680 (x 350.6) -> wire47679 (x 438.1) -> place37027 (x 530.5) -> wire47671 (x 434.8)
    -> u_token_alloc/_18504_ (NAND2x1, x 318.6)

Both ends of that net stand in the allocator's box (x 232 to 345 um). The buffers that the timing-driven
placer adds (``place*``) belong to no group, so the exclusive regions keep them out of every box, and the
allocator's own nets ran out to x 530 um and back. Placement without the timing-driven mode
(``GPL_TIMING_DRIVEN = 0`` in the top's configuration) leaves buffering to repair after global placement,
whose buffers join their fences before legalization (``join_fences.tcl``).

That placement left the nets into the slices unbuffered: repair found no slew limit at the slice's pins, whose
view has none, and slice 7's ``mbist_start`` arrived with a 3.2 ns slew (-441.7 ps). The setup repair after the
tree then worked through the config and test nets one endpoint at a time (-85.6 ps at ``u_slice3/cfg_capacity[14]``
after 290 rounds) and was stopped. The flow SDC now holds the library's 320 ps at every pin
(``set_max_transition 320 [current_design]``). Run 6 did not repeat synthesis and floorplan for it: the line
was appended to the floorplan's copy of the SDC (``2_floorplan.sdc``) in the build folder, and repair and
legalization ran again from the global placement's database, which the limit does not change without the
timing-driven mode. A rebuild from the committed files carries the line from synthesis on; it has not been
run. Placement again from the global placement's database:

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ps)
     - TNS (ps)
     - worst
   * - run 5 (63.856 um spine, timing-driven)
     - -63.2
     - -2,898.7
     - allocator ``taken_q[18]``
   * - run 6, timing-driven
     - -757.0
     - -164,349
     - allocator ``gnt_token[3]``, buffers outside the box
   * - run 6, not timing-driven
     - -441.7
     - -10,681
     - ``u_slice7/mbist_start``, unbuffered
   * - run 6, not timing-driven, 320 ps at the slice pins
     - -118.2
     - -7,090.9
     - allocator ``g_source[3].place_q[0]``, 22 levels of logic

The tree (``make top-cts``, 51 minutes, of which 35 in repair) put the slice pins at 289.3 ps slow (210.9 ps fast)
against a target of 596.7 ps (393.6 ps) and the top's 8,837 clk registers at -14.2 to +25.3 ps from it; both are
14 ps later than in run 5, for the longer wire from the clock pin and the taller spine. Before repair setup read
-241.1 ps and hold -96.5 ps. Setup repair (270 endpoints, 35 minutes against 9 in run 5) ended at -13.2 ps, with
only the cluster-link inputs left (``u_slice6/clin_valid``, 12 endpoints, -45.5 ps in all), and hold repair
inserted 729 buffers. After legalization setup reads -16.4 ps (TNS -152.1 ps) and hold -24.9 ps.

Global routing (``make top-grt``, 62 minutes, 48 of them in hold repair) ended without overflow at the platform's
25% on every layer::

  M2             1774956        678374           38.22%             0 /  0 /  0
  M4             1637472        634483           38.75%             0 /  0 /  0
  M6              957001        360384           37.66%             0 /  0 /  0
  Total          8885919       2829443           31.84%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1767422 um

M4 and M6 carry 39% and 38% of their capacity over the die, against a 10% adjustment and 90% allowed on the
63.856 um spine. Hold repair found 2,224 endpoints (run 5: 349 buffers) and left hold at -27.2 ps at FF. Setup,
not repaired at global route (``TOP_GRT_REPAIR`` = hold), reads -135.7 ps, TNS -4,730.9 ps (failing classes
from ``find_timing_paths``, worst slack each)::

  CLASS    1   -135.7 u_reset/... -> u_xbar/g_output[*].spine_valid_q$_SDFF_PP0_/D
  CLASS    2   -132.2 u_reset/... -> u_slice*/rst_n
  CLASS    4   -114.0 u_reset/... -> u_xbar/g_input[*].count_q[*]$_SDFF_PP0_/D
  CLASS    2   -106.6 u_test_ctrl/... -> u_slice*/mbist_start
  CLASS   62    -57.3 u_token_alloc/... -> u_token_alloc/g_source[*].place_q[*]$_SDFF_PP0_/D
  CLASS    8    -40.3 clin_valid[*] -> u_slice*/clin_valid
  CLASS   20    -34.1 u_token_alloc/... -> u_token_alloc/taken_q[*]$_SDFF_PP0_/D

The worst class is the core reset register's: its clock arrives at 753.4 ps on the global routes against
623.6 ps at the output register that it resets, 130 ps late, where the tree's balance had put every top
register within 25 ps of the target. The register stands alone in its fence under the allocator, and its
clock comes from the leaf driver of its column's cluster. Its data path (885 ps over some 200 um of reset
buffers) would close against a balanced clock. That, the test controller's ``mbist_start`` to the far slices
and the allocator are the setup work after routing; the detailed router took the database as it is, with 12
threads, to measure the spine's routability.

Detailed routing of run 6 (``make top-droute``, 12 threads)::

  [INFO DRT-0199]   Number of violations = 46595.
  [INFO DRT-0267] cpu time = 06:14:12, elapsed time = 00:37:26, memory = 20084.48 (MB), peak = 24286.61 (MB)

The count at each tenth of the first pass against run 5's, both in the same order over the die:

.. list-table::
   :header-rows: 1

   * - first pass
     - 20%
     - 40%
     - 60%
     - 80%
     - end
   * - run 5, 63.856 um spine
     - 13,790
     - 19,316
     - 34,797
     - 41,953
     - 62,100
   * - run 6, 85.744 um spine
     - 8,888
     - 13,426
     - 23,823
     - 30,976
     - 46,595

The taller spine takes a quarter to a third off the count everywhere, but the first pass still leaves tens of
thousands. The second pass (32.6 minutes, peak 25.2 GB) left 14,504 (run 5: 19,975)::

  [INFO DRT-0199]   Number of violations = 14504.
  [INFO DRT-0267] cpu time = 05:47:48, elapsed time = 00:32:34, memory = 21146.03 (MB), peak = 25162.69 (MB)

Counted by 50 x 20 um window (``5_route_drc.rpt-1.rpt``), the violations are no longer held at the spine's
centre. The two worst windows are the lower row's bands of column 2, x 350 to 450 um and y 120 to 140 um
(1,359 and 1,199, over input queue 2's and output 2's boxes), then the upper row's bands at y 200 to 220 um
(593 to 651 in four windows) and the allocator's box (361 to 611 in five). By type and layer they are as in
run 5: end-of-line keep-out 5,405 (M2 2,307, M4 1,788), spacing 3,990 (M3 2,702), shorts 2,059 (M4 844, M2
763). The third pass (22.9 minutes) left 11,460 (run 5: 16,690). Both windows over the lower bands of
column 2 held their count (1,324 and 1,282 after the third pass), where the others fell by a fifth. Nearly all
their violations are on the crossbar's own nets there, the multiplexer of output 2 and its buffers
(``u_xbar/_NNNNN_``, ``u_xbar/netNNNN``, ``g_output[2].payload``), on M2 to M4: output 2's band takes the eight
source buses' 1,104 inputs into 48 x 6.48 um at half fill. The router's fourth pass then cleared most
of them::

  [INFO DRT-0199]   Number of violations = 2276.
  [INFO DRT-0267] cpu time = 02:23:23, elapsed time = 00:23:57, memory = 19745.14 (MB), peak = 25162.69 (MB)

From 11,460 to 2,276, so the router converges on the taller spine; run 5's was stopped after its third pass
and its convergence there is not known. If output 2's band is still where the last violations stay, a lower
fill for the output bands, which makes them taller, is the next attempt. Run 5's router, taken on to a third pass beside this run (6 threads, from its global route), left
19,975 and then 16,690, 12,000 of them in the spine's centre (x 200 to 350 um, y 120 to 180 um), on M2, M3 and M4
alike (end-of-line keep-out 5,912, spacing 4,547, shorts 3,043). It was then stopped to give run 6 the cores.

Route guides of run 6, counted per 0.57 um cell against each layer's tracks (mean, and the 95th percentile of
the cells), show where the load moved:

.. list-table::
   :header-rows: 1

   * - region (um)
     - M2
     - M3
     - M4
     - M6
   * - allocator's box, 232-345 x 138-191
     - 69% (p95 123%)
     - 53% (95%)
     - 53% (76%)
     - 41% (67%)
   * - centre under it, 267-309 x 123-138
     - 61% (116%)
     - 33% (77%)
     - 56% (76%)
     - 36% (67%)
   * - spine west of it, 60-190 x 125-200
     - 38% (68%)
     - 24% (63%)
     - 32% (59%)
     - 20% (56%)

On the 63.856 um spine the centre read M2 62%, M4 65% and M6 55%. The taller spine has taken M4 and M6 at the
centre down to about half and two fifths of their tracks, and what is left is the allocator's own wiring on M2
and M3, where the most loaded twentieth of the route cells over it asks for more M2 than the layer has. Its cells stand at 35% of
the box. Run 6's global placement, repaired and legalized again on a copy with one site of padding on each side of the allocator's
cells (the cells named with brackets, its registers among them, were not found by the padding command and went
unpadded) gave the same guide counts over the box, M2 63.2% against 63.0% for the unpadded placement, each
routed globally without the tree. Global routing does not see the spacing that pin access needs, so the
detailed router must judge the padding, and the allocator's fill (30% and 35% also gave the same counts in
run 5) is the other lever left. Neither has been routed.

.. image:: top_guides_run5.png

.. image:: top_guides.png

Share of the M2, M4 and M6 tracks that the global route's guides take in each 0.57 um cell, from dark blue
(empty) to red (at or over the tracks), north up: run 5 (upper, 63.856 um spine) and run 6 (lower, 85.744 um).
Slices block these layers and read empty. Run 5 has 1,528 cells at or over the tracks, over the allocator and
the bands at the centre; run 6 has 652, over the allocator's box and in thin rows along the output bands, with
one patch in the lower row's bands of column 2 where the router's second pass left its worst windows. Made by
``make top-guide-map`` (``scripts/guide_map.py``, ``GUIDE_MAP_DIE`` and ``TOP_WORK`` for run 5's copy). The
congestion pictures of the Top floorplan by destination record were drawn by a script that the repository
does not keep.

Run 6: the router's last violations and output 2's packed band
--------------------------------------------------------------

The first detailed route of run 6 went on past its fourth pass and stopped during its eighth, when the
machine's session ended, without writing a database. Its log and reports were kept::

  [INFO DRT-0199]   Number of violations = 1298.
  [INFO DRT-0199]   Number of violations = 1045.
  [INFO DRT-0199]   Number of violations = 987.
  [INFO DRT-0199]   Number of violations = 819.

Passes 5 to 7 took 10.2, 9.1 and 6.9 minutes. After the seventh pass (``5_route_drc.rpt-7.rpt``, each marker counted
at its centre by ``scripts/drc_windows.py``) every violation but four lies in output 2's band
(x 364.01-411.97, y 123.12-129.60 um), and within it in two clusters: 612 between x 396 and 412 um and 139
between 364 and 376 um. By type: end-of-line keep-out 338, shorts 196, metal spacing 122, end-of-line
spacing 75, cut spacing 68; M3 265, M4 226, M2 169. The nets are output 2's multiplexer (``u_xbar/_NNNNN_``,
``u_xbar/netNNNN``, ``g_output[2].payload``), its leaf clock net and the rails.

The placement explains the two clusters. The area of the placed cells in each 4 um column of the band's box
(3_place, percent of the column):

.. list-table::
   :header-rows: 1

   * - database
     - output 2, columns from x 364 um
     - output 6 (same x, upper row)
   * - global placement (3_3)
     - 48 53 52 56 51 51 54 51 53 55 52 46
     - 48 51 49 46 51 49 48 48 52 47 54 44
   * - after repair (3_4, not legal)
     - 99 130 123 84 72 70 73 61 61 71 58 65
     - 70 130 142 99 74 66 65 65 63 54 58 73
   * - legalized (3_5 = 3_place)
     - 99 93 82 52 8 13 18 9 42 82 89 96
     - 61 54 57 63 48 63 57 56 65 48 59 54

Legalization took output 2's cells out of the middle of the box and packed them against both ends; every
other band stays between 37 and 84%. The column counts of 3_4 include the free repeaters and spine registers
that legalization moves out of the box, which is why they exceed 100%. Legalization alone was repeated on
run 6's 3_4 database in scratch sessions (their scripts are not kept in the repository), with the flow's own
settings and one change at a time:

- with ``join_fences.tcl`` as in the flow: output 2 packed as above (the flow's result, repeated exactly);
- one site of padding on every output band's cell: still packed (89 84 77 68 10 18 19 12 ...);
- every output box 4.32 um taller: packed harder (95 88 36 0 6 22 ...);
- free cells inside the boxes moved out first (4,052 cells): unchanged, so they are not the cause;
- without ``join_fences.tcl``: even, 44 to 52% in every column;
- with ``join_fences.tcl`` and every group member moved into its region's box first: even, 50 to 65%.

``join_fences.tcl`` joins a free repair buffer to a group when the buffer drives only that group's cells and
stands within 20 um of its region; 67 joined output 2's group, and the farthest of the 492 members across all
groups that stood outside their box was 29.5 um away. Legalization then packs that whole group against its
box's ends. The script now moves every member into its region before each legalization (``FLW-0951``, 555f9d5),
and ``make fence-fill`` (``scripts/fence_fill.tcl``) measures each region's fill in 4 um columns and fails a
column over 90%. On run 6's placement it fails, as it should::

  FENCE_FILL output_2       over: mean 57%, worst column 98% at x 366.0 um, 4 of 12 columns over 90%
  FENCE_FILL FAIL: 1 of 21 regions have columns over 90.0% (build/twr_top/results/asap7/twr_top/base/3_place.odb)

Every other region of run 6 reads at most 72% in any column. The same commit puts the core reset register
into the centre clock cluster (``twr_centre_pattern`` in ``top_trunk.tcl``): in column 2's cluster its leaf
driver stood 71 um away, and on the global routes its clock arrived at 753.4 ps against 623.6 ps at its
captures (setup -135.7 ps, run 6's worst path).

Run 6's detailed route was then run again from its global route with the passes capped
(``make top-droute FLOW_CORES=12 TOP_ROUTE_ITERATIONS=14``, 4 hours 22 minutes, peak 25.5 GB), so that a routed
database is written. At the same 12 threads it repeats the first run's counts pass for pass, and goes on::

  46595 14504 11460 2276 1298 1045 987 819 758 699 423 294 182 157 118

The last 118 (metal spacing 42, end-of-line keep-out 41, shorts 19; M3 41, M4 22, M2 21) are all in output 2's
band but one (106 in x 400-450 um, 11 in x 350-400 um), and antenna checking after the router found no violation.
From the tenth pass on the router clears a seventh to two fifths of them a pass; the cap stopped it there, and
run 6's database keeps them. It is the first routed database of the current RTL's top.

Run 7: members inside their boxes, the reset register in the centre cluster, setup repaired at global route
----------------------------------------------------------------------------------------------------------

Run 7 rebuilds the top from the committed files of 555f9d5 (``make top-synth top-floorplan top-place top-cts``,
3 threads, in a folder of its own), so the flow SDC's transition limit now comes from synthesis on, and global
routing repairs setup as well as hold (``make top-grt TOP_GRT_REPAIR=1``, 20% of the failing endpoints). The
floorplan's fences are run 6's to the hundredth of a micron.

Placement: WNS -119.6 ps, TNS -7,313 ps (run 6: -118.2 and -7,091), hold +8.65 ps; legalization moved 492 group
members into their boxes (``FLW-0951``, the farthest 29.5 um), and ``make fence-fill`` passes on 3_place (output 2's
band at most 64% in any column, every band at most 73%) and on 4_cts, where run 6's 4_cts fails with 6 of output
2's 12 columns over 90%.

Tree (``make top-cts``, 85 minutes at 3 threads, of which 66 in repair): slice pins at 289.4 ps slow (210.9 ps
fast) against a target of 596.8 ps (393.7 ps). Before repair setup -150.7 ps (run 6: -241.1) and hold -95.1 ps;
repair ended at -13.2 ps with the cluster-link inputs only, inserted 778 hold buffers, and after legalization
setup reads -18.7 ps (TNS -126.8 ps) and hold -19.0 ps.

Global route (``make top-grt TOP_GRT_REPAIR=1``, 116 minutes at 3 threads, 87 of them in hold repair), no
overflow::

  M2             1775095        670391           37.77%             0 /  0 /  0
  M3             2050725        623615           30.41%             0 /  0 /  0
  M4             1637472        625011           38.17%             0 /  0 /  0
  M6              957001        366365           38.28%             0 /  0 /  0
  Total          8886058       2801954           31.53%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1747707 um

Setup repair on the global routes started at -168.9 ps (``u_slice7/mbist_start``, 149 endpoints, TNS -3,483 ps)
and ended at -44.1 ps with 16 endpoints, all cluster-link inputs (TNS -373 ps); hold repair found 2,450
endpoints at -101.0 ps and left -23.5 ps on one scan input (``g_input[6].head_q[89]/SI``) with 319 buffers.
The failing classes on the database that global routing wrote (slow and fast loaded, ``find_timing_paths``,
worst slack each)::

  CLASS    8    -44.1 clin_valid[*] -> u_slice*/clin_valid
  CLASS    7    -32.5 clout_ready[*] -> u_slice*/clout_ready
  CLASS    2    -30.3 u_reset/... -> u_slice*/rst_n
  CLASS   22    -13.3 u_token_alloc/... -> u_token_alloc/g_source[*].place_q[*]$_SDFF_PP0_/D
  CLASS    1     -8.2 u_token_alloc/... -> u_token_alloc/next_seq_q[*]$_SDFF_PP0_/D
  CLASS    2     -6.9 u_token_alloc/... -> u_token_alloc/taken_q[*]$_SDFF_PP0_/D

Setup reads -44.1 ps (TNS -605 ps) against run 6's -135.7 ps (-4,731 ps), and hold -6.6 ps. The core reset
register's class is gone. What remains first is a budget split, not a placement: ``clin_valid[6]`` enters at
400 ps after the registers' mean arrival (690.1 ps), passes the port buffer and 5 ps of wire (28.7 ps in all) and
reaches the slice pin, whose view asks for 80.7 ps of setup against a pin clock of 287.3 ps. The slice closes its
own clin inputs against the same 400 ps budget, so the top's port buffer and wire have no room; the slice's
input budget must leave them some (a slice change, not made yet). The guide map of run 7 (``make top-guide-map``
with ``TOP_WORK`` of run 7's folder) has 542 cells at or over the tracks against run 6's 652, and the thin rows
along the output bands now look alike in all eight bands:

.. image:: top_guides_run7.png
