Interface specification
=======================

This document gives everything that is seen at the ports and registers of
ORCAS-DRE, the slice (``dre_slice``) and its hardened partition
(``dre_partition``). The arithmetic behind the results is given in
:doc:`arithmetic`. A testbench that follows this document and that one can
predict every result bit for bit.

Slice ports
-----------

Every port is synchronous to the clock named in the table. The core clock and
the ring clock are asynchronous to each other.

====================== ====== ========== ===========================================================
Port                   Dir    Clock      Meaning
====================== ====== ========== ===========================================================
``core_clk``           in     --         core clock, 1.176 ns
``ring_clk``           in     --         register ring clock, 10 ns
``scan_clk``           in     --         scan shift clock, 10 ns, used while ``scan_mode`` is 1
``core_rst_n``         in     async      core domain reset, active low
``ring_rst_n``         in     async      ring domain reset, active low
``tok_valid``          in     core_clk   token stream beat valid
``tok_ready``          out    core_clk   the slice takes the beat
``tok_data[127:0]``    in     core_clk   beat payload
``tok_head[1:0]``      in     core_clk   head of the record (read on its first beat)
``tok_kind[2:0]``      in     core_clk   beat kind
``tok_first``          in     core_clk   first beat of a record
``tok_last``           in     core_clk   last beat of a record
``res_valid``          out    core_clk   result stream beat valid
``res_ready``          in     core_clk   the host takes the beat
``res_data[127:0]``    out    core_clk   beat payload
``res_head[1:0]``      out    core_clk   head of the record
``res_kind``           out    core_clk   0 output vector, 1 state word
``res_index[11:0]``    out    core_clk   position of the beat in its record
``res_last``           out    core_clk   last beat of the record to leave
``ring_in_valid``      in     ring_clk   ring byte valid
``ring_in_data[7:0]``  in     ring_clk   ring byte
``ring_out_valid``     out    ring_clk   ring byte valid, to the next slice
``ring_out_data[7:0]`` out    ring_clk   ring byte, to the next slice
``scan_mode``          in     static     1 selects ``scan_clk`` for both domains and holds resets off
``scan_en``            in     scan_clk   shift enable
``scan_in[7:0]``       in     scan_clk   scan chain inputs
``scan_out[7:0]``      out    scan_clk   scan chain outputs
====================== ====== ========== ===========================================================

Both streams follow the usual valid/ready rule. A beat is transferred in a
cycle in which valid and ready are both high. Once the sender raises valid,
it holds the beat unchanged until the transfer. The slice never lowers
``res_valid`` without a transfer and never changes a presented result beat,
except that a core reset withdraws it (see Resets). ``tok_ready`` may fall
without a transfer.

Token stream
------------

Beat kinds
~~~~~~~~~~

============ ======== ============================================================
``tok_kind`` Name     Payload
============ ======== ============================================================
0            key      eight BF16 key elements
1            query    eight BF16 query elements
2            value    eight BF16 value elements
3            gate     the gate β as FP32 in bits 31:0, bits 127:32 ignored
4            state    one state word, four FP32 elements
5            unload   none (payload ignored)
6, 7         reserved --
============ ======== ============================================================

In a key, query or value beat, element ``i`` (0 to 7) is in bits
``16*i+15 : 16*i``. The ``n``-th beat of a kind (counting from 0 within the
record) carries elements ``8*n`` to ``8*n+7`` of that vector. In a state beat,
element ``i`` (0 to 3) is in bits ``32*i+31 : 32*i``, and beat ``n`` (0 to
4095) is word ``n`` of the head's state: row ``n div 32``, columns
``4*(n mod 32)`` to ``4*(n mod 32)+3``.

Records
~~~~~~~

A record is a run of beats that starts with a beat that has ``tok_first`` set
and ends with a beat that has ``tok_last`` set. Both may be set on one beat.
The head is taken from the first beat, and ``tok_head`` on later beats is
ignored. The kind of the first beat sets the record's type.

=================== ========================== =====================================
First beat kind     Record                     Complete form
=================== ========================== =====================================
key, query, value,  token                      16 key, 16 query, 16 value beats and
gate                                           one gate beat
state               load                       4,096 state beats
unload              unload                     the unload beat alone
reserved            none                       the record is discarded
=================== ========================== =====================================

