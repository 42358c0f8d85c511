.. ==========================================================================
.. spec.rst : specification of the coherent ring interconnect
.. ==========================================================================

==========================================
Coherent ring interconnect: specification
==========================================

1 Design
========

The interconnect joins the eight agents of the SoC over two unidirectional
rings that run decoupled. The snoop ring carries requests, snoops and
combined responses as 96-bit messages. The data ring carries beats of 32
bytes with 32 ECC bits, which the agents generate and check and the ring
passes on unchanged. Each agent sits at a ring stop, and each stop is one
instance of the hardened partition ``ring_tile``. The block top ``ring_top``
holds the eight tiles and the spine that joins them. Ports, message formats,
registers and the protocol rules are given in the Interface datasheet and are
not repeated here. This document explains how the design meets them.

1.1 Agents and stops
--------------------

The agents are six CPU clusters, the I/O coherency port and the home agent of
the system cache, at the stops given in the Interface datasheet, section 1.
The ordering point (OP) sits on the segment from stop 7 to stop 0. A snoop
issued there visits stops 0 to 6 before the home agent at stop 7, so a snoop
that a stop marks for retry reaches the home agent only as a message to drop.

A tile contains these units:

* the input and output stages of both rings, with the eject, bypass or insert
  decision between them
* the registers at its agent ports
* the injection and ejection beat buffers, ``BEAT_DEPTH`` beats each way
* the request queue and the snoop queue
* the response buffer, which passes agent answers to the OP
* the pending-writeback tracker
* the active and shadow reservation tables of both rings
* a node of the register ring

The top contains a register stage on each ring segment, the OP with its
second snoop-ring stage, a latency monitor for each agent, the register-ring
master, the reset synchronizers and reset pipeline, and the shift clock
generator with the clock multiplexers of the scan groups. Placement is
described in Floorplan and supply, and clocks in Clocks, resets and test
modes.

1.2 The two rings
-----------------

The snoop ring has nine nodes, the eight stops and the OP. It carries three
message classes (Interface datasheet, section 4.5). A request (REQ) goes from
a stop to the OP, a snoop (SNP) goes from the OP past all stops and back to
the OP, and a combined response (CR) goes from the OP to stop 7. Each message
is ejected at its destination when it arrives, so no snoop-ring message
circles.

The data ring has the eight stops as its nodes. A beat goes from any stop to
any stop, including its own, which it reaches after one revolution. A beat
can circle when its destination cannot take it (section 9). Agent answers to
snoops travel on neither ring. They reach the OP on dedicated ``op_rsp_*``
wires in the spine.

2 Pipeline and frame
====================

A slot moves one register per cycle. The eject, bypass or insert decision of
a stop takes exactly one cycle, from its input stage to its output stage. A
node that ejects a slot can insert into it in the same cycle. Between two
stops a slot passes the output stage of the sending tile, the segment stage
in the spine and the input stage of the receiving tile, so a hop takes three
cycles from input stage to input stage. The snoop ring has one more register
on the segment from stop 7 to stop 0, where the OP ejects and inserts. That
hop takes four cycles, the most that the frame allows.

The frame is one revolution, and each register holds one slot. The frame
length is therefore the register count of the ring, as this table shows.

.. table:: Registers in one revolution

   ========================  =========  ==========
   Register                  Data ring  Snoop ring
   ========================  =========  ==========
   tile input stages         8          8
   tile output stages        8          8
   segment stages            8          8
   OP stage                  0          1
   frame length F            24         25
   ========================  =========  ==========

Ring positions are counted from the input stage of tile 0. Tile ``s`` has
its input stage at position 3s, its output stage at 3s + 1 and the following
segment stage at 3s + 2. On the snoop ring the OP stage is position 24. A
slot keeps its frame index, and a node sees the frame indices in ascending
order (Interface datasheet, section 4.5). The distances used in
later sections follow from these positions. An SNP inserted by the OP reaches
the input stage of stop ``t`` after 3t + 1 cycles and is back at the OP after
25. A REQ inserted by stop ``s`` reaches the OP after 22 - 3s cycles.

