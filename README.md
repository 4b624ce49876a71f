# uhp_chip

`uhp_chip` is the device end of a USB 2.0 KVM extender, built in IHP SG13G2 with a 128 MHz core. It runs a local high-speed USB host through a UTMI+ Level 3 PHY (a black-box macro) and ships every transaction result to a remote virtual root hub as a raw Ethernet frame on an 8-bit forwarded-clock port; the remote's requests come back the same way. A board microcontroller configures it over SPI. The chip has four asynchronous clock domains (core 128 MHz, utmi 30 MHz, net_rx and net_tx 100 MHz), 12 SRAMs, a pad ring and full scan. It is one flat level, so flat timing across levels of a hierarchy does not apply.

![Routed layout of run 37 (make layout-picture): memories and the PHY outlined, standard cells grey, pad ring around.](runs/layout.png)

In run 37 the die is 2,854 um square and the core 2,220.0 x 2,218.9 um (4.93 mm2). Ten memories stand in facing pairs along the core's north and south edges, the two UTMI buffers beside the PHY on the west edge, and the network lane flops in a strip along the east edge (`runs/014_floorplan_square.rst`, `runs/015_die_goal.rst`, `runs/035_ring_zone.rst`).

## Latest sign-off: run 37, SIGNOFF PASS

The sources are revision 3 (identity 0x55485003: IRQ_STATUS bit 5 is no longer set by a frame refused for its address or type) with the repairs of run 33's record (`runs/033_repairs.rst`): OUT slots tied to their transfer, refusals held back while the report queue is full, the newest upstream frame sent again after 100 us without acknowledgement, periodic parking that keeps the transfer's stage and strikes, port events kept while `CONFIG.enable` is 0, requests of a departed device ended with ERROR, `CONFIG.enable` as a clean restart of the proxy, interrupt splits as USB 2.0 section 11.20 gives them, no command into a stopped link, a receive ring read pointer that steps one word at a time, the receive reset order, the end guard's turnaround and handshake wait, whole-microsecond port timers, reports ahead of their transfer's COMPLETE, no token before the first SOF, a link silent after a core reset, and the PHY outputs' earliest arcs. Run 37's record (`runs/037_repairs.rst`) adds six more: OUT packets kept in order across a suspend, drops after a DROPPED_NO_CREDIT that end with their transfer, a COMPLETE offered only after the reports made before its transfer ended, isochronous OUT splits as start-splits alone, every IN_DATA of a transfer before its COMPLETE, and an IN packet at a utmi reset either sent or left out of an ERROR COMPLETE. Each has a testbench case that failed before its mend.

Run 37 is one `make finish THREADS=8` in a fresh clone of cfd7338 with an empty build folder, then, in the same clone brought to 88a461b (testbench, documents and records only), one `make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"`, which found every layout stage up to date: SIGNOFF PASS with 30 groups passed, and the project's checks 10 of 10 (`runs/037_repairs.rst`). The figures below are run 37's, recorded in `runs/signoff.csv`, except the mutants of the last testbench, which CI's script counted on 0e411c1. The commits after 88a461b add two testbench cases for surviving mutants, records and documents; no layout input changed. The tree stage copies a clock gate beside each group of its flops (run 34), the pad ring's zone is 42 um so the die meets its goal (run 35), and the route stage puts an antenna diode beside each input pad's loads (run 36). Release 2.1 (78d9882, revision 2, run 31) is the last release; it and the earlier ones are in the release record `runs/releases.rst`, and `make signoff` in a clean checkout of 78d9882 rebuilds it. `eco/` and `signoff/uhp_chip_eco.toml` hold revision 3's patch and its metal-only ECO stages and targets of release 2.1. The present layout does not need them, they stay outside the build and CI, and they run at 77a30c7.

Slow is 1.08 V and 125 C, fast 1.32 V and -40 C.

| Target (specification) | Run 37 | Source |
|---|---|---|
| Power at the sustained workload at most 70 mW | 54.13 mW (release 2.1, run 31: 52.77 mW) | sign-off `power`, `goals` |
| Core clock 7.8125 ns at slow, 5% OCV, 3% setup uncertainty | setup slack +0.206 ns, both modes, every corner | sign-off `slack` |
| Hold, 50 ps uncertainty, slow and fast | +0.082 ns | same |
| Latency at most 330.415 ns; at least 13 bulk transactions per microframe | 180.47 ns; 13, also with random payload | sign-off `bench` |
| Core clock insertion at most 3.5 ns | 2.558 / 1.160 ns (slow / fast) | `make clock_check` |
| Core clock skew at most 0.6 ns over every sink | 0.576 / 0.280 ns | same |
| SRAM clock pins 0.3 to 0.4 ns ahead of their flops (slow) | 12 of 12, 0.309 to 0.384 ns | same |
| Network clock skew at most 0.5 ns; lane skew within 0.6 ns | net_rx 0.099 / 0.038 ns, net_tx 0.074 / 0.036 ns; lanes (receive / transmit) 0.307 / 0.241 ns at slow, 0.114 / 0.073 ns at fast | same |
| `spi_miso` released within 50 ns after `spi_cs_n` rises, driven before bit 31 | released by 32.2 ns, driven 32.5 ns after the eighth rising edge (slow, sign-off parasitics) | `make spi_timing` |
| Starting utilization 62%; die area at most 8.15e6 um2 | 62.04% (62.38% with the spares); 8.145e6 um2 | floorplan check, sign-off `goals` |
| Static IR drop at most 3% per rail; DC current density | 0.40% on VDD; every grid segment within its LEF limit | sign-off `ir`; `checks/current_density.py` |
| DRC, LVS, antenna | 0 markers; 30 of 30; passed | sign-off `drc`, `lvs`, `antenna` |
| Four-state run after reset; shift through every chain | passed; chains of 11,418, 892, 296 and 444 flops | project checks in `make signoff` |
| Spare cells about 1% of the standard cell area, within about 100 um of every standard cell; revision byte | 186 groups, 1.03%, none used, every standard cell within 106.6 um of a spare of each type; revision cells read 0x03 | `make spare_report` |
| Mutants; coverage | 29 of 30 and 19 of 20 caught (CI's script on 0e411c1; run 37's testbench of 88a461b 29 of 30 and 17 of 20); lines 98.6%, branches 96.7% | sign-off `mutants`, `coverage` |
| Planned size about 95,000 cells | 71,411 synthesized, 96,409 after layout | sign-off `size`, `placement` |