Within a token record the order of beats is free, except that each query
beat is paired with the key beat that came last before it in the same record
for the overlap ``k·q`` (see :doc:`arithmetic`). A host that sends key beat
``n`` directly before query beat ``n``, for every ``n``, gets the exact
overlap. Value and gate beats may come anywhere in the record.

The token distributor repairs a record that is not in complete form, and
counts it once in the register ``MALFORMED``:

* A beat of a kind that the record type does not take is dropped.
* A beat beyond the complete count of its kind is dropped (a 17th key beat,
  a second gate beat, a 4,097th state beat, a second unload beat).
* A vector, state or gate with fewer beats than the complete count is filled
  with zeros (a missing gate gives β = 0).
* A beat with ``tok_first`` set while a record is open closes the open record
  as if its last beat had come, and opens the new record.
* A record whose first beat has a reserved kind is discarded whole.

Beats that arrive outside a record (``tok_first`` clear and no record open)
are taken and discarded without being counted. This is how the slice regains
record framing after a core reset: it discards the rest of an interrupted
record until the next beat that has ``tok_first`` set.

A record counts as malformed once, whatever the number of faults in it. It
is counted when the distributor closes it, which can wait behind the
broadcast of the records taken before it. A dropped beat has no other
effect: it does not enter the sums of :doc:`arithmetic`, and a dropped key
beat is not paired with a later query beat. A dropped beat that has
``tok_last`` set still closes the record. A record that is closed by a new
``tok_first`` counts as malformed even if its beats were complete. A
discarded record (reserved first kind) takes every beat up to its
``tok_last`` or the next ``tok_first``.

Order and hazards
~~~~~~~~~~~~~~~~~

Records of one head take effect in the order in which their first beats were
taken. An unload takes effect at its unload beat, and a load stores each
word as it is taken, neither waiting for ``tok_last``. A token takes effect
when its record closes. A load waits until every token of its head taken
before it has finished its pass, and it replaces the head's state and clears
its pending correction. An unload waits in the same way, applies the
pending correction, and leaves the corrected state in place. A token that
follows a load or an unload sees the state that the load or unload left.
Records of different heads are independent and their results may interleave
on the result stream.

The token stream is shared by the four heads. A record that cannot be taken
because its head's buffers are full holds ``tok_ready`` low for every head
until it is taken. A load or a token can also wait behind a pass whose output
waits on ``res_ready``. The host must therefore take results whether or not it
can send tokens.

Result stream
-------------

Every pass of a token gives one output record of 32 beats, and every unload
gives one state record of 4,096 beats. A load gives no record.

============ ========================= ===============================================
``res_kind`` Record                    Beat ``m``
============ ========================= ===============================================
0            output ``o(t)``           ``res_index = m`` (0 to 31), element ``i`` of
                                       the beat (bits ``32*i+31 : 32*i``) is
                                       ``o(t)[4*m+i]`` as FP32
1            state                     ``res_index = m`` (0 to 4095), the beat is
                                       state word ``m`` as in a state beat
============ ========================= ===============================================

The beats of one record may leave in any order, and the receiver places each
beat by ``res_index``. ``res_last`` is set on the beat that completes the
record, that is the 32nd or the 4,096th beat of the record to leave. The
records of one head leave in the order of their passes: no beat of a head's
next record leaves before the last beat of its current record. Records of
different heads interleave freely.

The register ``TOKENS`` of a head counts its completed output records.

Throughput
----------

A partition runs one pass for each token and each unload of its head. A pass
takes ``8192/LANES`` cycles. Passes of one head run back to back when the
next record is complete in the partitions' buffers before the current pass
ends, so the steady state is one token every ``8192/LANES`` cycles per head,
on all four heads at once. A partition writes each key, query or value beat
into its token buffer over two cycles, so the slice takes these beats at a
little less than one every two cycles on average (section Throughput of
:doc:`plan` gives the figures). Right after a record's last beat the slice
can take up to two beats of the next record, and it then holds ``tok_ready``
low until it has formed the record's norms and sent them to the partitions.

Register ring
-------------

Bytes and packets
~~~~~~~~~~~~~~~~~

The ring carries bytes on ``ring_in_data`` with ``ring_in_valid``. Each slice
has one register stage from ``ring_in_*`` to ``ring_out_*``, so a byte leaves
one ring cycle after it arrives, changed or not. A packet is a run of bytes
with ``ring_in_valid`` high in consecutive cycles. Packets must be separated
by at least one cycle with ``ring_in_valid`` low.

