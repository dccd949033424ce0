=========================
Culross-TWR specification
=========================

Culross-TWR is the tessellation work redistributor of the eight-cluster GPU. Each shader cluster sends its
tessellated patches to its own slice. When a patch has more domain points than the cluster can shade, the slice
keeps a share for its own cluster and splits the surplus into batches for other clusters. Every batch, local ones
included, receives a sequence token and waits in the exchange buffer of its destination slice until it leaves on
that slice's cluster link out in token order. Surplus batches cross an 8x8 crossbar, and local batches go from the
slice's packer straight into its own exchange buffer. Tokens follow the API order of the patches, so every cluster
receives its batches in API order.

The block is built on ASAP7 at 1.1 GHz as eight identical hardened slices (``twr_slice``) around a top level
(``twr_top``) that holds the crossbar, the token allocator, the APB registers, the clock crossings, the reset
logic and the test controller. Two 512-bit L2 return buses of the memory fabric pass through the slices, one per
row, and are not part of the redistribution function.

Ports and registers are listed in the Culross-TWR interface document. Figures marked as estimates rest on the
plan's cell counts or on the kit's abstract SRAM model and are replaced by measured figures when a run gives them.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - level
     - module
     - function
   * - slice
     - ``twr_ingress``
     - input register of the cluster link in, descriptor decode, split into local share and surplus
   * - slice
     - ``twr_packer``
     - realignment, batch headers, token requests, local and surplus staging queues, grant steering
   * - slice
     - ``twr_xport``
     - egress register and input-queue credits, exchange ingress register, local ingress register, release pulse
       register
   * - slice
     - ``twr_xbuf``
     - buffer ingress for the crossbar and local streams, two banks of two macros each, slot addressing, write
       queues, read side, cluster link out
   * - slice
     - ``twr_window``
     - WINDOW_DEPTH entries, one-cycle token match
   * - slice
     - ``twr_mbist``
     - March C- on the four macros
   * - slice
     - ``twr_l2r_stage``
     - one 512-bit register on the row's L2 return bus
   * - top
     - ``twr_xbar``
     - input queues, per-output arbitration, crossbar multiplexers, spine and output registers
   * - top
     - ``twr_token_alloc``
     - request FIFOs, API-order grant runs, per-destination tokens, parity and free entries, per-source grant
       registers
   * - top
     - ``twr_apb_regs``
     - APB register file (pclk)
   * - top
     - ``twr_cfg_cdc``
     - configuration handshake (pclk to clk) and status handshake (clk to pclk)
   * - top
     - ``twr_test_ctrl``
     - starts the slice BIST engines, gathers done and fail
   * - top
     - ``twr_reset``
     - reset synchronizers and the two-stage core reset

The SRAM macro ``fakeram_256x64``, the clock gate ``ICGx1_ASAP7_75t_L`` and every two-flop synchronizer are used
only through the wrappers ``twr_sram_256x64``, ``twr_clock_gate`` and ``twr_sync``.

Sizing parameter
================

WINDOW_DEPTH is the number of window entries per slice. Its default is 64 and its legal range is 32 to 96. The
value is the default of the ``twr_slice`` parameter, which the slice passes to its own units. The top instantiates
the slices without a parameter override, and ``twr_token_alloc`` (free entries at reset) and ``twr_apb_regs`` (the
WINDOW register) carry the same default, so a change of depth changes all three defaults. The other sizes follow
from it.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - at 64
   * - S, flits per slot
     - 2 * floor(256 / WINDOW_DEPTH)
     - 8
   * - MAX_POINTS, points per batch
     - 4 * (S - 1)
     - 28
   * - rows per slot and bank
     - S / 2
     - 4
   * - rows used per bank
     - WINDOW_DEPTH * S / 2
     - 256

.. list-table:: S over the legal range
   :header-rows: 1

   * - WINDOW_DEPTH
     - 32
     - 33 to 36
     - 37 to 42
     - 43 to 51
     - 52 to 64
     - 65 to 85
     - 86 to 96
   * - S
     - 16
     - 14
     - 12
     - 10
     - 8
     - 6
     - 4
   * - MAX_POINTS
     - 60
     - 52
     - 44
     - 36
     - 28
     - 20
     - 12

S is even, so a slot fills the same number of rows in both banks. MAX_POINTS is a multiple of four, so every
batch except the last of a share ends on a flit boundary. A largest batch fills its slot exactly (one header and
S - 1 point flits). The point-count field of the header (6 bits) holds MAX_POINTS at every legal depth, and
``tok_req_len`` (4 bits) holds S - 1.

Choice of depth
---------------

The plan sizes a slice at about 24,000 cells and sets the depth, within the legal range, nearest that size.
Synthesis of the slice gives the counts below (run record Slice size against WINDOW_DEPTH), with the four macros
and the clock gates, before scan replacement.

.. list-table:: Slice size from synthesis
   :header-rows: 1

   * - WINDOW_DEPTH
     - cells
     - area, um2
   * - 32
     - 17,577
     - 5,597
   * - 64
     - 18,971
     - 5,830
   * - 96
     - 20,054
     - 6,030

No legal depth reaches 24,000 cells, and 96 comes nearest. Above 64, however, a slot is shorter than eight flits,
and the 28-point patches of the sustained workload no longer fit one batch. At 96 (S = 4, MAX_POINTS = 12) such a
patch becomes three batches of 12, 12 and 4 points, 8 flits in and 10 out, so the flit balance alone holds a slice
at 800 flits per kcycle, and the allocator's run rule (see Aggregate token rate) at 500 with eight slices active.
At 65 to 85 (S = 6, MAX_POINTS = 20) the patch becomes two batches of 20 and 8 points, 8 flits in and 9 out, which
gives 889. No depth above 64 can therefore meet the throughput requirement. Depths 32 to 64 keep the patch in one
batch, and of these 64 gives the largest slice, nearest the planned size. WINDOW_DEPTH is therefore 64.

The planned sizes (about 24,000 cells for a slice and 17,000 for the top) are estimates. The specification's cell
limit of each level is a ceiling at twice its estimate, 48,000 cells for the slice and 34,000 for the top, because
synthesis settings alone move a count by about half. A level passes its size check anywhere below its ceiling, and
a count below the estimate is no fault. The table above and the floorplan use the estimates.

Formats
=======

Every flit is 128 bits. Points are 32 bits, with u in bits [15:0] and v in bits [31:16] of the point, both
unsigned 16-bit fractions. Point j (0 to 3) of a point flit occupies bits [32j+31:32j].

Patch on the cluster link in
----------------------------

A patch is one descriptor flit followed by ceil(N/4) point flits, with ``clin_last`` on the final flit.

.. list-table:: Descriptor
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - patch_id, the API sequence number of the patch
   * - [31:16]
     - point count N, 1 to 65535
   * - [63:32]
     - reserved, ignored
   * - [127:64]
     - attributes, 64 bits, copied into every batch header

patch_id is one gapless sequence shared by all clusters. It starts at 0 after a core reset or a BIST run and wraps
at 2^16. Each cluster presents its own patches in increasing patch_id order (modulo 2^16). Another order stops the
block, because the allocator grants each source's requests in the order they arrive. Point positions beyond N in the
final point flit are ignored.

N = 0 is outside the legal input, and no behaviour is guaranteed for it. The slice as built accepts the descriptor
and sends a header-only batch (point count 0, last-batch flag set), requested as a surplus batch, so it goes where
REMOTE_MASK sends surplus. The receive side assumes at least two flits per batch. The one-flit batch is never marked
complete and can share its window entry with the next header, so its destination stops releasing at that token
until a core reset, and the block stops once that destination's window is full.

Batch
-----

A batch is one header flit followed by ceil(P/4) point flits, where P is the batch's point count (1 to
MAX_POINTS). A batch has the same format on the exchange and on the cluster link out.

.. list-table:: Batch header
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - patch_id
   * - [31:16]
     - first_point, index within the patch of the batch's first point
   * - [43:32]
     - batch_index, 0, 1, 2 and so on over the whole patch, modulo 4096
   * - [49:44]
     - point count P of the batch
   * - [52:50]
     - source cluster, the slice_id of the slice that split the patch
   * - [53]
     - 1 on the last batch of the patch
   * - [63:54]
     - zero
   * - [127:64]
     - attributes from the descriptor

Point flits carry the batch's points in patch order, four per flit. Unused point positions in the final point
flit are zero. A patch has at most ceil(N/MAX_POINTS) + 1 batches, which is 2,342 at the default depth. At depths
86 to 96 (MAX_POINTS = 12), a patch of more than 49,140 points has more than 4,096 batches, and batch_index wraps.

Exchange flit
-------------

On the crossbar a flit carries data (128 bits), ``last`` (final flit of a batch), token (8), bank (1) and dest (3),
141 bits in all. The crossbar drops dest on the way out, so a flit reaches the destination's ``xin_*`` ports with
138 bits and its valid. Token, bank and dest have the same value on every flit of a batch, and the receive side
takes them from the header. The flit carries no source index. A crossbar output is held for a whole batch, so the
receive side needs no source to keep the flits of one batch together, and the source cluster is in the batch
header.

A local batch has the same content on the slice's local path from the packer to its own buffer ingress, without
dest.

Split and realignment
=====================

CAPACITY (16 bits per slice, from the SLICE_CFG register, default 0) is sampled when a descriptor is accepted. The
local share is L = min(N, CAPACITY) and the surplus is R = N - L. The local share is cut into batches of
MAX_POINTS points, the last one shorter, and then the surplus likewise. An empty share makes no batch. batch_index
counts over the whole patch, local batches first. first_point of a batch is the number of points in the earlier
batches of the patch.

Local batches are requested with ``tok_req_remote`` = 0, go to the own slice and take the local path. Surplus
batches are requested with ``tok_req_remote`` = 1, go where the allocator sends them and always cross the
crossbar, also when the allocator sends them to the own slice (the own bit of REMOTE_MASK, or a mask of 0).

The local share starts on a flit boundary, and every local batch but the last is a whole number of flits. When L
mod 4 is not zero, the surplus starts inside an input flit, and the packer shifts the surplus points by L mod 4
positions so that every surplus batch starts on a flit boundary.

Flit balance
------------

With M = MAX_POINTS, a patch of N points at CAPACITY C moves the following flits::

   flits in    F_in  = 1 + ceil(N/4)
   flits out   F_out = ceil(L/M) + ceil(L/4) + ceil(R/M) + ceil(R/4)

F_out counts one header per batch and the point flits of each share. It exceeds F_in by one header for every batch
beyond the first, less the descriptor, plus one flit when realignment splits an input flit between the shares
(both L mod 4 and R mod 4 non-zero with a sum of at most 4). The packer writes one flit per cycle into its two
staging queues, and the destination releases one flit per cycle, so a slice accepts at most F_in / F_out flits per
cycle on its cluster link in. The egress register and the local path share the F_out flits between them.

The allocator adds a second bound when a patch has B >= 2 batches (see Aggregate token rate): every batch but the
last ends the grant run of its cycle, so the block completes at most one such patch per B - 1 cycles. A patch whose
flits outrun its staging queues (more than 16 surplus flits, or more than 16 + S local ones) is granted only as fast
as its source packs it, one flit per cycle, and the whole block waits meanwhile, so it takes about F_out cycles of
the block. Among k slices that send identical patches in turn, a slice then accepts at most::

   B = 1                            F_in / F_out
   B >= 2                           F_in * min(1 / F_out, 1 / (k * (B - 1)))
   B >= 2, outrunning the queues    F_in / (k * F_out)

flits per cycle. The table gives both bounds with all eight slices active (k = 8). They hold for masks under which
the surplus can be spread so that no destination receives more than one flit per cycle. Other masks are bound by the
destination, whose one flit per cycle is shared among the sources that send to it.

