.. ==========================================================================
.. README.rst : table of Altmuhl-MF runs
.. ==========================================================================

==============
Run records
==============

Every run that decided something is listed in the following table, failed
ones included, with a record of its own where the table is not enough.
Slack figures are in ps at the slow corner unless stated, hold at the fast
corner. A dash marks a figure that the stage does not produce.

===================== ========== ============ ======== ======= ======= ========== ====== ============= ===================================
Run                   Level      Stage        WNS      TNS     Hold    Overflow   DRC    Area (um2)    Record
===================== ========== ============ ======== ======= ======= ========== ====== ============= ===================================
synth-sizing          mf_engine  synthesis    -161     -       -       -          -      -             ``synth-sizing.rst``
top-place-1           altmuhl_mf placement    -835     -       +36     -          -      329,697 core  ``top-place-1.rst``
engine-route-1        mf_engine  routing      +8.1     0       +6.2    10         0      61,260 core   ``engine-route-1.rst``
engine-route-1        mf_engine  sign-off     +18.8    0       +8.1    -          -      -             slack and electrical only
top-route-1           altmuhl_mf routing      -1468    -2.5e6  +12.8   1          0      -             ``top-route-1.rst``
engine-route-2        mf_engine  routing      +24.3    0       +10.9   -          0      61,298 die    M5 straps at 3.6 um
so-engine-1           mf_engine  sign-off     +30.2    0       +9.6    -          0      60,219 core   ``so-engine-1.rst``
top-route-2           altmuhl_mf routing      +28.5    0       +10.2   -          0      324,748 core  no rows in the channel
flat-1                both       flat timing  +26.5    0       +9.2    -          -      -             ``flat-1.rst``
so-top-1              altmuhl_mf sign-off     pass     0       pass    -          -      -             ``so-top-1.rst``
so-engine-lvs2        mf_engine  LVS          -        -       -       -          -      -             placement and LVS passed
so-engine-ir2         mf_engine  power, IR    -        -       -       -          -      -             IR 0.72% VDD, 0.75% VSS
so-engine-2           mf_engine  sign-off     +28.9    0       +6.3    -          0      60,219 core   ``so-engine-2.rst``, PASS
top-route-3           altmuhl_mf routing      +68.5    0       +13.4   2          0      -             ``top-route-3.rst``
so-top-es6            altmuhl_mf electrical   +77.2    0       +12.5   -          -      -             no slew miss (12 before)
flat-2                both       flat timing  +32.0    0       +9.0    -          -      -             ``flat-2.rst``
so-top-2              altmuhl_mf sign-off     +77.2    0       +12.5   -          0      324,939 core  ``so-top-2.rst``, FAIL
ir-spread-1           altmuhl_mf own IR       -        -       -       -          -      -             ``ir-spread-1.rst``
ci-2                  both       bench        -        -       -       -          -      -             mutants 29/30 and 27/30
ci-3                  both       CI           -        -       -       -          -      -             clean clone, 37 minutes
so-engine-3           mf_engine  sign-off     +28.9    0       +6.3    -          0      60,219 core   rebuilt, PASS as so-engine-2
so-top-3              altmuhl_mf sign-off     +77.2    0       +12.5   -          0      324,939 core  ``so-top-3.rst``, OPEN
ir-spread-2           altmuhl_mf own IR       -        -       -       -          -      -             ``ir-spread-2.rst``, bumps
ci-4                  both       CI           -        -       -       -          -      -             clean clone, 35 minutes
so-top-drc2           altmuhl_mf DRC          -        -       -       -          -      -             second draw of windows, passed
eco-1                 mf_engine  ECO          +26.9    0       +12.4   -          0      39,019 design ``eco-1.rst``, 3,003 hold buffers
eco-1                 altmuhl_mf ECO          +70.6    0       +18.8   -          0      6,712 cells   ``eco-1.rst``, 1,754 hold buffers
so-engine-4           mf_engine  sign-off     +30.5    0       +11.9   -          0      60,219 core   ``so-engine-4.rst``, PASS
flat-3                both       flat timing  +30.4    0       +12.4   -          -      -             ``flat-3.rst``, func and shift
so-top-4              altmuhl_mf sign-off     +60.6    0       +17.8   -          0      324,939 core  ``so-top-4.rst``, OPEN
ir-spread-3           altmuhl_mf own IR       -        -       -       -          -      -             ``ir-spread-3.rst``, bad feed
wells-1               altmuhl_mf LVS          -        -       -       -          -      -             ``wells-1.rst``, 1,509 a copy
wells-2               altmuhl_mf LVS          -        -       -       -          -      -             ``wells-2.rst``, passed
so-top-lvs5           altmuhl_mf LVS          -        -       -       -          -      -             regular-threshold taps, passed
so-engine-5           mf_engine  sign-off     +30.5    0       +11.9   -          0      60,219 core   ``so-engine-5.rst``, PASS
ci-5                  both       CI           -        -       -       -          -      -             clean clone, 41 minutes
ir-spread-4           altmuhl_mf own IR       -        -       -       -          -      -             ``ir-spread-3.rst``, as ir-spread-3
so-top-5              altmuhl_mf sign-off     +60.6    0       +17.8   -          0      324,939 core  ``so-top-5.rst``, OPEN on ir only
rel-1                 both       release bars +30.5    0       +11.9   -          0      -             ``rel-1.rst``, engine PASS
rel-1                 both       release bars +60.6    0       +17.8   -          0      -             ``rel-1.rst``, top FAIL on ir
ci-6                  both       CI           -        -       -       -          -      -             clean clone, 36 minutes
so-top-ir6            altmuhl_mf power, IR    -        -       -       -          -      -             drop row tried again, 9.68%
so-engine-6           mf_engine  sign-off     +30.5    0       +11.9   -          0      60,219 core   ``release-1.0.rst``, PASS
so-top-6              altmuhl_mf sign-off     +60.6    0       +17.8   -          0      324,939 core  ``release-1.0.rst``, OPEN on ir
rel-2                 mf_engine  release bars +30.5    0       +11.9   -          0      -             ``release-1.0.rst``, PASS
rel-2                 altmuhl_mf release bars +60.6    0       +17.8   -          0      -             ``release-1.0.rst``, FAIL on ir
so-engine-drc         mf_engine  DRC          -        -       -       -          -      -             seeds 2 and 3, passed
so-top-drc3           altmuhl_mf DRC          -        -       -       -          -      -             seeds 2 and 3, passed
ci-7                  both       CI           -        -       -       -          -      -             clean clone, 43 minutes
g1300-triage          both       timing       -33.7    -714    +12.4   -          -      -             ``g1300-triage.rst``, 769.2 ps
g1300-layout-1        mf_engine  ECO          +22.2    0       +12.9   -          0      61,412 die    ``g1300-layout-1.rst``
g1300-layout-1        altmuhl_mf ECO          +28.3    0       +18.3   -          0      324,939 die   ``g1300-layout-1.rst``
g1300-so-engine-1     mf_engine  sign-off     +25.6    0       +12.3   -          0      60,331 core   ``g1300-signoff.rst``, FAIL
g1300-so-top-1        altmuhl_mf sign-off     -        -       -       -          -      -             stopped for memory
g1300-flat-1          both       flat timing  +11.3    0       +3.0    -          -      -             ``g1300-signoff.rst``
g1300-so-top-2        altmuhl_mf sign-off     -        -       -       -          -      -             stopped for memory
g1300-so-engine-2     mf_engine  sign-off     +25.6    0       +12.3   -          0      60,331 core   ``g1300-signoff.rst``, PASS
g1300-so-top-3        altmuhl_mf sign-off     +31.2    0       +17.6   -          0      324,939 core  ``g1300-signoff.rst``, ir
g1300-ir-spread-1     altmuhl_mf own IR       -        -       -       -          -      -             1.156% VDD, 1.255% VSS
g1300-layout-2        mf_engine  ECO          +4.9     0       +12.5   -          0      61,298 die    ``g1300-layout-2.rst``, dropped
g1300-layout-2        both       flat timing  +4.9     0       -2.3    -          -      -             ``g1300-layout-2.rst``, hold
ci-8                  both       CI           -        -       -       -          -      -             clean clone, 30 minutes, passed
g1300-so-engine-3     mf_engine  sign-off     +25.6    0       +12.3   -          0      60,331 core   ``release-1.1.rst``, PASS
g1300-so-top-4        altmuhl_mf sign-off     +31.2    0       +17.6   -          0      324,939 core  ``release-1.1.rst``, OPEN on ir
g1300-rel-1           mf_engine  release bars +25.6    0       +12.3   -          0      -             ``release-1.1.rst``, PASS
g1300-rel-1           altmuhl_mf release bars +31.2    0       +17.6   -          0      -             ``release-1.1.rst``, FAIL on ir
rel11-so-engine       mf_engine  sign-off     +30.5    0       +11.9   -          0      60,219 core   ``release-1.1.rst``, PASS
rel11-so-top          altmuhl_mf sign-off     +60.6    0       +17.8   -          0      324,939 core  ``release-1.1.rst``, OPEN on ir
g1300-ir-retry        altmuhl_mf power, IR    -        -       -       -          -      -             10.00% VDD, 9.40% VSS, fault holds
ci-10                 both       CI           -        -       -       -          -      -             failed: disk full after 253 s
ci-11                 both       CI           -        -       -       -          -      -             clean clone, 29 minutes, passed
flat-4                both       flat timing  +30.4    0       +12.4   -          -      -             ``flat-4.rst``, top's own reference
g1300-layout-3        mf_engine  ECO          +4.9     0       +12.5   -          0      61,298 die    ``g1300-layout-3.rst``
g1300-layout-3        altmuhl_mf ECO          +15.6    0       +18.1   -          0      324,939 die   ``g1300-layout-3.rst``, pins as 1.0
g1300-so-engine-4     mf_engine  sign-off     +11.6    0       +12.1   -          0      60,219 core   ``g1300-layout-3.rst``, PASS
g1300-so-top-5        altmuhl_mf sign-off     +17.8    0       +17.6   -          0      324,939 core  ``g1300-layout-3.rst``, OPEN on ir
g1300-flat-2          both       flat timing  +4.9     0       +12.5   -          -      -             ``g1300-layout-3.rst``, -2.3 before
g1300-ir-spread-2     altmuhl_mf own IR       -        -       -       -          -      -             1.103% VDD, 1.229% VSS
patch1-1              altmuhl_mf ECO 1        +63.6    0       +18.3   -          0      559 cells     ``patch1-1.rst``, 1200 MHz
patch1-1              altmuhl_mf ECO 1        +15.1    0       +16.6   -          0      648 cells     ``patch1-1.rst``, 1300 MHz
patch1-flat-1         both       flat timing  +30.4    0       +12.4   -          -      -             ECO 1 at 1200 MHz
patch1-1300-flat      both       flat timing  +4.9     0       +12.5   -          -      -             ECO 1 at 1300 MHz
patch1-so-1           altmuhl_mf sign-off     -        -       -       -          -      -             ``patch1-signoff.rst``, stopped
patch1-so-2           altmuhl_mf sign-off     +60.7    0       +17.7   -          0      324,939 core  ``patch1-signoff.rst``, FAIL
patch1-1300-so-1      altmuhl_mf sign-off     +17.5    0       +16.2   -          0      324,939 core  ``patch1-signoff.rst``, ir, record
ci-12                 both       CI           -        -       -       -          -      -             clean clone of 6198b1c, 55 min, passed
rel12-so-engine       mf_engine  sign-off     +30.5    0       +11.9   -          0      60,219 core   ``patch1-signoff.rst``, PASS
patch1-so-3           altmuhl_mf sign-off     -        -       -       -          -      -             killed for memory after 6 min
patch1-1300-so-2      altmuhl_mf sign-off     +17.5    0       +16.2   -          0      324,939 core  ``patch1-signoff.rst``, OPEN on ir
patch1-so-4           altmuhl_mf sign-off     +60.7    0       +17.7   -          0      324,939 core  ``patch1-signoff.rst``, ir only
patch1-ir-1           altmuhl_mf power, IR    -        -       -       -          -      -             drop items open with the row
patch1-ir             altmuhl_mf own IR       -        -       -       -          -      -             0.953% VDD, 0.932% VSS
patch1-1300-ir        altmuhl_mf own IR       -        -       -       -          -      -             1.136% VDD, 1.229% VSS
patch1-handoff-1      altmuhl_mf hand-off     -        -       -       -          -      -             ``release-1.2.rst``, views equal
rel12c-try-1          both       sign-off     -        -       -       -          -      -             ``release-1.2.rst``, killed for memory
rel12c-try-2          both       sign-off     -        -       -       -          -      -             ``release-1.2.rst``, machine restarted
rel12d-so-engine      mf_engine  sign-off     +30.5    0       +11.9   -          0      60,219 core   ``release-1.2.rst``, PASS
rel12d-so-top         altmuhl_mf sign-off     +60.6    0       +17.8   -          0      324,748 core  ``release-1.2.rst``, OPEN on ir
rel12d-patch1-so      altmuhl_mf sign-off     -        -       -       -          -      -             ``release-1.2.rst``, stopped in DRC
rel12d-1300-rel       altmuhl_mf release      -        -       -       -          -      -             ``release-1.2.rst``, stopped
spec-1                both       simulation   -        -       -       -          -      -             ``spec-1.rst``, port figures
patch1-1300-handoff-1 altmuhl_mf hand-off     -        -       -       -          -      -             ``release-1.2.rst``, views equal
mend-so-engine        mf_engine  sign-off     +30.5    0       +11.9   -          0      60,219 core   ``patch1-2.rst``, PASS
mend-1300-so-engine   mf_engine  sign-off     +11.6    0       +12.1   -          0      60,219 core   ``patch1-2.rst``, PASS
patch1-2              altmuhl_mf ECO 1        +62.6    0       +18.5   -          0      -             ``patch1-2.rst``, mended
patch1-2              altmuhl_mf ECO 1        +15.1    0       +18.1   -          0      -             ``patch1-2.rst``, grade
cut-1                 altmuhl_mf bench        -        -       -       -          -      -             ``patch1-2.rst``, snapshot_cut
ci-hold-1             mf_engine  CI check     -        -       -3.2    -          -      -             ``patch1-2.rst``, seen to fail
ci-13                 both       CI           -        -       -       -          -      -             ``patch1-2.rst``, 49 minutes
spec-2                altmuhl_mf simulation   -        -       -       -          -      -             ``spec-2.rst``, crossing figures
ir-retry-top          altmuhl_mf power, IR    -        -       -       -          -      -             9.68% VDD, 9.21% VSS, fault holds
ir-retry-1300         altmuhl_mf power, IR    -        -       -       -          -      -             10.09% VDD, 9.61% VSS, fault holds
ir-retry-patch1       altmuhl_mf power, IR    -        -       -       -          -      -             9.68% VDD, 9.21% VSS, fault holds
ir-retry-patch1-1300  altmuhl_mf power, IR    -        -       -       -          -      -             10.09% VDD, 9.61% VSS, fault holds
ci-14                 both       CI           -        -       -       -          -      -             commit ``93b7524``, 39 minutes
patch1-so-5           altmuhl_mf sign-off     -        -       -       -          -      -             ``patch1-2.rst``, stopped
patch1-1300-so-3      altmuhl_mf sign-off     -        -       -       -          -      -             ``patch1-2.rst``, stopped
patch1-so-6           altmuhl_mf sign-off     +60.6    0       +17.7   -          0      324,939 core  ``patch1-2.rst``, FAIL record
patch1-1300-so-4      altmuhl_mf sign-off     +16.9    0       +17.6   -          0      324,939 core  ``patch1-2.rst``, FAIL record
patch1-so-7           altmuhl_mf sign-off     +60.6    0       +17.7   -          0      324,939 core  ``patch1-2.rst``, OPEN on ir
patch1-1300-so-5      altmuhl_mf sign-off     +16.9    0       +17.6   -          0      324,939 core  ``patch1-2.rst``, OPEN on ir
patch1-handoff-2      altmuhl_mf hand-off     -        -       -       -          -      -             ``patch1-2.rst``, views
patch1-1300-handoff-2 altmuhl_mf hand-off     -        -       -       -          -      -             ``patch1-2.rst``, views
===================== ========== ============ ======== ======= ======= ========== ====== ============= ===================================

