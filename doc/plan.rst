========================
Mamore-MLW specification
========================

Mamore-MLW (block ``mlw``) is the journaled mirror-log writer of the
dual-controller storage interconnect chip. The write cache hands it every
cached host write as an append. The block stamps each append with a header
carrying a sequence number and a CRC32C of the payload, packs the appends of
each log queue into 256-byte lines, and sends the lines over four TX lanes of
the link PHY into a log ring in the partner controller's memory. It keeps a
copy of every line sent until the partner has made it durable, which the
block learns by sending a zero-length flush read and receiving its
completion on one of two RX lanes. The completion advances the committed
sequence of the queues it covers, which is reported back to the write cache,
and frees the retained lines. After a link retrain every retained line is
sent again, and the partner drops the lines that it already holds.

The block is built in ASAP7 as one flat hardened block with a core clock of
1.0625 GHz (period 0.941 ns), 18 SRAM macros and about 50,000 placed cells.
Its ports and registers are specified in the document *Mamore-MLW ports and
registers*. This document gives the function, the formats, the protocol
rules, the budgets and the floorplan.

Data flow
=========

Appends enter on the west side. The ingress checks the descriptor, assigns the
queue's next sequence number, computes the CRC32C at 16 bytes a cycle and
writes the payload beats, followed by two header beats, into the ingress
FIFO. The packer takes one beat a cycle, byte-aligns it at the queue's fill
offset and writes it into the queue's open line slot in the pack banks. A line
that closes is drained by the framer in 8 cycles into the retain ring, and
its tag is written into the tag array. The framer then reads the line back
two words a cycle, adds a header beat and sends it as a 14-beat frame over
the four TX lanes. After batch ends and after every fourth line it sends a
flush read. The commit tracker records each flush, matches completions
arriving from the RX lanes, moves the retain head and reports committed
sequences on the west side. Registers are reached over AHB-Lite on the north
side.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``mlw_ingress``
     - Append port, descriptor check and rejection, next sequence per queue,
       CRC32C at 128 bits a cycle, ingress FIFO (two banks of 64 x 64 bits)
       with a 64-entry sideband FIFO in flops holding each beat's queue,
       valid bytes, kind (payload, first or second header beat) and batch end
   * - ``mlw_packer``
     - Byte aligner, fill offset and next line sequence per queue with a
       same-queue bypass, masked writes into the pack banks, line slot pool,
       line close on full, batch end, idle timeout or disable
   * - ``mlw_framer``
     - Drain of closed lines into the retain ring, tag array (128 entries in
       flops), batch-end FIFO, partner line address, link frames, two-bank
       read through the even and odd 4:1 muxes and the gearbox to 160 bits,
       flush decisions, replay from the retain head after a retrain
   * - ``mlw_tx_lane`` (4)
     - Flight and launch registers of one lane at its pins, port buffers and
       the lane's forwarded clock through ``mlw_clk_fwd``
   * - ``mlw_rx_lane`` (2)
     - Capture at ``rx_fclk``, 8-entry crossing FIFO with Gray pointers into
       ``core_clk``
   * - ``mlw_commit``
     - Outstanding-flush table, pending batch-end record per queue,
       completion acceptance with the candidate register and the walk of
       superseded entries, committed sequence per queue and its reports,
       retain head, epoch, post-reset guard
   * - ``mlw_queue_table``
     - Queue descriptors (ring base and configuration) in SRAM, idle
       counters and the close scanner
   * - ``mlw_regs``
     - AHB-Lite slave on ``fabric_clk``, register bank, request and
       acknowledge crossing into ``core_clk``, cross-domain reset
       synchronizers
   * - Wrappers
     - One per SRAM type, ``mlw_clock_gate``, ``mlw_sync``,
       ``mlw_reset_sync`` and ``mlw_clk_fwd``

The number of log queues is the parameter ``NUM_QUEUES``, which is frozen at
9. The RTL accepts 8 to 14, and queue numbers are always 4 bits wide.
Synthesis gives about 41,600 cells with 8 queues and 46,300 with 14, and each
queue adds about 900 cells once placed. With repair, tree and hold buffers, 9
queues come to about 49,800 placed cells and 10 queues to about 50,700, so 9
lies nearest to the planned 50,000. The routed layout of commit bef2e07 has
49,628 placed cells.

The pipeline keeps one beat a cycle from the append port to the pack banks.
The ingress's next sequence and the packer's fill offset of each queue are
registered with a bypass from the stage that updates them, so that
back-to-back appends and beats of one queue advance them without a bubble. On the TX side a retain read takes one cycle
through the SRAM and the first mux stage into a register beside the array,
then the gearbox stage, the framer's output register, and the flight and
launch registers of each lane. The descriptor SRAM answers a framer read two
cycles after the request.

Memories
========

Sizes are taken from the platform LEFs. The platform's timing views of these
macros are typical-only (0.7 V, 25 C), so every timing figure that rests on
them below is an estimate, and their instances carry a 10% derate. The
project has its own behavioural model of each macro with the pins of its LEF,
because the platform models of the register files have one port and OR their
writes, and ``fakeram7_64x28`` has only an empty stub.

.. list-table::
   :header-rows: 1
   :widths: 17 20 6 15 30 12

   * - Function
     - Macro
     - Count
     - Size (um)
     - Organisation
     - Clock gate
   * - Retain buffer
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - 128 lines of 16 words, word w of a line in bank w mod 8
     - one per bank
   * - Pack lines
     - ``fakeregfile_128x64``, 1W 1R, bit mask
     - 4
     - 8.36 x 33.6
     - 16 line slots of 8 rows x 256 bits
     - one per port (8)
   * - Ingress FIFO
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - 64 entries x 128 bits
     - none
   * - Outstanding flushes
     - ``fakeram7_64x28``
     - 2
     - 14.63 x 6.0
     - 64 entries x 56 bits
     - none
   * - Queue descriptors
     - ``fakeram_32x46``
     - 2
     - 6.08 x 11.2
     - 32 entries x 92 bits, one per queue
     - none

Every macro has its signal pins on M4 along its west edge in R0 (the long edge
for all but ``fakeram7_64x28``) and its supply on horizontal M4 straps. The
obstructions cover M1 to M4 only, so M5 to M7 route over the macros. A read
gives its data after the clock edge, for use in the next cycle, and a two-port
register file returns the old data when one address is read and written in
the same cycle. No SRAM content is reset.

Pack banks. Slot s, row r (0 to 7) is address 8s + r. Bank b holds bytes
8b to 8b + 7 of each 32-byte row, so line byte j is in row j / 32 and bank
(j mod 32) / 8, at bits 8k + 7 to 8k with k = j mod 8. A packer write of at
most 16 bytes touches at most three banks, each at its own row and mask. A
drain reads all four banks at one row a cycle.

Retain banks. A word is 16 bytes (line bytes 16w to 16w + 15). Word w of line
i is in bank w mod 8 at address 2i + w / 8. A drain writes one pack row
(words 2r and 2r + 1) a cycle into an even and an odd bank, and zeroes every
byte at or beyond the line's fill. TX reads words 2k and 2k + 1 a cycle, again
from one even and one odd bank.

Descriptor banks. Entry q of bank 0 holds RING_BASE of queue q and entry q of
bank 1 holds RING_CONFIG. The framer's reads take priority, register accesses
wait, and the idle scanner uses the remaining cycles.

Appends
=======

An append is one descriptor and max(1, ceil(length / 16)) data beats of 16
bytes. The descriptor travels with the first beat of the append, which is the
first beat accepted after reset or after the last beat of the previous
append. There is no last flag, since the ingress counts beats from the length.
Byte k of a beat is ``wc_app_data[8k+7:8k]``.

.. list-table:: Descriptor (``wc_app_desc``)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - length
     - payload bytes, legal 1 to 4096
   * - 13
     - batch_end
     - the append ends a batch, so its line closes after its header
   * - 15:14
     - reserved
     - ignored, stored in the header as received
   * - 51:16
     - LBA
     - 36 bits
   * - 59:52
     - volume
     - 8 bits
   * - 63:60
     - queue
     - 0 to ``NUM_QUEUES`` - 1

An append is rejected when its queue is ``NUM_QUEUES`` or above, when its
queue is disabled, or when its length is 0 or above 4096. Its beats are still
accepted and discarded (one beat for length 0), no sequence number is used
and REJECT_COUNT is incremented. The last beat carries length mod 16 valid
bytes (16 when that is 0), and the bytes above them are ignored.

Every accepted append takes its queue's next append sequence, a 32-bit number
that then increments modulo 2\ :sup:`32`. The queue's enable is sampled with
the first beat, so an append whose first beat has been accepted is completed
even if its queue is disabled meanwhile.

Byte stream, header and CRC32C
==============================

The byte stream of a queue contains, for each accepted append in sequence
order, the payload followed by its 32-byte header. The header follows the
payload because the CRC is known only once the payload has passed. Fields are
little-endian.

.. list-table:: Append header
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Field
   * - 0 to 3
     - magic 0x48574C4D (bytes 4D 4C 57 48, "MLWH")
   * - 4 to 7
     - append sequence
   * - 8 to 15
     - descriptor, 64 bits as received
   * - 16 to 19
     - CRC32C of the payload
   * - 20 to 31
     - zero

The CRC32C uses the Castagnoli polynomial 0x1EDC6F41 in its reflected form
(0x82F63B78), an initial value of 0xFFFFFFFF and a final XOR of 0xFFFFFFFF,
over the payload bytes in order. The CRC of the ASCII string "123456789" is
0xE3069283. The ingress computes it over 16 bytes a cycle, and a partial last
beat may take extra pipeline cycles before the two header beats are written.
The port accepts no beat in the two cycles that write the header beats, so a
4 KiB append occupies the port for 258 cycles.

Lines and the slot pool
=======================

The stream of each queue is cut into lines of 256 bytes. A queue has at most
one open line. A line is closed when:

1. it is full,
2. the header of a batch-end append has been packed into it,
3. the queue's idle timeout expires while the line holds at least one byte, or
4. the queue is disabled while the line holds at least one byte.

A line closed early is padded with zero bytes, and its frame states the fill
(1 to 256 bytes). The next byte of the queue opens a new line. Each closed line
takes the queue's next line sequence, a 32-bit number that starts at 0 after a
core reset, can be written while the queue is disabled and increments
modulo 2\ :sup:`32`. Lines from all queues go to the link in the order in which
they close.

Idle and disable closes enter the packer pipeline as an empty append of their
queue, so they are ordered with the real beats of that queue. A close that
reaches the packer when the queue's line holds no byte has no effect. The
idle counter of a queue counts every core cycle since the packer last wrote to
the queue, saturates at 0xFFFF and is cleared when the queue's close is
accepted. The queue table scans one queue a cycle, round robin, reading its
RING_CONFIG in cycles in which the framer leaves the descriptor SRAM free, and
requests a close when the queue's line is open and either the queue is
disabled or its timeout is non-zero and reached.

While the descriptor SRAM is free, each queue is compared once every
``NUM_QUEUES`` cycles, and the request is raised in the cycle after a compare
that finds the timeout reached. The close is therefore requested at most
``NUM_QUEUES`` cycles after the count reaches the timeout (9 cycles), unless
its compare is dropped. A request is raised for one cycle, one at a time, and
a compare made in a cycle in which another request is raised is dropped and
made again on the next round. Only the request of the queue compared just
before can fall in that cycle, and each time it delays the close by
``NUM_QUEUES`` cycles. It can do so in successive rounds only while that queue
takes new bytes and is either disabled or has a timeout below
``NUM_QUEUES`` - 3 cycles.

From the request, the line's header beat reaches the TX pins 22 cycles later
when the link is up with no line or flush waiting and no drain in progress.
The line reaches the framer after 3 cycles (the packer's close stage and
closed-line queue), its drain takes 10 (acceptance, eight rows and the move of
the retain tail), the header fetch takes 6 (tag, line sequence, descriptor and
partner address), and the header beat passes the framer's output register and
the lane's flight and launch registers in 3.

The pack banks hold 16 line slots. A queue takes a slot when its line opens,
and the slot is freed when the framer has drained it. With 9 queues (and with
up to 14) every queue can hold its open line and at least two slots remain for
lines that are closing. A queue whose line has closed takes a free slot, or waits
for a drain to free one. No line of another queue is ever closed to make room.
Bytes arrive at 16 a cycle at most, so a full line closes at most once in 16
cycles, while a drain takes 8.

Retain ring and tag array
=========================

The retain ring holds 128 lines. Retain positions are 8 bits wide (the 7-bit
line index and a wrap bit) and are compared modulo 256. Three positions
describe the ring: ``retain_head`` is the oldest line not yet freed and is
owned by the commit tracker, ``retain_tail`` is the next line to be drained,
and the send pointer is the next line to be sent. The ring is full when
``retain_tail - retain_head`` is 128 (mod 256), and the drain then waits.

The tag array holds, for each ring line, a 21-bit tag written at drain:
queue (4 bits), the low 8 bits of the line sequence, fill minus one (8) and
batch end (1). The header beat of a first transmission and of a replay is
built from the tag, so the pack slot can be reused as soon as the line has
been drained. The full line sequence is rebuilt at send from the queue's next
line sequence N and the stored low bits s as N - ((N - s) mod 256). This is
exact because at most 128 retained lines and 16 closing lines of a queue
exist, so N lies 1 to 144 above the line's sequence. It holds only while
NEXT_LINE_SEQ does not move under a retained line, which the rule for
software in the document *Mamore-MLW ports and registers*, section
Registers, ensures.

A drain write and a TX read of the same bank in the same cycle cannot both be
served. The drain wins, and the TX read is done a cycle later. The gearbox
holds enough data to ride over such a delay, so the beats of a frame stay
consecutive.

Link frames
===========

A beat is 160 bits. Lane n carries beat bits 40n + 39 to 40n on ``txN_data``,
and the four ``txN_valid`` carry the same valid. An idle beat has valid 0 and
data 0. ``tx_fclk[n]`` is ``core_clk`` inverted, so data change on the
forwarded clock's falling edge and the partner samples on its rising edge.

A line frame is 14 consecutive beats, one header beat followed by 13 data
beats. Data beat k (0 to 12) carries line bits 160k + 159 to 160k, where line
bit 8j + i is bit i of line byte j. Beat 12 carries line bits 2047 to 1920 in
its bits 127 to 0 and zero above. A link-down cuts a frame, and the partner
drops a cut frame. A flush read is a single beat and never falls inside a
frame.

A frame starts only when its header beat and its first two word pairs are
ready, and its beats then follow without a gap. Under saturated traffic about
1% of frames are followed by one idle beat.

.. list-table:: Line header beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 3:0
     - type, 1 for a line
   * - 7:4
     - queue
   * - 15:8
     - fill minus one
   * - 16
     - batch end
   * - 17
     - replay, set when the line is sent again after a retrain
   * - 23:18
     - zero
   * - 31:24
     - epoch
   * - 63:32
     - line sequence
   * - 95:64
     - partner line address, RING_BASE + (line sequence mod 2\ :sup:`ring_log2`),
       modulo 2\ :sup:`32`, in 256-byte units
   * - 159:96
     - zero

.. list-table:: Flush beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 3:0
     - type, 2 for a flush read
   * - 15:4
     - flush tag
   * - 23:16
     - zero
   * - 31:24
     - epoch
   * - 159:32
     - zero

A completion is one beat on either RX lane with ``rxN_valid`` set, carrying
the flush tag in ``rxN_data[11:0]`` and the epoch in ``rxN_data[19:12]``.
Either lane may carry any completion, and completions may arrive in any
order.

Flush and commit
================

A flush read orders every write sent before it, so its completion proves that
every line sent before it is durable. The framer decides when a flush is sent
and the commit tracker allocates its entry.

Flush issue. A flush is sent after every line sent whose tag has batch end
set, and after every fourth line sent outside a replay. The line count
restarts after every flush and at link-down. A flush is sent only when it is
allowed (link up and the post-reset guard over) and the outstanding-flush
table has a free entry. While a flush is due and the table is full, TX waits.
Lines whose flush is not yet due are still sent. A flush that is due but not
allowed is owed. Lines go on being sent during the guard, and the
flushes that fall due meanwhile are merged into the owed one, which is sent
as soon as the guard ends and before any further line. Outside the guard,
flushes are never merged.

