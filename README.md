# Culross-TWR

Culross-TWR is the tessellation work redistributor of an eight-cluster GPU. Each cluster's slice
(`twr_slice`) splits tessellated patches into batches of domain points, keeps its own share and sends the
surplus to other clusters through an 8x8 crossbar in the top (`twr_top`). Every batch carries a token from
the top's allocator, so each cluster receives its batches in API order. The block is built for ASAP7 at
1.1 GHz as eight hardened slices of about 19,000 cells and four 256x64 SRAM macros each, around a top of about
32,000 cells. The specification is in `doc/spec.rst`, the port and register reference in `doc/interface.rst`
and the review table in `doc/design_review.rst`.

![placed twr_slice](runs/slice_place.png)

The picture shows the placed slice (run `slice-place`): bank 0 macros in the west column, bank 1 in the east
column, logic between them.

**The design is not signed off.** The flow reaches detailed placement of the slice and global placement of the
top. Clock trees, routing, GDS and a whole `signoff run` are still to come, and `signoff/pending` lists every
check that is not met.

## RTL freeze

The RTL is frozen at commit dcc871c (the last change under rtl/; this declaration lands with the
first full pass). A later RTL change needs a reason from a report, a review or a failing test, and
the run that shows it. Outline at freeze, as `make outline` measures it on the floorplan databases
(cells, taps and macros over the core):

| level | die (um) | core (um) | utilization at floorplan |
|---|---|---|---|
| twr_slice | 114.912 x 109.080 | 112.752 x 106.920 | 53.0% |
| twr_top | 503.280 x 286.880 | 501.120 x 284.580 | 74.4% (eight slices included) |

Open against the frozen RTL: split traffic below its flit-balance bound (+test=split fails; three
attempts in the review table, finding O1, none adopted), so `signoff` judges neither coverage
nor mutants.

## Targets

| target | required | measured | run, commit |
|---|---|---|---|
| sustained rate (`FIGURE flits_per_kcycle`) | 1000 | 1000 | bench `+test=workload`, dcc871c |
| split traffic, CAPACITY 28, N = 56 | 937.5 (flit balance) | 810, **open** (730 to 810 with the start phase) | bench `+test=split`, dcc871c |
| core clock, slice setup at SS (placed, ideal clock) | 909 ps, WNS >= -45 ps at placement | -21.2 ps on the flow SDC (scan enable pins only), +73.5 ps in the functional view | `slice-place`, d576e9e |
| core clock, top setup at SS (placed, ideal clock, slice abstract) | 909 ps | +71.0 ps in the functional view; -3,574 ps on the flow SDC, from `test_mode` and `scan_en` under the clk-to-pclk bound, **open** | `top-place`, d576e9e |
| APB 100 MHz, shift 100 MHz | constrained in every mode | constraints pass the early check at both levels | `make early`, eb7a924 |
| uncertainty setup / hold | 27 / 8 ps | in every SDC | `make early`, eb7a924 |
| port budgets | clin/clout 400 ps, l2r 450 ps, APB 4 ns | in every SDC, early check passes | `make early`, eb7a924 |
| skew through the hierarchy | 100 ps | not measured (no clock tree yet) | |
| SLVT share | at most 35% of cells | slice 10.4%, top 10.7% (placed) | `slvt-share`, d576e9e |
| static IR per rail at 1.25x virus power | 3% combined (0.5% slice, 1.5% top by design) | slice grid alone 0.25% VDD, 0.27% VSS at virus power (estimate) | `ir-estimate`, a9406c9 |
| top IR at virus power (design target 1.2%, limit 2.0%) | 1.2% | grid alone, VDD 1.59% **open**, VSS 1.18% (estimate) | `top-ir-estimate`, 93912e2 |
| clock cells IR | 2% at 1.25x, both levels | about 2.26% at the worst slice pin from the two grid-only estimates, **open** | `top-ir-estimate`, 93912e2 |
| slice cells | about 24,000 (WINDOW_DEPTH 32..96) | 18,960 at depth 64 (17,536 at 32, 20,054 at 96) | `slice-synth`, a9406c9 |
| top cells | about 17,000 | 32,132 after flow synthesis, **over** (crossbar queues and registers) | `top-synth`, d576e9e |
| full scan, chains | 4 per slice, 2 + 1 at the top | slice 4 chains of 1,570 to 1,571 flops; top 4,166 + 4,165 on clk, 644 on pclk | `slice-place`, `top-place`, a9406c9 |
| memory BIST | passes in simulation on the final netlist | passes on RTL (5,129 cycles), netlist not yet | bench `+test=bist`, dcc871c |
| DRC, LVS, timing and IR sign-off | SIGNOFF PASS at both levels | not run | |

Figures marked estimate rest on a grid-only analysis or on the SRAM's abstract model. The SRAM macro has only a
typical timing view and no power model, so SRAM power is the specification's 4 mW a macro.

## Open items

- Split traffic runs below its flit-balance bound: every crossbar output is held for a whole batch and the
  input queues are FIFOs, so head-of-line blocking holds CAPACITY 28, N = 56 to 730 flits per kcycle. The
  bench run fails and stays in; coverage and mutants cannot be judged by `signoff` while it fails (a copy
  of the bench with only that rate check off reached 100% of lines and branches at both levels).
- One token grant per cycle over the block (the price of API order) bounds short batches: eight slices of
  two-flit batches run at 250 flits per kcycle each.
- The slice is about 19,000 cells against the plan's 24,000. WINDOW_DEPTH 96 would come nearest, but its
  four-flit slots split a 28-point patch into three batches and break the 1000 flits per kcycle target, so
  the depth stays at 64 (runs/slice_window_depth.rst).
- The top grid with M8 and M9 at their widest reads 1.59% on VDD (grid only) against the 1.2% design target,
  so clock cells over the worst slice pin would see about 2.26% at 1.25 times. The grid alone cannot close
  it with one 50 um lattice of alternating bumps (runs/top_power_grid.rst).
- Clock trees, routing, GDS, hand-off views, the flat timing script, the combined IR script, the scan shift
  simulation and the BIST netlist simulation are not built yet.

## Use

The project needs the installed tools `signoff` (the sign-off command), OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang built in), Verilator 5, Icarus Verilog 13 and KLayout; `make model` also needs Debian's
`rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and coverage at both levels, mutants, the four-state reset check and its self-test, the slice flow to detailed placement with the floorplan and placed checks, and the early constraint checks of both levels |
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
