Allocator grant loop
====================

The allocator's next-id and free-entry loop was restructured to close in one cycle (specification, Token
allocator, Grant) and timed at placement twice: the allocator alone, and inside the top.

The allocator alone ran through placement in a scratch ORFS flow under build/, which the Makefile does not
hold. It used the top's synthesis settings (LVT and SLVT, ``SYNTH_ARGS = -noabc``, no adder map,
``flow/scripts/synth.tcl``, corner WC, the flow's don't-use list), 50% core utilization, a placement density of
0.60 and NUM_CORES=4. Its SDC sets ``clk`` to 909 ps with 27 ps and 8 ps of uncertainty, the 5% derates,
``BUFx2_ASAP7_75t_R`` drivers and 10 fF loads, and 363.6 ps (40% of the period) outside on every data port, which
is what the slice's spine ports leave to the top. In the runs marked scan, ``flow/scripts/scan_replace.tcl``
swaps in the scan flip-flops after floorplan, as the top flow does.

The top ran with ``make top-synth top-floorplan top-place`` (FLOW_CORES=4) on slice views of the committed
outline taken at the clock-tree stage. Timing is the func view with placement estimates at SS.

Allocator alone
---------------

=======  =====  ======  ===  ============================================  =================================
RTL      flops  cells   WNS  worst path (ps)                               loop (ps)
=======  =====  ======  ===  ============================================  =================================
02f9eed  plain  13,750  0    +18.9, ``index_q`` to ``some_q``              +18.9
db0a477  plain  16,018  0    +25.2, ``req_seq`` to ``candidate_choice_q``  +48.8, ``moved_q`` to ``place_q``
db0a477  scan   16,018  0    +20.7, ``req_seq`` to ``candidate_choice_q``  +51.8, ``moved_q`` to ``place_q``
f70b1f7  scan   16,075  0    +31.5, ``req_seq`` to ``candidate_choice_q``  +40.6, ``moved_q`` to ``taken_q``
=======  =====  ======  ===  ============================================  =================================

Alone, both the allocator of 02f9eed and the restructured one close, so this flow does not show the top's miss.

Top
---

On the committed floorplan the top of db0a477 stops in detailed placement::

  [INFO FLW-0940] fence input_2: 1611 cells, 308 um2 in (298.67 123.12) (346.57 136.08), 50%
  [INFO FLW-0940] fence allocator: 16281 cells, 2124 um2 in (253.80 123.39) (323.78 184.14), 50%
  [ERROR DPL-0017] cannot place instance u_xbar/g_input\[2\].g_entry\[0\].entry_q\[133\]$_DFF_P_.

The allocator's region is 70 um wide and sized at half fill, so at 16,281 cells it is 60.75 um high and covers
the whole spine, over the bands of input_2 and output_1 below and input_6 and output_5 above. The runs below
widened it to 126 um in a copy of ``flow/scripts/top_floorplan.tcl`` under build/, which keeps it in the strip
between the bands (225.83 136.89 to 351.76 170.64). That change is not committed.

=======================================  =================  =============================  ==========  ============
RTL, allocator region                    top WNS / TNS      allocator worst (ps)           endpoints   allocator
                                         (ps)                                              failing     TNS (ps)
=======================================  =================  =============================  ==========  ============
57c34f9, 126 um strip                    -161.2 / -14,780   -130.5, ``index_q`` to         278         -10,820
                                                            ``eight_q``
db0a477, 126 um strip                    -127.2 / -7,083    -61.2, ``place_q`` to          154         -3,599
                                                            ``next_high_plus_q``
db0a477, cross of strip and column       -147.6 / -12,842   -104.9, ``moved_q`` to         247         -9,732
                                                            ``next_high_plus_q``
f70b1f7, 126 um strip                    -122.9 / -3,225    -17.9, ``place_q`` to          16          -98
                                                            ``taken_q``
f70b1f7 with the credit select last      -131.2 / -4,554    -53.6, ``later_ok_q`` to       89          -1,267
                                                            ``taken_q``
f70b1f7 with the reset ahead of the run  -127.9 / -3,932    -25.5, ``place_q`` to          22          -199
                                                            ``taken_q``
=======================================  =================  =============================  ==========  ============

