=================================================
Trial ECO on the current flow's global route
=================================================

Finding R7 of *Peebles-ECC Design Review* asks for a global route of the base with the ECO pin
positions, timed with the ECO budgets. The trial of the previous pass had routed every net again
with the ECO pins and had not ended after about seven hours. The trial stage of c458cac routes the
base once (``make trial-eco THREADS=6`` on the ``groute.odb`` of 2218852 with the stage scripts of
ff482e4), then moves the pins and routes only the moved ports' nets in an incremental session, as
the ECO stage does. It ran 12,807 s beside the detailed route: pin access 10 min, the base route
about 75 min, the incremental route about 60 min, and the rest in repair on global-route
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base pins
     - ECO pins
   * - horizontal tracks at the cut (x = 228.4 um), M2, M4 and M6
     - 9,869
     - 9,869
   * - global-route guides across the cut
     - 4,411 (M2 2,420, M4 1,380, M6 611)
     - 5,705 (M2 2,781, M4 1,898, M6 1,026)
   * - free tracks at the cut
     - 5,458
     - 4,164
   * - congested gcells
     - 1
     - 26, each of overflow 1, in one column at x = 208.6 um from y = 0 to 31 um

The stage printed ``0 congested gcells`` for the ECO pins. The router had written the report of
the incremental route over the base route's report file (*Detailed route and fix stage with the
rows apart*), and the 26 gcells were read from that file after the run. The trial now takes each
report from that file and routes the signal nets through congested gcells again before it counts
them.

Port slack with the ECO budgets, worst of each group, after repair (325 cells added, 1,040 resized
or moved)::

   group          SS max    SS min    FF max    FF min   (ps)
   rd              +20.5     +37.5    +250.2      +2.8
   ret0           +208.3    +104.9    +325.8     +49.7
   ret0_ready      -92.7     +51.6    +164.4      +2.4
   ret1           -790.9    +169.3    -664.1     +87.5
   ret1_ready     -685.4     +81.6    -459.9     +46.0
   scrub         -1126.9    +174.2    -889.6    +107.7
   scrub_ready     -21.1    +185.5    +198.6     +96.9
   snoop            +1.3     +49.3    +253.9      +7.3

The trial fails R7. The misses at ``ret1`` and the scrub port are not those of a 60 to 80 um
move. The worst ``ret1`` path ends in a ``BUFx24`` repair buffer that drives 138.2 fF to the
pin, with 998.6 ps of wire delay and 3,003.5 ps of slew::

     1  138.2   31.2   52.1  802.8 ^ wire30181/Y (BUFx24_ASAP7_75t_R)
              3003.5  998.6 1801.4 ^ ret1_data[186] (out)

That is the load of several hundred microns of wire, so the global routes of the moved ports'
nets, or their estimate, are far longer than the move. The incremental route was not written
out, so the route of that net was not read. The trial now reports the global route of each
missed output port's net by layer. Before repair the same groups read -1,033.4 ps (``ret1``) and
-768.6 ps (scrub) at SS. ``ret0_ready``, whose pins do not move, went from +6.9 to -92.7 ps
through repair. The figures are not yet a verdict on
the floorplan.