.. list-table:: Flit balance at the default depth (M = 28)
   :header-rows: 1

   * - N
     - CAPACITY
     - batches
     - flits in
     - flits out
     - flit balance, flits per kcycle
     - bound with eight slices
   * - 4
     - 0
     - 1
     - 2
     - 2
     - 1000
     - 1000
   * - 4
     - 28
     - 1
     - 2
     - 2
     - 1000
     - 1000
   * - 12
     - 28
     - 1
     - 4
     - 4
     - 1000
     - 1000
   * - 28
     - 0 or 28
     - 1
     - 8
     - 8
     - 1000
     - 1000
   * - 56
     - 28
     - 2
     - 15
     - 16
     - 937.5
     - 937.5
   * - 56
     - 0
     - 2
     - 15
     - 16
     - 937.5
     - 937.5
   * - 56
     - 30
     - 3
     - 15
     - 18
     - 833.3
     - 833.3
   * - 5
     - 1
     - 2
     - 3
     - 4
     - 750
     - 375
   * - 2
     - 1
     - 2
     - 2
     - 4
     - 500
     - 250
   * - 65535
     - 0
     - 2341
     - 16385
     - 18725
     - 875
     - 109

An unsplit patch of at most MAX_POINTS points keeps its flit count and runs at 1000, whatever its size, with masks
under which the surplus can be spread so that no destination receives more than one flit per cycle. This includes
every slice at N = 4 or N = 12 with every batch local (CAPACITY 28), and every slice at N = 4 with all-ones masks
(CAPACITY 0), where the bound is 1000 and the heads of one run spread over the slices (see Grant). With other
masks a destination's one flit per cycle is shared among its sources: with every mask set to 1 << 2, each of eight
slices runs at 125. With all-ones masks every destination then receives one flit per cycle on average, which is
exactly its ingress rate, so that case reaches its bound only while the spread stays even. A long patch tends to
875 (7/8) on one slice, since every seven point flits need a header. Eight slices that send such patches in turn
run at about 109 each, because each patch holds the whole block while its source packs it. The lowest flit balance
is 500, for a patch of at most four points that is split in two, and the allocator holds such patches at 250 with
eight slices. The sustained workload uses unsplit 28-point patches.

Ordering
========

The ordering rule has three parts:

1. Patches are ordered by their global patch_id (API order).
2. The allocator grants tokens strictly in API order across all sources: all batches of patch k, in batch-index
   order, before any batch of patch k+1. Several grants can be made in one cycle, in that order.
3. Each destination releases its batches in consecutive token order.

Tokens are numbered per destination in grant order, so each cluster link out releases the batches it receives in
API order, and the batches of one patch leave each destination in batch-index order. A batch leaves its staging
queue only with its token, local batches included, so local batches stand in API order among the batches that
arrive from other slices.

Grants in API order also keep the protocol free of deadlock. Every grant reserves a window entry at its
destination. The destination never pushes back on the crossbar, a crossbar output is held only by a batch that
already has its token, and the token that a destination waits for always belongs to a batch granted earlier than
every batch behind it. The local stream of a slice can wait behind crossbar flits at its buffer ingress, but the
crossbar stream to a slice stops once the batches granted to it have arrived, because each of them holds a
reserved entry. Each staging queue drains on its own, so a granted batch never waits behind a batch of the other
queue that has no grant.

The cost of the rule is that the whole block waits for the next patch in API order. If that patch's source has not
yet received its descriptor, or its destination has no free window entry, no later patch is granted. The clusters
must present patch_id values without gaps and starting at 0 after a core reset or a BIST run.

Token allocator
===============

Requests
--------

A slice requests one token per batch with ``tok_req_valid``, ``tok_req_remote``, ``tok_req_len`` (flits - 1),
``tok_req_seq`` (the patch_id) and ``tok_req_last`` (last batch of the patch). Requests leave in batch order over
both staging queues. A slice may have up to four requests outstanding. A request counts against that limit from the
cycle it is issued until its batch header leaves its staging queue, for the egress register or for the local
ingress register, so the slice never holds more than four grants that it has not yet used. The allocator registers
each request into a queue of four entries per source, a ring whose oldest entry is the head, and grants come back
to each source in request order. The allocator keeps only bit 0 of ``tok_req_len``, because the start bank needs
nothing of the length but the parity of the flit count.

State
-----

.. list-table::
   :header-rows: 1

   * - state
     - width
     - reset value
     - meaning
   * - next_seq
     - 16
     - 0
     - patch_id of the next patch in API order
   * - next_token[d]
     - 8
     - 0
     - next token of destination d
   * - free[d]
     - 7
     - WINDOW_DEPTH
     - free window entries of destination d
   * - credit[d]
     - 1 + 1
     - 1, 1
     - free[d] >= 1 and free[d] >= 8 at the start of the cycle
   * - parity[d]
     - 1
     - 0
     - parity of the number of flits granted so far to d
   * - position[s]
     - 8
     - 0
     - run position of the head of source s in this cycle, one-hot, none when there is no head or it is 8 or
       more patch ids ahead of next_seq
   * - choice[s]
     - 8 + 8 + 1
     - 0
     - destination of the head of source s and of the request that would replace it, one-hot, and whether the
       head was replaced
   * - match[s]
     - 8
     - none
     - slice held by source s, one-hot, for the request that becomes its head and a head that moves
   * - press[s]
     - 1
     - 0
     - source s pressed for its match in the previous cycle
   * - quiet[s]
     - 5
     - 31
     - cycles since source s was last busy, saturating at 31 (idle)
   * - distance[d]
     - 3
     - 7
     - distance of slice d from a free slice, 7 for none
   * - order, usable
     - 56 + 8
     - none
     - order of every pair of slices by free entries and the test free[d] >= 8, both of the previous cycle
   * - decision[s]
     - 1 + 3 + 3 + 1
     - 0
     - grant made to source s in the previous cycle, its destination, its run position and the parity of its
       flit count
   * - grant[s]
     - 1 + 3 + 8 + 1
     - 0
     - grant register of source s (``tok_gnt_valid``, ``tok_gnt_dest``, ``tok_gnt_token``, ``tok_gnt_bank``)

Grant
-----

In each cycle the allocator grants a run of queue heads. The run starts with the head whose seq equals next_seq.
Position k + 1 of the run follows position k when the head at position k has ``last`` = 1 and another source's head
holds patch next_seq + k + 1. A source therefore takes at most one grant a cycle, and the run stops after a head
that is not the last batch of its patch, because the next batch of that patch waits in the same queue. Patch ids
are unique, so at most one head holds each of them.

The destination d of a request of source s is chosen as follows:

* ``remote`` = 0, or REMOTE_MASK[s] = 0: d = s.
* REMOTE_MASK[s] with one bit set: that slice.
* otherwise a slice of the source, as follows.

Every source holds a slice, match[s]. A source whose REMOTE_MASK is not 0 is busy in a cycle in which it has a
surplus head or a surplus request arrives. A source is active in the 31 cycles that follow a busy cycle, whatever
its mask is by then, and idle otherwise. The sources that hold one slice are ranked: first the active sources that pressed for a slice in the
previous cycle (see below), then the other active sources, then the idle ones, each group in index order. A slice is
usable by source s when REMOTE_MASK[s] enables it and it had eight free entries at the start of the previous cycle.

A source keeps its slice while the slice is usable and no source of higher rank holds it. Otherwise it takes the
most free slice of the first of these sets that is not empty:

#. usable slices that no other source holds;
#. usable slices that no other active source holds;
#. for an active source only, the usable slices at a distance of at most k from a free slice (see below), for the
   least k from 1 to 6 that gives any, so that a slice still at distance 0 counts as at 1; the source presses for
   the slice it takes from this set;
#. usable slices;
#. enabled slices.

The most free slice is the one with the most free entries at the start of the previous cycle. A tie goes to the
first such slice in the order s, s + 1, ..., s + 7 (modulo 8), and the own slice is a candidate when its bit is set.
A source with REMOTE_MASK 0 holds its own slice. Each source reads every source's match, press and activity of the
previous cycle, so no chain runs through the eight sources.

The distance of a slice is 0 when it had eight free entries at the start of the previous cycle and no active source
holds it. A slice that had eight free entries and is held by an active source is one more than the least distance
of the other usable slices of the highest ranked active source that holds it, when that distance is below 6. Every
other slice is at distance 7, which stands for none. The distances are registered, computed each cycle from the
previous cycle's distances and matches. A source that presses for a slice ranks first on it in the next cycle, so
the source that held it moves to another of its usable slices, to a free one at distance 1 or, pressing in turn, to
one a step nearer a free slice. A chain of presses thus ends on a free slice within six cycles while the matches
and free counts stand still, and the active sources come to hold different slices whenever their masks let each of
them hold a usable slice of its own.

A request takes its source's slice when it becomes the head. A head keeps its slice while the slice is enabled,
has eight free entries and is held by no head ahead of it. Heads at lower run positions stand ahead, and for a
head without a position, or a source without a head, every positioned head and the unpositioned heads of lower
sources. A head that does not keep its slice takes the slice that its source held in the cycle before.

The choice is made one cycle ahead, from registers alone. Each source computes two destinations: one for the head
and one for the request that replaces the head if it is granted (the second queue entry, or the arriving request
when the queue holds one entry or none). The head's test of eight free entries reads the free counts of the cycle,
which do not yet include its grants. The matches read the order of every pair of slices and the eight-entry tests
that were registered from the previous cycle's counts. Both destinations are registered in choice[s], and the next
cycle takes one of them by whether the head moved. The arriving patch_id, the cycle's grants and the advance of
next_seq enter neither. The order is strict, so a mask write cannot select two destinations or none.

A match ignores the heads, and a head keeps its slice until a head ahead takes it. The heads present in a cycle
therefore hold different slices when each of them took its slice after the matches of the active sources had
settled on different slices. A head that took its slice earlier can share it with a head that took it later, until
the head behind moves to its source's slice, and a request that became the head in the cycle before its run is
granted on its source's slice in that run whatever slices the later heads hold. Once the heads hold the matches,
each source sends its surplus to one slice while that slice keeps eight free entries, and a source's next batch
reaches that slice's crossbar output once its previous batch has left it, so unsplit patches run at their flit
balance under every mask that lets the surplus spread (see Flit balance). A slice that falls below eight free
entries loses the sources and heads that hold it to other slices with eight free entries, where there are any. A
one-bit mask always gives that slice.

Position 0 is granted only if free[d] >= 1, and a later position only if free[d] >= 8, with free[d] as at the start
of the cycle. A run makes at most eight grants, so a later position needs no count of the grants before it to the
same destination. The cost is that a destination with one to seven free entries takes at most one grant a cycle,
at position 0. The run ends at the first position that fails its test or has no head. For each grant of the run,
free[d] is decremented, the queue entry is popped, and next_seq advances by the number of granted heads with
``last`` = 1, all on the edge that ends the cycle. Each ``rel_valid`` pulse from slice d adds one to free[d] and
to its credit flags on the edge that ends its cycle, so it counts from the following cycle. The port feeds only
those registers and never the run, which keeps its timing out of the grant loop. Releases and grants for one
destination in the same cycle add and subtract together.

The decision is registered per source in decision[s]: whether the head was granted, its destination, its run
position and the parity of its flit count. In the next cycle the token and start bank of each grant are computed
from these registers in run order. A grant to d takes j, the number of grants of the same decision to d at lower
positions, and receives token next_token[d] + j modulo 256 and bank parity[d] XOR the parity of the flits of those
j grants. Then next_token[d] advances by the number of grants to d and parity[d] by the parity of their flits, so
the tokens that a destination receives in one cycle are consecutive. The result is loaded into the grant register
of each source.

Only next_seq and free[d] close a loop within one cycle. The loop reads only registers that were prepared a cycle
ahead: position[s], which is the offset of the next head from next_seq less the cycle's advance, choice[s] and the
two credit flags of each destination. The flags are set from the positions that chose d and the end of the run,
not from a count of the grants to d, and free[d] is held as the previous cycle's count with its release and,
apart, the previous cycle's grants, so no subtraction lies in the loop. next_token and parity are read only by
the second stage, so computing them a cycle after the decision changes no value.

