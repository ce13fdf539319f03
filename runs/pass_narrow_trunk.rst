=====================================
Pass with the minimum-width trunk
=====================================

The global route of 552ea7c (*Tree with the trunk on minimum-width wires*) went on with
``make finish THREADS=8 ROUTE_THREADS=8`` in its own build folder.

Detailed route
==============

The detailed route stage ended with no violation after 3,636 s, with 1,551,315 um of wire and
1,283,143 vias, at a peak of 22.7 GB::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:19:44, elapsed time = 00:54:46, memory = 20927.40 (MB), peak = 22702.73 (MB)

Fix stage, first try
====================

Extraction of the routed database read, against the flow's ECO port budgets::

   fix: setup -41.2 ps, hold -5.5 ps, 89 slew and 0 capacitance violations
   fix: 41 repeaters on nets over the slew limit on extracted routes, 0 such nets left to repair_design
   fix: round 1, 289 new or resized cells, 136 removed, 5086 nets to route again

Each of the three attempts to route round 1 stopped on DRT-1231, each at a pin of a different
net, and each in an optimization iteration of the router, not in pin access::

   fix route: stopped on DRT-1231 at g_lane\[2\].in_data\[193\]_reg/SE
   fix route: stopped on DRT-1231 at u_scrub.read2_addr\[18\]_reg/SI
   fix route: stopped on DRT-1231 at cap_data\[328\]_reg/SE
   fix rounds: detailed route of 1 stopped 3 times on DRT-1231

The second and third attempts had 47 and 73 nets' wires destroyed first, the nets of the cells
around each pin that had stopped an earlier attempt (970f2f9). A probe of the saved pre-route
database (``fix_preroute.odb``) ran ``pin_access`` and then read every signal pin's preferred
access points: all 288,368 had one. The stops therefore come from the router's workers, which rip
up nets next to the changed ones and then find no usable access point for one of their pins, and
naming nets after each stop only moves the stop to another pin.

The fix stage of 3cd04d1 routes every signal net again from its guides in any attempt after a
stop, as the detailed route stage does, and keeps the clock nets' wires. The probe also found a
guide on each of the 94,778 signal nets of two or more pins.

Trial ECO on the global route
=============================

``flow/trial_eco.tcl`` of 552ea7c ran on this pass's ``groute.odb`` in a scratch build folder with
4 threads, beside the detailed route, and failed finding R7 again::

   trial eco: base: cut at x 228.4 um, 9869 horizontal tracks, 4575 used, 5294 free
   trial eco: 825 ports moved, 897 cells of their chains moved with them
   trial eco: eco pins: cut at x 228.4 um, 9869 horizontal tracks, 5394 used, 4475 free
   trial eco: 11 congested gcells
   trial eco: repair added 1141 cells and resized or moved 494, 2532 cells with the port buffers

.. list-table::
   :header-rows: 1

   * - Port group, worst setup at SS (ps)
     - Before repair
     - After repair
   * - ``ret1``
     - -1,278.2
     - -287.2
   * - scrub
     - -1,148.8
     - -2,084.2
   * - ``scrub_ready``
     - -245.0
     - +97.1
   * - snoop
     - -5.7
     - +8.3

Hold at FF after repair is -4.9 ps at ``rd2_addr[18]``. The worst scrub path after repair starts
at ``scrub_data[25]_reg``, whose output drives 129.2 fF at 1,645 ps of slew into an inverter that
repair put on the far end of the moved net. The cells touched (2,532) exceed the ECO's 2,000.

Two scratch sessions on the global route of 6bf6180 tried to time the trial from the stage's
saved guides instead of routing the base again. With ``grt::have_routes`` called before
``global_route -start_incremental``, the moved net ``net18466`` took 62 um of guides on M2 and no
congestion was reported, also with 95% of M2, M4 and M6 removed over the band between the spans,
so the incremental route saw no usage from the base. Called after it, the incremental route
stopped with GRT-0183 (heap underflow during 3D maze routing on ``ret1_data[236]``). The trial
therefore still routes the base in its own session, and a track reservation in the base cannot be
released for the incremental route within that session.

Fix stage, second try
=====================

The fix stage of 3cd04d1 ran again from the route stage's extraction. Round 1 repeated the first
try's repair and its first attempt stopped at the same pin, as a run at a fixed thread count
does. The second attempt removed the wires of 89,643 signal nets and routed them from their guides
in 54 minutes, at a peak of 21.5 GB, with no violation left::

   fix route: every signal net routed again from its guides, 89643 lose their wires
   [INFO DRT-0267] cpu time = 06:14:19, elapsed time = 00:54:17, memory = 19705.30 (MB), peak = 21506.40 (MB)
   fix route: 0 violations
   fix: before round 2
   fix: setup 6.7 ps, hold -1.8 ps, 3 slew and 0 capacitance violations
   fix: round 2, 19 new or resized cells, 5 removed, 446 nets to route again

.. list-table::
   :header-rows: 1

   * - Extracted routes, flow's ECO budgets
     - Before round 1
     - Before round 2
   * - setup (ps)
     - -41.2
     - +6.7
   * - hold (ps)
     - -5.5
     - -1.8
   * - slew misses
     - 89
     - 3

The incremental attempt of round 2, with 19 changed cells, stopped on DRT-1231 as well
(``g_lane[2].in_data[234]_reg/SE``), and its second attempt routes every signal net again. Most
of the stopping pins are SE pins of lane 2's input registers in the pin band. The rest of the
stage, the finish stage and sign-off were stopped unfinished with the session, and the build
folder of the pass did not survive, so none of them has a result.
