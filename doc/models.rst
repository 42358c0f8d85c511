.. ==========================================================================
.. models.rst : Murphi models of the coherence protocol
.. ==========================================================================

===============================================
Coherent ring interconnect: protocol models
===============================================

Two Murphi models check the protocol of the interface datasheet, section 7,
before the RTL of the stop decision stage and the ordering point (OP) is
written. The message model follows every message of a read and a writeback
from agent to agent and checks that the rules keep a single writer and
current data and cannot deadlock. The pipeline model follows a tile's
one-cycle decision stage and the OP cycle by cycle and checks that every
owned slot reaches its owner usable, that a bypassed beat is ejected within a
bound, and that no same-cycle decision of the OP leaves a read waiting for
ever.

Each model has switches, one per rule, that are true for the rule that the
design uses: the datasheet's rule, or its change in section 5. A run with
every switch set must pass. A run with one switch cleared must fail with a
named error, which shows that the check can fail and reproduces the
counterexample that the rule prevents. Section 5 lists the findings that
change the datasheet, and section 6 the decisions that the models had to
make.

1 Running the models
====================

``make model`` runs every configuration through ``model/check.sh``. The
script sets the configuration's constants in a copy of the source, translates
it with rumur (Debian package ``rumur``), compiles the verifier with
``cc -O2 -mcx16 ... -lpthread`` and runs it under a limit of 300 s. A run
that must pass needs the verifier's "No error found" line and every cover
statement reached. A run that must fail needs the named error in the report.
A missing tool, a translation or compile error, a run over the limit or any
other outcome fails the target. Logs and counterexample traces are written to
``build/model/NAME.log``. Runs that must fail use one thread, so the search is
breadth first and the trace is a shortest one. The runs are independent make
targets, ``model-NAME``, so ``make -j`` runs them side by side.

The table lists the runs that must pass, with the figures of the last
``make model`` on the shared build machine (4 threads, one run at a time).

.. table:: Runs that must pass

   ===================  =========================================  ==========  ======
   Run                  Configuration                              States      Time
   ===================  =========================================  ==========  ======
   ``messages``         message model, no request budget           12,061,111  152 s
   ``messages_drain``   message model, budget of 7 requests        12,541,507  113 s
   ``pipeline_snoop``   snoop ring and OP, 4 requests, one switch  920,188     56 s
   ``pipeline_data``    data ring, 3 beats, one table switch       578,010     18 s
   ``pipeline_stream``  data ring, endless beats to stop 7         138,400     3 s
   ===================  =========================================  ==========  ======

2 Message model
===============

2.1 Contents
------------

The model (``model/messages.m``) holds two CPU agents at stops 0 and 1, the
home agent at stop 7 and two lines. Its parts are these.

.. table:: Parts of the message model

   ================  ==========================================================
   Part              Content
   ================  ==========================================================
   CPU agent         per line I, S or M, one open read at a time, stores,
                     silent drop of S, dirty eviction (WB), snoop answers from
                     the line's state when the answer is given
   Tile              request queue, pending-writeback tracker (one entry per
                     line), snoop queue of 2 entries with the marking of
                     section 7.2, one read credit and one writeback credit
   Snoop ring        one ordered channel: an SNP visits stops 0, 1 and 7 in
                     ring order and returns to the OP, a CR goes from the OP
                     to stop 7, and no message passes an older one
   OP                one read entry and one writeback entry per stop, issue
                     priority, busy lines, retry with a count, parking,
                     release by a writeback, completion in issue order, the
                     stop-7 credit kept for each CR, COMP_ACK
   Home agent        memory per line, CRs taken in order, writeback data
                     applied at the writeback's CR, read data sent when no
                     agent forwarded
   Data ring         unordered delivery, one slot per agent and line for read
                     or forwarded data and one for writeback data
   ================  ==========================================================

Timestamps are kept as order: stored reads are issued oldest first, and a
retried read is issued by its own priority class, so its new stamp changes
nothing in the model. Every copy of a line carries one data bit, which
records whether it holds the value of the last store. A store clears the bit
of every other copy. Unlike a stored value, the bit cannot make a stale read
look current after a second store.

2.2 Properties
--------------

The model checks the following.

.. table:: Checks of the message model

   ==========================  ==================================================
   Check                       Meaning
   ==========================  ==================================================
   single writer               at most one agent holds a line M, and none holds
                               it S beside an M
   cached data is current      every S or M copy holds the last stored value
   read returns current data   data taken by a requester holds the last stored
                               value
   memory is current           with no M copy, no writeback and no data in
                               flight, memory holds the last stored value
   writeback order             stop 7 serves a read from memory only after every
                               writeback of its line issued before the read
   unexpected message          data without an open read, a second answer from a
                               stop, an answer or COMP_ACK for an entry that is
                               not open, a request without a credit, a queue or
                               tracker overflow, forwarded data meeting other
                               data, a retried read already served
   reissue bound               a read is issued at most four times
   deadlock                    rumur's deadlock search (stuttering)
   every request completes     with a budget of requests the state graph has no
                               cycle but idle steps, so a state from which the
                               system cannot drain shows as a deadlock
   ==========================  ==================================================