Run ci-2 is the CI target on commit ``1b96e10``, with the bench's new tests
for the mutants that survived so-engine-2 and so-top-2. The engine's mutant
check caught 29 of 30 mutants and 18 of 20 control mutants (26 and 16
before), and the top's 27 of 30 and 20 of 20. The survivors are those that
``tb/README.rst`` section 7 shows to be invisible at the ports. Coverage
stayed at 99.8% of lines and 99.1% of branches in the engine, and 99.8% and
99.1% at the top. CI took 27 minutes.

Run ci-3 is the CI target on commit ``b0e77e5`` in a clean clone, beside a
layout build. It passed in 37 minutes with the same mutant survivors as
ci-2. Run so-engine-3 is the engine's whole sign-off run on a layout rebuilt
from that commit in an empty build folder. Every figure equalled those of
so-engine-2, so the flow repeats exactly, and the verdict was SIGNOFF PASS
with 28 checks passed (``signoff/reports/mf_engine.full-3.txt``). The
mutant check left survivors 3, 102 and 105, which ``tb/README.rst``
section 7 answers. A second draw of DRC windows on the same layout
(``--only drc --seed 2``) passed too. It ran on another 132 of the 660
windows, which may overlap the first draw.

Run ci-4 is the CI target on commit ``73a5f7f`` in a clean clone, with the
top's drop fed at the bumps. It passed in 35 minutes, beside a DRC run. Run
so-top-drc2 is a second draw of the top's DRC windows on the layout of
so-top-3 (``--only drc --seed 2``). It passed on another 668 of the 3,337
windows, which may overlap the first draw, and took 95 minutes on 6 cores.

