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
