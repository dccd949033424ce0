=============================
Culross-TWR integration notes
=============================

Culross-TWR is delivered as one hardened block, ``twr_top``, for ASAP7 at 1.1 GHz (909 ps). It holds eight
copies of the hardened slice ``twr_slice`` in two rows of four around a spine with the crossbar, the token
allocator, the APB registers and the test controller. The chip sees only ``twr_top``. The slice views are
delivered as well, because the top's GDS, timing views and flat timing are built from them.

Each figure names the run that made it. "First pass" figures come from the first full pass (slice routed and
signed, top globally routed only); "run 7" and "run 8" figures from the top's databases without a router
violation (run records of the project, Top closure), which are not signed off: its open items stand under Known misses and
limitations at the end of this note. Ports and registers are defined in the Culross-TWR interface
document, which this note does not repeat.

Hand-off views
==============

``make handoff-views`` builds both levels after the grid ECO and collects their views, one folder for each
level (``twr_slice``, ``twr_top``).

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - view
     - file
     - made by
   * - layout
     - ``LEVEL.gds``
     - the flow's GDS merge of the final database; the top's includes the slice GDS
   * - abstract
     - ``LEVEL.lef``
     - the flow's abstract, every used layer up to the level's top routing layer blocked outside the pins
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - one OpenROAD session a corner (SS, TT, FF), extracted parasitics, clock source latency 0, and no driving
       cell on the inputs, so that no arc carries the SDC's boundary buffer
   * - netlist
     - ``LEVEL.v``
     - the final database, physical-only cells removed
   * - parasitics
     - ``LEVEL.spef``
     - OpenRCX on the final database
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_bist.sdc`` and ``LEVEL_common.tcl``
     - the sign-off constraints of each mode (times in ps, capacitance in fF); each mode file sources the common
       file from its own folder

The timing views are written from the block's own extracted parasitics. Paths that touch the SRAM use its
typical-only view with a 10% derate and are estimates. The view set has been built only from the first pass,
whose top was not detail-routed, so its top parasitics came from placement and the make target stopped before it
copied a top SPEF. Run 7's top is detail-routed, and the view set has not been built from it yet. No view set is
fit for sign-off at the chip until the top is signed off.

Physical interface
==================

.. list-table:: Outline
   :header-rows: 1

   * - level
     - die, um
     - core, um
   * - ``twr_top``
     - 577.584 x 329.888
     - 575.424 x 327.510
   * - ``twr_slice``
     - 133.488 x 117.720
     - 131.328 x 115.560

Signal pins of the top, by edge and layer (first pass, top final database):

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - edge
     - layer
     - pins
     - ports
   * - south
     - M5
     - 1,048
     - ``clin_*`` and ``clout_*`` of slices 0 to 3, each under its slice's own pins
   * - north
     - M5
     - 1,048
     - ``clin_*`` and ``clout_*`` of slices 4 to 7
   * - west
     - M6
     - 1,024
     - ``l2r0_in`` at the lower row, ``l2r1_in`` at the upper row, bit i at the height of the slices' bit i
   * - east
     - M6
     - 1,024
     - ``l2r0_out``, ``l2r1_out``, at the same heights as the inputs
   * - west
     - M4
     - 127
     - in the spine band: ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``test_mode``, ``scan_en``, ``mbist_*``,
       and ``scan_in`` and ``scan_out`` bits 0 to 7, 16 to 23 and 32 to 34 (slices 0, 1, 4, 5 and the top)
   * - east
     - M4
     - 32
     - in the spine band: ``scan_in`` and ``scan_out`` bits 8 to 15 and 24 to 31 (slices 2, 3, 6 and 7)
   * - north
     - M5
     - 1
     - ``clk``, in the plain channel between slices 5 and 6

A slice's scan chains leave at the nearer end of the spine, so that no shift path crosses the die. The slice's pins are for reference: ``clin_*`` and ``clout_*`` on M5 at its south
edge (262), the spine ports and ``clk`` on M5 at its north edge (390), ``l2r_in`` and ``l2r_out`` on M6 at its
west and east edges (512 each). The top routes signals on M1 to M7, and M8 and M9 carry only the power grid. The
top abstract blocks every layer that the block uses outside its pins.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 909 ps in func and bist, 10 ns in shift
     - slices and the top's core
   * - ``pclk``
     - ``pclk``
     - 10 ns in every mode
     - APB registers, top only