Run ci-5 is the CI target on commit ``4160675`` in a clean clone, on 4
cores beside a whole sign-off run: both levels through the ECO stage, the
flow check (engine setup +24.3 ps, hold +28.6 ps at the slow corner; top
+70.6 ps and +18.8 ps), the project's checks with flat timing in both modes
(the figures of flat-3 again, from an empty build folder), the well check,
``make handoff`` and the pin order check on a swapped pin. It passed in 41
minutes.

Run ci-6 is the CI target on commit ``e60bca7`` in a clean clone, on 8
cores, with the engine's regular-threshold taps. It passed in 36 minutes,
with the flat timing figures of flat-3 and every check of ci-5.

Run so-top-ir6 tried the top's drop row again on the layout of so-top-5,
from commit ``a6bed12`` (``--only power,ir``, 8 cores, 16 minutes), after
the machine's notes asked for every 'tool:' row to be tried again. The
command is still signoff 1.6d, and it read the same figures as so-top-5:
power 622.01 mW; drop 9.6766% (67.7 mV) on VDD at u_engine3 (548.343,
356.024) um and 9.2116% (64.5 mV) on VSS at u_engine2 (156.087, 355.64) um.
Its voltage report lists each engine copy at one point, the copy's centre,
as before. The row stays open.

Release 1.0 is commit ``a6bed12``, made from a fresh clone with an empty
build folder (``release-1.0.rst``). Its ``make signoff`` built both levels
and ran the whole runs so-engine-6 (SIGNOFF PASS) and so-top-6 (SIGNOFF
OPEN on the drop row) in 86 minutes on 14 cores; ``make handoff`` then
wrote every view in 1.7 minutes, and the release bars (rel-2) passed the
engine in 53 minutes on 5 cores and failed the top on the drop row alone in
60 minutes on 10 cores. The layouts and every figure equal those of
so-engine-5 and so-top-5.

