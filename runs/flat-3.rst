.. ==========================================================================
.. flat-3.rst : flat timing in the functional and shift modes
.. ==========================================================================

==========================================
Run flat-3: flat timing in both modes
==========================================

1. Run
======

Runs flat-1 and flat-2 timed the functional mode alone. ``make
flat-timing`` now runs four sessions, one for each mode (``func`` and
``shift``) at each corner (slow and fast), and every session reports both
setup and hold. Each session reads the top's constraints with
``::SIGNOFF_MODE`` set to its mode, propagated clocks, 5% OCV on cells and
nets, and the SRAM derated by 10%. The method of flat-1 is otherwise kept:
the top's SPEF for the top, and the engine's SPEF once for each of the four
instances with ``read_spef -path``. The check takes the last layout stage
of each level, the post-route ECO where it has run, and fails when the
engine's views come from another stage than its netlist.

The run timed the layouts after the post-route ECO stage (run eco-1): the
top and engine ``eco`` folders of commit ``6c19ac5``, checked by ``make
flat-timing`` at commit ``ac1734c``. The inputs are listed in the following
table.

=========================== ================================================
Input                       File
=========================== ================================================
Top netlist                 ``altmuhl_mf/eco/altmuhl_mf.v``
Top parasitics              ``altmuhl_mf/eco/altmuhl_mf_slow.spef``, ``_fast.spef``
Engine netlist              ``mf_engine/eco/mf_engine.v``
Engine parasitics           ``mf_engine/views/mf_engine_slow.spef``, ``_fast.spef``, extracted from the ECO stage
Constraints                 ``constraints/altmuhl_mf.sdc``, modes ``func`` and ``shift``
Cell libraries              SS (slow) and FF (fast), RVT, LVT and SLVT
=========================== ================================================

The whole target took 60 s on 4 threads. Every driver with a load was
annotated in all four sessions, and the 156 unannotated drivers are the
unused adder outputs named in flat-1. A development run of the same check
on the layout of run so-top-3 (before the ECO stage) is kept beside it for
comparison.

2. Modes
========

Before it reads the parasitics, each session checks that the constraints
give its mode, and it stops otherwise. The clocks and case values read in
this run are given in the following table. The scan enables are the SE pins
of every flop and clock gate, and the engine pins are the loads of
``test_mode`` and ``scan_en`` inside each copy.

================================ =================== ===================
Item                             func                shift
================================ =================== ===================
core_clk period                  833.3 ps            10,000 ps
apb_clk period                   5,000 ps            10,000 ps
Engine test pins                 0 on 8 of 8         1 on 8 of 8
Scan enables                     0 on 85,257         1 on 85,257
SRAM enables (ce_in)             not checked         0 on 72 of 72
================================ =================== ===================

3. Results
==========

The check passed. It gives one figure for setup and one for hold per mode
and corner, and ``flat_setup_ns`` and ``flat_hold_ns`` are the worst of the
four sessions. The figures are given in the following table (in ps, TNS 0
in every session), beside the development run on the so-top-3 layout.

======= ======= ================= ================= ================= =================
Mode    Corner  Setup, flat-3     Hold, flat-3      Setup, so-top-3   Hold, so-top-3
======= ======= ================= ================= ================= =================
func    slow    +30.4             +23.9             +32.0             +11.0
func    fast    +220.9            +12.4             +233.0            +9.0
shift   slow    +5,897.2          +23.9             +5,874.9          +11.0
shift   fast    +6,432.0          +12.4             +6,424.3          +9.0
======= ======= ================= ================= ================= =================

The ECO stage's hold buffers raised the worst hold from +9.0 to +12.4 ps
and cost 1.6 ps of setup. The worst setup path ends at the address of the
SRAM ``u_hist3`` in ``u_engine0``, from a walker's link write mask. The
worst hold path lies inside ``u_engine2``, a scan shift from one stager
register to the next, in both modes::

    flat: clock core_clk hold 12.4 ps from u_engine2/u_stager.g_ctx[3].u_job_end.out_data[1]$_DFF_P_/QN to u_engine2/u_stager.g_ctx[3].u_job_end.out_data[4]$_DFF_P_/SI

The engine alone reads a worst hold of +11.9 ps at sign-off (run
so-engine-4, between two registers of a head unit in the stager), so hold
inside the engine reads about as well flat as alone on this layout, and
the 5 ps that the engine keeps for flat timing (plan section 7) were not
taken. In the shift mode the worst setup paths are scan ports, whose
input and output delays are 30% of the period. The timing triage script
sorts the 444 full paths of the 92 reports into these classes; its
summary of the worst class per mode, corner and check is::

    report  mode   corner  check  start                 end            engine     crossing  macro  paths  worst_ps
    flat    func   SS      setup  g_walker[2].u_walker  u_hist3        u_engine0  inside    sram       1      30.4
    flat    func   SS      hold   port                  u_distributor  top        inside    -          1      23.9
    flat    func   FF      setup  port                  u_distributor  top        inside    -          1     220.9
    flat    func   FF      hold   u_stager              u_stager       u_engine2  inside    -          1      12.4
    flat    shift  SS      setup  u_stager              port           u_engine3  across    -          1    5897.2
    flat    shift  SS      hold   port                  u_distributor  top        inside    -          1      23.9
    flat    shift  FF      setup  port                  u_packer       u_engine3  across    -          1    6432.0
    flat    shift  FF      hold   u_stager              u_stager       u_engine2  inside    -          1      12.4

