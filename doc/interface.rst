.. ==========================================================================
.. interface.rst : ports, messages and registers of the ring interconnect
.. ==========================================================================

===============================================
Coherent ring interconnect: interface datasheet
===============================================

1 Overview
==========

The interconnect joins eight agents over two unidirectional rings. Stop ``s``
(0 to 7) is one instance of ``ring_tile``. Stops 0 to 5 serve the CPU
clusters, stop 6 the I/O coherency port and stop 7 the home agent of the
system cache. ``ring_top`` holds the eight tiles, a register stage on every
ring segment, the ordering point (OP), eight latency monitors, the
register-ring master, the reset synchronizers and the shift clock generator.

Every agent port is credit based. A sender may start a transfer only while it
holds a credit, and every transfer takes exactly one credit. The receiver
returns one credit per cycle at most, as a one-cycle pulse on the port's
``*_credit`` signal. A transfer is one cycle with ``*_valid`` high. All agent
ports are registered at the tile's pins on both sides.

The parameters below are fixed for the design.

.. table:: Design parameters

   =================  =======  ==============================================
   Name               Value    Meaning
   =================  =======  ==============================================
   ``N_STOPS``        8        ring stops, one agent each
   ``BEAT_DEPTH``     5        beats in each injection and ejection buffer
   ``F_DAT``          24       slots in the data-ring frame
   ``F_SNP``          25       slots in the snoop-ring frame
   ``RQ_DEPTH``       8        request-queue entries per stop
   ``WBT_DEPTH``      8        pending-writeback tracker entries per stop
   ``SQ_DEPTH``       8        snoop-queue entries per stop
   ``RSP_DEPTH``      4        agent response buffer entries per stop
   ``OP_RD_CREDITS``  2        OP read-buffer entries per stop
   ``OP_WB_CREDITS``  1        OP writeback entries per stop
   ``OP_ENTRIES``     24       OP entries (16 read, 8 writeback)
   ``TILE_CHAINS``    19       scan chains per tile
   ``TOP_CHAINS``     34       scan chains of the top's own logic
   =================  =======  ==============================================

2 Top-level ports (``ring_top``)
================================

Agent ports are packed vectors indexed by stop. Field ``x`` of stop ``s``
occupies bits ``[s*W +: W]`` of a vector of width ``8*W``.