Runs so-engine-drc and so-top-drc3 drew more DRC windows on the release's
layouts (``--only drc --seed 2`` and ``--seed 3`` at each level, from the
release clone). Every draw passed: the engine's on 132 of its 660 windows
each (15 and 17 minutes on 5 cores), the top's on 668 of its 3,337 windows
each (52 and 49 minutes on 10 cores). With the default draw of the
release runs that makes three draws at each level. Draws may overlap, and
how many distinct windows they covered was not counted. The excerpts are
``signoff/reports/mf_engine.drc-2.txt``, ``mf_engine.drc-3.txt``,
``altmuhl_mf.drc-2.txt`` and ``altmuhl_mf.drc-3.txt``.

Run ci-7 is the CI target on commit ``9f1ed54``, which records release 1.0,
in a clean clone on 5 cores beside a DRC run. It passed in 43 minutes.

The runs whose names start with g1300 judge the 1300 MHz grade, built with
``GRADE=1300`` in ``build/grade-1300`` (plan section 12). Run g1300-triage
timed the release's layouts at 769.2 ps and sorted the misses into classes;
run g1300-layout-1 built the grade with the release's flow at that period,
and both levels closed; the sign-off runs of ``g1300-signoff.rst`` then
passed the engine and every check of the top that ran but the static drop.
Two whole runs of the top were stopped by the kernel for want of memory,
each beside a whole engine run, so whole runs now go one at a time.

