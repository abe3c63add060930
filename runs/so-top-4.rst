.. ==========================================================================
.. so-top-4.rst : whole sign-off run of the top after the ECO stage
.. ==========================================================================

================================
Run so-top-4: top sign-off, ECO
================================

The sign-off command ran every check, with ``--record``, on the top of
commit ``671ba82``: the layouts of both levels after the post-route ECO
stage (run eco-1), the engine of run so-engine-4. The top was placed and
routed again before its ECO, because the engine's timing views changed.
The run took 50 minutes on 11 cores. The verdict was SIGNOFF OPEN with 27
checks passed, and ir and lvs open on the two 'tool:' rows of
``signoff/pending``. The excerpt of its report is
``signoff/reports/altmuhl_mf.full-4.txt``.

The results are given in the following table beside those of so-top-3.

====================== ======================== ========================
Figure                 so-top-3                 so-top-4
====================== ======================== ========================
Setup, func, slow      +77.2 ps                 +60.6 ps
Hold, func, fast       +12.5 ps                 +17.8 ps
Hold, func, slow       +36.2 ps                 +47.0 ps
Setup, shift, slow     +5,901.6 ps              +5,894.7 ps
Top's own cell area    6,133 um2                6,303 um2
Power at the workload  621.8 mW                 622.0 mW
Core clock arrival     412.8 ps (slow)          435.6 ps (slow)
Port-register skew     19.5 ps                  23.4 ps
Drop (command)         9.68% VDD, 9.21% VSS     9.68% VDD, 9.21% VSS
LVS wells              6,036 n-wells            6,036 n-wells
Mutants                27 of 30, 20 of 20       27 of 30, 20 of 20
Verdict                SIGNOFF OPEN             SIGNOFF OPEN
====================== ======================== ========================

The timing triage script sorts the worst path of each mode, corner and
check as follows (``python3 scripts/timing_triage.py
build/signoff/altmuhl_mf.full6 --worst 1``)::

    report   mode   corner  check  start          end            engine     crossing  macro  paths  worst_ps
    signoff  func   SS      setup  port           u_distributor  top        inside    -          1      60.6
    signoff  func   SS      hold   u_cfg_cross    u_cfg_cross    top        inside    -          1      47.0
    signoff  func   FF      setup  port           u_distributor  top        inside    -          1     246.1
    signoff  func   FF      hold   u_distributor  u_distributor  top        inside    -          1      17.8
    signoff  shift  SS      setup  port           u_engine2      u_engine2  across    model      1    5894.7
    signoff  shift  FF      setup  u_engine3      port           u_engine3  across    model      1    6435.3
    signoff  shift  FF      hold   u_distributor  u_distributor  top        inside    -          1      17.8

Setup lost 16.6 ps against so-top-3, on the stream inputs into the
distributor: the top was placed again, and its core clock now reaches the
registers 22.8 ps later at the slow corner, which the input budget counts
from. Hold gained 5.3 ps from the ECO stage's 1,754 hold buffers.

The two open items failed as before::

    fail drop/VDD: 9.6766 % (at most 2), 67.7 mV at u_engine3 (548.343, 356.024)
    fail drop/VSS: 9.2116 % (at most 2), 64.5 mV at u_engine2 (156.087, 355.64)
    fail wells: 6036 n-wells reach no tap (fill every row): 548.343,372.87 um, 548.343,370.17 um, ...

The project's drop check on this layout (run ir-spread-3) reads 0.952% on
VDD and 0.930% on VSS with the engine current along its pins. Runs wells-1
and wells-2 located the wells item's miss in the engine's tap cell, which
the layouts after this run change (run so-top-5).

Not checked: DRC ran on the command's default draw of 668 of the 3,337
windows. Paths that touch the SRAMs, and the engines' power, rest on the
SRAM's typical views only and are estimates.