.. table:: Ports of ``ring_top``

   ======================  =====  =====  ============  =====================================
   Port                    Dir    Width  Clock         Description
   ======================  =====  =====  ============  =====================================
   ``clk_ring``            in     1                    ring clock, 1.06 GHz
   ``clk_reg``             in     1                    register clock, 100 MHz, asynchronous
   ``clk_test``            in     1                    test clock, 800 MHz, parked low outside shift
   ``rst_ring_n``          in     1      async         ring-domain reset, active low
   ``rst_reg_n``           in     1      async         register-domain reset, active low
   ``agent_req_valid``     in     8      ``clk_ring``  request transfer
   ``agent_req_data``      in     768    ``clk_ring``  request message (section 4.1)
   ``agent_req_credit``    out    8      ``clk_ring``  request credit return
   ``agent_snp_valid``     out    8      ``clk_ring``  snoop or combined response transfer
   ``agent_snp_data``      out    768    ``clk_ring``  snoop message (section 4.2)
   ``agent_snp_credit``    in     8      ``clk_ring``  snoop credit return from the agent
   ``agent_rsp_valid``     in     8      ``clk_ring``  snoop response or completion
   ``agent_rsp_data``      in     128    ``clk_ring``  response message (section 4.3)
   ``agent_rsp_credit``    out    8      ``clk_ring``  response credit return
   ``agent_wdat_valid``    in     8      ``clk_ring``  data beat into the ring
   ``agent_wdat_header``   in     128    ``clk_ring``  beat header (section 4.4)
   ``agent_wdat_data``     in     2304   ``clk_ring``  32 bytes and 32 ECC bits, carried unchanged
   ``agent_wdat_credit``   out    8      ``clk_ring``  write-data credit return
   ``agent_rdat_valid``    out    8      ``clk_ring``  data beat out of the ring
   ``agent_rdat_header``   out    128    ``clk_ring``  beat header
   ``agent_rdat_data``     out    2304   ``clk_ring``  beat payload
   ``agent_rdat_credit``   in     8      ``clk_ring``  read-data credit return from the agent
   ``agent_link_up``       out    8      ``clk_ring``  stop out of reset, credits valid
   ``reg_req_valid``       in     1      ``clk_reg``   host register request
   ``reg_req_ready``       out    1      ``clk_reg``   request accepted when both are high
   ``reg_req_write``       in     1      ``clk_reg``   1 write, 0 read
   ``reg_req_addr``        in     16     ``clk_reg``   byte address (section 5)
   ``reg_req_wdata``       in     32     ``clk_reg``   write data
   ``reg_rsp_valid``       out    1      ``clk_reg``   response
   ``reg_rsp_ready``       in     1      ``clk_reg``   response taken when both are high
   ``reg_rsp_rdata``       out    32     ``clk_reg``   read data, zero for writes and for
                                                       accesses that end with an error
   ``reg_rsp_error``       out    1      ``clk_reg``   access failed (section 5.3)
   ``test_mode``           in     1      static        1 in capture and shift
   ``scan_en``             in     1      static        1 in shift
   ``scan_in``             in     186    shift         chains 0 to 151 tiles, 152 to 185 top
   ``scan_out``            out    186    shift         chain outputs
   ``shift_phase``         out    1      shift         toggles on each pulse of group 0, low
                                                       outside test mode
   ======================  =====  =====  ============  =====================================

Tile ``s`` owns scan chains ``19*s`` to ``19*s+18``.

``shift_phase`` is low while ``test_mode`` is low. In test mode it toggles at
the rising edge of every ``clk_test`` pulse that group 0 receives and holds
through the next three, so it is timed like a scan output of group 0. The
pulse on which it changes is group 0's, and group ``g`` shifts on the
``g``-th pulse after it. The tester aligns the scan data of each group to
these pulses.

3 Tile ports (``ring_tile``)
============================

The tile has the agent ports of section 2 for its one agent, at widths 1, 96,
16, 288 and 16, and the ports below. Slots are split into named fields so that
the spine can route each field in bit order.

.. table:: Ring, ordering-point and register-ring ports of ``ring_tile``

   ========================  =====  =====  ============  ==================================
   Port                      Dir    Width  Clock         Description
   ========================  =====  =====  ============  ==================================
   ``clk_ring``              in     1                    ring clock, or the group's shift clock
   ``clk_reg``               in     1                    register clock, or the group's shift clock
   ``rst_ring_n``            in     1      ``clk_ring``  synchronous ring-domain reset
   ``rst_reg_n``             in     1      ``clk_reg``   synchronous register-domain reset
   ``stop_id``               in     3      static        stop number
   ``ring_snp_in_valid``     in     1      ``clk_ring``  snoop slot holds a message
   ``ring_snp_in_frame``     in     5      ``clk_ring``  frame index, 0 to 24
   ``ring_snp_in_switch``    in     1      ``clk_ring``  table switch mark
   ``ring_snp_in_retry``     in     1      ``clk_ring``  SNP marked for retry
   ``ring_snp_in_class``     in     2      ``clk_ring``  message class (section 4.5)
   ``ring_snp_in_dest``      in     4      ``clk_ring``  destination node, 0 to 7 or 8 for the OP
   ``ring_snp_in_data``      in     96     ``clk_ring``  request or snoop message
   ``ring_snp_out_*``        out           ``clk_ring``  same fields, to the next segment
   ``ring_dat_in_valid``     in     1      ``clk_ring``  data slot holds a beat
   ``ring_dat_in_frame``     in     5      ``clk_ring``  frame index, 0 to 23
   ``ring_dat_in_switch``    in     1      ``clk_ring``  table switch mark
   ``ring_dat_in_header``    in     16     ``clk_ring``  beat header
   ``ring_dat_in_data``      in     288    ``clk_ring``  beat payload
   ``ring_dat_out_*``        out           ``clk_ring``  same fields, to the next segment
   ``op_rsp_valid``          out    1      ``clk_ring``  response to the OP
   ``op_rsp_data``           out    16     ``clk_ring``  response message
   ``op_snp_credit``         out    1      ``clk_ring``  snoop-queue credit return to the OP
   ``op_rd_credit``          in     1      ``clk_ring``  read credit from the OP
   ``op_wb_credit``          in     1      ``clk_ring``  writeback credit from the OP
   ``regring_in_valid``      in     1      ``clk_reg``   register-ring flit
   ``regring_in_data``       in     8      ``clk_reg``   flit data
   ``regring_out_valid``     out    1      ``clk_reg``   flit to the next node
   ``regring_out_data``      out    8      ``clk_reg``   flit data
   ``test_mode``             in     1      static        test mode
   ``scan_en``               in     1      static        shift enable
   ``scan_in``               in     19     shift         chain inputs
   ``scan_out``              out    19     shift         chain outputs, tied low in the RTL
   ========================  =====  =====  ============  ==================================

