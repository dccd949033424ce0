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
