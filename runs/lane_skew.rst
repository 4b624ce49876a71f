Network lane skew of run 13
===========================

``make lane_skew`` on the layout of run 13 (`012_signoff.rst <012_signoff.rst>`_)
with the sign-off parasitics of that run, one session a corner. Each lane's
figure is its data delay less its clock insertion: for a receive lane, from
its pad to the capture flop less the clock at that flop, and for a transmit
lane, from ``net_ref_clk`` to its pad less the forwarded clock at the
``net_tx_clk`` pad. The release run replaces these figures.

Excerpt of the slow report::

   side      lane           port to capture flop      clock at the flop    data less clock
   receive   net_rxd[7]                    0.129                  1.482             -1.353
   receive   net_rxd[3]                    0.116                  1.492             -1.376
   receive   net_rx_er                     0.118                  1.482             -1.364
   receive spread 0.030 ns over 10 lanes, limit 0.6 ns: pass

   side      lane              clock port to pad forwarded clock at pad    data less clock
   transmit  net_txd[7]                    6.414                 11.281             -4.867
   transmit  net_txd[4]                    6.412                 11.281             -4.870
   transmit  net_tx_en                     6.130                 11.281             -5.152
   transmit spread 0.284 ns over 10 lanes, limit 0.6 ns: pass

Excerpt of the fast report::

   receive   net_rxd[3]                    0.047                  0.619             -0.572
   receive   net_rxd[5]                    0.053                  0.613             -0.560
   receive spread 0.013 ns over 10 lanes, limit 0.6 ns: pass
   transmit  net_txd[7]                    2.724                  7.717             -4.993
   transmit  net_tx_er                     2.644                  7.717             -5.073
   transmit spread 0.080 ns over 10 lanes, limit 0.6 ns: pass

=================  =======  =======
Spread (ns)        Slow     Fast
=================  =======  =======
receive lanes      0.030    0.013
transmit lanes     0.284    0.080
limit              0.6      0.6
=================  =======  =======

The spreads equal those that the clock check printed for run 13. The receive
figures now count from the pad, so they lie 7.5 ns (the input delay of the
constraints) below the table of that record. Most of the transmit spread at
the slow corner comes from ``net_txd[7]`` and ``net_txd[4]``, which reach their
pads about 0.18 ns after the other lanes. The cause was not looked into.