The reissue bound is exact: the first issue, two counted reissues and one
reissue behind a writeback. Cover statements confirm that tracker hits,
marked answers, parking, release, reissue behind a writeback, forwarding,
early COMP_ACK and a writeback issued while its line is busy all occur.

2.3 What the message model leaves out
-------------------------------------

* Stops 2 to 6. Their agents would hold no copy and answer INV.
* More than one open read per agent, and request queues deeper than one.
* The home agent's snoop copies: stop 7 answers an SNP as it passes, and its
  snoop queue holds CRs only. A home agent that holds SNPs until their CRs is
  left to the testbench's home-hold run.
* The passage of a request over the ring: sending and arrival at the OP are
  one step, since a request meets nothing on the way.
* Credits of the data ports, beat order and the two beats of a line.
* Resets, the register ring and the latency monitors.

3 Pipeline model
================

3.1 Reduced ring
----------------

The model (``model/pipeline.m``) keeps every rule of sections 7.1 to 7.4 on a
ring of three stops and the OP, with one register per node. Each ring has one
more register on the segment from stop 2 to stop 0: the OP's second stage on
the snoop ring, and on the data ring the stage at which the OP marks frame 0.
Stop 2 stands for stop 7 and holds the home agent. The sizes compare as
follows.

.. table:: Design and model sizes

   =========================  ===============  ========================
   Item                       Design           Model
   =========================  ===============  ========================
   stops                      8                3 (0, 1 and home)
   snoop-ring frame           25               5 (OP owns frames 3, 4)
   data-ring frame            24               4
   registers per hop          3                1
   ejection buffer            4 beats          1 beat
   injection buffer           4 beats          1 beat
   snoop queue per stop       8                2 (3 at the home stop)
   OP entries                 16 read, 8 WB    1 read, 1 WB per CPU stop
   lines                      any              1
   counted reissues           2                2
   =========================  ===============  ========================

Frame indices are not stored: a phase counter of period 20 (both frame
lengths) gives the frame at each node. The reset tables follow section 7.1,
and the second table moves every stop's frame to another node.

3.2 One cycle
-------------

One rule is one clock. The OP acts first, so that an answer or credit from a
stop reaches it one cycle later, as over the pipelined ``op_*`` wires. In its
cycle the OP ejects a request or a returning SNP, completes snoops in issue
order, then inserts a CR or else an SNP into the same slot. Each stop then
applies the table of section 7.2 to its snoop-ring slot, and the rule of
section 7.3 to its data-ring slot, with the eject and the insert in one
cycle. Agents act between clocks at any time, except that an agent with a
full ejection buffer frees an entry within ``DRAIN_WAIT`` = 4 cycles, one
revolution of the reduced data ring.

The two rings share no state besides the table switch, so they run in
separate configurations, which keeps the product of their states out.

.. table:: Pipeline configurations

   ===================  ======================================================
   Configuration        Traffic
   ===================  ======================================================
   ``pipeline_snoop``   4 requests of stops 0 and 1 on one line, one switch
   ``pipeline_data``    3 beats between any stops, one switch
   ``pipeline_stream``  stops 0 and 1 send beats to stop 2 without end
   ===================  ======================================================

3.3 Properties
--------------

The model checks the following.

.. table:: Checks of the pipeline model

   ==========================  ==================================================
   Check                       Meaning
   ==========================  ==================================================
   snoop-ring ownership        a slot reaches a node that owns it, by that node's
                               active table, empty or with a message for it
   data-ring ownership         as above, except for a beat that has circled, and
                               for a beat inserted under the other table, which
                               section 7.1 allows in the revolution after a switch
   hop kept busy               a stop never lets its own slot leave empty while it
                               has a beat waiting
   bounded bypass              no beat is bypassed more than ``F_DAT + 1`` = 5
                               times
   traffic drains              from every state the rings, queues and OP can
                               drain (rumur liveness)
   unexpected message          as in the message model
   ==========================  ==================================================

3.4 What the pipeline model leaves out
--------------------------------------

* The hop latency of 3 cycles and the 25 and 24 slot frames. The rules are
  stated on frame indices and node order, which the reduced ring keeps.
* Data values, and a second line.
* Both rings in one run.
* More than one table switch in a run, and any table but the two above.
* The register ring: TABLE_SWITCH reaches the OP as one event, after the
  shadow tables are written.
