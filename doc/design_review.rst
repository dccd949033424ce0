=========================
Culross-TWR design review
=========================

The plan of record was reviewed before design work by reviewers who had only the requirements and the plan. Each
finding below was shown with a concrete failing case and checked against the plan and the kit views. Rows 1 to 12
are that review. Rows R1 to R6 come from a second review of the plan, whose fixes change the architecture as
described in the Culross-TWR specification. Rows 13 to 17 come from the review of the revisions after the first
full pass (the local path, the placement of the crossbar by destination, the clock entry and the allocator's
several grants per cycle), by a reviewer who had no part in them. Faults found by the message model and the cycle
model are appended as rows M1, M2 and so on, each with the bench case that replays its counterexample.

Covering runs are named by their bench plusargs, by model, or by flow run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - CAPACITY 0, N = 8: every batch is 3 flits at rows 8k to 8k+2, so bank 0 takes 4 of 6 accesses, which caps
       release at 750 flits per kcycle on single-port banks. S = floor(512/WINDOW_DEPTH) is odd at some depths.
     - critical
     - S is even. Each batch starts in the bank given by its destination's running flit parity, returned with the
       grant, so the read stream alternates exactly. Write queues absorb the write imbalance (see R5).
     - the cycle model, ``+test=review`` (3-, 5- and 7-flit batches in order and mixed, rate and data)
   * - 2
     - Software programs the configuration while ``rst_n`` is low. The handshake drops the transfer, nothing
       resends it, and ``clin_ready`` stays low.
     - critical
     - The APB registers are the master copy, the clk side requests the configuration until a set arrives, and
       ``clin_ready`` waits for it (see R2).
     - ``+test=reset`` (configure under ``rst_n``, ``clin_ready`` within its bound, ``rst_n`` alone in
       mid-traffic)
   * - 3
     - 16 mW of SRAM per 11,900 um2 slice is 1.35 W/mm2. With one bump per rail per 5,000 um2, scaling the recorded
       1.3% at 1.6 W/mm2 gives about 3.1% at the top against a 2.0% share.
     - critical
     - M8 and M9 carry only power, wide and dense, and the grid is sized by a grid-only IR run at floorplan. The
       top is sized to 1.2% at virus power (see R6).
     - grid-only IR run at floorplan, signoff ir at both levels, the combined IR script
   * - 4
     - Two slices exchange surplus with a window of two. Local requests granted ahead of earlier remote ones leave
       each window waiting for a batch that needs the other window's entry.
     - major
     - Grants follow one global order (API order) across all sources and destinations, and a batch enters egress
       only with its token.
     - the message model, ``+test=order`` (this interleaving)
   * - 5
     - An 8-flit batch whose flits stop after the third point flit. The entry matches on its header and the read
       side reads rows that are not yet written.
     - major
     - An entry is complete when all of its flits have been written into the SRAM, and only complete entries
       match.
     - the cycle model, ``+test=review`` (gaps inside batches whose token is already expected)
   * - 6
     - All masks 0xFF, CAPACITY 0, N = 4. One choice over shared free counts sends every source to the same
       destination, so one token a cycle is granted, 250 flits per kcycle.
     - major
     - No separable allocator, because grants must follow API order (R1). The cap of one grant per cycle came
       back with it and is removed by row 13: the allocator grants a run of up to one request per source a cycle,
       and the heads hold different slices, each source its own, so the grants of one run spread over the
       destinations and the bound at N = 4 is 1000.
     - ``+test=local`` (all-ones masks at N = 4 against 1000; patches dealt by three and by eight clusters whose
       spread needs a lower source to move), ``+test=random`` (64 random spreadable masks), ``+test=split``
   * - 7
     - CAPACITY 28, N = 56: 15 flits in and 16 out, so the least rate is 937 per kcycle against 1000.
     - major
     - The sustained run uses unsplit 28-point patches through a pinned permutation. The specification derives
       the flit balance of split traffic.
     - ``+test=workload`` (``FIGURE flits_per_kcycle`` = 1000), ``+test=split`` (against the derived bound)
   * - 8
     - ``mbist_en`` rises in mid-traffic. Functional writes are lost in the SRAM multiplexer, windows release March
       data, and an unsynchronized ``mbist_en`` can miss its rise.
     - major
     - ``mbist_en`` passes through ``twr_sync``. While it is high the slices' functional logic, the crossbar and the
       allocator are held in reset, and leaving BIST is an ordinary reset exit.
     - ``+test=bist`` (entered and left in mid-traffic), BIST run on the final netlist
   * - 9
     - From a random start, window entries behind a closed clock gate keep valid and a stale token through reset
       and release a phantom batch.
     - major
     - ``twr_clock_gate`` opens while its domain is in reset.
     - four-state reset simulation, ``+test=reset`` on netlists from all ones
   * - 10
     - With 450 ps outside at both slice ports, each half of a return-bus hop may take 432 ps, and 864 ps plus pin
       skew exceed the 882 ps left after uncertainty.
     - minor
     - The slice's return-bus ports leave 500 ps outside, which gives the hop 83 ps of margin.
     - the flat timing script
   * - 11
     - The kit's SRAM model ORs every write, so March C- reads back X or 1 after writing 0, and a reused slot keeps
       the old batch's 1 bits in the project's own simulations.
     - major
     - The project's own model of ``fakeram_256x64`` (plain write, X on a disabled read) is used in every
       simulation and named as the macro's model at both levels.
     - ``+test=bist`` on RTL and on the final netlist, ``+test=bist_fault +sram_stuck``, ``+test=review`` (reuse of
       every slot)
   * - 12
     - 35 ps inside a slice plus 30 ps between slice pins leaves a top register, placed mid-band, 2.5 ps for its
       own leaves along a 500 um spine.
     - minor
     - Arrival windows around one target latency: slice registers within 17.5 ps, slice pins within 15 ps and top
       registers within 17.5 ps.
     - the flat timing script (window check)
   * - R1
     - Tokens followed arbitration order. Cluster 0 holds patch 10 and cluster 1 patch 11, both with surplus for
       cluster 2. Rotating priority happens to serve source 1 first, so patch 11 gets the earlier token and
       cluster 2 receives the two patches out of API order.
     - critical
     - patch_id is the global gapless API sequence number. The allocator grants strictly in API order (patch_id,
       then batch order) across all sources, so each destination's tokens follow API order. ``tok_req_seq`` and
       ``tok_req_last`` were added.
     - the message model, ``+test=order``
   * - R2
     - ``presetn`` during the first configuration load drops the transfer and every slice stays blocked. A
       ``presetn`` pulse alone resets the registers while the core keeps the old values, so readback and
       behaviour disagree.
     - critical
     - The clk side keeps a level request until a set arrives, and the pclk side sends its (default) set after
       ``presetn``, so the core follows the registers after either reset.
     - ``+test=reset_cdc`` (``presetn`` during the first load, each reset alone and both in each cycle of a
       transfer), ``+test=apb`` (``presetn`` alone)
   * - R3
     - A core reset or a BIST run clears or holds the return-bus registers and destroys L2 return data passing
       through the block.
     - critical
     - ``twr_l2r_stage`` has no reset and no clock gate and is outside the BIST hold.
     - ``+test=reset`` and ``+test=bist`` (return buses checked word for word through every reset and BIST)
   * - R4
     - One pending token request per source: a stream of N = 4 patches from one source waits for every grant and
       runs at 667 flits per kcycle.
     - major
     - Up to four requests outstanding per source, in a FIFO of four at the allocator, still granted in request
       order. The four-cycle request loop then allows one request per cycle.
     - ``+test=split`` (one source of 4-point patches at 1000)
   * - R5
     - Arrival out of token order, three-flit batches arriving as 0, 2, 1, 3: with writes winning every bank
       conflict, release falls to 857 flits per kcycle.
     - major
     - A write queue of four flits per bank. Reads win a bank while its queue has room, and an entry is complete
       after its last actual write. Release holds 1000 for a write imbalance up to 7 flits.
     - the cycle model, ``+test=review`` (0, 2, 1, 3 with three-flit batches)
   * - R6
     - The top's IR share allowed 2.5% at 1.25 times virus power at the top alone, against 2% for clock cells
       over both levels.
     - major
     - The project's design target is 1.2% at the top and 0.4% in the slice at virus power, 2.0% combined at 1.25
       times. The fixed limits (0.4% slice, 2.0% top) stay as they are.
     - the combined IR script, signoff ir, grid-only IR run at floorplan
   * - 13
     - N = 12 at CAPACITY 28 on all eight clusters: every patch is one local four-flit batch, so eight slices need
       two grants a cycle, and one grant a cycle over the block holds each slice at 500 flits per kcycle (250 at
       N = 4) while the crossbar stays idle.
     - critical
     - The allocator grants, each cycle, the run of FIFO heads that continues API order from next_seq, at most one
       per source and ending after a head that is not the last batch of its patch. Tokens, start banks and free
       entries of each destination advance in run order, and each source holds an enabled destination that no source
       of higher rank holds, pressing a lower one to move where only that gives every sending source its own, and
       its heads keep it. Grants come from one register per source, three cycles after the request.
     - ``+test=local`` (N = 4 and N = 12 with every batch local at 1000, N = 4 through a pinned permutation at
       1000, all-ones masks at N = 4 against 1000), the message model (runs of two grants, to one destination and
       to both)
   * - 14
     - Slice 1 pinned to slice 2 at CAPACITY 0 with cluster 1 offering a flit every second cycle, and slice 2's
       local batches in the other cycles: writes go to banks 0, 0, 1, 1, so one write in two meets a read of its
       bank. With writes always winning, release falls to about 667 flits per kcycle.
     - major
     - Reads win while the bank's write queue has room. A local flit enters only in a cycle without a crossbar flit
       and while its bank queue holds at most two flits, so local flits never take the last places. Completion is
       followed per stream, because the two streams can close batches in different orders in the two banks.
     - the cycle model with both streams (queue bound, M5), ``+test=ingress`` (this case, and the split
       permutation with crossbar bursts entering a local batch after an odd number of flits, release at 1000)
   * - 15
     - Slice clock gates among the window's registers and the top's leaf clusters beside the crossbar outputs sit
       under the two expected hot spots. With 2.5% at the top and 0.5% in the slice, such a cell can reach 3.0% at
       1.25 times virus power against the 2% clock-cell limit.
     - major
     - The grid is designed to 1.5% at the top and 0.5% in the slice at 1.25 times (1.2% and 0.4% at virus power),
       and the combined IR script reports the worst clock cell after every change to the tree or the grid.
     - the combined IR script at 1.25 times on every final database, the grid ECO for the hot spots
   * - 16
     - Patch 6 reaches cluster 0 a few cycles before patch 5 reaches cluster 1, both pinned to slice 2. A request
       without the patch id is granted in arrival order, and patch 6 leaves first.
     - major
     - None needed in the design: the request carries the patch id and a last-batch flag (``tok_req_seq``,
       ``tok_req_last``), which the port tables list.
     - ``+test=order``, the message model
   * - 17
     - With about 450 ps from the clock pin to a return-bus register, an output budget counted from the clock pin
       leaves every ``l2r*_out`` and ``clout_*`` bit failing.
     - wrong as stated
     - None needed: port budgets count from the mean register clock arrival, so latency does not use them up.
       Registers that drive or take a top port directly must lie near that mean.
     - signoff port budgets at both levels, the flat timing script
   * - M1
     - Message model variant with one staging queue per slice that grants out of request order (masks 0x02 and
       0x01, window of two): slice 0 requests L0, A0, A1 and slice 1 requests L2, A2, A3. A0 and A1 take both
       entries of slice 1, A2 and A3 both of slice 0, and the local batches L0 and L2 wait for ever. Deadlock after
       14 steps.
     - major
     - None needed in the design, which grants in API order. The local path has since removed this case (M4).
     - ``+test=order`` (this case at full depth, one local and 64 surplus batches per slice, and two slices
       swapping through full windows)
   * - M2
     - Cycle model: a match register loaded in the cycle that issues the previous batch matches that batch again,
       because the expected token only advances at the end of the cycle, and reads its entry after it is freed.
     - major
     - The window advances the expected token when a match is registered, not when it is issued, so a registered
       match can never be the batch just issued.
     - the cycle model, ``+test=split`` (back-to-back two-flit batches from one source at 1000)
   * - M3
     - Cycle model: with reads alternating banks and arrivals repeating a bank at most once at a batch boundary, a
       write queue never holds more than two flits, so the write-wins branch never fires.
     - minor
     - None. Depth four is kept as margin for arrival orders that the model does not generate. The branch cannot be
       reached by the bench, so a mutant inside it survives and is listed.
     - the cycle model
   * - M4
     - Message model with separate local and surplus staging queues, variant that grants out of request order
       (only one source's requests to one destination keep their order): with the masks swapped and four patches,
       the M1 deadlock no longer occurs (14,514,841 states, no error), because a granted batch never waits behind a
       batch of the other queue. The variant breaks API order instead: patch 0 is a surplus batch of cluster 1 for
       slice 0 and patch 1 a local batch of cluster 0, the local request is granted first, and slice 0 releases
       patch 1 before patch 0 (10 steps).
     - minor
     - None needed in the design, which grants in API order. The variant is kept, and must fail, so that the model
       is seen to catch an order fault.
     - the message model (passes), its unordered variant (fails), ``+test=order`` (a local batch of a later patch
       beside a surplus batch of an earlier one for the same slice)
   * - M5
     - Cycle model with both ingress streams, a window of three and a crossbar batch overtaken by the next: a write
       queue never holds more than two flits, so the room test never holds a local flit back and the write-wins
       branch never fires. A variant whose ingress takes a crossbar flit and a local flit in one cycle breaks that
       bound.
     - minor
     - None. The room test and the queue depth of four are kept for longer lags between the streams than the
       model generates. Neither branch can be reached by the bench, so a mutant inside them can survive and is
       listed.
     - the cycle model (invariant on the queue depth), ``+test=ingress``
   * - O1
     - CAPACITY 28, N = 56 through a permutation: every crossbar output carries two sources' batches, each held
       whole, and head-of-line blocking in the input queues holds acceptance at 730 flits per kcycle against the
       flit balance of 937.5 (642 with all-ones masks).
     - major
     - The local path: local batches no longer cross the crossbar, so through a permutation each output carries
       one source's surplus, the egress and each output carry about half a flit a cycle, and the bound is the
       flit balance of 937.5. Three attempts at the crossbar came before it, none adopted. A 12-entry input FIFO
       reaches 902 with the pinned permutation at one seed and 625 to 664 with all-ones masks at any depth up to
       24. A single-read-port lookahead or per-output queue at each input reaches at most 780 with all-ones masks.
       Two read ports at each input over a 12-flit buffer shared by all batches, with each output choosing among
       16 ports, reaches 937 in both cases and 1000 released, but takes the top from 32,132 to 85,231 cells after
       flow synthesis (5,016 to 13,303 um2), over the top's cell ceiling of 34,000, and would fill about 45% of the
       spine.
     - ``+test=split``

Not taken: reading the 50 um bump pitch as one lattice per rail, which two reviewers proposed to ease the top's
drop. The design keeps one 50 um lattice with VDD and VSS alternating and meets the drop with a dense M8 and M9
grid. The grid-only IR run at the top's floorplan, with M8 and M9 at their widest (2.0 um) and a 6.25 um
pitch, reads 1.59% on VDD and 1.18% on VSS at virus power. VDD misses the top target of 1.2% at the south-east
corner, about 80 um from the nearest VDD bump, and with the slice's 0.30% the combined drop at 1.25 times is
2.26% against 2% for clock cells. The finding therefore comes back with that figure: the grid alone cannot close
it under the present bump reading.

