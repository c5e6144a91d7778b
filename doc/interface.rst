================================
Mamore-MLW ports and registers
================================

Mamore-MLW takes appends from the write cache on its west side, sends lines
and flush reads on four TX lanes and receives completions on two RX lanes of
the link PHY on its east side, reports committed sequences back to the write
cache, and is configured through an AHB-Lite slave on its north side. This
document gives what is seen at each port and register. The formats of the
descriptor, the append header, the link beats and the completion beat, and
the flush and commit rules, are given in the *Mamore-MLW specification*.

Ports
=====

The top module is ``mlw`` with the parameter ``NUM_QUEUES``, which is 9 in
this block (the RTL accepts 8 to 14). Ports are listed in the order of the
module.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 0.941 ns (0.833 ns in releases 3.0 and 4.0, the 1.2 GHz grade)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``wc_app_valid``
     - in
     - 1
     - core
     - append beat valid
   * - ``wc_app_ready``
     - out
     - 1
     - core
     - beat accepted when valid and ready are both high, driven by a flop
       ANDed with the core domain's synchronized reset
   * - ``wc_app_desc``
     - in
     - 64
     - core
     - descriptor, sampled with the first beat of an append
   * - ``wc_app_data``
     - in
     - 128
     - core
     - 16 payload bytes, byte k in bits 8k + 7 to 8k
   * - ``wc_commit_valid``
     - out
     - 1
     - core
     - commit report, one cycle
   * - ``wc_commit_queue``
     - out
     - 4
     - core
     - queue of the report
   * - ``wc_commit_seq``
     - out
     - 32
     - core
     - newest committed append sequence of that queue
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 52
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - 34
     - fabric
     - AHB-Lite slave outputs
   * - ``tx_fclk``
     - out
     - 4
     -
     - forwarded clock of each TX lane, ``core_clk`` inverted
   * - ``tx0_data`` to ``tx3_data``
     - out
     - 40 each
     - core
     - beat bits 40n + 39 to 40n on lane n
   * - ``tx0_valid`` to ``tx3_valid``
     - out
     - 1 each
     - core
     - beat valid, equal on all four lanes
   * - ``rx_fclk``
     - in
     - 2
     -
     - forwarded clock of each RX lane
   * - ``rx0_data``, ``rx1_data``
     - in
     - 20 each
     - ``rx_fclk[n]``
     - completion beat, tag in bits 11:0, epoch in bits 19:12
   * - ``rx0_valid``, ``rx1_valid``
     - in
     - 1 each
     - ``rx_fclk[n]``
     - completion valid
   * - ``phy_link_up``
     - in
     - 1
     - async
     - link status level
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - scan controls, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - chain clock
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain clock
     - chain outputs

Port timing is given in the specification, section Timing budgets.

Append port
===========

A beat is transferred at a ``core_clk`` rising edge where ``wc_app_valid`` and
``wc_app_ready`` are both high. The write cache holds the beat and its
descriptor until it is transferred, and ``wc_app_valid`` must not depend on
``wc_app_ready``. Beats of one append need not be in consecutive cycles.

The first beat of an append carries the descriptor, and ``wc_app_desc`` is
ignored on every other beat. An append has max(1, ceil(length / 16)) beats,
and the next beat after its last is the first beat of the next append. A
rejected append consumes the same number of beats (one for length 0) and
leaves no trace but REJECT_COUNT.

``wc_app_ready`` can be low in any cycle. It is low while the ingress FIFO is
full and while the core domain is in reset, and it may be low in the two
cycles after the last beat of an accepted append, while the header beats are
written. The throughput figures assume ceil(L / 16) + 2 cycles of the port for
an accepted append of length L.

Commit report
=============

``wc_commit_valid`` is high for one cycle per report, with
``wc_commit_queue`` and ``wc_commit_seq``. There is no back-pressure, so the
write cache takes every report. A report means that every accepted append of
that queue up to and including ``wc_commit_seq`` is durable in the partner.
Reports of one queue carry strictly later sequences in the modular sense of
later_of. A queue owes at most one report, which carries its value when it
is sent, so two changes before a report give one report. The last report of
a queue equals its COMMITTED_SEQ until NEXT_SEQ is written, which changes
COMMITTED_SEQ without a report. After an accepted completion the queue of its own
entry is reported first. The queues committed by the sweep follow round
robin, starting above the last queue that a round-robin report named, and
then those committed by the walk of superseded entries, which continue the
same round, one report a cycle. The first report meets the commit latency
target of the specification when the completion finds the commit tracker
idle, and a completion that arrives during a walk waits up to one cycle per
entry still to be read. The tracker is idle when no completion is in its
accept engine or walk. Reports still owed do not delay the own queue's
report, which goes first.

