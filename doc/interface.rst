=========================================
Gavia-FDU interface specification
=========================================

.. sectnum::

Design
======

The flow owner and director unit (FDU) takes parsed descriptors on its
descriptor input, decides which card of a cluster of up to 32 cards owns each
flow, and returns one 128-bit verdict for every descriptor, in descriptor order.
A descriptor is either a packet, which is looked up, or a configuration
descriptor, which sets or reads the unit's tables and registers and returns a
reply as its verdict.

For a packet the unit forms a canonical key, so that both directions of a flow
give the same result, hashes it to a 32-bit signature and a 16-bit director
hash, and reads one set of the flow owner cache (4,096 entries, 1,024 sets of
four ways). On a hit the cached owner decides the verdict. On a miss the
director table (2,039 slots filled by Maglev population) names the owner, and
the unit installs an entry for the flow. Owner-change messages arrive on the
backplane receive link and are applied to the cache in order with the packets
of their flow. Each applied change is acknowledged on the backplane transmit
link.

The unit has two clock domains. The core clock ``clk`` (909 ps) runs the
descriptor input, the verdict output and everything behind them. The backplane
clock ``bp_clk`` (1280 ps) is asynchronous to ``clk`` and runs the two
backplane links. Each domain has its own reset.

Ports
=====

The ports of module ``fdu`` are listed below in the order of the module
header. Every output is driven by a register, and ``desc_ready`` and
``bp_rx_credit`` are also gated by the reset of their domain after that
register.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 61

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - Core clock, 909 ps period
   * - bp_clk
     - in
     - 1
     -
     - Backplane clock, 1280 ps period, asynchronous to clk
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - bp_rst_n
     - in
     - 1
     - async
     - Link reset, active low
   * - scan_en
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional operation
   * - test_mode
     - in
     - 1
     - static
     - Test mode, 0 in functional operation
   * - scan_in
     - in
     - 16
     - static
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     -
     - Scan chain outputs, 0 in the RTL (scan insertion connects them)
   * - desc_valid
     - in
     - 1
     - clk
     - Descriptor offered
   * - desc_ready
     - out
     - 1
     - clk
     - Unit can accept a descriptor
   * - desc_key
     - in
     - 320
     - clk
     - Flow key, or the operand of a configuration descriptor
   * - desc_meta
     - in
     - 64
     - clk
     - Metadata, echoed in the verdict
   * - verdict_valid
     - out
     - 1
     - clk
     - Verdict offered
   * - verdict_ready
     - in
     - 1
     - clk
     - Receiver can take a verdict
   * - verdict_data
     - out
     - 128
     - clk
     - Verdict
   * - bp_rx_valid
     - in
     - 1
     - bp_clk
     - One received message per cycle high
   * - bp_rx_data
     - in
     - 128
     - bp_clk
     - Received message
   * - bp_rx_credit
     - out
     - 1
     - bp_clk
     - One receive credit returned per cycle high
   * - bp_tx_valid
     - out
     - 1
     - bp_clk
     - One sent message per cycle high
   * - bp_tx_data
     - out
     - 128
     - bp_clk
     - Sent message
   * - bp_tx_credit
     - in
     - 1
     - bp_clk
     - One transmit credit granted per cycle high

In functional operation scan_en and test_mode are 0 and scan_in is ignored.

Handshakes
==========

Descriptor and verdict links
----------------------------

The descriptor link (desc_valid, desc_ready, desc_key, desc_meta) and the
verdict link (verdict_valid, verdict_ready, verdict_data) are valid/ready
links. A transfer happens at a rising edge of clk at which valid and ready are
both 1. While valid is 1 and ready is 0, the source holds valid and its data
unchanged. A source raises valid without waiting for ready, and ready may
depend on nothing but the receiver's own state.

desc_ready is a register output, so the unit lowers it one cycle after it
decides to stop accepting. A two-entry skid buffer at the input takes the
descriptors offered in that cycle. desc_ready can fall and rise in any cycle
of functional operation, and the descriptor source must not assume that it
stays high.

The unit holds verdict_valid and verdict_data while verdict_ready is 0. The
only exception is a core reset, which drops a waiting verdict (section
`Resets and the clear sequence`_).

Backplane links
---------------

Each backplane direction is a credit link of 128-bit messages. On the receive
link, bp_rx_valid high for one bp_clk cycle carries one message on
bp_rx_data. The far end sends only while it holds a credit and spends one
credit per message. The unit's receiver stores 8 messages, and a head
register behind it holds the next message for the tracker. Each cycle in
which bp_rx_credit is high returns one credit, and pulses may come in
consecutive cycles. A message's credit returns when the message moves from
the store into the head register, which can be before its change is taken
into the tracker. The far end therefore never has more than 8 messages
outstanding, and the unit holds up to 9. The delay from a message's arrival
to the return of its credit depends on the clock-domain crossing and is free.

The receiver has no guard against a message sent without a credit. Such a
message may overwrite a stored one, and the outcome is not specified.

The transmit link works the same way in the other direction. The unit keeps a
credit count from 0 to 8, sends a message (bp_tx_valid high for one cycle)
only while the count is above 0, and decrements it for each message. Each
cycle in which bp_tx_credit is high adds one credit. bp_tx_credit is
registered at the port, so a pulse sampled at edge n enters the count at edge
n + 1, and a message waiting for that credit has bp_tx_valid high at edge
n + 3 at the earliest. The far end never grants more than 8 credits beyond
the messages it has received.