The two clocks are asynchronous, and every crossing between them is synchronized inside the block. The block
has no clock output and no generated clock at a port.

Insertion delay from the ``clk`` pin, with extracted slice parasitics and placement estimates at the top (flat
timing, first pass):

.. list-table::
   :header-rows: 1

   * - point
     - SS
     - FF
   * - slice ``clk`` pins
     - 556.0 to 557.7 ps
     - 395.3 to 396.9 ps
   * - slice registers, mean of each copy
     - 798.0 to 799.8 ps
     - 537.4 to 539.0 ps
   * - slice registers around their copy's mean
     - +/- 33.1 ps
     - +/- 20.0 ps
   * - top registers
     - 641.4 to 802.4 ps
     - 408.2 to 562.5 ps

The signed-off slice's own insertion delay, as its timing views give it (no driving cell at ``clk``), is 316.9 ps
at SS, 235.6 ps at TT and 188.4 ps at FF (mean over its 9,620 registers). With the sign-off driver at its ``clk``
pin, sign-off reads 362.1 ps at SS, 44.2 ps of skew and 23.2 ps at the port registers. The first pass's slice gave
248.3, 184.0 and 147.5 ps over 6,283 registers. The skew plan is 100 ps between any two registers of the block. In the first
pass the top registers spread 161 ps and the slice registers 66 ps (both open, see Known misses). The rebuild's
H-tree aims at about 450 ps at SS from the pin to any register.

Port budgets
============

Every budget counts from the mean clock arrival at the block's registers, not from the ``clk`` pin, so the
insertion delay above does not use up the budget. The chip must therefore launch into and capture from the block
with its own clock at the block's pin balanced to that mean (about 800 ps at SS in the first pass). The top's
budgets are the specification's and hold in func and bist. In shift they apply with the same values.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
     - inside the block
   * - ``clin_*``, ``clout_*``
     - 400 ps
     - 482 ps
   * - ``l2r0_*``, ``l2r1_*``
     - 450 ps
     - 432 ps
   * - ``apb_*`` (``pclk``)
     - 4 ns
     - 5.97 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_done``, ``mbist_fail``
     - 40% of the period
     - 60% of the period

Inputs are timed with a BUFx2 driver and outputs with a 10 fF load, 27 ps of setup and 8 ps of hold uncertainty,
and a 5% derate. ``rst_n``, ``presetn`` and ``mbist_en`` are asynchronous and are synchronized inside the block.
Every cluster-link output leaves a register at the slice's south edge. Of the inputs, ``clin_data`` and
``clin_last`` enter registers directly, ``clin_valid`` also reaches the clock-gate enable of the ingress buffer
and ``clout_ready`` the hold multiplexers of the output register and the output flit counter, so those two use
their whole budget (see Known misses and limitations). Every return-bus bit takes exactly four ``clk`` cycles
from ``l2r0_in`` to ``l2r0_out``.

Resets
======

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous to both clocks. Both clocks must run
during either reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - after release
   * - ``rst_n``
     - 28 ``clk`` cycles (25.5 ns)
     - ``clin_ready`` rises within 4 ``pclk`` periods plus 9 ``clk`` cycles (48.2 ns); the first patch carries
       patch_id 0
   * - ``presetn``
     - 5 ``pclk`` cycles (50 ns)
     - ``apb_pready`` is 1 again; the core takes the default configuration within 43.6 ns
   * - both
     - each its own minimum, in any overlap and order
     - the core has the default set within 46.4 ns of the later release, and ``clin_ready`` rises 2 ``clk``
       cycles later

The return buses are never reset and pass every word in four cycles through every reset and BIST run.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - ``clk``
     - entry
   * - func
     - 0
     - 0
     - 0
     - 909 ps
     - release both resets with the test pins low, then configure over APB
   * - shift
     - 1
     - 1
     - 0
     - 10 ns
     - set ``test_mode`` and ``scan_en`` before the first shift edge and hold them, with ``rst_n`` and
       ``presetn`` high; the reset synchronizers are bypassed, so a reset acts directly
   * - bist
     - 0
     - 0
     - 1
     - 909 ps
     - raise ``mbist_en`` with the block out of reset; lower it to leave, which is an ordinary reset exit

