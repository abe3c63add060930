.. ==========================================================================
.. spec-2.rst : configuration-crossing figures of the interface specification
.. ==========================================================================

=====================================================
spec-2: configuration-crossing figures at the ports
=====================================================

Run spec-2 measured the configuration-crossing figures of the interface
specification, section 5.2, at the ports of the top, on the ECO 1 RTL (the
patched copy of ``make patch1-sources``, release 1.0 RTL with the mended
ECO 1). One short probe in the four-state simulator drove the APB port
directly, with no stream traffic; it was not added to the testbench. APB
rising edges are numbered, an access is named by the edge after which its
setup phase starts, and ``apb_pready`` and ``apb_prdata`` are taken as the
master samples them. A write W1 to a configuration register of context
``c`` was followed by a second write to the same context, set up g edges
after W1 completed, and then by a read of STATUS set up k edges after the
second write completed (W2); each (g, k) pair was a trial of its own, from an
idle register file.

======================================================== ===================================
Case                                                     Seen
======================================================== ===================================
Lone write, ``CFG_PENDING[c]`` in a STATUS read set up   set at W1+1 and W1+2, clear from
at W1+k                                                  W1+3
Second write set up at W1+1, W1+2                        waits 2, 1 cycles; clear from W2+4
Second write set up at W1+3 (no wait, W2 = W1+5)         clear from W2+4
Second write set up at W1+4 to W1+8                      no wait; clear from W2+3
First write waited 3 cycles; second set up at W1+1 to    waits 3, 2, 1, 0 cycles; clear
W1+4                                                     from W2+4
First write waited; second set up at W1+5 to W1+8        no wait; clear from W2+3
APB reset held 8 or 12 cycles, released between edges    
(edge R is the last before the release), core up:
write set up at R+1 to R+9, contexts 0, 5, 10, 15        completes at R+11 (waits 8 to 0)
write set up at R+10 to R+12                             no wait, completes at R+12 to R+14
write held through the reset                             completes at R+11, with its value
STATUS read set up at R+1 to R+8                         ``CFG_PENDING`` 0xFFFF
STATUS read set up at R+9 to R+12                        ``CFG_PENDING`` 0x0000
Core reset: write set up as the STATUS read that first   waits 2 cycles (1 at the 1300 MHz
shows the core up completes                              grade's core clock)
======================================================== ===================================

Each case gave the same edges at four phases of the APB clock against the
core clock (0, 1.3, 2.9 and 4.6 ns) with a core period of 833.3 ps, and at
two (0 and 2.2 ns) with one of 769.2 ps. Every written value read back.

Two figures of the specification did not hold and were replaced in section
5.2. The 3-cycle figure for a write with no earlier values crossing fails
for a write that does not wait but is made within about two APB cycles of
the previous value's crossing: the register file shows the bit clear once
the request has fallen, but the next request rises only after the
acknowledge's fall has crossed back (``mf_cfg_cross``), so the core takes
those values 4 cycles after the write. No port shows that window, so the
section now gives the 4-cycle bound alone. The 4-cycle bound on a write's
wait does not hold in the first cycles after an APB reset: every context is
marked to be sent again, the acknowledge synchronizers leave reset at 1, and
the register file leaves reset three edges after the pin, so a write waits
up to 8 cycles; the section now states that no write waits past the 11th
rising edge of ``apb_pclk`` after ``apb_presetn`` rises.
