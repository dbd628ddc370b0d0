Interface specification
=======================

Eurydome-ICM keeps the I/O contexts and command deadlines of the storage processor. A host inserts a
command key and gets a context index back, reports frame events and the completion against the same
key, and receives an expiry when a command outlives its deadline. This document specifies what is seen
at the ports of the top level ``eurydome_icm`` and at its configuration registers, fully enough to
verify the block from the outside. The plan (doc/plan.rst) describes how it is built.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock, 250 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``req_ins_valid``, ``req_ins_ready``, ``req_ins_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - insert requests
   * - ``req_cmp_valid``, ``req_cmp_ready``, ``req_cmp_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - completion requests
   * - ``req_evt_valid``, ``req_evt_ready``, ``req_evt_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - frame event requests
   * - ``rsp_ins_valid``, ``rsp_ins_ready``, ``rsp_ins_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - insert responses
   * - ``rsp_cmp_valid``, ``rsp_cmp_ready``, ``rsp_cmp_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - completion responses
   * - ``rsp_evt_valid``, ``rsp_evt_ready``, ``rsp_evt_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - frame event responses
   * - ``exp_valid``, ``exp_ready``, ``exp_data``
     - out, in, out
     - 1, 1, 16
     - ``clk``
     - expiries
   * - ``ring_in``, ``ring_out``
     - in, out
     - 8, 8
     - ``ring_clk``
     - configuration ring
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 29, 29
     - both
     - scan, held at 0 in functional use

Every request, response and expiry port is a valid/ready stream. A transfer takes place at a rising
edge of ``clk`` at which valid and ready are both high. A sender keeps valid high and its data stable
until the transfer. Ready may rise and fall without a transfer in flight, and ``req_*_ready`` is low
while the logic behind the port is in reset or in the table clear (see Reset and initialization).

Requests
--------

All three request ports use one format.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23:0
     - key
     - {queue[7:0], command[15:0]}
   * - 25:24
     - key_ext
     - reserved key bits, must be zero
   * - 31:26
     -
     - ignored
   * - 46:32
     - timeout
     - ticks, insert and frame event only
   * - 47
     -
     - ignored
   * - 55:48
     - state
     - insert: initial state, frame event: new state
   * - 63:56
     -
     - ignored

A request whose key_ext is not zero is answered BAD_REQUEST and changes nothing.

Insert
  Allocates a context for a key that is not present. The context gets the request's state and an
  event count of 0. A timeout of 1 to 32,767 arms a deadline of tick + timeout. A timeout of 0 inserts
  the key without a deadline.

Completion
  Looks the key up, removes it and frees its context. The response carries the context's final state
  and event count.

Frame event
  Looks the key up, sets the context's state to the request's state and adds 1 to its event count
  (modulo 256). A timeout of 1 to 32,767 rearms the deadline to tick + timeout. A timeout of 0 keeps
  the deadline as it is, armed or not.

Responses
---------

Every request gets exactly one response, on the response port of the same kind.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23:0
     - key
     - the request's key
   * - 25:24
     - key_ext
     - the request's key_ext
   * - 28:26
     - status
     - see below
   * - 31:29
     -
     - 0
   * - 41:32
     - index
     - context index within the shard
   * - 43:42
     - shard
     - shard that answered, H0[9:8] of the key
   * - 47:44
     -
     - 0
   * - 55:48
     - state
     - context state
   * - 63:56
     - events
     - context event count

.. list-table::
   :header-rows: 1

   * - code
     - status
     - returned by
     - index, state, events
   * - 0
     - OK
     - all
     - insert: new context, request state, 0. Completion: final values. Frame event: values after the update
   * - 1
     - NOT_FOUND
     - completion, frame event
     - 0
   * - 2
     - DUPLICATE
     - insert of a key that is present
     - the existing context, unchanged
   * - 3
     - TABLE_FULL
     - insert
     - 0
   * - 4
     - BAD_REQUEST
     - all
     - 0
   * - 5
     - EXPIRED
     - frame event with a timeout
     - values after the update, the deadline was not rearmed

The pair {shard, index} names one of 4,096 contexts. It stays with the key until the key's completion.