3 Reservation rule
==================

Each frame index of each ring has an owner. A node may insert into an empty
slot that it owns, or into an empty slot owned by node X when the message is
ejected at X or before X (Interface datasheet, section 7.1). A slot owned by
X therefore reaches X either empty or with a message that X ejects. In both
cases X finds the slot free after its decision and can insert into it. The
one exception is a circling beat on the data ring (section 9).

Applied to each message class, the rule allows the slots that this table
lists.

.. table:: Slots a message may use

   =============================  ==========================================
   Message                        Owners of the slots it may use
   =============================  ==========================================
   REQ from stop ``s``            the OP and stops 0 to ``s``
   SNP                            the OP
   CR                             the OP and stop 7
   beat from stop ``s`` to ``d``  stops ``d`` to ``s`` in ring order
   beat from stop ``s`` to ``s``  stop ``s``
   =============================  ==========================================

The rule includes X itself so that no hop runs empty. If a message could use
X's slot only when it is ejected strictly before X, every slot owned by X
would cross the hop into X empty. A hop would then carry at most 21 of the 24
data slots (Design review, DR-1). With X included, the slot owned by X can
carry a beat for X across that hop, and no slot is forced empty on any hop.
Each hop can therefore carry a slot in each cycle when the stops offer
traffic.

The reset tables give each stop three data-ring slots and two snoop-ring
slots per frame, and the OP the other nine snoop-ring slots (Interface
datasheet, section 7.1). A table written later must give each node of a ring
at least one slot, because a node without a slot has no latency bound.

4 Message flow
==============

4.1 Requests
------------

An agent sends a request on its request port. The tile registers it, writes
its ``stop_id`` into the source field and stores it. A read goes into the
request queue. A writeback goes into the pending-writeback tracker, where it
stays until the writeback's SNP passes the stop. The stop inserts requests
into the snoop ring by the order of the Interface datasheet, section 7.2. A
writeback needs a writeback credit and a read needs a read credit of the OP.

4.2 Ordering
------------

The OP ejects each REQ at its stage, stamps it from a free-running counter
and stores it in a free entry of its kind. The stamp fixes the order of
requests. The OP issues one SNP into each empty slot that it owns, choosing
among its stored entries in the order of the Interface datasheet, section
7.4.

4.3 Snoops and responses
------------------------

Each stop handles a passing SNP as the Interface datasheet, section 7.2,
states. A stop that takes a copy puts it in its snoop queue and delivers it
on the snoop port while the agent has given a credit. The other stops
answer at once with SKIP or RETRY. The agent answers each SNP on its
response port. The tile passes the answer through its response buffer to the
``op_rsp_*`` wires, which run through pipeline registers in the spine to the
OP. The OP collects one answer from each stop in the SNP's entry, found by
the tag.

Answers do not use the snoop ring. Eight answers for each SNP would all need
slots on the hop into the OP, which would then limit the ring to about two
snoops per frame (Design review, DR-7).

4.4 Combined response and data
------------------------------

When the SNP has returned and all eight answers are in, the OP sends a CR to
stop 7 in its next owned slot, with the result bits of the Interface
datasheet, section 4.2. The OP decides between a CR and a retry only at that
point. An answer of a stop can still turn into RETRY after the SNP has passed
it (section 8), so a decision taken earlier could miss a retry or count an
answer of one pass for the next.

For a read, the line reaches the requester as two beats on the data ring,
either from the home agent after the CR or from an agent that answered FWD.
The requester's tile ejects the beats and delivers them on the read-data
port. The requester then sends COMP_ACK with the read's ``txn`` on its
response port, and the OP frees the read's entry and returns the read credit
to its stop. For a writeback, the agent sends the line's two beats to stop 7
on its write-data port. The home agent joins them with the CR of the
writeback.