At 909 ps, the 27 ps setup uncertainty and about 23 ps of scan flip-flop setup leave about 860 ps for the
loop. Its path through every stage starts at the register that records whether the head moved, selects the choice, tests the
credit, forms the run and counts the grants of each destination up to the run's end:

.. list-table:: Grant loop at 909 ps, allocator placed alone with scan flip-flops at SS, wires estimated from
   placement
   :header-rows: 1

   * - stage
     - logic
     - delay (ps)
   * - head moved
     - clock to output, an inverter and a placement buffer
     - 175.8
   * - choice and credit
     - select between the two registered choices, AND with the flag of position 0 or of later positions, OR over
       the eight destinations
     - 143.6
   * - run
     - credited and closing heads at each position, prefix over eight positions
     - 248.9
   * - run's end
     - granted positions and the one-hot end of the run
     - 130.8
   * - grant count
     - end of the run selects the count of earlier choices for each destination
     - 73.3
   * - reset
     - synchronous reset of the count register
     - 46.0
   * - total
     - arrival at the count register, against 858.3 ps required
     - 818.5

The path ends with 39.9 ps of slack. The other loop registers close with 38.1 ps (the request queues' counts),
59.0 ps (the positions), 67.5 ps (next_seq) and 58.4 ps (the credit flags). Placed alone, the loop's slack moves
by about 20 ps from one synthesis to the next as the placer spreads the same logic differently. The high part of
next_seq steps by a select between the register and its increment, which are both ready before the run ends, so
no carry runs through the loop. The destination choice lies outside the loop. The matches read only their own
registers, the registered order of the slices and their registered eight-entry tests, so they close with 111.4 ps
alone, and the heads' choice reads its own copy of the selected choice, closing with 95.9 ps. The request inputs,
with 40% of the period outside (363.6 ps), reach the choice only through the remote bit. Placed in the spine of the
top, the loop has less margin than alone, because its eight sources and their registers spread over a wider region
(runs, Allocator grant loop).

``tok_gnt_valid`` rises three cycles after the request's ``tok_req_valid`` at the earliest: the request is
written into its queue in its own cycle, decided in the next one and has its token computed in the one after that.
``tok_gnt_dest``, ``tok_gnt_token`` and ``tok_gnt_bank`` come from the source's own grant register and are
meaningful only while its ``tok_gnt_valid`` is high.

Tokens and patch ids are compared only for equality. A destination has at most WINDOW_DEPTH (at most 96) tokens
outstanding, fewer than 256, so two live batches of one destination never share a token value. A false match of
patch ids would need a request 2^16 ids ahead of next_seq. The block cannot detect one, so no cluster may present a
patch whose patch_id is 2^16 or more ahead of the oldest patch not yet granted.

Request loop
------------

A request is registered in the slice (cycle 0). In the same cycle the allocator writes it into its queue and, if it
will be the head in cycle 1, computes its run position and destination. It is decided in cycle 1, has its token
computed (2), reaches the slice's grant register (3) and its input register (4) and the grant queue of its staging
queue (5). Its header leaves the staging queue in cycle 5 at the earliest and enters the egress register or the
local ingress register at cycle 6. A local header is written from the local ingress register at cycle 7. The
request stops counting in cycle 5, and its place can carry a new request at cycle 7. Four places therefore let one
source issue four requests in seven cycles, which covers the shortest batch (two flits, one request per two cycles,
so requests at cycles 0, 2, 4 and 6 are all counted in cycle 6). With a single place, a source of two-flit batches
would be limited to one request in seven cycles.

A source takes at most one grant per cycle, since its queue yields one head per cycle. Its grants can come in
consecutive cycles when its queue holds several requests, as for the batches of a split patch, each of which ends
the run of its cycle. The packer issues at most one request per two cycles, so a source that is not behind
receives its grants at least two cycles apart, each three cycles after its request.

The packer keeps two staging queues, one for local and one for surplus batches, and writes each flit into the queue
of its batch's type. Grants return in request order, so a queue of request types (four places, one per request
counted) steers each grant to the oldest batch of its type without a grant. Each queue has its own grant queue and
drains on its own once its head batch holds its grant: the surplus queue through the egress register, the local
queue through the local ingress register into the slice's own buffer ingress. The surplus queue holds 16 flits and
the local queue 16 + S (24 at the default depth). Sixteen flits cover the six cycles from a header's write into its
queue to its exit, and a delay at the allocator while the block waits for the next patch in API order. The local
queue also waits for the cycles that crossbar flits take at the own ingress, and holds one full batch more for
that.

Aggregate token rate
--------------------

The allocator makes at most one grant per source in a cycle, so a slice of batches of two flits or more is never
held below one flit per cycle by the number of grants, and eight slices can take up to eight grants in one cycle.
The sustained workload (eight slices, one 8-flit batch every eight cycles each) needs one grant per cycle on average,
and eight slices of two-flit batches need four.

Patches of several batches are bound by the run rule. Every batch but the last of a patch ends the run of its
cycle, and the last can share its cycle only with later patches. A patch of B >= 2 batches thus takes B - 1 cycles
of the whole block, and the block completes at most one such patch per B - 1 cycles whatever the number of
sources. With k slices sending such patches in turn, each slice accepts at most F_in / (k * (B - 1)) flits per
cycle, the second bound of the flit balance.

A patch can only be granted after its batches have been packed and requested. While the block serves earlier
patches, a source packs ahead as far as its staging queues and its four requests allow. A patch longer than that is
granted at the rate its source packs it, one flit per cycle, and no later patch is granted meanwhile. Eight slices
that send patches of N = 65535 in turn therefore accept about 16385 / (8 * 18725) flits per cycle each, 109 per
kcycle, while one slice alone reaches 875.

.. list-table:: Per-slice bound of the run rule with all eight slices active
   :header-rows: 1

   * - batches per patch
     - 1
     - 2
     - 3
     - B
   * - patches per slice and kcycle
     - 1000 / F_out
     - 125
     - 62.5
     - 125 / (B - 1)

With two batches a patch and eight slices, a slice needs F_in of at least 8 flits (N of at least 25 points) to
reach one flit per cycle. The split permutation of the bench (N = 56, 15 flits) is bound by its flit balance, 937.5.

Exchange
========

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
   * - 0
     - egress register
     - source slice, spine edge
   * - 1
     - input queue (head register and three entries), grant and select registers of the output
     - top, the queue beside the source, the registers beside the destination
   * - 2
     - crossbar multiplexer, spine register
     - top, beside the destination
   * - 3
     - output register
     - top, beside the destination
   * - 4
     - ingress register (``xin_*`` registered in ``twr_xport``)
     - destination slice, spine edge
   * - 5
     - SRAM write
     - destination macros

Without contention a flit is written five cycles after it leaves the egress register. When the write meets a read
of the same bank, the flit waits one cycle in the write queue and is written at edge 6. Both are within the limit
of six cycles. A crossbar flit never waits for a local flit at the buffer ingress.

Each one-cycle path between an input queue and an output runs from a register beside one of them to a register
beside the other. Requests, head flits and the signal with which an owning input sends a flit go from the input
to the output, and the grant comes back from the output's grant register, so no path crosses the spine and
returns in the same cycle.

Arbitration
-----------

Each output has a grant register and a select register, and each input requests one output at a time. In every
cycle an output that is free picks one of the inputs that request it, by rotating priority starting after the
last winner, and loads the winner into both registers. In the next cycle the grant pops the winner's header from
its head register, and the select register steers the output's crossbar multiplexer to that input, so the header
enters the spine register at the end of that cycle. From then on the input owns the output. Every later flit of
the batch leaves the head register in the cycle after it is written there, without a request or a grant, and the
select register holds the input until the batch's ``last`` flit has passed. Which input wins does not affect
correctness, since release follows tokens.

The grant arrives one cycle after the request, so an input requests the output of the flit that will be at its
head by then:

.. list-table:: Request of an input
   :header-rows: 1

   * - input queue
     - request
   * - head register empty, no output owned
     - output of the first queued flit, or of the flit arriving from the egress register
   * - head holds the ``last`` flit of an owned batch
     - output of the flit behind it, queued or arriving
   * - head holds a header
     - output of the header
   * - head holds another flit of an owned batch, or is empty while the input owns an output
     - none

A header that arrives at an empty queue, or that stands right behind the ``last`` flit of the previous batch, is
requested in the cycle before it reaches the head register. Its grant is loaded on the edge that writes it into the
head register, and it leaves the head in the next cycle. The grant register therefore adds no cycle to the pipeline
above or to the credit loop below. For a batch of F flits that reaches an idle output at full rate, with cycle n
following edge n of the pipeline table:

.. list-table:: A batch of F flits through input s and output d
   :header-rows: 1

   * - cycle
     - input s
     - output d
   * - 0
     - header arrives from the egress register, request for d
     - picks s, grant and select loaded at edge 1
   * - 1
     - header in the head register, popped by the grant, credit registered at edge 2
     - multiplexer passes the header, spine register loaded at edge 2
   * - 2 to F - 1
     - flits 2 to F - 1 in the head register, each sent in its cycle (none for F = 2)
     - select holds s
   * - F
     - ``last`` flit sent, request for the flit behind it
     - free, picks the next winner, which may be s again
   * - F + 1
     - next header popped by its grant if s won
     - multiplexer passes the next header

An output is free when its select register is empty, or when the flit that passes it in the cycle is the selected
input's ``last`` flit. Only a free output picks a winner. A waiting header is picked in the cycle the previous
batch's ``last`` flit passes and follows it without an idle cycle, so an output carries one flit per cycle while
requests wait for it. With each input feeding a different output, as in a permutation, every input and every
output carries 1000 flits per kcycle, since the credit loop below also lets each input send one flit per cycle.

In the cycle in which its grant register holds an input, that input still holds its header and still requests the
output, so the output ignores that input for the cycle. A batch of two flits or more makes its next request no
earlier than the cycle in which its ``last`` flit is at the head, which comes after that cycle, so the rule never
hides a live request. A one-flit batch, which only N = 0 produces, costs its input one idle cycle, because the next
header is requested only once it is at the head.

Local path
----------

A local batch leaves the local staging queue one flit per cycle, from its header once its grant is in the queue's
grant queue, into the local ingress register in ``twr_xport``. The buffer ingress takes the flit from that register
and writes or queues it like a flit from the exchange ingress register. Its header is written on the second edge
after it leaves the staging queue, four cycles sooner than a crossbar header, and no crossbar stage, credit or
input queue is involved. The buffer ingress takes a local flit only in a cycle that the crossbar leaves free and
while its bank queue has room (see Buffer ingress). Until then the flit stays in the local ingress register, and
the next flit waits at the head of the local staging queue. The register takes the next flit in the cycle the
buffer ingress empties it, so the path carries one flit per cycle. Surplus that the allocator sends to the own
slice does not use this path.

Input-queue credits
-------------------

A slice starts with four credits and spends one per flit. The input queue returns a credit on ``xeg_credit``,
registered on the edge that frees the entry. The loop takes four cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - flit in the egress register, credit spent
   * - 1
     - flit written into the input queue
   * - 2
     - flit moves to the spine register, entry freed, ``xeg_credit`` pulse registered
   * - 3
     - credit in the slice's input register
   * - 4
     - the returned credit is spent on a new flit in the same cycle it is counted

The loop closes in four cycles because every flit leaves the head register in the cycle after its write, as long as
its input owns the output or wins it. A flit of an owned batch needs no grant. A header needs its grant on the edge
that writes it, which the request for the arriving or queued flit provides (see Arbitration). Four entries then
cover the four-cycle loop, so one input sustains one flit per cycle. The queue depth must be at least the loop
length, and a design with one more register in the loop needs five entries. A flit that arrives at an empty queue
whose head is free goes straight into the head register.

