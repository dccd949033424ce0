=====================
Culross-TWR interface
=====================

This document lists every port of ``twr_slice`` and ``twr_top`` and every APB register, with the rules a testbench
checks at them. Formats, bounds, latencies and minimum reset lengths are given in the Culross-TWR specification and
are referred to here by section.

Conventions
===========

All ports other than ``pclk``, ``presetn`` and ``apb_*`` belong to ``clk``. A valid/ready transfer takes place at a
rising ``clk`` edge where valid and ready are both high. A sender holds a flit, with valid high, until it is
accepted. Vectors are little-endian, and a packed top port carries slice s at ``[W*s +: W]`` for a per-slice width
W.

Every slice input except ``clk``, ``slice_id``, ``test_mode``, ``scan_en`` and ``scan_in`` is registered inside the
slice before use, and every slice output comes straight from a flop. The one exception is ``rst_n`` in test_mode,
which then resets the slice without its register. No combinational path runs from a slice input
to a slice output. A narrow control input (for example ``clout_ready``) may pass a few gates into a flop enable,
but wide inputs (``clin_data``, ``xin_*``, ``tok_gnt_*``, ``cfg_*``) go into a plain input register first.

The column "reset" gives an output's value while the logic behind it is held in reset (core reset or BIST hold). A
data output marked "any" is only meaningful while its valid is high.

twr_slice
=========

``module twr_slice #(parameter int WINDOW_DEPTH = 64)``. Edges are given in the lower-row orientation, with north
on the spine.

Clock, reset and identity
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - north
     - core clock, pin at the centre of the edge
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset from the top, already synchronized and registered once, active low. The slice registers it again,
       and that register is the slice's reset. While ``test_mode`` is 1 the port resets the slice directly.
   * - ``slice_id``
     - in
     - 3
     - north
     - static, tied to the instance index at the top

Cluster link in
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - port
     - dir
     - width
     - edge
     - reset
     - description
   * - ``clin_valid``
     - in
     - 1
     - south
     -
     - a flit is offered
   * - ``clin_ready``
     - out
     - 1
     - south
     - 0
     - the slice accepts a flit. Low while the slice is in reset, while ``cfg_valid`` is low, and while the ingress
       cannot take a flit.
   * - ``clin_last``
     - in
     - 1
     - south
     -
     - final flit of a patch
   * - ``clin_data``
     - in
     - 128
     - south
     -
     - descriptor or point flit

A patch is a descriptor and ceil(N/4) point flits with ``clin_last`` on the final one. Flits of consecutive patches
may follow each other without a gap. Each cluster presents its own patches in increasing patch_id order (modulo
2^16). Another order stops the block. ``clin_ready`` does not depend on ``clin_valid`` in the same cycle. A patch
whose ``clin_last`` disagrees with N, and a patch with N = 0, are protocol errors with unspecified behaviour. What
the design does with N = 0, which stops release at the batch's destination, is described in the Culross-TWR
specification, Patch on the cluster link in.

Cluster link out
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - port
     - dir
     - width
     - edge
     - reset
     - description
   * - ``clout_valid``
     - out
     - 1
     - south
     - 0
     - a batch flit is offered
   * - ``clout_ready``
     - in
     - 1
     - south
     -
     - the cluster accepts the flit
   * - ``clout_last``
     - out
     - 1
     - south
     - 0
     - final flit of a batch
   * - ``clout_data``
     - out
     - 128
     - south
     - any
     - batch header or point flit

Batches leave in consecutive token order of the slice, which is API order. Once ``clout_valid`` is high it stays
high with unchanged ``clout_last`` and ``clout_data`` until the flit is accepted, except that a reset drops it.
``clout_ready`` may stay low for any time without loss.

Exchange egress
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - port
     - dir
     - width
     - edge
     - reset
     - description
   * - ``xeg_valid``
     - out
     - 1
     - north
     - 0
     - a flit enters the crossbar input queue
   * - ``xeg_last``
     - out
     - 1
     - north
     - any
     - final flit of a batch
   * - ``xeg_dest``
     - out
     - 3
     - north
     - any
     - destination slice, from the grant, the same on every flit of a batch
   * - ``xeg_token``
     - out
     - 8
     - north
     - any
     - token from the grant, the same on every flit of a batch
   * - ``xeg_bank``
     - out
     - 1
     - north
     - any
     - start bank from the grant, the same on every flit of a batch
   * - ``xeg_data``
     - out
     - 128
     - north
     - any
     - batch flit
   * - ``xeg_credit``
     - in
     - 1
     - north
     -
     - one-cycle pulse for each freed input-queue entry

