# Culross-TWR

Culross-TWR is the tessellation work redistributor of an eight-cluster GPU. Each cluster's slice
(`twr_slice`) splits tessellated patches into batches of domain points, keeps its own share and sends the
surplus to other clusters through an 8x8 crossbar in the top (`twr_top`). Every batch carries a token from
the top's allocator, so each cluster receives its batches in API order. The block is built for ASAP7 at
1.1 GHz as eight hardened slices of about 26,000 cells and four 256x64 SRAM macros each, around a top of about
43,000 cells. The specification is in `doc/spec.rst`, the port and register reference in `doc/interface.rst`
and the review table in `doc/design_review.rst`.

![routed twr_slice](runs/slice_final.png)

The picture shows the routed slice of RTL 02f9eed on the committed outline, from the GDS that sign-off
signs (flow 652653e, threshold-swap ECO cbe051c, runs/slice_closure.rst): bank 0 macros in the west column,
bank 1 in the east column, logic and routing between them.

![routed twr_top](runs/top_final.png)

The top's run 10 (RTL c6176f0, flow of 2979c2b) from its final GDS after the threshold-swap ECO (M2 to M7 only,
the picture step of `make final-pictures`): the eight slices in two rows with their SRAM columns, and the spine
between them, where the crossbar, the allocator and the APB registers are placed and routed.

**The slice is signed off; the top is not.** `signoff run signoff/twr_slice.toml` on the routed slice after its
threshold-swap ECO gives SIGNOFF PASS (run twr_slice at 6ecca32, figures in runs/signoff.csv), again after a
rebuild from a clean folder at cdd5c6e and on a new machine at 2ac0567, with the bench of c6176f0 at e1a0c46, and
with the RTL and bench of df59b05 (the pressing allocator and its checks run through the slice's bench), and
after a rebuild from a clean folder at 7300e24 (run twr_slice_s35), with the same figures. The top's run 10 (RTL c6176f0, whose allocator gives each source a slice of its own, flow of
2979c2b) routes without a router violation in twelve passes (runs/top_closure.rst). Signed after its
threshold-swap ECO (`make top-handoff`, sign-off run twr_top_run10 with every check but drc, coverage, mutants,
faults, frozen and rebuilt), it passes lvs, routing, structure, equiv, rtl, gatesim, bench, power, grid,
crossings, sdc, constrained, exceptions, levels and goals, and leaves slack (setup -37.0 ps at SS, hold -19.5 ps at
FF on 2 shift-chain inputs, where run 9 missed by 25.2 ps on 421 endpoints), electrical (29 slew pins, 1
capacitance pin), clocks (3 clock pins at up to 69.2 ps at TT) and ir (VSS 3.757% against 2%) open. drc passes
on run 10 in a run of its own (twr_top_run10_drc: 529,970 markers in 17 rules that stock blocks break too). The
grid ECO and the timing ECO with new cells have not run on run 10. The top is not signed off.
`signoff/pending` lists every check that is not met, with its figure. The allocator of ca96da0 (matches that
press for a slice) is not yet in a routed top: the last finished layout is run 10, and it and its figures are of
c6176f0's RTL, whose allocator runs case C of the pressing rule (clusters 1, 3 and 5 under {3, 6}, {3, 5} and {5}) at 500 flits per 1,000 cycles
where the present RTL runs it at 1000. Run 12 of the present RTL (flow of 7300e24, runs/top_closure.rst) moves the
return-bus port buffers beside their pins and pads the tree builder's leaves, which brought the grant loop's
registers within 17 to 22 ps of each other after the tree (81 ps in run 11) and the loop to -18.6 ps (-46.2 ps);
its global route ended without overflow, but on the global routes the clock's west half came 50 ps after its
east half and the allocator's cluster and entry clock gates 45 to 136 ps after the target, so repair there
stayed at setup -49.8 ps and met hold misses of up to -146.8 ps on the entry registers' shift inputs. Detailed
routing, the ECOs and sign-off of run 12 have not run (runs/top_closure.rst, Run 12).

## RTL freeze

