# uhp_chip

`uhp_chip` is the device end of a USB 2.0 KVM extender, built in IHP SG13G2 with a 128 MHz core. It runs a local high-speed USB host through a UTMI+ Level 3 PHY (a black-box macro) and ships every transaction result to a remote virtual root hub as a raw Ethernet frame on an 8-bit forwarded-clock port; the remote's requests come back the same way. A board microcontroller configures it over SPI. The chip has four asynchronous clock domains (core 128 MHz, utmi 30 MHz, net_rx and net_tx 100 MHz), 12 SRAMs, a pad ring and full scan. It is one flat level, so flat timing across levels of a hierarchy does not apply.

![Routed layout of run 31 (release 2.1; make layout-picture): memories and the PHY outlined, standard cells grey, pad ring around.](runs/layout.png)

The die is 2,852 um square and the core 2,211.8 x 2,211.3 um (4.89 mm2). Ten memories stand in facing pairs along the core's north and south edges, the two UTMI buffers beside the PHY on the west edge, and the network lane flops in a strip along the east edge (`runs/014_floorplan_square.rst`, `runs/015_die_goal.rst`).

## Release 2.1

Release 2.1 is commit 78d9882, signed off by run 31 (`runs/031_release.rst`). It is release 2.0's function (revision 2, identity 0x55485002, 53 clock gates) on base layers that can take a metal-only revision: 182 spare groups of ten tied cells over the core (1.04% of the standard cell area, every standard cell within 107 um of a spare of each type) and a revision byte, the identity's low byte, made of eight tie-high and tie-low pairs of which metal selects one each (the specification's spare cells and revision cells sections, `runs/spare_cells.rst`, `runs/spares.png`). Run 31 ran `make signoff` in a fresh clone with an empty build folder and ended SIGNOFF PASS on 30 groups, with the project's checks 10 of 10. At 78d9882, which adds its figures to `runs/signoff.csv`, `signoff run --release` passed 31 groups (the record 21 of 21), and the hand-off views were read back in 7 of 7 steps and timed flat under the board drive with no negative slack. `make signoff` in a clean checkout of 78d9882 rebuilds release 2.1. Release 2.0 and earlier are in the release record `runs/releases.rst`.

Slow is 1.08 V and 125 C, fast 1.32 V and -40 C.

| Target (specification) | Run 31 | Source |
|---|---|---|
| Power at the sustained workload at most 70 mW | 52.77 mW (release 2.0, run 29: 51.45 mW) | sign-off `power`, `goals` |
| Core clock 7.8125 ns at slow, 5% OCV, 3% setup uncertainty | setup slack +0.262 ns, both modes, every corner; +0.057 ns on the kit's Liberty 0.1.4 (taps stage) | sign-off `slack` |
| Hold, 50 ps uncertainty, slow and fast | +0.089 ns | same |
| Clock gates' setup and hold, both modes | passed | same |
| Latency at most 330.415 ns; at least 13 bulk transactions per microframe | 180.35 ns; 13, also with random payload | sign-off `bench` |
| Core clock insertion at most 3.5 ns | 2.903 / 1.308 ns (slow / fast) | `make clock_check` |
| Core clock skew at most 0.6 ns over every sink | 0.484 / 0.259 ns | same |
| SRAM clock pins 0.3 to 0.4 ns ahead of their flops (slow) | 12 of 12, 0.330 to 0.380 ns | same |
| Network clock skew at most 0.5 ns; lane skew within 0.6 ns | net_rx 0.108 / 0.046 ns, net_tx 0.063 / 0.056 ns; lanes (receive / transmit) 0.005 / 0.105 ns at slow, 0.007 / 0.038 ns at fast | same |
| `spi_miso` released within 50 ns after `spi_cs_n` rises, driven before bit 31 | released by 32.8 ns, driven 32.4 ns after the eighth rising edge (slow, sign-off parasitics) | `make spi_timing` |
| Starting utilization 62%; die area at most 8.15e6 um2 | 62.34%, of it 0.34% spare cells; 8.134e6 um2 | `checks/floorplan_check.py`, sign-off `goals` |
| Static IR drop at most 3% per rail; DC current density | 0.39% on VDD; every grid segment within its LEF limit | sign-off `ir`; `checks/current_density.py` |
| DRC, LVS, antenna | 0 markers (862 rules); 30 of 30; passed | sign-off `drc`, `lvs`, `antenna` |
| Four-state run after reset; shift through every chain | passed; chains of 11,253, 832, 298 and 444 flops | project checks in `make signoff` |
| Spare cells about 1% of the standard cell area, within about 100 um of every standard cell | 182 groups, 16,511 um2, 1.04%; largest distance 106.6 um, 99th percentile 94.4 um; 0.21 uW of leakage (typical) | `make spare_report` |
| Revision byte in metal alone | 16 cells kept through synthesis and layout, pairs side by side, connected cells read 0x02 | `make spare_report`, sign-off `equiv`, `rtl` |
| Mutants; coverage | 28 of 30 and 19 of 20 caught; lines 97.4%, branches 95.8% | sign-off `mutants`, `coverage` |
| Planned size about 95,000 cells | 70,134 synthesized, 94,766 after layout | sign-off `size`, `placement` |

## What is open

- Revision 3 (IRQ_STATUS bit 5 no longer set by frames refused for address or type, identity 0x55485003) is in the sources and has not been laid out; release 2.1 above is revision 2. Its patch and the metal-only ECO targets stay in `eco/` and run at 77a30c7 (`runs/revision3_function.rst`).
- No metal revision has been made on this base yet: the rules for one (only metal and via layers change, fill under changed wires made again, base layers compared layer by layer; design review finding 58) are specified but not exercised, and no path through a spare has been timed.
- The taps stage's newest steps, feeding a late branch or a lagging memory tap from one tree level higher, have run on one placement only (run 31: two branches and one memory tap).
- Global route overflow in run 31: 796 gcell edges, 46 in the gaps between memories, where design review finding 15 asks for none (476 and 14 in run 29; `runs/congestion_031.png`, `runs/gap_overflow.rst`). The router finished with no marker.
- Mutants 17 and 28 (all) and 108 (control) survive, each with its proof or reason in `tb/README.rst`. The bench took 37.3 s of simulation in run 31 (guideline 40 s). The cover points for mutants 0 and 97 are bound in by `make bench` only.
- The tree builder made no copy of a clock gate, though the specification allows it.
- Sign-off times the cells on the kit's Liberty revision 0.1.3 and the flow on 0.1.4; the +0.057 ns on 0.1.4 is the taps stage's figure.
- Release runs leave out the kit's extra DRC rules for a design of over 10,000 cells; `make signoff` ran them on the same GDS with no marker. Sign-off does not count the 876 markers inside the pad cells where the bond pads meet their I/O cells (Pad.fR and related recommended rules).
- The hand-off SPEF's 52 pad nets are a model (the bond pad's 0.1645 pF), with no field solver run (`runs/handoff.rst`).
- The route stage's extraction puts each bond pad on its port's net and so reads hold misses on the transmit lanes that sign-off's extraction does not; the flow checks read the taps stage.
- The routed repair runs without its limit repair, which stopped the layout tool in run 17 (`tools/README.rst`), so slew and capacitance rest on the margins of the repair on global routes.
- The PHY views are assumptions, and no capture patterns exist for scan (`doc/integration.rst`).

## Building and checking

You need the installed `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which says which step each one runs. `checks/` holds the project's own checks, `doc/` the specification, the interface document, the protocol models, the design review table and the integration notes for package and board, and `runs/` the run records (`runs/runs.rst`) and the release record (`runs/releases.rst`).

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: sign-off's function checks beside the flow through the taps stage, then the early sign-off, the floorplan, slack, clock and spare checks and equivalence |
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