After a link reset both credit counts are 0. The start-up of the credits is
given in section `Link reset`_.

Descriptor
==========

Key fields
----------

The fields of desc_key are listed below. An endpoint is a 144-bit value whose
upper 128 bits are the address and whose lower 16 bits are the port.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bits
     - Content
   * - Endpoint A
     - [143:0]
     - Address [143:16], port [15:0]
   * - Endpoint B
     - [287:144]
     - Address [287:160], port [159:144]
   * - Protocol
     - [295:288]
     - IP protocol number
   * - Zone
     - [319:296]
     - Zone identifier

Metadata
--------

desc_meta[63] selects the kind of descriptor. A descriptor with meta[63] = 0
is a packet, and one with meta[63] = 1 is a configuration descriptor, whose
opcode is meta[59:56]. All other metadata bits are free for the parser. The
verdict carries the whole 64-bit metadata back in its upper half.

Canonical key
-------------

Each packet's key is put into canonical order before hashing. Endpoint A and
endpoint B are compared as 144-bit unsigned numbers, so the address decides
and the port breaks a tie. The canonical key ck holds the smaller endpoint in
ck[143:0], the larger in ck[287:144], and key[319:288] unchanged in
ck[319:288]. Equal endpoints are not swapped. Configuration descriptors are
not reordered.

Hashes
======

Definitions
-----------

The signature is a keyed Toeplitz hash of the canonical key with the 351-bit
signature seed S. The director hash is a keyed Toeplitz hash of the
signature with the 47-bit director seed D. The definitions below are exact,
with every index counted from bit 0.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Value
     - Definition
   * - Signature sig[31:0]
     - sig[b] = XOR over i = 0 to 319 of (ck[i] AND S[i+b]), for b = 0 to 31
   * - Director hash dh[15:0]
     - dh[b] = XOR over i = 0 to 31 of (sig[i] AND D[i+b]), for b = 0 to 15
   * - Director index idx
     - (dh * 2039) >> 16, an integer from 0 to 2038
   * - Cache set
     - set = sig[9:0]
   * - Cache bank
     - bank = set[1:0]
   * - Cache row
     - row = set[9:2]

Seeds
-----

The seeds take the reset values below with every core reset. Configuration
opcode 4 writes them (section `Configuration`_).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Seed
     - Reset value
   * - S[350:0]
     - The word W = 64'h9E3779B97F4A7C15 repeated from bit 0 upward and cut to
       351 bits, so S[64w+63:64w] = W for w = 0 to 4 and S[350:320] = W[30:0]
   * - D[46:0]
     - 47'h7F4A7C159E37

Example
-------

The values below follow from the definitions with the reset seeds. They
describe a TCP flow (protocol 6, zone 1) between ::ffff:10.0.0.2 port 50000
and ::ffff:10.0.0.1 port 443, offered with the client as endpoint A. The same
flow offered with the endpoints exchanged gives the same canonical key.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Value
     - Hexadecimal or decimal
   * - desc_key
     - 320'h0000010600000000000000000000ffff0a00000101bb00000000000000000000ffff0a000002c350
   * - ck
     - 320'h0000010600000000000000000000ffff0a000002c35000000000000000000000ffff0a00000101bb
   * - sig
     - 32'h73ed5842
   * - dh
     - 16'h743a
   * - idx
     - 925
   * - set, bank, row
     - 66, 2, 16

With ck = 1 the signature is S[31:0] = 32'h7f4a7c15, and with ck = 0 both
hashes are 0.

Flow owner cache
================

Organization
------------

The cache holds 4,096 entries in 1,024 sets of four ways. Bank b holds the
sets with set[1:0] = b in two macros of 256 rows by 128 bits. Macro 0 of a
bank holds ways 0 and 1, and macro 1 holds ways 2 and 3. Row r of each macro
holds the set whose row index is r, with the even way in bits [63:0] and the
odd way in bits [127:64]. Every write of an entry is a read-modify-write of
its 128-bit row, and the partner entry in the row is never changed by it.

Entry format
------------

A cache entry has the 64-bit format below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Content
   * - [63:56]
     - reserved
     - Not stored, read as 0
   * - [55]
     - valid
     - 1 when the way holds a flow
   * - [54]
     - role
     - 0 owner entry, 1 forwarder stub
   * - [53]
     - moved
     - 1 when the entry was last written by an owner change
   * - [52:48]
     - owner
     - Owner card
   * - [47:40]
     - epoch
     - Epoch of the last applied owner change, 0 for an entry installed by a
       miss
   * - [39:32]
     - age
     - Install stamp
   * - [31:0]
     - signature
     - Flow signature

Age and victim choice
---------------------

The unit keeps an 8-bit install counter C, which is 0 after a core reset. An
install is a write of an entry into a way that did not already hold the same
signature, by a packet miss or by an owner change. Each install stamps
age = C and then increments C modulo 256. An update of a way that already
holds the signature keeps its age and leaves C alone, and so do the rewrite
of a stale way and configuration writes.

The age distance of a way is (C - age) mod 256, taken with the value of C
before the current install. The oldest way of a set is the one with the
largest distance, and a tie goes to the lowest way number.

When a miss or an owner change must install, the victim is the first way
found in this list.

1. The way of a stale hit, for a packet miss only (section
   `Packet lookup`_).
2. The lowest-numbered invalid way.
3. The oldest way whose moved bit is 0.
4. The oldest way.

Each install that overwrites a valid way holding another signature whose
moved bit is 1 increments the moved-eviction counter (status register 3).
Rewriting a stale way of the same flow is not an eviction.

