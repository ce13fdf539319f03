================================
Trial ECO on the tree of 847417f
================================

Finding R7 of *Peebles-ECC Design Review* asks, before the tree is frozen, for a global route of
the base with the ECO pin positions, timed with the ECO budgets. ``groute.odb`` was not written in
*Clock tree with chains by clock gate*, so the trial started from the tree's database
(``make trial-eco TRIAL_STAGE=cts`` with the trial stage of 64fe543, 8 threads): the base was
routed globally in the same session,
the horizontal tracks across the cut between the ``ret1`` and scrub spans were counted, every pin
was moved to the ECO order, and the block was routed again and timed at SS and FF with the ECO
budgets (read returns 500 ps, return ports 520 ps). Neither route had the global route stage's
repair, and hold was not repaired on either.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base pins
     - ECO pins
   * - horizontal tracks at the cut (x = 227.4 um), M2, M4 and M6
     - 9,836
     - 9,836
   * - global-route guides across the cut
     - 3,168 (M2 1,520, M4 965, M6 683)
     - 4,158 (M2 1,767, M4 1,427, M6 964)
   * - free tracks at the cut
     - 6,668
     - 5,678

The swap adds 990 guides across the cut, close to the plan's 850 rerouted nets, and leaves 5,678
tracks free, so the cut between the two spans is not the constraint that finding R7 feared.

There was no overflow with the ECO pins. Timing with the ECO budgets, worst slack of each port
group on global-route parasitics::

   group          SS max    SS min    FF max    FF min   (ps)
   rd              +81.6      -2.6    +261.0     -11.7
   ret0            -82.8    +155.4    +156.0     +93.0
   ret0_ready       -2.4     +48.4    +216.8      +2.2
   ret1           -117.2    +200.1    +152.8    +112.8
   ret1_ready     -150.4    +177.5    +126.2     +90.5
   scrub          +142.9    +145.6    +317.2     +73.4
   scrub_ready     -49.1    +135.8    +224.6     +59.3
   snoop            -8.6     +35.8    +252.3      -3.7
   trial eco: FAILED, ret0 max slack -82.8 at SS; ret0_ready max slack -2.4 at SS; ret1 max
   slack -117.2 at SS; ret1_ready max slack -150.4 at SS; scrub_ready max slack -49.1 at SS;
   snoop max slack -8.6 at SS

The trial fails R7. The global routes had no repair, so every group is pessimistic by what
repair would buffer, and the snoop group misses by 8.6 ps at a budget that the ECO does not change.
But ``ret1`` and ``ret1_ready`` miss by 117 and 150 ps at SS, far more than repair gains on a
port path, and ``ret0``, whose pins stay, misses by 83 ps once its budget grows from 420 to
520 ps. The port registers of ``ret1`` and the scrub port are placed by the tool near their base
pins, not between the base and ECO positions as the plan asks, and the return ports' registers
sit too far from the south edge for 520 ps.

Next, before the tree is frozen: place the ``ret0``, ``ret1`` and scrub port registers by script
in bands along the south edge, with ``ret1``'s and the scrub port's registers between their base
and ECO spans, and repeat the trial from a repaired global route. The hold figures at the ports
were not repaired in this trial and are not judged.