* The request-credit rule of section 7.5, the COMP_ACK path timing and data
  delivery from the home agent, which arrive at any time.

4 Rule checks
=============

Each rule below was cleared in one run, and the run fails as listed. These
runs confirm the rules as the datasheet states them, and each has a scenario
file (section 7).

.. table:: Runs that must fail

   ================================  ================================  ====================================
   Run                               Rule cleared                      Failure
   ================================  ================================  ====================================
   ``messages_busy_line``            busy lines (design review R2-1)   S beside M after two reads
   ``messages_queued_snoop_mark``    marking of queued SNPs (R2-2)     stale read
   ``messages_park_after_wb``        reissue behind a writeback,       parked read waits for an issued
                                     DR-3 case B                       writeback, deadlock
   ``messages_wb_behind_park``       writeback ordered on arrival,     writeback waits for the parked
                                     DR-3 case A                       read, deadlock
   ``messages_wb_credit_shared``     writeback's own credit, DR-4      crossed parked reads, deadlock
   ``messages_cr_order``             completion in issue order         read served ahead of an earlier
                                                                       writeback
   ``messages_fwd_shared``           forwarder gives the line up       memory stale with no owner
                                     (section 6, D1)
   ``pipeline_eject_insert``         eject and insert in one cycle,    owned slot leaves empty while a
                                     DR-1                              beat waits
   ``pipeline_bypass_order``         recorded frames, DR-2             beat bypassed more than 5 times
   ``pipeline_switch_lapse``         lapse allowed after a switch      data-ring slot reaches its owner
                                                                       taken
   ================================  ================================  ====================================

The data-ring lapse of section 7.1 is real: a stop upstream of the OP that has
not switched yet inserts a beat under the old table, and the beat crosses the
marked frame 0 into stops that have switched. On the snoop ring no message
crosses the OP, and ownership holds through every switch.

5 Findings that change the datasheet
====================================

5.1 Read entry freed at COMP_ACK
--------------------------------

Section 7.4 frees a read entry at COMP_ACK. Forwarded data reaches the
requester a hop after the owner answers, while the SNP still travels to
stop 7 and back to the OP, so COMP_ACK often arrives before the snoop is
complete. The entry and its credit are then freed and reused while answers
for the first snoop are still due (run ``messages_early_comp_ack``, error
"answer for a snoop that is not out").

Decision: a read entry is freed, and its line stops being busy, once its CR
has been sent and its COMP_ACK has arrived, in either order. The datasheet
sentence becomes "A read entry is freed when its CR has been sent and its
COMP_ACK has arrived, in either order. Its line is busy until then." Both
models implement this and pass.

5.2 Stop-7 credit kept for a retried SNP
----------------------------------------

Section 7.4 keeps a second stop-7 credit for each SNP's CR and frees it when
the CR is delivered. A retried SNP sends no CR, so every retry loses one
credit. After seven retries the OP holds fewer than two stop-7 credits and
issues nothing, not even the writeback that would release a parked read
(run ``messages_retry_credit``, deadlock).

Decision: the OP frees the kept stop-7 credit when it decides that an SNP is
retried, and a reissue keeps a new one. Added sentence: "A retried SNP frees
its kept credit of stop 7."

5.3 Read sent past a writeback of its line
------------------------------------------

Section 7.2 sends a waiting writeback first while the stop holds a writeback
credit, and a read next while it holds a read credit. When the writeback
credit is taken by an earlier writeback, a read of the waiting writeback's
line goes ahead of it. The read's SNP skips its own stop, so the tracker entry
does not retry it, and stop 7 serves the data that the writeback replaces
(run ``messages_read_passes_wb``, stale read). An agent cannot avoid this,
since it learns nothing about its writeback's progress.

Decision: "A read whose line matches a writeback waiting in the tracker is
not sent until that writeback has been sent." The head of the request queue
is compared with the tracker, which already compares lines for passing SNPs.

5.4 Bypass target and bound
---------------------------

Section 7.3 keeps the free entry for "the recorded frame next in ascending
order after the last one served". Read as a choice made again whenever a
frame is recorded, a beat bypassed in a frame just after the last one served
takes the entry from the beat that was waiting for it. With new beats
arriving on every revolution the entry can stay free while beats circle, and
a beat was bypassed 7 times in a frame of 4 (run ``pipeline_bypass_target``).
Held until its beat is ejected, the target gives at most 5 bypasses for a
frame of 4, one more than the datasheet's bound of ``F_DAT`` revolutions,
with an agent that frees an entry at least once per revolution.