Keys, shards and hashes
-----------------------

Two fixed hashes of the 24-bit key decide where it is kept. Bit i of H0 (10 bits) and of H1 (8 bits) is
the parity of the key bits selected by mask i.

.. list-table::
   :header-rows: 1

   * - hash
     - masks, bit 0 first
   * - H0
     - 0xab52ac, 0xaa93b1, 0x9bd0ac, 0xe09177, 0x0ad5d3, 0xe8436d, 0x4f1a2d, 0x8849f7, 0x7f4a88, 0x766b82
   * - H1
     - 0xd9c0ae, 0xc4356e, 0x7cec11, 0x24e4dd, 0x1f44da, 0x49927d, 0x45f607, 0xec388e

H0[9:8] selects the shard, H0[7:0] the key's bucket in way 0 and H1 its bucket in way 1. key_ext takes
no part in either hash. Each shard holds up to 1,024 keys, in two ways of 256 buckets of three slots
and a stash of 8 entries.

An insert is answered TABLE_FULL in two cases. The first is that all 1,024 contexts of the shard are
in use or held for expiries that have not been acknowledged (see Expiries). A context freed by a
completion, or released by an acknowledgement, can be given to an insert that executes 8 or more
cycles later, so up to two inserts right behind the freeing operation can still be refused, and the
insert after them waits in the shard for that context. The second is that both of
the key's buckets and the stash are full. The shard moves entries between their two buckets and the
stash in idle cycles, so the second case needs many live keys whose buckets overlap. A set of keys that
all share both buckets fills at 6 + 8 = 14 keys. With random keys spread by the hashes at full rate, in
the bench's fill run (``+test=fill``), the first TABLE_FULL came at 1,005 live contexts in one shard,
of the second case with the stash full, and at 1,024 in the other three, by exhaustion.

Every slot carries three check bits. A slot that fails them is treated as empty and counted in the
shard's check_error register. The key that it held is then not found, and its context is not freed until
the next core reset.

The shard reads the table for every request except one answered BAD_REQUEST, and in idle cycles for a
stash entry that it tries to move back. Each read takes the key's two buckets, and check_error adds 1
for each of them that holds at least one failing slot, so one read adds 0, 1 or 2. A read that adds 2
does so at two consecutive edges. When the shard writes a bucket back because another of its slots
changed, a failing slot is written back as it was, so it is counted again at every later read of that
bucket. That ends when an insert, or an entry moved from the stash, is written into the slot, and each
takes the lowest slot of the bucket that is empty or failing. An injection that inverts the same bit
again also ends it. While the stash holds an entry of a bucket with a failing slot, check_error can
therefore rise without a request.

Deadlines and expiries
----------------------

The top keeps a 16-bit tick, which advances by one every ``tick_divider`` core cycles. After a core
reset the tick is 0 and first advances at the 4th rising edge of ``clk`` after the one at which
``rst_n`` is first sampled high. An armed context has a deadline stamp, set to tick + timeout (modulo
2^16) by the insert or frame event that armed it. The tick used is the one at the shard when the
operation executes, which lies between the tick at the request's acceptance and the tick at its
response. A deadline has passed when (tick - stamp) modulo 2^16 is below 2^15, so a timeout of 1 to
32,767 ticks is never taken as passed at arming.

An expiry is sent once for each deadline that passes while its context is armed, and disarms the
context. The key stays present until its completion.

.. list-table::
   :header-rows: 1

   * - bits of ``exp_data``
     - field
   * - 9:0
     - index
   * - 11:10
     - shard
   * - 15:12
     - stamp[3:0], the low bits of the deadline

An expiry leaves within 128 core cycles of the tick that reaches its deadline, when no other expiry
and no stall of ``exp_ready`` delays it. Expiries of one shard leave in the order in which the shard
found them. A deadline that passes while ``exp_ready`` is held low is still delivered after the stall,
however long the stall is. An expiry can leave before the response of the insert or frame event that
armed it, when that response waits on its port.