Packet lookup
=============

Every packet reads its set, and the set it sees is corrected by the writes of
every earlier operation, so the decision always reflects every earlier
packet, owner change and configuration write. The decision uses the members
mask M, which is the membership that built the active director table (0 after
a core reset). The steps are taken in order.

1. **Hit.** A way is valid and holds the packet's signature (at most one
   such way exists). If M[owner] = 1, the verdict is taken from the entry,
   with moved equal to the entry's moved bit, and nothing is written.
2. **Stale hit.** If the matching way's owner is not in M, the packet is
   handled as a miss (step 3) with stale 1, and its way is the victim.
3. **Miss.** The active director table is read at idx. If that slot is
   invalid, the verdict is no owner and nothing is installed. Otherwise the
   slot's card is the owner, and, unless step 4 applies, the entry installed
   is valid, with role 0 when the owner is the local card and role 1
   otherwise, moved 0, the owner, epoch 0, the age stamp and the signature.
4. **Stub disable.** While the stub-disable bit is 1 (section
   `Configuration operations`_), step 3 installs nothing for a miss or stale
   hit whose slot is valid and names a card other than the local card. Its
   verdict is the one that step 3 gives. The install counter does not
   advance, no eviction is counted, and the way of a stale hit stays in
   place. Later packets of a flow that missed miss again, and later packets
   of a flow with a stale way report stale 1 again, each with the verdict of
   the slot that the director then gives. A slot that names the local card
   installs as in step 3.

M is the members mask that came with the packet's director slot. A
membership write does not change it. It changes when a rebuilt table becomes
active (section Rebuild against lookups), so a packet's stale bit, its hit
and its slot always come from one table. An entry is stale whenever its owner
is not in M: after a membership change, after an owner change or cache write
that names a card outside M, and for every entry before the first table
becomes active after a core reset.

The verdict fields for each outcome are listed below. The local card is the
value set by configuration opcode 3 (0 after a core reset).

.. list-table::
   :header-rows: 1
   :widths: 22 20 6 8 8 14 12 10

   * - Outcome
     - Kind
     - Hit
     - Stale
     - Moved
     - Owner
     - Role
     - Epoch
   * - Hit
     - local if owner = local card, else redirect
     - 1
     - 0
     - entry
     - entry
     - entry
     - entry
   * - Miss, slot valid
     - local if owner = local card, else redirect
     - 0
     - 0
     - 0
     - slot card
     - 0 if local, else 1
     - 0
   * - Stale hit, slot valid
     - local if owner = local card, else redirect
     - 0
     - 1
     - 0
     - slot card
     - 0 if local, else 1
     - 0
   * - Miss, slot invalid
     - no owner
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Stale hit, slot invalid
     - no owner
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0

A stale way that is rewritten keeps its age, because it already held the
signature, and its moved bit becomes 0. A stale hit on an invalid director
slot writes nothing and leaves the stale way in place, so later packets of the
flow report stale 1 again. With the stub-disable bit at 1 the same holds for
a stale hit on a slot that names another card (step 4).

The stub-disable bit changes no field of the verdict of the packet being
decided, and it leaves hits on entries already present (stubs included),
owner changes, configuration cache writes and lookups whose slot names the
local card as they are. Later packets of a remote flow do see it: they miss
(hit 0) and take their owner from the director slot, where a stub would
have given hit 1 and the stub's owner, so after a rebuild that moves the
slot they follow the new card without an owner change. Owner changes keep
installing, for a remote owner too, because the ordering rules depend on the
next packet of the flow seeing the change. The bit is new in release 1.4,
and earlier releases install a stub on every remote miss.

Verdict
=======

The verdict has the 128-bit format below. Bits not listed are 0.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Bits
     - Field
     - Content
   * - [127:64]
     - meta
     - The descriptor's desc_meta
   * - [63:61]
     - kind
     - 0 local, 1 redirect, 2 no owner, 3 reply, 4 error
   * - [60]
     - hit
     - Packets only, 1 on a hit
   * - [59]
     - stale
     - Packets only, 1 on a stale hit (section Packet lookup, step 2),
       whether the director slot is valid or not
   * - [54]
     - role
     - Packets only
   * - [53]
     - moved
     - Packets only, the entry's moved bit on a hit, else 0
   * - [52:48]
     - owner
     - Packets only, owner card
   * - [47:40]
     - epoch
     - Packets only
   * - [31:0]
     - signature
     - Packets only, the packet's signature (also for no owner)
   * - [55:0]
     - data
     - Replies and errors only, reply data or error code

For packets bits [58:55] and [39:32] are 0. For replies and errors bits
[60:56] are 0, and bit 53 belongs to the data field. The stale and moved bits
are new in release 1.2, and earlier releases give 0 in both. Verdicts leave in
descriptor order, one for every accepted descriptor.

Director
========

Table format
------------

The director has two tables, each in one macro of 64 rows by 256 bits. One is
active and the other is shadow, and a select bit names the active one (0
after a core reset, so that macro 0 is active). Slot s of a table lives in row
s[10:5], bits [8*s[4:0]+7 : 8*s[4:0]]. Slots 0 to 2038 are used. Slots
2039 to 2047 stay invalid, and a director read of any of them returns 0. A
slot has the 8-bit format below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Content
   * - [7]
     - valid
     - 1 when the slot names a card
   * - [6:5]
     - reserved
     - 0
   * - [4:0]
     - card
     - Owner card

Card parameters
---------------