The ``op_*`` signals travel between each tile and the OP through pipeline
registers in the spine. Their latency is not visible at the agent ports.

4 Messages
==========

4.1 Request
-----------

An agent sends a request on ``agent_req_*``. The tile overwrites the source
field with its ``stop_id``. Reserved fields must be driven low and are
carried unchanged.

.. table:: Request message, 96 bits

   =========  =========  ==================================================
   Bits       Field      Meaning
   =========  =========  ==================================================
   [95:92]    opcode     1 RD_SHARED, 2 RD_UNIQUE, 3 WB, others reserved
   [91:88]    txn        transaction identifier, unique among the agent's open reads,
                         and for a WB among its open writebacks (below)
   [87:85]    source     stop number, written by the tile
   [84:80]    tag        zero in a request; OP entry in a snoop
   [79:64]    timestamp  zero in a request; OP order stamp in a snoop
   [63:60]    result     zero; combined result in a CR (section 4.2)
   [59:48]    reserved   carried unchanged
   [47:0]     address    byte address; bits [47:6] name the 64-byte line
   =========  =========  ==================================================

Opcode 3 (WB) is a writeback of a dirty line. Every other opcode is handled as
a read. An agent that sends a WB sends the line's two data beats to stop 7 on
its write-data port, with the same ``txn``, in any order relative to the
request. The home agent joins a writeback's two beats with its CR by source
and ``txn``, and beats of one source can reach stop 7 out of order after a
bypass (section 7.3). A writeback's ``txn`` must therefore differ from that
of every earlier writeback of the same agent until the home agent has
received that writeback's CR and both of its beats.

4.2 Snoop and combined response
-------------------------------

The OP turns each request into a snoop (SNP) of the same layout, with
``tag``, ``timestamp`` and the requester in ``source``. The snoop port of a
stop delivers SNP and CR messages. A CR goes to stop 7 only, and has
``result`` set as follows.

.. table:: CR result field

   =====  ===============================================================
   Bit    Meaning when set
   =====  ===============================================================
   60     at least one agent answered SHARED
   61     one agent answered FWD and sent the line to the requester
   62     the read was parked and is released by the SNP of a writeback of
          its line (section 7.4)
   63     the message is a CR; always zero in an SNP
   =====  ===============================================================

4.3 Response
------------

.. table:: Response message, 16 bits

   ========  ========  ===================================================
   Bits      Field     Meaning
   ========  ========  ===================================================
   [15:12]   code      1 INV, 2 SHARED, 3 FWD, 5 COMP_ACK; 0 SKIP and 4
                       RETRY are made by the tile only
   [11:5]    reserved  zero
   [4:0]     tag       the SNP's tag; for COMP_ACK, the read's ``txn``
   ========  ========  ===================================================