============ ===================================================================
Byte         Contents
============ ===================================================================
0            bit 7: response flag; bits 6:0: hop count
1            bit 7: write; bits 6:0: register address
2            data bits 7:0
3            data bits 15:8
============ ===================================================================

A slice handles a packet as follows.

* A response (byte 0 bit 7 set) is forwarded unchanged.
* A request with a hop count other than 0 is forwarded with the hop count
  one lower. Nothing else changes.
* A request with hop count 0 is for this slice. It is forwarded as a
  response, with byte 0 set to 0x80. If the packet has exactly four bytes, a
  write is done at its last byte. Bytes 2 and 3 are replaced on their way
  through by the register's contents: after a write, the value written, as
  the register holds it (bits that the register does not hold read as 0);
  after a read, the register's value.
* A packet of another length is never executed. Its bytes 0 to 3 are
  changed as in a packet of four bytes, and bytes 4 and on pass unchanged.
  In a write, bytes 2 and 3 then carry the value as the register would hold
  it, although the register keeps its value.

The host sends a request with the hop count equal to the number of slices
between it and the target, and it waits for the response to come round.

Register map
~~~~~~~~~~~~

Registers are 16 bits wide. Bits that the table does not name read as 0 and
ignore writes. An address that the table does not name reads as 0 and
ignores writes. A write to a read-only register is ignored, and its response
carries the register's value.

========== =============== ===== ========= =================================================
Address    Name            Type  Reset     Contents
========== =============== ===== ========= =================================================
0x00       ``ID``          RO    0x0DE1    fixed identifier
0x01       ``HEAD_ENABLE`` RW    0x000F    bit ``h``: head ``h`` may start passes, loads and unloads
0x08+p     ``PART_STATUS`` RO    see below status of partition ``p`` (0 to 7)
0x10+h     ``TOKENS``      RO    0x0000    completed output records of head ``h``, modulo 65,536
0x14       ``MALFORMED``   RO    0x0000    malformed records, modulo 65,536
========== =============== ===== ========= =================================================

``PART_STATUS`` bits:

===== =============== ==================================================================
Bit   Name            Meaning
===== =============== ==================================================================
0     ``busy``        a pass runs or waits in the partition, or a load is being stored
1     ``pending``     a correction is pending (the next pass or unload applies it)
2     ``zeroing``     the state is being cleared after a core reset
3     ``exception``   reserved, reads 0 in revision A (see below)
7:4   ``passes``      passes completed, modulo 16
===== =============== ==================================================================

``busy`` is set while a pass runs in the partition or waits in its pass
queue, and while the partition stores the words of a load for its half. A
token's pass joins the queue with the token's scalars beat and an unload's
pass with its unload beat, so a record that the distributor has not yet
passed on does not count. The partition of half 1 is busy with a load only
from word 2048.

``pending`` is set when a token pass starts. It clears when the partition
stores the first word of a load for its half, and after an unload has
written back its last word.

In revision B, bit 3 is the partition's sticky exception flag, which section
Revision B describes.

A head whose ``HEAD_ENABLE`` bit is 0 finishes the pass that it is running
and starts no other pass, load or unload until the bit is set again. A load
that has begun stops taking state beats until then, and the token stream
stops with it. The head's partitions still take up to two token records, one
for each token buffer slot, and up to four token and unload records in all,
which their pass queues hold. A token record for a free slot is taken even
while the pass queue is full, and its scalars beat then waits in the skid
buffer. Behind these records the slice takes up to 13 beats of a further
record or of a load (10 in a partition's skid buffer and 3 in the
distributor's queue), and then the token stream stops for every head (see
Order and hazards).

Crossings between the domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Settings (``HEAD_ENABLE``) are held in the ring domain and copied into the
core domain by a toggle handshake. The status (``PART_STATUS``, ``TOKENS``
and ``MALFORMED``) is sampled in the core domain and copied into the ring
domain by a second handshake, which repeats without a pause. A write takes
effect in the core domain within 12 ring cycles after its last byte. A read
returns a status value that is at most 16 ring cycles old, or 16 ring cycles
plus 20 core cycles, whichever is longer.

Resets
------

