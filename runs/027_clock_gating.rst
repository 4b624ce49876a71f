Run 27: clock gating
====================

Release 1.2 drew 94.4 mW at the sustained workload (run 26, sign-off ``power`` on the revision 2 ECO's
layout), against a target of at most 70 mW for release 2.0. This run found where the power went, put the
register banks that hold their value in most cycles behind clock gates, and measured the first gated
layouts.

Where the power went
--------------------

Sign-off's power run writes each instance's power (``power/instances.tsv``, typical corner, the workload's
activity). On run 26's ECO layout it read:

.. list-table::
   :header-rows: 1

   * - Part (sign-off figure)
     - Release 1.2 (mW)
   * - registers (``sequential_power_mw``)
     - 51.64
   * - clock network (``clock_power_mw``)
     - 21.76
   * - pads (``pad_power_mw``)
     - 11.14
   * - memories and the PHY's 5 mW estimate (``macro_power_mw``)
     - 8.69
   * - logic (``combinational_power_mw``)
     - 1.18
   * - total (``power_mw``)
     - 94.41

Every clocked flop cost about 5.4 uW whether or not its value changed. An idle configuration flop
(``u_spi_regs.address_done``) read 5.45 uW of internal power, and the 2,460 flops of the channel contexts,
the only ones behind gates, read none, since their gates stayed shut through the run. By unit, the flops
read (release 1.2 columns; the gated columns are from the layout below):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Release 1.2 (mW)
     - Gated (mW)
   * - ``u_engine.u_order_tracker.u_requests``
     - 2,194
     - 11.93
     - 0.98
   * - ``u_engine.u_order_tracker`` (rest)
     - 909
     - 4.88
     - 1.26
   * - ``u_engine.u_channels``
     - 3,795
     - 7.14
     - 1.15
   * - ``u_engine.u_out_slots``
     - 421
     - 2.30
     - 0.20
   * - ``u_engine.u_out_copy``
     - 312
     - 1.70
     - 0.31
   * - ``u_engine.u_parser``
     - 544
     - 2.96
     - 0.53
   * - ``u_engine.u_builder``
     - 559
     - 2.97
     - 1.52
   * - ``u_engine.u_scheduler``
     - 133
     - 0.71
     - 0.62
   * - ``u_engine.u_in_stream``
     - 105
     - 0.50
     - 0.31
   * - ``u_engine`` (memory ports and read data)
     - 727
     - 4.05
     - 4.06
   * - ``u_framer``
     - 1,030
     - 5.01
     - 1.06
   * - ``u_deframer``
     - 556
     - 2.67
     - 1.12
   * - ``u_spi_regs``
     - 300
     - 1.64
     - 0.42
   * - ``u_cmd_fifo``
     - 268
     - 1.37
     - 0.06
   * - ``u_result_fifo``
     - 120
     - 0.18
     - 0.06
   * - ``u_utmi_link``
     - 656
     - 0.85
     - 0.56
   * - ``u_port_control`` and the synchronizers
     - 197
     - 0.79
     - 0.78
   * - total
     - 12,826
     - 51.64
     - 15.04