An agent answers every SNP that it receives, exactly once, with INV, SHARED
or FWD and the SNP's tag. It never answers a CR. An agent answers each SNP
without waiting for any of its own requests. A requester sends COMP_ACK
with the read's ``txn`` once the last beat of the read's data has arrived.

An agent that evicts a dirty line answers snoops of it from the dirty state
until it transfers the line's WB request, and INV from the cycle of that
transfer. A line that it gives up by FWD before then is not written back.

Stop 7 applies the data of every earlier writeback CR of a line before it
serves a later read CR of that line, whether bit 62 is set or not.

4.4 Data beat header
--------------------

.. table:: Beat header, 16 bits

   ========  ========  ===================================================
   Bits      Field     Meaning
   ========  ========  ===================================================
   [15:13]   dest      destination stop
   [12:10]   source    sending stop, written by the tile
   [9:6]     txn       transaction identifier of the read or writeback
   [5:4]     beat      beat of the line, 0 or 1
   [3:0]     kind      0 read data, 1 writeback data, 2 forwarded data
   ========  ========  ===================================================

4.5 Ring slots
--------------

.. table:: Snoop-ring message classes

   =====  =====  ============  ==============================================
   Code   Class  Destination   Handling
   =====  =====  ============  ==============================================
   0      REQ    8 (OP)        passed by every stop, ejected by the OP
   1      SNP    8 (OP)        seen by every stop, removed by the OP
   2      CR     7             ejected by stop 7 into its snoop queue
   =====  =====  ============  ==============================================

The snoop ring has 25 registers in one revolution: at each tile an input and
an output stage, one stage on each segment, and a second stage on the segment
from stop 7 to stop 0 where the OP ejects and inserts. The data ring has 24.
Each register resets empty, holding frame index ``(F - p) mod F`` where ``p``
is its position counted from tile 0's input stage, so every node sees frame
indices in ascending order. Ring positions for distances are stop ``s`` at
``s`` and the OP at 8 on the snoop ring; the data ring has stops only.

5 Registers
===========

5.1 Address map
---------------

``reg_req_addr[15:12]`` selects the node and ``[11:2]`` the 32-bit word.

.. table:: Nodes

   =======  ==========================================
   Node     Target
   =======  ==========================================
   0 to 7   the tile of that stop, over the register ring
   8        the top's registers (OP and latency monitors)
   15       broadcast write to all eight tiles; a read ends with an error
   others   no target, error response
   =======  ==========================================

.. table:: Tile registers

   ========  ============  ======  ==============================================
   Offset    Name          Access  Content
   ========  ============  ======  ==============================================
   0x000     ID            RO      [2:0] stop_id, [7:4] BEAT_DEPTH, [15:8] 0x52
   0x004     STATUS        RO      [0] link up, [7:4] request-queue count,
                                   [11:8] tracker count, [15:12] snoop-queue count
   0x008     BYPASS_COUNT  RW      beats for this stop that it bypassed
                                   (section 7.3); write clears
   0x010     DAT_SHADOW0   RW      shadow data-ring owners, frame 8k+i in bits
   0x014     DAT_SHADOW1   RW      [4i+2:4i] for word k (i = 0 to 7)
   0x018     DAT_SHADOW2   RW
   0x020     SNP_SHADOW0   RW      shadow snoop-ring owners, frame 8k+i in bits
   0x024     SNP_SHADOW1   RW      [4i+3:4i] for word k, owner 8 is the OP
   0x028     SNP_SHADOW2   RW
   0x02C     SNP_SHADOW3   RW      only frame 24, bits [3:0]
   0x030     DAT_ACTIVE0   RO      active tables, same layout
   0x034     DAT_ACTIVE1   RO
   0x038     DAT_ACTIVE2   RO
   0x040     SNP_ACTIVE0   RO
   0x044     SNP_ACTIVE1   RO
   0x048     SNP_ACTIVE2   RO
   0x04C     SNP_ACTIVE3   RO
   ========  ============  ======  ==============================================

