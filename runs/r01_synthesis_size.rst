====================================
First synthesis and the hazard table
====================================

The first synthesis of the full RTL (commit a171c01 with the scrub unit of the working tree,
``make synth`` with ``flow/synth.tcl``, SS libraries, LVT flops and LVT/RVT logic) was run twice,
once with ``HAZARD_ENTRIES`` at the planned 32 and once at 16, the bottom of the accepted range.
Cell counts are from Yosys ``stat`` on ``synth.v``.

.. list-table::
   :header-rows: 1

   * - HAZARD_ENTRIES
     - cells
     - cells without buffers and ties
     - flops
     - clock gates
     - area (um2, macros included)
   * - 32
     - 63,801
     - 59,785
     - 18,893
     - 72
     - 29,943
   * - 16
     - 61,016
     - 57,222
     - 18,455
     - 56
     - 29,572

The lever moves the count by about 2,600 cells, so no setting reaches the planned 50,000. The
block is kept at 16 entries, the nearest setting, with the function unchanged. The remainder is
flop-bound: 18,455 flops are set by the datapath (four input stages, three decoder stages and
three assembly lines per PC, two output and two skid registers per return port, and the scrub
staging). Standard-cell area is about 9,850 um2
against the plan's 8,000, which the floorplan takes into account. Both counts are under the
specification's ceiling of 100,000 cells.