``test_mode`` and ``scan_en`` are static in sign-off: every mode holds them by case analysis.

Scan
====

Every flop is a scan flop (SDFHx1, which has only QN) except the synchronizer flops. There are 35 chains, each
between ``scan_in[k]`` and ``scan_out[k]``, clocked on the rising edge of its clock with ``scan_en`` high. Chains 0
to 31 run through the slices, four a slice. The table is traced from the final netlists of the top's run 10 after
its threshold-swap ECO and of the signed-off slice, on which ``make scan-sim`` passes (4,526 shift cycles):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
     - output
   * - ``4s + k``, k = 0 to 3 (slice s, chain k)
     - ``clk``
     - 2,405
     - inverted
   * - 32
     - ``clk``
     - 4,430
     - not inverted
   * - 33
     - ``clk``
     - 4,429
     - inverted
   * - 34
     - ``pclk``
     - 644
     - not inverted

A chain with an odd number of flops inverts, since each SDFHx1 passes QN to the next SI. The bit shifted in
first comes out first, after the chain length in shift cycles. During shift the chip must hold ``rst_n`` and
``presetn`` high, with ``test_mode`` and ``scan_en`` high: the shift mode of sign-off holds both resets so, and
times no path from them (in test_mode the reset bypass reaches ``apb_pready`` through logic alone). The order of flops inside a chain follows their
placement and leaf clock net and changes with every layout, so test patterns must be generated from the final
netlist of the release. The top's ``scan_out[34:32]`` are driven only after layout; the RTL ties them low. No
ATPG patterns are delivered.

Memory BIST
===========

Each slice runs March C- on its four macros, with a solid and a checkerboard background.

1. Bring the block out of reset in func and keep both clocks running.
2. Raise ``mbist_en``. It is synchronized into ``clk`` inside the block, and from then on the functional logic of
   every slice, the crossbar and the allocator are held in reset. Traffic in flight is lost.
3. Wait for ``mbist_done``, at most 5,200 ``clk`` cycles (4.73 us) after ``mbist_en`` rises at the pin. It rises
   once every slice is done and holds while ``mbist_en`` stays high.
4. Read ``mbist_fail`` at the pin, or STATUS over APB one ``pclk`` period or more after the first read that shows
   done.
5. Lower ``mbist_en`` for at least two ``clk`` cycles. The core leaves reset as after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - result
     - ``mbist_done``
     - ``mbist_fail``
     - STATUS[2:1]
   * - pass
     - 1
     - 0
     - 01
   * - fail (any macro of any slice)
     - 1
     - 1
     - 11

With the configuration loaded, STATUS reads 0x0000_0003 after a pass and 0x0000_0007 after a failure. The fail
bit does not tell which slice failed. The sequence passes in simulation on the final netlist of the top's run 10
after its threshold-swap ECO with the eight signed-off slice netlists (done after 5,129 cycles, no slice failing,
STATUS 0x0000_0003), and a stuck SRAM bit makes every slice fail (``make bist-netlist bist-netlist-selftest``).

Power
=====

The block has one supply, VDD with ground VSS, at 0.63 V at SS, and no power switch or second domain. Both levels
share one grid:

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - straps
   * - slice
     - M1, M2
     - follow-pin rails, 0.018 um
   * - slice
     - M5
     - VDD and VSS pairs, 0.12 um at 1.8 um, also joining the SRAMs' M4 pins
   * - slice
     - M6
     - pairs, 0.288 um at 2.7 um; these are the slice's supply pins
   * - top
     - M1, M2, M5, M6
     - the slice's grid, in the spine
   * - top
     - M7
     - pairs, 0.544 um at 10.8 um over the whole die, joining the slice pins and the spine grid
   * - top
     - M8, M9
     - pairs, 2.0 um at 6.25 um, carrying only power; M9 holds the supply pins

The grid ECO adds straps of the same widths between the existing pairs over each hot spot: M5 in the slice and
M7 at the top, with their via stacks.

