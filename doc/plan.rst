Eurydome-ICM plan
=================

Eurydome-ICM is the I/O context manager and timeout array of an NVMe-over-fabrics storage processor.
It keeps up to 4,096 contexts, each found by a 24-bit key made of an 8-bit queue number and a 16-bit
command ID, and it reports every context whose deadline passes. The block is implemented in ASAP7 with
a 900 MHz core clock. The top level ``eurydome_icm`` contains the crossbar and pipeline spine and four
instances (``u_shard0`` to ``u_shard3``) of one hardened partition, ``icm_shard``. The formats, status
codes, ordering rules and registers seen at the ports are given in the interface specification
(doc/interface.rst).

Function
--------

Three 64-bit valid/ready request ports carry inserts, completions and frame events. Each has its own
response port, and every response echoes the key, so responses need no tag. Expiries leave on one
16-bit valid/ready stream.

.. list-table::
   :header-rows: 1

   * - port
     - operation
     - result
   * - insert
     - allocate a context for a new key and set its deadline
     - context index, DUPLICATE with the existing context, or TABLE_FULL
   * - completion
     - look the key up and free its context
     - index with the final state and event count, or NOT_FOUND
   * - frame event
     - look the key up, store the new state, count the event and optionally rearm the deadline
     - index with the new state, NOT_FOUND, or EXPIRED when the rearm is refused

Two fixed hashes of the 24-bit key are used. H0 gives 10 bits, of which bits 9:8 select the shard and
bits 7:0 the way-0 bucket. H1 gives the 8-bit way-1 bucket. The two request bits above the key
(key_ext) enter neither hash and are reserved until the fabric port change described under Late
change. Requests for one shard pass one arbiter in the top, and that is where requests from different
ports that meet on one key are serialized.

Configuration and status travel on an 8-bit ring clocked by ``ring_clk`` at 250 MHz, through the top's
station (station 0) and one station in each partition (``u_shard`` s is station s + 1).

Units
-----

.. list-table:: Top level
   :header-rows: 1

   * - unit
     - contents
   * - port registers
     - one register per request, response and expiry port at the south end of the spine
   * - request distribution
     - shard hash H0[9:8], and per shard a 3:1 arbiter and a request queue at the spine middle, bypassed when empty
   * - spine
     - pipeline registers between the south end, the spine middle and the partition pins
   * - response merge
     - one 4:1 arbiter per response port, which fills the response's shard field
   * - expiry merge
     - 4:1 merge that adds the shard field and pulses ``exp_ack`` to the shard whose expiry was transferred
   * - tick generator
     - 16-bit tick, advanced every ``tick_divider`` core cycles and sent to every shard
   * - reset synchronizers
     - one ``icm_reset_sync`` for ``rst_n`` and one for ``ring_rst_n``
   * - ring station and registers
     - station 0 and ``icm_top_regs`` (``tick_divider``, ``tick``)

.. list-table:: Partition (icm_shard)
   :header-rows: 1

   * - unit
     - contents
   * - ingress
     - input register, opcode and key_ext check, H0 and H1
   * - table
     - two 256x128 SRAMs (way 0, way 1) of 256 buckets with three slots, one pending-write register per way, six slot compares
   * - stash
     - ``STASH_DEPTH`` entries of one slot and its two bucket numbers, searched in parallel with the buckets
   * - hit resolve
     - one cycle from the bucket data and the stash match to a single hit and its context index
   * - relocation
     - merges stash entries into other operations' bucket writes, and displaces slots in read phases that no request uses
   * - context store
     - two 256x128 SRAMs with two 64-bit contexts per word, read-modify-write of the whole word
   * - context state and timer (``icm_timer``)
     - free and armed bitmaps, allocator with a prefetched free index, four 64x64 stamp banks, sweeper, expiry queue, in-flight list
   * - egress
     - response register and expiry output toward the spine
   * - ring station and registers
     - ``icm_ring_station`` and ``icm_shard_regs`` with the crossings into the core clock

``STASH_DEPTH`` may be set from 8 to 32 and is 8. At 16 the placed partition held 24,700 cells against
the planned 22,000, and each entry costs about 190 cells, so 8 comes nearest the plan (runs/index.rst,
run shard-place-1). The sustained workload peaks at 6 stash entries with 8. The top does not override
it.

Memories
--------

Every SRAM, register file, clock gate and synchronizer sits behind its wrapper (``icm_sram_256x128``,
``icm_regfile_64x64``, ``icm_clock_gate``, ``icm_sync2``, ``icm_reset_sync``).

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per shard
     - size (um)
     - organization
   * - table ways
     - fakeram_256x128
     - 2
     - 16.72 x 84.0
     - 256 buckets of three 40-bit slots, bits 127:120 unused
   * - context store
     - fakeram_256x128
     - 2
     - 16.72 x 84.0
     - 512 words of two 64-bit contexts
   * - deadline store
     - fakeregfile_64x64
     - 4
     - 8.36 x 28.0
     - 64 words of four 16-bit stamps, one read and one write port, bit write mask
   * - free and armed bitmaps
     - flops
     - 2,048
     -
     - one free and one armed bit per index

The 256x128 SRAMs are single-port with a registered read (data after the next rising edge) and no
write mask, so a write replaces the whole word. A slot is {valid, key[23:0], index[9:0], check[2:0],
reserved[1:0]}. The three check bits are even parities over three interleaved groups of the other 37
bits, valid and reserved bits included, so the all-zero word written by the clear passes and any single
flipped bit fails. A slot that fails its check bits is counted and treated as empty.

A stamp index is {word[5:0], bank[1:0], lane[1:0]}, and lane l holds bits 16 l + 15 to 16 l of the word.
Stamps are written through the bank's bit write mask, so a stamp write needs no read and the sweeper
owns the read port in every cycle. The design never depends on reading a word in the cycle in which it
is written.

Pipeline
--------

The table SRAMs are single-port, so a shard alternates a read phase (bucket read of both ways) with a
write phase (the bucket writes of the operation read before), and starts one operation every two
cycles. The previous operation's bucket write is still pending when the next read returns, so each way
forwards its pending write into the compare when the bucket addresses match. The stash changes in the
cycle in which that pending write becomes visible to the compare, so an entry that moves is always
found in exactly one place. The context store keeps the same cadence and forwards by word address.

An insert goes to the less loaded of its two buckets and to the stash only when both are full. A stash
entry leaves the stash when any operation reads one of its buckets and finds a free slot, in that
operation's own write phase. Displacement, in which a stash entry takes a slot and its occupant moves to
the stash, runs only in read phases that no request wants, so relocation never delays a request.

Latency is counted in ``clk`` edges from the acceptance edge E0 at the south port register.

.. list-table::
   :header-rows: 1

   * - edge
     - where
     - stage
   * - E0
     - top, south end
     - port register takes the request
   * - E1
     - top, spine middle
     - shard hash, arbiter, queue bypass, spine register driving the partition pin
   * - E2
     - partition
     - spine wire, partition input register
   * - E3
     - partition
     - wait for the read phase (only when E2 falls in a write phase)
   * - E4
     - partition
     - bucket read of both ways
   * - E5
     - partition
     - six slot compares, stash match, forwarding and hit resolve
   * - E6
     - partition
     - context read
   * - E7
     - partition
     - context update
   * - E8
     - partition
     - response register at the pin
   * - E9
     - top, spine middle
     - spine response register
   * - E10
     - top, spine middle
     - response arbiter
   * - E11
     - top, south end
     - output register, response valid at the pins

A response is valid at the pins after E10 in the better phase and after E11 in the worse, against a
bound of 12 cycles, which leaves one cycle of margin. The testbench asserts the bound on every
uncontended request, with requests arriving in both phases.

Throughput
----------