Run ci-8 is the CI target on commit ``042859f``, the first with the
grade's chain beside the release's, in a clean clone on all 15 cores. It
passed in 30 minutes, with at most about 20 GB in use.

Release 1.1 is commit ``14e95ba`` (``release-1.1.rst``). Its ``make
GRADE=1300 signoff`` ran the whole runs g1300-so-engine-3 (SIGNOFF PASS)
and g1300-so-top-4 (SIGNOFF OPEN on the drop row) in 80 minutes, ``make
GRADE=1300 handoff`` wrote the grade's views, and the release bars (g1300-rel-1)
passed the engine and failed the top on the drop row alone. Release 1.0's
``make signoff`` then ran in the same clone at the same commit: its whole
runs rel11-so-engine (SIGNOFF PASS) and rel11-so-top (SIGNOFF OPEN on the
drop row, which the fault of its 'tool:' row still explains) gave every
figure of so-engine-5, so-top-5 and flat-3 again, in 69 minutes.

Run g1300-ir-retry tried the grade's drop row again with the same command
(``--only power,ir`` on the layout of g1300-so-top-4,
``signoff/reports/altmuhl_mf-1300.ir-retry.txt``): 647.8 mW and 10.00% on
VDD and 9.40% on VSS, the figures of the row, so its 'tool:' cause holds.