Exchange buffer and window
==========================

Each slice has two banks of 256 rows by 128 bits. A bank is two ``fakeram_256x64`` side by side, with the low 64
bits in macro 0 and the high 64 bits in macro 1 (instances ``u_bank0_lo``, ``u_bank0_hi``, ``u_bank1_lo``,
``u_bank1_hi``). A single-port bank takes one access per cycle. Read data is valid the cycle after an enabled
read and is used only after an enabled read.

Slots and start bank
--------------------

Window entry k owns slot k, which is rows k*S/2 to k*S/2 + S/2 - 1 in both banks. Flit i of a batch with start bank
b in slot k is written to bank (b + i) mod 2, row k*S/2 + floor(i/2).

The start bank of a batch is the parity of all flits granted earlier to its destination, local batches included.
Release follows token order, which is grant order, so the read stream of a destination alternates banks on every
cycle. The write stream also alternates whenever batches arrive in token order on one stream, as from one source or
through a permutation. Two streams that interleave by flit break that alternation (see Write queues).

Window entry
------------

An entry holds valid, complete, token, start bank, length and a count of written flits. On each stream of the
buffer ingress, the first flit after a ``last`` (or after reset) is a header. It takes the lowest entry that was
free at the previous edge and was not taken by a header then, and records the token, the start bank and the
length, computed from the header's point count as 1 + ceil(P/4). A free entry always exists, because the
allocator reserved it with the grant. At most one header arrives per cycle, from either stream.

Buffer ingress
--------------

The buffer ingress takes one flit per cycle from two streams: the crossbar stream from the exchange ingress
register, and the local stream from the local ingress register. It keeps one batch context per stream (window
entry, bank and row of the next flit, flits left), so the two streams can interleave flit by flit. A local flit
reaches the local ingress register only with its batch's grant, so the buffer ingress checks no grant.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - in the cycle
     - the ingress takes
   * - a crossbar flit is in the exchange ingress register
     - the crossbar flit. The crossbar cannot be held back, so it always has the cycle.
   * - no crossbar flit, and a flit is in the local ingress register
     - the local flit, if the write queue of its bank holds at most two flits at the start of the cycle
   * - otherwise
     - nothing

The room test reads the queue's occupancy at the start of the cycle, not the result of that cycle's bank
arbitration. Two free places leave room for the local flit and for a crossbar flit that arrives in the next cycle
while the bank is read in both, so local flits never take the last place of a queue. Apart from these rules, the
order in which flits of the two streams enter the buffer is free. The local stream waits in its register while
crossbar flits arrive, and the crossbar stream to a slice stops once the batches granted to it have arrived.

Write queues
------------

Each bank has a write queue of four flits, shared by both streams in arrival order. In each cycle a read takes
its bank unless that bank's write queue holds four flits, in which case the queued write takes the bank and the
read waits a cycle. A bank that is not read writes the head of its queue, or the arriving flit directly when the
queue is empty. At most one flit arrives per cycle, so the queue can always take it.

The queue absorbs the write imbalance between the banks. Writes of one batch alternate, so each batch of odd
length adds one flit to its start bank and an even batch adds none. Let D be the largest difference, over any
interval of the arriving stream, between writes to one bank and writes to the other. At full read rate each bank
has one free cycle in two, and a queue peaks at ceil(D/2) flits. In token order D is 1 and a queue holds at most
one flit. No read cycle is lost while D is at most 7. Out of order, D grows by one for each odd batch whose extra
flit falls in the bank that is already ahead.

With two streams D counts the flits of both. Each stream alternates banks within a batch, but a switch between the
streams can repeat a bank. Two streams whose flits fall in cycles of opposite parity write banks 0, 0, 1, 1 (D = 2),
and a queue holds at most one flit, so reads keep winning and release keeps one flit per cycle. The start banks
follow the parity over both streams together, so a stream that lags the other can add one to D for each odd batch
of the leading stream. The cycle model, with both streams, a window of three and a crossbar batch overtaken by the
next one, finds at most two flits in a queue (Protocol models). Within that scope the room test never holds a
local flit back and a read never waits for a write. Longer lags between the streams can take a queue further, and
then only crossbar flits can fill it.

Complete and match
------------------

An entry is complete when all of its flits have been written into the SRAM, counting writes that left the queue,
not arrivals. Only complete entries can match, because flits of one batch can arrive with gaps. The batches of one
stream close in the same order in both banks, but the two streams can close theirs in different orders in the two
banks. Completion is therefore followed per stream, and a batch is complete when the second of its two banks
writes its last flit of the batch. The two streams can complete one batch each in the same cycle. The complete bit
is set on the edge of that write.

The expected token (reset 0) is compared with the token of every complete entry in one cycle. The one match is
selected and its entry number registered for the read side. The expected token advances when a match is
registered, not when the batch is issued, so a registered match can never be the batch being issued. The read
side takes the registered match when it starts the batch, and the register loads the next match in the same
cycle, so batches of two or more flits follow each other without a gap.

Release and credit
------------------

The read side reads the batch's flits in order, one per cycle, into the output register of the cluster link out,
which has a skid buffer of two rows behind it. A read is issued only while the flits held in the output register
and the skid buffer, together with the read in flight, number at most two, so the three places can always take
every read issued and ``clout_ready`` back-pressure never loses a flit. ``clout_last`` marks the final flit of each
batch. Without back-pressure, the first flit of a batch leaves on the cluster link out four cycles after the
batch's last flit enters its ingress register, the exchange or the local one (write, match, read, output
register). For a local batch that is five cycles after its last flit leaves the local staging queue.

The entry is freed on the edge that reads its last flit, and the window registers a release pulse there.
``twr_xport`` registers it onto ``rel_valid``, and the allocator registers it once more before it adds one entry
to free[d].

Release rate with mixed arrival
-------------------------------

Release runs at one flit per cycle for any arrival order with D at most 7, which covers in-order arrival, every
arrival order of even-length batches, and the pattern 0, 2, 1, 3 of three-flit batches. Beyond that, a full
queue takes cycles from the read side. While every arriving batch has P flits, odd, with the same start bank, the
full bank spends (P+1)/(2P) of its cycles on writes, and release falls to (P-1)/P of a flit per cycle over that
run.

.. list-table:: Release rate with a full write queue (floor while the run lasts)
   :header-rows: 1

   * - batch length
     - 3 flits
     - 5 flits
     - 7 flits
   * - flits per kcycle
     - 667
     - 800
     - 857

A cycle model of these rules gives the following long-run rates for arrival in alternating runs of r even-token
batches and r odd-token batches (estimate, the bench measures the real design).

.. list-table::
   :header-rows: 1

   * - run r
     - D
     - queue peak
     - 3 flits
     - 5 flits
     - 7 flits
   * - 1 (token order)
     - 1
     - 1
     - 1000
     - 1000
     - 1000
   * - 2 (0, 2, 1, 3)
     - 2
     - 1
     - 1000
     - 1000
     - 1000
   * - 4
     - 4
     - 2
     - 1000
     - 1000
     - 1000
   * - 7
     - 7
     - 4
     - 1000
     - 1000
     - 1000
   * - 8
     - 8
     - 4
     - 958
     - 975
     - 982
   * - 13
     - 13
     - 4
     - 929
     - 934
     - 938

Window credit round trip
------------------------

.. list-table:: Round trip of one window entry, batch of F flits, no contention
   :header-rows: 1

   * - cycle, surplus batch
     - cycle, local batch
     - event
   * - 0
     - 0
     - request registered in the slice
   * - 2
     - 2
     - decision registered, free[d] decremented
   * - 3
     - 3
     - grant registered with token and start bank
   * - 4
     - 4
     - grant in the slice's input register
   * - 5
     - 5
     - grant in the staging queue's grant queue, header leaves the queue
   * - 6
     - 6
     - header in the egress register (exchange edge 0) or in the local ingress register
   * - 11
     - 7
     - header written (edge 5 for a surplus batch)
   * - 10 + F
     - 6 + F
     - last flit written, complete bit set
   * - 11 + F
     - 7 + F
     - match registered
   * - 12 + F to 11 + 2F
     - 8 + F to 7 + 2F
     - flits read
   * - 13 + F
     - 9 + F
     - first flit on the cluster link out
   * - 11 + 2F
     - 7 + 2F
     - entry freed, release pulse registered in the window
   * - 12 + 2F
     - 8 + 2F
     - ``rel_valid`` registered in ``twr_xport``
   * - 13 + 2F
     - 9 + 2F
     - release registered at the allocator
   * - 14 + 2F
     - 10 + 2F
     - free[d] incremented

When the last write meets a read of its bank and waits a cycle in the write queue, every later event moves by one
cycle. An entry is held from the decision to the increment for 12 + 2F cycles without contention for a surplus
batch, which is 28 cycles for a full batch (F = 8), and 8 + 2F cycles for a local one, 24 for a full batch. A
destination that receives one surplus flit per cycle holds (12 + 2F)/F entries at a time, 3.5 for full batches and
8 for two-flit batches, against WINDOW_DEPTH = 64. A slice whose batches are all local holds (8 + 2F)/F, 3 for full
batches and 6 for two-flit batches. Batches that arrive ahead of an earlier token hold their entries longer, and the
remaining entries cover that reordering. At depth 32 (S = 16) a full batch holds an entry for 44 cycles, more than
32, while it still needs fewer than three entries at full rate.

Design limits
=============

The sustained workload (unsplit 28-point patches through a permutation) runs at one flit per cycle on every slice,
and so do unsplit patches of any size with masks under which the surplus can be spread so that no destination
receives more than one flit per cycle, up to the bounds of the flit balance. Four limits of the
design can hold other traffic below those bounds.

Split traffic meets head-of-line blocking in the crossbar. Each output is held by one input from a batch's header
to its ``last`` flit, and each input queue is first in, first out, so a flit whose output is held by another
input's batch stops the flits behind it even when their own output is free. Local batches no longer use the
crossbar, so with CAPACITY 28 and N = 56 through a permutation each output carries the surplus of one source, and
the egress and every output carry about half a flit per cycle. Only the destination's banks, with one write and
one read per cycle, run full, and the bound is the flit balance of 937.5. With all-ones masks several sources can
share an output again, and the blocking can hold a slice below its bound.

The buffer ingress takes one flit per cycle over both streams, and the crossbar stream has priority. A slice whose
buffer receives crossbar flits at a rate x gives its own local batches at most 1 - x flits per cycle, and its
acceptance on the cluster link in falls with them. The release side still runs at one flit per cycle.

Patches of several batches are bound by the allocator's run rule (see Aggregate token rate). Eight slices that
split every patch of at most four points in two run at 250 flits per kcycle each.

The whole block follows API order. A cluster that presents its next patch late, or a destination without a free
entry, holds every later grant, so the slowest source sets the pace of a workload whose patches are dealt in turn.

Clocks and clock-domain crossings
=================================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 909 ps in func and bist, 10 ns in shift
     - slices and the top's core logic
   * - ``pclk``
     - 10 ns in every mode
     - APB registers and the pclk halves of the handshakes, top only

``clk`` and ``pclk`` are asynchronous. Every signal that crosses between them goes through ``twr_sync`` or a
toggle handshake.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - crossing
   * - ``rst_n``
     - pin
     - clk
     - ``twr_sync``, then two register stages
   * - ``presetn``
     - pin
     - pclk
     - ``twr_sync``
   * - ``presetn``
     - pin
     - clk
     - ``twr_sync``, holds the clk halves of both handshakes idle
   * - ``mbist_en``
     - pin
     - clk
     - ``twr_sync``, one register at the top, one in each slice
   * - configuration set
     - pclk
     - clk
     - toggle handshake with a level request (``twr_cfg_cdc``)
   * - status set
     - clk
     - pclk
     - toggle handshake, sent continuously
   * - ``mbist_done``, ``mbist_fail``
     - clk
     - pclk
     - ``twr_sync`` on each bit

