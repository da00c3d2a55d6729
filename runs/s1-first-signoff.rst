First whole sign-off run (S1)
=============================

The first routed database (run R1, commit f70b192) went through the whole
sign-off run, both modes and every corner, in 38 minutes with four jobs. It
ended ``SIGNOFF FAIL``, and most of its failures came from three faults of
the flow, not of the design::

    PASS  slack        36 of 37 items passed
    PASS  (placement, macros, grid, routing, antenna, corners, clocks: each failed
           only because its pending row had nothing left to fail)
    OPEN  rtl          yosys: Cannot add cell `\u_bank0_u_ways_hi_u_macro_clock_relay'
                       because a signal with the same name was already created
    OPEN  lvs          fail wells: 1559 n-wells reach no tap (fill every row)
    OPEN  drc          rule/M7.W.2: 9 of 'Max. horizontal width of M7 : 640nm'
                       rule/V6.S.1-2-3: 5560 of 'Min. spacing between V6 : 45nm'
    OPEN  electrical   slew/func/SS: 27 pins over; worst clockgate$_77/SE 0.3298 ns (at most 0.32)
    OPEN  parasitics   10 of 67906 loaded nets have no or partial parasitics
    ERROR coverage     run test=collide of guwahati_sf_tb does not pass
    OPEN  gatesim      synth/test=collide: fails from seed3
    figures: setup_slack_ns=0.04221 hold_slack_ns=0.006173 synth_cells=54237
             core_area_um2=29079 cell_area_um2=10199

Causes and fixes:

* The clock relay of each macro had a net of its own name, which the
  sign-off netlist reader refuses. Netlist, equivalence, structure,
  crossings, power, IR and gate simulation of the final netlist could not
  run, and the ten relay nets got no parasitics. The nets are now named
  apart (commit 4c1cc87).
* Fill was not placed in the bands under the M5 straps, where placement
  holds the cell density to 40%, so 1,559 n-wells reached no tap. The
  finish stage lifts the density limits before fill.
* M6 reached M8 through stacks where the two layers overlap, which left M7
  bars wider than 640 nm and V6 cuts 34 nm apart. M7 now carries straps of
  0.544 um, joined to M6 with cuts 78 nm apart.
* The scan enable tree reached 27 clock gate test pins 10 ps over the slew
  limit, so its repair keeps a tenth of the limit in hand.
* The collide run failed in the coverage build, which starts registers
  without a reset at random values, and in one of the gate-level runs of
  the synthesized netlist (seed 3). Both are ordering errors of two requests
  to one line. This is a design or bench fault that zero start values hide,
  and it is followed up in the testbench notes.

Equivalence of the final netlist, crossings, power, IR drop and the final
gate simulation did not run in S1. The mutation check passed with the bench
as it stood during the run (26 of 30 caught over all modules and 18 of 20 in
control logic). The DRC deck ran on 64 of
the die's 320 windows, as the command does by default.
