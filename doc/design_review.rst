.. ==========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ==========================================================================

==========================================
Coherent ring interconnect: design review
==========================================

The plan was reviewed by working concrete cases through it before design
work started, and again after the message flow was complete. Each fault that
could be shown is listed in this table with its failing case, its severity,
the fix taken into the specification and the test or run that covers it.
Testbench runs are named by their ``+test=NAME`` argument.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 40 10 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - If a slot owned by X carries only messages ejected before X, all of
       X's slots cross the hop into X empty. A hop then carries 21 of 24
       slots and misses the throughput goal.
     - blocks sign-off
     - A message may use X's slot when it is ejected at X or before X, and
       X ejects and inserts in one cycle. The second OP stage is on the snoop
       ring only.
     - ``+test=workload`` hop payload goal, ``+test=reservation``,
       pipeline model
   * - DR-2
     - An agent that frees an ejection entry at a fixed rate refuses the
       beat of one frame phase in every revolution, so that beat can circle
       without end.
     - blocks function
     - The destination serves bypassed frames in ascending order with a
       reserved entry, which bounds the revolutions of a beat.
     - ``+test=slow_drain``, pipeline model
   * - DR-3
     - A read parked after two retries and the writeback of its line wait
       for each other, whether the writeback arrives after the park or
       during the last reissue.
     - blocks function
     - Writebacks are ordered on arrival ahead of parked reads. A read
       retried after such a writeback is reissued behind it without
       counting a retry.
     - ``+test=cases`` (both timings), message model
   * - DR-4
     - Two stops each queue reads that wait on the other's writebacks,
       while their own writebacks sit behind those reads in one queue.
     - blocks function
     - Writebacks leave from the tracker with their own credit, ahead of
       queued reads.
     - ``+test=cases``, message model
   * - DR-5
     - A run of ten evictions from one stop fills the tracker while request
       credits keep returning. The ninth writeback gets no entry and a
       racing read is served stale data.
     - blocks function
     - A request credit is returned only while the agent holds fewer
       credits than both the free queue and the free tracker entries.
     - ``+test=cases`` with a tracker assertion
   * - DR-6
     - SNPs use up every snoop credit of stop 7, and a home agent that
       holds an SNP until its combined response never receives it.
     - blocks function
     - An SNP is issued only with a second stop-7 credit kept for its CR.
       Agents accept snoops and read data without waiting on other messages.
     - ``+test=home_hold``
   * - DR-7
     - Snoop answers sent on the ring crowd the hop into the OP and limit the
       ring to about two snoops per frame.
     - blocks function
     - Answers reach the OP on dedicated ``op_rsp_*`` wires pipelined in the
       spine.
     - ``+test=workload`` snoop rate, top global route congestion
   * - DR-8
     - An agent keeps its credits through a ring-domain reset. A request sent
       during the reset is lost, and afterwards the agent holds more credits
       than the tile has entries.
     - blocks function
     - Each stop drives ``agent_link_up``. Both sides count zero credits while
       it is low, and the tile grants full credits after it rises.
     - ``+test=ring_reset``, ``+test=register_reset``
   * - DR-9
     - A counter that divides the test clock always holds some phase outputs
       high, so raising ``scan_en`` gives two groups a clock edge that races
       ``scan_en`` itself.
     - blocks function
     - Each shift clock is a clock gate on ``clk_test`` that passes one pulse
       in four. All are low while ``clk_test`` is parked, and ``scan_en``
       changes only with every clock parked low.
     - gate-level shift simulation through capture, shift and capture,
       shift-mode timing
   * - DR-10
     - Mirrored tiles reverse their agent pins, so the agent wires cross in
       the middle of the spine and nearly double its vertical track use.
     - costs margin
     - Every tile is placed R0, with the ring pins in one band at the middle
       of the west edge.
     - floorplan check of orientation and pin sides, top global route
       congestion
   * - DR-11
     - Table contents written over the slow register ring take effect
       frames apart at different nodes, so a moved slot is filled by its new
       owner before the old owner gives it up.
     - blocks function
     - Nodes load shadow tables first and switch as a marked slot of frame 0
       passes them. On the data ring a beat inserted before the switch can
       still reach a new owner once.
     - ``+test=table_switch``, pipeline model
   * - DR-12
     - The top's flops were spread over too few chains, which then held
       about 500 flops each.
     - costs schedule
     - The chain count of each level is its flop count over 400, rounded up.
     - scan check of length and groups, gate-level shift simulation
   * - DR-13
     - The top's flops and port buffers alone come near its cell estimate.
     - minor
     - The top is expected at 20,000 to 24,000 cells. The sign-off ceiling
       stays, and the first synthesis gives the figure.
     - cell count of the first synthesis in the run table
   * - R2-1
     - Two writers of one line are snooped a few cycles apart. The first
       answers the second SNP before its data has arrived, both CRs report
       no owner, and both agents get the line writable.
     - blocks function
     - A line is busy from the issue of a read until that read's entry is
       freed (CR sent and COMP_ACK in), and while a read of it is parked.
       Later reads wait, writebacks pass.
     - ``+test=cases``, message model
   * - R2-2
     - An SNP waits in the snoop queue when the agent evicts its line. Either
       answer then loses data, because the writeback is ordered after the
       read.
     - blocks function
     - A writeback entering the tracker marks every matching SNP in the
       snoop queue, delivered or not, and the agent's answer to it becomes
       RETRY.
     - ``+test=cases``, message model
   * - R2-3
     - A retried SNP is reissued while a stop ahead of the retry still owes
       its answer to the pass before. Answers carry the entry's tag and not
       the pass, so the late answer is counted for the new pass and its CR
       leaves before that stop has answered it.
     - blocks function
     - None needed. The OP decides between a CR and a retry only when the SNP
       has returned and all eight answers are in, so no answer is due when
       the next pass is issued.
     - ``+test=cases`` (``retry_late_answer``) with a reference-model check
       that no stop receives a reissued SNP before answering the one before.
       Both fail when the OP retries as soon as a RETRY is in.
   * - R2-4
     - The requirements ask a hop to carry a snoop in every cycle. With reads
       from every stop the OP issues 0.060 SNPs per cycle, and the busiest
       hop of the snoop ring carries a message in 18% of its cycles.
     - misses a requirement
     - Open. Each SNP holds two of the eight snoop-queue credits of stop 7,
       and the OP owns 9 of the 25 slots of a frame, which allow 0.087 and
       0.18 SNPs per cycle at most (specification, section 15). A higher
       rate needs more credits of stop 7 first, and above 0.18 SNPs per
       cycle more owned slots.
     - ``+test=workload`` figures ``snoop_issue_per_cycle`` and
       ``snoop_hop_use``
   * - R2-5
     - A register access is taken while ``rst_ring_n`` is low, or in the
       first ``clk_reg`` cycles after it rises. The Interface datasheet fails
       an access during the reset but does not say when accesses work again.
       An access to node 8 can still fail in the first three cycles after
       the reset, when ``agent_link_up`` is already high.
     - minor
     - Open in the Interface datasheet, section 5.3, which must give the
       three cycles. The RTL is kept, since a failed access changes no
       register and tile accesses are made from the first cycle.
     - ``+test=ring_reset``, a tile and a top register written and read in
       the reset and in each of the first six cycles after it
   * - R2-6
     - The scan ports of each group are timed against that group's shift
       clock, but the boundary shows neither the four shift clocks divided
       from ``clk_test`` nor their phase. A tester whose ``clk_test`` pulses
       fall out of step with the counter, for example after an odd burst,
       shifts every group's data a quarter period off, and no port shows it.
     - blocks function
     - The top drives ``shift_phase``, a flop off the chains on
       ``clk_shift0`` that is cleared while ``test_mode`` is low and toggles
       on each group 0 pulse. Group ``g`` shifts on the ``g``-th pulse after
       each change. The port is timed like a scan output of group 0 and
       stands beside ``clk_test`` on the north edge.
     - top scan shift simulation (fails with the flop on the group 1 gate),
       top sign-off in shift, reset X check
   * - M-1
     - Forwarded data reaches the requester before the SNP has reached stop
       7, so COMP_ACK can free a read entry and its credit while answers for
       the snoop are still due.
     - blocks function
     - A read entry and its busy line are freed only when both its CR has
       been sent and its COMP_ACK has arrived.
     - message model (early COMP_ACK run), ``+test=cases``
   * - M-2
     - A retried SNP sends no CR, so each retry lost the stop-7 credit kept
       for the CR. After seven retries the OP could issue nothing.
     - blocks function
     - A retried SNP frees its kept credit of stop 7; a reissue keeps a new
       one.
     - message model (retry credit run), ``+test=cases``
   * - M-3
     - While an earlier writeback holds the stop's writeback credit, a read
       of a waiting writeback's line goes ahead of it, skips its own stop's
       tracker and is served old data.
     - blocks function
     - A read whose line matches a writeback waiting in the tracker is held
       until that writeback is sent.
     - message model (read past writeback run), ``+test=cases``
       (``model_read_passes_wb``, fails with the hold removed)
   * - M-4
     - A bypass target chosen again on every record lets later bypasses
       take the kept ejection entry; a beat was bypassed seven times in a
       frame of four.
     - blocks function
     - The target is held until its beat is ejected; the bound becomes
       ``F_DAT + 1`` revolutions.
     - pipeline model (bypass target run), ``+test=slow_drain``
   * - L-1
     - A latency monitor's register access crossed the spine from the top
       registers to the monitors of stops 3 and 4 in one cycle, over 700 to
       800 um. The routed top missed setup by 505.6 ps on these paths.
     - blocks sign-off
     - Each monitor's access and read data pass a three-stage spine
       pipeline placed like the ordering-point pipelines, and the top
       registers wait for it.
     - ``+test=register_reset``, ``+test=workload`` monitor reads; top
       layout runs
   * - L-2
     - The shift clocks of groups 1 to 3 reach no register of the top, so
       their scan inputs were timed against the ideal edge while the tiles'
       registers saw the whole tree: -459 ps of hold in shift.
     - blocks sign-off
     - Each scan input of groups 1 to 3 passes one register on its group's
       clock beside the tile, which gives the port budget a mean arrival.
       These registers stay off the chains.
     - top sign-off in shift, top scan shift simulation
   * - L-3
     - With the monitor pipelines the top holds 12,474 scan flops, more than
       28 chains of 400 can take.
     - blocks sign-off
     - The top has 34 chains of about 367 flops.
     - top floorplan and scan check, top scan shift simulation
