# uhp_chip

`uhp_chip` is the device end of a USB 2.0 KVM extender, built in IHP SG13G2 with a 128 MHz core. It runs a local high-speed USB host through a UTMI+ Level 3 PHY (a black-box macro) and ships every transaction result to a remote virtual root hub as a raw Ethernet frame on an 8-bit forwarded-clock port; the remote's requests come back the same way. A board microcontroller configures it over SPI. The chip has four asynchronous clock domains (core 128 MHz, utmi 30 MHz, net_rx and net_tx 100 MHz), 12 SRAMs, a pad ring and full scan. It is one flat level, so flat timing across levels of a hierarchy does not apply.

![Routed layout of run 36 (make layout-picture): memories and the PHY outlined, standard cells grey, pad ring around.](runs/layout.png)

In run 36 the die is 2,853 um square and the core 2,218.6 x 2,218.9 um (4.92 mm2). Ten memories stand in facing pairs along the core's north and south edges, the two UTMI buffers beside the PHY on the west edge, and the network lane flops in a strip along the east edge (`runs/014_floorplan_square.rst`, `runs/015_die_goal.rst`, `runs/035_ring_zone.rst`).

## Latest sign-off: run 36, SIGNOFF PASS

The sources are revision 3 (identity 0x55485003: IRQ_STATUS bit 5 is no longer set by a frame refused for its address or type) with the repairs of run 33's record (`runs/033_repairs.rst`): OUT slots tied to their transfer, refusals held back while the report queue is full, the newest upstream frame sent again after 100 us without acknowledgement, periodic parking that keeps the transfer's stage and strikes, port events kept while `CONFIG.enable` is 0, requests of a departed device ended with ERROR, `CONFIG.enable` as a clean restart of the proxy, interrupt splits as USB 2.0 section 11.20 gives them, no command into a stopped link, a receive ring read pointer that steps one word at a time, the receive reset order, the end guard's turnaround and handshake wait, whole-microsecond port timers, reports ahead of their transfer's COMPLETE, no token before the first SOF, a link silent after a core reset, and the PHY outputs' earliest arcs. Each has a testbench case that failed before its mend.

Run 36 is one `make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"` in a fresh clone of 671e7c3 with an empty build folder: SIGNOFF PASS with 30 groups passed, and the project's checks 10 of 10 (`runs/036_signoff.rst`). The figures below are run 36's, recorded in `runs/signoff.csv`, except the mutants, which CI's script counted on the testbench of e85ae5d. The commits after 671e7c3 add that one testbench case, records, documents, and an empty pending list; no layout input changed. The tree stage copies a clock gate beside each group of its flops (run 34), the pad ring's zone is 42 um so the die meets its goal (run 35), and the route stage puts an antenna diode beside each input pad's loads (run 36). Release 2.1 (78d9882, revision 2, run 31) is the last release; it and the earlier ones are in the release record `runs/releases.rst`, and `make signoff` in a clean checkout of 78d9882 rebuilds it. `eco/` holds revision 3's patch and its metal-only ECO targets of release 2.1, which run at 77a30c7.

Slow is 1.08 V and 125 C, fast 1.32 V and -40 C.

| Target (specification) | Run 36 | Source |
|---|---|---|
| Power at the sustained workload at most 70 mW | 54.12 mW (release 2.1, run 31: 52.77 mW) | sign-off `power`, `goals` |
| Core clock 7.8125 ns at slow, 5% OCV, 3% setup uncertainty | setup slack +0.194 ns, both modes, every corner | sign-off `slack` |
| Hold, 50 ps uncertainty, slow and fast | +0.096 ns | same |
| Latency at most 330.415 ns; at least 13 bulk transactions per microframe | 180.47 ns; 13, also with random payload | sign-off `bench` |
| Core clock insertion at most 3.5 ns | 2.644 / 1.209 ns (slow / fast) | `make clock_check` |
| Core clock skew at most 0.6 ns over every sink | 0.580 / 0.297 ns | same |
| SRAM clock pins 0.3 to 0.4 ns ahead of their flops (slow) | 12 of 12, 0.311 to 0.384 ns | same |
| Network clock skew at most 0.5 ns; lane skew within 0.6 ns | net_rx 0.066 / 0.051 ns, net_tx 0.061 / 0.042 ns; lanes (receive / transmit) 0.060 / 0.119 ns at slow, 0.031 / 0.041 ns at fast | same |
| `spi_miso` released within 50 ns after `spi_cs_n` rises, driven before bit 31 | released by 33.2 ns, driven 33.0 ns after the eighth rising edge (slow, sign-off parasitics) | `make spi_timing` |
| Starting utilization 62%; die area at most 8.15e6 um2 | 62.0% (62.35% with the spares); 8.140e6 um2 | floorplan check, sign-off `goals` |
| Static IR drop at most 3% per rail; DC current density | 0.48% on VDD; every grid segment within its LEF limit | sign-off `ir`; `checks/current_density.py` |
| DRC, LVS, antenna | 0 markers; 30 of 30; passed | sign-off `drc`, `lvs`, `antenna` |
| Four-state run after reset; shift through every chain | passed; chains of 11,345, 892, 296 and 444 flops | project checks in `make signoff` |
| Spare cells about 1% of the standard cell area, within about 100 um of every standard cell; revision byte | 186 groups, 1.03%, none used, every standard cell within 106.8 um of a spare of each type; revision cells read 0x03 | `make spare_report` |
| Mutants; coverage | 29 of 30 and 19 of 20 caught (CI on e85ae5d; run 36's testbench 28 of 30); lines 98.2%, branches 96.4% | sign-off `mutants`, `coverage` |
| Planned size about 95,000 cells | 71,223 synthesized, 95,140 after layout | sign-off `size`, `placement` |

## What is open

- Run 36 is signed off but not released: no `signoff run --release`, hand-off views or hand-off checks were run on it, so release 2.1 stays the last release.
- Global route overflow is 1,531 gcell edges (796 in run 31), with the 484 gate copies; design review finding 15 is unmet. The router ended with no marker.
- The equivalence checker cannot pair the tree stage's clock gate copies with the RTL's gates, so CI proves the placement's netlist (before the copies) and not the taps stage's; sign-off's equiv and rtl checks proved run 36's final netlist (`tools/README.rst`).
- Weaknesses found beside the repairs and not mended (run 33's record): a go-back that a late RESEND after the COMPLETE does not end, a report that can pass its transfer's COMPLETE when another COMPLETE waits, isochronous OUT splits that still send a complete-split, an interrupt IN complete-split that misses Y+3 and loses the packet the hub took, and one OUT packet seen lost in an exploration of suspends, not followed up.
- Mutants 29 (all) and 107 (control) survive, with reasons in `tb/README.rst`. The case that catches mutant 11 depends on the start-split's timing against the SOF (`tb/README.rst`). The bench runs took 52 s in sign-off's note (guideline 40 s), which slows gatesim and mutants.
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