A context's expiry is queued once the shard has found it and taken it into its expiry queue, and it is
acknowledged at the transfer on the expiry port. In between it is undelivered.

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - frame event with a timeout, expiry not yet queued
     - the rearm wins, the old deadline sends no expiry, status OK
   * - frame event with a timeout, expiry queued or undelivered
     - status EXPIRED, state and events updated, the context stays disarmed, the expiry is delivered
   * - frame event without a timeout, expiry queued or undelivered
     - status OK, the expiry is delivered
   * - completion, expiry not yet queued
     - the expiry is dropped, status OK
   * - completion, expiry queued or undelivered
     - status OK, the key is removed at once, the expiry is still delivered, and the index is not given to
       any insert until that expiry has been transferred on the expiry port
   * - insert while every free index is held for an undelivered expiry
     - TABLE_FULL

An expiry therefore never names a context that has been given to another key.

Ordering
--------

On one response port, responses to requests for one shard leave in request order. Responses for
different shards, and responses on different ports, may leave in any order.

Requests for one key from different ports are serialized at that shard. The outcome of every request
is that of one serial order of all requests for the key that keeps each port's own order. Which order
is taken for requests that arrive close together is free. Requests for one key on one port take effect
in request order.

.. list-table::
   :header-rows: 1

   * - requests that meet on one key
     - outcome
   * - two inserts, same or different ports
     - the first in the serial order gets OK, the second DUPLICATE with the same index
   * - insert and completion
     - OK and OK if the insert is first, NOT_FOUND for the completion and OK for the insert otherwise
   * - insert and frame event
     - as above for the frame event
   * - completion and frame event
     - whichever is first gets OK, the other NOT_FOUND if the completion was first
   * - requests for keys that share a bucket or stash entry
     - independent, every request sees the result of all that came before it in its shard

Throughput and latency
----------------------

Each shard completes one operation every two cycles. With keys spread evenly over the shards the block
completes two operations per cycle. A request is answered within 12 cycles of its acceptance when no
other request competes for its port, queue and shard. The cycle of acceptance is the edge of the
transfer on the request port, and the response's valid rises at most 12 edges later.

Reset and initialization
------------------------

``rst_n`` resets the core logic. It may be asserted at any time, asynchronously, and is released
synchronously inside. During a core reset, and during the table clear that follows it, in which the
shards empty their tables, the request ports show ready low, and responses and expiries in flight are
lost. The request ports show ready from the 264th rising edge of ``clk`` after the one at which
``rst_n`` is first sampled high. The configuration registers held in the core domain return to their
defaults. They, the tick and the core half of each station's register crossing take the reset at the
3rd rising edge of ``clk`` after ``rst_n`` falls. A ring frame that addresses a shard's core register
during the core reset or the table clear, or a top core register during the core reset, is answered
not_ready. After a core reset in which ``rst_n`` stays low for at least four ``ring_clk`` cycles and 16
``clk`` cycles, the top's core registers answer a frame whose access edge (see Outstanding ring
accesses) is at or after the 4th rising edge of ``ring_clk`` after the 4th rising edge of ``clk`` after
the one at which ``rst_n`` is first sampled high. After a shorter one they answer from the later edge
that Outstanding ring accesses gives.

``ring_rst_n`` resets the ring stations and loses any frame in flight. The core logic keeps running and
the core registers keep their values. A byte enters a station at the rising edge of ``ring_clk`` that
samples it, and no byte that enters a station at or after the first rising edge of ``ring_clk`` after
``ring_rst_n`` falls becomes part of a core-register access. ``ring_rst_n`` must stay low for at least
two ``ring_clk`` cycles. The stations take the reset at the 3rd rising edge after the fall and start a
core-register access two edges after its last byte (see Outstanding ring accesses), so an access whose
last byte enters at or after the first edge is never started. A write whose byte 3 entered the station
before the fall is done with the data of its bytes 2 and 3, or dropped, as the row "ring reset during a
frame" gives. A fall that comes within the setup and hold window of an edge may be taken at that edge or
at the next, so ``ring_in`` must keep its own timing at every edge while ``ring_rst_n`` falls. The first
frame is accepted at ``ring_in`` when its header arrives at or after the 5th rising edge of ``ring_clk``
after the one at which ``ring_rst_n`` is first sampled high. The ring must stay idle until then, because
the stations leave reset at different edges and a station can take a byte of an earlier frame as a
header.

