Interface
=========

The ``aniso`` block takes one texture quad per cycle from the shader core,
builds its anisotropic footprint, sends the footprint's probes to the texel
address unit, accumulates the filtered probe returns and sends one FP16 result
per lane back to the shader core. It also carries the L1 load-return bus from
its west edge to its east edge and is one node of the register ring.

This document specifies what is seen at the ports and registers. The reference
model (``model/aniso_model_pkg.sv``) defines the arithmetic bit for bit, and
the testbench checks every result against it.

Clocks and resets
-----------------

========== ============ ===================================================
Port       Direction    Description
========== ============ ===================================================
clk        in           Core clock, 1.176 ns (850 MHz)
rst_n      in           Core reset, active low, synchronous to ``clk``
ring_clk   in           Register ring clock, 10 ns, asynchronous to ``clk``
ring_rst_n in           Ring reset, active low, synchronous to ``ring_clk``
========== ============ ===================================================

Each reset pin is synchronized into its own domain by two flip-flops, so the
reset takes effect two cycles after the pin falls and ends two cycles after it
rises. Both clocks must run while either reset is asserted. Both clocks must
run continuously in the functional mode, and four ``clk`` cycles must be
shorter than one ``ring_clk`` cycle.

=========== ============================ ==========================================
Reset       Minimum length               What it clears
=========== ============================ ==========================================
rst_n       32 ``clk`` cycles            Request input, front end, quad queue,
                                         splitter, probe credits, slots, lanes,
                                         collector, error flags, core copy of the
                                         configuration
ring_rst_n  4 ``ring_clk`` cycles        Ring registers, ring node, ring side of
                                         the crossings
=========== ============================ ==========================================

A core reset discards the quads still in the block when it takes effect,
including one accepted in the two cycles after ``rst_n`` falls; no result is
sent for them. A result or probe offered up to that edge is transferred as
usual. A core reset alone leaves the ring registers as they are. When it ends,
the core asks the ring side for the current configuration and keeps
``req_ready`` low until it has loaded it, which takes at most 4 ``ring_clk``
cycles and 8 ``clk`` cycles, counted from the end of the later reset when both
overlap. The error flags read 0 after a core reset.

A ring reset alone returns the ring registers to their reset values and then
sends them to the core, which loads them as after any configuration write.
Quads already past the front end keep the configuration that they were given.
The error flags are core state and are not changed by a ring reset.

The texel address unit is reset by ``rst_n`` together with this block. Within
the 32 cycles of the minimum core reset it must drop every probe and credit
that it holds, so that no return or credit from before a core reset arrives
after it.

The L1 pass-through has no reset and is never in reset (see below).

Request port
------------

The request port is on the north edge. A transfer takes place at a rising
``clk`` edge where ``req_valid`` and ``req_ready`` are both 1. ``req_ready``
is a register output. It is 0 during a core reset, until the configuration has
been loaded after one, and whenever the quad queue has no free entry for a
request that could be accepted now. At full rate it stays 1.

==================== ====== ===================================================
Port                 Bits   Description
==================== ====== ===================================================
req_valid            1      A quad is offered
req_ready            1      Output. The block accepts a quad at this edge
req_u                128    FP32 u of lane l at bits 32l+31:32l
req_v                128    FP32 v of lane l at bits 32l+31:32l
req_dudx, req_dvdx   16     FP16 screen-x gradient vector
req_dudy, req_dvdy   16     FP16 screen-y gradient vector
req_lane_mask        4      Active lanes; bit l for lane l
req_tag              8      Returned with the result
req_max_aniso        4      Sampler maximum probe count less one
req_max_level        4      Highest LOD level (integer)
==================== ====== ===================================================

A quad whose lane mask is 0 is accepted, sends no probe and returns a result
of zeros with a lane mask of 0. It takes a slot and one splitter cycle, and no
probe credit. ``req_valid`` may fall without a transfer.

Footprint
---------

The footprint is computed once per quad, as ``footprint()`` in the model does.
A gradient component whose exponent field is 31 (infinity or NaN) is replaced
by 65504 with its sign, here and in the probe offsets.

