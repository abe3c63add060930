.. ==========================================================================
.. release-1.0.rst : release 1.0, from a clean checkout of its commit
.. ==========================================================================

=====================================
Release 1.0
=====================================

Release 1.0 is commit ``a6bed12`` (``a6bed12d31bb42a4cf69c7028a1db62443acf87e``).
It was made by the procedure of the hand-off notes: a fresh clone of the
repository, checked out at that commit, with an empty build folder linked
under ``/var/cache`` as section 2 of the README says, then ``make signoff``
once, then ``make handoff``, then the sign-off command with ``--release`` at
each level. Nothing was copied into the build folder from an earlier build.

The engine passed the release bars. The top did not: under the release bars
its one open item, the static drop row of ``signoff/pending``, fails, as in
run rel-1. The top is therefore not signed off at release 1.0, and the
project's drop check stands in for the command's (section 3).

1. Steps, times and verdicts
============================

The steps are given in the following table, in the order in which they ran.
Times are wall-clock; the cores are those the step was pinned to.

================================= ======== ======== ===============================================
Step                              Time     Cores    Result
================================= ======== ======== ===============================================
``make signoff``                  86 min   14       both levels built and signed off, see below
- synthesis and layout, both      7 min             to the post-route ECO stage and merged GDS
- engine whole run (so-engine-6)  23 min            SIGNOFF PASS, 29 checks passed
- top whole run (so-top-6)        46 min            SIGNOFF OPEN, 29 passed, ir open
- project checks, split, spread   10 min            checks pass; ``ir-split`` fails; ``ir-spread``
                                                    passes
``make handoff``                  1.7 min  14       every view of both levels, exit 0
``--release``, ``mf_engine``      53 min   5        SIGNOFF PASS, 29 checks passed
``--release``, ``altmuhl_mf``     60 min   10       SIGNOFF FAIL, 29 passed, ir failed
================================= ======== ======== ===============================================

The two ``--release`` runs ran side by side, on separate cores. ``make
signoff`` ended with exit status 2, because its ``make ir-split`` step holds
the command's top figure to the top's 2.0% share and fails on 9.68%, as it
is meant to (Altmuhl-MF project checks); every other step of it passed.
Excerpts of the four reports are in ``signoff/reports``: ``mf_engine.full-6.txt``
and ``altmuhl_mf.full-6.txt`` (the whole runs of ``make signoff``),
``mf_engine.release-2.txt`` and ``altmuhl_mf.release-2.txt`` (the release
bars).

The engine's release run held all 17 of its recorded figures within 2% of
``runs/signoff.csv``, and the top's all 18 (record check). The layouts are
those of runs so-engine-5 and so-top-5: the ECO stage's DEF of each level
has the same checksum as that of the working build. Compared item by item
with those runs' reports, so-engine-6 and so-top-6 read the same text in
all 238 and 255 items (file paths aside), and the same value of every
figure but the simulation's run time.

2. Figures
==========

The release's figures are given in the following table; the README's table
of targets gives the same.

=========================== ============================== ===================================
Figure                      mf_engine                      altmuhl_mf
=========================== ============================== ===================================
Setup slack, slow corner    +30.5 ps (func and shift)      +60.6 ps (func and shift)
Hold slack, fast corner     +11.9 ps                       +17.8 ps
Synthesized cells           67,634                         30,102 of its own
Die                         291.4 x 210.3 um, 61,298 um2   705.0 x 460.9 um, 324,939 um2
Cell area                   13,495 um2                     6,303 um2 of its own
Wire length                 896,902 um                     624,579 um
Router violations           0                              0
Power at the workload       152.0 mW (estimate)            622.0 mW (estimate)
Static drop, command        0.72% VDD, 0.75% VSS           9.68% VDD, 9.21% VSS (open row)
Static drop, own check      -                              0.952% VDD, 0.930% VSS (estimate)
Bench throughput            652 steps per kcycle           652 steps per kcycle
Line and branch coverage    99.8%, 99.1%                   99.8%, 99.1%
Mutants caught              29 of 30, control 18 of 20     27 of 30, control 20 of 20
DRC windows drawn           132 of 660                     668 of 3,337
=========================== ============================== ===================================

The mutant survivors are engine 3, 102 and 105 and top 14, 18 and 26, the
same as in so-engine-5 and so-top-5 (``tb/README.rst`` section 7). The own
drop check (``make ir-spread`` inside ``make signoff``) gave at most 0.656%
on VDD and 0.614% on VSS at the engines' pins, so with the engine's own
drop an engine's cells see at most 1.373% and 1.360% against 3%. The
project's checks in ``make signoff`` passed: script self-tests, four-state
reset run, latencies (5 and 5 cycles), threshold mix, scan shift through
all 8 engine and 37 top chains, flat timing in both modes at both corners
(setup +30.4 ps, hold +12.4 ps), and the well check.

3. What the release bars said
=============================