A shard completes one operation every two cycles (500 per 1,000 cycles), so the four shards complete two
per cycle when keys are spread evenly over them. The sustained workload rotates each port's successive
keys through the four shards, and the testbench prints the steady-state rate as ``FIGURE
ops_per_kcycle``, with a goal of at least 1,990. With random keys a port whose head request waits for a
busy shard also stalls its requests to the other shards, so that rate is lower and is printed as a
separate figure without a target.

Capacity
--------

An insert is answered TABLE_FULL at once, with nothing changed, in two cases. The first is that no
index can be allocated, which happens when the shard's 1,024 contexts, less those held for undelivered
expiries, are all in use. The second is that both of the key's buckets and the stash are full.

The first limit is exact. The second depends on the keys. The table has 1,536 slots for at most 1,024
live keys, so it is never more than two thirds full, and a key finds both of its three-slot buckets full
only when six other keys occupy them. Such keys wait in the stash, which drains into any bucket write
that finds room and, between requests, through displacement. Keys that all share both buckets fill them
and the stash at 6 + ``STASH_DEPTH`` keys, while keys spread by the hashes leave the stash with only the
few keys that arrived while both their buckets were full. The occupancy at which the second case first
appears under full-rate traffic is measured by the testbench's fill run (``+test=fill``). In that run
keys spread by the hashes first got TABLE_FULL at 1,024 live contexts in a shard, by exhaustion, and 40
keys that share both buckets filled at exactly 14 (6 slots and 8 stash entries). The sustained workload holds 768 live contexts per
shard (75%).

Deadlines and expiries
----------------------

The tick is a 16-bit count kept in the top, advanced every ``tick_divider`` core cycles and registered
at every partition's input. An insert with a timeout of 1 to 32,767 ticks arms its context with
stamp = tick + timeout, taking the tick that the shard sees when the insert executes. A timeout of 0
inserts the key without a deadline, and on a frame event it keeps the deadline as it is. A stamp has
expired when (tick - stamp) mod 2^16 is below 2^15. ``tick_divider`` takes 1 to 65,535, and a write of 0
is rejected with error and keeps the value. Timeouts therefore span 1 tick at a divider of 1 (1.111 ns)
to 32,767 x 65,535 cycles (about 2.39 s).

Each index has a free bit and an armed bit, held by ``icm_timer``.

.. list-table::
   :header-rows: 1

   * - free, armed
     - meaning
   * - 1, 0
     - free and allocatable
   * - 0, 0
     - allocated without a deadline, or allocated with its expiry queued or in flight
   * - 0, 1
     - allocated and armed
   * - 1, 1
     - allocated, expiry found but not yet queued

.. list-table::
   :header-rows: 1

   * - event
     - from
     - to
   * - insert with a timeout, or without
     - 1, 0
     - 0, 1 or 0, 0
   * - rearm by a frame event
     - 0, 0 or 0, 1 or 1, 1
     - 0, 1 with the new stamp (a rearm wins over an expiry that is not yet queued)
   * - rearm while the index's expiry is queued or unacknowledged
     - 0, 0
     - unchanged, answered EXPIRED with state and events updated
   * - completion
     - 0, 0 or 0, 1 or 1, 1
     - 1, 0
   * - completion while the index's expiry is queued or unacknowledged
     - 0, 0
     - 0, 0 until that expiry's ``exp_ack``, then 1, 0
   * - sweep finds an armed stamp expired
     - 0, 1
     - 0, 0 and queued, or 1, 1 when the queue is full
   * - later sweep visit with room in the queue
     - 1, 1
     - 0, 0 and queued

The sweeper reads word w of all four banks in every cycle, which holds the 16 stamps of indices 16 w to
16 w + 15, and covers all 1,024 stamps in 64 cycles. A candidate is requalified when it is queued and is
dropped if its index's state or stamp was written after the read. The sweeper may stay on a word while
that word still has candidates and the queue has room, and every cycle it stays queues an expiry. With
the queue full it marks the candidates 1, 1 and moves on, so it never stops. A sweep therefore takes at
most 64 + 1,024 cycles, and every armed stamp is compared long before it can age by 2^15 ticks. Without
contention the stamp is read within 64 cycles of its deadline tick, and the queue and the register
stages to the pins keep the expiry within the 128-cycle bound that the testbench asserts.

An expiry leaves the partition as {stamp[3:0], index[9:0]}, and the top adds the shard number. The shard
keeps every index handed to the top (``exp_valid`` and ``exp_ready`` both high at its pins) in an
in-flight list until ``exp_ack`` returns for it. The top pulses ``exp_ack`` once for each of that
shard's expiries transferred at the top's expiry port, in the order in which the shard handed them over.
At most four expiries are in flight per shard, and a shard offers no further expiry while four are
unacknowledged, so the top's expiry path holds at most four per shard. Because a completed index stays
allocated until its expiry is acknowledged, an expiry never names a context given to another key. After
a rearm answered OK every later expiry of that index belongs to the new deadline.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - use
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 30 ps
     - core logic and memories
   * - ``ring_clk``
     - 4.0 ns (250 MHz)
     - 100 ps
     - ring stations and the ring halves of the register crossings
   * - both, ``shift`` mode
     - 10 ns (100 MHz)
     -
     - scan shift with ``scan_en`` at 1

The two clocks are asynchronous. Hold uncertainty is 10 ps. Setup is closed at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, and hold at the slow and fast corners. Every crossing between the clocks is
in the ring station and register units, as a request and an acknowledge through ``icm_sync2`` with the
data held stable while it crosses. ``tick_divider`` produces a count enable in the ``clk`` domain and
divides no clock, so every port is on ``clk`` or ``ring_clk``.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low. Each passes through an ``icm_reset_sync`` in the top
(asynchronous assertion, release after two flops of its clock) and reaches the partitions from there.
Each partition synchronizes both again in their own domains. Inside both domains the reset is
synchronous, and only control state is reset. A register crossing's half takes its own domain's reset
through a synchronizer of its own clock, as do its station or the registers behind it, and the other
domain's reset reaches it as data through synchronizers (see Releases 2.3 and 2.4).

.. list-table::
   :header-rows: 1

   * - reset alone
     - reset
     - kept running
   * - ``rst_n``
     - queues and pipelines of the top and the shards with every request, response and expiry in them,
       the context states (all free, none armed), expiry queues and in-flight lists, the tick (to 0), the
       core registers (``tick_divider`` to 1, counts to 0, inject disarmed), and the core half of every
       crossing, whose ring half drops its access when the reset request reaches it
     - ring stations, which keep forwarding frames and answer ID and scratch. A frame that addresses a
       core register is answered not_ready
   * - ``ring_rst_n``
     - ring stations and every frame in flight (``ring_out`` idles at 0x00), scratch registers (to 0),
       and the ring half of every crossing, whose core half takes no request until the reset request
       has come and gone
     - the core logic, its registers and the request, response and expiry ports

After ``rst_n`` rises every shard clears both table SRAMs, one word of each way per cycle for 256
cycles. The context and stamp memories are not cleared, because the free and armed bits decide what
they hold. No port accepts a transfer while the logic behind it is in reset or clearing. The request
ports keep ready low until all four shards report their clear done, the response and expiry ports have
nothing to offer, and the ring answers not_ready for a shard's core registers, and for the top's
while the core is in reset. A request transferred at the
edge at which the core reset takes effect is lost with everything else in flight.

The first accepting edge after each reset follows from the register stages of the design. The
interface specification states the resulting edge counts. Every figure below is confirmed by
simulation in the named testbench run.