The slice starts with four credits after reset and sends a flit only with a credit. Only surplus batches leave
here, also those that the allocator sends to the own slice. They leave in grant order, each from header to
``last`` without another batch between them. A credit returned in the slice's input register can be spent in the
same cycle. Local batches never appear on ``xeg_*``.

Exchange ingress
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - port
     - dir
     - width
     - edge
     - description
   * - ``xin_valid``
     - in
     - 1
     - north
     - a flit arrives from the crossbar output register
   * - ``xin_last``
     - in
     - 1
     - north
     - final flit of a batch. The first flit after a ``last`` (or after reset) is a header.
   * - ``xin_token``
     - in
     - 8
     - north
     - token of the batch
   * - ``xin_bank``
     - in
     - 1
     - north
     - start bank of the batch
   * - ``xin_data``
     - in
     - 128
     - north
     - batch flit

The slice never pushes back on the ingress. Flits of one batch arrive in order and without another batch between
header and ``last``, but ``xin_valid`` may be low between them. The ports carry no source index, because a crossbar
output is held for a whole batch and the source cluster is in the batch header.

Tokens and release
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - port
     - dir
     - width
     - edge
     - reset
     - description
   * - ``tok_req_valid``
     - out
     - 1
     - north
     - 0
     - one-cycle pulse per request
   * - ``tok_req_remote``
     - out
     - 1
     - north
     - any
     - 0 for a local batch, 1 for a surplus batch
   * - ``tok_req_len``
     - out
     - 4
     - north
     - any
     - flits of the batch minus one. The allocator uses only bit 0, the parity of the flit count.
   * - ``tok_req_seq``
     - out
     - 16
     - north
     - any
     - patch_id of the batch's patch
   * - ``tok_req_last``
     - out
     - 1
     - north
     - any
     - last batch of the patch
   * - ``tok_gnt_valid``
     - in
     - 1
     - north
     -
     - one-cycle pulse per grant, in the slice's request order
   * - ``tok_gnt_dest``
     - in
     - 3
     - north
     -
     - destination slice, valid with ``tok_gnt_valid``
   * - ``tok_gnt_token``
     - in
     - 8
     - north
     -
     - token at the destination, valid with ``tok_gnt_valid``
   * - ``tok_gnt_bank``
     - in
     - 1
     - north
     -
     - start bank at the destination, valid with ``tok_gnt_valid``
   * - ``rel_valid``
     - out
     - 1
     - north
     - 0
     - one-cycle pulse for each freed window entry

A slice has at most four requests outstanding. A request counts from its ``tok_req_valid`` pulse until the header
of its batch leaves its staging queue, on ``xeg_*`` for a surplus batch and into the slice's own local ingress
register for a local one. The requests of one patch are issued in batch-index order, local batches first.
``tok_gnt_valid`` rises at the earliest three cycles after the ``tok_req_valid`` pulse of its request, at most once
per cycle, and grants return in request order. Several slices can receive grants in the same cycle. The top drives
``tok_gnt_dest``, ``tok_gnt_token`` and ``tok_gnt_bank`` of each slice from that slice's own grant register, and
their values mean something only in a cycle where the slice's ``tok_gnt_valid`` is high. A local request always
returns the own slice as its destination. The top registers ``rel_valid`` once more before it counts the freed
entry.

Configuration and status
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - port
     - dir
     - width
     - edge
     - reset
     - description
   * - ``cfg_valid``
     - in
     - 1
     - north
     -
     - the core holds a configuration (``loaded``, registered at the top)
   * - ``cfg_capacity``
     - in
     - 16
     - north
     -
     - CAPACITY of this slice, sampled when a descriptor is accepted
   * - ``stat_in_flits``
     - out
     - 16
     - north
     - 0
     - count of flits accepted on the cluster link in, wrapping at 2^16
   * - ``stat_out_flits``
     - out
     - 16
     - north
     - 0
     - count of flits sent on the cluster link out, wrapping at 2^16

The counters are cleared by the slice's functional reset (core reset or BIST hold) and otherwise run freely.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - port
     - dir
     - width
     - edge
     - reset
     - description
   * - ``test_mode``
     - in
     - 1
     - north
     -
     - static, 1 in shift mode. Bypasses the slice's reset register, so ``rst_n`` resets the slice directly.
   * - ``scan_en``
     - in
     - 1
     - north
     -
     - scan enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 4
     - north
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - north
     - 0
     - chain outputs, tied low in the RTL, stitched by the flow
   * - ``mbist_en``
     - in
     - 1
     - north
     -
     - synchronized at the top, registered here without a reset. While high, the slice's functional logic is held
       in reset.
   * - ``mbist_start``
     - in
     - 1
     - north
     -
     - a rising edge while ``mbist_en`` is high starts March C-
   * - ``mbist_done``
     - out
     - 1
     - north
     - 0
     - rises at the end of the run and holds, cleared while ``mbist_en`` is low
   * - ``mbist_fail``
     - out
     - 1
     - north
     - 0
     - sticky on any mismatch, cleared while ``mbist_en`` is low

