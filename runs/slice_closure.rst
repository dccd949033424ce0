Slice closure on the committed outline
======================================

The slice of RTL 02f9eed was taken from the placement of the committed outline (die 133.488 x
117.72 um, core 131.328 x 115.56 um, 53% at floorplan) through the clock tree, global routing
and detailed routing, with the flow at 52e8929 and eight threads.

Clock tree
----------

The first tree on this outline left one group of registers 55 ps late after the balance pass::

    clock balance after the tree: 9620 registers, mean 339.8, min 306.4, max 363.8, worst 33.4 from the mean
    clock balance resizing pass 2: worst branch 55.2 ps from the target
    clock balance after balancing: 9620 registers, mean 359.8, min 350.4, max 414.9, worst 55.1 from the mean

The late registers (u_xport/xeg_token[*], xeg_bank, u_packer/tok_req_seq[*], cfg_valid_q, all at
410 to 417 ps) sat below clkbuf_leaf_8_clk_regs, whose input came from a balance buffer of fanout
11 with a 77 ps slew. That buffer had been put on a leaf net that drove both registers and ten
lower clock buffers, so balancing the net's own registers delayed ten other branches that were
already on target. The balance pass now moves only the branch's own register pins behind a new
leaf buffer (insert_buffer -load_pins), and resizes a leaf's driver only when it drives nothing
but that branch::

    clock balance resizing pass 2: worst branch 9.4 ps from the target
    clock balance after balancing: 9620 registers, mean 359.6, min 348.6, max 369.3, worst 11.0 from the mean
    [INFO RSZ-0032] Inserted 2341 hold buffers.

=====================================  ==============  ==============
figure (SS, placement estimates)       first tree      balance fixed
=====================================  ==============  ==============
registers from their mean              55.1 ps         11.0 ps
hold buffers                           2,814           2,341
setup WNS after repair                 +16.9 ps        +15.1 ps
hold WNS after repair                  +1.8 ps         +1.8 ps
=====================================  ==============  ==============

The window of the specification is 17.5 ps around the mean, so 11.0 ps with placement
estimates leaves 6.5 ps for routing's parasitics. Routed and extracted, the spread has not yet
been measured.

Global routing
--------------

With the first tree, global routing ended with overflow, which stops the flow::

    M5              344809        125278           36.33%             1 /  1 / 10
    Total          1308786        656174           50.14%             4 /  1 / 13
    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 14%
    [ERROR GRT-0116] Global routing finished with congestion.

The two hot spots lie in the packer's column (52.4, 107.7 and 50.7, 91.2 um) among the gated
clock nets of queue 1, while M5 as a whole carried 36% of its derated capacity. The M5
adjustment was lowered from 15% to 10% (flow/scripts/slice_pre_grt.tcl). With the fixed tree
global routing ends with none::

    M2              143422         84394           58.84%             0 /  0 /  0
    M3              278688        158055           56.71%             0 /  0 /  0
    M4              292767        172530           58.93%             0 /  0 /  0
    M5              355015        120047           33.81%             0 /  0 /  0
    M6              249100        108685           43.63%             0 /  0 /  0
    Total          1318992        643711           48.80%             0 /  0 /  0

Detailed routing
----------------

The detailed router ran with the machine shared by the top's placement runs (load 12 to 18 on
15 cores), at 17 to 18.5 GB::

    [INFO DRT-0199]   Number of violations = 20115.
    [INFO DRT-0199]   Number of violations = 3503.
    [INFO DRT-0199]   Number of violations = 2451.
    [INFO DRT-0199]   Number of violations = 201.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0195] Start 5th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The router ended clean after seven passes, in 3 h 53 min at a peak of 18.5 GB (the first pass
52 minutes, the second 62, the third 55, the last three about 2 minutes each). The violation
left after the fifth pass was one M4 spacing error. Routing took the stacked SRAMs' pins
without the M4 spacing errors of the first pass, so the one-track gap between the macros holds.

Final stage
-----------

The final stage's own report (flow extraction, both corners in one session, which sign-off
does not do) reads::

    tns max -151.22
    worst slack max -33.17
    clk period_min = 942.17 fmax = 1061.38
    max slew violation count 0