Configuration handshake
-----------------------

The APB registers are the master copy of the configuration (REMOTE_MASK and CAPACITY of all eight slices). The
pclk half holds a snapshot of all of them, a request toggle req (reset 0), a pending flag and busy = (req !=
ack_sync). It takes a new snapshot and flips req when the APB logic is out of reset, busy is low and a send is
wanted. A send is wanted while the pending flag is set, which every configuration write does and the reset does
too, so that the default set is sent when presetn ends. A send is also wanted while the clk half's loaded,
synchronized into pclk, is low (the level request need). STATUS[3] reads busy or pending, so it is 1 while a
transfer is in flight and while a written value has not yet been sent. Outside reset the snapshot never changes
while busy is high. While the APB logic is in reset the snapshot loads the registers on every edge, so it takes
their default values one edge after they reset.

The clk half holds ``loaded`` (reset 0) and an acknowledge toggle ack. Ack copies req_sync in every cycle and has
no reset, so no reset on either side can make or lose a toggle. When req_sync differs from ack, the core is out of
reset and ``presetn``, synchronized into clk, is high, the clk half captures the snapshot into the core
configuration and sets loaded. A transfer that lands while either side is in reset is dropped, and ack follows it
all the same. ``cfg_valid`` to every slice is loaded, registered. Loaded stays low until a set is captured, and the
pclk half keeps sending while it sees loaded low, so after either reset the core is never left without a
configuration. The allocator uses REMOTE_MASK and the slices use CAPACITY from the captured set.

A set is a consistent copy of all sixteen fields at one pclk edge. Writes to several registers can reach the core
in more than one set. A write reaches the core configuration within 4 pclk periods plus 4 clk cycles (43.6 ns). A
transfer in flight, sent on the edge of the write at the latest, is acknowledged within 4 clk cycles, less than one
pclk period. The pclk half sees that acknowledge within 3 pclk periods of its send (one synchronizer sample can be
lost) and sends again on the next edge, at most 4 pclk periods after the write. The clk half synchronizes and
captures the set within 4 clk cycles. The allocator uses a new REMOTE_MASK from the cycle after the capture. The
slice registers ``cfg_capacity`` once, so a new CAPACITY applies to descriptors accepted from 2 clk cycles after
the capture (45.5 ns after the write).

Status handshake
----------------

The same scheme runs from clk to pclk and sends a new snapshot as soon as the previous one is acknowledged. The
snapshot holds loaded and the 16-bit flit counters of every slice. It has no reset, so that a core reset cannot
change it while the pclk half may still be capturing it. The clk half's request toggle is reset with the core. The
pclk half's acknowledge copies its synchronized request in every cycle without a reset. The clk half sends nothing
while the core is in reset or while it sees ``presetn`` low. One transfer takes at most 4 pclk periods plus 4 clk
cycles, so a value read in STATUS[0] or SLICE_STAT is at most 8 pclk periods plus 8 clk cycles (87 ns) old.

The pclk half's copy, which STATUS[0] and SLICE_STAT read, is cleared while the APB logic is in reset and while
loaded, synchronized into pclk, is low. A core reset clears loaded and the flit counters on its first edge, and no
set follows until it ends, so the copy is cleared within 4 pclk periods of that edge and then reads the core's
state, 0, until the first set captured after the configuration has been loaded again. That set arrives within one
transfer of the synchronized loaded rising, so the bound above holds through a core reset.

Resets
======

``rst_n`` (core) and ``presetn`` (APB) are active-low inputs, asynchronous to the clocks. ASAP7 has no scan flop
with an asynchronous reset, so every flop is reset synchronously by an active-high ``rst`` derived from the
registered reset. The exceptions are the synchronizer flops, SRAM data path registers (whose use is qualified by
reset valid bits), ``twr_l2r_stage``, which has no reset at all, the allocator's match registers, which take their
value from the cleared masks one edge after those reset, the allocator's registered order and eight-entry tests,
which are loaded from the free counts on every edge, and in the handshakes the two acknowledge toggles and the
status snapshot (see Clocks and clock-domain crossings). A clock gate opens while its domain is in reset, so gated
flops see the reset too.

Some storage is cleared through the register that writes it, one edge after that register resets: the crossbar's
input queues (from the slices' egress registers), its spine registers (from the select registers, through the
multiplexers), the allocator's request FIFOs (from the slices' request registers) and the configuration snapshot
(from the APB registers). The crossbar's output registers clear from the spine registers one edge later, on the
third reset edge.

``twr_reset`` passes ``rst_n`` through ``twr_sync`` and one register stage at the top to each slice's ``rst_n``
port, which the slice registers once more. That register is the slice's reset. The top's core logic takes the same
two stages, so every slice and the top leave reset on the same edge. The slice registers ``mbist_en`` without a
reset, so a slice whose core reset ends while ``mbist_en`` is still high stays in functional reset, on the same
edge as the top. ``presetn`` passes through ``twr_sync`` to the pclk-domain reset, and through a second
``twr_sync`` into clk, where it holds the clk halves of both handshakes idle.

In test_mode the three reset synchronizers are bypassed, and each slice also bypasses its own reset register and
takes its reset straight from its ``rst_n`` port, so that the reset is controlled from the pin in scan capture. The
slices then enter and leave reset one edge before the top's core logic. In that cycle no transfer passes, because
``cfg_valid`` is still low and the slices' outputs hold their reset values. In func and bist test_mode is 0, so the
bypass paths are not timed there. The shift procedure holds ``rst_n`` and ``presetn`` high, and the shift mode
holds them so by case analysis, so no mode times the bypass paths: in shift they carry no transition, and with
``presetn`` free the bypass made ``presetn`` to ``apb_pready`` a combinational path that the 909 ps crossing bound
and the 4 ns APB output budget together cannot meet (-3.368 ns on the first routed top). Those paths are at most
0.28 ns long there, well inside the 10 ns test period in which a capture would use them.

Every reset needs its clock running. The minimum lengths below assume that ``clk`` and ``pclk`` both run during
``rst_n`` and during ``presetn``.

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - event
     - effect
   * - ``rst_n`` alone
     - Every clk-domain register of the slices and the top is reset: patches, batches and flits in flight are lost,
       windows, tokens, next_seq, credits and flit counters return to their reset values, and ``loaded`` falls.
       STATUS[0] and SLICE_STAT read 0 from shortly after the first reset edge until a status set arrives after
       the configuration (see Status handshake). ``clin_ready`` is low from the reset until the configuration
       arrives again. The APB registers keep their
       values and APB accesses complete as usual. The clk half requests the configuration, and ``clin_ready``
       rises within 4 pclk periods plus 9 clk cycles (48.2 ns) of ``rst_n`` rising. The first patch afterwards
       carries patch_id 0.
   * - ``presetn`` alone
     - The APB registers return to their defaults, and ``apb_pready`` is low until the reset ends. The clk half
       drops a configuration transfer that the reset breaks off. The core keeps running with its configuration
       until the default set arrives (within 4 pclk periods plus 4 clk cycles, 43.6 ns, of ``presetn`` rising),
       and then uses REMOTE_MASK 0 and CAPACITY 0. ``cfg_valid`` and ``clin_ready`` stay high. STATUS[0] and
       SLICE_STAT read 0 until the first status set arrives, and STATUS[3] reads 1 until the default set has
       been acknowledged.
   * - both
     - Everything above. The two may overlap in any way and end in either order. The core receives the default set
       within 4 pclk periods plus 7 clk cycles (46.4 ns) of the later of the two rising edges, and ``clin_ready``
       rises 2 clk cycles after that.
   * - ``mbist_en`` high
     - The functional logic of every slice, the crossbar and the allocator are held in reset, with the same loss of
       traffic as a core reset. The configuration handshake, the APB registers and ``loaded`` are not affected.
       Only ``twr_mbist`` and ``twr_test_ctrl`` run.
   * - ``mbist_en`` low again
     - An ordinary reset exit. ``cfg_valid`` is still high, so ``clin_ready`` rises within 7 clk cycles. The first
       patch afterwards carries patch_id 0.

No reset and no BIST run touches ``twr_l2r_stage``.

Minimum lengths
---------------

``rst_n`` must stay low for at least 28 clk cycles (25.5 ns at 909 ps):

* The synchronizer can take its first low sample one edge late and its first high sample one edge early, so the
  core's reset can be one cycle shorter than ``rst_n``. The two register stages delay entry and exit by the same
  two edges and cost no length.
* Every pipeline in the clk domain, including the six exchange stages, the credit loops and the windows, is reset
  on one edge, because both ends of every loop take the same reset. The storage that clears through the register
  that writes it (the crossbar's input queues and spine registers, the allocator's request FIFOs) needs a second
  edge, and the crossbar's output registers a third.
* The configuration handshake needs nothing. Its acknowledge has no reset, and a set that lands during the reset
  is dropped and asked for again.
* The status handshake sets the longest term. The reset returns the clk half's status request to 0 while the pclk
  half may still hold earlier values of it in its synchronizer. The pclk half goes on capturing the unchanged
  snapshot for those values, and its acknowledge can rise for the last time on its second edge after the first
  reset edge, up to 20 ns later. The clk half must not change the snapshot while such a capture can follow. It
  sends only when its request and the synchronized acknowledge agree, so it is enough that it has seen that last
  rise, which takes up to 3 clk cycles, by the last reset edge. The last reset edge must therefore come at least
  20 ns plus 3 clk cycles (22.727 ns) after the first. 26 cycles give 23.6 ns, while 25 cycles give 22.725 ns and
  fall just short, so the core reset lasts 27 cycles.

The total is 27 cycles of core reset plus one cycle for the synchronizer, 28 clk cycles.

``presetn`` must stay low for at least 5 pclk cycles (50 ns):

* The synchronizer can lose one cycle, as above.
* The APB registers reset on the first reset edge, and the configuration snapshot takes their default values on
  the second.
* The configuration handshake sets the longest term. The reset returns req to 0 on the first reset edge, which
  comes up to 4 pclk periods after ``presetn`` falls (one lost sample, two synchronizer stages and the edge). The
  clk half must see that change while it still sees ``presetn`` low, so that it drops the transfer that the reset
  breaks off rather than capture a snapshot that is being reloaded from the registers. Its synchronizer takes the
  new req at most 2 clk cycles after the change (one sample can be lost), and its synchronizer of ``presetn`` must
  still take a low sample on that edge. ``presetn`` must therefore stay low for 4 pclk periods plus 2 clk cycles,
  41.8 ns, which takes 5 pclk cycles. With at least four reset edges, the acknowledge
  of the reset value is back at the pclk half before it leaves reset, so its first set afterwards starts from an
  idle handshake.
* The status handshake needs nothing, because its acknowledge follows without a reset and the pclk half captures
  nothing during the reset.

Held together, each reset needs its own minimum. ``mbist_en`` acts as a reset after two clk cycles high, but a BIST
run needs it high until ``mbist_done`` (see Memory BIST). Between two runs it must be low for at least two clk
cycles.

Bounds after a reset
--------------------

The bounds in What each reset does count from the rising edge at the pin and hold for every length at or above
the minimum.

After ``rst_n`` alone, the last core reset edge comes at most 5 clk cycles after the pin rises (synchronizer with
one lost sample, then the two register stages). A set sent up to 2 clk cycles before that edge can still land in
the reset and be dropped. The pclk half sees the acknowledge and sends again at most 4 pclk periods after its
first send, the clk half captures within 4 clk cycles, and the slice's ``cfg_valid`` and ``clin_ready`` registers
add 2 more. ``clin_ready`` therefore rises within 4 pclk periods plus 5 - 2 + 4 + 2 = 9 clk cycles (48.2 ns).