4.5 Snoop latency
-----------------

The frame bounds how long a request waits for the ring. Each node owns fixed
slots that reach it free in each revolution, so a message waits at most for
the largest gap between two of its slots. With the reset tables a stop owns
frames ``s`` and ``s`` + 8, and the OP owns nine frames in a row.

The bound for a read at the head of its request queue is built from the parts
in this table. It holds while the stop has a read credit, the OP holds the
snoop credits it needs and no older SNP waits at the OP.

.. table:: Snoop latency bound with the reset tables

   ================================  ======  =================================
   Part                              Cycles  Reason
   ================================  ======  =================================
   wait for a slot at stop ``s``     17      gap after frame ``s`` + 8
   REQ to the OP                     22      22 - 3s, worst for stop 0
   wait for a slot at the OP         17      16 other frames between its slots
   SNP to stop ``t``                 22      3t + 1, worst for stop 7
   total                             78      73.6 ns
   ================================  ======  =================================

The port registers and pipelines add 8 cycles to these parts. A request
can leave stop ``s`` in a free slot 3 cycles after its transfer at the
request port, the OP can issue an SNP into an owned slot 3 cycles after it
ejects the REQ, and an SNP in stop ``t``'s input stage is delivered at the
snoop port 2 cycles later. From the request's transfer to the SNP's delivery
the bound is therefore 86 cycles (81.1 ns). For any table that gives each
node at least one slot, each of the four parts is shorter than a frame, so
the bound is below 4F + 8 = 108 cycles. Waits for credits depend on how
fast the agents answer, and the latency monitors (section 11) measure the
result.

5 Credits
=========

All agent ports and the links between the tiles and the OP are credit based.
The counts are given in the Interface datasheet, sections 1 and 6, and follow
from the reasons in this table.

.. table:: Credit counts and their reasons

   ======================  ================  =====================================
   Credit                  Count             Reason
   ======================  ================  =====================================
   agent write data        ``BEAT_DEPTH``    a credit passes four registers around
                                             the loop (tile credit output, agent
                                             input, agent data output, tile data
                                             input), so four entries carry a beat
                                             per cycle
   agent response          ``RSP_DEPTH``     the same loop of four registers
   agent request           up to 8           no more than the free request-queue
                                             entries and free tracker entries
                                             (section 6)
   agent snoop port        at least 2        a CR can be delivered while the agent
                                             holds an SNP (Design review, DR-6)
   agent read data         at least 1        the agent's choice, four for a beat
                                             per cycle
   OP read                 2 per stop        16 read entries shared evenly, so a
                                             stop can have a read snooped while
                                             the next one waits
   OP writeback            1 per stop        kept apart from reads (section 6)
   stop snoop queue        8 per stop        one per SNP in flight at each stop,
                                             one more at stop 7 for each CR
   ======================  ================  =====================================

The OP holds 24 entries, which the 5-bit tag can name. An SNP is issued only
while the OP holds a snoop-queue credit of every stop and a second credit of
stop 7 for its CR. A stop that takes no copy returns its credit at once. A
copy holds the credit until the agent answers, and a CR until it is
delivered.

6 Writebacks, retry and parking
===============================

A writeback is sent from the tracker with its own credit, ahead of the reads
in the request queue. If writebacks waited behind reads in one queue, two
stops could each hold reads that wait on the other's writebacks while their
own writebacks wait behind those reads (Design review, DR-4).

The tracker protects a line from the arrival of its writeback until the
writeback's SNP passes the stop. An SNP of another request that hits a valid
entry is marked for retry there, and the stops after it take no copy. The
tile returns a request credit only while the agent holds fewer credits than
there are free request-queue entries and free tracker entries (Interface
datasheet, section 7.5). A burst of evictions therefore cannot find the
tracker full (Design review, DR-5).

