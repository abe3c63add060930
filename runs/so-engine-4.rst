.. ==========================================================================
.. so-engine-4.rst : whole sign-off run of the engine after the ECO stage
.. ==========================================================================

=====================================
Run so-engine-4: engine sign-off, ECO
=====================================

The sign-off command ran every check, with ``--record``, on the engine of
commit ``7849f32``: the layout of the post-route ECO stage (run eco-1),
with the bench's new reset checks. The run took 34 minutes on 7 cores, and
the verdict was SIGNOFF PASS with 28 checks passed. The excerpt of its
report is ``signoff/reports/mf_engine.full-4.txt``, and its figures are in
``runs/signoff.csv``.

The results are given in the following table beside those of so-engine-3,
the same layout before the ECO stage.

====================== ==================== ====================
Figure                 so-engine-3          so-engine-4
====================== ==================== ====================
Setup, func, slow      +28.9 ps             +30.5 ps
Hold, func, fast       +6.3 ps              +11.9 ps
Hold, func, slow       +10.6 ps             +28.1 ps
Setup, shift, slow     +9,195.6 ps          +9,197.2 ps
Cell area              13,263 um2           13,495 um2
Utilization            64.4%                64.8%
Power at the workload  151.95 mW            151.98 mW
Static drop            0.72% VDD, 0.75% VSS 0.72% VDD, 0.75% VSS
Mutants                29 of 30, 18 of 20   29 of 30, 18 of 20
Coverage               99.8%, 99.1%         99.8%, 99.1%
Verdict                SIGNOFF PASS         SIGNOFF PASS
====================== ==================== ====================

The hold buffers of the ECO stage took the fast-corner hold from +6.3 ps
to +11.9 ps, above the 5 ps that the plan keeps for flat timing, and setup
gained 1.6 ps, because the ECO stage also resized some port buffers. The
timing triage script sorts the worst path of each mode, corner and check
as follows (``python3 scripts/timing_triage.py
build/signoff/mf_engine.full6 --worst 1``)::

    report   mode   corner  check  start                 end                   engine  crossing  macro  paths  worst_ps
    signoff  func   SS      setup  port                  u_packer              engine  across    -          1      30.5
    signoff  func   SS      hold   g_walker[3].u_walker  g_walker[0].u_walker  engine  inside    -          1      28.1
    signoff  func   FF      setup  port                  u_packer              engine  across    -          1     161.3
    signoff  func   FF      hold   u_stager              u_stager              engine  inside    -          1      11.9
    signoff  shift  SS      setup  port                  u_packer              engine  across    -          1    9197.2
    signoff  shift  FF      hold   u_stager              u_stager              engine  inside    -          1      11.9

The worst setup path is still a port path into the packer, and no worst
hold path is a port path any more: before the ECO stage the worst hold
paths were ``scan_in[5]`` and ``in_data[199]`` into the stager (+6.3 and
+7.9 ps). The drop's worst points are the clock buffers of the SRAM
``u_link7``::

    drop/VDD: 0.717 % (at most 1), 5.02 mV at u_link7.u_macro_clock_buffer (155.25, 84.51)
    drop/VSS: 0.74586 % (at most 1), 5.22 mV at u_link7.u_macro_clock_buffer (155.25, 84.24)

The mutant check left the survivors 3, 102 and 105 of so-engine-3, which
``tb/README.rst`` section 7 answers.

Not checked: DRC ran on the command's default draw of 132 of the 660
windows; the second draw of so-engine-3 was not repeated on this layout.
Paths that touch the SRAMs, and the SRAMs' share of power and drop, rest
on their typical views only and are estimates.