The RTL is frozen at commit 02f9eed: the local path for local batches (the slice's second staging queue
and ingress stream) and the allocator's one grant per source each cycle, both with their reasons in the
run table and the review table (findings 13 and 14). A later RTL change needs a reason from a report, a
review or a failing test, and the run that shows it. The first such change is the crossbar's grant
register beside each output: placed by destination, the crossbar's grant loop crossed the spine in one
cycle (-183.1 ps at placement, runs/top_floorplan_destination.rst). Its bench and coverage pass, and it has
been through placement, the clock tree and global routing (runs/top_floorplan3.rst). The second is the
allocator's grant loop, which now reads only registers prepared a cycle ahead and gives the grants of 02f9eed
cycle for cycle. Placed alone with scan flip-flops it closes at 909 ps (loop +40.6 ps). Placed in the top, in a
region widened to fit it, it misses by 17.9 ps on 16 endpoints, against 130.5 ps on 278 for the allocator of
02f9eed (runs/allocator_loop.rst).

Later repairs of the top's RTL, each shown by a bench check that fails without it, are in the run records
(runs/allocator_loop.rst). The allocator gives each source a slice of its own, which its heads keep, so that
the heads of one run take different slices under every mask that lets the surplus spread (`+test=local`: patches
dealt in turn by four to seven clusters at 1000, 596 to 897 before; seven heads that waited together and their
late position 0 on eight slices). A source whose slices are all taken presses a lower one to move to another of
its own where a chain of such moves ends at a free slice (`+test=local`: clusters 1, 3 and 5 under {3, 6},
{3, 5} and {5}, and all eight under masks whose spread needs that, at 1000, 500 before; `+test=random`: 64 random
spreadable settings, 2 of them below the bound before). STATUS[0] and SLICE_STAT clear the APB side's copy while the synchronized
`loaded` is low (`+test=reset_cdc`). None of these repairs touches the slice.

| level | die (um) | core (um) | utilization at floorplan | source |
|---|---|---|---|---|
| twr_slice | 133.488 x 117.720 | 131.328 x 115.560 | 53% (8,041 um2 with taps and macros) | slice floorplan at 025fd84 |
| twr_top | 577.584 x 329.888 | 575.424 x 327.510 | 70.5% with the slices | top floorplan of ea9da1f (runs/top_closure.rst, run 6), spine 85.744 um |

## Targets