Setup misses by 33.2 ps at SS from u_packer/g_queue[1].read_pointer[1] to u_xport/xeg_data[42],
and hold by 33.3 ps at FF from u_packer/g_queue[0].g_row[22].row_q[15] to g_row[12].row_q[67].
On the hold path the capture clock crosses one gated-clock net with a 55.3 ps wire delay at FF::

     4   30.59   11.21   17.21  143.07 ^ clkbuf_0_u_packer/g_queue[0].g_row[12].gated_clk/Y (BUFx8_ASAP7_75t_L)
                165.93   55.32  198.39 ^ clkbuf_2_1_0_u_packer/g_queue[0].g_row[12].gated_clk/A (BUFx12_ASAP7_75t_L)

The net is the root of one packer row's gated tree. Its four loads, the tree's next level, lie
at (35.5, 74.3), (45.0, 61.0), (76.1, 70.2) and (77.1, 88.8) um around a root at (55.2, 80.7) um,
so the registers of that single row are spread over about 42 x 28 um, and the root's BUFx8
drives 30.6 fF across them with a 166 ps slew. Placement estimates did not show this (the tree
and hold repair were judged at +15.1 and +1.8 ps). Whether the row's spread comes from its
readers pulling the registers apart, or the route's layers add to it, is still to be read;
the ECO stage (make slice-eco) was started on this database and had not finished when this was
written. Sign-off, the views for the top and the flat timing have not been run on it.

Clock roots at global routing
-----------------------------

The slice was rebuilt from the same sources and flow (the tree repeats exactly: 11.0 ps from the
mean, 2,341 hold buffers). Read at global routing, before detailed routing, the late capture
clock of the routed run was already there, 100 ps behind its launch at FF::

     4   39.0   13.1   18.4  154.6 ^ clkbuf_0_u_packer/g_queue[0].g_row[12].gated_clk/Y (BUFx8_ASAP7_75t_L)
               202.3   67.5  222.2 ^ clkbuf_2_1_0_u_packer/g_queue[0].g_row[12].gated_clk/A (BUFx12_ASAP7_75t_L)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    register clock arrivals at SS: min 358.3, p5 365.7, p95 397.8, max 461.0 ps (579 beyond mean + 17.5)