At db0a477 the worst path in the allocator ran from a position register through the credit test and the run to
the carry of next_seq, which drove the enables of 24 flip-flops, the high part and its registered successor::

   98.8   98.8 v u_token_alloc/g_source[2].place_q[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
  ...
  584.0        ^ u_token_alloc/u_run/_278_/Y (AND2x2_ASAP7_75t_L)
  ...
  110.6  808.6 v u_token_alloc/_19413_/Y (NOR2x1_ASAP7_75t_L)
  ...
  915.0        ^ u_token_alloc/next_high_plus_q[11]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
  -61.2   slack (VIOLATED)

At f70b1f7 the successor is an increment of the register, so only 12 flip-flops wait for the carry, and the
carry comes from the run's reach instead of the advanced low part. The allocator's worst path is now the grant
count after the run (-17.9 ps), and next_seq closes with +10.3 ps. The restructure with this change takes the
allocator from -130.5 ps on 278 endpoints (main) to -17.9 ps on 16 in the same floorplan. Selecting the credit
by the head's move and position last, after testing both choices against both flags, made the flags the start of
the worst path (-53.6 ps) and was taken out again. Clearing the positions, the grant counts and next_seq through
their inputs, so that no reset gate follows the run, brought the positions to +7.8 ps and next_seq to +5.7 ps,
but the grant count read -25.5 ps in that placement. Two mutants of the gate on the count's inputs survived,
because a reset of 27 cycles clears the count through the positions anyway, so that change was taken out too.

Not closed or not checked: the allocator still misses by 17.9 ps in the top. Placement varies by 30 to 40 ps from
run to run at the same logic (the choice registers read -37.3 ps at db0a477 and +35.4 ps at f70b1f7 without a
change to their logic). The top's worst path is the crossbar's (``u_xbar/g_input[0].target_q``), untouched here.
The region that fits the larger allocator is a trial, not a floorplan. No clock tree, hold repair or routing ran.

Destination choice by free entries and lower positions
------------------------------------------------------

Under multi-bit masks the rank rule sent the heads of sources with the same enabled set to one slice. With masks
{s, s + 4} and CAPACITY 0, sources s and s + 4 sit at positions k and k + 4, whose indices are equal modulo 2,
and both took the same rank. With one grant a cycle and a steady advance the index stayed at 1, so every grant
went to the less free slice. The new rule takes the most free enabled slice and passes over the slices that lower
positions of the run chose, and the request that would replace a head takes a match made in source order
(specification, Token allocator, Grant). Rates from a scratch copy of the bench, each cluster offering patch
8m + s back to back, accepted flits per kcycle, least to most over the eight slices:

=====================  ================  =========  ================  =========
REMOTE_MASK            N = 28, before    after      N = 4, before     after
=====================  ================  =========  ================  =========
{s, s+4}               613 to 618        1000       558 to 560        1000
{s+1, s+5}             613 to 618        1000       558 to 560        1000
{s, s+1}               846 to 851        1000       669 to 672        1000
{s, s+2}               639 to 646        1000       590 to 593        1000
{s, s+1, s+2}          708 to 713        1000       745 to 747        1000
{s..s+3}               652 to 661        1000       651 to 653        1000
{s, s+2, s+4, s+6}     621 to 628        1000       600 to 601        1000
{s..s+6}               640 to 647        1000       659 to 662        1000
all-ones, {s+1..s+7}   1000              1000       1000              1000
permutations           1000              1000       1000              1000
=====================  ================  =========  ================  =========

The bench's ``+test=local`` run now holds the first four masks at both sizes against 1000. With random-order
traffic outside the bench, all-ones masks lose 5.6% at N = 4 (3,838 to 3,622 flits per kcycle over the eight
slices) and about 3% at N = 4 to 28, while the listed masks and random masks gain 3 to 15%.

The allocator alone, with the same scratch flow as above through placement (scan flip-flops, SS, placement
parasitics), slack in ps:

=======================================  ================  ===============
path                                     before            after
=======================================  ================  ===============
loop, to the grant count                 +57.2             +50.7
loop, to next_seq                        +77.7             +59.9
loop, to the positions                   +53.0             +50.5
loop, to the request counts              +59.3             +48.4
loop, to the credit flags                +72.2             +89.8
registers to the head's choice           +71.9             +65.3
registers to the replacing choice        +76.0             +128.3
inputs to the replacing choice           +21.4 (req_seq)   +157.2 (req_remote)
registers to the match                   not present       +150.9
req_seq to the positions                 +68.1             +120.8
=======================================  ================  ===============

The loop's logic is unchanged; its 6 to 19 ps losses lie within the spread between placements noted above, and the
pass-over adds load to the registered choices that the loop also reads. The arriving patch_id no longer reaches a
choice register. The allocator fell from 16,075 to 15,328 cells after flow synthesis (1,988 to 1,915 um2). A
match that settled within one cycle, as a chain through the eight sources, missed by 613 ps at floorplan and was
not taken. Not run: the allocator in the top's floorplan; that is the next top run.

Destination choice by held slices
---------------------------------

Under the rule above, runs still shared slices when fewer than eight clusters sent, or when heads waited together.
A request that became the head in the cycle before its run took its source's match, which the other heads did not
pass over, and heads that left one slice in the same cycle all passed over the same lower positions and took the
same next slice. With patches dealt in turn the run waits for its position 0, whose request arrives last, so that
case was the common one.

Each source now holds a slice: it keeps it while the slice has eight free entries and no other head and no lower
source holds it, and otherwise takes the most free one that none of them holds (specification, Token allocator,
Grant). A head keeps its slice until a head ahead of it holds the slice, and a request takes its source's slice
when it becomes the head. Once settled, the heads present in a cycle hold different slices, and each source sends
its surplus to one slice, which its next batch reaches once the previous one has left.

Accepted flits per kcycle, least over the sending slices, CAPACITY 0, each listed cluster presenting its next
patch in the cycle after the last flit of the previous one, patch ids dealt in the listed order (``+test=local``,
``dealt_rounds``; the first case over 4,000 cycles after 1,000, the others over 2,000 after 500):

===========================  ==============  ====  =============  ==========
clusters                     REMOTE_MASK     N     7af2a9f        after
===========================  ==============  ====  =============  ==========
5, 4, 2, 1, 6                all ones        28    869            1000
7, 6, 0, 3, 1, 2, 5          all ones        4     596            1000
7, 6, 0, 3, 1, 2, 5          all ones        28    660            1000
7, 6, 0, 3                   all ones        4     782            1000
7, 6, 0, 3, 1                all ones        4     683            1000
7, 6, 0, 3                   {s, s+1, s+3}   4     897            1000
7, 6, 0, 3, 1                {s, s+1, s+3}   4     837            1000
7, 6, 0, 3, 1, 2, 5          {s, s+1, s+3}   4     761            1000
7, 6, 0, 3, 1, 2, 5          {s, s+1, s+3}   28    837            1000
===========================  ==============  ====  =============  ==========

Heads that wait together (``heads_together``): slices 0, 6 and 7 hold 59, 30 and 58 free entries, seven
single-batch patches p + 1 to p + 7 arrive in one cycle on clusters 6, 2, 7, 3, 0, 1 and 5, and patch p comes four
cycles later on cluster 4. The eight are granted in one cycle. Before, p + 5, p + 6, p + 7 and p went to slice 5 and
slices 0, 6 and 7 received none; after, the eight leave from eight different slices (4, 6, 2, 7, 3, 0, 1 and 5 in
patch order).

All eight clusters in index order at N = 28 and N = 4 under {s, s+4}, {s+1, s+5}, {s, s+1}, {s, s+2},
{s, s+1, s+2}, {s..s+3}, {s, s+2, s+4, s+6}, {s..s+6}, all ones and {s+1..s+7} stay at 1000 on every slice (scratch
copy of the bench). With random-order traffic from all eight clusters (each patch's cluster drawn at random, a
queue of two patches a cluster), accepted flits per kcycle summed over the eight slices:

==================  ====  ===================  ================  =====
REMOTE_MASK         N     rank rule, f1a20f5   7af2a9f           after
==================  ====  ===================  ================  =====
all ones            4     3,811                3,541             4,093
all ones            12    4,105                4,250             4,545
all ones            28    3,999                4,041             4,698
{s, s+4}            4     3,881                4,116             4,119
{s, s+4}            12    4,454                4,499             4,430
{s, s+4}            28    4,036                4,415             4,678
{s, s+1, s+3}       4     3,848                3,905             4,117
{s, s+1, s+3}       12    4,146                4,455             4,526
{s, s+1, s+3}       28    3,688                4,173             4,605
==================  ====  ===================  ================  =====

The one loss is 1.5%, under {s, s+4} at N = 12. A source whose slice
falls below eight free entries moves to the most free slice that no other head holds, so a slow destination still
loses its sources.

Timing of the held-slice choice in the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first syntheses of the new choice in the top's flow (make top-synth top-floorplan top-place, FLOW_CORES=12)
lost the loop to the choice's load on the loop's registers. WNS at placement, before any repair, on the loop's
``place_q`` and ``taken_q`` endpoints:

==========================================================================  ===============
choice logic                                                                WNS / TNS (ps)
==========================================================================  ===============
keep and match tested on the credit flag ``later_ok_q`` that the run reads   -247.5 / -27,096
own eight-entry test of ``free_now`` instead                                 -159.9 / -13,131
both registered choices tested for credit before the select                  -323.2 / -38,877
held slices read through the choice select's own copy (merged by synthesis)  -232.4 / -22,018
the copy written as a product of sums, and the keep reading the copy         -159.6 / -14,247
the copy in a module of its own (not taken)                                  -194.6 / -29,368
run 9 (RTL 7af2a9f), for reference                                           -127.4 / -7,666
==========================================================================  ===============

The fifth row is run 10. After the tree and its repair (make top-cts, 52 minutes, 3,365 hold buffers), with
placement parasitics and propagated clocks at SS, the allocator's register groups read (scratch report on
4_cts.odb)::

  group place_q                88 pins worst    -16.1 ps
  group taken_q                32 pins worst    -15.2 ps
  group count_q                24 pins worst     -0.7 ps
  group next_seq_q             16 pins worst     16.9 ps
  group later_ok_q              8 pins worst     -6.5 ps
  group head_choice_q          64 pins worst     44.7 ps
  group candidate_choice_q     64 pins worst    -21.2 ps
  group match_q                64 pins worst    -10.0 ps