Both resets are asserted asynchronously and released synchronously inside
the slice. Each reset must be held low for at least 80 ns (eight cycles of
the ring clock). That covers the three-stage reset synchroniser and the
two-stage reset tree, counted in the reset's own clock, the other domain's
two-stage view of the reset, counted in that domain's clock, and four cycles
of the slower clock. While ``scan_mode`` is 1, the
synchronised resets are held inactive.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset ends every pass, load and unload at once, and clears the
partitions' buffers, pending corrections, counters (``TOKENS``,
``MALFORMED``, ``passes``) and the result stream. A result beat that was
presented on ``res_valid`` is withdrawn. A record that was being taken is
lost, and so is the rest of it (see Records).

When the reset ends, every partition writes zeros to every state word, all
eight banks at once, which takes 256 cycles. Every head therefore restarts
from S = 0 with no pending correction. If the ring domain is not in reset,
the ring sends every setting again, and the core domain takes them and sends
its status. ``tok_ready`` stays low until both the clearing and that first
transfer of settings are done. If the ring domain is in reset, the core
domain uses the reset values of the settings, and ``tok_ready`` rises after
the clearing alone.

A status read (``PART_STATUS``, ``TOKENS`` or ``MALFORMED``) that the ring
handles while the core domain is in reset returns the status copied last
before the reset, until the first status transfer after it. If the ring
domain was in reset at the same time, the copy reads 0 until then.

No beat is taken while the core domain is in reset: ``tok_ready`` and
``res_valid`` are low during the reset and in the first cycle after it.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset sets the settings to their reset values in both domains (the
core domain takes the reset values as soon as it sees the ring reset). It
does not touch the state, the buffers or any pass, and the core domain's
counters keep counting. During the reset ``ring_out_valid`` is low, and bytes
that arrive are neither executed nor forwarded. After the reset the slice
drops its input until it has seen ``ring_in_valid`` low in a cycle after the
reset. The reset ends inside the slice at the third rising edge of
``ring_clk`` after ``ring_rst_n`` rises, so a packet whose first byte is
taken at one of the first four rising edges after the rise is dropped whole,
and a packet whose first byte comes later is handled. When the ring reset ends,
the ring sends every setting again.

The status keeps crossing during a ring reset, so every packet that the slice
handles after it reads a status within the latency of Crossings between the
domains. The settings handshake is held idle while either domain is in
reset, and the status handshake while the core domain is in reset. A
transfer that a reset interrupts is abandoned and sent again after the
reset, so a reset at any cycle of a transfer leaves both domains with the
same settings.

Partition ports
---------------

The partition (``dre_partition``) is placed eight times. Its identity comes
from ``part_id``, which the slice ties to the instance number ``p``: the
partition serves head ``p div 2`` and holds rows ``64*(p mod 2)`` to
``64*(p mod 2)+63``, called its half ``p mod 2``. Every input and output is
registered inside the partition, near its pin.

======================= ==== ===================================================================
Port                    Dir  Meaning
======================= ==== ===================================================================
``clk``                 in   core clock (``scan_clk`` in shift)
``rst_n``               in   reset, active low, asserted with the slice pin and released on ``clk``
``part_id[2:0]``        in   tied instance number
``bc_valid``            in   broadcast beat valid
``bc_kind[2:0]``        in   0 key, 1 query, 2 value, 3 scalars, 4 state, 5 unload
``bc_head[1:0]``        in   head of the beat
``bc_index[11:0]``      in   beat number within its kind, 0 to 15, or 0 to 4095 for state
``bc_data[127:0]``      in   payload
``bc_ready``            out  the partition can take beats for its head (see below)
``col_valid``           out  word to the collector valid
``col_data[127:0]``     out  four FP32 outputs, or one state word
``col_kind``            out  0 output, 1 state
``col_index[10:0]``     out  output word 0 to 15, or state word 0 to 2047 within the half
``col_parity``          out  parity of the partition's pass that made the word
``col_ready``           in   the collector can take words (see below)
``cfg_enable``          in   the head's bit of ``HEAD_ENABLE``
``sts_word[7:0]``       out  ``PART_STATUS`` of this partition
``scan_en``             in   shift enable
``scan_in[1:0]``        in   chain inputs
``scan_out[1:0]``       out  chain outputs
======================= ==== ===================================================================

Broadcast
~~~~~~~~~