Run ci-9 is the CI target on commit ``7039166``, with release 1.1's last
records, in a clean clone on all 15 cores. It passed in 30 minutes.

Run ci-10 is the CI run of the landing on commit ``c011c49``. It failed after
253 seconds, with no change of the design in it: the machine's disk was
full (``No space left on device`` while the grade's engine wrote its final
netlist, and in the engine's mutant run). The project's own working clones
under the machine's cache, the release 1.1 clone of 52 GB and two CI clones
of 20 GB each, had left 2.6 GB free. They were removed, which left 97 GB
free, and ``.ci/run`` now checks the free space before the build and stops
at once below 24 GB (``CI_MIN_FREE_GB``). That check was seen to fail with
``CI_MIN_FREE_GB=1000`` (96 GB free).

Run ci-11 is the CI target on commit ``b9ac6a4``, the first with the disk
check, in a clean clone on all 15 cores with 96 GB free. It passed in 29
minutes and left 20 GB in its clone, which was then removed.

Run flat-4 timed release 1.0's layouts flat again after flat timing was
given the top's own port reference (``flat-4.rst``). Its worst figures are
those of flat-3, +30.4 ps of setup and +12.4 ps of hold, and only the port
paths moved. Runs g1300-layout-3 to g1300-ir-spread-2 rebuilt the grade
with its engine held to release 1.0's core width and judged it
(``g1300-layout-3.rst``). Its south pins, top DEF pins and both abstracts
are release 1.0's, flat timing meets (the hold miss of g1300-layout-2 is
gone), the engine gave SIGNOFF PASS and the top SIGNOFF OPEN on its drop
row alone.

Runs ir-retry-top, ir-retry-1300, ir-retry-patch1 and ir-retry-patch1-1300
tried the four tops' drop rows again with the same command (signoff 1.6d,
``--only power,ir``, 7 cores each, two side by side) on the layouts of
so-top-5, g1300-so-top-5, patch1-so-7 and patch1-1300-so-5
(``signoff/reports/altmuhl_mf.ir-retry.txt``,
``altmuhl_mf-1300.ir-retry-2.txt``, ``altmuhl_mf-patch1.ir-retry.txt`` and
``altmuhl_mf-1300-patch1.ir-retry.txt``). Power was 622.0, 649.3, 622.1 and
649.3 mW, and the drop 9.6766% on VDD and 9.2116% on VSS at 1200 MHz,
10.092% and 9.6066% at 1300 MHz, at the same points as before (u_engine3
and u_engine2), for both the released and the ECO'd tops. The command still
draws each engine copy's current at its supply pins' centres, so the rows'
'tool:' cause holds.
