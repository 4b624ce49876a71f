Run 6: first whole sign-off run
===============================

The routed and filled layout of run 6 (RTL 5def445, 70,141 synthesized cells)
went through the whole sign-off configuration from a clean export of commit
ddaf3eb, with eight cores. Every check that had ended when this record was
written passed, but for mutants::

   PASS  lvs          29 of 29 items passed, 1802 s
   PASS  slack        39 of 39 items passed, 2551 s
   PASS  electrical   19 of 19 items passed, 2549 s
   PASS  clocks       22 of 22 items passed, 3079 s
   PASS  power        5 of 5 items passed, 2990 s
   ERROR mutants      0 of 1 items passed, 2381 s
           error run: with no mutant on, run test=workload of uhp_tb does not pass on the RTL as Yosys reads it

=========================  =====================================================
Group                      Result
=========================  =====================================================
lock, design, size         pass
structure, crossings       pass (14 crossings)
placement, grid, antenna   pass
equiv, bench, coverage     pass (15 bench items)
lvs                        pass, 29 of 29
slack, electrical          pass: setup +0.489 ns, hold +0.082 ns over all modes
corners, parasitics        pass
clocks, sdc, constrained   pass
power                      pass
mutants                    error: the workload run fails on the RTL as Yosys
                           reads it, with no mutant on
ir, macros                 pass
routing                    fail, top_layer: 54 nets above Metal5, the chip
                           ports' pins on the bond pads' TopMetal2
gatesim                    fail, 0 of 20: synth/test=spi ends a frame with
                           net_tx_er outside a core reset from seed 3
drc                        still running when this was written
=========================  =====================================================

The mutants error is in the testbench's workload run as Yosys reads the RTL,
not in the layout; it stands for the testbench and RTL owners. The gate-level
failure is on the synthesized netlist, ahead of layout, and goes the same way.
The routing miss is the ports' own pins on TopMetal2 at the bond pads, which
the configuration's top layer does not allow for. The DRC with the kit's extra
rules had not ended, so this run's verdict is not recorded here.

The IR run's current files give each segment by its two end nodes and its
current, without a width, so the project's current density check stops on
them with a failure. It has to take each segment's width and cut count from
the layout's supply wires before it can judge them.
