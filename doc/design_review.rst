Plinth-SIU design review
========================

The plan was reviewed before design work by engineers who had no part in it, working from the
requirements and the plan alone. Each finding came with a concrete failing case. The fixes are in
the plan (Plinth-SIU plan) and the interface note (Plinth-SIU interface). A second reading of the
plan later added the cases S1 to S5. Each row names the bench run (``+test=NAME`` of the top-level
testbench) or the implementation run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - At delay 0 or 1 a word still waits in the write pair register for its partner when its
       fixed-time read comes, and after one receive gap the read returns the row written 512 words
       earlier.
     - Every word leaves a fixed time after its strobe. A word whose row is not yet readable is
       taken from the write pair register or the row being written.
     - ``bypass``
   * - R2
     - serious
     - With zero input skew a reference member picked by position is a tie-break, and receive
       clock phases let another member be read before it is written. The recomputed parity hides
       the stale word from the far end.
     - The strobe for a group word fires only when every active member has delivered it.
     - ``phase``
   * - R3
     - serious
     - With one word per strobe every delay is fixed, so a delay step drops or repeats words,
       the alignment marker among them.
     - An increase holds the read index with ``tx_valid`` low, a decrease sends extra words in
       cycles without a strobe, and the step per frame is bounded.
     - ``ramp``
   * - R4
     - serious
     - A stopped reference member stops every transmit port, and the others overwrite unread rows
       within 512 words.
     - An active set of locked members that deliver words, an arrival timeout, a fill rule, and
       rejoining at a group frame start.
     - ``stop``
   * - R5
     - serious
     - The receive domain has no scan clock, since the receive clock cannot be driven by the tester.
     - A clock mux in each partition gives the receive logic the partition's core clock pin in
       shift.
     - ``scan`` (every clock but the scan clock stopped); shift-mode constraints with no
       unconstrained endpoint in the early run; scan shift simulation (not run yet)
   * - R6
     - serious
     - A separate scan clock tree at the top clocks the top's flops far behind the partitions' in
       shift, and about 1,600 crossing pins miss hold.
     - One clock mux at the root of the top's tree, so shift uses the same tree as func.
     - shift-mode hold at FF at the top and flat (not run yet); hold-buffer area report
   * - R7
     - serious
     - A buffered early SRAM clock shrinks at FF and no longer covers the SRAM's 50 ps hold.
     - The SRAM clock offset is specified at FF (at least 45 ps), each SRAM within 15 ps of it.
     - FF hold on every SRAM pin after the tree (not run yet); the skew schedule
   * - R8
     - minor
     - An early member waits in its buffer by its input skew, so a per-member latency limit fails
       on any skew.
     - The latency limit applies to the last member at delay 0, the others are checked by their
       alignment.
     - the bench's latency check in ``bypass`` and ``workload``
   * - R9
     - minor
     - The marker fields first listed need 12 to 13 bits against 10.
     - Word index 0 marks a row start, a multiframe start flag replaces the frame number, and
       egress counts frames.
     - the marker table in the interface note; ``pattern``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - A member that stops or slows to a trickle never times out, yet holds the strobe back, so
       healthy members at a large delay overrun their buffers, or are removed in its place.
     - When any active member's occupancy reaches the fill limit, the members whose lead is zero
       leave the active set. The timeout stays for the other cases.
     - ``stop``
   * - S2
     - serious
     - A member later than the running group either never joins, or stalls every port at every
       frame when it is let in.
     - A locked member joins at a group frame start, and the group holds that strobe for a late
       member until its frame start word arrives, while every active buffer can hold the wait.
       A member that misses the hold is flagged and is not held for again.
     - ``join``
   * - S3
     - serious
     - Port budgets counted from the block's own mean clock arrival pass while the PHY, balanced
       to 595 ps, sees a hold failure on the transmit ports and less setup on host inputs.
     - The port registers are scheduled at the PHYs' and fabric's balance figures, and after the
       clock tree an own check times the ports against outside clocks with those latencies.
     - the clock tree and the port check (not built yet)
   * - S4
     - serious
     - Delays written together take effect on different frames, because each member applies its
       own at its own next frame start.
     - Pending delay registers, one commit for all members, applied at a group frame that no
       member has started.
     - ``commit``
   * - S5
     - serious
     - The top's drop analysis sees only the SRAMs and the top's own cells, not the eight
       partitions that draw through the top's straps.
     - The top's analysis loads each partition with its power from the workload, at its M6
       supply pins.
     - the top's power and drop run (not built yet)