Decision: "The stop holds its target frame until that beat is ejected, and
then takes the recorded frame next in ascending order after it. With an agent
that frees an ejection entry at least once per revolution, a bypassed beat is
ejected within ``F_DAT + 1`` revolutions." The slow-drain run of the
testbench compares revolutions with ``F_DAT``, one below this bound.

5.5 Same-cycle park and release
-------------------------------

The OP may decide that a read parks in the cycle in which it issues the
writeback of its line, when that writeback takes the slot freed by the
read's returning SNP. If the release looks at the state of the entries before
the cycle, the read parks after the writeback that should release it and
waits forever (run ``pipeline_park_same_cycle``, liveness). The rule of
section 7.4 reads correctly, but the RTL must merge both updates of the entry:
a writeback issued in a cycle releases a read that parks in the same cycle,
and a writeback issued in the cycle of a read's return counts as issued after
the read's last issue.

6 Decisions
===========

The datasheet leaves the following open. The models use these readings, and
the scenario files follow them.

.. table:: Decisions of the models

   ====  ========================================================================
   ID    Decision
   ====  ========================================================================
   D1    An agent that answers FWD gives the line up, and the requester installs
         forwarded data as M, also for RD_SHARED. The CR carries no data to
         stop 7, so a shared copy of dirty data beside a stale memory would
         lose the store on silent eviction (run ``messages_fwd_shared``).
   D2    An agent answers from its line's state when it gives the answer. An
         eviction that enters the tracker marks queued SNPs in the same step,
         so the tile treats an answer transferred in the cycle of a writeback
         as marked.
   D3    Waiting writebacks leave the tracker in any order. The models allow
         every order.
   D4    When a CR and an SNP both wait for an OP-owned slot, the CR goes
         first, since section 7.4 sends it in the next owned slot. A CR may
         also use an empty slot owned by stop 7.
   D5    "At most twice in all" counts reissues with a new stamp. Reissues
         behind a writeback and the release of a parked read are not counted,
         so a read is issued at most four times.
   D6    A writeback never makes its line busy, and a writeback issued while a
         read of its line is out sets that read's writeback-after-issue flag.
   D7    Snoops complete in issue order, as section 7.4 states. Completion in
         the order in which snoops become ready would also keep a read's CR
         behind an earlier writeback's.
   ====  ========================================================================

7 Scenario files
================

Every counterexample is kept as a scenario in ``tests/cases/model_*.txt``, in
the case format that the testbench reads (``+test=cases``): ``STOP read
LINE``, ``STOP write LINE``, ``STOP evict LINE``, ``STOP snoop_delay CYCLES``,
``wait CYCLES``, ``settle`` and ``expect behind_writeback COUNT``. The model's
stops 0 and 1 are ring stops 0 and 1, and its home agent is stop 7. Comment
lines describe the race, and the testbench's scoreboard judges data and
ownership. Where a race depends on timing that the format cannot force, a
file sweeps the timing in several blocks.

.. table:: Scenario files

   ===================================  ==========================================
   File                                 Source
   ===================================  ==========================================
   ``model_busy_line.txt``              ``messages_busy_line``
   ``model_queued_snoop_mark.txt``      ``messages_queued_snoop_mark``
   ``model_park_after_wb.txt``          ``messages_park_after_wb``
   ``model_wb_behind_park.txt``         ``messages_wb_behind_park``
   ``model_wb_credit_shared.txt``       ``messages_wb_credit_shared``
   ``model_cr_order.txt``               ``messages_cr_order``
   ``model_fwd_shared.txt``             ``messages_fwd_shared``
   ``model_early_comp_ack.txt``         ``messages_early_comp_ack`` (5.1)
   ``model_retry_credit.txt``           ``messages_retry_credit`` (5.2)
   ``model_read_passes_wb.txt``         ``messages_read_passes_wb`` (5.3)
   ``model_park_same_cycle.txt``        ``pipeline_park_same_cycle`` (5.5)
   ``model_eject_insert.txt``           ``pipeline_eject_insert``
   ``model_switch_lapse.txt``           ``pipeline_switch_lapse``
   ``model_bypass_order.txt``           ``pipeline_bypass_order``
   ``model_bypass_target.txt``          ``pipeline_bypass_target`` (5.4)
   ===================================  ==========================================

Three files need steps that the case format lacks: register writes for the
table switch (``model_switch_lapse.txt``) and a slow read-data credit return
at stop 7 (``model_bypass_order.txt``, ``model_bypass_target.txt``). They run
the traffic of their race and list the missing steps in comments. The
testbench's ``table_switch`` and ``slow_drain`` runs drive those steps. In
``model_read_passes_wb.txt`` the cache agent reads a line while its own
writeback of it is still in the tracker (``wait_writeback 0``), which gives
the race of section 5.3 and two variants of it. The read must return the
written-back data and its CR must reach stop 7 after the writeback's.