.. table:: Top registers (node 8)

   ===========  ============  ======  ===========================================
   Offset       Name          Access  Content
   ===========  ============  ======  ===========================================
   0x000        ID            RO      0x52494E47
   0x004        OP_STATUS     RO      [4:0] OP entries in use, [12:8] parked reads
   0x008        TABLE_SWITCH  WO      write 1: mark frame 0 of both rings with the switch bit
   0x00C        SWITCH_COUNT  RO      completed table switches, 8 bits
   0x020        SNP_SHADOW0   RW      the OP's shadow snoop-ring owners, as in a tile
   0x024        SNP_SHADOW1   RW
   0x028        SNP_SHADOW2   RW
   0x02C        SNP_SHADOW3   RW
   0x100+32s    MON_MIN       RO      least read latency of stop s, cycles,
                                      16 bits
   0x104+32s    MON_MAX       RO      greatest read latency, 16 bits
   0x108+32s    MON_SUM       RO      sum of latencies, 32 bits
   0x10C+32s    MON_COUNT     RO      reads measured, 16 bits, saturating
   0x110+32s    MON_OVER      RO      reads over MON_LIMIT, 16 bits, saturating
   0x114+32s    MON_LIMIT     RW      latency limit, 16 bits, reset 200
   0x118+32s    MON_CLEAR     WO      write 1: clear min, max, sum, count, over
   ===========  ============  ======  ===========================================

Reads of an undefined offset return zero without an error. Writes to a
read-only or undefined offset are ignored and end without an error. Bits
that no field names read as zero and ignore writes. Write-only registers
read as zero. A write to TABLE_SWITCH or MON_CLEAR acts when bit 0 of its
data is 1. ``reg_req_addr[1:0]`` is ignored.

A read's latency is the number of ring-clock cycles from the cycle in which
its request is transferred at the top's request port to the cycle in which
the later of its two beats leaves the top's read-data port. A latency over
65,535 cycles counts as 65,535 (0xFFFF) in every figure. MON_MIN and MON_MAX
are 16 bits wide. MON_MIN resets to 0xFFFF and MON_MAX to 0.

5.2 Register ring
-----------------

The register ring is eight bits wide on ``clk_reg``. The master sends one
packet at a time and waits for it to return. A packet is six flits with
``regring_*_valid`` high.

.. table:: Register-ring packet

   =====  =================================================================
   Flit   Content
   =====  =================================================================
   0      [7] write, [6] done, [5] error, [4] 0, [3:0] node
   1      word offset ``addr[9:2]``
   2-5    data, least significant byte first
   =====  =================================================================

A tile that is not addressed forwards every flit one cycle later. The
addressed tile, or every tile for node 15, holds the packet, makes the access
in the ring domain through a four-phase handshake, and sends the packet on
with ``done`` set and, for a read, the data. Offsets above 0x0FF in a tile
read as zero.

5.3 Errors
----------

A response has ``reg_rsp_error`` high when the node does not exist, or when
the ring domain of the addressed node is in reset. In that case no register
changes. A broadcast write that ends with an error can have written the
tiles that it reached after the reset.

An access that meets a ring-domain reset of its node ends either with
``reg_rsp_error`` high or as made before the reset, so a read then returns
the register's value from before the reset. A node keeps the answer that it
has given until the register side has taken it, whatever the reset does.

The register side sees the end of a ring-domain reset through a
synchronizer on ``clk_reg``. An access to node 8 taken at one of the first
three rising edges of ``clk_reg`` after ``rst_ring_n`` rises can still end
with an error, and then changes no register. An access to a tile taken after
``rst_ring_n`` rises is made.

6 Credits
=========