The chip must place bumps on the block's 50 um lattice, starting 25 um from the lower-left die corner, VDD and VSS
in a checkerboard with VDD at (25, 25), each a 20 um pad on M9: 33 bumps a rail. The sign-off configuration of the
top lists their centres. The grid was sized for that lattice and no other feed.

.. list-table:: Power at SS
   :header-rows: 1

   * - item
     - power
     - source
   * - slice, sustained workload, measured window
     - 35.1 mW (logic 19.1 mW, four SRAMs 16 mW)
     - combined IR script, first pass's final slice netlist
   * - slice, whole workload run
     - 49.5 mW (SRAMs 28.5 mW, clock 4.0 mW); 44.7 mW in the first pass
     - slice sign-off run of the signed-off slice
   * - top's own logic
     - 91.5 mW (estimate: every input and slice output toggling each cycle)
     - combined IR script, first pass's final top netlist
   * - block, virus power
     - 372 mW, 591 mA
     - eight slices and the top
   * - block, 1.25 times virus power
     - 465 mW, 739 mA, about 25 mA a bump
     - as above

SRAM power is the specification's 4 mW a macro. The SRAM models carry no power, so every SRAM figure, and every
drop that includes it, is an estimate. The top's own power is vectorless because the first-pass top netlist fails
the bench before its measured window (see Known misses).

The static drop is at most 3% a rail at 1.25 times virus power, split between the levels because their drops add:
0.5% in the slice and 2.5% at the top are the sign-off bars, and the grid is designed to 0.5% and 1.5% so that no
clock buffer or gate exceeds 2% combined. The chip's package and bump resistance are outside these figures and
must be budgeted by the chip.

Known misses and limitations
============================

The top is not signed off, and the present RTL has no signed top database. Its allocator (matches that press for a
slice, ca96da0) is in run 11, whose detailed routing stalled at 1,319 violations in the east margin and was stopped,
and in run 12, which routed globally without overflow but has not been routed in detail (setup -49.8 ps and hold
misses to -146.8 ps at global route; run record Top closure); run 10, whose allocator is the earlier held-slice version of c6176f0, is the last routed
and signed top. On run 10's routed database after its threshold-swap ECO (its sign-off runs and the project's own
scripts) these remain open; ``signoff/pending`` keeps each with its figure:

- Setup at SS: -37.0 ps on 51 endpoints, TNS -639 ps: the reset register into a crossbar valid register
  (-37.0 ps), the allocator's loop (``place_q``, -35.5 ps) and its destination choice (the match -23.0 ps, the
  replacing request's choice -20.9 ps), the crossbar's arbiters (-19.1 ps), the test controller's done flag
  (-19.3 ps) and ``clin_valid`` of slices 3 and 6 (-3.5 and -0.6 ps; the slice uses its whole 400 ps budget on
  them).
- Hold: -19.5 ps at FF on 2 endpoints and -4.3 ps at SS on 1, shift-chain inputs of the allocator's entry
  registers, whose gated clocks arrive late behind their clock gates.
- Slew: 29 pins over 320 ps at SS, worst the clock inputs of the allocator's entry clock gates (368.7 ps); one
  capacitance pin (23.79 fF against 23.04 fF at FF).
- Clock slew: 69.2 ps at 3 clock pins at TT (limit 60 ps); port skew passes at every corner.
- Static IR: sign-off reads VSS 3.757% and VDD 3.239% against 2% at the top, worst on the centre line of the
  upper-right slice; the grid ECO, which took run 8 from 3.744% to 2.881%, has not run on run 10. Sign-off hangs
  each slice pin's current on one node at the pin's centre, so its worst node lies in the middle of every slice.
- Flat timing and combined IR have not run on run 10; on run 8 flat timing read slice registers within 23.9 ps of
  their slice's mean at SS (window 17.5 ps), and combined IR read 1.684% at 1.25 times the power after the grid
  ECO, which has not run on run 10.
- The top's cell count (46,183 synthesized in run 11, 43,427 in run 10) is 2.7 times the plan's estimate of
  17,000.
- DRC: the router left no violation, and sign-off's deck on run 10 finds nothing beyond the 17 rules that stock
  blocks break too.
- SRAM power and timing are estimates (typical-only view, no power model).