After ``presetn`` alone, the pclk half leaves reset at most 3 pclk periods after the pin rises and sends its
default set on the next edge, since the handshake is idle by then (see Minimum lengths). The clk half, which sees
``presetn`` high within 3 clk cycles, captures the set within 4 clk cycles of the send, 4 pclk periods plus 4 clk
cycles (43.6 ns) in all. The allocator uses it from the next cycle, and the slices apply CAPACITY 0 to descriptors
accepted from 2 clk cycles after the capture.

When both resets are applied, the later pin sets the bound. If ``presetn`` rises later, the bound for ``presetn``
alone applies, provided the core is out of reset by then. Otherwise a set can be dropped as for ``rst_n`` alone,
and the capture comes 2 clk cycles before the ``clin_ready`` bound, 4 pclk periods plus 7 clk cycles (46.4 ns)
after the later edge.

Return buses
============

Each row carries a 512-bit L2 return bus from west to east: ``l2r0_in`` through slices 0, 1, 2 and 3 to
``l2r0_out``, and ``l2r1_in`` through slices 4, 5, 6 and 7 to ``l2r1_out``. Each slice registers its row's bus once
in ``twr_l2r_stage``, 512 flops with no reset, no clock gate and no BIST hold. A word sampled on ``l2r0_in`` at one
clk edge appears on ``l2r0_out`` exactly four cycles later, unchanged, through every reset and every BIST run.

After power-up the buses carry unknown values until four edges have passed with known input. In shift mode the
stages are part of the scan chains and the buses carry chain data.

Modes and test
==============

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - mbist_en
     - clk
   * - func
     - 0
     - 0
     - 0
     - 909 ps
   * - shift
     - 1
     - 1
     - 0
     - 10 ns
   * - bist
     - 0
     - 0
     - 1
     - 909 ps

Scan
----

Every flop is a scan flop except the synchronizer flops. Each slice has four chains (``scan_in[3:0]`` to
``scan_out[3:0]``), and the top has two clk chains and one pclk chain of its own. The top brings every slice chain
to its own pins, which gives 35 chains: ``scan_in[4s+k]`` is chain k of slice s, bits 32 and 33 are the top's clk
chains and bit 34 the pclk chain. Chains never cross a clock domain or a level, so no lockup latch is needed. The
RTL declares the scan ports with outputs tied low, and the flow swaps flops for SDFHx1 after floorplan and stitches
by location after global placement. SDFHx1 has only QN, so chains invert. Clock gates take their test enable from
``scan_en``. No chain ends on a synchronizer's first stage.

Memory BIST
-----------

