==========================================
Trial ECO with the port chains moved along
==========================================

``flow/trial_eco.tcl`` of 8e1ec96 ran on the global route of the pass with the revised SRAM lead
(``groute.odb`` of 6bf6180) in a scratch build folder with 3 threads. It routes the base again,
moves the pins to the ECO order, moves each moved port's buffer and the cells of its chain that lie
within 15 um of the old pin (854792b, da5533f), and routes the moved ports' nets incrementally. The
run was stopped by its two-hour time limit during repair, so only the figures before repair exist.

::

   trial eco: base 0 congested gcells
   trial eco: base: cut at x 228.4 um, 9869 horizontal tracks, 5016 used, 4853 free
   trial eco: 825 ports moved, 896 cells of their chains moved with them
   trial eco: eco pins: cut at x 228.4 um, 9869 horizontal tracks, 5892 used, 3977 free
   trial eco: 5 congested gcells

.. list-table::
   :header-rows: 1

   * - Port group, before repair
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``rd``
     - +21.8
     - -8.4
   * - ``ret0``, ``ret0_ready``
     - +185.7, -10.4
     - +51.8, +15.6
   * - ``ret1``, ``ret1_ready``
     - -1,332.8, +14.8
     - +80.1, +0.1
   * - scrub, ``scrub_ready``
     - -1,392.4, -130.5
     - +60.5, +141.9
   * - snoop
     - +19.0
     - +10.1

The earlier trial on 02a544f, with the port buffers alone moved, read -1,195.9 ps at ``ret1`` and
-1,302.8 ps at the scrub port, so moving the chain cells did not help.

Cause
=====

The worst ``ret1`` path ends in ``output18469``, the buffer of ``ret1_data[262]``, which moved
with its pin from x = 264.3 um to 204.1 um. The chain's repair buffer ``place14506`` stays at
(235.0, 27.5) um, 56 um of half-perimeter from the moved buffer, and drives 146.4 fF::

     1  146.4  374.4   96.1  783.1 v place14506/Y (BUFx2_ASAP7_75t_L)
     1    4.0  133.1 1562.4 2345.5 v output18469/Y (BUFx2_ASAP7_75t_L)

The saved database (``trial_eco_pins.odb``) gives that net, ``net18466``, guides of 121 um on M2,
100 on M3, 217 on M4, 312 on M5, 162 on M6 and 108 on M7, from x = 91 to 314 um and up to the
north edge of the die. The incremental route finds no free horizontal track near the pin band
between the two spans and takes the moved nets wherever capacity is left, although the cut as a
whole keeps 3,977 free tracks. The free tracks that finding R7 asks for must therefore lie in the
band above the two spans, not anywhere across the die's height.

Next
====

Keep horizontal capacity free in the base over the ``ret1`` and scrub spans, from the pin band up
to about 40 um, by a region adjustment of the global route on M2, M4 and M6 that the ECO's own
route does not apply, and judge it with the trial. Not yet written.