``mbist_done`` and ``mbist_fail`` are reset by the core reset, not by the BIST hold.

Return bus
----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - port
     - dir
     - width
     - edge
     - description
   * - ``l2r_in``
     - in
     - 512
     - west
     - row's return bus from the west neighbour or the top pin, M6
   * - ``l2r_out``
     - out
     - 512
     - east
     - ``l2r_in`` one clk cycle later, bit i at the same height as ``l2r_in[i]``, M6

The stage has no reset, no clock gate and no BIST hold.

twr_top
=======

The top instantiates ``u_slice0`` to ``u_slice7`` with ``slice_id`` tied to the index and no parameter override.
Slices 0 to 3 form the lower row and slices 4 to 7 the upper row, each from west to east.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 8 64

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps in func and bist, 10 ns in shift
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - select
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - 1 for a write
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid in the access phase of a read
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 1 in every cycle once the APB logic is out of reset, 0 while it is in reset
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - 1 in the access phase of an access to an unmapped address
   * - ``clin_valid``, ``clin_ready``, ``clin_last``
     - in, out, in
     - 8 each
     - clk
     - cluster link in of slice s at bit s
   * - ``clin_data``
     - in
     - 1024
     - clk
     - slice s at ``[128*s +: 128]``
   * - ``clout_valid``, ``clout_ready``, ``clout_last``
     - out, in, out
     - 8 each
     - clk
     - cluster link out of slice s at bit s
   * - ``clout_data``
     - out
     - 1024
     - clk
     - slice s at ``[128*s +: 128]``
   * - ``l2r0_in``, ``l2r0_out``
     - in, out
     - 512 each
     - clk
     - lower-row return bus through slices 0, 1, 2, 3, exactly four cycles
   * - ``l2r1_in``, ``l2r1_out``
     - in, out
     - 512 each
     - clk
     - upper-row return bus through slices 4, 5, 6, 7, exactly four cycles
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift mode, bypasses the reset synchronizers and each slice's reset register
   * - ``scan_en``
     - in
     - 1
     - static
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35 each
     - clk, pclk
     - bit 4s+k is chain k of slice s, bits 32 and 33 the top's clk chains, bit 34 the top's pclk chain. The top's
       own ``scan_out[34:32]`` are tied low in the RTL.
   * - ``mbist_en``
     - in
     - 1
     - async
     - selects the bist mode, synchronized into clk
   * - ``mbist_done``
     - out
     - 1
     - clk
     - AND of the slices' done, registered
   * - ``mbist_fail``
     - out
     - 1
     - clk
     - OR of the slices' fail, registered

The cluster-link ports connect straight to the slice ports, which register them. Port budgets are given in the
Culross-TWR specification, Timing budgets.

APB registers
=============

The registers are in the pclk domain and use APB3 timing with zero wait states. An access is a setup phase
(``apb_psel`` = 1, ``apb_penable`` = 0) followed by an access phase (``apb_penable`` = 1), and it completes in the
access-phase cycle where ``apb_pready`` is 1. A write takes effect at the end of that cycle. The full 12-bit
address is decoded. Only the word addresses listed below are mapped, and any other value of ``apb_paddr``,
including one with ``apb_paddr[1:0]`` not zero, is unmapped. An access to an unmapped address completes with
``apb_pslverr`` = 1, a read of it returns 0, and a write to it changes nothing. A write to a read-only register is
ignored and completes without error. Reserved bits read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 16 46

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5457_5201
     - constant
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0008
     - see below
   * - 0x008
     - WINDOW
     - RO
     - 0x0000_0840
     - [7:0] WINDOW_DEPTH, [15:8] S (values at the default depth)
   * - 0x010 + 4s
     - SLICE_CFG[s], s = 0 to 7
     - RW
     - 0
     - [7:0] REMOTE_MASK, [31:16] CAPACITY
   * - 0x040 + 4s
     - SLICE_STAT[s], s = 0 to 7
     - RO
     - 0
     - [15:0] flits accepted, [31:16] flits released

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - name
     - meaning
   * - 0
     - cfg_loaded
     - the clk side holds a configuration, through the status handshake
   * - 1
     - mbist_done
     - ``twr_test_ctrl`` done, synchronized into pclk, not cleared by ``presetn``
   * - 2
     - mbist_fail
     - ``twr_test_ctrl`` fail, synchronized into pclk, not cleared by ``presetn``
   * - 3
     - cfg_busy
     - a configuration transfer is in flight, or a register write has not yet been sent. Set by ``presetn``, so the
       default set is sent when the reset ends.
   * - 31:4
     - reserved
     - 0