The OP orders a writeback when it arrives and does not hold it for a busy or
parked line. A retried read is reissued at once behind a writeback of its
line issued since its last pass. Otherwise it is reissued with a new stamp,
and after its second retry it is parked until the next writeback of its line
(Interface datasheet, section 7.4). A parked read and the writeback that
serves it cannot wait for each other, because the writeback is not ordered
behind the read (Design review, DR-3).

7 Busy lines and COMP_ACK
=========================

Two reads of one line must not be snooped at the same time. If agents 0 and
1 both ask for line X to write it, and the OP issues both SNPs a few cycles
apart, agent 0 sees the second SNP long before its data arrives. It
answers from its present state that it holds no copy. Both CRs then report no
owner, and the home agent gives X to both agents as writable (Design review,
R2-1).

A line is therefore busy from the issue of a read of it until that read's
COMP_ACK, and while a read of it is parked. The OP issues no other read of a
busy line. A writeback is not held. It cannot wait for the busy read, because
the read may itself be retried behind that writeback. A later SNP of the line
reaches the requester only after its read has completed, so its answer
reflects the data it holds. A requester must send COMP_ACK for each read,
including one served by forwarded data, because its read entry and the line
are held until then.

8 Writeback against a queued snoop
==================================

The tracker check of section 6 sees only SNPs that pass the stop after the
writeback has arrived. An SNP that passed earlier can still wait in the snoop
queue or wait for the agent's answer. If agent 5 holds X dirty, agent 1's
read of X can pass stop 5 with the tracker empty. When agent 5 then evicts X,
either answer it gives loses data. An answer of no copy lets the home agent
serve stale data. An answer from the eviction buffer lets agent 1 write X back
first, and the older writeback of agent 5 then overwrites it (Design review,
R2-2).

When a writeback enters the tracker, every SNP in the snoop queue whose line
matches is therefore marked, whether it was delivered or not. The agent's
answer to a marked SNP is replaced by RETRY (Interface datasheet, section
7.2), and the OP reissues the read behind the writeback by the rules of
section 6.

The mark protects an SNP only when the writeback reaches the tile before the
agent's answer. The agent rules order the two (Interface datasheet, section
4.3). An agent answers snoops of a line that it evicts from the dirty state
until it transfers the line's WB request, and INV from the cycle of that
transfer, so an INV that could lose data always meets a marked SNP.

9 Bypass on the data ring
=========================

A beat whose destination has no free ejection entry is bypassed and travels
on around the ring. The destination records its frame index, reserves its
next free entry for the recorded frames in ascending order and ejects only
that slot (Interface datasheet, section 7.3). Without the order, an agent
that frees entries at a fixed rate could refuse the beat of one frame phase
in every revolution without end (Design review, DR-2).

The bound follows from the order. A recorded frame holds a circling beat, so
at most ``F_DAT`` frames are recorded at once, and at most 23 are served
before a given beat. A frame recorded later behind the last one served waits
for the next sweep. The bound assumes that the agent takes a beat from a full
ejection buffer at least once per revolution. Each free entry then comes
within one revolution of the one before, and the slot it is kept for arrives
within one revolution of the entry. The 24th service ends at most 25
revolutions after the beat was bypassed, which is 600 cycles or 566 ns.

A circling beat occupies its slot, so the slot can reach its owner full. This
is the only case in which the guarantee of section 3 lapses outside a table
update, and it happens only on the data ring. Beats that circle for one slow
destination can hold every slot of the ring, and the other stops' inserts
then run at the rate at which that destination drains.

10 Table update
===============

New tables are written over the register ring into the shadow tables of
all nodes, then the OP is told to switch (Interface datasheet, section 7.1).
The OP marks the next slot of frame 0 on both rings, and each node changes to
its shadow tables as that slot passes. Because all nodes see the same slot
stream, each slot changes table at the same point of the ring, where the OP
marks it. Written at different times over the register ring, the nodes would
change in different frames, and a moved slot could be filled by its new owner
before its old owner gave it up (Design review, DR-11).

