Network lane skew of release 1.0
================================

``make lane_skew`` on the layout of run 21, the release run of 7c6a6d2
(`020_signoff.rst <020_signoff.rst>`_), with the sign-off parasitics of that run,
one session a corner. Each lane's figure is its data delay less its clock
insertion: for a receive lane, from its pad to the capture flop less the clock
at that flop, and for a transmit lane, from ``net_ref_clk`` to its pad less the
forwarded clock at the ``net_tx_clk`` pad. Run 18's spreads were 0.023 and
0.339 ns at the slow corner and 0.027 and 0.099 ns at the fast one.

Excerpt of the slow report::

   side      lane           port to capture flop      clock at the flop    data less clock
   receive   net_rxd[7]                    0.116                  1.668             -1.552
   receive   net_rxd[0]                    0.117                  1.680             -1.563
   receive   net_rx_dv                     0.117                  1.692             -1.575
   receive spread 0.023 ns over 10 lanes, limit 0.6 ns: pass
   side      lane              clock port to pad forwarded clock at pad    data less clock
   transmit  net_txd[4]                    6.452                 11.639             -5.187
   transmit  net_txd[1]                    6.788                 11.639             -4.851
   transmit  net_tx_en                     6.461                 11.639             -5.178
   transmit spread 0.336 ns over 10 lanes, limit 0.6 ns: pass

Excerpt of the fast report::

   side      lane           port to capture flop      clock at the flop    data less clock
   receive   net_rxd[7]                    0.047                  0.700             -0.653
   receive   net_rx_dv                     0.047                  0.727             -0.680
   receive spread 0.027 ns over 10 lanes, limit 0.6 ns: pass
   side      lane              clock port to pad forwarded clock at pad    data less clock
   transmit  net_txd[4]                    2.766                  7.852             -5.086
   transmit  net_txd[1]                    2.864                  7.852             -4.987
   transmit spread 0.098 ns over 10 lanes, limit 0.6 ns: pass

Both corners pass against the specification's 0.6 ns.