Each of the 32 cards has an 11-bit offset (reset 0) and an 11-bit skip
(reset 1). The membership mask has one bit per card (reset 0). The unit
refuses an offset of 2039 or more and a skip of 0 or of 2039 or more, so each
member's sequence of candidates visits every slot. A refused write changes no
parameter and starts no rebuild.

Rebuild
-------

A membership write (opcode 1) or an accepted card-parameter write (opcode 2)
starts a rebuild of the shadow table, and restarts a rebuild that is in
progress. An accepted card-parameter write does so also for a card that is not
a member. The rebuild first writes all 64 shadow rows invalid, then populates
the shadow table with the membership last written, as follows.

1. Take the members in ascending card number. Set next_c = 0 for every member
   c and filled = 0.
2. For each member c in that order, repeat s = (offset_c + next_c * skip_c)
   mod 2039 and next_c = next_c + 1 until slot s is not yet taken. Then slot s
   becomes valid with card c, and filled increases by one.
3. Stop as soon as filled = 2039, even in the middle of a pass. Otherwise go
   back to step 2.

An empty membership leaves the shadow table all invalid. When the table is
complete, the select bit changes, the table epoch (8 bits, 0 after a core
reset) increments modulo 256, and the membership used becomes the active
membership M.

With every card at its reset offset 0 and skip 1, slot s holds the
(s mod n)-th member in ascending card order, where n is the number of
members. For members 3, 7 and 20 the first slots hold 3, 7, 20, 3, 7, 20, and
the rebuild takes 6,114 candidates. With all 32 cards at reset parameters it
takes 64,752 candidates, which is the largest number for 32 cards.

The engine examines two candidates of one card per cycle. A rebuild
completes within 40,000 clk cycles of its start for any membership and any
accepted parameters, shadow reads included.

Status register 7 gives the number of clk cycles that the last completed
rebuild took. The count runs from the cycle in which the write that last
started or restarted it took effect to the cycle at whose closing edge the
select bit changes, both included, and it includes the cycles by which shadow
reads held the engine's row writes. Bit 0 of status register 0 (rebuild busy)
is 1 from the cycle after that write took effect until the select bit
changes, so a status read behind a membership write shows either busy or the
new table epoch.

Owner changes and acknowledgements
==================================

Messages
--------

Every backplane message is 128 bits with its type in bits [127:120]. The
receive link carries owner changes and resync answers, and the transmit link
carries acknowledgements and resync messages. The formats are listed below.
Bits not listed are 0 in every message the unit sends.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Message
     - Type
     - Fields
   * - Owner change (received)
     - 8'h01
     - [31:0] signature, [36:32] new owner card, [47:40] epoch, [79:64] tag
   * - Acknowledgement (sent)
     - 8'h02
     - [31:0] signature, [36:32] owner, [47:40] epoch, [79:64] tag, echoed
       from the change, and [48] applied
   * - Resync (sent)
     - 8'h03
     - [79:64] resync number
   * - Resync answer (received)
     - 8'h04
     - [79:64] resync number, echoed from the resync

The unit decodes the type from bits [127:120] alone. Of an owner change it
reads only the fields listed, so bits [119:80], [63:48] and [39:37] are
ignored and a change with any of them set is applied as if they were 0. Of a
resync answer it reads only the resync number. A received message of any
type other than 8'h01 and 8'h04 is taken from the receiver, discarded and
counted in status register 6. It is counted once every message received
before it has left the receiver, and it gets no acknowledgement.

Epochs
------

The far end keeps an 8-bit epoch for each flow and increments it for each
change of that flow. Epochs are compared modulo 256. An epoch E is newer than
an epoch e when (E - e) mod 256 lies between 1 and 127. An epoch is compared
only with the epoch of an entry whose moved bit is 1.

Ordering against packets
------------------------

The unit holds 16 tracker entries. Their number is the design parameter
TRACKER_DEPTH, which may take any value from 16 to 48. A change is taken from
the receiver only into a free tracker entry. When the change is taken, the
entry records how many descriptors have passed stage P3 (the hash and match
stage) so far, and a descriptor that passes P3 in the same cycle counts as
earlier. The change becomes ready once every descriptor counted for it has
entered the verdict queue.

Every packet at P3 is compared with every tracker entry whose change is not
yet applied, which gives its match vector. A packet with a match waits before
issue until every entry in its match vector has been applied. A bit of the
match vector is cleared for good when that entry's change is applied, so a
later change that reuses the entry does not hold the packet. Configuration
descriptors match no entry.

The issue slot goes to packets first. A ready change issues in the next
cycle with no descriptor to issue, in the next cycle after it has waited 16
cycles, and in every cycle while all tracker entries hold unapplied changes.
The oldest ready change goes first, so changes are applied in the order in
which they were received.

Applying a change
-----------------

A change with signature S, owner O and epoch E reads its set, corrected by
every earlier write, and is applied as follows.

.. list-table::
   :header-rows: 1
   :widths: 42 38 20

   * - Set content
     - Action
     - Applied bit
   * - A valid way with signature S, moved 1, E not newer than its epoch
     - Nothing is written, status register 5 increments
     - 0
   * - Any other valid way with signature S
     - Owner O, epoch E, moved 1, role 0 if O is the local card and 1
       otherwise, age kept
     - 1
   * - No valid way with signature S
     - Install by the victim rule, valid 1, moved 1, owner O, epoch E, role as
       above, new age stamp
     - 1