On the snoop ring no message crosses the point where the OP marks, since
every REQ ends there and every SNP and CR starts there. The switch is exact.
On the data ring a beat inserted under the old table can cross that point and
is then handled under the new one. In the revolution of the switch such a
beat can reach a slot's new owner full. It delays that owner by one
revolution and loses nothing.

11 Latency monitors
===================

Each agent has a latency monitor in the spine beside its ports. It records
the cycle at which each read is transferred at the request port, indexed by
the read's ``txn``, and measures the latency when the read's second beat
leaves the read-data port (Interface datasheet, section 5.1). It keeps the
least and greatest latency, the sum and count, and the count of reads over a
programmable limit. The monitors observe the ports only and do not stall
traffic.

12 Register ring
================

The register ring is an 8-bit ring on ``clk_reg`` that runs from the master
through the nodes of stops 0 to 7 and back. The master takes one host access
at a time, sends it as one packet and waits for the packet to return
(Interface datasheet, section 5.2). A node that is not addressed forwards
each flit one cycle later. The addressed node makes the access in its ring
domain through a four-phase handshake across two synchronizers, then sends
the packet on. Accesses to node 8 are made by the master in the top.

The handshake is kept consistent across resets of either domain. The
register side of each node, and the master for node 8, sees the ring-domain
reset through a synchronizer into ``clk_reg``. While it is asserted an access
ends with an error and the request is dropped. After a ring-domain reset the
ring side takes no request until it has seen the request low. After a
register-domain reset the register side starts no request until it has seen
the acknowledge low. No access is then repeated or left open.

13 Resets and link-up
=====================

The ring domain and the register domain are reset separately by
``rst_ring_n`` and ``rst_reg_n``. The effect of each alone is given in the
Interface datasheet, section 8. Each reset must be held low for at least four
cycles of its clock, with the clock running, because the synchronizer
asserts it through its two stages. The synchronized ring reset reaches every
ring-domain register of the block through the same number of pipeline
registers, so the whole ring leaves reset in one cycle (Clocks, resets and
test modes, section 6).

The agents are outside the block and may keep running through a ring reset.
Each stop drives ``agent_link_up`` low while its ring domain is in reset.
While it is low, both sides count zero credits and send nothing, so no
transfer is accepted by logic in reset. After it rises, the tile grants its
credits one per cycle, and the agent may transfer in the cycle after it sees
its first credit. Messages in flight during a ring reset are lost, and the
agents must abandon their open transactions (Design review, DR-8).

14 Test modes and scan
======================

The block has three modes, ``func``, ``capture`` and ``shift``, selected by
``test_mode`` and ``scan_en`` (Clocks, resets and test modes, section 4).
Scan is full scan with clock gating. The test enable of each functional
clock gate is ``scan_en``, so gated clocks run in shift.

Chains hold at most 400 flops, are balanced and placement ordered, and stay in
their scan group. The ring clock's and the register clock's flops stand on
chains of their own, and a level's last chain holds its register-clock
flops. The least chain count of a level is its flop count
over 400, rounded up (Design review, DR-12). The shift clock counter and the
first stages of the synchronizers are not on chains. The four groups shift on
clocks staggered by a quarter of the shift period, because the test current
of the package cannot take every flop switching at once. Group ``g`` holds
the tiles of rows 2g and 2g + 1, and group 0 also holds the top's own chains
(Clocks, resets and test modes, section 5). A full chain loads in 400 shift
cycles.

15 Throughput
=============

A data-ring hop carries one beat of 32 bytes per cycle (section 3). At 0.943
ns per cycle this is 33.9 GB/s of payload per hop, which the workload run
measures on the least loaded hop. The three slots a stop owns in each frame
guarantee it one eighth of that rate for its inserts while no beat circles
(section 9).

