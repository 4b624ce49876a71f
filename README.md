# uhp_chip

`uhp_chip` is the device end of a USB 2.0 KVM extender, built in IHP SG13G2 with a 128 MHz core. It runs a local high-speed USB host through a UTMI+ Level 3 PHY (a black-box macro) and ships every transaction result to a remote virtual root hub as a raw Ethernet frame on an 8-bit forwarded-clock port; the remote's requests come back the same way. A board microcontroller configures it over SPI. The chip has four asynchronous clock domains (core 128 MHz, utmi 30 MHz, net_rx and net_tx 100 MHz), 12 SRAMs, a pad ring and full scan. It is one flat level, so flat timing across levels of a hierarchy does not apply.

![Routed layout of run 18: memories and the PHY outlined, standard cells grey, pad ring around](runs/layout.png)

**Status: not signed off.** The last whole sign-off run (run 18, commit d56f47d, `runs/017_signoff.rst`) ended with SIGNOFF FAIL: 28 groups passed, DRC failed on four fill rules (global GatPoly density and the 5 um filler width on Metal2 to Metal4), and the register check is open on its listed row. The fill was mended in c2e1e2d, and run 19 ran DRC and LVS alone on run 18's routes with that fill: DRC found no marker and LVS passed 29 of 29 (`runs/019_fill.rst`). The project's own checks after it passed 7 of 9: the sign-off verdict and the core clock skew at the slow corner (0.621 ns against 0.6) failed. The misses below stand in `signoff/pending` with their figures, or in the open list below; only SIGNOFF PASS is signed off. The figures on this page come from run 18 unless a row says otherwise; later commits change the fill script, the hand-off SPEF and its check, the bench's priority run, the declaration of seven host channel arrays (with the synthesized netlist unchanged), the pending list, the recorded figures and documents only.

**Die and floorplan.** The die is 2,852 um square (8.134e6 um2, under the goal of 8.15e6), and the core 2,211.8 x 2,211.3 um (4.89 mm2) at a starting utilization of 62.0%. Ten memories stand in facing pairs along the north and south core edges, the two UTMI buffers in a column along the west edge beside the PHY, and the network lane flops in a strip along the east edge (`runs/014_floorplan_square.rst`, `runs/015_die_goal.rst`).

**RTL after the freeze.** The RTL was frozen at fd87108. The freeze was lifted for four changes, each with its reason and check:

- a port change for the die area goal: the two core scan chains became one, so the scan ports are `scan_in[3:0]` and `scan_out[3:0]`, and the north side lost its I/O supply pair, which leaves 27 north pads (7f1d9d3);
- the scheduler's periodic priority: a due periodic pick dropped for want of room in the link's command queue takes the next room ahead of bulk and control for the first 100 us of each microframe, because the bench run `priority` showed an interrupt poll 52.7 us after its SOF on the frozen RTL (0736a79, mended after review in 0aadd5d, with the bench run `waiting_out`);
- reset qualification of every concurrent assertion, and the host channels' arrays packed so that the register check pairs their registers by name (1c86834, 843e3d7). The synthesized netlist of the first is byte for byte unchanged, and the equivalence tool proves the second equal to the netlist before it.
- the host channels' seven one-bit state arrays packed as well, because the register check's reader numbers the bits of an unpacked array from its last element and so paired channel k with channel 19 - k, reading 295 next states as different on run 18 (706c79e). The synthesized netlist is byte for byte unchanged (`runs/register_check.rst`).

## Targets and results

Slow is 1.08 V and 125 C, fast 1.32 V and -40 C.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 7.8125 ns at the slow corner, 5% OCV, 3% setup uncertainty | setup slack +0.103 ns, both modes, all corners | sign-off `slack`, run 18 |
| Hold, 50 ps uncertainty, slow and fast corners | hold slack +0.066 ns | same |
| Latency, end of a good USB data packet to the first frame byte: at most 330.415 ns | 180.35 ns | bench run `latency` in sign-off `bench` |
| Sustained bulk traffic: at least 13 transactions of 512 bytes per microframe | 13, also with random payload | bench run `workload` |
| Periodic polls in their microframe, ahead of bulk and control | every poll in its microframe, the last 30.3 us after the SOF | bench run `priority` |
| Lane skew within 0.6 ns at both corners | receive 0.023 / 0.027 ns, transmit 0.339 / 0.099 ns (slow / fast) | `make clock_check` on the sign-off parasitics; `make lane_skew` writes the per-lane report at each corner |
| Core clock insertion at most 3.5 ns from its pad | 2.415 / 1.161 ns | same |
| Core clock skew at most 0.6 ns over every sink, SRAM clock pins included | **0.621 (open)** / 0.377 ns; registers alone 0.30 ns at slow | same |
| SRAM clock pins 0.3 to 0.4 ns ahead of their flops (slow) | 5 of 12 within; **7 at 0.285 to 0.488 ns (open)** | same |
| Network clock skew at most 0.5 ns | net_rx 0.044 / 0.050 ns, net_tx 0.056 / 0.034 ns | same |
| Starting utilization 62% | 62.0% | `checks/floorplan_check.py` |
| Die area at most 8.15e6 um2, square die, core under 7 mm2 | 8.134e6 um2 (2,852 um square), core 4.89 mm2 | sign-off `goals` |
| Static IR drop at most 3% per rail | 0.76% on VDD (9.17 mV), 0.61% on VSS, with the pads as sources | sign-off `ir`, run 18 |
| Grid within the LEF's DC current density limits | passes; worst segment 36% of the Metal1 limit | `checks/current_density.py` in `make signoff` |
| Power at the sustained workload | 94.4 mW | sign-off `power`, run 18 |
| Planned size about 95,000 cells, channel count 4 to 20 | 70,104 synthesized cells at CHANNELS = 20 (the top of the range), 87,753 after layout | synthesis, run 18 |

