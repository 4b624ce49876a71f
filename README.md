# uhp_chip

`uhp_chip` is the device end of a USB 2.0 KVM extender, built in IHP SG13G2 with a 128 MHz core. It runs a local high-speed USB host through a UTMI+ Level 3 PHY (a black-box macro) and ships every transaction result to a remote virtual root hub as a raw Ethernet frame on an 8-bit forwarded-clock port; the remote's requests come back the same way. A board microcontroller configures it over SPI. The chip has four asynchronous clock domains (core 128 MHz, utmi 30 MHz, net_rx and net_tx 100 MHz), 12 SRAMs, a pad ring and full scan. It is one flat level, so flat timing across levels of a hierarchy does not apply.

![Routed layout of release 1.1 (run 24): memories and the PHY outlined, standard cells grey, pad ring around](runs/layout.png)

**Status: release 1.1, signed off.** Release 1.1 is commit b7f2d5e. Its release run (run 24, `runs/024_release.rst`) started from a fresh clone with an empty build folder and built the chip to GDS in 23 minutes. `make signoff SIGNOFF_ARGS=--record` ended SIGNOFF PASS (30 groups passed; frozen, levels, faults and record not applicable) and the project's own checks after it passed 9 of 9. `signoff run signoff/uhp_chip.toml --release` then ended SIGNOFF PASS (31 groups passed), and `make handoff` with `make handoff_check` passed 7 of 7. The sign-off pending list is empty. Release 1.1 has release 1.0's RTL. It adds the taps stage's setup repair, so that the core meets setup on the kit's cell library revision 0.1.4 (+0.036 ns) as well as on the platform's revision 0.1.3 that sign-off reads (+0.253 ns), bench cases that catch mutants 0, 91, 97 and 109, stage summaries that give the worst hold over every path group, a hand-off SPEF from sign-off's extraction, and a route stage that fails on any stop of its repair session. Release 1.0 is commit 7c6a6d2, signed off in the same way by run 21 (`runs/020_signoff.rst`). The figures on this page come from run 24 unless a row says otherwise.

**Revision 2, not yet released.** Revision 2 releases `spi_miso` while `spi_cs_n` is high, so that the board's microcontroller can share its SPI bus, and reads 0x55485002 from the identity register (the interface document's SPI port section and the specification's revision 2 sections; the design review's findings 38 to 45). It is a functional ECO on release 1.1's routed and filled database. The RTL, testbench and constraint changes are `eco/spi_miso.patch`, which make applies to a copy, so that `make` still rebuilds release 1.1. `make eco` adds 8 cells beside the SPI block, swaps the MISO pad for the kit's tri-state pad in its slot, and moves and removes no cell (`runs/023_eco.rst`, and `runs/eco_layout.png` for the changed cells and wires). Run 25 (`runs/025_eco_signoff.rst`) applied it to a copy of run 24's database: `signoff run signoff/uhp_chip_eco.toml` passed 31 groups, among them frozen (8 cells added, 0 removed or moved, 1 resized, 24 nets routed again), DRC, LVS, equivalence and the register check against the patched RTL, with setup +0.253 ns and hold +0.054 ns. It failed `record`, because `runs/signoff.csv` had no rows for the ECO yet; a partial run with `--record` wrote them afterwards. The ECO's own checks and the read-back of its hand-off views (7 of 7) passed. `make signoff` from a clean checkout, which rebuilds release 1.1 and the ECO and signs off both, has not run, so there is no release 1.2 yet.

**Die and floorplan.** The die is 2,852 um square (8.134e6 um2, under the goal of 8.15e6), and the core 2,211.8 x 2,211.3 um (4.89 mm2) at a starting utilization of 62.0%. Ten memories stand in facing pairs along the north and south core edges, the two UTMI buffers in a column along the west edge beside the PHY, and the network lane flops in a strip along the east edge (`runs/014_floorplan_square.rst`, `runs/015_die_goal.rst`).

**RTL after the freeze.** The RTL was frozen at fd87108. The freeze was lifted for four changes, each with its reason and check:

- a port change for the die area goal: the two core scan chains became one, so the scan ports are `scan_in[3:0]` and `scan_out[3:0]`, and the north side lost its I/O supply pair, which leaves 27 north pads (7f1d9d3);
- the scheduler's periodic priority: a due periodic pick dropped for want of room in the link's command queue takes the next room ahead of bulk and control for the first 100 us of each microframe, because the bench run `priority` showed an interrupt poll 52.7 us after its SOF on the frozen RTL (0736a79, mended after review in 0aadd5d, with the bench run `waiting_out`);
- reset qualification of every concurrent assertion, and the host channels' arrays packed so that the register check pairs their registers by name (1c86834, 843e3d7). The synthesized netlist of the first is byte for byte unchanged, and the equivalence tool proves the second equal to the netlist before it.
- the host channels' seven one-bit state arrays packed as well, because the register check's reader numbers the bits of an unpacked array from its last element and so paired channel k with channel 19 - k, reading 295 next states as different on run 18 (706c79e). The synthesized netlist is byte for byte unchanged (`runs/register_check.rst`).