The snoop ring can also carry a message in each slot, but the OP issues
SNPs far below that rate. Two limits apply. The OP inserts only into the nine
slots of each frame that it owns, and each read takes one of them for its SNP
and one for its CR, so its slots allow at most 0.18 SNPs per cycle. The
snoop-queue credits of stop 7 allow fewer. Each SNP holds two of the eight,
one until the home agent has answered the SNP and one until its CR has been
delivered (section 5). Both are taken at issue, 22 cycles before the SNP can
reach stop 7. They return through the spine pipeline, and a returned credit
can be used only when one of the OP's own slots passes.

The workload run (``+test=workload``, seed 1) measures the rate with reads
from stops 0 to 6 of lines that no cache holds, while the data ring is full.
Nothing is retried in that phase, so the counts at the agent ports are exact.
Its results over 3,000 cycles are given in this table.

.. table:: Snoop-ring load with reads from every stop

   ================================================  ===========  =========================
   Figure                                            Value        Printed as
   ================================================  ===========  =========================
   SNPs issued per cycle                             0.060        ``snoop_issue_per_cycle``
   slots used on the busiest hop, stop 6 to stop 7   18.0%        ``snoop_hop_use``
   slots used on the hop from the OP to stop 0       12.1%
   CR at stop 7 after the SNP at stop 7              46.9 cycles
   answer of the home agent after the SNP            1.0 cycles
   least hold time of the two credits of stop 7      91.9 cycles
   SNPs per cycle that this hold time allows         0.087
   ================================================  ===========  =========================

The OP thus used a third of its slots, and the credits of stop 7 are the
tighter limit. The measured rate is 69% of what their least hold time
allows, because the credits also pass the spine pipeline and wait for owned
slots. A hop of the snoop ring therefore carries a message in less than a
fifth of its cycles, not a snoop in every cycle as the requirements ask
(Design review, R2-4). No sign-off goal measures this rate.

16 Sizes
========

The unit sizes below are first estimates at ``BEAT_DEPTH`` = 4, counted from
the widths of the Interface datasheet before the first synthesis.

.. table:: Units and first estimates of their flops

   =====  ===============================  ====================================  =====
   Level  Unit                             Content                               Flops
   =====  ===============================  ====================================  =====
   tile   ring input and output stages     110 + 311 bits per stage              842
   tile   agent port registers             421 inputs, 406 outputs               827
   tile   stop decision                    destination match, table lookup,      0
                                           288-bit select
   tile   beat buffers                     ``BEAT_DEPTH`` beats of 304 bits      2430
                                           each way
   tile   request and snoop queues         8 entries of 96 bits each             1540
   tile   response buffer                  ``RSP_DEPTH`` answers of 16 bits      64
   tile   pending-writeback tracker        8 entries with line address           360
   tile   reservation tables               active and shadow, both rings         340
   tile   register-ring node               both sides and the handshake          250
   top    segment stages                   8 stages of 421 bits, OP stage        3478
   top    ordering point                   24 entries, answer collection,        3200
                                           credits, busy and park state
   top    latency monitors                 16 request times of 16 bits and       2950
                                           statistics per agent
   top    register-ring master             host port, ring master                300
   top    spine pipelines                  ``op_*`` wires and ring reset         260
   top    synchronizers, clock generator   wrappers                              30
   =====  ===============================  ====================================  =====

A tile thus has about 6,650 flops and the top about 10,200. The
requirements estimate 26,000 cells for a tile, 16,000 for the top's own
logic, 42,000 unique and about 224,000 placed in all. The synthesized and
placed counts of the final layouts are those of the README's table of
results. Neither level is padded or cut to meet an estimate.

The tile is smaller than estimated because its beat buffers, queues and
tables are clock-gated flop arrays with little logic around them. The
estimate put 19,350 other cells beside 6,650 flops, while the tile holds
7,221 flops and about 9,600 other cells. In the trial synthesis each extra
beat-buffer entry cost flops and little logic, and the tile came to between
13,187 cells at ``BEAT_DEPTH`` = 2 and 15,921 at 5 (run record Trial
synthesis and BEAT_DEPTH). ``BEAT_DEPTH`` is therefore set to 5, the legal
depth nearest the estimate. The tile's flops need 19 chains of at most 400
flops.