Configuration ring
------------------

The ring carries one byte per ``ring_clk`` cycle from ``ring_in`` through five stations, the top's and
then the four shards' in order, to ``ring_out``. Each station delays the stream by one cycle, so a byte
leaves ``ring_out`` five cycles after it entered. An idle byte is 0x00. A frame is 11 bytes.

.. list-table::
   :header-rows: 1

   * - byte
     - sent
     - returned
   * - 0
     - header {1, write, station[2:0], 000}
     - station field less the number of stations passed
   * - 1
     - register address
     - unchanged
   * - 2, 3
     - write data low, high
     - unchanged
   * - 4 to 7
     - 0x00
     - unchanged
   * - 8, 9
     - 0x00
     - read data low, high
   * - 10
     - 0x00
     - status {00000, error, not_ready, ack}

A station that is not inside a frame takes a byte with bit 7 set as a header. If the header's station
field is 0 the frame is for that station. Otherwise the station passes it on with the field reduced by
one. The top is station 0 and shard s is station s + 1. A frame for station 5 to 7 passes through
unanswered. The addressed station fills bytes 8 and 9 on a read and byte 10 on every frame. A write to a
core register has taken effect when byte 10 leaves the station. Frames may follow each other back to
back.

The status byte is 0x01 for ack, 0x02 for not_ready and 0x04 for error. On not_ready or error a read
returns 0 in bytes 8 and 9. A write leaves bytes 8 and 9 as they came. ack means that the access was
done. not_ready means that the core logic was in reset or in the table clear, or that the station's
crossing was busy, and nothing was done. error means an unknown address or a rejected value, and nothing
was done.

Registers
---------

.. list-table::
   :header-rows: 1

   * - station
     - address
     - register
     - access
     - reset value
     - meaning
   * - all
     - 0x00
     - id
     - RO, ring
     - top 0x1C00, shard 0x1C01
     -
   * - all
     - 0x01
     - scratch
     - RW, ring
     - 0
     - kept through core resets
   * - top
     - 0x10
     - tick_divider
     - RW, core
     - 1
     - 1 to 65,535. A write of 0 is rejected with error and keeps the value
   * - top
     - 0x11
     - tick
     - RO, core
     - 0
     - current tick
   * - shard
     - 0x10
     - live
     - RO, core
     - 0
     - contexts in use, 0 to 1,024
   * - shard
     - 0x11
     - stash
     - read, clear by write, core
     - 0
     - {largest occupancy since reset or clearing write[15:8], occupancy[7:0]}
   * - shard
     - 0x12
     - table_full
     - read, clear by write, core
     - 0
     - inserts answered TABLE_FULL, saturating
   * - shard
     - 0x13
     - check_error
     - read, clear by write, core
     - 0
     - bucket reads in which a slot failed its check bits, saturating
   * - shard
     - 0x14
     - expiries
     - RO, core
     - 0
     - expiries handed to the top, wrapping
   * - shard
     - 0x15
     - inject
     - RW, core
     - 0
     - {armed[8], slot[7:6], bit[5:0]}, see below

The access of stash, table_full and check_error is that of release 2.1 (see Clearing the monitoring
registers). Before release 2.1 they are read-only.

Every address other than id, scratch and late goes to the core registers, so an unknown address or a
write of a read-only core register is answered error only when the core answers it, and otherwise
not_ready or outstanding like any core-register access. Writes to read-only registers are rejected
with error, and so is a write of slot 3 to inject, whose bits 15:9 are ignored and read 0. The inject
register tests the check bits. While armed, the next bucket word that the shard writes to either table
way has bit ``bit`` of slot ``slot`` inverted, and armed then clears. When one operation writes a word
to each way, the word of way 0 is the one changed. A ``bit`` above 39 inverts nothing, and armed still
clears. Slot 0 is bits 39:0 of the word, with the layout {valid, key[23:0], index[9:0], check[2:0],
reserved[1:0]} from bit 39 down. A new key goes to slot 0 of its way-0 bucket when both its buckets
are empty.