Flush tags. The tag is a 12-bit flush serial that starts at 0 after a core
reset and increments with every flush sent. The table entry is the tag's
low 6 bits. The outstanding flushes are the serials from ``flush_head`` up to
but not including ``flush_tail``, at most 64 of them. A completion must reach
the RX pins within 4096 flushes of its own flush. Later, the serial has
wrapped, and the completion could match a newer flush with the same tag and
epoch. The partner and the link must keep this bound, which the interface
document states for the RX lanes.

Table entry. Each entry holds 56 bits, packed from bit 0. Flush bank k holds
bits 28k + 27 to 28k.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Field
     - Bits
     - Meaning
   * - pointer
     - 7:0
     - send position after the last line sent before the flush
   * - has_batch
     - 8
     - the flush carries a batch end
   * - queue
     - 12:9
     - queue of that batch end
   * - sequence
     - 44:13
     - append sequence of that batch end
   * - epoch
     - 52:45
     - epoch when sent
   * - spare
     - 55:53
     - zero

Batch-end FIFO. The framer keeps a 16-entry FIFO of batch ends, each holding
a retain position, a queue and a batch sequence. An entry is pushed when a
batch-end line is drained, and the drain of a batch-end line waits while the
FIFO is full. The entry is popped when the line at its position is sent, the
first time or in a replay. A flush that follows a batch-end line sent outside
a replay takes has_batch = 1 with that entry's queue and sequence, and its
completion commits them. Every other flush has has_batch = 0. An owed flush
into which several flushes were merged carries the latest batch end sent
before it. The earlier ones commit through the sweep of its completion or
through a later flush of their queue.

Pending record. The commit tracker keeps one record per queue (valid,
sequence, position), written when a batch-end line of the queue is drained to
retain position pos, with the sequence of its batch-end append. A newer batch
end of the queue overwrites the record. The record serves the sweep, and so
the replay flush and merged flushes.

The drain notice, which pushes the FIFO and writes the record, is sent when
the framer accepts the closed line, before its rows are copied. No flush can
point past the line until it has been copied and sent.

The FIFO is needed because the drain can run far ahead of the link. With
one-line batches a batch-end line drains in 8 cycles and takes 15 on the link
with its flush. Drained batch-end lines pile up ahead of the link, and by the
time a line is sent the record of its queue already holds a newer batch end
that no flush covers yet. A lookup of the record at send would find no match,
and under steady traffic the sweep would never reach the record either, so
the queue would never commit.
The FIFO carries each batch end from drain to send, so the flush that follows
a batch-end line names that line's own batch, and every completion commits
the batch sent just before its flush. A full FIFO costs no throughput,
because 16 lines waiting to be sent keep the link busy for at least 224
cycles.

RX rate. The commit tracker pops both RX lanes in every cycle outside reset,
so a lane's 8-entry crossing FIFO holds only the beats still crossing. The
write side counts a beat until its pop has come back. The write pointer
crosses in two ``core_clk`` edges, the pop follows at the next edge, and the
read pointer returns in two ``rx_fclk`` edges, so a beat is counted at the
four ``rx_fclk`` edges after its own, or six when both synchronizers resolve
an edge late. At equal clock rates a run of back-to-back beats therefore
takes at most six entries in the write side's count, which leaves two spare.
When ``rx_fclk`` runs faster than ``core_clk`` by a fraction e, a burst of B
beats gets ahead of the pops by less than eB + 1 entries, so no beat is lost
while eB < 1. A burst carries at most one answer per flush. When it starts, at
most 4096 flushes can still be answered, and while it lasts the block sends at
most one flush every 15 core cycles (a 14-beat frame and the flush beat), so B
is at most 4096 x 15 / 14, under 4400. The partner therefore keeps ``rx_fclk``
at most 200 ppm faster than ``core_clk``, which gives eB < 0.88.

Acceptance. A popped completion with tag t passes only if all of these hold:

* the core-synchronized link is up,
* the post-reset guard is over,
* its epoch equals the current epoch,
* (t - ``flush_head``) mod 4096 < (``flush_tail`` - ``flush_head``) mod 4096.

Any other completion is dropped. It has no effect, except that from release
1.1 it is counted in DROP_COUNT. Completions that pass are
merged into one candidate register, which keeps the newest tag in the window.
A completion older than the candidate, or than the completion being
processed, is superseded and dropped at once. The tracker accepts the
candidate when it has finished with the previous completion.

Effect of an accepted completion with tag t, entry E and pointer P:

1. Superseding. Every outstanding flush older than t is retired,
   ``flush_head`` := t + 1, and their later completions fall outside the
   window and are dropped.
2. Release. ``retain_head`` := P, which frees every line before P.
3. Own batch. If E.has_batch is set, the committed sequence of E.queue
   becomes later_of(committed, E.sequence).
4. Sweep. Every queue whose record is valid with
   (pos - old head) mod 256 < (P - old head) mod 256 takes
   later_of(committed, record sequence), and its record is cleared. The old
   head is ``retain_head`` before this completion.
5. Walk. The tracker then reads the superseded entries, from the old
   ``flush_head`` up to t, one table read a cycle. Every entry with has_batch
   set commits its queue with later_of, because completion t proves that
   every flush sent before t is durable as well. An allocation takes the table
   port ahead of a walk read.

later_of(a, b) is b when (b - a) mod 2\ :sup:`32` lies in 1 to
2\ :sup:`31` - 1, and a otherwise.

A completion that passes while the tracker walks waits in the candidate
register, up to one cycle per entry still to be read. A link-down aborts the
walk. A queue that the walk had not reached has either had its record swept
by completion t, which committed a newer batch end, or still holds a valid
record, which the sweep of the replay flush's completion commits.

When a drain writes a queue's record in the same cycle as a sweep clears it,
the new record is kept, because its line is at the tail and no completion can
cover it yet.

Wrap-around. Every comparison is modular: append and line sequences in 32
bits (later_of), retain positions in 8 bits (the ring holds at most 128 of
256 positions), flush serials in 12 bits (at most 64 of 4096 outstanding) and
epochs by equality in 8 bits. The pointers are one bit wider than the ring
index so that a full ring differs from an empty one.

Reports. Every change of a committed sequence raises a report on
``wc_commit_*`` with the queue and its value when the report is sent. A queue
owes at most one report, so two changes before a report give one report with
the final value, and the reports of one queue are strictly later in the sense
of later_of. After an accepted completion the own queue is reported first, in
the cycle after the update. The queues changed by the sweep follow, one a
cycle, round robin, starting above the last queue that a round-robin report
named, and then those changed by the walk, which continue the same round.
Writing NEXT_SEQ = v sets the committed sequence of the queue to v - 1
without a report. The write wins over a commit of the queue in the same cycle
and withdraws a report still owed for the queue.

Commit latency. For a completion that finds the commit tracker idle, the
report of its own queue must reach the ``wc_commit_*`` pins within 10 core
cycles plus one ``rx_fclk`` cycle of the completion beat at the RX pins (the
specification's target). The tracker is idle when no completion is in its
accept engine or walk. Reports still owed do not delay the own queue's report,
which goes first.

Retrain and replay
==================

When the core-synchronized ``phy_link_up`` falls, TX stops at the next beat
(cutting a frame if one is in progress), the outstanding-flush table is
emptied (``flush_head`` := ``flush_tail``), owed flushes are dropped, and the
8-bit epoch increments. A flush allocation in the same cycle loses to the
clear. No flush is sent while the link is down.

The framer acts on a rise once the synchronized link has been up for two
cycles. It then sends every retained line again, from ``retain_head`` up to
the tail as it stood at the rise, in order and with the replay bit set. No
flush is sent during the replay, and one flush with has_batch = 0 follows its
last line, even when nothing was replayed. New lines follow with the normal
flush rules. The first link-up after a core reset is treated as a rise, so an
empty replay takes place and its flush is owed until the guard ends, taking
in any flush merged into it meanwhile. The partner drops lines it already
holds by queue and line sequence. Commits after a retrain come from the sweep of the
replay flush's completion. A link-down during a replay ends it, and the next
rise replays again from ``retain_head``.

The epoch makes every completion of a flush sent before the fall useless,
including completions that arrive after one or more further retrains, for up
to 255 retrains.

Resets
======

``core_rst_n`` resets the core domain and, through a synchronizer in each
lane's own clock, the RX capture and the write side of each crossing FIFO.
``fabric_rst_n`` resets the fabric domain. Both are active low and are
asserted asynchronously at the pins. The reset synchronizer of each domain
(in ``core_clk`` and in ``fabric_clk``) takes both edges through its two
flops. Its output falls at the second rising edge of the domain's clock after
the pin falls and rises at the second after the pin rises, one edge later if
the pin changes inside the first flop's setup window, and it changes only at
edges of that clock. The domain's registers are therefore reset at the third
edge after the pin falls and leave reset at the third after it rises. Every
other register has a synchronous reset or none. With ``scan_mode`` set, every
synchronizer is bypassed.

Each domain's reset is also synchronized into the other, where it clears that
domain's half of the register handshake. The core reset's copy in
``fabric_clk`` (``core_ready``, FABRIC_STATUS bit 0) is taken in the same way
as the domain resets, so it falls at the second ``fabric_clk`` edge after
``core_rst_n`` falls. The fabric reset's copy in ``core_clk`` is asserted
asynchronously and released through two stages. It only clears the core half
of the handshake and qualifies no register load or enable. The synchronizer
of each RX lane in its ``rx_fclk`` is also asserted asynchronously, so a
stopped ``rx_fclk`` still holds its lane's write side in reset.

No port accepts a transfer while the logic behind it is in reset.
``wc_app_ready`` is the ingress's ready register ANDed with the core domain's
synchronized reset, and ``ahb_hreadyout`` is the slave's ready register ANDed
with the fabric domain's. Each is low in every cycle in which that reset is
low and changes only at edges of its clock, so no beat or address phase is
taken at an edge at which the logic behind the port is reset. Beats taken at
the first and second ``core_clk`` edges after ``core_rst_n`` falls enter the
ingress before it is reset, and are lost with its contents like any beat
accepted before a reset. An address phase taken at the first or second
``fabric_clk`` edge after ``fabric_rst_n`` falls has its data phase cut by the
reset. The outcome at each port, for an access in the first cycles after each
reset and for a transfer that a reset cuts short, is given in the document
*Mamore-MLW ports and registers*, section Resets at the ports.

Core reset alone. Every queue is disabled, open lines and the contents of the
ingress FIFO and pack slots are lost, the retain ring and the flush table are
emptied, and every next sequence, next line sequence and flush serial returns
to 0, every committed sequence to 0xFFFFFFFF and the epoch to 0. The
descriptor SRAM keeps its contents. ``wc_app_ready`` is 0 from the second
``core_clk`` edge after ``core_rst_n`` falls, ``wc_commit_valid`` and every
``txN_valid`` are 0 from the third, and completions are dropped. In the fabric
domain ``core_ready`` falls at the second ``fabric_clk`` edge after
``core_rst_n`` falls. From then on every core address answers ERROR in the
two-cycle form, with writes dropped, and a transfer that was waiting for its
acknowledge ends with ERROR. A transfer whose acknowledge arrived before then
ends normally. Fabric registers answer normally. After the release,
completions are dropped and no flush is sent until 4096 core cycles have
passed with the synchronized link up, and the count restarts from 0 whenever
the link falls before it ends. The guard is over twice the 1.9 us flush round
trip, because flushes sent before the reset may still be answered, and it
counts only while the link is up because those answers can only arrive then.

Recovery after a core reset loads each queue's NEXT_SEQ with its last
reported append sequence plus 1 and its NEXT_LINE_SEQ with the line sequence
that the partner expects next, and then enables the queue. It does so only
after the guard has ended and no line sent before the reset is still in
flight, because the partner would otherwise drop new lines as duplicates or
take an old line after the new count.

Fabric reset alone. The AHB slave and the fabric half of the handshake are
reset. The core domain keeps every register, and traffic goes on. The core
half of the handshake is cleared. A core register write that the fabric reset
hits takes effect whole or not at all, because the load enables of the core
registers come from the handshake's state register and never from the reset
copy.

Minimum lengths. A register with a synchronous reset needs one edge of its
clock while its synchronized reset is low, and every pipeline keeps its valid
bits in such registers, so one edge clears a pipeline. The longest chain that
a reset must clear in one clock is a two-flop synchronizer followed by one
register stage, either the domain's own reset synchronizer or a synchronizer
from the other domain. It takes at most three cycles of that clock, or four if
its input changes inside the first flop's setup or recovery window. The
minimum lengths below give at least four times that in every clock, and twice
that in both clocks together for a chain that passes from one domain into the
other.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Reset
     - Minimum low time
     - With every clock running
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles, 16 ``fabric_clk`` cycles and 16 cycles of each
       running ``rx_fclk``
     - 60.2 ns
   * - ``fabric_rst_n``
     - 16 ``fabric_clk`` cycles and 16 ``core_clk`` cycles
     - 40 ns

A stopped ``rx_fclk`` holds its lane's write side in reset until the clock
runs again and two of its edges have passed. The read side of the crossing
FIFO stays empty until the write side's release has come back through a
synchronizer and two further flops, so the two Gray pointers never start
apart. ``phy_link_up`` gates capture and completion acceptance only and resets
no pointer.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 20 30 15 35

   * - Clock
     - Source
     - Period
     - Contents
   * - ``core_clk``
     - pin at the west edge centre
     - 0.941 ns
     - every unit but the two below, and the TX launch
   * - ``tx_fclk0`` to ``tx_fclk3``
     - generated, inverted ``core_clk``, on ports ``tx_fclk[3:0]``
     - 0.941 ns
     - no registers
   * - ``rx_fclk0``, ``rx_fclk1``
     - pins inside each RX lane's group, east edge
     - 0.941 ns
     - capture and the write side of the lane's crossing FIFO
   * - ``fabric_clk``
     - pin at the north edge centre
     - 2.5 ns
     - AHB slave and register bank

``core_clk``, ``rx_fclk0``, ``rx_fclk1`` and ``fabric_clk`` are mutually
asynchronous. The periods are rounded down to the picosecond.

Two modes are timed. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In
``shift`` every clock pin runs at 10 ns (100 MHz), and ``scan_en`` = 1 and
``scan_mode`` = 1 are held by case analysis. Scan capture is not timed.

The design is fully scanned with mux-D flops. Sixteen chains each stay in one
domain: 0 to 12 on ``core_clk``, 13 on ``fabric_clk``, 14 on ``rx_fclk0`` and
15 on ``rx_fclk1``. The flops of the reset synchronizers are not scanned, and
no chain ends on a synchronizer's first stage. The clock gates of the retain
and pack banks take ``scan_en`` as their test enable.

Clock structure. Every ``core_clk`` sink and every ``tx_fclk`` pin sees an
insertion delay of 280 to 350 ps at SS, with a skew within 80 ps. The tree
is padded at the root, and as built its mean is 309.1 ps (sign-off run of
commit bef2e07). Each TX lane has its own subtree at its pins. One branch
feeds the lane's launch flops early in the legal range, and the other feeds
``mlw_clk_fwd`` and the port buffer of ``tx_fclk[n]`` through a tuned delay
that sets the lane's window (57.5 to 62.4 ps later in the flow's clock
report). Lane-to-lane ``tx_fclk`` skew stays within 100 ps. Each
``rx_fclk`` has a local tree of at most 150 ps at SS with all capture flops
of the lane within 25 ps. ``fabric_clk`` has its own tree from the north pin.

The forwarded clocks are placed in two steps. The tree aims each lane's
``tx_fclk`` at 342 ps, 8 ps under the limit, because the estimates that it
is built on missed the extracted arrival of single lanes by -1.3 to +4.0 ps.
After detailed routing an ECO step extracts the layout as the sign-off run
does and resizes the last delay cell of each lane toward 346 ps, which
leaves 4 ps for the difference between the flow's extraction and the
sign-off run's (about 1.4 ps as measured). Every ps that the forwarded clock
comes later adds a ps to the lane's late margin and takes one from its early
margin, which has more than 35 ps to spare. Only the resized cells move, and
only their nets are routed again.

Clock-path slew. Both SDC files limit the slew on every clock path to 60 ps
(``set_max_transition -clock_path``), and the limit holds at every pin of
every tree at each corner and mode of the final layout. The slow corner
binds. A clock wire's slew at its far end grows with the square of its
length, so a long run is cut into segments of equal length with a repeater at
each cut. The segment length comes from a chain of equal repeaters, each
driving one segment into the next, estimated at SS with the sign-off
extraction rules:

