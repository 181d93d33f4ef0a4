Runs
====

Each row is one run of the flow on the full design, at SS with 5% derates, 25 ps of setup
uncertainty on the 841.75 ps core clock (unless the row names another period) and ideal clocks
before the tree. Slack figures rest on the SRAMs' typical-only views. Rows from the clock tree
on give the sign-off slack check's worst setup and hold over every mode and corner, on extracted
parasitics, and its DRC count over the windows that the deck drew (rules that stock blocks also
break are not counted).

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
   * - first routed block
     - GDS, whole sign-off
     - +22.0
     - 0
     - -4.8 (``bypass``, ``shift`` at FF)
     - 0
     - 255 (M7.W.2)
     - 10,201
     - First routed block
   * - macro gaps, routed hold repair
     - GDS
     - +3.8
     - 0
     - +12.4
     - 0
     - 0
     - 10,192
     - First routed block
   * - M8 between every two rails
     - GDS
     - +17.8
     - 0
     - +12.5
     - 0
     - 251 (M7.W.2, M8.S.5)
     - 10,159
     - First routed block
   * - solid M9, M8 lines over every rail (flow's final report, not a sign-off run)
     - GDS
     - +4.7
     - 0
     - +10.2
     - 0
     - 14,417 router markers on the grid
     - not counted
     - Power grid closure
   * - M8 lines end at the core's edge, PLL joins at full width (whole sign-off run)
     - GDS
     - +5.3
     - 0
     - +9.8
     - 0
     - 4,458 (M8.L.1, M8.S.1, M8.S.4, M8.S.5, V8.S.1-2, V8.W.1)
     - 10,158
     - Power grid closure
   * - one M8 mesh, macro stacks on its lines, four-cut V5 (whole sign-off run, commit ecd9e99)
     - GDS
     - +4.2
     - 0
     - +10.3
     - 0
     - 0
     - 10,141
     - Power grid closure
   * - clock branches balanced on extraction-like estimates (whole sign-off run, commit f8bc491)
     - GDS
     - +7.7
     - 0
     - +9.9
     - 0
     - 0
     - 10,191
     - Clock tree balance
   * - release 1.1: peak floor ECO on the 1.0 database, 126 cells added (sign-off of the ECO's
       configuration, commit 8c62c0b)
     - GDS
     - +7.8
     - 0
     - +9.9
     - 0
     - 0
     - 10,207
     - Peak floor ECO
   * - release 1.2: first layout of the new sources (whole sign-off run, commit 1031073); record
       check failed on the new excepted endpoints, die one site wider
     - GDS
     - +10.1
     - 0
     - +10.2
     - 0
     - 0
     - 10,242
     - Release 1.2 layout
   * - release 1.2: released outline held (whole sign-off run); electrical failed, 3 pins over
       the slew limit on the ``test_mode`` net
     - GDS
     - +11.0
     - 0
     - +10.4
     - 0
     - 0
     - 10,183
     - Release 1.2 layout
   * - release 1.2: slew repairs with a 10% margin (whole sign-off run with ``--record``, clean
       checkout of commit d503e59)
     - GDS
     - +6.1
     - 0
     - +9.5
     - 0
     - 0
     - 10,235
     - Release 1.2 layout
   * - release 1.3: memory and register clock gates, routed test clock balance and hold trim,
       power recovery (whole sign-off run, clean checkout of commit 09eb594)
     - GDS
     - +23.7
     - 0
     - +5.2
     - 0
     - 0 (1 router violation)
     - 9,750
     - Release 1.3 layout
   * - release 1.3: the routed ECO reroutes nets left with a violation (whole sign-off run with
       ``--record``, clean checkout of commit 9b3a35c)
     - GDS
     - +23.7
     - 0
     - +5.2
     - 0
     - 0
     - 9,750
     - Release 1.3 layout
   * - release 1.3: scan chains keep each clock gate's registers together (flow to GDS, own
       checks only); ``clock_tree`` failed at 47.6 ps
     - GDS
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - Release 1.3 layout
   * - release 1.3: core clock spread trimmed on the routed layout (sign-off structure,
       crossings, electrical, slack, power and clocks on the flow's views)
     - GDS
     - +27.2
     - 0
     - +4.9
     - 0
     - not run
     - not read
     - Release 1.3 layout
   * - release 1.3: the same layout (whole sign-off run with ``--record``, clean checkout of
       commit c1a70ea)
     - GDS
     - +27.2
     - 0
     - +4.9
     - 0
     - 0
     - 9,767
     - Release 1.3 layout
   * - release 1.3.1: the 1.3 layout with the renewed bench and the core period as a variable
       (whole sign-off run with ``--record``, clean checkout of commit e14fd18; DEF equal to 1.3's)
     - GDS
     - +27.2
     - 0
     - +4.9
     - 0
     - 0
     - 9,767
     - Releases, section Release 1.3.1
   * - speed grade: the release 1.3 layout at a core period of 740.74 ps (sign-off slack check,
       functional mode at SS and FF, commit 35ebd1f)
     - GDS (1.3 layout)
     - -73.8
     - -31,440
     - +4.9
     - not run
     - not run
     - 9,767
     - Speed grade at 1350 MHz
   * - speed grade: the 1.3 RTL synthesized and placed at 740.74 ps (``make place
       CORE_PERIOD=740.74``, commit c6436ee)
     - detailed placement
     - -69.7
     - -164
     - not read
     - not routed
     - not routed
     - 9,443
     - Speed grade at 1350 MHz
   * - speed grade: the 1.3 RTL placed again at 841.75 ps in a second build folder, database
       byte-identical to the release build's
     - detailed placement
     - +17.2
     - 0
     - not read
     - not routed
     - not routed
     - 9,409
     - Speed grade at 1350 MHz
   * - release 1.4: three-stage twiddle multiplier at 740.74 ps (synthesis only)
     - floorplan, stopped at 54.45% of the outline
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 20,342 (synthesis, macros included)
     - Release 1.4 layout
   * - release 1.4, layout A: the 1.4 RTL with the 1.3 flow scripts (commit 0b58f7b)
     - GDS
     - +31.0
     - 0
     - +3.1
     - 0
     - not run (the router's 84 at the notch wall, as in 1.3)
     - 10,240
     - Release 1.4 layout
   * - release 1.4, layout B: loop clock group, leaf flavour trims, port hold checks as
       sign-off reads them (commit aa15cf3)
     - GDS
     - +14.5
     - 0
     - +5.7
     - 0
     - not run (the router's 84 at the notch wall)
     - 10,231
     - Release 1.4 layout
   * - release 1.4, layout C: hold trim guard at 15 ps (whole sign-off run with ``--record`` at
       commit 228753d, under both configurations; a clean clone built the same DEF)
     - GDS
     - +55.3 at 841.75 ps, +14.5 at 740.74 ps
     - 0
     - +5.7
     - 0
     - 0
     - 10,220
     - Releases, section Release 1.4
   * - release 1.4.1, layout D: the three RTL mends with the 1.4 flow (commit 63e1ac6)
     - GDS
     - +18.1 at 841.75 ps, +14.7 at 740.74 ps
     - 0
     - +4.2
     - 0
     - not run
     - 10,282
     - Release 1.4.1 layout
   * - release 1.4.1, layout E: sixteen synthesis draws and the clock trim's leaf stage on the
       RTL of commit 63e1ac6
     - GDS
     - +14.2 at 740.74 ps
     - 0
     - +7.4
     - 0
     - not run
     - 10,269
     - Release 1.4.1 layout
   * - release 1.4.1, layout F: the last two mends and the power recovery's take-back (whole
       sign-off run with ``--record`` at commit e1cdb81, under both configurations; a clean
       clone built the same DEF)
     - GDS
     - +67.9 at 841.75 ps, +18.1 at 740.74 ps
     - 0
     - +4.3
     - 0
     - 0
     - 10,187
     - Releases, section Release 1.4.1