.. list-table::
   :header-rows: 1

   * - meeting on the ring
     - outcome
   * - ring reset during a frame
     - the frame is lost and core registers keep their values. A write whose byte 3 entered the station
       before ``ring_rst_n`` fell is done exactly once, with the data of its bytes 2 and 3, when a
       rising edge of ``clk`` comes between its access edge and the 3rd rising edge of ``ring_clk``
       after the fall, and is dropped otherwise. A write whose byte 3 enters at or after the first
       rising edge of ``ring_clk`` after the fall, and a read whose byte 1 does, reaches no register.
       With ``clk`` running, every write of the first kind that the crossing takes is done
   * - core reset during a frame that addresses a core register
     - not_ready and nothing written, and the register is at its default afterwards. A reset whose
       ``rst_n`` falls in the last two ``ring_clk`` cycles before byte 10 enters the station leaves the
       frame answered ack if the answer had returned by the edge before that one, and the register is
       then at its default as well
   * - two frames to one register
     - applied in ring order
   * - write of tick_divider
     - the new divider applies from the next tick. A written divider is loaded when the tick next
       advances, so the period in progress keeps the old one

Fabric port (late change)
-------------------------

The late change makes key_ext the request's fabric port, a part of the key. It is taken as an ECO on the
signed-off design, so the design exists in two states: frozen, as specified above, and after the ECO,
as this section states. Only the rules below change.

.. list-table::
   :header-rows: 1

   * - rule
     - frozen
     - after the ECO
   * - request bits 25:24
     - key_ext, must be zero
     - key_ext, the fabric port, any value
   * - a request with key_ext not zero
     - answered BAD_REQUEST, nothing changed
     - executed like any other request
   * - the key of a context
     - key[23:0], with key_ext 0
     - {key_ext, key[23:0]}, 26 bits; keys that differ only in key_ext are different contexts
   * - the slot's reserved bits 1:0
     - zero
     - the key's key_ext, covered by the check bits
   * - H0, H1, the shard and the buckets
     - from key[23:0]
     - unchanged, from key[23:0] alone
   * - response bits 25:24
     - the request's key_ext
     - the request's key_ext

BAD_REQUEST is never answered after the ECO. Slots and stash entries written before the ECO hold key_ext
0 and are found by requests with key_ext 0.

Because key_ext takes no part in the hashes, the four keys of one queue and command pair share both
buckets, and two such buckets and the stash hold at most 14 of them. With four keys for every pair the
first TABLE_FULL of the second kind (both buckets and the stash full) comes long before the shard's
1,024 contexts are in use. In the ECO's fill run (``+test=fill``, whose second part gives four keys
to each of a random set of pairs) the first TABLE_FULL came at 315 live contexts in the first shard to
refuse (seed 1; shards at 319, 342, 334 and 315), and at 183 to 295 with seeds 2 to 9. Users that give
each pair one port value keep the capacity of the frozen design.

Outstanding ring accesses (release 1.1)
---------------------------------------

Release 1.1 is the design after the late change with one more change, taken as an ECO on both levels.
In the earlier states a station that had passed a core-register access to its crossing and had no answer
by the deadline (byte 8 of a read, byte 10 of a write) answered not_ready, although the crossing still
held the access and the core registers did it once ``clk`` ran. That happens when ``clk`` is stopped or
very slow. From release 1.1 such a frame is answered outstanding, and a ring register in every station
shows when the access has been done and how it ended. Only the rules below change.

.. list-table::
   :header-rows: 1

   * - rule
     - earlier states
     - release 1.1
   * - status byte (byte 10)
     - {00000, error, not_ready, ack}
     - {0000, outstanding, error, not_ready, ack}
   * - no answer from the core registers by the deadline
     - not_ready, and the access is still done later
     - outstanding (0x08). Bytes 8 and 9 of a read are 0, and the read's data is not kept
   * - station register 0x02
     - unknown address, error
     - ``late``, read-only, answered by the station itself
   * - core-register frames after a ring reset
     - answered as usual from a header at the 3rd rising edge of ``ring_clk``
     - not_ready until ``clk`` has run, and with ``clk`` running as usual from a header at the 5th
       rising edge of ``ring_clk`` (see below)
   * - a core reset after byte 8 of a read has left the station
     - turns the status into not_ready
     - does not change the status, which is fixed when byte 8 leaves the station

