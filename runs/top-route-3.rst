.. ==========================================================================
.. top-route-3.rst : top layout with repeater rows and aligned engines
.. ==========================================================================

==========================================================
Run top-route-3: port buffers at the pins, engines on rows
==========================================================

1. Causes
=========

Run so-top-1 failed the slew limit of 320 ps at 12 pins at the slow corner,
all on nets of the west-edge APB and scan pins, with the following lines.

::

    slew/func/SS  12 pins over; worst rebuffer5584/A 0.4353 ns (at most 0.32),
                  input23/A 0.3568 ns (at most 0.32)
    slew/func/FF  4 pins over; worst rebuffer5584/A 0.371 ns (at most 0.32),
                  load_slew7240/A 0.3429 ns (at most 0.32)

The routed DEF showed the cause. ``input23``, the buffer of
``apb_pwdata[12]``, stood at x = 305 um, at the spine's west edge, and the
pin at x = 0, so the port drove about 300 um of wire alone. ``rebuffer5584``
stood on the port net of ``apb_paddr[4]`` in the same place, and the output
``apb_prdata[10]`` had its repeater at the pin but about 300 um of wire
behind it. Global placement pulls a port's buffer to its loads, and rows
stopped 6 um from each engine, so the 11.8 um channel had no row in which
repair could place a repeater. By the platform's layer values, 300 um of M4
has a resistance of 6.1 kOhm and 57 fF, an RC product of about 350 ps, so
no driver alone keeps such a wire within the limit.

The same run failed LVS with 6,036 n-wells inside ``u_engine3`` reaching no
tap, while the engine's own LVS passed. The merged GDS of the mirrored copy
was compared with that of ``u_engine1`` layer by layer (n-well, active,
implant, Vt and M1), and the two were equal. What did differ was the
engines' position against the top's rows. The engines stood on a 0.192 um
grid in y, so their rows sat 0.492 um (south row) and 0.156 um (north row)
above a pair of the top's rows, on neither the top's row grid nor its
pattern of orientations.

2. Changes
==========

- The engines stand on an 8.64 um grid in y, a multiple of the 0.192 um
  track grid and of a row pair, so that their rows lie on the top's rows
  with the same orientation. The channel is then 5.67 um.
- Rows stop 1.08 um from each engine, so the channel and the side strips
  hold rows. They stay soft keep-outs, so that placement puts no logic
  there and only repair and legalization use them.
- A hook before placement repair moves the buffer of each port to its pin
  and marks the port's net as not to be touched (``flow/top/ports.tcl``).
- Setup repair after placement runs in a resize hook without pin swaps or
  gate copies. With them, rebuilt cones of APB inputs were placed in the
  channel (``remap8145``, an OR2, failed the floorplan check).
- The APB pins are centred on the channel and overlap the engines' edges,
  since 90 pins at 0.096 um no longer fit 5.67 um.

3. Results
==========

The results before and after are given in the following table (slow corner
for setup, fast corner for hold).

============================== ==================== ====================
Figure                         top-route-2          top-route-3
============================== ==================== ====================
Die                            705.0 x 460.6 um     705.0 x 460.9 um
Channel                        11.8 um, no rows     5.67 um, 13 rows
Placement setup, hold          -                    +71.2 ps, +41.4 ps
Routing setup, hold            +28.5 ps, +10.2 ps   +68.5 ps, +13.4 ps
Router DRC violations          0                    0
Slew misses, sign-off          12 (so-top-1)        0 (so-top-es6)
Sign-off setup, hold           +34.8 ps, +12.0 ps   +77.2 ps, +12.5 ps
============================== ==================== ====================

The whole sign-off run on this layout is so-top-2.