| target | required | measured | run, commit |
|---|---|---|---|
| sustained rate (`FIGURE flits_per_kcycle`) | 1000 | 1000 (RTL, synthesized and final slice netlists) | bench `+test=workload`, dcc871c; slice sign-off run, fed4802 |
| split traffic, CAPACITY 28, N = 56 | 937.5 (flit balance) | accepts 937, releases 1000 (810 and 863 before the local path) | bench `+test=split`, 02f9eed |
| short local batches, pinned N = 4, all-ones N = 4, shared ingress | 1000 each | 1000 in every case (250 and 500 before the allocator revision) | bench `+test=local`, `+test=ingress`, 02f9eed |
| unsplit patches under multi-bit masks, CAPACITY 0 | 1000 (flit balance) | 1000 on every slice at N = 28 and N = 4 under {s, s+4}, {s+1, s+5}, {s, s+1} and {s..s+6}, beside all-ones and permutations; 614, 613, 846 and 640 at N = 28 before the destination repair | bench `+test=local`, 7af2a9f |
| unsplit patches dealt in turn by 4, 5 or 7 clusters, CAPACITY 0 | 1000 (flit balance) | 1000 on every sending slice under all-ones masks and {s, s+1, s+3} at N = 4 and N = 28 (596 to 897 on 7af2a9f); seven heads that waited four cycles and their late position 0 reach eight different slices (four on one slice on 7af2a9f) | bench `+test=local` (`dealt_rounds`, `heads_together`), c6176f0 |
| unsplit patches whose spread needs a lower source to leave its slice, CAPACITY 0 | 1000 (flit balance) | 1000 on every sending cluster for clusters 1, 3, 5 under {3, 6}, {3, 5}, {5} (three dealing orders, N = 28 and N = 4) and for all eight clusters under 0x38, 0x16, 0x22, 0x15, 0x48, 0x20, 0x60, 0x90 (N = 28 and N = 4), 500 on acbb9fb; 64 random spreadable settings of 2 to 8 clusters at N = 28 all at the bound, 2 below it on acbb9fb | bench `+test=local` (`spread_cases`), `+test=random` (`spread_sweep`), ca96da0 |
| STATUS[0] and SLICE_STAT age | at most 87 ns | oldest read 58.1 ns through a minimum core reset under traffic, 0 ns through a 2,000-cycle one (before the repair: the pre-reset snapshot for the whole reset) | bench `+test=reset_cdc`, 7af2a9f |
| coverage, mutants | signoff's bars | coverage 100% of lines and branches at both levels; top mutants 30 of 30 (one more proved equivalent), control 20 of 20, none surviving (an order comparison of the allocator survived at a17f2a8 and is caught by the tied-slice check since d4dbbd4); slice mutants 28 of 30 (one more proved equivalent), control 19 of 20, the three known survivors | top: CI's `make bench` and `make mutants` on a clean clone of 8c70e19; slice: sign-off run twr_slice_df59, df59b05 |
| slice setup at 909 ps, func SS / TT / FF | >= 0 | +14.2 / +134.4 / +191.5 ps (bist alike; shift +3,071 ps); -16.9 ps at SS before the ECO | slice sign-off run twr_slice, 6ecca32 |
| slice hold, every mode | >= 0 | +9.4 ps SS, +5.3 ps TT, +2.0 ps FF (-5.1 ps at FF before the ECO) | slice sign-off run twr_slice, 6ecca32 |
| slice DRC / LVS / routing | clean | DRC 0 (deck on 36 of 168 windows; 35,892 markers of rules that stock blocks break too), LVS pass, router 0 | slice sign-off run twr_slice, 6ecca32 |
| slice static IR (sign-off, workload power) | 0.4% | 0.186% (1.17 mV) | slice sign-off run twr_slice, 6ecca32 |
| slice power (workload, SS) | reported | 49.5 mW (SRAMs 28.5 mW, clock 4.0 mW, leakage 1.3 mW) | slice sign-off run twr_slice, 6ecca32 |
| slice clock | skew plan: registers within 17.5 ps of the mean | latency 362.1 ps at SS, skew 44.2 ps, port skew 23.2 ps, clock slew 36.9 ps (sign-off's clocks check passes); the 17.5 ps window is judged by the project's flat timing, which has not run on this database (at global route the registers lay 356.6 to 391.5 ps around a 375.0 ps mean, 7 of them early), **open** | slice sign-off run twr_slice, 6ecca32; runs/slice_closure.rst |
| top timing, DRC, LVS, IR | SIGNOFF PASS | not signed off. The present RTL (ca96da0) has no routed top: run 11's detailed routing stopped at 1,319 violations in the east margin after nine passes (735d30e); run 12 (flow of 7300e24) reached global routing without overflow, with setup -49.8 ps and hold misses to -146.8 ps there, and has not been routed in detail, **open**. Run 10 (RTL c6176f0, flow of 2979c2b) routes clean (router 0 after twelve passes, no antenna violation, 1.69 m of wire). Signed after its threshold-swap ECO (852 cells): lvs, routing, structure, equiv, rtl, gatesim, bench, power (470.48 mW), grid, crossings, sdc, constrained, exceptions, levels and goals pass; setup -37.0 ps at SS (51 endpoints, TNS -639 ps: the reset register into a crossbar valid register, the allocator's loop and destination choice, the crossbar's arbiters, clin_valid of slices 3 and 6), hold -19.5 ps at FF on 2 endpoints and -4.3 ps at SS on 1 (shift-chain inputs of the allocator's entry registers), 29 slew pins over 320 ps and 1 capacitance pin, 3 clock pins at up to 69.2 ps at TT, IR VSS 3.757% / VDD 3.239% against 2%, **open**; drc passes on run 10 in a run of its own (529,970 markers in 17 rules that stock blocks break too). Run 9 (RTL 7af2a9f) after the same ECO: setup -23.9 ps, hold -25.2 ps on 421 endpoints, IR 3.749% | top closure run 10 (runs/top_closure.rst); sign-off run build/signoff/twr_top_run10 at e1a0c46's checkout; run 9: twr_top_run9 at 4d8403c; run 12: top closure run 12 at 7300e24 (tree and global route, runs/top_closure.rst) |
| flat timing across both levels | setup and hold >= 0, windows 17.5 / 15 / 17.5 ps | not run on runs 9 and 10. On run 8's final netlists (RTL before 7af2a9f) after the threshold-swap ECO: setup -27.9 ps SS (`clin_valid[6]`; slice-to-top paths -2.4 to -9.3 ps), hold +4.4 ps SS / -23.0 ps FF (cluster-link data into the slices, TNS -6,343 ps); every inner return-bus hop passes over all 512 bits, the row-end inputs miss hold at FF (-6.0 and -11.1 ps); slice pins 13.4 ps; slice registers 23.9 ps SS, 16.7 ps FF; top registers up to 40.9 ps from target (114.3 ps on run 7), **open** | `flat-timing` on run 8 (87aacca flow, 502a163 checkout) |
| APB 100 MHz, shift 100 MHz | constrained in every mode | constrained; slice sdc, constrained and exceptions checks pass | slice sign-off run, fed4802 |
| uncertainty setup / hold | 27 / 8 ps | in every SDC | slice sign-off run, fed4802 |
| port budgets | clin/clout 400 ps, l2r 450 ps, APB 4 ns | in every SDC | `make early`, eb7a924; slice sign-off run, fed4802 |
| SLVT share | at most 35% of cells | slice 8.7% (2,836 of 32,613 cells, signed-off database); top 8.6% (first pass's final database, 39022b6) | `slvt-share` on the slice's threshold-swap ECO database, 22fb9c8; `slvt-share-final`, 39022b6 |
| combined IR at 1.25x virus power | 3% per rail, clock cells 2%; hot spots 0.25% slice, 1.5% top | not run on runs 9 and 10. Run 8 (RTL before 7af2a9f) after the grid ECO with the signed slice and workload activity: VDD 1.684% (slice cells) / 1.581% (top cells), VSS 1.301% / 1.183%; clock cells 1.677% at a slice clock buffer, 0.931% at the top (pass); before the ECO 2.069% / 1.835%, clock cells 2.041% (over). Top hot spots at u_slice7's pins 1.623% and 1.546% against the 1.5% target (1.993% and 1.868% before), **over**; slice spots 0.236% (pass). It spreads each slice's current over the M7 vias, where sign-off's ir hangs it on one node at each slice pin's centre (runs/top_closure.rst, Static IR at the top) | `eco-maps-before`, `eco-maps-after` on run 8, e15fd43 |
| slice cells | about 24,000 (WINDOW_DEPTH 32..96) | 26,149 synthesized at depth 64, 24,458 logic cells, 9,620 registers, 32,615 placed with taps, tree and repair; cell area 5,934 um2 (57.9%) | slice sign-off run twr_slice, 6ecca32 |
| top cells | about 17,000 | 46,183 after flow synthesis (sign-off's bar 51,000), **over** (crossbar and allocator, 19,267 of them in the allocator's region at floorplan); 43,427 on run 10, 42,153 on run 9 | `top-synth` of run 11, ca96da0 |
| full scan, chains | 4 per slice, 2 + 1 at the top, shift simulation through every chain of the final netlists | 35 chains: 32 through the slices (2,405 flops each, inverting), 4,430 and 4,429 on clk, 644 on pclk; shift simulation passes through all of them (4,526 shift cycles), and on the slice alone (2,501). The self-tests fail a broken slice chain (both copies, chain 1 alone) and a broken top chain (chain 34 alone) | `scan-sim`, `scan-sim-selftest`, `scan-sim-selftest-top` on run 10's final netlists (RTL c6176f0) after the threshold-swap ECO |
| memory BIST | passes in simulation on the final netlist | passes on run 10's final top netlist after its threshold-swap ECO with the eight signed-off slice netlists (done after 5,129 cycles, no slice failing, STATUS 0x3); with a stuck SRAM bit every slice fails (8 of 8 failing, mbist_fail at the top), as it must. Sign-off's gate-level `+test=bist` passes on the same netlist | `bist-netlist`, `bist-netlist-selftest` on run 10 (RTL c6176f0); sign-off run twr_top_run10 |
| DRC, LVS, timing and IR sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (last at 7300e24, run twr_slice_s35, after a rebuild from a clean folder); top: not signed off (run 10 routed clean, DRC, LVS and routing pass; slack, electrical, clocks and IR open), failures by class in signoff/pending | slice sign-off run twr_slice_s35, 7300e24; top runs twr_top_run10 and twr_top_run10_drc, 2bfb598 and 28b8ac1 (runs/top_closure.rst) |

Figures marked estimate rest on a grid-only analysis or on the SRAM's abstract model. The SRAM macro has only a
typical timing view and no power model, so SRAM power is the specification's 4 mW a macro.

## Open items

- The present RTL (allocator of ca96da0) has no routed and signed top. Run 12 (flow of 7300e24) placed the
  return-bus port buffers beside their pins and padded the tree builder's leaves (`flow/scripts/top_leaf_balance.tcl`),
  which brought the grant loop's registers within 17 to 22 ps of each other after the tree and the loop to
  -18.6 ps; its global route ended without overflow. On the global routes the slice pins came 82 to 140 ps later
  than the tree's estimate and unevenly: the trunk's west half 50 ps after its east half, and the allocator's
  cluster and entry clock gates 45 to 136 ps after the target with no pad left to remove, so repair there stayed
  at setup -49.8 ps (`u_slice3/clout_ready`) and met hold misses to -146.8 ps on the entry registers' shift inputs.
  The cause read so far: global routing's rounds that remove overflow (16 in run 12) move the clock nets off
  M5 to M7 (the root net's west arm runs on M2 from the root), while a route with no such round keeps them there,
  and touching the nets between incremental calls does not route them again. A tap balance on the global routes
  (78ffc4f, not in run 12) evens the trunk's halves to 3.9 ps; keeping the clock nets on their layers through the
  congestion rounds is the next change and has not been found. Detailed routing,
  the threshold-swap, timing and grid ECOs, sign-off, flat timing, combined IR and the netlist simulations of
  the present RTL are still to run.
- The top is routed clean (run 10: the router's twelve passes end at 0 violations) but not signed off
  (runs/top_closure.rst). After its threshold-swap ECO, sign-off leaves: setup -37.0 ps at SS (the reset
  register into a crossbar valid register, the allocator's loop at -35.5 ps and its destination choice at
  -23.0 ps, the crossbar's arbiters, `clin_valid` of slices 3 and 6), hold -19.5 ps at FF on 2 shift-chain inputs
  of the allocator's entry registers, whose gated clocks arrive late behind their clock gates, 29 slew
  pins over 320 ps (the clock inputs of those clock gates) and one capacitance pin, 3 clock pins over 60 ps at TT,
  and IR (VSS 3.757% against 2%). The flow SDC's hold margin on the slices' outputs (2979c2b) took the FF hold
  misses from 421 endpoints on run 9 to 2, at the cost of 3,365 hold buffers in the tree's repair; setup lost
  13 ps against run 9. The timing ECO with new cells (`make top-timing-eco`, written on run 8 at 0068737, its
  router about 27 GB) and the grid ECO (`make top-grid-eco`, run on run 8 at e15fd43, which took that database
  from 3.744% to 2.881%) are the next stages on run 10; neither is part of `make`'s hand-off yet. Flat
  timing and combined IR have not run on run 10. The cluster-link input misses because the slice uses
  its whole 400 ps clin budget and the top's port buffer and wire take more; leaving the top that share needs a
  new slice closure, as does the slice registers' 17.5 ps window (23.9 ps at SS in flat timing on run 8).
  Sign-off's IR hangs each slice pin's current on one node at the pin's centre: with the slices idle the top's
  own cells drop 1.017% in a trial on run 7, and with the pins spreading their current the worst node reads
  1.535%. A shared delay chain from the clock root has not been built.
- Bench weaknesses: the dealt-traffic rates hold for the nine listed cluster lists only; the waiting-head check
  sees no grant port, so it checks the eight slices but not that the eight were granted in one cycle; three of
  the destination model's mutants are caught only by its mixed-mask runs, found by search. The random spread
  sweep (`+test=random`) keeps 64 settings, of which only 2 ran below the bound before the pressing rule, so it
  has little margin against a partial repair, and it checks accepted rates only, over 1,000 cycles after 300.
  The destination runs' chain setting was found by a search against scratch mutants of the rule; nine of its
  catches rest on one sequence of patches, which has not been traced cycle by cycle. A mutant that skips the
  fourth choice set cannot be caught, since the most free enabled slice is a usable one whenever one is.
- The slice is signed off on the committed outline (runs/slice_closure.rst). Three causes were fixed on
  the way: the packer rows' gated clock roots, forty of them over one area, were detoured by global routing
  while double-spaced (now routed at default spacing); the ECO with new cells could not patch the routed
  database (its incremental route broke, and a second routing moved hold by 24 ps); the threshold-swap ECO
  (97 cells) closes setup and hold without moving a wire. Its views for the top were written from this database.
  Scan shift and BIST pass on it inside run 10's final top; flat timing and combined IR have not run with run 10. Three mutants survive within the bars; they change no port value in any bench run (runs/slice_closure.rst).
- Earlier top floorplans and trees, whose failures led to the present one (the crossbar's grant loop across
  the spine, slice 7's shift input from the west edge, the slice pins late against the budget), are recorded in
  runs/top_floorplan_destination.rst, runs/top_clock_tree_north.rst and runs/top_floorplan3.rst. On the present
  floorplan no crossbar or scan endpoint failed at placement (top closure, run 1).
- The grid ECO has run on run 8 only (top changed, slice carried unchanged), where its own configuration
  (twr_top_grid) signed it; the slice's grid configuration has not run. The hand-off views target (`make
  handoff-views`) has not run on a closed database.
- Weaknesses of the bench found while adding the mask and status checks: the split run's bound for all-ones
  masks at N = 4 is 250 (it counts k B flits where the flit balance has k (B - 1), and applies it to one-batch
  patches), so that run would pass a rate far below the bound of 1000, while `+test=local` holds the same case at
  1000; and the minimum core reset under traffic did not produce a status read older than 87 ns on the RTL before
  the repair (oldest 80.3 ns), so only the long reset of `+test=reset_cdc` fails without it.

## Use

The project needs the installed tools `signoff` (the sign-off command), OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang built in), Verilator 5, Icarus Verilog 13 and KLayout; `make model` also needs Debian's
`rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): lock, design, bench and coverage at both levels, mutants, the four-state reset check and its self-test, the slice flow to detailed placement with the floorplan and placed checks, and the early constraint checks of both levels |
| `make` | both levels from their sources to GDS and the hand-off views under build/twr_slice and build/twr_top: GDS, LEF, Liberty for each corner (slice), netlist, SPEF and SDC |
| `make signoff` | `make`, then the whole `signoff run` at both levels and the project's own checks (`signoff-run` alone runs the checks on what is built) |
| `make bench` | `signoff run --only lock,design,bench,coverage` at both levels |
| `make model` | the Murphi protocol models (outside CI) |
| `make slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-handoff` | the slice flow stage by stage, results under build/twr_slice |
| `make top-synth top-floorplan top-place top-cts top-route top-final top-handoff` | the top flow on the slice's views |
| `make scan-sim scan-sim-selftest` | scan shift simulation through every chain of the final netlists of both levels (Icarus), and the same on a broken chain, which must fail |
| `make bist-netlist bist-netlist-selftest` | March C- memory BIST on the final top netlist, and with a stuck SRAM bit, which must fail |
| `make flat-timing flat-timing-selftest` | flat timing of both final netlists with each slice copy's SPEF: slack across the slice edges, every return-bus hop, the skew windows |
| `make combined-ir combined-ir-selftest` | combined static IR (top at each slice pin plus the slice's own) at 1.25 times virus power, per rail and for clock cells, with maps under build/combined_ir/pictures |
| `make outline` | die, core and utilization at floorplan of both levels |
| `make ir-estimate`, `make top-ir-estimate` | grid-only IR estimates at floorplan |
| `make floorplan-check`, `make placed-check` | hold the placed slice to the floorplan and scan plan, and check its placement |
| `make xcheck` | four-state (Icarus) reset simulation of the top RTL |
| `make slvt-share` | SLVT share of a database (SLVT_DB) |
| `make slice-picture`, `make final-pictures` | the layout pictures |
| `make top-guide-map` | the horizontal load of the top's global route per 0.57 um cell (runs/top_guides.png) |
| `make fence-fill` | fill of each of the top's placement regions in 4 um columns on the placed and final databases (FENCE_DBS); a column over 90% fails |

`build/` is a scratch folder; every result is rebuilt from the committed files.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | the top-level testbench and the project's SRAM model |
| model/ | the reference model (SystemVerilog) and the Murphi models |
| constraints/ | SDC for each level and mode, and the flow SDCs |
| flow/ | ORFS configurations and hook scripts |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | design descriptions read by `signoff` |
| scripts/, tests/ | the project's own checks |
| runs/ | run table and records |
| doc/ | specification, interface reference, design review |