The meaning of the other status values is unchanged: ack means that the access was done, and not_ready
and error mean that nothing was done and nothing will be. outstanding means that the crossing has taken
the access and the core registers have not answered it by the deadline. The access is then done exactly
once, when ``clk`` runs, unless a reset ends it first (see the table below). A read has no effect on any
register, so a read answered outstanding can be sent again.

While an access is outstanding, the crossing takes no other access. Every frame of that station that
addresses a core register is answered not_ready and does nothing. Frames for ``id``, ``scratch`` and
``late`` are answered as usual, and other stations are not affected.

.. list-table:: ``late`` register, address 0x02 at every station
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:4
     - 0
     -
   * - 3
     - outstanding
     - the last access answered outstanding has not ended
   * - 2
     - error
     - that access was done and rejected with error, so nothing was written
   * - 1
     - not_ready
     - that access ended without an answer: the core logic was in the table clear, or a core reset
       reached the crossing before the answer returned. A write may have been done just before such a
       reset, which then returned the register to its default
   * - 0
     - ack
     - that access was done

``late`` reads 0x0000 after a ring reset and until an access of the station is answered outstanding. It
then reads 0x0008 until the access ends, and afterwards 0x0001, 0x0002 or 0x0004 until the next access
answered outstanding. Bits 2:0 use the coding of the status byte, so they say what byte 10 would have
said had the answer come in time. A write of ``late`` is rejected with error. The register is held in
the ring clock domain, so it can be read while ``clk`` is stopped. A read of ``late`` returns the value
that it holds before the rising edge of ``ring_clk`` at which byte 1 of the read enters the station.