TX lanes
========

``tx_fclk[n]`` is ``core_clk`` inverted and runs whenever ``core_clk`` runs,
in reset too. Data and valid change at the ``tx_fclk`` falling edge and are
sampled by the partner at its rising edge. All four lanes carry the same beat
in the same cycle. An idle beat has valid 0 and data 0. The beats of a line
frame are consecutive. While the link is down and while the core domain is in
reset, every lane sends idle beats.

RX lanes and link status
========================

A completion is captured at the ``rx_fclk[n]`` rising edge where
``rxN_valid`` is high, but only while the lane's own synchronized copy of
``phy_link_up`` is high. It then crosses into ``core_clk`` through the lane's
FIFO and is accepted or dropped by the rules of the specification, section
Flush and commit. The two lanes are independent. Completions that reach the
commit tracker in the same cycle are merged, and the newer supersedes the
older.

The lanes have no back-pressure. The commit tracker pops both lanes in every
cycle outside reset, so a lane's 8-entry crossing FIFO holds only the beats
still crossing. A beat that finds the FIFO full is dropped, which a partner
that keeps the rules below never causes.

The partner and the link must keep these rules:

* each flush is answered exactly once, with the tag and epoch of its flush
  beat, unless the link goes down before its answer reaches the RX pins,
* a completion reaches the RX pins within 4096 flushes of its own flush,
* ``rx_fclk`` runs at most 200 ppm faster than ``core_clk``.

The tag is a 12-bit flush serial, so an older completion could otherwise
match a newer flush with the same tag and epoch. The rate bound keeps the
longest burst of answers that these rules allow from filling a lane's FIFO
(*Mamore-MLW specification*, section Flush and commit).

``phy_link_up`` is an asynchronous level. A change is seen in ``core_clk``
after a two-flop synchronizer, and it takes effect for completions and flushes
from the cycle in which the synchronized level changes. After a rise, TX
starts once the synchronized level has been high for two cycles. Each level of
``phy_link_up`` lasts at least eight cycles of ``core_clk`` and of each
running ``rx_fclk``, because a shorter drop can be missed by the core's
synchronizer and seen by a lane's.

AHB-Lite slave
==============

