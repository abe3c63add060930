.. ==========================================================================
.. g1300-layout-3.rst : the grade at release 1.0's engine width, signed off
.. ==========================================================================

=================================================================
Run g1300-layout-3: the grade at release 1.0's engine width
=================================================================

1. Cause
========

Release 1.1's grade (run g1300-layout-1) sized its engine from its own
synthesized cells, two sites (0.54 um) wider than release 1.0's, so every
south-edge pin stood 0.288 um east of the release's and the grade was not a
drop-in at the release's neighbours. Run g1300-layout-2 held the width and
put the pins back, but was dropped on a flat hold miss of -2.3 ps at
``m_axis_tdata``. That miss came from flat timing's port reference, which
run flat-4 corrects.

2. Run
======

``flow/floorplan.py`` takes ``--core-width`` for the engine (commit
``2fc2e71``), and the engine's layout makefile gives it
``ENGINE_CORE_WIDTH``, 289.278 um for ``GRADE=1300`` and empty for release
1.0, whose plan files stay the same byte for byte. The generator refuses a
width off the site grid or one that would pack the spine past a density of
0.55. The grade was then built with ``make GRADE=1300 THREADS=8`` through
synthesis, ``place-engine route-engine eco-engine views-engine route-top
eco-top`` and ``handoff``, at commit ``7c21c0e`` for the top. The engine
took 4 minutes and the top, its synthesis and the hand-off 6 minutes, on
the flow's own 4 threads. The top was synthesized again because its
constraints changed, and gave the same 30,021 cells.

The flow's figures at the ECO stage are given in the following table (slow
corner for setup, fast corner for hold), against layout 1.

================================ ================ ================
Figure                           g1300-layout-1   g1300-layout-3
================================ ================ ================
Engine core width                289.818 um       289.278 um
Engine spine density, floorplan  0.5005           0.5033
Engine synthesized cells         67,986           67,986
Engine setup after the ECO       +22.2 ps         +4.9 ps
Engine hold after the ECO        +12.9 ps         +12.5 ps
Engine hold buffers of the ECO   3,032            3,077
Engine SLVT and LVT share        6.1%, 11.3%      10.4%, 13.3%
Top setup after the ECO          +28.3 ps         +15.6 ps
Top hold after the ECO           +18.3 ps         +18.1 ps
Top hold buffers of the ECO      1,748            1,293
Router violations                0                0
================================ ================ ================

The narrower spine leaves the engine's repair more to do, so its SLVT
share rose to 10.4%, against the limit of 35%.

3. Pins and abstracts
=====================

The grade's hand-off views were compared with release 1.0's recorded
checksums (release 1.0 run record, section 4). ``south_pins.txt``
(``d0222565``), the engine's ``mf_engine.lef`` (``1d157522``) and the
top's ``altmuhl_mf.lef`` (``f0d513e2``) are the same files as release
1.0's. The engine abstract therefore differs in nothing, neither in its
size and pins nor in its obstructions, which cover the whole block on
every used layer as before. The engine LEF of the flow's views, which the
top's layout read, is the same file.

``make GRADE=1300 release-pins`` holds the hand-off pin list, the PINS
section of the top's DEF and the engine LEF to
``checks/release-1.0-pins.txt``, which ``make release-pins-reference``
wrote from release 1.0's build. It passed::

    release_pins: south  576 entries, equal (.../grade-1300/handoff/altmuhl_mf/south_pins.txt)
    release_pins: def    746 entries, equal (.../grade-1300/altmuhl_mf/eco/altmuhl_mf.def)
    release_pins: lef    693 entries, equal (.../grade-1300/mf_engine/views/mf_engine.lef)
    release_pins: PASS, south pins, top pins and engine abstract are release 1.0's

The same check passed with the hand-off engine LEF in place of the flow's.
``make GRADE=1300 release-pins-shifted`` moved ``m_axis_tdata[31]`` one M5
track (0.048 um) east in a scratch copy of the DEF, made the pin list from
it, and the check failed as it must::

    release_pins: south: m_axis_tdata[31] is 'x 375.036', release 1.0 'x 374.988'
    release_pins: def: m_axis_tdata[31] is 'OUTPUT FIXED 375036 96 N M5 -12 -96 12 96', release 1.0 'OUTPUT FIXED 374988 96 N M5 -12 -96 12 96'
    release_pins: def: (section) is 'sha256 3db1ab01...', release 1.0 'sha256 c6b064db...'
    release_pins: FAIL, 3 differences from release 1.0

