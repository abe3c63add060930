.. ==========================================================================
.. spec-1.rst : port figures of the interface specification
.. ==========================================================================

=========================================
spec-1: port figures of the specification
=========================================

Run spec-1 measured the figures that the interface specification gives in
sections 3.1, 5.2 and 8 at the ports, on the ECO 1 RTL (the patched copy of
``make patch1-sources``). Two short simulations in the four-state simulator
were used, one of a lone engine and one of the top, each driving the ports
directly with a clock of 833.3 ps and an APB clock of 5.0 ns. They are
probes and were not added to the testbench. The figures of sections 2.2,
2.3, 5.3 (snapshot cut by a core reset) and of the integration notes,
sections 5 and 6, were read from the RTL.

The results are given in the following table. A cycle count is the
distance between the cycles in which the two events were seen at the ports.

======================================================= ====================================
Figure                                                  Seen
======================================================= ====================================
``sts_ready`` and ``in_ready`` after ``rst_n`` rises    260 cycles
``sts_busy`` set after the first beat is taken          5 cycles
``sts_busy`` clear, enabled job of 2 beats              job-end record at 914, last
                                                        ``in_free`` at 914, clear at 916
``sts_busy`` clear, disabled job of 24 beats            record at 3,333, last ``in_free``
                                                        at 3,334, clear at 3,335
``sts_busy`` clear, disabled job behind a running job   record at 5,456, last ``in_free``
                                                        at 5,479, clear at 5,480
``cfg_valid`` (enable) against the first beat of a job  applied at offsets -2 to +1 cycles,
of an idle, disabled context                            not at +2 to +8 (170 steps or none)
``CFG_PENDING`` clear after a lone write completes      3 APB cycles
``CFG_PENDING`` clear after a second write to a context 4 APB cycles
Wait of a write behind one to the same context          3 or 4 APB cycles
======================================================= ====================================

The APB figures were the same at six phases of the APB clock against the
core clock (0 to 4.6 ns), as the RTL gives: the acknowledge returns within
four core cycles, well inside one APB cycle. The ``cfg_valid`` boundary is
one cycle later than the cycle of the first beat, so the specification
gives it as the cycle after the one in which the beat is taken.