1. Each squared length (``dudx`` squared plus ``dvdx`` squared, and the same
   for y) is formed from the FP16 significands as integers. The smaller square
   is shifted right to the larger one's exponent, dropping the bits shifted out.
2. Its log2 is taken in signed 8.8 fixed point. The integer part is the
   position of the leading one, and the fraction is the next 8 bits,
   truncated. A zero length gives -64.0.
3. The vector with the larger log2 is the major axis (x on a tie).
4. The ratio is half the difference of the two log2 values, rounded down.
5. N is the smallest count from 1 to 16 whose log2 is not below the ratio,
   using the rounded table below, and 16 if there is none. N is 1 when the
   ring's anisotropy enable is 0. N is then limited to ``req_max_aniso`` + 1
   and to the ring's clamp + 1.
6. The LOD is half the major log2 (rounded down), less log2 N from the table,
   plus the ring's LOD bias when the bias enable is 1. It is clamped to 0 and
   to ``req_max_level`` (as 4.8) and sent as unsigned 4.8.

=== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
1   2    3    4    5    6    7    8    9    10   11   12   13   14   15   16
=== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
0   256  406  512  594  662  719  768  812  850  886  918  947  975  1000 1024
=== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

The log2 is a linear approximation between powers of two, and its fraction is
truncated to 8 bits, so the 8.8 log2 of a squared length is up to 0.090 below
the true value. The ratio and N follow the model, not the true
logarithm.

Probe port
----------

The probe port is on the south edge. Probe lane l carries only probes of quad
lane l, and each lane's fields are valid only while its ``prb_valid`` bit is 1.
A cycle with any ``prb_valid`` bit set is one transfer and uses one credit.

=========== ====== ===================================================
Port        Bits   Description
=========== ====== ===================================================
prb_valid   4      Lane l carries a probe
prb_u       128    FP32 u of lane l's probe
prb_v       128    FP32 v of lane l's probe
prb_lod     48     LOD of lane l, unsigned 4.8, at bits 12l+11:12l
prb_slot    28     Slot of lane l, 7 bits at 7l
prb_index   16     Probe index i of lane l, 4 bits at 4l
prb_count   4      N less one, shared by the transfer
prb_credit  1      Input. One credit returned in this cycle
=========== ====== ===================================================

Probe i of N (i from 0) of lane l lies at the lane's (u, v) plus t(N,i) times
the major gradient vector, with t(N,i) = (2i + 1 - N) / 2N. As in
``probe_position()`` in the model, t(N,i) is rounded to FP32, the product with
each gradient component (converted exactly to FP32) is rounded to FP32, and the
sum with the coordinate is an IEEE 754 binary32 addition with subnormals. Every
rounding is to nearest even, and a NaN result is 0x7FC00000.

The splitter sends the probes of one quad at a time. It takes the quad's
probes in index-then-lane order over the active lanes and puts up to
``PROBE_LANES`` of them in each transfer, stopping early where a lane already
has a probe in the transfer. With ``PROBE_LANES`` = 4, transfer i carries index
i on every active lane, so a quad takes N cycles. A transfer never carries two
quads, and probes of one lane always leave in index order.

The credit count starts at 8 after a core reset. A transfer needs a credit,
and the texel unit returns each one by a one-cycle pulse on ``prb_credit``. A
credit and a transfer in the same cycle leave the count unchanged. A credit
that would raise the count above 8 sets the credit error flag and is ignored.
Full rate needs each credit back within 3 cycles of its transfer: for a
transfer on the port in cycle T, the credit pulse must come by cycle T + 3. A
slower texel unit lowers the rate, never the correctness.

Return port
-----------

=========== ====== ===================================================
Port        Bits   Description
=========== ====== ===================================================
ret_valid   4      Lane l returns a probe
ret_slot    28     Slot, 7 bits at 7l
ret_index   16     Probe index, 4 bits at 4l
ret_count   16     N less one, 4 bits at 4l
ret_data    272    Channel c of lane l, signed 1.16, at bits 68l+17c+16:68l+17c
=========== ====== ===================================================