The station passes a read to its crossing at the rising edge of ``ring_clk`` at which byte 3 enters the
station, and a write at the edge at which byte 5 enters, two edges after the last byte of the access
(byte 1 of a read, byte 3 of a write). This is the access edge. The core registers do
the access at the third rising edge of ``clk`` after the access edge, counting only edges at which
``clk`` runs. An answer returns at the second rising edge of ``ring_clk`` after the ``clk`` edge that
does the access, one edge before ``late`` shows it, and the tables below count from that edge. The
station takes the answer at the next edge. The crossing then takes the next access from the 3rd rising
edge of ``ring_clk`` after the 3rd rising edge of ``clk`` after that edge, so it is free again only
once ``clk`` has run. With both clocks at their rated frequencies that is before the access edge of a
frame that follows back to back. After a core reset a station's crossing takes accesses from the 4th
rising edge of ``ring_clk`` after the ``clk`` edge at which it ends the reset. That edge is the later of
two. One is the 4th rising edge of ``clk`` after the one at which ``rst_n`` is first sampled high at
the top, and the 6th at a shard. The other is the 3rd rising edge of ``clk`` after the 3rd rising edge
of ``ring_clk`` after the 3rd rising edge of ``clk`` after ``rst_n`` falls, which comes first when
``rst_n`` stays low for at least four ``ring_clk`` cycles and 16 ``clk`` cycles. A core reset that the
core half takes while its reset request of an earlier one still stands joins that handshake, and the
count starts from the earlier reset's fall. One that comes later, before the crossing has ended the
earlier one, ends only after that one has. A core reset that the core half takes after the crossing has
ended an earlier one, and before the 3rd rising edge of ``clk`` after the 3rd rising edge of
``ring_clk`` after that end, starts its handshake at that ``clk`` edge, which then counts as its 3rd
rising edge of ``clk`` after ``rst_n`` falls in the rule above. A shard, which is
then in the table clear, ends such an access with not_ready. ``late`` leaves 0x0008 at the third rising edge of ``ring_clk``
after the ``clk`` edge that does the access, or at the third rising edge of ``ring_clk`` after
``rst_n`` falls. A write has therefore taken effect by the time a read of ``late`` returns 0x0001. These counts hold in simulation without delays. In hardware
each count can be one cycle longer, because every crossing passes a two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - meeting on the ring, release 1.1
     - outcome
   * - ``clk`` stops in any cycle between the access edge and the answer's return
     - if the answer returns by the deadline, the usual status. Otherwise outstanding, and the access is
       done exactly once, at the third rising edge of ``clk`` after the access edge, which may have come
       before ``clk`` stopped. ``late`` shows the result three ``ring_clk`` edges after it. An answer
       that returns at the edge at which byte 8 (read) or byte 10 (write) enters the station is late.
       The frame is answered outstanding, and ``late`` reads 0x0008 until the next ``ring_clk`` edge
   * - a second core-register frame to the station while an access is outstanding
     - not_ready, and nothing done. ``late`` is unchanged
   * - a core reset while an access is outstanding
     - the access is dropped, unless the ``clk`` edge that does it comes before the 3rd rising edge of
       ``clk`` after ``rst_n`` falls, and the register is at its default after the reset in both cases. ``late`` reads 0x0002 from the third ``ring_clk`` edge
       after ``rst_n`` falls, or 0x0001 if the answer returned by the first ``ring_clk`` edge after it
   * - a core reset in the last two ``ring_clk`` cycles before the deadline of an access without an
       answer
     - outstanding, and ``late`` reads 0x0002 from the third ``ring_clk`` edge after ``rst_n`` falls,
       which is the first or second after the deadline, or 0x0001 from the edge after the deadline if
       the answer returned at the deadline edge and by the first ``ring_clk`` edge after ``rst_n`` fell.
       A core reset that falls earlier in the frame gives not_ready
   * - a core reset and an answer near each other
     - an answer that returns at or after the second rising edge of ``ring_clk`` after ``rst_n`` falls
       is held back, and the frame ends as if no answer had come. An answer that returns earlier is
       taken
   * - a core reset after the answer and before byte 10 enters the station
     - a write is answered not_ready, unless ``rst_n`` falls in the last two ``ring_clk`` cycles before
       the deadline, which leaves it ack. A read keeps the status that it had when byte 8 left the
       station
   * - a ring reset while an access is outstanding
     - the frame and ``late`` are cleared. If a rising edge of ``clk`` has come between the access edge
       and the 3rd rising edge of ``ring_clk`` after ``ring_rst_n`` falls, the access is done at the
       third rising edge of ``clk`` after the access edge, and otherwise it is dropped. The ring does not
       show which, so the register is read back once ``clk`` runs
   * - core-register frames after a ring reset
     - not_ready until the crossing's core half has seen the ring reset begin and end, three rising
       edges of ``clk`` for each. The ring half ends the reset at the later of ``ring_clk`` edge 4 at
       the top (edge 6 at a shard), counting from 0 at the edge that first samples ``ring_rst_n`` high,
       and the 3rd rising edge of ``ring_clk`` after the 3rd rising edge of ``clk`` after the 3rd
       rising edge of ``ring_clk`` after ``ring_rst_n`` falls, at which the ring half takes the reset. The crossing takes accesses from the 3rd
       rising edge of ``ring_clk`` after the 3rd rising edge of ``clk`` after that end. A ring reset that
       comes while the core half still echoes an earlier one starts its own handshake at the
       ``ring_clk`` edge at which the crossing would otherwise have taken its first access, and that edge
       counts as the reset's 3rd rising edge of ``ring_clk`` in the rule above. A ring reset that the
       ring half takes while its reset request of an earlier one still stands joins that handshake, and
       the count starts from the earlier reset's 3rd edge. After one ring reset with ``clk`` running as
       usual, every frame that the ring accepts, from a header at the 5th rising edge of ``ring_clk``
       after the one at which ``ring_rst_n`` is first sampled high, is answered as usual. The crossings
       take accesses from edge 7 at the top and edge 9 at a shard, and such a frame's access edge comes
       at edge 8 or later at the top and edge 9 or later at shard 0
   * - the first core-register frame after ``clk`` restarts
     - not_ready while the outstanding access has not ended. A frame whose access edge comes after a
       read of ``late`` returned a value other than 0x0008 finds the
       crossing free, if no other core-register frame of that station came in between and ``clk`` ran
       three rising edges between the change of ``late`` and the return of that read
   * - a ``rst_n`` pulse while ``clk`` is stopped
     - the core reset lasts until ``clk`` has run, so every core-register frame is answered not_ready
       until then, and afterwards as after any core reset (see Reset and initialization)