## What is open

- Run 37 is signed off but not released: no `signoff run --release`, hand-off views or hand-off checks were run on it, so release 2.1 stays the last release.
- Global route overflow is 4,038 gcell edges (1,531 in run 36, 796 in run 31), with the 490 gate copies and the larger netlist of the repairs; design review finding 15 is unmet. The router ended with no marker.
- The equivalence checker cannot pair the tree stage's clock gate copies with the RTL's gates, so CI proves the placement's netlist (before the copies) and not the taps stage's; sign-off's equiv and rtl checks proved run 37's final netlist (`tools/README.rst`).
- Weaknesses found beside the repairs and not mended, with details in run 37's record: an interrupt IN complete-split that misses Y+3 loses the packet the hub took (run 33's record); a split isochronous OUT sends its whole payload in one start-split, so its maximum packet must be at most 188 bytes, and nothing refuses a larger one; an OUT_DATA of a queued request that was in flight when a drop's transfer ended is taken, so a remote that resends from the dropped one on sends it twice; a RESEND refused with PROTOCOL while the dropped packet's transfer runs leaves the drops on; a report made in the few cycles between an IN packet's result and the stream's request can go up before that IN_DATA; a COMPLETE's offer compares report counts for equality, safe by reading but not by a case or proof; requests of a device that leaves and at once comes back are not ended (seen once in a testbench variant), nor perhaps one whose command is held in the push stage; results in the link's result queue at a resume are lost if the core's result stage was stalled through the whole suspend (by reading); a control status-stage IN answered with data ends OK, and no case ends a data stage with a zero-length packet or reads with wLength 0.
- Mutants 29 (all) and 108 (control) survive, with reasons in `tb/README.rst`. The cases that catch mutants 11 and 111 depend on the start-split's timing against the SOF and on a one-cycle wait in the result stage, and the utmi reset case on the link's result timing (`tb/README.rst`). The bench runs took 41 s in run 37's sign-off note and 40 s in CI's script on e6fede8 (guideline 40 s). The spi run fails from random start values with seed 1, a simulator effect on two counters of a gated clock (`tb/README.rst`).
- Revision 3's metal-only ECO of release 2.1 was not made; its patch and targets stay in `eco/` and run at 77a30c7. The spare groups are unused.
- The PHY views' 0 ns earliest output arc is an assumption stated in the integration notes (`runs/phy_output_hold.rst`).
- Older items unchanged: release runs leave out the kit's extra DRC rules, which `make signoff` ran with no marker; 876 pad markers inside the pad cells are not counted; the hand-off SPEF's pad nets are a model; the route stage's extraction reads hold misses on the transmit lanes that sign-off's does not; the routed repair runs without its limit repair; no capture patterns exist for scan.

## Building and checking

You need the installed `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which says which step each one runs. `checks/` holds the project's own checks, `doc/` the specification, the interface document, the protocol models, the design review table and the integration notes for package and board, and `runs/` the run records (`runs/runs.rst`) and the release record (`runs/releases.rst`).

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: sign-off's function checks beside the flow through the taps stage, then the early sign-off, the floorplan, slack, clock and spare checks, and the placement netlist's equivalence |
| `make bench` | the twelve testbench runs |
| `make route`, `make taps` | synthesis to detailed routing in `build/flow`; the memory clock taps set on sign-off's extraction |
| `make signoff` | the layout to GDS, `signoff run` on `signoff/uhp_chip.toml` and the project's checks; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make xcheck`, `make scan_shift`, `make equiv` | the four-state run, a shift through every chain, a layout netlist's equivalence with the RTL |
| `make clock_check`, `make lane_skew` | a layout's clock targets at one corner; lane skew at each corner |
| `make spi_timing` | the SPI read line's enable, both modes and corners |
| `make handoff`, `make handoff_check`, `make handoff_board` | the hand-off views, their read-back, and flat timing under the board drive |
| `make gating_report`, `make gate_activity` | flops behind clock gates, and each gate's share of clock edges in the workload |
| `make antenna_strict`, `make antenna_strict_test` | the strict antenna deck (about 30 minutes), and on a bad input |
| `make spare_report`, `make spare_report_test`, `make revision_paths` | spares and revision cells against their placement record, the same on a bad input, and the register file's slack reserve |
| `make memory_paths`, `make congestion_map` | SRAM read setup and input hold, and global route overflow by region |
| `make phy_paths` | hold at both corners and setup at slow from each clocked PHY output into the link |
| `make flow_check_test` | the slack check on a copy of the taps summary with negative asynchronous and path delay groups |
| `make layout-picture`, `make spare-picture`, `make model` | `runs/layout.png`, `runs/spares.png`; the Murphi models |

`build/` may be a link to a folder outside the checkout.