The texel unit returns every probe exactly once, on the lane that sent it, with
its slot, index and count echoed. A return may come as early as the cycle
after its probe left, and returns may come in any order within a lane and
across lanes. Up to four returns are taken per cycle and none is ever refused.

Each return's channels are multiplied by the weight w(N,i) = floor(256/N),
plus one for i < 256 mod N, which is 9 bits unsigned in 1.8 format. The weights
of one N sum to exactly 256. Each product (26 bits signed, 24 fraction bits) is
added exactly into a 28-bit partial sum for its slot, lane and channel. The
first return of a lane starts from zero, and a return right behind another of
the same lane and slot adds to that return's result.

A return is dropped, and sets an error flag, when:

=========================================== ===================================
Condition                                   Flag
=========================================== ===================================
Its slot is free, its lane is not active    ``unexpected`` (ERROR bit 0)
in the slot, or the lane has already taken
N returns for the slot
Its index is not below its count (index >   ``index`` (ERROR bit 1)
``ret_count``)
=========================================== ===================================

Both flags are set when both conditions hold. A return that arrives right
behind a lane's last one in the same lane sees the lane as done and is flagged.
A duplicate that arrives while its lane is still waiting can't be told from a
good return, since the bank holds only a count and a valid bit. This is a rule
on the texel unit and a known weakness.

Four probes per cycle are kept when each lane's returns come back in the order
that lane sent them, with any latency and any skew between lanes. Results stay
exact under any other order, but the collector may then wait for free bank
read cycles and the throughput can fall.

Result port
-----------

The result port is on the north edge. A result leaves at a rising ``clk``
edge where ``res_valid`` and ``res_ready`` are both 1. Once ``res_valid`` is
1, it and the other outputs hold until that edge.

============== ====== =====================================================
Port           Bits   Description
============== ====== =====================================================
res_valid      1      A result is offered
res_ready      1      Input. The shader core takes it at this edge
res_data       256    FP16 channel c of lane l at bits 64l+16c+15:64l+16c
res_tag        8      The request's tag
res_lane_mask  4      The request's lane mask
============== ====== =====================================================

A lane's channel is its 28-bit sum rounded to FP16 with nearest even
(``sum_to_fp16()`` in the model). The sum's unit in the last place is 2^-24,
the smallest FP16 subnormal, so sums below 2^-14 convert exactly. A zero sum
gives +0. Inactive lanes give 0.

Results may leave in any order, and ``res_tag`` identifies them. While the
result port is stalled, completed quads keep their slots. Once all 128 slots
are taken the splitter stops, the quad queue fills and ``req_ready`` falls. No
result is lost.

L1 pass-through
---------------

============ ====== ======================================
Port         Bits   Description
============ ====== ======================================
l1_in_valid  1      West edge, a load return is present
l1_in_data   256    Load data
l1_in_tag    16     Load tag
l1_out_*     273    East edge, the same fields
============ ====== ======================================

Every cycle's ``l1_in_*`` appears on ``l1_out_*`` exactly two ``clk`` cycles
later. The two register stages have no reset, so a transfer is never lost to a
core reset and the delay holds in every state of the block. After power-up,
``l1_out_valid`` is known once two ``clk`` edges have passed with
``l1_in_valid`` driven, which the minimum core reset length covers.
``l1_out_data`` and ``l1_out_tag`` hold their last values while
``l1_out_valid`` is 0.

Register ring
-------------

A ring packet is 28 bits wide and moves by one node per packet stage.

============== ====== =====================================================
Port           Bits   Description
============== ====== =====================================================
ring_in_valid  1      A packet is present
ring_in_write  1      1 for a write, 0 for a read or a read reply
ring_in_node   6      Hops still to go; 0 addresses this node, 63 is a reply
ring_in_reg    4      Register number
ring_in_data   16     Write data, or read data in a reply
ring_out_*     28     The same fields, to the next node
============== ====== =====================================================

A packet on ``ring_in_*`` leaves on ``ring_out_*`` three ``ring_clk``
cycles later:

- Node 0, write: the register is written and the packet is consumed, so
  ``ring_out_valid`` stays 0.