Every change with applied = 1 increments status register 4. A change is
applied whatever the membership holds, so a change to a card outside the
active membership leaves an entry that the next packet sees as a stale hit.
A change that is the resend of a guard after a link reset is dropped without
reading its set (section `Link reset`_).

Acknowledgements
----------------

After a change is applied, its acknowledgement waits in its tracker entry
until the transmit FIFO takes it. The entry stays taken until the
acknowledgement has left on bp_tx, which the core clock domain sees some
cycles later, and is then freed. Acknowledgements leave in the order in which
their entries were taken. Entries that wait only for an acknowledgement to
leave never hold a packet, so a far end that grants no credits stops further
changes once every entry is taken, or while guards remain once the transmit
FIFO is full, but never stops lookups.

The bound on acknowledgement time is as follows. While verdict_ready is 1,
transmit credits are available and changes arrive at no more than one per 16
clk cycles on average, every change transferred on bp_rx after the unit
stopped waiting for a resync answer (section `Resync`_) has its
acknowledgement transferred on bp_tx within 200 clk cycles of the change's
transfer.

Resync
------

The unit sends one resync message after every clear sequence that ends. It
is queued when the clear sequence ends, or when the link reset ends if that
comes later, once the transmit FIFO has room. A core reset that comes
before the resync of an earlier one has been queued, such as one during the
earlier clear, leaves one resync for both. A link reset that ends while the
unit waits for a resync answer queues one more, as given below. A resync
asks the far end to resend every change that it has not seen acknowledged.
The resync leaves after every message that was in the transmit FIFO when the
core reset came, and ahead of every acknowledgement queued after it.

Each resync carries a 16-bit resync number. The count restarts whenever both
reset ports are low at the same time, as at power-up, and may restart when
one is asserted within 2 clk cycles of the other's release. The first resync
after a restart has number 1, and each resync queued after it has the next
number, modulo 65,536. Any other core reset or link reset leaves the count
as it is, so no two resyncs between two restarts have the same number unless
65,536 more have been queued between them. The far end answers every resync
with a resync answer that echoes its number (integration guide, section
Clocks, resets and system rules, rule 3).

From a core reset until the answer to its last resync arrives, the unit
waits for the answer. It takes every received message from the receiver and
discards it, returning its credit, and acknowledges none. An answer ends the
wait when no resync is still to be queued and its number equals that of the
resync queued last. An answer in the head register when a link reset is
asserted is lost with it. Every other answer is discarded, whether the unit
waits or not, and none is counted in status register 6. An answer to a
resync queued before a later core reset or link reset therefore never ends
the wait. The count runs on over a reset that does not restart it, and at
a link reset, alone or with a core reset, the far end drops every answer
that it has not yet transferred.

The wait orders the changes after a core reset. Every change transferred on
bp_rx before the answer is discarded unacknowledged, so the far end resends
it after the answer. The changes taken after the answer therefore come in
the order in which the far end first sent them, each flow's older changes
before its newer ones, and a change lost by the core reset never comes
after a newer change of its flow has been applied, whatever that flow's way
then holds.

A link reset that comes after the resync has been queued and before it has
been sent loses it. When a link reset ends while the unit waits for an
answer, the unit queues a resync again, with the next number, and the wait
goes on. A link reset while the unit does not wait queues no resync.

Configuration
=============

Configuration operations
------------------------

A configuration descriptor has meta[63] = 1, its opcode in meta[59:56] and its
operand in desc_key[127:0]. Operand bits not listed below are ignored. Every
configuration descriptor returns one verdict of kind reply (3) with the reply
data, or of kind error (4) with the error code, and an operation that returns
an error changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 16 38 38

   * - Opcode
     - Name
     - Operand
     - Reply data [55:0]
   * - 1
     - Membership
     - [31:0] membership mask
     - 0
   * - 2
     - Card parameters
     - [4:0] card, [26:16] offset, [42:32] skip
     - 0, or error 1 if offset >= 2039, skip = 0 or skip >= 2039
   * - 3
     - Local card
     - [4:0] card, [8] stub disable
     - 0
   * - 4
     - Seed
     - [2:0] word, [127:64] data
     - 0, or error 1 for word 7
   * - 5
     - Cache read
     - [11:2] set, [1:0] way
     - Entry bits [55:0]
   * - 6
     - Cache write
     - [11:2] set, [1:0] way, [119:64] entry bits [55:0]
     - 0
   * - 7
     - Director read
     - [10:0] slot, [16] table (0 active, 1 shadow)
     - [7:0] slot entry
   * - 8
     - Status
     - [2:0] register
     - Register value
   * - 0, 9 to 15
     - Unknown
     -
     - Error 2

A seed write (opcode 4) sets S[64w+63:64w] from data for word w = 0 to 4,
S[350:320] from data[30:0] for word 5, and D from data[46:0] for word 6. A
cache write stores entry bits [55:0], and bits [63:56] read as 0. It leaves
the install counter alone. A local-card write (opcode 3) sets the local card
and the stub-disable bit together, so a write that means to change only one
of them gives the other its present value, which status register 0 returns.
Both are 0 after a core reset, and a link reset leaves them alone. Up to
release 1.3 operand bit 8 of opcode 3 was ignored, so software that sets it
there now disables stubs. A membership write always starts a rebuild, even
with an unchanged mask, and its reply comes once the rebuild has started, not
when it completes. A refused card-parameter write (error 1) starts no
rebuild.

Configuration writes must not leave two valid ways of one set with the same
signature. The outcome of a lookup in such a set is not specified.

Serialization
-------------