A transfer is performed when its address phase is sampled with ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` high. Only 32-bit transfers
(``ahb_hsize`` = 2) with ``ahb_haddr[1:0]`` = 0 are carried out. Any other
size or alignment, and any unmapped address, gets an ERROR response, and a
write that gets ERROR has no effect. IDLE and BUSY transfers, and cycles with
``ahb_hsel`` low, get OKAY with no wait state.

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low and
``ahb_hresp`` high and the second with both high. ``ahb_hrdata`` is defined
only in the last cycle of an OKAY read.

Fabric registers answer with no wait state. A core register is reached through
a request and acknowledge handshake, and ``ahb_hreadyout`` stays low until the
acknowledge returns. A core register read takes about five wait states. The
number is not fixed, but while ``core_clk`` runs and the core domain is out of
reset the transfer ends within 32 ``fabric_clk`` cycles. A core register read
returns the value of one ``core_clk`` cycle during the transfer. While the
core domain is in reset (FABRIC_STATUS bit 0 low), a core address gets ERROR
without a request to the core domain, and a write is dropped.

Registers
=========

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. Writes
to a read-only register are ignored and answered with OKAY, except that a
core register still answers ERROR while FABRIC_STATUS bit 0 is low. The queue
block of
queue q starts at 0x100 + 0x20 q. Addresses of queue blocks with q of
``NUM_QUEUES`` or above, offsets 0x14 to 0x1C inside a queue block, and every
address not listed are unmapped.

.. list-table:: Register map
   :header-rows: 1
   :widths: 18 20 10 10 42

   * - Address
     - Name
     - Domain
     - Access
     - Reset
   * - 0x000
     - ID
     - fabric
     - RO
     - 0x4D4C5701
   * - 0x004
     - FABRIC_STATUS
     - fabric
     - RO
     - bit 0 follows the core reset
   * - 0x010
     - QUEUE_ENABLE
     - core
     - RW
     - 0
   * - 0x014
     - LINK_STATUS
     - core
     - RO
     - live status
   * - 0x018
     - REJECT_COUNT
     - core
     - RW
     - 0
   * - 0x01C
     - CONFIG
     - core
     - RO
     - ``NUM_QUEUES``
   * - 0x020
     - DROP_COUNT
     - core
     - RW
     - 0
   * - 0x024
     - RETAIN_PEAK
     - core
     - RW
     - 0
   * - 0x100 + 0x20 q
     - RING_BASE
     - core
     - RW, disabled only
     - not reset, undefined after power-up
   * - 0x104 + 0x20 q
     - RING_CONFIG
     - core
     - RW, disabled only
     - not reset, undefined after power-up
   * - 0x108 + 0x20 q
     - NEXT_SEQ
     - core
     - RW, disabled only
     - 0
   * - 0x10C + 0x20 q
     - NEXT_LINE_SEQ
     - core
     - RW, disabled only
     - 0
   * - 0x110 + 0x20 q
     - COMMITTED_SEQ
     - core
     - RO
     - 0xFFFFFFFF

.. list-table:: Fields
   :header-rows: 1
   :widths: 20 15 65

   * - Register
     - Bits
     - Meaning
   * - FABRIC_STATUS
     - 0
     - ``core_ready``, the core domain is out of reset as seen in the fabric
       domain
   * - QUEUE_ENABLE
     - ``NUM_QUEUES`` - 1 to 0
     - enable of each queue
   * - LINK_STATUS
     - 0
     - link up (core-synchronized)
   * -
     - 1
     - replay in progress, set from the cycle after the core-synchronized
       link rises until the last replayed line has been sent (one cycle for
       an empty replay) or the link falls. The replay's flush is not part of
       it.
   * -
     - 2
     - post-reset guard active
   * -
     - 15:8
     - epoch
   * -
     - 23:16
     - retained lines, 0 to 128 (0 to 160 in release 4.0)
   * - REJECT_COUNT
     - 31:0
     - rejected appends, saturating at 0xFFFFFFFF, cleared by any write
   * - CONFIG
     - 7:0
     - ``NUM_QUEUES``
   * - DROP_COUNT
     - 31:0
     - dropped completions, saturating at 0xFFFFFFFF, cleared by any write
   * - RETAIN_PEAK
     - 7:0
     - largest retained line count (LINK_STATUS bits 23:16, 0 to 128, and 0
       to 160 in release 4.0) since
       the last write to RETAIN_PEAK or the last core reset
   * - RING_BASE
     - 31:0
     - partner line address of ring entry 0, in 256-byte units
   * - RING_CONFIG
     - 15:0
     - idle timeout in core cycles, 0 for none
   * -
     - 20:16
     - ring_log2, the ring holds 2\ :sup:`ring_log2` lines
   * - NEXT_SEQ
     - 31:0
     - next append sequence of the queue
   * - NEXT_LINE_SEQ
     - 31:0
     - next line sequence of the queue
   * - COMMITTED_SEQ
     - 31:0
     - newest committed append sequence of the queue

A register marked "disabled only" can be read at any time. A write to it while
its queue is enabled gets ERROR and has no effect. Writing NEXT_SEQ = v also
sets the queue's committed sequence, and so COMMITTED_SEQ, to v - 1 without a
report. RING_BASE and RING_CONFIG are held in the descriptor SRAM, which is
not reset, so software writes both before enabling a queue.

Disabling a queue stops new appends of that queue and closes its open line.
Lines of the queue that are already closed are still sent, and replayed after
a retrain, with the descriptor values read when each is sent. Software must
therefore change RING_BASE or RING_CONFIG only while LINK_STATUS shows no
retained line of the queue (in practice, no retained line at all), and
NEXT_SEQ only when no batch end of the queue is outstanding, since a later
completion for an older batch end moves the committed sequence by later_of.
NEXT_LINE_SEQ is written only while the queue is disabled and has no retained
line, because the line sequence in a header is rebuilt from it when the line
is sent. After a core reset all three conditions hold.

DROP_COUNT exists from release 1.1. In release 1.0 the address 0x020 is
unmapped and answers ERROR.

DROP_COUNT counts the completions that the commit tracker pops and drops by
the acceptance rules of the specification, section Flush and commit. A popped
completion is dropped when the synchronized link is down, when the post-reset
guard is active, when its epoch is not the current epoch, when its tag lies
outside the outstanding flushes, or when its tag is not newer than the
candidate or the completion being processed (a duplicate or an older
completion). A completion that passes is never counted, even when a newer
completion later replaces it in the candidate register, and neither is one
that has passed and is still waiting in the candidate register or the accept
engine when the synchronized link falls, which the link-down discards.

The two lanes are judged each on its own against the candidate as it stood
before the cycle. Completions popped on both lanes in one cycle therefore add
0, 1 or 2. When both pass, the newer replaces the older and neither is
counted, and two completions with the same tag in one cycle are both counted
or both not. A completion is judged in the cycle after it leaves the lane's
crossing FIFO, and the count includes its drop from the second ``core_clk``
rising edge after that. The count saturates at 0xFFFFFFFF, so 0xFFFFFFFE plus
two drops reads 0xFFFFFFFF. A write of any value clears the count, and drops
counted in the cycle in which the core domain performs the clearing write are
counted after the clear, so the count then reads 1 or 2. Seen from the pins,
that cycle is not fixed, so drops of completions that reach the tracker while
the write is in flight may be counted before or after the clear. A core reset
clears the count, and the first read performed
after the core domain leaves reset returns 0 unless a completion was dropped
in between (completions popped during the guard are all dropped). A fabric
reset leaves the count unchanged.

A beat that finds a lane's crossing FIFO full is lost in the ``rx_fclk[n]``
domain before the commit tracker sees it, and is not counted. Counting such
beats would need another crossing into ``core_clk``. Near a fall of
``phy_link_up`` the lane's and the core's synchronized copies change in
different cycles, so a completion can be left uncaptured (not counted),
captured and dropped by the link-down rule (counted), or pass and then be
discarded by the link-down (not counted).

RETAIN_PEAK exists from release 2.1. In releases 1.0 to 2.0 the address 0x024
is unmapped and answers ERROR.

RETAIN_PEAK shows how close the retain buffer has come to full. The 128 lines
of the buffer are sized for the throughput goals at a flush round trip of
1.9 us at 1.0625 GHz, about 2019 core cycles, where the buffer is already the
limit: under the throughput workload it fills at that round trip, appends
stall whenever all 128 lines are retained, and a longer round trip lowers the
throughput further (*Mamore-MLW specification*, section Throughput). In
release 3.0, the 1.2 GHz grade, the same 2019 cycles are 1.68 us, and at a
1.9 us round trip the workload gives 109.30 and 73.90 payload bits a cycle
(*Mamore-MLW specification*, section 1.2 GHz speed grade). Release 4.0 holds
160 lines, which keep the goals at that round trip (*Mamore-MLW
specification*, section 160-line retain buffer). The register follows the
retained line count (the value that LINK_STATUS bits 23:16 return) one
``core_clk`` cycle late: in each cycle outside a core reset it takes the
count of the cycle before if that count is larger than the register, and
keeps its value otherwise. It never falls but by a write or a core reset,
and it reads 0 to 128 (0 to 160 in release 4.0). Bits 31:8 read 0.

A write of any value clears the register to 0 in the cycle in which the core
domain performs the write, and the count of that cycle is the first that the
register takes after the clear. In release 2.1 a read returns the register as
it stands in the cycle after the one in which the core domain performs the
read, so a read performed in cycle r returns the largest count up to cycle
r - 1. In releases 3.0 and 4.0 a read returns the register as it stands in the cycle
in which the core domain performs the read, like every other register, so a
read performed in cycle r returns the largest count up to cycle r - 2. The
AHB response is the same in both, since the fabric half takes it at least
two ``fabric_clk`` edges after the core domain has answered. Cycle by cycle,
with the write performed in cycle w and the retained count c(t) in cycle t:

.. list-table:: RETAIN_PEAK around a clearing write
   :header-rows: 1
   :widths: 30 70

   * - Cycle
     - Value held in the cycle, which a read performed in the cycle before
       returns in release 2.1 and a read performed in the same cycle in
       releases 3.0 and 4.0
   * - w (write performed)
     - the value before the write
   * - w + 1
     - 0, which a read cannot return, since a read and a write are never
       performed in consecutive cycles
   * - w + 2
     - c(w)
   * - t > w + 2
     - the largest of c(w) to c(t - 2)

So a count that changes in the write's cycle is taken with its new value,
the count of the cycle before the write is left out, and a count in any
later cycle is taken two cycles later if it is the largest. Seen from the
pins, the cycles w and r are not fixed, and two accesses are never performed
in consecutive cycles, since each has a handshake of its own. The count wraps at no value:
it is the distance between the retain head and tail, which is never more
than the ring's size, so a buffer that fills to 128 lines reads 0x80, and 128
is the largest value the register can hold. In release 4.0 the distance is
taken between 9-bit positions modulo 320, a full ring reads 0xA0, and 160 is
the largest value.

A core reset clears the register, and the first read performed after the
core domain leaves reset returns the largest count from the last cycle of
the reset on (release 2.1) or from the first cycle after it (releases 3.0
and 4.0, whose count copy is reset too), which is 0 until a line is retained. A fabric reset leaves the
register unchanged. A write that gets ERROR (the core domain in reset) has
no effect.

Recovery after a core reset loads each queue's NEXT_SEQ with its last
reported append sequence plus 1 and its NEXT_LINE_SEQ with the line sequence
that the partner expects next. It does so only after the guard has ended
(LINK_STATUS bit 2 low) and no line sent before the reset is still in
flight, and enables the queue afterwards.

Resets at the ports
===================

Both resets are asserted asynchronously at the pins and reach their domain
through its reset synchronizer, which changes only at edges of the domain's
clock (*Mamore-MLW specification*, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Port
     - During core reset
     - During fabric reset
   * - ``wc_app_ready``
     - 0, no beat accepted
     - unaffected
   * - ``wc_commit_valid``
     - 0
     - unaffected
   * - ``txN_valid``, ``txN_data``
     - 0 and 0
     - unaffected
   * - ``tx_fclk``
     - runs
     - unaffected
   * - ``rxN_*``
     - ignored, no completion captured
     - unaffected
   * - AHB, core addresses
     - ERROR in two cycles, write dropped, a waiting transfer ends with
       ERROR
     - slave in reset
   * - AHB, fabric addresses
     - answered normally
     - ``ahb_hreadyout`` 0, no transfer taken

Registered outputs take these values at the third rising edge of their clock
after the reset input falls (two in the reset synchronizer, one in the
register). For ``txN_valid`` and ``txN_data`` this is the ``core_clk``
rising edge at which ``tx_fclk`` falls. A beat or report launched before that
edge is still shown until then.

No port accepts a transfer while the logic behind it is in reset.
``wc_app_ready`` and ``ahb_hreadyout`` are each ANDed with their domain's
synchronized reset. Each is low in every cycle in which that reset is low,
from the second rising edge of its clock after the reset input falls, and
changes only at edges of its clock, so no beat or address phase is taken at an
edge at which the logic behind the port is reset. A beat taken at the first or
second ``core_clk`` edge after ``core_rst_n`` falls enters the ingress before
it is reset and is lost with its contents, like any beat accepted before a
reset. An address phase taken at the first or second ``fabric_clk`` edge after
``fabric_rst_n`` falls has its data phase cut by the reset. A transfer whose
data phase a fabric reset cuts ends with OKAY when ``ahb_hreadyout`` rises
again. Its read data are then undefined.

``core_ready`` (FABRIC_STATUS bit 0) falls at the second ``fabric_clk`` edge
after ``core_rst_n`` falls. From then on a core address gets ERROR, and a
transfer waiting for its acknowledge ends with ERROR. A transfer whose
acknowledge arrived before then ends normally.

Each domain leaves reset at the third rising edge of its clock after its
reset input rises, or the fourth if the rise falls within the synchronizer's
setup window. The first cycles after each reset behave as follows.

* Core reset. ``wc_app_ready`` is first high after the edge at which the core
  domain leaves reset, and a beat presented earlier waits with its valid
  high. For two to three ``fabric_clk`` cycles after ``core_rst_n`` rises,
  core addresses still answer ERROR, until ``core_ready`` is 1. An access
  sampled with FABRIC_STATUS bit 0 high is performed normally. Completions
  are dropped and no flush is sent until the post-reset guard is over.
* Fabric reset. ``ahb_hreadyout`` rises at the edge at which the fabric
  domain leaves reset, so no transfer is taken in reset and a master holds
  its address phase until the slave can take it. A core register access made
  then waits until the core half of the handshake has left its reset, and is
  then performed normally.

A core register write that a fabric reset hits takes effect whole or not at
all, and never more than once. A core reset that hits a register write lets
it take effect or not, and the transfer ends with ERROR unless its
acknowledge arrived before ``core_ready`` fell.

The minimum reset lengths are given in the specification, section Resets.

Shared resources and same-cycle events
======================================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - Appends to one queue back to back
     - Each takes the next sequence, in order, and its bytes follow the
       previous append's header with no gap. The port and the packer take one
       beat a cycle with no bubble between the appends.
   * - A QUEUE_ENABLE write against the first beat of an append of that queue
     - Order free. The append is either accepted whole or rejected whole,
       depending on the enable in the cycle its first beat is accepted.
   * - Drain write and TX read of the same retain bank
     - The drain writes. The TX read is done in the next cycle, and the beats
       of the frame on the lanes stay consecutive.
   * - Framer read and register access to the descriptor SRAM
     - The framer reads. The register access waits and completes later.
   * - Descriptor write against the framer's read for a line of that queue
     - For an enabled queue the write gets ERROR and has no effect. For a
       disabled queue, a line whose header is built after the write carries
       the new value and one built before carries the old, and a write in the
       same cycle as the read may give either.
   * - Idle or disable close against a beat of the same queue
     - Order free. The line is closed either before the beat (which opens a
       new line) or after it. A close that finds the queue's line empty has
       no effect. Either way the queue's byte stream is unchanged.
   * - Completion against a link-down
     - A completion judged in the cycle in which the synchronized link falls,
       or later while it is down, is dropped. One that passed earlier has its
       full effect only if the tracker accepted it in an earlier cycle. One
       still in the candidate register or the accept engine is discarded
       without effect. Completions still in a lane FIFO carry the old
       epoch and are dropped after the link rises.
   * - Flush allocation against the table clear at link-down
     - The clear wins. The table is empty afterwards, the owed flush is
       dropped, and a completion of that flush, if its beat left, is dropped
       by its old epoch.
   * - Completions on both lanes in one cycle
     - Both are popped in that cycle. The newer tag is accepted and the older
       is superseded, and the walk commits the older entry's batch end.
       Retain head and committed sequences end as if the older had been
       accepted first.
   * - Completion while the commit tracker walks superseded entries
     - The completion waits, merged with any newer one, until the walk ends,
       up to one cycle per entry still to be read.
   * - Link-down during a walk
     - The walk stops. A batch end that it had not reached is either already
       passed by a newer commit of its queue or commits through the sweep of
       the replay flush's completion.
   * - Drain of a batch-end line against a sweep clearing that queue's record
     - The drain's new record is kept.
   * - Completion commit against a NEXT_SEQ write of the same queue
     - The write wins, and a report still owed for the queue is withdrawn.
       Software avoids the case by the rule in section Registers.
   * - Rejected append against a REJECT_COUNT write
     - The reject is counted after the clear, so the count reads 1.
   * - Dropped completions against a DROP_COUNT write
     - The drops counted in the cycle of the write are counted after the
       clear, so the count reads 1 or 2.
   * - A change of the retained count against a RETAIN_PEAK write
     - The count of the write's cycle is the first taken after the clear,
       with its new value; the count of the cycle before is not taken
       (section Registers).
   * - Completions on both lanes in one cycle, for DROP_COUNT
     - Each lane's completion is judged against the candidate held before
       the cycle. A completion that passes and is replaced by the other is
       not a drop.
   * - Register read against a change of the value
     - The read returns the value before or after the change.
   * - Own-queue report against pending sweep and walk reports
     - The own queue is reported first, then the sweep's queues round robin,
       then the walk's, one a cycle. A queue owed by both is reported once.
   * - Flush due during the guard, during link-down, or with the table full
     - During the guard the flush is owed, lines go on, and further flushes
       due are merged into it. It is sent when the guard ends, before the
       next line. During link-down it is dropped. With the table full, TX
       waits.
   * - A queue's line closes with no free pack slot
     - The queue waits for a drain to free a slot, and ``wc_app_ready``
       falls when the ingress FIFO fills behind it.