REMOTE_MASK bit d of SLICE_CFG[s] enables slice d as a destination of slice s's surplus. A mask of 0 keeps the
surplus on slice s. CAPACITY is the number of points of each patch that slice s keeps for its own cluster.

SLICE_STAT[s] and STATUS[0] are snapshots from the status handshake, at most 87 ns old (Culross-TWR specification,
Status handshake), also during and after a core reset, when they read 0 until the configuration has been loaded
again. Each register is loaded whole, so a read returns either the old or the new snapshot. SLICE_STAT
shows the slice's ``stat_in_flits`` and ``stat_out_flits``.

Collisions and concurrent events
================================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - Two sources have requests for one destination in the same cycle.
     - Both are granted in that cycle if they continue API order from next_seq (the earlier patch's head has
       ``last`` = 1) and the destination has enough free entries for both run positions (see the row on too few
       free entries), and the earlier patch takes the lower token.
       Otherwise the request of the later patch waits for its turn in API order, whatever the destination.
   * - Several grants to one destination in one cycle.
     - Tokens and start banks follow run order, which is API order, so the destination receives consecutive
       tokens. free[d] falls by the number of grants. Each slice receives at most one grant per cycle.
   * - Two heads of one source continue API order (a patch of several batches, or two patches in a row on one
       cluster).
     - One grant per cycle for that source. Every batch but the last of a patch ends the cycle's run, so later
       patches wait one cycle for each of them.
   * - A local flit and a crossbar flit reach the buffer ingress in one cycle.
     - The crossbar flit goes, and the local flit waits in the slice's local ingress register, with the next local
       flit at the head of the local staging queue. Apart from this, the order in which the flits of the two streams
       enter the buffer is free. Release follows tokens.
   * - A local flit whose bank write queue holds three or four flits.
     - The local flit waits, even when no crossbar flit arrives, until the queue holds at most two flits at the
       start of a cycle.
   * - Flits of both streams for one bank.
     - One write queue per bank takes them in arrival order, and each stream keeps its own batch context. A batch
       is complete when its last flit in each bank has been written, in whichever order the streams close.
   * - Local batch granted while the surplus queue's head waits for its grant or for credits, or the other way
       round.
     - Each staging queue drains on its own. Requests and grants stay in batch order over both queues.
   * - Two inputs' headers reach one crossbar output in the same cycle.
     - Rotating priority, starting after the last winner, picks one, which holds the output until its ``last``.
       The other waits. The order in which the two batches reach the destination is free, because release follows
       tokens.
   * - An arriving flit and a queued flit for one bank.
     - The queue is first in, first out. The queued flit is written first and the arriving flit joins the queue.
   * - A read and a write for one bank in the same cycle.
     - The read takes the bank unless the bank's write queue holds four flits. Then the write takes it and the read
       waits one cycle.
   * - All-ones REMOTE_MASK.
     - Each source holds one slice for its surplus, and a request takes it when it becomes the head. A source
       keeps its slice while the slice had eight free window entries a cycle earlier and no source of higher rank
       holds it: a source that pressed for the slice, then the other sources with recent surplus requests, then
       idle ones, each in index order. Otherwise it moves to the slice with the most free entries that no other
       source holds, then that no other active source holds, and if all are taken it presses for a taken slice
       whose holder can move on along a chain that ends at a free slice. A tie goes to the first in the order s,
       s + 1, ..., s + 7, the own slice included. A head keeps its slice while it has eight free entries and no
       head at a lower position holds it. Once the active sources' slices have settled and the heads have taken
       them, the grants of one run go to different slices. Surplus to the own slice crosses the crossbar.
   * - REMOTE_MASK with several bits but not all.
     - As for all-ones, among the enabled slices only. Active sources whose masks let each hold a slice of its
       own, such as {3, 6}, {3, 5} and {5} on slices 1, 3 and 5, come to hold different slices (6, 3 and 5), a
       lower source giving up a slice that a higher one needs where it has another.
   * - REMOTE_MASK with only the own bit, or 0.
     - Surplus batches go to the own slice through the egress and the crossbar, not the local path.
   * - Too few free entries at the chosen destination. Position 0 of a run needs free[d] >= 1 and a later
       position free[d] >= 8, with free[d] as at the start of the cycle.
     - The run ends before that request, and the earlier positions of the run are granted. Because grants follow
       API order, no later request is granted either until a ``rel_valid`` from that destination has been counted,
       one cycle after it arrives. A destination with one to seven free entries takes at most one grant a cycle,
       at position 0. A header never arrives without a free entry.
   * - Grants and a release for one destination in the same cycle.
     - All apply, and free[d] changes by one less than the number of grants. The release is the ``rel_valid`` pulse
       of the cycle before, which the allocator registers. Releases from several destinations in one cycle all
       apply.
   * - Input-queue credits exhausted.
     - The egress waits with the flit in the surplus staging queue, and the local queue goes on. No flit is lost
       and the input queue never overflows.
   * - Four requests outstanding.
     - The slice issues no further request until the header of one of its counted batches leaves its staging
       queue.
   * - ``clout_ready`` held low.
     - The output register and the two rows behind it fill, read issue stops, and the window keeps its entries.
       Other slices continue until the next batch in API order needs the stalled slice with its window full, and
       then the whole block waits. No flit is lost.
   * - Token wraps from 255 to 0.
     - Allowed. Tokens are compared for equality only, and at most WINDOW_DEPTH are outstanding per destination.
   * - patch_id wraps from 0xFFFF to 0.
     - Allowed. No patch may be presented 2^16 or more ids ahead of the oldest patch not yet granted.
   * - Two complete entries hold the expected token.
     - Cannot occur, since tokens of live entries differ.
   * - CAPACITY changes while a patch is split.
     - The patch keeps the value sampled with its descriptor.
   * - REMOTE_MASK changes between the batches of one patch.
     - Each batch uses the mask in force at its grant. Order is unaffected.
   * - APB write during a configuration transfer.
     - The register updates at once and reads back the new value. STATUS.cfg_busy is 1. The new value is sent in
       the next set, after the transfer in flight is acknowledged.
   * - Several APB writes before a send.
     - The set carries the registers as they are at the send. An earlier value may never reach the core.
   * - APB access while ``presetn`` is in effect.
     - ``apb_pready`` is 0 and the access does not complete. An access held through the reset completes in the first
       cycle after it, on registers at their reset values.
   * - APB read of SLICE_STAT or STATUS as a status set arrives.
     - The old or the new snapshot, never a mix.
   * - ``presetn`` alone.
     - Registers return to their defaults. The core keeps its configuration until the default set arrives, then
       uses it. ``cfg_valid`` and ``clin_ready`` stay high. STATUS[0] and SLICE_STAT read 0 until the first status
       set arrives. STATUS[3] reads 1 until the default set has been acknowledged. STATUS[1] and STATUS[2] keep
       following the BIST result.
   * - ``rst_n`` in the middle of a patch on the cluster link in.
     - The partial patch is discarded and ``clin_ready`` is low. The cluster restarts at patch_id 0 when
       ``clin_ready`` rises.
   * - ``rst_n`` in the middle of a batch on the cluster link out.
     - ``clout_valid`` falls and the batch is cut short. The receiver discards the partial batch.
   * - ``rst_n`` in the middle of a configuration transfer.
     - A transfer that lands during the reset is dropped, while the acknowledge still follows. The clk half asks
       again (need) and receives a complete set.
   * - ``presetn`` in the middle of a configuration transfer.
     - The clk half drops the transfer that the reset breaks off. The pclk half sends its defaults when the reset
       ends, and the core ends with the defaults.
   * - ``rst_n`` and ``presetn`` overlapping.
     - Either order of assertion and release. The core ends with the default set.
   * - ``mbist_en`` rises in mid-traffic.
     - Slices, crossbar and allocator are held in reset and all traffic in flight is lost. The configuration is
       kept. The return buses continue. ``clin_ready`` and ``clout_valid`` are 0 until the exit.
   * - ``mbist_en`` falls during a run.
     - The engines stop, done and fail clear, and the functional logic leaves reset as after a core reset.
   * - ``rst_n`` during a BIST run.
     - Engines and test controller are reset. When ``rst_n`` ends with ``mbist_en`` still high, the test controller
       sees the synchronized ``mbist_en`` rise again and starts a new run.
   * - ``mbist_start`` while ``mbist_en`` is low.
     - Ignored.
   * - Any reset or BIST run while words pass on ``l2r*``.
     - Every word leaves exactly four cycles after it entered, unchanged.
   * - A descriptor offered while ``cfg_valid`` is low.
     - Not accepted, since ``clin_ready`` is low.