.. table:: Credit counts after ``agent_link_up`` rises

   ================  ==============  ======================================
   Port              Credits         Granted by
   ================  ==============  ======================================
   request           up to 8         tile, under the rule of section 7.5
   write data        ``BEAT_DEPTH``  tile
   response          ``RSP_DEPTH``   tile
   snoop             agent's choice  agent, at least 2
   read data         agent's choice  agent, at least 1
   ================  ==============  ======================================

While ``agent_link_up`` is low the tile sends nothing, grants no credit,
ignores every valid and credit input, and the agent must count zero credits
in both directions. After it rises, the tile grants its credits one per
cycle from the cycle after ``agent_link_up`` rises, and the agent grants its
own.

After reset the tile holds ``OP_RD_CREDITS`` read credits and
``OP_WB_CREDITS`` writeback credits, and the OP holds ``SQ_DEPTH``
snoop-queue credits of every stop. No credit crosses the ``op_*`` wires at
reset.

7 Rules
=======

7.1 Frame and reservation
-------------------------

Each frame index of each ring has an owner: a stop, or on the snoop ring also
the OP. A node may insert into an empty slot that it owns, or into an empty
slot owned by node X when the message is ejected at X or before X. A node
that ejects a slot may insert into it in the same cycle. After reset, frame
``f`` of the data ring belongs to stop ``f mod 8``; frame ``f`` of the snoop
ring belongs to stop ``f mod 8`` for ``f`` below 16 and to the OP from 16 to
24.

A table update writes every shadow table first, then TABLE_SWITCH. The OP
then sets ``switch`` in the next slot of frame 0 on both rings, and each node
copies its shadow tables to its active tables as that slot passes. The slot
of frame 0 itself is handled with the new table. The OP clears ``switch``
when the slot returns. On the snoop ring no message crosses the OP, so every
message is handled under one table. On the data ring a beat inserted before
the switch that crosses the segment from stop 7 to stop 0 behind the marked
slot can reach the slot's new owner full, so the ownership guarantee lapses
for one revolution after a switch. No beat is lost, and the owner's wait is
at most one further revolution.

7.2 Snoop ring at a stop
------------------------

.. table:: Stop handling of a passing snoop-ring slot

   ==========================================  ===========================
   Slot                                        Action at stop ``s``
   ==========================================  ===========================
   REQ                                         pass
   CR, dest = ``s``                            eject into the snoop queue
   SNP, source = ``s``, opcode WB              free the matching tracker
                                               entry, answer SKIP
   SNP, source = ``s``, other                  answer SKIP
   SNP, retry set                              answer SKIP
   SNP, opcode WB, source other                answer SKIP
   SNP, line hits a valid tracker entry        set retry, answer RETRY
   SNP, otherwise                              copy into the snoop queue
   ==========================================  ===========================

SKIP and RETRY answers and the snoop-queue credit of a stop that takes no copy
go to the OP at once. An SNP in the tile's input stage in cycle ``S`` returns
that credit on ``op_snp_credit`` in cycle ``S`` + 1 and its SKIP or RETRY on
``op_rsp_*`` in cycle ``S`` + 2. A copied SNP reaches the snoop port in cycle
``S`` + 2 at the earliest. The snoop queue delivers its entries in the order
in which it took them. A copied SNP holds its snoop-queue entry until the
agent answers it. A CR frees its entry when delivered. When a writeback enters
the tracker, every SNP in the snoop queue, delivered or not, whose line
matches is marked, and the agent's answer to it is replaced by RETRY.

A stop inserts a request into an empty slot by the rule of section 7.1. A
request transferred at the request port in cycle ``T`` can leave the stop in
cycle ``T`` + 3 at the earliest, and the request credit that its free entry
allows (section 7.5) follows one cycle after it leaves. A writeback waiting
in the tracker goes first, while the stop holds a
writeback credit. A read from the request queue goes next, while it holds a
read credit. A read whose line matches a writeback waiting in the tracker is
not sent until that writeback has been sent.

7.3 Data ring at a stop
-----------------------