Before the change, 2,460 of 12,826 flops (19.2%) sat behind a gate, all in the core domain
(``make gating_report`` on run 26's layout: core 21.9% of 11,252, utmi, net_rx and net_tx none).

The change
----------

53 gates now drive 9,633 of the 12,827 flops (``make gating_report`` on the placed layout): 79.0% of the
core's 11,253, 39.2% of utmi's 832, 50.3% of net_rx's 298 and 61.3% of net_tx's 444. Each enable is the OR
of its bank's write conditions, or a coarser term from a flop where a condition is deep, and every register
keeps its own conditions, so it is written in the same cycles as before. The specification's clock gating
section lists the banks.

Banks are few and large because each gated clock costs the bench's simulator time. Measured on one quiet
core, the twelve runs took 35.1 to 36.1 s of CPU on the ungated RTL; one gate for each request table entry
(37 gates in that unit alone) made it 54.3 s, and the merged banks of each unit added 1 to 5 s. The whole
gated RTL's ``make bench`` passed 12 of 12, and ``make xcheck`` passed, on 617eb1a and again after each
change below.

The memory ports were gated at first. The tree stage then took ``u_utmi_tx_buf``'s clock tap from a net
below the port's gate, 0.11 ns behind its flops, which would also have gated the memory's clock. The ports
went back to the free clock (9f50f83), and the tree stage now refuses a tap below a gate.

Power of the gated layout
-------------------------

``signoff run signoff/uhp_chip.toml --only power`` on the first gated layout (the working tree of 9f50f83,
``make finish THREADS=8``):

.. code-block:: text

   figures: power_mw=46.862

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.2 (mW)
     - Gated (mW)
   * - registers
     - 51.64
     - 15.04
   * - clock network
     - 21.76
     - 11.09
   * - pads
     - 11.14
     - 11.13
   * - memories and PHY
     - 8.69
     - 8.69
   * - logic
     - 1.18
     - 0.91
   * - total
     - 94.41
     - 46.86

``make gate_activity`` on that run's activity: 51 of the 53 gates passed under 5% of the clock edges.
The IN stream's packet gate passed 17.5% and the framer's payload word gate 11.1%, both following the USB
and network word rates.

Chip enables of the memories in the workload (sign-off's activity on run 26's layout, share of the run
with the enable high, port A then port B of the two-port macros): ``u_utmi_rx_buf`` 36.8% and 8.6%,
``u_frame_tx0`` and ``u_frame_tx1`` 4.3% and 5.5% each, ``u_frame_rx0`` and ``u_frame_rx1`` 2.3% and
0.2% each, ``u_bulk_ring`` 8.6%, the order tracker's two records 0.07% each, ``u_slot_table`` 0.05%, ``u_desc_mirror``
under 0.01%, and ``u_intr_ring`` and ``u_utmi_tx_buf`` never.

Timing and clocks of the first gated layouts
--------------------------------------------

A partial sign-off (crossings, structure, slack, clocks, electrical, SDC, exceptions, constrained, equiv,
rtl) of the first gated layout passed every group but ``sdc``, which missed the shift-mode budget of
``spi_miso`` that the ECO's configuration had held (added in 3010bf3). It read setup +0.154 ns and hold
+0.028 ns on sign-off's Liberty. The project's clock check failed the core skew:

.. list-table::
   :header-rows: 1

   * - Layout (taps stage, slow corner)
     - Setup, kit Liberty 0.1.4
     - Core skew
     - Registers alone
     - Memory leads outside 0.3 to 0.4 ns
   * - 9f50f83
     - -0.047 ns (7 endpoints)
     - 0.652 ns
     - 0.385 ns
     - 2
   * - with the tree builder free to copy gates
     - 0.000 ns
     - 0.671 ns
     - 0.394 ns
     - 0

The tree builder made no copy of a gate. In both layouts the latest registers are the out-slot table's
bank (up to 0.2 ns after the mean, its gate placed three levels down the trunk with four levels below it)
and one leaf of five flops, and the earliest sinks are ``u_frame_tx1``'s clock pin and the context banks.

Tree settings
-------------

Two trials from the same placement (the working tree of bc7cb65) changed only the tree stage:

.. list-table:: Taps stage, slow corner, kit Liberty 0.1.4
   :header-rows: 1

   * - Tree
     - Setup
     - Hold
     - Core skew
     - Registers alone
     - Leads outside
   * - without ``sg13g2_buf_2``
     - +0.113 ns
     - +0.066 ns
     - 0.631 ns
     - 0.389 ns
     - 0
   * - without ``sg13g2_buf_2``, leaf clusters of 40 um, skew bound 0.05 ns
     - -0.043 ns
     - -0.032 ns
     - 0.667 ns
     - 0.285 ns
     - 1

The second spread the registers least, but the taps stage then sent ``u_bulk_ring``'s pin back and forth
across its window (0.238, 0.488, 0.205 ns), because its long tap wire moved twice as far once routed as the
placement estimate said, and the trim of ``u_utmi_tx_buf``'s pin 0.17 ns later broke its inputs' hold at the
slow corner. The taps stage now scales each pin's estimates by what its last change did; on the same
database it ended with every lead in its window and the core skew at 0.566 ns. The tree stage now holds the
memory inputs against 0.25 ns of hold uncertainty in its repair. 13cb8d6 takes the second tree, the scaled
estimates and four setup repair rounds in the taps stage (run 28).