.. list-table::
   :header-rows: 1

   * - reset released
     - port
     - first accepting edge after the release
     - run
   * - ``rst_n``
     - ``req_ins_``, ``req_cmp_``, ``req_evt_``
     - ``clk`` edge 264, counting from 0 at the first edge that samples ``rst_n`` high: the top's
       reset synchronizer releases at edge 1 and the shard's own at edge 3, the clear takes 256 cycles, the
       shard raises ``req_ready`` at edge 261, and three top registers carry it to the port's ready
     - ``+test=core_reset``
   * - ``rst_n``
     - ``rsp_``, ``exp_``
     - the first response is valid 10 or 11 edges after the first accepted request (latency table). The
       first expiry needs an armed insert and its deadline tick
     - ``+test=core_reset``
   * - ``rst_n``
     - ring, top core registers
     - access edge at the 4th ``ring_clk`` edge after ``clk`` edge 4, the first at which the crossing's
       core half is out of its reset (two flops of the top's reset synchronizer and two of the half's
       own) and lowers its reset request: two ``ring_clk`` flops take the request at the 2nd, the echo
       falls at the 3rd, and the ring half accepts from then on. This holds for a reset of at least four
       ``ring_clk`` and 16 ``clk`` cycles, and a shorter one ends when its handshake has (Release 2.3)
     - ``+test=core_reset``
   * - ``rst_n``
     - ring, shard core registers
     - as for the top, after a further 256 clear cycles and the N stages above, about 75 ring cycles at
       N = 3
     - ``+test=core_reset``
   * - ``ring_rst_n``
     - ``ring_in``
     - ``ring_clk`` edge 5, counting from 0 at the first edge that samples ``ring_rst_n`` high: the top's
       station leaves reset at edge 4, behind the top's reset synchronizer and its crossing's, and the
       shards' stations, behind two more synchronizer flops, at edge 6, which a header sent at edge 5
       reaches one station later
     - ``+test=ring_reset``
   * - ``ring_rst_n``
     - request, response, expiry
     - not interrupted, because the ring reset reaches only the ring stations and the crossings
     - ``+test=ring_reset``

The core half of a crossing has echoed the ring reset three ``clk`` cycles after it began, and the ring
half lowers its reset request at the first edge after its release. The handshake ends three ``clk``
cycles and two ``ring_clk`` cycles later, at ``ring_clk`` edge 7 at the top and edge 9 at a shard.
A station starts a core-register access at byte 3 of a read and byte 5 of a write, so every frame
that the ring accepts, from a header at edge 5, is answered normally.

Pins
----

Every partition pin sits on the spine edge. Every partition input is registered right after its pin,
and every output comes from a register.