A beat for stop ``s`` is ejected when the ejection buffer has a free entry and
no bypassed beat is waiting. Otherwise the beat is passed (bypassed) and its
frame index is recorded. While any frame index is recorded, the stop keeps one
free entry for a target frame and ejects only that slot. The target is the
recorded frame next in ascending order after the last one served, and it is
held until its beat is ejected. With an agent that frees an ejection entry at
least once per revolution, a bypassed beat is therefore ejected within
``F_DAT + 1`` revolutions. An empty slot takes the head of the injection
buffer by the rule of section 7.1. A beat transferred at the write-data port in cycle ``T``
can leave the stop in cycle ``T`` + 2 at the earliest, and the write-data
credit of its entry is returned in the cycle in which it leaves. The ejection
buffer and the injection buffer each deliver their entries in the order in
which they took them. A beat with ``dest = s`` travels one whole revolution.

7.4 Ordering point
------------------

The OP ejects every REQ, stamps it from a free-running counter and stores it
in a free entry of its kind. It issues one SNP into each empty slot that it
owns, and only while it holds a snoop-queue credit of every stop and a second
credit of stop 7. Issue order is: a writeback, then a read that a writeback
releases (below), then a retried read due for reissue, then the oldest stored
read whose line is not busy.

A line is busy from the issue of a read of it until that read's entry is
freed, and while a read of it is parked. A writeback is never held for a busy
line. The OP completes snoops in the order in which it issued them. A snoop is
complete when its SNP has returned and all eight responses of its stops are
in. A complete snoop without RETRY sends its CR to stop 7 in the next owned
slot, and the OP frees its credit of stop 7 when that CR is delivered. CRs
therefore reach stop 7 in issue order, so a read issued behind a writeback of
its line finds that writeback's CR ahead of its own. A read entry is freed
when its CR has been sent and its COMP_ACK has arrived, in either order, and a
writeback entry when its CR is sent. A COMP_ACK transferred at a response port
in cycle ``R`` reaches the OP in cycle ``R`` + 5, and if the read's CR has
been sent, its line is no longer busy from cycle ``R`` + 6. Each response that
waits ahead of it in the tile's response buffer, and each SKIP or RETRY that
the tile sends meanwhile, delays it by one cycle. Each freed entry returns its
credit to the stop. A retried SNP frees its kept credit of stop 7, and a
reissue keeps a new one.

An SNP is retried when any stop answered RETRY. A retried read is reissued at
once, without counting, if a writeback of its line was issued after the read's
last issue. Otherwise it is reissued with a new stamp, at most twice in
all, so a read whose SNP returns retried after its second counted reissue is
parked. A parked read is issued directly after the SNP of the next writeback
of its line, and its CR then has bit 62 set.

7.5 Request credits
-------------------

The tile returns a request credit only while the credits that the agent holds
are fewer than both the free request-queue entries and the free tracker
entries.

8 Resets
========

.. table:: Effect of a reset of one domain

   =================  ==================================================
   Reset              Effect
   =================  ==================================================
   ``rst_ring_n``     every ring-domain register of the top and the tiles
                      returns to its reset value. Messages in the rings,
                      queues and the OP are lost. ``agent_link_up`` falls
                      at the sixth rising edge of ``clk_ring`` after
                      ``rst_ring_n`` falls, and rises at the sixth after it
                      rises. Register accesses to ring-domain
                      registers during the reset answer with an error, and
                      so can accesses to node 8 in the first three
                      ``clk_reg`` cycles after it (section 5.3). Reservation
                      tables return to the reset table.
   ``rst_reg_n``      the master, the register ring and the register side
                      of every node are reset. ``reg_req_ready`` falls at
                      the fifth rising edge of ``clk_reg`` after
                      ``rst_reg_n`` falls, and rises at the fifth after it
                      rises.
                      An access in flight is lost without a response. Ring
                      traffic and the tables are unaffected.
   =================  ==================================================

Both reset inputs are asynchronous and are synchronized in the top, except in
test mode, where the port drives the reset directly.