The loop is within 16.1 ps of closing, against -34.0 ps for run 9's whole top after its tree. The choice for the
request that replaces a head now reads the held slices of the other heads, and misses by 21.2 ps.

Matches that press for a slice
------------------------------

The held-slice rule matched the sources in index order, and a source left its slice only when the slice fell
below eight free entries, left its mask, was matched by a lower source or was held by another source's head. A
source whose own head always waits for its turn kept its slice for good, and a higher source that needed that
slice could only press through its own head, which took the higher source's match only when its request arrived,
by which time the match had returned to a slice that no lower source held. The match therefore found no spread
that needed a lower source to give up its slice for another of its own. Clusters 1, 3 and 5 with the masks
{3, 6}, {3, 5} and {5} (case C) settled on slices 3, 5 and 5, and each ran at 500.

Each source is now active for 31 cycles after its last surplus request or head, and ranks on a slice behind a
source that pressed for it in the cycle before and behind lower active sources, idle sources last. A source that
finds every usable slice taken by active sources presses for the one nearest a free slice, along sources that can
each move to another of their slices. Each slice's distance is registered and computed from the previous cycle's,
so a chain of presses moves one source a cycle and ends at a free slice. The matches no longer read the heads, and
read the order of the slices by free entries and the eight-entry tests a cycle late (specification, Token
allocator, Grant).