The top's own logic is about twice its estimate. The ordering point's 24
entries (about 13,000 cells) and the latency monitors make up most of it.
Each monitor holds the start time of each of the 16 open reads an agent can
have, 2,048 flops in all. Every ASAP7 flop has an inverted output only, so
about 6,500 inverters stand behind pipeline flops (run record Trial
synthesis and BEAT_DEPTH). The layout called for a three-stage spine
pipeline on each monitor's register access (Design review, L-1) and a
register on each of the 114 scan inputs of groups 1 to 3 (L-2), about 1,400
flops in all. The top's flops fill 34 chains of at most 383 flops.
Placement adds about 7,000 port buffers (run record First placement of the
top), which the estimate left out (Design review, DR-13), and the taps,
clock trees and hold repair. The scan ports of the Interface datasheet
follow these counts.

17 Verification
===============

The testbench of ``ring_top`` is self-checking and written from this
specification and the Interface datasheet. It compares each agent port with
a reference model, tests each tile where it stands in the ring, and runs the
directed cases in this table as ``+test=NAME``. Sign-off makes every run but
``slow_read``, whose 66,000 cycles would take it past the time that its
bench runs may take together. ``make bench`` and CI make that one too.

.. table:: Testbench runs

   ====================  =======================================================
   Run                   What it checks
   ====================  =======================================================
   ``workload``          saturates both rings with random data, reports the
                         payload of the least loaded hop and the snoop rate per
                         hop, loads the snoop ring with reads from every stop
                         (section 15), and gives the activity for power
   ``ring_reset``        ring-domain reset alone in mid-traffic, taken with
                         two or more SNPs waiting for snoop credits in the
                         snoop queue of a stop whose agent holds its SNPs,
                         the SNPs of reads that the other CPU stops make of
                         lines of their own, whatever the seed, none of
                         which may reach the agent after the reset;
                         a transfer in the first cycle after
                         ``agent_link_up`` rises, accesses to tile and top
                         registers in the reset and in each of the first six
                         ``clk_reg`` cycles after it, and ``shift_phase`` over
                         sixteen ``clk_test`` pulses in test mode
   ``register_reset``    register-domain reset alone in mid-access, and an
                         access in the first cycle after ``reg_req_ready`` rises
   ``slow_drain``        a slowly draining agent, with the bound of section 9 on
                         each bypassed beat
   ``table_switch``      a table rewrite under traffic, with the owner checks
                         of section 10
   ``home_hold``         a home agent that holds each SNP until its CR
   ``coherent``          random coherent traffic on shared lines, two seeds
   ``cases``             the directed scenarios of the test cases folder: both
                         timings of a parked read against its writeback, two
                         stops whose reads and writebacks cross, ten evictions
                         with a racing read, two writers of one line in flight,
                         a writeback that arrives while an SNP of its line
                         waits in the snoop queue, a retried SNP with an
                         answer still due from a stop ahead of the retry, a
                         read behind its own waiting writeback, read credits
                         returned behind a delayed COMP_ACK, home-agent
                         recalls, and every model counterexample
   ``reservation``       the snoop-ring slots that each stop uses, from the
                         insertion times of reads sent one at a time, on the
                         reset table and on a table that interleaves the OP's
                         frames with the stops', and a slowly answering agent
                         whose snoop queue fills to seven entries
   ``home_writeback``    writebacks of the home agent started at every
                         snoop-ring frame phase, each needing the writeback
                         credit that the CR of the one before returns
   ``reset_and_shift``   reads of tile and top registers cut by ring resets of
                         4 to 44 cycles started across the window after the
                         node answers, each ending with an error or the true
                         value, and a shift burst after a completed read, with
                         the agent inputs quiet and then held high, followed
                         by both resets and a read
   ``slow_read``         a read held 66,000 cycles by the agent's read-data
                         credits, whose latency saturates at 0xFFFF in every
                         monitor figure, a read across the monitor counter's
                         wrap, and a normal read after both
   ====================  =======================================================

