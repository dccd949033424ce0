Top floorplan for the larger slice
==================================

The top was floorplanned around the slice of 133.488 x 117.72 um and taken through placement, the clock tree
and global routing. The RTL has the crossbar's grant registered beside each output and the allocator of
db0a477, which synthesizes to 12,276 cells (the earlier allocator's region held 6,624). Flow synthesis gives
42,920 cells against 32,124 before. The runs used ``make top-synth top-floorplan top-place top-cts top-grt``
(FLOW_CORES=6). Floorplan and placement read the slice views from the slice's placement, and the tree and
global routing read them from its clock tree (insertion 312.2 ps at SS, 194.3 ps at FF). No detailed routing
was run.

Floorplan
---------

The crossbar's send strobe adds eight wires to the worst cut of the spine, 1,652 in all, which need 63.85 um
at the specification's 80% (Floorplan, Spine height). The spine is 63.856 um, the next height that keeps
both rows on the M6 track grid. All 1,024 return-bus pins of slices 0, 4 and 7 lie on M6 tracks::

  OUTLINE twr_slice die 133.488 x 117.720 um core 131.328 x 115.560 um utilization 53.0%
  OUTLINE twr_top die 577.584 x 308.000 um core 575.424 x 305.640 um utilization 75.6%

The regions come from the floorplan script's queries::

  [INFO FLW-0940] fence input_0: 1630 cells, 310 um2 in (18.95 123.12) (66.91 136.08), 50%
  [INFO FLW-0940] fence output_0: 1130 cells, 177 um2 in (73.71 123.12) (121.66 130.68), 49%
  [INFO FLW-0940] fence allocator: 16281 cells, 2124 um2 in (203.31 138.24) (374.27 169.29), 40%
  [INFO FLW-0940] fence reset: 1 cells, 0 um2 in (286.79 136.08) (290.79 138.24), 4%
  [INFO FLW-0940] fence west: 3219 cells, 582 um2 in (1.08 139.32) (41.04 168.48), 50%

Placement
---------

Placement (run 1) reads -57.4 ps, TNS -3,972.8 ps, all but 23 of 170 failing endpoints in the allocator::

  u_token_alloc/g_source[0].count_q[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  858.7  916.1  -57.4 (VIOLATED)

The crossbar's worst path is the send strobe of input 0 at the west end, which reaches output 7's
arbiter at the east end in the same cycle (-16.5 ps, outputs 7, 0 and 3 only). Hold with ideal clocks is
+6.1 ps. The top has 54,293 cells (8,055 um2) besides the slices and taps.

Counted from the placed nets' bounding boxes, the cut between columns 0 and 1 carries 1,728 wires (1,652
derived). The cuts through the allocator carry more, up to 2,116 at x = 315 um, because the allocator's own
nets cross them as well (508 at the centre, 592 at x = 305 um). That is more than the adjusted tracks of
the spine there (2,065).

Clock tree and global route
---------------------------

The tree (run 1) put the slice pins at 269.3 ps (FF 191.6) and balanced the top's registers to the slice
registers' mean, 572.2 ps (FF 380.0)::

  top clk registers at slow: 8849, 574.8 to 596.9 ps, +2.6 to +24.7 ps from the target
  top clk registers at fast: 8849, 358.1 to 380.3 ps, -21.9 to +0.3 ps from the target

After repair, setup read -74.8 ps and TNS -4,284.8 ps, hold +0.8 ps, with 1,661 hold buffers. Global
routing had 2,723 units of overflow on 1,994 cells after five rounds, 2,684 of them horizontal, in two bands
across the whole spine at x = 200 to 225 um and 300 to 350 um. A round took three to four minutes, and the
run was ended in its seventh round.

Cause
-----

The bands lie where the allocator overlaps the input bands of columns 1 and 2, the cuts that carried the most
wires at placement. There the allocator's own nets, 500 to 600 across any cut through it, come on top of the
crossbar's, and the spine's derivation had not counted them. The post-tree scan reorder, which orders each chain
by leaf clock net, added to them. It doubled the scan wire (18,271 to 34,369 um) and raised the scan links
across x = 210, 315 and 340 um from 56, 32 and 30 to 102, 84 and 113.

A spine of 85.744 um gives the cut through the allocator 80% (2,218 wires). Placed with it (run 2, placement
only), the placer spread the crossbar's bus buffers and spine registers over the free middle of the spine:
crossbar nets across x = 420 um rose from 1,259 to 2,410, the allocator's own across the centre from 508 to
742, and the slowest path read -633.8 ps. Its placement converged to the target overflow, where run 1's was
taken back to a less spread snapshot (GPL-0999 at overflow 0.194). The taller spine was dropped.

Fix
---

Run 3 tried the top without the post-tree scan reorder. Without it, hold repair added 5,310 buffers against
1,661, most on shift paths, and they had to go outside the exclusive regions of the flops they serve: the scan
wire grew from 20,579 um before repair to 51,204 um after it, and the worst cut after the tree from 2,186 to
2,675 wires. The reorder was kept, and run 3 was stopped before global routing.

The fix is in global routing (``flow/scripts/top_pre_grt.tcl``). The spine's horizontal wires are mostly the
source buses, long straight runs on M4 and M6, so those two layers keep 10% of their tracks spare instead of the
platform's 25%, and M2 keeps 25% for pin access. Runs 4 and 5 route run 1's placed and clock-tree database
again::

  M2             1429449        537562           37.61%             0 /  0 /  0
  M3             1670147        498067           29.82%             0 /  0 /  0
  M4             1512003        653187           43.20%             0 /  0 /  0
  M5             1155870        281041           24.31%             0 /  0 /  0
  M6             1000041        426193           42.62%             0 /  0 /  0
  M7              841519         67824            8.06%             0 /  0 /  0
  Total          7609029       2463874           32.38%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1560376 um

At 15% (run 4) the overflow fell from 253 units after five rounds to 8 after 25, all in one column of cells at
x = 205.2 um, where input band 1 meets the allocator's west edge, and the run was stopped. At 10% (run 5) it was
26 units after five rounds and none after ten.

The taller spine of 85.744 um is not kept, although it meets the 80% rule for the allocator's cut. The
specification keeps the 63.856 um spine sized by the crossbar's cut and names the allocator's cut and the
routing adjustment (Floorplan, Spine height).

Timing on the global routes (run 5, SS for setup, FF for hold)::

  worst slack max -158.14
  worst slack min -18.26
  tns max -22716.13
  u_slice7/scan_in[2] (twr_slice)      1308.5 1466.6 -158.1 (VIOLATED)
  u_xbar/g_input[7].g_entry[1].u_entry_gate/u_icg/ENA (ICGx1_ASAP7_75t_L) 1311.1 1450.2 -139.1 (VIOLATED)
  u_xbar/g_output[7].above_q[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1451.4 1585.1 -133.6 (VIOLATED)
  u_test_ctrl/mbist_done$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_L)  717.5  699.2  -18.3 (VIOLATED)
  u_slice1/clin_data[50] (twr_slice)    401.5  384.9  -16.6 (VIOLATED)

The worst paths are the scan inputs from the west pins to slices 3, 6 and 7 and the crossbar's paths across the
spine in one cycle: a request from a queue at one end to an arbiter at the other (slice 4's ``xeg_valid`` into
output 7's arbiter), and a registered grant back to a queue's entry clock gate. The
functional view reads the same, since the scan inputs reach the slices' own scan pins.

Results
-------

===========================================  ===============  ===============  ===============  ===============
figure                                       run 1            run 2            run 3            run 5
===========================================  ===============  ===============  ===============  ===============
spine, um                                    63.856           85.744           63.856           63.856
placement WNS / TNS, ps (placement views)    -57.4 / -3,973   -633.8 /         run 1's          run 1's
                                                              -148,852
worst cut at placement, wires                2,116            3,485            run 1's          run 1's
scan order after the tree                    by leaf net      not run          by columns       by leaf net
hold buffers                                 1,661            not run          5,310            1,661
scan wire after the tree, um                 34,369           not run          51,204           34,369
worst cut after the tree, wires              2,186            not run          2,675            2,186
setup WNS / TNS after the tree, ps           -74.8 / -4,285   not run          -81.9 / -4,757   -74.8 / -4,285
hold WNS after the tree, ps                  +0.8             not run          -1.1             +0.8
M4 and M6 adjustment at global route         25%              not run          not run          10%
overflow at global route, units              2,723 (round 5)  not run          not run          0 (round 10)
setup WNS / TNS at global route, ps          not reached      not run          not run          -158.1 /
                                                                                                -22,716
hold WNS at global route, ps                 not reached      not run          not run          -18.3
===========================================  ===============  ===============  ===============  ===============

Worst cuts are counted from the bounding boxes of the placed nets that reach into the spine, clock and supply
nets left out, so they are lower bounds on the routed crossings. Tree and
placement timing are placement estimates with clock wires on M5. Run 2's placement with the clock-tree views
read -373.0 ps, because with ideal clocks those views put the slice's insertion into every slice output; its
placement-view figure is the one in the table. Run 5 routes run 1's tree database, so its tree figures are run
1's.

The tree (run 1, the routed database) put the slice ``clk`` pins at 266.0 to 272.5 ps at SS (mean 269.3 ps,
FF 191.6 ps) and padded the top's 8,849 ``clk`` registers with 401 delay buffers towards the slice registers'
mean, 572.2 ps at SS and 380.0 ps at FF. They reached 574.8 to 596.9 ps at SS (+2.6 to +24.7 ps from that
target) and 358.1 to 380.3 ps at FF (-21.9 to +0.3 ps).

Open
----

- Setup at global route is -158.1 ps, TNS -22,716 ps, and hold -18.3 ps at FF, so detailed routing was not
  started. The crossbar's one-cycle paths across the spine (request to the far arbiter, grant back to the far
  queue's entry gates) read down to -139.1 ps, and the scan inputs from the west pins to the far slices -158.1
  ps. The allocator's own paths read -57.4 ps at placement and -73.6 ps after the tree with the platform's
  clock wire estimate; they were not measured at global route.
- The 10% adjustment on M4 and M6 has not been through detailed routing.
- The top's registers sit up to 24.7 ps from the target at SS and 21.9 ps at FF, outside the 17.5 ps window.
  The slice insertion offset (5.6 and 3.3 ps) was measured on the earlier slice and not again. The target,
  572.2 ps at SS, is over the 450 ps budget, mostly from the slice's own insertion of 312.2 ps.
- The allocator RTL of these runs is db0a477's. The allocator of f70b1f7 changes its next-id path, so its
  cut figure (592) must be measured again.
- Not run: detailed routing, the final stage, flat timing, the grid IR estimate on the new outline, sign-off.
