# uhp_chip

`uhp_chip` is the device end of a USB 2.0 KVM extender, built in IHP SG13G2 with a 128 MHz core. It runs a local high-speed USB host through a UTMI+ Level 3 PHY (a black-box macro) and ships every transaction result to a remote virtual root hub as a raw Ethernet frame on an 8-bit forwarded-clock port; the remote's requests come back the same way. A board microcontroller configures it over SPI. The chip has four asynchronous clock domains (core 128 MHz, utmi 30 MHz, net_rx and net_tx 100 MHz), 12 SRAMs, a pad ring and full scan. It is one flat level, so flat timing across levels of a hierarchy does not apply.

![Routed layout of runs 12 and 13](runs/layout.png)

**Status: not signed off.** The last whole sign-off run (run 13, commit 07949f4) ended with SIGNOFF OPEN: 29 groups passed and DRC is open on three listed density windows. The project's own checks after it passed 9 of 9, two of them with a listed miss. The misses below stand in `signoff/pending` with their figures; only SIGNOFF PASS is signed off.

**RTL freeze.** The RTL was frozen at commit fd87108, and the freeze has been lifted once, for a port change of the chip top alone. The die area goal of at most 8.15e6 um2 (2,851 um square) leaves room for 28 pads in the north row, which held 31 and set a die of 3,070 um. The change merges the two core scan chains into one, so the scan ports become `scan_in[3:0]` and `scan_out[3:0]`, and removes the north side's I/O supply pair, which leaves 27 north pads. No other RTL changed, and every other commit after fd87108 changes the testbench, constraints, flow, checks or documents only. At fd87108 the die is 3,070 x 3,070 um (9.42 mm2) and the core 2,429.8 x 2,426.8 um (5.90 mm2).

## Targets and results

Figures are from the layout of runs 12 and 13 (RTL fd87108, flow of 27fcd6d, `runs/012_signoff.rst`) unless the row says otherwise. Slow is 1.08 V and 125 C, fast 1.32 V and -40 C.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 7.8125 ns at the slow corner, 5% OCV, 3% setup uncertainty | setup slack +0.252 ns, both modes, all corners | sign-off `slack`, run 13 |
| Hold, 50 ps uncertainty, slow and fast corners | hold slack +0.076 ns | same |
| Latency, end of a good USB data packet to the first frame byte: at most 330.415 ns | 180.35 ns | bench run `latency` in sign-off `bench` |
| Sustained bulk traffic: at least 13 transactions of 512 bytes per microframe | 13, also with random payload | bench run `workload` |
| Lane skew within 0.6 ns at both corners | receive 0.030 / 0.013 ns, transmit 0.284 / 0.080 ns (slow / fast) | `make clock_check` on the sign-off parasitics; the per-lane report is its log |
| Core clock insertion at most 3.5 ns from its pad | 2.532 / 1.145 ns | same |
| Core clock skew at most 0.6 ns over every sink, SRAM clock pins included | 0.539 / 0.310 ns | same |
| SRAM clock pins 0.3 to 0.4 ns ahead of their flops (slow) | 9 of 12 within; **3 at 0.272 to 0.297 ns (open)** | same |
| Network clock skew at most 0.5 ns | net_rx 0.047 / 0.050 ns, net_tx 0.078 / 0.068 ns | same |
| Starting utilization 62% | **51.4% (open)** | `checks/floorplan_check.py` |
| Core under 7 mm2, square die | core 5.90 mm2, die 3,070 um square | floorplan |
| Static IR drop at most 3% per rail | passes | sign-off `ir`, run 13 |
| Grid within the LEF's DC current density limits | passes; worst segment 55% of the Metal1 limit | `checks/current_density.py` in `make signoff` |
| Planned size about 95,000 cells, channel count 4 to 20 | 70,103 synthesized cells at CHANNELS = 20 (the top of the range), 86,454 after layout | synthesis, run 13 |

## What is closed and what is open

Closed, as run in run 13 (`runs/012_signoff.rst`): every sign-off group but DRC, among them LVS, routing with no signal above Metal5, antenna, crossings, equivalence of the final netlist with the synthesized one, the register check against the RTL, gate-level simulation, electrical limits, slack in both modes at every corner, power, IR drop, coverage and mutants (26 of 30 caught against a bar of 26; the four survivors cannot be reached from the pins); and the project's own checks (floorplan and scan targets, slack and router markers against the pending list, TopMetal2 spacing, clock and lane skew at both corners, DC current density, a four-state run after reset and a shift through every routed scan chain). The register check proves every register but those of the host channels and the scheduler, which synthesis and the RTL reader name apart (`[[retimed]]` in `signoff/uhp_chip.toml`); those rest on the check's random runs and on the equivalence job's proof. `runs/signoff.csv` holds run 13's figures, written by `make signoff SIGNOFF_ARGS=--record`, for the record check of later runs. CI runs the bench, coverage, mutants, the flow through detailed routing, the early sign-off, the floorplan, slack and clock checks, and proves the routed netlist equal to the RTL.

Open, each listed in `signoff/pending` with its figure:

- Starting utilization is 51.4% against 62%. The north pad row sets the die and the macro rows set the core width; a core lowered to 61.9% failed at placement (`runs/005_utilization.rst`).
- Three SRAM clock pins land 0.272 to 0.297 ns ahead of their flops, just under the 0.3 ns window.
- One 800 um density window, a third of which is the PHY's black box, stays just under 25% on Metal2, Metal3 and Metal4. The black box has no metal drawn and is kept free of fill, since the PHY's own layout brings its metal.

Open and not judged by sign-off:

- Global route overflow: 185 gcell edges, 4 of them in the gaps between SRAM columns, each one or two tracks over (`runs/congestion.png`). The design review's finding 15 asks for none in the gaps. The router finished with no marker.
- The bond pads meet their I/O cells where the kit's recommended pad rules (Pad.fR, with Pad.d1R, Pad.kR and Pad.gR) want a gap: 936 markers inside the pad cells, which sign-off does not count. Overlapping the pad with the cell broke Pad.gR and the TopVia2 enclosure; a gap with a bridge broke the router's maximum width rule and extraction.
- Placed with ideal clocks, two SRAM reads miss setup (by up to 0.487 ns); the early clock taps and the clock tree stage's repair close them, and routed every read meets.
- With the link's command queue full, periodic polls can come late in the microframe (about 53 us after the SOF in a bench run with 17 NAKing control transfers), against the interface document's order. The RTL is frozen, the case is written in the specification's known limitations, and no bench check covers it.
- Eleven concurrent assertions in the RTL, the two of the cut OUT copy case among them, have no reset qualification (`disable iff`); only the one in `eth_framer.sv` has. They were left as they are at the RTL freeze.

The documents are in `doc/`: the specification, the interface document, the protocol models and the design review table. Runs and their records are in `runs/`, with a table in `runs/runs.rst`.

## Building and checking

You need the installed sign-off command `signoff`, which is the project's sign-off, and the tools named in `tools/README.rst`, which also says which tool runs each step. The project's own checks are in `checks/`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI run: sign-off lock, design, bench, coverage and mutants, the flow at full size through detailed routing, the early sign-off, the floorplan, slack and clock checks, and equivalence |
| `make bench` | the ten testbench runs |
| `make route` | synthesis to detailed routing in `build/flow` |
| `make signoff` | the whole chip to GDS, then `signoff run signoff/uhp_chip.toml` and the project's own checks; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty and SPEF at each corner, netlist and SDC |
| `make memory_paths`, `make congestion_map` | SRAM read setup and input hold, and global route overflow by region, for the records |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder outside the checkout.