At the engine the release bars passed every check. At the top they turned
the open drop item into a failure::

    FAIL  ir           0 of 2 items passed, 1200 s
            fail drop/VDD: 9.6766 % (at most 2), 67.7 mV at u_engine3 (548.343, 356.024) [open: tool: ...]
            fail drop/VSS: 9.2116 % (at most 2), 64.5 mV at u_engine2 (156.087, 355.64) [open: tool: ...]
    SIGNOFF FAIL altmuhl_mf (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The row's reason is that the command draws each engine copy's current at
the centre of each of its supply pins, while the engine's cells draw it
along the pins, which the top's straps cross every 10.8 um (runs
ir-spread-2 and ir-spread-4; the row was tried again on this command in run
so-top-ir6, with the same figures). The grid was not changed to suit the
command's model.

4. Views
========

``make handoff`` wrote the views with the following SHA-256 checksums
(``build/handoff/SHA256SUMS``). They were compared with the views of CI run
ci-6, built in another clean clone from commit ``e60bca7``, whose inputs
are the same. Every view but the two GDS files has the same checksum. The
GDS files have the same records in the same order (14,663,297 at the
engine, 22,837,962 at the top), and differ only in the time stamps of the
library header and of the structure headers (BGNLIB and BGNSTR records),
which carry the time of writing.

::

    631138f297e9fe8765fb20a44e8b593e36714bf30f89063057abf51a518c367d  altmuhl_mf/altmuhl_mf.gds
    f0d513e282e37079b9a85931a724cd606fdbb6d2a14c2be4c0847bd505f8e48a  altmuhl_mf/altmuhl_mf.lef
    5ce16819830b8067b4b6479956fc67abee2657eebfbbe567da53c094c26114a0  altmuhl_mf/altmuhl_mf.v
    845e9e21ed3bed19505b2994f9d238486912dc42309594af6b3d66a07bc3017a  altmuhl_mf/altmuhl_mf_fast.lib
    b5960995278d32137f92877b3e51af30ccc05bac805de1c9bb20a1805cc9ca54  altmuhl_mf/altmuhl_mf_fast.spef
    707b4f143ab408f07be462bd3dd5d5e2884aa5a600cc91e991fe90c4a3db758b  altmuhl_mf/altmuhl_mf_func.sdc
    0f5bde1574ad624986318d3632503f415612ef09644c369753adb30e1c88326f  altmuhl_mf/altmuhl_mf_shift.sdc
    81059094e36c6e4187646b16160d5088265e6f65956249326d0bb44549235751  altmuhl_mf/altmuhl_mf_slow.lib
    5e095e42b39a4862a2181b78cfedc8417502074c1681f0d0d091b9f266f83771  altmuhl_mf/altmuhl_mf_slow.spef
    9856f2213c890de81725e198c2a997d309732eacc57e22e7e832738a8027d292  altmuhl_mf/altmuhl_mf_typical.lib
    d02225653cc205def3b89dc5cde9de903c4399f84ec9e69f1519e0012a965795  altmuhl_mf/south_pins.txt
    8216971a59c9c737dde7a3a4e97d847cf39e78cebd4e066cb76758b7eb1a7575  mf_engine/mf_engine.gds
    1d1575228b02915b0012f2a78c66818b475132e44587c833df899e14bedaae65  mf_engine/mf_engine.lef
    e366033d018f51010b7eaa831434c1b4df5d23736135e7953cd1efff4e0211fe  mf_engine/mf_engine.v
    c5f143267c3bba53b1ff5dae0e29d2059701fa46d512b6343903e02bf43bfa17  mf_engine/mf_engine_budgets.toml
    4dab64e4cae59d03ce071e1b9bfaba8d2a38dfc1e41789048461a1408924e33d  mf_engine/mf_engine_fast.lib
    a636032e35400635b90ceedbd0b7386348d6450330009442e99d6089cbea9020  mf_engine/mf_engine_fast.spef
    6bb98c3dadfc36e1d6d3c1922509a5be0b61bec6a189cec8994eb6feb206ce7e  mf_engine/mf_engine_func.sdc
    bd2563800b568b9ead1a3f0948902454b14a6187e96285930ee3ef881cf8830a  mf_engine/mf_engine_shift.sdc
    4d1f9de5ffc8ae2e8cbdb5f1bbf4807b21ab22eb5f1478b0a339f95619b6d757  mf_engine/mf_engine_slow.lib
    bc3ae62ac0ebf96b9eb9a18490908edd79bbf22b7c2c966dc551fb732add9a05  mf_engine/mf_engine_slow.spef
    6ecd80668c75383a32a540d782f28d06e058dda5641617e49923742a3005091d  mf_engine/mf_engine_typical.lib

5. Not checked
==============

- DRC ran on the command's default draw of windows at each level (section
  2). Further draws on the same layouts are recorded in ``runs/README.rst``.
- Paths that touch the SRAMs, the power and the drop of both levels rest on
  the SRAM's typical view and are estimates.
- The commits after ``a6bed12`` change records and documents only; they
  change no input of the build.