.. list-table::
   :header-rows: 1

   * - Segment (um)
     - 40
     - 60
     - 80
     - 100
     - 120
     - 150
   * - BUFx12f, slew at the next input (ps)
     - 18
     - 24
     - 31
     - 35
     - 39
     - 52
   * - BUFx24, slew at the next input (ps)
     - 18
     - 23
     - 29
     - 33
     - 37
     - 50
   * - BUFx12f, delay per segment (ps)
     - 25
     - 29
     - 31
     - 35
     - 38
     - 45

Past about 100 um the wire sets the slew and a larger driver gains little.
An 80 um segment with a BUFx12f repeater leaves about half the limit, which
covers a routed length 1.0 to 1.5 times the half-perimeter (as measured on
the upper ``core_clk`` nets of the frozen layout) and the difference
between estimate and extraction. A TX lane's branch that runs more than one
segment from its tap is therefore repeated every 80 um at most, with the first
repeater beside the tap's driver so that the tree net carries only a short
stub. The tap is the lowest point of the lane's own path up the tree at which
the launch flops still arrive early enough. The branches are built before
the root padding is chosen, so the padding absorbs them. A non-default rule
on the long runs was considered and not used. The technology allows only
widths from its width table on M4 to M7 (0.12 um and up on M4 and M5, 0.16
um and up on M6 and M7, five times the minimum), and the repeaters and the
trunk sizing below meet the limit with about 12 ps to spare at SS.

The tree builder sizes its upper levels for the leaves' aim of 40 ps, and on
the frozen layout its long upper nets (100 to 180 um of wire to 3 to 14
loads) read 52 to 61 ps once extracted. After the tree is built, each tree
driver, from the root down, is stepped up through BUFx12, BUFx16f and BUFx24
until the slowest load of its net is within 45 ps at SS. The lowest levels
are already within that aim and keep their cells.

The flow's estimates read the sign-off extraction rules, and so price each
wire by the layers it will be routed on. On the rebuilt layout the estimated
slowest-load slew of every clock net is within 6 ps of the extracted figure,
which is the tolerance that the build relies on. A check run with the
platform's default clock wire values (51 ohm/um) reads the upper tree at
several times its extracted slew, so the own check uses the flow's values
whenever it runs without a SPEF.

Clock gating
============

Release 2.0 gates the clock of every register array and small SRAM that is
written far less often than once a cycle. Releases 1.0 and 1.1 gate only the
retain and pack banks (16 gates). The sign-off power run of release 1.0
(commit bef2e07) gives 129.9 mW at TT on the workload. Of the 41.3 mW that
the macros draw beyond the specification's fixed estimate, 39.0 mW is clock
pin energy, which the platform views charge on every edge of a macro's clock
whether or not the macro is enabled, and 2.3 mW is leakage. Of the 15.5 mW
in flops, almost all is clock pin power of the 10,423 flops that run on the
free ``core_clk``. The aim of release 2.0 is at most 117.0 mW on the same
workload, with the function of release 1.1 unchanged in every cycle.

Every gate is an ``mlw_clock_gate`` (``ICGx1`` latch and AND), placed in the
RTL beside the registers or macro that it clocks. Its enable is captured
while the clock is low, so the gated clock cannot glitch, and its test
enable is ``scan_en``, so every gate is open while the chains shift.

Enable rule. A gate's enable is the OR of the write conditions of every
register behind it, or a stated superset, and the registers keep their own
write condition as well. A register behind a gate is therefore loaded
exactly when it was loaded without the gate, and the enable needs only to be
true in every cycle in which one of them is loaded. Where a register has a
synchronous reset, the reset term is part of its write condition, so the gate
is open for the whole reset. A macro behind a gate keeps its own enable pins,
and the gate's enable is the macro's chip enable (``ce``) or port enable
(``wen``, ``ren``). A macro that is not enabled neither writes nor changes
its read data in the project's models, so a clock edge that the gate removes
changes nothing.

Gate size. Each gate clocks one array entry, slot or queue, or a pair of
small entries, so 32 to 55 flops, or one macro clock pin. A gate over
hundreds of flops would stop fewer flops per cycle and need a subtree of
two or more levels below it, which on the 1.1 layout would put its flops at
about 363 ps, over the limit. Groups follow the arrays' own structure, whose
flops the placer keeps together because they share their read multiplexers.