Each packer row has one clock gate for its 129 registers, and the registers of every row are
spread over the whole queue (about 55 x 38 um at placement, since each bit's 24 row registers
sit by that bit's read multiplexer). So the forty gated trees of the two queues have their root
nets laid over the same area, and the tree builder gives every root double spacing. The global
router detoured some of them: the root of row 12 took about 2.5 times the guide length of row
22's for the same four loads, so its one branch carried 67.5 ps of wire delay. Hold repair at
global route then stopped at -41.2 ps on scan inputs of those rows (TNS -611 ps), because the
chain's previous flop drives the scan input from its only output, which also feeds
setup-critical logic.

The 254 clock nets now leave the non-default rule before global routing
(flow/scripts/slice_pre_grt.tcl), and scan inputs that hold repair leaves get a buffer of their
own (flow/scripts/slice_post_grt.tcl). From the same tree database:

======================================  ===================  =================
figure (global route, SS unless noted)  double-spaced roots  default spacing
======================================  ===================  =================
overflow                                0                    0
routing resources used                  48.8%                45.4%
register clock arrivals, min to max     358.3 to 461.0 ps    356.6 to 391.5 ps
register clock arrivals, mean           375.9 ps             375.0 ps
registers beyond mean +/- 17.5 ps       579 late             7 early, 0 late
hold after repair (FF)                  -41.2 ps             +3.0 ps
setup after repair                      +5.3 ps              +10.6 ps
hold patches on scan inputs             not written yet      0
======================================  ===================  =================

Detailed routing with default-spaced clock roots
------------------------------------------------

From that global route, with ten threads on a lightly loaded machine, the detailed router ended
clean after eight passes in 37 min 56 s at a peak of 24.2 GB::

    [INFO DRT-0199]   Number of violations = 16726.
    [INFO DRT-0199]   Number of violations = 2789.
    [INFO DRT-0199]   Number of violations = 2124.
    [INFO DRT-0199]   Number of violations = 98.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.

The first pass took 8 min 36 s, against 52 min with the double-spaced roots on a loaded machine.

Sign-off on the routed database (``signoff run signoff/twr_slice.toml``, before any ECO, out
folder slice_base) passed every check but slack and the record, and the pending rows that no
longer fail (routing, slew, port buffers, gate-level simulation), which were then removed:

===============================  ==========================================================
setup, func and bist SS          -16.9 ps, 10 endpoints (read_pointer[1] of queue 1 to xeg_data)
hold, FF                         -5.1 ps, 15 endpoints (scan hops and l2r inputs)
hold, TT                         -0.6 ps, 2 endpoints
hold, SS                         +5.2 ps
clocks                           pass: latency 362.1 ps SS, skew 44.2 ps, port skew 23.2 ps
routing, DRC, LVS                pass (router 0, DRC 0 with 35,892 markers of stock rules)
static IR, power                 0.186%, 49.5 mW on the workload at SS
===============================  ==========================================================

The flow's own final report, with both corners in one session, read hold -14.5 ps at FF on the
same database, 9 ps worse than sign-off's one-corner sessions.

ECO
---

Three attempts with new cells failed, and a fourth, which changes only threshold flavours, is
taken.

1. Hold and setup repair on the routed database, then an incremental global route and the
   detailed router on what the patch touched (the committed ECO of 52e8929, and a variant that
   read the route stage's guides back into the global router first). The incremental global
   route printed nothing, and the detailed router's first pass reached half a million
   violations by 30% of the die, with ``pin not visited`` on the patched nets. The runs were
   stopped.
2. The same repair (hold margin 8 ps, 695 hold buffers, 1 slew buffer, one pin swap), then
   every signal wire taken off and the database routed again from a fresh global route. It
   routed clean in eight passes, but sign-off's timing (out folder slice_eco_t) read hold -28.7
   ps at FF on 19 endpoints, setup -17.3 ps and one slew over: the second routing moved the
   gated roots of other packer rows, so the scan hops between rows miss by more than before.
   The hand-off does not take this ECO.
3. Threshold swaps only (flow/scripts/slice_vt_eco.tcl, ``make slice-vt-eco``): sign-off's own
   copy of the database and its SPEF, one corner a session, the func SDC. On setup paths, logic
   cells go to SLVT; on hold paths, logic cells go one flavour slower, and where a scan hop has
   no logic cell the launching register goes to RVT. No wire moves, so the parasitics stay
   those of the routed database. 97 cells changed flavour (34 for setup, the rest for hold):

=================  ====================  ====================
session            before                after
=================  ====================  ====================
SS setup           -16.9 ps              +14.2 ps
SS hold            +5.2 ps               +9.4 ps
TT hold            -0.6 ps               +5.3 ps
FF hold            -5.1 ps               +2.0 ps
=================  ====================  ====================

The sessions matched sign-off only once they read sign-off's copy of the database, whose net
names its SPEF follows (the route stage's database left 1,001 SPEF nets unmatched and read setup
-32.7 ps), and sign-off's register libraries, whose clock gates drop the enable condition.

Sign-off
--------

``make slice-handoff`` steps (the threshold-swap ECO, the views, the copies) and then
``signoff run signoff/twr_slice.toml`` on its final stage::

    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS twr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

That run wrote its figures to runs/signoff.csv (``--record``). The first run on the same database
failed only on the record and on the pending rows that no longer failed. After the bench gained
the allocator's destination check, the whole run at 6ecca32 passed again, the record included
(28 passed).

=======================================  ==================================================
setup, func and bist, SS / TT / FF       +14.2 / +134.4 / +191.5 ps (shift +3,071 ps at SS)
hold, every mode, SS / TT / FF           +9.4 / +5.3 / +2.0 ps
clock (SS)                               latency 362.1 ps, skew 44.2 ps, port skew 23.2 ps
cells                                    26,149 synthesized, 32,615 placed, 5,934 um2 (57.9%)
wire                                     348,131 um, 416,383 vias, 0 router violations
DRC                                      0 (36 of 168 windows; 35,892 stock-rule markers)
power and static IR (workload, SS)       49.5 mW (SRAMs 28.5 mW), 0.186% (1.17 mV)
mutants                                  28 of 30, control 19 of 20
=======================================  ==================================================

Not run on this database: the project's flat timing (which judges the 17.5 ps register window),
scan shift simulation, BIST on the final netlist, combined IR and the grid ECO.

Rebuild from a clean folder (1a92041)
-------------------------------------

The slice was built again from synthesis on a new machine (``make slice-synth slice-floorplan slice-place
slice-cts slice-route slice-final slice-handoff``, 8 threads, detailed routing 10). Every step repeated the
earlier run: placement, the tree (after repair +15.1 ps setup, +1.8 ps hold on placement estimates), the
detailed router's counts pass for pass (16,726, 2,789, 2,124, 98, 13, 12, 12, 0) and the threshold-swap ECO's
97 swaps. ``signoff run signoff/twr_slice.toml`` on the result::

  figures: ... synth_cells=26149 ... cell_area_um2=5933.6 wire_length_um=3.4813e+05 power_mw=49.545
    period_ns=0.909 setup_slack_ns=0.014167 hold_slack_ns=0.002022 timed_endpoints=61510
  SIGNOFF PASS twr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

On the same database the project's scan shift simulation passes (4 chains of 2,405 flops, 2,501 shift cycles),
its self-test fails both broken copies on chain 1 alone, and the SLVT share is 8.7% (2,836 of 32,613 cells).

A third build from a clean folder on another new machine, with the files of f1a20f5 and the same thread counts,
repeated it again: the tree's repair (+15.1 ps setup, +1.8 ps hold on placement estimates), the router's counts
pass for pass and the 97 swaps, with setup +14.2 / +134.4 / +191.5 ps and hold +9.4 / +5.3 / +2.0 ps at SS / TT /
FF in the ECO's own sessions. Synthesis to the hand-off views took 70 minutes. On its final netlist ``make
scan-sim-slice scan-sim-selftest`` passes (4 chains of 2,405 flops, inverting, 2,501 shift cycles), and the
self-test fails both broken copies on chain 1 alone. ``signoff run signoff/twr_slice.toml`` on it, with the top RTL and bench of
7af2a9f (the bench runs the slice inside the top), gives SIGNOFF PASS again with the same figures (28 passed,
setup +14.2 ps, hold +2.0 ps, 49.5 mW); mutants 27 of 30 with one proved equivalent, control 19 of 20.
The mutants check passes its bar with the same three survivors as before: two reset terms of clock-gate
enables (the ingress split gate, an exchange-buffer slot gate) and the reset of a packer row register.

With the RTL and bench of df59b05 (the allocator's matches that press for a slice, the spread cases, the random
spread sweep and the tied-slice check, all run through the slice's bench), ``signoff run signoff/twr_slice.toml
-j 4`` on the same database (out build/signoff/twr_slice_df59, 42 minutes beside the top's global route) gives
SIGNOFF PASS again: 28 passed, setup +14.2 ps, hold +2.0 ps, 49.5 mW, every bench figure 1000, and the same three
surviving mutants.

The slice was rebuilt from a clean folder at 7300e24 (``make slice-synth`` to ``make slice-handoff``, 75 minutes,
beside the top's trial trees): the route ended at 0 violations, and the threshold-swap ECO read setup -16.9 ps
and hold -5.1 ps at FF before it and +14.2 ps and +2.0 ps after it with the same 97 swaps. ``signoff run
signoff/twr_slice.toml -j 3`` on it (out build/signoff/twr_slice_s35, 51 minutes beside the top's tree and
global route) gives SIGNOFF PASS with the same figures: 28 passed, setup +14.2 ps, hold +2.0 ps, 49.5 mW, IR
0.186%, mutants 28 of 30 (one more proved equivalent), control 19 of 20, the same three survivors.

Surviving mutants
-----------------

The three survivors (5 and 22 over all modules, 97 in control logic) each take the synchronous reset away from
registers behind a clock gate: the ingress split register, row 4 of the local staging queue and slot 3 of bank
0's write queue. Each register is read only while a valid bit or an occupancy count, which still resets, says
that it holds data, and each is written again before such a read. With every one of the twelve bench runs
built four times (the RTL and one scratch copy per mutant) and an observer that prints every top port, every
slice port (data hidden while its valid is low, as the interface reference allows) and the three registers,
the top ports and the slice ports were identical cycle for cycle in all 36 mutant runs. Only the "any" values
of the token request while ``tok_req_valid`` is low differ under mutant 5, and ``local_data`` with
``local_valid`` low under mutant 22. No bench check can therefore fail on them, and none was added.

Not shown: equivalence. A bounded proof on ``twr_xbuf`` alone with the gates rewritten as enables stayed
undecided for mutant 97 after 1,100 s at frame 7, and mutant 22 was not tried at slice size. The survivors
stay within the bars (28 of 30 and 19 of 20) and are listed here as a weakness of the bench, not of the design.