The triage script fails on a report that it can't read. On the first
30,000 bytes of so-top-5's slow-corner setup report (cut in the middle of a
path) and on a file that is no report, it printed no table and exited 1::

    timing_triage: .../timing/func/SS/setup.rpt:405: unknown entry in the path from apb_paddr[7]: 0.
    timing_triage: README.rst: not a timing report that this script reads

4. Engine boundary
==================

The worst slack across the boundary of each copy, in both modes, is given
in the following table (in ps). Setup is taken at the slow corner and hold
at the fast corner, and the report of each session also holds the other
corner.

=========== ====== ============ ============== =========== =============
Instance    Mode   Setup into   Setup out of   Hold into   Hold out of
=========== ====== ============ ============== =========== =============
u_engine0   func   +195.4       +120.8         +55.3       +52.9
u_engine1   func   +170.1       +122.2         +55.9       +51.5
u_engine2   func   +172.0       +131.9         +32.5       +65.4
u_engine3   func   +193.4       +122.0         +37.8       +71.1
u_engine0   shift  +6,278.2     +6,244.0       +55.3       +52.9
u_engine1   shift  +6,255.0     +6,214.8       +55.9       +51.5
u_engine2   shift  +5,898.5     +6,031.8       +32.5       +65.4
u_engine3   shift  +5,899.9     +5,897.2       +37.8       +71.1
=========== ====== ============ ============== =========== =============

The smallest boundary figure is hold into ``u_engine2``, from the
distributor's north stage to the stager::

    flat: boundary u_engine2 into hold 32.5 ps from u_distributor.g_north[2].u_north.main_data[259]$_DFFE_PP_/QN to u_engine2/u_stager.beat_bytes[3]$_DFF_P_/D

On the so-top-3 layout the smallest boundary figures were +15.6 ps of hold
into the mirrored ``u_engine3`` and +68.6 ps of setup out of ``u_engine2``;
the ECO stage's buffers at both levels took them to +32.5 and +120.8 ps.

The hold figures are the same in both modes. The flops' libraries keep a
hold check on the data input that does not depend on the scan enable, so
the shift mode still times the functional paths into the stager, whose
hold does not depend on the period. A scratch session on the so-top-3
inputs timed only the scan paths across the boundary in the shift mode,
and their worst hold was +135.5 ps at the fast corner (``scan_in[4]`` into
``u_engine0``); it was not repeated on the ECO layout.

5. APB clock
============

The worst paths captured by ``apb_clk`` are given in the following table
(setup at the slow corner and hold at the fast corner, in ps). In the
functional mode the setup figure is that of a core-to-APB crossing, which
is bounded by one core period.

======= ========= ========= ==============================================================
Mode    Setup     Hold      Worst path (setup, then hold)
======= ========= ========= ==============================================================
func    +624.1    +18.9     ``u_status_cross.core_up`` into its APB synchronizer; a scan
                            shift inside ``u_cfg_cross.g_held[4].u_ack_sync``
shift   +5,954.9  +18.9     ``apb_paddr[7]`` to ``u_apb_regs``; as func
======= ========= ========= ==============================================================

6. Reports
==========

Each session writes ``MODE_CORNER.log`` and ``MODE_CORNER.rpt`` in the build
folder, and a folder ``MODE_CORNER/`` with the full path reports: the five
worst paths into and out of each copy for setup and hold, the worst paths
captured by each clock, and the worst paths overall. Every file begins with
a line that names its corner and mode, so that the timing triage can read
it alone.

7. Failing inputs
=================

The check was run on four bad inputs, and failed on each. With the
engine's views missing, no session started::

    flat: missing input /tmp/flatprobe/views-missing/mf_engine_slow.spef
    flat: missing input /tmp/flatprobe/views-missing/mf_engine_fast.spef
    flat: missing input /tmp/flatprobe/views-missing/stage.txt
    flat: the func_slow session left no complete report
    flat: no overall figures, 0 sessions gave theirs
    CHECK FAIL flat timing

With the engine netlist of the routing stage beside views of the ECO
stage, no session started either::

    flat: top eco, engine route, engine views eco
    flat: the engine views are not of the engine netlist's stage

With the engine's slow SPEF of the ECO stage cut after 60,000 of its 87,981
nets, the slow sessions ran and reported the loss::

    flat: func_slow session has 111892 unannotated drivers with loads
    FIGURE flat_func_slow_hold_ns -0.0530
    flat: negative slack in a mode or corner
    CHECK FAIL flat timing

With the engine's ``stage.txt`` rewritten 20 s into the run, every session
passed, but the check failed::

    flat: inputs changed during the run
    CHECK FAIL flat timing

8. Not checked
==============

The typical corner was not run. Paths through the SRAMs rest on the
typical-only SRAM view with a 10% derate, so their slacks are estimates.
The shift mode's case values are checked at the scan enables, the SRAM
enables and the engine pins, but not at the clock gates' outputs or the
reset synchronizers' bypass. Fill, decap and tap cells are read as empty
cells, which carry no timing.
