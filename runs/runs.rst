====
Runs
====

Each row is one run that decided something. Slack is at SS unless stated. Hold and routing
figures are blank where the run stopped before that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synthesis at 32 and 16 hazard entries
     - a171c01
     - synthesis
     -
     -
     -
     -
     -
     - 10,217 / 9,845
     - *First synthesis and the hazard table*
   * - first placement
     - 15e64eb
     - detailed placement
     - +3.9
     - 0
     -
     -
     -
     - not recorded
     - *First placement of the full block*
   * - global route trial (development database)
     - not committed (flow in development)
     - global route
     - -141.7
     - -24,345
     - -98.4
     - 0
     -
     - not recorded
     - *Global route trial after a first clock tree*