The script's self-test, run among ``make checks``' self-tests, fails each
of nine bad inputs (a pin moved in each file, a wider LEF, a changed
obstruction, a supply shape moved, a pin list without its header, a wrong
pin count and a missing file).

4. Flat timing
==============

Run g1300-flat-2 is ``make GRADE=1300 checks`` on this layout, at commit
``130db0f``, whose checks and constraints are those of ``55f1df4``, with
the check of section 3 included. Flat timing was run on
the same layout with the constraints and script before commit ``7c21c0e``
as well, which gave the miss of g1300-layout-2 again. The figures are given
in the following table, in ps.

======= ======= ============ ============ ============ ============
Mode    Corner  Setup before Setup after  Hold before  Hold after
======= ======= ============ ============ ============ ============
func    slow    +4.9         +4.9         +31.9        +31.9
func    fast    +169.5       +203.5       -2.3         +12.5
shift   slow    +5,893.7     +5,890.2     +31.9        +31.9
shift   fast    +6,419.3     +6,405.0     -2.3         +12.5
======= ======= ============ ============ ============ ============

``m_axis_tdata[31]`` now meets hold by 34.3 ps at the fast corner (-2.3 ps
before). The worst setup path, +4.9 ps at the slow corner, runs inside
``u_engine0`` from a walker register to a history SRAM address and does not
touch the port reference. It is the flow's figure for the engine as well,
and the engine's sign-off, with its own extraction, reads +11.6 ps on it.

The other checks passed: the self-tests, the four-state reset run,
latencies of 5 and 5 cycles and 5.28 cycles a step, the long job, SLVT
10.4% at the engine and 0.0% at the top, scan shift through all 8 and 37
chains, and every n-well on a tap. ``make GRADE=1300 checks`` took 27
minutes, beside no other run.

5. Sign-off
===========

The whole runs went one after the other, each on cores 0 to 13 with
``--record``. The results are given in the following table, against
release 1.1's runs of the first layout (g1300-so-engine-3 and
g1300-so-top-4).

=============================== ============= ============= ============= =============
Figure                          Engine 1.1    Engine now    Top 1.1       Top now
=============================== ============= ============= ============= =============
Run                             so-engine-3   so-engine-4   so-top-4      so-top-5
Verdict                         PASS          PASS          OPEN, ir      OPEN, ir
Checks passed                   29            28            29            28
Setup slack                     +25.6 ps      +11.6 ps      +31.2 ps      +17.8 ps
Hold slack                      +12.3 ps      +12.1 ps      +17.6 ps      +17.6 ps
Power, workload                 158.1 mW      158.5 mW      647.8 mW      649.3 mW
Static drop, VDD                0.66%         0.71%         10.00%        10.09%
Static drop, VSS                0.83%         0.76%         9.40%         9.61%
Die area                        61,412 um2    61,298 um2    324,939 um2   324,939 um2
Time                            23 min        28 min        43 min        51 min
=============================== ============= ============= ============= =============

Release 1.1's counts of 29 include the record item, which compared its
figures; here it wrote them instead and is not applicable. The top's
setup path is the input ``m_axis_tready`` to the merger's
``u_port.main_data[1]`` at the slow corner, and its output hold at the fast
corner is +56.1 ps at ``m_axis_tdata[30]``. The top's one open item is the
drop row of ``signoff/pending``, for the reason given there, and the
project's check reads 1.103% on VDD and 1.229% on VSS (run
g1300-ir-spread-2), at most 1.39% and 1.40% with the engine's own drop.
``make GRADE=1300 ir-split`` fails on the command's figure, as it is meant
to. The excerpts are ``signoff/reports/mf_engine-1300.full-4.txt`` and
``altmuhl_mf-1300.full-5.txt``.

6. Not checked
==============

- Release 1.1's own layouts (commit ``14e95ba``) are not changed by this
  run, and its records stand for what was taped out. This layout has not
  been through the release bars (``--release``).
- DRC ran on the command's default draw of windows at each level only.
- Power, drop and paths through the SRAMs rest on the SRAM's typical view
  and are estimates.