A configuration operation is serializing. It waits at issue until every
earlier operation has retired and the write queue is empty, then takes effect
and returns its reply in order. The descriptors behind it wait at the input
until its reply is ready. Every earlier descriptor therefore sees the state
before it, and every later descriptor sees the state after it.

On an idle unit the latency of a configuration descriptor is 7 cycles plus
the figure below. The clk cycles from the cycle in which an operation takes
effect to the cycle in which its reply is ready are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Opcode
     - Cycles after taking effect
   * - 3 to 6, 8, unknown
     - 0
   * - 1, 2
     - 1
   * - 7
     - 3
   * - 7, a shadow read that meets a row write of the rebuild
     - 4

Status registers
================

Status registers are read with opcode 8. All registers are 0 after a core
reset, and register 6 is also cleared by a link reset. The counters are 32
bits wide and wrap. The registers are listed below, and bits not listed read
0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Register
     - Content
   * - 0
     - [0] rebuild busy, [1] select bit, [15:8] table epoch, [20:16] local
       card, [21] stub disable
   * - 1
     - [31:0] active membership M
   * - 2
     - [31:0] membership last written
   * - 3
     - Moved evictions
   * - 4
     - Owner changes applied
   * - 5
     - Owner changes dropped, as not newer or as the resend of a guard
   * - 6
     - Unknown backplane messages discarded, not counting those discarded
       during a core reset and its clear
   * - 7
     - Clk cycles of the last completed rebuild

Latency and throughput
======================

The latency of a descriptor is the number of clk cycles from the edge at
which it is accepted to the first edge at which its verdict_valid is seen
high. It is 7 cycles for a descriptor that finds the input's skid buffer
empty and meets no hold. Every cycle in which the pipeline before issue
holds adds one cycle. The pipeline holds while a change operation takes the
issue slot, while a packet waits for a change of its flow, while a
configuration operation is in the unit, and while the verdict queue (8
entries) or the write queue (8 entries) has no slot to reserve.

After a hold, one descriptor stays in the skid buffer for as long as a
descriptor is accepted in every cycle, and each descriptor accepted in that
time has a latency of 8 cycles. The first cycle without a transfer on the
descriptor link empties the skid buffer, and the latency returns to 7.

The latency bound applies to every packet during which verdict_ready stays 1
and no configuration descriptor is in the unit, when the descriptors before
it keep the write rule below and no owner change is in flight around it.
For every such packet the latency is at most 10 cycles.

An owner change is in flight around a packet when, at any time from 30
cycles before the packet is accepted until its verdict, the change lies
between its transfer on bp_rx and the transfer of its acknowledgement on
bp_tx. A change that a core reset discards lies there until it is
discarded, and a change that a link reset drops, or whose acknowledgement a
link reset drops, until that link reset.

The write rule looks at the descriptors accepted since the descriptor link
last carried no transfer for 32 cycles, or since the clear sequence ended,
up to and including the packet. Among any three consecutive descriptors of
them at most one writes the cache. A packet
writes the cache when it is a miss or a stale hit whose director slot is
valid, unless step 4 of section `Packet lookup`_ applies, and a configuration
cache write also writes it. The rule holds whatever the sets and banks of
the descriptors, and traffic confined to one bank can reach the bound under
it. Writes in closer succession, such as a new flow in every cycle, hold the
pipeline for want of a write-queue slot, and the latency of the packets
behind them is not bounded by this rule. Configuration replies have no
latency bound of their own.

The throughput figures are listed below, each with verdict_ready held at 1.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Traffic
     - Verdicts per 1,000 clk cycles
   * - A hit offered in every cycle
     - 1,000
   * - A packet offered in every cycle, one in eight of a new flow, owner
       changes at no more than one per 16 cycles on average
     - at least 541

Resets and the clear sequence
=============================

Synchronizers
-------------

Each reset port drives a four-stage synchronizer in every domain that it
resets. The port asserts the first two stages asynchronously, and two plain
stages follow, so the internal reset both asserts and releases on a clock
edge of its domain. In test mode the synchronizers pass the port straight
through.

The timing below counts the rising edges of the domain's clock after the
port's edge, starting at 1. A port edge that comes inside the setup window
of edge 1 may take one edge more, which the values in parentheses give. The
unit guarantees both cases, and which of them occurs is free. Each reset
port must be held low for at least 8 cycles of every clock that it resets.

Core reset
----------

A core reset (rst_n) resets the pipeline, the tracker, the verdict queue,
the configuration and status registers, the seeds and the director
parameters. It leaves the backplane links running. The timing of its
assertion and release is listed below.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Event
     - clk edge after the port's edge
   * - Last edge at which desc_ready can be 1 (assertion)
     - 2 (3)
   * - Last edge at which a verdict can be transferred (assertion)
     - 3 (4)
   * - First edge at which registers run again (release)
     - 5 (6)
   * - First edge at which desc_ready is 1 (release)
     - 261 (262)

At assertion, every accepted descriptor whose verdict has not been
transferred by edge 3 (4) is lost, including descriptors accepted at edges 1
and 2 (3), and no verdict ever appears for it. A verdict waiting with
verdict_ready at 0 is lost, and verdict_valid falls without a transfer.
verdict_valid then stays 0 until a descriptor accepted after the reset has
its verdict.

After release the clear sequence runs for 256 cycles, which end at edges 5
to 260 (6 to 261). It writes every cache row and both director tables
invalid. desc_ready stays 0 from the assertion
until the clear ends. The first descriptor can be accepted at edge 261 (262)
and is handled like any other. A packet then gets a no-owner verdict,
because M is 0 and both tables are invalid.

