Solent-PRD interface
====================

This note states what is seen at the ports and registers of ``solent_prd``,
fully enough to write a testbench from. Formats, the register map and the
arithmetic are in the specification (sections Stream input, Configuration
registers, Report word, Register ring). Here we give the timing at the ports
and the outcome wherever two requests can meet on one address or resource.

Stream input
------------

- A beat is taken on a rising ``clk`` edge with ``s_axis_tvalid`` and
  ``s_axis_tready`` high. The source holds ``s_axis_tdata`` and
  ``s_axis_tuser`` while ``s_axis_tvalid`` is high and the beat is not taken.
- In steady traffic ``s_axis_tready`` stays high, so a burst of one beat per
  cycle is taken at full rate.
- ``s_axis_tready`` is low while the core is in reset, for two cycles after
  ``rst_n`` rises (the reset synchronizer), while BIST runs and one cycle
  either side of it, and while a group end is held for an unread search word
  (below).
- Dropped beats (range or order errors, tones of no running occasion) are
  taken normally. They leave no trace but the STATUS bits.

Report output
-------------

- A word is taken on a rising ``clk`` edge with ``rpt_valid`` and
  ``rpt_ready`` high. ``rpt_data`` does not change while ``rpt_valid`` is high
  and the word is not taken, and ``rpt_valid`` does not fall before the word
  is taken.
- ``rpt_ready`` may stay low for any time. The search then pauses at the next
  preamble boundary and no report is lost. The group-end hold below is the
  only way report backpressure reaches the stream input.
- ``rpt_valid`` is low during the core reset. A reset drops queued words.

Register ring
-------------

- Every byte on ``ring_rx_*`` appears on ``ring_tx_*`` one ``ring_clk`` cycle
  later, changed only in B0 (hop count) and, for a frame taken here, B5 and
  B6. ``ring_rx_data`` and ``ring_rx_frame`` are sampled on the rising edge.
- Ring outputs are 0 while ``ring_rst_n`` is low and for the two cycles of
  its synchronizer. A frame in flight at a ring reset is lost, and its access
  is made once or not at all.
- ``ring_clk`` may stop between frames.

Contention
----------

.. list-table:: Requests that meet on one resource
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Both antennas of a tone update one accumulator word
     - They arrive as one pair. The word is read once and written once with
       both antennas' rounded terms. The sum is the same in either antenna
       order.
   * - Two pairs in flight hit one group-sum or accumulator word (a repeated
       beat, or a stream of one tone)
     - The later update sees the earlier one's result, forwarded by word
       address. The result equals sequential updates in stream order.
   * - A group end would overwrite a word that a queued or running search has
       not read
     - The pair is held and ``s_axis_tready`` stays low until every queued or
       running search that names that cell's block has read its last
       preamble. The searches then read the old occasion's words and the
       update follows.
   * - A search fetch and a group-end update on one bank in one cycle
     - The update goes first. The fetch waits a cycle. Results are the same.
   * - BIST start while an occasion runs, a search is queued or running, or a
       pair is in the pipeline
     - BIST does not start. BIST_CTRL bit 3 (refused) is set, and the stream
       and search go on untouched.
   * - Beats offered while BIST runs
     - Not taken. ``s_axis_tready`` is low from one cycle before the first
       A_BIST_EN rises to one cycle after the last falls. Memory contents are
       undefined after BIST, so the MAC starts a fresh occasion.
   * - Ring access while the core is in reset
     - Status ERROR, no access, no change of any register. The frame is
       still forwarded.
   * - Ring access while the previous one is still in flight
     - Status BUSY, no access. The earlier access completes once.
   * - rst_n while a ring access is in flight
     - The access is made once (status OK) or refused (status ERROR),
       never both and never twice. Registers read back afterwards show which.
   * - ring_rst_n while a ring access is in flight
     - The frame is lost. The access is made once or not at all, and the core
       traffic is untouched.
   * - Register write during an occasion or a queued search
     - The new value applies from the next occasion of that level. The
       running occasion and its search keep their copied values.
   * - Register write that meets the pair that starts an occasion
     - The occasion runs with the register's whole old value or its whole
       new one, never with part of each.
   * - Two levels name the same block
     - The lower level owns it.
   * - Reads of CELL_STATE or STATUS while they change
     - The value of one clk edge is returned. A STATUS bit set in the same
       cycle as a write-1-to-clear stays set.

Resets
------

.. list-table:: Reset behaviour at the ports
   :header-rows: 1

   * - event
     - stream
     - reports
     - ring
   * - rst_n low (at least 4 clk cycles)
     - tready low
     - rpt_valid low, queue emptied
     - frames forwarded, accesses ERROR
   * - ring_rst_n low (at least 3 ring_clk cycles)
     - unaffected
     - unaffected
     - outputs 0, frames lost
   * - both
     - tready low
     - rpt_valid low
     - outputs 0

``s_axis_tready`` rises within four ``clk`` cycles of the release of
``rst_n``, and a beat offered then is taken normally. A frame may start on
the third rising ``ring_clk`` edge after ``ring_rst_n`` rises. A configuration written
before a core reset is lost, because every register resets to 0.