Accepted flits per kcycle, least over the sending clusters, CAPACITY 0, each sending cluster presenting its next
patch in the cycle after the last flit of the previous one (``+test=local``, ``spread_cases``; ``+test=random``,
``spread_sweep``):

=========================================  ===================================  =====  ===========  =======
clusters, dealt in this order              REMOTE_MASK                          N      acbb9fb      after
=========================================  ===================================  =====  ===========  =======
1, 3, 5                                    {3, 6}, {3, 5}, {5} on 1, 3, 5       28     500          1000
3, 5, 1                                    the same                             28     500          1000
5, 1, 3                                    the same                             4      500          1000
0 to 7                                     0x38 0x16 0x22 0x15 0x48 0x20 0x60   28     500          1000
                                           0x90
0 to 7                                     the same                             4      500          1000
64 random settings, 2 to 8 clusters        1 to 5 random bits, spreadable       28     2 below 980  none
=========================================  ===================================  =====  ===========  =======

In scratch copies of the bench, 180 further random spreadable settings at N = 28 and 50 at N = 4 all ran at
1000 on every sending cluster with this RTL, where 4 of 60 drawn the same way ran at 498 or 499 on acbb9fb. The
bench's dealt, waiting-head and mask-spread cases stay at 1000 and on eight slices.

The allocator alone in the scratch flow above (scan flip-flops, SS, placement parasitics), slack in ps. The
first version read the current free counts and kept the tier of slices that no head ahead holds; the second
dropped that tier, the third read the order and eight-entry tests a cycle late, and the fourth holds the
distances as thermometer codes, so that a distance is an OR over the source's slices instead of a minimum:

=====================================  ========  ========  ========  ========  ========
path                                   c6176f0   first     second    third     fourth
=====================================  ========  ========  ========  ========  ========
cells                                  17,095    20,238    19,919    19,484    19,899
loop, to the grant count               +47.5     +14.1     +51.0     +61.2     +39.9
loop, to the positions                 +42.4     +10.6     +54.1     +69.0     +59.0
loop, to the request counts            +54.2     +3.7      +37.6     +48.6     +38.1
loop, to next_seq                      +74.7     +19.8     +55.6     +53.3     +67.5
registers to the head's choice         +100.3    +92.1     +42.5     +57.6     +95.9
registers to the replacing choice      +40.4     -5.7      -13.2     +73.6     +105.2
registers to the match                 +45.1     -0.2      -4.2      +79.8     +111.4
worst                                  +40.4     -5.7      -13.2     +45.9     +38.1
=====================================  ========  ========  ========  ========  ========

The fourth is the RTL. The first lost the loop too, because the pass-over of the heads ahead hung the match on the
registers that the loop reads. With the order registered, the count's subtraction and comparisons left the match's
path, and the worst path of the third was the distance update itself.
