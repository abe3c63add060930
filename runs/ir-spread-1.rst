.. ==========================================================================
.. ir-spread-1.rst : own static drop check of the top
.. ==========================================================================

================================================================
Run ir-spread-1: top drop with the engine current along its pins
================================================================

The sign-off command's drop check of the top (run so-top-2) draws each
engine copy's current at one point of each M6 supply pin, the pin's centre,
and reads 6.79% on VDD. ``make ir-spread`` (``scripts/ir_spread.py`` and
``scripts/ir_spread.tcl``) stands in for that item. It runs the power-grid
solver on the routed top of commit ``0688136``, with the instance powers of
so-top-2's power report, each engine at its own 151.95 mW
(``runs/signoff.csv``), the layer and via resistances of the platform's RC
settings (M8 and M9 take M7's 0.401 ohm a square, since the platform gives
them none), and each net fed over the top's M9 pins. The engine abstract's
M6 supply pins are cut into abutting pieces of 3.6 um, one for each of the
engine's M5 crossings, in a run-time copy of its LEF.

The results are given in the following table. The whole-pin run reproduces
the command's figures, which shows that the solver set-up matches.

============================== ================= ================= ==========
Engine pins                    VDD worst         VSS worst         Time
============================== ================= ================= ==========
Whole (as the command)         6.786%, u_engine3 6.129%, u_engine0 437 s
3.6 um pieces                  0.911%, spine     0.801%, spine     423 s
============================== ================= ================= ==========

With the pieces, the worst drop of either net lies at clock buffers in the
spine (``clkbuf_leaf_105_clk``, 6.37 mV), and the drop at the engines' pins
is 0.09% to 0.16%. The check fails as it must on a copy of the run records
with the engine power set 100 times too high (10.66% and 16.07%).

The solver joins the pieces of one pin into one node and takes their
current in at the M7 crossings, so the figures at the engines are
optimistic. In a scratch run with each piece as a pin of its own, and so an
equal draw along the strap, the worst figures of both nets stayed at
0.911% and 0.801%, and the engines' pins read up to 0.53% on VDD in the
east copies. That run is not part of the project's check. The east copies
read highest because their VDD straps end 0.9 um short of the M7 strap at
x = 693.9 um, which leaves about 9.9 um of M6 beyond the last crossing.