Clearing the monitoring registers (release 2.1)
-----------------------------------------------

Release 2.1 is the function of release 1.1 with one more change, in the shard's registers. In the
earlier releases table_full, check_error and the largest occupancy in stash return to 0 only at a core
reset, which also drops every context. From release 2.1 a write to stash, table_full or check_error
clears it as the table shows. Such a write is called a clearing write, to keep it apart from the table
clear that follows a core reset. It is answered ack, and its data bytes are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - effect of a write
   * - 0x11
     - stash
     - bits 15:8 take the current occupancy, and bits 7:0 are unchanged
   * - 0x12
     - table_full
     - cleared to 0
   * - 0x13
     - check_error
     - cleared to 0

Every other register and rule is unchanged. A write to id, live or expiries at a shard, or to id or
tick at the top, is still rejected with error, and tick_divider, inject and scratch behave as in
release 1.1.

A clearing write takes effect at the rising edge of ``clk`` at which the core registers do the access
(see Outstanding ring accesses), the clearing edge. At that edge the largest occupancy takes the
occupancy that the register samples at the same edge, which bits 7:0 also show from that edge on, so the
two fields are equal until the occupancy changes. From the next edge the largest occupancy again rises
with every occupancy above it. table_full and check_error count from 0 the events of every later edge,
and saturate as before.

Every event is counted at a fixed edge of its operation's pass through the shard. Measured back from the
edge at which the operation's response first shows valid on its response port, table_full counts an
insert answered TABLE_FULL two edges earlier, and check_error counts a request's read three edges
earlier, with the second count of a read that adds 2 at the next edge. These distances hold when the
response does not wait on its way out, which is the case when the port's ready stays high and no other
response is waiting for that port. A response that waits shows valid later, and its counting edge is
then known only to lie between the 7th edge after the request's acceptance (the 6th for the first count
of check_error) and the distance above. The reads that the shard makes for the stash have no response,
and the ports do not show when they count.

An event is included in the value read after a clearing write exactly when its counting edge comes after
the clearing edge. An event whose counting edge is known only within a window that holds the clearing
edge may fall on either side. In hardware the clearing edge can be one edge later than the count that
Outstanding ring accesses gives for simulation, so an event counted at the edge after it may also fall
on either side.

.. list-table::
   :header-rows: 1

   * - meeting of a clearing write
     - outcome
   * - an event that table_full or check_error counts at the clearing edge
     - the clearing write wins. The register reads 0 after the edge, and that event is never counted
   * - table_full or check_error at its saturated value of 0xFFFF
     - cleared to 0, and counting starts again
   * - an occupancy above the largest occupancy at the clearing edge
     - the largest occupancy takes that occupancy, which the clearing write sets in any case
   * - a core reset during the frame
     - the reset wins, the three registers are at their reset values, and the written register reads 0
       whatever the status. The frame is answered not_ready if ``rst_n`` falls before the last two
       ``ring_clk`` cycles before byte 10 enters the station. If it falls in one of them, the frame is
       answered ack when the answer returned by the ``ring_clk`` edge before the deadline, and
       outstanding when it has not, with ``late`` as Outstanding ring accesses gives for a core reset in
       the last two cycles before the deadline

Under the rules of release 1.1 a clearing write whose answer has not returned by the deadline is
answered outstanding, like any other core-register write. It is then done or dropped as Outstanding ring
accesses states, and the meetings above apply at the ``clk`` edge that does it. The largest occupancy
therefore takes the occupancy of that later edge, and events counted between the frame and that edge
are cleared as well. ``late`` then ends with ack, where release 1.1 ends such a write with error. A
clearing write dropped by a core reset leaves the register at 0 all the same.