On the backplane side, the receiver's entries are taken and discarded from
the assertion until the answer to the resync arrives, and each returns its
credit. Changes in the tracker are lost with their acknowledgements. Unknown
messages discarded during the core reset and its clear are not counted, and
those received after the clear, while the unit waits for the answer, are
counted. Messages already in the transmit FIFO are still sent. The transmit
FIFO takes no acknowledgement from clk edge 3 (4) of the assertion until the
resync has been queued, so acknowledgements still waiting in tracker entries
are lost. When the clear ends, the resync message is queued, and the unit
waits for its answer (section `Resync`_).

Link reset
----------

A link reset (bp_rst_n) resets both backplane links. The system asserts it at
both ends of a link together, and the two ends release it within 16 bp_clk
cycles of each other. It empties both FIFOs in both domains, sets the
transmit credit count to 0, stops credit pulses and clears status register
6. The configuration registers, the stub-disable bit among them, keep their
values. Tracker entries are dropped or kept as guards, as given below. A
link reset never holds desc_ready low, and descriptors and verdicts continue
throughout. The timing is listed below.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Event
     - bp_clk edge after the port's edge
   * - Last edge at which bp_rx_credit can be 1 (assertion)
     - 2 (3)
   * - Last edge at which bp_tx_valid can be 1 (assertion)
     - 3 (4)
   * - First edge at which a bp_tx_credit pulse is sampled (release)
     - 5 (6)
   * - First of the 8 credit pulses on bp_rx_credit (release)
     - 37 (38)
   * - Last of the 8 credit pulses on bp_rx_credit (release)
     - 44 (45)

The receiver waits 32 bp_clk cycles after the release of its internal reset,
with bp_rx_credit at 0, then returns its 8 credits in 8 consecutive cycles.
This wait is longer than the skew allowed between the two ends, so neither end
returns credits to the other while the other is still in reset. The unit sends
nothing until the far end's credits arrive.

Every change received before the link reset has one of the three outcomes
below.

1. It is applied, and its acknowledgement leaves on bp_tx.
2. It is lost without being applied or acknowledged. It was still in the
   receiver or its head register, or it waited in a tracker entry and had
   not been issued. That entry is freed, and the packets that waited for it
   go on.
3. It is applied, and its acknowledgement is not sent. Its tracker entry
   becomes a guard.

Which of the first two happens to a change still in the receiver or its head
register when the port edge comes is free, because it depends on the
synchronizers. Acknowledgements in the transmit FIFO at the assertion may be
sent up to edge 3 (4) or lost. An entry is freed 4 bp_clk cycles or more
after its acknowledgement was transferred on bp_tx, so a change whose
acknowledgement was not transferred, or was transferred less than 4 bp_clk
cycles before the port edge, has outcome 2 or 3. A change whose
acknowledgement was transferred earlier than that has outcome 1, or outcome
3 when its entry had not yet been freed. No message is taken or sent
twice.

After the link reset the far end resends the changes that it has not seen
acknowledged, in the order in which it first sent them (integration guide,
section Clocks, resets and system rules, rule 3). While guards remain, each
received change is compared with the oldest guard.

* If its signature and epoch equal the guard's, the change is the resend of
  an applied change. Nothing is written and status register 5 increments. The
  guard's entry takes the resend's owner and tag, stops being a guard and
  acknowledges the resend with applied = 0 in its turn, and the next guard
  becomes the oldest.
* Otherwise the oldest guard is released, because the far end has seen its
  acknowledgement, and the change is compared with the next guard.

Each comparison takes two clk cycles. Once no guard remains, a change is
taken into a free entry like any other. A guard never holds a packet and
keeps its entry taken, and a released guard frees its entry when the entries
taken before it have been freed. The guards are released in the far end's
order only if the far end has seen every change older than the oldest guard
acknowledged. They are, because a change that a core reset lost comes again
only after the resync answer, ahead of every change taken after the core
reset, and no change is taken and no guard made while the unit waits for
the answer (section `Resync`_). A link reset that comes
while guards remain makes guards of them again, with every other entry not
yet freed whose change has been issued, except guards already released. A
guard of a change whose acknowledgement the far end has seen stays until
the far end's next change releases it, however long the link is idle.

Outcomes where requests meet
============================

Order of operations
-------------------

Every outcome of the unit is that of one serial order of operations, each
applied whole. Descriptors stand in this order in acceptance order, and
owner changes in the order of their transfer on bp_rx. A change stands after
every descriptor that passed P3 before it was taken from the receiver, and
before every packet of its flow that passed P3 after that. Its place among
other descriptors that passed P3 after it was taken is free. Because the
moment a change is taken depends on the synchronizers, its place is free
between two bounds at the ports. It stands after every descriptor whose
verdict was transferred before the change's transfer on bp_rx, and before
every descriptor accepted after its acknowledgement was transferred on
bp_tx. A change that a link reset drops before it is issued has no place in
the order, and its resend takes the place of a change received then. A
change discarded while the unit waits for a resync answer has no place in
the order either. The install counter and the status counters advance in the
same order.

Lookup against install on one set
---------------------------------

Two packets of a new flow offered back to back give one install. The first
misses and installs, and the second reads the set after the correction by
the first's write and hits the new entry. The second verdict has hit 1, the
owner and role of the installed entry and epoch 0, and the install counter
advances once. With the stub-disable bit at 1 and a slot that names another
card, neither packet installs, both verdicts have hit 0 and the counter
stays (section `Packet lookup`_, step 4). When two new flows of one set arrive back to back, the
second's victim choice sees the first's install.