Sign-off's mutant draw leaves the survivors in this table. Each was run
against the testbench and found unobservable at the ports and registers of
the Interface datasheet, for the reason given. The sixth is unobservable
only while agents keep to a rule that the Interface datasheet does not
state, and stands as an open weakness.

.. table:: Surviving mutants

   =====  =============================================  ==========================================================
   Level  Mutant                                         Reason it is not seen
   =====  =============================================  ==========================================================
   tile   snoop queue entry 7, bit 79 stuck at 0         entry 7 is written only with entries 0 to 6 valid; the
                                                         OP issues an SNP only with two credits of stop 7, so a
                                                         stop never holds seven other entries when one arrives
   tile   ``entry_valid[6]`` inverted in the free-entry  matters only with entries 0 to 5 valid, where entry 7 is
          search                                         taken instead, which is equivalent
   tile   ``deliver`` stuck at 1 for                     qualifies only the tag match of an answer; an agent
          ``entry_delivered``                            answers only SNPs it received, and the OP reuses a tag
                                                         only after all eight answers
   tile   ``packet_node`` bit 3 stuck at 1 on capture,   the node field of an answered packet is read by no later
          bit 2 stuck at 1                               tile, and the master judges the answer by its done and
                                                         error bits alone
   top    stop 5's writeback entry sees stop 1's answer  completes stop 5's writebacks one cycle later at most,
          on alternate cycles only                       with the same CR content and order; the OP's internal
                                                         latency is not specified
   top    line match of stop 4's second read entry       used only when a stop's own writeback of a line is
          against stop 4's writeback entry stuck at 0    issued after its later read of the line, which needs an
                                                         agent with a read of a line open to hold a dirty copy of
                                                         it; the Interface datasheet does not forbid that (open)
   top    register-ring master's ``regring_out_valid``   that flit can rise only in the first cycle of a register
          loses its reset                                reset, when tile 0's register side is still held in
                                                         reset by a pipeline of the same depth
   =====  =============================================  ==========================================================

Two Murphi models run under ``make model``, outside CI. The message model
holds two CPU agents, the home agent, two addresses, one read credit and one
writeback credit per stop, and the OP with retry, parking, busy lines and
marking of queued SNPs. The pipeline model follows a tile's decision stage
and the OP cycle by cycle, with the reservation tables, the bypass order, the
table switch and a writeback ordered behind a retried SNP. Both check
ownership, data, order and freedom from deadlock. Each counterexample becomes
a test input, and what a model leaves out is stated with its results.

Sign-off runs on each level, ``ring_tile`` and ``ring_top``. It covers the
testbench on RTL and netlists with coverage and mutants, equivalence,
clock-domain crossings, setup and hold in all modes at the slow and fast
corners, slew, capacitance and fanout, the power grid and static IR drop, and
DRC and LVS. Its goal on the workload's hop payload holds the throughput of
section 15. The project's scripts cover what sign-off does not measure:

* a gate-level shift simulation through every chain with the staggered
  clocks, through capture to shift and back
* a four-state simulation in which no control output is unknown after reset
* flat timing across the hierarchy
* a check of the floorplan and scan targets (utilization, orientation, pin
  sides, routing layers, chain length and groups)
* the share of SLVT cells and the area of hold buffers
* static IR drop for the shift load, and the sum of both levels at 1.25 times
  the heavier load

18 RTL freeze
=============

The RTL is frozen at commit 481ee36. At that commit both levels reach the
coverage bar (lines and branches at least 90%, measured by the sign-off
command) and the mutant bars, and coverage runs in CI from then on. A later
change to the RTL needs a reason from a report, a review or a failing test,
and that reason is recorded in the run records.
