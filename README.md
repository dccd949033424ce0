# Culross-TWR

Culross-TWR is the tessellation work redistributor of an eight-cluster GPU. Each cluster's slice
(`twr_slice`) splits tessellated patches into batches of domain points, keeps its own share and sends the
surplus to other clusters through an 8x8 crossbar in the top (`twr_top`). Every batch carries a token from
the top's allocator, so each cluster receives its batches in API order. The block is built for ASAP7 at
1.1 GHz as eight hardened slices of about 19,000 cells and four 256x64 SRAM macros each, around a top of about
32,000 cells. The specification is in `doc/spec.rst`, the port and register reference in `doc/interface.rst`
and the review table in `doc/design_review.rst`.

![routed twr_slice](runs/slice_final.png)

The picture shows the routed slice from its GDS (slice sign-off run, flow 785d694): bank 0 macros in the
west column, bank 1 in the east column, logic and routing between them.

**The design is not signed off.** Both levels have been through a whole `signoff run`: the slice routed
(runs/slice_signoff.rst), the top in a first pass with its clock trunk and global routes only, since global
routing left congestion at the spine's centre (runs/top_route.rst, runs/top_signoff.rst). `signoff/pending`
lists every check that is not met, with its figure.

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
| sustained rate (`FIGURE flits_per_kcycle`) | 1000 | 1000 (RTL, synthesized and final slice netlists) | bench `+test=workload`, dcc871c; slice sign-off run, fed4802 |
| split traffic, CAPACITY 28, N = 56 | 937.5 (flit balance) | 810, **open** (730 to 810 with the start phase); a two-port input buffer reaches 937 at 85,231 top cells, not adopted | bench `+test=split`, dcc871c; review finding O1 |
| slice setup at 909 ps, func SS / TT / FF | >= 0 | +51.3 / +171.2 / +219.4 ps (bist alike; shift +3,755 ps) | slice sign-off run (flow 785d694), fed4802 |
| slice hold, every mode | >= 0 | -11.2 ps SS, -9.2 ps TT, -14.4 ps FF, **open** (31 `l2r_in` endpoints) | slice sign-off run, fed4802 |
| slice DRC / LVS / routing | clean | DRC 0, LVS pass, 2 router spacing violations at SRAM pins, **open** | slice sign-off run, fed4802 |
| slice static IR (sign-off, workload power) | 0.4% | 0.221% (1.39 mV) | slice sign-off run, fed4802 |
| slice power (workload, SS) | reported | 44.74 mW (SRAMs 28.46 mW) | slice sign-off run, fed4802 |
| slice clock | skew plan: registers within 17.5 ps of the mean | latency 275.4 ps, skew 57.8 ps, port skew 33.2 ps (sign-off's clocks check passes), **window open** | slice sign-off run, fed4802 |
| top timing, DRC, LVS, IR | SIGNOFF PASS | not judged: the first pass is globally routed only (10,401 units of overflow at the spine centre), so every timing check cannot run, **open** | top sign-off run (runs/top_signoff.rst), 39022b6 |
| flat timing across both levels | setup and hold >= 0, windows 17.5 / 15 / 17.5 ps | setup -54.7 ps SS, hold -86.7 ps FF; slice pins 0.9 ps; slice registers 33.1 ps, top registers 158 ps from target, **open** (top parasitics estimated) | `flat-timing`, 39022b6 |
| APB 100 MHz, shift 100 MHz | constrained in every mode | constrained; slice sdc, constrained and exceptions checks pass | slice sign-off run, fed4802 |
| uncertainty setup / hold | 27 / 8 ps | in every SDC | slice sign-off run, fed4802 |
| port budgets | clin/clout 400 ps, l2r 450 ps, APB 4 ns | in every SDC | `make early`, eb7a924; slice sign-off run, fed4802 |
| SLVT share | at most 35% of cells | slice 8.2%, top 8.6% (final databases) | `slvt-share-final`, 39022b6 |
| combined IR at 1.25x virus power | 3% per rail, clock cells 2% | VDD 1.765%, VSS 1.512%, clock cells 1.691% (slice) and 1.370% (top) on the final databases | `combined-ir`, 39022b6 |
| slice cells | about 24,000 (WINDOW_DEPTH 32..96) | 18,956 synthesized at depth 64, 26,759 placed with 4,730 hold buffers | slice sign-off run, fed4802 |
| top cells | about 17,000 | 32,132 after flow synthesis, **over** (crossbar queues and registers) | `top-synth`, d576e9e |
| full scan, chains | 4 per slice, 2 + 1 at the top | slice 4 chains of 1,570 to 1,571; top 35 chains (32 through the slices, 4,198 + 4,197 on clk, 644 on pclk); shift simulation passes on the final netlists of both levels | `scan-sim`, 39022b6 |
| memory BIST | passes in simulation on the final netlist | passes on the final top netlist with the eight final slice netlists (done after 5,129 cycles, no slice failing, STATUS 0x3); with a stuck SRAM bit every slice fails, as it must | `bist-netlist`, `bist-netlist-selftest` (placed netlists), 39022b6 |
| DRC, LVS, timing and IR sign-off | SIGNOFF PASS at both levels | not signed off: slice and top each through a whole run, failures by class in signoff/pending | runs/slice_signoff.rst, runs/top_signoff.rst |

Figures marked estimate rest on a grid-only analysis or on the SRAM's abstract model. The SRAM macro has only a
typical timing view and no power model, so SRAM power is the specification's 4 mW a macro.

## Open items

- Split traffic runs below its flit-balance bound: every crossbar output is held for a whole batch and the
  input queues are FIFOs, so head-of-line blocking holds CAPACITY 28, N = 56 to 730 to 810 flits per kcycle.
  The bench run fails and stays in; coverage and mutants cannot be judged by `signoff` while it fails (a copy
  of the bench with only that rate check off reached 100% of lines and branches at both levels). Of three
  attempts only a two-port shared input buffer met the bound, at 85,231 top cells, over the size bar.
- One token grant per cycle over the block (the price of API order) bounds short batches: eight slices of
  two-flit batches run at 250 flits per kcycle each.
- The slice is about 19,000 cells against the plan's 24,000. WINDOW_DEPTH 96 would come nearest, but its
  four-flit slots split a 28-point patch into three batches and break the 1000 flits per kcycle target, so
  the depth stays at 64 (runs/slice_window_depth.rst).
- Clock trees: the builder puts clock gates on a tree of their own, so slice registers spread over about
  60 ps (skew plan: 17.5 ps), and the top's tree over the long spine spreads its registers over 130 ps and
  needs about 11,000 hold buffers (runs/slice_clock_tree.rst, runs/top_clock_tree.rst).
- The top's spine is congested at its centre, where every exchange bus crosses on M2, M4 and M6: global
  routing keeps about 10,000 units of overflow in the first pass, mostly M6 (runs/top_route.rst). The cure is
  in the floorplan (a taller spine centre, or output registers spread next to their slices).
- Slice: hold -14.4 ps at FF on `l2r_in`, 2 slew misses, `scan_out` without port buffers and 2 router
  violations at SRAM pins wait for an ECO stage on the routed slice; `test_mode` and `xin_src` are unread.
- The top grid-only estimate read VDD 1.59% at virus power against the 1.2% design target; that script set
  power with Liberty loaded, which doubles the logic current, so the figure is pessimistic; the combined IR
  script reads 1.64% at 1.25 times with the same grid (placed databases).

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
