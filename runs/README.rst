Runs
====

Each row is one run of the flow that decided something. Setup figures are at the
slow corner (SS, 0.63 V, 100 C) in ``func`` with ideal clocks, 30 ps of
uncertainty and 5% derates. "Placed" is the placement estimate and "routed" the
estimate after global routing. Hold is timed from the clock tree on, at the
fast corner (FF). Run 6 is the first with detailed routing and extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS placed / routed (ps)
     - TNS placed / routed (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (µm²)
     - Record
   * - 1, first synthesis, 8 lanes
     - working copy before ``921e7cf``
     - detailed placement
     - −28.0 / −20.7
     - −319 / −190
     - not timed
     - 0
     - not run
     - 11,199 (71,373 cells)
     - ``first_synthesis.rst``
   * - 2, lane count trials
     - ``98f0748``
     - synthesis
     - see the table
     - 
     - 
     - 
     - 
     - ``lanes_trials.csv``
     - ``lane_count.rst``
   * - 3, six lanes
     - ``349ee0f``
     - detailed placement
     - −110.4 / −191.3
     - −20,981 / −31,371
     - not timed
     - 0
     - not run
     - 10,156 (64,777 cells)
     - ``bank_paths.rst``
   * - 4, bank and lane paths shortened
     - ``98f0748``
     - detailed placement
     - +19.4 / +22.6
     - 0 / 0
     - not timed
     - 0
     - not run
     - 10,831 (67,318 cells)
     - ``bank_paths.rst``
   * - 5, clock tree
     - ``191e806``
     - clock tree with setup and hold repair
     - +23.7 (after the tree, placement parasitics)
     - 0
     - +4.6 ps at FF
     - not routed
     - not run
     - 13,001 (75,010 cells)
     - ``clock_tree.rst``
   * - 6, first routed layout and sign-off
     - ``9d98f98``
     - GDS and a full sign-off run
     - +38.4 (sign-off, extracted)
     - 0
     - −2.2 ps at FF, 5 endpoints
     - 0
     - 0 router, 126 deck markers on the grid's via stacks
     - 13,001 (75,010 cells)
     - ``first_full_pass.rst``
   * - 7, port buffers
     - ``f4b517f``
     - GDS, sign-off electrical, slack and clocks
     - +28.3 (sign-off, extracted)
     - 0
     - −11.5 ps at FF, 8 endpoints
     - 0
     - 0 router, decks not run
     - 13,136 (76,339 cells)
     - ``port_buffers.rst``
