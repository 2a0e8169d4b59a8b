Stock clock tree on the placed block
====================================

This run built the stock TritonCTS tree on the detailed placement of the
17:32 RTL, to try the repair hook that follows the tree. The flow skips the
stock repair (``SKIP_CTS_REPAIR_TIMING = 1``). ``flow/post_cts.tcl`` reads
the functional SDC again with ``::clock_tree_built`` set, so that the port
budgets count from the mean clock arrival, then repairs setup and hold and
legalizes. You can repeat it with ``make cts``, which took 11 min 53 s on 4
threads, placement included.

The tree builder found 19 clock nets behind the 16 clock gates and put the
16 SRAM clock pins on a macro tree of their own, balanced against the
registers with chains of ``sg13g2_buf_16`` delay buffers::

  [INFO CTS-0011]  Clock net "clk" for macros has 16 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 508 sinks.
  [INFO CTS-0010]  Clock net "u_fft.group_clk" has 1914 sinks.

The repair in the hook inserted 1,627 hold buffers and ended with a hold
slack of 0.031 ns in its own session. A fresh session on ``4_cts.odb`` with
the same SDC reads otherwise:

=====================================  ===========  ===========
figure                                 slow         fast
=====================================  ===========  ===========
setup WNS (ns)                         0.247        4.048
setup TNS (ns)                         0.0          0.0
hold WNS (ns)                          -1.746       -0.752
hold TNS (ns)                          -494.8       -232.8
mean ``clk`` arrival (ns)              3.02
mean ``ring_clk`` arrival (ns)         0.80
``clk`` setup skew (ns)                3.46
=====================================  ===========  ===========

The worst hold endpoints are SRAM inputs (``u_fft.u_work_bank3.u_macro/B_DIN``,
``u_capture.u_capture_bank1.u_macro/A_ADDR``), whose clock arrives through
the delay chains well after the registers that drive them. The mean
``clk`` arrival is over the 3.0 ns that the port budgets assume, and the
skew is far from what the registers at the ports allow.

This tree is not the planned one. The plan runs a trunk from the south
pocket to the centre of S1 and up both risers, and balances the SRAM clock
pins against the registers that capture their outputs. Taking the SRAM
clock pins off the macro tree before the tree is built, and hanging them on
the register tree afterwards, is the usual cure. Neither has been tried. Why the hook's session reported hold met while a fresh session does
not was not found either, so you should judge every tree in a fresh session.
