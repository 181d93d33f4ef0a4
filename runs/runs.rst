Runs
====

Each row is one run of the flow on the full design, at SS with 5% derates, 25 ps of setup
uncertainty on the 841.75 ps core clock and ideal clocks before the tree. Slack figures rest on
the SRAMs' typical-only views.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first placement
     - detailed placement
     - -74.6
     - -302
     - +20 (ideal)
     - not routed
     - not routed
     - 9,548
     - First placement
   * - placement repair on estimates
     - detailed placement
     - -103.7
     - -375
     - not read
     - not routed
     - not routed
     - 9,646
     - First placement
   * - RAM read registers in the engine
     - detailed placement
     - +14.8
     - 0
     - not read
     - not routed
     - not routed
     - 9,727
     - First placement