## Targets and results

Slow is 1.08 V and 125 C, fast 1.32 V and -40 C. Every figure below is from run 24, release 1.1.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 7.8125 ns at the slow corner, 5% OCV, 3% setup uncertainty | setup slack +0.253 ns, both modes, all corners (+0.036 ns on the kit's cell library revision 0.1.4, taps stage) | sign-off `slack` |
| Hold, 50 ps uncertainty, slow and fast corners | hold slack +0.054 ns | same |
| Latency, end of a good USB data packet to the first frame byte: at most 330.415 ns | 180.35 ns | bench run `latency` in sign-off `bench` |
| Sustained bulk traffic: at least 13 transactions of 512 bytes per microframe | 13, also with random payload | bench run `workload` |
| Periodic polls in their microframe, ahead of bulk and control | every poll in its microframe, the last 30.3 us after the SOF, also after a core reset alone | bench run `priority` |
| Lane skew within 0.6 ns at both corners | receive 0.023 / 0.027 ns, transmit 0.336 / 0.098 ns (slow / fast) | `make clock_check` on the sign-off parasitics; `make lane_skew` writes the per-lane report at each corner (`runs/lane_skew.rst`) |
| Core clock insertion at most 3.5 ns from its pad | 2.425 / 1.166 ns | `make clock_check` |
| Core clock skew at most 0.6 ns over every sink, SRAM clock pins included | 0.562 / 0.349 ns; registers alone 0.289 ns at slow | same |
| SRAM clock pins 0.3 to 0.4 ns ahead of their flops (slow) | 12 of 12, at 0.325 to 0.362 ns | same |
| Network clock skew at most 0.5 ns | net_rx 0.044 / 0.050 ns, net_tx 0.053 / 0.033 ns | same |
| Starting utilization 62% | 62.0% | `checks/floorplan_check.py` |
| Die area at most 8.15e6 um2, square die, core under 7 mm2 | 8.134e6 um2 (2,852 um square), core 4.89 mm2 | sign-off `goals` |
| Static IR drop at most 3% per rail | 0.76% on VDD (9.17 mV), 0.61% on VSS, with the pads as sources | sign-off `ir` |
| Grid within the LEF's DC current density limits | passes; worst segment 36% of the Metal1 limit | `checks/current_density.py` in `make signoff` |
| Power at the sustained workload | 94.4 mW | sign-off `power` |
| Planned size about 95,000 cells, channel count 4 to 20 | 70,104 synthesized cells at CHANNELS = 20 (the top of the range), 87,762 after layout | sign-off `size` and `placement` |

The synthesized cell count is sign-off's `size` figure. Synthesis prints 70,135 for the same netlist because it also counts the 12 memories, the PHY and the 18 supply pads, which sign-off leaves out. Sign-off judges its size limit on 65,056 cells, without the buffers, the digital pads and the tie cells (`tools/README.rst`).

## What is closed and what is open

Closed in run 24: every sign-off group, among them DRC with no marker, LVS (29 of 29), routing with no signal above Metal5 and no router marker, antenna, crossings, equivalence of the final netlist with the synthesized one, the register check against the RTL (12,823 of 12,823 next states proved in both sign-off runs), gate-level simulation, electrical limits (19 of 19), slack in both modes at every corner, power, IR drop, coverage (lines 97.4%, branches 96.3%), mutants (29 of 30 caught, 19 of 20 in control logic), the die area goal and the record of `runs/signoff.csv`, which now holds run 24's figures. All of the project's own checks passed: the floorplan and scan targets (62.0%), slack and router markers against the pending list, TopMetal2 spacing, clock and lane skew at both corners, DC current density, a four-state run after reset and a shift through all four routed scan chains. The hand-off views were built from the released layout and read back in 7 of 7 steps (`runs/handoff.rst`). CI runs the bench, coverage and mutants beside the flow through detailed routing and the taps stage, then the early sign-off, the floorplan, slack and clock checks, proves the final netlist before fill equal to the RTL, and applies the revision 2 ECO below.

Open, and not judged by sign-off:

- Global route overflow: 1,627 gcell edges, 136 of them in the gaps between memories, 132 of those in the corridor between the north UTMI buffer and the descriptor mirror (`runs/congestion_018.png`, the same routes as runs 21 and 24). The design review's finding 15 asks for none in the gaps. Nine changes were tried and none was taken (`runs/gap_overflow.rst`). The router finished with no marker.
- The bond pads meet their I/O cells where the kit's recommended pad rules (Pad.fR, with Pad.d1R, Pad.kR and Pad.gR) want a gap: 876 markers inside the pad cells, which sign-off does not count. Overlapping the pad with the cell broke Pad.gR and the TopVia2 enclosure; a gap with a bridge broke the router's maximum width rule and extraction. The kit's extra DRC rules were not run, by sign-off's rule for a release of over 10,000 cells.
- Mutants 17 (all) and 106 (control) survive. Each changes nothing the pins can see, for the reasons that `tb/README.rst` gives. The bench's twelve runs take 31 to 48 s of CPU time, by the machine's load, against sign-off's guideline of 40 s. Sign-off gave no note on their time in run 24. The cover points that show the runs for mutants 0 and 97 reach their cases are bound in by `tb/run.sh` (`make bench`) only, because sign-off's bench must not reach inside the chip.
- Sign-off times the standard cells with the ORFS platform's copy of the kit's Liberty (revision 0.1.3), and the flow with the kit's own (revision 0.1.4), which adds each input pin's capacitance range (the specification's section on cell library revisions). Release 1.1 meets setup on both, but its slack on revision 0.1.4 (+0.036 ns) is the taps stage's, from OpenROAD on sign-off's extraction, and not a sign-off figure.
- Release 1.1's hand-off SPEF took the 52 pad nets from the flow's extraction, which counts each of the bond pad's six stacked plates against the substrate and gave each net 1.64 pF. `make handoff` now writes each pad net from its bond pad and the technology LEF (0.1645 pF before the corner's scaling). On a copy of release 1.1's build, flat timing of the hand-off views under the SDC's board drive reads the transmit lanes' hold at slow as +0.866 ns in place of -0.435 ns (`runs/handoff.rst`). The views delivered with release 1.1 keep the old pad nets.
- The route stage's summary reads a hold miss of 0.339 ns on the forwarded transmit lanes at the slow corner, because the router's extraction puts each bond pad on its port's net. The taps stage reads +0.911 ns on the same path with sign-off's extraction, and the flow checks read the taps stage's summary.
- The routed repair runs without its limit repair, which stopped the layout tool with an internal error in run 17 (`tools/README.rst`), so slew and capacitance limits rest on the margins kept in the repair on global routes. The route stage now fails if that session stops at all.
- The PHY views are assumptions, and no capture patterns exist for scan (`doc/integration.rst`).

The documents are in `doc/`: the specification, the interface document, the protocol models, the design review table and the integration notes for package and board (`doc/integration.rst`). Runs and their records are in `runs/`, with a table in `runs/runs.rst`.

## Building and checking

You need the installed sign-off command `signoff`, which is the project's sign-off, and the tools named in `tools/README.rst`, which also says which tool runs each step. The project's own checks are in `checks/`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI run: sign-off lock, design, bench, coverage and mutants beside the flow at full size through detailed routing and the taps stage, then the early sign-off, the floorplan, slack and clock checks, equivalence, the revision 2 ECO stage and the equivalence of its netlist with the patched RTL |
| `make bench` | the twelve testbench runs |
| `make route` | synthesis to detailed routing in `build/flow` |
| `make taps` | the memory clock taps set again on the routed layout, on sign-off's extraction (the specification's clock tree section) |
| `make signoff` | release 1.1 and the revision 2 ECO to GDS, then `signoff run` on `signoff/uhp_chip.toml` and `signoff/uhp_chip_eco.toml` and the project's own checks of both layouts; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make eco` | the revision 2 ECO on release 1.1's finished layout in `build/eco`, from the patched copy of the sources (`eco/spi_miso.patch`) |
| `make eco_bench`, `make eco_xcheck`, `make eco_scan_shift`, `make eco_equiv`, `make eco_layout_equiv` | the testbench, the four-state run, the shift simulation and the equivalence proofs on the patched copy and the ECO's netlist |
| `make handoff`, `make handoff_check` | GDS, LEF, Liberty and SPEF at each corner, netlist and the SDC of each mode, and their read-back check |
| `make lane_skew` | the per-lane skew report at each corner, on the sign-off parasitics |
| `make memory_paths`, `make congestion_map` | SRAM read setup and input hold, and global route overflow by region, for the records |
| `make layout-picture` | `runs/layout.png` from the routed layout |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a folder outside the checkout.