The distributor sends every record to both partitions of its head on one
bus that all partitions see. A partition takes the beats whose ``bc_head`` is
its head and ignores the rest. The distributor sends each record in complete
form, after the repairs listed above:

* a token as 16 key, 16 query and 16 value beats with ``bc_index`` 0 to 15
  within each kind, in the order in which they were taken, followed by the
  filled beats, and then one scalars beat. The scalars beat carries β in
  bits 31:0, ρk in bits 63:32, ρq in bits 95:64 and γ in bits 127:96, all
  FP32. It comes last, once the norms are formed.
* a load as 4,096 state beats with ``bc_index`` 0 to 4095 in order. A
  partition stores the 2,048 beats whose ``bc_index[11]`` equals its half.
* an unload as one unload beat.

The distributor never sends kinds 6 and 7. A partition takes such a beat for
its head and drops it.

A partition stores the value beats whose ``bc_index[3]`` equals its half, as
``v[8*(n mod 8)+i]`` of its rows, and drops the others.

Flow control of the broadcast: ``bc_ready`` comes from a register in the
partition. When ``bc_ready`` is low at the partition's pin in cycle ``c``,
the partition still takes every beat for its head that arrives in cycles
``c`` to ``c+5``. The slice guarantees that no beat for the head arrives
from cycle ``c+6`` on while ``bc_ready`` stays low. A beat for the head that
arrives while ``bc_ready`` is high is taken. The distributor sends a beat for
a head only while the ``bc_ready`` of both of the head's partitions, as it
sees them, is high.

Collection
~~~~~~~~~~

A partition sends a word in cycle ``c`` only if ``col_ready`` was high at its
pin in cycle ``c-2``. The collector takes every word that a partition sends.
It gives each partition a ``col_ready`` of its own, from the room in that
partition's receive FIFO, so that words of one partition's next record,
which wait until the head's current record is complete, never stop its twin's
words of the current record. An output
word ``j`` (0 to 15) carries outputs ``o[4*j+i]`` of the partition's rows in
element ``i``. A state word ``n`` is word ``n`` of the partition's half.
``col_parity`` is 0 for words of the partition's even-numbered passes since
reset and 1 for odd ones, counting token passes and unload passes alike. The
collector adds ``16*half`` to an output word's index and ``2048*half`` to a
state word's index to form ``res_index``.

Reset of the partition
~~~~~~~~~~~~~~~~~~~~~~

While ``rst_n`` is low, and until the 256 cycles of clearing are done, the
partition holds ``bc_ready`` and ``col_valid`` low and sets ``zeroing``.

Revision B
----------

Revision B has the ports, registers and timing of revision A. It differs in
two things that you can see: the rounding of the error term, which changes
output records and unloaded state words as :doc:`arithmetic` gives, and bit 3
of each ``PART_STATUS``.

Exception flag
~~~~~~~~~~~~~~

Bit 3 (``exception``) of ``PART_STATUS`` of partition ``p`` is set when a
token pass or an unload of head ``p div 2`` writes back a word of that
partition's half with an Inf or a NaN element (see Exception flag in
:doc:`arithmetic`). Every pass writes back every word of the half once, also
when no correction is pending, so a special element that stays in the state
sets the flag again at each pass. The flags of the other seven partitions are
not touched.

These do not set the flag:

* a load, even of Inf or NaN words, until a pass or unload writes them back
* the clearing of the state after a core reset
* an Inf or a NaN in an output record, which is not written to the state
* the largest finite value, or any value with an exponent bit clear

Once set, the flag stays set until the partition's reset, which is the core
reset. Nothing else clears it: not a ring reset, a load, an unload, a later
pass without special elements, a read or a write of ``PART_STATUS`` (which
is read-only), nor a change of ``HEAD_ENABLE``. After a core reset the flag
reads 0, with the other bits at their reset values. Scan shifting loads the
flag's register like every other register, so after scan use it needs a core
reset, as the rest of the state does.

The flag is set in the core cycle after the lanes give the special element,
no later than the word's write-back, and a ring read sees it within the
status latency of Crossings between the domains. A read that the ring takes
while the pass that writes the element runs may return the flag either set
or clear. A core reset that comes in the same cycle as a write-back leaves
the flag clear.

The slice carries all eight bits of each partition's status word to
``PART_STATUS`` in both revisions, so revision B changes only the partition.
In revision A bit 3 always reads 0.