.. list-table:: Clock gates of release 2.0
   :header-rows: 1
   :widths: 22 26 8 26 18

   * - Gates
     - Registers or macro behind each
     - Sinks each
     - Enable
     - Expected saving (mW)
   * - ``u_ingress`` FIFO bank k write and read, k = 0, 1 (4)
     - ``fakeregfile_64x64`` ``wclk`` or ``rclk``
     - 1
     - the bank's ``wen`` or ``ren``
     - 0.9 (both enables are high in 92% of the workload's cycles)
   * - ``u_commit`` flush bank k (2)
     - ``fakeram7_64x28``
     - 1
     - the bank's ``ce``
     - 5.5
   * - ``u_queue_table`` descriptor bank 0 (1)
     - ``fakeram_32x46``
     - 1
     - the bank's ``ce``
     - 2.7
   * - ``u_framer`` tag pair k, k = 0 to 63 (64)
     - ``tag_entry`` 2k and 2k + 1, 21 bits each
     - 42
     - ``line_valid`` and ``drain_position[6:1]`` = k (a superset, see
       below)
     - 3.5
   * - ``u_framer`` batch entry e, e = 0 to 15 (16)
     - ``batch_entry`` e, 44 bits
     - 44
     - ``line_valid``, ``line_batch_end`` and ``batch_write`` = e (a
       superset)
     - 0.9
   * - ``u_framer`` header tag j, j = 0 to 3 (4)
     - ``tag_group`` 2j and 2j + 1, and ``tag_group_select`` at j = 0
     - 42 to 45
     - ``fetch_start``
     - 0.2
   * - ``u_ingress`` sideband k, k = 0 to 15 (16)
     - ``side_entries`` 4k to 4k + 3, 10 bits each
     - 40
     - ``fifo_wen`` and ``write_pointer[5:2]`` = k
     - 0.8
   * - ``u_ingress`` append sequence q (9)
     - ``next_seq`` of queue q
     - 32
     - reset, ``seq_write`` to queue q, or ``seq_take`` of queue q
     - 0.4
   * - ``u_packer`` slot record s, s = 0 to 15 (16)
     - ``entry_queue``, ``entry_seq``, ``entry_fill``, ``entry_batch_end``,
       ``entry_batch_seq`` of slot s
     - about 53
     - ``align_close_first`` with ``align_slot_first`` = s, or
       ``align_close_second`` with ``align_slot_second`` = s
     - 1.1
   * - ``u_packer`` line sequence q (9)
     - ``next_line_seq`` of queue q
     - 32
     - reset, ``align_close_first`` of queue q, or ``line_seq_write`` to
       queue q
     - 0.4
   * - ``u_commit`` committed sequence q (9)
     - ``committed_seq`` of queue q
     - 32
     - reset, ``seq_write`` or ``data_valid`` (a superset, see below)
     - 0.4
   * - ``u_commit`` pending record q (9)
     - ``record_seq`` and ``record_pos`` of queue q
     - 40
     - ``drain_hit`` of queue q
     - 0.5

The 159 new gates hold 6,275 flops and 7 macro clock pins. The expected
savings add up to about 17 mW, from the 1.0 run's power of each group less
the share of cycles in which its gate is open, which comes from the same
run's activity. The gates themselves take a little of it back, and the leaf
buffers that the gates replace give some more. Descriptor bank 1 stays on the
free clock, because the idle scanner reads it in every cycle that nothing
else uses it (its ``ce`` is high in 99.998% of the workload's cycles), so a
gate there would save nothing. Registers written in most cycles stay on the
free clock as well: the gearbox store, the TX flight and launch registers,
the idle counters, which count every cycle, the RX capture and crossing
FIFOs on ``rx_fclk``, and the pipeline registers between the units.

Tag and batch entries. A line is accepted when it is valid and
``line_ready`` allows it, and ``line_ready`` ends in the compares of the ring
and batch room against ``retain_head``, which left the batch gates 31 ps of
enable slack at synthesis before the gate's lead is counted. Their gates
open on a valid line (for the batch entries, a valid batch-end line) at the
entry's position, whether or not it is accepted, which covers every load and
opens them in few more cycles.

Committed sequence. The exact write condition of ``committed_seq`` ends in
the ``later_of`` comparisons and the take logic, which is the commit
tracker's longest path (56 ps of setup slack into the flops on the 1.1
layout) and arrives too late for a gate whose clock leads its flops. Its
enable is the superset of reset, a NEXT_SEQ write (``seq_write``) and
``data_valid``, all three registered. Every entry take and record take needs
an accepted completion or a walk step, and both need ``data_valid``, so every
load is covered. ``data_valid`` is high only in the few cycles after a
flush-table read, so the saving is almost that of the exact enable.

Reset. The arrays behind the tag, batch, sideband, slot-record and header
tag gates have no reset, and their contents are not read before they are
written, as in release 1.1. The gates of the sequence registers are open
while ``rst_n`` is low, so those registers take their reset value on the
same edges as before. A gate's latch is unknown until the clock's first low
phase with a known enable. The enables are functions of registers with a
reset and of ports only. In a four-state simulation ``rst_n`` itself is
unknown until the first ``core_clk`` edge, so each gate passes one unknown
pulse, which loads nothing, and every latch is known from the second low
phase on.

Scan. In shift, ``scan_en`` opens every gate, so each chain shifts through
the gated flops exactly as through the others. In capture a gated flop
captures only when its functional enable is true, which the chains' test
patterns must set up, as for the retain and pack banks. Scan capture is not
timed, as before. ``scan_en`` is held by case analysis in both timed modes,
so the test-enable pins of the gates are not timed. The tester changes
``scan_en`` only while the clocks are low or stopped.

Mode changes. ``scan_en`` and the functional enables reach the gate's latch
only while the clock is low, so a change of mode or enable during the high
phase takes effect at the next rising edge and cannot shorten a pulse.

Enable timing. A gate's clock pin arrives earlier than its flops by the
gate's own delay and that of the leaf buffer behind it, about 30 to 70 ps at
SS in the trial below. An enable path launched from a flop therefore has a period
less that lead and the gate's setup (58 ps for ``ICGx1`` at SS). On the 1.1
layout the latest of the exact enables' sources arrive at 967 ps
(``line_accept``) and 1146 ps (the committed-sequence takes), so the tag,
batch and committed-sequence gates take the supersets above. Setup and
hold on every enable are timed as gating checks in the functional mode at
both corners. Hold at FF is easy, since the enable is launched after the
gate's clock edge. The flow reports the worst enable slack of the gates after
the tree.

Clock tree. The tree builder takes each gate's clock pin as a sink of the
upper tree, sizes the gate for its load and builds the leaves behind it,
and balances each gated branch against the free ones from the subtree's own
delay. A trial on the placed base layout of release 2.0, with 64 gates of 42
flops standing in for the tag array's, put the gates' clock pins at 266 to
272 ps and their flops at 303 to 335 ps at SS, against 285 to 335 ps for
every ``core_clk`` sink, so no step of the flow moves gates. The leaf buffers
behind a gate stop with it, and so do the flops. The 467 buffers of the 1.0
tree draw about 6 mW, nearly all of it in the leaf level. The cell list stays
BUFx4 to BUFx12 at the 40 ps slew aim. The root padding, the early-sink
buffers and the TX lane branches of releases 1.0 and 1.1 are kept, and the
insertion window of 280 to 350 ps at SS and the 80 ps skew limit hold for
every sink behind a gate as for the free ones. The clock-path slew limit
holds at every gate's pins. The clock power of each run is read by class
(gates, tree buffers, flops, macros and logic) from the sign-off power table
by an own script (``make power-classes``).

Share of flops behind a gate. An own script counts the ``core_clk`` flops
whose clock pin is reached through a gate, before and after the change
(``make gated-share``), and prints the count by gate.

Timing budgets
==============

TX window. Data and valid must change within 60 ps either side of the lane's
``tx_fclk`` falling edge at the pins. Data leave a launch flop on the
``core_clk`` rising edge, and the forwarded clock falls at its pin on the same
edge. The tree places the launch flops early in the legal range and the
forwarded clock late, so the data reach the pin later than the falling edge
by the launch path less this gap. A launch flop holds the complement of the lane
data, so its inverting output drives the SLVT port buffer directly and no
inverter is left in the launch path. The forwarded clock leaves through the
same buffer cell.

The TX ports carry a multicycle path of 0 for setup and -1 for hold from
``core_clk`` to each ``tx_fclk``. Setup and hold are then both checked on the
falling edge that comes from the same ``core_clk`` rising edge as the launch,
and the late margin is the setup slack and the early margin the hold slack of
the lane's ports, with the uncertainty and OCV of the constraints. The
testbench's link partner samples every lane on the ``tx_fclk`` rising edge,
half a cycle later, and checks every beat. It also asserts that a lane's
data and valid change only at that lane's ``tx_fclk`` falling edge, which is
the testbench assertion of this exception.

The flow's clock report on the extracted final layout of commit bef2e07 gives
each lane's clock arrivals, and the lane table, made from the parasitics of
the sign-off run of commit bef2e07, gives its margins. At SS the launch flops
see 281.2 to 288.2 ps and the forwarded clocks 343.6 to 345.7 ps, 57.5 to
62.4 ps later. Lane 1 has the least late margin at both corners, and its
``tx1_data[24]`` is the worst setup path of the sign-off run of commit bef2e07
at 11.0 ps. Lane 2 has the least early margin at both corners.

.. list-table:: TX lanes in the final layout of commit bef2e07 (ps)
   :header-rows: 1
   :widths: 8 14 14 12 13 13 13 13

   * - Lane
     - Launch arrival, SS
     - ``tx_fclk`` arrival, SS
     - Late margin, SS
     - Early margin, SS
     - Late margin, FF
     - Early margin, FF
     - ``tx_fclk`` arrival, FF
   * - 0
     - 286.7 to 288.2
     - 345.7
     - 13.7
     - 41.1
     - 20.2
     - 45.7
     - 207.6
   * - 1
     - 281.2 to 283.1
     - 343.6
     - 11.0
     - 38.9
     - 18.1
     - 44.2
     - 204.7
   * - 2
     - 283.0 to 284.1
     - 345.3
     - 17.6
     - 38.6
     - 22.3
     - 44.0
     - 205.6
   * - 3
     - 284.0 to 286.1
     - 344.9
     - 16.7
     - 40.1
     - 22.0
     - 44.6
     - 204.9

A launch flop placed more than a few microns from its buffer, or one that
ends up more than 47 ps from the mean arrival, loses this margin. Such flops
are listed as registers clocked apart for pin timing.

RX window. Data are valid from 250 ps before to 250 ps after the
``rx_fclk`` rising edge at the pins, which is an input delay of 0.691 ns
(max) and 0.250 ns (min) against the pin.

.. list-table:: RX budget per lane at SS (ps)
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Setup
     - Hold
   * - data at the pin after the launching edge
     - 691
     - 250
   * - pin to capture flop, one buffer
     - 30
     - 20
   * - capture clock insertion
     - 941 + 150
     - 150
   * - flop setup or hold
     - 25
     - 10
   * - uncertainty
     - 28
     - 8
   * - OCV on the local tree
     - 8
     - 8
   * - margin
     - 309
     - 94

Both lanes have this budget. In the final layout of commit bef2e07 each
``rx_fclk`` tree comes to 71 to 77 ps at SS rather than the 150 budgeted,
which moves margin from setup to hold. The lane table gives these margins:

.. list-table:: RX lanes in the final layout of commit bef2e07 (ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Lane
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - 0
     - 199.6
     - 211.6
     - 213.4
     - 220.2
   * - 1
     - 197.0
     - 214.6
     - 211.6
     - 221.9

West ports. Inputs arrive 0.423 ns after the clock edge and outputs must be
valid 0.376 ns before the next one, both against the mean clock arrival.
Every west port is registered next to its pin, and ``wc_app_ready`` is its
ready flop ANDed with the core reset synchronizer's output flop. An input then
has about 440 ps for its buffer and wire (941 - 423 - 28 uncertainty - 25
setup - 25 for a flop clocked early), and an output about 490 ps (941 - 376 -
28 - 45 for a flop clocked late) for clock-to-output, buffer and wire, and for
the AND gate of ``wc_app_ready``. The minimum input delay of 0 means an input
path must exceed the capture flop's lateness over the mean plus its hold time
and 8 ps, which the hold repair supplies where the path is too short.

North ports. Inputs and outputs have 1.25 ns of the 2.5 ns period outside
the block, so about 1.2 ns remains inside for each, against which a registered
AHB interface needs a few hundred picoseconds.

Scan ports. In both modes ``scan_in`` and ``scan_out`` have 5 ns in and out
against the clock of their chain. In ``func`` their setup is cut by a false
path, because they never carry data outside shift, and their hold checks
stay.

Internal stages. With 0.941 ns less 28 ps of uncertainty and 5% derate, about
0.87 ns is usable per stage at SS.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Stage
     - Path
     - Estimate (ps)
   * - Retain read
     - SRAM clock-to-output 218 + 10% derate, first 2:1 mux in the channel,
       up to 90 um to the band between the rows, final 2:1, setup
     - 450 (estimate)
   * - Gearbox
     - 256-bit register, select among eight 32-bit offsets, header beat mux
     - 250
   * - Framer output to flight
     - about 40 um east, fanout to four lanes
     - 250
   * - Flight to launch
     - inside the lane, launch flops at the pins
     - 100
   * - CRC32C
     - XOR tree of depth about 7 over 128 data and 32 state bits
     - 300
   * - Fill-offset loop
     - 16-entry select, 8-bit add, same-queue bypass
     - 350
   * - Flush table read
     - SRAM clock-to-output 218 + 10% derate, entry decode into a register
     - 350 (estimate)

In the sign-off run of commit bef2e07 the worst internal path at SS has
41.2 ps of slack, from a CRC32C state bit into the write data of ingress FIFO
bank 0 (31.8 ps with the flow's own extraction), and the worst setup path of
all is the TX window at 11.0 ps. The worst hold slack is 7.4 ps at FF. Paths
that start or end at an SRAM rest on its typical-only views, so these figures
are estimates.

Commit latency. The path from the completion beat at the RX pins to the
report at the west pins holds the capture, the crossing FIFO with its pointer
synchronizer, the pop and acceptance check, the flush table read, the
later_of compare and committed update, the report register and a flight
register at the west pins. It measures 9.25 core cycles in zero-delay
simulation of the commit tracker and RX lane, and 8.98 in the top-level
testbench of the sign-off run of commit bef2e07, against the specification's
10 plus one ``rx_fclk`` cycle. A synchronizer that resolves late adds up to
one cycle, and the SRAM read time makes both figures estimates. A completion
that arrives while the tracker walks superseded entries waits up to one cycle
per entry still to be read.

Timing constraints
==================

Each mode has an SDC of its own, ``constraints/mlw_func.sdc`` and
``constraints/mlw_shift.sdc``, arranged by clock and interface with the
budgets of section Timing budgets. Both source the sign-off command's helper
for budgets against the mean clock arrival, which sets no exception.

The table gives every exception of the two modes, 16 lines in all. A line
inside a loop is given once, with the total over its runs. The endpoint
counts were made by ``checks/exceptions.tcl`` (``make exceptions``) on the
final layout of the sign-off run of the frozen design, with the slow-corner
libraries and the layout's SPEF, and came out the same on the layout of
commit a6c238e. The
script leaves the path exceptions unapplied while it counts, so an endpoint
that two lines cover is counted for both, and it fails on a line that matches
nothing, never runs or cannot be parsed. For case analysis the count is of
the pins that the held port reaches through buffers.

.. list-table:: Timing exceptions
   :header-rows: 1
   :widths: 9 20 27 12 32

   * - Line
     - Exception
     - Paths covered
     - Endpoints
     - Reason
   * - func 45
     - case analysis, ``scan_en`` = 0
     - scan enable of every scan flop and test enable of the 16 bank clock
       gates
     - 10,427 pins
     - ``scan_en`` is held at 0 outside test
   * - func 47
     - case analysis, ``scan_mode`` = 0
     - bypass select of the six reset synchronizers
     - 12 pins
     - ``scan_mode`` is held at 0 outside test
   * - func 77
     - multicycle 0, setup, one per lane
     - ``core_clk`` launch flops to ``txN_data`` and ``txN_valid``, against
       the falling edge of ``tx_fclkN``
     - 164 (41 a lane)
     - The launch and the falling edge of the forwarded clock at the pin come
       from the same ``core_clk`` rising edge, so the window is checked on
       that edge. The partner samples at the next rising edge of ``tx_fclkN``.
   * - func 79
     - multicycle -1, hold, one per lane
     - as func 77
     - 164
     - Hold is checked on the same edge as setup.
   * - func 96
     - max delay 800 ps without clock latency, for each ordered pair of
       ``core_clk`` with ``rx_fclk0``, ``rx_fclk1`` and ``fabric_clk``
     - first stages of the pointer, reset and toggle synchronizers, the RX
       FIFO read word and the words of the register handshake
     - 137 (4 from ``core_clk`` into each RX lane, 25 from each lane, 37
       into ``fabric_clk``, 42 from it)
     - The clocks are asynchronous. Every crossing passes a two-flop
       synchronizer, a Gray-coded pointer or a word held stable across the
       handshake, and the bound keeps the bits of a pointer or word within
       one destination cycle.
   * - func 98
     - false path, hold, the same pairs
     - as func 96
     - 137
     - Asynchronous clocks have no hold relation.
   * - func 104
     - max delay 800 ps without clock latency, from ``core_rst_n``,
       ``fabric_rst_n`` and ``phy_link_up``
     - asynchronous clears of the six reset synchronizers, the three
       link-status synchronizers, and through the clear of each RX lane's
       reset synchronizer its write pointers and the first stage of its
       write-reset synchronizer
     - 33 (12 clears, 21 D pins)
     - These inputs are asynchronous levels, and each enters through a
       synchronizer or an asynchronous clear.
   * - func 106
     - false path, hold, the same inputs
     - as func 104
     - 33
     - An asynchronous level has no hold relation.
   * - func 121
     - false path, setup, from ``scan_in``
     - each chain input to the SI pin of its first flop
     - 16
     - With ``scan_en`` at 0 (func 45, which holds all 10,411 scan enables)
       every scan flop takes its D input, so no ``scan_in`` value reaches a
       register. The hold checks stay.
   * - func 123
     - false path, setup, to ``scan_out``
     - the last flop of each chain through its output buffer
     - 16
     - In this mode the port carries the last flop's functional value, which
       the chip must not sample outside shift. The hold checks stay.
   * - shift 37
     - case analysis, ``scan_en`` = 1
     - as func 45
     - 10,427 pins
     - The tester holds ``scan_en`` at 1 for the whole shift.
   * - shift 39
     - case analysis, ``scan_mode`` = 1
     - as func 47
     - 12 pins
     - The tester holds ``scan_mode`` at 1 for the whole shift.
   * - shift 76
     - max delay 5 ns without clock latency, the pairs of func 96
     - as func 96
     - 137
     - Every scan flop takes SI while shifting and each chain stays in one
       domain, so no shifted bit crosses a clock boundary.
   * - shift 78
     - false path, hold, the same pairs
     - as func 96
     - 137
     - Asynchronous clocks have no hold relation.
   * - shift 83
     - max delay 5 ns without clock latency, from the inputs of func 104
     - with ``scan_mode`` at 1 the reset synchronizers are bypassed, so the
       resets reach every register that they clear
     - 1,813 (12 clears, 1,801 D pins)
     - The resets and ``phy_link_up`` are held still during a shift.
   * - shift 85
     - false path, hold, the same inputs
     - as shift 83
     - 1,813
     - As shift 83.

In all, 364 endpoints in ``func`` and 1,943 in ``shift`` lie under at least
one path exception. The sign-off run of commit bef2e07 records 16
exceptions and 4,614 excepted endpoints of 46,131 timed, as the frozen
design's run did. That is exactly twice 364 plus 1,943, but how the sign-off
command counts them was not established.

Four lines act inside one clock. The TX multicycle paths (func 77 and 79)
have a testbench assertion: the link partner reports any change of a lane's
data or valid away from the falling edge of that lane's ``tx_fclk``, which is
the edge relation that the multicycle states. All twelve runs pass it, and a
copy of the lane whose launch registers take the falling ``core_clk`` edge
fails it in the first cycle. The partner also samples every lane at the
rising edge of ``tx_fclk`` and checks each beat against the reference model.
The simulation has no cell delays, so it checks the edge relation and not the
window, which the timing checks hold. The setup cut from ``scan_in`` (func
121) has a proof: the equivalence check holds ``scan_en`` and ``scan_mode`` at
0 and proves the stitched netlist equal to the RTL, in which ``scan_in``
reaches no register, so with ``scan_en`` at 0 no ``scan_in`` value reaches a
register or an output of the block. The setup cut to ``scan_out`` (func 123)
rests on the chip never sampling ``scan_out`` outside shift, which the
*Mamore-MLW integration notes* state and nothing in the block can check. The
scan shift simulation holds both resets high and ``phy_link_up`` low, which is
the condition under which shift 83 and 85 hold, but no assertion checks that
a tester does so.

Throughput
==========

The specification asks for at least 120 payload bits per core cycle for 4 KiB
appends and 76 for 64-byte appends. Four limits apply. With L payload bytes
per append, B payload bytes per batch and queue, R the flush round trip in
core cycles from the flush beat at the TX pins to its completion at the RX
pins, and D the block's own latency around it:

.. math::

   a = B / L, \quad
   n = \lceil a (L + 32) / 256 \rceil, \quad
   f = \lfloor (n - 1) / 4 \rfloor + 1, \quad
   g = \min(4, n)

   \text{port} = \frac{8L}{\lceil L/16 \rceil + 2}, \quad
   \text{link} = \frac{8B}{14n + f}

   \text{retain} = \frac{8B}{n} \cdot \frac{128 - g - 1}{R + D}, \quad
   \text{flush} = \frac{8B}{f} \cdot \frac{64}{R + D}

n is the number of lines per batch, including the padded last one, and f the
number of flushes per batch. The port carries one beat a cycle and two header
beats per append. The link carries 14 beats per line and one per flush, and
the idle beat after about 1% of frames lowers its bound by about 1%, which
changes no limiting term below. A line
is freed by the completion of the first flush sent after it, so just before a
completion arrives the ring holds the g lines sent since the previous flush,
up to one line drained and not yet sent, and every line drained in the R + D
cycles since. An entry of the flush table is held for R + D cycles. D is
taken as 14 cycles, three from the flush decision to the TX pins and about 11
from the RX pins to the release, which rests on the SRAM estimate. The bound
is the smallest of the four, in payload bits per core cycle. R is 1063, 2019
and 4251 cycles for 1, 1.9 and 4 us.

.. list-table:: Bound for 4 KiB appends (bits per cycle)
   :header-rows: 1
   :widths: 16 8 8 10 10 16 16 16

   * - Batch per queue
     - n
     - f
     - Port
     - Link
     - 1 us
     - 1.9 us
     - 4 us
   * - 4 KiB
     - 17
     - 5
     - 127.0
     - 134.8
     - 127.0 port
     - 116.6 retain
     - 55.6 retain
   * - 16 KiB
     - 65
     - 17
     - 127.0
     - 141.4
     - 127.0 port
     - 122.0 retain
     - 58.2 retain
   * - 64 KiB
     - 258
     - 65
     - 127.0
     - 142.6
     - 127.0 port
     - 122.9 retain
     - 58.6 retain

.. list-table:: Bound for 64-byte appends (bits per cycle)
   :header-rows: 1
   :widths: 16 8 8 10 10 16 16 16

   * - Batch per queue
     - n
     - f
     - Port
     - Link
     - 1 us
     - 1.9 us
     - 4 us
   * - 64 B
     - 1
     - 1
     - 85.3
     - 34.1
     - 30.4 flush
     - 16.1 flush
     - 7.7 flush
   * - 4 KiB
     - 24
     - 6
     - 85.3
     - 95.8
     - 85.3 port
     - 82.6 retain
     - 39.4 retain
   * - 16 KiB
     - 96
     - 24
     - 85.3
     - 95.8
     - 85.3 port
     - 82.6 retain
     - 39.4 retain
   * - 64 KiB
     - 384
     - 96
     - 85.3
     - 95.8
     - 85.3 port
     - 82.6 retain
     - 39.4 retain

The figures at 1.9 and 4 us are estimates because they contain D. The
throughput workload sends at least 64 KiB of payload per append size, round
robin over four queues, with a batch end every 16 KiB per queue and every
completion returned 1.9 us after its flush leaves the TX pins. Its bounds are
122.0 for 4 KiB and 82.6 for 64-byte appends. The 4 KiB goal holds while D
stays below 48 cycles, and each further 17 cycles of D cost about one bit a
cycle. A short batch pads its last line, so small batches lower the bound, and
a batch of one 64-byte append is limited by the flush table to about 16 bits a
cycle at 1.9 us. With all 9 queues active the slot pool keeps up, since full
lines close at most once in 16 cycles and drain in 8, and shorter lines meet
the link limit first.

Floorplan
=========

Outline. The die is 157.464 by 252.180 um (1.60:1 tall), which is
39,709 um\ :sup:`2`. The core is inset by 1.08 um on every side, so it is
155.304 by 250.020 um and 38,829 um\ :sup:`2`, holding 926 rows. The die was
sized for 52% utilization, counted as the standard cells (7,013.5
um\ :sup:`2`) plus the macros (13,139.3 um\ :sup:`2`) over the core area,
with the width rounded up to the site grid and the height to the row grid.
This outline was frozen at RTL freeze with a utilization of 51.9% at the
floorplan. After the tree, repair and hold buffers the sign-off run of
commit bef2e07 counts 49,628 placed cells of 7,706.0 um\ :sup:`2`, which is
54.3%. Data flow west to east across the short side. Positions below use the
south-west corner of the die as origin.

Retain array. Each ``fakeram_256x128`` is 16.72 by 84 um with all 267 signal
pins on one long edge, so the eight banks stand upright in two rows of four.
Each row is two mirrored pairs, a bank in MY west of a bank in R0, whose pin
edges face a 10.06 um channel holding the first mux stage. The even banks
form the west pairs and the odd banks the east pairs, 3.15 um apart. The
8.88 um between the rows holds the final 2:1 stage of each mux and the
256-bit read register. The array spans x 33.70 to 123.86 um and y 41.04 to
217.92 um. It is centred east to west and leaves 41 um below it for the south
group and 34 um above it for the north strip. The drain buses and the read
buses of the far channels cross the banks on M5 to M7, which the banks leave
free apart from the power straps.

.. list-table:: Macro placement in the final layout
   :header-rows: 1
   :widths: 26 14 36 24

   * - Macros
     - Orientation
     - Lower-left corner (x, y in um)
     - Pins face
   * - Retain banks 0, 4
     - MY
     - 33.696, 41.040 and 33.696, 133.920
     - east, into the channel
   * - Retain banks 2, 6
     - R0
     - 60.480, 41.040 and 60.480, 133.920
     - west, into the channel
   * - Retain banks 1, 5
     - MY
     - 80.352, 41.040 and 80.352, 133.920
     - east, into the channel
   * - Retain banks 3, 7
     - R0
     - 107.136, 41.040 and 107.136, 133.920
     - west, into the channel
   * - Pack banks 0 to 3
     - R0
     - column at x 19.440, y 168.480, 131.760, 95.040 and 58.320
     - west, to the packer
   * - Ingress FIFO banks 0, 1
     - MY
     - 6.048, 127.440 and 6.048, 97.200, around centre height
     - east, to the packer
   * - Descriptor banks 0, 1
     - MY
     - 85.536, 6.480 and 85.536, 21.600
     - east, to the queue table
   * - Flush banks 0, 1
     - MY
     - 111.888, 6.480 and 111.888, 15.120
     - east, to the commit tracker

.. list-table:: Regions
   :header-rows: 1
   :widths: 30 30 40

   * - Region
     - About (x, y in um)
     - Contents
   * - Ingress
     - 0 to 19, 95 to 160
     - west port registers, CRC, the two ingress FIFO banks
   * - Packer
     - 14 to 34, 55 to 205
     - aligner, slot pool, the four pack banks
   * - Retain array
     - 33.7 to 123.9, 41.0 to 217.9
     - eight retain banks, channels, band at y 125.0 to 133.9
   * - Framer east strip
     - 123.9 to 157.5, 41 to 218
     - tag array, gearbox, framer output, flight and launch registers of the
       four TX lanes
   * - South group
     - 0 to 157.5, 0 to 41
     - RX lanes, commit tracker, flush banks, queue table and descriptor
       banks, with the flight registers of ``wc_commit_*`` at its west end
   * - North strip
     - 0 to 157.5, 218 to 252
     - AHB slave, fabric half of the register handshake. The core half of
       the register bank is not fenced and is placed near its read sources,
       in the retain array's middle channel.

Every macro has a 1 um halo, kept free of cells by cutting the rows, and row
pieces narrower than 2 um are dropped so that no cell lands between banks
placed back to back.

Pins. Every input has the driving cell ``BUFx4_ASAP7_75t_L`` and every output
a load of 4 fF. The west and east pins are on M4 and the north and south pins
on M5.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - Edge
     - Count
     - Pitch (um)
     - Order and position
   * - West
     - 232
     - 0.576
     - ``core_clk`` at the centre (y 126.1), ``wc_app_data`` above it
       (y 127 to 200), then ``wc_app_valid``, ``wc_app_ready``,
       ``wc_app_desc`` and ``wc_commit_*`` below it (y 125 to 66)
   * - North
     - 88
     - 0.864
     - ``fabric_clk`` at the centre, ``fabric_rst_n`` and the AHB inputs
       west of it, the AHB outputs east of it
   * - East
     - 213
     - 0.864
     - from north to south in the PHY's lane order: TX0, TX1, TX2, TX3, RX0,
       RX1, then ``phy_link_up``, starting 4 um below the north edge with
       2.6 um between lanes. Each lane's forwarded clock is in the middle of
       its group. The TX lanes span about y 96 to 248, the RX lanes about
       y 53 to 93, and ``phy_link_up`` is at about y 49.
   * - South
     - 35
     - 4.3
     - ``core_rst_n``, ``scan_mode``, ``scan_en``, then ``scan_in[n]`` beside
       ``scan_out[n]`` for each chain, spread over the edge

Power grid. VDD and VSS straps alternate on M5 to M9, 2.7 um apart, so each
net has a strap every 5.4 um on each of these layers. The M9 straps are the
supply pins. M6 and M8 both run east to west and never meet in one via
stack, so M7 carries north-south straps of its own, each joined to the M6
and M8 straps that it crosses.

.. list-table:: Core grid
   :header-rows: 1
   :widths: 12 13 75

   * - Layer
     - Direction
     - Straps per net
   * - M9
     - vertical
     - 1.6 um at 5.4 um, supply pins, V8 cuts at 0.114 um pitch to each M8
       strap crossed
   * - M8
     - horizontal
     - 1.6 um at 5.4 um
   * - M7
     - vertical
     - 0.544 um at 5.4 um, V6 and V7 cuts at 0.078 um pitch to each M6 and
       M8 strap crossed
   * - M6
     - horizontal
     - 0.288 um at 5.4 um, joined to each M5 strap crossed
   * - M5
     - vertical
     - 0.12 um at 5.4 um, joined to the cell rails by V2 to V4 stacks
   * - M1, M2
     - horizontal
     - 0.018 um rails on every row, joined by V1 along their length

The register files and the small banks draw the most current for their area,
so each of them (``fakeregfile_128x64``, ``fakeregfile_64x64``,
``fakeram7_64x28`` and ``fakeram_32x46``) has a dense grid of its own over
its outline. It has M5 straps of 0.12 um at 1.08 um per net, joined to the
macro's M4 straps at every crossing, M6 straps of 0.288 um and M7 straps of
0.544 um, both at 2.16 um per net, and reaches the core M8 through the M7
straps. The retain banks have M5 straps of 0.12 um at 2.16 um per net, joined
to their M4 straps and to the core M6 that crosses them.

The static IR analysis feeds each rail with ideal supplies at points on its
own M9 straps, which stand in for the chip's bumps, about 50 um apart.

.. list-table:: Supply feed points on M9 (um)
   :header-rows: 1
   :widths: 12 44 44

   * - Rail
     - x
     - y
   * - VDD (20)
     - 5.13, 53.73, 102.33, 156.33
     - 26.73, 75.33, 123.93, 177.93, 226.53
   * - VSS (15)
     - 29.43, 78.03, 126.63
     - 24.03, 78.03, 126.63, 175.23, 223.83

The limit of 3% on each rail is 21 mV at 0.7 V. The sign-off run of commit
bef2e07 measures 129.9 mW on the workload run at TT, 101.3 mW of it in the
macros, which is about 186 mA. Its static IR analysis gives the drops below.

.. list-table:: Static IR drop, sign-off run of commit bef2e07
   :header-rows: 1
   :widths: 12 16 14 58

   * - Rail
     - Drop (mV)
     - Drop (%)
     - Worst point (x, y in um)
   * - VDD
     - 14.5
     - 2.08
     - flush bank 0, at 119.2, 9.6
   * - VSS
     - 14.8
     - 2.11
     - ingress FIFO bank 0, at 10.2, 141.4

Both drops are estimates. The macro power is only what the platform Liberty
files and the sign-off settings (5 mW for each ``fakeram_256x128``, 2 mW for
each other macro) state, because the macros are not characterized, and the
switching activity comes from a simulation without cell delays, so glitch
power is left out.

Spare cells
===========

From release 2.0 the layout carries spare cells, so that a later functional
change can be made by rewiring metal alone, with the base layers unchanged.
They serve no function until such a change uses them. They are placed in clusters of 21
cells, each from one of these masters:

.. list-table:: Contents of one spare cluster
   :header-rows: 1
   :widths: 40 10 50

   * - Cell
     - Count
     - Use
   * - ``INVx2``
     - 3
     - inversion, small buffering
   * - ``BUFx4``
     - 2
     - buffering, hold delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - two-input logic
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 2 each
     - complex logic
   * - ``OAI22x1``
     - 1
     - complex logic
   * - ``AO22x1``
     - 1
     - 2:1 selection with an inverter on the select, since the library has
       no mux cell
   * - ``DFFHQNx1``
     - 2
     - a new register
   * - ``TIELOx1``
     - 1
     - ties the cluster's inputs
   * - ``TIEHIx1``
     - 1
     - a constant 1 for the change

Count. 24 clusters of 21 cells make 504 cells, about 1% of the placed
cells, and 48 spare flops. They are counted in the placed cells.

Placement rule. The clusters follow the logic. After global placement the
core is cut into a grid of 4 columns and 6 rows of tiles, the standard cells
in each tile are counted, and the 24 clusters are shared out over the tiles
in proportion to those counts (largest remainder first). Each cluster is
placed at the mean position of the cells of its tile, and where several
clusters fall in one tile they are spread 6 um apart along the row through
that point. A spot that falls on a macro or its keep-out moves to the
nearest edge of it, since on the 1.1 layout two tiles' mean positions lie on
ingress FIFO bank 1 and descriptor bank 1. The detailed placer then finds
legal sites near each spot.

Ties. Every input of a spare gate and the data input of every spare flop is
tied to the cluster's ``TIELOx1``, and every output is left open. The
combinational spares and the tie cells are marked dont_touch, so that repair
neither removes nor resizes them.

Spare flops. A spare flop's clock pin is joined to ``core_clk`` before the
tree is built, so the builder clocks it like any other sink and a change
that uses it needs no new clock wiring. The flops are plain ``DFFHQNx1``,
not scan flops, and are kept out of the chains; the own scan check lists
them by name as spare flops instead of skipping them. They are left free
for the tree builder, which stops on a dont_touch sink. At the workload the
48 flops draw about 0.07 mW of clock power.

Sign-off. The spares are absent from the synthesized netlist and their
outputs are constant and open. The sign-off runs of the release 2.0 layouts
reported none of them (no unlisted constant output, unread input or
unmatched register), so the release 2.0 configuration lists no entry for
them.

Spare cell ECO of release 2.1
=============================

Release 2.1 adds RETAIN_PEAK (interface description, section Registers) to
release 2.0 by rewiring metal alone. Every cell, filler and place of release
2.0 stays as it is, and the new function is made of spare cells whose tie
inputs are cut and wired to existing nets. The RTL of the change is a patch
on release 2.0's patched source, and the layout is proved against that RTL
synthesized as release 2.0 was.

Function. The change has four parts.

* Address decode (``fabric_clk``). Release 2.0 maps the core registers at
  0x010 to 0x020 and answers ERROR at 0x024. In release 2.1 bit 2 of the
  address is forced to 0 for every load of its buffered net except the one
  that feeds ``request_register[0]``, wherever bits 11 to 3 read 0x004. The
  released decode then sees 0x024 as it sees 0x020, and only the register
  number keeps bit 2, so the request reaches register 5.
* Count copy (``core_clk``). Eight spare flops copy the retained count in
  every cycle. The count is the difference of the retain pointers, formed by
  a ripple of full adders that ends about 290 ps before the capturing edge at
  SS, too late for a compare, a select and a load in the same cycle, so the
  register follows the count one cycle late. The copy needs no reset, since
  the pointers, and so the count, are 0 in the core reset.
* Peak register and compare (``core_clk``). Eight spare flops hold the peak.
  Their next value is the copy where it exceeds the peak and the peak
  otherwise, and 0 in a core reset or a clearing write. The comparison is the
  borrow of peak minus copy, a ripple of majority stages on the inverted copy
  bit, the peak bit and the borrow in, each a NAND2, an OAI21 and a NAND2 or
  a NOR2, an AOI21 and a NOR2. Each bit's next value is an AOI22 of take and
  copy, keep and peak, whose inverted output suits the flop's QN. Take and
  keep are ANDs (AO22 with one pair tied low) of an enable, low in reset and
  in a clearing write, with the last borrow and its inverse.
* Read data (``core_clk``). The register core loads ``response_data`` in
  the decode state, and the decode cycle's read path has only about 100 ps
  to spare in release 2.0, which a detour to a spare cluster uses up. A spare
  flop therefore marks the cycle after a decode of register 5, where the
  response has just been loaded with 0 for it, and in that cycle each of bits
  7 to 0 takes its own value ORed with the peak bit. The OR sits on the hold
  input of each bit's data gate, which carries the flop's own value (bits 0
  and 2 carry it inverted, and take a NOR instead). The fabric half samples
  the response at the second ``fabric_clk`` edge after the acknowledge toggle
  is synchronized, at least 5 ns after it, long after that cycle.

Reset. The spare flops have neither reset nor scan. The core reset reaches
the peak through the enable: while the synchronous core reset (after the
reset synchronizer and its scan bypass) is asserted, take and keep are low,
the flop's data input is 1 and its inverted output, the peak bit, is 0
after the first clock edge in reset. The copy is 0 from the second edge in
reset, and so is the read marker, since the first edge puts the register
core's state to idle. A fabric reset does not reach any of them.

Taps. Every input that the new cells take from release 2.0 is found by its
function of named registers and ports (the retain pointers, the register
core's state and register number, the address bits), by simulating every
combination of them through the released netlist. Of the nets that compute
it, in either polarity, the nearest is taken among those with at least
150 ps of setup slack in release 2.0, since the new branch slows every
released path through the net. The count bits exist only on the full
adders' outputs, which drive little, so the far ones are taken through a
spare buffer or inverter near the adders.

Clusters. The count's subtractor lies in a column at x = 100 um between
y = 104 and 155 um, the register core's decode flops at (85, 131), the
``response_data`` flops at x = 98 um between y = 155 and 185 um with bit 0 at
(77, 219), and the AHB decode and its address buffers at (73, 222 to 251).
The spare cells used are:

.. list-table:: Spare cells used by release 2.1
   :header-rows: 1
   :widths: 10 14 36 40

   * - Cluster
     - Place (um)
     - Function
     - Cells
   * - 10
     - (103, 105)
     - copy of count bits 0 and 1, driver of bit 3
     - 2 DFF, INV
   * - 11
     - (140, 110)
     - copy of count bits 2 and 3
     - 2 DFF
   * - 13
     - (57, 140)
     - copy of count bits 4 and 5 with their drivers, decode of register 5,
       enable and its buffer
     - 2 DFF, 2 NAND2, 2 NOR2, AOI21, BUF, 3 INV
   * - 14
     - (101, 139)
     - copy of count bits 6 and 7, drivers of bits 2, 4 and 5, read bits 3
       and 4
     - 2 DFF, 2 BUF, 3 INV, 2 AOI21
   * - 15
     - (137, 142)
     - peak bits 0 and 1, buffer of bit 0 for its read
     - 2 DFF, 2 AOI22, 2 NAND2, NOR2, OAI21, 3 INV, BUF
   * - 16
     - (143, 142)
     - peak bits 2 and 3, buffer of bit 2 for its read
     - 2 DFF, 2 AOI22, 2 NAND2, 2 NOR2, OAI21, AOI21, 2 INV, BUF
   * - 18
     - (135, 190)
     - peak bits 4 and 5, keep, buffers of take and keep
     - 2 DFF, 2 AOI22, 2 NAND2, 2 NOR2, OAI21, AOI21, AO22, 2 BUF, 2 INV
   * - 19
     - (142, 189)
     - peak bits 6 and 7, take
     - 2 DFF, 2 AOI22, 2 NAND2, 2 NOR2, OAI21, AOI21, AO22, 3 INV
   * - 20
     - (98, 232)
     - address decode, read bit 0
     - 2 NOR2, 2 NAND2, 2 AOI21, 2 INV
   * - 21
     - (104, 232)
     - address decode, read marker and its buffer, read bits 2 and 6
     - DFF, BUF, NOR2, 2 AOI21, 2 INV
   * - 22
     - (133, 228)
     - read bits 5 and 7
     - 2 AOI21, 2 INV
   * - 23
     - (139, 228)
     - read bit 1
     - AOI21, INV

That is 100 of the 504 spare cells in 12 of the 24 clusters, with 17 of the
48 spare flops, and no TIEHI: a tie cell that release 2.0 left unconnected
reads as a new cell once it is wired. Only clusters 10 and 14 lie on the
count's column, so they take the copies of the latest count bits (6 and 7
next to their adders) and the drivers of the far ones. The peak bits sit in
the two pairs of neighbouring clusters east of the column (15 and 16, 18 and
19), so that the ripple crosses one 48 um gap. The read ORs go to the
clusters nearest the read flops that have gates left. A new net that runs
far from a small spare cell (the read marker, the enable, peak bits 0 and 2
to their reads, the copies of bits 4 and 5) leaves it through a spare buffer
or inverter, to keep its slew under the library's 320 ps at SS.

Register stages. One, the count copy, for the reason above. The compare
then starts at a copy or peak flop and runs through eight majority stages
with one 48 um gap, the inverter, the AND and buffer of take, and an AOI22,
with up to 130 um of wire between clusters. The ECO stage's timing gives it
172 ps of setup slack at SS, and the count copies themselves 110 ps, against
the 941 ps cycle. The read marker and the ORs on the hold inputs have a whole
cycle for two gates and up to 130 um of wire, and the address decode lies on
the AHB address path of ``fabric_clk``, whose 2.5 ns period leaves it room.
A tap slows the released paths through its net: on a full adder's output by
up to 140 ps. Count bit 6 exists only on one such output, 13 um from the only
cluster that can take it, so the branch is held to M2 to M4 and 18 um of
wire, which leaves 33.6 ps on the LINK_STATUS path through it, over release
2.0's worst setup slack of 14.6 ps.

Nets. The edits touch 144 nets: the new ones, the existing nets that gain or
lose a pin (count bits, decode, ready and reset terms, address bits, the hold
nets of the eight read bits), and the tie nets of the 12 clusters. Only these are
routed again. The router would move wires of neighbouring nets to make way,
so while it runs every other net is held as fixed wiring of its own shapes,
and only the touched nets' new wires are spliced into the layout. No clock
net is touched, since the spare flops were clock sinks from the start.

Scan. The 17 new registers are plain flops outside the chains, so RETAIN_PEAK
is neither scanned nor observed by scan. The own scan check names them as the
ECO's registers.

Equivalence. Release 2.0's RTL leaves NEXT_SEQ, NEXT_LINE_SEQ and
COMMITTED_SEQ undefined for queues 9 to 15, which no access reaches, since
the fabric half sends registers 8 to 12 only with queues 0 to 8. Its layout
reads there entry 8, with entry queue - 8 joined by OR above bit 0 (found by
simulating release 2.0's layout netlist for each of the 21 cases). A new
synthesis picks other values, and metal can't move the layout to them, so
the patched RTL states release 2.0's values for those queues. The layout is
then proved against the patched RTL in two steps: the RTL against its own
synthesis, and that netlist against the layout's, where each spare flop
bears the name of the register it holds (the peak flops and the read marker
hold its complement).

1.2 GHz speed grade
===================

Release 3.0 is the block for the chip's faster grade, in which the core and
the link run at 1.2 GHz. Its function is release 2.1's, with DROP_COUNT,
RETAIN_PEAK and the clock gates of release 2.0, and it keeps the 18 macros,
the outline, the ports, the pins and the pin order of release 2.1, so that it
takes release 2.1's place in the chip and against the PHY unchanged. It is a
new layout from its own synthesis at 0.833 ns. The sign-off configuration
is ``mlw_v3``.

Requirements of the grade
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - 1.0625 GHz grade
     - 1.2 GHz grade
     - Reason
   * - ``core_clk``, ``tx_fclk[3:0]``, ``rx_fclk[1:0]``
     - 0.941 ns
     - 0.833 ns
     - the grade's clock
   * - ``fabric_clk``, scan shift
     - 2.5 ns, 10 ns
     - the same
     - not part of the grade
   * - Uncertainty, setup and hold
     - 28, 8 ps
     - the same
     -
   * - Write cache input, output delay
     - 423, 376 ps
     - 374, 333 ps
     - scaled with the period
   * - AHB input, output delay
     - 1.25 ns
     - the same
     - on ``fabric_clk``
   * - TX window at the pins
     - within 60 ps of the ``tx_fclk`` falling edge
     - the same
     - the PHY's capture
   * - RX data valid at the pins
     - 250 ps either side of the ``rx_fclk`` rising edge
     - 221 ps either side
     - the same share of the unit interval
   * - ``core_clk`` insertion to every sink and ``tx_fclk`` pin
     - 280 to 350 ps
     - the same
     - the write-cache and PHY trees do not change
   * - ``core_clk`` skew
     - 80 ps
     - 70 ps
     - scaled with the period
   * - ``tx_fclk`` lane-to-lane skew, ``rx_fclk`` insertion and spread
     - 100 ps, 150 ps, 25 ps
     - the same
     -
   * - Macro power for IR analysis
     - 5 mW per 256x128, 2 mW others
     - 5.65, 2.26 mW
     - scaled with the clock
   * - Power at TT on the workload
     - 117.0 mW (release 2.0's goal)
     - at most 132.0 mW
     - 117.0 mW scaled with the clock
   * - Throughput, commit latency
     - 120 and 76 bits a core cycle, 10 core cycles plus one ``rx_fclk``
     - the same, in the grade's cycles
     -
   * - SLVT share, IR drop, layers, outline
     - 35%, 3%, M7, release 1.0's outline
     - the same
     -

The memories do not change, so the retain buffer's 128 lines hold the
throughput goals up to a flush round trip of about 2019 core cycles, 1.68 us
at 1.2 GHz against 1.9 us at 1.0625 GHz. This is the grade's limit: a partner
whose flush round trip is longer slows the link to what the retain buffer can
hold. The workload run of the bench keeps the 2019-cycle round trip, and a
further run at 2281 cycles (1.9 us) reports its throughput as a figure
without a bound. It gives 109.30 payload bits a cycle for 4 KiB appends and
73.90 for 64-byte appends, under the goals of 120 and 76, and about the same
bits a second as the 1.0625 GHz grade at that round trip.

Times that the specification gives in core cycles keep their cycle counts
and shrink with the period. The post-reset guard of 4096 cycles is 3.41 us,
over one 1.9 us round trip and twice the grade's 2019 cycles. The minimum
core reset of 64 cycles with every clock running is 53.3 ns. The RX budget
per lane becomes an input delay of 612 ps (max) and 221 ps (min), which
leaves about 280 ps of setup and 65 ps of hold margin on a 150 ps tree, and
the west ports have about 381 ps for an input's buffer and wire and 427 ps
for an output's clock-to-output, buffer and wire.

Trial and stage budgets
-----------------------

Release 2.1's RTL was first synthesized and laid out by release 2.0's flow at
the grade's period. At 0.833 ns less 28 ps of uncertainty and the 5% late
derate, about 0.76 ns is usable per stage at SS. Synthesis at the new period
left four of the six internal units within 5 ps of it after placement, with
ideal clocks and before any timing repair, and the queue table and the
register bank with 11.5 and 33.6 ps to spare. After the trees were built the
worst setup slack was -66.6 ps on 144 endpoints, and repair closed them with sizing
and threshold swaps alone. The finished trial passed the sign-off command's
slack check with +16.9 ps at SS (TX window) and +24.0 ps on internal paths,
at 5.4% SLVT.

.. list-table:: Stage budgets at 0.833 ns (SS)
   :header-rows: 1
   :widths: 22 48 15 15

   * - Stage
     - Path
     - Estimate (ps)
     - Trial, worst slack (ps)
   * - Retain read
     - SRAM clock-to-output 218 + 10% derate, two 2:1 mux levels, up to
       90 um of wire
     - 450 (estimate)
     - +15.6 (framer's worst, its batch count)
   * - Gearbox and framer output
     - 256-bit register, select among eight 32-bit offsets, header beat mux
     - 250
     - +15.6 (framer's worst, its batch count)
   * - Framer output to flight, flight to launch
     - about 40 um east with fanout to four lanes, then inside the lane
     - 250, 100
     - over 220 (TX lanes)
   * - CRC32C
     - XOR tree of depth about 7 over 128 data and 32 state bits
     - 300
     - +24.0 (ingress, sign-off)
   * - Fill offset and line sequence
     - 16-entry select, 8-bit add, same-queue bypass
     - 350
     - +54.2 (packer)
   * - Flush table read and commit
     - SRAM clock-to-output, entry decode, compare and committed update
     - 350 (estimate)
     - +24.4 (commit, sign-off)

The trial figures are the flow's extraction of the finished trial, and the
sign-off run's where so marked. The estimates of the 1.0625 GHz grade fit
0.76 ns, but they leave out wire and fanout, which after placement took up
the rest of the cycle in four units. The CRC32C stage, estimated at 300 ps,
is the worst internal path at sign-off. In release 3.0's own placement the
worst path before the tree was the packer's line batch sequence, read
through two chained 16-way selects (the closed-line FIFO's head slot, then
that slot's entry), at -49.6 ps, and repair at the tree closed it.

Pipeline
--------

No unit gains a register stage. Each stage of the trial closed at 0.833 ns
with the sizing and threshold swaps of repair, so a stage would buy margin
that the layout does not need and would cost latency. The commit path keeps
its stages: capture, the crossing FIFO with its pointer synchronizer, the
pop and acceptance check, the flush table read, the compare and committed
update, the report register and the flight register at the west pins. The
commit latency therefore keeps its worst case of 9.25 core cycles in
zero-delay simulation, against the 10 of the specification, and the release
3.0 bench measures 8.49 cycles at 0.833 ns in its sign-off run (8.98 in
release 2.0's, whose random lane choices differ). Throughput in bits per
core cycle, and every latency in cycles at the ports, stay those of release
2.1.

A queue's fill offset and line sequence advance every cycle for back-to-back
appends to one queue as in release 2.0. Each is held per queue in flops with
a bypass from the stage that updates it, so the next beat of the same queue
reads the updated value through the bypass mux rather than the register, and
the loop is one select, one 8-bit add and the bypass in one cycle. The
ingress's next sequence works the same way per append. The trial's worst
packer path has 54.2 ps of slack.

The TX beat leaves the eight-bank read mux of the retain ring through the
same stages as before: the retain read with the first mux level into a
register beside the array, the gearbox, the framer's output register, and
the flight and launch registers of each lane at the east pins. The lane's
window is set by the gap between its launch flops' clock and its forwarded
clock, not by the period, so it keeps its budget at 0.833 ns. The link
partner samples half a cycle after the falling edge, 416 ps rather than
470 ps, which is far more than the window needs.

Clock structure
---------------

The trees are built as in release 2.0, with changes that keep 5 ps from each
clock limit: a clock-path slew of at most 55 ps at SS, and every
``core_clk`` sink and ``tx_fclk`` pin within 285 to 345 ps. Each TX lane's
branch starts with a repeater at the tree net it taps, so that the net
carries one short stub a lane. In release 2.0 the four lanes' feed cells, and
in the trial those of lanes 0 to 2, hung on one level-3 net that also fed
level-4 buffers, and its long wire to the east edge gave the worst clock-path
slew (57.8 ps at ``tx_lane0_feed0/A`` in release 2.0, 63.9 ps at
``clkbuf_4_4__f_core_clk/A`` in the trial). The launch flops aim at 287 ps
rather than 283, since routing takes up to 2 ps off them, and a launch branch
may land at most 4 ps over that aim rather than 8. The forwarded clocks aim
at 343.5 ps in the tree and 344.5 ps on the extracted wires. The tree gives a
buffer of its own to each leaf net that holds a sink under 293 ps, and the
routed layout's ECO weakens such a buffer where its sink, the buffer's only
load, has fallen under 287 ps. A sink on a shared leaf is not lifted by the
ECO. The core tree keeps its 40 ps skew aim, which leaves room under the
grade's 70 ps bar.

These aims cost TX late margin. Each forwarded clock hangs on its lane's
launch branch through at least one delay cell, the inverter and the port
buffer, about 52.5 ps, and the launch lands 2 to 4 ps over its aim, so the
gap between launch and forwarded clock is about 54 ps against 59 to 63 ps in
release 2.0 and the trial. The late margin of the lanes falls from about
17 ps to about 9 ps at SS, and the early margin grows to about 46 ps. A
larger gap would need a sink under 285 ps or a forwarded clock over 345 ps,
so the grade accepts the smaller late margin, which the sign-off slack check
and the lane table hold at both corners.

Vt, clock gates, spares and floorplan
-------------------------------------

Flops and clock buffers are LVT, but for the TX launch flops and the
forwarding inverters, which are SLVT for the lane window. Repair swaps logic
to SLVT only where a path fails, which gave 5.4% of the trial's cells and
5.2% of release 3.0's against the limit of 35%. The 175 clock gates of
release 2.0, on the retain and pack banks and the per-queue
and per-entry registers, and their 60% share of ``core_clk`` flops, are
kept. Power scales with the clock, about 125 mW from release 2.0's 111.05
mW at 1.0625 GHz, under the grade's 132.0 mW, and the sign-off run of
release 3.0 measures 124.77 mW. The spare cells are release
2.0's, 24 clusters of 21 cells placed over the logic. The floorplan, macro
places, pins and power grid are release 2.1's, which the frozen outline and
pins leave unchanged.

Register core
-------------

RETAIN_PEAK becomes ordinary logic of the register core, scanned and reset
like its neighbours. A read returns it in the decode cycle through the same
read select as every other register, and its count copy, one cycle behind
the retained count, takes the core reset. The copy stays, since the count
is the difference of the framer's retain pointers, formed late in the cycle
on the far side of the block, and compare, select and load do not fit after
it in the same cycle. The peak still follows the count one cycle late.

NEXT_SEQ, NEXT_LINE_SEQ and COMMITTED_SEQ read 0 for queue numbers 9 to 15.
The fabric half sends these registers only with queues 0 to 8, so no access
reaches them. Release 2.1 stated there the values that release 2.0's layout
held, read off its netlist, because a change in metal could not move them;
release 3.0 is a new synthesis and gives those reads a value of its own.

The fabric half takes the response at least two ``fabric_clk`` edges after
the acknowledge toggle, so a response ready in the decode cycle rather than
the cycle after it reaches the bus at the same edge. Its value can leave out
one more cycle of the count: a read performed in cycle r returns the largest
count up to cycle r - 2 rather than r - 1. The pins cannot tell the two
apart, since the cycle r is not fixed at the pins, and the past-the-end
reads are never performed.

160-line retain buffer
======================

Release 4.0 is the derivative for chips whose link partner has a flush round
trip of 1.9 us at 1.2 GHz (2281 core cycles). Release 3.0's 128 lines hold the
throughput goals only up to 2019 cycles, and at 2281 its workload gives 109.30
and 73.90 payload bits a cycle. Release 4.0 keeps release 3.0's function,
clocks, constraints and register map, and holds 160 lines in ten
``fakeram_256x128`` retain banks instead of eight, 20 macros in all. It is a
new implementation from the RTL up, in an outline of its own, and keeps
release 3.0's ports on the same edges in the same order. The sign-off
configuration is ``mlw_v4``.

Requirements of the derivative
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Item
     - Release 3.0
     - Release 4.0
     - Reason
   * - Retain buffer
     - 8 banks of 256 x 128, 128 lines
     - 10 banks of 256 x 128, 160 lines
     - the retain bound at 2281 cycles
   * - Workload flush round trip
     - 2019 cycles (1.68 us)
     - 2281 cycles (1.9 us at 0.833 ns)
     - the partner's round trip
   * - Throughput on that workload
     - 120 and 76 bits a core cycle
     - the same
     -
   * - Power at TT on the workload
     - at most 132.0 mW
     - at most 143.3 mW
     - 5.65 mW for each added bank
   * - Placed cells
     - at most 100,000 (50,000 planned)
     - at most 104,000 (about 52,000 planned)
     - the larger ring
   * - Outline
     - release 2.1's, frozen
     - its own, 1.6:1 tall at 52% starting utilization, fixed at RTL freeze
     - ten banks do not fit release 2.1's outline
   * - Ports, pin sides, pin order
     - release 2.1's
     - release 3.0's, on the same edges in the same order
     - the same place against the PHY and the write cache
   * - Clocks, port budgets, TX window, RX eye, insertion, skew, slew, SLVT,
       IR drop, layers
     - as in section 1.2 GHz speed grade
     - the same, with release 3.0's clock aims
     -

The workload run of the bench sets its completion delay from the round trip
in time, 1900 ns over the core period rounded to the nearest cycle (2280.9,
so 2281), and prints it as the figure ``round_trip_cycles``, which the
sign-off configuration holds at 2281 or more.

Retain bound at 160 lines
-------------------------

With the retain term of section Throughput at 160 lines, (8B/n)(160 - g - 1)/(R + D)
with D = 14, the port bound of 127.0 binds for 4 KiB appends up to a round
trip of about 2338 cycles for 4 KiB batches and 2447 cycles for 16 KiB
batches, and the goal of 120 holds up to about 2475 and 2590 cycles. At 2281 cycles the retain term gives 130.2 bits a cycle for 4 KiB
batches and 136.2 for the workload's 16 KiB batches. Nine banks (144 lines)
would give 116.7 for 4 KiB batches, under the goal, so ten is the smallest
count that holds it. The 4 KiB goal holds at 2281 cycles while D stays
under 200 cycles.

.. list-table:: Bound at 160 lines and 0.833 ns (bits per core cycle)
   :header-rows: 1
   :widths: 18 16 8 8 10 10 14 14 14

   * - Append
     - Batch per queue
     - n
     - f
     - Port
     - Link
     - 1 us (1200)
     - 1.9 us (2281)
     - 4 us (4802)
   * - 4 KiB
     - 4 KiB
     - 17
     - 5
     - 127.0
     - 134.8
     - 127.0 port
     - 127.0 port
     - 62.0 retain
   * - 4 KiB
     - 16 KiB
     - 65
     - 17
     - 127.0
     - 141.4
     - 127.0 port
     - 127.0 port
     - 64.9 retain
   * - 4 KiB
     - 64 KiB
     - 258
     - 65
     - 127.0
     - 142.6
     - 127.0 port
     - 127.0 port
     - 65.4 retain
   * - 64 B
     - 64 B
     - 1
     - 1
     - 85.3
     - 34.1
     - 27.0 flush
     - 14.3 flush
     - 6.8 flush
   * - 64 B
     - 4 KiB
     - 24
     - 6
     - 85.3
     - 95.8
     - 85.3 port
     - 85.3 port
     - 43.9 retain
   * - 64 B
     - 16 KiB
     - 96
     - 24
     - 85.3
     - 95.8
     - 85.3 port
     - 85.3 port
     - 43.9 retain

The workload's bounds at 2281 cycles are therefore 127.0 and 85.3, which
leaves the measured throughput at the port's rate less the block's own
gaps, as at 2019 cycles in release 3.0 (122.72 and 83.11).

Ring arithmetic
---------------

A retain position is 9 bits, a wrap bit over an 8-bit line index that runs
from 0 to 159. Incrementing index 159 gives index 0 with the wrap bit
inverted, so a position counts modulo 320. The distance from position b to
position a is a's index less b's index, plus 160 when the wrap bits differ,
and lies in 0 to 160 for every pair of positions that the block compares.
The ring is empty when the tail equals the head and full when the distance
from head to tail is 160. Modulo-256 subtraction of release 3.0 would be
wrong here, because 320 is not a power of two. Every compare of two
positions uses the distance:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Compare
     - Rule at 160 lines
   * - Drain room
     - a line drains while the distance from ``retain_head`` to the drain
       position is under 160, formed as the ring not being full (the
       indices differ or the wrap bits are equal), which equals it for
       every distance up to 160 and is checked against it by an assertion
       in every cycle
   * - Send and fetch
     - the send, fetch and read positions run up to ``retain_tail``, compared
       for equality
   * - Acceptance advance
     - the distance from ``retain_head`` to the entry's pointer, 0 to 160
   * - Pending-record sweep
     - a record is swept when the distance from ``retain_head`` to its
       position is under the advance
   * - Retained count
     - the distance from ``retain_head`` to ``retain_tail``, 0 to 160, in
       LINK_STATUS bits 23:16 and RETAIN_PEAK bits 7:0

Positions travel at 9 bits wherever release 3.0 carried 8: the head and the
tail between framer and commit tracker, the drain notice, the flush
pointer, the batch-end FIFO, the pending records and the flush table entry,
which takes one of its three spare bits and stays 56 bits in the two
``fakeram7_64x28`` banks:

.. list-table:: Flush table entry of release 4.0
   :header-rows: 1
   :widths: 20 12 68

   * - Field
     - Bits
     - Meaning
   * - pointer
     - 8:0
     - send position after the last line sent before the flush
   * - has_batch
     - 9
     - the flush carries a batch end
   * - queue
     - 13:10
     - queue of that batch end
   * - sequence
     - 45:14
     - append sequence of that batch end
   * - epoch
     - 53:46
     - epoch when sent
   * - spare
     - 55:54
     - zero

The post-reset guard keeps its 4096 cycles, 3.41 us. Against the partner's
round trip of 2281 cycles that is 1.8 round trips rather than the two of
section Resets. A completion answers its flush within one round trip, so a
flush sent just before a core reset is answered, and dropped, inside the
guard with 1,815 cycles to spare.

The tag array holds 160 tags in flops, gated in pairs of entries (80 gates).
The header fetch reads it in two stages as before: the first picks entry
``{g, index[3:0]}`` from each of ten groups of 16, the second picks the group
``index[7:4]``.

The line sequence is rebuilt from the tag's low 8 bits as before, N - ((N -
s) mod 256). At most 160 lines are retained and 16 more of a queue can be
closed in the pack slots, so N lies 1 to 176 above a retained line, still
under 256. The queue's open line always keeps one pack slot, since the
packer takes a beat only while a slot is free, so at most 15 closed lines
wait behind a full ring and the largest distance reached is 175, at the
first line of a replay after a retrain with the ring full of one queue's
lines and the other slots closed on it.

After a retrain the replay starts from ``retain_head`` and runs to the tail
in order, across the wrap when the head's index lies above the tail's. The
send, fetch and read positions are each seated at ``retain_head`` on the
rising link, and the read side also seats its bank row (next section).

LINK_STATUS bits 23:16 and RETAIN_PEAK bits 7:0 read 0 to 160, still 8-bit
fields. The ring's size is not a register field; software reads it from this
specification.

Bank mapping and read path
--------------------------

A line is eight 256-bit rows. The ten banks form five pair classes: class c
is the even bank 2c (bits 127:0 of a row) and the odd bank 2c + 1 (bits
255:128), so banks 8 and 9 are class 4. Row k of the line at index i has the
linear row number L = 8i + k, from 0 to 1279, and is stored in class L mod 5
at bank address L div 5, from 0 to 255. The five classes hold 256 rows each,
exactly the 1280 rows of the ring.

Drain writes and TX reads each keep a row pointer, a class from 0 to 4 and a
bank address, that advances one row per row written or pair read and wraps
from class 4, address 255 to class 0, address 0. Both pointers take the
core reset to class 0, address 0, with the positions. The drain's pointer is
never seated again, because drain positions advance one line at a time, and
assertions check at every row written and every pair read that each pointer
equals the row of its position. The read pointer is seated on the rising link at row 0 of the line at
``retain_head``, class (3i) mod 5 and address (8i) div 5 for index i. That
seat is computed into a register from ``retain_head`` every cycle. The head
cannot move in the cycle before the rising link, since acceptance needs the
link up, so the register is exact when it is used, and an assertion checks
it there.

A drain write and a TX read of the same class in the same cycle cannot both
be served. The drain wins and the read waits a cycle. Both pointers step
through the classes in order, so after a wait the read trails the write by a
class for as long as the read issues every cycle. The read stops issuing only
while the gearbox holds three pairs, and a second wait in the same drain
needs the write to come round to the read's class again, at least four
cycles later, which happens only after such a stop, so every wait finds
the gearbox full or holding at least the two pairs that the current beat
needs. A frame therefore never pauses, as with four classes, and the
gearbox of three pairs still rides over every conflict. Banks 8 and 9 take
part in conflicts like any other class. The framer's assertions that no
bank is read and written in one cycle and that the pairs of every beat are
in the gearbox hold this in every bench run, and the bank conflict run
drives more than 1,000 conflicts on class 4.

Each of the even and odd read muxes selects one of five banks by the issued
class. The pair classes 0 to 3 keep their places in the two rows, with the
first 2:1 stage in each pair's channel, and class 4 joins at the final stage
ahead of the gearbox register, with banks 8 and 9 at the east ends of the
rows, nearest the gearbox (section Floorplan below). In release 3.0's
sign-off run every gearbox register endpoint had about 142 ps of setup
slack at SS, with the gearbox placed up to about 150 um from bank 0, so
the read path has room for the fifth input. The bank clock gates' enable,
with 98 ps of slack in release 3.0, fans out to ten gates over the wider
array.

Packer head slot
----------------

In release 3.0's placement the worst path before the tree, at -49.6 ps, was
the packer's line batch sequence, read through two chained 16-way selects:
the closed-line FIFO's head slot, then that slot's record, into the line
output registers. Release 4.0 registers the head slot. A register holds the
slot at the FIFO's head at every cycle, loaded from the entries at the head
and the next position, chosen by the pop, with a bypass for a push into an
empty FIFO or one that the pop empties. The line output registers then read
one 16-way select of the slot records. The bypass keeps the timing of every
line at the pins, so the change costs no latency, and an assertion checks
the register against the FIFO's head whenever the FIFO holds a line.

TX late margin
--------------

Release 3.0's worst TX late margin is 8.9 ps at SS (``tx1_data[8]``, lane
1). In that path the launch flop's clock arrives 39.9 ps after the lane's
root buffer (its leaf buffer and wire, late), and the data path from the
launch flop to the pin takes 68.0 ps: 45.6 ps of clock-to-output of the
SLVT ``SDFHx4`` launch flop, 20.6 ps of the SLVT port buffer and 1.8 ps of
wire. The forwarded clock leaves the same root buffer and reaches its pin
84.8 ps later (leaf buffer, delay cell, the forwarding inverter and its port
buffer, early). The margin is the 60 ps window less the 28 ps uncertainty,
plus the 44.9 ps by which the forwarded clock's branch is longer than the
launch branch, less the 68.0 ps of data path. The data path is one flop and
one buffer and cannot be shortened, and the insertion aims (launch flops at
least 285 ps, forwarded clocks at most 345 ps) cap the branch difference.
Release 4.0 keeps release 3.0's clock aims and lane structure, so the plan
expects a late margin of about 9 ps at SS (8 to 11 ps over the lanes) and an
early margin of about 46 ps, with the same lane table at both corners.

The closed layout has a worst late margin of 7.8 ps at SS (``tx1_data[32]``,
lane 1), from the same terms: the launch flop's clock at 310.2 ps
late-derated, 68.5 ps of data path (46.9 ps of clock-to-output, 19.6 ps of
port buffer, 1.9 ps of wire) and the forwarded clock at 321.1 ps
early-derated with 33.4 ps of reconvergence credit, a branch difference of
44.3 ps. Lane 1's launch branch lands at the top of its window with the
fastest root cell, and its forwarded clock at the aim, so its branch
difference is the smallest of the four lanes, whose margins are 7.8 to
12.8 ps.

Power
-----

Release 3.0's sign-off run gives 124.77 mW at TT on the workload, of which
103.87 mW is macro power: 36.1 mW from the macros' own views under the
workload's activity (7.1 mW for the eight retain banks) and 67.8 mW that the
sign-off configuration adds for the macros. Two more retain banks add 11.3
mW by that table and about 1.8 mW by their views, and the 160-entry tag
array, the wider positions and the fifth mux input about 1 mW of cells. The
die is about 16% larger, and the clock and switching power of release 3.0
(4.87 and 9.07 mW) grow with the wire, about 1 mW more. The estimate for
release 4.0 is therefore about 140 mW against the limit of 143.3 mW. Drain writes and TX reads spread over five classes instead of four,
so each bank is enabled less often, which the estimate leaves out.

Floorplan
---------

Outline. The die is 170.424 by 272.700 um (46,474.6 um\ :sup:`2`, 1.600:1
tall), and the core, inset by 1.08 um, is 168.264 by 270.540 um
(45,522.1 um\ :sup:`2`, 1,002 rows). The floorplan sizes it for 52% of the
standard cells of the scan-inserted netlist (7,677.2 um\ :sup:`2`) plus the
20 macros (15,948.3 um\ :sup:`2`) over the core, with the width rounded up to
the site grid and the height to the row grid, which gives 51.9%. Release 4.0
holds ``die_size`` empty until RTL freeze, when these figures are frozen.

Retain array. Ten banks of 16.72 by 84 um do not fit as release 3.0's pairs
alone. Two rows of five keep release 3.0's four mirrored pairs and add one
single bank at the east end of each row: bank 8 in the south row and bank 9
in the north row, each in MY with its pins facing east and its back 3.15 um
from the back of bank 3 or bank 7. The array is 110.03 by 176.88 um. It
keeps release 3.0's distance of 32.6 um from the core's west edge, so the
ingress and pack banks and the packer between them stand as in release 3.0,
and the east strip is 25.6 um wide between the single banks' pins and the
core edge (32.5 um in release 3.0). The taller core leaves 52.9 um south of
the array and 40.7 um north of it.

Two other arrangements were measured against the same core. A mirrored pair
of banks 8 and 9 makes rows of six and four banks, and the row of six is
136.8 um wide, so with the west side of release 3.0 it ends 1.2 um outside
the core and leaves no strip for the TX lanes. With an east strip of
25.6 um it needs a core about 195 um wide (a die of about 197 by 315 um, at
39% utilization). Single banks at the
west end face the back of bank 0 or 4 and need a channel there, which makes
the rows 116.9 um wide, leaves an east strip of 18.7 um and moves the
class 4 read data about 90 um west, away from the gearbox and the TX pins. The single banks at the east end are the
only arrangement of the three that fits the 52% outline.

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 26 14 36 24

   * - Macros
     - Orientation
     - Lower-left corner (x, y in um)
     - Pins face
   * - Retain banks 0, 4
     - MY
     - 33.696, 54.000 and 33.696, 146.880
     - east, into the channel
   * - Retain banks 2, 6
     - R0
     - 60.480, 54.000 and 60.480, 146.880
     - west, into the channel
   * - Retain banks 1, 5
     - MY
     - 80.352, 54.000 and 80.352, 146.880
     - east, into the channel
   * - Retain banks 3, 7
     - R0
     - 107.136, 54.000 and 107.136, 146.880
     - west, into the channel
   * - Retain banks 8, 9
     - MY
     - 127.008, 54.000 and 127.008, 146.880
     - east, to the east strip
   * - Pack banks 0 to 3
     - R0
     - column at x 19.440, y 179.280, 142.560, 105.840 and 69.120
     - west, to the packer
   * - Ingress FIFO banks 0, 1
     - MY
     - 6.048, 138.240 and 6.048, 105.840, around centre height
     - east, to the packer
   * - Descriptor banks 0, 1
     - MY
     - 98.496, 6.480 and 98.496, 21.600
     - east, to the queue table
   * - Flush banks 0, 1
     - MY
     - 124.848, 6.480 and 124.848, 15.120
     - east, to the commit tracker

.. list-table:: Retain array dimensions (um)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 3.0
     - Release 4.0
   * - Array, x
     - 33.696 to 123.856
     - 33.696 to 143.728
   * - Array, y
     - 41.040 to 217.920
     - 54.000 to 230.880
   * - Pair channel, back-to-back gap, band between the rows
     - 10.064, 3.152, 8.880
     - the same
   * - West of the array, in the core
     - 32.6
     - 32.6
   * - East of the array, in the core
     - 32.5
     - 25.6
   * - South and north of the array, in the core
     - 40.0, 33.2
     - 52.9, 40.7

Read mux. Pair class c reads even bank 2c and odd bank 2c+1, and class 4 is
banks 8 and 9, so each side of the TX read has a 5:1 select: banks 0, 2, 4,
6 and 8 on the even side, banks 1, 3, 5, 7 and 9 on the odd side. The first
level of each select lies in the channel of its pair (banks 0 and 2, 4 and 6
in the west channels, 1 and 3, 5 and 7 in the east channels). The last level
takes the two rows' pairs and the single bank of that side, whose pins face
the east strip, and feeds the gearbox registers, which the placement put
around the east half of the array, in the east channels, the band and the
east strip. In the trial placement the read from bank 8, the farthest from
the band, has the least slack of the ten banks and still over 100 ps. The
drain write buses to banks 8 and 9 cross the array, which raises the use of
M6 from 6.4% to 9.4% in a global route of the placement.

Regions. The ingress, the packer, the south group and the north strip keep
release 3.0's places, the south group and the north strip 12.9 and 7.5 um
taller. The framer's tag array of 160 entries is placed in the north-east,
most of it above the array, and the east strip holds the gearbox output,
the framer output and the four TX lanes' flight and launch registers at the
pins.

Every macro has a 1 um halo, kept free of cells by cutting the rows, as in
release 3.0.

Pins. The ports, their edges and their order are release 3.0's. The west and
east pins are spread over the taller edges, on M4, and the north and south
pins stay on M5.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - Edge
     - Count
     - Pitch (um)
     - Order and position
   * - West
     - 232
     - 0.624
     - ``core_clk`` at the centre (y 136.3), ``wc_app_data`` above it
       (y 137.6 to 216.8), then ``wc_app_valid``, ``wc_app_ready``,
       ``wc_app_desc`` and ``wc_commit_*`` below it (y 135.1 to 71.4)
   * - North
     - 88
     - 0.864
     - ``fabric_clk`` at the centre, ``fabric_rst_n`` and the AHB inputs
       west of it, the AHB outputs east of it (x 38.6 to 115.5)
   * - East
     - 213
     - 0.960
     - from north to south in the PHY's lane order, starting 4 um below the
       north edge with 2.6 um between lanes: TX0 (y 268.7 to 229.4), TX1
       (225.8 to 186.4), TX2 (182.9 to 143.5), TX3 (140.0 to 100.6), RX0
       (97.1 to 76.9), RX1 (73.4 to 53.2), then ``phy_link_up`` at 49.6.
       Each lane's forwarded clock is in the middle of its group.
   * - South
     - 35
     - 4.64
     - ``core_rst_n``, ``scan_mode``, ``scan_en``, then ``scan_in[n]`` beside
       ``scan_out[n]`` for each chain, spread over the edge

Power grid. The straps of release 3.0 (M5 to M9, 2.7 um apart per pair,
5.4 um per net on each layer) and the macro grids cover the new core
without a change of width or pitch. The static IR analysis feeds each rail
at points on its own M9 straps about 50 um apart:

.. list-table:: Supply feed points on M9 (um)
   :header-rows: 1
   :widths: 12 44 44

   * - Rail
     - x
     - y
   * - VDD (24)
     - 10.53, 59.13, 107.73, 161.73
     - 10.53, 59.13, 113.13, 161.73, 210.33, 258.93
   * - VSS (18)
     - 34.83, 83.43, 137.43
     - 13.23, 61.83, 110.43, 159.03, 213.03, 261.63

First full pass
---------------

The trial placement of the frozen RTL left the worst internal path at -12.5
ps before any repair, 1.5% of the period, against the aim of 5%, so no RTL
change followed it. The first full pass closed setup and hold at sign-off
(+5.3 ps at SS, TX late margin 7.1 to 9.3 ps against the expected 8 to 11,
hold +6.7 ps at FF) at 138.51 mW against the estimate of about 140 mW. Its
forwarded clocks land at 346.5 to 352.7 ps and its worst clock-path slew is
58.3 ps, over the aims of 345 and 55 ps, because the lane branches and one
trunk net are slower on the routed wires of the taller die than the tree
estimates. Both are open and belong to closure of the clock tree.

Closure
-------

The first pass showed that the taller die's level-1 trunk net of
``core_clk`` runs 100 um on M7 between long signal wires, whose coupling the
placement estimate does not see. Release 4.0's tree step therefore sizes the
trunk a second time on global routes, to the same aim of 45 ps at its
slowest load. The routed-layout ECO times on the sign-off run's extractor,
because the flow's own extraction reads that net's coupling 2.3 fF low. It
works in two rounds, the second on the first round's rerouted nets. In each
round it resizes the first cell of a lane's launch branch where the launch
flops leave 286 to 291 ps, then tunes the lane's delay cell toward 344.5 ps.
Where setup repair after the tree has slowed a lane's launch branch past its
window, the tree step takes the lane's feed cell out again.

.. list-table:: Clock aims of release 4.0 at SS
   :header-rows: 1
   :widths: 40 30 30

   * - Aim
     - Tree (estimate)
     - ECO (extracted)
   * - Launch flops
     - 287 ps, up to 4 ps over
     - 286 to 291 ps
   * - Forwarded clocks
     - 342 ps
     - 344.5 ps
   * - Other ``core_clk`` sinks
     - at least 293 ps
     - at least 287 ps
   * - Trunk slew at the slowest load
     - 45 ps, on placement and on global routes
     - none

The tree aims the forwarded clocks 2.5 ps under the ECO's target, since an
untuned lane lands up to 3.6 ps either side of its estimate and the ECO must
be able to move it both ways. Hold repair keeps 20 ps of setup slack, so that
it does not buffer a shared input wire for one register's hold at the cost of
another's setup. The ECO also moves input port buffers that placement drew
more than 30 um from their pins back beside them, because the wire ahead of a
port buffer is pin load in the hand-off view. These settings change nothing
in the older releases.

Clock gates, spares and Vt
--------------------------

Every retain bank keeps its own clock gate, so the banks take ten gates. With
the 16 more gates of the tag array's pairs and one more gate of its group
registers, release 4.0 has 194 clock gates against release 3.0's 175. The spare cells are
release 3.0's, 24 clusters of 21 cells placed over the logic. Flops and clock
buffers are LVT but for the TX launch flops and the forwarding inverters,
and repair swaps logic to SLVT only where a path fails.

RTL freeze
==========

The RTL is frozen at commit 7f0edf9, the last commit that changes ``rtl/``,
with ``NUM_QUEUES`` at 9. The outline is frozen with it: the die is 157.464
by 252.180 um (39,709.3 um\ :sup:`2`, 1.601:1 tall) and the core, inset by
1.08 um, is 155.304 by 250.020 um (38,829.1 um\ :sup:`2`). The floorplan
derives this from 52% utilization of the scan-inserted standard cells
(7,013.5 um\ :sup:`2`) plus the macros (13,139.3 um\ :sup:`2`) and holds it
from then on; the sign-off configuration holds ``die_area_um2`` to it as a
goal. A later change to the RTL needs a reason from a report, a review or a
failing test.

Release 4.0's RTL is frozen at commit 447dff5, the last commit that changes
its RTL patches (``v4/framer_ring.patch``, ``v4/commit_ring.patch``,
``v4/top_ring.patch`` and ``v4/packer_head.patch``), on release 3.0's
patched RTL with ``NUM_QUEUES`` at 9. Its outline is frozen with it: the die
is 170.424 by 272.700 um (46,474.6 um\ :sup:`2`, 1.600:1 tall) and the core,
inset by 1.08 um, is 168.264 by 270.540 um (45,522.1 um\ :sup:`2`, 1,002
rows). The floorplan derived it from 52% utilization of the scan-inserted
standard cells of that RTL (7,677.2 um\ :sup:`2`) plus the 20 macros
(15,948.3 um\ :sup:`2`), 51.9% at the floorplan, with the width rounded up
to the site grid and the height to the row grid. Release 4.0's settings hold
it from then on, and the floorplan, placement and tree built with the frozen
figures equal those built from the computed ones byte for byte. The outline
becomes a goal on ``die_area_um2`` when it joins the locked limits. A later
change to release 4.0's RTL needs a reason from a report, a review or a
failing test.

Sign-off targets
================

The as-built figures come from the sign-off run of commit bef2e07 and from
the project's own checks, which the same ``make signoff`` ran from a clean
checkout on that layout with the run's parasitics. At that commit the RTL is
still that of commit 7f0edf9, and the flow's ECO step has retuned each TX
lane's forwarded clock on the extracted routed layout. The lane windows come
from the lane table of the same layout, and a figure from the flow's clock
report is marked as such. Every timing figure that rests on the typical-only
SRAM views is an estimate, and so are the power and IR figures.

.. list-table::
   :header-rows: 1
   :widths: 24 32 44

   * - Target
     - Value
     - As built
   * - Setup
     - SS, 0.63 V, 100 C, 5% OCV, every mode
     - 11.0 ps worst (``func``, SS, ``tx1_data[24]``), 41.2 ps on internal
       paths (``func``, SS), 4.18 ns in ``shift``
   * - Hold
     - SS and FF, every mode
     - 7.4 ps worst (FF, both modes), 26.0 ps at SS (25.1 ps in ``shift``)
   * - Uncertainty
     - 28 ps setup, 8 ps hold
     - as constrained
   * - ``core_clk`` insertion
     - 280 to 350 ps to every sink and every ``tx_fclk`` pin
     - 280.9 to 346.8 ps at SS (own check), mean 309.1 ps
   * - Skew
     - ``core_clk`` 80 ps, ``tx_fclk`` lane to lane 100 ps
     - 41.1 ps over the ``core_clk`` registers and macros (own check) and
       64.5 ps over every sink (clock report) at SS, ``tx_fclk`` 4.2 ps lane
       to lane (own check)
   * - ``rx_fclk``
     - insertion 150 ps, spread within a lane 25 ps
     - at most 76.8 ps with 2.4 ps spread on lane 0, 71.9 ps and 1.5 ps on
       lane 1, at SS (own check)
   * - TX window
     - data and valid within 60 ps of the lane's ``tx_fclk`` falling edge
     - late margin 11.0 ps (SS, lane 1) and early margin 38.6 ps (SS, lane 2)
       at worst, table in section Timing budgets
   * - RX window
     - data valid 250 ps before to 250 ps after the ``rx_fclk`` rising edge
     - 197.0 ps setup (lane 1) and 211.6 ps hold margin (lane 0) at worst
       (SS)
   * - Vt mix
     - SLVT at most 35% of cells, LVT unrestricted
     - 7.2% of cells SLVT (own check)
   * - Clock-path slew
     - 60 ps at every pin of every tree, each corner and mode
     - 48.4 ps at SS, 40.6 ps at TT and 39.9 ps at FF (own check)
   * - Static IR drop
     - 3% per rail
     - 2.11% (14.8 mV) on VSS and 2.08% (14.5 mV) on VDD, estimates
   * - Routing
     - signals up to M7, M8 and M9 for power, supply pins on M9
     - signals on M2 to M7, power on M1, M2 and M5 to M9 with the macro grids
       on M4 to M7, 0 router and 0 DRC violations
   * - Utilization
     - 52% in the outline fixed at RTL freeze
     - 51.9% at the floorplan, 52.0% of the scan-inserted cells in the final
       layout (own check), 54.3% with the 49,628 placed cells
   * - Throughput, 4 KiB appends
     - at least 120 payload bits per core cycle
     - 122.71
   * - Throughput, 64-byte appends
     - at least 76 payload bits per core cycle
     - 83.12, and 83.72 with every queue active
   * - Commit latency
     - at most 10 core cycles plus one ``rx_fclk`` cycle
     - 8.98 core cycles

The bench prints the three workload figures from its throughput run. The
project's own scripts measure utilization, the Vt mix, clock insertion, skew
and spread, clock-pin slew on the final layout, the TX window and RX margins
of each lane, the scan shift through every chain and the four-state reset
check. The sign-off command's constraint check also binds the budget of every
lane at its pins, and passed in the same run.

Protocol models
===============

The flush, commit and replay rules are model-checked in Murphi with
``make model``. Both models follow the batch-end FIFO and the superseding
walk of section Flush and commit. They check ownership (no line freed and no
append committed that the partner lacks, and the ring and table bounds), data
(the partner holds what was appended), order (commits and reports of a queue
only move forward) and liveness (every batch end is committed and reported).
Both pass every invariant and the liveness property.

.. list-table:: Model results with 4 threads
   :header-rows: 1
   :widths: 24 50 14 12

   * - Model
     - Scope
     - States
     - Time
   * - ``model/mlw_messages.m``
     - messages on the link: flush issue with a batch-end FIFO of 2,
       acceptance, superseding and the walk, later_of, the sweep, link-down
       and replay with two link-downs in a row, a core reset with the guard
       and recovery. Two queues, a ring of four lines with 3-bit positions
       compared modulo 8, two table entries, 2-bit tags and epochs.
     - 18,667,997
     - 170 s
   * - ``model/mlw_commit_pipeline.m``
     - the commit tracker cycle by cycle: table and record updates, the
       candidate register and the walk, the acceptance window, the clear
       against an allocation in the same cycle, the drain against a sweep of
       the same queue and the order of reports. A batch-end FIFO of 1, a ring
       of three lines with the wrap bit, index and distance of the 160-line
       ring, and one link-down.
     - 491,895
     - 76 s

The two runs take 247 s together, and ``make model`` fails when their sum
exceeds the five minutes. Other runs of the pipeline model at this size took
up to 98 s on the shared machine, most of it in proving the liveness property
after the search, which still leaves the sum under 300 s.

The pipeline model follows section Ring arithmetic with a ring of three
lines (RING), which is not a power of two either. Its positions are a wrap
bit and an index from 0 to 2, incremented and compared as that section
states, and the model stops with an error on a distance outside 0 to RING.
The compares are made as the RTL makes them:

* the drain's room is formed as the ring not being full, and an invariant
  holds it equal to a distance under RING from ``retain_head`` to the drain
  position,
* an accepted completion advances by the distance from ``retain_head`` to
  the entry's pointer,
* its sweep takes a record whose distance from ``retain_head`` is under that
  advance,
* the retained count, the distance from ``retain_head`` to ``retain_tail``,
  must equal the lines held in the tag array,
* the send pointer, the replay end and the head of the batch-end FIFO are
  compared for equality.

The replay after a link-down runs from ``retain_head`` to the tail across the
wrap, and each table entry holds the whole position, as the 9-bit pointer
does. The other ring checks count the lines held in the tag array and
measure the ring with arithmetic of their own, so a wrong distance or
increment is seen. Three lines are the fewest at which the walk can be
reached. The first start state's 4 lines fill the ring and wrap it, and the
second start state wraps the positions without end. A ring of five lines,
with 6 lines in the first start state and append sequences modulo 32, was
stopped at 300 s with its search unfinished at 6.5 million states, so the
ring stays at three lines.

The pipeline model has a second start state in which one-line batches of a
queue drain ahead of the link without end. Its append sequences wrap modulo
16, and an invariant requires the uncommitted appends of every queue to fit
the window of later_of. A queue that stops committing breaks it.

A liveness property in Murphi only asks that a good state remain reachable,
so it cannot see a queue starved by a schedule that repeats forever.
Starvation is caught by the window invariant instead. The pipeline model
walks at most one superseded entry. Walks of two or more entries are kept
clear of the reuse of their table entries by rate alone, which no model
checks. The walk reads one entry a cycle, and flushes are at least 15 cycles
apart.

The message model takes a completion, walk included, in one step, so a
link-down never cuts a walk there, and its sequences do not wrap. It keeps
release 3.0's positions, 3 bits compared modulo 8, because the pipeline model
checks the arithmetic of release 4.0. The pipeline model reads the table in
one cycle, where the RTL takes two, and leaves out two retrains in a row, the
guard, core reset and merged flushes, which the message model covers. Neither
model has the arbitration between the two RX lanes.

The models hold no line sequences, registers or retain banks. The ring at
its own size is therefore left to the testbench: 160 lines, a full ring and
the wrap at 160, the width of the 9-bit pointer, the retained count in
LINK_STATUS and RETAIN_PEAK, the line sequence rebuilt from its 8 stored low
bits at its largest distance (175), the wrap-around of line sequences, and
the five pair classes of the bank mapping with the conflicts of banks 8 and
9.

The models assume that a completion returns within 4096 flushes of its own
flush (12-bit tags), which section Flush and commit requires of the partner,
and that recovery after a core reset follows the order given in section
Resets.

A copy of a model without one of the rules fails as follows (R numbers from
the *Mamore-MLW design review*). The two copies of the ring arithmetic are
the pipeline model edited by a case of ``tests/cases`` and run by hand as
``make model`` runs it, for example::

    sed -f tests/cases/model_ring_distance_no_wrap.sed model/mlw_commit_pipeline.m > copy.m
    rumur --threads 4 --deadlock-detection off --output copy.c copy.m
    cc -std=c11 -O2 -mcx16 -pthread -o copy copy.c
    ./copy

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Rule left out
     - Counterexample
   * - superseding (R18)
     - In the message model a late completion of an older flush arrives
       after a newer completion has freed the ring and the positions have
       wrapped. Its pointer then counts a newly drained batch-end line as
       covered, and it commits an append that the partner does not hold.
   * - batch-end FIFO, with the pending record looked up at send (R21)
     - The flush does not carry the batch end sent before it. In the
       pipeline model's second start state ``retain_head`` advances while the
       committed sequence of the queue stays at -1.
   * - the walk (R18)
     - Queue 1's batch end is carried by flush E0, and a newer batch of
       queue 1 drains beyond the pointer of flush E1. The completion of E1
       supersedes E0, and its sweep misses queue 1, so the retired batch end
       is left uncommitted.
   * - tag bound (4096 flushes)
     - A tag is reused while a completion with that tag is in flight, and a
       retained line is freed before the partner holds it.
   * - FIFO pop at replay
     - A batch-end line that is first sent in a replay leaves its entry in
       the FIFO, which then holds a line already sent.
   * - guard paused while the link is down (R20)
     - In the message model a core reset is followed by an outage that
       outlasts the guard. A completion from before the reset, with tag 0
       and epoch 0, then matches the first flush after the reset and commits
       lines not yet durable.
   * - clear wins over an allocation at link-down (R15)
     - In the pipeline model the link goes down with an entry of the old
       epoch still outstanding. Its completion is dropped by the epoch check,
       so the table is not empty while the link is down.
   * - the wrap bit in d() (``model_ring_distance_no_wrap.sed``, the
       distance taken modulo RING)
     - With the link down, queue 0 drains three lines, and the third takes
       the tail to index 0 with the wrap bit set. The distance from head to
       tail is then 0 while the tag array holds three lines (three cycles,
       64 states). With the two invariants on the distance taken out, the
       copy breaks the liveness property (14 cycles, 520,013 states). The
       ring is full when the link goes down, and the flush after queue 1's
       last batch end is cleared with the table. The replay flush then
       points a whole ring past ``retain_head``, its advance comes out as 0,
       and its sweep never commits that batch end.
   * - the index wrap at RING (``model_ring_wraps_early.sed``, the index
       wraps after RING - 1)
     - After two drains the tail is at index 0 with the wrap bit set, and
       the distance from head to tail is 3 while the tag array holds two
       lines (two cycles, 23 states).