- Node 0, read: the packet leaves as a reply with node 63, write 0, the same
  register number and the register's value as data.
- Node 63: a reply from an earlier node, passed on unchanged.
- Any other node: passed on with the node decremented by one.

The other ``ring_out_*`` fields are undefined while ``ring_out_valid`` is 0.
The controller can address up to 62 nodes past the first.

Packets that arrive while the ring reset is asserted are discarded. A packet
in the first cycle after ``ring_rst_n`` rises is kept in two input registers
without reset, and is processed when the node leaves reset, so it is never
lost.

=== ========= =========== ===================================== ==========
Reg Name      Bits        Description                           Reset
=== ========= =========== ===================================== ==========
0   CLAMP     3:0         Anisotropy clamp, largest N less one  15
1   LOD_BIAS  11:0        LOD bias, signed 4.8                  0
2   ENABLE    0           Anisotropy enable                     1
              1           LOD bias enable                       1
3   ERROR     0           Unexpected return                     0
              1           Return index not below its count      0
              2           Probe credit beyond the start count   0
4-15          none        Read as 0, writes ignored             0
=== ========= =========== ===================================== ==========

Unused bits read as 0. The ERROR flags are sticky and live in the core. A
read returns their level through a two-stage synchronizer, and writing 1 to a
bit clears it. A flag that is set in the same cycle as its clear stays set.
A flag is set within 4 ``clk`` cycles of the return or credit that breaks the
rule, and a read sampled on ``ring_in_*`` one ``ring_clk`` cycle or more after
that returns it.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring side holds CLAMP, LOD_BIAS, ENABLE and a clear mask stable, and flips
a toggle whenever they change. The core synchronizes the toggle and loads the
held values on each change that it sees. A write to register 0, 1, 2 or 3
flips the toggle. The clear mask is the written data for a write to ERROR and
0 otherwise, so every clear is applied once. The core asks for a reload after
a core reset, and the ring side sends one after a ring reset.

A quad uses the configuration that the core holds when the quad passes the
front end. A configuration write takes effect in the core within 2
``ring_clk`` cycles and 4 ``clk`` cycles of the ``ring_clk`` edge that samples
the write on ``ring_in_*``. Quads accepted in that window may use either the
old or the new values.

After a clear, a read can still return 1 for up to three ``ring_clk`` cycles,
counted from the edge that samples the clear on ``ring_in_*``, while the clear
crosses to the core and the cleared level crosses back. A read
after that returns 0 unless the error has occurred again.

Scan
----

============ ====== ==================================================
Port         Bits   Description
============ ====== ==================================================
scan_en      1      Shift enable, 0 in functional mode
scan_in      17     Chain inputs, west edge
scan_out     17     Chain outputs, east edge
============ ====== ==================================================

Chains 0 to 15 are clocked by ``clk`` and chain 16 by ``ring_clk``.
``scan_en`` also holds every clock gate open. The scan outputs are 0 until the
chains are inserted in the layout.

Where requests meet
-------------------

================================== ==========================================
Case                               Outcome
================================== ==========================================
Return hits the partial sum        The sum is taken from the previous cycle's
updated in the previous cycle      adder output, with no stall
First return of a lane             Starts from zero, whatever the bank holds
Return and collector read on one   The return reads the bank. The collector
bank in one cycle                  waits, so only the result latency grows
Slot reuse                         A slot is free once the collector has read
                                   each active lane's bank and the tag, and
                                   can be given to a new quad in the next
                                   cycle
Completion while the result port   The quad waits in its slot. Order of
is stalled                         results is free
Credit and transfer in one cycle   Both count, the credit count is unchanged
Credit beyond 8                    Ignored, credit flag set
Return outside its slot or lane    Dropped, unexpected flag set
Ring access during ring reset      Discarded
Ring access in the first cycle     Processed when the node leaves reset
after ring reset
Request during core reset          Not accepted, ``req_ready`` is 0
Ring write while a quad is in the  The quad uses the old or the new value
front end
Error set and cleared in one cycle The flag stays set
Ring read right behind a write of  Returns the written value, since packets
register 0, 1 or 2                 are processed in order
================================== ==========================================