## What is closed and what is open

Closed in run 18: every sign-off group but DRC and the register check, among them LVS (29 of 29), routing with no signal above Metal5 and no router marker, antenna, crossings, equivalence of the final netlist with the synthesized one, gate-level simulation, electrical limits (19 of 19), slack in both modes at every corner, power, IR drop, coverage (lines 97.2%, branches 95.7%), mutants (27 of 30 caught, 16 of 20 in control logic) and the die area goal; the density windows beside the PHY, which failed on run 13, passed. Of the project's own checks, the floorplan and scan targets (62.0%), slack and router markers against the pending list, TopMetal2 spacing, clock and lane skew at the fast corner, DC current density, a four-state run after reset and a shift through all four routed scan chains passed. The hand-off check (`make handoff_check`) passes all 7 steps on run 18's layout with the SPEF of e1ebad4 and the check of 75ce709 (`runs/handoff.rst`). `runs/signoff.csv` holds run 18's figures, written by `make signoff SIGNOFF_ARGS=--record`. CI runs the bench, coverage and mutants beside the flow through detailed routing, then the early sign-off, the floorplan, slack and clock checks, and proves the routed netlist equal to the RTL; one run of it took 23 minutes. Since run 18, the register check passes on the floorplan, placed and routed netlists of 706c79e in sign-off runs of the `rtl` group alone, with all 12,823 next states proved; no whole sign-off has run on that RTL yet.

Open, each listed in `signoff/pending` with its figure:

- Seven SRAM clock pins land 0.285 to 0.488 ns ahead of their flops on the sign-off parasitics, outside 0.3 to 0.4 ns. The clock tree stage trims each tap on placement estimates, on which 10 of 12 lie inside, and the sign-off extraction reads the leads 0.03 to 0.09 ns longer.
- The core clock skew over every sink is 0.621 ns at the slow corner, against 0.6, because the early memory taps above set its earliest sinks. The clock check fails on it.

Open and not judged by sign-off:

- Global route overflow: 1,627 gcell edges, 136 of them in the gaps between memories, 132 of those in the corridor between the north UTMI buffer and the descriptor mirror (`runs/congestion_018.png`). The design review's finding 15 asks for none in the gaps. The router finished with no marker.
- The bond pads meet their I/O cells where the kit's recommended pad rules (Pad.fR, with Pad.d1R, Pad.kR and Pad.gR) want a gap: 876 markers inside the pad cells, which sign-off does not count. Overlapping the pad with the cell broke Pad.gR and the TopVia2 enclosure; a gap with a bridge broke the router's maximum width rule and extraction.
- Mutant 0 needs one cycle of alignment that the pins cannot steer (`tb/README.rst`). Mutant 11 (a full result FIFO in the link) survived run 18. The bench run `priority` now fills that FIFO with a net_tx reset under its NAK load, and a partial sign-off run on its bench (design, bench and mutants) caught it, 28 of 30 in all and 16 of 20 in control logic; no whole sign-off has run since.
- The routed repair runs without its limit repair, which stopped the layout tool with an internal error, so slew and capacitance limits rest on the margins kept in the repair on global routes.
- Release 1.0 has not been made: no release run (`signoff run --release`) was done, since the chip is not signed off.

The documents are in `doc/`: the specification, the interface document, the protocol models, the design review table and the integration notes for package and board (`doc/integration.rst`). Runs and their records are in `runs/`, with a table in `runs/runs.rst`.

## Building and checking

You need the installed sign-off command `signoff`, which is the project's sign-off, and the tools named in `tools/README.rst`, which also says which tool runs each step. The project's own checks are in `checks/`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI run: sign-off lock, design, bench, coverage and mutants beside the flow at full size through detailed routing, then the early sign-off, the floorplan, slack and clock checks, and equivalence |
| `make bench` | the twelve testbench runs |
| `make route` | synthesis to detailed routing in `build/flow` |
| `make taps` | the memory clock taps set again on the routed layout, on sign-off's extraction (the specification's clock tree section) |
| `make signoff` | the whole chip to GDS, then `signoff run signoff/uhp_chip.toml` and the project's own checks; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make handoff`, `make handoff_check` | GDS, LEF, Liberty and SPEF at each corner, netlist and the SDC of each mode, and their read-back check |
| `make lane_skew` | the per-lane skew report at each corner, on the sign-off parasitics |
| `make memory_paths`, `make congestion_map` | SRAM read setup and input hold, and global route overflow by region, for the records |
| `make layout-picture` | `runs/layout.png` from the routed layout |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder outside the checkout.