Owner change against packets of its flow
----------------------------------------

Packets of the flow that passed P3 before the change was taken see the old
owner. Every packet of the flow that passes P3 after that waits until the
change is applied and sees the new owner, or the old one if the change was
dropped as not newer. A link reset that drops the change before it is
issued (section `Link reset`_) releases the waiting packets, and they see
the old owner. At the ports, the verdicts of one flow therefore
change from the old state to the new one at a single point in descriptor
order, and that point lies within the bounds of section
`Order of operations`_.

A change to another flow of the same set can evict the way of a flow that
has packets in flight. Whether such a packet hits or misses depends on the
change's place in the serial order, which is free within those bounds.

Two changes to one flow
-----------------------

Two changes of one flow are applied in the order received and acknowledged
in that order. Packets between them see the first, and packets after the
second was taken see both. The second is applied if its epoch is newer than
the first's and dropped with applied = 0 otherwise. A packet that matched
both waits for both, or for the first alone when a link reset drops the
second before it is issued. A packet waiting on the second change is not held by a
third change that reuses the tracker entry of the first, so no packet and
change can wait for each other.

Configuration against traffic
-----------------------------

A configuration operation takes effect after every earlier descriptor has
retired and before any later descriptor passes the input. A seed write is
used by every later descriptor and by no earlier one, so back-to-back packets
of a new flow after a seed write give one install. A cache write is seen by
the next packet of its set. A cache read returns the entry after every
earlier descriptor.

A local-card write (opcode 3) is serializing as well, so every packet
accepted before it has retired, and every write that it queued has left the
write queue, before the local card and the stub-disable bit change. Remote
flows' packets accepted before it install their stubs by the old value of
the bit, and every packet accepted after it is decided by the new value. No
packet sees one of the two new values without the other.

Configuration against owner changes
-----------------------------------

No owner change is applied from the cycle after a configuration descriptor
passes P3 until its reply is ready. Changes applied before then stand before
the configuration operation in the serial order, and all others after it.
Changes are still taken from the receiver in that time, up to the number of
tracker entries. At the ports, the order of a configuration operation and an
owner change that has not been acknowledged is free. Each is applied whole, so
a cache read returns the entry either before or after the change, and a status
read counts the change or does not. A change acknowledged before a
configuration descriptor is accepted is seen by it, and a change transferred
on bp_rx after the configuration's verdict has been transferred is not.

Rebuild against lookups
-----------------------

Lookups use the active table throughout a rebuild. The select bit may change
at any clk edge, and each packet takes its director slot and its members mask
M from the table that was active when it issued. Packets that miss see the old
table up to one point in descriptor order and the new table after it. Every
descriptor accepted after a status read that shows the new table epoch sees
the new table. When M changes at the swap, hits on entries whose owner left
the membership become stale hits.

Rebuild against configuration
-----------------------------

A membership or card-parameter write during a rebuild restarts it from the
invalidation of the shadow table, with the membership last written. The
table epoch increments once, when the restarted rebuild completes. A read of
the active table during a rebuild returns the active table. A shadow read
during a rebuild holds the engine's shadow row writes for one cycle, and its
examination of candidates goes on. Its result is free among
the value that the shadow slot held when the rebuild started or last
restarted, invalid, and the slot's final value, according to the engine's
progress. A held cycle counts in status register 7. After the
rebuild completes, the shadow table holds the previously active table.

Core reset alone in mid-traffic
-------------------------------

The descriptors lost, the verdict lost and the timing are those of section
`Core reset`_. No verdict after the reset comes from a descriptor accepted
before it, even with verdict_ready at 0 and the pipeline full at the
assertion. The link keeps running, the credit count of the far end is never
exceeded, and every change in the receiver at the assertion or sent by the
far end after it is discarded without acknowledgement until the answer to
the resync arrives (section `Resync`_). Every change transferred on bp_rx
after that answer is taken in its turn, because the answer passes the
receiver in order with the changes. The first access after the reset is the
descriptor accepted at edge 261 (262), which behaves as in a unit that was
never used: the local card and the stub-disable bit are 0, so a packet whose
slot names another card installs its stub again once the first table is
active. The first change taken after the answer is applied normally.

Link reset alone in mid-traffic
-------------------------------

Descriptors and verdicts flow without a pause, and the timing is that of
section `Link reset`_. The local card and the stub-disable bit keep their
values. Packets of a flow whose change was lost keep the old owner until the
far end resends the change. The first access after the link reset is the far
end's first message after it has received credits. While the unit still
waits for the answer to a resync it is discarded (section `Resync`_). While
guards remain it is compared with the oldest guard, and it is otherwise
taken and applied like any other (section `Link reset`_). The unit's first
message after the link reset leaves once the far end's first credit has been
counted.

Both resets together
--------------------

When both resets are asserted, each acts as given for it. The resync,
numbered 1, is queued when the clear ends, or when the link reset ends if
that is later, and leaves once the transmit link has credits. The unit
discards received messages until the answer to its last resync arrives, and
a link reset that ends while it waits queues a resync again, as given in
section `Resync`_.

Modes
=====

The unit has two modes. In functional mode scan_en and test_mode are 0. In
shift mode both are 1, both clocks run with a 10 ns period, and the 16 scan
chains shift from scan_in to scan_out. In test mode the macros' chip enables
are held off, and the reset synchronizers pass the reset ports straight
through.