``twr_test_ctrl`` starts every slice engine when the synchronized ``mbist_en`` rises. Each engine runs March C-
(up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on its four macros in parallel, first with a solid
background (0) and then with a checkerboard (0x5555... at even addresses, 0xAAAA... at odd ones). ``mbist_done``
rises at the end and holds, ``mbist_fail`` is sticky, and both clear when ``mbist_en`` is low. The top's ports give
done (AND over the slices) and fail (OR), registered.

March C- makes 10 accesses per address, so two backgrounds over 256 addresses take 2 * 10 * 256 = 5,120 access
cycles, one access per cycle. The address holds where the direction turns, and compares run one cycle behind the
reads, so the run adds only the start and the pipeline. ``mbist_done`` rises at the top at most 5,200 clk cycles
(4.73 us) after ``mbist_en`` rises at the top pin.

STATUS synchronizes done and fail separately, so a read can see done one pclk edge before the final fail. The fail
bit is final in any read made one pclk period or more after the first read that shows done.

Floorplan
=========

Slice
-----

The slice die is 133.488 x 117.72 um, with a core of 131.328 x 115.56 um at 53% utilization. Its north edge faces
the spine in the lower-row orientation.

.. list-table:: Slice area at floorplan
   :header-rows: 1

   * - item
     - area, um2
   * - four macros, 16.72 x 42 um each
     - 2,809
   * - scan netlist and taps (26,149 cells synthesized, against a ceiling of 48,000, see Choice of depth)
     - 5,232
   * - total
     - 8,041
   * - core 131.328 x 115.56 um
     - 15,176 (53.0%)

Bank 0 stands at the west edge and bank 1 at the east edge, each as two macros stacked into a column of 16.72 x
84 um, flush with the core edge and with pins facing the centre (west column MY, east column R0). The macros block
M1 to M4. The logic column between the macro columns is 131.328 - 2 * 16.72 = 97.9 um wide, about 94 um after halos,
and carries both vertical flows. The cluster link in enters at the south edge and runs up through ingress and
packer to the egress registers at the north edge. The exchange ingress enters at the north edge and runs down
through the buffer and window to the cluster link out at the south edge. The return-bus register row stands in the
middle of the logic column. The core height holds the 84 um macro columns with 31.6 um to spare.

.. list-table:: Slice pins
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - south
     - ``clin_*``, ``clout_*``
     - 262
   * - north
     - ``xeg_*``, ``xin_*``, ``tok_*``, ``rel_valid``, ``cfg_*``, ``stat_*``, ``slice_id``, test ports, ``rst_n``,
       ``clk`` (at the centre)
     - 387
   * - west
     - ``l2r_in[511:0]`` on M6
     - 512
   * - east
     - ``l2r_out[511:0]`` on M6, bit i at the same height as on the west edge
     - 512

The return bus crosses the macro columns on M6, where it shares the tracks with the M6 power straps. At three M6
tracks (0.192 um) per bit, the bus spans 98.3 um of the 117.72 um edge.

Top
---

The top is 577.584 x 329.888 um, with its core 1.08 um inside the die edge. Slices 0 to 3 form the lower row
from west to east in R0 and slices 4 to 7 the upper row in MX, 11.664 um apart. The slice is 133.488 x 117.72 um,
so the rows are 4 * 133.488 + 3 * 11.664 = 568.944 um wide and, with the 85.744 um spine, 2 * 117.72 + 85.744 =
321.184 um high. Margins of 4.32 um (west and east) and 4.352 um (south and north) hold the port buffers. Slice
origins lie on the 0.432 um grid of sites and M5 tracks in x and on the M6 track grid in y in both orientations,
so every slice pin lands on a track. Rows exist only in the spine and in the margins, and the channels carry
only the return buses as straight wires.

The crossbar is placed by destination. The input queue of source s (head register, three entries, destination
and pointer registers, their clock gates and the credit register) stands in a band along the spine edge of
slice s, centred under the slice's egress data pins. The multiplexer and output registers of output d stand in
a band centred under the ingress data pins of slice d. Each source then drives one bus of 138 bits (payload,
last, token and bank) along the spine to the eight multiplexers, and no cut across the spine carries a bus
twice. The eight arbiters (request masking, rotating priority, and the grant, select and priority registers)
stand at the centre of the spine, those of outputs 0 to 3 in the gap between the lower row's bands there and
those of outputs 4 to 7 in the upper row's, below and above the allocator. A request runs from its
queue to the arbiter in one cycle, and the registered grant runs back to the queue's pop, pointer and clock-gate
enables in the next. With each arbiter beside its destination, both paths spanned the spine: at global route
slice 4's request into output 7's arbiter missed setup by 133.6 ps and output 4's grant into queue 7's entry
clock gate by 139.1 ps (run record Top floorplan for the larger slice, run 5). From the centre each path is at
most half the spine. The select registers drive their multiplexer across the other half, with the whole cycle
for it. The spine registers between multiplexer and output register are left
to the placer, which puts them beside their outputs. The token allocator stands at the centre of the spine.
The APB registers, the configuration crossing and the test controller stand at the west end, next to their
pins. The reset synchronizers are left to the placer, and the core reset register, which reaches every queue,
output and the allocator in one cycle, is held at the centre of the spine under the allocator, between it
and the lower arbiters.

Each group is held by an exclusive placement region. Registers are found by name. A gate joins the queue whose
fan-in cone alone contains it, else the arbiters if an arbiter's cone contains it, else the output whose cone
alone contains it. The queue is tried first because
synthesis shares the destination decode between a queue's target register and its request to the output, and
that decode must stay with the queue. A gate in several cones or in none, such as a bus buffer behind a head
register, joins the group whose registers alone drive it. A band is 48 um wide and the west group 40 um, and
each height is the group's cell area at half fill in whole rows. The allocator takes one box with the height
between the two rows of bands, less a channel of 2.16 um on each side for the source buses and the spine
registers, and the width that its area needs at 35% fill. It is filled less than the bands because its cells
crowd towards the two ends that face the slices' token pins. It is one box because its run logic sits at its
centre: with the arbiters between two halves of it, legalization split that logic across the arbiters' box and
the place loop lost 225 ps (run record Top closure, run 5). Each row's arbiters take the height of the row's
input bands and the width that their area needs at 35% fill, centred in the gap between the bands. The boxes
follow the netlist. For RTL with the registered grant they are:

.. list-table:: Placement regions (um)
   :header-rows: 1

   * - group
     - cells
     - x
     - y
     - height
   * - input queue s
     - 1,615 to 1,755
     - Xs + 14.63 to Xs + 62.59
     - up from 123.12 (lower row), down from 206.55 (upper row)
     - 12.96 to 13.23
   * - output d
     - 932 to 934
     - Xs + 69.39 to Xs + 117.35
     - as the input queues
     - 6.48
   * - arbiters of outputs 0 to 3
     - 858
     - 277.13 to 300.40
     - 123.12 to 136.08
     - 12.96
   * - arbiters of outputs 4 to 7
     - 779
     - 277.94 to 299.54
     - 193.59 to 206.55
     - 12.96
   * - token allocator
     - 16,223
     - 232.31 to 345.28
     - 138.24 to 191.43
     - 53.19
   * - core reset register
     - 1
     - 286.79 to 290.79
     - 136.08 to 138.24
     - 2.16
   * - APB, configuration crossing, test controller
     - 3,219
     - 1.08 to 41.04
     - 150.39 to 179.55
     - 29.16

Xs is 4.32 + 145.152 * (s mod 4) for slice s. The bands fill their boxes to 49 to 50%, and the arbiters and
the allocator to 35%.
The spine's middle, about 57 um high, holds the allocator at the centre and is left to the spine registers and
to the buffers that placement and repair add elsewhere.

Spine height
~~~~~~~~~~~~

The spine's height is set by the horizontal wires that cross a vertical cut of it. Between columns 0 and 1, all
eight source buses, the requests, grants and send strobes between the sources and outputs on either side, the
token ports of slices 0 and 4 and the configuration, status and test wires of the six slices east of it cross:

.. list-table:: Wires across the cut between columns 0 and 1
   :header-rows: 1

   * - nets
     - wires
   * - source buses, 8 * 138
     - 1,104
   * - requests and grants between the two sources west of the cut and the six outputs east of it, and back
     - 48
   * - send strobe of each source (its owned output takes the flit), 8
     - 8
   * - token ports of slices 0 and 4 (request 23, grant 13, release 1), 2 * 37
     - 74
   * - capacity, status and test of slices 1, 2, 3, 5, 6 and 7 (16 + 32 + 10), 6 * 58
     - 348
   * - REMOTE_MASK to the allocator, and cfg_valid, rst_n, test_mode, scan_en, mbist_en and mbist_start
     - 70
   * - total
     - 1,652

The cut at the centre carries 1,626 of these wires (four slices' token ports, 32 requests and 32 grants). The
allocator stands across the centre, and its own nets cross every cut through it as well. On the placement of
the RTL with the registered grant, 508 of them crossed the centre and up to 592 another cut through the
allocator. The spine's horizontal tracks are on M2, M4 and M6:

.. list-table:: Horizontal tracks in 1 um of spine height
   :header-rows: 1

   * - layer
     - tracks
     - less power
     - less pin access
     - less 25% adjustment
   * - M2 (seven tracks in each 0.27 um row)
     - 25.9
     - 22.2
     - 11.1
     - 8.33
   * - M4 (48 nm)
     - 20.8
     - 20.8
     - 20.8
     - 15.63
   * - M6 (64 nm)
     - 15.6
     - 11.2
     - 11.2
     - 8.39
   * - total
     - 62.4
     - 54.2
     - 43.1
     - 32.34

One M2 track in each row lies under the follow-pin rail. The VDD and VSS straps on M6 (0.288 um wide, 0.096 um
apart, every 2.7 um) cover 12 of the 42.2 tracks of each pitch. Pin access is allowed half of M2 in the spine's
rows, and the 25% is the platform's routing adjustment. A cut may use at most 80% of what is left, 25.87 wires
per um, so the cut between columns 0 and 1 needs 1,652 / 25.87 = 63.85 um. The allocator stands across the
centre, and with its own nets the worst cut through it carries 1,626 + 592 = 2,218 wires, which need
2,218 / 25.87 = 85.74 um. The spine is 85.744 um, the lowest height above that at which the upper row's origin
stays on the M6 track grid. For the 117.72 um slice that is a spine height of 0.048 um above a multiple of
0.064 um.

A spine of 63.856 um, sized for the cut between columns 0 and 1 alone, routed globally only with M4 and M6 at an
adjustment of 10% (25% left 2,723 units of overflow after five rounds and 15% left 8 units after 25). The
detailed router then left 18,692 and 19,975 violations after two passes, all at the spine's centre on M2 to M4
(run record Top closure, runs 4 and 5). A spine of 85.744 um placed before the crossbar had placement regions
let the placer spread bus buffers and spine registers over its free middle. The regions now hold the queues,
the outputs, the arbiters and the allocator, and global routing uses the platform's 25% on every layer.

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - ports
   * - south
     - ``clin_*`` and ``clout_*`` of slices 0 to 3, under each slice's own pins
   * - north
     - ``clin_*`` and ``clout_*`` of slices 4 to 7, over each slice's own pins, and ``clk`` on M5 at x = 288.78 um,
       over the channel between slices 5 and 6
   * - west
     - ``l2r0_in`` at the lower row, ``l2r1_in`` at the upper row, and in the spine band ``rst_n``,
       ``pclk``, ``presetn``, ``apb_*``, ``test_mode``, ``scan_en``, ``mbist_*``, and ``scan_in`` and ``scan_out``
       of the top's chains and of slices 0, 1, 4 and 5
   * - east
     - ``l2r0_out`` at the lower row, ``l2r1_out`` at the upper row, and in the spine band ``scan_in`` and
       ``scan_out`` of slices 2, 3, 6 and 7

The return-bus pins line up with the slice bits, so each bus crosses every channel as straight wires. The spine band
of the west edge carries 127 pins and that of the east edge 32, in 81.7 um each. A slice's chains leave at the
nearer end of the spine: from the west edge, slice 7's shift input spanned the die and missed setup by 158.1 ps at
global route (run record Top floorplan for the larger slice, run 5). The top has 4,304 signal pins.

Clock tree
==========

The clock pin sits in the middle of the north edge, over the channel between slices 5 and 6. An input buffer
beside the pin drives one wire down the channel, about 165 um, to the root buffer at the spine's centre. The
channel has no rows, so that wire carries no repeater. From the root an H-tree of equal arms runs along the
spine's centre line: one column pitch (145.2 um) to a branch buffer at the middle of each half-row, and half a pitch
(72.6 um) on to a tap at each column centre. Each tap drives the two slice ``clk`` pins above and below it, half a
spine (about 43 um) away, and one column buffer for the top's leaf clusters beside those two slices. Every slice
pin is therefore about 426 um of wire and four buffers from the clock pin.

.. list-table:: Clock tree levels
   :header-rows: 1

   * - level
     - cells
     - load
   * - input buffer
     - 1 BUFx16f
     - channel wire to the root
   * - root
     - 1 BUFx16f
     - two branch arms of 145.2 um
   * - branch
     - 2 BUFx16f
     - two tap arms of 72.6 um
   * - tap
     - 4 BUFx16f
     - two slice ``clk`` pins and one column buffer
   * - column buffer
     - 4 BUFx12
     - the drivers of the column's clusters
   * - cluster drivers
     - one BUFx12 for the registers and one for the clock gates of each cluster
     - a builder tree below the register driver, the gates directly

The allocator and the crossbar's arbiters stand at the spine's centre between columns 1 and 2, and their registers
and clock gates form a ninth leaf cluster of their own (912 registers and 32 clock gates), driven from column 1's
buffer. Drawn by nearest column, they hung on both halves of the H-tree, where the 5% clock derates act on the two
branches apart and reconvergence recovers only the part above the root (16.0 ps): the capture clock of the
allocator's loop then arrived 81.5 ps before its launch clock (run record Top closure, run 1). No register is
skewed on purpose: a delay of one clock buffer ahead of an allocator register moved it by about 60 ps, beyond the
top registers' window below (run 3 of the same record).

A leaf cluster holds the top's registers and clock gates nearest to one slice's column on that slice's side of the
spine. A clock gate whose registers fall into several clusters is cloned, one copy in each, so that no gated tree
leaves its cluster. The tree builder makes a tree only below each cluster's register driver, below every clock gate
and for ``pclk``. Delay buffers ahead of the builder's buffers that drive registers first bring the leaves of each
register driver's tree within a buffer's step of its latest leaf, since the builder centres its tree on the driver
and leaves the far side of an unevenly filled cluster late (the allocator's cluster spread over 45 to 67 ps before
this; run record Top closure, run 12). Delay buffers ahead of each column buffer, each register driver and each
clock gate then bring every group of top registers to the target latency, the mean arrival of the slice registers,
which is the slice pins' arrival plus the slice's insertion delay. A slice takes that delay inside its own tree, so
the top's registers need the same amount after the tap, and both halves of every path between a slice and the top
registers beside it part only at the tap. The ``pclk`` gates and the ungated ``pclk`` registers are padded to the
latest of them. On the global routes the four taps are first padded to the latest of them, and the units' own delay
buffers are trimmed again to the target. Hold buffers repair the paths that remain after this balance and do not
balance the tree. The SRAM clock pins hang on the register tree. Flops and clock buffers use LVT.

The budget from the clock pin to any register is about 450 ps at SS. The signed-off slice's insertion delay from
its views is 316.9 ps at SS (mean over its 9,620 registers, no driving cell at its pin), which leaves about 133 ps
from the clock pin to the slice pins. The first pass's slice gave 248.3 ps.

The 100 ps skew limit is budgeted as arrival windows around one target latency:

.. list-table::
   :header-rows: 1

   * - registers
     - window
   * - slice registers, around the slice's own mean
     - +/- 17.5 ps
   * - slice ``clk`` pins, around their mean
     - +/- 15 ps
   * - top registers, around the target latency
     - +/- 17.5 ps

A slice register lies within 15 + 17.5 = 32.5 ps of the target and a top register within 17.5 ps. The farthest
pair is two slice registers in different slices, 65 ps apart, a slice and a top register are at most 50 ps apart,
and two top registers at most 35 ps. The remaining 35 ps of the limit cover the 5% derate on the non-common part of
the tree. Two registers beside one tap part there and have about 240 ps each to their sinks at SS, 24 ps of
derate. Registers under the two outer taps part at the root and add the branch and tap stages (about 100 ps,
estimate), 34 ps of derate. The flat timing script checks the windows.

Timing budgets
==============

Every mode is timed at SS (setup and hold) and FF (hold) with a setup uncertainty of 27 ps, a hold uncertainty of
8 ps and a 5% derate (early and late) on cells and nets, 10% on the macros, which have a typical view only. At
909 ps a register-to-register path has 882 ps.

.. list-table:: Port budgets (clk 909 ps, APB pclk 10 ns)
   :header-rows: 1

   * - ports
     - level
     - outside
     - inside (period - outside - 27 ps)
   * - ``clin_*``, ``clout_*``
     - top
     - 400 ps
     - 482 ps
   * - ``clin_*``, ``clout_*``
     - slice
     - 400 ps
     - 482 ps
   * - ``l2r*``
     - top
     - 450 ps
     - 432 ps
   * - ``l2r_in``, ``l2r_out``
     - slice
     - 500 ps
     - 382 ps
   * - exchange, token and configuration ports
     - slice
     - 60% (545 ps)
     - 337 ps
   * - ``apb_*``
     - top
     - 4 ns
     - 5.97 ns

The slice takes the top's cluster-link budget unchanged, which leaves nothing in the budget for the top's port
buffer and wire from the die edge to the slice edge (about 9 um) or for pin skew. Every cluster-link output leaves a
plain register at the slice's south edge, and ``clin_data`` and ``clin_last`` enter registers with more than 300 ps
to spare, but ``clin_valid`` also reaches the clock-gate enable of the ingress buffer (+31.4 ps at SS in the
signed-off slice, every logic cell on that path already SLVT) and ``clout_ready`` the hold multiplexers of the
output register and the output flit counter (+43.9 ps). On run 7's routed top the port buffer and wire take 42.5 ps
and ``clin_valid`` misses by 49.0 ps at SS, most of it because the top's registers, whose mean arrival is the input
delay's reference, stood later than the slice registers (run record Top closure). The flat timing script times the
sum. Leaving the top a share of this budget needs a new slice closure.

A return-bus hop runs from the ``twr_l2r_stage`` register of one slice to that of its east neighbour and has
882 ps. Each half is counted from its own slice's mean clock arrival, so the slice's internal skew is inside the
half budgets:

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - output half in slice i (909 - 500 - 27)
     - 382
   * - input half in slice i + 1
     - 382
   * - skew between the two slices' clock pins (2 * 15)
     - 30
   * - 12 um channel on M6 (estimate)
     - 5
   * - total
     - 799
   * - margin against 882
     - 83

With 450 ps outside at both slice ports the halves would take 432 ps each, and 864 + 30 exceeds 882. At the top
ends, the 432 ps inside ``l2r0_in`` cover the slice's 382 ps and leave 50 ps for the 8 um from the die edge and the
pin offset. The exchange, token and configuration ports leave the top 545 - 27 = 518 ps per crossing, less 15 ps of
pin offset, for the short wire to the register beside the column.

The macro's view gives 218 ps from clock to read data and 50 ps of setup (estimate, typical view only), 240 ps and
55 ps with the 10% derate, so the read path to the output register has 642 ps.

Power grid and IR drop
======================

The supply is 0.63 V at SS. The slice grid has M1 and M2 follow-pin rails, M5 vertical straps that also join the
SRAM M4 power pins, and M6 horizontal straps, which are the slice's power pins. The top adds M7 straps over the
whole die, joining the slice M6 pins and the spine grid, and M8 and M9 straps that carry only power from the bumps.

Bumps sit on a 50 um grid starting 25 um from the lower-left die corner, VDD and VSS in a checkerboard, each a
20 um pad on M9. The 577.584 x 329.888 um die has 11 x 6 = 66 sites, 33 per rail, so each rail has one bump for
every 5,000 um2 of the lattice (5,774 um2 on this die, whose north and east strips are narrower than a pitch).

Each macro counts 4 mW (estimate, the models carry no power). A slice's four macros draw 16 mW over 11,872 um2,
1.35 W/mm2, and the 32 macros draw 128 mW, 203 mA at 0.63 V or 6.2 mA per VDD bump before any logic. Logic power
comes from the bench's sustained run.

The static drop limit is 3% per rail at 1.25 times virus power, in every slice and the top. The levels' drops add,
and clock buffers and gates must stay under 2% combined at 1.25 times.

.. list-table:: IR budget per rail
   :header-rows: 1

   * - share
     - at virus power
     - at 1.25 times
   * - limit, both levels together
     - 2.4% (15.1 mV)
     - 3.0% (18.9 mV)
   * - slice, fixed limit
     - 0.4% (2.52 mV)
     - 0.5% (3.15 mV)
   * - top, fixed limit
     - 2.0% (12.6 mV)
     - 2.5% (15.75 mV)
   * - top, design target
     - 1.2% (7.56 mV)
     - 1.5% (9.45 mV)
   * - slice and top at the design target
     - 1.6% (10.1 mV)
     - 2.0% (12.6 mV)

The fixed limits add to 3.0% at 1.25 times, which meets the rail limit but not the 2% for clock cells. The grid is
therefore sized to the design target of 0.4% in the slice and 1.2% at the top at virus power, so that the combined
drop at 1.25 times stays at or under 2% at every clock cell. The fixed limits remain the pass criteria of the two
levels. The grid is sized at floorplan by an IR run on the grid alone, with the SRAM power and a logic estimate,
before any cell is placed.

The virus pattern is the bench's sustained run: every slice moves a flit each way every cycle with inverting data,
both return buses toggle, and every SRAM is accessed every cycle (each bank takes one write and one read in every
two cycles). The combined IR script takes each net's toggles and high time from that run on the final netlist,
over the bench's measured window of 2,000 cycles, and scales the power by 1.25.

Hot spots
---------

A hot spot is a connected group of map bins (2 um in the slice, 5 um at the top) whose worst cell is within 80% of
the level's peak. Each level's own drop is mapped: the slice fed at its M6 pins, the top at its bumps with every
slice drawing its current at its pins. The maps before the change (``make eco-maps-before``, on the top's run 8
after its threshold-swap ECO and the signed-off slice, both with the bench's workload activity, at 1.25 times
virus power) give these spots:

.. list-table:: Hot spots before the grid ECO (% of 0.63 V at 1.25 times)
   :header-rows: 1
   :widths: 10 8 26 10 46

   * - level
     - rail
     - place (um)
     - peak
     - cells, worst clock cell near
   * - slice
     - VDD
     - 110 to 112, 68 to 70
     - 0.204%
     - return-bus output buffers, leaf buffer at 0.198% (1.563% combined)
   * - slice
     - VDD
     - 112 to 114, 16 to 18
     - 0.204%
     - a register leaf buffer at x = 113 um, 0.204% (2.041% combined)
   * - slice
     - VDD
     - 0 to 4, 114 to 116
     - 0.199%
     - input buffers at the west edge, no clock cell
   * - slice
     - VSS
     - 112 to 114, 50 to 52
     - 0.236%
     - a register leaf buffer at x = 113 um, 0.236% (1.321% combined)
   * - slice
     - VSS
     - 112 to 114, 16 to 18
     - 0.208%
     - a register leaf buffer at x = 113 um, 0.208% (1.517% combined)
   * - top
     - VDD
     - 565 to 580, 265 to 330
     - 1.993%
     - u_slice7's pins at the east edge, no top clock cell
   * - top
     - VDD
     - 540 to 560, 270 to 330
     - 1.868%
     - u_slice7's pins, no top clock cell
   * - top
     - VSS
     - 550 to 565, 0 to 65
     - 1.484%
     - u_slice3's pins, no top clock cell
   * - top
     - VSS
     - 570 to 580, 0 to 55
     - 1.326%
     - output port buffers at the east edge, no clock cell

(Two smaller slice VDD spots at 0.183% and 0.181% and a top VSS spot at 1.219% beside u_slice7's pins complete
the map.) The reorder window is not a hot spot. The slice's spots lie beside the east macro column and at the row ends of the west edge;
the top's at its east edge, where the last bumps stand 52 um from the die edge and the slices' current
reaches the bumps over M7 to M9.

Sign-off's static IR at the top finds its worst nodes elsewhere: it hangs each slice pin's current on one node at
the pin's centre, so its worst node lies on the centre line of every slice (VSS 3.744% on the top's run 8 after
its threshold-swap ECO), where the combined map, which spreads the slice's current over the M7 vias, has no spot.

The grid ECO adds straps of the same width on the strap layer of each level between the existing pairs over every
spot whose peak exceeds the level's target, with copies of the existing straps' via stacks, in tracks that no
signal wire, pin or cell shape uses: in the slice on M5, half a pair pitch across (0.864 um) and at 0.432 and
1.296 um; at the top on M7, at 2.688, 5.376 and 8.064 um, which puts a pair every 2.7 um where the grid has one
every 10.8 um. At the top the straps also cover the outline of every slice, for sign-off's nodes at the slice
centres. The ECO leaves cells, signal wiring, pins and outline as routed, which its own sign-off configuration
checks against the routed database. Its targets, set from the maps above, are:

* every slice spot at most 0.25% at 1.25 times. Every slice spot already lies under it, so the slice keeps its
  signed database unchanged;
* every top spot at most 1.5% at 1.25 times, the top's design target, which the two VDD spots at u_slice7's
  pins miss by 0.49% and 0.37%.

The combined IR script measures each spot again in the same boxes after the ECO and fails a level whose spot
exceeds its target.

Verification
============

The reference model computes, from the patches on each cluster link in and the configuration, the batches that
each cluster link out must release, with their headers, points and order. The self-checking testbench drives both
levels through the top, compares every released batch with the model, checks the return buses word for word four
cycles after entry, and uses the project's own model of ``fakeram_256x64`` (plain write, unknown data on a disabled
read, and a stuck-at-0 on bit 5 of address 17 in every instance under ``+sram_stuck``).

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 24 76

   * - plusargs
     - checks
   * - ``+test=workload``
     - unsplit 28-point patches at CAPACITY 0 through a permutation pinned by one-bit masks, inverting data, both
       return buses toggling. Prints ``FIGURE flits_per_kcycle``, the least over all slices of flits accepted,
       exchanged and released per 1000 cycles in the measured window (target 1000). Its activity gives virus power.
   * - ``+test=split``
     - split traffic (CAPACITY 28, N = 56 and others) and all-ones masks against the bounds of the flit balance,
       several sources feeding one destination at 1000 released, one source of 4-point patches at 1000
   * - ``+test=local``
     - all eight slices at N = 4 and at N = 12 with every batch local (CAPACITY 28) at 1000, N = 4 through a
       pinned permutation at 1000, all-ones masks at N = 4 (CAPACITY 0) against its bound of 1000, and runs of
       single-batch patches sent alone and eight together from every source position and 4-bit offset, each
       patch leaving at the latency of a patch alone after the descriptor that completes its run. Runs of eight
       surplus patches under masks of two to eight bits, {s, s + 4}, masks that share slices and then all ones,
       with every cluster link out stalled and the heads waiting for a late first patch, check each batch's
       destination against the rule of Grant, stepped cycle by cycle from a core reset. A last setting fills slices
       0 to 3 below eight free entries and then opens every mask to slices 0 to 5, so that sources and heads leave
       those slices. Another fills the slices to 8 to 11 free entries and runs patches under {s, s + 2, s + 3} and
       then {s, s + 2} or {s, s + 3}, their requests spread over 19 cycles, so that presses run along chains of
       sources while heads take slices that fall below eight free entries. Unsplit patches at N = 28 and N = 4 under the masks {s, s + 4}, {s + 1, s + 5}, {s, s + 1}
       and {s, ..., s + 6}, all ones and a permutation, every cluster offering patch 8m + s back to back, at 1000
       accepted and released on every slice. Unsplit patches dealt in turn by four, five or seven clusters, each
       presenting its next patch in the cycle after the last flit of the previous one, under all-ones masks and
       {s, s + 1, s + 3} at N = 4 and N = 28, at 1000 accepted on every sending slice. Seven single-batch patches
       that wait four cycles as heads at positions 1 to 7, with slices 0, 6 and 7 at 59, 30 and 58 free entries,
       and their late position 0, granted in one cycle to eight different slices. Slices 0, 1, 3 and 7 at 63 free
       entries each, and surplus patches from source 2 under {0, 3} and from source 4 under {1, 7}, which must
       reach slices 3 and 7, the first of each tied pair after the source. Unsplit patches at N = 28 and
       N = 4 dealt in turn by clusters 1, 3 and 5 under the masks {3, 6}, {3, 5} and {5}, and by all eight clusters
       under the masks 0x38, 0x16, 0x22, 0x15, 0x48, 0x20, 0x60 and 0x90, whose spread needs a lower source to
       leave a slice for another of its own, at 1000 accepted on every sending slice.
   * - ``+test=ingress``
     - both ingress streams at one slice: slice 1 pinned to slice 2 at CAPACITY 0 with cluster 1 offering a flit
       every second cycle while slice 2's local batches fill the other cycles, and the split permutation with
       crossbar bursts that enter a local batch after an odd number of flits, release at 1000 and data checked
   * - ``+test=order``
     - API order across clusters with patches of one API sequence spread over several clusters, a later patch
       whose request reaches the allocator before an earlier patch's, a local batch of a later patch beside a
       surplus batch of an earlier one for the same slice, several grants in one cycle to one destination, tokens
       and patch_id across their wrap, two slices exchanging surplus through full windows, among them the message
       models' counterexamples at full depth
   * - ``+test=reset``
     - each reset alone in mid-traffic and both together, at the minimum lengths, from a random start,
       configuration written under ``rst_n``, ``clin_ready`` against its bound, an access in the first cycle after
       each reset, return buses through every reset, both resets once more in test_mode
   * - ``+test=reset_cdc``
     - ``rst_n`` in each clk cycle of a configuration transfer, ``presetn`` and both resets in each pclk cycle of
       one, ``presetn`` during the first configuration load after ``rst_n``, all at the minimum lengths, with the
       new configuration checked by traffic. STATUS and every SLICE_STAT read during and after a 2,000-cycle
       ``rst_n`` and a minimum one under traffic, each value against the flit counts and ``loaded`` seen at the
       ports within the status age bound
   * - ``+test=apb``
     - register map, reset values, read-only and unmapped addresses, accesses during a configuration transfer,
       ``presetn`` alone with readback against behaviour, ``presetn`` alone under traffic with the written
       configuration held until the crossing releases the defaults
   * - ``+test=bist``
     - BIST entered and left in mid-traffic, March C- passing, cycle count, return buses through BIST, traffic
       checked after the exit
   * - ``+test=bist_fault +sram_stuck``
     - the stuck-at bit raises ``mbist_fail`` in a run restarted by ``rst_n``
   * - ``+test=review``
     - the failing cases of the design review: odd batches of 3, 5 and 7 flits in order and mixed (0, 2, 1, 3),
       gaps inside batches, reuse of every slot, four sources into one slice with random odd batches, every
       window slot of every slice filled twice with the cluster links out stalled
   * - ``+test=random``
     - random configurations, sources, patch sizes, gaps and back-pressure, checked against the reference model.
       Then 64 random settings, each from both resets, of two to eight clusters dealing unsplit patches of
       N = 28 in turn under masks of one to five random bits on every slice, drawn where every set of sending
       clusters enables at least as many slices as it has members, at 1000 accepted on every sending slice

Protocol models
---------------

The ordering, token and credit protocol is model-checked in Murphi at the smallest size at which requests collide:
two slices, each a source and a destination, and a window of two entries. The message model covers requests in
batch order over both staging queues, the steering of grants by request type, runs of one or two grants in one
cycle to one destination or to both, the local path, the crossbar with the crossbar stream's priority at the
buffer ingress, and release, and treats any message that a state does not expect as an error. The cycle model
covers the receive pipeline cycle by cycle: the buffer ingress with both streams and its room test, write queues,
start banks, complete bits, the one-cycle match, reads and release credits, with only the stalls stated here, and
it holds the depth of every write queue to the bound it finds. Both check ownership of window entries, data,
order and freedom from deadlock. Each model states what it leaves out, and every counterexample becomes a bench
case and a row of the findings table in the Culross-TWR design review.

Flow checks
-----------

The flat timing script times every path across the levels, including each return-bus hop, and checks the clock
windows. The combined IR script adds the slice and top drops at 1.25 times virus power and checks clock cells
against 2%. A grid-only IR run at floorplan sizes the grid, and the sign-off IR check (signoff ir) judges both
levels against their fixed limits.
