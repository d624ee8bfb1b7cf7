Surviving mutants
=================

Each level's mutant check met its bars from the first bench, but left
survivors, and each got a better test from the specification.

.. list-table::
   :header-rows: 1

   * - survivor
     - new check
     - its failure on the mutant
   * - ``top_events.sv:52``, REPLAYS bit 5 stuck at 1
     - REPLAYS, CRC_ERRORS and NAKS_SENT exact on every link
     - ``link 0: REPLAYS 34, but 2 replays began on phy0_tx``
   * - ``link_retry_ctrl.sv:108``, flit-sent condition inverted
     - every pending ACK carried within ACK_INTERVAL + 8 idle cycles
     - ``link 2: ACK 14 owed since cycle 1397, no flit has carried it``
   * - ``link_rx_check.sv:131``, lookahead request inverted
     - exchanging links timed from an empty FIFO
     - ``released 6 cycles after its last beat on phy0_rx, expected 5``
   * - ``link_rx_check.sv:54``, NAK flag reset inverted
     - every NAK starts its replay within the specified latency
     - ``new flit SEQ 85 began ahead of the replay from SEQ 81``
   * - ``top_regs.sv:119``, write ready ignores a held response
     - a second write offered while ``bready`` is low
     - ``data accepted while the response to the write of 0x004 was held back``
   * - ``top_regs.sv:216``, read valid drops while not ready
     - ``rready`` held low for six cycles
     - ``s_axi_rvalid fell 1 clk_axi cycles after it rose, with rready low``
   * - ``link_retry_ctrl.sv:223``, ACK age restarts at 1
     - ACK control flits timed exactly from both sides
     - ``ACK control flit 17 cycles after the half ..., earliest 18``
   * - ``link_rx_check.sv:127``, no NAK on a gap
     - every expected NAK at its cycle, and WAIT after a gap with its NAK
       lost
     - ``no NAK control flit in cycle 286, 48 cycles after a failed half or
       gap``

After these checks the top's draw is caught 30 of 30 and 20 of 20, and the
partition's 30 of 30 and 19 of 20. The one survivor,
``link_retry_ctrl.sv:156`` (the macros' enable stuck high), adds reads in
cycles in which nothing is read or written. A write needs its own enable,
the replay path takes only the read issued three cycles before a valid
replayed beat, and the march compares only its own reads, so no port
shows it. It changes power alone, and it stays listed as a survivor.