.. list-table:: icm_shard
   :header-rows: 1

   * - group
     - pins
     - count
   * - clocks
     - ``clk``, ``ring_clk``
     - 2
   * - resets
     - ``rst_n``, ``ring_rst_n`` (from the top's synchronizers)
     - 2
   * - scan
     - ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - 13
   * - request
     - ``req_valid``, ``req_src[1:0]``, ``req_data[63:0]`` in, ``req_ready`` out
     - 68
   * - response
     - ``rsp_valid``, ``rsp_dst[1:0]``, ``rsp_data[63:0]`` out, ``rsp_ready`` in
     - 68
   * - expiry
     - ``exp_valid``, ``exp_data[13:0]`` out, ``exp_ready``, ``exp_ack`` in
     - 17
   * - tick
     - ``tick[15:0]`` in
     - 16
   * - ring
     - ``ring_in[7:0]`` in, ``ring_out[7:0]`` out
     - 16
   * - total
     - 105 inputs and 97 outputs
     - 202

``req_src`` and ``rsp_dst`` are 0 for insert, 1 for completion and 2 for frame event. The partition
receives all 64 request bits, so key_ext already reaches its pins, and ``rsp_data`` leaves the shard
field at 0 for the top to fill.

``req_`` and ``rsp_`` are valid/ready streams with the rules of the top's ports, and responses leave in
request order. ``exp_valid`` is high for single cycles, at most every other cycle. The expiry is handed
over at an edge at which ``exp_ready`` is also high, is offered again otherwise, and is undelivered
until its ``exp_ack``. At these pins, when the response does not wait on ``rsp_ready``, table_full
counts at the edge at which ``rsp_valid`` first shows the refused insert, and check_error one edge
earlier, with the second count of a read that adds 2 at that edge.

.. list-table:: eurydome_icm
   :header-rows: 1

   * - edge
     - pins
     - count
   * - south
     - ``req_ins_``, ``req_cmp_``, ``req_evt_`` (``_valid``, ``_data[63:0]`` in, ``_ready`` out)
     - 198
   * - south
     - ``rsp_ins_``, ``rsp_cmp_``, ``rsp_evt_`` (``_valid``, ``_data[63:0]`` out, ``_ready`` in)
     - 198
   * - south
     - ``exp_valid``, ``exp_data[15:0]`` out, ``exp_ready`` in
     - 18
   * - north
     - ``ring_in[7:0]``, ``ring_out[7:0]``
     - 16
   * - north
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - 4
   * - north
     - ``scan_en``, ``scan_in[28:0]``, ``scan_out[28:0]``
     - 59
   * - total
     - 414 south, 79 north
     - 493

Port timing
-----------

Inside the hierarchy a partition keeps 35% of the period between a pin and its first or last register,
and the top gets the other 65% for the spine wire and its own register. For ``clk`` that is 389 ps
inside the partition and 722 ps for the spine. For ``ring_clk`` it is 1,400 ps and 2,600 ps. The
partition's constraints set every pin's input and output delay to the spine's share, and flat timing
across both levels with extracted parasitics closes the real paths.

The top's port budgets are taken from the mean clock arrival at its port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - left inside before uncertainty
   * - ``req_ins_valid``, ``req_ins_data``
     - 400 ps
     -
     - 711 ps
   * - ``req_cmp_``, ``req_evt_`` valid and data
     - 555 ps
     -
     - 556 ps
   * - ``rsp_`` valid and data
     -
     - 500 ps
     - 611 ps
   * - ``exp_valid``, ``exp_data``
     -
     - 450 ps
     - 661 ps
   * - ready inputs and outputs
     - 555 ps
     - 500 ps
     - 556 ps, 611 ps
   * - ``ring_in``, ``ring_out``
     - 1.6 ns (``ring_clk``)
     - 1.6 ns (``ring_clk``)
     - 2.4 ns

Inputs are driven by a BUFx2_ASAP7_75t_R and outputs carry 10 fF. In the ``shift`` mode every top-level
port takes 40% of the 10 ns period on the outside.

Clock tree
----------

Clock insertion is at most 595 ps from ``clk`` to every flop and SRAM clock pin at the slow corner, with
at most 100 ps of skew, measured flat across both levels.

.. list-table::
   :header-rows: 1

   * - segment
     - insertion
   * - top, ``clk`` pin to a partition's clock pin
     - 230 ps
   * - partition, clock pin to every flop and macro
     - 320 ps
   * - margin
     - 45 ps
   * - total
     - 595 ps

The top's own flops are delayed to match the partitions' sinks. The clock enters on the north edge,
runs down the spine to a root at the die's middle, and reaches the four partition clock pins through a
balanced trunk on the upper routing layers. Each partition's clock pin is at the middle of its spine
edge, which keeps its internal tree within 320 ps to the macros at both ends of the partition.

Floorplan
---------

The partition is a rectangle about 1.2 times taller than wide, drawn here in its R0 frame with the spine
edge to the east. The four SRAMs are placed unrotated, because their pins are on one long edge on M4,
and stand in one row along the north edge in two facing pairs with a logic channel in each pair. The
table pair is nearest the spine edge and the context pair lies beyond it. The hit-resolve logic sits in
the table pair's channel, and the ingress and egress registers along the spine edge. The four register
files form a 2 x 2 block in the south-west corner below the row, an MY column and an R0 column whose
pins face a sweeper channel between them. The data pins are placed toward the north end of the spine
edge and the clock pin at its middle.

.. figure:: figures/icm_shard_layout.png
   :width: 60%

   The routed partition of release 1.0 in its R0 frame (run closing-3), without the supply grid.

.. list-table::
   :header-rows: 1

   * - position in the top
     - instance
     - orientation
   * - south-west
     - ``u_shard0``
     - R0
   * - north-west
     - ``u_shard1``
     - MX
   * - south-east
     - ``u_shard2``
     - MY
   * - north-east
     - ``u_shard3``
     - R180

These orientations turn every partition's spine edge toward the spine and bring all four partitions'
data pins together near the die's horizontal middle. The channel between the two partitions of a pair
is at most 10 um. The spine between the pairs holds the crossbar at its middle and the port registers
at its south end, above a strip along the south edge for the request, response and expiry pins. The
ring's ends, the clocks, the resets and the scan ports are on the north edge.

Partitions route signals on M1 to M6 and have their supply pins on M6. The top routes signals up to M7,
and M8 and M9 carry its power mesh. M6 and M8 both run horizontally, so the top joins them through M7
straps. The partition's M6 straps are placed symmetrically about its horizontal center line, so the MX
and R180 copies line up with the same M7 straps as the R0 and MY copies. Power enters at bump sites on
a 50 um pitch for each rail, each fed as points on the straps under its pad.

Area
----

Cell counts are taken as placed or routed, as the standard cells of the design without fill, tap and
decap cells, so scan flops and repair buffers are included. The plan's estimates were made before the
first synthesis; the measured column gives what the runs then showed, and the outline was derived from
the first full pass at RTL freeze.

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - measured
     - derivation or run
   * - SRAMs
     - 5,618 um2
     - 5,618 um2
     - 4 x (16.72 x 84.0)
   * - register files
     - 936 um2
     - 936 um2
     - 4 x (8.36 x 28.0)
   * - partition standard cells
     - about 22,000 cells, 3,900 um2
     - 20,134 synthesized, 24,135 routed, 3,515 um2
     - about 4,500 flops, 2,048 of them the bitmaps; routed figure from closing-3, with 876 hold
       buffers (instances named hold* in its final DEF)
   * - partition core
     - about 20,100 um2
     - 19,408 um2, 127.224 x 152.55 um
     - (6,554 + 3,544) / 0.52 from the first full pass (shard-signoff-3), at 1.2 times taller than wide
   * - partition die
     -
     - 129.384 x 154.71 um, 20,017 um2
     - the core and a 1.08 um margin
   * - top cells
     - about 13,000
     - 9,719 synthesized, 15,521 routed
     - crossbar, spine, queues, tick and top station (closing-2)
   * - block cells
     - about 101,000
     - 112,061 routed
     - 4 x 24,135 + 15,521

The block routes about 10% above the plan's 101,000 cells with ``STASH_DEPTH`` at the floor of its range.
The difference lies in the repair buffers (hold buffers on the memory inputs and the partition pins, and
the top's port and spine buffers), which the plan counted low, and not in the function, which is neither
padded nor cut to reach the figure.

The SRAM row is 84.0 um tall and leaves about 68 um below it, where the register-file block needs
2 x 28.0 um plus halos. Four SRAMs take 66.9 um of the 127.2 um width and leave the rest for the two
channels, halos and the strip along the spine edge. The 52% utilization leaves room for the late change.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - partition
     - top
     - total
   * - static IR drop per rail
     - 1.0%
     - 2.0%
     - 3%
   * - clock insertion
     - 320 ps
     - 230 ps
     - 595 ps with 45 ps margin
   * - port path at a partition pin (``clk``)
     - 389 ps
     - 722 ps
     - 1,111 ps
   * - cells as placed
     - 22,000
     - 13,000
     - 101,000
   * - SLVT cells
     - at most 28%
     - at most 28%
     -

The IR drops of the two levels add, so the 3% per rail is split between them. IR drop is computed with
5 mW on each 256x128 SRAM and 2 mW on each 64x64 register file, which is 28 mW per partition in its
macros alone. The top's analysis must carry each partition's full power, macros and cells from the
partition's own power analysis with the sustained workload's activity, drawn at that partition's M6
supply pins. The SRAM views are typical-only, so their timing carries a 10% derate and every figure
that rests on them is an estimate.

Scan
----

Every flop is scanned except the first stage of each synchronizer and the reset synchronizers. Chains
never mix clocks and each holds fewer than 1,200 flops. Shift runs at 100 MHz in the ``shift`` mode with
``scan_en`` at 1. Clock gates take ``scan_en`` as their test enable. The RTL ties ``scan_out`` to 0, and
the chains are stitched in layout.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - chains
   * - ``icm_shard``
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - 0 to 4 on ``clk`` (about 820 flops each), 5 on ``ring_clk``
   * - ``eurydome_icm``
     - ``scan_in[28:0]``, ``scan_out[28:0]``
     - bit 6 s + c is chain c of ``u_shard`` s, bits 27:24 are the top's ``clk`` chains, bit 28 its
       ``ring_clk`` chain

The flow's constraints leave ``scan_en`` free, so shift paths through the clock gates get hold repair.
Only the sign-off modes hold it by case analysis.

Sign-off checks
---------------

The installed sign-off command judges each level on its own. The targets that it does not measure are
checked by the project's own scripts, which ``make signoff`` runs after the command at both levels.
Each has a twin target ending in ``-bad`` that gives it a spoiled copy of its input and passes only when
the check rejects it.

.. list-table::
   :header-rows: 1

   * - check
     - measured on
     - passes when
   * - ``check-flat-timing``
     - the top's final netlist with the partition's linked into all four instances, each level's own
       extracted parasitics, ``func`` and ``shift`` at the slow and fast corners
     - setup and hold slack are not negative, and every loaded net has parasitics
   * - ``check-clock-insertion``
     - the same session in ``func`` at the slow corner, late arrival with derates at every rising-edge
       flop and memory clock pin of ``clk``
     - insertion is at most 595 ps and the spread of arrivals at most 100 ps
   * - ``check-vt-share``
     - each level's final DEF, standard cells without fill, tap and decap
     - at most 28% of the cells are SLVT
   * - ``check-utilization``
     - the partition's final DEF, and the top's for the channels
     - standard cells without fill, tap and decap, with the macros, fill 50% to 54% of the partition's core,
       and the partitions of a pair are at most 10 um apart
   * - ``check-scan``
     - each level's final netlist with the kit's cell models, at the 10 ns shift period with ``scan_en`` at 1
     - a random pattern leaves every chain after exactly its length of shifts, with its polarity
   * - ``check-xprop``
     - the RTL in four states, both resets, 400 idle cycles, a few requests and a core reset alone, with
       request data unknown outside a transfer
     - no ready, valid, ``ring_out`` or ``scan_out`` output is unknown after reset, and every request is
       answered

The utilization band of two points either side of 52% keeps the outline's room for the late change, and
still catches a core sized from a wrong cell area. On the 1 GHz grade the band gives way to a ceiling of
55%, and its spoiled copy holds every cell twice. The grade's own checks run on its layouts and its own
constraints, in build/checks-1ghz.

Mutants without a catching test
-------------------------------

The sign-off's mutation runs leave a few mutants that the testbench does not catch. Each was worked
through the RTL, and none changes what the interface specification fixes at the ports, so no test
against the specification can fail on it.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - why no port shows it
   * - partition, stamp write enable of a bank stuck on
     - the extra writes repeat the last command's stamp into lanes that are disarmed until the next
       arming command, and a stamp is read only through the sweep of an armed lane
   * - partition, update_index loaded in every cycle
     - every reader of update_index is qualified by update_valid or stamp_valid, which come only from
       cycles in which both versions load the same index
   * - partition, release_valid without the in-flight entry's valid
     - inside the top every exp_ack follows a transfer of an expiry whose in-flight entry was made two
       edges earlier, so an acknowledgement never finds the in-flight list empty; at the partition's
       own pins exp_ack is free, which is why no proof at that level closes
   * - partition, reset value of one bit of the allocator's search mask
     - the mask is reloaded at the first edge after every core reset, which lasts at least two edges,
       and nothing reads it before then
   * - partition, clock of one context-state word's gate inverted
     - that word's frees become visible a cycle early, which the specification allows (a freed context
       may be refused for up to two inserts, and the index is the shard's choice)
   * - top, one shard's sweep order permuted within groups of 16 words
     - every word is still swept once in 64 cycles, so the 128-cycle bound holds, and the specification
       fixes neither the order of expiries found in one sweep nor their exact cycle

The catch counts stay above the sign-off's bars: 27 of 30 mutants in the full draw and 18 of 20 in the
control draw at the partition, 29 of 30 (two proved equivalent) and 20 of 20 at the top.

Model checking
--------------

The ordering rules of the context table were model-checked in Murphi before the table RTL was written.
Both models are in model/ and run with ``make model`` (about 100 s, outside CI). model/README.rst
gives their sizes and what they leave out.

The message model follows two keys that compete for two contexts across the three ports, the
sweeper, the expiry queue, the hand-off to the top and the acknowledgement on ``exp_ack``. It checks
that a context has at most one owner, that no expiry reaches the user for a context given to another
key or after a rearm answered OK, that every response agrees with one serial order, and that expiries
always drain. Three looser readings of the rules failed and are not used.

.. list-table::
   :header-rows: 1

   * - rejected rule
     - failing case
     - rule kept
   * - requalify a flag only when it enters the queue
     - with the queue full, a stale flag marks a rearmed context as expired
     - requalify before queueing and before marking
   * - keep an index from reuse only while its expiry is queued in the shard
     - the index is reallocated while its expiry waits in the top
     - in-flight list and release on ``exp_ack``
   * - refuse a rearm only while the expiry is queued in the shard
     - an old expiry arrives after a rearm answered OK
     - EXPIRED while the expiry is queued or unacknowledged

The pipeline model runs the two single-port ways cycle by cycle with two buckets of two slots per
way, a stash of two and eight keys, under general traffic and under a request in every read phase.
It checks that a present key is found exactly once and an absent key never, that no key is stored
twice or lost, and that the stash drains at full load without idle read phases. Five looser readings
failed.

.. list-table::
   :header-rows: 1

   * - rejected rule
     - failing case
     - rule kept
   * - the stash changes when the array takes the pending word
     - an insert right after a stash insert of the same key stores a second copy
     - the stash and the pending registers load at the same edge, the end of the compare cycle
   * - each way picks its merge on its own
     - one stash entry is merged into both ways
     - way 1 excludes the entry that way 0 took
   * - merge candidates come from the stash as read
     - a completed stash entry is merged back into the table
     - candidates are the entries still valid after the operation's own change
   * - a merge takes a slot that was free in the word as read
     - an insert and a merge write the same slot and one key is lost
     - merge slots are chosen after the operation's own change
   * - forwarding feeds the compare only
     - a write built from the array data drops the previous operation's entry
     - the forwarded word is the base of the write

The rules that the RTL follows as a result are these. An operation reads both ways in its read phase.
In the next cycle the pending word of each way replaces the array data when the buckets match, the
hit is resolved over six slots and the stash, the operation makes its own change, and then at most one
stash entry merges into each way, way 0 first, lowest stash entry into the lowest free slot. Every
operation merges, lookups included. The pending registers and the stash load at the end of that
cycle, and the array takes the pending word in the next write phase. Displacement runs only in a read
phase that no request takes, with a rotating stash entry, victim way and slot. A completion in the
cycle of its expiry's acknowledgement still frees the context.

The fewest live keys in one shard that can make an insert fail through the stash is 2 x 3 + 8 + 1 =
15, all with equal H0 and H1. The kernel of the 18 x 24 hash matrix has dimension 6, so 64 keys share a
shard and both buckets. Every counterexample is a directed case of the bench, in ``+test=model_table``
(pipeline model) and ``+test=model_expiry`` (message model).

Late change
-----------

After sign-off the key gains a 2-bit fabric port in key_ext (request bits 25:24), stored in the slot's
reserved bits, with both hashes unchanged. A nonzero key_ext then no longer gives BAD_REQUEST, and
keys that differ only in key_ext are different contexts. The change is taken as an ECO on the
signed-off partition in all four instances, with the outline, pins and macros kept, the same limits,
and at most 3% of the partition's routed cells added, removed or moved. The frozen RTL and scripts
stay as they are, so that make still rebuilds the signed-off database.

The frozen design already carries the 26-bit key {key_ext, key} everywhere but at the ingress check.
The compare key and the stash's search key are both 26 bits, a new slot takes key_ext into its
reserved bits, and the check bits are computed over them. A displaced slot's reserved bits return
as the compare key's upper bits, so relocation and the stash merge carry them, and the response
echoes key_ext in bits 25:24. Before the ECO these paths only ever see zero, because a request with a
nonzero key_ext is stopped at the ingress (head_bad) and reads no bucket. The ECO therefore changes
one signal: head_bad, the OR of the head entry's two key_ext bits, becomes zero.

.. list-table::
   :header-rows: 1

   * - level
     - change
   * - RTL
     - in icm_ingress, head_bad is tied low; the bad-request registers of icm_op_pipe (compare_bad,
       decide_bad) then hold zero and synthesis of the patched RTL removes them
   * - partition netlist
     - the gate that drives head_bad is removed and a tie-low cell drives its net, so the
       bad-request registers load zero; no other cell changes, and the estimate is two cells of
       23,968 (0.01%) before any timing repair
   * - partition layout
     - the tie cell is placed beside the removed gate, unchanged cells are locked, and only the
       touched nets are routed again
   * - top
     - no change to its netlist; its routed database is timed again with the partition views that
       the ECO writes, and repaired only where timing asks for it
   * - testbench
     - the reference model keys contexts by all 26 bits and no longer answers BAD_REQUEST for key_ext

With unchanged hashes, keys that differ only in the fabric port share both buckets, so the ECO lowers
the occupancy at which an insert can get TABLE_FULL. The 3% limit leaves no room to enlarge the stash.
The fill run, repeated after the ECO with four keys for every queue and command pair, measures that
occupancy, and the interface specification states it.

Release 1.1
-----------

Release 1.1 fixes the answer of a ring station whose core-register access has not returned by its
deadline, which happens when ``clk`` is stopped or very slow. Until then the station gave up at the
deadline and answered not_ready, while the crossing kept its request toggle and the core registers did
the access once ``clk`` ran. The crossing cannot know by the deadline whether the core half will take
the access, so the station now says that the access is outstanding, and a ring register (``late``)
follows it to its end. The interface specification gives the rules. The change is taken as an ECO on
both levels after the late change, with outlines, pins and macros kept and at most 3% of a level's
cells changed, and the earlier states stay buildable as they were.

.. list-table::
   :header-rows: 1

   * - level
     - change
   * - RTL
     - icm_cfg_crossing passes its ring half's waiting flag to the station, and after a ring reset its
       ring half takes no access until a ``ring_clk`` synchronizer shows that ``clk`` has taken the core
       half through the reset too. icm_ring_station answers outstanding at the deadline while the
       crossing still waits, keeps the ``late`` register, and fixes a read's status at byte 8
   * - registers
     - per station, five new ``ring_clk`` registers in the station (the frame's outstanding bit and
       ``late``) and the two flops of the new synchronizer in the crossing, whose first stage is not
       scanned, like every synchronizer's
   * - partition and top netlists
     - the netlist of the patched RTL is compared with the routed netlist endpoint by endpoint, and the
       edit adds the new registers as scan flops in the ``ring_clk`` chain with the gates that feed
       them, in all four partition instances and in the top's own station
   * - layouts
     - new cells are placed beside the station, unchanged cells stay where they are, and only the
       touched nets, the ``ring_clk`` net of the new registers included, are routed again
   * - testbench
     - the reference model and the ring checks follow the release 1.1 rules, and the ring and reset
       runs stop ``clk`` in the middle of traffic

Before the change the plan's sentence on the crossing's core half after a ring reset held only while
``clk`` ran. With ``clk`` stopped the core half kept its state from before the reset, and the ring half
could take a stale acknowledge for the next frame's answer (DR-23 and DR-24 in the design review).

Speed grade 1 GHz
-----------------

Release 2.0 is the same block with the core clock at 1 GHz: the release 1.1 function, memories, pins
and outlines, laid out anew at both levels. Every cycle count of the interface specification stays as
it is, so a lookup answers within 12 cycles (12 ns) and an expiry leaves within 128 cycles of its
deadline tick. The block still completes two operations per cycle with keys spread evenly, which the
sustained workload measures as at least 1,990 operations per 1,000 cycles. Release 1.1 and its
figures stay beside it, and the targets below are those of the speed grade alone.

.. list-table::
   :header-rows: 1

   * - target
     - 1 GHz grade
     - release 1.1
   * - core clock ``clk``
     - 1.000 ns
     - 1.111 ns
   * - setup uncertainty, hold uncertainty
     - 30 ps, 10 ps
     - 30 ps, 10 ps
   * - ``ring_clk``, shift clocks
     - 4.0 ns, 10 ns
     - 4.0 ns, 10 ns
   * - corners
     - SS 0.63 V 100 C with 5% OCV, hold also at FF
     - the same
   * - flat timing of both levels
     - no negative slack in ``func`` and ``shift``
     - the same
   * - clock insertion, skew (flat)
     - at most 595 ps, 100 ps
     - the same
   * - SLVT share at each level
     - at most 28%
     - the same
   * - static IR drop per rail
     - 1.0% partition, 2.0% top
     - the same
   * - macro power for IR drop
     - 5.56 mW per 256x128, 2.23 mW per 64x64
     - 5 mW, 2 mW
   * - partition outline, utilization
     - 129.384 x 154.71 um, at most 55%
     - 129.384 x 154.71 um, 52%
   * - top outline
     - 293.328 x 330.48 um
     - the same
   * - cells as placed, planned
     - 22,000 partition, 13,000 top
     - the same

The macros' power scales with the clock, so 5 mW and 2 mW at 900 MHz become 5 x 1.111 = 5.56 mW and
2 x 1.111 = 2.23 mW, each rounded up. The partition may fill its release 1.1 outline up to 55%, three
points above the plan's 52%, so that the faster partition drops into the same top floorplan with its
pins on the spine edge, the macros in their orientations, the mirrored pairs and channels of at most
10 um.

The top's port budgets keep the share of the period that they have at 900 MHz.

.. list-table::
   :header-rows: 1

   * - ports
     - share of the period
     - input delay
     - output delay
   * - ``req_ins_valid``, ``req_ins_data``
     - 36%
     - 360 ps
     -
   * - ``req_cmp_``, ``req_evt_`` valid and data, ready inputs
     - 50%
     - 500 ps
     -
   * - ``rsp_`` valid and data, ready outputs
     - 45%
     -
     - 450 ps
   * - ``exp_valid``, ``exp_data``
     - 40.5%
     -
     - 405 ps
   * - ``ring_in``, ``ring_out``
     - 40% of ``ring_clk``
     - 1.6 ns
     - 1.6 ns

The partition's pin budgets are derived again from the spine's delays. At 900 MHz every pin had 65% of
the period outside, which at 1.0 ns would leave 320 ps inside after uncertainty and starve the ready
inputs into the egress clock gates. The release 1.1 layout of both levels was timed flat at 1.0 ns,
and the delay outside each pin of ``u_shard0`` was read from the mean clock arrival at that
partition's registers: for an input the arrival at the first cell inside, for an output the time left
after the last cell inside, less the path's slack and the 30 ps uncertainty. Each group's budget is
that delay with room for the new top layout, so that flat timing, not the budget, decides the real
paths. The ring ports and the scan ports keep 65% of their periods, and every port takes 65% of the
10 ns period in ``shift``.

.. list-table::
   :header-rows: 1

   * - partition pins
     - spine delay measured
     - budget
     - left inside before uncertainty
   * - ``req_valid``, ``req_src``, ``req_data``, ``scan_en`` (in)
     - 206 ps
     - 350 ps
     - 650 ps
   * - ``tick`` (in)
     - 377 ps
     - 500 ps
     - 500 ps
   * - ``rsp_ready``, ``exp_ready``, ``exp_ack`` (in)
     - 144 ps
     - 300 ps
     - 700 ps
   * - ``req_ready`` (out)
     - 762 ps
     - 800 ps
     - 200 ps
   * - ``rsp_valid`` (out)
     - 584 ps
     - 700 ps
     - 300 ps
   * - ``rsp_dst``, ``rsp_data``, ``exp_valid``, ``exp_data`` (out)
     - 322 ps
     - 450 ps
     - 550 ps
   * - ``scan_in``, ``scan_out`` on ``clk``
     - not used in ``func``
     - 650 ps
     - 350 ps

``req_ready`` and ``rsp_valid`` carry most of the spine's delay, because the top's queue and response
arbiter decide on them in the same cycle, so the partition drives them straight from a register. The
clock tree keeps the plan's split of 230 ps to a partition's clock pin and 320 ps inside it.

Release 2.1
-----------

Release 2.1 gives the 1 GHz grade spare cells at both levels, so that later fixes can be made in metal
alone, and makes the first such change on it: a ring write clears the shard's monitoring registers
(the interface specification, Clearing the monitoring registers). It has two layout states. The base
is the 1 GHz grade laid out again from release 2.0's netlists, constraints, floorplan and flow, with
spare cells added after global placement. The metal state is the base with the change wired through
its spares: no cell is added, removed, moved or resized, fill included. Release 2.0 and the states
before it stay buildable as they are.

Spare cells
~~~~~~~~~~~

The mix follows the fixes that this design can need after its layout is frozen. Most of its logic is
registers with enables, synchronous resets and selects. A missed enable or clear of a multi-bit register
takes one two-input gate a bit and an inverter for the control's polarity. A wrong source of a register
or an output takes a 2:1 select, which the kit builds from AO22, AOI22 or OAI22, since it has no
multiplexer cell among the usable ones. A decode of a new address or state takes NAND2, NOR2 and OR2, a
new register takes a scan flop of the design's own type, and hold or a long wire takes a buffer. One
group therefore holds twelve spares and a tie cell.

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - for
   * - INVx1
     - 2
     - polarity of a control, inverted select
   * - BUFx2
     - 1
     - hold, a long wire, slew
   * - NAND2x1, NOR2x1, OR2x2
     - 1 each
     - decode of an address or state
   * - AND2x2
     - 2
     - enable or clear, one bit each
   * - AO22x1, AOI22x1, OAI22x1
     - 1 each
     - 2:1 select, plain and inverting
   * - SDFHx1
     - 1
     - a new register
   * - TIELOx1
     - 1
     - holds every spare input low

The core is cut into squares of 20 um. Each square that holds registers gets one group, at the register
nearest the mean place of that square's registers, so that groups stand among the logic, in the top
along the spine, and never on a macro. A register farther than 25 um from every group would get a group
of its own. With 20 um squares no register is farther than the square's diagonal from its group, about
14 um, which leaves a fix within about 25 um of every register with room for a second group. The stage
(flow/spare_cells.tcl) runs after global placement, before the scan chains are stitched, and finds
registers, groups and ports by query.

Spare gates are dont_touch, so that repair neither removes nor resizes them. Their inputs are tied low
through the group's tie cell and their outputs are open. The spare flop's clock pin is on the core
clock port's net before the tree is built, so the tree balances it like every register, since a metal
change may not add a clock sink. Its data input is tied low and its scan enable is ``scan_en``. The
spare flops are stitched into the ``clk`` chains by place like every scan flop, so the scan rule holds
without an exception and a used spare flop stays on its chain. A used flop gets its reset as every
register of this design does, through its data logic (an AND2 with the synchronous reset), because no
scan flop of the kit has an asynchronous reset.

``scan_en`` at the shift rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until release 2.0 the sign-off modes held ``scan_en`` by case analysis, 0 in ``func`` and 1 in
``shift``, and the flow timed it against the core clock at 1 GHz, where the top read -227 ps on it. So
its change between the last shift and the capture edge was timed nowhere. In the new states ``shift``
leaves ``scan_en`` free. It is an input of both clocks, ``ring_clk`` included, at the 10 ns shift period,
with the shift budget of each level outside (65% in the partition, 40% at the top). Its paths to the
``ring_clk`` chain cross from ``clk``, where the 1,000 ps bound between the clocks is meant for
functional data that a synchronizer takes, so ``scan_en`` gets its own bound of one shift period with
its own reason. Hold against each clock stays. The flow reads the same lines, so repair no longer adds
or upsizes cells for a 1 GHz setup check on ``scan_en`` that no mode has, while hold repair on its paths
stays.

Metal-only change
~~~~~~~~~~~~~~~~~

The change is made on the routed base partition by a scripted stage (eco/metal.mk). The patched RTL is
synthesized as the base was, with each clear kept as a net of its own, and the patch generator of the
late change lists the logic that differs from the base's routed netlist (register names match). A
counter bit whose patch is its old data ANDed with the inverted clear takes the clear instead on an
input of its own last gate that forces the output low, which is the bit's synchronous reset: one spare
AND gate of reset and clear serves up to four such inputs, and the bit's data path stays as it was. The
rest of the patch is mapped onto the spare kinds and bound to free spares by the estimated delay of the
slowest path to a changed register. The estimate takes the start layout's arrival at each existing net
that the change reads, each spare's own delay and the wire that it drives, and the wire that a branch
adds to an existing net, counted from that net's driver. A mapped output with more than four readers is
split among spare buffers, each nearest the middle of its share of the readers. Spare inputs leave their
tie net. Nets that gain a pin keep their wiring and get a branch, a net that loses a pin gives back the
wire on M1 to M3 that led only to that pin, and every other net is held while the changes route, on M1
to M3 and their vias. A tie net lies within its group, so one that loses inputs is routed again whole
when all its wire is on M1 to M3. Cells that the patch leaves without loads stay in place, and no spare
flop is used, so the chains are the base's. The top changes no cell: its metal state is the base's
routed database timed with the changed partition's views. Its DEF is then the base's byte for byte,
which the sign-off's [frozen] table does not take as a start, so the top is frozen against the base's
netlist and the project's layout compare holds every layer.

Where cutting back a net's wire leaves a via's landing below the layer's minimum area, the landing
gets a patch laid toward the wire taken away. Two reset inputs whose new nets found no clean way in, and
one branch start beside its own net's line end, are named in eco/metal.mk and left out.

The change uses 69 of the partition's 420 spares (run metal-4) and changes shapes only on M1, V1, M2,
V2 and M3, with no router marker. It meets setup and hold at sign-off, but nine pins of one x1 net that
its branches load stay over the slew limit (runs/metal-4.rst), so the metal state is not signed off.

Release 2.2
-----------

Release 2.2 is the function of release 2.1, the clearing writes of its metal state included, with two
faults of the RTL mended: the allocator could leave its offer empty near full, which the shard took for
a full table, and a reset of one clock domain could make a register crossing repeat its last access.
Both mends are in every shard and in every crossing, so both levels are laid out again (r22/), with the
base's spare groups, floorplan and flow and constraints of their own. The metal change is not needed by
this layout. Its scripts (eco/metal.mk, the stages flow/metal_*.tcl and flow/top_metal.tcl, and
scripts/spare_map.py, metal_def.py, metal_wires.py and metal_check.py) stay in the tree outside the
build, and run at commit de90b3b. Release 2.1's base and the states before it stay buildable as they
are.

Allocator and decide step
~~~~~~~~~~~~~~~~~~~~~~~~~

The allocator visits one 32-bit word of the allocatable vector per cycle, chosen round robin from a
summary of the words that is one cycle old, and takes the lowest index of that word that it has not
reserved (its candidate, its offer and the two takes that have not yet reached the vector). Near full
the summary shows words whose only allocatable indices are reserved, and a visit to such a word finds
nothing. Each word therefore has a spent flag. A visit that finds nothing sets it, and so does a visit
whose find is taken as the candidate and leaves no other index in its word. A find that the full
candidate cannot take leaves the flag as it was. A completion or release that frees an index in the word
clears it, also in the two cycles before a visit's result, whose bits are a cycle old. Spent words are
skipped, so every visit finds an index while any is left, and the candidate is refilled at the edge at
which the offer is taken.

An empty offer no longer means a full table. The shard issues an insert only when an index will stand
at its decide step: the candidate, or an offer that the operation deciding in the same cycle cannot
take. It also issues it when the allocator has nothing left to find (an empty summary, no visit in
flight and no candidate or offer), and the insert is then answered TABLE_FULL. Otherwise the insert
waits a read phase. That happens right after a completion or release in a full shard, since the
allocator needs six cycles to offer the freed index, and behind an insert that takes the last index,
whose offer the waiting insert sees until the take.

Register crossings
~~~~~~~~~~~~~~~~~~

In release 2.2 each half of a register crossing is also reset by the other domain's reset, through a
reset synchronizer of its own clock that asserts at once. The toggles and both stages of the
synchronizer of the other half's toggle clear asynchronously from the half's one reset net, which also
holds the half's strobe low. That net reaches the half's loads and the strobe's readers at no edge of
the half's clock, so a reset alone can still make a half repeat its last access, leave a write done in
part, or end a frame with another access's flags. Release 2.3 mends it.

Release 2.3
-----------

Release 2.3 is release 2.2 with register crossings that take the other domain's reset only through
synchronizers of their own clock. The change is in every crossing, the top's and the four shards', so
both levels are laid out again (r23/) with release 2.2's floorplan, spare groups, flow and
constraints. Releases up to 2.2 stay buildable as they are.

Register crossings
~~~~~~~~~~~~~~~~~~

A crossing carries one access at a time with a request and an acknowledge that return to zero. The ring
half raises ``request`` at the access edge with the access held in its hold registers. The core half's
synchronized request rising while ``acknowledge`` is low is the strobe (``reg_valid``), and
``acknowledge`` follows the synchronized request one edge later. The ring half takes the answer when the
synchronized acknowledge is high while ``request`` is high (``cfg_done``), and then lowers ``request``.
It takes no new access until the acknowledge has fallen again. A reset only lowers ``request`` or
``acknowledge``, and a fall is never an access or an answer.

Each half takes only its own domain's reset, at its own clock's edges. The other domain's reset reaches it as a reset request through a
two-flop synchronizer. The ring reset raises ``ring_reset_request`` in the ring half. The core half,
seeing it, takes no request and echoes it in ``ring_reset_echo``, and the ring half lowers the request
when the echo arrives and stays down until the echo has fallen. The core reset works the same way with
``core_reset_request`` and ``core_reset_echo``, and the core half lowers its request only when the
synchronized request is also low, so the ring half has dropped its access first. A request stays high
until it is echoed, so a reset pulse of any length is seen by the other half. A reset that finds the
echo of an earlier request still high raises its request only after that echo has fallen, so every echo
answers the request that it lowers. While such a request is owed, its half is down as it is while the
request stands: the core half makes no strobe, and the ring half takes no access. The core reset also reaches the ring half as a level through a third
synchronizer, so that the ring half drops its access while ``clk`` is stopped. The synchronizers have no
reset and always follow their inputs. Every flop but the synchronizers' first stages is on a scan chain.

A stale request cannot be taken after a core reset, because the core half lowers its reset request only
with the request seen low after the ring half has dropped it, and a stale acknowledge cannot be taken
after a ring reset, because the ring half takes accesses only after the core half has echoed the reset
and then seen it end. Two races remain, and each chooses between outcomes that the interface
specification allows. An access whose first ``clk`` edge meets the first ``ring_clk`` edge of a ring
reset is done or dropped, and the ring does not show which. An answer whose synchronized acknowledge
meets the synchronized core reset is taken (ack, or 0x0001 in ``late``) or held back (not_ready, or
0x0002), and the register is at its default either way.

Each half takes its own reset at its clock's edges only, so it relies on that reset lasting at least
one edge. The crossing's reset ports are always driven by an ``icm_reset_sync`` of their own domain,
which holds a reset until its clock has run two edges, and the core registers take the same
synchronized reset. A core reset pulse with no ``clk`` edge in it, applied straight to the crossing's
port, would reach the ring half through the level synchronizer and not the core half, which could then
do an access that the ring half dropped. The crossing's check applies its resets through the same
synchronizers as the design, and keeps the straight form as a second mode (``+raw_resets``), in which
56 of its cases fail in that way.

The half's own flops take that reset straight from the ``icm_reset_sync``, whose output asserts at no
edge of the half's clock, so two of them can take it an edge apart. The acknowledge of a finished
access can then fall while the reset request is still low, and the half strobes the held access again
in the reset's first cycle, with registers that are already in reset. Their answer replaces the real
one in the answer register, which the ring half then takes. Release 2.4 mends it.

A core reset shorter than the handshake's round trip (about four ``ring_clk`` cycles and three ``clk``
cycles) ends when the echo has come back, and a ring reset likewise, so the first access after such a
reset comes later than after a long one. The interface specification gives both ends.

The cost is a few ring cycles after each reset and after each access. The figures below are those of
simulation without delays, which the interface specification states.

.. list-table::
   :header-rows: 1

   * - event
     - release 2.2
     - release 2.3
   * - crossing free after an answer
     - at the edge at which the station takes it
     - 3 ``ring_clk`` edges after 3 ``clk`` edges after that edge
   * - top core registers after a core reset
     - access edge from ``ring_clk`` edge 4 after ``clk`` edge 1
     - from ``ring_clk`` edge 4 after ``clk`` edge 2
   * - ``late`` after a core reset
     - 0x0002 from the 2nd ``ring_clk`` edge after ``rst_n`` falls
     - from the 3rd
   * - core reset near the deadline
     - outstanding when ``rst_n`` falls in the last ``ring_clk`` cycle
     - outstanding when it falls in the last two, and ack when the answer had returned by the edge
       before the deadline
   * - first core-register header after a ring reset
     - ``ring_clk`` edge 4
     - edge 5
   * - access cut by a ring reset
     - done if three ``clk`` edges followed the access edge when ``ring_rst_n`` fell
     - done if a ``clk`` edge came before the first ``ring_clk`` edge after ``ring_rst_n`` fell

Back-to-back frames still find the crossing free at the rated clocks. A write followed by a read is the
closest pair, with 9 ``ring_clk`` cycles between their access edges, and the crossing is free after 6 in
simulation (8 with each synchronizer one edge late).

Release 2.4
-----------

Release 2.4 is release 2.3 with register crossings whose halves take their own domain's reset through a
synchronizer of their own clock. The change is in every crossing, the top's and the four shards', so
both levels are laid out again (r24/) with release 2.3's floorplan, spare groups, flow and constraints.
Releases up to 2.3 stay buildable as they are.

Register crossings
~~~~~~~~~~~~~~~~~~

A level's reset asserts at no edge of its clock, because its ``icm_reset_sync`` clears asynchronously.
The core logic takes it at the next edge, and two of its flops may take it an edge apart, which does no
harm there because every flop ends the reset in its reset state. A crossing half must not see that
spread, because a reset that lowers one handshake flop before another is taken as an access or an
answer. Each half therefore passes its own domain's reset through an ``icm_sync2`` of its own clock
(``u_core_reset_own``, ``u_ring_reset_own``) and takes only that synchronizer's output, so its flops,
its strobe and the strobe's readers take the reset at one edge, the third after it falls. The readers
take the same output: the core registers behind the crossing (the top's ``tick_divider``, a shard's
``inject`` and monitoring counters), the top's tick generator, which loads the divider, and the ring
station, whose flops make ``cfg_valid`` and take ``cfg_done``. Their paths from the synchronizer are
timed like any other path of the clock. The ring half still takes the core reset as a level through
``u_core_running_sync``, and that level falls with ``rst_n``, so the ring half drops an access at the same
``ring_clk`` edges as in release 2.3. The level (``core_running``) now rises only once the ring half has
echoed the reset's request. A reset pulse with no ``clk`` edge in it releases the top's
``icm_reset_sync`` one edge after it falls, before the core half takes the reset, and a level that
followed it could end before any ``ring_clk`` edge sampled it, while the core half still did an access
whose answer the ring half would then take.

Until the third edge the half works as before. An access that the core half strobes in that time is
done by registers that have not yet taken the reset, so its answer is that access's. The ring half
takes it only if it returns by the first ``ring_clk`` edge after ``rst_n`` falls, as in release 2.3, and
the register is at its default after the reset either way. Every reset also ends two edges later at the
halves, their stations and their registers than in release 2.3.

Ring stations
~~~~~~~~~~~~~

A station takes ``ring_rst_n`` at the same third edge as its crossing's ring half, and until then it
still tracks the frame in flight, while the host already sends idle bytes. The station therefore starts
a core-register access two edges after the access's last byte: it holds byte 3 of a write beside byte
2 (``wdata_high``, ``wdata_low``), and raises ``cfg_valid`` from its own registers at byte 3 of a read
and byte 5 of a write. An access whose last byte entered at or after the first edge after the fall
would start at or after the third edge, where the station and the ring half are both in reset, so
it is never started, and one whose last byte entered before the fall carries only bytes that the host
sent. Frames for the station's own registers (``id``, ``scratch``, ``late``) keep their timing,
because the reset clears ``scratch`` and ``late`` at the third edge whatever such a frame did. The
deadlines stay at bytes 8 and 10, so the crossing's round trip has five ``ring_clk`` cycles instead of
seven, and at the rated clocks the answer still returns with more than one cycle to spare. Frames
follow each other as before, because every core access moves by the same two edges.

``core_running`` clears asynchronously and the kit has no scan flop of that kind, so, like the reset
synchronizers' flops, it stays off the scan chains, one flop in each crossing. The synchronizers'
second stages are on the chains.

A core reset pulse with no ``clk`` edge in it, applied straight to the crossing's port, still reaches
the ring half and not the core half. The design never applies one, and the crossing's check keeps that
form as its ``+raw_resets`` mode.

.. list-table::
   :header-rows: 1

   * - event
     - release 2.3
     - release 2.4
   * - a half, its station and its registers take their reset
     - at the 1st edge of their clock after it falls
     - at the 3rd
   * - top core registers after a core reset
     - access edge from ``ring_clk`` edge 4 after ``clk`` edge 2
     - after ``clk`` edge 4
   * - a shard's crossing ends a core reset
     - at ``clk`` edge 4
     - at edge 6
   * - the tick after a core reset
     - first advances at ``clk`` edge 2
     - at edge 4
   * - first header after a ring reset
     - ``ring_clk`` edge 3
     - edge 5
   * - first core-register header after a ring reset
     - ``ring_clk`` edge 5
     - edge 5, the first header
   * - access edge of a core-register frame
     - byte 1 of a read, byte 3 of a write
     - byte 3, byte 5
   * - access cut by a ring reset
     - done if a ``clk`` edge came before the first ``ring_clk`` edge after ``ring_rst_n`` fell
     - done if its last byte entered before the fall and a ``clk`` edge came between its access edge
       and the third ``ring_clk`` edge after the fall, and otherwise dropped

The cost is two synchronizers of two flops in each crossing and eight data flops in each station, 60
flops in the block, and two more cycles of each clock after each reset.

Testbench
~~~~~~~~~

Release 2.4's testbench computes both hashes from its own copy of the masks in the interface
specification, while the benches of earlier releases take them from the RTL's package. A wrong mask in
the RTL therefore sends some keys of the fill run's shared-bucket group to another bucket pair, and
the run fails. With key bit 23 dropped from every H0 mask, 8 of the 40 keys leave the group, and key 32
goes in after key 14 was refused. The bench still takes the table's sizes and the slot's key and
reserved bit positions from the RTL's package.
